# Floorplan

source flow/platform.tcl
source flow/settings.tcl

set reports $::env(FLOW_REPORTS)
file mkdir $reports
set_thread_count $::env(FLOW_THREADS)

# Read the netlist
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_verilog $::env(FLOW_IN)
link_design $flow_top

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
    return [expr {$value / double($::dbu)}]
}
proc dbu {value} {
    return [expr {round($value * $::dbu)}]
}

# Sum the cell and macro area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "floorplan: cells %.1f um2, macros %.1f um2" $cell_area $macro_area]

# Find the macros by master and hierarchy
proc find_macros {master_name hierarchy} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name && [string match $hierarchy* [$inst getName]]} {
            dict set found [$inst getName] $inst
        }
    }
    return [lmap name [lsort -dictionary [dict keys $found]] {dict get $found $name}]
}
set bitmaps [find_macros fakeram_256x128 u_context_lookup]
set chunks [find_macros fakeram_256x128 u_chunk_store]
set ancestors [find_macros fakeram7_64x256 u_context_lookup]
if {[llength $bitmaps] != 4 || [llength $chunks] != 4 || [llength $ancestors] != 1} {
    puts "floorplan: expected 4 bitmap, 4 chunk and 1 ancestor macros, found\
        [llength $bitmaps], [llength $chunks] and [llength $ancestors]"
    exit 1
}
set tall [[lindex $bitmaps 0] getMaster]
set wide [[lindex $ancestors 0] getMaster]
set tall_width [$tall getWidth]
set tall_height [$tall getHeight]
set wide_width [$wide getWidth]
set wide_height [$wide getHeight]

# Size the L from the target utilization, keeping the aspect ratio
set grid [dbu $floorplan_grid]
set margin [dbu $floorplan_core_margin]
set halo [dbu $macro_halo]
set min_strip [dbu $floorplan_min_row_strip]
proc snap_up {value} {
    return [expr {int(ceil(double($value) / $::grid)) * $::grid}]
}
proc snap_near {value} {
    return [expr {round(double($value) / $::grid) * $::grid}]
}

set notch $floorplan_notch_fraction
set target_area [expr {($cell_area + $macro_area) / $floorplan_utilization}]
set core_height_um [expr {sqrt($target_area / ($floorplan_aspect_ratio * (1.0 - $notch * $notch)))}]
set core_height [snap_near [dbu $core_height_um]]
set leg_height [snap_near [expr {$core_height * (1.0 - $notch)}]]

# Pick the width on the grid that comes nearest the target
set estimate [snap_near [dbu [expr {$core_height_um * $floorplan_aspect_ratio}]]]
set best_error 1.0
for {set step -3} {$step <= 3} {incr step} {
    set width [expr {$estimate + $step * $grid}]
    set leg [snap_near [expr {$width * (1.0 - $notch)}]]
    set area [expr {[um $width] * [um $core_height] - [um [expr {$width - $leg}]] * [um [expr {$core_height - $leg_height}]]}]
    set error [expr {abs(($cell_area + $macro_area) / $area - $floorplan_utilization)}]
    if {$error < $best_error} {
        set best_error $error
        set core_width $width
        set leg_width $leg
    }
}

# Keep rows beside the macros either absent or at least the minimum strip tall
set chunk_stack [expr {2 * [snap_up $tall_height]}]
set least_height [snap_up [expr {$chunk_stack + $halo + $min_strip}]]
set least_leg [snap_up [expr {$tall_height + $halo + $min_strip}]]
if {$core_height < $least_height} {
    puts "floorplan: core height raised from [um $core_height] to [um $least_height] um for the chunk block"
    set core_height $least_height
}
if {$leg_height < $least_leg} {
    puts "floorplan: south leg raised from [um $leg_height] to [um $least_leg] um for the bitmap row"
    set leg_height $least_leg
}

# Corners of core and die, counterclockwise from the southwest
set x0 $margin
set y0 $margin
set x1 [expr {$x0 + $core_width}]
set y1 [expr {$y0 + $core_height}]
set notch_x [expr {$x0 + $leg_width}]
set notch_y [expr {$y0 + $leg_height}]
set die_x1 [expr {$x1 + $margin}]
set die_y1 [expr {$y1 + $margin}]
set die_notch_x [expr {$notch_x + $margin}]
set die_notch_y [expr {$notch_y + $margin}]

