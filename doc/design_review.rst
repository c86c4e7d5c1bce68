Design review
=============

The plan was reviewed against the requirements three times, each time by working
concrete cases through it. The table keeps each fault that was shown, how
serious it is, what was changed, and the test or run that covers it. Test
names are runs of the top-level testbench (``+test=NAME``). Runs are in
the runs table.

First review
------------

=== ======== ================================================ ================================================ ==========================================
id  severity failing case                                     fix                                              covered by
=== ======== ================================================ ================================================ ==========================================
R1  serious  ``hresetn`` alone after an odd number of         Every handshake flop on both sides is reset      ``resets``: each reset alone at its minimum
             transfers drops the fabric toggle at once, and   while either reset is low and released through   length in every ``hclk`` cycle of a table
             the core's synchronizer can see it as a new      its own domain's synchronizer. The fabric        write and of a STATUS read; the access
             request before it sees the reset, replaying the  side reads the acknowledge only while it sees    completes once or gets ERROR
             held write. ``rst_n`` alone can give a false     the core out of reset.
             acknowledge in the same way.
R2  serious  With the credit count reset to 0 and an idle     The count is loaded from ``CREDITS`` when the    ``resets``: core reset in mid-traffic, then
             engine, no credit ever returns. An engine reset  core first receives its configuration after a    a frame with the engine idle at first; an
             alone that grants its depth again over-counts.   reset. The engine shares the core reset.         assertion that outstanding beats never
                                                                                                               exceed ``CREDITS``
R3  serious  A reset released at beat 17 makes beat 17 count  ``ch_sof`` marks beat 0, and a spectrum is       ``framing``: release mid-spectrum, short
             as beat 0, and every channel lands in the wrong  accepted only with exactly 32 beats after it.    spectra, missing and extra ``ch_sof``,
             subband until the next reset.                    Anything else is dropped whole and counted.      counters read back
R4  serious  At 24,000 cells a 1720 x 600 um partition        Partition 1720 x 700 um, die 2260 x 2900 um,     placed utilization of each partition at
             starts at about 75% utilization, not 62%.        resized from the count at the first synthesis.   the trial netlist (runs table)
R5  serious  The turned table SRAMs' Metal4 supply pins run   Vertical TopMetal1 straps over the table SRAMs,  sign-off grid and macros checks at the top
             parallel to Metal5 and TopMetal2, so no strap    joined down to Metal4 and up to TopMetal2.
             crosses them.
R6  minor    Word buffer counted as three samples per         Counted as 512 bits per subband.                 flop count at the trial netlist
             subband.
R7  minor    Delay lines keep state from before the first     Delay lines are reset to zero, and power before  ``resets``: first frame after a core reset,
             spectrum after a reset.                          the first spectrum counts as 0.                  from a random start state, against the model
R8  minor    Fewer than 7 credits cannot carry one trial      ``CREDITS`` defaults to 8, and the plan gives    ``workload`` at 8 credits; ``jitter`` at 4 
             every two cycles over a 14-cycle loop.           the minimum.                                     credits against the model's truncations
R9  minor    ``trl_index`` had no use in the partition.       Each partition latches its newest block at       equivalence; the partition netlist keeps
                                                              trial index 0 and forms the start itself.        every trial-bus input
R10 minor    Offsets 121 to 127 read the ring slot being      A table write with an offset above 120 gets      ``tables``: offsets 120 and 121 in each
             rewritten.                                       ERROR and is not written.                        subband
R11 minor    A reload during a frame mixes old and new        The order is free and documented,                ``reload``: reload during a frame, then with
             entries in one trial.                            ``FRAME_ACTIVE`` is added, and a safe reload     ``ENABLE`` clear
                                                              waits for it.
R12 minor    After a long credit stall a frame can be         The bound is stated in the specification.        ``jitter``: a 500-cycle credit stall at the
             truncated even with credits in hand.                                                              widest legal jitter
R13 minor    The output flops cannot sit within 100 um of     Table SRAMs pushed two north and two south,      placed slack on ``so_*`` and the
             the pins with a table SRAM level with each       leaving about 250 um at mid-height.              floorplan check of the flops' distance
             partition.
R14 minor    The SRAM clock advance was bounded only by       An advance of 0.7 to 1.5 ns, checked at both     setup and hold into and out of every SRAM,
             address slack.                                   corners.                                         slow and fast
