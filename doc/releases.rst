Releases
========

A release is a commit of the main branch. Its entry names that commit, the
commit of the design that was signed off (the RTL, constraints, flow and
sign-off files), the runs that sign it off and what is still open. Commits
between the two change documents, comments and run records only. The runs are
described in the runs table (Runs).

======= ======= ============= ==========================================================
release commit  design        content
======= ======= ============= ==========================================================
3.3     14024ac 1f940ea       a fabric reset no longer lets the core take a request that
                              it catches half loaded; both products laid out again
3.2     d8ddae1 ade36eb       frames that join at the documented edge, frames that read
                              their own block, and the core reset into the register port
                              only through synchronizers; both products laid out again
3.1     3189860 5a9957b       scan patterns of both products with their coverage, proven
                              by simulating the final netlists
3.0     cc28ca1 5a9957b       the square-slot derivative beside the drop-in, and the
                              flow's timing in agreement with sign-off scene by scene
2.2     60a41d5 162eb71       both levels laid out again with clock gates for lower
                              power, the outline band met, CI in lanes
2.1     80664cd 1fae28f       a base with spare cells at both levels, and STATUS bit 2
                (base),       made write-one-to-clear by a metal-only ECO on its top
                7f8b2c9 (ECO)
2.0.1   9d9f597 4c2acfb       both grades signed off on one layout
2.0     f468dfe a0744eb       the 150 MHz grade, re-implemented from RTL with the credit
                              check in the RTL
1.2.1   5b70618 564cb01       the credit check of release 1.2 with a smaller patch that
                              keeps every slack within 0.05 ns of release 1.1
1.2     563bca3 cdccbf1       the credit check, made by ECO on release 1.1's routed top
1.1     6a8f970 1a78755       the tile of 5.15 mm2
1.0.1   f3db7cd 624dea9       release 1.0's design and layout, with flat timing over
                              every endpoint, SPEF at each corner and the strict antenna
                              deck
1.0     d6350f4 253ef6a       the first release
======= ======= ============= ==========================================================

A release is rebuilt from its own commit, with ``make signoff`` in an empty
``build/``, since the flow, constraints and sign-off files move with the
releases. The entries of releases 2.2, 2.1, 2.0.1 and 1.2.1 say what that builds.

Release 3.3
-----------

=========================== ==============================================================
release commit              14024ac, the commit that names this entry's last figures
design signed off           1f940ea: the RTL, constraints and crossing entries of 405182d,
                            the hand-off load test of eb27320, and the join bench's
                            test-mode run and its sign-off entries of 1f940ea
layout                      flow runs base-6 (drop-in, built at 6.667 ns) and square-3
                            (derivative, built at 7.84 ns), from 405182d's flow inputs; the
                            partitions' inputs and databases are release 3.0's
sign-off                    signoff-part-15, signoff-part150-11 and signoff-partsq-5, whose
                            figures equal release 3.0's record; signoff-tile-18,
                            signoff-tile150-12 and signoff-tilesq-6, ``--record`` runs. All
                            six SIGNOFF PASS. No ``--release`` run was made
scan patterns               atpg-3
checks                      checks-3.3, handoff-3.3 and race-1
CI                          ci-23: 69 of 69 steps from a clean clone of f3cc30b in
                            35 min 27 s alone, with DEFs equal to base-6's and square-3's
=========================== ==============================================================

Release 3.3 repairs one fault of release 3.2's register port. ``hresetn``
clears the AHB slave between ``hclk`` edges, and through the slave's state
its fall reaches the load enable of the held request and of its toggle. At
the next edge some request flops could take the new request and others keep
the one before while the toggle flipped. Since release 3.2 the handshake
reset followed ``hresetn`` only two ``hclk`` edges later, which at 150 MHz is
about when the core takes a toggle, so the core could write a table commit
into the entry of the read before it, or carry out a STATUS clear again.
``hresetn`` now also enters the core side's reset synchronizer, which is
cleared as it falls and released only after the fabric side has cleared its
toggle, so the core takes no request sent at or after that edge. The
functional SDC bounds ``hresetn`` into ``clk`` by the port budget and one
core period, the sign-off files pass the new crossing as a reset into the
core side's synchronizer, and the hand-off's chip fragment and load test
bound it again. The interface's Core reset paragraph now says that a waiting
access gets ERROR when the fabric sees the core in reset.

The race bench (``tests/race_tb.sv``) runs on two copies of the RTL with the
delays of a laid-out port. On release 3.2's RTL 22 of 150 cases fail in each
of its failing runs, with the commit written into table 0 entry 90 or the
STATUS clear repeated, and on the repaired RTL every case passes (race-1).
Two copies with the repair undone fail it (``make check-race-refuses``).

The first sign-off runs of the new layouts (signoff-tile-16,
signoff-tile150-10, signoff-tilesq-4) passed with a new survivor in the
top's mutant draw: ``hresetn`` stuck at 1 in the test-mode select of the
fabric side's handshake reset, after which no configuration follows
``hresetn`` in test mode and the core keeps ENABLE = 1. The join bench's new
run ``test_mode_reset`` pulses ``hresetn`` alone in test mode with frames
running and fails if a frame starts after the configuration is due
(1f940ea), which the mutated RTL does, and the three tile configurations
were signed off again with it as an extra bench.

Both products were laid out again. The drop-in's route stage missed setup
at 150 MHz by 0.870 ns on P3's partial sums into the final adder, behind a
chain of hold buffers, and the flow's ECO stage took it to +0.336 ns. In
sign-off the drop-in's setup slack is +0.338 ns at 150 MHz and +0.841 ns at
127.5 MHz, and the derivative's +0.983 ns. The drop-in's top has 250,330 um2
of cells, 14,360 more than base-5's. Its power
is 31.43 mW at 127.5 MHz and 33.41 mW at 150 MHz, and the derivative's 31.51 mW.

The new netlists have new scan patterns (atpg-3), 1154 for the drop-in and
1159 for the derivative, written as STIL into each hand-off folder. Every
pattern passes in the simulator on the final netlists, and 20 of 20 planted
faults that the ATPG calls detected fail their pattern at each tile and at
the partition. Stuck-at test coverage is 96.67% (drop-in) and 96.92%
(derivative), and transition test coverage 65.29% and 65.33%, so release
3.1's goals of 98% and 90% stay missed for the same causes. The planted-fault
check first failed at the drop-in on a spare cell's unconnected output,
which cannot be planted, and now draws another fault in its place.

Open at release 3.3:

- No clean ``make signoff`` of the release commit was run. The layouts and
  sign-offs were made target by target in a build folder kept from release
  3.2, from the committed inputs, each stage redone where its inputs'
  content changed.
