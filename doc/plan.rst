Wexford-DEDISP plan
===================

Wexford-DEDISP turns one beam's channelized power into 256 dispersion-measure
(DM) trials. The chip carries four such tiles, one per DM range. The tile is
built in IHP SG13G2 as a top level, ``dedisp_tile``, around four copies of
one hardened partition, ``dedisp_part``. It comes in two speed grades, 127.5
MHz and 150 MHz, from one layout, which is built at the 150 MHz period and
signed off at both. This document is the
specification of the tile's structure, floorplan and clocking. What is seen
at the ports and registers, cycle by cycle, is in *Wexford-DEDISP interface*,
and the reference model is described in *Reference model*.

Units
-----

================ =========== =====================================================
Unit             Level       Job
================ =========== =====================================================
stream input     top         pin registers, framer, 32-beat spectrum buffer
sample launch    top         releases a quarter of the band to each partition
sequencer        top         blocks, holes, frames, skips, truncation, credits
tables           top         four 256x48 SRAMs, trial bus launch
final adder      top         four partial sums into four 12-bit sums, outputs
register port    top         AHB-Lite slave on ``hclk``, handshake to the core
tree             partition   16 drift sums per subband and spectrum
word buffer      partition   four samples of 16 drifts, block write
gather           partition   start sample, two reads, align, subband sum
================ =========== =====================================================

``SUBBANDS`` (2 to 4, planned 4) sets the subbands per partition and so the
channel count (64 x ``SUBBANDS``). It is 4 in every build, because the
partition's cell count at 4 is already below the planned 24,000 (see Size).

Data flow
---------

A spectrum is 32 beats of eight 4-bit channels. The top buffers the whole
spectrum and accepts it only when exactly 32 beats follow a ``ch_sof``, so a
partition never sees part of a spectrum. Two cycles after beat 31, the top
sends beats 8p to 8p+7 to partition p, all four partitions in parallel, so
the partitions run in lockstep and the top knows each partition's write
window to the cycle.

In each subband the tree forms 16 drift sums per spectrum in four passes
(8 pairs, 4 quads, 2 octets, 1 group of 16). The delay lines between the
passes hold 464 bits per subband:

======= ============== ========== ===============
pass    groups x delay sum width  delay-line bits
======= ============== ========== ===============
pairs   8 x 1          5          8 x 1 x 4 = 32
quads   4 x (1+2)      6          4 x 3 x 5 = 60
octets  2 x (1+..+4)   7          2 x 10 x 6 = 120
16      1 x (1+..+8)   8          1 x 36 x 7 = 252
======= ============== ========== ===============

Each row's delay count is the sum of ceil(d/2) over the A half's drifts, and
its width is that of the half's sums. The largest 16-channel sum is 16 x 15
= 240, so 8 bits hold it, and the adders in the gather and the final adder
need 10 bits (4 x 240) and 12 bits (16 x 240 = 3840).

A word buffer of 512 bits per subband collects four samples of all 16 drifts,
and a complete block is written as 16 words into the subband's 512x32 SRAM at
address {drift, block mod 32}. The SRAM is a ring of 32 blocks (128 samples)
per drift. Offsets up to 120 reach back 30 blocks, so a frame of block b
reads blocks b-30 to b, and the write of block b+1 never touches them.

Latency
-------

The path from a table read to the output port is nine registers at both speed
grades. The count allows 12, so three cycles are left for repeater stations,
and none is used.

==== ===================================================== ==============
edge register                                              where
==== ===================================================== ==============
0    table SRAM captures the trial's address               top, east
1    table data in flops at the SRAM pins                  top, east
2    trial bus launch                                      top, east
3    trial bus capture (crossing)                          partition, east
4    SRAM captures word 0 address (start sample before it) partition
5    word 0 data at the SRAM pins, word 1 address          partition
6    word 1 data at the SRAM pins                          partition
7    align, subband sum, partial-sum launch                partition, east
8    partial-sum capture (crossing)                        top, east
9    final adder, output register at the east pins         top, east
==== ===================================================== ==============

The spare cycles stay unused at 150 MHz too, because a register added
anywhere on this path is a change of the design and not of the layout. The
testbench's reference model expects the beat of a read at edge i on the
output at edge i+9, so one more register fails the first frame. The same
register lengthens the credit loop from 14 to 15 cycles, and 7 credits, the
interface's minimum, then no longer give full rate. A register between the
tables and the partition SRAMs, or on the sample bus, also moves a trial's
SRAM slots against the write window of the frame schedule. The design review
(Review of the 150 MHz grade, rows S1 to S3) works these cases cycle by
cycle. The grade therefore has to close within the nine edges, and the SRAM
clocks below are what make that possible.

SRAM clocks
~~~~~~~~~~~

Both SRAM classes take most of the core period to read at the slow corner,
so their read data go straight into flops beside the macro pins, and the clock
pin of every SRAM is advanced against the flops around it. The advance of a
macro is the mean late clock arrival at its neighbours, the flops that
capture its read data and those that launch its address, data and enables,
less the late arrival at its clock pin. A larger advance gives the read path
more time and the SRAM's input hold more margin, and takes the same time from
the paths into the SRAM.

The figures in this section come from the final databases of flow run
speed-4 (commit 3a7ceb0, whose partition is that of speed-3), timed by
``scripts/sram_advance.tcl`` (``make sram-advance``) one corner a session with that corner's Liberty, the level's functional constraints at
the given speed grade and the extracted wires at the corner's RC.

Read path. The slow Liberty of the 512x32 gives 6.42 ns from clock to data at
the loads and slews on the layout (about 0.011 pF on a data pin and a clock
slew of 0.04 to 0.05 ns), taken on the worst read path of each macro. With 5%
on-chip variation that is 6.74 ns. The read data then pass the enable mux in
front of the capture flop (two ``sg13g2_nand2b_1``, 0.19 ns with variation)
and meet its setup of 0.32 ns and the 0.235 ns setup uncertainty, 7.49 ns in
all. At 6.667 ns the SRAM clock must therefore lead the capture clock by
0.82 ns as the timer counts it, late at the SRAM and early at the flop. The
capture flops sit about 1.5 ns down the tree, and the spread between their
early and late arrivals adds about 0.1 ns, so in late arrivals, as the advance
is measured, the read path needs 0.91 to 0.96 ns at the worst capture flop of
each macro. At 7.84 ns the same sum is 0.35 ns inside the period and the read
path needs no advance.

