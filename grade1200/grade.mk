# Release 2.0: release 1.1's function laid out again at 833 ps, in release 1.0's outline and pins

GRADE_DIR := build/grade
GRADE_SOURCE := $(GRADE_DIR)/source
GRADE_PATCHES := $(addprefix grade1200/,constraints.patch flow.patch)
GRADE_CONFIG := signoff/dismon_1200.toml
GRADE_FLOW := $(abspath $(GRADE_DIR))
GRADE_CHECKS := $(GRADE_FLOW)/checks

.PHONY: grade-source grade-bench grade-ci grade-synth grade-early grade-layout grade-equivalence grade-checks grade-handoff \
  grade-handoff-views grade-signoff grade-figures

# Release 1.1's patched copy, with the grade's constraints and settings on top
grade-source: $(GRADE_DIR)/design.json

$(GRADE_DIR)/design.json: $(ECO_DIR)/design.json $(GRADE_PATCHES) grade1200/design.py
	rm -rf $(GRADE_SOURCE) && mkdir -p $(GRADE_SOURCE)
	rsync -a $(ECO_SOURCE)/ $(GRADE_SOURCE)/
	for patch in $(GRADE_PATCHES); do patch -p1 -s -d $(GRADE_SOURCE) < $$patch || exit 1; done
	python3 grade1200/design.py $(GRADE_SOURCE) > $@.part && mv $@.part $@

# sign-off checks of the grade's sources: lock, design, testbench, coverage, mutants
grade-bench: $(GRADE_DIR)/design.json
	signoff run $(GRADE_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/grade_bench

# CI: the grade's early sign-off on the synthesized netlist, which also compares the lock
grade-ci: grade-early

# Every layout stage runs the released rules and scripts inside the copy, with the flow folder
# moved to build/grade.
GRADE_MAKE = PINS_DEF=$(abspath $(FLOW))/final/dismon.def \
  $(MAKE) --no-print-directory -C $(GRADE_SOURCE) FLOW=$(GRADE_FLOW) HANDOFF=$(GRADE_FLOW)/handoff

grade-synth: $(GRADE_DIR)/design.json
	$(GRADE_MAKE) $(GRADE_FLOW)/synth/dismon.v

grade-early: grade-synth
	signoff run $(GRADE_CONFIG) --early $(GRADE_DIR)/synth/dismon.v

# The floorplan takes release 1.0's pins from its final layout.
grade-layout: $(GRADE_DIR)/design.json $(FLOW)/final/dismon.def
	$(GRADE_MAKE) $(GRADE_FLOW)/final/dismon.gds $(GRADE_FLOW)/final/dismon.png

grade-equivalence: grade-layout
	$(GRADE_MAKE) equivalence-final

GRADE_VIEW_LINE := Generated from the layout of release 2.0 by make grade-handoff, and copied into handoff-2.0/ by make grade-handoff-views

grade-handoff: grade-layout
	$(GRADE_MAKE) VIEW_LINE="$(GRADE_VIEW_LINE)" handoff

grade-handoff-views: grade-layout
	$(GRADE_MAKE) VIEW_LINE="$(GRADE_VIEW_LINE)" HANDOFF_COPY=$(abspath handoff-2.0) handoff-views

# The project's own checks run in the copy, so that they read its bench, cases and settings.
# Power runs the workload's cycles at the grade's 833 ps, not at the copied bench's default.
GRADE_PERIOD_NS = $(shell python3 -c 'import json; print(json.load(open("$(GRADE_DIR)/design.json"))["clocks"][0]["period_ns"])')
GRADE_CHECK_VARS = CHECKS=$(GRADE_CHECKS) CHECK_NETLIST=$(GRADE_FLOW)/final/dismon.v \
  CHECK_DEF=$(GRADE_FLOW)/final/dismon.def START_DEF=$(GRADE_FLOW)/scan/dismon.def POWER_PERIOD_NS=$(GRADE_PERIOD_NS)

grade-checks: grade-layout
	status=0; \
	$(GRADE_MAKE) $(GRADE_CHECK_VARS) own-checks || status=1; \
	$(GRADE_MAKE) $(GRADE_CHECK_VARS) check-xprop-whole || status=1; \
	cd $(GRADE_SOURCE) && CHECK_DEF=$(GRADE_FLOW)/final/dismon.def $(CHECKER) scripts/check_floorplan.tcl || status=1; \
	exit $$status

# Whole sign-off of the grade: the layout from synthesis, its proof, its views, then every check
grade-signoff: grade-layout grade-equivalence grade-handoff
	status=0; signoff run $(GRADE_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory grade-checks || status=1; exit $$status

# one own check on the grade's final layout, for the planted faults
grade-check-%:
	$(GRADE_MAKE) $(GRADE_CHECK_VARS) check-$*

# Run after make grade-signoff. Power at SS, TT and FF from the workload at the grade's clock, in
# the copy, then the figures of the sign-off, the final netlist, the scan check and the views. The
# copy's own collection after its power runs fails, since the sign-off's reports lie outside the
# copy, and is ignored.
GRADE_FIGURES := $(GRADE_FLOW)/figures
grade-figures:
	mkdir -p $(GRADE_FIGURES)
	-$(GRADE_MAKE) $(GRADE_CHECK_VARS) FIGURES=$(GRADE_FIGURES) figures > $(GRADE_FIGURES)/copy.log 2>&1
	python3 scripts/figures.py --signoff build/signoff/dismon_1200 --power $(GRADE_FIGURES)/power \
	  --netlist $(GRADE_DIR)/final/dismon.v --chains $(GRADE_CHECKS)/scan/chains.txt \
	  --clock $(GRADE_DIR)/final/clock_report.txt --views $(GRADE_DIR)/handoff > $(GRADE_FIGURES)/figures.txt; \
	status=$$?; cat $(GRADE_FIGURES)/figures.txt; exit $$status
