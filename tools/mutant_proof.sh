#!/bin/bash
# Sequential equivalence of a mutated RTL and the RTL, from reset (gatesyn, eqcheck)
# Words: WORK_FOLDER PATCH HARNESS RTL_FILES..   MUTANT_BOXES names modules that stay black boxes.

set -u
work=$(realpath -m "$1")
patch_file=$2
harness=$(realpath "$3")
shift 3
lib_dir=$PLATFORM_DIR/lib/NLDM
budget=${MUTANT_BUDGET:-1200}
name=$(basename "$work")

fail() {
  echo "FAIL mutant-proof $name: $1"
  exit 1
}

rm -rf "$work"
mkdir -p "$work/in" "$work/src" "$work/unmutated/in"

# mutated copy of the RTL
for file in "$@"; do
  mkdir -p "$work/src/$(dirname "$file")"
  cp "$file" "$work/src/$file"
done
patch --quiet --forward --batch -p1 -d "$work/src" < "$patch_file" > "$work/patch.log" 2>&1 ||
  fail "the patch does not apply ($work/patch.log)"

# same libraries as synthesis; the SRAMs are library cells, so they are compared at their pins
libs=()
for kind in AO INVBUF OA SEQ SIMPLE; do libs+=($(ls $lib_dir/asap7sc7p5t_${kind}_LVT_SS_nldm_* | head -1)); done
for kind in AO INVBUF OA SIMPLE; do libs+=($(ls $lib_dir/asap7sc7p5t_${kind}_SLVT_SS_nldm_* | head -1)); done
libs+=($lib_dir/fakeram_256x128.lib $lib_dir/fakeram7_256x32.lib)
words=(--top dismon_reset_rule --boxes-by-parameters)
for lib in "${libs[@]}"; do words+=(--lib "$lib"); done
for box in ${MUTANT_BOXES:-}; do words+=(--blackbox "$box"); done

# Golden: the RTL in the reset harness, mutated and as it is. Candidate: a netlist of the RTL
# as it is, with the same boxes. The harness leaves scan_out open on both sides.
gatesyn ref "${words[@]}" --findings "$work/in/ref.found" -o "$work/in/ref.v" \
  "$harness" $(printf "$work/src/%s " "$@") > "$work/ref.log" 2>&1 ||
  fail "no reference of the mutant ($work/ref.log)"
gatesyn ref "${words[@]}" --findings "$work/unmutated/in/ref.found" -o "$work/unmutated/in/ref.v" \
  "$harness" "$@" > "$work/unmutated/ref.log" 2>&1 ||
  fail "no reference of the RTL ($work/unmutated/ref.log)"
gatesyn tools/mutant_synth.tcl "$work/synth" "$harness" "$@" > "$work/synth.log" 2>&1 ||
  fail "no netlist ($work/synth.log)"
for folder in "$work" "$work/unmutated"; do
  cp -r "$work/synth/net.v" "$work/synth/hints" "$folder/in/"
done

# An x of the golden must hold for every value (golden_x: free). The run starts with rst_n
# low for 16 cycles from any power-up, and every input is free after that.
# An x of the golden must hold for every value (golden_x: free). The run starts with rst_n
# low for 16 cycles from any power-up, and every input is free after that.
quoted=$(printf "'%s', " "${libs[@]}")
prove() {
  local folder=$1
  cat > "$folder/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'dismon_reset_rule'
verilog_design2_top: 'dismon_reset_rule'
liberty_files: [${quoted%, }]
mode: reset
registers: free
reset: {rst_n: 0}
reset_cycles: 16
unset_registers: fixed
golden_x: free
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
hints: ['in/hints']
report_json: 'report.json'
log_file: 'eqcheck.log'
trace_vcd: 'difference.vcd'
threads: ${THREADS:-2}
budget_wall_s: $budget
JOB
  local start=$(date +%s)
  (cd "$folder" && eqcheck --config job.yaml) > "$folder/run.log" 2>&1
  code=$?
  seconds=$(( $(date +%s) - start ))
  why=$(python3 -c 'import json, sys; r = json.load(open(sys.argv[1])); print(r.get("why") or "")' \
    "$folder/report.json" 2>/dev/null)
}

# The netlist must first prove equal to the RTL that it was built from.
prove "$work/unmutated"
[ $code = 0 ] || fail "the netlist does not prove equal to the unmutated RTL (exit $code, ${seconds} s): $why"
control=$seconds

prove "$work"
case $code in
  0) echo "PASS mutant-proof $name: equivalent from reset, ${seconds} s (unmutated ${control} s)";;
  1) fail "not equivalent, ${seconds} s: $why (trace $work/difference.vcd)";;
  2) fail "no answer within ${budget} s (exit 2, ${seconds} s): $why";;
  *) fail "exit $code, ${seconds} s: $why ($work/run.log)";;
esac
