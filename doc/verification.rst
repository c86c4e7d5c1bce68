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
the tile as RTL around it, so both levels are judged by the same eight runs.
All runs are listed in the design's JSON file of each level.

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
=========================== ====================================================== ==================================================

Sign-off runs all eight in Verilator (bench), collects line and branch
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

The measured values are from run tb_final_tile. The table read edge is the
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
where the 16-bit counters saturate. For ``FRAMES_TRUNCATED`` we run a
testbench of its own, ``tests/framer_saturation_tb.sv``, on the whole tile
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

Release 1.2: the credit check
-----------------------------

The credit check is made as an ECO, so the released bench stays as it is and
``eco/tb.patch`` patches a copy under ``build/eco/src``. In that copy the
bench's model keeps the depth, drops a pulse that meets a full count and sets
``CREDIT_ERROR`` as the interface's table says, and the STATUS check takes
bit 2 from the model. ``eco/model.patch`` does the same for the reference
model, with a test for each row of the table (45 tests pass in the copy).
The ECO's design description adds one run:

=========================== ====================================================== ==================================================
run                         stimulus                                               checked beyond every beat and AHB answer
=========================== ====================================================== ==================================================
``credit_check``            the engine off and every pulse placed by the run: a    the edges of the trial reads that follow each
                            sweep of one pulse after the core reset to find edge   case, worked out from the cycle rules, and STATUS
                            c, then one extra pulse in each case of the table      bit 2 before and after; the bit cleared by an
                            (below the depth, at the depth with and without a      idle and two mid-frame core resets and by both
                            read at e+2, before and at c, after a ``CREDITS``      resets together, kept by fabric resets idle and
                            write of 9 over a depth of 4, depths of 0 and 255),    in mid-frame, with STATUS read in the first
                            core and fabric resets                                 ``hclk`` cycle after each reset
=========================== ====================================================== ==================================================

The workload run now also ends with a STATUS read that must show bit 2 low.
The row of the table for a credit returned after a core reset is the same as
"at the depth" at the ports, and is covered by the pulse after the core
reset. The read at c+2 in the row of the configuration edge cannot occur
through the ports and is covered by the model's tests only.

On the ECO's configuration (runs signoff-eco-1 and signoff-eco-2) all nine
runs pass on the patched RTL, the synthesized netlist and the final netlist,
in 5.5 and 7.4 s of simulation. Coverage is 100% of lines and branches, and mutants are 29 of 30
and 17 of 20, the same survivors as release 1.1 (14, 97, 107 and 110, above).
Both mutants drawn in the new logic were caught, and with two further draws
(seeds 2 and 3, outside the runs table) every mutant in the new logic was
caught by ``credit_check`` alone.

``make check-credit-release`` builds the patched bench against release 1.1's
RTL and runs ``credit_check``. It passes only when the run ends in BENCH FAIL
with failed checks of ``CREDIT_ERROR`` or of the count, so a build error, a
crash or a time-out is not taken for the expected failure. ``make
check-credit-eco`` runs the same build on the ECO's RTL, where the run must
pass.

Known weaknesses of the run: edge c is not seen at the ports, so the run finds
it by a sweep and assumes that the distance from the reset's release to c
repeats from one reset to the next, which holds in these zero-delay runs. A
design that ignored pulses exactly at c would look at the ports like one
whose configuration arrives an edge later. A STATUS read that overlaps the
edge that sets the bit accepts either value, as the interface allows. The run
needs three warm-ups of 30 blocks and simulates about 0.48 ms.
