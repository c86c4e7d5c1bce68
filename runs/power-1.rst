power-1
=======

At the sustained workload, sign-off puts release 2.1's tile (commit
80664cd) at 49.88 mW at 127.5 MHz and 55.47 mW at 150 MHz. Of this, 38.36
and 42.51 mW are the four partitions. This record breaks both levels down
by group, unit and kind at both grades. It then takes the clock gates,
registers, clock tree and repair cells from the activity file and the
layout, counts the SRAM accesses of the workload in a simulation, and
closes with the changes that could lower the figure. Every figure comes
from the release's own sign-off runs, copied before the main build was
rebuilt:

================== ========================= ======== ===============
run                folder                    power_mw what
================== ========================= ======== ===============
signoff-part-9     dedisp_part               9.591    partition, 127.5 MHz
signoff-part150-3  dedisp_part_150mhz        10.629   partition, 150 MHz
signoff-eco-3      dedisp_tile_eco2          49.878   top, 127.5 MHz
signoff-eco150-1   dedisp_tile_150mhz_eco2   55.474   top, 150 MHz
================== ========================= ======== ===============

The reports were made by ``make power-breakdown`` with the folder variables
pointed at those copies and the synthesized netlists of release 2.1. The
generated reports are kept in ``runs/power-1/``, one per configuration, with
the probe's counts in ``probe.txt``.

How the figures are made
------------------------

``scripts/power_breakdown.py`` sums sign-off's per-instance table
(``power/instances.tsv``) by group and by unit, and fails unless its total
is within 2% of ``power_mw``. At the top, each partition counts with the
power of its own sign-off run, as sign-off counts it. At all four
configurations the total equals ``power_mw`` to 0.00%, and internal,
switching and leakage each equal sign-off's own figures.

The clock network is found back from every clock pin, through buffers,
inverters and clock gates, to the ``clk`` or ``hclk`` port. Sign-off's own
clock group holds the tree cells and the gates only (1.922 mW in the
partition, the same as the two rows here), and the flip-flops' clock pins sit
in its sequential group. These pins are split off by
``scripts/clock_pin_power.tcl``, an OpenSTA session on the same
``final.odb``, typical SPEF, libraries and activity file. Its table also
carries each flip-flop's power as the session first reads it, and the
breakdown fails unless that equals sign-off's. It does, to the last digit,
for all 4,914 flip-flops of the partition and 2,321 of the top. The session
then sets the toggles of every pin but CLK to zero and keeps each pin's
probability, so the Liberty tables conditioned on D, Q and the scan pins
keep sign-off's weights, and reads the internal power again. The same is
done for D alone.

The clock-pin figure is sign-off's own reading of the Liberty, and that
reading is its error. The CLK pin of ``sg13g2_sdfrbpq_1`` has seven tables
conditioned on D, Q and the scan pins and one without a condition, and
OpenSTA adds the unconditioned one at full weight on top of the others.
Read as the default for the states that the conditions leave out, which is
what Liberty means by it, the clock pins would take 0.41 of the figure in the
partition and 0.42 at the top. These ratios come from OpenSTA's power trace
of every flip-flop on signoff-part-9's and signoff-eco-3's files, whose
rounded terms add up to 2.93 and 2.58 mW against the 2.88 and 2.51 mW
below. The D pins have the same structure, and the framer's buffer flops
would take 0.49 of their D-pin figure.
The tables below keep sign-off's reading, because that is the figure that a
change has to move.

Units are the RTL instance paths. The flow's unnamed cells take the unit of
the net they drive where that net is named, else of the one unit that all
their loads belong to, else of the one unit that drives them. A tree cell
whose flip-flops all lie in one unit counts with that unit, and the rest go
to the ``clock tree`` row. Cells that no rule places (spare, tie and fill
cells, and the reset tree at the top) go to ``unplaced in a unit``. In the
partition, ``partition level`` holds the port registers of ``dedisp_part``
and the subband sums in front of ``psum_data``.

Groups
------

