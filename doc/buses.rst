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
fast corners, with each level's final netlist and corner parasitics, the
partition's read once for each instance). The target writes
``build/buses/record.txt`` and the two tables below as
``build/buses/table.rst``, so the record of a new layout is this one command
and a paste of the tables. The target never starts a layout stage. It reads
the databases as they stand.

The figures below come from the top database written on 2026-12-23 at 01:33
UTC, when the newest commit was 74d99cf, over the partition written at 01:12
UTC (newest commit 78a1509). They will be taken again on the signed-off
layout.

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
``smp_*``  P0    33   u_framer to P0 west edge 2024-2206    M2 17, M3 9, M4 71, M5 2   0.42     0.14-0.89 0-3       0          0
``trl_*``  P0    53   u_tables to P0 east edge 2174-2326    M2 10, M3 58, M4 21, M5 11 0.25     0.09-0.59 0         0          0
``psum_*`` P0    41   P0 east edge to u_adder  2211-2244    M2 22, M3 3, M4 73, M5 1   0.80     0.62-0.95 0-2       0-1        0
``smp_*``  P1    33   u_framer to P1 west edge 1422-1604    M2 13, M3 16, M4 60, M5 11 0.33     0.01-0.46 0-3       0-1        0
``trl_*``  P1    53   u_tables to P1 east edge 1572-1724    M2 17, M3 72, M4 3, M5 8   0.26     0.01-0.28 0-3       2-3        0
``psum_*`` P1    41   P1 east edge to u_adder  1609-1642    M2 9, M3 18, M4 68, M5 6   0.12     0.01-0.39 0         0          0
``smp_*``  P2    33   u_framer to P2 west edge 820-1001     M2 27, M3 18, M4 48, M5 7  0.26     0.01-0.71 0-2       0          0
``trl_*``  P2    53   u_tables to P2 east edge 969-1121     M2 24, M3 60, M4 14, M5 2  0.22     0.02-0.27 0-1       2-3        0
``psum_*`` P2    41   P2 east edge to u_adder  1006-1040    M2 13, M3 12, M4 72, M5 3  0.18     0.02-0.42 0         0          0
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
``smp_*``  P0    +4.397     +0.399    +36.557     +0.399
``trl_*``  P0    +5.395     +0.284    +37.555     +0.284
``psum_*`` P0    +5.247     +0.306    +37.407     +0.306
``smp_*``  P1    +5.434     +0.131    +37.595     +0.131
``trl_*``  P1    +4.411     +0.574    +36.571     +0.574
``psum_*`` P1    +5.580     +0.323    +37.740     +0.323
``smp_*``  P2    +5.678     +0.122    +37.838     +0.122
``trl_*``  P2    +4.317     +0.594    +36.477     +0.594
``psum_*`` P2    +5.553     +0.319    +37.713     +0.319
``smp_*``  P3    +4.894     +0.425    +37.054     +0.425
``trl_*``  P3    +5.401     +0.225    +37.561     +0.225
``psum_*`` P3    +5.151     +0.346    +37.311     +0.346
``so_*``   top   +1.082     +0.187    +22.342     +0.187
========== ===== ========== ========= =========== ==========

Every partition bus keeps more than 4.3 ns of setup slack, so none needs a
station. The smallest hold margins are on the sample buses of P1 and P2
(0.13 and 0.12 ns). Every bit of the trial buses of P1 and P2 carries two
or three hold cells, since the registers of those partitions are clocked
later than the trial launch (see below).

The ``so_*`` figure counts the output delay of 5.1 ns from the mean clock
arrival of every register in the flat run, partitions included. The top's
own sign-off counts it from the top's registers alone, so the two differ by
the skew between the levels. These are the project's own flat timing
figures, not sign-off's.

Clock arrival in the same run (``func``, slow corner):

========================= ===== ======== ========= ============================
clock pins                count mean ns  spread ns note
========================= ===== ======== ========= ============================
registers of the top      2126  2.813    0.204
registers of P0           4886  2.487    0.146
registers of P1           4886  2.962    0.146
registers of P2           4886  2.958    0.146
registers of P3           4886  2.552    0.146
SRAMs of P0 and P3        4+4   1.51 to  0.127     advanced
                                1.57
SRAMs of P1 and P2        4+4   1.98     0.127     advanced
table SRAMs of the top    4     1.661    0.250     advanced
========================= ===== ======== ========= ============================

The registers of P1 and P2 are clocked 0.41 to 0.48 ns later than those of
P0 and P3. The partitions' registers lie between 0.33 ns earlier and 0.15 ns
later than the top's registers, inside the 0.5 ns of skew between the levels
that the port budgets allow.
