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

======================== ========================================================
file                     contents
======================== ========================================================
dedisp_tile.gds          the tile with the partitions' and all SRAMs' layout merged
dedisp_tile.def          the tile's routed database
dedisp_tile.v            the tile's final netlist, partitions as instances
dedisp_tile.spef         the tile's own parasitics
dedisp_tile.lef          the tile's abstract: pins, obstructions, supply straps
dedisp_tile_slow.lib     the tile's timing at the slow corner (1.08 V, 125 C)
dedisp_tile_typ.lib      the same at the typical corner (1.20 V, 25 C)
dedisp_tile_fast.lib     the same at the fast corner (1.32 V, -40 C)
dedisp_tile_pins.rst     the pin table below, written from the LEF
dedisp_tile_clocks.txt   clock insertion at ``clk`` and ``hclk``, from the Liberty
dedisp_part.gds          the partition
dedisp_part.v            the partition's final netlist
dedisp_part.spef         the partition's parasitics, read once per instance
dedisp_part.lef          the partition's abstract
dedisp_part_*.lib        the partition's timing at the three corners
dedisp_L.M.C.sdc         stand-alone constraints of level L (``tile``, ``part``),
                         mode M (``func``, ``shift``) and corner C (``slow``,
                         ``fast``)
======================== ========================================================

Each Liberty view is written in a session of its own with only its corner
loaded. With several corners in one session the fast view takes the slow
corner's clock-to-output delays, which would hide hold misses at the chip.

The views are written from the functional SDC with its ``set_driving_cell``
lines left out. The model writer counts the driver of the clock port into
every arc, and the chip would then read the tile's hold at its pins as better
than it is. ``scan_en`` and ``test_mode`` are left free in that session, so
the views also carry the arcs of the test ports and of the shift paths. Note
that the model leaves out the exceptions that end on a clock (the bounds
between ``clk`` and ``hclk`` and from ``hresetn`` into ``clk``), so those
paths are tighter in the views than at sign-off.

Constraints
-----------

The committed constraints count every port budget from the mean clock
arrival at the port registers, which a helper of the sign-off tool measures
in the session. An integrator does not have that helper, so the hand-off
carries constraints that read in any timing session.

Each stand-alone SDC is written by ``flow/handoff/sdc.tcl``. In a session
with the final database and its SPEF loaded, it reads the mode's committed
SDC as sign-off reads it, one corner at a time, and writes the constraints
out again with ``write_sdc``. The helper's choice then stands in the file as
a plain ``-reference_pin`` on the register whose clock arrival is nearest the
mean. We write the file this way, rather than turning the helper's figures
into fixed delays, because a reference pin stays right when the chip's clock
tree moves the tile's latency. The helper picks the register nearest the
mean at the corners that are loaded, and the slow and fast corners pick
different registers (``u_tables.sram_wdata[11]`` against
``u_adder.pipe_index[13]`` for ``clk`` in functional mode), so every corner
has its own file.

The reference pins are registers of the tile's own logic, since the helper
skips hardened blocks. In flat timing the stand-alone SDC therefore keeps the
budgets that sign-off of the tile sees, whereas the committed SDC read flat
would take the partitions' registers into the mean.

Every stand-alone file is checked on the database that it was written from.
A second session that never loads the helper reads the file and the SPEF,
and its worst setup and hold slack, over all paths, from the inputs and to
the outputs, must equal those of the committed SDC within 1 ps
(``scripts/handoff_sdc_compare.py``). The file must also name neither the
helper nor any file to source.

Placement and pins
------------------

The tile is a rectangle of 2259.84 x 2691.36 um. The stream input is on the
west edge at mid-height and the search output on the east edge at the same
height. Clocks, resets, the AHB-Lite port and the test ports are on the
south edge, the core's at the west end under the partitions and the
fabric's at the east end. The abstract blocks every layer from Metal1 to
TopMetal2 over the whole tile, so no chip-level wire may cross it.

The table is written from the LEF by ``scripts/handoff_lef.py``, which also
checks that every pin lies on its side, and ``make handoff-check`` fails if
this copy differs from the one that the LEF gives. Positions are along the
edge, from the south-west corner.

