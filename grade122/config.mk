# FLOW SETTINGS OF THE SPEED GRADE
# Each VARIABLE=value here overrides flow/config.mk in the grade's make (grade122/grade.mk); the
# reason for each is in doc/plan.rst, Speed grade.
GRADE_SETTINGS :=
# Every switching port has a buffer beside its pin, scan_en included, so that the shift models
# see the pin and not the port net (release 1.1's and 1.2's views missed flat timing at scan_en).
# test_mode is held in every mode.
GRADE_SETTINGS += PORT_BUFFER_EXCLUDE=test_mode

# CLOCK TREE
# Each A_DOUT bit is captured at its pin, so the memories' clock lead alone pays for the read
# path; the memory input paths keep over 3 ns at 8.138 ns with release 1.2's lead. Routed leads
# reach 1.17 ns at the slow corner on max RC, so the window is 0.4 ns wide about 1.0 ns.
GRADE_SETTINGS += SRAM_LEAD_MIN=0.80 SRAM_LEAD_MAX=1.20
# The branch leads by 0.50 ns at the tree, under the window, so the capture registers' clock
# gates take delay stages.
GRADE_SETTINGS += SRAM_CAPTURE_DELAY_BUFFER=sg13g2_buf_2

# FLOORPLAN
# The register file's region spans 75% of the band's height, not 80%: at 80% the final global
# route overflowed on 5 to 6 gcell edges at the top corners of TAP5 and TAP6, where the pocket
# above MICH meets the band under the region; at 75% those corners routed.
GRADE_SETTINGS += ORF_HEIGHT_SHARE=0.75

# ECO
# Sign-off read -0.594 ns at tap bank 0's clock-gate enable and -0.497 ns into the egress data
# registers where the flow's nominal extraction read +0.089 ns: weak gates on 70 to 175 fF of
# wire, whose delay grows fast with the slow corner's heavier capacitance. The ECO times those
# corners as sign-off does and repairs setup to a small margin.
GRADE_SETTINGS += ECO_CORNER_RC=1 ECO_SETUP_MARGIN=0.05
