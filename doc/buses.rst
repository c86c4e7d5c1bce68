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
read once for each instance). Flat timing reads each corner's parasitics
with the capacitance of maximum or minimum RC, as sign-off does, which is
1.12 times the extracted value at the slow corner and 0.88 times at the fast
corner. The target writes ``build/buses/record.txt`` and the two tables
below as ``build/buses/table.rst``, so the record of a new layout is this
one command and a paste of the tables. The target never starts a layout stage. It reads
the databases as they stand.

The figures below come from the databases that sign-off passed in runs
signoff-part-6 and signoff-tile-6, recorded at commit 4a65eb0. The top
database was written on 2026-12-23 at 01:38 UTC and its SHA-256 begins
c287a4d0e510, and the partition database begins b62878639af8. One run of
``make bus-record`` on those databases gave every figure in this record.

Route and wires
---------------

The tile picture draws every bus in its own colour (sample buses red, trial
buses green, partial sums blue and the search output purple) over the routed
top, from the wires that the record decodes. ``make pictures`` draws it with
the partition picture after ``make bus-record``, and copies both to
``doc/images``.

.. image:: images/dedisp_tile.png
   :alt: dedisp_tile, routed: partitions P0 to P3 with their SRAM rows, the four table SRAMs along the east edge, and the long buses in colour


The route names the unit of the register at the far end: ``u_framer`` is
the sample launch in the west strip, ``u_tables`` the trial launch beside
the table SRAMs and ``u_adder`` the partial-sum capture and final adder in
the east region. The pins' y range is in tile coordinates. The layer shares
are of the bus's whole routed wire length, and "mm a bit" is that length
over the bits. The span is the Manhattan distance from the register's pin
to the partition pin, smallest to largest bit. Repeaters are the buffers and
inverters on one bit, hold cells are the delay cells that hold repair put
there, and a station would be any register between the pin and the bus's
own launch or capture register.

========== ===== ==== ======================== ============ ========================== ======== ========= ========= ========== ========
bus        level bits route                    pins, y (um) layers (% of wire)         mm a bit span (mm) repeaters hold cells stations
========== ===== ==== ======================== ============ ========================== ======== ========= ========= ========== ========
``smp_*``  P0    33   u_framer to P0 west edge 2024-2206    M2 18, M3 10, M4 70, M5 2  0.42     0.14-0.89 0-3       0          0
``trl_*``  P0    53   u_tables to P0 east edge 2174-2326    M2 13, M3 57, M4 20, M5 10 0.26     0.09-0.59 0-2       0-1        0
``psum_*`` P0    41   P0 east edge to u_adder  2211-2244    M2 22, M3 3, M4 73, M5 1   0.80     0.62-0.95 0-2       0-1        0
``smp_*``  P1    33   u_framer to P1 west edge 1422-1604    M2 14, M3 16, M4 59, M5 11 0.34     0.01-0.46 0-3       0-1        0
``trl_*``  P1    53   u_tables to P1 east edge 1572-1724    M2 17, M3 72, M4 3, M5 8   0.26     0.01-0.28 0-3       2-3        0
``psum_*`` P1    41   P1 east edge to u_adder  1609-1642    M2 9, M3 18, M4 68, M5 6   0.12     0.01-0.39 0         0          0
``smp_*``  P2    33   u_framer to P2 west edge 820-1001     M2 26, M3 18, M4 48, M5 7  0.27     0.01-0.71 0-2       0          0
``trl_*``  P2    53   u_tables to P2 east edge 969-1121     M2 24, M3 60, M4 15, M5 2  0.22     0.02-0.27 0-1       2-3        0
``psum_*`` P2    41   P2 east edge to u_adder  1006-1040    M2 11, M3 12, M4 74, M5 3  0.18     0.02-0.42 0         0          0
``smp_*``  P3    33   u_framer to P3 west edge 218-399      M2 19, M3 7, M4 69, M5 5   0.61     0.27-0.82 0-1       0          0
``trl_*``  P3    53   u_tables to P3 east edge 367-519      M2 33, M3 32, M4 33, M5 2  0.18     0.01-0.67 0         0          0
``psum_*`` P3    41   P3 east edge to u_adder  404-438      M2 8, M3 6, M4 86          0.61     0.46-0.89 0-1       0-1        0
``so_*``   top   57   u_adder to the east pins 1280-1415    M2 16, M3 66, M4 6, M5 11  0.13     0.01-0.07 0         1          0
========== ===== ==== ======================== ============ ========================== ======== ========= ========= ========== ========