=== ======== ================================================ ================================================ ==========================================

Second review
-------------

=== ======== ================================================ ================================================ ==========================================
id  severity failing case                                     fix                                              covered by
=== ======== ================================================ ================================================ ==========================================
S1  serious  ``rst_n`` falling just after a ``clk`` edge      The core reset is sampled by ``clk`` and         ``resets``: table contents read back after
             clears the table address and enable flops at     asserts on a clock edge. Registers that drive    each reset at every phase; STA of every
             once, inside the SRAM's hold time, and can       table SRAM pins have no asynchronous reset. The  path into the table SRAMs, slow and fast
             damage stored entries. ``hresetn`` alone can     held request's address and data are in flops
             change the held request while the core writes    that neither reset clears.
             it.
S2  serious  The first AHB transfer after ``hresetn`` rises   ``hresetn`` is released on ``hclk``, and the     ``resets``: an access in the first ``hclk``
             is not captured, because the slave is still      address phase and ``ahb_readyout`` are reset     cycle after each reset ends
             held in reset by its own synchronizer, and is    by it directly, so the transfer is captured and
             answered OKAY.                                   waits until the slave can answer.
S3  serious  Software clears ``ENABLE`` and reads             A CTRL write completes only when the core has    ``reload``: a CTRL write clearing ENABLE
             ``FRAME_ACTIVE`` = 0 while the core, which has   the new value, and ``FRAME_ACTIVE`` is read      followed at once by a STATUS read; no frame
             not yet seen the change, starts a frame. The     from the core through the same handshake.        may run once FRAME_ACTIVE reads 0
             reload then mixes entries unseen.
S4  minor    Word 0 with an offset of 121 gets ERROR and is   The held half keeps its table, entry and a       ``tables``: a bad word 0 followed by a good
             dropped, and a good word 1 then commits the      valid bit. A word 1 without its matching half    word 1 leaves the entry unchanged; a word 1
             previous entry's half.                           gets ERROR and writes nothing.                   alone gets ERROR
=== ======== ================================================ ================================================ ==========================================

Review of the smaller floorplan
-------------------------------

The floorplan of release 1.1 (2051.52 x 2509.92 um) was reviewed in the same
way against the requirements and the plan, on the routed layout of its first
candidate (a1 of record area-1).

=== ======== ================================================ ================================================ ==========================================
id  severity failing case                                     fix                                              covered by
=== ======== ================================================ ================================================ ==========================================
F1  serious  The plan counted only the partial sums of P0 and The band's width comes from its own routing: the global route of each candidate, record
             P1 through the east band, 82 bits on 190 Metal4  read data of two tables, the write data and the  area-1; the routing and drc checks of
             tracks. With 92 and 220 um, 295 vertical nets    partial sums are counted, 16 um of the west      signoff-tile-7
             crossed y = 1300 um east of the partitions, 178  strip's share was moved east in two steps, and
             on Metal4 in the band, the rest outside the core the split with the least routing excess was kept
             or over the tables on Metal5.                    (88 and 224 um).
F2  minor    The fence allows a register 143 um from the      The plan says that placement checks the distance placement stage; targets check (output
             northernmost pin, above the 100 um that the 2.5  and stops above 100 um.                          flops, 89.1 um in clean-4)
             ns output window was sized for.
F3  minor    The table SRAMs' clock advance (0.91 to 1.11 ns  The plan gives the figures of the kept layout    sign-off slack at both corners; the flow's
             in a1) misses the 0.1 ns trim aim, and the plan  (1.07 to 1.21 ns) and says that the trim stops   SRAM hold report
             quoted release 1.0's figures.                    after three rounds without a closer tap.
F4  minor    The reset tree's spread and slew in the plan     Restated from the kept layout: 13 ps and 0.18    flow's reset-tree report on the final
             came from release 1.0 (33 ps and 0.16 ns,        ns.                                              database
             against 0.18 ns in a1).
F5  minor    The plan gave a table as longer than a partition Corrected: four tables fit beside the stack, and plan (Floorplan)
             and its channel, but it is 5.8 um shorter.       the search-output gap sets the height.
