Run place-1: first full-size global placement
=============================================

The first synthesis (run synth-1, K = 64, 136,099 standard cells) went
through the floorplan, the scan swap, the power grid and timing- and
routability-driven global placement on 8 threads. The floorplan is an L of
313.2 x 241.92 um with the notch from (157.68, 120.96) in the core, 55,171
um2 of core area and 52.6% utilization.

Global placement ran 54 minutes, most of it in 941 routability iterations,
and ended with cells in the notch::

    [INFO GPL-1005] Routability final weighted congestion: 1.0850
    [INFO GPL-1014] Final placement area: 20162.34 (+4.17%)
    check_notch_clear: instance place22086 in the notch
    check_notch_clear: 81 objects in the notch

The notch has no rows, but the global placer spreads cells over the whole
core box. The floorplan now puts a hard placement blockage over the notch,
and the width is picked from the grid more finely (311.04 x 241.92 um die,
54,658 um2 of core area, 53.1% utilization). The picture
``floorplan.png`` shows that floorplan with its power grid, as used by runs
place-2 and place-3.

The congestion figure above 1.0 and the run time both follow from the cell
count, which is 2.7 times the plan's estimate. Placement was not judged
further on this netlist.
