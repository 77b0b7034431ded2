# Picture of a layout for the run records
# Run from the project root:
#   FLOW_IN=build/logit_proc/final.odb FLOW_OUT=runs/routed.png openroad -exit -no_init scripts/layout_picture.tcl
# It writes the picture that runs/routed.png holds, from the final database.

source flow/settings.tcl
read_db $::env(FLOW_IN)
# Without a display, the picture needs Qt's offscreen platform (GUI-0077)
set ::env(QT_QPA_PLATFORM) offscreen
save_image -resolution $place_image_resolution $::env(FLOW_OUT)
if {![file exists $::env(FLOW_OUT)] || [file size $::env(FLOW_OUT)] == 0} {
    puts "layout_picture: FAIL no picture written"
    exit 1
}
puts "layout_picture: wrote $::env(FLOW_OUT)"
