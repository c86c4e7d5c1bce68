area-1
======

The tile of release 1.0 was 2259.84 x 2691.36 um (6.08 mm2). Its height came
from the column of four turned table SRAMs with a 250 um gap at mid-height,
and beside the column lay a 420 um east region whose rows were 13% used. The
floorplan was rebuilt from the data flow, which brought the tile to
2051.52 x 2509.92 um (5.15 mm2, aspect 1.22), under the 5.2 mm2 ceiling, with
the RTL, the constraints and the partition unchanged. The regions and the
reasons for their sizes are in the plan (Floorplan).

Candidates
----------

Each candidate was judged at placement and at global route. "Over" is the
demand that global routing found above the adjusted capacity of the gcell
edges (Metal2 at 0.65, Metal3 at 0.5, the rest at 0.15), summed by region.
No candidate had an edge over its real capacity. Slack is the flow's, at
func slow, after repair.

========= =========== ======== ===== ========== ============= ========= ==================================================
candidate west, east  gap (um) die   placement  global route  over      decided
          (um)                 (mm2) setup (ns) setup (ns)    W / E
========= =========== ======== ===== ========== ============= ========= ==================================================
release   100, 420    250      6.08  +1.519     +1.011        2,571     the outline to beat
1.0                                                           in all
a0        95, 225     72       5.15  +1.599     \-            \-        stopped at placement: search registers 125 um from
                                                                        their pins; fence moved to the edge, gap 80 um
a1        92, 220     80       5.15  +1.567     +0.380        3,733 /   routed and signed off (+0.524 / +0.110 ns), but
                                                              6,549     the east band crowded
a2        84, 228     80       5.15  \-         +0.352        6,428 /   the excess moved to the west strip
                                                              3,433
a3        88, 224     80       5.15  \-         +1.008        5,048 /   kept: routed and signed off
                                                              4,303
========= =========== ======== ===== ========== ============= ========= ==================================================

a0 put the search-output fence over the whole gap, 114 um deep, and the
placer drew the registers towards the final adder in the logic band:

::

  search output: farthest register 125.2 um from its pin (so_sum[34] from u_adder.so_sum[34]$_DFF_PP0_)
  Error: place.tcl, 42 search output registers lie beyond 100 um of their pins

The fence of a1 is 73 um deep at the edge, in an 80 um gap, and the
farthest register came to 87.5 um.

a1 routed with no violation and passed every sign-off check but the record
(setup +0.524 ns, hold +0.110 ns). Its global route left +0.380 ns at func
slow on ``so_credit``, where hold repair had put two delay cells (1.3 ns at
the slow corner) behind the input buffer. Counting the routed wires, 295
vertical nets crossed y = 1300 um east of the partitions: 262 in the 101 um
band, 178 of those on Metal4, and the rest in the die margin east of the
tables. 115 nets crossed the tables on Metal5. The band carries the
partial sums of P0 and P1, the read data of two tables on their way to the
register port and the write data to the northern tables, and two thirds of
the routing excess lay in the east. a2 moved 8 um from the west strip to the
east region and the excess followed it to the west. a3 splits the 16 um
between them and has the least excess of the three, evenly spread, and the
best slack at global route.

Area by region
--------------

Cell area excludes fill and decap. Rows are the standard-cell rows of each
region; the east region's include the rows in the search-output gap.

======================== ====================== ======================
                         release 1.0 (clean-2)  release 1.1 (a3)
======================== ====================== ======================
die                      6.082 mm2              5.149 mm2
partitions               4.003 mm2              4.003 mm2
table SRAMs              0.283 mm2              0.283 mm2
standard cells           0.218 mm2              0.210 mm2
free area                1.577 mm2              0.653 mm2
west strip rows used     40.3% (0.103 mm2)      48.2% (0.100 mm2)
east region rows used    13.4% (0.109 mm2)      42.4% (0.104 mm2)
======================== ====================== ======================

The partition was kept at 1719.36 x 582.12 um. Its width is set by its row of
four SRAMs and its height by 99 logic rows at 62%. A shorter partition would
not shrink the tile, because the table column and its search-output gap set
the height, 87 um above the stack.

Worst paths
-----------

From sign-off's timing reports, before (signoff-tile-6, the layout of
release 1.0) and after (a3).

===== ====== ===== ======== ===================================== ======== ======================================
mode  corner check before   path                                  after    path
===== ====== ===== ======== ===================================== ======== ======================================
func  slow   setup +0.497   ``ch_data[13]`` to the framer         +1.022   ``so_credit`` to the sequencer
func  fast   hold  +0.079   ``scan_in[18]`` to ``u_ahb``          +0.101   ``hresetn`` to ``u_ahb``
shift slow   setup +3.111   ``u_ahb`` to ``u_command``            +2.424   ``u_ahb`` to ``u_command``
shift fast   hold  +0.079   ``scan_in[18]`` to ``u_ahb``          +0.101   ``hresetn`` to ``u_ahb``
===== ====== ===== ======== ===================================== ======== ======================================

The stream input gained most. The mean clock arrival at the slow corner fell
from 2.81 to 2.51 ns on the smaller die, and the port budgets count from it. The shift-mode path between the AHB and the register
port is 0.69 ns slower, since the table read data and the register port
share the narrower band, and keeps 2.4 ns.

Not checked here: the candidates a0 and a2 were not routed, and their slack
after the tree was not recorded.
