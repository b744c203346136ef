=====================================
Figures at sign-off's RC corners
=====================================

The memory clock lead, the skew and insertion figures and the register file's slack were made on
the flow's own extraction alone. Sign-off times the slow corner with maximum RC and the fast
corner with minimum RC, so we now write SPEFs the way sign-off does and read them in
``make reports`` beside the nominal figures. The layout is that of commit 09ab163 (the flow's
scripts are unchanged by the commits of this record), built with ``make final PNR_THREADS=4``.

Runs
====

================================================================ ============ ==============================
Command                                                          Wall time    Result
================================================================ ============ ==============================
``make final PNR_THREADS=4``                                     3 min 11 s   GDS of 09ab163
``make parasitics PNR_THREADS=4``                                7 to 10 s    three SPEFs, 198 MB each
``make reports PNR_THREADS=4``                                   26 to 46 s   8 sessions, exit 0
``make check-flow-faults PNR_THREADS=4``                         57 s         every fault failed
``signoff run signoff/anc_engine.toml --only parasitics -j 4     5 min 22 s   ``PASS parasitics 3 of 3
--out build/so_par``                                                          items``, SIGNOFF PARTIAL
================================================================ ============ ==============================

How the SPEFs are made
======================

``flow/corner_parasitics.tcl`` reads ``7_eco.odb``, sets the cut resistances (Cont 22, Via1 to
Via4 20, TopVia1 4 and TopVia2 2.2 ohm), extracts once with the nominal rules and writes
``build/anc_engine/parasitics/anc_engine_typical.spef``. The make step then writes
``anc_engine_slow.spef`` with ``*C_UNIT 1.12 PF`` and ``anc_engine_fast.spef`` with
``*C_UNIT 0.88 PF`` and stops if the typical file has no single ``*C_UNIT 1 PF`` line. This is
what sign-off's parasitics step does, read from its script in ``build/so_par/parasitics/``.

The rules file is ``IHP_rcx_patterns.rules``, the one set of OpenRCX pattern rules that the kit
gives (``libs.tech/librelane/openrcx``, the same bytes as the flow platform's copy). The same
folder holds ``ihp-sg13g2.{min,nom,max}.magic.rules``, a different pattern set whose nominal
tables are far from those of ``IHP_rcx_patterns.rules``, so they are not corners of it. Their
spread, taken table by table against their own nominal file, is a median of 0.84 to 0.90 (min)
and 1.10 to 1.17 (max) on the capacitance columns and 0.83 and 1.17 on resistance. Sign-off
scales the capacitance of the one nominal extraction by 0.88 and 1.12 from that spread and
keeps the resistance nominal. We do the same.

The layout database holds the vias at a tenth of the LEF's resistance: ``getResistance`` gives
2.0 ohm on Via1 to Via4, 0.4 on TopVia1 and 0.22 on TopVia2, the values of the platform's
``setRC.tcl`` for estimates. The flow's nominal extraction in the ECO and in ``make reports``
uses these, so ``flow/corner_parasitics.tcl`` sets the LEF's values again.

Against sign-off's SPEFs
========================

``flow/spef_compare.py`` compares our slow SPEF with sign-off's ``slow_1p08V_125C.spef`` of the
same layout (the fast pair gives the same ratios)::

    nets: 114168 in ... 114168 in both
    total capacitance, pF: 1461.321 against 1434.333, ratio 1.0188
      net by net over 114168 nets: median 1.072, 5% 0.991, 95% 1.301
      over the 31092 nets above 10 fF: median 1.016, 5% 0.972, 95% 1.093
    total resistance, ohm: 21467672.676 against 21550059.724, ratio 0.9962
      net by net over 114168 nets: median 0.996, 5% 0.991, 95% 0.999
    clk_core: 0.03323 against 0.03272 pF, 351.9 against 328.0 ohm
    sram_clock: 0.09650 against 0.09650 pF, 515.1 against 514.1 ohm

Both headers carry the same scale. Our extraction reads 1.9% more capacitance in all, mostly on
small nets, and the resistance agrees within 0.4%. We also ran ``flow/signoff_reports.tcl`` in
mode ``func`` on sign-off's own slow and fast SPEFs (``REPORT_SPEF`` set to them, the other
variables as ``flow/config.mk`` sets them). Every lead came out within 6 ps of ours, the skew and
insertion figures within 5 ps, the read-port slack within 15 ps and the write-path slack within
35 ps.

Figures
=======

Mode ``func`` (``build/anc_engine/reports/figures.txt``). Mode ``shift`` gives the same clock
figures, and its register-file slacks are those of a 50 ns period.