The 256x48 gives 5.30 ns at the slow corner (about 0.005 pF on a data pin,
clock slew 0.08 to 0.10 ns), 5.57 ns with variation. Its data go straight into
the capture flop with no mux, and with the setup and the uncertainty the path
takes 6.12 ns, 0.54 ns inside 6.667 ns. In late arrivals the tables' read
path would still meet with the SRAM clock 0.34 to 0.39 ns behind its capture
flops, so the tables need no advance for reading at either grade.

Input paths. The advance is taken from every path into the SRAM, whose
launch flops are clocked that much later than the SRAM. The SRAM's own setup
at its pins, at the slews on the layout, is negative on the worst input path
of each macro (-0.45 to -0.62 ns on the 512x32 and -0.75 to -0.87 ns on three
tables), except on table 3, whose worst input is its enable with a setup of
0.38 ns. The worst input path is the write select of subband 0, from
``u_control.write``, which keeps +0.58 ns at 6.667 ns, so the partition's
advance could grow by about that much before the address side fails. Every
table keeps 1.5 ns or more.

Hold. The SRAM's input hold is about 0.85 ns at the slow corner (0.82 ns on
the tables' address pins at the layout's slews) and 0.34 ns at the fast
corner, and the advance counts towards it. Without the advance, to first
order, the partition's inputs would miss hold by about 0.5 ns at the slow
corner and 0.24 ns at the fast corner, and table 3 by about 0.24 ns at the
slow corner and 0.1 ns at the fast one, although the tables' address paths
already carry hold buffers. The read data at the fast
corner leave the SRAM 2.36 ns (512x32) or 1.94 ns (256x48) after its clock,
against an advance of only 0.39 to 0.50 ns there, and keep more than 1.3 ns of
hold, so read hold sets no useful limit at either class.

Window. For the 512x32 at 6.667 ns the advance at the slow corner must stay
between about 0.96 ns, set by the read path, and about 1.70 ns, set by the
write select of subband 0. Input hold alone would allow about 0.55 ns, or
about 0.75 ns with the flow's extra 0.1 ns of SRAM hold margin, where the
fast corner sets the limit (its advance is about 0.43 of the slow one). At
7.84 ns the read path drops out, hold sets the lower end, and the upper end
moves to about 2.9 ns. The flow's ``SRAM_CLOCK_ADVANCE`` of 0.7 to 1.5 ns is the release 1.1
window and is wider than 150 MHz allows at its lower end. The read path is
kept by the trim to within 0.1 ns of the 1.1 ns aim, and checked by the setup
timing itself. The tables have no read limit. They get the same 1.1 ns aim
for the sake of their input hold, and their input paths can spare it.

Clock tree. The flow's clock tree stage finds the macros by query, each
instance of an ``RM_IHPSG13_*`` master with its ``A_CLK`` pin and each
hardened block with its register clock pins, so no script lists them by name.
Their clock pins are taken off the clock net before the tree is built, and the
tree builder then balances the flops alone. After the tree, each macro gets
its own ``sg13g2_buf_8`` 12 um off the macro edge nearest its clock pin. An
SRAM's aim is the mean slow-corner arrival at its neighbours less the middle
of ``SRAM_CLOCK_ADVANCE``, and a partition's aim is that mean less the
insertion delay of its Liberty at the slew of its pin. Tree nets that arrive
before the aim and have room for one more load are ranked by a rough guess of
the arrival through them, and the best eight are tried, each straight into the
pin buffer and through a chain of ``sg13g2_buf_16`` every 800 um. The link
kept is the one closest to the aim, counting against it any shift of the
neighbours. If no tree net arrives before a macro's aim, the stage stops
with an error naming the macro. Release 2.0.1 also offered the hardened
blocks a buffer at the clock port and could delay the flops' tree, but no
signed-off layout used either, so both were taken out of the flow for
release 2.1.

After routing, every macro more than 0.1 ns off its aim is tried on up to five
other taps, each routed and extracted again, in up to three rounds with the
SRAMs first. Both the clock tree stage and the final stage write a report
with each SRAM's advance, worst read hold and worst input hold at every corner
of the flow (slow and fast), and mark the slow advance inside or outside the
window. On flow run speed-4 the partition's SRAMs came within 0.07 ns of the
aim, and the tables within 0.14 ns of it (0.969 to 1.094 ns), since three
rounds found no closer tap.

The table gives the advance at every corner and the timing around each SRAM.
The four partitions are one layout, so one row stands for the same SRAM in
all four. The advance is the mean over all neighbours, and the next column is
the advance at the capture flop of the worst read path. Setup is at the slow
corner and 6.667 ns, and at 7.84 ns both setup columns gain 1.173 ns. The
hold columns are as sign-off times them, without the flow's extra SRAM hold
margin, so the flow's own report shows input hold 0.1 ns lower. The slow and
fast advances agree with that report to the picosecond.

================= ======= ======= ======= ======= ====== ====== ====== ====== ======
SRAM              advance advance advance capture read   input  input  input  read
                  slow    typ     fast    slow    setup  setup  hold   hold   hold
                                                                slow   fast   fast
================= ======= ======= ======= ======= ====== ====== ====== ====== ======
512x32, subband 0 1.125   0.726   0.500   1.098   +0.155 +0.576 +0.614 +0.258 +1.737
512x32, subband 1 1.065   0.672   0.453   1.062   +0.107 +1.002 +0.670 +0.256 +1.782
512x32, subband 2 1.050   0.663   0.446   1.033   +0.124 +1.167 +0.674 +0.254 +1.775
512x32, subband 3 1.031   0.650   0.437   1.024   +0.101 +2.453 +0.667 +0.254 +1.788
256x48, table 0   1.094   0.658   0.415   1.066   +1.423 +1.594 +1.070 +0.304 +1.386
256x48, table 1   0.976   0.609   0.403   0.935   +1.371 +2.502 +0.866 +0.320 +1.414
256x48, table 2   0.983   0.606   0.393   0.981   +1.411 +3.649 +0.889 +0.287 +1.434
256x48, table 3   0.969   0.598   0.387   0.969   +1.400 +3.652 +0.730 +0.283 +1.425
================= ======= ======= ======= ======= ====== ====== ====== ====== ======

