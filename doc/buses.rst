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
one command and a paste of the tables. The target never starts a layout stage. It reads
the databases as they stand.

The figures below come from the databases that sign-off passed in runs
signoff-part-6 and signoff-tile-7, recorded at commit fa2497d. The top
database was written on 2026-12-23 at 06:18 UTC and its SHA-256 begins
3cfb5392c860, and the partition database begins b62878639af8. One run of
``make bus-record`` on those databases gave every figure in this record.
The record of release 1.0 was taken on the top database c287a4d0e510
(signoff-tile-6), before flat timing read the stand-alone SDC.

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
``smp_*``  P0    33   u_framer to P0 west edge 1934-2115    M2 20, M3 25, M4 53, M5 1 0.25     0.01-0.51 0-3       0-1        0
``trl_*``  P0    53   u_tables to P0 east edge 2083-2235    M2 18, M3 45, M4 37       0.16     0.03-0.48 0-2       0          0
``psum_*`` P0    41   P0 east edge to u_adder  2120-2154    M2 10, M3 4, M4 86        0.63     0.50-0.76 0         0          0
``smp_*``  P1    33   u_framer to P1 west edge 1331-1513    M2 21, M3 14, M4 60, M5 5 0.35     0.01-0.56 0-3       0-1        0
``trl_*``  P1    53   u_tables to P1 east edge 1481-1633    M2 23, M3 56, M4 19, M5 2 0.09     0.03-0.21 0-1       0          0
``psum_*`` P1    41   P1 east edge to u_adder  1518-1551    M2 23, M3 52, M4 25       0.06     0.01-0.14 0-1       0-1        0
``smp_*``  P2    33   u_framer to P2 west edge 729-911      M2 25, M3 15, M4 56, M5 3 0.20     0.01-0.75 0         0          0
``trl_*``  P2    53   u_tables to P2 east edge 879-1031     M2 26, M3 70, M4 4        0.07     0.02-0.10 0         0          0
``psum_*`` P2    41   P2 east edge to u_adder  916-949      M2 11, M3 7, M4 75, M5 7  0.41     0.29-0.47 0-3       0-1        0
``smp_*``  P3    33   u_framer to P3 west edge 127-308      M2 15, M3 11, M4 71, M5 2 0.46     0.11-1.36 0-4       0-1        0
``trl_*``  P3    53   u_tables to P3 east edge 276-428      M2 14, M3 35, M4 47, M5 4 0.21     0.02-0.50 0-3       0-1        0
``psum_*`` P3    41   P3 east edge to u_adder  313-347      M2 26, M3 5, M4 62, M5 7  1.08     0.92-1.11 1         0          0
``so_*``   top   57   u_adder to the east pins 1225-1289    M2 9, M3 41, M4 8, M5 42  0.15     0.01-0.10 1         0          0
========== ===== ==== ======================== ============ ========================= ======== ========= ========= ========== ========

Every bus is routed on Metal2 to Metal5 and in top-level area, since the
partitions' abstracts block the routing layers over their outline (the
record's wire extents stay outside the outlines but for the pin access).
The sample buses and partial sums run north and south mostly on Metal4,
except the partial sums of P1, which are short and mostly on Metal3. The
trial buses run mostly on Metal3, except P3's, which has more on Metal4.
On their way north to the adder the partial sums of P2 and P3 cross the
table column and reach the die margin east of it (their wires extend to
x = 2051 um in the record), as the picture shows. The largest span is
1.36 mm (sample bus of P3), inside the 1.5 mm that the plan budgeted for
the sample buses, and the partial sums reach 1.11 mm (P3) against their
1.4 mm. No bit has more than four repeaters, and no bus has a station.

Slack
-----

The slack is the worst of each group, setup at the slow corner and hold at
the fast corner, in ns. The timing uses 5% on-chip variation and 235 ps of
setup and 50 ps of hold uncertainty. Shift mode runs at 40 ns, so its setup
slack is large.