Hold buffers are the repair's ``hold*`` cells, repair buffers its
``rebuffer*``, ``split*``, ``fanout*`` and ``load_slew*`` cells, port
buffers its ``input*`` and ``output*`` cells. Spare cells are every cell of
a spare group, their flip-flops and ties included. Tie cells outside the
groups (mostly at the SRAMs' BIST and mask pins) and the antenna, fill and
decap cells draw almost nothing, and are left out below. Figures in mW, the
tile's columns with all four partitions:

==================================== ========= ======= ========= ======= ========= =======
group                                partition         top's own         tile
------------------------------------ ----------------- ----------------- -----------------
\                                    127.5     150     127.5     150     127.5     150
==================================== ========= ======= ========= ======= ========= =======
SRAM 512x32 (four a partition)       3.665     3.803   \-        \-      14.659    15.211
SRAM 256x48 (tables)                 \-        \-      1.983     2.066   1.983     2.066
clock tree buffers and inverters     1.875     2.199   2.345     2.704   9.844     11.501
clock gates                          0.047     0.055   0.077     0.090   0.265     0.310
flip-flop clock pins                 2.884     3.418   2.506     2.861   14.042    16.531
other sequential                     0.601     0.620   3.499     4.021   5.903     6.499
synthesized logic                    0.333     0.342   0.122     0.126   1.455     1.495
repair buffers                       0.164     0.168   0.632     0.720   1.286     1.394
hold buffers                         0.009     0.009   0.244     0.258   0.280     0.296
port buffers                         0.014     0.014   0.095     0.104   0.150     0.161
spare cells                          0.000     0.000   0.009     0.009   0.009     0.009
total                                9.591     10.629  11.513    12.960  49.878    55.474
sign-off's ``power_mw``              9.591     10.629                    49.878    55.474
==================================== ========= ======= ========= ======= ========= =======

The clock network (tree, gates and clock pins) is 24.15 mW of the tile at
127.5 MHz (48%) and 28.34 mW at 150 MHz (51%). Of the top's other
sequential power, 2.96 mW is internal power at D pins, nearly all of it in
the framer's 1,024 buffer flops. The partition's D pins take 0.27 mW.

Units
-----

========================== ====== ========= ======= ===========================
unit                       cells  127.5     150     clock network at 127.5
========================== ====== ========= ======= ===========================
g_subband[0] to [3]        15,670 7.253     7.900   2.681
clock tree                 52     1.048     1.233   1.048
partition level            679    1.038     1.211   0.913
u_control                  221    0.199     0.231   0.163
unplaced in a unit         23,458 0.053     0.055   \-
dedisp_part total                 9.591     10.629
u_part0 to u_part3         4      38.365    42.514  \-
u_framer                   3,647  4.596     5.380   1.087
u_tables                   2,407  3.308     3.523   0.898
u_adder                    1,725  1.380     1.536   0.868
clock tree                 41     0.902     1.057   0.902
u_sequencer                456    0.587     0.688   0.565
u_ahb                      823    0.507     0.507   0.416
u_command                  160    0.177     0.206   0.166
u_reset                    77     0.029     0.033   0.027
unplaced in a unit         20,991 0.028     0.029   \-
dedisp_tile total                 49.878    55.474
========================== ====== ========= ======= ===========================

The four subbands are within 6% of each other (1.748 to 1.854 mW). Inside
a subband the SRAM takes 0.92 mW, the gather registers beside it
(``first_word``, ``second_word``, ``next_address``, ``shift``) 0.39 mW, the
word buffer 0.18 mW and the tree 0.05 mW. The tree and the word buffer are
already gated to their own edges. At the top, the framer's own registers
take 3.15 mW, the table SRAMs 1.98 mW and the rest of ``u_tables`` 0.78 mW.

By kind, internal power is 84% of the partition (8.062 of 9.591 mW) and
80% of the top's own instances (9.250 of 11.513 mW). Switching takes the
rest but for leakage, which is well under 0.1%. Each equals sign-off's
figure.

Clock gates
-----------

=================================================== ===== ====== ====== ======= ===========
gates at 127.5 MHz                                  count enable flops  gate mW clk pins mW
=================================================== ===== ====== ====== ======= ===========
``g_subband[*].u_tree.u_back_gate``                 4     0.0056 1,488  0.008   0.036
``g_subband[*].u_tree.u_front_gate``                4     0.0056 752    0.008   0.018
``g_subband[*].u_words.g_slot[*].u_gate``           16    0.0014 2,048  0.031   0.013
``u_framer.g_beat[*].u_gate``                       32    0.0056 1,024  0.064   0.024
``u_framer.u_release_gate``                         1     0.0450 128    0.002   0.024
``u_tables.u_capture_gate``                         1     0.0831 176    0.003   0.074
``u_tables.u_launch_gate``                          1     0.0831 208    0.003   0.084
``u_tables.u_write_gate``                           1     0.0370 44     0.002   0.007
``u_adder.u_partial_gate``                          1     0.0831 160    0.003   0.068
=================================================== ===== ====== ====== ======= ===========

Enable is the probability of GATE, which here equals the share of clock
edges the gate passes. The gated flip-flops' clock pins take 0.07 mW in each
partition and 0.28 mW at the top, so the existing gates do their job. At
150 MHz the enables are 12% lower, because the bench's stream keeps its rate
in time against more clock edges, and the gates' own power is 18% higher.

Registers clocked without a new value
-------------------------------------

A register is listed when every bit is clocked on every edge of its clock
while Q changes on fewer than a quarter of them. In the partition, this is
every register on the full-rate clock: 598 bits, 3.21 mW, of which 2.82 mW
at the clock pins (3.75 and 3.35 mW at 150 MHz). At the top there are 520
bits, 2.33 mW, 2.09 mW at the clock pins (2.65 and 2.41 mW). Edges and Q
changes are per bit in millions per second, power in mW, and ``u_subband``
is left out of the names:

========================================= ==== ====== ======= ======= ====== ======= ===========================
register (partition)                      bits edges  changes clk pin total  150 MHz enable in the RTL
========================================= ==== ====== ======= ======= ====== ======= ===========================
``g_subband[*].first_word``               128  127.55 5.09    0.640   0.723  0.846   ``read_next``
``g_subband[*].u_words.write_data``       128  127.55 9.02    0.540   0.623  0.725   none, read in the write window
``g_subband[*].second_word``              96   127.55 10.24   0.480   0.590  0.684   none, read after ``read_wait``
``psum_data``                             40   127.55 11.51   0.210   0.247  0.286   none, zero without ``sum_ready``
``g_subband[*].next_address``             36   127.55 5.29    0.162   0.176  0.209   none, read with ``read_next``
``trial_offset``                          28   127.55 5.18    0.141   0.154  0.181   none, valid with ``trl_valid``
``sample_beat``                           32   127.55 2.88    0.134   0.142  0.168   none, valid with ``smp_valid``
``previous_beat``                         32   127.55 2.88    0.134   0.141  0.166   none, as ``sample_beat``
``trial_drift``                           16   127.55 5.28    0.079   0.086  0.102   none, as ``trial_offset``
``g_subband[*].shift``                    8    127.55 5.06    0.041   0.046  0.054   none, taken on ``trial_valid``
``u_control.write_address``               9    127.55 4.35    0.041   0.044  0.052   none, read in the write window
``g_subband[*].window_shift``             8    127.55 5.06    0.041   0.044  0.052   ``read_next``
``trial_index``                           8    127.55 2.64    0.040   0.041  0.049   none, as ``trial_offset``
``u_control.step``                        5    127.55 8.04    0.025   0.028  0.033   counter
``u_control.frame_block``                 5    127.55 0.02    0.026   0.026  0.031   first trial of a frame
``u_control.collected``                   5    127.55 0.07    0.021   0.021  0.025   ``block_done``
``u_control.complete``                    5    127.55 0.07    0.021   0.021  0.025   ``block_done``
``u_control.sample``                      2    127.55 0.54    0.008   0.009  0.010   ``last_step``
7 single-bit valids and strobes           7    127.55 to 21.2 0.036   0.044  0.051   \-
========================================= ==== ====== ======= ======= ====== ======= ===========================

========================================= ==== ====== ======= ======= ====== ======= ===========================
register (top)                            bits edges  changes clk pin total  150 MHz enable in the RTL
========================================= ==== ====== ======= ======= ====== ======= ===========================
``u_adder.so_sum``                        48   127.55 11.88   0.252   0.296  0.343   none, zero without a sum
``u_adder.pipe_index``                    56   127.55 10.90   0.233   0.276  0.318   none, trial pipe
``u_tables.sram_addr``                    32   127.55 10.90   0.134   0.163  0.188   none, read with the enable
``u_command.response``                    22   127.55 0.00    0.121   0.121  0.143   register read or table read
``u_framer.u_short.value``                16   127.55 0.00    0.088   0.088  0.104   ``increment``
``u_framer.u_stray.value``                16   127.55 0.00    0.088   0.088  0.104   ``increment``
``u_sequencer.u_truncated.value``         16   127.55 0.00    0.088   0.088  0.103   ``increment``
``u_sequencer.u_skipped.value``           16   127.55 0.00    0.088   0.088  0.103   ``increment``
``u_ahb.request_data`` (hclk)             44   50.00  2.32    0.074   0.083  0.084   request accepted
``u_sequencer.u_blocks.value``            16   127.55 0.02    0.081   0.082  0.096   ``increment``
``u_ahb.read_data`` (hclk)                32   50.00  0.00    0.069   0.069  0.069   register read
``u_adder.so_trial``                      8    127.55 10.60   0.042   0.049  0.057   none, zero without a sum
``u_sequencer.trial``                     9    127.55 2.36    0.046   0.048  0.056   none
``u_sequencer.credits``                   8    127.55 5.30    0.042   0.046  0.054   credit or read
``u_tables.trial_index``                  8    127.55 10.90   0.034   0.045  0.052   none, trial pipe
``u_sequencer.credit_depth``              8    127.55 0.00    0.044   0.044  0.052   first configuration
``u_ahb.half_data`` (hclk)                22   50.00  2.27    0.037   0.042  0.042   first half of a table write
``u_tables.read_index``                   8    127.55 10.90   0.034   0.039  0.046   none, trial pipe
``u_adder.pipe_valid``                    6    127.55 21.21   0.030   0.039  0.045   \-
``u_tables.sram_enable``                  4    127.55 23.57   0.020   0.030  0.035   \-
``u_framer.beat_count``                   5    127.55 8.90    0.025   0.028  0.033   valid beat
``u_sequencer.block_timer``               5    127.55 2.01    0.027   0.028  0.033   counter
``u_adder.partial_valid``                 4    127.55 21.21   0.020   0.028  0.032   \-
``u_tables.trl_valid``                    4    127.55 21.21   0.020   0.028  0.032   \-
``u_tables.sram_write``                   4    127.55 2.36    0.022   0.024  0.028   \-
========================================= ==== ====== ======= ======= ====== ======= ===========================

Where the RTL has an enable, synthesis made it a hold multiplexer in front
of the flip-flop and no clock gate, so the clock pin toggles all the same.

Clock tree
----------

================ ======== ===================== ============== ========= ==========
clock            cells    by size               levels         127.5 mW  150 mW
                                                longest/median
================ ======== ===================== ============== ========= ==========
partition clk    777      20 x 16, 404 x 8,     8 / 7          1.875     2.199
                          350 x 4, 3 smaller
top clk          509      57 x 16, 265 x 8,     13 / 12        2.191     2.551
                          159 x 4, 28 x 2
top hclk         28       2 x 16, 8 x 8, 18 x 4 3 / 3          0.154     0.154
================ ======== ===================== ============== ========= ==========

Levels count the buffers and gates from the port to a flip-flop's CLK. The
tree's power is 47% internal and 53%
the switching of its nets. The leaf buffers drive 6 to 8 flip-flops each
(``CTS_CLUSTER_SIZE`` 8), mostly as ``sg13g2_buf_4`` and ``sg13g2_buf_8``,
and their internal power is 0.47 mW in each partition and 0.51 mW at the
top at 127.5 MHz.

Cells changed by the layout
---------------------------

Against each level's synthesized netlist, at 127.5 MHz:

================================ ============= ============= ============= ============
change                           partition     mW            top           mW
================================ ============= ============= ============= ============
flip-flops swapped to scan       4,821         3.148         2,212         5.812
upsized flip-flops               65            0.337         81            0.193
upsized logic                    65            0.016         34            0.004
downsized logic                  216           0.042         104           0.011
added ``rebuffer*``              2,417         0.143         1,648         0.555
added ``fanout*``                80            0.020         69            0.065
added ``load_slew*``             20            0.001         110           0.012
added ``hold*``                  112           0.009         1,079         0.244
added ``input*``, ``output*``    130           0.014         206           0.095
================================ ============= ============= ============= ============

An upsized flip-flop (``sg13g2_sdfrbpq_2``) takes nearly the clock-pin
power of the size it replaced, on the full-rate flip-flops 4% less in the
partition and 9% more at the top. The added buffers' own internal power is
small, 0.03 mW in the partition and 0.11 mW at the top for the setup repair
and port buffers. The rest of their figure is the
switching of the nets they drive, which stays with whatever drives those
nets.

SRAM accesses
-------------

``tests/power_probe.sv`` is bound into ``part_subband``, ``part_control``,
``tile_tables`` and ``tile_adder`` and counts, on every SRAM edge, the reads,
writes and word-1 reads, and the word-1 reads whose trial has a window shift
of 0. Such a window lies in word 0 alone, so word 1's data reaches no
output. The probe ran on the RTL and bench of commit 80664cd with the bench's
workload (``+test=workload``) at ``+period_ns=7.84`` and ``6.667``. Both runs
pass, cover 39 blocks and 2,304 trials (nine frames of 256, the first after
the 30 blocks of warm-up) and give the same counts. Their run times,
217,270 ns and 211,084 ns, equal the workload that sign-off's activity
covers.

==================== ============= =========== ========== ============ =============
SRAM                 reads         writes      word-1     unused reads unused, per
                     (per block)   (per block) reads      (per block)  word-1 read
==================== ============= =========== ========== ============ =============
each 512x32 (16)     4,608 (118.2) 624 (16.0)  2,304      909 to 1,152 44%
                                                          (26.0 mean)
each 256x48 (4)      2,304 (59.1)  256         \-         0            \-
==================== ============= =========== ========== ============ =============

During a frame, each subband SRAM reads 512 words a block, of which 113 are
unused. The table SRAMs are read once per trial, at the same entry in all
four, and every read reaches the output (2,304 search beats). Bits 47:44 of
each table word are written as zeros and never used. The 256 writes are the
table load before the stream.

In the 512x32's Liberty, a read edge takes 36.01 pJ, a write 42.32 pJ, and
an edge with ``A_MEN`` low but ``A_REN`` high 0.323 pJ. An edge with all
three low takes nothing.

Candidates
----------

Each figure is the part of the tile's sign-off power that the change could
remove at the sustained workload, from the runs above:

================================================ ============= ============= ==========================================
change                                           127.5 MHz     150 MHz       basis
================================================ ============= ============= ==========================================
clock gates on the full-rate registers' enables  11.00 mW      13.02 mW      clock pins of the listed registers times
                                                 22.0%         23.5%         one less their enable's probability,
                                                 (up to 30.1%) (up to 31.9%) less 101 new gates; up to, with the leaf
                                                                             buffers below them
``beat_data`` loaded only on ``ch_valid``        2.69 mW       3.26 mW       D pins of the 1,024 buffer flops, the 209
                                                 5.4%          5.9%          cells of the ``beat_data`` fan-out and its
                                                                             own clock pins, at 18% (16%) of today's
                                                                             toggles
no word-1 read when the window's shift is 0      2.67 mW       2.75 mW       1,016 reads per SRAM in the run at
                                                 5.4%          5.0%          35.69 pJ each, 16 SRAMs
the SRAMs' ``A_REN`` low while ``A_MEN`` is low  0.65 mW       0.79 mW       sign-off's own figure for idle edges with
                                                 1.3%          1.4%          ``A_REN`` high, 20 SRAMs
larger leaf clusters in the clock tree           about 1.2 mW  about 1.4 mW  half the leaf buffers' internal power
                                                 2.4%          2.5%          (2.39 and 2.78 mW), not tried
the repair's upsizing and buffers                0.23 mW       0.25 mW       own internal power of the setup repair
                                                 0.5%          0.5%          and port buffers; upsizing adds almost
                                                                             nothing
================================================ ============= ============= ==========================================

Clock gates. The figure takes these registers and enables, with the
enables' probability from the activity file (8.3% of the edges for the trial
enables, 4.5% for ``smp_valid`` and 2.3% for the write window):

