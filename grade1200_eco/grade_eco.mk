# Release 2.2: new power-on configuration defaults, as a metal-only ECO on release 2.1's layout

METAL_DIR := build/grade_eco
METAL_SOURCE := $(METAL_DIR)/source
METAL_PATCHES := $(addprefix grade1200_eco/,rtl.patch model.patch tests.patch)
METAL_CONFIG := signoff/dismon_1200_eco.toml
METAL_FLOW := $(abspath $(METAL_DIR))
METAL_CHECKS := $(METAL_FLOW)/checks

.PHONY: grade-eco-source grade-eco-bench grade-eco-ci grade-eco-synth grade-eco-early grade-eco-layout \
  grade-eco-equivalence grade-eco-checks grade-eco-handoff grade-eco-handoff-views grade-eco-signoff grade-eco-figures

# Release 2.1's copy with the new defaults, whose cases the patched generator writes again. The
# copy is made aside and synced by content, so that a stage is redone only where its inputs changed.
grade-eco-source: $(METAL_DIR)/design.json

$(METAL_DIR)/design.json: $(LP_DIR)/design.json $(METAL_PATCHES) grade1200/design.py
	rm -rf $(METAL_DIR)/incoming && mkdir -p $(METAL_DIR)/incoming $(METAL_SOURCE)
	rsync -a $(LP_SOURCE)/ $(METAL_DIR)/incoming/
	for patch in $(METAL_PATCHES); do patch -p1 -s -d $(METAL_DIR)/incoming < $$patch || exit 1; done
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

# The ECO stage (grade1200_eco/eco.tcl, run in the copy) starts from release 2.1's final database and writes 2.2's final database, netlist,
# abstract and parasitics. GDS, picture and views then run release 2.1's scripts in the copy.
METAL_START := $(LP_FLOW)/final/dismon.odb
METAL_FINAL := $(METAL_DIR)/final/dismon.odb
METAL_OLD := -o $(METAL_FLOW)/final/dismon.odb

$(METAL_FINAL): THREADS := $(ROUTE_THREADS)
$(METAL_FINAL): $(METAL_START) grade1200_eco/eco.tcl $(addprefix $(METAL_SOURCE)/flow/,setup.tcl config.tcl report.tcl hold_report.tcl)
	rm -rf $(METAL_DIR)/eco $(METAL_DIR)/final $(METAL_DIR)/handoff
	mkdir -p $(METAL_DIR)/eco
	cd $(METAL_SOURCE) && FLOW_DIR=$(METAL_FLOW) ECO_START=$(METAL_START) \
	  $(call layout_run,$(METAL_FLOW)/eco/eco,$(abspath grade1200_eco/eco.tcl))

grade-eco-layout: $(METAL_DIR)/design.json
	$(MAKE) --no-print-directory grade-lp-layout
	$(MAKE) --no-print-directory $(METAL_FINAL)
	$(METAL_MAKE) $(METAL_OLD) $(METAL_FLOW)/synth/dismon.v $(METAL_FLOW)/final/dismon.gds $(METAL_FLOW)/final/dismon.png

# slack into the changed flops' D pins at SS and FF, on release 2.1's final layout and on 2.2's
METAL_SLACK := $(METAL_DIR)/eco/flop_slack.txt
$(METAL_SLACK): $(METAL_FINAL) grade1200_eco/flop_slack.tcl
	for release in grade_lp grade_eco; do \
	  (cd $(METAL_SOURCE) && FLOW_DIR=$(METAL_FLOW)/eco/slack CHECK_DB=$(abspath build)/$$release/final/dismon.odb \
	    SPEF=$(abspath build)/$$release/final/dismon.spef CHANGES=$(METAL_FLOW)/eco/changes.txt \
	    $(LAYOUT) -exit $(abspath grade1200_eco/flop_slack.tcl) > $(METAL_FLOW)/eco/slack_$$release.log 2>&1) || exit 1; \
	done
	{ echo "release 2.1:"; sed -n '/^flop /,$$p' $(METAL_DIR)/eco/slack_grade_lp.log; \
	  echo "release 2.2:"; sed -n '/^flop /,$$p' $(METAL_DIR)/eco/slack_grade_eco.log; } > $@
	cat $@

