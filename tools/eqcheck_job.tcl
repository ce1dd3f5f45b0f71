# Writes an eqcheck job that proves the placed netlist against the RTL, with scan_en held at 0
# and the scan outputs taken off both sides. Words: WORK_FOLDER NETLIST HINTS RTL_FILES..
# eqcheck refuses paths through links and inputs in its own folder, so the job lives in the
# real folder and its inputs one folder below.

lassign $argv work netlist hints
set sources [lrange $argv 3 end]
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM


set work [exec realpath -m $work]
file delete -force $work
file mkdir $work/in

set cell_libs {}
foreach kind {AO INVBUF OA SEQ SIMPLE} { lappend cell_libs [lindex [lsort [glob $lib_dir/asap7sc7p5t_${kind}_LVT_SS_nldm_*]] 0] }
foreach kind {AO INVBUF OA SIMPLE} { lappend cell_libs [lindex [lsort [glob $lib_dir/asap7sc7p5t_${kind}_SLVT_SS_nldm_*]] 0] }
set macro_libs [list $lib_dir/fakeram_256x128.lib $lib_dir/fakeram7_256x32.lib]

# A layout whose power was recovered also holds RVT logic, which only the netlist side reads.
set netlist_only_libs {}
foreach kind {AO INVBUF OA SIMPLE} { lappend netlist_only_libs [lindex [lsort [glob $lib_dir/asap7sc7p5t_${kind}_RVT_SS_nldm_*]] 0] }

# Reference from the RTL, without the scan outputs. The SRAMs are library cells on both
# sides, so they are compared at their pins.
set libs [concat $cell_libs $macro_libs]
set words {}
foreach lib $libs { lappend words --lib $lib }
exec gatesyn ref --top dismon {*}$words --remove-port scan_out --findings $work/in/ref.found \
  -o $work/in/ref.v {*}$sources 2>@stderr

# netlist copy in which scan_out is an inner wire
set text [read [set channel [open $netlist]]][close $channel]
regsub {(module\s+dismon\s*\([^;]*?),\s*scan_out\s*([,)])} $text {\1\2} text
regsub {output\s+\[15:0\]\s+scan_out\s*;} $text {wire [15:0] scan_out;} text

# Lockup latches only pass the chain to scan inputs, which scan_en at 0 shuts out, and have no
# partner in the RTL: the copy has a wire in their place.
set pattern {DLLx1_ASAP7_75t_L\s+(\S+)\s*\(\s*\.CLK\(([^()]*)\)\s*,\s*\.D\(([^()]*)\)\s*,\s*\.Q\(([^()]*)\)\s*\);}
regsub -all $pattern $text {assign \4 = \3;} text
if {[regexp {DLLx1_ASAP7_75t_L} $text]} { error "a lockup latch in $netlist is not in the expected form" }
# Scan inputs likewise: with scan_en at 0 every scan flop takes D, so the copy ties SI to 0.
# On the layout of run r05 the checker's search for a relation between the registers got lost
# in the chains' wiring and gave no answer, and with the inputs tied it found one at once.
regsub -all {\.SI\([^()]*\)} $text {.SI(1'b0)} text
set channel [open $work/in/net.v w]
puts -nonewline $channel $text
close $channel

file copy $hints $work/in/hints

# keys that the hints ask for, as '# the job needs KEY: VALUE'
set needs {}
foreach line [split [read [set channel [open $hints/hints.lec]]][close $channel] \n] {
  if {[regexp {^# the job needs (\w+: \S+)} $line -> key]} { lappend needs $key }
}

set findings [read [set channel [open $work/in/ref.found]]][close $channel]
set golden_x [expr {[regexp -line {^(x|undriven|full_case|parallel_case)\s} $findings] ? "dont_care" : "free"}]

set job [open $work/job.yaml w]
puts $job "input_paths:"
puts $job "  - 'in/ref.v'"
puts $job "  - 'in/net.v'"
puts $job "verilog_design1_top: 'dismon'"
puts $job "verilog_design2_top: 'dismon'"
puts $job "liberty_files: \[[join [lmap lib [concat $libs $netlist_only_libs] { string cat ' $lib ' }] {, }]\]"
puts $job "mode: replace"
puts $job "golden_x: $golden_x"
puts $job "coarse_cells: true"
puts $job "clock: \['clk'\]"
puts $job "constants: {scan_en: 0}"
# taps have no function
puts $job "ignored_cells: \['TAPCELL_ASAP7_75t_L'\]"
foreach key $needs { puts $job $key }
puts $job "hints: \['in/hints'\]"
puts $job "report_json: 'report.json'"
puts $job "log_file: 'eqcheck.log'"
puts $job "threads: $::env(THREADS)"
puts $job "budget_wall_s: 1800"
close $job
puts $work
