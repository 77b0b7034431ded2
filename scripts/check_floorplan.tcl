# Floorplan and scan check

# Run from the project root on a database from scan stitching onwards:
#   FLOW_IN=build/logit_proc/6_scan_stitch.odb openroad -exit -no_init scripts/check_floorplan.tcl

source flow/platform.tcl
source flow/settings.tcl

set failures 0
proc pass {item message} {
    puts "check_floorplan: PASS $item: $message"
}
proc fail {item message} {
    puts "check_floorplan: FAIL $item: $message"
    incr ::failures
}
proc um {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

if {![info exists ::env(FLOW_IN)] || ![file exists $::env(FLOW_IN)]} {
    puts "check_floorplan: FAIL no database in FLOW_IN"
    exit 1
}
read_db $::env(FLOW_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_notch [l_notch core]
set die_notch [l_notch die]
puts "check_floorplan: $::env(FLOW_IN), die [um [$die dx]] x [um [$die dy]] um, notch from ([um [$die_notch xMin]], [um [$die_notch yMin]])"

# Outline: an L with the northeast quarter missing
set aspect [expr {double([$core dx]) / [$core dy]}]
set notch_x_share [expr {double([$core_notch dx]) / [$core dx]}]
set notch_y_share [expr {double([$core_notch dy]) / [$core dy]}]
if {abs($aspect - $floorplan_aspect_ratio) > 0.03 || abs($notch_x_share - $floorplan_notch_fraction) > 0.03
        || abs($notch_y_share - $floorplan_notch_fraction) > 0.1} {
    fail outline [format "aspect %.3f, notch %.2f of the width and %.2f of the height" $aspect $notch_x_share $notch_y_share]
} else {
    pass outline [format "aspect %.3f, notch %.2f of the width and %.2f of the height" $aspect $notch_x_share $notch_y_share]
}

# Utilization over the L, at the floorplan and now
set l_area [expr {([$core dx] * double([$core dy]) - [$core_notch dx] * double([$core_notch dy])) / $dbu / $dbu}]
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set property [odb::dbDoubleProperty_find $block floorplan_utilization]
if {$property eq "NULL"} {
    fail utilization "the database does not record the floorplan's utilization"
} else {
    set planned [$property getValue]
    set placed [expr {$area / $l_area}]
    set message [format "%.3f at the floorplan (target %.2f), %.3f now (limit %.2f) over %.1f um2" \
        $planned $floorplan_utilization $placed $place_max_utilization $l_area]
    if {abs($planned - $floorplan_utilization) > 0.01 || $placed > $place_max_utilization} {
        fail utilization $message
    } else {
        pass utilization $message
    }
}

# Notch: no row, cell or wire, and every routing layer kept out
set inside 0
foreach row [$block getRows] {
    if {[rect_overlap [$row getBBox] $core_notch]} {
        incr inside
    }
}
foreach inst [$block getInsts] {
    if {[$inst isPlaced] && [rect_overlap [$inst getBBox] $core_notch]} {
        incr inside
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[rect_overlap $box $die_notch]} {
                incr inside
            }
        }
    }
}

# Signal wires may reach the notch's edges for the candidate pins, but not
# past the keep-out, which stands 0.2 um inside the notch.
set keepout_x [expr {[$die_notch xMin] + round(0.2 * $dbu)}]
set keepout_y [expr {[$die_notch yMin] + round(0.2 * $dbu)}]
set wired {}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    $decoder begin $wire
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
            lassign [$decoder getPoint] x y
            if {$x > $keepout_x && $y > $keepout_y} {
                dict set wired [$net getName] 1
                break
            }
        }
    }
}
set open_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING"} {
        continue
    }
    set covered 0
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] eq $layer && [$box xMin] - [$die_notch xMin] <= $dbu && [$box yMin] - [$die_notch yMin] <= $dbu
                && [$box xMax] >= [$die_notch xMax] && [$box yMax] >= [$die_notch yMax]} {
            set covered 1
        }
    }
    if {!$covered} {
        lappend open_layers [$layer getName]
    }
}
if {$inside || [dict size $wired] || [llength $open_layers]} {
    fail notch [format "%d rows, cells or supply wires inside, signal wires of %d nets inside (%s), layers not kept out: %s" \
        $inside [dict size $wired] [join [lrange [dict keys $wired] 0 4] {, }] $open_layers]
} else {
    pass notch "empty of rows, cells and wires, every routing layer kept out"
}