F6  minor    The 0.42 um grid makes the pair gaps 5.80 um and The plan quotes the snapped figures and the      plan (Floorplan)
             the middle gap 79.72 um, and the fence 4,967 um2 fence's 76% use.
             of rows, not 5,250.
=== ======== ================================================ ================================================ ==========================================

Review of the credit check
--------------------------

The credit check of release 1.2 (the depth, dropped pulses and
``CREDIT_ERROR``) was reviewed against the requirements and the plan, with
the change to the interface and its RTL. The reviewer worked the count and
depth cycle by cycle against table reads, holes, frame starts, both resets,
depths of 0 and 255, and the STATUS read across the register port. The
cases that held include a pulse and a read meeting at one edge of the count,
the count never passing the depth (so the old saturation at 255 is never
reached), a later ``CREDITS`` write, a fabric reset in mid-frame, and the
unchanged credit loop, latency, ports and pins.

=== ======== ================================================ ================================================ ==========================================
id  severity failing case                                     fix                                              covered by
=== ======== ================================================ ================================================ ==========================================
C1  serious  The interface claimed that the engine never      Claim removed. The interface says that the       ``credit_check``: pulses below the depth
             receives more beats than it has entries. With D  check sees only a return that meets a full       at N = 3 and N = 0 and in a burst against
             = 8 and 5 beats outstanding, a false pulse at    count, and that a false pulse below the depth is reads are taken, and the bit stays 0; the
             N = 3 is taken, the engine gets a ninth beat,    taken like a genuine one.                        model's tests of the same rows
             and the bit stays 0.
C2  minor    A core reset while the engine holds beats makes  A table row gives the outcome (dropped, bit      ``credit_check``: a pulse after a core
             their credits return to a full count after the   set), and the interface advises resetting the    reset, at the depth, which the ports cannot
             new configuration, which sets the bit with no    engine with the core or draining it first.       tell from a stale return
             engine fault.
C3  minor    The STATUS read against the edge that sets the   The rule is given at the ports: a read accepted  ``credit_check``: STATUS read in the first
             bit was defined by an internal answer edge, so   after edge e+1 reads 1, one answered before it   cycle after each reset and after each
             a bench could expect 1 where 0 is correct.       reads 0, and either value may come between.      extra pulse; the bench accepts either value
                                                                                                               only inside the open window
C4  minor    With a depth of 0 the text said that no frame    Corrected: no trial is read, and a frame stays   ``credit_check``: depth 0, pulses at c and
             passes its first trial, but none is read, and    active until its truncation.                     c+6 set the bit and the frame after the
             ``FRAME_ACTIVE`` stays high for up to two                                                         warm-up reads nothing
             blocks.
C5  minor    Table wording: the row of edge c was named the   Rows renamed and completed; ``CREDITS`` is       interface (Credits, Register port)
             first edge after it, the row before the          described as the depth that the core takes, and
             configuration gave N(e+1) only for e = c-1, and  the edited paragraphs are rewrapped.
             ``CREDITS`` was still called the engine's
             depth.
=== ======== ================================================ ================================================ ==========================================

Writing the testbench from the corrected interface showed two more points,
which were added to the interface: edge c is not seen at the ports (the
bench finds it from the first pulse after a reset that sets the bit), and the
read at c+2 in the row of the configuration edge cannot occur, because no
block is pending at c after a core reset. That sub-case is covered by the
reference model's tests only.

Review of the 150 MHz grade
---------------------------

Release 2.0, the 150 MHz grade of the same tile, implemented once at 6.667 ns
and signed off at 6.667 and 7.84 ns from one layout, was reviewed against the
requirements and the plan before any change to the RTL or the flow. The
reviewer scaled the signed-off paths of release 1.2.1 to 6.667 ns, worked the
latency, the hole and the credit loop cycle by cycle with one to three added
registers, and recomputed the port budgets, the SRAM clock windows and every
exception that depends on the period. The cases that held include setup at 7.84
ns following from setup at 6.667 ns (every window of the 150 MHz constraints is
the smaller one, and hold and shift mode are the same at both grades), the
toggle handshake at a clock ratio of 3, the 2.1 ns east output window with no
retiming stage (``so_*`` keeps about 1.3 ns on the release layout), the
channelizer and AHB budgets, the tables' read path, and power and static IR
drop at 150 MHz (about 57 mW for the tile, 0.30% and 0.08% against 1.5% and
1.0%).

