# Post-route timing ECO

source flow/platform.tcl
source flow/settings.tcl
source flow/timing.tcl

set reports $::env(FLOW_REPORTS)
file mkdir $reports
set round [file rootname [file tail $::env(FLOW_OUT)]]
if {$round eq "11_eco"} {
    set eco_setup_margin $eco_second_setup_margin
}
set_thread_count $::env(FLOW_THREADS)

read_built_design [file rootname $::env(FLOW_IN)].spef
set block [ord::get_db_block]
check_constrained
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_layer_adjustment
set_dont_use $dont_use_cells
set before [report_corner_slack "eco: before"]

# Record each net's pins, so that the nets that the repair touches lose their wires
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
            [$inst getLocation] [$inst getOrient]]
    }
    return [lsort $pins]
}
set pins_before {}
set masters_before {}
foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set pins_before [$net getName] [net_pins $net]
    }
}

# Registers whose data pin or output meets a port through buffers alone
# These are the registers that the specification holds near the mean clock
# arrival, since the port budgets count from it.
proc port_registers {} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        set input [expr {[$bterm getIoType] eq "INPUT"}]
        set nets [list $net]
        set seen {}
        while {[llength $nets]} {
            set nets [lassign $nets net]
            if {[dict exists $seen $net]} {
                continue
            }
            dict set seen $net 1
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                set pin [[$iterm getMTerm] getName]
                if {[regexp {^(SDF|DFF)} $master]} {
                    if {($input && $pin in {D SI}) || (!$input && $pin in {Q QN})} {
                        dict set found $inst 1
                    }
                    continue
                }
                if {![regexp {^(BUF|INV|HB)} $master]} {
                    continue
                }
                foreach other [$inst getITerms] {
                    set other_net [$other getNet]
                    if {$other_net eq "NULL" || $other_net eq $net || [$other_net getSigType] in {POWER GROUND}} {
                        continue
                    }
                    if {($input && [$other isOutputSignal]) || (!$input && [$other isInputSignal])} {
                        lappend nets $other_net
                    }
                }
            }
        }
    }
    return [dict keys $found]
}

proc pin_arrival {inst pin} {
    get_property [get_pins [$inst getName]/$pin] arrival_max_rise
}

# Instance that drives the net on an instance's pin
proc pin_driver {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        return ""
    }
    foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
            return [$other getInst]
        }
    }
    return ""
}

proc is_clock_buffer {inst} {
    expr {$inst ne "" && [string match BUF* [[$inst getMaster] getName]]}
}

# Mean clock arrival at the registers of each clock
proc mean_clock_arrivals {} {
    set sums {}
    set counts {}
    foreach pin [get_pins -hierarchical */CLK] {
        set clocks [get_property $pin clocks]
        if {[llength $clocks] != 1} {
            continue
        }
        set clock [get_name [lindex $clocks 0]]
        if {![dict exists $sums $clock]} {
            dict set sums $clock 0.0
        }
        dict incr counts $clock
        dict set sums $clock [expr {[dict get $sums $clock] + [get_property $pin arrival_max_rise]}]
    }
    set means {}
    dict for {clock sum} $sums {
        dict set means $clock [expr {$sum / [dict get $counts $clock]}]
    }
    return $means
}

