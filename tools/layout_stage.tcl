# laypnr hook: the checks by which each layout stage ends, then the stage's own script

set stage_script $::env(STAGE_SCRIPT)
set stage [file rootname [file tail $stage_script]]
check_run [dict get {
  floorplan {clocked timed}
  pdn {clocked timed power_grid}
  scan {clocked timed}
  place {clocked timed power_grid placement}
  cts {clocked timed power_grid placement}
  groute {clocked timed power_grid placement}
  route {clocked timed power_grid placement routed route_violations}
  final {clocked timed power_grid placement routed route_violations}
  eco {clocked timed power_grid placement routed route_violations}
  recover {clocked timed power_grid placement routed route_violations}
  functional_eco {clocked timed power_grid placement routed route_violations}
  sram_clock_as_2_0 {clocked timed power_grid placement routed route_violations}
  handoff {clocked timed}
  handoff_sdc {clocked timed}
} $stage]
source $stage_script