# Macros: count, grid, keep-outs and rows beside them
set halo [expr {round($macro_halo * $dbu)}]
set min_strip [expr {round($floorplan_min_row_strip * $dbu)}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set faults {}
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {![$inst isFixed] || [rect_overlap $box $core_notch] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "$name is not fixed inside the L"
    }
    set keepout [odb::new_Rect [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    foreach other [$block getInsts] {
        if {$other ne $inst && [$other isPlaced] && ![[$other getMaster] isBlock] && [rect_overlap [$other getBBox] $keepout]} {
            lappend faults "[$other getName] lies in the keep-out of $name"
            break
        }
    }
    # Measure the strips of rows above and below the macro
    foreach side {above below} {
        set heights {}
        foreach row [$block getRows] {
            set row_box [$row getBBox]
            if {[$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax]} {
                continue
            }
            if {$side eq "above" && [$row_box yMin] >= [$box yMax]} {
                lappend heights [$row_box yMin]
            } elseif {$side eq "below" && [$row_box yMax] <= [$box yMin]} {
                lappend heights [expr {-[$row_box yMax]}]
            }
        }
        set heights [lsort -integer -unique $heights]
        set strip 0
        set previous ""
        foreach edge $heights {
            if {$previous ne "" && $edge - $previous != $row_height} {
                break
            }
            incr strip $row_height
            set previous $edge
        }
        if {$strip > 0 && $strip < $min_strip} {
            lappend faults [format "rows %s %s are %.2f um tall" $side $name [um $strip]]
        }
    }
}
if {[llength $macros] != 9} {
    lappend faults "[llength $macros] macros instead of 9"
}
if {[llength $faults]} {
    fail macros "[llength $faults] faults: [join [lrange $faults 0 4] {; }]"
} else {
    pass macros "9 fixed inside the L, keep-outs clear, rows beside them absent or at least $floorplan_min_row_strip um"
}

# Side of a macro that its signal pins face
proc pin_side {inst} {
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
            set pin [$iterm getBBox]
            if {[$pin xMin] == [$box xMin]} {
                return west
            }
            if {[$pin xMax] == [$box xMax]} {
                return east
            }
            return other
        }
    }
    return none
}
proc macros_of {master_name hierarchy} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name && [string match $hierarchy* [$inst getName]]} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $found]
}

# Macro places and orientations
set grid [expr {round($floorplan_grid * $dbu)}]
set faults {}
set ancestor [lindex [macros_of fakeram7_64x256 u_context_lookup] 0]
set box [$ancestor getBBox]
if {[pin_side $ancestor] ne "east" || [$box xMin] != [$core xMin] || [$core yMax] - [$box yMax] >= $grid} {
    lappend faults "the ancestor macro is not flush in the northwest corner with pins facing east"
}
set chunks [macros_of fakeram_256x128 u_chunk_store]
set west_x [[[lindex $chunks 0] getBBox] xMin]
foreach inst $chunks {
    set box [$inst getBBox]
    set wanted [expr {[$box xMin] == $west_x ? "west" : "east"}]
    if {[pin_side $inst] ne $wanted || [$box xMax] > [$core_notch xMin]} {
        lappend faults "[$inst getName] in the chunk block does not face $wanted in the west leg"
    }
}
set bottoms [lsort -unique [lmap inst $chunks {[$inst getBBox] yMin}]]
if {[lindex $bottoms 0] != [$core yMin] || [llength $bottoms] != 2} {
    lappend faults "the chunk block is not two high and flush with the south edge"
}
set bitmaps [macros_of fakeram_256x128 u_context_lookup]
set previous ""
foreach inst $bitmaps {
    set box [$inst getBBox]
    if {[$box yMin] != [$core yMin] || [$box xMin] < [$core_notch xMin]} {
        lappend faults "[$inst getName] is not flush with the south edge of the south leg"
    }
    if {$previous ne ""} {
        set gap [expr {[$box xMin] - [[$previous getBBox] xMax]}]
        set sides [list [pin_side $previous] [pin_side $inst]]
        if {$sides eq {east west} && $gap < 2 * $halo} {
            lappend faults "the pins of [$previous getName] and [$inst getName] face a channel of [um $gap] um"
        }
        if {$sides ni {{east west} {west east}}} {
            lappend faults "[$previous getName] and [$inst getName] face $sides"
        }
    }
    set previous $inst
}
if {[pin_side [lindex $bitmaps 0]] ne "east" || [pin_side [lindex $bitmaps end]] ne "west"
        || [$core xMax] - [[[lindex $bitmaps end] getBBox] xMax] >= $grid} {
    lappend faults "the bitmap row has a pin side toward the die edge or is not at the east end"
}
if {[llength $faults]} {
    fail orientation "[llength $faults] faults: [join [lrange $faults 0 4] {; }]"
} else {
    pass orientation "ancestor northwest facing east, chunk columns back to back, bitmap pairs facing their channels"
}

