# SLVT share of cells
#
# Runs in tclsh on a Verilog netlist (tclsh scripts/check_vt.tcl FILE.v) or
# in OpenROAD on a database (FLOW_IN=FILE.odb openroad -exit -no_init ...).

set limit_pct 32

if {[info commands ord::get_db] ne ""} {
    set design $::env(FLOW_IN)
} else {
    set design [lindex $::argv 0]
}
puts "check_vt: reading $design"

# Collect the master of every instance
set masters {}
if {[file extension $design] eq ".odb"} {
    read_db $design
    foreach inst [[[[ord::get_db] getChip] getBlock] getInsts] {
        lappend masters [[$inst getMaster] getName]
    }
} else {
    set channel [open $design]
    foreach line [split [read $channel] \n] {
        if {[regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\($} $line -> master]} {
            lappend masters $master
        }
    }
    close $channel
}

# Count standard cells by Vt, leaving out macros and physical-only cells
array set count {L 0 SL 0 R 0 SRAM 0}
set unknown {}
foreach master $masters {
    if {[string match fakeram* $master]} continue
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
    if {[regexp {_ASAP7_75t_(L|SL|R|SRAM)$} $master -> vt]} {
        incr count($vt)
    } else {
        lappend unknown $master
    }
}
set cells [expr {$count(L) + $count(SL) + $count(R) + $count(SRAM)}]

foreach vt {L SL R SRAM} {
    set share [expr {$cells ? 100.0 * $count($vt) / $cells : 0.0}]
    puts [format "check_vt: %-4s %8d cells %6.2f%%" $vt $count($vt) $share]
}

# Judge
if {[llength $unknown]} {
    puts "check_vt: FAIL, [llength $unknown] cells of no known Vt, such as [lindex $unknown 0]"
    exit 1
}
if {$cells == 0} {
    puts "check_vt: FAIL, no standard cell found in $design"
    exit 1
}
set share [expr {100.0 * $count(SL) / $cells}]
if {$share > $limit_pct} {
    puts [format "check_vt: FAIL, SLVT is %.2f%% of %d cells, above %d%%" $share $cells $limit_pct]
    exit 1
}
puts [format "check_vt: pass, SLVT is %.2f%% of %d cells, at most %d%%" $share $cells $limit_pct]
