Long-bus record
===============

Each partition has three long buses to the top: the 33-bit sample bus in
(``smp_*``), the 53-bit trial bus in (``trl_*``) and the 41-bit partial-sum
bus out (``psum_*``). The 57-bit search output (``so_*``) leaves the tile at
the east edge. Every bus crosses in one cycle between a register of the top
and a register at the partition's edge, with no register station, so the
path from table read to output stays at 9 cycles of the 12 allowed.

How the record is made
----------------------

``make bus-record`` measures every bus in the routed top database
(``build/tile/6_final.odb``). For each bit, ``scripts/bus_record.tcl`` starts
at the partition pin (or the ``so_*`` port) and follows the net through
buffers, inverters and delay cells to the register at the far end. It
decodes the routed wires of every net on the way, and takes the slack of
each bus group from four flat timing sessions of both routed levels
(``scripts/flat_timing.tcl`` in modes ``func`` and ``shift`` at the slow and
fast corners, with each level's final netlist, the partition's parasitics
read once for each instance and the tile's stand-alone SDC of the mode and
corner from the hand-off). Flat timing reads each corner's parasitics
with the capacitance of maximum or minimum RC, as sign-off does, which is
1.12 times the extracted value at the slow corner and 0.88 times at the fast
corner. The target writes ``build/buses/record.txt`` and the two tables
below as ``build/buses/table.rst``, so the record of a new layout is this
one command and a paste of the tables. The target never starts a layout
stage. It reads the databases as they stand.

The target times at the flow's grade (``SPEED_GRADE``, 150mhz), with the
grade's stand-alone files (``build/handoff/dedisp_tile_150mhz.M.C.sdc``). A
first run, buses-3, read the 127.5 MHz files instead, since flat timing then
fell back to them whatever the grade, and timed ``clk`` at 7.84 ns. The
fallback now follows the grade, and buses-4 repeated the record at 6.667 ns.

The figures of the next four sections come from run buses-4, one run of
``make bus-record`` on release 2.0's layout, the databases of flow run
speed-4 (commit 3a7ceb0), which sign-off passed in
runs signoff-part-7, signoff-part150-1 and signoff-tile-8. Run
signoff-tile150-1 passed every timing, layout and deck check on them.
The top database was written on 2026-12-23 at 13:35 UTC and its SHA-256
begins 224af8fd6f8b, and the partition database begins f96c7e545ba4. The
routes, wires and clock arrivals do not depend on the grade, and buses-3 gave
the same. Release 1.1's record was taken
on the top database 3cfb5392c860 (signoff-tile-7). Release 2.0.1's layout
(flow run speed-13) is recorded in the last section, from run buses-5.

Route and wires
---------------

The tile picture draws every bus in its own colour (sample buses red, trial
buses green, partial sums blue and the search output purple) over the routed
top, from the wires that the record decodes. ``make pictures`` draws it with
the partition picture after ``make bus-record``, and copies both to
``doc/images``.

.. image:: images/dedisp_tile.png
   :alt: dedisp_tile, routed: partitions P0 to P3 with their SRAM rows, the four table SRAMs along the east edge, each beside its partition, the search output in the gap between tables 1 and 2, and the long buses in colour


The route names the unit of the register at the far end: ``u_framer`` is
the sample launch in the west strip, ``u_tables`` the trial launch beside
the table SRAMs and ``u_adder`` the partial-sum capture and final adder at
mid-height in the east region's logic band, between the partitions and the
table column. The pins' y range is in tile coordinates. The layer shares
are of the bus's whole routed wire length, and "mm a bit" is that length
over the bits. The span is the Manhattan distance from the register's pin
to the partition pin, smallest to largest bit. Repeaters are the buffers and
inverters on one bit, hold cells are the delay cells that hold repair put
there, and a station would be any register between the pin and the bus's
own launch or capture register.

========== ===== ==== ======================== ============ ========================= ======== ========= ========= ========== ========
bus        level bits route                    pins, y (um) layers (% of wire)        mm a bit span (mm) repeaters hold cells stations
========== ===== ==== ======================== ============ ========================= ======== ========= ========= ========== ========
``smp_*``  P0    33   u_framer to P0 west edge 1931-2132    M2 41, M3 16, M4 38, M5 5 0.43     0.01-1.09 0-2       0-1        0
``trl_*``  P0    53   u_tables to P0 east edge 2066-2229    M2 11, M3 54, M4 35       0.15     0.04-0.40 0         0          0
``psum_*`` P0    41   P0 east edge to u_adder  2103-2137    M2 14, M3 3, M4 82        0.59     0.47-0.73 0         0          0
``smp_*``  P1    33   u_framer to P1 west edge 1329-1530    M2 31, M3 21, M4 45, M5 3 0.26     0.01-0.55 0-2       0-2        0
``trl_*``  P1    53   u_tables to P1 east edge 1463-1627    M2 19, M3 47, M4 30, M5 3 0.12     0.02-0.22 0         0          0
``psum_*`` P1    41   P1 east edge to u_adder  1501-1535    M2 25, M3 42, M4 31, M5 2 0.09     0.01-0.14 0-3       0-1        0
``smp_*``  P2    33   u_framer to P2 west edge 727-927      M2 44, M3 14, M4 41, M5 2 0.36     0.01-0.98 0-1       0          0
``trl_*``  P2    53   u_tables to P2 east edge 861-1025     M2 15, M3 40, M4 40, M5 6 0.13     0.02-0.25 0         0          0
``psum_*`` P2    41   P2 east edge to u_adder  899-932      M2 19, M3 9, M4 68, M5 4  0.32     0.21-0.46 0-1       1          0
``smp_*``  P3    33   u_framer to P3 west edge 124-325      M2 26, M3 9, M4 63, M5 3  0.71     0.10-1.71 0-2       0          0
``trl_*``  P3    53   u_tables to P3 east edge 259-423      M2 16, M3 30, M4 49, M5 4 0.18     0.02-0.51 0         0          0
``psum_*`` P3    41   P3 east edge to u_adder  297-330      M2 25, M3 5, M4 67, M5 3  0.99     0.85-1.05 1         0-1        0
``so_*``   top   57   u_adder to the east pins 1225-1289    M2 9, M3 50, M4 9, M5 31  0.14     0.01-0.10 1         0          0
========== ===== ==== ======================== ============ ========================= ======== ========= ========= ========== ========

