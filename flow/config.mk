# DESIGN
export DESIGN_TOP := anc_engine
export MACRO_CELLS := RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
# Folder of the modes' constraints (func.sdc, shift.sdc) that the layout scripts read
export CONSTRAINTS_DIR := constraints
# A DEF whose signal pins the floorplan takes as they are; empty, the floorplan places them
export PIN_DEF :=

# VIEWS
# The IHP SG13G2 views of the flow platform, which the sign-off reads too; its technology LEF
# names the via rules that the grid's DEF refers to. The platform lacks the 256x32 SRAM, which
# comes from the kit itself.
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
export FLOW_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
export TECH_LEF := $(FLOW_PLATFORM)/lef/sg13g2_tech.lef
export CELL_LEF := $(FLOW_PLATFORM)/lef/sg13g2_stdcell.lef
export MACRO_LEFS := $(FLOW_PLATFORM)/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef \
	$(FLOW_PLATFORM)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
	$(KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
export SLOW_LIBS := $(FLOW_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(FLOW_PLATFORM)/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib \
	$(FLOW_PLATFORM)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
	$(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
# Fast corner, for hold from the clock tree on: 1.32 V, -40 C (the SRAMs' views at -55 C)
export FAST_LIBS := $(FLOW_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(FLOW_PLATFORM)/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_fast_1p32V_m55C.lib \
	$(FLOW_PLATFORM)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib \
	$(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib

# FLOORPLAN
# Long edges north and south; the height sets the starting utilization.
export CORE_WIDTH := 4520
export CORE_HEIGHT := 1416
export MACRO_GAP := 10
export PIN_CHANNEL := 72
export PIN_HALO := 40
# Cell area over the register file's region. Its read and write nets fill the horizontal tracks
# inside it: with the edge rows taken out, 0.65 left 27 gcell edges of global-route overflow,
# 0.60 left 23 and 0.55 none (runs/grt_congestion.rst).
export ORF_DENSITY := 0.55
# Share of the band between the pin-edge halos that the register file's region spans north-south
export ORF_HEIGHT_SHARE := 0.8

# SCAN
export SCAN_CHAINS := 16
export SCAN_CELL := sg13g2_sdfrbpq_1
export SCAN_CELL_QN := sg13g2_sdfrbp_1
# Synchronizer flip-flops, which end no chain
export SYNC_CELLS := u_sync*
export SCAN_BUFFER := sg13g2_buf_2

# POWER GRID
# TopMetal1 straps are the block's supply pins; the chip's TopMetal2 straps cross them.
export TM1_WIDTH := 4.0
# The global router's routing cells are 7.2 um square from the origin (15 Metal2 pitches). Each
# column of stacked vias under a strap dents the horizontal capacity of the cells it touches, so
# every strap is centred in a cell: half a pitch, 43.2 um, is six cells, and the first VDD strap's
# centre lies 4.5 cells from the west edge. With straps 45 um apart, every fourth column ran
# along a cell edge and dented two cells; all horizontal overflow edges lay beside such columns.
export TM1_PITCH := 86.4
# Centre of the first VDD strap from the west edge; VSS straps lie half a pitch east of VDD.
export TM1_OFFSET := 32.4
# Columns of at most this many cuts in the stacked vias from the Metal1 rails to TopMetal1
export TM1_STACK_COLUMNS := 2
export M5_WIDTH := 2.0
export M5_PITCH := 52.92

# PLACEMENT
export SIGNAL_LAYERS := Metal2-Metal5
export PLACE_DENSITY := 0.70
export PLACED_UTILIZATION_MAX := 70

# SPARE CELLS
# Spare groups take this share of the cell area, in percent (doc/plan.rst, Spare cells). Each has
# these gates, one scan flip-flop and its tie cells; the groups stand twice as dense over the
# register file and the control units named here.
export SPARE_SHARE := 1.5
export SPARE_GATES := sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_inv_1 \
	sg13g2_mux2_1 sg13g2_buf_2
export SPARE_DENSE_UNITS := u_ing u_hist u_egr
# Net that the spare flip-flops' clock pins join
export SPARE_CLOCK_NET := clk_core

# LAYOUT CELLS
# Clock gates, latches, tristate drivers and the keeper are left to synthesis.
export DONT_USE_CELLS := sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dlhq_1 sg13g2_dlhr_1 \
	sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1 sg13g2_sdfbbp_1 sg13g2_ebufn_* sg13g2_einvn_*

# TIE-OFFS
# Loads of one tie cell at most, within a square bin of this side in um
export TIE_FANOUT := 8
export TIE_BIN := 40

# PORT BUFFERS
# Inputs whose loads lie beyond this reach of the pin, in um, get a buffer beside it. The clocks'
# sources and the ports that case analysis holds in every mode are left out. At 50 um rst_n, whose
# first buffer stood 140 um away, took one too, and the later repair moved that buffer 270 um
# off, which cost its path to the synchronizer 0.73 ns; the timing models held to flat timing
# within 6 ps at 140 um of wire.
export PORT_BUFFER_REACH := 200
export PORT_BUFFER := sg13g2_buf_4
export PORT_BUFFER_EXCLUDE := scan_en test_mode

# CLOCK TREE
export CTS_BUFFERS := sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export CTS_ROOT_BUFFER := sg13g2_buf_16
export CTS_CLUSTER_SIZE := 8
export CTS_MAX_SKEW := 0.15
# Window of the mean flip-flop clock arrival at the tree, slow corner on placement estimates,
# held by the register tree's root stages; empty leaves the tree as built
export CTS_INSERTION_MIN :=
export CTS_INSERTION_MAX :=
# Clock gates moved to the middle of their registers before the tree; empty leaves them as placed
export CTS_GATES_AT_LEAVES :=
# Reach from the spare flip-flops' gate to the register tree buffer that clocks it (um)
export SPARE_TAP_REACH := 400
export CTS_INSERTION_BUFFER := sg13g2_buf_16
export SRAM_ROOT_BUFFER := sg13g2_buf_8
# The memories' branch is built fast from strong buffers; delay stages then set its lead.
export SRAM_BRANCH_BUFFERS := sg13g2_buf_8 sg13g2_buf_16
export SRAM_DELAY_BUFFER := sg13g2_buf_2
# Lead of the memories' clock over their capture registers, in ns
export SRAM_LEAD_MIN := 0.5
export SRAM_LEAD_MAX := 0.8
# Stage ahead of the clock gate of a memory's capture registers where the branch leads too little
# (empty: none)
export SRAM_CAPTURE_DELAY_BUFFER :=
# Spread of the memory clock pins' arrivals left after the branch's balance, in ns
export SRAM_SKEW := 0.05
export CTS_SETUP_MARGIN := 0.3
# Shares of the slew and load limits kept in hand, in percent
export SLEW_MARGIN := 20
export CAP_MARGIN := 20
# The memories' input hold reaches 1.1 ns at the slow corner.
export HOLD_MARGIN := 0.1

# GLOBAL ROUTE
export CLOCK_LAYERS := Metal2-Metal5
# Capacity taken off each layer for pin access and vias
export GRT_ADJUSTMENTS := Metal2 0.5 Metal3 0.35 Metal4 0.15 Metal5 0.15
export GRT_SETUP_MARGIN := 0.3
export ANTENNA_DIODE := sg13g2_antennanp
export ANTENNA_MARGIN := 10

# DETAILED ROUTE
export DROUTE_END_ITER := 64

# FINISH
export FILL_CELLS := sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
export RCX_RULES := $(FLOW_PLATFORM)/IHP_rcx_patterns.rules

# ECO
export ECO_HOLD_MARGIN := 0.05
# Time the ECO's functional corners on sign-off's corner wires (any value; empty: the flow's
# nominal extraction at both)
export ECO_CORNER_RC :=
# Setup margin that the ECO repairs to (empty: setup is repaired only where it misses)
export ECO_SETUP_MARGIN :=