# Pin sides
set bitmap_west [[[lindex $bitmaps 0] getBBox] xMin]
set chunk_west [[[lindex $chunks 0] getBBox] xMin]
set faults {}
set counted 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        lappend faults "$name has no pin"
        continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set on_west [expr {[$box xMin] == [$die xMin]}]
    set on_south [expr {[$box yMin] == [$die yMin]}]
    set on_wall [expr {[$box xMax] == [$die_notch xMin] && $y >= [$die_notch yMin]}]
    set on_floor [expr {[$box yMax] == [$die_notch yMin] && $x >= [$die_notch xMin]}]
    set near_corner [expr {abs($x - [$die_notch xMin]) + abs($y - [$die_notch yMin]) < 40 * $dbu}]
    switch -glob $name {
        s_logit_* { set good $on_west }
        clk - rst_n { set good [expr {$on_west && abs($y - [$die yMax] / 2) < 5 * $dbu}] }
        m_cand_* { set good [expr {($on_wall || $on_floor) && $near_corner}] }
        scan_* { set good [expr {$on_south && $x < $chunk_west}] }
        h* { set good [expr {$on_south && $x < $bitmap_west && $x > $chunk_west}] }
        default { set good 0 }
    }
    set layer [[$box getTechLayer] getName]
    if {$layer ni {M4 M5 M6 M7}} {
        set good 0
    }
    if {!$good} {
        lappend faults "$name at ([um $x], [um $y]) on $layer"
    }
    incr counted
}
if {[llength $faults]} {
    fail pins "[llength $faults] of $counted misplaced: [join [lrange $faults 0 4] {; }]"
} else {
    pass pins "$counted pins on their edges, M4 to M7"
}

# Routing layers: signals up to M7, supplies on M9
set faults {}
if {[lindex [split $signal_layers -] end] ne "M7" || [lindex [split $clock_layers -] end] ne "M7"} {
    lappend faults "the flow routes signals on $signal_layers and clocks on $clock_layers"
}
foreach name {VDD VSS} {
    set layers {}
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL"} {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                dict set layers [[$box getTechLayer] getName] 1
            }
        }
    }
    if {[dict keys $layers] ne "M9"} {
        lappend faults "$name pins on [dict keys $layers]"
    }
}
set top_level [[[ord::get_db_tech] findLayer M7] getRoutingLevel]
set decoder [odb::dbWireDecoder]
set high {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    $decoder begin $wire
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
            dict set high [$net getName] [$layer getName]
        }
    }
}
if {[dict size $high]} {
    lappend faults "[dict size $high] signal nets routed above M7: [lrange $high 0 5]"
}
if {[llength $faults]} {
    fail layers [join $faults {; }]
} else {
    pass layers "signals and clocks on $signal_layers and $clock_layers, supply pins on M9"
}

# Clock of a register: its clock pin traced back through clock gates and buffers to a port
proc clock_root {iterm} {
    for {set depth 0} {$depth < 20} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set iterm [$driver findITerm CLK]
        if {$iterm eq "NULL"} {
            set iterm [$driver findITerm A]
        }
        if {$iterm eq "NULL"} {
            return ""
        }
    }
    return ""
}

