Wexford-DEDISP verification
===========================

The tile is verified at its ports by one self-checking testbench,
``dedisp_tile_tb``, with ``dedisp_tile`` as the device under test. A reference
model in the bench's package steps once per core clock edge with the inputs
that the design samples there. Every output beat is compared with the model
at the edge where it is due, so a beat that is early, late, missing or wrong
fails the run. AHB answers are checked against the register map, and a read
of a core register may return any value that the model held while the read
was under way. Where the interface leaves an edge open (entry into a core
reset, arrival of ``ENABLE``), the bench keeps one model copy for each
outcome and drops every copy that the design disagrees with.

The partition has no bench of its own. Its sign-off runs the same testbench
with the partition's RTL at ``dut.u_part0`` to ``dut.u_part3`` and the rest of
the tile as RTL around it, so both levels are judged by the same runs. The
tile's sign-off adds ``credit_check`` and the three runs of the STATUS clear,
which need the whole tile. All runs are listed in the design's JSON file of
each level and grade.

Runs
----

A run is chosen with ``+test=NAME``. Every run has a watchdog of 2 ms of
simulated time and ends with ``BENCH PASS`` or ``BENCH FAIL``.

=========================== ====================================================== ==================================================
run                         stimulus                                               checked beyond every beat and AHB answer
=========================== ====================================================== ==================================================
``workload``                compact spectra at the full rate, 8 credits, random    every block after the warm-up gives 256 beats, no
                            tables, 39 blocks                                      skip or truncation, latency and block span bounds
``jitter``                  spectra spread over up to 144 cycles, engine jitter,   the stall truncates the frame of block 32
                            a 540-cycle credit stall at block 32
``jitter +credits=4``       the same at 4 credits, taken at a core reset           at least two truncated frames
``resets``                  ``hresetn``, ``rst_n`` and both in every ``hclk``      an access completes once or gets ERROR, entries
                            cycle of a table write and of a STATUS read, a long    survive, full frames after the last reset, clock
                            core reset, a warm-up, then test mode                  gates open and resets direct in test mode
``framing``                 reset in mid-spectrum, short spectra, missing and      counters against the model, both framing counters
                            extra ``ch_sof``, stray beats                          saturate
``tables``                  offsets 120 and 121, held-half cases, unmapped         table contents read back, unused bits read 0
                            addresses, narrow sizes, IDLE and BUSY, writes to
                            read-only registers
``reload``                  reloads during a frame and with ``ENABLE`` clear,      no beat after ``FRAME_ACTIVE`` reads 0 with
                            ``ENABLE`` cleared around frame starts                 ``ENABLE`` clear
``vectors``                 tables and spectra of ``tests/cases/model_vectors``    every beat equals the independent model's vectors
``credit_check``            the engine off and every pulse placed by the run: a    the edges of the trial reads that follow each
                            sweep of one pulse after the core reset to find edge   case, worked out from the cycle rules, and STATUS
                            c, then one extra pulse in each case of the table      bit 2 before and after; the bit cleared by an
                            (below the depth, at the depth with and without a      idle and two mid-frame core resets and by both
                            read at e+2, before and at c, after a ``CREDITS``      resets together, kept by fabric resets idle and
                            write of 9 over a depth of 4, depths of 0 and 255),    in mid-frame, with STATUS read in the first
                            core and fabric resets                                 ``hclk`` cycle after each reset
``status_clear``            an excess, then STATUS writes of 4, of 0, 3 and        a write of 4 gets OKAY after wait states and a
                            0xFFFFFFFB, counter writes, and STATUS writes during a read behind it returns bit 2 as 0, writes with bit
                            core reset                                             2 clear leave it set, counter writes get a
                                                                                   zero-wait OKAY and clear nothing, STATUS writes in
                                                                                   a core reset get ERROR
``clear_timing``            an excess 3 core cycles before to 3 after the clear's  the clear wins before q, the excess wins at q and
                            own edge q                                             after it
``clear_resets``            an ``hresetn`` and an ``rst_n`` in each ``hclk`` cycle either reset ends the write as it ends other
                            of a waiting clear                                     waiting accesses, and a new clear then works
=========================== ====================================================== ==================================================

The workload run also ends with a STATUS read that must show bit 2 low. The
row of the credit table for a credit returned after a core reset is the same
as "at the depth" at the ports, and is covered by the pulse after the core
reset. The read at c+2 in the row of the configuration edge cannot occur
through the ports and is covered by the model's tests only.

Every STATUS write in every run must get at least two wait states. The
``tables`` run writes 0xFFFFFFFF to STATUS, which takes wait states and clears
a bit that is already 0, so its outcome is the same as before the clear
existed. ``clear_timing`` cannot see at the ports which core edge carries out
the clear. It takes that edge to be the one at which a STATUS read takes its
value, for a read whose request leaves the fabric at the same ``hclk`` edge,
and places the clear one ``hclk`` cycle after such a read. An RTL that
carried out the clear a cycle later than that read would fail the run. This
is a limit of the run, not a check of the RTL's own timing.

Sign-off takes at most twelve runs. The tile's 150 MHz configuration adds
``credit_check`` at 6.64 ns (The bench at 150 MHz, below) and leaves out
``jitter +credits=4``, which the 127.5 MHz configuration runs on the same RTL.

Sign-off runs them all in Verilator (bench), collects line and branch
coverage over them (coverage), repeats them on the synthesized and the final
netlist (gatesim), and runs them against planted faults (mutants).

Latency and throughput bounds
-----------------------------

The workload run prints two figures and fails when either passes the bound
of the requirements.

==================== ================================================ ===== ==========
figure               counted                                          bound measured
==================== ================================================ ===== ==========
``latency_cycles``   from the edge of a trial's table read to the     12    9
                     edge that loads its beat into the output
                     register
``block_cycles``     from the first beat of a block's frame to its    576   511
                     last, both included
==================== ================================================ ===== ==========

The measured values are from run tb_final_tile, and release 2.0 gives the
same at both grades (signoff-tile-8 and signoff-tile150-1). The table read edge is the
model's, and the beat comparison ties it to the design, because a beat on
any other edge fails already. The ``FIGURE`` lines are printed before the
bounds are checked, so sign-off records the figures even from a failing run.
Sign-off's gatesim check repeats the workload run on both netlists, so the
bounds are held there too.

``+latency_bound=N`` and ``+block_bound=N`` lower a bound for one run and
can never raise it. No run that sign-off makes passes them. The check was
seen to fail with

.. code-block:: text

   make sim-verilator-workload BUILD=build/tbwork sim_args_workload="+test=workload +latency_bound=8"

   BENCH ERROR at 216973.4 ns, core edge 27675: latency from table read to output is 9 cycles, the bound is 8
   BENCH FAIL

and make stopped with an error. ``+block_bound=500`` in its place fails with
``a block's 256 beats span 511 cycles, the bound is 500``, and the same
command without either plusarg passes.

Frame joins and the block of a late frame
-----------------------------------------

A second bench, ``join_tb`` (``tests/join_tb.sv``), checks two sequencer
cases that the main runs reach rarely or not at all, and a fabric reset in
test mode. It drives the tile at
its ports only, forms every expected beat from its own spectra and tables by
the Trials formula of the *Wexford-DEDISP interface*, and reads the counters
and STATUS over AHB. A small model of the Sequencer rules gives the edges of
the reads, and each case also has its edges worked out by hand.