=============== === ===== ====== ==================
Pins            Dir Side  Layer  Position (um)
=============== === ===== ====== ==================
ch_data[31:0]   in  west  Metal3 1286.04 to 1405.32
ch_sof          in  west  Metal3 1375.92
ch_valid        in  west  Metal3 1394.40
scan_in[17:0]   in  south Metal2 15.36 to 103.68
scan_en         in  south Metal2 69.12
clk             in  south Metal2 70.08
scan_out[17:0]  out south Metal2 71.04 to 88.32
test_mode       in  south Metal2 77.76
rst_n           in  south Metal2 104.64
ahb_burst[2:0]  in  south Metal2 1840.32 to 1842.24
ahb_prot[3:0]   in  south Metal2 1843.20 to 1846.08
ahb_trans[1:0]  in  south Metal2 1847.04 to 2045.76
ahb_wdata[31:0] in  south Metal2 1848.00 to 2096.64
scan_out[18]    out south Metal2 1887.36
ahb_rdata[31:0] out south Metal2 2001.60 to 2040.00
hresetn         in  south Metal2 2025.60
ahb_resp        out south Metal2 2035.20
ahb_readyout    out south Metal2 2036.16
ahb_addr[13:0]  in  south Metal2 2038.08 to 2060.16
ahb_write       in  south Metal2 2039.04
ahb_size[2:0]   in  south Metal2 2040.96 to 2043.84
ahb_ready       in  south Metal2 2046.72
ahb_sel         in  south Metal2 2047.68
hclk            in  south Metal2 2059.20
scan_in[18]     in  south Metal2 2097.60
so_credit       in  east  Metal3 1240.68
so_trial[7:0]   out east  Metal3 1280.16 to 1411.20
so_valid        out east  Metal3 1291.08
so_sum[47:0]    out east  Metal3 1302.84 to 1414.56
=============== === ===== ====== ==================

The search engine's input registers should sit near the east pins. The
tile's outputs leave up to 2.49 ns after the clock edge at the ``clk`` pin at
the slow corner (see Load test), and the output budget of 5.1 ns assumes that
the engine captures them without a retiming stage.

Two tiles side by side. When two tiles stand at the same height, the east
edge of one (58 pins from 1240 to 1415 um) faces the west edge of the other
(34 pins from 1286 to 1405 um). All 92 nets leave on Metal3 and must turn
north or south in the gap, towards the search engine and the channelizer. On
the two vertical layers below TopMetal1, Metal2 and Metal4, at their 0.48 um
pitch, 92 nets take 92 / 2 x 0.48 = 22.08 um. The SDC assumes an
``sg13g2_buf_4`` at every input and a light load at every output, so the chip
needs a buffer at each pin. With the buffers kept within the span of their
pins, 58 cells in 175 um of rows 3.78 um high fill two columns, and 34 cells
in 119 um also fill two, each column 3.84 um wide. The gap must therefore be
at least 22.08 + 4 x 3.84 = 37.44 um, a whole number of 0.48 um tracks. The
TopMetal2 straps of both tiles then lie at the same heights, and the chip
can join them across the gap.

Power
-----

VDD and VSS are on TopMetal2 straps that cross the whole tile from west to
east. The LEF gives them as the supply pins:

====== ====== ========= ======= =========== ===================
net    straps width um  pitch   first (um)  last (um)
====== ====== ========= ======= =========== ===================
VDD    35     6.0       75.6    68.04       2638.44
VSS    36     6.0       75.6    30.24       2676.24
====== ====== ========= ======= =========== ===================

The two nets alternate every 37.8 um. The chip feeds each net from bumps on a
regular array over the tile, one every 200 um in x and in y, with the VSS
array offset from the VDD array by 100 um in both directions. Each bump
lands on the nearest TopMetal2 strap of its net, which gives 143 feed points
on each net over the present outline. The tile's sign-off configuration
lists these points as its power sources (section ``power``), and the flow's
IR stage computes the same points from the built grid. A chip grid that
feeds the straps more sparsely adds drop of its own, which the chip must
budget.

Static IR drop is shared as 1.0% inside a partition and 1.5% at the top, 2.5%
per rail in all (*Wexford-DEDISP plan*, Power). The figures of the
signed-off layouts come from the ``ir`` check of ``make signoff``, and none
is given here until that run has been made on them.

============ ===== ====== =================================================
level        rail  budget static drop
============ ===== ====== =================================================
dedisp_part  VDD   1.0%   to come from the ``ir`` check of ``make signoff``
dedisp_part  VSS   1.0%   to come from the ``ir`` check of ``make signoff``
dedisp_tile  VDD   1.5%   to come from the ``ir`` check of ``make signoff``
dedisp_tile  VSS   1.5%   to come from the ``ir`` check of ``make signoff``
============ ===== ====== =================================================

Clocks
------

``clk`` (127.5 MHz) and ``hclk`` (50 MHz) are asynchronous to each other. The
tile's tree balances its own registers against the partitions' flops, and
the SRAMs' clock pins are advanced on purpose. The chip's tree should take
the maximum insertion below as the latency to balance against its other
sinks, and the minimum for hold at the tile's inputs. The figures are the
clock tree paths of the tile's Liberty views, written from the final
database, at a clock slew of 0 and of 0.097 ns at the port
(``dedisp_tile_clocks.txt`` has them, and the views have the full tables).

