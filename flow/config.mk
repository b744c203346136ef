# DESIGN
export DESIGN_TOP := anc_engine
export MACRO_CELLS := RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist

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

# FLOORPLAN
# Long edges north and south; the height sets the starting utilization.
export CORE_WIDTH := 4520
export CORE_HEIGHT := 1404
export MACRO_GAP := 10
export PIN_CHANNEL := 72
export PIN_HALO := 40
export ORF_DENSITY := 0.60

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
export TM1_PITCH := 90.0
export M5_WIDTH := 2.0
export M5_PITCH := 52.92

# PLACEMENT
export SIGNAL_LAYERS := Metal2-Metal5
export PLACE_DENSITY := 0.70
export PLACED_UTILIZATION_MAX := 70