=================== ======================================================== ==================================================
run                 stimulus                                                 checked
=================== ======================================================== ==================================================
``join``            a steady stream at 8 credits; the engine holds every     trial 0 of the pending block at L+31 with 256
                    credit for about 620 cycles during frame b-1 and         beats of its own sums, the next block joining it
                    returns them so that its last read falls at L+7, L+8,    two edges after its last read, ``FRAMES_SKIPPED``
                    L+9, L+10 or L+11 of block b+1's hole, block b pending   and ``FRAMES_TRUNCATED`` by the rules, and STATUS
                                                                             reads aimed at the joins of the frames that follow
                                                                             reading 0x3
``frame_block``     every credit held from frame 33, so that frame 35 is     frame 35 reads trial 0 first and gives block 35's
                    taken at its completion with no credit and waits past    sums until the hole of block 37 cuts it, the
                    block 36's completion; credits back 60 edges later       counters at 1 and 1, then 2 and 2
``test_mode_reset`` a steady stream; ``test_mode`` raised, then ``hresetn``  STATUS shows the running frame and CTRL reads 0
                    alone pulsed for 4 ``hclk`` cycles 20 edges into a       after the release, no frame starts after that
                    frame, with no block pending and the bus idle            answer, and ``FRAME_ACTIVE`` reads 0 once the next
                                                                             block has completed; beat timing and trial numbers
                                                                             only, since the open clock gates change the sums
=================== ======================================================== ==================================================

Both runs fail on the RTL of commit 775e7bc, where a pending block could be
taken only two edges after the last read and a frame latched the partitions'
newest block at its trial 0. ``join`` then misses block 31 entirely, counts it
as skipped, and reads STATUS as 0x2 at 6 of 15 joins, and every one of the
247 beats of frame 35 in ``frame_block`` carries block 36's sums. On 842f201
both pass at 7.84, 6.667, 6.64 and 6.993 ns, in Verilator and in the
simulator. ``make sim-join`` runs both in both simulators, and ``make
check-join-refuses`` undoes each repair in a copy of the RTL
(``tests/cases/join_late_take.sed``, ``tests/cases/frame_block_no_raise.sed``)
and passes only if the matching run then ends in its ``BENCH FAIL`` verdict.
Sign-off takes the bench as an extra bench of the three tile configurations,
so coverage and mutants count it. Its bench check runs the main runs only.

``test_mode_reset`` was added for a mutant that survived the first sign-off
runs of the fabric-reset repair (signoff-tile-16): ``hresetn`` stuck at 1 in
the test-mode select of the fabric side's handshake reset. No configuration
then follows the fabric reset in test mode, and the core keeps ENABLE = 1.
The copy with that mutation fails the run with 283 mismatches, a frame
starting 537 edges after the STATUS answer and ``FRAME_ACTIVE`` still 1 a
block later, and the RTL passes it at 7.84 and 6.667 ns and in the
simulator.

The main bench's model still takes a pending block two edges after the last
read. Its trial reads match the repaired RTL's at a join that no hole
follows, which is the only kind its runs contain, and its twelve runs pass on
842f201. ``join`` accepts ``FRAME_ACTIVE`` either high or low at the single
edge of a truncation, where the interface can be read either way, and the
STATUS reads are aimed 2 to 9 core cycles before a join, a window found on
the RTL of 775e7bc. A read whose wait states span the join must return 0x3
whatever the RTL.

The register port's reset crossing
----------------------------------

Zero-delay runs cannot show a reset that asserts between ``hclk`` edges into
registers that another reset clears. Sign-off's crossing check finds such
paths in the final netlist, and its configurations list no waiver for them.
Run crossing-1 took the check without its reset entries to a layout of
775e7bc, where it fails on nine unlisted crossings, ``rst_n`` into the
fabric's copy of the core state and into the fabric side of the handshake
reset, and ``rst_n`` and ``hresetn`` into the core side's synchronizer. In the
current RTL every crossing matches a verified scheme: ``rst_n`` into the first
stage of the core's synchronizer, the fabric-side handshake reset and
``hresetn`` into the core side's synchronizer, and the toggles, the core state
and the held request and response.

A fabric reset against a request
--------------------------------

``hresetn`` still clears the AHB slave between ``hclk`` edges, so a request
that the slave sends at the next edge may be loaded half way, some of its
flops taking the new request and others keeping the one before. The core
must never take such a request. A third bench, ``race_tb``
(``tests/race_tb.sv``), drops ``hresetn`` 0.2 ns before the ``hclk`` edge at
which the slave commits word 1 of table 1 entry 5, with ``clk`` at 6.667 ns
and its phase against ``hclk`` moved by 1/150 of a period in each of 150
cases. After the reset it reads the entries back over AHB.

================ ============================================ ===============================================
run              before the commit                            checked after the reset
================ ============================================ ===============================================
``table_commit`` a read of table 0 entry 90                   entry 90 keeps its value, entry 5 holds its old
                                                              or its new value whole
``status_clear`` a credit excess, a STATUS clear, a second    as ``table_commit``, STATUS reads
                 credit excess                                ``CREDIT_ERROR`` 1, and table 0 entry 1, whose
                                                              index the STATUS address shares, keeps its
                                                              value
================ ============================================ ===============================================

Zero-delay simulation takes every flop on one side of the clear, so both
runs pass on any RTL. The bench therefore runs on two copies of the RTL with
the delays of a laid-out port put in by sed scripts. In the first
(``tests/cases/race_delays.sed``) the operation and data flops see the
cleared state 0.5 ns later than the index flops. In the second
(``tests/cases/race_toggle_delays.sed``) the toggle sees it 0.5 ns later than
the other fields. Both delay the handshake reset into the core side by 1 ns.

On the RTL of f0c6a04, 22 of 150 cases fail in each run of the first copy,
where the commit is written into the entry of the request before it (table 0
entry 90, or table 0 entry 1 after the STATUS clear), and 22 of 150 fail
``status_clear`` on the second, where the STATUS clear is carried out again
and ``CREDIT_ERROR`` reads 0 (run race-1). These are the cases whose first
``clk`` edge after the commit edge comes within about 1 ns of it. On the
current RTL, where ``hresetn`` holds the core side of the handshake in reset
from the moment it falls, every case of both runs passes on both copies, in
Verilator and in the simulator, and at 7.84 ns as well. ``make sim-race``
runs them, and ``make check-race-refuses`` needs each copy with the repair
undone (``tests/cases/race_hresetn_late.sed``) to fail.

In every case the commit is dropped, so the bench never sees one made whole
across the reset. At 7.84 ns the core takes a request too late for the race,
and the RTL of f0c6a04 passes too. Only the three entries named above are
read back. The sed scripts model two orders of the flops and one delay each,
not every order that a layout can give.

Test mode
---------

With ``test_mode`` high every clock gate is held open, so each beat register
of the spectrum buffer loads the pin register at every edge, and the data of
idle stream cycles reaches the partitions. The resets run uses this before
its test-mode resets. It writes entries 0 to 15 of all four tables with
offset 0 in every subband, raises ``test_mode``, and sends spectra of zero
power with ``ch_data`` held at ``FFFFFFFF`` between beats. Every subband then
sees 16 channels of power 15, and each of the four samples of trials 0 to 15
must be 4 x 4 x 240 = 3840. Were the gates closed, the sums would be 0. The
first block that completes in test mode is skipped, because its write window
may have come before the gates opened.

Saturation of FRAMES_TRUNCATED
------------------------------