=== ======== ================================================ ================================================ ==========================================
id  severity failing case                                     fix                                              covered by
=== ======== ================================================ ================================================ ==========================================
S1  serious  One register added between the table read and    The plan (Latency) states that the grade closes  the bench on the final netlist at both
             the output register (for example behind the      within the nine edges, with no register added    grades (``workload`` gives a latency of 9
             512x32 read data) loads the beat of a read at    between the table read and the output, on the    and a span of 511 cycles); the model's
             edge i at i+10. The bench's model expects it at  sample bus or on the ``so_credit`` path. If      tests
             i+9 (``OUTPUT_DELAY``), so the first beat of the timing still needs a stage, the interface, the
             first frame already fails, and so does every     model and the bench's constants
             later one. The bench's latency figure comes from (``OUTPUT_DELAY``, ``HOLE_FIRST``,
             matched beats only, so it can never show         ``HOLE_LAST``, ``COMPLETE_DELAY``,
             anything but 9, and sign-off's lock check holds  ``CREDIT_DELAY``) change together, and the
             the bench as it is. The interface (Trials) also  bench's lock is renewed with them.
             promises 9 cycles at every trial.
S2  serious  The credit loop is the latency plus 5 cycles (14 The plan (Credit loop) and the interface         ``jitter`` at ``+credits=7`` on the final
             today), and full rate needs half the loop,       (Credits, Throughput) give the loop as the       netlist at both grades, against the model;
             rounded up, in credits. With one added register, latency plus 5 and the full-rate minimum as half the bench's span and latency figures of
             7 credits (the interface's minimum) make a       of that, rounded up. Since a drop-in must keep   ``workload``
             frame's beats span 547 cycles, or 567 with a     full rate at 7 credits, no register is added
             hole, which leaves 9 cycles of the 576 for       inside the loop, and the loop stays at 14 cycles
             stalls instead of 44. With two, they span 583    at both grades.
             cycles (603 with a hole), and the tile falls
             behind the stream. With three, even the default
             of 8 spans 542 cycles and full rate needs 9. A
             search engine of depth 7 that ran at full rate
             on release 1.2.1 would lose frames on a drop-in.
S3  serious  The hole keeps a trial's partition SRAM slots    The plan (Frame schedule) and the interface      the partition's ``read_outside_write``
             (edges i+4 and i+5) two edges before the write   (Tree and ring) bound the stations. The          assertion in every bench run at both
             window (L+18 to L+33) and one edge after it.     registers on the trial side less those on the    grades; ``tables`` and ``workload``
             Three registers between the table and the        sample bus must lie between -1 and 2. Anything   against the model
             partition SRAMs, which the latency bound allows, beyond that moves the hole and the completion
             make the read at L+10 use L+17 and L+18, and its edge, which the bench holds as constants.
             second slot is lost to the first write. Two
             registers on the sample bus move the window to
             L+20 to L+35, where the first read after the
             hole (L+31, slots at L+35 and L+36) meets the
             last write.
S4  serious  Each 512x32 shares one period between its read   The plan's clock plan for the 512x32 class takes the flow's SRAM clock report for each
             path and the address path into it, and both lose the read's need from the derated access (6.78 ns macro at every corner; flat timing of the
             1.173 ns at 6.667 ns. On the release layout that on the worst path, 6.46 ns plus 5%), the capture SRAM read and address paths at both
             leaves read slacks of +0.035 to +0.142 ns and    mux and setup (0.49 ns) and 0.235 ns, which is   grades, from the first placement at 6.667
             input slacks of +0.146 (subband 0, from the      about 0.84 ns at the capture flop, and its limit ns on
             write select) to +1.994 ns. A common change of   from the address setup at the slow corner. Each
             the advance must therefore stay between -0.035   macro gets its own aim, and the address of
             and +0.146 ns, narrower than the trim's 0.1 ns   subband 0 loses logic in its last stage. The
             either side of the aim. The plan's bounds do not 256x48 read needs no advance (about 6.3 ns with
             hold either. The 1.02 to 1.11 ns quoted is the   OCV), so input hold alone sets that class's
             mean over all neighbours, while the worst read   advance.
             capture flop sees 0.86 ns, and at the fast
             corner the advance is only 0.42 to 0.49 ns with
             +1.74 ns of read hold, so read hold at the fast
             corner does not set the 1.5 ns limit.
