Integration notes
=================

The tile is handed over as a hard macro, ``dedisp_tile``, with its four
partitions and 20 SRAMs inside. The chip places it, feeds its TopMetal2
straps from bumps, drives its clocks from the chip's tree and times it either
from its Liberty views or flat from its netlists. Ports, registers and cycle
timing are in *Wexford-DEDISP interface*. Sizes, budgets and the power
sources are derived in *Wexford-DEDISP plan*.

Release 2.0 is one layout with two speed grades. It was built at a core
clock of 6.667 ns and is signed off with ``clk`` at 150 MHz (6.667 ns) and at
127.5 MHz (7.84 ns), with ``hclk`` at 50 MHz in both. The latency is 9 cycles
and a block spans 511 cycles at both grades. The chip picks its grade by the
constraints it reads, and every file below that depends on the period comes
once for each grade.

Views
-----

``make handoff`` writes the views into ``build/handoff`` once both levels are
routed. The rules are in ``flow/handoff.mk``. They read the routed databases
that exist, never run a layout stage, and hash those databases, so the views
are made again whenever a level is routed again.

Release 2.0's views all come from ``make handoff``, for both grades. The
credit check of releases 1.2 and 1.2.1 (``CREDIT_ERROR`` in bit 2 of STATUS,
*Wexford-DEDISP interface*, Register port) is part of the RTL now, so the
views need no patch and no rule of their own. The views of release 1.2.1 are
made again from its commit, 5b70618.

============================ ========================================================
file                         contents
============================ ========================================================
dedisp_tile.gds              the tile with the partitions' and all SRAMs' layout merged
dedisp_tile.def              the tile's routed database
dedisp_tile.v                the tile's final netlist, partitions as instances
dedisp_tile_C.spef           the tile's own parasitics at corner C (``slow``,
                             ``typ``, ``fast``)
dedisp_tile.lef              the tile's abstract: pins, obstructions, supply straps
dedisp_tile_slow.lib         the tile's timing at the slow corner (1.08 V, 125 C)
dedisp_tile_typ.lib          the same at the typical corner (1.20 V, 25 C)
dedisp_tile_fast.lib         the same at the fast corner (1.32 V, -40 C)
dedisp_tile_pins.rst         the pin table below, written from the LEF
dedisp_tile_clocks.txt       clock insertion at ``clk`` and ``hclk``, from the Liberty
dedisp_part.gds              the partition
dedisp_part.v                the partition's final netlist
dedisp_part_C.spef           the partition's parasitics at corner C, once per
                             instance
dedisp_part.lef              the partition's abstract
dedisp_part_*.lib            the partition's timing at the three corners
dedisp_L.M.C.sdc             stand-alone constraints of the 127.5 MHz grade, level L
                             (``tile``, ``part``), mode M (``func``, ``shift``) and
                             corner C
dedisp_L_150mhz.M.C.sdc      the same at the 150 MHz grade
dedisp_tile.chip.G.sdc       the tile's timing exceptions on the pins of its instance,
                             for the chip's SDC, at grade G (``127.5mhz``, ``150mhz``)
============================ ========================================================

The Liberty and LEF views serve both grades, since no arc of a view depends
on the clock period. Each Liberty view is written in a session of its own
with only its corner loaded, and with the tile's parasitics scaled for that
corner. With several corners in one session the fast view takes the slow
corner's clock-to-output delays, which would hide hold misses at the chip.

The views are written from the functional SDC with its ``set_driving_cell``
lines left out. The model writer counts the driver of the clock port into
every arc, and the chip would then read the tile's hold at its pins as better
than it is. ``scan_en`` and ``test_mode`` are left free in that session, so
the views also carry the arcs of the test ports and of the shift paths.

The model writer leaves out every exception that ends on a clock. The views
give ``hresetn`` setup and hold checks against ``hclk`` and recovery and
removal checks against ``clk``, and ``rst_n`` setup checks against both
clocks and no hold check. With the views alone a
chip would time ``rst_n`` in one ``clk`` period, instead of the port budget
and one period that sign-off allows. The chip fragment of each grade puts
that bound back (see Exceptions at the chip). The check of ``rst_n`` against
``hclk`` comes from the test-mode path into the fabric's copy of the core
state, and the same bound covers it.

Parasitics
----------

Each level is extracted once, on its final routed database, in the flow's
last stage (``flow/common/finish.tcl``). The extractor takes the resistance
and capacitance of the wires from the kit's pattern rules
(``IHP_rcx_patterns.rules`` in ``libs.tech/librelane/openrcx``), which
sign-off extracts with as well. Every layout stage also times with the
platform's standard-cell Liberty, as sign-off does. The kit's own copy of that
Liberty differs from it by 9 to 54 ps on a path. Each via takes the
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
arrival is nearest the mean. The file is written this way, rather than with
the procedure's figures turned into fixed delays, because a reference pin stays right
when the chip's clock tree moves the tile's latency. The procedure picks the
register nearest the mean at the corners that are loaded, and each corner
picks a different register (for ``clk`` in functional mode, in run
handoff-2.0, ``u_framer.buffer[560]`` at the slow corner,
``u_framer.buffer[526]`` at the typical and ``u_framer.buffer[749]`` at the
fast corner), so every corner has its own file.

One layout serves both grades, so the hand-off carries one set of
stand-alone files for each. Each session sets ``SPEED_GRADE`` itself,
whatever the flow's setting is. The 127.5 MHz files keep the names of
release 1.2.1, and the 150 MHz files carry the grade after the level, for
example ``dedisp_tile_150mhz.func.slow.sdc``. The grades differ in the core
period, the port budgets of the core ports and the bounds that depend on the
period. The reference pins are the same at both.

The reference pins are registers of the tile's own logic, since the procedure
skips hardened blocks. In flat timing the stand-alone SDC therefore keeps the
budgets that sign-off of the tile sees, whereas the committed SDC read flat
would take the partitions' registers into the mean.