No bench run truncates more than a few frames, so none reaches the point
where the 16-bit counters saturate. ``FRAMES_TRUNCATED`` has a testbench
of its own, ``tests/framer_saturation_tb.sv``, which runs on the whole tile
RTL in the four-state simulator. It writes ``CREDITS`` = 0 and sets
``ENABLE`` while the core is still in reset, and then sends 32-beat spectra
on the 144-cycle grid with ``so_credit`` held low. From block 30 on, every
frame then reads no trial and is truncated at the hole of the block two
later. By the sequencer rules at least every second block after the warm-up
is truncated and at most every block is. In run tb_sat the truncated and
skipped counts rose together, one each for every two blocks.

After each block the bench reads ``STATUS``, ``FRAMES_TRUNCATED``,
``FRAMES_SKIPPED`` and ``BLOCKS`` over the register port. The reads start 64
edges after the block's completion edge and end long before the next hole,
so no count changes during a read. A frame must be running at every read
after the warm-up, ``BLOCKS`` must match the blocks sent up to its own
saturation, and ``FRAMES_TRUNCATED`` must never fall. Before saturation the
truncated count must lie within the bounds above, and together with the
skipped count it must account for every block since the warm-up except the
one or two still pending or running. From block 131,100, by which at least
65,535 frames have been truncated, it must read exactly 65,535
(``0000FFFF``) up to the last read, 32 blocks and at least 16 truncations
later. The run passes only on a closing ``FRAMER SATURATION PASS`` line with
exit status 0, so a run that stops early, stalls until its watchdog or never
reaches the saturation check fails. Run tb_sat simulated 75.5 million
``clk`` cycles.

``make check-framer-saturation`` runs it on ``rtl/``. ``make
check-framer-saturation-refuses`` copies ``rtl/`` into the build folder,
applies ``tests/cases/framer_no_saturation.patch`` and runs the same test on
the copy. The patch replaces the counter of ``u_sequencer.u_truncated`` with
one that wraps, as top mutant 14 does. That target passes only when the run
fails and its first error is a read of ``FRAMES_TRUNCATED``.

===================================== ==================== ====================
figure                                tb_sat, RTL          tb_sat_mut, patched
===================================== ==================== ====================
``FRAMES_TRUNCATED``, block 131,100   65,535               65,535
``FRAMES_TRUNCATED``, block 131,102   65,535               0
last read                             65,535, block        4, block 131,111
                                      131,132
blocks read                           131,133 of 131,133   131,112, stopped
                                                           after 11 errors
result                                PASS                 FAIL
simulated time                        592 ms               592 ms
wall time, build included, 3 threads  15 s                 15 s
===================================== ==================== ====================

Mutants
-------

Sign-off plants 30 mutants over all modules and 20 more in control logic at
each level, and its bars are 26 of 30 and 14 of 20. The draw is not random.
It follows from the text of each expression, and the runs before and after
the bench change drew the same mutants with the same numbers at both levels.
A mutant that sign-off proves equivalent or sets aside by its own rule
(idle SRAM pins, unused reads) is replaced by a new draw.

========== ======= ================ ================ ===========================
level      draw    tb_mut (before)  tb_final (after) change
========== ======= ================ ================ ===========================
top        all     28 of 30         29 of 30         mutants 17 and 22 caught
                                                     (resets)
top        control 17 of 20         17 of 20
partition  all     27 of 30         27 of 30
partition  control 16 of 20         16 of 20
========== ======= ================ ================ ===========================

"Before" is runs tb_mut_tile and tb_mut_part, on the bench without the
test-mode check. "After" is runs tb_mut2_tile, tb_mut2_part, tb_final_tile
and tb_final_part, which agree mutant by mutant. Run signoff-tile-6, with the
power-up of the gate-level section but before the first-spectra step of
``resets``, had 28 of 30 at the top (mutant 22 survived), and run try_mut,
with that step, 29 of 30 again.

The fabric-reset repair of 405182d changes the top's draw again. In the
first sign-off runs of its layouts (signoff-tile-16, signoff-tile150-10,
signoff-tilesq-4) mutant 15, ``hresetn`` stuck at 1 in the test-mode select
of the fabric side's handshake reset, survived over all modules, which gave
29 of 30. The join bench's ``test_mode_reset`` run catches it (Frame joins
and the block of a late frame), and in signoff-tile-18, signoff-tile150-12
and signoff-tilesq-6 the top has 30 of 30 over all modules (two set aside by
rule and redrawn) and 17 of 20 in control logic. By the main bench alone,
which is what binds at a release and which the project cannot change, it
stays at 29 of 30, since only the join bench catches mutant 15. The three control
survivors are 94, 107 and 111, the same mutations as 97, 107 and 110 in the
table below: the core side's second handshake stage never reset,
``|read_stage`` stuck at 0 in ``busy``, and a partition's ``sample_valid``
never reset. The first now enters reset at the first ``clk`` edge after
``hresetn`` falls instead of at once. That is still before the core can
take a request that the fabric sends at or after that edge, since the core
takes a toggle three edges after its synchronizer first sees it, so the
reading below holds. Coverage is 100% of lines and branches by the main
bench alone.

Every survivor was traced to the ports of its level. Apart from mutant 17 of
the top, which a new check now catches, each one either needs far more time
than a run may take or cannot be told from the design by any stimulus that
the interface allows.

========= ==== ======================================= ============================= ========================================================
level     no.  module and line                         mutation                      why no run fails, and what was done
========= ==== ======================================= ============================= ========================================================
top       14   ``tile_counter`` line 12, in            bit 1 of ``value`` stuck at 0 The counter wraps at 65,535 instead of saturating. No
               ``u_sequencer.u_truncated``             in ``value != 16'hFFFF``      bench run gets there, because 65,536 truncations take
                                                                                     two blocks each, about 75 million cycles, against
                                                                                     sign-off's 40 s for all runs. Killed by the saturation
                                                                                     run (Saturation of FRAMES_TRUNCATED), in which the
                                                                                     patched copy falls from 65,535 to 0 after block 131,102
                                                                                     (run tb_sat_mut). Sign-off's tally is unchanged, because
                                                                                     its mutants run only the bench.
top       17   ``dedisp_tile`` line 79                 ``test_mode`` stuck at 0 in   The test-mode part of ``resets`` checked only resets.
                                                       ``scan_en | test_mode``       Killed by the test-mode gate check in ``resets``
                                                                                     (tb_mut2_tile and tb_final_tile, caught by
                                                                                     ``test=resets``).
top       22   ``part_pass`` line 30, in               a delay register of a quad    Survived once the power-up gave every start a falling
               ``u_part2`` subband 1, quad 0, drift 1  pass never reset              core reset (Gate-level runs): the register then starts
                                                                                     from the same state as its reset one, and no run looked
                                                                                     at the first spectra after a later core reset. Killed
                                                                                     by a new step of ``resets``: entries 0 to 15 of every
                                                                                     table take drift 0 to 15 at offset 120, so the first
                                                                                     frame after the last core reset reads the first spectra
                                                                                     at every drift, where every delay line must read 0
                                                                                     (run try_mut, all 30 draws but mutant 14 caught).
top       97   ``dedisp_reset_sync`` line 12, in       ``stage2`` never reset        The core side of the handshake enters reset one edge
               ``u_reset.u_link_core``                                               late, so a request that the core sees in that edge can
                                                                                     still be carried out. The interface leaves exactly this
                                                                                     open (a table write "may or may not have been made").
                                                                                     The two-stage request synchronizer keeps a toggle
                                                                                     dropped by the reset from reaching the core within the
                                                                                     edge, so nothing is replayed. Equivalent at the ports
                                                                                     under the interface's rules.