- No ``--release`` run of any configuration was made.
- The race bench sees the commit dropped in every case, never made whole
  across the reset, and its delays are models of two orders of the request
  flops, not taken from the routed database. At 7.84 ns it cannot fail.
- By the main bench alone, which binds at a release and which the project
  cannot change, the top's draw catches 29 of 30 mutants: mutant 15 is
  caught only by the join bench's ``test_mode_reset``.
- The main bench's model takes a pending block two edges after the last
  read, as at release 3.2; the join bench checks those joins.
- CI takes 35 min 27 s alone (ci-23), over the 30 minutes aimed at. The
  drop-in's top lane is now the longest, at 27 min.
- The coverage goals of release 3.1, with no design change tried.
- The items open at releases 3.2, 3.1 and 3.0 but the drop-in's thin
  setup slack at 150 MHz, which is now +0.338 ns at the top and +0.137 ns in
  the partition.

Release 3.2
-----------

=========================== ==============================================================
release commit              d8ddae1, the commit that names this entry's last figures
design signed off           ade36eb: the RTL of 842f201, the constraints and crossing
                            entries of 842f201 and 9498dc2, the hand-off load test of
                            564b040 and the top's ECO stage of ade36eb
layout                      flow runs base-5 (drop-in, built at 6.667 ns) and square-2
                            (derivative, built at 7.84 ns), from ade36eb's flow inputs in
                            one build folder that started empty; the partitions' inputs
                            are release 3.0's, and their databases equal release 3.0's
sign-off                    signoff-part-13, signoff-part150-9 and signoff-partsq-3, whose
                            figures equal release 3.0's record; signoff-tile-15,
                            signoff-tile150-9 and signoff-tilesq-2, ``--record`` runs that
                            wrote the tops' moved figures to ``runs/signoff.csv``. All six
                            SIGNOFF PASS. No ``--release`` run was made
scan patterns               atpg-2
checks                      checks-3.2 and handoff-3.2
CI                          ci-22: 67 of 67 steps from a clean clone of 071d4b2 in
                            41 min 36 s alone; before it ci-21, the same at 6982ef5 in
                            49 min 58 s beside the project checks. Both give DEFs equal
                            to base-5's and square-2's
=========================== ==============================================================

Release 3.2 repairs three faults of the RTL. A pending block could be taken
only two edges after the running frame's last read, not one, so a block
pending at a frame that read its last trial just before a hole was replaced
by the next one and counted as skipped, and ``FRAME_ACTIVE`` dropped for one
cycle at every join. The sequencer now takes it at the edge after the last
read (*Wexford-DEDISP interface*, Frame start). The partitions took a frame's
block as the newest they had completed when its trial 0 arrived, so a frame
whose trial 0 came after the next completion summed the next block. The
partition is unchanged: the sequencer marks such a frame and the top raises
every offset of it by 4, one block back. The core reset port cleared the
fabric's copy of the core state and, with ``hresetn``, the fabric side of the
handshake between ``hclk`` edges, into registers that only ``hresetn``
clears. The copy is now a plain synchronizer of the clocked core reset, and
the fabric side of the handshake is reset on ``hclk`` edges two edges after
the fabric sees the core in reset or ``hresetn`` low, with the core side
following it. The busy and configuration flags are cleared with it, so no
reset between edges can load the held request while the core reads it.

The join bench (``tests/join_tb.sv``) fails on the old RTL and passes on the
new (join-1), and two copies of the RTL with either sequencer repair undone
fail it (``make check-join-refuses``). Sign-off's crossing check, with no
waiver for the reset ports, fails on the old structure and passes on the new
(crossing-1). The interface gives the ``hclk`` edges of the register port's
ERROR answer around a core reset, and nine other points that it left open,
and the hand-off's chip fragment and load test now hold ``rst_n`` alone,
since ``hresetn`` reaches no ``clk`` register.

Both products were laid out again. The first finish of the derivative's top
failed sign-off's electrical check on the ``test_mode`` net into three
partitions (2.708 ns of slew against 2.507 ns), which the flow's reports
leave out because the modes hold it constant. The top's ECO stage now counts
and repairs slew and load with ``scan_en`` and ``test_mode`` free. It
repaired 10 violations on the derivative and 1 on the drop-in, whose first
finish had passed sign-off. The drop-in's setup slack at 150 MHz is now
+0.047 ns on a partition's partial-sum path into the final adder (+0.819 ns
at release 3.0), and at 127.5 MHz +0.700 ns, and the derivative's is
+0.153 ns on the ``so_credit`` input, which hold repair delays (+1.125 ns).
The drop-in's power is 31.52 mW at 127.5 MHz and 33.56 mW at 150 MHz, 0.36
and 0.41 mW above release 3.0, and the derivative's 31.29 mW.

The new netlists have new scan patterns (atpg-2), 1109 for the drop-in and
1140 for the derivative, written as STIL into each hand-off folder. Every
pattern passes in the simulator on the final netlists, and 20 of 20 planted
faults that the ATPG calls detected fail their pattern at each tile and at
the partition. Stuck-at test coverage is 96.79% (drop-in) and 96.84%
(derivative), and transition test coverage 65.28% and 65.32%, so release
3.1's goals of 98% and 90% stay missed for the same causes.

Open at release 3.2:

- No clean ``make signoff`` of the release commit was run. The layouts and
  sign-offs were made target by target in one build folder that started
  empty, from the committed inputs.
- No ``--release`` run of any configuration was made. The plain runs report
  coverage and mutants by the main bench alone, which is what binds at a
  release: 100% of lines and branches, 30 of 30 and 17 of 20 at each top.
- The main bench's model takes a pending block two edges after the last
  read. Its runs contain no join that a hole follows, so they pass, and the
  join bench checks those joins.
- The drop-in's setup slack at 150 MHz is +0.047 ns.
- CI takes 41 min 36 s alone (ci-22), over the 30 minutes aimed at. The
  derivative's top lane takes 28 min against 16 at release 3.1. Its ECO
  stage extracts the layout again at each of its macro clock trims (12 on
  square-2), and that was not timed step by step.
- The coverage goals of release 3.1, with no design change tried.
- The items open at releases 3.1 and 3.0 but the clean run of release 3.1.

Release 3.1
-----------

=========================== ==============================================================
release commit              3189860, the commit that names this entry's last figures
design signed off           5a9957b, as release 3.0: no layout changed. The ATPG, the
                            pattern simulation and the make rules of release 3.1 read the
                            final netlists and change none of them
layout                      flow runs base-4 and square-1, rebuilt with equal DEFs by
                            clean-13
