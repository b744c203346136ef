# Wall time and peak memory of each run go to the end of its log.
TIMED = /usr/bin/time -f "run: wall %e s, peak %M KB"

# SYNTHESIS
SYNTH_THREADS := 8
SYNTH_RUN = $(TIMED) env DESIGN_TOP=$(DESIGN_TOP) DESIGN_FILES="$(DESIGN_FILES)" SYNTH_SDC=$(FUNC_SDC) \
	SYNTH_DIR=$(SYNTH_DIR) SYNTH_THREADS=$(SYNTH_THREADS) \
	gatesyn tools/synth.tcl

# LAYOUT
# The layout scripts keep to OpenROAD's commands, which the place-and-route tool takes.
PNR_THREADS := 8
PNR_RUN = $(TIMED) laypnr -exit -no_splash -threads $(PNR_THREADS)
# OpenROAD itself draws the pictures, from DEF
PICTURE_RUN = openroad -exit -no_splash -threads 4

# Commands that the CI tool check looks for
TOOL_COMMANDS := gatesyn laypnr poppy eqcheck

# LAYOUT HOOKS
# Options of the place-and-route tool's own, sourced by the layout scripts
export PNR_HOOKS := tools/layout_hooks.tcl
