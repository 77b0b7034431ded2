# Placement repair and legalization

source flow/platform.tcl
source flow/settings.tcl
source flow/timing.tcl

set reports $::env(FLOW_REPORTS)
file mkdir $reports
set_thread_count $::env(FLOW_THREADS)

read_db $::env(FLOW_IN)
read_platform_liberty ss
set_platform_rc
read_sdc flow/constraints/func.sdc
check_constrained
set block [ord::get_db_block]

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
set_dont_use $dont_use_cells

# Buffer the ports
buffer_ports -inputs -outputs
estimate_parasitics -placement

# Repair slew, load and fanout without SLVT
# The functional constraints hold scan_en at 0, which leaves its net out of
# buffer_ports and repair_design, so the port alone drove every scan
# flip-flop (run cts-1). The case analysis is lifted for the repair.
unset_case_analysis [get_ports scan_en]
set_dont_use $slvt_cells
repair_design
unset_dont_use $slvt_cells
set_case_analysis 0 [get_ports scan_en]

# Repair setup at the slow corner in rounds, within a time budget
repair_setup_in_rounds place $place_setup_margin $place_repair_tns_pct $place_repair_iterations \
    $place_repair_minutes

# Legalize
detailed_placement -max_displacement $place_max_displacement
optimize_mirroring
if {[catch {check_placement -verbose} message]} {
    puts "place: illegal placement: $message"
    exit 1
}
global_connect
check_supply_pins
check_macros
check_notch_clear

# Sum the area over the L
estimate_parasitics -placement
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match $slvt_cells [$master getName]]} {
        incr slvt
    }
}
set core [$block getCoreArea]
set notch [l_notch core]
set l_area [expr {([$core dx] * double([$core dy]) - [$notch dx] * double([$notch dy])) / $dbu / $dbu}]
set utilization [expr {($cell_area + $macro_area) / $l_area}]

# Report timing and area
sta::redirect_string_begin
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
set timing [sta::redirect_string_end]
set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
set total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]

set channel [open $reports/place.txt w]
puts $channel "Placement of $flow_top, slow corner with 5% derates, placement parasitics"
puts $channel ""
puts $channel [format "%-34s %10.1f" "WNS (ps)" $worst]
puts $channel [format "%-34s %10.1f" "TNS (ps)" $total]
puts $channel [format "%-34s %10d" "Standard cells" $cells]
puts $channel [format "%-34s %10.1f" "SLVT share (%)" [expr {100.0 * $slvt / $cells}]]
puts $channel [format "%-34s %10.1f" "Standard-cell area (um2)" $cell_area]
puts $channel [format "%-34s %10.1f" "Macro area (um2)" $macro_area]
puts $channel [format "%-34s %10.1f" "Core area of the L (um2)" $l_area]
puts $channel [format "%-34s %10.3f" "Utilization over the L" $utilization]
puts $channel ""
puts $channel $timing
close $channel
puts [format "place: WNS %.1f ps, TNS %.1f ps, %d cells, utilization %.3f over the L" $worst $total $cells $utilization]

# Check the static drop on the placed cells
# The slow corner's Liberty spreads the power, which is scaled to the
# planned total anyway, and the rails are analysed at the typical 0.7 V.
# A miss is reported and the flow goes on, because sign-off's own drop check
# holds the final layout to the same limit.
if {[analyze_drop $reports/place_drop.txt]} {
    puts "place: FAIL the drop exceeds $drop_limit_pct% of the supply, see $reports/place_drop.txt"
}

# Draw the placed layout
set ::env(QT_QPA_PLATFORM) offscreen
save_image -resolution $place_image_resolution $reports/layout_placed.png

write_db $::env(FLOW_OUT)