scan patterns               atpg-1: the ATPG (``atpg/``) on each product's final tile
                            netlists and on each partition's, with every pattern
                            simulated on the final netlists
sign-off                    release 3.0's six configurations, run again by clean-13
=========================== ==============================================================

Release 3.1 adds production test. The project's own ATPG gives stuck-at
and transition (launch-on-capture) patterns for the drop-in (1096) and the
derivative (1122), each traced through its own chains, and classes every
fault as DT, UT, AU or ND with its cause (*Integration notes*, Production
test). The patterns are written as STIL into each product's hand-off folder.
Every pattern of both tiles and of the partition passes in the simulator on
the final netlists, 20 of 20 planted faults that the ATPG calls detected fail
their pattern at each level, and a STIL with one expected bit flipped fails.
The ATPG's classes equal exhaustive simulation on five small cases, and a
planted wrong class fails that check.

The goals are missed at both tiles. Stuck-at test coverage is 96.71%
(drop-in) and 96.70% (derivative) against 98%, and transition test coverage
is 65.22% and 65.29% against 90% (atpg-1). The largest causes are the SRAM
shadow (16,936 stuck-at faults at the drop-in), ``test_mode`` holding every
clock gate open, and, for transition, the held scan enable and the held tile
ports. The fixes that the ATPG report points to are design changes that lay
out both products again: observe points and a bypass at the SRAMs, and the
clock gates' test enable from ``scan_en`` alone. None was attempted in this
release, so both goals stay open with these figures.

The clean run (clean-13) made ``make signoff`` from an empty build at
0215643 in 3 h 4 min. All six configurations give SIGNOFF PASS, and every
project, ATPG and hand-off check passes but two: the tiles' planted-fault
checks could plant no fault, because the rule planted into copies of both
levels' ``6_final.v``, whose equal names collided. 8cf948d plants into the
hand-off netlists instead, and both checks then passed on clean-13's build,
20 of 20 at each tile. The four DEFs equal base-4's and square-1's, and both
products' fault lists and the drop-in's STIL equal atpg-1's.

CI (ci-20, 8cf948d) passes 65 of 65 steps in 25 min 20 s alone. It adds
the ATPG's small cases and their failing case to its checks lane, and the
partition's ATPG, pattern simulation, planted faults and flipped bit to its
layout lane. The tiles' ATPG and pattern simulation run in ``make checks``
and ``make signoff``.

Open at release 3.1:

- The clean run is of 0215643, not of the release commit. 8cf948d changes
  an input after it, the planted-fault rules of ``tools/patterns.mk``, and
  only those two checks were run again on its build.
- The coverage goals above, with no design change tried yet.
- The SRAMs are not tested by scan, and the design has no memory BIST.
- For transition faults, the cause of an AU fault comes from random patterns
  at each relaxation, so some faults may be counted under a later cause than
  their first.
- The items open at release 3.0, except the missing test patterns.

Release 3.0
-----------

=========================== ==============================================================
release commit              cc28ca1, the commit that names this entry's last figures
design signed off           5a9957b (layout scripts, constraints and sign-off files); the
                            checks, hand-off and CI of f875bce and fc78df6 read the layouts
                            and change none of them; a1dbd73 makes the flow find each
                            port-budget register once a scene, and the layouts it gives
                            are equal to base-4's and square-1's (ci-19, clean-12)
layout                      flow run base-4 (drop-in, built at 6.667 ns) and flow run
                            square-1 (derivative, built at 7.84 ns), both from 5a9957b's
                            flow inputs
sign-off                    ``signoff run --release`` on each configuration, after the
                            figures that moved were written by ``--record`` runs of their
                            own (record-3.0): signoff-part-12 and signoff-part150-8,
                            SIGNOFF PASS for ``dedisp_part`` and
                            ``dedisp_part_150mhz``; signoff-partsq-1, SIGNOFF FAIL for
                            ``dedisp_part_square`` on its record alone (three figures
                            not yet written), and signoff-partsq-2, SIGNOFF PASS for
                            ``dedisp_part_square`` after a second record run;
                            signoff-tile-14 and signoff-tile150-8, SIGNOFF PASS for
                            ``dedisp_tile`` and ``dedisp_tile_150mhz``; signoff-tilesq-1,
                            SIGNOFF PASS for ``dedisp_tile_square``
clean sign-off              clean-12: ``make signoff`` from an empty build at ed76e18,
                            2 h 38 min; all six configurations SIGNOFF PASS, the project's
                            checks, the flow agreement and both hand-off checks pass, and
                            the derivative's checks pass by a second make call on the same
                            build (92fda40 adds them to ``make signoff``). Its four
                            6_final.def equal base-4's and square-1's byte for byte.
                            Commits after ed76e18 change documents, records and the group
                            list of ``make signoff`` only
release bars                the sign-off runs above are ``--release`` runs, and
                            release-clean-12 ran ``--release`` on all six configurations of
                            clean-12's build: all PASS
CI                          ci-19: 60 of 60 steps from a clean clone of ed76e18, 27 min
                            38 s alone, all four levels laid out; before it, ci-18: 46 of
                            46 steps at 6453bd5 in 49 min 3 s, over the 45 minutes asked
=========================== ==============================================================

``make signoff`` at the release commit builds both products from RTL and
signs off the six configurations.

What changed:

- The square-slot derivative, ``dedisp_part_square`` and
  ``dedisp_tile_square``, for a chip slot of 2300 x 2300 um at 127.5 MHz
  (*Wexford-DEDISP plan*, Square-slot derivative). It is the drop-in's RTL
  and netlists in a new floorplan: partitions lowered to 90 logic rows and
  widened to 1831.68 um at 62%, the stack of four kept, and the table SRAMs
  in two columns. No RTL changed, so release 2.2's netlists and LEF pins
  stand. The plan was tried at placement first (square-trial-1) and
  reviewed before its scripts landed (*Design review*, Review of the
  square-slot derivative, S1 to S9).
- The derivative's checks (``make check-square``), flat timing
  (``make check-flat-square``), hand-off (``make square-handoff-check``),
  power sources, bus record (buses-square-1) and pictures, each check with a
  failing case drawn on the derivative's outline.
- The flow's timing agrees with sign-off in every scene. Each scene of a
  flow session now has a mode of its own, whose constraints are read with
  that scene's clock arrivals, and the reference register of the port
  budgets leaves out every block master, as sign-off does. On base-3's
  databases this took the fast setup differences of 881 ps (partition) and
  334 ps (top), the slow hold differences of 18 and 74 ps and the top's
  hold difference of 52 ps to within 4 ps, and the causes file is empty.
  The check compares every scene of every configuration, the derivative's
  included.
