# Tools of the flow, named here alone

PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
THREADS ?= 4

SYNTHESIS = gatesyn
LAYOUT = laypnr -threads $(THREADS) -no_splash
LAYOUT_STRICT = $(LAYOUT) --no-guess --allow $(LAYOUT_ALLOWED)
EQUIVALENCE = eqcheck
SIMULATOR = poppy
PICTURE = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads $(THREADS) -exit
CHECKER = openroad -no_init -no_splash -exit

# laypnr messages that the flow expects and may pass under --no-guess. STA-1556 comes from
# check_run's own timing checks in the stages that load both corners. DRT-9890 says that no
# routing step holds the technology LEF's density rules on M5 and Pad.
LAYOUT_ALLOWED = ORD-2011,STA-1556,DRT-9890
STREAM = klayout -zz

synthesis_run = $(SYNTHESIS) tools/synth.tcl
layout_run = STAGE_SCRIPT=$(2) $(LAYOUT_STRICT) --run-record $(1).run.json -log $(1).log -exit tools/layout_stage.tcl
equivalence_job = tclsh tools/eqcheck_job.tcl
equivalence_run = cd $(1) && $(EQUIVALENCE) --config job.yaml