Every stand-alone file is checked on the database that it was written from. A
second session that never loads the procedure reads the file and the same
SPEF, and its worst setup and hold slack, over all paths, from the inputs and
to the outputs, must equal those of the committed SDC within 1 ps
(``scripts/handoff_sdc_compare.py``). The file must also name neither the
procedure nor any file to source. Run handoff-2.0 passed this in all 24
sessions, both levels, both modes and three corners at each grade.

Exceptions at the chip
----------------------

The hand-off carries the exceptions that the views leave out as an SDC
fragment for each grade, ``dedisp_tile.chip.127.5mhz.sdc`` and
``dedisp_tile.chip.150mhz.sdc``. A fragment is used rather than views written
with the exceptions in effect, because a Liberty arc cannot hold a bound that
ignores clock latency, and a chip team expects a block's exceptions in SDC
next to its own. Read the fragment of the chip's grade after the chip's
clocks are created, with three Tcl variables set. For example, with the tile
at ``u_core/u_dedisp`` and the chip's clocks ``core_clk`` and ``ahb_clk`` at
its pins:

.. code-block:: tcl

   set dedisp_tile_instance u_core/u_dedisp
   set dedisp_tile_clk core_clk
   set dedisp_tile_hclk ahb_clk
   source dedisp_tile.chip.150mhz.sdc

The fragment stops with an error if any of the three is not set. It bounds
every path from ``rst_n`` with ``set_max_delay -ignore_clock_latency``
through the tile's pin and drops its hold checks, and it does the same for
``hresetn`` into ``clk``, which reaches only the core side's handshake
synchronizer, and for ``scan_en`` and ``test_mode`` into ``hclk``. The
Liberty arcs at the pin already include the tile's own clock insertion,
which sign-off ignores on these paths, so each bound is the sign-off bound
less the latest insertion of the clock at the end at the slow corner,
2.568 ns for ``clk`` and 0.291 ns for ``hclk`` in the layout of run
handoff-3.3. Its bounds are:

============================ ======== ========== =========== ========== ===========
path                         to clock 127.5 MHz  fragment    150 MHz    fragment
                                      sign-off   127.5 MHz   sign-off   150 MHz
============================ ======== ========== =========== ========== ===========
``rst_n``                    any      10.976     8.408       9.334      6.766
``hresetn``                  ``clk``  15.840     13.272      14.667     12.099
``scan_en``, ``test_mode``   ``hclk`` 7.840      7.549       6.667      6.376
============================ ======== ========== =========== ========== ===========

All bounds are in ns. ``scripts/handoff_chip_sdc.py`` writes each fragment
from the functional stand-alone SDC of the grade and the slow Liberty view
(``make handoff-sdc``). The load test reads it on the wrapper's instance and
fails unless the fragment reads without a warning, leaves no hold check of
``rst_n`` or ``hresetn`` into ``clk`` and changes the setup of both. Before
that it must refuse ``tests/cases/handoff_chip_bad.sdc``, which bounds
``rst_n`` towards ``hclk`` instead of ``clk``. With the fragment, run
handoff-3.3 gives ``rst_n`` into ``clk`` 5.298 ns of setup slack at
127.5 MHz and 3.656 ns at 150 MHz at the slow corner, and ``hresetn``
13.391 ns and 12.218 ns (see Load test).

The fragment covers functional mode only. In shift mode the tester drives
both resets, and the chip's test constraints take the bounds of the tile's
shift-mode stand-alone SDC of the grade.

Placement and pins
------------------

The tile is a rectangle of 2051.52 x 2509.92 um, 5.15 mm2 with an aspect of
1.22 (signoff-tile-8), the same outline as release 1.1. Release 1.0 was
2259.84 x 2691.36 um, 6.08 mm2 with an aspect of 1.19 (signoff-tile-6). The stream input is
on the west edge at mid-height, from 1195 to 1315 um, and the search output
on the east edge at about the same height, from 1221 to 1289 um, in the gap
between the second and third table SRAMs. Clocks, resets, the AHB-Lite port
and the test ports are on the south edge. The core's lie at the west end
below the west strip, from 15 to 93 um, and the fabric's at the east end
between the partitions and the table column, from 1828 to 1912 um. That
stretch holds 99 pins in 84 um, so the south edge places its pins on Metal2
and Metal4, whereas the west and east pins are on Metal3. Every pin is
placed by ``flow/tile/pins.tcl`` from release 1.2.1's list
(``tests/reference/dedisp_tile_1.2.1_pins.txt``), so no pin has moved since
that release. The abstract blocks every layer from Metal1 to TopMetal2 over
the whole tile, so no chip-level wire may cross it.

The tile's own signal wires keep off a band of 5 um inside the outline. The
layout puts routing obstructions of that width on Metal1 to Metal5 along
every edge (``flow/tile/outline_band.tcl``), with a gap only on each pin's
own layer over the pin's span and 0.6 um either side, so each pin's stub
leaves the band straight. Where two pins' gaps would meet, both end at a
0.1 um divider halfway between the pins, so that no pin shares its opening
with its neighbour. A chip-level wire runs along the outline at the
layer's spacing to the abstract, and it cannot see the tile's wires behind
it. At 2 um the band would hold the widest spacing of the routing layers
(0.60 um) and two 0.48 um tracks, which is the least that is useful. At 5 um
about ten tracks lie between a chip wire and the nearest tile wire, so the
coupling between them is far below that between the tile's own neighbours.
At 10 um the band would take the whole margin of 10.08 um between the west
edge and the first rows. In release 1.1 the band held 791 shapes of 133 nets,
some of them long runs along the east and south edges. The outline band
check of run checks-2.0 passes with no signal wire in the band and 407 pin
stub shapes, and finds the nearest wires 5.32 um from the west and south
edges, 5.36 um from the east edge and 19.59 um from the north edge.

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
tile's outputs leave up to 2.625 ns after the clock edge at the ``clk`` pin
at the slow corner (run handoff-2.0, see Load test), against 3.082 ns in
release 1.1 (hand-off of commit fa2497d). That
figure includes the tile's clock insertion of up to 2.160 ns (see Clocks),
which the chip's tree balances, so the outputs settle about 0.47 ns after the
latest clock inside the tile. The output budget is 5.1 ns at 7.84 ns and
4.333 ns at 6.667 ns. That leaves 7.84 - 5.1 = 2.74 ns for this at
127.5 MHz, and 6.667 - 4.333 = 2.334 ns at 150 MHz, about 2.1 ns once the
235 ps of setup uncertainty is taken off. The budget assumes that the engine
captures the outputs without a retiming stage. Sign-off leaves ``so_*``
1.702 ns of setup at the slow corner at 127.5 MHz (signoff-tile-8).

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