Every bus is routed on Metal2 to Metal5 and in top-level area, since the
partitions' abstracts block the routing layers over their outline (the
record's wire extents stay outside the outlines but for the pin access).
The sample buses run north and south on Metal2 and Metal4, and the partial
sums mostly on Metal4, except those of P1, which are short and mostly on
Metal3. The trial buses run mostly on Metal3, except P2's, which is split
evenly with Metal4, and P3's, which has more on Metal4. No partition bus now
reaches east of x = 1920 um, just west of the table column, whereas in release 1.1 the partial sums of P2 and P3 crossed the
table column and ran in the die margin beyond it. Only the search output
passes the table column, in the gap between tables 1 and 2.

The largest span is 1.71 mm, on the sample bus of P3. That is more than the
1.5 mm that the plan budgets for the sample buses (*Wexford-DEDISP plan*,
Floorplan), and this bus has the least setup slack of all the partition
buses below. The partial sums reach 1.05 mm (P3) against their 1.4 mm. No
bit has more than three repeaters or two hold cells, and no bus has a
station. In release 1.1 (hand-off of commit fa2497d) the largest span was
1.36 mm, on the same bus.

Crossing at y = 1300 um
-----------------------

The east region is sized by the vertical nets that pass its middle
(*Wexford-DEDISP plan*, Floorplan), so the nets that cross the line
y = 1300 um east of the partitions are counted on every routed top.
``make crossing-record`` reads the routed DEF (``build/tile/6_final.def``)
with ``scripts/crossing_count.py`` and writes ``build/records/crossing.txt``.
The partitions' east edge is taken from the placed ``dedisp_part``
instances and the table column from the macros east of them. A net counts
once in a region, and once on each layer on which a vertical wire of it
crosses the line there, so the layer counts of a region can add up to more
than its nets. At this height the line passes over table 1, 5.14 um above
its south end. The count stops with an error when it cannot read the
layout, finds no partition or counts no crossing, and
``make check-crossing-refuses`` shows this on a copy of the top whose nets
east of the partitions have lost their routing.

The table below was counted on the top of flow run speed-4 (DEF SHA-256
624d3b2f93b4, database 224af8fd6f8b). A later layout is counted with the
same target, and its table replaces this one.

============================== ================== ==== ====== ====== ======
region                         x (um)             nets Metal2 Metal4 Metal5
============================== ================== ==== ====== ====== ======
east logic region              1817.76 to 1922.40 274  93     180    1
over the table SRAMs           1922.40 to 2041.18 1    0      0      1
strip to the outline           2041.18 to 2051.52 13   5      8      0
within it, the 5 um band       2046.52 to 2051.52 0    0      0      0
east of the partitions, in all 1817.76 to 2051.52 288  98     188    2
============================== ================== ==== ====== ====== ======

On speed-4, 288 nets cross the line east of the partitions, 274 of them in
the east logic region and 180 of those on Metal4. No net crosses inside the
outline band, and the 13 nets of the strip run in the 5.34 um between the
tables and the band. Release 1.1's top (clean-4), the same floorplan without
the band, gives 278 nets with the same script: 248 in the east region, 172
of them on Metal4, and 29 in the strip, 13 of which cross inside 5 um of the
outline. With the band the strip carries 16 nets fewer at this height and
the east region 26 more.

On the layout of run a1 the script finds the 295 nets and the 178 on Metal4
that the plan gives, with 261 nets in the east region where the plan has
262. No vertical wire of a1 crosses the line over the tables. Metal5 runs
east to west, and the 115 nets that the plan puts over the tables on Metal5
are horizontal wires over the SRAMs. The script lists those separately as
nets with a horizontal wire 1 um or more over a table: 117 on a1, 78 on
clean-4 and 59 on speed-4, all on Metal5. How the first count was taken was
not recorded, so the difference of one and two nets was not traced.

Slack
-----

The slack is the worst of each group, setup at the slow corner and hold at
the fast corner, in ns. The timing uses 5% on-chip variation and 235 ps of
setup and 50 ps of hold uncertainty, with ``clk`` at 6.667 ns (run buses-4).
Shift mode runs at 40 ns, so its setup slack is large.

========== ===== ========== ========= =========== ==========
bus        level func setup func hold shift setup shift hold
========== ===== ========== ========= =========== ==========
``smp_*``  P0    +3.895     +0.220    +37.228     +0.220
``trl_*``  P0    +4.604     +0.244    +37.937     +0.244
``psum_*`` P0    +4.164     +0.329    +37.497     +0.329
``smp_*``  P1    +4.094     +0.213    +37.427     +0.213
``trl_*``  P1    +4.691     +0.240    +38.024     +0.240
``psum_*`` P1    +4.688     +0.300    +38.021     +0.300
``smp_*``  P2    +3.571     +0.163    +36.904     +0.163
``trl_*``  P2    +4.402     +0.340    +37.735     +0.340
``psum_*`` P2    +3.926     +0.444    +37.259     +0.444
``smp_*``  P3    +1.891     +0.214    +35.224     +0.214
``trl_*``  P3    +4.075     +0.306    +37.408     +0.306
``psum_*`` P3    +3.451     +0.435    +36.784     +0.435
``so_*``   top   +1.113     +0.113    +22.779     +0.113
========== ===== ========== ========= =========== ==========

At 6.667 ns every partition bus keeps more than 1.8 ns of setup slack, so
none needs a station. The least is on the sample bus of P3 (+1.891 ns), the
longest bus. Each partition bus runs between two registers of ``clk``, so
buses-3 gave exactly 1.173 ns more on each at 7.84 ns. The search output
keeps +1.113 ns against its 4.333 ns budget (+1.519 ns against 5.1 ns at
127.5 MHz in buses-3). The flat timing of both levels at 150 MHz puts the
tile's worst setup inside a partition (0.097 ns at the slow corner, buses-4
and checks-2.0), not on a bus.

Hold does not depend on the grade. The smallest hold margins are on the
search output (+0.113 ns) and on the sample bus of P2 (+0.163 ns). The other
sample buses have 0.213 to 0.220 ns, the trial buses 0.240 to 0.340 ns and
the partial sums 0.300 to 0.444 ns. Hold repair put at most two delay cells
on a bit, and none on any trial bus, on the sample buses of P2 and P3, on the
partial sums of P0 or on the search output.

