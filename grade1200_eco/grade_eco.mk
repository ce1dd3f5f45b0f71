# Release 2.2: new power-on configuration defaults, as a metal-only ECO on release 2.1's layout

METAL_DIR := build/grade_eco
METAL_SOURCE := $(METAL_DIR)/source
METAL_PATCHES := $(addprefix grade1200_eco/,rtl.patch model.patch tests.patch)
METAL_FILES := grade1200_eco/metal_eco.tcl
METAL_CONFIG := signoff/dismon_1200_eco.toml
METAL_FLOW := $(abspath $(METAL_DIR))
METAL_CHECKS := $(METAL_FLOW)/checks

.PHONY: grade-eco-source grade-eco-bench grade-eco-ci grade-eco-synth grade-eco-early grade-eco-layout \
  grade-eco-equivalence grade-eco-checks grade-eco-handoff grade-eco-handoff-views grade-eco-signoff grade-eco-figures

# Release 2.1's copy with the new defaults, whose cases the patched generator writes again. The
# copy is made aside and synced by content, so that a stage is redone only where its inputs changed.
grade-eco-source: $(METAL_DIR)/design.json

$(METAL_DIR)/design.json: $(LP_DIR)/design.json $(METAL_PATCHES) $(METAL_FILES) grade1200/design.py
	rm -rf $(METAL_DIR)/incoming && mkdir -p $(METAL_DIR)/incoming $(METAL_SOURCE)
	rsync -a $(LP_SOURCE)/ $(METAL_DIR)/incoming/
	for patch in $(METAL_PATCHES); do patch -p1 -s -d $(METAL_DIR)/incoming < $$patch || exit 1; done
	cp $(METAL_FILES) $(METAL_DIR)/incoming/flow/
	cd $(METAL_DIR)/incoming && python3 model/gen_cases.py > ../cases.log 2>&1 || (tail -20 ../cases.log; exit 1)
	rsync -rlp --checksum --delete $(METAL_DIR)/incoming/ $(METAL_SOURCE)/
	rm -rf $(METAL_DIR)/incoming
	python3 grade1200/design.py $(METAL_SOURCE) > $@.part && mv $@.part $@

# sign-off checks of the patched sources: lock, design, testbench, coverage, mutants
grade-eco-bench: $(METAL_DIR)/design.json
	signoff run $(METAL_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/grade_eco_bench

METAL_MAKE = PINS_DEF=$(abspath $(FLOW))/final/dismon.def \
  $(MAKE) --no-print-directory -C $(METAL_SOURCE) FLOW=$(METAL_FLOW) HANDOFF=$(METAL_FLOW)/handoff

grade-eco-synth: $(METAL_DIR)/design.json
	$(METAL_MAKE) $(METAL_FLOW)/synth/dismon.v

# CI: the patched bench, then release 2.2's early sign-off on its synthesized netlist
grade-eco-ci: grade-eco-bench grade-eco-early

grade-eco-early: grade-eco-synth
	signoff run $(METAL_CONFIG) --early $(METAL_DIR)/synth/dismon.v