The tile must stay a drop-in replacement for release 1.2.1. The outline,
every pin's name, direction, use, layer and shapes, and the VDD and VSS
straps are kept in ``tests/reference/dedisp_tile_1.2.1_pins.txt``, one line
for each shape, written from release 1.2.1's LEF by ``scripts/lef_dropin.py
--write``. ``make handoff-check`` compares the new LEF with it, prints one
line for each difference and ends with ``LEF DROP-IN PASS`` or ``LEF DROP-IN
FAIL``. Before that it must fail on a copy of the new LEF in which
``ch_valid`` is one track higher and ``so_credit`` is renamed
(``tests/cases/lef_dropin_moved_renamed.sed``). In run handoff-2.0 it printed:

.. code-block:: text

   LEF DROP-IN PASS: dedisp_tile.lef against dedisp_tile_1.2.1_pins.txt, outline, 231 signal pins and 2 supply pins in 429 shapes equal

Release 3.0
-----------

Release 3.0 lays the drop-in out again (flow run base-4), because the
layout flow now reads its constraints scene by scene as sign-off does. The
outline, the pins, the supply pins and the register map are those of
release 2.2: run handoff-3.0 passed the drop-in comparison with release
1.2.1's LEF, the load test at both grades and the stand-alone SDC
comparison. The chip's tree must take the new insertion delays
(``dedisp_tile_clocks.txt``, handoff-3.0):

===== ======== ========== ========== ========== ==========
pin   corner   min, 0 ns  max, 0 ns  min, 0.097 max, 0.097
===== ======== ========== ========== ========== ==========
clk   slow     0.867      2.442      0.892      2.477
clk   typical  0.599      1.636      0.631      1.661
clk   fast     0.426      1.159      0.463      1.177
hclk  slow     0.415      0.443      0.468      0.496
hclk  typical  0.269      0.284      0.315      0.330
hclk  fast     0.186      0.197      0.223      0.233
===== ======== ========== ========== ========== ==========

At the sustained workload and the typical corner the tile takes 31.16 mW at
127.5 MHz and 33.15 mW at 150 MHz (signoff-tile-14, signoff-tile150-8), and
each partition 6.07 and 6.44 mW (signoff-part-12, signoff-part150-8).

Square-slot derivative
----------------------

From release 3.0 the tile also comes as ``dedisp_tile_square``, a second
layout of the same netlists for a chip that gives each tile a slot of at
most 2300 x 2300 um. It is handed over beside the drop-in, in
``build/square/handoff``, with the same file names, and it is signed off at
127.5 MHz only, so only the 127.5 MHz files are made for it. Its function,
ports, port names, registers, latency and constraints are the drop-in's, and
software sees no difference. The floorplan is derived in *Wexford-DEDISP
plan*, Square-slot derivative.

Outline. The derivative is 2297.76 x 2286.90 um (5.25 mm2, aspect 1.005). The
stream input stays on the west edge and the search output on the east edge,
both at mid-height, and the rest on the south edge. Every pin has the name,
layer and shape of the drop-in's. West and east pins lie 111.72 um lower,
since the tile is lower, and the AHB port and ``scan_*[18]`` lie 112.32 um
further east, since the partitions are wider. The test, clock and reset pins
at the west end of the south edge have not moved. The derivative's LEF is
held to its own pin reference (``tests/reference/dedisp_tile_square_pins.txt``,
generated from its first hand-off LEF), not to release 1.2.1's. There are no
feedthroughs, and the derivative has no port that the drop-in lacks.

=============== === ===== ============== ==================
Pins            Dir Side  Layer          Position (um)
=============== === ===== ============== ==================
ch_data[31:0]   in  west  Metal3         1083.60 to 1202.88
ch_sof          in  west  Metal3         1086.12
ch_valid        in  west  Metal3         1088.64
scan_in[17:0]   in  south Metal2, Metal4 15.36 to 93.12
clk             in  south Metal4         54.72
scan_en         in  south Metal2         54.72
scan_out[17:0]  out south Metal2, Metal4 76.80 to 85.44
test_mode       in  south Metal2         76.80
rst_n           in  south Metal4         93.12
ahb_burst[2:0]  in  south Metal2, Metal4 1940.16 to 1941.12
ahb_prot[3:0]   in  south Metal2, Metal4 1941.12 to 1943.04
ahb_trans[1:0]  in  south Metal2, Metal4 1943.04 to 1959.36
ahb_wdata[31:0] in  south Metal2, Metal4 1944.00 to 2024.64
ahb_addr[13:0]  in  south Metal2, Metal4 1947.84 to 1976.64
ahb_size[2:0]   in  south Metal2         1947.84 to 1955.52
ahb_readyout    out south Metal2         1958.40
ahb_ready       in  south Metal4         1959.36
ahb_rdata[31:0] out south Metal2, Metal4 1960.32 to 2001.60
ahb_sel         in  south Metal4         1960.32
ahb_resp        out south Metal2         1961.28
ahb_write       in  south Metal2         1963.20
hresetn         in  south Metal2         1969.92
hclk            in  south Metal2         1979.52
scan_out[18]    out south Metal2         2023.68
scan_in[18]     in  south Metal4         2024.64
so_credit       in  east  Metal3         1109.64
so_sum[47:0]    out east  Metal3         1113.00 to 1176.84
so_trial[7:0]   out east  Metal3         1128.12 to 1167.60
so_valid        out east  Metal3         1136.52
=============== === ===== ============== ==================

Keep-out. As for the drop-in, the abstract blocks every layer over the whole
outline, and the tile's own signal wires keep 5 um inside it, pin stubs
aside, so the chip may run its wires along every edge at the layer's spacing.
Nothing else needs to be kept free around the tile. The chip's TopMetal2
bumps feed it from above on the same 200 um checkerboard as the drop-in's.
Within its slot the derivative leaves 2.24 um of width and 13.10 um of
height.