set core_outline [list $x0 $y0 $x1 $y0 $x1 $notch_y $notch_x $notch_y $notch_x $y1 $x0 $y1]
set die_outline [list 0 0 $die_x1 0 $die_x1 $die_notch_y $die_notch_x $die_notch_y $die_notch_x $die_y1 0 $die_y1]
set core_l_area [expr {[um $core_width] * [um $core_height] - [um [expr {$x1 - $notch_x}]] * [um [expr {$y1 - $notch_y}]]}]
set utilization [expr {($cell_area + $macro_area) / $core_l_area}]
puts [format "floorplan: core box %.2f x %.2f um, notch from (%.2f, %.2f), L %.1f um2, utilization %.3f" \
    [um $core_width] [um $core_height] [um $notch_x] [um $notch_y] $core_l_area $utilization]

# Create the L-shaped die, core and rows
initialize_floorplan -site $site \
    -die_area [lmap value $die_outline {um $value}] \
    -core_area [lmap value $core_outline {um $value}]
source $tracks_tcl

# Place a macro at a lower-left corner and fix it
proc put_macro {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list [um $x] [um $y]] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    puts "floorplan: [$inst getName] at ([um $x], [um $y]) $orientation"
}

# Place the ancestor macro in the northwest corner, pins facing east
set site_width [[lindex [$block getRows] 0] getSpacing]
set ancestor_y [expr {(($y1 - $wide_height) / $grid) * $grid}]
put_macro [lindex $ancestors 0] $x0 $ancestor_y MY

# Place the chunk block in the middle of the west leg, back to back
# The west column faces the writer and the east column the reader.
set chunk_x [expr {$x0 + (($leg_width - 2 * $tall_width) / 2 / $site_width) * $site_width}]
set chunk_east_x [expr {$chunk_x + $tall_width}]
set chunk_east_x [expr {(($chunk_east_x - $x0 + $site_width - 1) / $site_width) * $site_width + $x0}]
set upper_y [expr {$y0 + [snap_up $tall_height]}]
put_macro [lindex $chunks 0] $chunk_x $y0 R0
put_macro [lindex $chunks 1] $chunk_x $upper_y R0
put_macro [lindex $chunks 2] $chunk_east_x $y0 MY
put_macro [lindex $chunks 3] $chunk_east_x $upper_y MY
set chunk_end_x [expr {$chunk_east_x + $tall_width}]

# Place the bitmap row at the east end of the south leg
# Each pair faces a shared channel, and the east macro turns its back to the die edge.
set channel [expr {(int([dbu $floorplan_bitmap_channel]) / $site_width) * $site_width}]
set tall_sites [expr {(($tall_width + $site_width - 1) / $site_width) * $site_width}]
set bitmap_x(3) [expr {$x1 - $tall_sites}]
set bitmap_x(2) [expr {$bitmap_x(3) - $channel - $tall_sites}]
set bitmap_x(1) [expr {$bitmap_x(2) - $tall_sites}]
set bitmap_x(0) [expr {$bitmap_x(1) - $channel - $tall_sites}]
foreach index {0 1 2 3} orientation {MY R0 MY R0} {
    put_macro [lindex $bitmaps $index] $bitmap_x($index) $y0 $orientation
}
if {$bitmap_x(0) < $notch_x} {
    puts "floorplan: the bitmap row does not fit in the south leg"
    exit 1
}

# Cut rows under the macros and their halos, then add taps
tapcell -distance $floorplan_tap_distance \
    -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x [um $halo] -halo_width_y [um $halo]

# Keep cells out of the notch
# The notch has no rows, but global placement spreads cells over the core
# box unless the notch is blocked.
odb::dbBlockage_create $block $notch_x $notch_y $x1 $y1

# Keep signal and supply wires out of the notch
# The keep-out stands 0.2 um inside the notch, so that it keeps its
# spacing from the candidate pins on the notch edges.
set keepout [dbu 0.2]
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        odb::dbObstruction_create $block $layer \
            [expr {$die_notch_x + $keepout}] [expr {$die_notch_y + $keepout}] $die_x1 $die_y1
    }
}

