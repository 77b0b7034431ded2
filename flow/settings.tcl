# Flow settings by stage
#
# Each stage's variables start with its name (synth_, floorplan_, scan_,
# pdn_, global_place_, scan_stitch_, place_). The Makefile reruns a stage
# when its own variables or the unprefixed ones change, so keep a setting
# that only one stage reads under that stage's prefix.

# Design
set flow_top logit_proc

# Synthesis
set synth_clock_period_ps 888.9

# Map to LVT only. Repair in the physical stages swaps cells on critical
# paths to SLVT, which keeps SLVT to the paths that need it.
set synth_vt LVT
set synth_tie_high {TIEHIx1_ASAP7_75t_L H}
set synth_tie_low {TIELOx1_ASAP7_75t_L L}
set synth_buffer {BUFx2_ASAP7_75t_L A Y}

# Keep out the small-drive cells, which crowd the pins, and every flip-flop
# without a scan twin. DFFHQx4 has Q where SDFH has only QN, and the
# negative-edge and latch cells have no place in this design.
set synth_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    SDF* ICG*
    DFFHQx4* DFFHQNx2* DFFHQNx3* DFFLQ* DHL* DLL*
}

# Leave the adders to ABC instead of mapping full and half adders, which
# is faster at this clock on ASAP7. Two rounds of delay mapping with sizing
# gave 24 ps more slack than one, and the LUT-based mapper 150 ps less.
set synth_abc_script {
    +strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c;
    strash;dch;map -B 0.9;topo;buffer -c;upsize -c;dnsize -c;stime -p
}
set synth_abc_driver BUFx2_ASAP7_75t_L
set synth_abc_load_ff 3.9

# Physical stages
set signal_layers M2-M7
set clock_layers M4-M7
# The stock share of each layer that the placement stages' congestion
# estimate holds back; the route stage has its own (route_layer_adjustment).
set layer_adjustment 0.25
set macro_halo 2.16

# Keep the small-drive cells out of repair, and SLVT out of buffering and
# resizing for slew and load, so that only setup repair brings SLVT in.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}
set slvt_cells *_ASAP7_75t_SL

# Static drop, checked on the placed cells
set drop_voltage 0.7
set drop_limit_pct 2.0
set drop_macro_power_w {fakeram_256x128 5.0e-3 fakeram7_64x256 4.0e-3}
set drop_total_power_w 0.090

# Scan
set scan_chains 16
set scan_fabric_chain 15
set scan_cell SDFHx1_ASAP7_75t_L

# Floorplan
# The outline is the bounding box less its northeast quarter. Its size
# follows from the netlist's cell and macro area at the target utilization.
set floorplan_utilization 0.53
set floorplan_aspect_ratio 1.3
set floorplan_notch_fraction 0.5

# Snap core edges and macros to 2.16 um, which is 8 rows, 40 sites and 45
# M4 tracks, so that every macro sits on a row and its M4 pins on tracks.
set floorplan_grid 2.16
set floorplan_core_margin 2.16

set floorplan_min_row_strip 14.0
set floorplan_bitmap_channel 20.0
set floorplan_tap_distance 25

set floorplan_pin_pitch 0.48
set floorplan_horizontal_pin_layer M4
set floorplan_vertical_pin_layer M5

# Power grid
# Straps as {width spacing pitch offset} in um. M5 and M7 run north-south,
# M6 and M8 east-west, and M9 north-south as the block's supply pins.
set pdn_straps {
    M5 {0.12 0.072 5.4 0.3}
    M6 {0.288 0.096 5.4 0.513}
    M7 {0.544 0.128 21.6 2.0}
    M8 {1.6 0.4 21.6 4.0}
    M9 {1.6 0.4 21.6 6.0}
}
set pdn_cut_pitch {M6 0.078 M8 0.114}

# Global placement
# At 0.62 the placer packed the west strip and the top-K block to 0.7 to 0.9
# of their area; 0.50 gave 121k of global-route overflow at placement against
# 143k, and -1.4 ps of setup against -12.4 ps after the placement stage's
# repair (run route-2).
set global_place_density 0.50