All figures are in ns. Release 1.1 had 1.02 to 1.11 ns at the slow corner in
the partition and 1.07 to 1.21 ns at the tables (runs signoff-part-6 and
signoff-tile-7).

Frame schedule
--------------

The sequencer reads at most one trial every two cycles, so 256 trials take 512
cycles of the 576-cycle block (four spectra of 144 cycles). The partitions
write a finished block in 16 cycles, and a trial read at edge i uses the
partition SRAMs at edges i+4 and i+5. The sequencer therefore leaves a hole of
20 edges, from seven before the window to twelve after its first write,
which keeps the reads two edges clear of the writes on either side. A
block's frame needs 512 + 20 = 532 cycles, which leaves 44 cycles a block for
credit stalls.

The stream may move the end of a spectrum by up to 112 cycles (144 - 32), so
block completions can come 464 to 688 cycles apart. A frame may run into the
next block's hole, but must end before the hole of the block after that. The
frame of block b reads blocks b-30 to b, the write of block b+1 goes to the
ring slot of block b-31, and the write of block b+2 would overwrite block
b-30. The warm-up waits for block 30, so that every frame after a core reset
reads only samples written since the reset.

Credit loop
-----------

A trial read takes a credit. Its beat leaves the output register 9 cycles
later. An engine that frees an entry one cycle after it samples the beat and
registers its ``so_credit`` pulse takes two cycles, the tile samples the pulse
one cycle later, and a read may use it three edges after that. The loop is
9 + 2 + 3 = 14 cycles. At one trial every two cycles, 7 credits are in flight,
so ``CREDITS`` must be 7 or more for full rate. The default is 8, one above
the loop.

From release 1.2 the sequencer also keeps the depth, the ``CREDITS`` value of
the first configuration after a core reset, and drops a pulse that would
raise the count above it, setting ``CREDIT_ERROR`` in STATUS. The check is an
8-bit compare of the count with the depth in front of the count's increment,
so the loop keeps its 14 cycles. It was made as an ECO on the routed top of
release 1.1 (record eco-1), and the design review's rows C1 to C5 cover it.

Clocks, resets and modes
------------------------

========== =========== ========================= ==============================
clock      port        period                    domain
========== =========== ========================= ==============================
core       ``clk``     6.667 ns (150 MHz) or     data path, SRAMs, partitions
                       7.84 ns (127.5 MHz)
fabric     ``hclk``    20 ns (50 MHz), async     AHB-Lite slave, CTRL, CREDITS
scan shift both        40 ns (25 MHz)            every chain, mode ``shift``
========== =========== ========================= ==============================

Modes are ``func`` and ``shift``. Setup is timed at the slow corner (1.08 V,
125 C) and hold at the slow and fast corners, with 235 ps of setup and 50 ps
of hold uncertainty and 5% on-chip variation.

The constraints take the core period from ``SPEED_GRADE`` (``127.5mhz`` or
``150mhz``), which has no default, so a session that leaves it out stops.
Every stage of the layout times at 6.667 ns. Setup at 7.84 ns follows from
setup at 6.667 ns, because every window of the 150 MHz constraints is the
smaller one, and hold and shift mode are the same at both grades. The flow
reads its constraints again whenever its wires change, counts the port
budgets from the register that sign-off's slow corner takes, extracts the
routed layout as sign-off does, and lets repair keep 30 ps of setup
(run record agreement-1). On flow run speed-13 (commit 4c2acfb) the flow's
final timing at 6.667 ns gives the partition +0.107 ns of setup and
+0.058 ns of hold and the tile +0.095 ns and +0.097 ns. Sign-off of the same
databases gives +0.109 ns and +0.054 ns for the partition
(signoff-part150-2) and +0.093 ns and +0.035 ns for the tile
(signoff-tile150-3), and +1.041 ns and +0.499 ns of setup at 7.84 ns
(signoff-part-8, signoff-tile-9). ``make check-flow-agreement`` holds the
two to 10 ps, and names the cause of the three figures beyond that.

The core reset is sampled by ``clk`` in a two-stage synchronizer and asserts
and releases on clock edges. A reset that asserts asynchronously could change
a table SRAM's address or enable inside the SRAM's hold window and damage the
stored entries, which must survive every reset. The partitions take the
synchronized reset from the top. ``hresetn`` is released on ``hclk`` as AHB
requires, and resets the address phase of the AHB slave directly, so the first
transfer after the release is captured.

The one crossing between the domains is a request and acknowledge handshake
with toggles and two-stage synchronizers both ways. The request's address and
data are held in flops that no reset clears. The fabric keeps a two-stage
``hclk`` copy of the core's synchronized reset, with no reset of its own. Its
side of the handshake, the busy and configuration flags among it, is reset on
``hclk`` edges two edges after that copy shows the core in reset or
``hresetn`` falls, and the core side follows through its own synchronizer.
The fabric has then stopped waiting on the acknowledge before either toggle is
cleared. The core reset changes the flags that load the held request only on
``hclk`` edges. ``hresetn`` clears the slave between edges, so the request
sent at the next edge may be loaded half way, but ``hresetn`` also enters the
core side's reset synchronizer directly. That side is cleared as ``hresetn``
falls and released only after the fabric side has cleared its toggle, so the
core takes no request sent at or after that edge. A reset of one domain alone
can therefore neither hang the bus nor repeat or falsely complete a request.
In test mode each side of the handshake is reset from the port of its own
domain.

