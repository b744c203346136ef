# PORT BUFFERS
# scan_en gets a buffer beside its pin, so that the shift models see the pin and not its port net.
# At a reach of 200 um the models of scan_in[5], [7] and [9] read hold 13 to 14 ps off flat timing
# (10 ps allowed); at 100 um rst_n gains a buffer too
LP_SETTINGS := PORT_BUFFER_EXCLUDE=test_mode PORT_BUFFER_REACH=100

# CLOCK TREE
# Release 1.2's tree reached its flip-flops at 2.015 ns on average by the same estimate, and the
# chip balances to its insertion delay; this tree came out 0.12 ns earlier to 0.21 ns later
LP_SETTINGS += CTS_INSERTION_MIN=1.97 CTS_INSERTION_MAX=2.06 CTS_GATES_AT_LEAVES=1

# MEMORY CLOCK
# The branch's stages aim at the window's middle plus 0.05 ns, on the flow's nominal wires, while
# sign-off's corner RC reads the leads higher. With the register tree 0.12 ns later than 1.2's,
# MODEL's lead, nearest the port, ended at 0.807 ns with the mean at 0.692 ns and no stage added.
# A bottom of 0.36 ns puts the aim at 0.58 ns; make lp-insertion holds release 1.2's 0.5 to 0.8 ns
LP_SETTINGS += SRAM_LEAD_MIN=0.36 SRAM_LEAD_MAX=0.80

# SPARE CELLS
# The spare flip-flops take their clock from u_spare_gate, which runs in scan shift alone. Within
# 400 um of the gate the register tree offered no output earlier than 0.96 ns, and the spares
# arrived 0.2 ns after the other flip-flops
LP_SETTINGS += SPARE_CLOCK_NET=spare_clock SPARE_TAP_REACH=1000

# ECO
# Sign-off's slow-corner wires cost x1 gates on long wires the most. Repaired to 0.05 ns on them,
# the reply path from the request copies kept +0.060 ns at sign-off; 0.3 ns is the tree stage's
# margin
LP_SETTINGS += ECO_CORNER_RC=1 ECO_SETUP_MARGIN=0.3
