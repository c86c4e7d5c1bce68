Integration notes
=================

The tile is handed over as a hard macro, ``dedisp_tile``, with its four
partitions and 20 SRAMs inside. The chip places it, feeds its TopMetal2
straps from bumps, drives its clocks from the chip's tree and times it either
from its Liberty views or flat from its netlists. Ports, registers and cycle
timing are in *Wexford-DEDISP interface*. Sizes, budgets and the power
sources are derived in *Wexford-DEDISP plan*.

Views
-----

``make handoff`` writes the views into ``build/handoff`` once both levels are
routed. The rules are in ``flow/handoff.mk``. They read the routed databases
that exist, never run a layout stage, and hash those databases, so the views
are made again whenever a level is routed again.

Release 1.2 (and 1.2.1) is the routed top of release 1.1 with the ECO of the
credit check. ``make eco-handoff`` writes its views into ``build/eco/handoff``
with the same rules, from the ECO's database, and checks them with ``make
handoff-check``. The outline, pins, pin order, LEF and partition views are
those of release 1.1. The GDS, netlist, SPEF and the tile's Liberty views
change: 67 cells are added and 1 removed near the sequencer and the register
port (release 1.2.1, whose patch replaced release 1.2's), and the tile's
STATUS register gains bit 2 (Wexford-DEDISP interface, Register port). A chip
that integrates release 1.2.1 takes every file from ``build/eco/handoff``.
Figures below are of release 1.1 unless stated.

======================== ========================================================
file                     contents
======================== ========================================================
dedisp_tile.gds          the tile with the partitions' and all SRAMs' layout merged
dedisp_tile.def          the tile's routed database
dedisp_tile.v            the tile's final netlist, partitions as instances
dedisp_tile_C.spef       the tile's own parasitics at corner C (``slow``,
                         ``typ``, ``fast``)
dedisp_tile.lef          the tile's abstract: pins, obstructions, supply straps
dedisp_tile_slow.lib     the tile's timing at the slow corner (1.08 V, 125 C)
dedisp_tile_typ.lib      the same at the typical corner (1.20 V, 25 C)
dedisp_tile_fast.lib     the same at the fast corner (1.32 V, -40 C)
dedisp_tile_pins.rst     the pin table below, written from the LEF
dedisp_tile_clocks.txt   clock insertion at ``clk`` and ``hclk``, from the Liberty
dedisp_part.gds          the partition
dedisp_part.v            the partition's final netlist
dedisp_part_C.spef       the partition's parasitics at corner C, once per
                         instance
dedisp_part.lef          the partition's abstract
dedisp_part_*.lib        the partition's timing at the three corners
dedisp_L.M.C.sdc         stand-alone constraints of level L (``tile``, ``part``),
                         mode M (``func``, ``shift``) and corner C
======================== ========================================================

Each Liberty view is written in a session of its own with only its corner
loaded, and with the tile's parasitics scaled for that corner. With several
corners in one session the fast view takes the slow corner's clock-to-output
delays, which would hide hold misses at the chip.

The views are written from the functional SDC with its ``set_driving_cell``
lines left out. The model writer counts the driver of the clock port into
every arc, and the chip would then read the tile's hold at its pins as better
than it is. ``scan_en`` and ``test_mode`` are left free in that session, so
the views also carry the arcs of the test ports and of the shift paths. Note
that the model leaves out the exceptions that end on a clock (the bounds
between ``clk`` and ``hclk`` and from ``hresetn`` into ``clk``), so those
paths are tighter in the views than at sign-off.

Parasitics
----------

Each level is extracted once, on its final routed database, in the flow's
last stage (``flow/common/finish.tcl``). The extractor takes the resistance
and capacitance of the wires from the pattern rules of the ihp-sg13g2
platform of OpenROAD-flow-scripts (``rcx_patterns.rules``). Each via takes the
resistance per cut that the kit's technology LEF gives, which is ten times
what the platform's own wire settings assume:

=============== ==================
cut layer       resistance per cut
=============== ==================
Via1 to Via4    20 ohm
TopVia1         4.0 ohm
TopVia2         2.2 ohm
=============== ==================