The core reset reaches the four partitions through a tree of its own. The
reset unit's synchronizer and its test-mode bypass stand at the east mouth of
the channel nearest the middle of the partition stack (between ``u_part1``
and ``u_part2``). A ``sg13g2_buf_16`` there drives the channel to the west
strip, where a second one at the mean height of the four ``rst_n`` pins feeds
two ``sg13g2_buf_8``, each at the midpoint of a pair of partitions. Every pin
is thus 1.74 mm of channel, 0.60 mm up or down the strip and 0.30 mm to the
pin away from the bypass, so the four arrivals match. The tree is fixed before
repair, and the top's own registers hang on a separate ``sg13g2_buf_16``
beside the bypass. On the routed top (run signoff-tile-7) the four pins see
the reset within 13 ps of each other at the slow corner, with slews of at
most 0.18 ns.

In shift mode ``rst_n`` comes from the tester through the bypass and the
synchronizers play no part. It keeps the 16 ns port budget of every shift
input, and every path from it is bounded by the shift period less the setup
uncertainty, 40 - 0.235 = 39.765 ns, counted from the launch edge with the
port budget included. The tester holds ``rst_n`` still while the chains shift,
so there is no hold or removal check. A partition needs after its pin the
share of the period that its functional ``rst_n`` budget leaves it,
7.605 - 3.9 = 3.705 ns at 127.5 MHz (its tree of about 4,900 asynchronous
clears and their recovery), so the top's paths into the partition pins end by
40 - 3.705 = 36.295 ns. At 150 MHz the same share is 6.432 - 3.3 = 3.132 ns,
which would allow 36.868 ns. The shift constraints keep 36.295 ns, the tighter
of the two, for both grades.

Full scan is used at both levels, and each domain has its own chains. Clock
gates are the kit's ``sg13g2_slgcp_1``, with ``scan_en`` or ``test_mode`` on
their test enable. With ``test_mode`` high every gate is open and every reset
comes from its port.

Clock gates
-----------

A register that loads only on a valid or an enable sits behind a clock gate
on that enable, because a flip-flop clocked on every edge takes most of its
power in its clock pin whether its value changes or not (run record power-1).
The five event counters and the gather's word-0 capture also keep their enable
in the data path, so that with ``test_mode`` high, which opens every gate,
they still load only on a count or a read. The other gated registers load on
each edge of their clock in test mode.

=============== ===================================================== ==========================
unit            registers                                             gate enable
=============== ===================================================== ==========================
tree            delay lines and stage register of each stage          stage step
words           each slot of the word buffer                          back stage and slot
words           SRAM write data                                       write window
gather          word-1 address and window position                    ``trial_valid``
gather          word-0 capture                                        ``read_next``
gather          word-1 capture                                        ``read_wait``
control         SRAM write address                                    write window
partition ports sample beat                                           ``smp_valid``
partition ports beat before                                           ``sample_valid``
partition ports trial index, drifts and offsets                       ``trl_valid``
partition ports partial sums                                          a sum and the edge after
framer          stream pin registers ``beat_sof`` and ``beat_data``   ``ch_valid``
framer          each beat of the spectrum buffer                      its beat's write
framer          sample-bus launch                                     release
tables          each table's address                                  its table's access
tables          write data, read capture, trial-bus launch            write, capture, trial
tables          trial index                                           each read stage
adder           each stage of the trial index pipe                    the stage before holds a trial
adder           partial sums                                          edge 7 after the read
adder           search outputs ``so_trial`` and ``so_sum``            a result and the edge after
status          the five event counters                               a count
=============== ===================================================== ==========================

The stream pin registers load only with ``ch_valid``, so the 1,024 data pins
of the spectrum buffer and their buffer tree move only with a valid beat. The
partial sums and the search outputs still return to zero on the edge after a
result, because their gate opens on that edge too.

Floorplan
---------

The four partitions are stacked north to south, P0 at the top, with 20 um
channels. An 88 um top-level strip runs along their west side and a 224 um
region along their east side, which ends in the column of table SRAMs against
the east edge. Every bus runs in top-level area only, so no top-level signal
crosses a partition and no feedthrough is needed.

============ ============================================================== ==================
region       contents                                                       size (um)
============ ============================================================== ==================
partition    four 512x32 SRAMs (416.64 x 191.34) in a row on the north      1719.36 x 582.12
             edge, pins facing south, each subband's logic below its SRAM
west strip   ``ch_*`` pin registers at mid-height, spectrum buffer,         88 wide
             sample bus launch, four sample buses north-south
east region  a logic band of 105 um with the sequencer, trial launch,       224 wide
             partial-sum capture and final adder at mid-height and the
             AHB slave at the south end, then the four table SRAMs turned
             to face west, each beside its own partition, with the
             search-output registers and ``so_*`` pins in a gap at
             mid-height
die                                                                         2051.52 x 2509.92
============ ============================================================== ==================

Table column. Each table is 596.48 um long when turned, 5.8 um less than a
partition and its channel, so the tables of P0 and P1 sit 5.80 um apart at
the north end and those of P2 and P3 likewise at the south end (5.04 um
asked, on the 0.42 um grid). Four tables alone (2385.92 um) would fit beside
the stack (2388.96 um). The column sets the height because of the gap of
79.72 um between the pairs, level with the channel between P1 and P2, which
holds the search output. With 5 um margins the column is 2476 um and the
core is 658 rows (2487.24 um). The stack is centred on it, so each table
runs alongside its own partition for 552 um of its length and its address
and clock pins lie within the span of that partition's trial pins.

Search output. The gap holds the 58 registers of the search output (57
``so_*`` outputs and the ``so_credit`` input) in a fence 73 um deep and 72 um
tall at the east edge, 18 rows or 4,967 um2, of which the scan flops take
3,765 um2 (76%). The 58 pins take 49 um of Metal3 at two tracks apart. The
registers must lie within 100 um of their pins, because ``so_*`` must leave
within 6.667 - 4.333 - 0.235 = 2.1 ns of the clock edge at 150 MHz (2.5 ns at
127.5 MHz). The fence alone would
allow 143 um from its south-west corner to the northernmost pin, so the
placement stage checks the distance and stops above 100 um.