The ``so_*`` figures count the output delay of 5.1 ns from the clock
arrival at the reference register that the tile's stand-alone SDC names,
``u_framer.buffer[560]`` at the slow corner (2.176 ns on average in this
run) and ``u_framer.buffer[749]`` at the fast corner (0.955 ns). Timed
with the same SDC, the tile's own database gives the same ``so_*`` setup of
1.519 ns in the SDC comparison of run handoff-2.0. Sign-off of the same
layout leaves ``so_*`` +1.702 ns of setup at the slow corner at 127.5 MHz
(signoff-tile-8). These are the project's own flat timing figures, not
sign-off's. At 150 MHz the budget is 4.333 ns of the 6.667 ns period.

Clock arrival in the same run, mode ``func`` at the slow corner
(``build/buses/flat/func_slow.txt``), is given below. Earliest and latest
are the early and late arrivals with the 5% derate, the mean is the average
of the two, and the skew is the spread of the late arrivals, without
removal of common path pessimism. Clock arrival does not depend on the
grade.

===== ========================= ====== ======== ====== ===== ===== ========
clock clock pins                count  earliest latest mean  skew  note
===== ========================= ====== ======== ====== ===== ===== ========
clk   registers of the top      2135   1.920    2.416  2.178 0.294
clk   registers of both levels  21679  1.920    2.520  2.241 0.398
clk   registers of P0           4886   2.156    2.520  2.324 0.137
clk   registers of P1           4886   2.139    2.501  2.307 0.137
clk   registers of P2           4886   2.001    2.349  2.162 0.137
clk   registers of P3           4886   2.038    2.389  2.200 0.137
clk   SRAMs of P0               4      1.186    1.418  1.314 0.107 advanced
clk   SRAMs of P1               4      1.169    1.399  1.296 0.107 advanced
clk   SRAMs of P2               4      1.031    1.247  1.151 0.107 advanced
clk   SRAMs of P3               4      1.068    1.287  1.189 0.107 advanced
clk   table SRAMs of the top    4      1.140    1.413  1.299 0.153 advanced
hclk  registers of the top      158    0.479    0.553  0.512 0.024
===== ========================= ====== ======== ====== ===== ===== ========

All figures are in ns. On average the registers of P0, P1 and P3 are clocked
0.02 to 0.15 ns after the top's, and those of P2 0.02 ns before them, all
well inside the 0.5 ns of skew between the levels that the port budgets
allow. On average the SRAMs of each partition lead its registers by 1.01 ns,
and the table SRAMs lead the top's registers by 0.88 ns.

Release 2.0.1 (buses-5)
-----------------------

Run buses-5 is one run of ``make bus-record`` and ``make pictures`` on the
databases of flow run speed-13 (commit 4c2acfb), which sign-off passed at
both grades in runs signoff-part150-2, signoff-part-8, signoff-tile150-3 and
signoff-tile-9. The top database's SHA-256 begins 76c90bf2a280 and the
partition's 5347ca1b0fed. The picture above was of this layout until release 2.1. The routes
keep their places, since the floorplan, the pins and the partitions' pins
did not change. The flow now counts the port budgets from sign-off's
reference register (run record agreement-1).

========== ===== ==== ======================== ============ ========================= ======== ========= ========= ========== ========
bus        level bits route                    pins, y (um) layers (% of wire)        mm a bit span (mm) repeaters hold cells stations
========== ===== ==== ======================== ============ ========================= ======== ========= ========= ========== ========
``smp_*``  P0    33   u_framer to P0 west edge 1931-2132    M2 39, M3 14, M4 45, M5 2 0.41     0.01-1.10 0-2       0-1        0
``trl_*``  P0    53   u_tables to P0 east edge 2066-2229    M2 11, M3 60, M4 27, M5 1 0.13     0.04-0.23 0         0          0
``psum_*`` P0    41   P0 east edge to u_adder  2103-2137    M2 17, M3 7, M4 76        0.62     0.47-0.74 0-1       2          0
``smp_*``  P1    33   u_framer to P1 west edge 1329-1530    M2 30, M3 19, M4 47, M5 4 0.23     0.01-0.55 0-2       0-1        0
``trl_*``  P1    53   u_tables to P1 east edge 1463-1627    M2 20, M3 49, M4 28, M5 2 0.12     0.02-0.20 0         0          0
``psum_*`` P1    41   P1 east edge to u_adder  1501-1535    M2 32, M3 43, M4 24, M5 1 0.16     0.01-0.12 0-1       3          0
``smp_*``  P2    33   u_framer to P2 west edge 727-927      M2 46, M3 13, M4 39, M5 2 0.37     0.01-0.99 0-1       0          0
``trl_*``  P2    53   u_tables to P2 east edge 861-1025     M2 15, M3 39, M4 39, M5 8 0.13     0.02-0.26 0         0          0
``psum_*`` P2    41   P2 east edge to u_adder  899-932      M2 21, M3 16, M4 60, M5 4 0.37     0.12-0.46 0-1       3-4        0
``smp_*``  P3    33   u_framer to P3 west edge 124-325      M2 27, M3 7, M4 63, M5 3  0.69     0.09-1.71 0-2       0-1        0
``trl_*``  P3    53   u_tables to P3 east edge 259-423      M2 15, M3 32, M4 47, M5 7 0.19     0.02-0.53 0         0          0
``psum_*`` P3    41   P3 east edge to u_adder  297-330      M2 29, M3 6, M4 61, M5 3  1.03     0.85-1.04 0-3       1-2        0
``so_*``   top   57   u_adder to the east pins 1225-1289    M2 9, M3 44, M4 10, M5 37 0.15     0.01-0.09 1         0          0
========== ===== ==== ======================== ============ ========================= ======== ========= ========= ========== ========

