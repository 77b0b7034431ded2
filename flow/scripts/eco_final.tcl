# Last post-route ECO round

# Repair with the last round's margins
# The nets of resized and new cells lose their extracted parasitics while
# the repair runs and read optimistic: in run release-6 the second round
# reached +0.4 ps of setup in its own view and -24.2 ps once extracted. The
# last round runs the same script as the others with wider margins, set here
# over the values that the script reads, so that the earlier rounds' inputs
# stay unchanged.
source flow/settings.tcl
foreach {name value} [list eco_setup_margin $eco_final_setup_margin eco_hold_margin $eco_final_hold_margin] {
    trace add variable ::$name write [list apply {{name value args} {set ::$name $value}} $name $value]
}
source flow/scripts/eco.tcl
