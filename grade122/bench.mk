# BENCH OF THE SPEED GRADE

.PHONY: grade122-signoff-bench
grade122-signoff-bench: $(GRADE_DESIGN)
	signoff run signoff/$(DESIGN_TOP)_122m.toml --only lock,design,bench,coverage,mutants -j 4 \
		--out build/signoff_122m_bench