# Shapes per GDS layer of release 2.1 and 2.2: the layers that differ are the masks that the ECO costs.
METAL_LAYERS := $(METAL_DIR)/final/gds_layers.txt
$(METAL_LAYERS): $(METAL_FLOW)/final/dismon.gds grade1200_eco/gds_layers.py
	$(STREAM) -rd before=$(LP_FLOW)/final/dismon.gds -rd after=$(METAL_FLOW)/final/dismon.gds -rd out_file=$@ \
	  -r grade1200_eco/gds_layers.py > $(METAL_DIR)/final/gds_layers.log 2>&1 || (tail -20 $(METAL_DIR)/final/gds_layers.log; exit 1)
	cat $@

# the window of the changes, with every shape that differs from release 2.1 outlined
METAL_PICTURE := $(METAL_DIR)/final/eco_changes.png
$(METAL_PICTURE): $(METAL_LAYERS) grade1200_eco/picture.py
	$(STREAM) -rd platform=$(PLATFORM_DIR) -rd before=$(LP_FLOW)/final/dismon.gds -rd after=$(METAL_FLOW)/final/dismon.gds \
	  -rd layers=$(METAL_LAYERS) -rd out_file=$@ -r grade1200_eco/picture.py > $(METAL_DIR)/final/eco_changes.log 2>&1 \
	  || (tail -20 $(METAL_DIR)/final/eco_changes.log; exit 1)

# The flow's proof of the final netlist against the patched RTL. Its copy of the netlist gives the
# six flops the names that synthesis of the patched RTL gives them, since their cells keep release
# 2.1's names, which say the old reset value (grade1200_eco/proof_names.py).
METAL_PROOF_NETLIST := $(METAL_DIR)/equivalence_netlist/dismon.v
METAL_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(METAL_SOURCE)/design.json"))["files"]))')

$(METAL_PROOF_NETLIST): $(METAL_FINAL) $(METAL_DIR)/synth/dismon.v grade1200_eco/proof_names.py
	mkdir -p $(@D)
	python3 grade1200_eco/proof_names.py $(LP_DIR)/synth/registers.tsv $(METAL_DIR)/synth/registers.tsv \
	  $(METAL_DIR)/final/dismon.v > $@.part && mv $@.part $@

grade-eco-equivalence: grade-eco-layout
	$(MAKE) --no-print-directory $(METAL_PROOF_NETLIST)
	cd $(METAL_SOURCE) && $(equivalence_job) $(METAL_FLOW)/equivalence_final $(abspath $(METAL_PROOF_NETLIST)) \
	  $(METAL_FLOW)/synth/hints $(METAL_RTL)
	$(call equivalence_run,$(realpath $(METAL_DIR))/equivalence_final)

METAL_VIEW_LINE := Generated from the ECO layout of release 2.2 by make grade-eco-handoff, and copied into handoff-2.2/ by make grade-eco-handoff-views

grade-eco-handoff: grade-eco-layout
	$(METAL_MAKE) $(METAL_OLD) VIEW_LINE="$(METAL_VIEW_LINE)" handoff

grade-eco-handoff-views: grade-eco-layout
	$(METAL_MAKE) $(METAL_OLD) VIEW_LINE="$(METAL_VIEW_LINE)" HANDOFF_COPY=$(abspath handoff-2.2) handoff-views

# Release 2.1's own checks on the ECO layout, in the copy. The floorplan check reads 2.1's scan
# DEF as its start, since 2.2 keeps 2.1's rows and cells.
METAL_PERIOD_NS = $(shell python3 -c 'import json; print(json.load(open("$(METAL_DIR)/design.json"))["clocks"][0]["period_ns"])')
METAL_CHECK_VARS = CHECKS=$(METAL_CHECKS) CHECK_NETLIST=$(METAL_FLOW)/final/dismon.v \
  CHECK_DEF=$(METAL_FLOW)/final/dismon.def START_DEF=$(LP_FLOW)/scan/dismon.def POWER_PERIOD_NS=$(METAL_PERIOD_NS)

