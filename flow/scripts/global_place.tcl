# Global placement

source flow/platform.tcl
source flow/settings.tcl

set reports $::env(FLOW_REPORTS)
file mkdir $reports
set_thread_count $::env(FLOW_THREADS)

read_db $::env(FLOW_IN)
read_platform_liberty ss
set_platform_rc
read_sdc flow/constraints/func.sdc
check_constrained

# Route signals on M2 to M7 only
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

# Keep the small-drive cells and SLVT out of timing-driven buffering
set_dont_use $dont_use_cells
set_dont_use $slvt_cells

# Spread the cells
# Timing-driven mode is left out: its buffering of some 129,000 unbuffered
# nets took over 40 minutes a round at this size (run place-2), and the
# placement stage repairs the design and its timing anyway.
global_placement -routability_driven -density $global_place_density

# Legalize into the rows of the L
# The placer spreads cells over the whole core box and ignores the notch
# blockage, so the cells are put into rows here, and the notch has none.
detailed_placement

# Connect the supplies of the buffers that timing-driven placement kept
global_connect
check_macros
check_supply_pins
check_notch_clear

# Report the estimate
estimate_parasitics -placement
sta::redirect_string_begin
report_worst_slack -max -digits 1
report_tns -digits 1
set timing [sta::redirect_string_end]
puts $timing
set channel [open $reports/global_place.txt w]
puts $channel "Global placement of $flow_top, slow corner, placement parasitics"
puts $channel ""
puts $channel $timing
close $channel

write_db $::env(FLOW_OUT)