top       107  ``tile_command`` line 67                ``|read_stage`` stuck at 0 in A table read can start again while its first read is
                                                       ``busy``                      in flight. Equivalent: the fabric sends its next request
                                                                                     only after the acknowledge, which follows the read, so
                                                                                     the second start reads the same entry into the same
                                                                                     response. The sequencer keeps its priority at the SRAM.
top       110  ``dedisp_part`` line 54, in             ``sample_valid`` never reset  As partition 102 below.
               ``u_part2``
partition 6    ``dedisp_sram_512x32`` line 11, in      enable stuck at 1             The SRAM also reads in idle cycles. Equivalent: such a
               subband 2                                                             read reaches only ``second_word``, which every trial
                                                                                     reloads from its own word 1 before its sum is formed,
                                                                                     and a read changes no stored word.
partition 10   ``part_subband`` line 93, subband 0     ``shift`` never reset         It loads the start sample's low bits at every edge and
                                                                                     is used only at a trial. Equivalent, because the clock
                                                                                     runs through every reset.
partition 11   ``dedisp_part`` line 54                 ``sample_beat`` never reset   It loads ``smp_data`` at every edge. The trees use it
                                                                                     only at steps 4 to 11 after a release, and the first
                                                                                     release after a reset is at least 34 edges away.
                                                                                     Equivalent.
partition 92   ``part_control`` line 59                ``collected`` never reset     The ring's block count restarts from the value held at
                                                                                     the reset. Equivalent: writes and reads both address
                                                                                     the ring by that count modulo 32, and the warm-up keeps
                                                                                     every frame on blocks written since the reset.
partition 96   ``dedisp_part`` line 129                ``psum_valid`` never reset    It holds for one edge into the reset and then loads
                                                                                     ``sum_ready``, which is reset. The top's partial-sum
                                                                                     flops are in the same reset. Equivalent.
partition 102  ``dedisp_part`` line 54                 ``sample_valid`` never reset  It loads ``smp_valid`` at every edge, and the top's
                                                                                     launch register that drives it is cleared by the same
                                                                                     core reset, so it is 0 from the first edge in reset.
                                                                                     The interface asks for at least 8 edges of reset.
                                                                                     Equivalent.
partition 107  ``part_control`` line 98                ``sum_ready`` never reset     It loads ``read_wait``, which is reset, and
                                                                                     ``psum_valid`` stays in reset meanwhile. Equivalent.
========= ==== ======================================= ============================= ========================================================

The "never reset" mutants differ from the design only between the reset's
first edge and the next, and the interface keeps both clocks running through
every reset. They would show in a four-state simulation, where such a
register starts unknown, but not on silicon or in sign-off's two-state runs.

Run time
--------

============================== ============= ============
run                            before        after
============================== ============= ============
``--only bench``, check time   47 s          62 s
simulation of all eight runs   5.9 s         4.3 s
``resets`` alone, Verilator    0.69 s        0.72 s
mutants, top                   355 s         315 s
mutants, partition             177 s         195 s
============================== ============= ============

Bench figures are from runs tb_bench_tile and tb_bench_final_tile, both on
four cores, where most of the check time is the Verilator build. Mutant
figures are from tb_mut and tb_mut2. The machine was shared with layout runs,
so times move by some tens of percent from one run to the next, and the test
mode check adds about 27 us of simulated time to the resets run.

Gate-level runs
---------------

Sign-off's gatesim check was run on its own at both levels, on the netlists
that stood in ``build/part`` and ``build/tile`` at the time. At the partition
(run tb_gates_part) all eight runs pass on the synthesized and the final
netlist, from three random starts and from all ones. At the top (run
tb_gates_tile) all eight pass on the synthesized netlist, the new latency,
block and test-mode checks included. On the final netlist six runs fail from
seeds 1 and 2 at the first beat of the first frame, long before any of the
new checks:

.. code-block:: text

   BENCH ERROR at 175678.7 ns, core edge 22408: output at edge 22408: expected trial 0 of block 30 read at edge 22399, sum 6be6a45f85f5, seen trial 0 sum 77b78f6ce743

The cause was in the bench's power-up, not in the netlist. Verilator starts
every register from its random draw, and when the core reset synchronizer
starts low the core reset never falls. The partitions, which the top's
gate-level runs take as RTL, then clear their tree registers only on a clock
edge, and those registers sit behind clock gates that stay closed in reset, so
they kept their random start into the first spectra of block 0. The first
frame, of block 30, reads block 0 and showed it. The same failure came from
random starts on the RTL in Verilator (seeds 14 and 15 of 16) and on the
synthesized netlist (seed 9 of 12), so which netlist failed depended only on
the draw. Silicon clears these registers by level, and a four-state simulator
sees the start from X as a falling edge.

Power-up now drops ``rst_n`` and ``hresetn`` just after time 0 with
``test_mode`` high, which carries the falling ``rst_n`` past the synchronizer
to every core reset, and ends test mode two edges later, once the
synchronizer is low. On the RTL, 175 runs from random starts (seven runs,
seeds 1 to 25) then pass, and the top's gatesim check passes all 16 items
(run try_gates). The resets run with the test-mode check also passes in the
four-state simulation of ``tools/sim.mk``.

Asynchronous clocks in the bench
--------------------------------

In the chip ``clk`` and ``hclk`` are asynchronous, and a core reset may be
released at any phase between them. Two parts of the bench did not allow
that, and both are changed (design review, Review of the 150 MHz grade, S5).
This removes the first and the third of release 2.0's known weaknesses below.

Clock generation. ``clk`` came from a delay of half the period at every
half cycle, each rounded to the bench's 1 ps grid, so at 6.667 ns every
cycle lasted 6.668 ns and the edges drifted 1 ps per cycle. The bench now
places the j-th toggle of ``clk`` at round(j x period / 2) on the grid,
rising at odd j. Half periods differ by at most one grid step, the mean is
the period that ``+period_ns`` gives, and nothing drifts: at 6.667 ns the
rising edges are exactly 6.667 ns apart. Every rising edge of both clocks is
checked against that schedule, and at the end of every run the mean ``clk``
period from the first rising edge to the last must lie within one grid step
of ``+period_ns`` over the whole run, or the run fails with ``clk mean
period``. ``hclk`` keeps its 20 ns and its phase. At 7.84 and 6.64 ns the
half period falls on the grid, so those runs see the same edges as before.

Core resets of ``credit_check``. The run finds edge c by a sweep of core
resets and then relies on c after later releases. The configuration reaches
the core through synchronizers in both domains, so c follows the phase of
the release: at 7.84 ns the release of release 2.0's bench gave c = 13, the
placement below gives 12, and a release 0.4 cycles after the next ``clk``
edge, with no order kept, gave 14. That unordered placement still passed
at all five periods below: the later cases fail only on a c later than the
sweep's, and none came later, so the run alone need not show a wrong
placement. The bench repeated the release at one
phase of both clocks, after a common period of at most 1000 ``hclk``
cycles. 6.667 and 20 ns have none (20000 and 6667 ps share no factor, so the
first common multiple is 6667 ``hclk`` cycles), and the run stopped at its
first aligned reset.