grade-eco-checks: grade-eco-layout
	status=0; \
	$(METAL_MAKE) $(METAL_CHECK_VARS) own-checks || status=1; \
	$(METAL_MAKE) $(METAL_CHECK_VARS) check-xprop-whole || status=1; \
	(cd $(METAL_SOURCE) && CHECK_DEF=$(METAL_FLOW)/final/dismon.def $(CHECKER) scripts/check_floorplan.tcl) || status=1; \
	$(METAL_MAKE) $(METAL_CHECK_VARS) check-sram-derate || status=1; \
	$(MAKE) --no-print-directory $(METAL_SLACK) $(METAL_LAYERS) $(METAL_PICTURE) || status=1; \
	exit $$status

grade-eco-check-%:
	$(METAL_MAKE) $(METAL_CHECK_VARS) check-$*

# Whole sign-off of release 2.2: the ECO layout from 2.1's final database, its proof, its views,
# then every check
grade-eco-signoff: grade-eco-layout grade-eco-equivalence grade-eco-handoff
	status=0; signoff run $(METAL_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory grade-eco-checks || status=1; exit $$status

# Run after make grade-eco-signoff. Power at SS, TT and FF from the workload at the grade's clock,
# then the figures of the sign-off, the final netlist, the scan check and the views.
METAL_FIGURES := $(METAL_FLOW)/figures
METAL_CELL_MODELS := $(addprefix $(METAL_CHECKS)/cells/,asap7_L.v asap7_SL.v asap7_R.v)
grade-eco-figures:
	mkdir -p $(METAL_FIGURES)
	$(METAL_MAKE) $(METAL_CHECK_VARS) $(METAL_CELL_MODELS)
	cd $(METAL_SOURCE) && CELL_MODELS="$(METAL_CELL_MODELS)" POWER_TOOL="$(CHECKER) -threads $(FIGURE_THREADS)" \
	  SIM_THREADS=$(FIGURE_THREADS) POWER_PERIOD_NS=$(METAL_PERIOD_NS) POWER_CORNERS="TT FF" \
	  scripts/check_power.sh $(METAL_FLOW)/final/dismon.v $(METAL_FLOW)/final/dismon.def $(METAL_FIGURES)/power \
	  > $(METAL_FIGURES)/power.log 2>&1 || (tail -5 $(METAL_FIGURES)/power.log; exit 1)
	python3 scripts/figures.py --signoff build/signoff/dismon_1200_eco --power $(METAL_FIGURES)/power \
	  --netlist $(METAL_DIR)/final/dismon.v --chains $(METAL_CHECKS)/scan/chains.txt \
	  --clock $(METAL_DIR)/final/clock_report.txt --views $(METAL_DIR)/handoff > $(METAL_FIGURES)/figures.txt
	cat $(METAL_FIGURES)/figures.txt

# Planted faults of release 2.2: the ECO of the pending flops alone, and a new cell on filler sites
grade-eco-fault-pending-only: THREADS := $(ROUTE_THREADS)
grade-eco-fault-pending-only:
	cd $(METAL_SOURCE) && FLOW_DIR=$(METAL_FLOW) ECO_START=$(METAL_START) \
	  METAL_ECO_FLOPS="pending[51] pending[25] pending[44]" \
	  $(call layout_run,$(METAL_FLOW)/eco/fault_pending_only,$(abspath grade1200_eco/eco.tcl))

grade-eco-fault-new-cell: THREADS := $(ROUTE_THREADS)
grade-eco-fault-new-cell:
	cd $(METAL_SOURCE) && FLOW_DIR=$(METAL_FLOW) ECO_START=$(METAL_START) METAL_ECO_NEW_CELL=1 \
	  $(call layout_run,$(METAL_FLOW)/eco/fault_new_cell,$(abspath grade1200_eco/eco.tcl))
