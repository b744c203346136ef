# SYNTHESIS
SYNTH_THREADS := 8
SYNTH_RUN = DESIGN_TOP=$(DESIGN_TOP) DESIGN_FILES="$(DESIGN_FILES)" SYNTH_SDC=$(FUNC_SDC) \
	SYNTH_DIR=$(SYNTH_DIR) SYNTH_THREADS=$(SYNTH_THREADS) \
	gatesyn tools/synth.tcl

# LAYOUT
# The layout scripts keep to OpenROAD's commands, which the place-and-route tool takes.
PNR_THREADS := 8
PNR_RUN = laypnr -exit -no_splash -threads $(PNR_THREADS)
# OpenROAD itself draws the pictures, from DEF
PICTURE_RUN = openroad -exit -no_splash -threads 4