===== ======== ========== ========== ========== ==========
pin   corner   min, 0 ns  max, 0 ns  min, 0.097 max, 0.097
===== ======== ========== ========== ========== ==========
clk   slow     0.676      2.068      0.732      2.123
clk   typical  0.455      1.426      0.504      1.474
clk   fast     0.333      1.055      0.372      1.092
hclk  slow     0.259      0.303      0.315      0.358
hclk  typical  0.167      0.197      0.215      0.244
hclk  fast     0.116      0.138      0.153      0.175
===== ======== ========== ========== ========== ==========

All figures are in ns. The minimum at ``clk`` is the arrival at the
partitions' own clock pins, where their trees start, and no register sees a
clock that early. The tile's earliest sinks are its table SRAMs, whose clock
pins are advanced on purpose (*Wexford-DEDISP plan*, Latency). The maximum is
the latest of the top's flops, which the tree balances against the
partitions' flops.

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
side, an SDC that sources the helper with slacks 2 ps apart, a LEF pin that
the Liberty lacks, and a folder with no views.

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
clk to so_*        latest output    2.489  1.676   1.202
clk to so_*        earliest output  2.316  1.558   1.122
ch_*, so_credit    latest input     7.815  7.930   7.986
ch_*, so_credit    hold after edge  1.499  0.967   0.663
hclk to ahb_* out  latest output    1.166  0.736   0.486
hclk to ahb_* out  earliest output  0.737  0.464   0.311
ahb_* in           latest input     15.225 16.986  18.020
ahb_* in           hold after edge  -0.254 -0.156  -0.092
================== ================ ====== ======= ======

In the second part the tile is timed flat from the hand-off files alone: the
kit's Liberty and LEF for the cells and SRAMs, ``dedisp_tile.v``,
``dedisp_part.v`` for each of ``u_part0`` to ``u_part3``, the partition's
SPEF read with ``read_spef -path`` once for each of them, the tile's SPEF,
and the stand-alone SDC of the mode and corner.

====== ====== ========= ======== ===============================================
mode   corner setup ns  hold ns  worst setup path / worst hold path
====== ====== ========= ======== ===============================================
func   slow   0.405     0.266    ``so_credit`` into the sequencer /
                                 ``ch_data[27]`` into the framer
func   fast   1.671     0.086    ``so_credit`` into the sequencer /
                                 inside ``u_part0``'s tree
shift  slow   -1.450    0.266    ``rst_n`` into a flop's reset in ``u_part0`` /
                                 ``ch_data[27]`` into the framer
shift  fast   3.754     0.086    ``rst_n`` into a flop's reset in ``u_part0`` /
                                 inside ``u_part0``'s tree
====== ====== ========= ======== ===============================================

The stand-alone SDC matched the committed one in all eight sessions, within
1 ps on every figure. The worst slacks on each level's own database were:

=========== ====== ====== ========= ========
level       mode   corner setup ns  hold ns
=========== ====== ====== ========= ========
dedisp_tile func   slow   0.405     0.266
dedisp_tile func   fast   1.671     0.101
dedisp_tile shift  slow   -0.349    0.266
dedisp_tile shift  fast   4.275     0.101
dedisp_part func   slow   0.934     0.198
dedisp_part func   fast   1.393     0.043
dedisp_part shift  slow   21.572    0.198
dedisp_part shift  fast   22.819    0.043
=========== ====== ====== ========= ========

In shift mode at the slow corner ``rst_n`` misses its bound, by 0.349 ns to
the partitions' pins on the tile's own database and by 1.450 ns flat, where
the path runs on through a partition's reset tree to its flops. Sign-off of
the same top lists the miss into ``u_part0/rst_n`` as pending.

These figures come from one run of ``make handoff-check``, with the
scripts and constraints of commit 062361a, on the top rebuilt from commit
8814c12 that sign-off run signoff-tile-4 judged (its database's SHA-256 begins
e6ce94ace53e) over the partition that the top's sign-off names (230f39e31026).
They use the flow's own extraction, whereas sign-off extracts afresh with the
corners' minimum and maximum RC, so they are no sign-off figures. Sign-off of
the same top found a fast-corner hold miss of 0.056 ns on the sample bus into
``u_part0``, which this extraction does not show. The figures will be
refreshed by the same target on the signed-off layouts.

In flat timing a partition's pin is a module pin, and the timer drops a
constraint that names one, with a warning (STA-3440) in the session's log.
The tile's stand-alone SDC holds such a constraint only where the committed
SDC does.
