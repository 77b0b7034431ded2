# Power grid

source flow/platform.tcl
source flow/settings.tcl

set reports $::env(FLOW_REPORTS)
file mkdir $reports
set_thread_count $::env(FLOW_THREADS)

read_db $::env(FLOW_IN)
set block [ord::get_db_block]

# Connect supplies
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid with the M9 straps as the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
dict for {layer strap} $pdn_straps {
    lassign $strap width spacing pitch offset
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}

# Connect the layers
# pdngen's default via arrays break the cut spacing above M6, so V6 and V8
# take a wider cut pitch.
set layers [concat M1 M2 [dict keys $pdn_straps]]
foreach lower [lrange $layers 0 end-1] upper [lrange $layers 1 end] {
    if {[dict exists $pdn_cut_pitch $lower]} {
        add_pdn_connect -grid core -layers [list $lower $upper] -cut_pitch [dict get $pdn_cut_pitch $lower]
    } else {
        add_pdn_connect -grid core -layers [list $lower $upper]
    }
}

# Join the macros' M4 supply stripes to the M5 straps above them
set macro_masters {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set macro_masters [[$inst getMaster] getName] 1
    }
}
define_pdn_grid -name macros -macro -cells [dict keys $macro_masters] -voltage_domains CORE \
    -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# Check the grid
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        puts "pdn: $net grid fails its check: $message"
        exit 1
    }
}
check_supply_pins
check_macros
check_notch_clear

write_db $::env(FLOW_OUT)
