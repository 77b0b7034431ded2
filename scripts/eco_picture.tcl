# Picture of an ECO region

# The highlight needs the GUI, so run this with openroad -gui and, without
# a display, QT_QPA_PLATFORM=offscreen.

read_db $::env(FLOW_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the new cells and find the box around them
set channel [open $::env(FLOW_CELLS)]
set names [split [string trim [read $channel]] \n]
close $channel
set found 0
foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        puts "eco_picture: $name is not in the database"
        continue
    }
    set box [$inst getBBox]
    if {!$found} {
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    }
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
    incr found
}
if {!$found} {
    puts "eco_picture: FAIL none of the [llength $names] cells is in the database"
    exit 1
}

# Show the region with a margin, the new cells in the first highlight group
# Without a display, the picture needs Qt's offscreen platform (GUI-0077)
set ::env(QT_QPA_PLATFORM) offscreen
set margin [expr {10.0 * $dbu}]
set area [lmap value [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]] \
    {expr {$value / double($dbu)}}]
foreach name $names {
    if {[$block findInst $name] ne "NULL"} {
        gui::highlight_inst $name 0
    }
}
set width [expr {[lindex $area 2] - [lindex $area 0]}]
# Leave out the fill and the wires, so that the highlighted cells stand out
set options {}
foreach control {{Instances/Physical/Fill cell} Nets/Signal Nets/Power Nets/Ground Nets/Clock} {
    lappend options -display_option [list $control false]
}
save_image -area $area -resolution [expr {max(0.05, $width / 1600.0)}] {*}$options $::env(FLOW_OUT)
if {![file exists $::env(FLOW_OUT)] || [file size $::env(FLOW_OUT)] == 0} {
    puts "eco_picture: FAIL no picture written"
    exit 1
}
puts [format "eco_picture: %d new cells over %.1f x %.1f um, written to %s" $found $width \
    [expr {[lindex $area 3] - [lindex $area 1]}] $::env(FLOW_OUT)]
exit