========== ===== ========== ========= =========== ==========
bus        level func setup func hold shift setup shift hold
========== ===== ========== ========= =========== ==========
``smp_*``  P0    +3.913     +0.121    +37.246     +0.121
``trl_*``  P0    +4.637     +0.201    +37.971     +0.201
``psum_*`` P0    +2.642     +0.793    +35.975     +0.793
``smp_*``  P1    +4.434     +0.117    +37.767     +0.117
``trl_*``  P1    +4.532     +0.284    +37.865     +0.284
``psum_*`` P1    +2.988     +0.842    +36.321     +0.842
``smp_*``  P2    +3.855     +0.107    +37.188     +0.107
``trl_*``  P2    +4.413     +0.335    +37.746     +0.335
``psum_*`` P2    +2.528     +0.858    +35.861     +0.858
``smp_*``  P3    +3.013     +0.139    +36.346     +0.139
``trl_*``  P3    +4.196     +0.287    +37.529     +0.287
``psum_*`` P3    +2.413     +0.771    +35.746     +0.771
``so_*``   top   +1.141     +0.198    +22.807     +0.198
========== ===== ========== ========= =========== ==========

Every partition bus keeps at least 2.41 ns of setup at 6.667 ns, so still
none needs a station. The sample bus of P3 is again the longest (1.71 mm)
and now has +3.013 ns, and the least is on the partial sums of P3
(+2.413 ns). The search output keeps +1.141 ns against its 4.333 ns budget.
Hold is least on the sample buses (+0.107 to +0.139 ns), and at most four
hold cells sit on a bit of the partial sums.

Clock arrival, mode ``func`` at the slow corner, in ns:

===== ========================= ====== ======== ====== ===== =====
clock clock pins                count  earliest latest mean  skew
===== ========================= ====== ======== ====== ===== =====
clk   registers of the top      2135   2.299    2.864  2.563 0.323
clk   registers of P0           4886   2.460    2.846  2.638 0.127
clk   registers of P1           4886   2.366    2.742  2.539 0.127
clk   registers of P2           4886   2.422    2.805  2.598 0.127
clk   registers of P3           4886   2.476    2.863  2.654 0.127
clk   SRAMs of P0               4      1.488    1.754  1.632 0.109
clk   SRAMs of P1               4      1.394    1.650  1.533 0.109
clk   SRAMs of P2               4      1.450    1.712  1.592 0.110
clk   SRAMs of P3               4      1.503    1.771  1.648 0.110
clk   table SRAMs of the top    4      1.523    1.718  1.620 0.035
hclk  registers of the top      158    0.551    0.667  0.619 0.058
===== ========================= ====== ======== ====== ===== =====

The partitions' registers are clocked on average 0.02 ns before to 0.09 ns
after the top's, and the insertion of ``clk`` grew by about 0.4 ns against
release 2.0, to 2.86 ns at the latest register.

``make crossing-record`` on speed-13 counts 285 nets across y = 1300 um east
of the partitions: 272 in the east logic region (92 on Metal2, 181 on
Metal4), none over the table SRAMs, and 13 in the strip to the outline (3 on
Metal2, 10 on Metal4), none of them inside the 5 um band. 55 nets have a
horizontal wire over a table SRAM, all on Metal5.

Release 2.1 (buses-6)
---------------------

Run buses-6 is one run of ``make bus-record`` on the databases of flow run
base-2 (commit 1fae28f), which sign-off passed at both grades in runs
signoff-part-9, signoff-part150-3, signoff-tile-10 and signoff-tile150-4. The
top database's SHA-256 begins a900b553f6bc and the partition's 7f2f13b4b6b6.
The record now times the flat netlist at both speed grades, one grade after
the other, and each session reads the tile's stand-alone SDC of its own grade,
mode and corner. The picture above was of this layout at release 2.1. The metal-only change
of release 2.1 reroutes none of these
buses (its change list, run record eco-2), so the record holds for the
released tile too.

========== ===== ==== ======================== ============ ========================= ======== ========= ========= ========== ========
bus        level bits route                    pins, y (um) layers (% of wire)        mm a bit span (mm) repeaters hold cells stations
========== ===== ==== ======================== ============ ========================= ======== ========= ========= ========== ========
``smp_*``  P0    33   u_framer to P0 west edge 1931-2132    M2 38, M3 14, M4 45, M5 3 0.39     0.01-1.12 0-2       0-1        0
``trl_*``  P0    53   u_tables to P0 east edge 2066-2229    M2 11, M3 58, M4 29, M5 2 0.13     0.04-0.22 0         0          0
``psum_*`` P0    41   P0 east edge to u_adder  2103-2137    M2 10, M3 9, M4 80        0.66     0.47-0.73 0-2       1-3        0
``smp_*``  P1    33   u_framer to P1 west edge 1329-1530    M2 34, M3 18, M4 43, M5 5 0.23     0.01-0.55 0-2       0          0
``trl_*``  P1    53   u_tables to P1 east edge 1463-1627    M2 16, M3 48, M4 32, M5 3 0.12     0.03-0.21 0         0          0
``psum_*`` P1    41   P1 east edge to u_adder  1501-1535    M2 26, M3 43, M4 29, M5 2 0.18     0.02-0.12 0-2       2-4        0
``smp_*``  P2    33   u_framer to P2 west edge 727-927      M2 41, M3 13, M4 41, M5 5 0.39     0.01-0.98 0-2       0          0
``trl_*``  P2    53   u_tables to P2 east edge 861-1025     M2 16, M3 38, M4 39, M5 6 0.13     0.02-0.25 0         0          0
``psum_*`` P2    41   P2 east edge to u_adder  899-932      M2 23, M3 21, M4 52, M5 3 0.45     0.19-0.46 0-3       3-5        0
``smp_*``  P3    33   u_framer to P3 west edge 124-325      M2 29, M3 9, M4 58, M5 4  0.71     0.10-1.71 0-2       0          0
``trl_*``  P3    53   u_tables to P3 east edge 259-423      M2 13, M3 33, M4 50, M5 4 0.19     0.02-0.56 0         0          0
``psum_*`` P3    41   P3 east edge to u_adder  297-330      M2 31, M3 10, M4 57, M5 3 1.10     0.82-1.02 0-2       3-5        0
``so_*``   top   57   u_adder to the east pins 1225-1289    M2 9, M3 48, M4 9, M5 34  0.15     0.01-0.08 1         0          0
========== ===== ==== ======================== ============ ========================= ======== ========= ========= ========== ========