# Give late port registers clock leaves of their own
# The ingress registers sit on the west edge, 60 to 90 um from the taps of
# the tree, and were clocked up to 64 ps after the mean against the 44 ps
# that the specification allows (run release-5). Run release-6 lifted whole
# branch buffers instead, and the other registers under them moved with
# them: u_context_lookup.ancestor_enable was clocked 69 ps earlier and missed
# setup by 12.7 ps. Run split-1 fed new leaves from the net above the branch
# buffer, at the registers, and the long wires that this hung on that net
# delayed every branch beside it by 20 ps (setup -32.0 ps). Run split-2 gave
# each late leaf its own copy of the branch buffer, and the copies' pins
# (2.3 fF each, up to 8 on a net) delayed the branches beside them by about
# 2.5 ps a copy, which took an unsplit leaf from +28 to +64 ps.
#
# Here only the port registers move, and each net above them gains at most
# one pin. The port registers of a late leaf get a new leaf buffer of the
# leaf's cell at their centre, fed in one of two ways:
#   beside:  from the leaf's own input net, which already reaches there; it
#            saves the leaf's load, an arrival of about the leaf's input
#            plus leaf_delay_ps;
#   copy:    from one copy of the branch buffer above the leaf, shared by
#            the late leaves of that branch, placed at that buffer and fed
#            from its input net; an arrival of about the branch's input plus
#            branch_delay_ps plus leaf_delay_ps.
# The form whose arrival lies nearest the mean is taken, where that brings
# the leaf's latest port register nearer the mean.
proc split_port_leaves {lift_ps leaf_delay_ps branch_delay_ps} {
    set block [ord::get_db_block]
    set means [mean_clock_arrivals]
    set leaves {}
    foreach inst [port_registers] {
        set pin [get_pins [$inst getName]/CLK]
        set clocks [get_property $pin clocks]
        if {[llength $clocks] != 1} {
            continue
        }
        set mean [dict get $means [get_name [lindex $clocks 0]]]
        set offset [expr {[get_property $pin arrival_max_rise] - $mean}]
        set leaf [pin_driver $inst CLK]
        if {[is_clock_buffer $leaf]} {
            dict lappend leaves $leaf [list $inst $offset $mean]
        }
    }
    set moves {}
    dict for {leaf registers} $leaves {
        set offsets [lmap register $registers {lindex $register 1}]
        set latest [tcl::mathfunc::max {*}$offsets]
        set earliest [tcl::mathfunc::min {*}$offsets]
        if {$latest <= $lift_ps} {
            continue
        }
        set mean [lindex $registers 0 2]
        set branch [pin_driver $leaf A]
        set forms [list beside [expr {[pin_arrival $leaf A] + $leaf_delay_ps - $mean}]]
        if {[is_clock_buffer $branch]} {
            lappend forms copy [expr {[pin_arrival $branch A] + $branch_delay_ps + $leaf_delay_ps - $mean}]
        }
        set form ""
        dict for {name expected} $forms {
            if {$form eq "" || abs($expected) < abs($best)} {
                set form $name
                set best $expected
            }
        }
        if {abs($best) >= $latest} {
            puts [format "eco: leaf %s, %d port registers %+.1f to %+.1f ps from the mean, not split (nearest form %+.1f ps)" \
                [$leaf getName] [llength $registers] $earliest $latest $best]
            continue
        }
        lappend moves [list $leaf $branch $form [lmap register $registers {lindex $register 0}]]
        puts [format "eco: leaf %s, %d port registers %+.1f to %+.1f ps from the mean, split %s, expected %+.1f ps" \
            [$leaf getName] [llength $registers] $earliest $latest $form $best]
    }
    set count 0
    set copies {}
    foreach move $moves {
        lassign $move leaf branch form registers
        while {[$block findInst clkbuf_port_$count] ne "NULL" || [$block findNet clknet_port_$count] ne "NULL"
                || [$block findInst clkbuf_portcopy_$count] ne "NULL" || [$block findNet clknet_portcopy_$count] ne "NULL"} {
            incr count
        }
        if {$form eq "copy" && [dict exists $copies $branch]} {
            set source [dict get $copies $branch]
        } elseif {$form eq "copy"} {
            set copy [odb::dbInst_create $block [$branch getMaster] clkbuf_portcopy_$count]
            set source [odb::dbNet_create $block clknet_portcopy_$count]
            $source setSigType CLOCK
            lassign [$branch getLocation] x y
            $copy setLocation $x $y
            $copy setPlacementStatus PLACED
            [$copy findITerm A] connect [[$branch findITerm A] getNet]
            [$copy findITerm Y] connect $source
            dict set copies $branch $source
            puts "eco: [$copy getName] copies [$branch getName]"
        } else {
            set source [[$leaf findITerm A] getNet]
        }
        set xs {}
        set ys {}
        foreach register $registers {
            lassign [$register getLocation] x y
            lappend xs $x
            lappend ys $y
        }
        set buffer [odb::dbInst_create $block [$leaf getMaster] clkbuf_port_$count]
        set net [odb::dbNet_create $block clknet_port_$count]
        $net setSigType CLOCK
        $buffer setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
            [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $source
        [$buffer findITerm Y] connect $net
        foreach register $registers {
            set iterm [$register findITerm CLK]
            $iterm disconnect
            $iterm connect $net
        }
        incr count
    }

    # Remove the buffers left with no load
    set candidates [lmap move $moves {lindex $move 0}]
    while {[llength $candidates]} {
        set candidates [lassign $candidates inst]
        if {![is_clock_buffer $inst] || [[$inst findITerm Y] getNet] eq "NULL"} {
            continue
        }
        set net [[$inst findITerm Y] getNet]
        if {[llength [$net getITerms]] > 1} {
            continue
        }
        set parent [pin_driver $inst A]
        puts "eco: [$inst getName] drives nothing and is removed"
        delete_instance [get_cells [$inst getName]]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        set candidates [lsearch -all -inline -not -exact $candidates $inst]
        if {$parent ne ""} {
            lappend candidates $parent
        }
    }
    return [llength $moves]
}

# Buffer the register clock pins far from their driver
# A leaf of hclk served u_ahb_slave.wdata[27]_reg 94 um away, and its clock
# pin saw 64 ps of slew at TT against the 60 ps allowed (run release-5).
# The flow reads 67 ps there at SS, and no other register pin over 50 um
# away reads more than 47.
proc buffer_far_clock_pins {distance_um slew_ps buffer_cell} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set count 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {![is_clock_buffer $driver]} {
            continue
        }
        lassign [$driver getLocation] driver_x driver_y
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} {
                continue
            }
            lassign [[$iterm getInst] getLocation] x y
            set distance [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu)}]
            if {$distance <= $distance_um} {
                continue
            }
            set sink [get_pins [[$iterm getInst] getName]/CLK]
            if {![regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]] || [get_property $sink slew_max] <= $slew_ps} {
                continue
            }
            insert_buffer -buffer_cell $buffer_cell -net [get_nets [$net getName]] -load_pins $sink \
                -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                -buffer_name clkbuf_far_$count -net_name clknet_far_$count
            puts [format "eco: clock pin %s, %.1f um from %s, %.1f ps of slew, buffered" [get_full_name $sink] \
                $distance [$driver getName] [get_property $sink slew_max]]
            incr count
        }
    }
    return $count
}

