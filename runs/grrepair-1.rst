Run grrepair-1: repair on the global routes, second form
========================================================

The route stage of commit 157bfb3 opened the router's incremental mode
(``global_route -start_incremental``) before ``repair_design``, and the
first repair iteration printed nothing in 25 minutes (run release-4). The
resizer already reroutes the nets that it changes when the parasitics come
from the global routes, so this trial opened the incremental mode only
around legalization, as the stock flow of the installed OpenROAD flow
scripts does: ``repair_design``, then ``global_route -start_incremental``,
``detailed_placement`` and ``global_route -end_incremental``, and then
setup and hold repair. It ran on release-4's clock-tree database with
twelve threads, and stopped before detailed routing.

================================ ===========================================
Step                             Result
================================ ===========================================
Pin access and global route      5.6 min, 20,301 overflow, -126.9 ps setup
``repair_design``                about 20 min, 1,395 buffers in 636 nets
                                 (636 slew and 1 capacitance violations)
``detailed_placement``           max displacement 20.9 um, HPWL +1%
``global_route -end_incremental`` not ended when stopped
================================ ===========================================

The trial was stopped 39 minutes after the repair began, still in the
incremental global route, so the repaired slack was not reached. On this
layout, with 20,301 overflow, a repair on the global routes costs more
than 39 minutes before any setup or hold repair, against 56 minutes for
the whole detailed route. It was not put back into the route stage.
The congestion has to come down first.
