# Logit processor synthesis

yosys -import
package require json

source flow/platform.tcl
source flow/settings.tcl

set design_file $::env(FLOW_IN)
set netlist $::env(FLOW_OUT)
set reports $::env(FLOW_REPORTS)
set threads $::env(FLOW_THREADS)
set work [file dirname $netlist]/synth
file mkdir $reports $work

# Read the design description
set channel [open $design_file]
set design [json::json2dict [read $channel]]
close $channel
set top [dict get $design top]
puts "synth: $top from [llength [dict get $design files]] files"

# Unpack the slow-corner Liberty, which ABC cannot read compressed
set cell_libs {}
foreach lib $libs($synth_vt,SS) {
    set plain $work/[file rootname [file tail $lib]]
    if {[file extension $lib] eq ".gz"} {
        exec gzip -dc $lib > $plain
    } else {
        file copy -force $lib $plain
    }
    lappend cell_libs $plain
}
set seq_lib [lsearch -inline $cell_libs *SEQ*]
set logic_libs [lsearch -all -inline -not $cell_libs *SEQ*]

# Read cells and macros as black boxes
foreach lib [concat $cell_libs $macro_libs] {
    read_liberty -lib -overwrite $lib
}

# Elaborate
puts "synth: elaborate $top"
set include_args {}
foreach folder [dict get $design inc] {
    lappend include_args -I $folder
}
read_slang --top $top --threads $threads {*}$include_args {*}[dict get $design files]
hierarchy -check -top $top

# Check the RTL rules that synthesis can see
select -assert-none t:\$dlatch t:\$adlatch t:\$dlatchsr

# Map arrays to flip-flops before generic synthesis
# The memory passes of synth drop constant bit lanes, widen words and fold
# read-address flip-flops into the array, so the register bits would no longer
# carry the RTL's names. Mapping the arrays here keeps every word as declared.
memory_collect
memory_map

# Synthesise flat, leaving the mapping to ABC
puts "synth: generic synthesis"
synth -top $top -flatten -noabc -booth -extra-map +/choices/kogge-stone.v
select -assert-none t:\$_DLATCH_*

# Name each flip-flop after the register bit that it drives
splitnets
yosys rename -wire -suffix _reg t:\$_*DFF*
opt_clean -purge

# Map flip-flops to cells that have a scan twin
puts "synth: map flip-flops"
set dont_use_args {}
foreach pattern $synth_dont_use {
    lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt -purge

# Map logic for the clock at the slow corner
puts "synth: map logic for $synth_clock_period_ps ps"
set constraints $work/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell $synth_abc_driver"
puts $channel "set_load $synth_abc_load_ff"
close $channel

set liberty_args {}
foreach lib $logic_libs {
    lappend liberty_args -liberty $lib
}
set abc_script [regsub -all {\s*;\s*} [string trim $synth_abc_script] ";"]
setundef -zero
abc -script $abc_script -D $synth_clock_period_ps -constr $constraints {*}$liberty_args {*}$dont_use_args

# Clean up the netlist for the physical tools
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$synth_tie_high -locell {*}$synth_tie_low
insbuf -buf {*}$synth_buffer
check -assert -mapped

# Write the netlist
puts "synth: write $netlist"
write_verilog -noattr -noexpr -nohex -nodec $netlist.tmp
file rename -force $netlist.tmp $netlist

# Report cells by type, Vt and kind
set liberty_args {}
foreach lib [concat $cell_libs $macro_libs] {
    lappend liberty_args -liberty $lib
}
tee -q -o $reports/synth_stat.txt stat -top $top {*}$liberty_args
tee -q -o $work/stat.json stat -json -top $top {*}$liberty_args

set channel [open $work/stat.json]
set statistics [json::json2dict [read $channel]]
close $channel
set cells [dict get $statistics modules \\$top num_cells_by_type]

set total 0
set macros 0
set flops 0
set buffers 0
set ties 0
set clock_gates 0
array set vt_count {L 0 SL 0 R 0 other 0}
foreach {type count} $cells {
    incr total $count
    if {[string match fakeram* $type]} {
        incr macros $count
        continue
    }
    if {![regexp {_ASAP7_75t_(L|SL|R)$} $type -> vt]} {
        set vt other
    }
    incr vt_count($vt) $count
    switch -glob $type {
        DFF* - SDF* { incr flops $count }
        ICG* { incr clock_gates $count }
        BUF* { incr buffers $count }
        TIE* { incr ties $count }
    }
}
set standard [expr {$total - $macros}]
set logic [expr {$standard - $buffers - $ties}]
set area [dict get $statistics modules \\$top area]

set channel [open $reports/synth_cells.txt w]
puts $channel "Synthesised cells of $top at the slow corner"
puts $channel ""
puts $channel [format "%-28s %8s" "Kind" "Cells"]
puts $channel [format "%-28s %8d" "standard cells" $standard]
puts $channel [format "%-28s %8d" "logic (no buffers or ties)" $logic]
puts $channel [format "%-28s %8d" "flip-flops" $flops]
puts $channel [format "%-28s %8d" "clock gates" $clock_gates]
puts $channel [format "%-28s %8d" "buffers" $buffers]
puts $channel [format "%-28s %8d" "ties" $ties]
puts $channel [format "%-28s %8d" "macros" $macros]
puts $channel [format "%-28s %8d" "total" $total]
puts $channel ""
puts $channel [format "%-28s %8s %6s" "Vt" "Cells" "Share"]
foreach vt {L SL R other} {
    set share [expr {$standard ? 100.0 * $vt_count($vt) / $standard : 0.0}]
    puts $channel [format "%-28s %8d %5.1f%%" $vt $vt_count($vt) $share]
}
puts $channel ""
puts $channel [format "Area %.1f um2 (macros included)" $area]
puts $channel ""
puts $channel [format "%-36s %8s" "Cell" "Count"]
foreach type [lsort [dict keys $cells]] {
    puts $channel [format "%-36s %8d" $type [dict get $cells $type]]
}
close $channel

puts "synth: $total cells, $logic logic, $flops flip-flops, $macros macros, [format %.1f $area] um2"
