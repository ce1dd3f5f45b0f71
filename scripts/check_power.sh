#!/bin/bash
# Idle against full-load standard-cell power from the workload run on a netlist
# scripts/check_power.sh NETLIST DEF WORK_DIR
set -u
netlist=$1
def=$2
work=$3
limit_pct=${POWER_IDLE_LIMIT_PCT:-15}
fail() { echo "FAIL check-power: $*"; exit 1; }

[ -f "$netlist" ] || fail "missing $netlist"
[ -f "$def" ] || fail "missing $def"
rm -rf "$work" && mkdir -p "$work" || fail "can't make $work"

# Simulation and power read one snapshot, since the flow may rewrite its outputs meanwhile.
cp "$netlist" "$work/dismon.v" && cp "$def" "$work/dismon.def" || fail "can't copy the layout"
# A routed layout has its extraction beside the DEF; a placed one is judged on estimates.
spef="${def%.def}.spef"
if [ -f "$spef" ]; then
  cp "$spef" "$work/dismon.spef" || fail "can't copy $spef"
  power_spef="$work/dismon.spef"
  parasitics="extracted parasitics"
else
  power_spef=""
  parasitics="placement parasitics"
fi
sources="$CELL_MODELS models/fakeram_256x128.sv models/fakeram7_256x32.sv $work/dismon.v tb/dismon_tb.sv"

# The bench runs the workload's cycles at the period given (the design's clock), and at its own
# default otherwise. A faster grade's activity is then timed against its own clock.
period_ns=${POWER_PERIOD_NS:-}
if [ -n "$period_ns" ]; then
  [[ $period_ns =~ ^[0-9]+(\.[0-9]+)?$ ]] || fail "POWER_PERIOD_NS '$period_ns' is not a period in ns"
  sources="$sources +period_ns=$period_ns"
fi

# workload run for its windows
tools/fourstate.sh dismon_tb "$work/workload.log" $sources +test=workload
status=$?
grep -q '^BENCH PASS' "$work/workload.log" && [ $status -eq 0 ] || fail "the workload run on the netlist did not pass ($work/workload.log)"
clock=$(sed -n 's/^test .*, clock period \([0-9.]*\) ns$/\1/p' "$work/workload.log")
[ -n "$clock" ] || fail "the workload run printed no clock period ($work/workload.log)"
if [ -n "$period_ns" ]; then
  python3 -c "import sys; sys.exit(abs($clock - $period_ns) > 0.0005)" ||
    fail "the workload ran at $clock ns, not at the $period_ns ns asked for"
fi
figure() {
  local value
  value=$(awk -v name="$1" '$1 == "FIGURE" && $2 == name { print $3 }' "$work/workload.log")
  [[ $value =~ ^[0-9]+(\.[0-9]+)?$ ]] || fail "the workload run printed no FIGURE $1"
  python3 -c "print(round($value * 1000))"
}
busy_start=$(figure busy_start_ns) || exit 1
busy_end=$(figure busy_end_ns) || exit 1
idle_start=$(figure idle_start_ns) || exit 1
idle_end=$(figure idle_end_ns) || exit 1
echo "windows: busy $busy_start to $busy_end ps, idle $idle_start to $idle_end ps, clock $clock ns"

# Activity of each window, from two runs. The busy run is cut off at the end of its window.
SIM_THREADS=${SIM_THREADS:-2} tools/fourstate.sh dismon_tb "$work/busy.log" --activity "$work/busy.saif" "$busy_start" \
  --until "$busy_end" $sources +test=workload &
busy_job=$!
SIM_THREADS=${SIM_THREADS:-2} tools/fourstate.sh dismon_tb "$work/idle.log" --activity "$work/idle.saif" "$idle_start" \
  $sources +test=workload &
idle_job=$!
wait $busy_job
wait $idle_job
idle_status=$?
grep -q -e 'BENCH FAIL' -e 'error:' "$work/busy.log" && fail "the busy-window run failed ($work/busy.log)"
grep -q '^BENCH PASS' "$work/idle.log" && [ $idle_status -eq 0 ] || fail "the idle-window run did not pass ($work/idle.log)"

# The idle figure counts on the root clock gates, so their outputs must not move in the idle
# window. A gate that runs on can still leave the ratio under the limit when its domain is small.
python3 scripts/netlist_checks.py still-gates "$work/dismon.v" "$work/idle.saif" --scope dismon_tb/dut
gates_still=$?

