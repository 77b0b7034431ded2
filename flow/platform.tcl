# ASAP7 platform

set platform_dir /opt/orfs/flow/platforms/asap7
set platform_lef_dir $platform_dir/lef
set platform_lib_dir $platform_dir/lib/NLDM

# Technology and cells
set tech_lef $platform_lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $platform_lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform_lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]
set site asap7sc7p5t

# SRAM macros
set macro_lefs [list \
    $platform_lef_dir/fakeram_256x128.lef \
    $platform_lef_dir/fakeram7_64x256.lef]
set macro_libs [list \
    $platform_lib_dir/fakeram_256x128.lib \
    $platform_lib_dir/fakeram7_64x256.lib]

# Liberty by Vt and corner
set corner_dates {AO 211120 OA 211120 SIMPLE 211120 INVBUF 220122}
foreach vt {LVT SLVT} {
    foreach corner {SS TT FF} {
        set libs($vt,$corner) {}
        dict for {group date} $corner_dates {
            lappend libs($vt,$corner) $platform_lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date.lib.gz
        }
        lappend libs($vt,$corner) $platform_lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
}

# Special cells
set tap_cell TAPCELL_ASAP7_75t_L

# Wire parasitics
# M8 and M9 carry no resistance in the platform, which stops the drop
# analysis, so they take the extraction rules' resistance. No signal routes
# there, so their capacitance is M7's.
set layer_rc {
    M1 {7.04175E-02 1e-10}
    M2 {4.62311E-02 1.84542E-01}
    M3 {3.63251E-02 1.53955E-01}
    M4 {2.03083E-02 1.89434E-01}
    M5 {1.93005E-02 1.71593E-01}
    M6 {1.18619E-02 1.76146E-01}
    M7 {1.25311E-02 1.47030E-01}
    M8 {8.44656E-03 1.47030E-01}
    M9 {8.89465E-03 1.47030E-01}
}
set via_resistance {
    V1 1.72E-02 V2 1.72E-02 V3 1.72E-02 V4 1.18E-02
    V5 1.18E-02 V6 8.20E-03 V7 8.20E-03 V8 6.30E-03
}

# Read Liberty for the named corners (ss, tt, ff), LVT and SLVT with the macros
proc read_platform_liberty {corners} {
    global libs macro_libs
    suppress_message STA 1212
    define_corners {*}$corners
    foreach corner $corners {
        set key [string toupper $corner]
        foreach lib [concat $libs(LVT,$key) $libs(SLVT,$key) $macro_libs] {
            read_liberty -corner $corner $lib
        }
    }
}

# Set layer and estimate parasitics
proc set_platform_rc {} {
    global layer_rc via_resistance
    dict for {layer values} $layer_rc {
        set_layer_rc -layer $layer -resistance [lindex $values 0] -capacitance [lindex $values 1]
    }
    dict for {via resistance} $via_resistance {
        set_layer_rc -via $via -resistance $resistance
    }
    set_wire_rc -signal -resistance 3.23151E-02 -capacitance 1.73323E-01
    set_wire_rc -clock -layer M5
}

# Routing tracks
set tracks_tcl $platform_dir/openRoad/make_tracks.tcl

# Stage checks, each of which stops the stage on a failure

# Check that every macro is fixed inside the L, on rows and sites, and alone
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set notch [l_notch core]
    set row [lindex [$block getRows] 0]
    set site_width [$row getSpacing]
    set row_height [[$row getSite] getHeight]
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
        if {![$inst isFixed]} {
            lappend faults "$name is not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        if {[rect_overlap $box $notch]} {
            lappend faults "$name overlaps the notch"
        }
        if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
            lappend faults "$name is off the site and row grid"
        }
        foreach other $macros {
            if {$other ne $inst && [rect_overlap $box [$other getBBox]]} {
                lappend faults "$name overlaps [$other getName]"
            }
        }
    }
    foreach fault $faults {
        puts "check_macros: $fault"
    }
    if {[llength $faults]} {
        exit 1
    }
    puts "check_macros: [llength $macros] macros fixed inside the L"
}

# Notch of the L as a rectangle, of the die or of the core: the box less the polygon
proc l_notch {which} {
    set block [ord::get_db_block]
    if {$which eq "die"} {
        set box [$block getDieArea]
        set points [[$block getDieAreaPolygon] getPoints]
    } else {
        set box [$block getCoreArea]
        set points [[$block getCoreAreaPolygon] getPoints]
    }
    set notch_x [$box xMin]
    set notch_y [$box yMin]
    for {set index 0} {$index < [$points size]} {incr index} {
        set point [$points get $index]
        if {[$point getY] == [$box yMax]} {
            set notch_x [expr {max($notch_x, [$point getX])}]
        }
        if {[$point getX] == [$box xMax]} {
            set notch_y [expr {max($notch_y, [$point getY])}]
        }
    }
    if {$notch_x == [$box xMax] || $notch_y == [$box yMax]} {
        puts "l_notch: the $which area is not an L"
        exit 1
    }
    return [odb::new_Rect $notch_x $notch_y [$box xMax] [$box yMax]]
}

