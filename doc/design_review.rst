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