for window in busy idle; do
  if [ $window = busy ]; then length=$((busy_end - busy_start)); else length=$((idle_end - idle_start)); fi
  python3 scripts/netlist_checks.py saif-pins "$work/dismon.v" "$work/$window.saif" "$work/${window}_pins.saif" \
    --scope dismon_tb/dut --duration "$length" || fail "no usable activity for the $window window"
done

for window in busy idle; do
  POWER_DEF="$work/dismon.def" POWER_SAIF="$work/${window}_pins.saif" POWER_SCOPE=dismon_tb/dut \
    POWER_RESULT="$work/$window.power" POWER_SPEF="$power_spef" $POWER_TOOL scripts/window_power.tcl > "$work/${window}_power.log" 2>&1 &
  eval ${window}_job=$!
done
wait $busy_job || fail "power of the busy window did not run ($work/busy_power.log)"
wait $idle_job || fail "power of the idle window did not run ($work/idle_power.log)"

# Other corners (POWER_CORNERS, such as "TT FF") give figures only; the limit is judged at SS.
for corner in ${POWER_CORNERS:-}; do
  for window in busy idle; do
    POWER_CORNER=$corner POWER_DEF="$work/dismon.def" POWER_SAIF="$work/${window}_pins.saif" POWER_SCOPE=dismon_tb/dut \
      POWER_RESULT="$work/${window}_$corner.power" POWER_SPEF="$power_spef" $POWER_TOOL scripts/window_power.tcl \
      > "$work/${window}_${corner}_power.log" 2>&1 &
    eval ${window}_job=$!
  done
  wait $busy_job || fail "power of the busy window at $corner did not run ($work/busy_${corner}_power.log)"
  wait $idle_job || fail "power of the idle window at $corner did not run ($work/idle_${corner}_power.log)"
  python3 - "$work" "$corner" <<'PYTHON' || fail "no power report at $corner"
import json
import sys

work, corner = sys.argv[1:]
power = {}
for window in ("busy", "idle"):
    with open(f"{work}/{window}_{corner}.json") as handle:
        groups = json.load(handle)
    power[window] = (groups["Total"]["total"] - groups["Macro"]["total"], groups["Macro"]["total"])
print(f"{corner}: standard cells busy {power['busy'][0] * 1e3:.3f} mW, idle {power['idle'][0] * 1e3:.3f} mW "
      f"({100 * power['idle'][0] / power['busy'][0]:.1f}%), macros busy {power['busy'][1] * 1e3:.3f} mW, "
      f"idle {power['idle'][1] * 1e3:.3f} mW")
PYTHON
done

python3 - "$work" "$limit_pct" "$parasitics" "$gates_still" "$clock" <<'PYTHON'
import json
import sys

work, limit, parasitics = sys.argv[1], float(sys.argv[2]), sys.argv[3]
gates_still = sys.argv[4] == "0"
clock = sys.argv[5]
figures = {}
for window in ("busy", "idle"):
    try:
        with open(f"{work}/{window}.json") as handle:
            groups = json.load(handle)
        cells = groups["Total"]["total"] - groups["Macro"]["total"]
        leakage = groups["Total"]["leakage"] - groups["Macro"]["leakage"]
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL check-power: no power report for the {window} window ({error})")
        sys.exit(1)
    figures[window] = (cells, leakage)
    print(f"{window}: standard cells {cells * 1e3:.3f} mW, of it leakage {leakage * 1e3:.3f} mW, "
          f"macros {groups['Macro']['total'] * 1e3:.3f} mW")
if figures["busy"][0] <= 0:
    print("FAIL check-power: no standard-cell power in the busy window")
    sys.exit(1)
ratio = 100.0 * figures["idle"][0] / figures["busy"][0]
verdict = "PASS" if ratio <= limit and gates_still else "FAIL"
print(f"{verdict} check-power: idle standard-cell power {ratio:.1f}% of full load, at most {limit:g}% "
      f"({figures['idle'][0] * 1e3:.3f} against {figures['busy'][0] * 1e3:.3f} mW; SS corner, {parasitics}, "
      f"clock {clock} ns)"
      + ("" if gates_still else ", and a root clock gate runs in the idle window"))
sys.exit(0 if verdict == "PASS" else 1)
PYTHON