proc rect_overlap {a b} {
    return [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
}

# Check that every supply pin of every instance is on VDD or VSS
proc check_supply_pins {} {
    set open 0
    set checked 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} {
                continue
            }
            incr checked
            set net [$iterm getNet]
            set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
            if {$net eq "NULL" || [$net getName] ne $wanted} {
                incr open
                if {$open <= 10} {
                    puts "check_supply_pins: [$inst getName]/[[$iterm getMTerm] getName] is not on $wanted"
                }
            }
        }
    }
    if {$open} {
        puts "check_supply_pins: $open of $checked supply pins unconnected"
        exit 1
    }
    puts "check_supply_pins: $checked supply pins connected"
}

# Check that every port has a placed pin
proc check_pins_placed {} {
    set unplaced {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {![llength [$bterm getBPins]] || [[lindex [$bterm getBPins] 0] getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
            lappend unplaced [$bterm getName]
        }
    }
    if {[llength $unplaced]} {
        puts "check_pins_placed: [llength $unplaced] ports without a pin: [lrange $unplaced 0 9]"
        exit 1
    }
    puts "check_pins_placed: every port has a pin"
}

# Check that every timing endpoint is constrained and every register clocked
proc check_constrained {} {
    sta::redirect_string_begin
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
    set problems [string trim [sta::redirect_string_end]]
    if {$problems ne ""} {
        puts [join [lrange [split $problems \n] 0 30] \n]
        puts "check_constrained: the constraints leave paths open"
        exit 1
    }
    puts "check_constrained: every endpoint constrained"
}

# Check that the notch holds no row, cell or supply wire
proc check_notch_clear {} {
    set block [ord::get_db_block]
    set core_notch [l_notch core]
    set die_notch [l_notch die]
    set faults {}
    foreach row [$block getRows] {
        if {[rect_overlap [$row getBBox] $core_notch]} {
            lappend faults "row [$row getName]"
        }
    }
    foreach inst [$block getInsts] {
        if {[$inst isPlaced] && [rect_overlap [$inst getBBox] $core_notch]} {
            lappend faults "instance [$inst getName]"
        }
    }
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[rect_overlap $box $die_notch]} {
                    lappend faults "[$net getName] wire on [[$box getTechLayer] getName]"
                }
            }
        }
    }
    foreach fault [lrange $faults 0 9] {
        puts "check_notch_clear: $fault in the notch"
    }
    if {[llength $faults]} {
        puts "check_notch_clear: [llength $faults] objects in the notch"
        exit 1
    }
    puts "check_notch_clear: the notch is empty"
}

# Static drop at the typical corner, fed from the M9 straps
# Each macro draws its own power, and the switching activity of the cells is
# scaled so that the block draws the planned total. Needs placed cells, the
# typical corner's Liberty and the functional constraints.
proc analyze_drop {report} {
    global drop_voltage drop_limit_pct drop_macro_power_w drop_total_power_w
    set block [ord::get_db_block]

    # Set each macro's power
    set macro_power 0.0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[dict exists $drop_macro_power_w $master]} {
            set power [dict get $drop_macro_power_w $master]
            set_pdnsim_inst_power -inst [$inst getName] -power $power
            set macro_power [expr {$macro_power + $power}]
        }
    }
    set cell_target [expr {$drop_total_power_w - $macro_power}]

    # Fit the activity to the cells' share, since power is nearly linear in it
    set_power_activity -global -activity 0.1
    set low [cell_power]
    set_power_activity -global -activity 0.2
    set high [cell_power]
    set activity [expr {0.1 + 0.1 * ($cell_target - $low) / ($high - $low)}]
    set_power_activity -global -activity $activity
    set cells [cell_power]
    puts [format "analyze_drop: activity %.3f gives %.1f mW in cells and %.1f mW in macros" \
        $activity [expr {$cells * 1e3}] [expr {$macro_power * 1e3}]]

    # Analyse each rail
    set limit [expr {$drop_voltage * $drop_limit_pct / 100.0}]
    set lines {}
    set failed 0
    foreach net {VDD VSS} level [list $drop_voltage 0.0] {
        set_pdnsim_net_voltage -net $net -voltage $level
        set voltages [file rootname $report]_$net.csv
        analyze_power_grid -net $net -source_type FULL -voltage_file $voltages
        set worst 0.0
        set channel [open $voltages]
        while {[gets $channel line] >= 0} {
            set value [lindex [split $line ,] end]
            if {[string is double -strict $value]} {
                set worst [expr {max($worst, abs($value - $level))}]
            }
        }
        close $channel
        set percent [expr {100.0 * $worst / $drop_voltage}]
        lappend lines [format "%-6s %10.2f %10.3f %10.2f" $net [expr {$worst * 1e3}] $percent [expr {$limit * 1e3}]]
        if {$worst > $limit} {
            set failed 1
        }
    }

    set channel [open $report w]
    puts $channel "Static drop at [format %.2f $drop_voltage] V, [format %.1f [expr {($cells + $macro_power) * 1e3}]] mW, fed from the M9 straps"
    puts $channel ""
    puts $channel [format "%-6s %10s %10s %10s" Rail "Drop (mV)" "Drop (%)" "Limit (mV)"]
    puts $channel [join $lines \n]
    close $channel
    puts [join $lines \n]
    return $failed
}

# Power of the standard cells alone, in watts
proc cell_power {} {
    sta::redirect_string_begin
    report_power -digits 6
    set text [sta::redirect_string_end]
    set total 0.0
    set macro 0.0
    foreach line [split $text \n] {
        if {[regexp {^\s*Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> value]} {
            set total $value
        }
        if {[regexp {^\s*Macro\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> value]} {
            set macro $value
        }
    }
    return [expr {$total - $macro}]
}