- The drop-in was laid out again (base-4), since the flow's sessions
  changed. Its floorplans are equal to base-3's, and the partition's clock
  tree is built from buffers alone, since the macro clock taps follow the
  tree through buffers and the new sessions gave the tree builder an
  inverter at the root.
- CI runs in four lanes: the drop-in's layout (both levels, which serve
  both grades) with its checks, the derivative's layout with its checks,
  the 127.5 MHz bench, and the layout-free checks with the 150 MHz bench.
  ci-18 left the drop-in's top to ``make signoff`` and still took 49
  minutes, most of them in the ECO stage's macro clock trims. Each trial
  there reads the constraints again, and each scene's constraints asked
  for the same clock's port-budget register up to four times. A flow
  session now finds it once a scene (a1dbd73); sign-off keeps no cache.
  The ECO stage of the derivative's top fell from 26 to 15 minutes with the
  same trims, and CI with both tops took 27 min 38 s (ci-19). Its four
  layouts equal base-4's and square-1's byte for byte.
- The clean run (clean-12) closes finding M2 of the review of release 2.2.
  ``make signoff`` now also runs the derivative's project checks, which
  clean-12 ran as a second make call.

Open at release 3.0:

- The derivative partition's hold at the fast corner is +0.014 ns in its
  own sign-off (+0.074 ns flat, with the top's wires in front of its scan
  inputs), thinner than the drop-in's +0.051 ns.
- On the derivative's partition the ECO stage's extraction once ended with
  an abnormal exit of its child process after writing its parasitics; the
  stage had written its database and reports, and the flow went on from
  them. The cause was not found. It did not recur in ci-19, whose log of
  that stage has no abnormal exit.
- The power figures read the flip-flops' clock pins as sign-off's timer
  reads the Liberty (power-1), as at release 2.2.
- The unused word-1 reads and the SRAMs' read enable while idle are not
  changed.
- Sign-off's drc leaves out metal density.
- Top mutant 14 is killed only by the project's own saturation test.
- No test patterns. Scan is checked by shifting every chain (closed by
  release 3.1).

Release 2.2
-----------

=========================== ==============================================================
release commit              60a41d5
design signed off           162eb71
layout                      flow run base-3 (commit 162eb71), built at 6.667 ns, with
                            spare cells at both levels and release 2.1's outline, pins
                            and partition outline
sign-off                    signoff-part-11, signoff-part150-6, signoff-tile-13 and signoff-tile150-7,
                            SIGNOFF PASS for ``dedisp_part``, ``dedisp_part_150mhz``,
                            ``dedisp_tile`` and ``dedisp_tile_150mhz``
clean sign-off              clean-11: ``make signoff`` in a fresh clone of 592d6d8 with an empty ``build/``, 1 h 30 min: SIGNOFF PASS for the four configurations, every project and hand-off check passing but the flow agreement, whose causes file at that commit still held release 2.1's stale setup rows (fixed in 52dcb1f, which changes no flow input); the partition's and the top's DEFs equal base-3's
release bars                release-2.2: ``signoff run --release`` passes on all four configurations (592d6d8)
CI                          ci-16: 43 of 43 steps from a clean clone of 52dcb1f, 30 min 40 s alone, within the 35 minutes asked; each step's time is in its record
=========================== ==============================================================

``make signoff`` at the release commit builds both levels from RTL and signs
off the four configurations. There is no ECO: release 2.1's change of STATUS
bit 2 is in the RTL, model, interface document and testbench.

What changed:

- Clock gates on every register that loads only on a valid or an enable,
  at both levels (*Wexford-DEDISP plan*, Clock gates), for the reasons and
  shares that run record power-1 gives. Enables that held a value stay in
  the data path too, so test mode, which opens every gate, loads as before.
  The stream's pin registers load only on ``ch_valid``, so the spectrum
  buffer's 1,024 data pins move only with a valid beat.
- The tile's power at the sustained workload falls from 49.88 to 30.72 mW
  at 127.5 MHz and from 55.47 to 32.65 mW at 150 MHz, against goals of
  44.89 and 49.92 mW in the tile's sign-off files (run record power-2).
- In the flow's sessions an output's budget counts from the reference
  register's late arrival, as sign-off does, so the repair no longer sizes
  output paths for a margin that sign-off does not ask for (agreement-3).
- The outline band keeps each pin's gap apart from its neighbour's, and the
  band holds no wire but pin stubs (design review of release 2.1, R1).
- The partition keeps release 2.1's outline of 99 logic rows, and the top's
  partition clock links may start at the ``clk`` port.
- The ECO's stage, patches, configurations and checks left the main line.
  The testbench is release 2.1's with the ECO's runs, and the 150 MHz grade
  runs the credit check at 6.64 ns beside the three clear runs, leaving out
  the four-credit jitter run, which the 127.5 MHz grade runs, to stay within
  twelve runs.
- CI runs in three lanes with each step's time, and the README is short,
  with the checks in *Wexford-DEDISP verification* and the history here.

Open at release 2.2:

- The power figures read the flip-flops' clock pins as sign-off's timer
  reads the Liberty, with the unconditioned table added to the conditioned
  ones (power-1). Read as Liberty means the default table, the clock pins
  would take about 0.41 of their figure. The goals are met on sign-off's
  figure.
