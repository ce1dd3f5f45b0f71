# Mackerel-DISMON build

include tools/tools.mk
export PLATFORM_DIR THREADS

FLOW := build/flow
export FLOW_DIR := $(FLOW)
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC := constraints/dismon.sdc

.PHONY: all ci bench synth floorplan pdn scan place equivalence early check-floorplan clean-flow
.DELETE_ON_ERROR:

all: place

ci: bench place check-floorplan equivalence early

# sign-off checks that need only the sources: lock, design, testbench, mutants
bench:
	signoff run signoff/dismon.toml --only lock,design,bench,mutants -j $(THREADS) --out build/signoff/bench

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

# checks
check-floorplan: $(FLOW)/place/dismon.odb
	$(CHECKER) scripts/check_floorplan.tcl

equivalence: $(FLOW)/place/dismon.odb
	$(equivalence_job) $(FLOW)/equivalence $(FLOW)/place/dismon.v $(FLOW)/synth/hints $(RTL_FILES)
	$(call equivalence_run,$(realpath $(FLOW))/equivalence)

early: $(FLOW)/place/dismon.odb
	signoff run signoff/dismon.toml --early $(FLOW)/place/dismon.def

clean-flow:
	rm -rf $(FLOW)