That extraction is nominal. ``scripts/handoff_spef.py`` writes each corner's
file from it by multiplying every capacitance, to ground and between nets,
by the corner's factor, and leaves every resistance as extracted:

====== ====== ============================================
corner factor files
====== ====== ============================================
slow   1.12   dedisp_tile_slow.spef, dedisp_part_slow.spef
typ    1.0    dedisp_tile_typ.spef, dedisp_part_typ.spef
fast   0.88   dedisp_tile_fast.spef, dedisp_part_fast.spef
====== ====== ============================================

The slow and fast factors stand for the capacitance of maximum and minimum
RC. They are the ``RC_CORNER_SCALE`` of ``flow/flow.mk``, with which the flow
and sign-off time those corners, and each Liberty view above was written on
the same parasitics as the SPEF of its corner. The typical file is the
nominal extraction unchanged, so no file under the old nominal name is
handed over. The values in each file are already scaled and ``*C_UNIT``
stays at 1 PF, so no reader needs a factor of its own. Couplings between
nets are written as pairs. A timer that does not model crosstalk counts
them to ground, as every session of the load test does.

Read the partition's file once for each of ``u_part0`` to ``u_part3``
(``read_spef -path``) and the tile's file at the top, both of the corner of
the Liberty views in use.

Constraints
-----------

The committed constraints count every port budget from the mean clock
arrival at the port registers, which a procedure of the sign-off tool measures
in the session. An integrator does not have that procedure, so the hand-off
carries constraints that read in any timing session.

Each stand-alone SDC is written by ``flow/handoff/sdc.tcl``. In a session with
the final database and the hand-off SPEF of the corner loaded, it reads the
mode's committed SDC as sign-off reads it, one corner at a time, and writes
the constraints out again with ``write_sdc``. The procedure's choice then
stands in the file as a plain ``-reference_pin`` on the register whose clock
arrival is nearest the mean. We write the file this way, rather than turning
the procedure's figures into fixed delays, because a reference pin stays right
when the chip's clock tree moves the tile's latency. The procedure picks the
register nearest the mean at the corners that are loaded, and each corner
picks a different register (for ``clk`` in functional mode, in the hand-off
of commit fa2497d, ``u_framer.buffer[624]`` at the slow corner,
``u_framer.smp_data[122]`` at the typical and ``u_framer.smp_data[115]`` at
the fast corner), so every corner has its own file.

The reference pins are registers of the tile's own logic, since the procedure
skips hardened blocks. In flat timing the stand-alone SDC therefore keeps the
budgets that sign-off of the tile sees, whereas the committed SDC read flat
would take the partitions' registers into the mean.

Every stand-alone file is checked on the database that it was written from. A
second session that never loads the procedure reads the file and the same
SPEF, and its worst setup and hold slack, over all paths, from the inputs and
to the outputs, must equal those of the committed SDC within 1 ps
(``scripts/handoff_sdc_compare.py``). The file must also name neither the
procedure nor any file to source.

Placement and pins
------------------

The tile is a rectangle of 2051.52 x 2509.92 um, 5.15 mm2 with an aspect of
1.22 (the hand-off of commit fa2497d, signed off in run signoff-tile-7).
Release 1.0 was 2259.84 x 2691.36 um, 6.08 mm2 with an aspect of 1.19. The
stream input is on the west edge at mid-height, from 1195 to 1315 um, and
the search output on the east edge at about the same height, from 1221 to
1289 um, in the gap between the second and third table SRAMs. Clocks,
resets, the AHB-Lite port and the test ports are on the south edge. The
core's lie at the west end below the west strip, from 15 to 93 um, and the
fabric's at the east end between the partitions and the table column, from
1828 to 1912 um. That stretch holds 99 pins in 84 um, so the south edge
places its pins on Metal2 and Metal4, whereas the west and east pins are on
Metal3. The abstract blocks every layer from Metal1 to TopMetal2 over the
whole tile, so no chip-level wire may cross it. The tile's own wires reach
to within 0.48 um of the east edge, where some partial-sum and write-data
nets run in the 10 um margin outside the table column, so a chip-level wire
along that edge keeps the layer's spacing to the outline.

The table is written from the LEF by ``scripts/handoff_lef.py``, which also
checks that every pin lies on its side, and ``make handoff-check`` fails if
this copy differs from the one that the LEF gives. Positions are along the
edge, from the south-west corner.