======================================================= ======================================= =====
registers                                               enable                                  gates
======================================================= ======================================= =====
``first_word`` of each subband                          ``read_next``                           4
``second_word`` of each subband                         ``read_wait``                           4
``next_address`` and ``shift`` of each subband          ``trial_valid``                         4
``write_data`` of each subband                          write window                            4
``trial_offset``, ``trial_drift``, ``trial_index``      ``trl_valid``                           1
``sample_beat``, ``previous_beat``                      ``smp_valid``                           1
``psum_data``                                           ``sum_ready`` or ``psum_valid``         1
``u_control.write_address``                             write window                            1
``u_adder.so_sum``, ``so_trial``                        a sum or ``so_valid``                   1
``u_adder.pipe_index``                                  the stage's valid bit                   7
``u_tables.sram_addr``, ``read_index``, ``trial_index`` read or trial pipe                      3
the five status counters                                ``increment``                           5
``u_command.response``, ``u_sequencer.credit_depth``    load                                    2
``u_ahb.request_data``, ``read_data``, ``half_data``    load                                    3
======================================================= ======================================= =====

``psum_data`` and ``so_sum`` keep their return to zero because the gate
also opens on the edge after a valid one. A gate is taken at 2.0 uW, the
mean of today's gates. Each partition gives 2.45 mW of the figure (2.91 at
150 MHz) with 20 gates, and the top 1.40 mW (1.62) with 21. Under the
Liberty's meaning of the flip-flops' default clock table (see How the
figures are made), the same gates would take about 0.41 of this, 4.4 mW
(8.8%) at 127.5 MHz and 5.2 mW (9.4%) at 150 MHz.

