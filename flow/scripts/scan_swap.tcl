# Scan flip-flop swap

source flow/platform.tcl
source flow/settings.tcl

set reports $::env(FLOW_REPORTS)
file mkdir $reports
set_thread_count $::env(FLOW_THREADS)

read_db $::env(FLOW_IN)
set block [ord::get_db_block]
set db [ord::get_db]

# Find the flip-flops, and the hierarchies that hold a reset synchronizer
# Only reset synchronizers may clear asynchronously, so a flip-flop with a
# clear pin marks its hierarchy, and the plain flip-flops beside it are left
# out of the chains as well.
set plain_flops {}
set synchronizer_scopes {}
set others {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match DFFHQN* $master_name]} {
        lappend plain_flops $inst
    } elseif {[string match DFFASRHQN* $master_name]} {
        dict set synchronizer_scopes [join [lrange [split [$inst getName] .] 0 end-1] .] 1
    } elseif {[string match DFF* $master_name] || [string match SDF* $master_name]} {
        lappend others "[$inst getName] ($master_name)"
    }
}
if {[llength $others]} {
    puts "scan_swap: flip-flops without a scan twin: [lrange $others 0 9]"
    exit 1
}
puts "scan_swap: [llength $plain_flops] plain flip-flops, reset synchronizers in [dict keys $synchronizer_scopes]"

set scan_master [$db findMaster $scan_cell]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_master eq "NULL" || $scan_enable eq "NULL"} {
    puts "scan_swap: $scan_cell or the scan_en net is missing"
    exit 1
}

# Swap each flip-flop outside the synchronizers for the scan cell
# The cell has the same CLK, D and QN. Its SI takes its own QN until the
# chains are stitched after global placement, so that no endpoint is left
# unconstrained.
set swapped 0
set skipped 0
set area_added 0.0
foreach inst $plain_flops {
    set name [$inst getName]
    set scope [join [lrange [split $name .] 0 end-1] .]
    if {[dict exists $synchronizer_scopes $scope]} {
        incr skipped
        continue
    }
    set master [$inst getMaster]
    set connections {}
    foreach pin {CLK D QN} {
        dict set connections $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $connections {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $scan_enable
    set output [dict get $connections QN]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block ${name}_scan]
        [$scan findITerm QN] connect $output
    }
    [$scan findITerm SI] connect $output
    set area_added [expr {$area_added + ([$scan_master getWidth] - [$master getWidth]) * [$master getHeight]}]
    incr swapped
}
set dbu [$block getDbUnitsPerMicron]
set area_added [expr {$area_added / $dbu / $dbu}]
puts [format "scan_swap: %d flip-flops swapped to %s, %d left in reset synchronizers, %.1f um2 added" \
    $swapped $scan_cell $skipped $area_added]

# Connect supplies
global_connect
check_supply_pins
check_macros

set channel [open $reports/scan_swap.txt w]
puts $channel "Scan flip-flop swap of $flow_top"
puts $channel ""
puts $channel [format "%-34s %d" "Swapped to $scan_cell" $swapped]
puts $channel [format "%-34s %d" "Left in reset synchronizers" $skipped]
puts $channel [format "%-34s %.1f" "Area added (um2)" $area_added]
close $channel

write_db $::env(FLOW_OUT)
