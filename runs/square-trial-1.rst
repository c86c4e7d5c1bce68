square-trial-1
==============

The square-slot derivative's floorplan tried at placement and global
routing, before the plan's section on the derivative was settled. Both
levels ran ``make square-tile-final`` on the drop-in's netlists with the
floorplan scripts of the derivative as they stood before their commit, one
constant aside: the east edge of release 1.2.1's partition stack was taken
as 1817.52 um instead of 1817.76 um, so the AHB pins on the south edge stood
0.48 um further east than the plan now puts them. The excerpts are in
``runs/square-trial-1``.

The partition's floorplan put its cells in 90 logic rows at 62.0%::

  floorplan: cells 397580 um2, core 1824.00 x 540.54 um, die 1831.68 x 548.10 um, 90 logic rows at 62.0%

The top came out at 2297.76 x 2286.90 um with the channels at 20.16 um, and
the fence took all 58 search-output registers::

  die 2297.76 x 2286.90 um, core 2277.60 x 2264.22 um
  stack 2252.88 um high, table column 1198.00 um, middle gap 612.82 to 1674.08 um

=================================== ============ ============ ===========================
stage (flow timing, slow corner)    setup (ns)   hold (ns)    global routing
=================================== ============ ============ ===========================
partition, placed                   +0.278       -0.468       \-
top, placed                         +1.397       -0.595       \-
top, global route                   +0.473       +0.055 fast  3,255 edges over the
                                                              adjusted capacity, all with
                                                              free tracks
drop-in top, global route (base-3)  \-           \-           6,428 edges, all with free
                                                              tracks
=================================== ============ ============ ===========================

Hold is before repair at placement. The top's placed setup at 127.5 MHz
leaves more than a nanosecond, and global routing found half the drop-in's
crowded edges, because the derivative's east region is wider and the sample
buses are shorter. Nothing in the trial asked for a change of the plan.
Detailed routing and the later stages of the same run are not a result of
this record, since the pin constant was corrected before the derivative's
layout was signed off.