- The unused word-1 reads (about 5% of the tile's power, power-1) and the
  SRAMs' read enable while idle are not changed, since the goal was met
  without a change of a memory's access schedule.
- Sign-off's drc leaves out metal density, which density-1 recorded for
  release 2.1.
- Top mutant 14 is killed only by the project's own saturation test.
- No test patterns. Scan is checked by shifting every chain.

Release 2.1
-----------

=========================== ==============================================================
release commit              80664cd
design signed off           base: 1fae28f; ECO: 7f8b2c9
layout                      base: flow run base-2 (commit 1fae28f), built at 6.667 ns, with
                            spare cells at both levels. Released top: the ECO of run
                            record eco-2 on base-2's routed top, the partitions as base-2's
sign-off                    base: signoff-part-9, signoff-part150-3, signoff-tile-10 and
                            signoff-tile150-4, SIGNOFF PASS for ``dedisp_part``,
                            ``dedisp_part_150mhz``, ``dedisp_tile`` and
                            ``dedisp_tile_150mhz``. Released top: signoff-eco-3 and
                            signoff-eco150-1, SIGNOFF PASS for ``dedisp_tile-eco2`` and
                            ``dedisp_tile_150mhz-eco2``
clean sign-off              clean-10: ``make signoff`` in a fresh clone of 2b6f53a with an
                            empty ``build/``, 1 h 52 min beside CI: SIGNOFF PASS for the
                            four base configurations and both ECO configurations, every
                            project, ECO, mask-change and hand-off check passing (the
                            outline band open on its three listed nets), and the DEFs of
                            the partition, the base top and the ECO equal to base-2's and
                            eco-2's
release bars                release-2.1: ``signoff run --release`` passes on all six
                            configurations (2b6f53a)
CI                          ci-15: 49 of 49 steps from a clean clone of 98b0ac2, 51 minutes
                            alone, over the 45 minutes asked. ci-14: 49 of 49 at 3bc2aea,
                            51 minutes partly beside clean-10. ci-13: 47 of 49 at 2b6f53a,
                            the two floorplan cases failing on their expected output
=========================== ==============================================================

What changed:

- Spare cells at both levels (*Wexford-DEDISP plan*, Spare cells): groups of
  25 cells, one for every 600 placed cells in the partition and every 300 at
  the top, at the cell nearest the centroid of each part of the cells, and
  more where cells are sparse, so every standard cell lies within 200 um
  (partition) or 400 um (top) of a group (``make check-spares``). Inputs are
  tied low through the groups' own tie cells, outputs are open, the
  flip-flops are held in reset with a tied clock and stay off the scan
  chains, and every spare is fixed and marked do-not-touch.
- A metal-only ECO on the base's routed top made a write to STATUS with bit 2
  set clear ``CREDIT_ERROR`` (run record eco-2). At the release commit the
  change was carried by the patches in ``eco/``, with the interface text in
  ``eco/interface.patch``. 43 spare cells carried it. No cell was added,
  removed, moved or resized, and only Metal2 to Metal5 and Via1 to Via4
  differed from the base. The patch was proved by z3 at every register it
  reaches, and the final netlist by equivalence with the patched RTL.
- The flow counts each corner's port budgets from that corner's own
  reference register, and unsets a mode's port delays before reading it
  again. The flow's hold now equals sign-off's at both levels (run record
  agreement-2).
- The clock stage lost the macro root buffer and the delay in front of the
  flops' tree, which no signed-off layout used.
- The long-bus record times both grades (buses-6). Metal density is
  recorded against the kit's rules (density-1), and the integration notes
  say that fill is added at chip level.
- ``make signoff`` runs every project check after the sign-off runs and
  names the groups that fail.

Open at release 2.1:

- The outline band check fails on base-2: three scan outputs of the south
  edge (``scan_out[12]``, ``[14]`` and ``[16]``) reach their Metal4 pins,
  which lie off the Metal4 tracks, through short Metal4 wires beside the
  pins, 2.0 to 3.7 um from the edge and up to 2.1 um long. Release 2.0.1
  met the band. The fix is in the router's pin access or in a pin opening
  without room for a jog; neither was tried in this release, since either
  moves the base.
- The flow's setup is pessimistic by up to 175 ps at the output budgets, a
  named cause of the router's timer (agreement-2).
- CI took 51 minutes alone (ci-15), over the 45 asked. The ECO's steps
  added about 15 minutes to ci-11's 30, and no step was shortened.
- The ECO's 150 MHz configuration left out the grade's extra credit-check
  run at 6.64 ns, since sign-off takes at most twelve runs.
- Sign-off's drc leaves out metal density, which density-1 records.
- Top mutant 14 is killed only by the project's own saturation test.
- No test patterns. Scan is checked by shifting every chain.

Further figures of release 2.1, each with the run that made it. Runs
signoff-part-9, signoff-part150-3, signoff-tile-10 and signoff-tile150-4 were
made at commit 1fae28f, and signoff-eco-3 and signoff-eco150-1 at 7f8b2c9.
Other runs name their commit.

========================== ======================================== ================================== ================================
figure                     127.5 MHz                                150 MHz                            run, commit
========================== ======================================== ================================== ================================
sign-off, base             ``dedisp_part`` PASS (29),               ``dedisp_part_150mhz`` PASS (29),  signoff-part-9, signoff-tile-10,
                           ``dedisp_tile`` PASS (30)                ``dedisp_tile_150mhz`` PASS (30)   signoff-part150-3,
                                                                                                       signoff-tile150-4, 1fae28f
core clock, base top       setup +0.914 ns, hold +0.074 ns          setup +0.210 ns, hold +0.074 ns    signoff-tile-10,
                                                                                                       signoff-tile150-4
ECO against the base       0 cells added, removed, moved or         the same, at most 39 ps lost       signoff-eco-3, signoff-eco150-1
                           resized, 159 nets rerouted (stage 109),  (shift, slow)
                           at most 39 ps lost (shift, slow)
spare cells                partition 28 groups (700 cells, 4.1%),   the same layout                    spares-1, d16ab91
                           largest distance 180 um (bound 200), and
                           top 28 groups (700 cells, 7.2%), 297 um
                           (bound 400)
flow against sign-off      hold equal at both levels, setup 98 ps   hold equal, partition setup within agreement-2, 1fae28f
                           (partition) and 175 ps (top)             1 ps, top setup 175 ps
                           pessimistic, named                       pessimistic, named
flat timing, released top  func setup +0.741 ns, hold +0.074 ns,    func setup +0.037 ns, hold +0.074  checks-2.1, 2b6f53a
                           shift setup +1.599 ns                    ns, shift setup +0.426 ns
search output, east pins   flat setup +1.576 ns, hold +0.119 ns on  flat setup +1.170 ns, hold +0.119  buses-6, d16ab91
                           ``so_*`` (budget 5.1 ns)                 ns (budget 4.333 ns)
partition size             13,543 cells (limit 26,000)              the same netlist                   signoff-part-9
top size                   5,018 cells (base 5,016, limit 10,000)   the same netlist                   signoff-eco-3, signoff-tile-10
routing                    signals on Metal1 to Metal5, power on    the same                           signoff-part-9, signoff-eco-3
                           TopMetal2, 0 router markers at both
                           levels
testbench                  base 9 of 9, ECO 12 of 12 with           base 10 of 10, ECO 12 of 12        signoff-tile-10, signoff-eco-3,
                           ``status_clear``, ``clear_timing`` and                                      signoff-tile150-4,
                           ``clear_resets``, on the RTL and both                                       signoff-eco150-1
                           netlists
ECO bench on the base      the ECO's 3 new runs fail on the base's                                     checks-2.1, 2b6f53a
                           RTL, the base's 9 pass on the ECO's RTL
coverage                   100% of lines and branches at both       the same                           the six sign-off runs
                           levels and on the ECO
mutants                    top and ECO 29 of 30 and 17 of 20,       the same                           signoff-tile-10, signoff-eco-3,
                           partition 27 of 30 and 16 of 20                                             signoff-part-9 and their 150 MHz
                                                                                                       twins
equivalence                both levels and the ECO proved           the same netlists                  signoff-eco-3, signoff-tile-10,
                                                                                                       signoff-part-9, checks-2.1
scan                       19 chains, 21,837 flip-flops, 1,253      the same netlist                   checks-2.1, 2b6f53a
                           shift cycles, the ECO's chains as long
                           as the base's
reset                      RTL, base and ECO netlists pass          the same netlist                   checks-2.1, 2b6f53a
hand-off                   ``make handoff-check`` passes on the     the same LEF                       handoff-2.1, 2b6f53a
                           base and on the released top, LEF pins
                           (231 signal and 2 supply pins in 429
                           shapes) equal to release 1.2.1's
========================== ======================================== ================================== ================================

Release 2.1 is commit 80664cd, with the designs of commits 1fae28f (base) and
7f8b2c9 (ECO): ``git checkout 80664cd``, then ``make signoff`` with an empty
``build/``. That builds flow run base-2's layout at both levels and the ECO of
run record eco-2 on its top, signs off all six configurations
(``dedisp_part_150mhz``, ``dedisp_part``, ``dedisp_tile_150mhz``,
``dedisp_tile``, ``dedisp_tile_150mhz-eco2`` and ``dedisp_tile-eco2``), and
runs the project checks, the flow agreement, the hand-off check and the ECO's
checks. Run clean-10 did this in a fresh clone of 2b6f53a in 1 h 52 min beside
CI, with SIGNOFF PASS for all six, every project, ECO, mask-change and
hand-off check passing (the outline band open on its three listed nets), and
the DEFs of the partition, the base top and the ECO equal to base-2's and
eco-2's. The main line no longer holds the ECO's stage, patches and
configurations, so release 2.1 is rebuilt only from its commit.

Release 2.0.1
-------------

=========================== ==============================================================
release commit              9d9f597
design signed off           4c2acfb
layout                      flow run speed-13 (commit 4c2acfb), built at 6.667 ns
sign-off                    signoff-part150-2, signoff-part-8, signoff-tile150-3 and
                            signoff-tile-9: SIGNOFF PASS for ``dedisp_part_150mhz``,
                            ``dedisp_part``, ``dedisp_tile_150mhz`` and ``dedisp_tile``
clean sign-off              clean-9: ``make signoff`` in a fresh clone of 4f7e2c8 with an
                            empty ``build/``, 64 minutes beside the CI run: SIGNOFF PASS
                            for all four configurations, every project check, the flow
                            agreement and the hand-off check passing, and both DEFs equal
                            to speed-13's
release bars                release-2.0.1: ``signoff run --release`` passes on all four
                            configurations
strict antennas             antenna-strict-4: no marker at either level
CI                          ci-10: 38 of 38 steps from a clean clone of 4f7e2c8, 42 minutes
                            with other runs sharing the machine. ci-11: 38 of 38 at
                            27d330b, 30 minutes alone
=========================== ==============================================================

Both speed grades are signed off, on a new layout with the outline, pins and
views of release 2.0:

- The testbench's core clock keeps the period of ``+period_ns`` as a mean on
  the 1 ps grid, and every run checks it. The credit check places each core
  reset release at a measured order of the ``clk`` and ``hclk`` edges, so it
  runs at any core period against the 20 ns fabric clock (design review, row
  S5; verification document, Asynchronous clocks in the bench). It passes at
  6.667, 6.64, 7.84, 6.993 and 7.874 ns on the RTL, and at both grades on
  both netlists. ``tb/pending`` holds no row.
- The flow reads its constraints again whenever its wires change, counts the
  port budgets from the register that sign-off's slow corner takes, and
  extracts as sign-off does. The 58 ps between the flow and sign-off on
  release 2.0's top came from the first two (run record agreement-1). ``make
  check-flow-agreement`` holds the flow's final timing to sign-off's within
  10 ps at both levels and grades, or to a named cause with a bound.
- The layout moved. The partitions' clock taps gained a buffer at the clock
  pin and a delay in front of the flops' tree for a tree that leaves them
  late, and repair keeps 30 ps of setup. The partitions are clocked within
  0.1 ns of their neighbours, and the ``clk`` insertion rose by about 0.4 ns
  (*Wexford-DEDISP integration notes*, Release 2.0.1).
- The crossing at y = 1300 um is counted on the routed top (285 nets on
  speed-13, none in the outline band), and the global route congestion map
  is read in congestion-1: the entries lie in the west strip and the east
  region, and the band's obstructions add about 400 of them. No fix was
  kept, since the one floorplan change tried cost timing.
- Records and documents speak in the impersonal.

Open at release 2.0.1:

- Three figures of the flow differ from sign-off's by more than 10 ps, each
  with its cause named: the partition's setup at 127.5 MHz (97 ps, the
  flow the more pessimistic) and the top's hold at both grades (62 ps, the
  flow the more optimistic, since it times the fast corner's port budgets
  from the slow corner's reference register). Separate references for the
  maximum and minimum delays were not tried.
