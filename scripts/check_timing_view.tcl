# Timing view check against the flat analysis
#
# Run from the project root in OpenSTA, with the view, the netlist whose
# ports it models and the flat figures that scripts/flat_port_figures.tcl wrote:
#   VIEW_LIB=build/logit_proc/views/logit_proc_ss.lib VIEW_NETLIST=build/logit_proc/views/logit_proc.v \
#       VIEW_FIGURES=build/logit_proc/reports/flat_ports_ss.tsv sta -no_init -exit scripts/check_timing_view.tcl

# A figure of the view may differ from the flat one by at most this much
# The view holds each arc as one number, so only rounding and the output
# load model should part them. 5 ps is under one gate delay at the slow
# corner and half the smallest shift, 10 ps, that a driving cell on the
# ports gave a group of figures (run views-1).
set limit_ps 5.0

foreach name {VIEW_LIB VIEW_NETLIST VIEW_FIGURES} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        puts "check_timing_view: FAIL no file in $name"
        exit 1
    }
}
puts "check_timing_view: $::env(VIEW_LIB) against $::env(VIEW_FIGURES)"

# Read the flat figures
set flat {}
set derated {}
set loads {}
set channel [open $::env(VIEW_FIGURES)]
set number 0
while {[gets $channel line] >= 0} {
    incr number
    if {[string match "#*" $line]} {
        continue
    }
    set fields [split $line \t]
    if {[llength $fields] != 6} {
        puts "check_timing_view: FAIL line $number of the figures not read: $line"
        exit 1
    }
    lassign $fields port figure clock value derated_value load
    dict set flat [list $port $figure $clock] $value
    if {$derated_value ne ""} {
        dict set derated [list $port $figure $clock] $derated_value
    }
    if {$load ne ""} {
        dict set loads $port $load
    }
}
close $channel
if {![dict size $flat]} {
    puts "check_timing_view: FAIL the figures file is empty"
    exit 1
}

# Find the top module's ports in the netlist
set channel [open $::env(VIEW_NETLIST)]
set declarations {}
set inside 0
while {[gets $channel line] >= 0} {
    if {[regexp {^module\s+(\S+)} $line -> module]} {
        set top $module
        set inside 1
        continue
    }
    if {!$inside} {
        continue
    }
    if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;} $line -> direction range name]} {
        lappend declarations [list $direction [string trim $range] $name]
    } elseif {[regexp {^\s*(wire|[A-Za-z_][A-Za-z0-9_]*\s+\S+\s*\()} $line]} {
        break
    }
}
close $channel
if {![llength $declarations]} {
    puts "check_timing_view: FAIL no port declarations found in $::env(VIEW_NETLIST)"
    exit 1
}

# Put the view in a wrapper that takes every port to a port of its own
set wrapper [file rootname $::env(VIEW_FIGURES)]_wrapper.v
set channel [open $wrapper w]
puts $channel "module view_wrapper ([join [lmap declaration $declarations {lindex $declaration 2}] {, }]);"
foreach declaration $declarations {
    lassign $declaration direction range name
    puts $channel "  $direction $range $name;"
}
puts $channel "  $top u_view ([join [lmap declaration $declarations {format ".%s(%s)" [lindex $declaration 2] [lindex $declaration 2]}] {, }]);"
puts $channel "endmodule"
close $channel

read_liberty $::env(VIEW_LIB)
read_verilog $wrapper
link_design view_wrapper

# Time every port against ideal clocks of one period
# Both clocks get the same waveform, so that a setup figure is the period
# less the slack and a hold figure the negative hold slack for either clock.
set period 10000.0
set clock_names [lsort -unique [lmap key [dict keys $flat] {lindex $key 2}]]
foreach name $clock_names {
    create_clock -name $name -period $period [get_ports $name]
}
set_propagated_clock [all_clocks]
set inputs {}
foreach port [get_ports -filter "direction == input" *] {
    if {[get_full_name $port] ni $clock_names} {
        lappend inputs $port
    }
}
set_input_delay 0 -clock [lindex $clock_names 0] $inputs
set_output_delay 0 -clock [lindex $clock_names 0] [all_outputs]