=============== === ===== ============== ==================
Pins            Dir Side  Layer          Position (um)
=============== === ===== ============== ==================
ch_data[31:0]   in  west  Metal3         1195.32 to 1314.60
ch_sof          in  west  Metal3         1197.84
ch_valid        in  west  Metal3         1200.36
scan_in[17:0]   in  south Metal2, Metal4 15.36 to 93.12
clk             in  south Metal4         54.72
scan_en         in  south Metal2         54.72
scan_out[17:0]  out south Metal2, Metal4 76.80 to 85.44
test_mode       in  south Metal2         76.80
rst_n           in  south Metal4         93.12
ahb_burst[2:0]  in  south Metal2, Metal4 1827.84 to 1828.80
ahb_prot[3:0]   in  south Metal2, Metal4 1828.80 to 1830.72
ahb_trans[1:0]  in  south Metal2, Metal4 1830.72 to 1847.04
ahb_wdata[31:0] in  south Metal2, Metal4 1831.68 to 1912.32
ahb_addr[13:0]  in  south Metal2, Metal4 1835.52 to 1864.32
ahb_size[2:0]   in  south Metal2         1835.52 to 1843.20
ahb_readyout    out south Metal2         1846.08
ahb_ready       in  south Metal4         1847.04
ahb_rdata[31:0] out south Metal2, Metal4 1848.00 to 1889.28
ahb_sel         in  south Metal4         1848.00
ahb_resp        out south Metal2         1848.96
ahb_write       in  south Metal2         1850.88
hresetn         in  south Metal2         1857.60
hclk            in  south Metal2         1867.20
scan_out[18]    out south Metal2         1911.36
scan_in[18]     in  south Metal4         1912.32
so_credit       in  east  Metal3         1221.36
so_sum[47:0]    out east  Metal3         1224.72 to 1288.56
so_trial[7:0]   out east  Metal3         1239.84 to 1279.32
so_valid        out east  Metal3         1248.24
=============== === ===== ============== ==================

The search engine's input registers should sit near the east pins. The
tile's outputs leave up to 3.08 ns after the clock edge at the ``clk`` pin at
the slow corner (see Load test), against 3.79 ns in release 1.0. That figure
includes the tile's clock insertion of up to 2.70 ns (see Clocks), which the
chip's tree balances, so the outputs settle about 0.38 ns after the latest
clock inside the tile. The output budget of 5.1 ns leaves 7.84 - 5.1 =
2.74 ns for this, and assumes that the engine captures them without a
retiming stage.

Two tiles side by side. When two tiles stand at the same height, the east
edge of one (58 pins from 1221 to 1289 um) faces the west edge of the other
(34 pins from 1195 to 1315 um). All 92 nets leave on Metal3 and must turn
north or south in the gap, towards the search engine and the channelizer. On
the two vertical layers below TopMetal1, Metal2 and Metal4, at their 0.48 um
pitch, 92 nets take 92 / 2 x 0.48 = 22.08 um. The SDC assumes an
``sg13g2_buf_4`` at every input and a light load at every output, so the chip
needs a buffer at each pin. With the buffers kept within the span of their
pins, 58 cells in 67 um of rows 3.78 um high (17 rows) fill four columns,
and 34 cells in 119 um (31 rows) fill two, each column 3.84 um wide. The gap
must therefore be at least 22.08 + 6 x 3.84 = 45.12 um, a whole number of
0.48 um tracks. Release 1.0, whose east pins spread over 175 um, needed
37.44 um. The TopMetal2 straps of both tiles then lie at the same heights,
and the chip can join them across the gap.

Power
-----

VDD and VSS are on TopMetal2 straps that cross the whole tile from west to
east. The LEF of the hand-off of commit fa2497d gives them as the supply
pins, centres measured from the south edge:

====== ====== ========= ======= =========== ===================
net    straps width um  pitch   first (um)  last (um)
====== ====== ========= ======= =========== ===================
VDD    33     6.0       75.6    68.04       2487.24
VSS    33     6.0       75.6    30.24       2449.44
====== ====== ========= ======= =========== ===================

