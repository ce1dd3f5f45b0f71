# Mackerel-DISMON build

include tools/tools.mk
export PLATFORM_DIR THREADS

FLOW := build/flow
export FLOW_DIR := $(FLOW)
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC := constraints/dismon.sdc

.PHONY: all ci bench synth floorplan pdn scan place cts groute route eco final gds handoff signoff equivalence equivalence-final early check-floorplan clean-flow
.DELETE_ON_ERROR:

all: place

ci: bench place check-floorplan equivalence early eco-bench grade-ci grade-lp-ci grade-eco-ci uhd-ci

# sign-off checks that need only the sources: lock, design, testbench, coverage, mutants
bench:
	signoff run signoff/dismon.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/bench

# synthesis
synth: $(FLOW)/synth/dismon.v

$(FLOW)/synth/dismon.v: $(RTL_FILES) $(SDC) tools/synth.tcl
	rm -rf $(FLOW)/synth && mkdir -p $(FLOW)/synth
	$(synthesis_run) $(FLOW)/synth $(RTL_FILES) > $(FLOW)/synth/synth.log 2>&1 || (tail -20 $(FLOW)/synth/synth.log; exit 1)
	cat $(FLOW)/synth/counts.txt

# layout stages through global placement
floorplan: $(FLOW)/floorplan/dismon.odb
pdn: $(FLOW)/pdn/dismon.odb
scan: $(FLOW)/scan/dismon.odb
place: $(FLOW)/place/dismon.odb $(FLOW)/place/dismon.png

$(FLOW)/floorplan/dismon.odb: $(FLOW)/synth/dismon.v $(SDC) flow/floorplan.tcl flow/setup.tcl flow/config.tcl
	mkdir -p $(@D)
	NETLIST=$< $(call layout_run,$(@D)/floorplan,flow/floorplan.tcl)

$(FLOW)/pdn/dismon.odb: $(FLOW)/floorplan/dismon.odb flow/pdn.tcl flow/setup.tcl flow/config.tcl
	mkdir -p $(@D)
	$(call layout_run,$(@D)/pdn,flow/pdn.tcl)

$(FLOW)/scan/dismon.odb: $(FLOW)/pdn/dismon.odb flow/scan.tcl flow/setup.tcl flow/config.tcl
	mkdir -p $(@D)
	$(call layout_run,$(@D)/scan,flow/scan.tcl)

$(FLOW)/place/dismon.odb: $(FLOW)/scan/dismon.odb flow/place.tcl flow/report.tcl flow/setup.tcl flow/config.tcl $(SDC)
	mkdir -p $(@D)
	$(call layout_run,$(@D)/place,flow/place.tcl)

$(FLOW)/place/dismon.png: $(FLOW)/place/dismon.odb flow/picture.tcl
	$(PICTURE) flow/picture.tcl > $(FLOW)/place/picture.log 2>&1 || (tail -20 $(FLOW)/place/picture.log; exit 1)

# clock tree, routing and fill
ROUTE_THREADS ?= 8

cts: $(FLOW)/cts/dismon.odb
groute: $(FLOW)/groute/dismon.odb
route: $(FLOW)/route/dismon.odb
final: $(FLOW)/final/dismon.odb $(FLOW)/final/dismon.png

$(FLOW)/cts/dismon.odb: $(FLOW)/place/dismon.odb flow/cts.tcl flow/report.tcl flow/hold_report.tcl scripts/clock_report.tcl flow/setup.tcl flow/config.tcl $(SDC)
	mkdir -p $(@D)
	$(call layout_run,$(@D)/cts,flow/cts.tcl)

$(FLOW)/groute/dismon.odb: $(FLOW)/cts/dismon.odb flow/groute.tcl flow/report.tcl flow/hold_report.tcl flow/setup.tcl flow/config.tcl $(SDC)
	mkdir -p $(@D)
	$(call layout_run,$(@D)/groute,flow/groute.tcl)