S5  serious  The bench's ``credit_check`` releases the core   The bench's ``clk`` makes its j-th toggle at     ``credit_check`` on the RTL at 6.667,
             reset at one phase of both clocks and looks for  round(j x period / 2) on the 1 ps grid, so its   6.64, 7.84, 6.993 and 7.874 ns (by make
             a common period of at most 1000 ``hclk`` cycles. mean period is that of ``+period_ns`` with no    credit-periods); every run on the RTL
             At ``+period_ns=6.667`` the ratio 20/6.667 =     drift, and every run checks each edge against    and on the synthesized and final netlist
             20000/6667 has none below 6667 cycles, so every  that schedule and the mean period to one grid    at 6.667 and 7.84 ns (signoff-tile150-3,
             aligned reset fails with "clk and hclk have no   step. ``credit_check`` places every core reset   signoff-tile-9); ``make
             common period". The half period of 3.3335 ns     at the first ``clk`` edge that gives the first   check-clock-refuses``, and ``make
             also falls between steps of the 1 ps time grid,  release's order of ``clk`` and ``hclk`` edges,   check-credit-refuses`` at 6.667 and 7.84
             so the simulated clock is not 6.667 ns.          from the fall of ``rst_n`` to the end of the     ns
                                                              sweep, with every edge 0.1 ns from the others,
                                                              so it needs no common period (verification
                                                              document, Asynchronous clocks in the bench). The
                                                              run at 6.64 ns stays as one more period.
S6  minor    The exceptions that end on a clock depend on the The hand-off SDC of each grade carries that      the stand-alone SDC comparison at both
             period. ``rst_n`` is bounded at 3.136 + 7.84 =   grade's bounds, written from its own             grades (within 1 ps of the committed SDC);
             10.976 ns at 127.5 MHz and at 2.667 + 6.667 =    constraints, and the Liberty views leave them    the hand-off check on both sets
             9.334 ns at 150 MHz, ``hresetn`` into ``clk`` at out. The integration notes (Constraints) say so
             15.84 and 14.667 ns, and the crossings between   and give both sets.
             ``clk`` and ``hclk`` at 7.84 and 6.667 ns. The
             hand-off has one Liberty view per corner, so a
             view that models them holds one grade's bounds
             only, and with the slower grade's a chip times
             the faster part 1.17 to 1.64 ns too loosely.
S7  minor    The split of 88 and 224 um between the west      The plan (Floorplan, Widths) gives the band's    global-route overflow of the first
             strip and the east region was judged on global   width and reason. The layout puts a routing      placement at 6.667 ns with the blockage
             routes that used the 10.08 um die margin. On the blockage of that width on Metal1 to Metal5 along in; a layout check that no top-level
             layout of release 1.2.1, 123 top-level nets      the outline, open at the pins, and the crossing  signal shape but a pin stub lies in the
             besides the port nets run in that margin, 76 of  at y = 1300 um is counted again with those nets  band; the bus record
             them east of the table column (among them        moved over the tables on Metal5 or into the
             partial sums of P2 and P3 and table read and     band.
             write data). On both sides, 29 come within 2 um
             of the outline and 62 within 5 um. A band along
             the outline takes that capacity away.
S8  minor    A crossing has 6.432 ns at 6.667 ns. Kept at 3.9 The plan (Partition port budgets) gives a table  the partition's 150 MHz sign-off (port
             ns, the ``rst_n`` budget leaves a partition 2.53 for each grade from the same chain figures, with budgets and ``rst_n`` recovery); flat
             ns for the 2.74 ns that its reset tree and       budgets of about 3.8, 3.4, 3.5, 3.3 and 5.1 ns   timing at both grades
             recovery need. The plan's method gives spares of at 150 MHz, and drops the claim. With 0.02 ns a
             3.26, 4.11, 3.33, 0.72 and 0.035 ns for          side on ``scan_out``, the last flop of every
             ``smp_*``, ``trl_*``, ``psum_*``, ``rst_n`` and  chain stays near the west edge. The top's
             ``scan_out`` (the last against 40% of 6.667 ns   shift-mode bound of 36.295 ns stays as the
             at the south pins), so its claim of more than 2  tighter of the two grades (36.868 ns at 150
             ns on each side of every bus falls to 1.63 ns.   MHz).