- The macro root and the delay in front of the flops' tree were used only on
  layouts that were not signed off. Neither is used on speed-13.
- Sign-off's drc leaves out metal density.
- Top mutant 14 is killed only by the project's own saturation test.
- No test patterns. Scan is checked by shifting every chain.

Release 2.0.1 is commit 9d9f597, with the design of commit 4c2acfb: ``git
checkout 9d9f597``, then ``make signoff`` with an empty ``build/``, which
rebuilds flow run speed-13's layout (clean-9 found both DEFs equal to
speed-13's) and signs off its four configurations. It has no spare cells and
no ECO.

Release 2.0
-----------

=========================== ==============================================================
release commit              f468dfe
design signed off           a0744eb
layout                      flow run speed-4 (commit 3a7ceb0), built at 6.667 ns
sign-off                    signoff-part150-1 and signoff-part-7: SIGNOFF PASS for
                            ``dedisp_part_150mhz`` and ``dedisp_part``. signoff-tile-8:
                            SIGNOFF PASS for ``dedisp_tile``. signoff-tile150-2: SIGNOFF
                            OPEN for ``dedisp_tile_150mhz``, on the credit check at
                            6.667 ns alone
clean sign-off              clean-8: ``make signoff`` in a fresh clone of a0744eb with an
                            empty ``build/``, 45 minutes: SIGNOFF PASS for
                            ``dedisp_part_150mhz``, ``dedisp_part`` (30 checks each) and
                            ``dedisp_tile`` (31), SIGNOFF OPEN for ``dedisp_tile_150mhz``,
                            every project check and the hand-off check passing, and both
                            DEFs equal to speed-4's