$(FLOW)/route/dismon.odb: THREADS := $(ROUTE_THREADS)
$(FLOW)/route/dismon.odb: $(FLOW)/groute/dismon.odb flow/route.tcl flow/setup.tcl flow/config.tcl $(SDC)
	mkdir -p $(@D)
	$(call layout_run,$(@D)/route,flow/route.tcl)

# ECO on the routed database; it passes the database on unchanged when every path meets its target.
# A functional ECO (eco/) gives the stage its own start and script.
ECO_STAGE_INPUTS ?= $(FLOW)/route/dismon.odb
ECO_STAGE_SCRIPT ?= flow/eco.tcl
eco: $(FLOW)/eco/dismon.odb

$(FLOW)/eco/dismon.odb: THREADS := $(ROUTE_THREADS)
$(FLOW)/eco/dismon.odb: $(ECO_STAGE_INPUTS) $(ECO_STAGE_SCRIPT) flow/setup.tcl flow/config.tcl $(SDC)
	mkdir -p $(@D)
	ECO_START=$(word 1,$(ECO_STAGE_INPUTS)) ECO_NETLIST=$(word 2,$(ECO_STAGE_INPUTS)) \
	  $(call layout_run,$(@D)/eco,$(ECO_STAGE_SCRIPT))

$(FLOW)/final/dismon.odb: $(FLOW)/eco/dismon.odb flow/final.tcl flow/report.tcl flow/hold_report.tcl scripts/clock_report.tcl flow/setup.tcl flow/config.tcl $(SDC)
	mkdir -p $(@D)
	$(call layout_run,$(@D)/final,flow/final.tcl)

$(FLOW)/final/dismon.png: $(FLOW)/final/dismon.odb flow/picture.tcl
	PICTURE_STAGE=final $(PICTURE) flow/picture.tcl > $(FLOW)/final/picture.log 2>&1 || (tail -20 $(FLOW)/final/picture.log; exit 1)

# GDS: the final DEF with the kit's cell layouts
gds: $(FLOW)/final/dismon.gds

$(FLOW)/final/dismon.gds: $(FLOW)/final/dismon.odb flow/stream.py
	$(STREAM) -rd platform=$(PLATFORM_DIR) -rd def_file=$(FLOW)/final/dismon.def -rd out_file=$@ -r flow/stream.py \
	  > $(FLOW)/final/stream.log 2>&1 || (tail -20 $(FLOW)/final/stream.log; exit 1)

# hand-off views; each timing view is written in a session of its own
HANDOFF := build/handoff
VIEWS := dismon.lef dismon_func.sdc dismon_shift.sdc \
  $(foreach corner,ss ff,dismon_$(corner).lib dismon_budget_func_$(corner).sdc dismon_budget_shift_$(corner).sdc)
handoff: $(addprefix $(HANDOFF)/dismon,.gds .v .spef) $(addprefix $(HANDOFF)/,$(VIEWS))

# The views that integration reads begin with a line that names their target, in place of the
# writer's leading comments, so that the committed copies equal the built ones.
VIEW_LINE := Generated from the final layout by make handoff, and copied into handoff/ by make handoff-views
define stamp_hash
{ echo '# $(VIEW_LINE)'; sed '/^[^#]/,$$!d' $(1); } > $(1).stamped && mv $(1).stamped $(1)
endef
define stamp_liberty
{ echo '/* $(VIEW_LINE) */'; sed '1{/^\/\*.*\*\/$$/d}' $(1); } > $(1).stamped && mv $(1).stamped $(1)
endef