Clocks. The derivative's insertion delays (``dedisp_tile_clocks.txt`` of
its hand-off, flow run square-1) are shorter than the drop-in's, since its
partitions are lower and its tree shallower:

===== ======== ========== ========== ========== ==========
pin   corner   min, 0 ns  max, 0 ns  min, 0.097 max, 0.097
===== ======== ========== ========== ========== ==========
clk   slow     0.871      2.256      0.918      2.303
clk   typical  0.632      1.604      0.672      1.619
clk   fast     0.375      1.090      0.407      1.102
hclk  slow     0.373      0.388      0.429      0.444
hclk  typical  0.239      0.253      0.287      0.301
hclk  fast     0.164      0.178      0.202      0.216
===== ======== ========== ========== ========== ==========

Power. At the sustained workload and the typical corner the derivative
takes 31.77 mW and each of its partitions 6.17 mW (signoff-tilesq-1,
signoff-partsq-2), 2% more than the drop-in at 127.5 MHz (run record
power-3). Its static drop is 0.119% at the top and 0.045% in a partition.

For the chip, the derivative differs from the drop-in in its outline, its
pin positions, its clock insertion, its power grid's bump points (121 for
each supply, written into its sign-off file by the IR stage) and its
hand-off folder. Everything else, the constraints included, is the
drop-in's at 127.5 MHz.

Release 2.2
-----------

Release 2.2 lays both levels out again from RTL that puts clock gates on the
registers that load only on a valid or an enable (*Wexford-DEDISP plan*, Clock
gates), for lower power at the same function. The outline, the pins, the
supply pins and the register map are those of release 2.1: run handoff-2.2
passed the drop-in comparison with release 1.2.1's LEF, the load test at both
grades and the stand-alone SDC comparison.

Power. For the chip's budget, at the sustained workload of the testbench and
the typical corner, each tile and each of its four partitions take:

=========== ========= =========== =========== ====================================
level       grade     release 2.2 release 2.1 runs (2.2, 2.1)
=========== ========= =========== =========== ====================================
dedisp_tile 127.5 MHz 30.72 mW    49.88 mW    signoff-tile-13, signoff-eco-3
dedisp_tile 150 MHz   32.65 mW    55.47 mW    signoff-tile150-7, signoff-eco150-1
dedisp_part 127.5 MHz 5.92 mW     9.59 mW     signoff-part-11, signoff-part-9
dedisp_part 150 MHz   6.26 mW     10.63 mW    signoff-part150-6, signoff-part150-3
=========== ========= =========== =========== ====================================

The tile's figure holds its four partitions. A chip of four tiles takes four
times the tile's figure. The power record power-2 breaks the figures down.

Software. Nothing changes. The register map, the reset values and the cycle
timing at the ports are those of release 2.1, whose write-one-to-clear of
STATUS bit 2 is now in the RTL.

Outline band. The band along the outline holds no signal wire of the tile
but the straight pin stubs, so the chip's wires may use every layer there.
The restriction of release 2.1 on Metal4 at x = 80 to 84 um of the south edge
is gone (``make check-outline-band`` on base-3).

Clocks. The insertion of ``clk`` is shorter than in release 2.1, and the
chip's tree must take the new figures (``dedisp_tile_clocks.txt``,
handoff-2.2):

===== ======== ========== ========== ========== ==========
pin   corner   min, 0 ns  max, 0 ns  min, 0.097 max, 0.097
===== ======== ========== ========== ========== ==========
clk   slow     0.999      2.469      1.034      2.502
clk   typical  0.679      1.715      0.708      1.738
clk   fast     0.491      1.294      0.521      1.310
hclk  slow     0.422      0.444      0.475      0.498
hclk  typical  0.274      0.286      0.320      0.332
hclk  fast     0.190      0.198      0.226      0.234
===== ======== ========== ========== ========== ==========

Sign-off of both levels, over both modes and all three corners:

=========== ========= ====== ====== =================
level       grade     setup  hold   run
=========== ========= ====== ====== =================
dedisp_tile 127.5 MHz +0.811 +0.050 signoff-tile-13
dedisp_tile 150 MHz   +0.331 +0.050 signoff-tile150-7
dedisp_part 127.5 MHz +1.047 +0.080 signoff-part-11
dedisp_part 150 MHz   +0.183 +0.080 signoff-part150-6
=========== ========= ====== ====== =================

Release 2.1
-----------

Release 2.1 is a new layout of both levels with spare cells (flow run base-2),
and a change of function made in the metal layers of its top (run record
eco-2). The outline, the pins, the supply pins and the partition's views keep
their places: run handoff-2.1 passed the drop-in comparison with release
1.2.1's LEF, the load test at both grades and the stand-alone SDC comparison in
all 24 sessions within 1 ps, on the released top.

Outline band. On release 2.1's layout three scan outputs of the south edge
(``scan_out[12]``, ``[14]`` and ``[16]``) had short Metal4 wires beside their
pins, 2.0 to 3.7 um from the edge and up to 2.1 um long, inside the 5 um band
(run checks-2.1). A chip that takes release 2.1 must leave Metal4 free between
x = 80.0 and 84.0 um of the south edge. Release 2.2 has no such wire.

Software. A write to STATUS (0x2008) with bit 2 of its data set clears
``CREDIT_ERROR``. Bits 0, 1 and 31:3 of the data are ignored, and a write with
bit 2 clear changes nothing. Like a STATUS read, the write passes to the core
and gets OKAY with wait states once the core has carried it out, and ERROR
while the core is in reset. A credit excess in the same core cycle as the
clear leaves the bit set. Writes to the counters are still ignored with a
zero-wait OKAY. The register table and the timing against an excess are in
*Wexford-DEDISP interface* (Register port, Credits). In release 2.1 that text
was the patch ``eco/interface.patch`` against the base's document, and it has
since been taken into the document. Software that wrote STATUS before, to no
effect, now clears the bit when bit 2 of its data is set.