The run now places each release by the order of the clock edges around it.
In this zero-delay simulation two releases that see the same order of
``clk`` and ``hclk`` rising edges, with no two of them close together, give
the same outcome in every synchronizer. A release after ``clk`` edge k is
described by the ``clk`` cycle, counted from k, of every ``hclk`` edge from
before the fall of ``rst_n`` to 42 edges after k (the sweep's 40 and two),
by the cycle of the fall and its side of the ``hclk`` edge in that cycle,
and by the slot of the release. The release comes after the bench's stream
and credit drive in its cycle, on a given side of the ``hclk`` edge in its
cycle and of the bench's AHB drive after the last ``hclk`` edge, where the
STATUS read posted at the release goes out. In that window every ``clk`` and
``hclk`` edge must lie 0.1 ns from the other clock's edges, and each reset
edge 0.1 ns from every clock edge, so neither the netlists' zero-delay
simulation nor the grid can swap two of them. The first release takes the
first ``clk`` edge that allows this, as near to 0.4 cycles after the edge as
its slot allows (the fraction of release 2.0's bench), and keeps its order.
Every later release takes the first ``clk`` edge from the earliest possible
time that gives the same order, searching forward, and the run fails with
``no core reset release within 200.0 us`` if there is none. The bench
predicts the edges from the two clocks' schedules, which the check of every
edge above holds. The run prints the first release and, at its end, the
number of placed releases and the longest wait for a matching edge.

``credit_check`` checks what it checked before: every ``CREDIT_ERROR`` case
and the first STATUS answer after each reset. The other runs are unchanged
apart from the clock.

=============================== ============ ======================= ===============
runs                            period ns    result                  run
=============================== ============ ======================= ===============
every run, RTL                  6.667, 6.64  all 10 pass             signoff-tile150-3
                                (credit
                                check)
every run, RTL                  7.84         all 9 pass              signoff-tile-9
``credit_check``, RTL           6.667, 6.64, all pass, c = 13, 14,   ``make
                                7.84, 6.993, 12, 14 and 12           credit-periods``
                                7.874
every run, synthesized and      6.667, 6.64  all 20 pass from four   signoff-tile150-3
final netlist                   (credit      starts, c = 13 at
                                check)       6.667 ns
every run, synthesized and      7.84         all 18 pass from four   signoff-tile-9
final netlist                                starts, c = 12
=============================== ============ ======================= ===============

6.993 and 7.874 ns share no common period with 20 ns within 1000 ``hclk``
cycles: 6993 ps has no factor in common with 20000 ps (6993 ``hclk``
cycles), and 7874 ps only the factor 2 (3937 ``hclk`` cycles). Sign-off's
report gives the applied period as 6.667 ns where it was 6.668 ns. The
longest wait for a matching release was 6.7 ns at 6.667 ns, 0.64 us at
7.84 ns and 50.4 us at 7.874 ns, and ``credit_check`` simulated 405 us at
6.667 ns and 482 us at 7.84 ns (483 us before), in about 1 s of Verilator.
The same runs were first made on the RTL and on speed-5's netlists before
the layout of release 2.0.1 was final, with the same results. The rows of
``tb/pending`` for ``credit_check`` at 6.667 ns then failed as stale, since
nothing failed under them, and were removed. Coverage and mutants of
``dedisp_tile_150mhz`` (signoff-tile150-3) reach 100% of lines and branches
and catch 29 of 30 and 17 of 20 mutants, as at 127.5 MHz.

Two checks show that the runs fail where they must. ``make
check-credit-refuses`` now runs ``credit_check`` on the RTL with
``tests/cases/no_credit_check.patch`` at 6.667 and at 7.84 ns, each with
its own log and verdict line, and both runs failed with 22 credit errors.
``make check-clock-refuses`` puts the old generator back into a copy of the
bench with ``tests/cases/old_clock_generator.sed`` and runs ``workload`` at
6.667 ns. That run must fail on the mean period, and the same run of the
unchanged bench must pass. The copy failed with ``clk mean period 6.668000
ns over 31658 cycles ... the edges drift 31658 ps``, and the unchanged bench
passed.

Scan patterns
-------------

The scan patterns come from the project's own ATPG (``atpg/``). It reads a
level's final Verilog netlists and takes every cell's logic from the kit's
Liberty: the ``function`` of each output, the ``ff`` group of each flip-flop
and the enable pins of the clock gate. The chains are traced through the
netlist from each ``scan_in`` to its ``scan_out``. Test is full-scan and
combinational. Chain flip-flops are pseudo-inputs and pseudo-outputs,
``test_mode`` stays high, and ``scan_en`` is low in capture. The SRAMs are
black boxes with X on their outputs, and their inputs are not observed.

Faults sit on every pin of every cell with a logic function and on every
port bit, stuck-at and transition (launch on capture). A fault on a clock
pin or a clock-tree cell stops the pulse: both stuck-at polarities mean no
pulse, and a transition fault means a pulse in the launch frame that is
missing in the capture frame. Faults are collapsed by equivalence: within a
cell when they give the same faulty function, and across a net with one load.
Each capture set then runs random patterns with bit-parallel fault simulation
and fault dropping, PODEM for what is left (64 backtracks) with dynamic
compaction, and a reverse-order pass that drops patterns which detect nothing
new. The sets are:

====================== =======================================================
set                    capture
====================== =======================================================
``chain``              ``scan_en`` stays high, one pulse of both clocks
``stuck_clk``          ``scan_en`` low, outputs measured, one ``clk`` pulse
``stuck_hclk``         the same with ``hclk`` (tile only)
``reset``              ``scan_en`` low, no clock, ``rst_n`` and ``hresetn``
                       pulsed low
``transition_clk``     two ``clk`` pulses 7.84 ns apart, inputs held, outputs
                       not measured
``transition_hclk``    two ``hclk`` pulses 20 ns apart (tile only)
====================== =======================================================

One clock is pulsed at a time, so paths across the ``clk``/``hclk`` crossing
are captured one domain at a time. Their stuck-at faults are tested from the
other domain's loaded registers, and their transition faults stay untested.
``scan_in`` is held at 0 in capture.

A fault that no set detects is searched again in a relaxed model, where one
test constraint after another is lifted in this order: both clocks free, the
SRAMs transparent, the flip-flops off the chains loaded and observed,
``test_mode`` free, ``scan_en`` free, the resets free, and last every input
free in each frame with every output observed. A fault that becomes testable
is AU, and its cause is the first relaxation that tests it. A fault that the
fully relaxed model's search proves untestable is UT: tied when its site is a
constant at the stuck value, unused when no path reaches an observed point,
and redundant otherwise. A search that ends on its abort limit leaves the
fault ND, in capture or in the relaxed model (then AU, since capture was
proven to fail). For transition faults, only random patterns (1024 a step)
name the cause at the relaxations before the last, because a search at each of
them takes hours at the tile. The last relaxation takes every fault that they
leave, so a transition fault's cause can be later in the order than its true
first one. Fault coverage is DT over all faults, and test coverage is DT over
all faults less UT.

The ATPG is checked on five small netlists in ``tests/cases/atpg`` (logic
with a redundant consensus term, ties and an unused gate, a scan chain with a
clock gate and a bypassed reset synchronizer, a black box, two clocks).
``scripts/atpg_exhaustive.py`` builds its own model from the same Liberty and
enumerates every input assignment of every set and of the relaxed model. Every
fault's class and cause must match, the fault list must be exactly the
universe above, and every DT fault must be detected by the pattern that
``faults.tsv`` names, simulated by the checker itself.

The patterns are written as STIL (``atpg/stil.py``) and proven on the final
netlists in the simulator. ``tests/pattern_tb.sv`` reads the STIL through a
strict reader, loads every chain through ``scan_in`` at 25 MHz while it
unloads the last pattern, applies the capture and compares every expected bit
at ``scan_out`` and, where the set measures them, at the outputs. Every
pattern of each product is simulated. For the planted-fault check, 20 DT
faults are chosen with a seed and each is planted as a stuck-at fault in a
copy of the final netlist (a transition fault at its initial value). The
pattern that first detects it must then fail. Five UT or AU stuck-at faults
are planted the same way, and their results are recorded.

Project checks
--------------

Sign-off judges each level by its own configuration. What it does not
measure is held by the project's own checks below, and each one must be seen
to fail on the bad input in the last column. ``make checks`` runs most rows
with their failing cases. The strict antenna deck, the crossing count and the
metal density are records of a layout with targets of their own, and ``make
checks`` runs only their failing cases. The landing check is a CI step, and
the failing cases of the landing check, the floorplan check and the power
sources are CI steps without a make target. ``make signoff`` runs ``make
checks`` after the sign-off runs, then the derivative's checks (``make
check-square check-flat-square check-power-sources-square``), the flow
agreement and the hand-off checks of both products.

======================= =========================== ================================================== ====================================================
check                   make target                 what it shows                                      failing case
======================= =========================== ================================================== ====================================================
grade files             ``check-grade-config``      the 150 MHz grade's sign-off files and design      a line added to the top's 127.5 MHz file alone makes
                                                    descriptions equal what                            the grade's copy stale
                                                    ``scripts/grade_config.py`` writes from the 127.5  (``check-grade-config-refuses``)
                                                    MHz ones
framer saturation       ``check-framer-saturation`` ``FRAMES_TRUNCATED`` holds 65,535 once it          ``tests/cases/framer_no_saturation.patch`` makes the
                                                    saturates, on the tile's RTL (Saturation of        counter wrap, and the run must fail first on a read
                                                    FRAMES_TRUNCATED)                                  of it (``check-framer-saturation-refuses``)