``beat_data``. The bench drives new random ``ch_data`` on every edge,
``ch_valid`` or not, so ``beat_data`` toggles at 63.7 million per second a
bit (75.1 at 150 MHz) against 11.5 million (11.8) if it loaded on valid
beats alone. Its fan-out is 137 ``sg13g2_buf_1`` and 71 ``sg13g2_inv_1`` to
the D pins of the spectrum buffer, where the flops' D-pin internal power is
2.63 mW (3.10). A stream that holds its data between valid beats would show
little of this saving. With the D pins' default table read as Liberty means
it, the figure is 1.60 mW (3.2%).

Unused reads. The word-1 read needs its own enable in each subband,
``write || trial_valid || (read_next && shift != 0)``, where today one
``memory_enable`` from ``u_control`` serves all four SRAMs. ``shift`` is
already a register by then, so the enable stays one gate from the SRAM pin.
Sign-off's model gives nearly the same figure, 2.55 mW, from the lower
probability of ``A_MEN``.

``A_REN``. The wrappers tie ``A_REN`` to ``~write``, so the pin is high on
every idle edge. Note that sign-off multiplies the enable pins'
probabilities as if they were independent. With ``A_REN`` at
``enable & ~write``, its read state would fall from 0.180 to 0.031 of the
edges of each subband SRAM, and sign-off's figure would drop by about
12.6 mW more than the real 0.65 mW. Such a change needs its SRAM figure
checked by a count of real states before sign-off's total can be believed.
Today the same assumption counts 8% more reads and almost no writes in the
512x32s, which nearly cancel (about 0.03 mW per SRAM).

