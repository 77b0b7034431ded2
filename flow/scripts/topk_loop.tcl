# Top-K insertion loop at the slow corner

source flow/platform.tcl
source flow/settings.tcl

set_thread_count $::env(FLOW_THREADS)

# Load the slow corner and the extracted parasitics
read_db $::env(FLOW_IN)
read_platform_liberty ss
set_platform_rc
read_spef $::env(FLOW_SPEF)
set ::clock_tree_built 1
read_sdc flow/constraints/func.sdc
set_propagated_clock [all_clocks]
suppress_message STA 1010

# Find the list's registers
# The entries close the loop in one cycle: broadcast key, compare, select
# and the entry's own register. The stage registers take the queue's head.
set entries [get_cells -quiet {u_topk_list.g_entry[*].key[*]_reg u_topk_list.g_entry[*].token[*]_reg u_topk_list.g_entry[*].valid_reg}]
set stages [get_cells -quiet {u_topk_list.stage_*_reg u_topk_list.stage_*[*]_reg}]
if {[llength $entries] == 0 || [llength $stages] == 0} {
    puts "topk_loop: FAIL the list's entry or stage registers were not found"
    exit 1
}

# Report the worst paths into the entries and into the stage registers
sta::redirect_string_begin
puts "Top-K insertion loop of $flow_top at the slow corner, extracted parasitics"
puts ""
foreach {label cells} [list "entry registers" $entries "stage registers" $stages] {
    set path [find_timing_paths -path_delay max -to $cells -group_path_count 1]
    puts [format "Worst slack into the list's %s (%d): %.1f ps" $label [llength $cells] \
        [expr {[get_property $path slack] * 1.0}]]
}
puts ""
report_checks -path_delay max -to $entries -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1
report_checks -path_delay max -to $stages -group_path_count 3 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1
set report [sta::redirect_string_end]
set channel [open $::env(FLOW_OUT) w]
puts -nonewline $channel $report
close $channel
foreach line [split $report \n] {
    if {[string match "Worst slack*" $line]} {
        puts "topk_loop: $line"
    }
}