release bars                release-2.0: ``signoff run --release`` passes on
                            ``dedisp_part_150mhz``, ``dedisp_part`` and ``dedisp_tile``,
                            and fails on ``dedisp_tile_150mhz`` on the open credit check
strict antennas             antenna-strict-3: no marker at either level
CI                          ci-8: 35 of 35 steps from a clean clone of 0046fdd, 21 minutes
=========================== ==============================================================

The 150 MHz speed grade, a drop-in for release 1.2.1 re-implemented from RTL
(record speed-1):

- The credit check of release 1.2 is in the RTL, the testbench and the
  model, which equal release 1.2.1's with its three patches applied. The
  ECO stage, its patches and its sign-off file left the main branch.
- One layout is built at 6.667 ns and signed off at both grades, with the
  constraint files of release 1.1 made to take the grade
  (``SPEED_GRADE``), the port budgets at the same shares of the period, and
  the partition's budgets derived again (*Wexford-DEDISP plan*, Partition
  port budgets). The latency stays at nine cycles.
- Every layout stage times with the cell Liberty and extraction rules that
  sign-off reads. On the partition the flow and sign-off agree within 4 ps.
- The SRAM clock advance is planned for each SRAM class (*Wexford-DEDISP
  plan*, Latency) and measured at every corner by ``make sram-advance``.
- Top-level signal wires keep off a 5 um band along the outline, and every
  pin is placed where release 1.2.1 had it. The hand-off's LEF is compared
  with release 1.2.1's pins, supply pins and outline.
- The hand-off carries stand-alone constraints for each grade and a chip-level
  SDC fragment for each grade with the exceptions that end on a clock, which
  the tile's Liberty leaves out (*Wexford-DEDISP integration notes*,
  Exceptions at the chip).

Open at release 2.0:

- ``dedisp_tile_150mhz`` is SIGNOFF OPEN. The testbench's credit check needs
  the core and fabric clocks to share a period within 1,000 fabric cycles,
  and 20 ns and 6.667 ns share none, so the run stops before it checks
  anything (design review, row S5). It passes at 6.64 ns in the same
  configuration. Coverage, mutants and the netlist runs of the 150 MHz
  configuration stop with it, and are scored on the same RTL at 127.5 MHz.
  ``signoff run --release`` cannot pass on this configuration while the row
  stands.
- Sign-off's drc leaves out metal density.
- Top mutant 14 is killed only by the project's own saturation test.
- No test patterns. Scan is checked by shifting every chain.
- The top's final flow setup figure reads 58 ps above sign-off's on the
  credit return. 32 ps of it is the reference register of the port budget,
  which the flow picks with both corners loaded; the rest was not traced
  then (traced for release 2.0.1 in agreement-1).

Release 1.2.1
-------------

=========================== ==============================================================
release commit              5b70618
design signed off           564cb01
clean sign-off              clean-7: ``make signoff`` in a fresh clone with an empty
                            ``build/``, SIGNOFF PASS for ``dedisp_part`` (30 checks),
                            ``dedisp_tile`` (31 checks) and ``dedisp_tile-eco1`` (32
                            checks), every project and ECO check passing, 34 minutes
release bars                release-1.2.1: ``signoff run --release`` passes on the ECO's
                            configuration
strict antennas             antenna-eco-2: no marker on the ECO's GDS
CI                          ci-7: 39 of 39 steps from a clean clone of 564cb01, 18 minutes
=========================== ==============================================================

The same credit check as release 1.2, with a smaller patch on the same
release 1.1 top (record eco-1, signoff-eco-2):

- The STATUS bit's new term enters at the register's input, through an OR
  gate with an AND of ``CREDIT_ERROR`` and the read's decode, in place of five
  gates inside the read mux. 67 cells are added and 1 removed (release 1.2: 70
  and 2), none moved.
- The register port's request path from ``hclk`` into the STATUS bit no longer
  passes the new gates. Setup in scan shift is +2.387, +4.633 and +5.882 ns at
  the slow, typical and fast corners, within 0.05 ns of release 1.1, and the
  ECO's configuration bounds every mode and corner again.
- Functional timing, the function, the tests and the hand-off rules are
  those of release 1.2.
- Between the design and the release commit, besides documents and run
  records, only the rule and script of the ECO's picture (``make
  eco-picture``) were added. They read the layout and change nothing in it.

Open at release 1.2.1: as at release 1.1.

Release 1.2.1 is rebuilt from its commit: ``git checkout 5b70618`` and ``make
signoff`` in an empty ``build/`` build release 1.1's layout and the ECO on it,
and sign off ``dedisp_part``, ``dedisp_tile`` and ``dedisp_tile-eco1``, as run
clean-7 did.

Release 1.2
-----------

=========================== ==============================================================
release commit              563bca3
design signed off           cdccbf1
clean sign-off              clean-6: ``make signoff`` in a fresh clone with an empty
                            ``build/``, SIGNOFF PASS for ``dedisp_part`` (30 checks),
                            ``dedisp_tile`` (31 checks, the ECO's start) and
                            ``dedisp_tile-eco1`` (32 checks), every project check and
                            every ECO check passing, 34 minutes; clean-5 gave the same
                            at 59e288b
release bars                release-1.2: ``signoff run --release`` passes on the ECO's
                            configuration
strict antennas             antenna-eco: no marker on the ECO's GDS
CI                          ci-6: 39 of 39 steps from a clean clone of cdccbf1, the
                            ECO's included, 20 minutes
=========================== ==============================================================

Release 1.2 adds the search engine's credit check (Wexford-DEDISP interface,
Credits): the depth is the ``CREDITS`` value of the first configuration after
a core reset, a credit that meets a full count is dropped, and
``CREDIT_ERROR`` (STATUS bit 2) is set until the next core reset. It is a
functional ECO on the routed top of release 1.1 (record eco-1):

- The released RTL, bench, model, constraints and layout scripts are
  unchanged, and ``make`` still builds release 1.1's databases. The changes
  are patches in ``eco/``, applied to copies under ``build/eco/src``.