Masks. Against the base of release 2.1 the released tile differed in Metal2
to Metal5 and Via1 to Via4 alone, as the release's mask comparison showed
(run record eco-2). Against release 2.0.1 every layer differs, because the
base is a new layout with spare cells at both levels.

Spare cells. For a later change in the metal layers, each partition holds 28
groups and the top 28 groups of 25 spare cells: logic of the common kinds, a
scan flip-flop held in reset, two antenna diodes and the tie cells, every
input tied low and every output open (*Wexford-DEDISP plan*, Spare cells).
Release 2.1's change used 43 of the top's spares. No spare is on a scan
chain, so the chains are as release 2.0.1 describes them.

Metal fill. The tile is delivered without metal fill, which is added at chip
level together with the surrounding blocks. Measured on the released GDS
with the kit's density rules (800 x 800 um windows at a step of 400 um), every
metal is below the kit's minimum over the tile, and Metal2 to Metal5 are also
below it in many windows. No layer is above a maximum, so the chip's fill
only adds metal (run density-1):

========== ======== ======= ============= ============== =====================
layer      tile (%) minimum lowest window highest window windows below minimum
========== ======== ======= ============= ============== =====================
Metal1     30.31    35      28.40         32.93          0 of 30
Metal2     16.85    35      12.98         22.42          30 of 30
Metal3     20.24    35      16.08         25.45          26 of 30
Metal4     22.96    35      18.25         30.30          17 of 30
Metal5     12.06    35      8.94          17.41          30 of 30
TopMetal1  7.98     25      7.11          9.34           no window rule
TopMetal2  15.78    25      15.75         16.38          no window rule
========== ======== ======= ============= ============== =====================

The window minimum is 25% on Metal1 to Metal5 and every maximum is 60% over
the tile and 75% in a window (70% on the top metals).

Clocks. The insertion of ``clk`` grew by about 0.35 ns against release
2.0.1, so the chip's tree must take the new figures
(``dedisp_tile_clocks.txt``, handoff-2.1):

===== ======== ========== ========== ========== ==========
pin   corner   min, 0 ns  max, 0 ns  min, 0.097 max, 0.097
===== ======== ========== ========== ========== ==========
clk   slow     1.231      2.963      1.287      3.018
clk   typical  0.817      1.958      0.865      2.004
clk   fast     0.585      1.373      0.623      1.409
hclk  slow     0.450      0.509      0.503      0.563
hclk  typical  0.285      0.324      0.331      0.370
hclk  fast     0.191      0.218      0.228      0.255
===== ======== ========== ========== ========== ==========

Sign-off of the released tile (the ECO's top on the base's partitions) and of
the partition, over both modes and all three corners:

=========== ========= ======== ======= ================= ========
level       grade     setup    hold    run               power
=========== ========= ======== ======= ================= ========
dedisp_tile 127.5 MHz +0.914   +0.074  signoff-eco-3     49.88 mW
dedisp_tile 150 MHz   +0.210   +0.074  signoff-eco150-1  55.47 mW
dedisp_part 127.5 MHz +0.943   +0.055  signoff-part-9    9.59 mW
dedisp_part 150 MHz   +0.080   +0.055  signoff-part150-3 10.63 mW
=========== ========= ======== ======= ================= ========

Power
-----

VDD and VSS are on TopMetal2 straps that cross the whole tile from west to
east. The LEF of run handoff-2.0 gives them as the supply pins, centres
measured from the south edge:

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
straps and 143 points on each net (signoff-tile-6). The tile's sign-off configurations of
both grades list these points as their power sources (section ``power``),
and the flow's IR stage computes the same points from the built grid. A chip
grid that feeds the straps more sparsely adds drop of its own, which the chip
must budget.

The power of the ``workload`` run at the typical corner, from the sign-off
runs of each level and grade, is below. The tile's figure counts each
partition with the power of its own run.

=========== ========= ======== ==================
level       grade     power    run
=========== ========= ======== ==================
dedisp_part 127.5 MHz 9.65 mW  signoff-part-7
dedisp_part 150 MHz   10.69 mW signoff-part150-1
dedisp_tile 127.5 MHz 49.43 mW signoff-tile-8
dedisp_tile 150 MHz   54.95 mW signoff-tile150-1
=========== ========= ======== ==================

Static IR drop is shared as 1.0% inside a partition and 1.5% at the top, 2.5%
per rail in all (*Wexford-DEDISP plan*, Power). The figures below are the
worst static drop that the ``ir`` check of sign-off found on the signed-off
layout, the tile fed at the 130 VDD and 120 VSS bumps given above. Both
levels stay well inside their shares at both grades. At 127.5 MHz the tile's
worst point on VDD is a cell of the west strip near (65, 1097) um, and at
150 MHz the root buffer of a gated clock near (91, 1097) um. On VSS it is the
clock root buffer ``clkbuf_0_clk`` near (16, 1100) um at both grades. The
IR check of the 150 MHz tile is taken from run signoff-tile150-2, on the same
layout as signoff-tile150-1. Release 1.1 had
0.253% on VDD and 0.137% on VSS (signoff-tile-7).

=========== ========= ===== ====== ================== ==================
level       grade     rail  budget static drop        run
=========== ========= ===== ====== ================== ==================
dedisp_part 127.5 MHz VDD   1.0%   0.057% (0.682 mV)  signoff-part-7
dedisp_part 127.5 MHz VSS   1.0%   0.066% (0.797 mV)  signoff-part-7
dedisp_part 150 MHz   VDD   1.0%   0.066% (0.795 mV)  signoff-part150-1
dedisp_part 150 MHz   VSS   1.0%   0.077% (0.926 mV)  signoff-part150-1
dedisp_tile 127.5 MHz VDD   1.5%   0.228% (2.73 mV)   signoff-tile-8
dedisp_tile 127.5 MHz VSS   1.5%   0.123% (1.47 mV)   signoff-tile-8
dedisp_tile 150 MHz   VDD   1.5%   0.267% (3.20 mV)   signoff-tile150-2
dedisp_tile 150 MHz   VSS   1.5%   0.144% (1.73 mV)   signoff-tile150-2
=========== ========= ===== ====== ================== ==================