# Repair on the extracted parasitics
# Slew and load come first, then setup in rounds, then hold with the scan
# paths timed, which the functional constraints hold off.
global_route -start_incremental
# Split the port registers' clock leaves in the first round only
# The later rounds then repair on parasitics extracted from the new tree.
set split 0
set far_pins 0
if {[file rootname [file tail $::env(FLOW_IN)]] eq "9_route"} {
    set split [split_port_leaves $eco_port_lift_ps $eco_port_leaf_delay_ps $eco_port_branch_delay_ps]
    set far_pins [buffer_far_clock_pins $eco_far_clock_pin_um $eco_far_clock_pin_slew_ps $eco_clock_pin_buffer]
}
set repair_start [clock seconds]
lift_scan_case
repair_design
hold_scan_case
repair_setup_in_rounds eco $eco_setup_margin $eco_repair_tns_pct $eco_repair_iterations $eco_repair_minutes
repair_hold_both_modes $eco_hold_margin $eco_hold_buffer_pct
puts [format "eco: repair took %.1f min" [expr {([clock seconds] - $repair_start) / 60.0}]]

# Legalize the new and resized cells, with the others held in place
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $masters_before $name]
            || [dict get $masters_before $name] ne [[$inst getMaster] getName]} {
        continue
    }
    $inst setPlacementStatus LOCKED
    lappend held $inst
}
detailed_placement -max_displacement $eco_max_displacement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
if {[catch {check_placement -verbose} message]} {
    puts "eco: illegal placement: $message"
    exit 1
}

# Take the wires off every net whose pins changed or moved
set rerouted 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [net_pins $net]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
puts "eco: $rerouted nets to route again"
file delete -force $reports/${round}_congestion.rpt
global_route -end_incremental -congestion_report_file $reports/${round}_congestion.rpt
set overflow [congestion_overflow $reports/${round}_congestion.rpt]
if {[dict get $overflow total] > $route_overflow_limit} {
    puts "eco: FAIL the incremental global route leaves [dict get $overflow total] overflow"
    exit 1
}

# Route the changed nets in detail
set start [clock seconds]
detailed_route -output_drc $reports/${round}_drc.rpt -verbose 1
set detail_minutes [expr {([clock seconds] - $start) / 60.0}]
set violations [drt::detailed_route_num_drvs]
puts [format "eco: detailed route took %.1f min, %d violations" $detail_minutes $violations]
global_connect
check_supply_pins
check_macros
check_notch_clear
write_db $::env(FLOW_OUT)

# Time the extracted layout at both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
set spef [file rootname $::env(FLOW_OUT)].spef
write_spef $spef
foreach corner $flow_corners {
    read_spef -corner $corner $spef
}
set after [report_corner_slack "eco: extracted"]

set summary [cell_summary]
set figures [list \
    "Port clock leaves split" $split \
    "Clock pins buffered" $far_pins \
    "Nets routed again" $rerouted \
    "Detailed route (min)" [format %.1f $detail_minutes] \
    "Router violations" $violations \
    "Standard cells" [dict get $summary cells] \
    "Standard-cell area (um2)" [format %.1f [dict get $summary area]] \
    "SLVT share (%)" [format %.1f [dict get $summary slvt_pct]]]
foreach line $after {
    regexp {^eco: extracted: (\S+ \S+) WNS (\S+) ps, TNS (\S+) ps} $line -> key wns tns
    lappend figures "WNS $key (ps)" $wns "TNS $key (ps)" $tns
}
sta::redirect_string_begin
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
set timing [sta::redirect_string_end]
write_stage_report $reports/$round.txt \
    "Post-route ECO of $flow_top, both corners with 5% derates, extracted parasitics" $figures \
    [join [concat $before {""} $after {""} [list $timing]] \n]