The two nets alternate every 37.8 um. The chip feeds each net from bumps on a
regular array over the tile, one every 200 um in x and in y, with the VSS
array offset from the VDD array by 100 um in both directions. Each bump
lands on the nearest TopMetal2 strap of its net, which gives 130 feed points
on VDD and 120 on VSS over the present outline. Release 1.0 had 35 and 36
straps and 143 points on each net. The tile's sign-off configuration
lists these points as its power sources (section ``power``), and the flow's
IR stage computes the same points from the built grid. A chip grid that
feeds the straps more sparsely adds drop of its own, which the chip must
budget.

Static IR drop is shared as 1.0% inside a partition and 1.5% at the top, 2.5%
per rail in all (*Wexford-DEDISP plan*, Power). The figures below are the
worst static drop that the ``ir`` check of sign-off found on the signed-off
layouts, the tile fed at the 130 VDD and 120 VSS bumps given above. Both
levels stay well inside their shares. The tile's worst point on both rails
is the clock buffer ``clkbuf_1_0_0_clk`` in the west strip, near
(90, 1177) um. Release 1.0 had 0.108% on VDD and 0.116% on VSS
(signoff-tile-6).

============ ===== ====== ================== ==============
level        rail  budget static drop        run
============ ===== ====== ================== ==============
dedisp_part  VDD   1.0%   0.059% (0.707 mV)  signoff-part-6
dedisp_part  VSS   1.0%   0.068% (0.81 mV)   signoff-part-6
dedisp_tile  VDD   1.5%   0.253% (3.04 mV)   signoff-tile-7
dedisp_tile  VSS   1.5%   0.137% (1.64 mV)   signoff-tile-7
============ ===== ====== ================== ==============

Clocks
------

``clk`` (127.5 MHz) and ``hclk`` (50 MHz) are asynchronous to each other. The
tile's tree balances its own registers against the partitions' flops, and
the SRAMs' clock pins are advanced on purpose. The chip's tree should take
the maximum insertion below as the latency to balance against its other
sinks, and the minimum for hold at the tile's inputs. The figures are the
clock tree paths of the tile's Liberty views, which ``make handoff`` wrote
from the databases signed off in runs signoff-part-6 and signoff-tile-7 (the
hand-off of commit fa2497d), at a clock slew of 0 and of 0.097 ns at the
port (``dedisp_tile_clocks.txt`` has them, and the views have the full
tables).

===== ======== ========== ========== ========== ==========
pin   corner   min, 0 ns  max, 0 ns  min, 0.097 max, 0.097
===== ======== ========== ========== ========== ==========
clk   slow     1.260      2.701      1.314      2.755
clk   typical  0.824      1.791      0.870      1.837
clk   fast     0.536      1.264      0.572      1.300
hclk  slow     0.425      0.482      0.480      0.537
hclk  typical  0.271      0.306      0.318      0.353
hclk  fast     0.186      0.209      0.223      0.246
===== ======== ========== ========== ========== ==========

All figures are in ns. Release 1.0 had 1.387 to 3.074 ns at ``clk`` at the
slow corner. The minimum at ``clk`` is now the clock pin of table SRAM 0
(``u_tables.g_table[0]``) at the slow corner, and at the typical and fast
corners the clock of the SRAMs of ``u_part2``, reached through the partition
view's own clock tree path. Both kinds of SRAM have their clock pins
advanced on purpose (*Wexford-DEDISP plan*, Latency). The maximum at every
corner is the latest register of ``u_part3``, again through the view, later
than any of the top's own flops. We named these sinks with
``report_clock_latency -include_internal_latency`` on the same database and
constraints, without the flow's 5% derate, which the view leaves out as
well. Flat timing of the same layout (*Long-bus record*, Slack) gives the
table SRAMs 1.333 ns at the slow corner, which is the view's 1.260 ns with
the early derate and the ``sg13g2_buf_4`` that the SDC puts at the clock
port.

Sign-off of the same layout (signoff-tile-7) measures the mean ``clk``
arrival at the tile's port registers as 2.509 ns at the slow corner,
1.538 ns at the typical and 1.006 ns at the fast corner, and that of
``hclk`` as 0.607, 0.373 and 0.241 ns. The port budgets of the committed
SDC count from this mean.

Resets
------