$(HANDOFF)/dismon_%.lib $(HANDOFF)/dismon_budget_func_%.sdc $(HANDOFF)/dismon_budget_shift_%.sdc: $(FLOW)/final/dismon.odb \
  $(HANDOFF)/dismon_func.sdc $(HANDOFF)/dismon_shift.sdc flow/handoff.tcl $(SDC)
	mkdir -p $(@D)
	HANDOFF_CORNER=$(if $(filter ss,$*),slow,fast) HANDOFF_DIR=$(HANDOFF) $(call layout_run,$(HANDOFF)/handoff_$*,flow/handoff.tcl)
	$(call stamp_liberty,$(HANDOFF)/dismon_$*.lib)
	$(call stamp_hash,$(HANDOFF)/dismon_budget_func_$*.sdc)
	$(call stamp_hash,$(HANDOFF)/dismon_budget_shift_$*.sdc)

$(HANDOFF)/dismon_func.sdc $(HANDOFF)/dismon_shift.sdc: $(HANDOFF)/dismon_%.sdc: $(FLOW)/final/dismon.odb flow/handoff_sdc.tcl $(SDC)
	mkdir -p $(@D)
	HANDOFF_MODE=$* HANDOFF_DIR=$(HANDOFF) $(call layout_run,$(HANDOFF)/handoff_$*,flow/handoff_sdc.tcl)
	$(call stamp_hash,$@)

$(HANDOFF)/dismon.gds: $(FLOW)/final/dismon.gds
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/dismon.lef: $(FLOW)/final/dismon.odb
	mkdir -p $(@D)
	cp $(FLOW)/final/dismon.lef $@
	$(call stamp_hash,$@)

$(HANDOFF)/dismon.%: $(FLOW)/final/dismon.odb
	mkdir -p $(@D)
	cp $(FLOW)/final/dismon.$* $@

.PHONY: handoff-views
HANDOFF_COPY ?= handoff
handoff-views: $(addprefix $(HANDOFF)/,$(VIEWS))
	mkdir -p $(HANDOFF_COPY)
	cp $^ $(HANDOFF_COPY)/

# checks
check-floorplan: $(FLOW)/place/dismon.odb
	$(CHECKER) scripts/check_floorplan.tcl

equivalence: $(FLOW)/place/dismon.odb
	$(equivalence_job) $(FLOW)/equivalence $(FLOW)/place/dismon.v $(FLOW)/synth/hints $(RTL_FILES)
	$(call equivalence_run,$(realpath $(FLOW))/equivalence)

# the same proof on the final netlist, with the clock tree, hold buffers and scan chains
equivalence-final: $(FLOW)/final/dismon.odb
	$(equivalence_job) $(FLOW)/equivalence_final $(FLOW)/final/dismon.v $(FLOW)/synth/hints $(RTL_FILES)
	$(call equivalence_run,$(realpath $(FLOW))/equivalence_final)

early: $(FLOW)/place/dismon.odb
	signoff run signoff/dismon.toml --early $(FLOW)/place/dismon.def

# Whole sign-off: every stage from the sources to GDS and the hand-off views, then every check
# of each release's configuration in both modes, and the project's own checks, for all five
# releases. Release 1.0's layout and every release's source copy come first. A sign-off run
# takes up to about 28 GB (run r13) and two side by side ran out of memory, so the sign-off runs
# go one at a time in release order. Beside them a second lane builds each release's layout,
# proof and views before its sign-off needs them, and then runs every release's own checks.
SIGNOFF_LOGS := build/signoff/lanes
SIGNOFF_RELEASES := 1.0 1.1 2.0 2.1 2.2

define release_build
$(MAKE) -j 1 --no-print-directory $(2) > $(SIGNOFF_LOGS)/$(1).build.log 2>&1; echo $$? > $(SIGNOFF_LOGS)/$(1).built
endef

define release_signoff
while [ ! -f $(SIGNOFF_LOGS)/$(1).built ]; do sleep 20; done; \
if [ "$$(cat $(SIGNOFF_LOGS)/$(1).built)" = 0 ]; then \
  signoff run $(2) -j $(THREADS) $(SIGNOFF_FLAGS) > $(SIGNOFF_LOGS)/$(1).signoff.log 2>&1; echo $$? > $(SIGNOFF_LOGS)/$(1).signed; \