========== ===== ========== ========= =========== ========== ========== ========= =========== ==========
grade            127.5 MHz                                   150 MHz
---------------- ------------------------------------------- -------------------------------------------
bus        level func setup func hold shift setup shift hold func setup func hold shift setup shift hold
========== ===== ========== ========= =========== ========== ========== ========= =========== ==========
``smp_*``  P0    +4.784     +0.199    +36.944     +0.199     +3.611     +0.199    +36.944     +0.199
``trl_*``  P0    +5.906     +0.208    +38.066     +0.208     +4.733     +0.208    +38.066     +0.208
``psum_*`` P0    +3.949     +0.694    +36.109     +0.694     +2.776     +0.694    +36.109     +0.694
``smp_*``  P1    +5.392     +0.135    +37.552     +0.135     +4.219     +0.135    +37.552     +0.135
``trl_*``  P1    +5.779     +0.211    +37.939     +0.211     +4.606     +0.211    +37.939     +0.211
``psum_*`` P1    +4.052     +0.642    +36.212     +0.642     +2.879     +0.642    +36.212     +0.642
``smp_*``  P2    +4.976     +0.119    +37.136     +0.119     +3.803     +0.119    +37.136     +0.119
``trl_*``  P2    +6.116     +0.193    +38.276     +0.193     +4.943     +0.193    +38.276     +0.193
``psum_*`` P2    +2.467     +1.185    +34.627     +1.185     +1.294     +1.185    +34.627     +1.185
``smp_*``  P3    +3.756     +0.121    +35.916     +0.121     +2.583     +0.121    +35.916     +0.121
``trl_*``  P3    +5.764     +0.150    +37.924     +0.150     +4.591     +0.150    +37.924     +0.150
``psum_*`` P3    +2.055     +1.235    +34.215     +1.235     +0.882     +1.235    +34.215     +1.235
``so_*``   top   +1.576     +0.119    +22.836     +0.119     +1.170     +0.119    +22.836     +0.119
========== ===== ========== ========= =========== ========== ========== ========= =========== ==========

Setup is at the slow corner and hold at the fast corner. At the mission's
grade every partition bus gains exactly the 1.173 ns between the two periods,
so the least func setup is +2.055 ns on the partial sums of P3 (+0.882 ns at
150 MHz), and the sample bus of P3, the longest at 1.71 mm, keeps +3.756 ns.
The search output has +1.576 ns against its 5.1 ns budget at 127.5 MHz and
+1.170 ns against 4.333 ns at 150 MHz. Hold and the shift mode do not change
with the grade. No bus needs a station at either grade. The record stops when
a grade's flat report is missing, names another grade, mode or corner, or
lacks a bus row or a slack, and ``make check-bus-record-refuses`` shows this
on copies of the record's own reports.

Release 3.2 (buses-7 and buses-square-2)
----------------------------------------

Runs buses-7 and buses-square-2 are ``make bus-record`` and ``make
square-pictures`` on the databases of flow runs base-5 and square-2 (commit
ade36eb), which sign-off passed in signoff-tile-15, signoff-tile150-9 and
signoff-tilesq-2. The top databases' SHA-256 begin 8c84bd78b300 (drop-in)
and 8c4e25ecfbbf (derivative), and the partitions' 7711fd33dc1f and
67a6871c1632, as at release 3.0. The partial sums of P3 into the final adder are the drop-in's tightest path
at 150 MHz, with +0.051 ns of flat setup slack. No bus has a station.

Drop-in (buses-7):

========== ===== ==== ======================== ============ ========================= ======== ========= ========= ========== ========
bus        level bits route                    pins, y (um) layers (% of wire)        mm a bit span (mm) repeaters hold cells stations
========== ===== ==== ======================== ============ ========================= ======== ========= ========= ========== ========
``smp_*``  P0    33   u_framer to P0 west edge 1911-2112    M2 35, M3 13, M4 49, M5 4 0.52     0.02-1.20 0-2       0-1        0
``trl_*``  P0    53   u_tables to P0 east edge 2082-2231    M2 13, M3 50, M4 37       0.14     0.03-0.54 0         0          0
``psum_*`` P0    41   P0 east edge to u_adder  2113-2146    M2 9, M3 8, M4 83         0.53     0.41-0.72 0-2       2-3        0
``smp_*``  P1    33   u_framer to P1 west edge 1309-1509    M2 27, M3 15, M4 55, M5 3 0.34     0.01-0.60 0-2       0-1        0
``trl_*``  P1    53   u_tables to P1 east edge 1480-1629    M2 21, M3 54, M4 19, M5 6 0.09     0.03-0.22 0         0          0
``psum_*`` P1    41   P1 east edge to u_adder  1510-1544    M2 33, M3 41, M4 20, M5 6 0.21     0.01-0.11 0-1       5          0
``smp_*``  P2    33   u_framer to P2 west edge 706-907      M2 40, M3 13, M4 43, M5 4 0.62     0.01-1.14 0-2       0          0
``trl_*``  P2    53   u_tables to P2 east edge 878-1026     M2 22, M3 58, M4 18, M5 2 0.09     0.02-0.25 0         0          0
``psum_*`` P2    41   P2 east edge to u_adder  908-942      M2 33, M3 20, M4 43, M5 4 0.56     0.20-0.47 0-1       6-7        0
``smp_*``  P3    33   u_framer to P3 west edge 104-305      M2 28, M3 8, M4 61, M5 2  0.72     0.09-1.31 0-1       0          0
``trl_*``  P3    53   u_tables to P3 east edge 276-424      M2 13, M3 28, M4 54, M5 5 0.19     0.02-0.45 0         0          0
``psum_*`` P3    41   P3 east edge to u_adder  306-339      M2 34, M3 9, M4 53, M5 3  1.13     0.73-1.05 0-3       4-7        0
``so_*``   top   57   u_adder to the east pins 1225-1289    M2 7, M3 46, M4 6, M5 41  0.17     0.01-0.09 1         0          0
========== ===== ==== ======================== ============ ========================= ======== ========= ========= ========== ========

