# Release 2.1: the 1.2 GHz grade with its SRAM clock mended, its power recovered and a pool of spare cells

LP_DIR := build/grade_lp
LP_SOURCE := $(LP_DIR)/source
LP_PATCHES := $(addprefix grade1200_lp/,flow.patch)
LP_FILES := $(wildcard grade1200_lp/flow/*.tcl)
LP_CONFIG := signoff/dismon_1200_lp.toml
LP_FLOW := $(abspath $(LP_DIR))
LP_CHECKS := $(LP_FLOW)/checks

.PHONY: grade-lp-source grade-lp-ci grade-lp-synth grade-lp-early grade-lp-layout grade-lp-equivalence grade-lp-checks \
  grade-lp-handoff grade-lp-handoff-views grade-lp-signoff grade-lp-figures

# Release 2.0's copy with 2.1's flow changes on top
grade-lp-source: $(LP_DIR)/design.json

# The copy is made aside and synced by content, so that a stage is redone only where its inputs
# changed, not where they were only copied again.
$(LP_DIR)/design.json: $(GRADE_DIR)/design.json $(LP_PATCHES) $(LP_FILES) grade1200/design.py
	rm -rf $(LP_DIR)/incoming && mkdir -p $(LP_DIR)/incoming $(LP_SOURCE)
	rsync -a $(GRADE_SOURCE)/ $(LP_DIR)/incoming/
	for patch in $(LP_PATCHES); do patch -p1 -s -d $(LP_DIR)/incoming < $$patch || exit 1; done
	$(if $(LP_FILES),cp $(LP_FILES) $(LP_DIR)/incoming/flow/)
	rsync -rlp --checksum --delete $(LP_DIR)/incoming/ $(LP_SOURCE)/
	rm -rf $(LP_DIR)/incoming
	python3 grade1200/design.py $(LP_SOURCE) > $@.part && mv $@.part $@

LP_MAKE = PINS_DEF=$(abspath $(FLOW))/final/dismon.def \
  $(MAKE) --no-print-directory -C $(LP_SOURCE) FLOW=$(LP_FLOW) HANDOFF=$(LP_FLOW)/handoff

grade-lp-synth: $(LP_DIR)/design.json
	$(LP_MAKE) $(LP_FLOW)/synth/dismon.v

# CI: release 2.1's early sign-off on its synthesized netlist
grade-lp-ci: grade-lp-early

grade-lp-early: grade-lp-synth
	signoff run $(LP_CONFIG) --early $(LP_DIR)/synth/dismon.v

# The layout runs 2.0's stages with 2.1's changes, and power recovery between the ECO stage and
# fill. The floorplan takes release 1.0's pins from its final layout.
grade-lp-layout: $(LP_DIR)/design.json $(FLOW)/final/dismon.def
	$(LP_MAKE) $(LP_FLOW)/eco/dismon.odb
	$(MAKE) --no-print-directory $(LP_DIR)/recover/dismon.odb
	$(LP_MAKE) $(LP_FLOW)/final/dismon.gds $(LP_FLOW)/final/dismon.png

$(LP_DIR)/recover/dismon.odb: THREADS := $(ROUTE_THREADS)
$(LP_DIR)/recover/dismon.odb: $(LP_DIR)/eco/dismon.odb $(addprefix $(LP_SOURCE)/flow/,recover.tcl setup.tcl config.tcl)
	mkdir -p $(@D)
	rm -f $(LP_DIR)/final/dismon.odb
	cd $(LP_SOURCE) && FLOW_DIR=$(LP_FLOW) $(call layout_run,$(LP_FLOW)/recover/recover,flow/recover.tcl)

grade-lp-equivalence: grade-lp-layout
	$(LP_MAKE) equivalence-final

LP_VIEW_LINE := Generated from the layout of release 2.1 by make grade-lp-handoff, and copied into handoff-2.1/ by make grade-lp-handoff-views

grade-lp-handoff: grade-lp-layout
	$(LP_MAKE) VIEW_LINE="$(LP_VIEW_LINE)" handoff

grade-lp-handoff-views: grade-lp-layout
	$(LP_MAKE) VIEW_LINE="$(LP_VIEW_LINE)" HANDOFF_COPY=$(abspath handoff-2.1) handoff-views

# own checks in the copy, with the workload's power at the grade's period
LP_PERIOD_NS = $(shell python3 -c 'import json; print(json.load(open("$(LP_DIR)/design.json"))["clocks"][0]["period_ns"])')
LP_CHECK_VARS = CHECKS=$(LP_CHECKS) CHECK_NETLIST=$(LP_FLOW)/final/dismon.v \
  CHECK_DEF=$(LP_FLOW)/final/dismon.def START_DEF=$(LP_FLOW)/scan/dismon.def POWER_PERIOD_NS=$(LP_PERIOD_NS)

grade-lp-checks: grade-lp-layout
	status=0; \
	$(LP_MAKE) $(LP_CHECK_VARS) own-checks || status=1; \
	$(LP_MAKE) $(LP_CHECK_VARS) check-xprop-whole || status=1; \
	(cd $(LP_SOURCE) && CHECK_DEF=$(LP_FLOW)/final/dismon.def $(CHECKER) scripts/check_floorplan.tcl) || status=1; \
	$(LP_MAKE) $(LP_CHECK_VARS) check-sram-derate || status=1; \
	exit $$status

grade-lp-signoff: grade-lp-layout grade-lp-equivalence grade-lp-handoff
	status=0; signoff run $(LP_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory grade-lp-checks || status=1; exit $$status

grade-lp-check-%:
	$(LP_MAKE) $(LP_CHECK_VARS) check-$*

# Run after make grade-lp-signoff. Power at SS, TT and FF from the workload at the grade's clock,
# then the figures of the sign-off, the final netlist, the scan check and the views.
LP_FIGURES := $(LP_FLOW)/figures
LP_CELL_MODELS := $(addprefix $(LP_CHECKS)/cells/,asap7_L.v asap7_SL.v asap7_R.v)
grade-lp-figures:
	mkdir -p $(LP_FIGURES)
	$(LP_MAKE) $(LP_CHECK_VARS) $(LP_CELL_MODELS)
	cd $(LP_SOURCE) && CELL_MODELS="$(LP_CELL_MODELS)" POWER_TOOL="$(CHECKER) -threads $(FIGURE_THREADS)" \
	  SIM_THREADS=$(FIGURE_THREADS) POWER_PERIOD_NS=$(LP_PERIOD_NS) POWER_CORNERS="TT FF" \
	  scripts/check_power.sh $(LP_FLOW)/final/dismon.v $(LP_FLOW)/final/dismon.def $(LP_FIGURES)/power \
	  > $(LP_FIGURES)/power.log 2>&1 || (tail -5 $(LP_FIGURES)/power.log; exit 1)
	python3 scripts/figures.py --signoff build/signoff/dismon_1200_lp --power $(LP_FIGURES)/power \
	  --netlist $(LP_DIR)/final/dismon.v --chains $(LP_CHECKS)/scan/chains.txt \
	  --clock $(LP_DIR)/final/clock_report.txt --views $(LP_DIR)/handoff > $(LP_FIGURES)/figures.txt
	cat $(LP_FIGURES)/figures.txt

# Planted fault of release 2.1: the SRAMs clocked as in release 2.0, on the final layout
grade-lp-fault-sram-clock:
	cd $(LP_SOURCE) && FLOW_DIR=$(LP_FLOW) THREADS=$(ROUTE_THREADS) \
	  $(call layout_run,$(LP_FLOW)/final/fault_sram_clock,$(abspath grade1200_lp/faults/sram_clock_as_2_0.tcl))