========== ===== ========== ========= =========== ==========
bus        level func setup func hold shift setup shift hold
========== ===== ========== ========= =========== ==========
``smp_*``  P0    +5.747     +0.119    +37.906     +0.119
``trl_*``  P0    +5.921     +0.123    +38.081     +0.123
``psum_*`` P0    +4.995     +0.395    +37.155     +0.395
``smp_*``  P1    +5.484     +0.118    +37.644     +0.118
``trl_*``  P1    +6.033     +0.118    +38.193     +0.118
``psum_*`` P1    +5.852     +0.287    +38.012     +0.287
``smp_*``  P2    +5.638     +0.134    +37.798     +0.134
``trl_*``  P2    +6.110     +0.213    +38.270     +0.213
``psum_*`` P2    +5.052     +0.325    +37.212     +0.325
``smp_*``  P3    +5.266     +0.130    +37.426     +0.130
``trl_*``  P3    +5.499     +0.129    +37.659     +0.129
``psum_*`` P3    +4.032     +0.679    +36.192     +0.679
``so_*``   top   +1.493     +0.125    +22.753     +0.125
========== ===== ========== ========= =========== ==========

Every partition bus keeps more than 4.0 ns of setup slack, so none needs a
station. The smallest hold margins are on the four sample buses and on the
trial buses of P0, P1 and P3 (0.118 to 0.134 ns). All of them end in a
partition, and every partition's registers are clocked after the top's (see
below). The search output has 0.125 ns. Hold repair put at most one delay
cell on a bit, and none on the trial buses of P0, P1 and P2, the sample bus
of P2, the partial sums of P0 and P3 or the search output.

The ``so_*`` figures count the output delay of 5.1 ns from the clock
arrival at the reference register that the tile's stand-alone SDC names,
``u_framer.buffer[624]`` at the slow corner (2.534 ns on average in this
run) and ``u_framer.smp_data[115]`` at the fast corner (1.015 ns). Timed
with the same SDC, the tile's own database gives the same ``so_*`` setup of
1.493 ns in the SDC comparison of the hand-off of commit fa2497d. Sign-off
of the same layout leaves ``so_*`` +1.716 ns of setup at the slow corner
(signoff-tile-7). These are the project's own flat timing figures, not
sign-off's.

Clock arrival in the same run, mode ``func`` at the slow corner
(``build/buses/flat/func_slow.txt``), is given below. Earliest and latest
are the early and late arrivals with the 5% derate, the mean is the average
of the two, and the skew is the spread of the late arrivals, without
removal of common path pessimism.

===== ========================= ====== ======== ====== ===== ===== ========
clock clock pins                count  earliest latest mean  skew  note
===== ========================= ====== ======== ====== ===== ===== ========
clk   registers of the top      2126   2.302    2.771  2.536 0.179
clk   registers of both levels  21670  2.302    2.987  2.649 0.395
clk   registers of P0           4886   2.486    2.941  2.706 0.146
clk   registers of P1           4886   2.394    2.839  2.609 0.146
clk   registers of P2           4886   2.367    2.810  2.581 0.146
clk   registers of P3           4886   2.527    2.987  2.749 0.146
clk   SRAMs of P0               4      1.554    1.866  1.724 0.127 advanced
clk   SRAMs of P1               4      1.462    1.764  1.627 0.127 advanced
clk   SRAMs of P2               4      1.435    1.734  1.598 0.127 advanced
clk   SRAMs of P3               4      1.596    1.912  1.767 0.127 advanced
clk   table SRAMs of the top    4      1.333    1.633  1.487 0.145 advanced
hclk  registers of the top      158    0.537    0.655  0.607 0.048
===== ========================= ====== ======== ====== ===== ===== ========

All figures are in ns. Every partition's registers are clocked after the
top's, from 0.05 ns (P2) to 0.21 ns (P3) later on average, inside the 0.5 ns
of skew between the levels that the port budgets allow. In release 1.0 the
registers of P3 came 0.29 ns before the top's. On average the SRAMs of each
partition lead its registers by 0.98 ns, and the table SRAMs lead the top's
registers by 1.05 ns.