# Nets reached from a net through buffers and inverters
# Repair after the tree puts buffers on chain links and before scan_out,
# so a link is followed through any cell whose only input is A and output Y.
proc chain_nets {net} {
    set reached [list $net]
    set queue [list $net]
    while {[llength $queue] && [llength $reached] < 50} {
        set queue [lassign $queue current]
        foreach iterm [$current getITerms] {
            if {[[$iterm getMTerm] getName] ne "A" || [$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
                continue
            }
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL" && $output ni $reached} {
                lappend reached $output
                lappend queue $output
            }
        }
    }
    return $reached
}

# Scan chains: from each scan_in through QN and SI to its scan_out
set faults {}
set lengths {}
set visited {}
set links 0
set link_distance 0
for {set index 0} {$index < $scan_chains} {incr index} {
    set wanted [expr {$index == $scan_fabric_chain ? "hclk" : "clk"}]
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set length 0
    set last ""
    set tail {}
    while {$net ne "NULL"} {
        set tail [chain_nets $net]
        set next {}
        foreach reached $tail {
            foreach iterm [$reached getITerms] {
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    lappend next [$iterm getInst]
                }
            }
        }
        if {[llength $next] > 1} {
            lappend faults "chain $index forks after [expr {$last eq "" ? "scan_in\[$index\]" : [$last getName]}]"
        }
        if {[llength $next] == 0 || [dict exists $visited [[lindex $next 0] getName]]} {
            break
        }
        set next [lindex $next 0]
        dict set visited [$next getName] 1
        set clock [clock_root [$next findITerm CLK]]
        if {$clock ne $wanted} {
            lappend faults "chain $index holds [$next getName] on $clock"
        }
        incr length
        if {$last ne ""} {
            lassign [$last getLocation] x0 y0
            lassign [$next getLocation] x1 y1
            incr links
            incr link_distance [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        }
        set last $next
        set net [[$next findITerm QN] getNet]
    }
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    if {$last eq "" || [$scan_out getNet] ni $tail} {
        lappend faults "chain $index does not reach scan_out\[$index\]"
    }
    lappend lengths $length
}
# Every flip-flop with a scan input counts, of any drive strength: the
# repairs resize some of the scan cells (104 in run release-6), which a count
# of the scan cell's own name alone missed.
set scan_flops 0
foreach inst [$block getInsts] {
    if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]] && [[$inst getMaster] findMTerm SI] ne "NULL"} {
        incr scan_flops
        if {![dict exists $visited [$inst getName]]} {
            lappend faults "[$inst getName] is on no chain"
        }
    } elseif {[string match DFFASRHQN* [[$inst getMaster] getName]]} {
        dict set synchronizers [join [lrange [split [$inst getName] .] 0 end-1] .] 1
    }
}
foreach name [dict keys $visited] {
    set scope [join [lrange [split $name .] 0 end-1] .]
    if {[info exists synchronizers] && [dict exists $synchronizers $scope]} {
        lappend faults "$name of a reset synchronizer is on a chain"
    }
}
set core_lengths [lreplace $lengths $scan_fabric_chain $scan_fabric_chain]
if {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > 1} {
    lappend faults "core chains are unbalanced: $core_lengths"
}
# Links of a snake through bands average well under a band's height, so a
# longer mean shows an ordering that crosses bands.
set mean_link [expr {$links ? $link_distance / double($links) / [$block getDbUnitsPerMicron] : 0.0}]
if {$mean_link > $scan_stitch_band_height} {
    lappend faults [format "chain links average %.1f um, over the band height of %.1f um" $mean_link $scan_stitch_band_height]
}
if {[llength $faults]} {
    fail chains "[llength $faults] faults: [join [lrange $faults 0 4] {; }]"
} else {
    pass chains [format "%d chains over %d flip-flops, lengths %s, links %.1f um on average" \
        $scan_chains $scan_flops $lengths $mean_link]
}

if {$failures} {
    puts "check_floorplan: $failures checks failed"
    exit 1
}
puts "check_floorplan: every check passed"