landing check           ``layout-check``            every failing layout item of each routed level is  ``tests/cases/layout_check_failing.txt`` holds
                                                    named in the pending list                          failing items that no row names (CI step
                                                                                                       ``layout-check-refuses``)
outline band            ``check-outline-band``      the top's signal wires keep off the 5 um band      a jog by the east edge and a via by the south edge
                                                    along the outline, pin stubs aside, or are listed  must fail with the expected summary, also with one
                                                    in ``tests/pending``                               of the nets pending, and their clear copy must pass
                                                                                                       (``check-outline-band-refuses``)
flat timing             ``check-flat``              both levels timed flat at both grades, in both     ``tests/cases/flat_bad_budget.sdc`` gives
                                                    modes at the slow and fast corners, with the       ``ch_data[13]`` an input budget longer than the
                                                    tile's port budgets from its stand-alone SDC       period, and the session must fail on that port
                                                                                                       (``check-flat-failing``)
floorplan and scan      ``check-floorplans``        each level's DEF meets the floorplan and scan      the cases ``tests/cases/floorplan_*.def`` must fail
                                                    targets of its level, spare flip-flops off the     and name each planted fault as their expected output
                                                    chains                                             lists it (CI steps ``floorplan-refuses``,
                                                                                                       ``floorplan-tile-refuses``,
                                                                                                       ``floorplan-tile-faults``,
                                                                                                       ``floorplan-tile-tables-refuses`` and
                                                                                                       ``floorplan-tile-tables``)
size and layout targets ``check-targets``           cell counts, partition utilization, channels,      ``tests/cases/targets_wide_channel.def`` over
                                                    search-output flip-flops beside their pins, die    ``targets_partition.lef`` must fail 3 of 7 targets
                                                    area and aspect                                    (channels, output flops, die area) against the
                                                                                                       build's partition (``check-targets-refuses``)
power sources           ``check-power-sources``     the power sources of the top's sign-off file equal the bump lists of
                                                    the bumps that the IR stage lands on the built     ``tests/cases/power_sources_moved``, which differ
                                                    grid                                               from the sign-off file (CI step
                                                                                                       ``power-sources-refuses``)
strict antenna          ``antenna-strict``          no marker at either level under the kit's antenna  one gate under a large plate must give 7 markers
                                                    deck edited to count only diodes                   (``antenna-strict-refuses``)
scan shift              ``check-scan``              a pattern shifts through every chain of both       ``tests/cases/scan_enable_tied_low.sed`` ties one
                                                    levels' final netlists                             chain flip-flop's scan enable low in the
                                                                                                       partition's final netlist, which the chain trace
                                                                                                       cannot see, and the shift must fail on that chain
                                                                                                       (``check-scan-refuses``)
reset X                 ``check-reset``             every control output, and the credit check's 9     ``tests/cases/credit_error_no_reset.sed`` takes the
                                                    registers, known after reset in the RTL and the    reset off ``u_sequencer.credit_error``, and the
                                                    final netlists                                     check must name it (``check-reset-refuses``)
credit check            ``credit-periods``          ``credit_check`` passes on the RTL at 6.667, 6.64, the RTL with ``tests/cases/no_credit_check.patch``
                                                    7.84, 6.993 and 7.874 ns against the 20 ns fabric  must fail ``credit_check`` at 6.667 and 7.84 ns on
                                                    clock                                              ``CREDIT_ERROR`` or the count
                                                                                                       (``check-credit-refuses``)
join bench              ``sim-join``                ``join``, ``frame_block`` and ``test_mode_reset``  ``tests/cases/join_late_take.sed`` and
                                                    of ``join_tb`` pass on the RTL in Verilator and in ``tests/cases/frame_block_no_raise.sed`` each undo
                                                    the simulator                                      one repair, ``tests/cases/test_mode_no_fabric_reset.sed``
                                                                                                       keeps ``hresetn`` off the fabric side's handshake
                                                                                                       reset in test mode, and the matching run must end
                                                                                                       in BENCH FAIL (``check-join-refuses``)
race bench              ``sim-race``                ``table_commit`` and ``status_clear`` of           ``tests/cases/race_hresetn_late.sed`` undoes the
                                                    ``race_tb`` pass on both delayed copies of the     fabric-reset repair in each copy, and
                                                    RTL in Verilator and in the simulator              ``table_commit`` and ``status_clear`` on the first
                                                                                                       copy and ``status_clear`` on the second must end in
                                                                                                       BENCH FAIL (``check-race-refuses``)
bench clock             ``check-clock-refuses``     the bench holds the mean ``clk`` period to         ``tests/cases/old_clock_generator.sed`` puts the old
                                                    ``+period_ns`` within one grid step, and the       generator back, and ``workload`` at 6.667 ns must
                                                    unchanged bench passes ``workload`` at 6.667 ns    fail on the mean period (same target)
crossing count          ``crossing-record``         the nets that cross y = 1300 um east of the        ``tests/cases/crossing_unrouted.def`` has no
                                                    partitions, by region and layer                    crossing there and must stop the count
                                                                                                       (``check-crossing-refuses``)
long-bus record         ``bus-record``              every long bus's route, layers, repeaters,         the record must stop without the 127.5 MHz grade's
                                                    stations and flat slack at both grades (Long-bus   flat reports and on a report that
                                                    record)                                            ``tests/cases/bus_flat_unparsed.sed`` leaves
                                                                                                       unparsed (``check-bus-record-refuses``)