Widths. The west strip holds 0.10 mm2 of cells, most of it the spectrum
buffer's 1,200 flops at mid-height. At 88 um, less the 4.8 um halo along the
partitions, its rows are 0.21 mm2 and 48% used. The four sample buses (132
bits, 70% of their wire on Metal4) run north and south from the framer, at
most 66 bits through any cross-section, against 174 Metal4 tracks. The
east region's logic band holds 0.10 mm2 of cells in 0.25 mm2 of rows (42%),
but its routing sets its width. Through the middle of the band run the
partial sums of P0 and P1 (82 bits), the read data of two tables (88 bits)
on their way to the register port at the south end, the write data to the
northern tables (44 bits) and the band's own control and clock nets. In the
first candidate, with 92 and 220 um, 295 vertical nets crossed y = 1300 um
east of the partitions, 262 in the band and 178 of those on Metal4, and the
router took the rest through the die margin east of the tables and over the
tables on Metal5. Global routing found two thirds of the demand above the
adjusted capacity in the east region. With 84 and 228 um the excess moved
to the west strip. The widths of 88 and 224 um split it about evenly, with
no edge over its real capacity. The AHB port and its clock, reset and scan
pins need about 100 slots on the south edge between the stack and the table
column (85 um), so the south edge places pins on Metal2 and Metal4.

Outline band. Chip-level wires run along the tile's edges, so the top keeps
its own signal wires 5 um inside the outline (*Wexford-DEDISP integration
notes*, Placement and pins). The floorplan puts routing obstructions 5 um deep
on Metal1 to Metal5 along every edge, and leaves a gap only on a pin's own
layer, over the pin's span and 0.6 um either side. A pin's stub therefore runs
straight out of the band before it changes layer, and no other net can run
along the edge between the pins. Pins 0.96 um apart on one layer would share
one opening, and the router's way into an off-track pin then ran along the
edge inside it (``scan_out[12]``, ``[14]`` and ``[16]`` on base-2). Where two
gaps would meet, both therefore end at a 0.1 um divider halfway between the
pins. A divider keeps no spacing of its own, because with the layer's 0.21 um
the router had no room left to step onto its track beside the pin, and the
metal rules still keep the two stubs apart. On flow run speed-4 the floorplan made 84
obstructions, and the layout check found no signal shape in the band other
than the 407 shapes of pin stubs (49 west, 94 east and 264 south), with the
nearest other wires 5.32 um from the west edge, 5.36 um from the east and
5.32 um from the south. The widths of 88 and 224 um above were judged on routes that still
used the 10.08 um die margin. With the band in place, 288 nets cross
y = 1300 um east of the partitions on speed-4 and 285 on speed-13, 272 of
them in the east region and none in the band (*Wexford-DEDISP long-bus
record*, Crossing at y = 1300 um).

Size. The plan's die was 2260 x 2900 um (6.6 mm2) for partitions of 700 um.
Release 1.0 had 2259.84 x 2691.36 um (6.08 mm2), set by a table column with
a 250 um gap at mid-height and a 420 um east region of which a fifth was
used (run tile-r03 put 18% of the top's rows to use). The present outline,
2051.52 x 2509.92 um, is 5.15 mm2 with an aspect of 1.22. The channels
between partitions are 20.16 um, on the 0.42 um track grid.

Buses. The sample buses run up to 1.5 mm, the partial-sum buses up to 1.4 mm
and the trial buses about 0.4 mm, each in one cycle.

Partition area. At the planned 24,000 cells a partition has about 5,100 flops
(delay lines 1,856, word buffers 2,048, gather 384, boundary and control 800).
At 63.5 um2 a scan flop, that is 0.32 mm2, and 18,900 other cells at about
10.4 um2 add 0.52 mm2. At 62% utilization, cell area over the core less
SRAMs and halos, the core is 0.84 / 0.62 + 0.32 mm2 plus halos, about 1720 x
700 um.

The first synthesis gave 13,140 cells and 4,886 flops, with 394,786 um2 of
cells once the flops were swapped for scan flops. At 62% that needs 636,800
um2 of rows, which under the SRAM row and its 9 um halo is 99 rows across the
1711.68 um core: a partition of 1719.36 x 582.12 um. The width is set by the
four SRAMs and their 15 um channels.

The routed partition is shown below. Its four 512x32 SRAMs form a row along
the north edge, subband 0 at the west, and the registers of each subband
(drawn in the subband's own colour, other registers in dark grey and logic in
light grey) are placed mostly below their own SRAM, with subbands 1 and 2
reaching under their neighbours' SRAMs. The sample-bus pins lie on the west
edge in the south half, and the trial and partial-sum pins on the east edge
near mid-height. The picture is drawn by ``make pictures`` from the
partition's routed GDS and DEF, here those of flow run base-4 (the flow
inputs of commit 5a9957b), the drop-in of release 3.0.

.. image:: images/dedisp_part.png
   :alt: dedisp_part, routed: the row of four subband SRAMs on the north edge, the registers of each subband in its own colour below, and the pins of the sample, trial and partial-sum buses

Spare cells
-----------

From release 2.1 both levels carry spare cells, so that a late change of
function can be made in the metal layers alone. A partition change applies to
all four instances alike, since they are one layout.

Mix. Every spare group holds the same 19 cells. The kinds follow what the
netlists use most (``a22oi``, ``nand2``, ``o21ai``, ``xor2``, ``xnor2``,
``nor2``, ``a21oi`` and ``inv`` make up most of the logic at both levels) and
what the credit-check change of release 1.2 needed (run record eco-1): nine
flip-flops, an 8-bit compare, enables and an OR at the STATUS bit.

==================== ===== ===========================================
Cell                 Count Use
==================== ===== ===========================================
``sg13g2_sdfrbpq_1`` 1     a register, the design's own scan flip-flop
``sg13g2_inv_1``     2     inversions, polarity fixes
``sg13g2_nand2_1``   2     decodes, gating
``sg13g2_nor2_1``    2     decodes, gating
``sg13g2_a21oi_1``   1     set and clear terms
``sg13g2_o21ai_1``   1     set and clear terms
``sg13g2_a22oi_1``   1     read multiplexers
``sg13g2_nand4_1``   1     wide compares
``sg13g2_xnor2_1``   1     equality compares
``sg13g2_xor2_1``    1     toggles, parity
``sg13g2_mux2_1``    1     register enables
``sg13g2_and2_1``    1     qualifiers
``sg13g2_or2_1``     1     merging a new term into an old one
``sg13g2_buf_4``     1     a longer new net
``sg13g2_antennanp`` 2     antenna diodes for new nets
==================== ===== ===========================================

