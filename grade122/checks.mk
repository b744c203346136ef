# CHECKS OF THE SPEED GRADE
# Included from grade122/grade.mk. Paths are spelled out here, so the file reads the same
# wherever the include stands.

# PATH CLASSES
# Release 1.2's layout timed at 8.1380 ns (signoff run grade122/retime_1_2.toml --only timing
# --out build/anc_engine_122m/retime_1_2): every setup and output-setup endpoint in one class,
# per class the endpoints below 0 ns and below the 0.3 ns repair margin and the worst path, and
# that endpoint's slack at 9.0422 ns from ECO 2's record run where its folder is there (else this
# run's slack + 0.9042 ns, which the line under the table says) (runs/grade122_retime.rst). The
# fault case has one setup row cut short, which must stop the script with exit 1 and that line.
PATH_CLASSES_DIR := build/anc_engine_122m
PATH_CLASSES_TSV := $(PATH_CLASSES_DIR)/retime_1_2/timing/func/slow_1p08V_125C/sta.tsv
PATH_CLASSES_RELEASE := build/signoff_eco2_record/timing/func/slow_1p08V_125C/sta.tsv
PATH_CLASSES_BAD := tests/cases/path_classes_bad.tsv

.PHONY: grade122-path-classes grade122-path-classes-fault
grade122-path-classes: $(PATH_CLASSES_DIR)/path_classes.rst

# A missing retime is reported by the script itself (cannot read ... No such file)
$(PATH_CLASSES_DIR)/path_classes.rst: $(wildcard $(PATH_CLASSES_TSV) $(PATH_CLASSES_RELEASE)) grade122/path_classes.py
	mkdir -p $(@D)
	python3 grade122/path_classes.py $(PATH_CLASSES_TSV) \
		$(if $(wildcard $(PATH_CLASSES_RELEASE)),--release $(PATH_CLASSES_RELEASE)) > $@.tmp || { rm -f $@.tmp; exit 1; }
	mv $@.tmp $@
	cat $@

grade122-path-classes-fault:
	mkdir -p $(PATH_CLASSES_DIR)
	status=0; python3 grade122/path_classes.py $(PATH_CLASSES_BAD) > $(PATH_CLASSES_DIR)/path_classes_fault.log 2>&1 \
		|| status=$$?; cat $(PATH_CLASSES_DIR)/path_classes_fault.log; \
	test $$status -eq 1 || { echo "grade122-path-classes-fault: exit $$status, not 1"; exit 1; }
	grep -qP '^path_classes: \Q$(PATH_CLASSES_BAD)\E:8: cannot read: slack\tmax\tsetup\t0\t-0\.062287\tu_tap5\.dout\[60\]\$$_DFF_P_/D$$' \
		$(PATH_CLASSES_DIR)/path_classes_fault.log
	! grep -q "Traceback" $(PATH_CLASSES_DIR)/path_classes_fault.log
