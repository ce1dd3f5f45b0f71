# Release 1.1: recovery at the next start of frame, as a functional ECO on the routed 1.0 layout

ECO_DIR := build/eco
ECO_SOURCE := $(ECO_DIR)/source
ECO_PATCHES := $(addprefix eco/recovery/,rtl.patch model.patch tests.patch)
ECO_CONFIG := signoff/dismon_recovery.toml
ECO_HANDOFF := $(ECO_DIR)/handoff
ECO_CHECKS := $(abspath $(ECO_DIR)/checks)
ECO_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DIR)/design.json"))["files"]))')

.PHONY: eco-source eco-bench eco-layout eco-equivalence eco-checks eco-xprop-whole eco-handoff eco-handoff-views eco-signoff

# patched copy of the project, with its cases made again by the patched generator
eco-source: $(ECO_DIR)/design.json

$(ECO_DIR)/design.json: $(ECO_PATCHES) eco/recovery/design.py $(shell git ls-files 2>/dev/null | grep -v '^runs/\|^doc/')
	rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE)
	rsync -a --exclude /build --exclude /.git ./ $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SOURCE) < $$patch || exit 1; done
	cd $(ECO_SOURCE) && python3 model/gen_cases.py > ../cases.log 2>&1 || (tail -20 ../cases.log; exit 1)
	python3 eco/recovery/design.py $(ECO_SOURCE) > $@.part && mv $@.part $@

# sign-off checks of the patched sources: lock, design, testbench, coverage, mutants
eco-bench: $(ECO_DIR)/design.json
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/recovery_bench

# The layout stages of the ECO are the 1.0 rules with the flow folder moved to build/eco: the
# patched RTL is synthesized, and the ECO stage starts from the final 1.0 layout instead of the
# routed one. Fill, GDS and the hand-off views then run the 1.0 scripts unchanged.
ECO_MAKE = $(MAKE) --no-print-directory FLOW=$(ECO_DIR) HANDOFF=$(ECO_HANDOFF) RTL_FILES="$(ECO_RTL)" \
  ECO_STAGE_INPUTS="$(FLOW)/final/dismon.odb $(ECO_DIR)/synth/dismon.v" ECO_STAGE_SCRIPT=eco/recovery/functional_eco.tcl

eco-layout: $(ECO_DIR)/design.json $(FLOW)/final/dismon.odb
	$(ECO_MAKE) $(ECO_DIR)/synth/dismon.v $(ECO_DIR)/final/dismon.gds $(ECO_DIR)/final/dismon.png
	$(MAKE) --no-print-directory $(ECO_DIR)/final/eco_cells.png

# the layout with the new cells framed
$(ECO_DIR)/final/eco_cells.png: $(ECO_DIR)/final/dismon.gds eco/recovery/picture.py
	$(STREAM) -rd platform=$(PLATFORM_DIR) -rd gds=$< -rd changes=$(ECO_DIR)/eco/changes.txt -rd out_file=$@ \
	  -r eco/recovery/picture.py > $(ECO_DIR)/final/eco_cells.log 2>&1 || (tail -20 $(ECO_DIR)/final/eco_cells.log; exit 1)

eco-equivalence: eco-layout
	$(ECO_MAKE) equivalence-final

ECO_VIEW_LINE := Generated from the ECO layout of release 1.1 by make eco-handoff, and copied into handoff-1.1/ by make eco-handoff-views

eco-handoff: eco-layout
	$(ECO_MAKE) VIEW_LINE="$(ECO_VIEW_LINE)" handoff

eco-handoff-views: eco-layout
	$(ECO_MAKE) VIEW_LINE="$(ECO_VIEW_LINE)" HANDOFF_COPY=handoff-1.1 handoff-views

# The project's own checks run in the patched copy, so that they read its bench and cases.
ECO_CHECK_VARS = CHECKS=$(ECO_CHECKS) CHECK_NETLIST=$(abspath $(ECO_DIR)/final/dismon.v) \
  CHECK_DEF=$(abspath $(ECO_DIR)/final/dismon.def) START_DEF=$(abspath $(FLOW)/scan/dismon.def)

# The four-state run of the stream whose clear meets a scan (review finding E3) reads only files
# that the layout left, so that a planted fault in the copy's RTL is judged without a new layout.
eco-checks: eco-layout
	status=0; \
	$(MAKE) --no-print-directory -C $(ECO_SOURCE) $(ECO_CHECK_VARS) own-checks || status=1; \
	$(MAKE) --no-print-directory eco-xprop-whole || status=1; \
	CHECK_DEF=$(ECO_DIR)/final/dismon.def $(CHECKER) scripts/check_floorplan.tcl || status=1; \
	exit $$status

eco-xprop-whole:
	$(MAKE) --no-print-directory -C $(ECO_SOURCE) $(ECO_CHECK_VARS) check-xprop-whole

# Whole sign-off of the ECO: the layout from the 1.0 database, its proof, its views, then every check
eco-signoff: eco-layout eco-equivalence eco-handoff
	status=0; signoff run $(ECO_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory eco-checks || status=1; exit $$status