# Load each output as the flat analysis did
# set_load takes the capacitance unit of the view, so each load is converted
# from femtofarads and read back to catch a unit slip.
dict for {port load} $loads {
    set_load -pin_load [sta::capacitance_sta_ui [expr {$load * 1e-15}]] [get_ports $port]
    set applied [expr {[sta::port_ext_pin_cap [get_ports $port] max] * 1e15}]
    if {abs($applied - $load) > 0.001} {
        puts [format "check_timing_view: FAIL %s takes %.3g fF instead of %s fF" $port $applied $load]
        exit 1
    }
}
puts "check_timing_view: [dict size $loads] outputs loaded as in the flat analysis"

# Take the view's figures as the next level would see them
set view {}
foreach port $inputs {
    foreach side {max min} figure {setup hold} {
        foreach path_end [find_timing_paths -from $port -path_delay $side -group_path_count 10000 -endpoint_path_count 1] {
            set slack [expr {[$path_end slack] * 1e12}]
            set value [expr {$figure eq "setup" ? $period - $slack : -$slack}]
            set key [list [get_full_name $port] $figure [get_name [$path_end target_clk]]]
            if {![dict exists $view $key] || [dict get $view $key] < $value} {
                dict set view $key $value
            }
        }
    }
}
foreach port [all_outputs] {
    foreach side {max min} figure {clock_to_output_max clock_to_output_min} {
        foreach path_end [find_timing_paths -to $port -path_delay $side -group_path_count 1] {
            set value [expr {[[$path_end path] arrival] * 1e12}]
            set key [list [get_full_name $port] $figure [get_name [get_property $path_end startpoint_clock]]]
            if {![dict exists $view $key] || ($side eq "max") == ([dict get $view $key] < $value)} {
                dict set view $key $value
            }
        }
    }
}

# Group of a port
proc port_group {port} {
    switch -glob $port {
        s_logit_* { return "logit stream" }
        m_cand_* { return "candidate stream" }
        rst_n - hresetn { return "resets" }
        scan_* { return "scan" }
        h* { return "AHB-Lite" }
        default { return "other" }
    }
}

# Compare figure by figure, and keep the worst difference of each group
set missing {}
set count {}
set worst {}
set worst_derated {}
foreach key [lsort -unique [concat [dict keys $flat] [dict keys $view]]] {
    lassign $key port figure clock
    if {![dict exists $flat $key] || ![dict exists $view $key]} {
        lappend missing "$port $figure $clock ([expr {[dict exists $flat $key] ? "not in the view" : "not in the flat analysis"}])"
        continue
    }
    set group "[port_group $port], $figure ($clock)"
    set difference [expr {[dict get $view $key] - [dict get $flat $key]}]
    dict incr count $group
    if {![dict exists $worst $group] || abs($difference) > abs([lindex [dict get $worst $group] 0])} {
        dict set worst $group [list $difference $port]
    }
    if {[dict exists $derated $key]} {
        set optimism [expr {[dict get $view $key] - [dict get $derated $key]}]
        if {$figure eq "clock_to_output_min"} {
            set optimism [expr {-$optimism}]
        }
        if {![dict exists $worst_derated $group] || $optimism < [dict get $worst_derated $group]} {
            dict set worst_derated $group $optimism
        }
    }
}

# Print the table
puts ""
puts [format "%-48s %6s %12s %-22s %14s" "Port group, figure (clock)" Figures "View - flat" "Worst port" "vs derated"]
set over 0
foreach group [lsort [dict keys $count]] {
    lassign [dict get $worst $group] difference port
    set against_derated ""
    if {[dict exists $worst_derated $group]} {
        set against_derated [format %.1f [dict get $worst_derated $group]]
    }
    puts [format "%-48s %6d %12.1f %-22s %14s" $group [dict get $count $group] $difference $port $against_derated]
    if {abs($difference) > $limit_ps} {
        incr over
    }
}
puts ""
puts "The last column is the view's figure against the flat one with the 5% derates of the constraints, signed so that a"
puts "negative value makes the view optimistic. The view carries no derate, so the next level must allow for it."
puts ""
foreach line [lrange $missing 0 9] {
    puts "check_timing_view: missing $line"
}
if {$over || [llength $missing]} {
    puts "check_timing_view: FAIL, $over groups differ by more than $limit_ps ps, [llength $missing] figures found on one side only"
    exit 1
}
puts "check_timing_view: PASS, [dict size $flat] figures within $limit_ps ps of the flat analysis"
