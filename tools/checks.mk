# PROJECT CHECKS
# The scan flush, the four-state run and the equivalence check; tests/checks.mk runs them.
CHECK_THREADS := 4

# Netlists and scan chains from a layout database
CHECK_LAYOUT_RUN = $(TIMED) laypnr -exit -no_splash -threads $(CHECK_THREADS)

# Four-state simulation of SIM_TOP, with the cell libraries SIM_MODELS and the include folder
# SIM_INCLUDE. Macros come from the kit's functional models. Specify blocks are off: the cells'
# path delays are all zero.
CHECK_SIM = $(TIMED) poppy sim --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) -nospecify -DFUNCTIONAL \
	--seed 1 --top $(SIM_TOP) $(addprefix -v ,$(SIM_MODELS)) $(addprefix +incdir+,$(SIM_INCLUDE))

# Equivalence of the layout's functional netlist with the RTL
EQUIV_WALL_S := 1800
EQUIV_RUN = env CHECK_THREADS=$(CHECK_THREADS) EQUIV_WALL_S=$(EQUIV_WALL_S) DESIGN_TOP=$(DESIGN_TOP) \
	DESIGN_FILES="$(DESIGN_FILES)" tools/equiv.sh

# The low-power RTL against release 1.2's, module by module (tools/lp_gate_equiv.sh)
LP_GATE_EQUIV_WALL_S := 600
LP_GATE_EQUIV_RUN = env CHECK_THREADS=$(CHECK_THREADS) LP_GATE_EQUIV_WALL_S=$(LP_GATE_EQUIV_WALL_S) tools/lp_gate_equiv.sh
