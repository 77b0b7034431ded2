# Clock tree

source flow/platform.tcl
source flow/settings.tcl
source flow/timing.tcl

set reports $::env(FLOW_REPORTS)
file mkdir $reports
set_thread_count $::env(FLOW_THREADS)

read_db $::env(FLOW_IN)
read_platform_liberty $flow_corners
set_platform_rc
read_sdc flow/constraints/func.sdc
set block [ord::get_db_block]

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
set_dont_use $dont_use_cells

# Take the macros' clock pins off their nets
# The tree builder would give the macros a tree of their own and clock them
# well before the flip-flops around them, which costs hold buffers on every
# macro input. They go back on the register tree once it is built.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pin [$inst findITerm $cts_macro_clock_pin]
    dict set macro_clocks $inst [$pin getNet]
    $pin disconnect
}
puts "cts: [dict size $macro_clocks] macro clock pins taken off the tree"

# Build the trees of clk and hclk
repair_clock_inverters
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
    -sink_clustering_enable -repair_clock_nets -apply_ndr none -dont_use_dummy_load

# Leaf nets of a clock net's tree, that is those that reach flip-flops
proc tree_leaves {net} {
    set leaves {}
    set buffered 0
    set flops 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            incr buffered
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend leaves {*}[tree_leaves [$output getNet]]
                }
            }
        } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
            incr flops
        }
    }
    if {$flops} {
        lappend leaves $net
    }
    return $leaves
}

# Driver location of a net
proc net_driver_location {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] getLocation]
        }
    }
    return {}
}

# Hang each macro's clock pin on the nearest leaf of its clock's register tree
set lines {}
dict for {inst net} $macro_clocks {
    set pin [$inst findITerm $cts_macro_clock_pin]
    set box [$pin getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    foreach leaf [tree_leaves $net] {
        lassign [net_driver_location $leaf] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        set best $net
        set best_distance 0
    }
    $pin connect $best
    set distance_um [expr {$best_distance / double([$block getDbUnitsPerMicron])}]
    lappend lines [format "cts: %s clock on %s, driver %.1f um away" [$inst getName] [$best getName] $distance_um]
}
puts [join $lines \n]

# Read the constraints again on the built tree
# The port budgets then count from the registers' mean arrival.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc flow/constraints/func.sdc
set_propagated_clock [all_clocks]
check_constrained

sta::redirect_string_begin
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
set skew [sta::redirect_string_end]
puts $skew
set before [report_corner_slack "cts: before repair"]

# Repair setup at both corners in rounds, within a time budget
repair_setup_in_rounds cts $cts_setup_margin $cts_repair_tns_pct $cts_repair_iterations $cts_repair_minutes

# Repair hold at both corners with a margin
# The margin covers the few picoseconds by which routed hold comes out worse
# than the placement estimate.
set hold_start [clock seconds]
repair_timing -hold -hold_margin $cts_hold_margin -max_buffer_percent $cts_hold_buffer_pct
puts [format "cts: hold repair took %.1f min" [expr {([clock seconds] - $hold_start) / 60.0}]]

# Legalize
detailed_placement -max_displacement $cts_max_displacement
optimize_mirroring
if {[catch {check_placement -verbose} message]} {
    puts "cts: illegal placement: $message"
    exit 1
}
global_connect
check_supply_pins
check_macros
check_notch_clear

# Report the tree and timing
estimate_parasitics -placement
set after [report_corner_slack "cts: after repair"]
set summary [cell_summary]
set clock_buffers 0
foreach inst [$block getInsts] {
    if {[string match clkbuf* [$inst getName]]} {
        incr clock_buffers
    }
}
sta::redirect_string_begin
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
set timing [sta::redirect_string_end]

set figures {}
foreach line $after {
    regexp {^cts: after repair: (\S+ \S+) WNS (\S+) ps, TNS (\S+) ps} $line -> key wns tns
    lappend figures "WNS $key (ps)" $wns "TNS $key (ps)" $tns
}
lappend figures "Standard cells" [dict get $summary cells]
lappend figures "Clock buffers" $clock_buffers
lappend figures "Standard-cell area (um2)" [format %.1f [dict get $summary area]]
lappend figures "SLVT share (%)" [format %.1f [dict get $summary slvt_pct]]
write_stage_report $reports/cts.txt \
    "Clock tree of $flow_top, both corners with 5% derates, placement parasitics" $figures \
    [join [concat $before {""} $lines {""} [list $skew $timing]] \n]
puts [format "cts: %d cells, %d clock buffers" [dict get $summary cells] $clock_buffers]

write_db $::env(FLOW_OUT)

# Check the static drop again with the clock buffered
# Before the tree one clock gate drives a whole gated net, and its current
# alone sets the worst drop of the placement stage. The power is that of the
# slow corner, as in placement.
if {[catch {sta::set_cmd_scene [sta::find_scene ss]; analyze_drop $reports/cts_drop.txt} failed]} {
    puts "cts: FAIL the drop analysis did not run: $failed"
} elseif {$failed} {
    puts "cts: FAIL the drop exceeds $drop_limit_pct% of the supply, see $reports/cts_drop.txt"
}