The diodes are part of the mix because a diode added after tape-out would be a
base-layer change. Each group also has its own ``sg13g2_tielo`` cells, one for
every eight tied pins (the Liberty fanout limit), six in all, so a group is 25
cells.

Count. The partition has one group for every 600 placed standard cells, about
4% of its cells, which leaves a few dozen gates within reach of any part of
its logic. The top has one group for every 300, twice that density, because
it holds the control logic (register port, sequencer, credit check) that both
late changes so far have reached, and because a change there often taps a net
on a near-critical path, where a long new wire costs too much delay. Groups
are then added where cells are sparse (below). In flow run base-2 the
partition has 28 groups (700 cells beside 16,373 placed cells) and the top has
26 groups by count and 2 more for distance, 28 in all (700 cells beside 7,578
placed cells). Across the four partitions and the top that is 3,500 cells,
about 4% of the tile. The top's groups hold 28 flip-flops, 56 each of
``nand2``, ``nor2`` and ``inv``, and 28 of every other kind, which covers
release 1.2's change (about 70 cells, nine of them flip-flops) kind by kind.

Placement. The placed standard cells of a level are halved along the longer
side of their bounding box, each half taking its share of the groups, until
every part holds one group. The group stands at the cell nearest its part's
centroid. Because every anchor is a placed cell, no group lands in a channel,
a macro halo or the outline band, and each region of standard cells gets
groups in proportion to its cells. Cells that are still far from every group,
such as port buffers along the edges, then get groups of their own, the
farthest cell first, until every standard cell is within 90% of the largest
distance below. The spare cells are legalized with every other cell held, then
fixed in place and marked do-not-touch, with their tie nets, so no later
repair, buffering or resizing touches them.

Largest distance. Every standard cell lies within 200 um (partition) or
400 um (top) of the centre of a spare group, measured as Manhattan distance
between cell centres. ``scripts/spare_distance.py`` checks this on the routed
DEF of each level (``make check-spare-distance``), and
``make check-spare-distance-refuses`` shows it failing on a placement with
one corner left bare.

Tie-offs. Every input of a spare, the flip-flop's included, is tied low
through the group's tie cells, and every output is left unconnected. The
flip-flop's clock, data and scan pins are tied low, and its reset is held
active, so it never toggles. No spare is on a scan chain: the chains are
stitched before the spares are placed, and a spare put to use carries new
logic that the chain would not test anyway. The scan check counts spare
flip-flops apart from chain flip-flops. The stage is
``flow/common/spares.tcl``, between placement and the clock tree, and it
finds the anchors by querying the placed database.

Partition port budgets
----------------------

Every port of ``dedisp_part`` is registered at the partition's edge, and each
bus between the top and a partition crosses in exactly one cycle, as the
latency table counts it. A crossing therefore has one core period less the
setup uncertainty, shared between the top's side and the partition's side.
That is 6.667 - 0.235 = 6.432 ns at 150 MHz and 7.84 - 0.235 = 7.605 ns at
127.5 MHz. The budget of a port is the top's share: for an input, the latest
arrival at the pin, and for an output, the time that the top needs after the
pin. Both count from the mean clock arrival at the partition's port
registers, as sign-off measures them. Each grade has its own set of budgets
in the partition's constraints.

Each side's need at the slow corner is worked out first, and what is left
is then split evenly, so that neither level closes at the other's expense. The
figures come from a chain of repeaters timed in OpenROAD with the platform's
mean wire RC, and none of them depends on the period:

====================================================== ==========
item                                                   slow corner
====================================================== ==========
register clock-to-output, driving a repeater           0.52 ns
repeated wire, ``sg13g2_buf_8`` every 300 um           0.61 ns/mm
register setup                                         0.20 ns
port buffer and up to 100 um to the port register      0.25 ns
route length over the straight distance                1.2
on-chip variation on every delay                       5%
clock skew between the top's registers and the block   0.5 ns
spread of the port registers around their mean         0.5 ns
====================================================== ==========

The top's side of the sample bus, for example, is a launch register in the
west strip, 1.5 mm of repeated wire and the skew between the levels:
(0.52 + 1.5 x 1.2 x 0.61) x 1.05 + 0.5 = 2.20 ns. The partition's side is a
port buffer, the setup of the port register and the register spread:
(0.25 + 0.20) x 1.05 + 0.5 = 0.97 ns. At 150 MHz that leaves
6.432 - 2.20 - 0.97 = 3.26 ns, and half of it goes to each side, so the
budget is 2.20 + 1.63 = 3.8 ns. At 127.5 MHz the spare is 4.43 ns and the
budget 2.20 + 2.22 = 4.4 ns.

================= ========= ======== ======== ======== ======== ======== ========= ========
port              direction route    top side block    spare,   budget,  spare,    budget,
                                                       150 MHz  150 MHz  127.5 MHz 127.5 MHz
================= ========= ======== ======== ======== ======== ======== ========= ========
``smp_*``         input     1.5 mm   2.20     0.97     3.26     3.8      4.43      4.4
``trl_*``         input     0.4 mm   1.35     0.97     4.11     3.4      5.28      4.0
``psum_*``        output    1.4 mm   1.79     1.31     3.33     3.4      4.50      4.0
``rst_n``         input     2.5 mm   2.97     2.74     0.72     3.3      1.90      3.9
``scan_out``      output    2.5 mm   2.42     1.31     0.035    5.1      0.74      5.9
scan and test in  input     \-       \-       \-       \-       2.667    \-        3.136
================= ========= ======== ======== ======== ======== ======== ========= ========

All times are in ns. On an output the top's side is the wire and the setup of
the capture register (0.20 ns), and the partition's side is the
clock-to-output of the port register and its port buffer. The partial-sum
bus, for example, needs (1.4 x 1.2 x 0.61 + 0.20) x 1.05 + 0.5 = 1.79 ns at
the top and (0.52 + 0.25) x 1.05 + 0.5 = 1.31 ns inside. At 150 MHz the even
split gives it 3.46 ns, which is rounded down to 3.4 ns, so the partition's
side gets the 0.06 ns.

