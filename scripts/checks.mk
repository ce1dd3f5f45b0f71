# The project's own checks beside sign-off: make own-checks

CHECKS := build/checks
CHECK_NETLIST ?= $(firstword $(wildcard $(FLOW)/final/dismon.v) $(FLOW)/place/dismon.v)
CHECK_DEF ?= $(firstword $(wildcard $(FLOW)/final/dismon.def) $(FLOW)/place/dismon.def)
START_DEF ?= $(FLOW)/scan/dismon.def
XPROP_CASE ?= widths
CHECK_RTL := models/ICGx2_ASAP7_75t_L.sv models/fakeram_256x128.sv models/fakeram7_256x32.sv $(RTL_FILES)
KIT_CELLS := $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v $(PLATFORM_DIR)/verilog/stdcell/empty.v)
CELL_MODELS := $(CHECKS)/cells/asap7_L.v $(CHECKS)/cells/asap7_SL.v $(CHECKS)/cells/asap7_R.v
NETLIST_SOURCES := $(CELL_MODELS) models/fakeram_256x128.sv models/fakeram7_256x32.sv

.PHONY: own-checks check-xprop check-xprop-whole check-scan check-gating check-vt check-utilisation check-power

# Every check runs even when one before it fails; the target fails if any did.
own-checks:
	@failed=""; \
	for check in check-xprop check-scan check-gating check-vt check-utilisation check-power; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; echo "own checks passed"

# The kit models only the RVT cells, and the LVT and SLVT cells behave the same, so they are
# simulated from renamed copies (the RVT copy is the kit's own).
$(CELL_MODELS): $(KIT_CELLS)
	@test -n "$(KIT_CELLS)" || (echo "FAIL: no cell models under $(PLATFORM_DIR)/verilog/stdcell"; exit 1)
	mkdir -p $(@D)
	vt=$(patsubst asap7_%.v,%,$(@F)); for file in $(KIT_CELLS); do sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$file; done > $@

# Four-state runs on the RTL and a netlist: $(1) check name, $(2) log folder, $(3) plusargs
define xprop_levels
	@mkdir -p $(2)
	@test -f $(CHECK_NETLIST) || (echo "FAIL $(1): missing $(CHECK_NETLIST)"; exit 1)
	@status=0; \
	for level in rtl netlist; do \
	  if [ $$level = rtl ]; then sources="$(CHECK_RTL)"; else sources="$(NETLIST_SOURCES) $(CHECK_NETLIST)"; fi; \
	  tools/fourstate.sh xprop_tb $(2)/$$level.log $$sources scripts/xprop_tb.sv $(3); \
	  code=$$?; \
	  verdict=$$(grep '^XPROP \(PASS\|FAIL\)' $(2)/$$level.log); \
	  case "$$code $$verdict" in \
	    "0 XPROP PASS"*) echo "PASS $(1) $$level: $${verdict#XPROP PASS: }";; \
	    *) echo "FAIL $(1) $$level: $${verdict:-no verdict, exit $$code} ($(2)/$$level.log)"; status=1;; \
	  esac; \
	done; exit $$status
endef

# from reset through the first line and frame report
check-xprop: $(CELL_MODELS)
	$(call xprop_levels,check-xprop,$(CHECKS)/xprop,+stim=tests/cases/$(XPROP_CASE)/stim.hex)

# over a whole stimulus, every beat taken and every report out (+whole), for a stream that the
# bench can't check word for word
XPROP_WHOLE_STIM ?= tests/cases/recovery/stim.hex

check-xprop-whole: $(CELL_MODELS)
	$(call xprop_levels,check-xprop-whole,$(CHECKS)/xprop_whole,+stim=$(XPROP_WHOLE_STIM) +whole)

# chains traced in the netlist, then shifted in a simulation
check-scan: $(CELL_MODELS)
	@mkdir -p $(CHECKS)/scan
	@python3 scripts/netlist_checks.py scan $(CHECK_NETLIST) --chains $(CHECKS)/scan/chains.hex \
	  --report $(CHECKS)/scan/chains.txt || (echo "FAIL check-scan: chain trace ($(CHECKS)/scan/chains.txt)"; exit 1)
	@tools/fourstate.sh scan_shift_tb $(CHECKS)/scan/shift.log $(NETLIST_SOURCES) $(CHECK_NETLIST) \
	  scripts/scan_shift_tb.sv +chains=$(CHECKS)/scan/chains.hex; \
	code=$$?; \
	verdict=$$(grep '^SCAN SHIFT \(PASS\|FAIL\)' $(CHECKS)/scan/shift.log); \
	grep '^chain .*FAIL$$' $(CHECKS)/scan/shift.log; \
	case "$$code $$verdict" in \
	  "0 SCAN SHIFT PASS"*) echo "PASS check-scan: $$(tail -1 $(CHECKS)/scan/chains.txt), $${verdict#SCAN SHIFT PASS: } shifted through";; \
	  *) echo "FAIL check-scan: $${verdict:-no verdict, exit $$code} ($(CHECKS)/scan/shift.log)"; exit 1;; \
	esac

check-gating:
	@python3 scripts/netlist_checks.py gating $(CHECK_NETLIST) --min-pct 90

check-vt:
	@python3 scripts/netlist_checks.py vt $(CHECK_NETLIST) --max-pct 35

check-utilisation:
	@mkdir -p $(CHECKS)
	@START_DEF=$(START_DEF) PLACED_DEF=$(CHECK_DEF) $(CHECKER) scripts/check_utilisation.tcl \
	  > $(CHECKS)/utilisation.log 2>&1; \
	code=$$?; \
	grep '^\(PASS\|FAIL\) check-utilisation' $(CHECKS)/utilisation.log || \
	  { echo "FAIL check-utilisation: no figure ($(CHECKS)/utilisation.log)"; exit 1; }; \
	exit $$code

# the bench runs the workload at the design's clock
POWER_PERIOD_NS ?= $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
check-power: $(CELL_MODELS)
	@CELL_MODELS="$(CELL_MODELS)" POWER_TOOL="$(CHECKER) -threads 2" POWER_PERIOD_NS=$(POWER_PERIOD_NS) \
	  scripts/check_power.sh $(CHECK_NETLIST) $(CHECK_DEF) $(CHECKS)/power

# The SRAMs' timing views are typical only, so the paths through them must also meet setup at SS
# with the macros as much slower as the kit's cells are from TT to SS (BUFx4: 1.29 to 1.50 times
# over its load table). Run for release 2.1 by make grade-lp-checks.
SRAM_DERATE ?= 1.50
CHECK_SPEF ?= $(basename $(CHECK_DEF)).spef
.PHONY: check-sram-derate
check-sram-derate:
	@mkdir -p $(CHECKS)
	@CHECK_DEF=$(CHECK_DEF) SPEF=$(CHECK_SPEF) SDC=$(SDC) SRAM_DERATE=$(SRAM_DERATE) $(CHECKER) scripts/check_sram_derate.tcl \
	  > $(CHECKS)/sram_derate.log 2>&1; \
	code=$$?; \
	grep '^worst setup' $(CHECKS)/sram_derate.log; \
	grep '^\(PASS\|FAIL\) check-sram-derate' $(CHECKS)/sram_derate.log || \
	  { echo "FAIL check-sram-derate: no verdict ($(CHECKS)/sram_derate.log)"; exit 1; }; \
	exit $$code