# Spread pins on tracks along one edge segment
# Side is the direction that the pins face: west, south, east (the notch's
# west wall) or north (the south leg's top edge inside the notch).
proc spread_pins {pins side edge from to} {
    if {![llength $pins]} {
        return
    }
    set track_offset [dbu 0.012]
    set track_pitch [dbu 0.048]
    set half_length [dbu 0.12]
    if {$side in {west east}} {
        set layer $::floorplan_horizontal_pin_layer
        set size [list 0.24 0.024]
    } else {
        set layer $::floorplan_vertical_pin_layer
        set size [list 0.024 0.24]
    }
    set depth [expr {$side in {west south} ? $edge + $half_length : $edge - $half_length}]
    set step [expr {double($to - $from) / [llength $pins]}]
    set position [expr {$from + $step / 2}]
    foreach pin $pins {
        set track [expr {round(($position - $track_offset) / $track_pitch) * $track_pitch + $track_offset}]
        if {$side in {west east}} {
            set location [list [um $depth] [um $track]]
        } else {
            set location [list [um $track] [um $depth]]
        }
        place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -placed_status
        set position [expr {$position + $step}]
    }
}
proc port_names {pattern} {
    return [lsort -dictionary [lmap port [get_ports $pattern] {get_name $port}]]
}

# Place the logit stream along the west edge, with clk and rst_n at its centre
set logit_pins [port_names s_logit_*]
set centre_y [expr {$die_y1 / 2}]
set centre_gap [dbu 1.0]
set west_top [expr {$ancestor_y - $halo}]
set lower_share [expr {double($centre_y - $centre_gap - $y0) / ($west_top - $y0 - 2 * $centre_gap)}]
set lower_count [expr {round([llength $logit_pins] * $lower_share)}]
spread_pins [lrange $logit_pins 0 $lower_count-1] west 0 $y0 [expr {$centre_y - $centre_gap}]
spread_pins [lrange $logit_pins $lower_count end] west 0 [expr {$centre_y + $centre_gap}] $west_top
spread_pins {clk rst_n} west 0 [expr {$centre_y - $centre_gap}] [expr {$centre_y + $centre_gap}]

# Place the candidate stream on both notch edges, close to the inner corner
set candidate_pins [port_names m_cand_*]
set half [expr {[llength $candidate_pins] / 2}]
set pitch [dbu $floorplan_pin_pitch]
set corner_gap [dbu 1.0]
set wall_pins [lrange $candidate_pins 0 $half-1]
set floor_pins [lrange $candidate_pins $half end]
spread_pins $wall_pins east $die_notch_x \
    [expr {$die_notch_y + $corner_gap}] [expr {$die_notch_y + $corner_gap + [llength $wall_pins] * $pitch}]
spread_pins $floor_pins north $die_notch_y \
    [expr {$die_notch_x + $corner_gap}] [expr {$die_notch_x + $corner_gap + [llength $floor_pins] * $pitch}]

# Place scan pins on the south edge of the west leg, west of the chunk block
spread_pins [port_names scan_*] south 0 $x0 [expr {$chunk_x - $halo}]

# Place AHB pins with hclk and hresetn on the south edge, west of the bitmap row
spread_pins [port_names h*] south 0 [expr {$chunk_end_x + $halo}] [expr {$bitmap_x(0) - $halo}]

# Connect supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

# Check the floorplan
check_macros
check_supply_pins
check_pins_placed

# Record the sizing for the floorplan check
odb::dbDoubleProperty_create $block floorplan_cell_area $cell_area
odb::dbDoubleProperty_create $block floorplan_macro_area $macro_area
odb::dbDoubleProperty_create $block floorplan_utilization $utilization

# Report the floorplan
set channel [open $reports/floorplan.txt w]
puts $channel "Floorplan of $flow_top"
puts $channel ""
puts $channel [format "%-34s %s" "Die box (um)" "[um $die_x1] x [um $die_y1]"]
puts $channel [format "%-34s %s" "Core box (um)" "[um $core_width] x [um $core_height]"]
puts $channel [format "%-34s %s" "Notch corner in the core (um)" "[um $notch_x] [um $notch_y]"]
puts $channel [format "%-34s %.1f" "Core area of the L (um2)" $core_l_area]
puts $channel [format "%-34s %.1f" "Standard-cell area (um2)" $cell_area]
puts $channel [format "%-34s %.1f" "Macro area (um2)" $macro_area]
puts $channel [format "%-34s %.3f" "Utilization" $utilization]
puts $channel ""
puts $channel [format "%-48s %10s %10s %s" "Macro" "x (um)" "y (um)" "Orientation"]
foreach inst [concat $ancestors $chunks $bitmaps] {
    set box [$inst getBBox]
    puts $channel [format "%-48s %10.3f %10.3f %s" [$inst getName] [um [$box xMin]] [um [$box yMin]] [$inst getOrient]]
}
close $channel

write_db $::env(FLOW_OUT)
