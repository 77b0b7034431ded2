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

# Read the constraints without the input drivers
# write_timing_model counts a driving cell into every arc from a port, so the
# view's constraints leave it out and the next level supplies its own.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name ${flow_top}_$corner -cell_name $flow_top $::env(FLOW_OUT)
puts "timing_view: $corner view written to $::env(FLOW_OUT)"
