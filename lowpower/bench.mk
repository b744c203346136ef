# BENCH OF THE LOW-POWER LAYOUT
# The release's bench and plusargs on the low-power sources; its RTL is new, so coverage and
# mutants run with it.
.PHONY: lp-signoff-bench
lp-signoff-bench: $(LP_DESIGN)
	signoff run signoff/$(DESIGN_TOP)_lp.toml --only lock,design,bench,coverage,mutants -j 4 \
		--out build/signoff_lp_bench