``rst_n`` comes from the top's core reset register, and 2.5 mm is allowed from
there to the west edge of the farthest partition. Inside, it drives the
asynchronous resets of about 4,900 registers, through a tree of five levels
of fan-out 8 (about 1.25 ns) and 1 mm of spread wire, plus a recovery time of
0.27 ns, which comes to 2.74 ns with variation and spread. At 150 MHz only
0.36 ns is left to each side.

The scan chains pass straight through each partition, so in functional mode
the last register of a chain also reaches the tile's south pins, where the
specification's budget of 40% of the period leaves 6.432 - 2.667 = 3.765 ns
after the clock at 150 MHz (7.605 - 3.136 = 4.47 ns at 127.5 MHz). The wire
from the partition's west edge to those pins is up to 2.5 mm, which leaves
0.035 ns of spare at 150 MHz. The partition keeps 1.31 + 0.02 = 1.33 ns, and
its ``scan_out`` budget is 6.432 - 1.33 = 5.1 ns (1.31 + 0.37 = 1.68 ns and
5.9 ns at 127.5 MHz). The last register of each chain must therefore be
placed near the west edge. ``scan_in``, ``scan_en`` and ``test_mode`` carry
no functional path and get 40% of the period, as the tile's own test ports
do.

In shift mode every port of the partition gets 40% of the 40 ns period
(16 ns), as at the tile. Every minimum delay is 0 ns, for inputs and
outputs, so that the partition's hold repair never counts on the top's
wires. Hold across the boundary is then judged in flat timing with both
clock trees built.

At 150 MHz each bus keeps at least 1.6 ns on each side: 1.63 ns on the sample
bus, 2.06 ns on the trial bus, and 1.61 ns at the top and 1.72 ns in the
partition on the partial-sum bus. No bus needs a repeater station, and the
three spare cycles of the latency bound stay unused. ``rst_n`` and
``scan_out`` are the tight ones, with 0.36 ns and 0.02 ns a side. At 127.5
MHz every spare grows by 1.173 ns, about 0.59 ns a side.

Power
-----

The partitions have a Metal1 to Metal5 grid under a TopMetal1 grid, with
Metal5 straps across their SRAMs' upright Metal4 supply pins, and their
supply pins on TopMetal1. At the top, TopMetal2 carries power across the die
and joins each partition by a macro grid. The turned table SRAMs have their
Metal4 supply pins running east to west, parallel to Metal5 and TopMetal2, so
the top adds vertical TopMetal1 straps over them, joined down to Metal4 and up
to TopMetal2.

Static IR drop is shared as 1.0% inside a partition and 1.5% at the top,
since the two drops add and the requirement is 2.5% per rail.

The plan takes it that the chip feeds each tile from above, through bumps on a
regular array over its TopMetal2 grid. Each supply net has a bump every
200 um in both directions, and the VSS array is offset from the VDD array by
100 um in x and in y, so that the two nets alternate in a checkerboard. A bump
is taken as a source point on the TopMetal2 strap of its own net that lies
nearest to it, with no resistance of its own. On the present outline of
2052 x 2510 um this gives 130 points for VDD and 120 for VSS. The IR stage of the layout
flow computes the points from the built grid, and the same points are given
to sign-off as the power sources of the top level. A source on every
TopMetal2 strap along its whole length, which is what the analysis assumes
when it is given none, would hide the drop along the straps, and a feed at
the tile's edges alone would charge the tile with drop that belongs to the
chip's own grid.

Square-slot derivative
----------------------

A second chip places four tiles in a two-by-two array and gives each a slot
of at most 2300 x 2300 um, with the tile's edges unchanged: the stream on the
west, the search output and its credit return on the east and AHB-Lite on the
south. The drop-in's outline (2051.52 x 2509.92 um) misses the slot in
height, because its stack of four partitions is 2388.96 um and its column of
four tables 2385.92 um. The derivative is therefore a second layout of the
same RTL, with two configurations of its own, ``dedisp_part_square`` (the
partition module ``dedisp_part`` in a new outline) and ``dedisp_tile_square``
(the module ``dedisp_tile`` over four of them). It is built and signed off at
127.5 MHz only. The netlists are the drop-in's, so function, ports, port
names, port budgets, latency and the credit loop are unchanged, and no
parameter or wrapper is needed.

The stack of partitions stays, because it keeps every bus in top-level area.
Of the two-by-two arrangements that a square slot suggests, each sends the
sample buses of the eastern pair and the trial and partial-sum buses of the
western pair across or around a partition, which costs either feedthroughs
on all four instances or a channel of 130 bits or more through the middle.
The stack needs neither. Only its height and the table column had to
change.

Partition. The four 512x32 SRAMs stay in a row on the north edge, flush
with the west end of the core, with their pins facing south. Each subband's
logic sits below its SRAM as before. The partition is lowered from 99 to 90
logic rows, which makes it 548.10 um high, and widened until the cells fill
62% of the rows again. The extra width, 104 um at the east end, holds rows
beside the SRAM row as well as below it, next to the trial and partial-sum
pins. Pins keep their edges: the sample bus, clock, reset and test ports on
the west edge, the trial and partial-sum buses on the east edge, both within
the span of the logic rows below the SRAMs.

============ ========================= ========================
             drop-in ``dedisp_part``   ``dedisp_part_square``
============ ========================= ========================
outline      1719.36 x 582.12 um       1831.68 x 548.10 um
core         1711.68 x 574.56 um       1824.00 x 540.54 um
logic rows   99 under the SRAM row     90 under it, 53 beside it
utilization  62.1%                     62.0%
============ ========================= ========================

Utilization is the floorplan stage's own figure, the cell area after the
scan swap (397,580 um2 at the present netlist) over the area of the logic
rows, and the stage stops if it exceeds ``CORE_UTILIZATION`` by more than a
point.