Every bus is routed on Metal2 to Metal5 and in top-level area, since the
partitions' abstracts block the routing layers over their outline (the
record's wire extents stay outside the outlines but for the pin access).
The sample buses and partial sums run north and south mostly on Metal4, and
the trial buses mostly on Metal3, except P3's, which spreads evenly over
Metal2 to Metal4. The largest span is 0.95 mm (partial sums of P0), well
inside the 1.5 mm and 1.4 mm that the plan budgeted for the sample and
partial-sum buses. No bit has more than three repeaters, and no bus has a
station.

Slack
-----

The slack is the worst of each group, setup at the slow corner and hold at
the fast corner, in ns. The timing uses 5% on-chip variation and 235 ps of
setup and 50 ps of hold uncertainty. Shift mode runs at 40 ns, so its setup
slack is large.

========== ===== ========== ========= =========== ==========
bus        level func setup func hold shift setup shift hold
========== ===== ========== ========= =========== ==========
``smp_*``  P0    +4.946     +0.146    +37.106     +0.146
``trl_*``  P0    +5.631     +0.140    +37.791     +0.140
``psum_*`` P0    +4.673     +0.673    +36.833     +0.673
``smp_*``  P1    +5.472     +0.149    +37.632     +0.149
``trl_*``  P1    +4.487     +0.503    +36.647     +0.503
``psum_*`` P1    +5.491     +0.385    +37.651     +0.385
``smp_*``  P2    +5.667     +0.124    +37.827     +0.124
``trl_*``  P2    +4.345     +0.561    +36.505     +0.561
``psum_*`` P2    +5.531     +0.347    +37.691     +0.347
``smp_*``  P3    +4.846     +0.455    +37.006     +0.455
``trl_*``  P3    +5.393     +0.222    +37.553     +0.222
``psum_*`` P3    +5.159     +0.350    +37.319     +0.350
``so_*``   top   +1.162     +0.047    +22.422     +0.047
========== ===== ========== ========= =========== ==========

Every partition bus keeps more than 4.3 ns of setup slack, so none needs a
station. The smallest hold margin of all is on the search output (0.047 ns).
Among the partition buses the smallest are on the sample buses of P2, P0
and P1 and on the trial bus of P0 (0.124 to 0.149 ns), and all four end in
a partition whose registers are clocked after the top's (see below). Hold
repair put two or three delay cells on every bit of the trial buses of P1
and P2, whose spans stay under 0.28 mm, and one on every bit of the search
output. The trial bus and partial sums of P0, the sample bus of P1 and the
partial sums of P3 have at most one on a bit.

The ``so_*`` figure counts the output delay of 5.1 ns from the mean clock
arrival of every register in the flat run, partitions included. The top's
own sign-off counts it from the top's registers alone. In the flat run that
mean lies 0.07 ns later at the slow corner (2.888 ns against 2.818 ns) and
0.10 ns later at the fast corner (1.360 ns against 1.258 ns), so the flat
run reads the setup of ``so_*`` looser and its hold tighter than the top's
own sign-off, by about that much. These are the project's own flat timing
figures, not sign-off's.

Clock arrival in the same run, mode ``func`` at the slow corner
(``build/buses/flat/func_slow.txt``), is given below. Earliest and latest
are the early and late arrivals with the 5% derate, the mean is the average
of the two, and the skew is the spread of the late arrivals, without
removal of common path pessimism.

===== ========================= ====== ======== ====== ===== ===== ========
clock clock pins                count  earliest latest mean  skew  note
===== ========================= ====== ======== ====== ===== ===== ========
clk   registers of the top      2126   2.517    3.090  2.818 0.233
clk   registers of both levels  21670  2.318    3.308  2.888 0.695
clk   registers of P0           4886   2.802    3.308  3.047 0.146
clk   registers of P1           4886   2.787    3.291  3.031 0.146
clk   registers of P2           4886   2.732    3.229  2.973 0.146
clk   registers of P3           4886   2.318    2.759  2.531 0.146
clk   SRAMs of P0               4      1.870    2.233  2.065 0.127 advanced
clk   SRAMs of P1               4      1.855    2.216  2.049 0.127 advanced
clk   SRAMs of P2               4      1.800    2.154  1.990 0.127 advanced
clk   SRAMs of P3               4      1.386    1.684  1.549 0.127 advanced
clk   table SRAMs of the top    4      1.632    1.877  1.750 0.036 advanced
hclk  registers of the top      158    0.443    0.527  0.488 0.023
===== ========================= ====== ======== ====== ===== ===== ========

All figures are in ns. The registers of P3 are clocked 0.44 to 0.52 ns
earlier than those of P0, P1 and P2. The partitions' registers lie between
0.29 ns earlier (P3) and 0.23 ns later (P0) than the top's registers, inside
the 0.5 ns of skew between the levels that the port budgets allow. On
average the SRAMs of each partition lead its registers by 0.98 ns, and the
table SRAMs lead the top's registers by 1.07 ns.
