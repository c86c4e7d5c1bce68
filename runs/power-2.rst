power-2
=======

Release 2.2's power on the signed-off layouts of flow run base-3, broken down
by ``make power-breakdown`` as run record power-1 did for release 2.1. The
sign-off runs are signoff-part-11 and signoff-part150-6 (commit 4f3a874) and
signoff-tile-13 and signoff-tile150-7 (commit 592d6d8). Each breakdown equals
sign-off's ``power_mw`` to 0.00%. The generated reports are in
``runs/power-2/``, with the bench's probe log of the workload at 7.84 ns.

The change is the clock gates of *Wexford-DEDISP plan*, Clock gates: the
registers that power-1 found clocked on every edge while loading only on a
valid or an enable, and the stream's pin registers, which now load only on
``ch_valid``. The SRAM accesses of the workload are as before (the probe counts
the same 4,608 reads and 624 writes of each subband SRAM and 2,304 reads of
each table SRAM in 39 blocks), so the SRAMs' power barely moves.

Tile and partition, at the sustained workload and the typical corner (mW):

============================= ========= ========= ========= =========
figure                        2.1       2.2       2.1       2.2
                              127.5 MHz 127.5 MHz 150 MHz   150 MHz
============================= ========= ========= ========= =========
tile                          49.878    30.717    55.474    32.645
partition                     9.591     5.918     10.629    6.262
top's own instances           11.513    7.046     12.960    7.599
partition: SRAM 512x32        3.665     3.582     3.803     3.718
partition: clock tree         1.875     0.821     2.199     0.946
partition: clock gates        0.047     0.102     0.055     0.118
partition: flip-flop clock    2.884     0.399     3.417     0.436
partition: other sequential   0.601     0.547     0.620     0.565
top: SRAM 256x48              1.983     1.981     2.066     2.063
top: clock tree               2.345     1.736     2.704     1.977
top: clock gates              0.077     0.129     0.090     0.149
top: flip-flop clock          2.506     1.326     2.861     1.456
top: other sequential         3.499     1.201     4.021     1.251
top: repair buffers           0.632     0.277     0.720     0.285
============================= ========= ========= ========= =========

The tile takes 38% less at 127.5 MHz and 41% less at 150 MHz, against the
goal of 10% (44.89 and 49.92 mW, ``[[goal]]`` on ``power_mw`` in the tile's
sign-off files, which both runs pass). Most of the gain is in the
flip-flops' clock pins and the tree buffers that drive them, and in the top's
other sequential power, which was the internal power of the spectrum buffer's
data pins under ``beat_data``. The repair buffers at the top fell by more than
half, with the flow's output budgets now counted as sign-off counts them
(agreement-3), though the two changes were made together and their shares
were not measured apart.

Static IR drop, from the same runs: the partition 0.071% to 0.036% at
127.5 MHz and 0.083% to 0.040% at 150 MHz, the top 0.283% to 0.211% and
0.332% to 0.247%.

What was not run: each change was not measured alone at placement. The first
partition with the gates (flow run gate-1, sign-off power only) read 6.06 mW
and its top's own instances 6.99 mW, and the final figures come from the
signed-off layouts. The power figures keep sign-off's reading of the
flip-flops' clock-pin tables, as power-1 explains.
