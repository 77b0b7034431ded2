# Timing view at one corner

source flow/platform.tcl
source flow/settings.tcl
source flow/timing.tcl

set_thread_count $::env(FLOW_THREADS)
set corner $::env(FLOW_CORNER)

# Load one corner only
# With both corners loaded, the fast view takes the slow clock-to-output,
# which would hide hold misses at the next level.
read_db $::env(FLOW_IN)
read_platform_liberty [list $corner]
set_platform_rc
read_spef $::env(FLOW_SPEF)

# Read the constraints without the input drivers and the port loads
# write_timing_model counts a driving cell into every arc from a port, so the
# view's constraints leave it out and the next level supplies its own.
# The tool also sets the port loads aside and adds the load through each
# output's table, but a net's reduced parasitics keep the load that was set
# when they were first timed. A load in these constraints would then be
# counted twice, 22.7 ps on hreadyout at SS (run viewload-1).
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# Stop on any port load left in the constraints
foreach port [get_ports *] {
    set load [expr {[sta::port_ext_pin_cap $port max] * 1e15}]
    if {$load != 0} {
        puts [format "timing_view: FAIL %s has a load of %.3g fF in %s" [get_full_name $port] $load $::env(FLOW_SDC)]
        exit 1
    }
}

write_timing_model -library_name ${flow_top}_$corner -cell_name $flow_top $::env(FLOW_OUT)
puts "timing_view: $corner view written to $::env(FLOW_OUT)"

# Find the clock-to-output arcs of the model
# write_timing_model gives each output the longest path only, so a second
# arc with the shortest path is added beside each one below.
set start_time [clock seconds]
set channel [open $::env(FLOW_OUT)]
set lines [split [read $channel] \n]
close $channel
set arcs {}
set depth 0
set pin ""
for {set index 0} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    regexp {^\s*pin\("([^"]+)"\)} $line -> pin
    if {[regexp {^\s*timing\(\)} $line]} {
        set start $index
        set start_depth $depth
        set clock ""
        set type ""
    }
    regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> clock
    regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {[info exists start] && $depth == $start_depth} {
        if {$type eq "falling_edge"} {
            puts "timing_view: FAIL $pin has a falling-edge arc, which the shortest paths do not cover"
            exit 1
        }
        if {$type eq "rising_edge"} {
            lappend arcs [list $pin $clock $start $index]
        }
        unset start
    }
}
if {$depth != 0 || ![llength $arcs]} {
    puts "timing_view: FAIL no clock-to-output arc read from $::env(FLOW_OUT)"
    exit 1
}
foreach clock [all_clocks] {
    if {[lindex [$clock waveform] 0] != 0} {
        puts "timing_view: FAIL clock [get_name $clock] does not rise at 0"
        exit 1
    }
}

# Measure the longest and shortest path to each output
# write_timing_model sets the derates aside while it works, so they are
# removed here too. Every clock rises at 0, so the arrival at a port is its
# clock to output.
unset_timing_derate
set outputs [lsort -unique [lmap arc $arcs {lindex $arc 0}]]
set arrivals {}
foreach edge {rise fall} {
    foreach side {max min} {
        foreach path_end [find_timing_paths -${edge}_to [get_ports $outputs] -path_delay $side \
                -group_path_count 100000 -endpoint_path_count 1] {
            set port [get_full_name [[$path_end vertex] pin]]
            set clock [get_name [get_property $path_end startpoint_clock]]
            set key [list $port $clock $edge $side]
            set arrival [expr {[[$path_end path] arrival] * 1e12}]
            if {![dict exists $arrivals $key] || ($side eq "max") == ([dict get $arrivals $key] < $arrival)} {
                dict set arrivals $key $arrival
            }
        }
    }
}

# Compare the ports' slews on both paths
# The added arcs keep the longest path's transition tables, which the port's
# driver sets, so the slews of the two paths should be close.
set slew_spread 0.0
foreach port $outputs {
    foreach edge {rise fall} {
        set difference [expr {abs([get_property [get_ports $port] slew_max_$edge] - [get_property [get_ports $port] slew_min_$edge])}]
        set slew_spread [expr {max($slew_spread, $difference)}]
    }
}
puts [format "timing_view: the ports' slews on the longest and shortest paths differ by %.1f ps at most" $slew_spread]

# Write each shortest-path arc after its longest-path arc
# Its delay tables are the longest path's less the gap between the two
# arrivals, since both paths end in the port's driver and the tables already
# hold that driver's load dependence. OpenSTA keeps only the first of
# several timing groups that agree in pins, type, condition and mode, so the
# added group has an sdf_cond of its own.
set written {}
set next 0
set widest 0.0
foreach arc $arcs {
    lassign $arc pin clock start end
    lappend written {*}[lrange $lines $next $end]
    set next [expr {$end + 1}]
    set table ""
    set replaced 0
    foreach line [lrange $lines $start $end] {
        regexp {^\s*(\w+)\(template} $line -> table
        if {[regexp {^(\s*)timing_type\s*:} $line -> indent]} {
            lappend written $line "${indent}sdf_cond : \"shortest_path\";"
            continue
        }
        if {$table in {cell_rise cell_fall} && [regexp {^(\s*)values\("([^"]*)"\)} $line -> indent values]} {
            set edge [string range $table 5 end]
            foreach side {max min} {
                if {![dict exists $arrivals [list $pin $clock $edge $side]]} {
                    puts "timing_view: FAIL no $side $edge path from $clock to $pin"
                    exit 1
                }
            }
            set gap [expr {[dict get $arrivals [list $pin $clock $edge max]] - [dict get $arrivals [list $pin $clock $edge min]]}]
            set widest [expr {max($widest, $gap)}]
            set values [lmap value [split $values ,] {format %.5f [expr {$value - $gap}]}]
            set line "${indent}values(\"[join $values ,]\");"
            incr replaced
        }
        lappend written $line
    }
    if {$replaced != 2} {
        puts "timing_view: FAIL the arc from $clock to $pin has $replaced delay tables, not 2"
        exit 1
    }
}
lappend written {*}[lrange $lines $next end]
set channel [open $::env(FLOW_OUT) w]
puts -nonewline $channel [join $written \n]
close $channel
puts [format "timing_view: %d shortest-path arcs added in %d s, up to %.1f ps below the longest" \
    [llength $arcs] [expr {[clock seconds] - $start_time}] $widest]