The chip must release ``hresetn`` on an ``hclk`` edge, as AHB requires.
``rst_n`` may be released at any time. Both resets must be held for at least
their minimum lengths (*Wexford-DEDISP interface*, Clocks and resets):

=========== =====================================
reset       minimum low time
=========== =====================================
``rst_n``   8 ``clk`` cycles and 3 ``hclk`` cycles
``hresetn`` 3 ``hclk`` cycles
=========== =====================================

The search engine must share ``rst_n``, because credits in flight are lost
in a reset of either side.

Scan
----

There are 19 chains. Chains 4p to 4p+3 pass straight through partition p, and
chains 16 to 18 hold the top's own registers. In shift mode both clocks run
at 25 MHz with ``scan_en`` and ``test_mode`` high. In functional use both are
held low. The lengths are those of the routed layouts, as the flow's
stitching reports them.

===== ===================== ===== ===== ==============================
chain ports                 clock flops registers
===== ===================== ===== ===== ==============================
4p    ``scan_in[4p]``,      clk   1222  partition p, its chain 0
      ``scan_out[4p]``
4p+1  ``scan_in[4p+1]``,    clk   1221  partition p, its chain 1
      ``scan_out[4p+1]``
4p+2  ``scan_in[4p+2]``,    clk   1222  partition p, its chain 2
      ``scan_out[4p+2]``
4p+3  ``scan_in[4p+3]``,    clk   1221  partition p, its chain 3
      ``scan_out[4p+3]``
16    ``scan_in[16]``,      clk   1063  top, core registers
      ``scan_out[16]``
17    ``scan_in[17]``,      clk   1063  top, core registers
      ``scan_out[17]``
18    ``scan_in[18]``,      hclk  158   top, fabric registers
      ``scan_out[18]``
===== ===================== ===== ===== ==============================

The partition chains run from p = 0 to 3, so chains 0 to 15 are 4 x 4,886
flops in all. A full shift takes 1222 cycles of the 25 MHz clock, 48.9 us.

Load test
---------

``make handoff-check`` reads the hand-off files as a chip would. Before it
times anything it shows that each of its checks refuses a bad case from
``tests/cases``: a LEF with VSS on TopMetal1 and an output on the wrong
side, an SDC that sources the procedure with slacks 2 ps apart, a LEF pin that
the Liberty lacks, and a folder with no views. The flat check must also
refuse four copies of the hand-off folder, made from the good views at each
run, in which the tile's slow SPEF is missing, cut off halfway through,
cut after its first 1000 nets, or replaced by the partition's.

In the first part a fresh session reads the kit's technology and cell LEF,
the tile's LEF, the kit's cell Liberty and the tile's Liberty at one corner,
and instantiates the tile in a one-instance wrapper written from the LEF's
pins. It checks that the LEF and the Liberty have the same 231 signal pins,
and times the ports with both clocks ideal at the pins and every port delay
at 0. An input's latest arrival is its setup slack there, and the time it
must be held is its hold slack negated. No uncertainty or derate is applied.

================== ================ ====== ======= ======
arc                figure (ns)      slow   typical fast
================== ================ ====== ======= ======
clk to so_*        latest output    3.082  1.928   1.287
clk to so_*        earliest output  2.886  1.811   1.211
ch_*, so_credit    latest input     8.882  8.512   8.302
ch_*, so_credit    hold after edge  1.800  1.067   0.680
hclk to ahb_* out  latest output    1.773  1.063   0.664
hclk to ahb_* out  earliest output  0.894  0.558   0.374
ahb_* in           latest input     15.352 17.153  18.185
ahb_* in           hold after edge  -0.168 -0.093  -0.045
================== ================ ====== ======= ======

In the second part the tile is timed flat from the hand-off files alone, in
both modes at each corner: the kit's Liberty of the corner and its LEF for
the cells and SRAMs, ``dedisp_tile.v``, ``dedisp_part.v`` for each of
``u_part0`` to ``u_part3``, the partition's SPEF of the corner read with
``read_spef -path`` once for each of them, the tile's SPEF of the corner,
and the stand-alone SDC of the mode and corner. The SPEF reader skips a net
or pin that the netlist lacks with a warning and goes on, so a session fails
on any warning while the SPEF files are read, and on any driver that has a
load but no parasitics. In every session the only drivers without
parasitics are the 16 unused outputs of the table SRAMs (``A_DOUT[44]`` to
``A_DOUT[47]`` of each), which drive nothing.