=== ======== ================================================ ================================================ ==========================================

Review of release 2.0.1
-----------------------

Release 2.0.1 was reviewed before release 2.1, which added spare cells at both
levels and a metal-only change of function. The review looked at the records,
the flow's agreement with sign-off and the integration notes.

=== ======== ================================================ ================================================ ==========================================
id  severity failing case                                     fix                                              covered by
=== ======== ================================================ ================================================ ==========================================
R1  minor    The long-bus record timed only the 150 MHz       make bus-record runs the flat sessions of both   buses-6 (both grades on base-2); make
             grade, so the search output's slack at the       grades, each with its own stand-alone SDC, and   check-bus-record-refuses
             mission's grade of 127.5 MHz was not recorded.   records every long bus's route, layers,
                                                              repeaters, stations and flat slack at both
                                                              grades side by side. A missing or unparsed grade
                                                              stops the record.
R2  serious  The flow counted the fast corner's port budgets  The minimum delays now count from the register   make check-flow-agreement on base-2: both
             from the slow corner's reference register, so    nearest the mean at the fast corner and the      levels' hold agree with sign-off at both
             the top's hold in the flow was up to 75 ps       maximum delays from the one at the slow corner,  grades; setup within the named bounds (run
             kinder than sign-off's on port paths. The        as sign-off's hold and setup sessions do, and a  record agreement-2)
             partition's setup was 97 to 110 ps pessimistic.  mode's port delays are unset before its
                                                              constraints are read again. The setup pessimism
                                                              is the router's timer taking an output budget at
                                                              the reference register's early arrival less
                                                              clock reconvergence credit, where sign-off takes
                                                              the late arrival. The timer cannot follow sign-
                                                              off there; since the flow's figure is the worse
                                                              one, its repair target covers the bound.
R3  minor    The macro root buffer and the delay in front of  Both were taken out of the flow. The stage stops base-2 built without them; the plan (SRAM
             the flops' tree were in the clock stage but      with an error naming the macro if no tree net    clocks)
             acted on no signed-off layout.                   arrives before its aim.
R4  minor    Two RTL comments (part_subband, tile_adder) said Reworded in the impersonal; the base is a new    equivalence and sign-off on base-2
             "we".                                            layout, so the RTL change costs nothing.
R5  minor    The integration notes did not say who fills the  The integration notes state that metal fill is   density-1 (make metal-density and metal-
             tile's metal, and sign-off's DRC leaves density  added at chip level and give each metal layer's  density-kit); make check-metal-density-
             out.                                             density over the tile and in its worst window,   refuses
                                                              measured on the GDS with the kit's own density
                                                              rules. No layer is above a maximum, so fill only
                                                              adds metal.
=== ======== ================================================ ================================================ ==========================================

Review of release 2.1
---------------------

Release 2.1 was reviewed before release 2.2, which lays both levels out again
from RTL with clock gates for lower power. The review looked at the layout's
edges, the time that CI takes, the README and the flow's agreement with
sign-off.

=== ======== ================================================ ================================================ ==========================================
id  severity failing case                                     fix                                              covered by
=== ======== ================================================ ================================================ ==========================================
R1  serious  On base-2, ``scan_out[12]``, ``[14]`` and        Each pin gets its own gap in the band's          make check-outline-band on base-3 with no
             ``[16]`` reached their off-track Metal4 pins     obstructions. Where two gaps would meet, both    pending row; make check-outline-band-
             through wires 2.0 to 3.7 um from the south       end at a 0.1 um divider halfway between the      refuses
             edge, inside the 5 um band, and the integration  pins, which keeps no spacing of its own, so the
             notes asked the chip to keep Metal4 free there.  router's step onto its track stays beside its
             Pins 0.96 um apart shared one opening, and the   own pin. The pins are as the LEF has them, and
             router ran along the edge inside it.             the integration notes lose the restriction.
R2  minor    CI took 51 minutes alone (ci-15), over the 45    The ECO's steps left with the ECO. The steps     ci-16 (each step's time in its record)
             asked, and its record gave no step's time.       run in three lanes (layout, testbench, layout-
                                                              free checks) with pinned thread shares, and
                                                              each step prints its wall time, with a table of
                                                              the steps by time at the end.