============================== ========= ========= ========= =========
Figure, ns unless named        Slow      Slow      Fast      Fast
                               nominal   max RC    nominal   min RC
============================== ========= ========= ========= =========
Register file cells, um2       259,526   259,526   259,526   259,526
Read-port slack                +4.968    +4.674    +7.215    +7.254
Write-path slack               +4.323    +4.061    +6.953    +7.022
Register insertion, min        1.813     1.960     0.816     0.842
Register insertion, max        2.052     2.238     0.938     1.048
Register skew                  0.239     0.278     0.121     0.206
Memory pin arrivals            1.295 to  1.403 to  0.574 to  0.600 to
                               1.348     1.464     0.600     0.641
Memory pin spread              0.053     0.061     0.027     0.041
Memory lead, least             0.537     0.574     0.248     0.249
Memory lead, greatest          0.730     0.756     0.318     0.346
Memory lead, mean              0.605     0.635     0.273     0.304
============================== ========= ========= ========= =========

The lead of each memory at the slow corner:

=============== ======= ======= =============== ======= =======
Memory          Nominal Max RC  Memory          Nominal Max RC
=============== ======= ======= =============== ======= =======
u_mich          0.682   0.709   u_tap2          0.632   0.616
u_model         0.730   0.756   u_tap3          0.647   0.640
u_refh0         0.540   0.604   u_tap4          0.537   0.598
u_refh1         0.575   0.574   u_tap5          0.552   0.624
u_tap0          0.572   0.646   u_tap6          0.634   0.619
u_tap1          0.552   0.619   u_tap7          0.609   0.615
=============== ======= ======= =============== ======= =======

Every memory is inside the 0.5 to 0.8 ns window at the slow corner with maximum RC, u_model
44 ps below the top, so the lead stage of ``flow/eco.tcl`` is left as it is.

Most of the change from the nominal figures comes from the cut resistance, not from the
capacitance scale. The typical SPEF at a scale of 1 moves the mean register insertion from 1.934
to 2.018 ns at the slow corner and from 0.866 to 0.963 ns at the fast one. The scale of 1.12
then adds 0.061 ns at the slow corner, and 0.88 takes 0.032 ns off at the fast one. That is why
every fast-corner figure on minimum RC is later than the nominal one. The same SPEF written from
the database's own via values gives the nominal figures to the picosecond.

Should a later layout take a memory over 0.8 ns there, the ECO's lead stage should time its
stages on the corner's extraction, with the LEF's cut resistances and the 1.12 scale read back by
``read_spef``. Its aim of the window's middle plus 0.05 ns would then hold on the figures that
this check uses. The ECO's hold and setup repairs would need the same parasitics,
which would change the layout, so this was not done while the lead is met.

Checks and their faults
=======================

``make reports`` fails if a memory's lead is outside the window at the slow corner on the
max-RC SPEF, if a SPEF's ``*C_UNIT`` is not its corner's scale, or if ``report_parasitic_annotation``
finds an unannotated or partly annotated driver. ``make parasitics`` fails on a typical SPEF
without one ``*C_UNIT 1 PF`` line. ``make check-flow-faults`` gives each its fault::

    FAIL memory clock lead 0.756 ns at u_model.u_macro, outside 0.9 to 1.2 ns
    FAIL parasitics: build/anc_engine/parasitics/anc_engine_fast.spef has C_UNIT '0.88 PF', the slow corner takes 1.12 PF
    FAIL parasitics: 1 unannotated and 0 partially annotated drivers from build/anc_engine/flow_faults/no_sram_clock.spef
    parasitics: no single line '*C_UNIT 1 PF' in build/anc_engine/flow_faults/parasitics/anc_engine_typical.spef

What was not checked
====================

- Sign-off's maximum RC keeps the resistance nominal, while the kit's max rule set raises it by
  17%. One probe read our slow SPEF with ``*R_UNIT 1.17 OHM``: the leads were 0.573 to
  0.760 ns, the register skew 0.305 ns and the read-port slack +4.656 ns. No target is set on it.
- The lead at the fast corner has no window. On minimum RC it is 0.249 to 0.346 ns.
- The figures are the timer's late rising arrivals at each corner without derates. Sign-off's
  ``clocks`` check was not run here.
- The ECO and the clock tree still repair on the flow's nominal extraction with the database's
  via values.
- The comparison with sign-off's SPEFs was made once, on this layout. Couplings were compared
  only as part of each net's total capacitance.