# Scan stitching
set scan_stitch_band_height 10.8

# Placement
set place_setup_margin 0

# Repair the worst path and the worst 2% of the failing endpoints in rounds
# within ten minutes, which bounds the run time while timing is far from
# closed (run place-4).
set place_repair_tns_pct 2
set place_repair_iterations 300
set place_repair_minutes 10
set place_max_displacement 20
set place_image_resolution 0.25
set place_max_utilization 0.70

# Clock tree
# LVT buffers drive the tree, whose wires are estimated on M5. The macros'
# clock pins are taken off before the tree and hung on its leaves after.
set cts_buffers {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set cts_root_buffer BUFx24_ASAP7_75t_L
set cts_macro_clock_pin clk
set cts_macro_leaf_radius 40
set cts_hold_delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

set cts_setup_margin 0
set cts_repair_tns_pct 2
set cts_repair_iterations 300
set cts_repair_minutes 10
set cts_repair_rounds 1
set cts_hold_margin 10
set cts_hold_buffer_pct 20
set cts_max_displacement 20

# Routing
# Detailed routing starts only when global routing leaves no overflow, and
# runs until it converges.
set route_congestion_iterations 3
set route_overflow_limit 0

# Repair on the global routes, with the same bounds as after the tree
set route_setup_margin 0
set route_repair_tns_pct 2
set route_repair_iterations 300
set route_repair_minutes 10
set route_hold_margin 5
set route_hold_buffer_pct 10
set route_max_displacement 20

# The router's share of each layer held back for detailed routing
# It matches the placement stages' estimate (layer_adjustment). With the
# chains stitched along their bands, the tree's database left no overflow
# at 0.10, 66 at 0.30 and 2,934 at 0.50 (run stitch-1), and 0.10 had only
# met release-4's demand by promising the router tracks that it could not
# use.
set route_layer_adjustment 0.25

# Fill
# Each flavour has its own fillers, since the rows next to SLVT cells need
# the SLVT implant (DPL-0050 with LVT fillers only).
set finish_fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# Post-route ECO
# Repair on the route stage's parasitics, with the same bounds as after the
# tree. Larger margins (up to 20 ps of hold, 8,300 buffers), padding beside
# the new cells and extraction in the ECO's own session each stopped the
# router (DRT-1231, DRT-0206, run release-5), so the ECO keeps the form that
# routed clean.
set eco_setup_margin 0
set eco_repair_tns_pct 2
set eco_repair_iterations 300
set eco_repair_minutes 10
set eco_hold_margin 5
set eco_hold_buffer_pct 10
set eco_max_displacement 20

# Second ECO round
# In run release-6 the second round, at no margin, reached +0.4 ps of setup
# in its own view and -24.2 ps once extracted, 3 ps better than before it;
# the last round, at 20 ps, gained 11.5 ps. The repair's view reads the nets
# of new and resized cells without parasitics, so the second round also
# repairs to a margin.
set eco_second_setup_margin 10

# Last ECO round
set eco_final_setup_margin 20
set eco_final_hold_margin 8

# Port registers and clock pins in the ECO
# The specification holds port registers within 5% of the period (44.4 ps)
# of the mean clock arrival. The flow's figures, with derates, read about 7%
# above sign-off's (run release-5). Leaves whose port registers lie more
# than 30 ps after the mean are split. In run split-1 a new BUFx16f leaf at
# the registers, with 5 of them on it and 90 um of wire before it, took
# 34.6 ps from its input to theirs, which gives the leaf's delay. In run
# split-2 a copy of the branch buffer driving one such leaf brought its
# registers from 10 ps earlier to 25 ps later than a copy's delay of 35 ps
# gave, the later the more copies shared a net; a shared copy drives up to seven leaves, so
# its delay is taken as 50 ps.
set eco_port_lift_ps 30
set eco_port_leaf_delay_ps 35
set eco_port_branch_delay_ps 50
set eco_far_clock_pin_um 50
set eco_far_clock_pin_slew_ps 55
set eco_clock_pin_buffer BUFx4f_ASAP7_75t_L
