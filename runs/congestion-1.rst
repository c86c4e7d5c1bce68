congestion-1
============

Global route of ``dedisp_tile`` reports a congestion entry for every gcell
(7.2 um square) in which the wires of one direction exceed the capacity
that the layer adjustments leave (Metal2 at 0.65, Metal3 at 0.5, Metal4 and
Metal5 at 0.15). The flow writes one report before the incremental pass of
the global route stage (``reports/5_1_congestion.rpt``) and one after the
repair that the pass follows (``reports/5_1_congestion_after.rpt``). On flow
run speed-4 the first holds 3,254 entries and the second 3,154. The figures
that speed-1 compares, 3,154 against 2,834 on release 1.1's top, are both of
the second report. Before the pass, release 1.1 had 2,767. Release 1.1's
reports were read in the build of clean-4 (commit 1a78755, top database
3cfb5392c860), and the builds of clean-6 and clean-7 hold the same counts.
Those of clean-3 and ``build_r10`` are of release 1.0's larger outline
(1,109 and 877 entries) and were not used.

Where the entries lie
---------------------

``make congestion-map`` sorts the entries of both reports by region with
``scripts/congestion_map.py`` and draws the first report over the floorplan.
Regions are taken from the gcell's position: the outermost gcells along each
edge, which hold the 5 um outline band and the pin gaps, then the west
strip, the partition column (partitions and channels), the east region, and
the table column (over the SRAMs or in their gaps). Speed-4, before the
incremental pass:

::

  region                 entries vertical horizontal  excess at pins
  outline band, west          93       85          8     187      19
  outline band, east          95       95          0     270       1
  outline band, south          7        7          0      13       7
  west strip                1550     1478         72    7603
  east region               1509     1488         21    3210
  all                       3254     3153        101   11283      27

No entry lies inside a partition, in a channel, over a table SRAM, in the
table column's gaps or along the north edge. The excess, usage less
capacity summed over the entries, equals the router's own total of 11,283
tracks over 5,010 gcell edges, and the router finds no edge above its real
capacity.

.. image:: ../doc/images/congestion_speed4.png
   :alt: Congestion entries of speed-4 before the incremental pass, per 36 um square from 1 (yellow) to 30 or more (dark red), over the die outline with partitions P0 to P3 in grey and the table SRAMs T0 to T3 in blue: two dense columns in the west strip and the east region beside P1 and P2, and thin columns at the east edge beside T1 and T2

The picture counts the entries of both directions in squares of 36 um (five
gcells), from 1 in yellow to 30 or more in dark red. Squares at the region
borders take in gcells of both sides, so the counts above come from the
gcells, not from the picture.

Cause
-----

Of the 3,254 entries, 3,059 lie in the west strip and the east region, and
all but 93 of those are vertical. These regions carry the north-south buses
(the sample buses in the west strip, the partial sums and the read and
write data of the tables in the east region). A gcell there has a vertical
capacity of 19 tracks after the adjustments, 13 in every third column, and
the congested gcells use 20 to 25 on average. Metal2 and Metal4 at 0.48 um give 30
tracks a gcell, so these entries mark demand above the derated capacity
only, and they are densest beside P1 and P2, towards the framer and the
final adder at mid-height, to which the buses of every partition run.

The band accounts for the rise over release 1.1. ``flow/tile/outline_band.tcl``
puts routing obstructions on Metal1 to Metal5 over the 5 um band and opens
only the pin gaps. On the west and east edges that takes the two vertical
layers out of the outermost gcell column, in which the global router had
run north-south wires. The same flow without the band (run c21-noband) has
a vertical capacity of 18 in the west edge column and 26 in the east one
(13.92 um wide, the die's last gcell), with a usage of 23.4 and 29.7 where
congested. With the band these fall to 5 and 12, and the usage to 6.9 and
14.7. The demand moves inward, and the west strip gains 235 entries and the
east region 264, against 87 fewer in the edge columns. Without the band the
counts are 2,836 and 2,994, close to release 1.1's. The crossing count on
the routed top shows the same shift (*Wexford-DEDISP long-bus record*,
Crossing at y = 1300 um).

.. image:: ../doc/images/congestion_noband.png
   :alt: Congestion entries of run c21-noband before the incremental pass, on the same scale: the same two columns beside P1 and P2, lighter, with entries along the east edge beside T1 to T3 that the band removes

The map of c21-noband above, on the same scale as speed-4's, shows the same
two columns, lighter, and the wires along the east edge that the band
takes away.

The pin gaps add 15 entries that the run without the band does not have: 8
horizontal ones at the ``ch_*`` pins on the west edge and 7 vertical ones at
the pins of the south edge between the stack and the table column. A gap
opens only the pin's own layer over its span and 0.6 um either side, and the
layer's adjustment then leaves less than one track for each pin (two
``ch_data`` pins in one gcell give a capacity of 1 against a usage of 2).
Each stub leaves the band straight on its own track, as the band check of
speed-4 shows, so these entries belong to the count and not to the routes.