Clocks
------

``clk`` (127.5 or 150 MHz, by the grade) and ``hclk`` (50 MHz) are
asynchronous to each other. The tile's tree balances its own registers
against the partitions' flops, and the SRAMs' clock pins are advanced on
purpose (*Wexford-DEDISP plan*, SRAM clocks). The chip's tree should take
the maximum insertion below as the latency to balance against its other
sinks, and the minimum for hold at the tile's inputs. The figures are the
clock tree paths of the tile's Liberty views of run handoff-2.0, at a clock
slew of 0 and of 0.097 ns at the port (``dedisp_tile_clocks.txt`` has them,
and the views have the full tables). The tree is the same at both grades.

===== ======== ========== ========== ========== ==========
pin   corner   min, 0 ns  max, 0 ns  min, 0.097 max, 0.097
===== ======== ========== ========== ========== ==========
clk   slow     0.845      2.160      0.892      2.207
clk   typical  0.570      1.448      0.608      1.485
clk   fast     0.410      1.024      0.440      1.053
hclk  slow     0.268      0.291      0.320      0.343
hclk  typical  0.179      0.200      0.223      0.243
hclk  fast     0.128      0.148      0.163      0.182
===== ======== ========== ========== ========== ==========

All figures are in ns. Release 1.1 had 1.260 to 2.701 ns at ``clk`` at the
slow corner (hand-off of commit fa2497d). In flat timing of the same layout
(*Long-bus record*, Slack, run buses-4) the earliest ``clk`` pins at the slow
corner are the SRAMs of ``u_part2`` (1.031 ns) and the latest the registers
of ``u_part0`` (2.520 ns). Those figures carry the flow's 5% derate and the
``sg13g2_buf_4`` that the SDC puts at the clock port, which the views leave
out.

Sign-off of the same layout (signoff-tile-8) measures the mean ``clk``
arrival at the tile's port registers as 2.149 ns at the slow corner,
1.384 ns at the typical and 0.937 ns at the fast corner, and that of
``hclk`` as 0.511, 0.320 and 0.210 ns. The port budgets of the committed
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
held low. The lengths are those that the scan shift check of run checks-2.0
traced through the final netlists. The scan chains do not depend on the
grade.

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
16    ``scan_in[16]``,      clk   1067  top, core registers
      ``scan_out[16]``
17    ``scan_in[17]``,      clk   1068  top, core registers
      ``scan_out[17]``
18    ``scan_in[18]``,      hclk  158   top, fabric registers
      ``scan_out[18]``
===== ===================== ===== ===== ==============================

The partition chains run from p = 0 to 3, so chains 0 to 15 are 4 x 4,886
flops and the tile has 21,837 in all. A full shift takes 1222 cycles of the
25 MHz clock, 48.9 us.

Production test
---------------

Each product has its own stuck-at and transition patterns, because the
derivative's chains are stitched in another order. ``make`` writes them as
STIL into the hand-off folder (``dedisp_tile.stil`` in ``build/handoff`` and
in ``build/square/handoff``), from the ATPG's run on the product's final
netlists (*Wexford-DEDISP verification*, Scan patterns). One STIL serves both
grades of the drop-in. Its launch and capture pulses are 7.84 ns apart, the
127.5 MHz period, so the 150 MHz grade is tested at 127.5 MHz unless the
launch table's period is set to 6.667 ns.

The tester drives both clocks, ``test_mode``, ``scan_en``, ``rst_n`` and
``hresetn``. ``test_mode`` stays high for the whole test, which holds every
clock gate open and takes the resets straight from their ports.

================ =============================================================
step             what the tester does
================ =============================================================
load and unload  ``scan_en`` high, both clocks pulsed together at 25 MHz
                 (40 ns, rising at 20 ns, falling at 30 ns), ``scan_in``
                 changed at 0 ns and ``scan_out`` strobed at 15 ns; 1222
                 cycles, the unload of one pattern overlapped with the load
                 of the next
capture          the inputs applied, ``scan_en`` low, the outputs compared,
                 then one pulse of ``clk`` or of ``hclk``
launch on        ``scan_en`` low, two pulses of one clock at its functional
capture          period (``clk`` 7.84 ns, ``hclk`` 20 ns), outputs not
                 compared
reset            ``scan_en`` low, no clock, ``rst_n`` and ``hresetn`` pulsed
                 low
chain            ``scan_en`` kept high through one pulse of both clocks
================ =============================================================

``rst_n`` and ``hresetn`` are high except in the reset patterns. Shorter
chains take their first bits as padding.

The chains are those of the Scan section, traced again through each
product's final netlist by the ATPG. Run atpg-2 gives these sets and
figures. Test time is the patterns times the longest chain and the capture,
plus the last unload, at 25 MHz.

=============================== ======================== ========================
figure                          drop-in                  derivative
=============================== ======================== ========================
patterns                        1109                     1140
  chain, reset                  18, 12                   18, 12
  stuck-at, clk and hclk        252, 117                 259, 115
  transition, clk and hclk      577, 133                 609, 127
test time                       54.3 ms                  55.8 ms
faults of each model            622,728                  618,472
stuck-at test coverage          96.79%                   96.84%
stuck-at fault coverage         92.90%                   92.88%
transition test coverage        65.28%                   65.32%
transition fault coverage       59.47%                   59.48%
=============================== ======================== ========================

Test coverage is DT over all faults less UT. Both products miss release
3.1's goals of 98% (stuck-at) and 90% (transition). Faults not detected, by
class and cause (drop-in / derivative):