- ``make eco`` synthesizes the patched RTL with the release's script, finds the
  patch (two nets take new drivers, the new registers' cones are copied) and
  runs the ECO stage on release 1.1's routed database: 70 cells added, 2
  removed, none moved, 203 nets rerouted (signoff-eco-1).
- The nine new flip-flops are in scan chain 17 (1,072 flip-flops), on the
  count's leaf clock net and one new leaf buffer beside it.
- Functional setup and hold are those of release 1.1 (+1.022 and +0.100 ns).
  In scan shift, the register port's request path into the STATUS bit loses
  0.85 ns at the slow corner (+1.574 ns), which the ECO's configuration
  records with its path.
- The hand-off views of release 1.2 are written from the ECO's database
  (``make eco-handoff``). Outline, pins and the partition are unchanged.
- The change had its own design review (rows C1 to C5).

Open at release 1.2: as at release 1.1. In addition, the shift-mode setup
slack is below release 1.1's by more than the ECO's 0.05 ns aim, on the path
named above.

Release 1.1
-----------

=========================== ==============================================================
release commit              6a8f970
design signed off           1a78755
clean sign-off              clean-4: ``make signoff`` in a fresh clone with an empty
                            ``build/``, SIGNOFF PASS for ``dedisp_part`` (30 checks) and
                            ``dedisp_tile`` (31 checks), record included, every project
                            check passing, 23 minutes
release bars                release-1.1-part and release-1.1-tile: ``signoff run
                            --release`` passes at both levels on the layouts of clean-4
strict antennas             no marker at either level on the GDS of clean-4
CI                          ci-4: 25 of 25 steps from a clean clone of 1a78755, 11 minutes
=========================== ==============================================================

The tile's outline went from 2259.84 x 2691.36 um (6.08 mm2) to
2051.52 x 2509.92 um (5.15 mm2, aspect 1.22), with the RTL, the testbench,
the constraints and the partition unchanged. What changed:

- Each table SRAM sits beside the partition whose trial bus it feeds, in a
  column flush with the east edge, and an 80 um gap at mid-height holds the
  search-output registers and pins. The west strip is 88 um and the east
  region 224 um, sized by their routing (record area-1).
- The AHB side of the south edge places pins on Metal2 and Metal4.
- The grid has 33 TopMetal2 straps for each net, 130 VDD and 120 VSS bumps,
  and the sign-off file's power sources follow them. Static IR drop at the
  top is 0.253% on VDD and 0.137% on VSS.
- The top's worst setup rose from +0.497 to +1.022 ns and its worst hold
  from +0.079 to +0.100 ns (signoff-tile-7). Flat timing gives +0.961 and
  +0.077 ns.
- The targets check holds the tile to 5.2 mm2, and the floorplan check holds
  each table to its partition and the ``so_*`` pins to the gap, with a failing
  case of its own.
- The hand-off views, the integration notes, the long-bus record and the
  picture are of the new layout.

Open at release 1.1: as at release 1.0.1. In addition, the table SRAMs'
clock advance spreads over 1.07 to 1.21 ns at the slow corner (1.04 to
1.08 ns at release 1.0), with table 0 0.11 ns ahead of the aim, because the
trim found no closer tap. Hold into and out of the tables keeps +0.25 and
+1.36 ns at the fast corner.

Release 1.0.1
-------------

=========================== ==============================================================
release commit              f3db7cd
design signed off           624dea9
clean sign-off              clean-3: ``make signoff`` in a fresh clone with an empty
                            ``build/``, SIGNOFF PASS for ``dedisp_part`` (30 checks) and
                            ``dedisp_tile`` (31 checks), every project check passing
release bars                release-1.0.1-part and release-1.0.1-tile: ``signoff run
                            --release`` passes at both levels on the layouts of clean-3
strict antennas             no marker at either level (antenna-strict-1, and again on
                            the GDS of clean-3)
=========================== ==============================================================

The design, the layouts and the sign-off figures are those of release 1.0:
the RTL, constraints and layout scripts are unchanged, and the DEFs of
clean-3 equal those of clean-2. What changed:

- Each release is named by its commit in this record.
- Flat timing judges every endpoint of both levels, for setup and hold at
  both corners in both modes, and reads the tile's port budgets from the
  stand-alone SDC, so that they count from the same register as the tile's
  sign-off. Its worst setup is now the tile's own port path, +0.443 ns on
  ``ch_data[13]`` (flat-timing-1), where release 1.0 reported +1.072 ns over
  its own groups. A budget that cannot be met makes it fail.
- The hand-off carries SPEF for each level at the slow, typical and fast
  corners, and ``make handoff-check`` times each with its corner's Liberty.
- ``make antenna-strict`` runs the kit's antenna deck edited to count only
  diodes on both levels' GDS.
- A test drives ``FRAMES_TRUNCATED`` through its saturation in 15 s and
  fails on a copy of the RTL whose counter wraps.
- The pending list is ``tb/pending``, whose one row is the locked
  placeholder ``*``.

Open at release 1.0.1:

- Sign-off's drc leaves out metal density.
- The tile's Liberty views leave out the exceptions that end on a clock.
- Sign-off's own mutant count stays at 29 of 30 for the top, since its
  mutants run only the testbench. The saturation test kills the same
  behaviour outside sign-off.
- The flat timing check reads the kit's standard-cell Liberty, which differs
  from the platform's copy that sign-off reads, and its figures sit 9 to
  54 ps below sign-off's (flat-timing-1).
- No test patterns. Scan is checked by shifting every chain.

Release 1.0
-----------

=========================== ==============================================================
release commit              d6350f4
design signed off           253ef6a
clean sign-off              clean-2: ``make signoff`` in a fresh clone with an empty
                            ``build/``, SIGNOFF PASS for ``dedisp_part`` (30 checks) and
                            ``dedisp_tile`` (31 checks), every project check passing,
                            22 minutes
release bars                release-part and release-tile: ``signoff run --release``
                            passes at both levels on the layouts of clean-2
CI                          ci-3: 18 of 18 steps from a clean clone of d6350f4, 11 minutes
=========================== ==============================================================

The first release. It contains the RTL of both levels, the testbench and the
reference model, the constraints of both modes for both levels, the synthesis
script and every layout stage as a script. ``make handoff`` builds the
hand-off views from it: GDS, LEF and Liberty at the slow, typical and fast
corners for each level, final netlists, SPEF and stand-alone SDC for each
level, mode and corner. No GDS, netlist, SPEF, database or generated SDC is
committed.

Open at release 1.0:

- The stricter antenna deck, which counts only diodes, was not run, and
  sign-off's drc leaves out metal density.
- The hand-off SPEF was the nominal extraction, to be scaled by the
  integrator for each corner.
- The tile's Liberty views leave out the exceptions that end on a clock.
- Flat timing reported its own groups of paths only, which left out the paths
  from and to the top's ports.
- One mutant of the top survived, the saturation of ``FRAMES_TRUNCATED``
  after 65,536 truncations, because the sign-off testbench cannot run that
  long.
- No test patterns. Scan is checked by shifting every chain.
