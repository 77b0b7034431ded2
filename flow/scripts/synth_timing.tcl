# Synthesised timing and constraint check

source flow/platform.tcl
source flow/settings.tcl

set netlist $::env(FLOW_IN)
set reports $::env(FLOW_REPORTS)
set mode $::env(FLOW_MODE)
set report $reports/synth_timing_$mode.txt
file mkdir $reports

# Read the slow corner without wire load
foreach lib [concat $libs(LVT,SS) $libs(SLVT,SS) $macro_libs] {
    read_liberty $lib
}
read_verilog $netlist
link_design $flow_top

# Read the constraints, taking every warning as a name that matched nothing
sta::redirect_string_begin
set failed [catch {read_sdc flow/constraints/$mode.sdc} message]
set warnings [sta::redirect_string_end]
puts -nonewline $warnings
if {$failed} {
    puts "synth_timing: $mode.sdc stops with: $message"
    exit 1
}
set unmatched [regexp -all -line {^Warning} $warnings]

# Release the test enable of every clock gate in shift mode. OpenSTA passes
# no rising edge through an ICG whose SE is held at 1, which would leave the
# gated registers untimed, while sign-off times them as clocked.
set clock_gates [get_cells -quiet -filter "ref_name =~ ICG*" *]
if {$mode eq "shift"} {
    foreach gate $clock_gates {
        set_case_analysis 0 [get_pins [get_full_name $gate]/SE]
    }
    puts "synth_timing: shift, test enable released on [llength $clock_gates] clock gates"
}

# Check that every endpoint is constrained and every register clocked
# An input without a delay is only listed: the asynchronous reset has none.
sta::redirect_string_begin
set clean [check_setup -verbose -unconstrained_endpoints -no_clock -loops -multiple_clock -generated_clocks]
set setup_check [sta::redirect_string_end]
sta::redirect_string_begin
check_setup -verbose -no_input_delay -no_output_delay
set delay_check [sta::redirect_string_end]

# Report slack
sta::redirect_string_begin
report_checks -path_delay max -group_path_count 3 -sort_by_slack -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 1 -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
set paths [sta::redirect_string_end]

set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]

set channel [open $report w]
puts $channel "Synthesised timing of $flow_top, mode $mode, slow corner, no wire load"
puts $channel ""
puts $channel "Constraint warnings: $unmatched"
puts -nonewline $channel $warnings
puts $channel "check_setup: [expr {$clean ? "clean" : "not clean"}]"
puts -nonewline $channel $setup_check
puts -nonewline $channel $delay_check
puts $channel ""
puts -nonewline $channel $paths
close $channel

puts [format "synth_timing: %s setup slack %.1f ps, hold slack %.1f ps" $mode [sta::time_sta_ui $setup_slack] [sta::time_sta_ui $hold_slack]]
if {$unmatched || !$clean} {
    puts "synth_timing: $mode FAILED, $unmatched constraint warnings, check_setup [expr {$clean ? "clean" : "not clean"}]"
    puts -nonewline $setup_check
    exit 1
}
puts "synth_timing: $mode constraints clean"