Repair. The flow's setup is 98 ps (partition) and 175 ps (top) more
pessimistic than sign-off's (run record agreement-2), but only the repair
buffers' own internal power could go with it, at most 0.23 mW. The hold
buffers at the top (0.18 mW internal) do not depend on the setup figure.

Clock tree. Larger clusters under the same leaf sizes would halve the
number of leaf buffers. The figure above assumes their internal power halves
too, and the wire switching of the tree stays. It overlaps the upper figure
of the clock gates, whose leaf buffers it counts.

Together, without overlap, the candidates reach about 18.4 mW (37%) at 127.5
MHz and 21.5 mW (39%) at 150 MHz of sign-off's figure.

What was not checked
--------------------

None of the changes was made or signed off, so each figure is an estimate
from today's activity. A change of the registers or enables changes the
activity of the logic around them, which is not counted here, nor is glitch
power, which sign-off leaves out. The clock-tree candidate needs a clock
tree run to be believed. The Liberty reading of the default tables was taken
from OpenSTA's power trace on two of the four configurations, and the ratio
at 150 MHz is assumed to be the same. ``make check-power-breakdown-refuses``
runs the script on the partition's folder with its SRAM rows cut from
``instances.tsv`` (5.927 against 9.591 mW, -38.21%) and with a row whose
power is not a number, and both end in exit 1 and a FAIL line.