else echo "not run: its build failed" > $(SIGNOFF_LOGS)/$(1).signed; fi
endef

define release_checks
$(MAKE) -j 1 --no-print-directory $(2) > $(SIGNOFF_LOGS)/$(1).checks.log 2>&1; echo $$? > $(SIGNOFF_LOGS)/$(1).checked
endef

signoff: $(FLOW)/final/dismon.gds $(FLOW)/final/dismon.png grade-eco-source
	rm -rf $(SIGNOFF_LOGS) && mkdir -p $(SIGNOFF_LOGS)
	-$(MAKE) --no-print-directory -j 2 signoff-runs signoff-builds
	@for release in $(SIGNOFF_RELEASES); do for part in build signoff checks; do \
	  echo "== release $$release, $$part"; cat $(SIGNOFF_LOGS)/$$release.$$part.log 2>/dev/null; done; done
	@status=0; for release in $(SIGNOFF_RELEASES); do for part in built signed checked; do \
	  code=$$(cat $(SIGNOFF_LOGS)/$$release.$$part 2>/dev/null || echo "did not run"); \
	  echo "release $$release $$part: exit $$code"; [ "$$code" = 0 ] || status=1; \
	done; done; exit $$status

.PHONY: signoff-runs signoff-builds
signoff-runs:
	$(call release_signoff,1.0,signoff/dismon.toml); \
	$(call release_signoff,1.1,$(ECO_CONFIG)); \
	$(call release_signoff,2.0,$(GRADE_CONFIG)); \
	$(call release_signoff,2.1,$(LP_CONFIG)); \
	$(call release_signoff,2.2,$(METAL_CONFIG))

signoff-builds:
	$(call release_build,1.0,handoff equivalence-final); \
	$(call release_build,1.1,eco-layout eco-equivalence eco-handoff); \
	$(call release_build,2.0,grade-layout grade-equivalence grade-handoff); \
	$(call release_build,2.1,grade-lp-layout grade-lp-equivalence grade-lp-handoff); \
	$(call release_build,2.2,grade-eco-layout grade-eco-equivalence grade-eco-handoff); \
	$(call release_checks,1.0,own-checks); \
	$(call release_checks,1.1,eco-checks); \
	$(call release_checks,2.0,grade-checks); \
	$(call release_checks,2.1,grade-lp-checks); \
	$(call release_checks,2.2,grade-eco-checks)

clean-flow:
	rm -rf $(FLOW)
include scripts/checks.mk

# integration: port timing of the committed views, and the figures of the built block
.PHONY: check-ports figures
PORT_VIEWS ?= handoff
check-ports:
	@python3 scripts/check_ports.py $(PORT_VIEWS)

# Run after make signoff, whose reports and scan check it reads. The power run gives the figures
# at every corner; the idle limit itself is judged by check-power, so its verdict is ignored here.
FIGURES := build/figures
FIGURE_THREADS ?= 2
figures: $(CELL_MODELS)
	mkdir -p $(FIGURES)
	-CELL_MODELS="$(CELL_MODELS)" POWER_TOOL="$(CHECKER) -threads $(FIGURE_THREADS)" SIM_THREADS=$(FIGURE_THREADS) \
	  POWER_PERIOD_NS=$(POWER_PERIOD_NS) \
	  POWER_CORNERS="TT FF" scripts/check_power.sh $(CHECK_NETLIST) $(CHECK_DEF) $(FIGURES)/power > $(FIGURES)/power.log 2>&1
	python3 scripts/figures.py --power $(FIGURES)/power > $(FIGURES)/figures.txt; status=$$?; cat $(FIGURES)/figures.txt; exit $$status
include scripts/mutant_proofs.mk
include eco/recovery/eco.mk
include grade1200/grade.mk
include grade1200_lp/grade_lp.mk
include grade1200_eco/grade_eco.mk
include uhd/uhd.mk