========== ===== ========== ========= =========== ========== ========== ========= =========== ==========
grade            127.5 MHz                                   150 MHz
---------------- ------------------------------------------- -------------------------------------------
bus        level func setup func hold shift setup shift hold func setup func hold shift setup shift hold
========== ===== ========== ========= =========== ========== ========== ========= =========== ==========
``smp_*``  P0    +5.219     +0.131    +37.379     +0.131     +4.046     +0.131    +37.379     +0.131
``trl_*``  P0    +5.822     +0.166    +37.982     +0.166     +4.649     +0.166    +37.982     +0.166
``psum_*`` P0    +3.831     +0.798    +35.991     +0.798     +2.658     +0.798    +35.991     +0.798
``smp_*``  P1    +5.715     +0.128    +37.875     +0.128     +4.542     +0.128    +37.875     +0.128
``trl_*``  P1    +5.919     +0.205    +38.079     +0.205     +4.746     +0.205    +38.079     +0.205
``psum_*`` P1    +2.665     +1.335    +34.825     +1.335     +1.492     +1.335    +34.825     +1.335
``smp_*``  P2    +4.693     +0.124    +36.853     +0.124     +3.520     +0.124    +36.853     +0.124
``trl_*``  P2    +5.966     +0.221    +38.126     +0.221     +4.793     +0.221    +38.126     +0.221
``psum_*`` P2    +1.323     +1.557    +33.483     +1.557     +0.150     +1.557    +33.483     +1.557
``smp_*``  P3    +4.614     +0.116    +36.774     +0.116     +3.441     +0.116    +36.774     +0.116
``trl_*``  P3    +5.697     +0.226    +37.857     +0.226     +4.524     +0.226    +37.857     +0.226
``psum_*`` P3    +1.224     +1.568    +33.384     +1.568     +0.051     +1.568    +33.384     +1.568
``so_*``   top   +1.629     +0.210    +22.888     +0.210     +1.223     +0.210    +22.888     +0.210
========== ===== ========== ========= =========== ========== ========== ========= =========== ==========

Derivative (buses-square-2), at its one grade:

========== ===== ==== ======================== ============ ========================== ======== ========= ========= ========== ========
bus        level bits route                    pins, y (um) layers (% of wire)         mm a bit span (mm) repeaters hold cells stations
========== ===== ==== ======================== ============ ========================== ======== ========= ========= ========== ========
``smp_*``  P0    33   u_framer to P0 west edge 1792-1961    M2 29, M3 14, M4 52, M5 5  0.56     0.01-1.18 0-2       0          0
``trl_*``  P0    53   u_tables to P0 east edge 1945-2055    M2 15, M3 29, M4 55, M5 1  0.16     0.01-0.57 0         0          0
``psum_*`` P0    41   P0 east edge to u_adder  1985-2019    M2 14, M3 6, M4 80         0.70     0.51-0.80 0-1       2-3        0
``smp_*``  P1    33   u_framer to P1 west edge 1223-1393    M2 25, M3 13, M4 56, M5 7  0.45     0.01-0.55 0-2       0          0
``trl_*``  P1    53   u_tables to P1 east edge 1376-1487    M2 13, M3 49, M4 32, M5 6  0.10     0.01-0.26 0         0          0
``psum_*`` P1    41   P1 east edge to u_adder  1417-1450    M2 22, M3 35, M4 41, M5 2  0.13     0.01-0.20 0-1       3          0
``smp_*``  P2    33   u_framer to P2 west edge 655-825      M2 40, M3 17, M4 35, M5 7  0.54     0.03-0.78 0-2       0          0
``trl_*``  P2    53   u_tables to P2 east edge 808-919      M2 17, M3 58, M4 21, M5 4  0.09     0.01-0.16 0         0          0
``psum_*`` P2    41   P2 east edge to u_adder  848-882      M2 13, M3 21, M4 52, M5 14 0.30     0.07-0.36 0-2       3-4        0
``smp_*``  P3    33   u_framer to P3 west edge 87-257       M2 21, M3 12, M4 61, M5 6  0.74     0.05-1.25 0-2       0          0
``trl_*``  P3    53   u_tables to P3 east edge 240-351      M2 15, M3 30, M4 50, M5 6  0.16     0.01-0.35 0         0          0
``psum_*`` P3    41   P3 east edge to u_adder  280-314      M2 27, M3 7, M4 55, M5 11  0.88     0.52-0.89 0-1       3-4        0
``so_*``   top   57   u_adder to the east pins 1113-1177    M2 30, M3 52, M4 16, M5 1  0.11     0.01-0.09 1         0          0
========== ===== ==== ======================== ============ ========================== ======== ========= ========= ========== ========

========== ===== ========== ========= =========== ==========
grade            127.5 MHz
---------------- -------------------------------------------
bus        level func setup func hold shift setup shift hold
========== ===== ========== ========= =========== ==========
``smp_*``  P0    +4.611     +0.140    +36.771     +0.140
``trl_*``  P0    +5.387     +0.295    +37.547     +0.295
``psum_*`` P0    +4.261     +0.530    +36.421     +0.530
``smp_*``  P1    +5.379     +0.153    +37.539     +0.153
``trl_*``  P1    +5.667     +0.288    +37.827     +0.288
``psum_*`` P1    +4.385     +0.701    +36.545     +0.701
``smp_*``  P2    +5.270     +0.111    +37.430     +0.111
``trl_*``  P2    +6.162     +0.243    +38.322     +0.243
``psum_*`` P2    +3.419     +0.971    +35.579     +0.971
``smp_*``  P3    +4.062     +0.492    +36.222     +0.492
``trl_*``  P3    +4.882     +0.673    +37.042     +0.673
``psum_*`` P3    +3.348     +0.614    +35.508     +0.614
``so_*``   top   +1.654     +0.259    +22.914     +0.259
========== ===== ========== ========= =========== ==========


Release 3.3 (buses-8 and buses-square-3)
----------------------------------------

Runs buses-8 and buses-square-3 are ``make pictures`` and ``make
square-pictures`` on the databases of flow runs base-6 and square-3 (design
commit 405182d). The top databases' SHA-256 begin cec63a8eaaed (drop-in) and
7c0a03767a66 (derivative), and the partitions' are release 3.0's. The
picture above shows the drop-in. Its tightest bus at 150 MHz is now the
partial sums of P0, with +0.370 ns of flat setup slack, and P3's have
+0.431 ns. No bus has a station.

Drop-in (buses-8):