====== ====== ========= ======== ===============================================
mode   corner setup ns  hold ns  worst setup path / worst hold path
====== ====== ========= ======== ===============================================
func   slow   0.961     0.305    ``so_credit`` into the sequencer /
                                 ``so_trial[6]`` out of the final adder
func   typ    1.577     0.169    ``so_credit`` into the sequencer /
                                 scan hop inside ``u_part3``
func   fast   1.919     0.077    ``so_credit`` into the sequencer /
                                 scan hop inside ``u_part0``
shift  slow   2.339     0.305    AHB request to command response /
                                 ``so_trial[6]`` out of the final adder
shift  typ    4.590     0.169    AHB request to command response /
                                 scan hop inside ``u_part3``
shift  fast   5.848     0.077    AHB request to command response /
                                 scan hop inside ``u_part0``
====== ====== ========= ======== ===============================================

The stand-alone SDC matched the committed one in all twelve sessions,
within 1 ps on every figure. The worst slacks on each level's own database,
with the SPEF of the corner, were:

=========== ====== ====== ========= ========
level       mode   corner setup ns  hold ns
=========== ====== ====== ========= ========
dedisp_tile func   slow   0.961     0.305
dedisp_tile func   typ    1.577     0.169
dedisp_tile func   fast   1.919     0.091
dedisp_tile shift  slow   2.339     0.305
dedisp_tile shift  typ    4.590     0.169
dedisp_tile shift  fast   5.848     0.091
dedisp_part func   slow   0.906     0.179
dedisp_part func   typ    1.238     0.089
dedisp_part func   fast   1.403     0.045
dedisp_part shift  slow   21.330    0.179
dedisp_part shift  typ    22.216    0.089
dedisp_part shift  fast   22.719    0.045
=========== ====== ====== ========= ========

Every session passes. The tile's worst setup paths are the same flat and on
its own database, since none of them enters a partition, and so is the
worst hold at the slow corner. At the typical and fast corners the worst
hold in flat timing is a scan hop inside a partition, from a delay line of
subband 2 into the word buffer of subband 1
(``g_drift[3].delayed[1]`` to ``g_slot[3].held[54]``, pin SCD). At the fast
corner it has 0.077 ns, against 0.091 ns for the tile's own worst hold
(``hresetn`` into the AHB read data) and 0.045 ns for the partition on its
own database.

The top's shift-mode SDC bounds ``rst_n`` into the partitions
(``u_part*/rst_n``) at 36.295 ns, which leaves each partition its share of
the period for its own reset tree. That constraint names a pin of a macro. In flat timing the same
pin is a module pin, so the timer drops the constraint with a warning
(STA-3440, once for each partition in the log of each shift-mode session).
The paths from ``rst_n`` through the partitions' reset trees to their flops
are still covered by the 39.765 ns bound that the same file puts on every
path from ``rst_n``, and they meet it. This bound is the only constraint on
a partition pin in the tile's stand-alone SDC, as in the committed one.

These figures come from one run of ``make handoff handoff-check`` on the
databases that sign-off passed in runs signoff-part-6 and signoff-tile-7. It
printed ``HANDOFF CHECK PASS: fa2497d, tile database 3cfb5392c860, partition
database b62878639af8``, that is, commit fa2497d and the first digits of
each database's SHA-256. Release 1.0 was checked the same way on the tile
database c287a4d0e510 (signoff-tile-6). The flat sessions and the SDC
comparison read the hand-off SPEF of their corner. Sign-off extracts
afresh before it scales the capacitance, so these are no sign-off figures.
Sign-off of the same databases gives the tile a worst setup of +1.022 ns and
hold of +0.100 ns (signoff-tile-7), and the partition a worst setup of
+1.054 ns and hold of +0.075 ns (signoff-part-6), over both modes and all
three corners. The worst
setup and hold above are lower than these at both levels, the setup by
0.061 ns (tile) and 0.148 ns (partition) and the hold by 0.009 ns and
0.030 ns.