``flow/tile/floorplan.tcl`` sets the table column flush with the core's east
edge, inside a die margin of 10.08 um. With the band in place this leaves
5.34 um of routing between the tables and the band, which can be reached
only through the column's gaps. The widths of the west strip and the east
region were balanced on routes that still used the die margin
(*Wexford-DEDISP plan*, Floorplan). ``flow/tile/pins.tcl`` places every pin
where release 1.2.1 had it and adds nothing beyond the gaps above.
``flow/tile/global_route.tcl`` only writes the two reports.

Fix
---

The band is required at integration (*Wexford-DEDISP integration notes*,
Placement and pins), and its cost falls on both
regions alike, so moving width from one region to the other would not
lower the count. The one floorplan change that recovers routing within the
same die was tried: run c21-east ends the core at the band
(``core_east``, 2046.24 um) so that the tables stand against it and the
5.34 um corridor joins the east region. It empties the east edge column, but
after the incremental pass the count rises, and the changed core moves the
search output's fence and the placement with it. Global route then misses
setup on 58 endpoints, the worst of them ``so_sum`` outputs, and hold on
``so_credit``, and the routed top keeps 0.16 ns less setup than speed-4.
The change was not kept.

No change to the band, the pin gaps or the floorplan is proposed. No gcell
edge exceeds its real capacity, and detailed routing ends with no violation
on every run below. The band costs the detailed router more work at the
start, 2,544 violations after its first pass against 2,061 without the band
and 1,157 on release 1.1, and all three reach none at the same sixth
pass. The figure to follow from run to run is the count after the
incremental pass, the one that routing starts from, compared with the same
report of the earlier layout.

Runs
----

c21-base is speed-4's flow (commit a34e414, exported) run again into
``/var/cache/wexford/build_c21`` with ``NUM_CORES=4``. Its global route and
final databases equal speed-4's (``5_1_grt.odb`` b1eacbc75a93,
``6_final.odb`` 224af8fd6f8b), so its figures stand for speed-4. c21-noband
leaves ``outline_band.tcl`` out of the floorplan, and c21-east moves the
core's east edge to the band. Both use c21-base's partition and netlist.
Timing is the flow's own at global route (``reports/5_1_grt_scenes.txt``),
slow corner setup and fast corner hold of mode ``func``, in ns. The region and
edge columns count the entries before the pass. Detailed routing gives the
violations after its first pass, the pass at which none are left, and the
routed wire length.

========== ======== ======== ====== ====== ============= ======= ======= ======== ======== ==============
run        entries  entries  west   east   edges         global  global  first    wire     final setup,
           before   after    strip  region W / E / S     route   route   pass,    (mm)     hold
           the pass the pass                             setup   hold    passes
========== ======== ======== ====== ====== ============= ======= ======= ======== ======== ==============
clean-4    2,767    2,834    1,165  1,406  90 / 106 / 0  +1.008  +0.035  1,157, 6 1,019.1  \-
speed-4    3,254    3,154    1,550  1,509  93 / 95 / 7   +0.425  +0.060  2,544, 6 1,040.4  +0.246, +0.072
c21-noband 2,836    2,994    1,315  1,245  101 / 174 / 0 +0.288  +0.058  2,061, 6 1,086.9  \-
c21-east   3,041    3,180    1,419  1,532  86 / 0 / 4    -0.144  -0.117  2,019, 6 1,021.4  +0.085, +0.074
speed-13   3,037    3,069    1,440  1,428  80 / 83 / 6   +0.098  +0.054  1,987, 6 1,037.7  +0.095, +0.097
========== ======== ======== ====== ====== ============= ======= ======= ======== ======== ==============

speed-13 is the layout of release 2.0.1 (run record agreement-1), read
with ``make congestion-map`` on its own reports. Its flow times the port
budgets from sign-off's reference register and keeps 30 ps of setup in
repair, so its slack at global route does not compare with speed-4's, whose
flow counted the port budgets 60 ps in their favour. Its counts lie between
speed-4's and c21-noband's, in the same regions, and its routing again ends
with no violation at the sixth pass. Release 1.1 was laid out at 7.84 ns,
so its slack does not compare with the others. After detailed routing c21-east missed setup by 1.029 ns on
``so_credit`` before the repair after routing recovered it.

Not done or not checked
-----------------------

- c21-noband and c21-east were not signed off, and c21-noband was not
  taken past detailed routing.
- Release 1.1's gcells in the two regions had a vertical capacity of 17 and
  11 where speed-4's have 19 and 13. The router takes the upper layers off
  the track grid on speed-4 and on c21-noband, but not on clean-4, and how
  that changes the capacity was not traced.
- The entries that c21-noband has above release 1.1, about 70 before the
  pass and 160 after it, come with the new netlist and pins, and were not
  sorted further.