Top. The partitions are stacked north to south with 20.16 um channels, as
in the drop-in, and the stack is 2252.88 um high. The west strip keeps its
88 um, with the ``ch_*`` pin registers, framer and spectrum buffer at
mid-height. The east region is 357.60 um wide: a logic band of 104.64 um
beside the stack, about the drop-in's, then two columns of turned tables with
a 15.14 um gap between them (the figures that the site grid leaves of the
floorplan's 105.22 and 15 um). The inner column holds T1 and T2, which meet
at mid-height 5.38 um apart, and the outer column against the east edge holds
T0 at its north end and T3 at its south end. Every table faces west. T1 and
T2 lie beside P1 and P2 and face the band directly. T0 and T3 lie beside P0
and P3 and face the inner column's free ends, which hold their address,
write and capture registers. Where an outer table overlaps an inner one (the
last 68 um of T0 and of T3), its pins face the gap between the columns, which
is kept free of cells there and leads the wires to the free ends. These are
T0's pins of bits 42 to 47 and T3's of bits 0 to 5 (data in, data out, byte
mask and their BIST twins), whose capture flops therefore stand about 80 um
up the gap instead of beside the pins. The search output registers move to
the middle of the outer column, in a fence of 73 by 72 um against the east
edge centred on mid-height, as in the drop-in, within 100 um of their pins. The sequencer,
trial launch, partial-sum capture and final adder stay at mid-height in the
band, and the AHB slave at its south end.

============== ==================================== =========================
item           drop-in ``dedisp_tile``              ``dedisp_tile_square``
============== ==================================== =========================
die            2051.52 x 2509.92 um (5.15 mm2)      2297.76 x 2286.90 um (5.25 mm2)
aspect         1.22                                 1.005
core           2031.36 x 2487.24 um                 2277.60 x 2264.22 um
stack          4 x 582.12 um, 2388.96 um high       4 x 548.10 um, 2252.88 um high
east region    224 um: band, one table column       357.60 um: band, two columns
tables         one column, 2385.92 um plus gaps     T1, T2 inner, T0, T3 outer
search output  gap between table pairs              middle of the outer column
============== ==================================== =========================

The slot leaves 2.24 um of width and 13.10 um of height. The width is the sum
of the strip, the partition, the band and the two columns, and it grows by
0.48 um for every 0.48 um that the partition's core widens. A netlist that
fills the 90 rows above 63% stops the partition's floorplan stage, so a later
change of function that adds more than about 1.6% to the partition's cell
area needs a new outline before it can land in the derivative.

Pins. Every pin keeps the name, layer and shape of the drop-in's (release
1.2.1's list) and its edge. Pins on the west and east edges keep their
height against mid-height, which moves them 111.72 um down. South pins east
of the stack keep their distance from the stack's east edge, which moves the
AHB port 112.32 um east, and the test, clock and reset pins at the south end
of the west strip stay where they are. The outline band of 5 um, with a gap
for each pin's own stub, is built as in the drop-in.

Buses. Every bus runs in top-level area, so no bus passes a partition, no
feedthrough is needed, and no bus runs in a channel (the clock and the core
reset trunk cross the middle channel, as in the drop-in). No repeater station
is added, so the path from a table read to the output port stays at nine
registers of the twelve allowed, and every bus still crosses in one cycle
at 127.5 MHz under the port budgets of the drop-in.

================== ====== ==================================================== ============
bus                bits   route                                                length
================== ====== ==================================================== ============
sample, P0 to P3   33     west strip, from the framer at mid-height north and  up to 1.4 mm
                          south to each partition's west pins
trial, T1, T2      53     band, from the table's capture and launch registers  up to 0.4 mm
                          to the partition's east pins
trial, T0, T3      53     inner column's free end and band, to the partition's up to 0.6 mm
                          east pins
partial sum        41     band, from each partition's east pins to the final   up to 1.0 mm
                          adder at mid-height
search output      57 + 1 band to the fence in the outer column, over T1 and   about 0.3 mm
                          T2 on Metal5 and through the gap between them
================== ====== ==================================================== ============

The lengths are the routed spans of run buses-square-1 (*Wexford-DEDISP
long-bus record*, Square-slot derivative). The sample buses are shorter than
the drop-in's (1.5 mm) and the partial-sum buses than its 1.4 mm. The search output registers drive their
pins over at most 100 um, as in the drop-in, so the registered sums leave
well within the 2.5 ns that the ``so_*`` budget gives them at 127.5 MHz.
Their inputs from the final adder cross the inner column in an ordinary
register-to-register path of one cycle.

Trial placement. The floorplan was tried at placement before this section
was settled, with the partition at 62.0% and the top's global routing and
placed timing at the slow corner (run record square-trial-1). The top's
placed setup was +1.397 ns and +0.473 ns after global routing, and 3,255
global-routing edges were above the adjusted capacity, all with free tracks,
against 6,428 on the drop-in's base-3.

Layout. Flow run square-1 routed both levels at 7.84 ns. Flat timing over
both levels and every endpoint (``make check-flat-square``) gives +0.608 ns of
setup, inside a partition, and +0.074 ns of hold, and the capture paths of
the overlap pins keep at least +2.15 ns of setup (record square-1). The
derivative's spare groups lie within 177.0 um of every partition cell and
375.2 um of every top cell, against bounds of 200 and 400 um.

Size
----

The requirements planned 24,000 cells for each partition and for the top.
Synthesis at the planned ``SUBBANDS`` of 4 gave about half of that, and a
smaller ``SUBBANDS`` only moves further away (9,777 cells at 3 and 6,602 at 2),
so the size stays at 4 and the planned size of each level is corrected to its
first synthesis. Nothing is added to reach a count.

The specification's cell limit of each level is twice its planned size, a
ceiling for any synthesis settings. The project's target check
(``make check-targets``) holds each level to a quarter above its planned size,
so that a netlist that grows noticeably is seen well before that ceiling.

=============== ========= ============= ================= ===========
level           instances planned cells limit (cells)     SRAMs
=============== ========= ============= ================= ===========
``dedisp_part`` 4         13,140 each   26,000            4 x 512x32
``dedisp_tile`` 1         4,978         10,000            4 x 256x48
=============== ========= ============= ================= ===========
