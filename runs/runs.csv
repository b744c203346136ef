run,stage_reached,setup_wns_ns,setup_tns_ns,hold_wns_ns,overflow_edges,drc_markers,cell_area_um2,figures_from,commit,record
place_first,placement,0.574,0,,,,,flow (placement estimate; ideal clocks),7779ac4,place_first.rst
grt_trial,global route,0.723,0,0.068,4258,,1980065,flow (global-route estimate),97084b3,grt_congestion.rst
route_first,final GDS,-1.203,-26.39,,1700,0,,sign-off --only (slow corner),97084b3,route_signoff.rst
route_guides,final GDS,-0.179,-0.760,0.014,1700,0,,sign-off --only,working tree after 97084b3,route_signoff.rst
route_margins,final GDS,pass,0,pass,145,0,,sign-off --only,working tree after 97084b3,route_signoff.rst
route_ties,final GDS,0.535,0,0.060,253,0,,sign-off --only,working tree after 97084b3,route_signoff.rst
route_eco,final GDS,0.470,0,0.058,2,0,,sign-off --only,4f2b9e6,route_signoff.rst
signoff_full,final GDS,0.552,0,0.035,0,0,2026700,sign-off (all checks; 29 pass; record not yet kept),7e2067b,route_signoff.rst
signoff_record,final GDS,0.552,0,0.035,0,0,2026690,sign-off --record (SIGNOFF PASS; 29 pass),d2ad62a,route_signoff.rst
signoff_frozen,final GDS,0.604,0,0.074,14,0,2026371,sign-off --record on the frozen outline (SIGNOFF PASS; 29 pass),dbf680c,signoff.rst
signoff_sram_branch,final GDS,0.436,0,0.075,11,0,2036700,make signoff (SIGNOFF PASS; 30 pass incl. record),e2c3fec,signoff.rst
signoff_grid_rework,final GDS,0.809,0,-0.005,0,0,2027400,sign-off --record (SIGNOFF FAIL: slack; removal of rst_n in shift mode),388f916,signoff.rst
signoff_both_modes,final GDS,0.809,0,0.077,0,0,2027400,sign-off --record (SIGNOFF PASS; 29 pass; memory leads over the window per make reports),cdc2c82,signoff.rst
signoff_lead_eco,final GDS,0.809,0,0.077,0,0,2029500,sign-off --record (SIGNOFF PASS; 29 pass; this record),f645a19,signoff.rst
signoff_edge_rows,final GDS,0.594,0,0.080,0,0,2050600,sign-off --record (SIGNOFF PASS; 29 pass; this record; views 30 of 30),b8800cc,signoff.rst
signoff_spares,final GDS,0.545,0,0.075,0,0,2060825,sign-off --record (SIGNOFF PASS; 29 pass; this record; spare cells and port buffers),24cba27,signoff.rst
release_1_0,final GDS,0.545,0,0.075,0,0,2060825,make signoff SIGNOFF_FLAGS=--release on a clean clone (SIGNOFF PASS; 30 pass; every project check passes),5f92e66,release.rst
eco1_scan_en_release_layout,final GDS,0.545,0,0.075,,,,sign-off --only timing with ECO 1's constraints on the release layout (SIGNOFF PARTIAL; 8 pass; scan_en setup +25.483 ns slow and hold +0.550 ns fast),e5119e7,scan_enable.rst
eco1_layout,ECO GDS,0.545,0,0.075,0,0,2060825,"sign-off --only logic,timing,layout,decks on ECO 1 (SIGNOFF PARTIAL; 23 pass; frozen 13 of 13, nets_rerouted 5, no cell added, removed, resized or moved)",b40d562,eco1.rst
eco1_signoff,ECO GDS,0.545,0,0.075,0,0,2060825,"sign-off --record of anc_engine_eco1 (SIGNOFF PASS; 30 pass; frozen: nets_rerouted 5, no cell changed)",787d935,eco1.rst
release_1_1,ECO GDS,0.545,0,0.075,0,0,2060825,"make signoff SIGNOFF_FLAGS=--release on a clean clone, both configurations (SIGNOFF PASS 30 and 31; project checks pass, 2 listed open)",352cb27,release_1_1.rst
release_1_1_first,ECO GDS,0.545,0,0.075,0,0,2060825,"make signoff SIGNOFF_FLAGS=--release on a clean clone (both SIGNOFF PASS; eco1-scan-flush failed: no flip-flop in the DEF-read database)",aba24be,release_1_1.rst
drc_density,final GDS,,,,,121,,"sign-off --only drc with [decks] density = true on release 1.0 layout (SIGNOFF FAIL; 12 density rules fail, 121 markers; main rules 0 markers)",b527c18,drc_density.rst
drc_density_eco1,ECO GDS,,,,,121,,"sign-off --only drc with [decks] density = true on ECO 1 layout (SIGNOFF FAIL; 12 density rules fail, 121 markers; main rules 0 markers)",b527c18,drc_density.rst
eco2_signoff,ECO GDS,0.545,0,0.075,0,0,2060820,"sign-off --record of anc_engine_eco2 (SIGNOFF PASS; 30 pass; frozen: nets_rerouted 4, no cell changed)",3918553,eco2.rst
release_1_2,ECO GDS,0.545,0,0.075,0,0,2060820,"make signoff SIGNOFF_FLAGS=--release on a clean clone, three configurations (SIGNOFF PASS 30, 31 and 31; project checks pass, 3 listed open)",1b5417f,release_1_2.rst
grade122_retime,release 1.2 layout at 8.138 ns,-0.360,,,,,,"sign-off --only timing of release 1.2's layout with the grade's constraints (15 of 36,554 endpoints miss)",ca463bb,grade122_retime.rst
grade122_first,global route,0.325,0,0.064,6,,,"flow (speed grade, capture delays; final DEF refused for overflow)",1cf8e00,grade122.rst
grade122_signoff,final GDS,0.082,0,0.075,1,0,2082400,"sign-off --record of anc_engine_122m (SIGNOFF PASS; 30 pass; 1 gcell edge listed in signoff/pending)",18b94fd,grade122.rst
release_2_0,final GDS,0.082,0,0.075,1,0,2082403,"make signoff SIGNOFF_FLAGS=--release on a clean clone, four configurations (SIGNOFF PASS 30, 31, 31 and 31; project checks pass, 3 listed open)",d02b900,release_2_0.rst
lp_breakdown,release 1.2 layout,,,,,,,"sign-off's power over three windows (23.258 mW whole, 117.245 busy, 12.812 idle) and a walk of the clock network",9359fdf,lp_breakdown.rst
lp_first,final GDS,0.373,0,0.081,0,,,"sign-off --only slack,electrical,clocks and --only power (17.756 mW); spare gate tied low, constrained fails in the whole run",3f3534a,lowpower.rst
lp_6d2beef,final GDS,0.392,0,0.072,2,0,,"sign-off --record of anc_engine_lp (SIGNOFF PASS; 30 pass; 18.172 mW); lp-insertion (+0.171 ns slow), lp-check-views and lp-views-correlation fail",6d2beef,lowpower.rst
lp_signoff,final GDS,0.436,0,0.045,2,0,2071511,"sign-off --record of anc_engine_lp (SIGNOFF PASS; 30 pass; 17.661 mW; 2 gcell edges listed in signoff/pending)",2832da4,lowpower.rst
drc_density_lp,final GDS,,,,,119,,"sign-off --only drc with [decks] density = true on the low-power layout (SIGNOFF FAIL; 12 density rules fail, 119 markers; main rules 0 markers)",2832da4,drc_density.rst
drc_extra_lp,final GDS,,,,,0,,"sign-off --only drc with [decks] extra_rules = true on the low-power layout (DEF 696c0652; PASS, 3 of 3, 0 markers in every part, 6,720 s)",45c36e4,drc_extra.rst
release_3_0,final GDS,0.436,0,0.045,2,0,2071511,"make signoff SIGNOFF_FLAGS=--release on a clean clone of 45c36e4: five configurations SIGNOFF PASS (30, 31, 31, 31, 31); low-power 17.661 mW, 21 project checks PASS; 12,896 s",45c36e4,release_3_0.rst