========== ===== ==== ======================== ============ ========================== ======== ========= ========= ========== ========
bus        level bits route                    pins, y (um) layers (% of wire)         mm a bit span (mm) repeaters hold cells stations
========== ===== ==== ======================== ============ ========================== ======== ========= ========= ========== ========
``smp_*``  P0    33   u_framer to P0 west edge 1911-2112    M2 31, M3 14, M4 50, M5 4  0.55     0.02-1.22 0-3       0-1        0
``trl_*``  P0    53   u_tables to P0 east edge 2082-2231    M2 14, M3 52, M4 33, M5 2  0.13     0.03-0.42 0         0          0
``psum_*`` P0    41   P0 east edge to u_adder  2113-2146    M2 17, M3 18, M4 62, M5 2  0.60     0.33-0.66 0-12      0-8        0
``smp_*``  P1    33   u_framer to P1 west edge 1309-1509    M2 32, M3 15, M4 44, M5 8  0.45     0.04-0.60 0-2       0-1        0
``trl_*``  P1    53   u_tables to P1 east edge 1480-1629    M2 15, M3 28, M4 50, M5 7  0.16     0.03-0.25 0         0          0
``psum_*`` P1    41   P1 east edge to u_adder  1510-1544    M2 26, M3 42, M4 24, M5 8  0.34     0.01-0.14 0-11      0-8        0
``smp_*``  P2    33   u_framer to P2 west edge 706-907      M2 40, M3 15, M4 40, M5 5  0.58     0.05-1.07 0-1       0-1        0
``trl_*``  P2    53   u_tables to P2 east edge 878-1026     M2 25, M3 46, M4 27, M5 3  0.11     0.02-0.17 0         0          0
``psum_*`` P2    41   P2 east edge to u_adder  908-942      M2 27, M3 20, M4 41, M5 12 0.67     0.13-0.54 2-11      0-7        0
``smp_*``  P3    33   u_framer to P3 west edge 104-305      M2 24, M3 8, M4 64, M5 4   0.87     0.31-1.51 0-1       0          0
``trl_*``  P3    53   u_tables to P3 east edge 276-424      M2 28, M3 31, M4 36, M5 4  0.17     0.02-0.56 0         0          0
``psum_*`` P3    41   P3 east edge to u_adder  306-339      M2 27, M3 14, M4 55, M5 5  1.25     0.55-1.09 2-9       1-8        0
``so_*``   top   57   u_adder to the east pins 1225-1289    M2 8, M3 47, M4 8, M5 37   0.16     0.01-0.09 1         0          0
========== ===== ==== ======================== ============ ========================== ======== ========= ========= ========== ========

========== ===== ========== ========= =========== ========== ========== ========= =========== ==========
grade            127.5 MHz                                   150 MHz
---------------- ------------------------------------------- -------------------------------------------
bus        level func setup func hold shift setup shift hold func setup func hold shift setup shift hold
========== ===== ========== ========= =========== ========== ========== ========= =========== ==========
``smp_*``  P0    +4.496     +0.146    +36.656     +0.146     +3.323     +0.146    +36.656     +0.146
``trl_*``  P0    +5.711     +0.213    +37.871     +0.213     +4.538     +0.213    +37.871     +0.213
``psum_*`` P0    +1.543     +0.546    +33.703     +0.546     +0.370     +0.546    +33.703     +0.546
``smp_*``  P1    +5.469     +0.126    +37.629     +0.126     +4.296     +0.126    +37.629     +0.126
``trl_*``  P1    +5.759     +0.243    +37.919     +0.243     +4.586     +0.243    +37.919     +0.243
``psum_*`` P1    +1.624     +0.435    +33.784     +0.435     +0.451     +0.435    +33.784     +0.435
``smp_*``  P2    +4.779     +0.114    +36.939     +0.114     +3.606     +0.114    +36.939     +0.114
``trl_*``  P2    +6.010     +0.197    +38.170     +0.197     +4.837     +0.197    +38.170     +0.197
``psum_*`` P2    +1.572     +0.662    +33.732     +0.662     +0.399     +0.662    +33.732     +0.662
``smp_*``  P3    +3.908     +0.553    +36.068     +0.553     +2.735     +0.553    +36.068     +0.553
``trl_*``  P3    +4.573     +0.664    +36.733     +0.664     +3.400     +0.664    +36.733     +0.664
``psum_*`` P3    +1.604     +0.778    +33.764     +0.778     +0.431     +0.778    +33.764     +0.778
``so_*``   top   +1.489     +0.227    +22.749     +0.227     +1.083     +0.227    +22.749     +0.227
========== ===== ========== ========= =========== ========== ========== ========= =========== ==========

Derivative (buses-square-3), at its one grade:

========== ===== ==== ======================== ============ ========================== ======== ========= ========= ========== ========
bus        level bits route                    pins, y (um) layers (% of wire)         mm a bit span (mm) repeaters hold cells stations
========== ===== ==== ======================== ============ ========================== ======== ========= ========= ========== ========
``smp_*``  P0    33   u_framer to P0 west edge 1792-1961    M2 32, M3 17, M4 43, M5 8  0.54     0.01-1.23 0-4       0-1        0
``trl_*``  P0    53   u_tables to P0 east edge 1945-2055    M2 18, M3 31, M4 49, M5 1  0.18     0.01-0.61 0-3       0-1        0
``psum_*`` P0    41   P0 east edge to u_adder  1985-2019    M2 15, M3 6, M4 79, M5 1   0.67     0.49-0.81 0-2       1-2        0
``smp_*``  P1    33   u_framer to P1 west edge 1223-1393    M2 31, M3 14, M4 47, M5 8  0.44     0.02-0.52 0-1       0          0
``trl_*``  P1    53   u_tables to P1 east edge 1376-1487    M2 19, M3 48, M4 29, M5 4  0.11     0.01-0.24 0         0          0
``psum_*`` P1    41   P1 east edge to u_adder  1417-1450    M2 24, M3 39, M4 34, M5 3  0.13     0.02-0.18 0-1       1-3        0
``smp_*``  P2    33   u_framer to P2 west edge 655-825      M2 34, M3 14, M4 45, M5 7  0.47     0.03-0.91 0-1       0          0
``trl_*``  P2    53   u_tables to P2 east edge 808-919      M2 19, M3 60, M4 19, M5 3  0.09     0.02-0.13 0         0          0
``psum_*`` P2    41   P2 east edge to u_adder  848-882      M2 12, M3 18, M4 42, M5 28 0.42     0.04-0.39 0-2       3-5        0
``smp_*``  P3    33   u_framer to P3 west edge 87-257       M2 30, M3 9, M4 55, M5 5   0.83     0.08-1.29 0-1       0          0
``trl_*``  P3    53   u_tables to P3 east edge 240-351      M2 16, M3 32, M4 46, M5 6  0.15     0.01-0.38 0         0          0
``psum_*`` P3    41   P3 east edge to u_adder  280-314      M2 27, M3 7, M4 54, M5 13  0.92     0.22-0.85 0-3       0-3        0
``so_*``   top   57   u_adder to the east pins 1113-1177    M2 34, M3 47, M4 18        0.12     0.01-0.09 1         0          0
========== ===== ==== ======================== ============ ========================== ======== ========= ========= ========== ========

