# Fill, final database and hand-off views

source flow/platform.tcl
source flow/settings.tcl
source flow/timing.tcl

set reports $::env(FLOW_REPORTS)
set views $::env(FLOW_VIEWS)
file mkdir $reports $views
set_thread_count $::env(FLOW_THREADS)
set final [file rootname $::env(FLOW_OUT)]

read_db $::env(FLOW_IN)
read_platform_liberty $flow_corners
set_platform_rc
set block [ord::get_db_block]

# Fill every row
# Decap cells are left out, since placed after routing they can break the
# spacing to the wires above them.
filler_placement $finish_fill_cells
if {[catch {check_placement -verbose} message]} {
    puts "finish: illegal placement: $message"
    exit 1
}
global_connect
check_supply_pins
check_macros
check_notch_clear

# Save the database, the DEF for streaming and the netlist
write_db $::env(FLOW_OUT)
write_def $final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $views/$flow_top.v

# Extract and write the parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $views/$flow_top.spef
foreach corner $flow_corners {
    read_spef -corner $corner $views/$flow_top.spef
}
set ::clock_tree_built 1
read_sdc flow/constraints/func.sdc
set_propagated_clock [all_clocks]
set final_slack [report_corner_slack "finish: extracted"]

# Write the abstract with the L as its obstruction outline
# write_abstract_lef blocks each occupied layer over the whole bounding box,
# which would close the notch to the next level. Each such rectangle becomes
# a polygon of the die's L, and any other obstruction in the notch is an error.
write_abstract_lef -bloat_occupied_layers $views/$flow_top.lef
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_notch [l_notch die]
set points [[$block getDieAreaPolygon] getPoints]
set outline {}
for {set index 0} {$index < [$points size]} {incr index} {
    set point [$points get $index]
    lappend outline [format %.4f [expr {[$point getX] / double($dbu)}]] [format %.4f [expr {[$point getY] / double($dbu)}]]
}
if {[lrange $outline 0 1] eq [lrange $outline end-1 end]} {
    set outline [lrange $outline 0 end-2]
}
set channel [open $views/$flow_top.lef]
set lines [split [read $channel] \n]
close $channel
set inside_obstruction 0
set replaced 0
set output {}
foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
        set inside_obstruction 1
    } elseif {$inside_obstruction && [regexp {^\s*END\s*$} $line]} {
        set inside_obstruction 0
    }
    if {$inside_obstruction && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
        set box [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
        if {$box eq [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]} {
            set line "${indent}POLYGON $outline ;"
            incr replaced
        } elseif {[lindex $box 2] > [$die_notch xMin] && [lindex $box 3] > [$die_notch yMin]} {
            puts "finish: abstract obstruction in the notch: [string trim $line]"
            exit 1
        }
    }
    lappend output $line
}
set channel [open $views/$flow_top.lef w]
puts -nonewline $channel [join $output \n]
close $channel
puts "finish: $replaced layer obstructions of the abstract drawn as the L"

set summary [cell_summary]
set figures [list \
    "Standard cells" [dict get $summary cells] \
    "Standard-cell area (um2)" [format %.1f [dict get $summary area]] \
    "Macro area (um2)" [format %.1f [dict get $summary macro_area]] \
    "SLVT share (%)" [format %.1f [dict get $summary slvt_pct]]]
foreach line $final_slack {
    regexp {^finish: extracted: (\S+ \S+) WNS (\S+) ps, TNS (\S+) ps} $line -> key wns tns
    lappend figures "WNS $key (ps)" $wns "TNS $key (ps)" $tns
}
sta::redirect_string_begin
report_clock_skew -setup -digits 1
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 5 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
set timing [sta::redirect_string_end]
write_stage_report $reports/finish.txt \
    "Final layout of $flow_top, both corners with 5% derates, extracted parasitics" $figures $timing
