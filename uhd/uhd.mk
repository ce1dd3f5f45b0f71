# Release 3.0: the UHD derivative, lines of up to 3840 pixels in 256x256 line SRAMs, at 941 ps

UHD_DIR ?= build/uhd
UHD_SOURCE := $(UHD_DIR)/source
UHD_PATCHES ?= $(addprefix uhd/,$(UHD_PATCH_NAMES))
UHD_PATCH_NAMES ?= constraints.patch flow.patch scripts.patch rtl.patch model.patch tests.patch bench.patch
# the tool scripts of the copy read the 256x256 macro
UHD_PATCHES += tools/uhd_macros.patch
UHD_FILES := $(wildcard uhd/models/*.sv uhd/flow/*.tcl)
UHD_CONFIG := signoff/dismon_uhd.toml
UHD_FLOW := $(abspath $(UHD_DIR))
UHD_CHECKS := $(UHD_FLOW)/checks

.PHONY: uhd-source uhd-bench uhd-ci uhd-synth uhd-early uhd-place uhd-groute uhd-layout uhd-check-floorplan uhd-congestion

# Release 2.2's copy with the derivative's RTL, model, bench, constraints and flow on top. The
# cases are written again by the patched generator. The copy is made aside and synced by
# content, so that a stage is redone only where its inputs changed.
uhd-source: $(UHD_DIR)/design.json

$(UHD_DIR)/design.json: $(METAL_DIR)/design.json $(UHD_PATCHES) $(UHD_FILES) uhd/design.py
	rm -rf $(UHD_DIR)/incoming && mkdir -p $(UHD_DIR)/incoming $(UHD_SOURCE)
	rsync -a $(METAL_SOURCE)/ $(UHD_DIR)/incoming/
	for patch in $(UHD_PATCHES); do patch -p1 -s -d $(UHD_DIR)/incoming < $$patch || exit 1; done
	$(if $(wildcard uhd/models/*.sv),cp uhd/models/*.sv $(UHD_DIR)/incoming/models/)
	$(if $(wildcard uhd/flow/*.tcl),cp uhd/flow/*.tcl $(UHD_DIR)/incoming/flow/)
	cd $(UHD_DIR)/incoming && python3 model/gen_cases.py > ../cases.log 2>&1 || (tail -20 ../cases.log; exit 1)
	rsync -rlp --checksum --delete $(UHD_DIR)/incoming/ $(UHD_SOURCE)/
	rm -rf $(UHD_DIR)/incoming
	python3 uhd/design.py $(UHD_SOURCE) > $@.part && mv $@.part $@

# sign-off checks of the derivative's sources: lock, design, testbench, coverage, mutants
uhd-bench: $(UHD_DIR)/design.json
	signoff run $(UHD_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/uhd_bench

# Every layout stage runs in the copy, with the flow folder moved to build/uhd. The floorplan
# takes the order of release 1.0's pins from its final layout, which is built first (in CI too).
UHD_MAKE = PINS_DEF=$(abspath $(FLOW))/final/dismon.def \
  $(MAKE) --no-print-directory -C $(UHD_SOURCE) FLOW=$(UHD_FLOW) HANDOFF=$(UHD_FLOW)/handoff

uhd-synth: $(UHD_DIR)/design.json
	$(UHD_MAKE) $(UHD_FLOW)/synth/dismon.v

# CI: the derivative's bench on the patched copy, then its layout through global placement, held
# to the floorplan targets, proved equal to the RTL and given the early sign-off
uhd-ci: uhd-bench uhd-early
	$(MAKE) --no-print-directory uhd-check-floorplan
	$(UHD_MAKE) equivalence

uhd-place: $(UHD_DIR)/design.json $(FLOW)/final/dismon.odb
	$(UHD_MAKE) $(UHD_FLOW)/place/dismon.odb $(UHD_FLOW)/place/dismon.png

uhd-early: uhd-place
	signoff run $(UHD_CONFIG) --early $(UHD_DIR)/place/dismon.def

# the placed layout against the floorplan and scan targets; run after uhd-place
uhd-check-floorplan:
	cd $(UHD_SOURCE) && CHECK_DEF=$(UHD_FLOW)/place/dismon.def $(CHECKER) scripts/check_floorplan.tcl

uhd-groute: $(UHD_DIR)/design.json $(FLOW)/final/dismon.odb
	$(UHD_MAKE) $(UHD_FLOW)/groute/dismon.odb

uhd-layout: $(UHD_DIR)/design.json $(FLOW)/final/dismon.odb
	$(UHD_MAKE) $(UHD_FLOW)/eco/dismon.odb
	$(MAKE) --no-print-directory $(UHD_DIR)/recover/dismon.odb
	$(UHD_MAKE) $(UHD_FLOW)/final/dismon.gds $(UHD_FLOW)/final/dismon.png

$(UHD_DIR)/recover/dismon.odb: THREADS := $(ROUTE_THREADS)
$(UHD_DIR)/recover/dismon.odb: $(UHD_DIR)/eco/dismon.odb $(addprefix $(UHD_SOURCE)/flow/,recover.tcl setup.tcl config.tcl)
	mkdir -p $(@D)
	rm -f $(UHD_DIR)/final/dismon.odb
	cd $(UHD_SOURCE) && FLOW_DIR=$(UHD_FLOW) $(call layout_run,$(UHD_FLOW)/recover/recover,flow/recover.tcl)

# own checks in the copy: four-state reset, scan shift through every chain, gating, Vt share,
# utilization, idle power, the floorplan and the SRAM derate
UHD_CHECK_VARS = CHECKS=$(UHD_CHECKS) CHECK_NETLIST=$(UHD_FLOW)/final/dismon.v \
  CHECK_DEF=$(UHD_FLOW)/final/dismon.def START_DEF=$(UHD_FLOW)/scan/dismon.def POWER_PERIOD_NS=0.941

.PHONY: uhd-checks uhd-equivalence uhd-signoff

uhd-checks: uhd-layout
	status=0; \
	$(UHD_MAKE) $(UHD_CHECK_VARS) own-checks || status=1; \
	$(UHD_MAKE) $(UHD_CHECK_VARS) check-xprop-whole || status=1; \
	(cd $(UHD_SOURCE) && CHECK_DEF=$(UHD_FLOW)/final/dismon.def $(CHECKER) scripts/check_floorplan.tcl) || status=1; \
	$(UHD_MAKE) $(UHD_CHECK_VARS) check-sram-derate || status=1; \
	exit $$status

uhd-check-%:
	$(UHD_MAKE) $(UHD_CHECK_VARS) check-$*

uhd-equivalence: uhd-layout
	$(UHD_MAKE) equivalence-final

uhd-signoff: uhd-layout uhd-equivalence
	status=0; signoff run $(UHD_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory uhd-checks || status=1; exit $$status

# Congestion pictures of the global route, all layers and each one: the router's own global route
# at the flow's layers and adjustment, dumped from the picture tool's heat map (it needs a display,
# so it runs under xvfb-run) and drawn with the macro outlines
UHD_CONGESTION := $(UHD_DIR)/groute/congestion
uhd-congestion: uhd-groute
	cd $(UHD_SOURCE) && SOURCE=. DEF=$(UHD_FLOW)/groute/dismon.def OUT=$(abspath $(UHD_CONGESTION)) \
	  xvfb-run -a -s "-screen 0 1280x1024x24" openroad -gui -no_init -no_splash -threads $(THREADS) \
	  $(abspath uhd/congestion.tcl) > $(abspath $(UHD_CONGESTION)).log 2>&1 < /dev/null
	for csv in $(UHD_CONGESTION)_*.csv; do \
	  python3 uhd/heatmap.py $$csv $(UHD_DIR)/groute/dismon.def $${csv%.csv}.png \
	    $(PLATFORM_DIR)/lef/fakeram7_256x256.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef || exit 1; \
	done