========== ===== ========== ========= =========== ==========
grade            127.5 MHz
---------------- -------------------------------------------
bus        level func setup func hold shift setup shift hold
========== ===== ========== ========= =========== ==========
``smp_*``  P0    +4.454     +0.142    +36.614     +0.142
``trl_*``  P0    +5.560     +0.138    +37.720     +0.138
``psum_*`` P0    +3.916     +0.617    +36.076     +0.617
``smp_*``  P1    +4.781     +0.212    +36.941     +0.212
``trl_*``  P1    +5.737     +0.227    +37.897     +0.227
``psum_*`` P1    +4.078     +0.378    +36.238     +0.378
``smp_*``  P2    +5.248     +0.211    +37.408     +0.211
``trl_*``  P2    +5.710     +0.228    +37.870     +0.228
``psum_*`` P2    +2.524     +0.999    +34.684     +0.999
``smp_*``  P3    +3.827     +0.491    +35.987     +0.491
``trl_*``  P3    +5.227     +0.507    +37.387     +0.507
``psum_*`` P3    +4.848     +0.251    +37.008     +0.251
``so_*``   top   +1.653     +0.151    +22.913     +0.150
========== ===== ========== ========= =========== ==========


Square-slot derivative
----------------------

The derivative (*Wexford-DEDISP plan*, Square-slot derivative) has the same
buses in another floorplan. The tables come from run buses-square-1, the bus
record of flow run square-1 at its one grade, 127.5 MHz, made by ``make
square-pictures`` (``scripts/bus_record.tcl`` and flat timing of both levels
with extracted wires). Every bus is in top-level area and has no station.

========== ===== ==== ======================== ============ ========================== ======== ========= ========= ========== ========
bus        level bits route                    pins, y (um) layers (% of wire)         mm a bit span (mm) repeaters hold cells stations
========== ===== ==== ======================== ============ ========================== ======== ========= ========= ========== ========
``smp_*``  P0    33   u_framer to P0 west edge 1792-1961    M2 38, M3 14, M4 44, M5 4  0.44     0.01-1.14 0-1       0-1        0
``trl_*``  P0    53   u_tables to P0 east edge 1945-2055    M2 8, M3 34, M4 54, M5 4   0.26     0.03-0.59 0-1       0          0
``psum_*`` P0    41   P0 east edge to u_adder  1985-2019    M2 17, M3 5, M4 78, M5 1   0.71     0.55-0.95 0-1       0          0
``smp_*``  P1    33   u_framer to P1 west edge 1223-1393    M2 23, M3 16, M4 57, M5 4  0.25     0.01-0.51 0-1       0          0
``trl_*``  P1    53   u_tables to P1 east edge 1376-1487    M2 15, M3 41, M4 34, M5 11 0.14     0.02-0.25 0-1       0          0
``psum_*`` P1    41   P1 east edge to u_adder  1417-1450    M2 14, M3 24, M4 50, M5 12 0.12     0.01-0.38 0-2       0-1        0
``smp_*``  P2    33   u_framer to P2 west edge 655-825      M2 36, M3 14, M4 44, M5 5  0.50     0.02-0.98 0-1       0          0
``trl_*``  P2    53   u_tables to P2 east edge 808-919      M2 23, M3 40, M4 20, M5 17 0.18     0.03-0.19 0-2       0-1        0
``psum_*`` P2    41   P2 east edge to u_adder  848-882      M2 9, M3 18, M4 56, M5 16  0.22     0.06-0.40 0-3       0-1        0
``smp_*``  P3    33   u_framer to P3 west edge 87-257       M2 22, M3 8, M4 68, M5 3   0.49     0.04-1.43 0-1       0          0
``trl_*``  P3    53   u_tables to P3 east edge 240-351      M2 17, M3 28, M4 46, M5 9  0.17     0.01-0.47 0-1       0          0
``psum_*`` P3    41   P3 east edge to u_adder  280-314      M2 22, M3 5, M4 63, M5 11  0.79     0.58-0.85 0         0          0
``so_*``   top   57   u_adder to the east pins 1113-1177    M2 29, M3 45, M4 23, M5 3  0.15     0.01-0.08 0-3       0-1        0
========== ===== ==== ======================== ============ ========================== ======== ========= ========= ========== ========

========== ===== ========== ========= =========== ==========
grade            127.5 MHz
---------------- -------------------------------------------
bus        level func setup func hold shift setup shift hold
========== ===== ========== ========= =========== ==========
``smp_*``  P0    +4.572     +0.233    +36.732     +0.233
``trl_*``  P0    +5.645     +0.134    +37.805     +0.134
``psum_*`` P0    +5.063     +0.306    +37.223     +0.306
``smp_*``  P1    +5.522     +0.145    +37.682     +0.145
``trl_*``  P1    +5.804     +0.136    +37.964     +0.136
``psum_*`` P1    +5.144     +0.339    +37.304     +0.339
``smp_*``  P2    +5.330     +0.138    +37.490     +0.138
``trl_*``  P2    +5.537     +0.092    +37.697     +0.092
``psum_*`` P2    +5.193     +0.360    +37.353     +0.360
``smp_*``  P3    +4.621     +0.345    +36.781     +0.345
``trl_*``  P3    +5.636     +0.290    +37.796     +0.290
``psum_*`` P3    +5.301     +0.270    +37.461     +0.270
``so_*``   top   +1.510     +0.170    +22.770     +0.170
========== ===== ========== ========= =========== ==========

The longest sample bus is P3's, up to 1.43 mm, which is more than the plan's
estimate of 1.1 mm because the framer sits at the partition stack's mid-height
and P3's pins at the south end of its west edge. It keeps 4.62 ns of setup.
The partial sums of P0 and P3 run up to 0.95 mm to the final adder. The
search output runs at most 0.08 mm from its registers to the east pins.