======================================= =================== ===================
class and cause                         stuck-at            transition
======================================= =================== ===================
AU, SRAM shadow                         16,608 / 16,170     46,298 / 45,735
AU, test_mode held high (clock-gate     2,024 / 2,023       29,633 / 29,126
enables, bypassed reset synchronizers)
AU, scan enable held in capture         (none)              45,431 / 45,301
AU, inputs held, outputs not measured   (none)              63,963 / 63,470
at speed
AU, flip-flops off the chains           278 / 286           18 / 15
AU, one clock domain per capture        7 / 5               178 / 188
AU, reset held inactive in capture      (none)              29 / 9
AU, ``scan_in`` held at 0 in capture    168 / 143           (none)
AU, relaxed search aborted              43 / 43             145 / 161
UT, unused (spare cells among them)     16,160 / 16,624     16,160 / 16,624
UT, tied (tie cells' own pins among     7,777 / 7,615       15,554 / 15,230
them)
UT, redundant                           1,091 / 1,065       23,718 / 23,515
ND, aborted                             84 / 82             11,285 / 11,252
======================================= =================== ===================

The SRAMs are not tested by these patterns. Their outputs are X to the ATPG,
and the logic that only they observe or drive is the SRAM shadow above. The
design has no memory BIST, so the memories themselves stay untested by the
tile's own means, which is an open item of the release. The transition
model's largest classes follow from launch on capture. ``scan_en`` is held
low, so the scan path and the scan-enable pins launch nothing, and the tile's
own inputs and outputs are neither changed nor measured at speed.

Load test
---------

``make handoff-check`` reads the hand-off files as a chip would, at both
grades. Before it times anything it shows that each of its checks refuses a
bad case from ``tests/cases``: a LEF with VSS on TopMetal1 and an output on
the wrong side, an SDC that sources the procedure with slacks 2 ps apart, a
LEF pin that the Liberty lacks, a chip fragment that bounds ``rst_n`` towards
the wrong clock, a LEF with a moved and a renamed pin, and a folder with no views. The
flat check must also refuse four copies of the hand-off folder, made from the
good views at each run, in which the tile's slow SPEF is missing, cut off
halfway through, cut after its first 1000 nets, or replaced by the
partition's.

In the first part a fresh session reads the kit's technology and cell LEF,
the tile's LEF, the platform's cell Liberty and the tile's Liberty at one
corner, and instantiates the tile in a one-instance wrapper written from the
LEF's pins. It checks that the LEF and the Liberty have the same 231 signal
pins, and times the ports with both clocks ideal at the pins and every port
delay at 0. An input's latest arrival is its setup slack there, and the time
it must be held is its hold slack negated. No uncertainty or derate is
applied. Only the latest input of the core ports depends on the grade. Run
handoff-2.0 gave:

========================= ================ ====== ======= ======
arc                       figure (ns)      slow   typical fast
========================= ================ ====== ======= ======
clk to so_*               latest output    2.625  1.727   1.192
clk to so_*               earliest output  2.389  1.586   1.107
ch_*, so_credit           latest input,    8.024  8.059   8.048
                          127.5 MHz
ch_*, so_credit           latest input,    6.851  6.886   6.875
                          150 MHz
ch_*, so_credit           hold after edge  1.453  0.952   0.645
hclk to ahb_* out         latest output    2.029  1.220   0.760
hclk to ahb_* out         earliest output  0.746  0.472   0.321
ahb_* in                  latest input     14.440 16.656  17.906
ahb_* in                  hold after edge  -0.385 -0.219  -0.124
========================= ================ ====== ======= ======

The same session then reads the chip fragment of the grade on the wrapper's
instance. It must leave no hold check from ``rst_n`` or ``hresetn`` into
``clk`` and change the setup of both (run handoff-3.3):

=========== ========= ====== ======= ====== ======= ====== =======
path        grade     slow,  slow,   typ,   typ,    fast,  fast,
                      with   without with   without with   without
=========== ========= ====== ======= ====== ======= ====== =======
``rst_n``   127.5 MHz 5.298  4.730   6.437  5.869   7.062  6.494
``rst_n``   150 MHz   3.656  3.557   4.795  4.696   5.420  5.321
``hresetn`` 127.5 MHz 13.391 0.279   13.575 0.463   13.637 0.525
``hresetn`` 150 MHz   12.218 0.120   12.402 0.304   12.464 0.366
=========== ========= ====== ======= ====== ======= ====== =======

The figures are the setup slack into ``clk`` in ns, with and without the
fragment.

In the second part the tile is timed flat from the hand-off files alone, in
both modes at each corner and grade: the platform's cell Liberty and the
kit's SRAM Liberty of the corner, the kit's LEF for the cells and SRAMs, ``dedisp_tile.v``, ``dedisp_part.v``
for each of ``u_part0`` to ``u_part3``, the partition's SPEF of the corner
read with ``read_spef -path`` once for each of them, the tile's SPEF of the
corner, and the stand-alone SDC of the grade, mode and corner. The SPEF reader
skips a net or pin that the netlist lacks with a warning and goes on, so a
session fails on any warning while the SPEF files are read, and on any driver
that has a load but no parasitics. In every session the only drivers without
parasitics are the 16 unused outputs of the table SRAMs (``A_DOUT[44]`` to
``A_DOUT[47]`` of each), which drive nothing.

====== ====== ========= ========= ======== ==========================================
mode   corner setup ns  setup ns  hold ns  worst setup path / worst hold path
              127.5 MHz 150 MHz
====== ====== ========= ========= ======== ==========================================
func   slow   0.592     0.097     0.252    ``so_credit`` into the sequencer (127.5),
                                           inside a partition (150) /
                                           scan hop inside ``u_framer``
func   typ    1.348     0.942     0.142    ``so_credit`` into the sequencer /
                                           scan hop inside ``u_framer``
func   fast   1.760     1.354     0.073    ``so_credit`` into the sequencer /
                                           scan hop inside ``u_framer``
shift  slow   2.221     1.048     0.252    AHB request to command response /
                                           scan hop inside ``u_framer``
shift  typ    4.553     3.380     0.142    AHB request to command response /
                                           scan hop inside ``u_framer``
shift  fast   5.816     4.643     0.073    AHB request to command response /
                                           scan hop inside ``u_framer``
====== ====== ========= ========= ======== ==========================================

Hold does not depend on the grade, so each session gave the same hold at
both. The stand-alone SDC matched the committed one in all 24 sessions,
within 1 ps on every figure. The worst slacks on each level's own database,
with the SPEF of the corner, were:

=========== ====== ====== ========= ========= ========
level       mode   corner setup ns  setup ns  hold ns
                          127.5 MHz 150 MHz
=========== ====== ====== ========= ========= ========
dedisp_tile func   slow   0.592     0.186     0.252
dedisp_tile func   typ    1.348     0.942     0.142
dedisp_tile func   fast   1.760     1.354     0.073
dedisp_tile shift  slow   2.221     1.048     0.252
dedisp_tile shift  typ    4.553     3.380     0.142
dedisp_tile shift  fast   5.816     4.643     0.073
dedisp_part func   slow   0.986     0.097     0.203
dedisp_part func   typ    1.274     0.901     0.114
dedisp_part func   fast   1.431     1.058     0.056
dedisp_part shift  slow   21.046    21.046    0.203
dedisp_part shift  typ    22.076    22.076    0.114
dedisp_part shift  fast   22.652    22.652    0.056
=========== ====== ====== ========= ========= ========

Every session passes. At 127.5 MHz the tile's worst setup and hold are the
same flat and on its own database at every corner, since none of those paths
enters a partition. The worst hold is a scan hop inside the framer
(``u_framer.buffer[494]`` to ``u_framer.buffer[743]``, pin SCD). At 150 MHz
the worst setup in flat timing at the slow corner is a partition's own path,
from the window shift of subband 0 into the partial-sum register
(``g_subband[0].u_subband.window_shift[1]`` to ``psum_data[38]``). It has
0.097 ns, as on the partition's own database, against 0.186 ns for the tile's
own worst. The partition's setup in shift mode is the same at both grades,
since shift runs at 40 ns. The tile's is not, because its worst shift path
crosses between ``hclk`` and ``clk`` under a bound of one core period.

The top's shift-mode SDC bounds ``rst_n`` into the partitions
(``u_part*/rst_n``) at 36.295 ns at both grades, which leaves each partition
its share of the period for its own reset tree. That constraint names a pin
of a macro. In flat timing the same pin is a module pin, so the timer drops
the constraint with a warning (STA-3440, once for each partition in the log
of each shift-mode session). The paths from ``rst_n`` through the
partitions' reset trees to their flops are still covered by the 39.765 ns
bound that the same file puts on every path from ``rst_n``, and they meet it.
This bound is the only constraint on a partition pin in the tile's
stand-alone SDC, as in the committed one.

These figures come from run handoff-2.0, one run of ``make handoff
handoff-check`` at commit 3a7ceb0 on the databases of flow run speed-4, which
sign-off passed in runs signoff-part-7, signoff-part150-1 and signoff-tile-8.
Run signoff-tile150-1 passed every timing, layout and deck check on them
(*Wexford-DEDISP verification*, Release 2.0). It printed ``HANDOFF CHECK PASS: 3a7ceb0, tile database
224af8fd6f8b, partition database f96c7e545ba4``, that is, the commit and the
first digits of each database's SHA-256. Release 1.1 was checked the same way
on the tile database 3cfb5392c860 (signoff-tile-7). The flat sessions and the
SDC comparison read the hand-off SPEF of their corner. Sign-off extracts
afresh before it scales the capacitance, so these are no sign-off figures.
Over both modes and all three corners, sign-off gives:

=========== ========= ======== ======= ================= ================= =================
level       grade     setup    hold    run               hand-off setup    hand-off hold
=========== ========= ======== ======= ================= ================= =================
dedisp_tile 127.5 MHz +0.594   +0.075  signoff-tile-8    0.592             0.073
dedisp_tile 150 MHz   +0.188   +0.075  signoff-tile150-1 0.186             0.073
dedisp_part 127.5 MHz +1.011   +0.055  signoff-part-7    0.986             0.056
dedisp_part 150 MHz   +0.101   +0.055  signoff-part150-1 0.097             0.056
=========== ========= ======== ======= ================= ================= =================

The hand-off figures are the worst on each level's own database from the
table above. They stay within 0.025 ns of sign-off, and within 0.004 ns at
every level and grade but the partition's setup at 127.5 MHz.

Release 2.0.1
-------------

Release 2.0.1 keeps the outline, the pins, the supply pins and the views of
release 2.0, on a new layout (flow run speed-13). The figures above are of
release 2.0. Run handoff-2.0.1, one run of ``make handoff`` and ``make
handoff-check`` at commit 4c2acfb, passed the load test at both grades, the
stand-alone SDC comparison in all 24 sessions within 1 ps, and the drop-in
comparison with release 1.2.1's LEF. The tile's ``clk`` insertion grew by
about 0.4 ns, so the chip's tree must take the new figures
(``dedisp_tile_clocks.txt``):

===== ======== ========== ========== ========== ==========
pin   corner   min, 0 ns  max, 0 ns  min, 0.097 max, 0.097
===== ======== ========== ========== ========== ==========
clk   slow     1.348      2.609      1.403      2.664
clk   typical  0.877      1.724      0.924      1.772
clk   fast     0.584      1.216      0.621      1.253
hclk  slow     0.437      0.493      0.491      0.547
hclk  typical  0.280      0.312      0.327      0.359
hclk  fast     0.193      0.210      0.230      0.247
===== ======== ========== ========== ========== ==========

Sign-off and the hand-off's own timing of the same layout, over both modes
and all three corners:

=========== ========= ======== ======= ================= ================= =================
level       grade     setup    hold    run               hand-off setup    hand-off hold
=========== ========= ======== ======= ================= ================= =================
dedisp_tile 127.5 MHz +0.499   +0.035  signoff-tile-9    0.501             0.035
dedisp_tile 150 MHz   +0.093   +0.035  signoff-tile150-3 0.095             0.035
dedisp_part 127.5 MHz +1.041   +0.054  signoff-part-8    0.945             0.054
dedisp_part 150 MHz   +0.109   +0.054  signoff-part150-2 0.107             0.054
=========== ========= ======== ======= ================= ================= =================

The partition's setup at 127.5 MHz lies 0.096 ns below sign-off's, on an
output budget, whose reference register the hand-off's timer counts at its
early arrival (run record agreement-1, cause 5). Every other figure is within
0.002 ns of sign-off.