R3  minor    The README was 15.8 kB, with 30 table rows and   It opens with the design, the picture, the       the README, 5.7 kB
             a paragraph that listed every check.             status and one table of targets against
                                                              results at both grades. The checks moved to
                                                              *Wexford-DEDISP verification*, Project checks,
                                                              and the history to *Releases*.
R4  minor    The flow's setup was 98 ps (partition) and       In the flow's sessions an output's budget is     make check-flow-agreement on base-3
             175 ps (top) more pessimistic than sign-off's    given against the clock's own edge less the      (run record agreement-3)
             on output paths, because the router's timer      reference register's late arrival at the slow
             counts an output budget at the reference         scene, the required time that sign-off times.
             register's early arrival, and the repair sized   Sign-off's sessions read the same constraints
             cells for that margin.                           as before.
=== ======== ================================================ ================================================ ==========================================

Review of the square-slot derivative
------------------------------------

The plan's section on the square-slot derivative, with its floorplan scripts
and its trial layout (run record square-trial-1), was reviewed before the
scripts landed. The review looked at the geometry against the scripts and the
floorplan logs, the pins, the tables that the two columns put face to back,
the search output, the scripts that might assume one table column, and the
project's checks on the new outline.

=== ======== ================================================ ================================================ ==========================================
id  severity failing case                                     fix                                              covered by
=== ======== ================================================ ================================================ ==========================================
S1  serious  The derivative's sign-off file gave no power     The IR stage lands the bumps on the              make check-power-sources-square and its
             sources, so the top's static drop would be       derivative's grid, and the sources are written   refuses target; the IR figures of the
             judged with every TopMetal2 strap fed along its  into its sign-off file by the same script as     derivative's sign-off runs
             length.                                          the drop-in's.
S2  serious  With two columns the search-output fence took    The fence keeps the drop-in's 72 um height,      the floorplan log of every derivative run;
             the whole middle of the outer column, 1,053 um   centred on mid-height beside the ``so_*`` pins.  the placement stage's 100 um stop
             tall. Its registers spread up to 97.5 um from
             their pins, 2.5 um inside the placement stage's
             stop, and it closed 77,000 um2 of rows to other
             cells.
S3  minor    The plan's column gap (15.6 um), band (105.22    The plan gives the figures that the floorplan    make check-floorplans-square
             um), east region and T1-T2 gap did not match     makes after snapping to the site grid, and the
             what the site grid makes of them, and the        check takes them from the same place.
             floorplan check failed on the gap.
S4  serious  The project's floorplan, target, spare-region    Each check takes the derivative's geometry       the derivative's check targets and their
             and crossing checks held the drop-in's numbers:  from make variables of its own, and each has a   refuses targets (*Wexford-DEDISP
             one table column, a die-area bound instead of    failing case drawn on the derivative's outline.  verification*, Project checks)
             the slot, regions up to x = 2052 um and a
             crossing line through T1.
S5  minor    The plan said that the channels carry no         The plan says that no bus runs in a channel.     the crossing record of the derivative
             signal, but the clock and the core reset trunk
             cross the middle channel, as in the drop-in.
S6  minor    T0's pins for bits 42 to 47 and T3's for bits 0  The plan names the pins and the path their       the derivative's sign-off timing and the
             to 5 face the back of an inner table across the  wires take, and the capture paths' slack is      bus record
             gap, so their capture flops cannot stand beside  recorded.
             the pins.
S7  minor    The trial layout put the AHB pins 0.48 um east   The constant is the drop-in's real stack edge    the drop-in's floorplan DEFs equal to
             of the plan's place (the release's stack edge    (1817.76 um). The derivative's layout was made   base-3's; the derivative's hand-off pin
             taken as 1817.52 um).                            again from its floorplan.                        reference
S8  minor    ``make`` and ``make signoff`` now build and      Intended: the release hands off both products.   the clean run of release 3.0
             judge the derivative too, so a fault in the      The floorplan stage of each product stops on
             derivative stops the drop-in's targets.          its own error, and the drop-in's floorplans were
                                                              shown unchanged.
S9  minor    The plan said a netlist over 62% stops the       The plan says 63%, the stage's real limit.       the partition's floorplan stage
             partition's floorplan, but the stage allows a
             point more.
=== ======== ================================================ ================================================ ==========================================