spare distance          ``check-spares``            every standard cell within 200 um (partition) or   a corner cell 55.26 um from both groups must fail a
                                                    400 um (top) of a spare group                      bound of 40 um, and the clear twin must pass
                                                                                                       (``check-spare-distance-refuses``)
metal density           ``metal-density``           each metal's density over the tile and in every    a small case must give its known verdict, and fail
                                                    window, against the kit's rules                    with a layer map that lacks Metal3 and with a top
                                                                                                       cell that it does not hold
                                                                                                       (``check-metal-density-refuses``)
drawing grid            ``check-grid``              no shape of the top's GDS off the 5 nm grid,       ``tests/cases/offgrid_case.gds`` (written by
                                                    outside the kit's SRAMs                            ``scripts/check_grid.py --make-bad``) holds a
                                                                                                       Metal1 pin box 601 nm wide and must fail
                                                                                                       (``check-grid-refuses``)
flow agreement          ``check-flow-agreement``    each level's worst setup and hold, and every       the top's setup raised by 200 ps in every scene, and
                                                    scene's (slow and fast, func and shift), within 10 the partition's fast setup alone by 50 ps, must both
                                                    ps of sign-off's for every configuration, or a     fail (``check-flow-agreement-refuses``)
                                                    scene beyond it by a named cause
hand-off views          ``handoff-check``           the views load as an integrator loads them, at     bad LEF, SDC, macro, chip-fragment, drop-in and SPEF
                                                    both grades and every corner, the stand-alone SDC  cases (``tests/cases/handoff_*`` and
                                                    gives the committed SDC's worst slacks within 1    ``lef_dropin_moved_renamed.sed``), each refused
                                                    ps, and the LEF equals release 1.2.1's pins        first by the same target
power breakdown         ``power-breakdown``         sign-off's power by group, unit and kind, with its instances.tsv without its SRAM rows, and with a
                                                    total within 2% of ``power_mw``                    row whose power is not a number, must both fail
                                                                                                       (``check-power-breakdown-refuses``)
derivative checks       ``check-square``            the floorplan (pins, channels of at most 40 um,    a tile with a 40.32 um channel, table 2 off its
                                                    both table columns, cells kept out of the gap      column and a cell in the column gap; a tile 2340 um
                                                    where they overlap, each table beside its          wide; the search-output fence without a spare
                                                    partition), the targets with the slot of 2300 x    group; a jog on the east and south edges; a top
                                                    2300 um and the aspect, spare distance, outline    without crossing wires; a chain with its enable tied
                                                    band, crossing count at mid-height and scan shift  low (``check-*-square-refuses``, run by
                                                    on the derivative's layouts in ``build/square``    ``check-square`` too)
derivative flat timing  ``check-flat-square``       flat timing of the derivative at 127.5 MHz, both   covered by the same script's failing case of
                                                    modes, slow and fast, over every endpoint          ``check-flat-failing`` on the drop-in
ATPG classes            ``check-atpg-cases``        every fault class of the ATPG on five small cases  ``tests/cases/atpg/planted_wrong.sed`` claims the
                                                    (``tests/cases/atpg``) equals exhaustive           consensus term's stuck-at-0 detected, and the check
                                                    simulation, and every DT fault's named pattern     must name it (``check-atpg-cases-refuses``)
                                                    detects it
scan patterns           ``check-patterns-part``,    every pattern of the partition and of both         ``tests/cases/pattern_flipped.sed`` flips one
                        ``-dropin``, ``-square``    products' tiles, loaded through ``scan_in`` at     expected bit of the partition's first unload, and
                                                    25 MHz, captured and unloaded on the final         the simulation must fail on exactly that bit
                                                    netlist with the kit's SRAM models                 (``check-patterns-refuses``)
planted faults          ``check-planted-part``,     20 faults that the ATPG calls DT, chosen with a    the check is itself a failing case: each planted
                        ``-dropin``, ``-square``    seed and planted as stuck-at faults in copies of   copy must fail; 5 UT or AU faults are planted too
                                                    the final netlist, each fail their pattern         and their results recorded
derivative hand-off     ``square-handoff-check``    the derivative's views load at 127.5 MHz and every the same refusals as the drop-in's, with the
                                                    corner, and its LEF equals its own pin reference   derivative's pin edit
                                                    (``tests/reference/dedisp_tile_square_pins.txt``)  (``lef_dropin_square_moved_renamed.sed``)
derivative power        ``check-power-sources-      the bump points in the derivative's sign-off file  covered by the drop-in's ``power-sources-refuses``
sources                 square``                    equal those that its IR stage lands on its grid    (the same script)
======================= =========================== ================================================== ====================================================

Release 2.0
-----------

Release 2.0 has the credit check of releases 1.2 and 1.2.1 in ``rtl/``,
``model/`` and ``tb/``, and one layout that is signed off with ``clk`` at
127.5 MHz (7.84 ns) and at 150 MHz (6.667 ns). The latency is 9 cycles and a
block spans 511 cycles at both grades.

The credit check in the RTL
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``credit_check`` is now a run of the tile's design description
(``design.json``) like the other eight. The bench's model keeps the depth,
drops a pulse that meets a full count and sets ``CREDIT_ERROR`` as the
interface's table says, and every STATUS read takes bit 2 from it. In
signoff-tile-8 all nine runs pass on the RTL, the synthesized netlist and the
final netlist. Coverage is 100% of lines (445 of 445) and branches (197 of
197). Mutants are 29 of 30 (one more proved equivalent, one set aside by
rule) and 17 of 20 in control logic (one more proved equivalent). The
survivors are 14, 97, 107 and 110 of the table in Mutants, as in release 1.1.
The partition (signoff-part-7) has 27 of 30 and 16 of 20, with survivors 6,
10, 11, 92, 96, 102 and 107.

The check must also fail on a design without it. ``make
check-credit-refuses`` copies ``rtl/`` into the build folder, applies
``tests/cases/no_credit_check.patch`` (release 1.1's register stage of the
credit count, without the depth, the dropped pulse or ``CREDIT_ERROR``),
builds the bench as sign-off does and runs ``credit_check`` at 7.84 ns. The
target passes only when the run ends in BENCH FAIL with failed checks of
``CREDIT_ERROR`` or of the count, so a build error, a crash or a time-out is
not taken for the expected failure. In run checks-2.0 the patched copy failed
with 22 credit errors.

The reset X check now names the 9 credit registers (``u_sequencer.credit_error``
and ``u_sequencer.credit_depth``) besides every control output. They must be
known after reset in the RTL and in the final netlist, and the check must fail
on a copy of the final netlist in which ``tests/cases/credit_error_no_reset.sed``
takes the reset off ``u_sequencer.credit_error``. Both passed in run
checks-2.0.

The bench at 150 MHz
~~~~~~~~~~~~~~~~~~~~

The configurations of the 150 MHz grade (``dedisp_part_150mhz`` and
``dedisp_tile_150mhz``) are written from the 127.5 MHz ones by
``scripts/grade_config.py`` and run the same runs with ``clk`` at 6.667 ns.
The bench rounds the half period to its 1 ps grid, so these runs apply
6.668 ns.

``credit_check`` cannot run at 6.667 ns (*Design review*, Review of the
150 MHz grade, S5). It repeats a core reset at one phase of ``clk`` and
``hclk``, and for that the two clocks must share a period within 1000
``hclk`` cycles. 20 and 6.667 ns share none, so at ``+period_ns=6.667`` the
run stops at the first aligned reset with "clk and hclk have no common
period", before it checks anything. The grade's design description
(``designs/dedisp_tile_150mhz.json``) therefore adds a run
``+test=credit_check +period_ns=6.64``. 6.64 ns has an exact half on the grid
and a common period with ``hclk`` of 83 ``hclk`` cycles, and it is 0.4%
faster than the grade. The run at 6.667 ns stays in the description as a
listed miss in ``tb/pending``, with rows for the bench, for gatesim on the
synthesized and the final netlist, and for coverage and mutants of
``dedisp_tile_150mhz``, because those two need every run to pass.

================================ ===================== =====================
check of ``dedisp_tile_150mhz``  signoff-tile150-1     signoff-tile150-2
================================ ===================== =====================
bench                            13 of 14, the run at  open, the listed miss
                                 6.667 ns fails        only
gatesim                          18 of 20, the run at  open, the listed miss
                                 6.667 ns fails on     only
                                 both netlists
coverage                         cannot run            open, listed
mutants                          cannot run            open, listed
every timing, layout and deck    pass                  pass
check
verdict                          SIGNOFF FAIL          SIGNOFF OPEN, 26
                                                       passed
================================ ===================== =====================

In both runs ``credit_check`` at 6.64 ns passes on the RTL, the synthesized
and the final netlist, from all four starts, and the other eight runs pass
at 6.667 ns. Coverage and mutants of the same RTL are scored in
``dedisp_tile`` (signoff-tile-8, above). The partition's 150 MHz sign-off
(signoff-part150-1) passes every check with the same coverage and mutant
figures as at 127.5 MHz.

Both grades and one netlist
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The checks that depend on the period run at both grades. Those that do not
look at the period run once, since both grades share one netlist.

========================= ============ ============================================
check                     grades       runs
========================= ============ ============================================
sign-off timing           both         signoff-part-7, signoff-part150-1,
                                       signoff-tile-8, signoff-tile150-1
flat timing, both levels  both         checks-2.0
hand-off load and flat    both         handoff-2.0
timing
bench and gatesim         both, at     signoff-tile-8, signoff-tile150-1
                          7.84, 6.667
                          and 6.64 ns
coverage and mutants      127.5 MHz    signoff-tile-8 (tile), signoff-part-7 and
                          (tile)       signoff-part150-1 (partition)
scan shift                one          checks-2.0
reset X                   one          checks-2.0
equivalence               one          ``make equiv``
framer saturation         one          checks-2.0
credit-check refusal      one, 7.84 ns checks-2.0
========================= ============ ============================================

Sign-off gives the tile +0.594 ns of setup and +0.075 ns of hold at
127.5 MHz (signoff-tile-8) and +0.188 and +0.075 ns at 150 MHz
(signoff-tile150-1), and the partition +1.011 and +0.055 ns
(signoff-part-7) and +0.101 and +0.055 ns (signoff-part150-1). The flat
timing of run checks-2.0 times both levels at both grades, in both modes at
the slow and fast corners:

=========== ====== ====== ========= ========= ========
level       mode   corner setup ns  setup ns  hold ns
                          127.5 MHz 150 MHz
=========== ====== ====== ========= ========= ========
dedisp_part func   slow   0.986     0.097     0.203
dedisp_part func   fast   1.431     1.058     0.056
dedisp_part shift  slow   21.046    21.046    0.203
dedisp_part shift  fast   22.652    22.652    0.056
dedisp_tile func   slow   0.592     0.097     0.252
dedisp_tile func   fast   1.760     1.354     0.073
dedisp_tile shift  slow   2.221     1.048     0.252
dedisp_tile shift  fast   5.816     4.643     0.073
=========== ====== ====== ========= ========= ========

At 150 MHz the tile's worst setup at the slow corner is the partition's own
worst path, from the window shift of subband 0 into the partial-sum register.
The hand-off check of run handoff-2.0 loads the macro at both grades and all
three corners and times the tile flat from the hand-off files at both grades
(*Integration notes*, Load test).

The scan shift check of run checks-2.0 shifts a pattern through all 19
chains of the final netlist (21,837 flip-flops, 1,253 shift cycles) and
through the partition's 4 chains (4,886 flip-flops). The reset X check runs on
the RTL and the final netlists of both levels. ``make equiv`` proved each
level's final netlist equivalent to its RTL, the tile with the partitions as
black boxes.

Known weaknesses
~~~~~~~~~~~~~~~~

- ``credit_check`` cannot run at the 150 MHz grade's own period. The run at
  6.64 ns stands in for it, 0.4% faster, and bench, gatesim, coverage and
  mutants of ``dedisp_tile_150mhz`` stay open on the listed miss.
- Coverage and mutants of the tile are scored only at 127.5 MHz. The RTL and
  the runs are the same at 150 MHz, and only the period differs.
- The 150 MHz runs apply 6.668 ns, since the bench rounds the half period to
  1 ps.
- Edge c is not seen at the ports, so ``credit_check`` finds it by a sweep and
  assumes that the distance from the reset's release to c repeats from one
  reset to the next, which holds in these zero-delay runs. A design that
  ignored pulses exactly at c would look at the ports like one whose
  configuration arrives an edge later.
- A STATUS read that overlaps the edge that sets the bit accepts either
  value, as the interface allows.
- ``credit_check`` needs three warm-ups of 30 blocks and simulates about
  0.48 ms (the ECO's bench of release 1.2, runs signoff-eco-1 and
  signoff-eco-2).

Release 2.1: STATUS bit 2 write-one-to-clear as a metal-only ECO
----------------------------------------------------------------

Release 2.1 kept the base's bench, model and interface text, and carried the
change as patches. ``eco/tb.patch`` added ``status_clear``, ``clear_timing``
and ``clear_resets``, written from the interface text of
``eco/interface.patch``. Those three runs failed on the base's RTL (``make
check-eco-bench-base``), and the base's nine runs passed on the ECO's RTL
(``make check-base-bench-eco``, run checks-2.1). Sign-off ran the twelve runs
on the patched RTL and on both netlists in signoff-eco-3 (127.5 MHz) and
signoff-eco150-1 (150 MHz). Since sign-off takes at most twelve runs, the
150 MHz ECO configuration left out that grade's extra credit-check run at
6.64 ns, which the base's 150 MHz sign-off kept.

Equivalence of the ECO's final netlist with the patched RTL passed (``make
equiv-eco``), and z3 proved the patch itself at every register and output it
reaches (run record eco-2). The patches, the ECO's configurations and these
targets left the main branch when the change was taken into the RTL, bench,
model and interface text, and the three runs are now part of the bench
(Runs). Release 2.1 is rebuilt from its commit, 80664cd.

Release 1.2: the credit check as an ECO
---------------------------------------

Releases 1.2 and 1.2.1 added the credit check to release 1.1's routed top as
an ECO, so the released bench stayed as it was. ``eco/tb.patch`` and
``eco/model.patch`` patched copies of the bench and the reference model under
``build/eco/src``, and the ECO's design description added ``credit_check``.
On the ECO's configuration (runs signoff-eco-1 and signoff-eco-2) all nine
runs passed on the patched RTL and both netlists, coverage was 100% of lines
and branches, and mutants were 29 of 30 and 17 of 20. ``make
check-credit-release`` showed that the patched bench fails on release 1.1's
RTL. The ECO stage, its patches and targets left the main branch with
release 2.0, and their run records stay. Release 1.2.1 is rebuilt from its
commit, 5b70618.
