join-1
======

The join bench (``tests/join_tb.sv``) of 9498dc2 on the RTL before and after
the sequencer's two repairs, in Verilator at 7.84 ns
(``join-1/old_775e7bc.txt``, ``join-1/new_842f201.txt``).

At 775e7bc a pending block could be taken only two edges after the running
frame's last read, and the partitions took a frame's block as the newest
they had completed when its trial 0 arrived. With the last read of frame 30
at L+9, block 31 is not taken at L+10. Block 32 completes at L+31 and
replaces it, and the frame that starts there carries block 32's sums:

.. code-block:: text

   BENCH FAIL at core edge 39932 (313066.88 ns): beat at edge 39932 is trial 0 sum 7a370772377a (block 32's sums), expected trial 0 of block 31 sum 78e79d8647f9
   BENCH FAIL at core edge 40506 (317567.04 ns): join L+9: trial 0 of block 31 read at never, expected at L+31
   BENCH FAIL at core edge 40525 (317713.37 ns): join L+9: FRAMES_SKIPPED reads 1, expected 0

A last read at L+7 or L+8, or at L+10 and later, gives the same beats on
both RTLs, as the rules predict. STATUS read 0x2, ``FRAME_ACTIVE`` low, in
several reads that spanned a join. In ``frame_block`` all 247 beats of
frame 35 carry block 36's sums, with the frame's timing and counters right:

.. code-block:: text

   BENCH FAIL at core edge 42299 (331624.16 ns): beat at edge 42299 is trial 0 sum 7f575c74a77c (block 36's sums), expected trial 0 of block 35 sum 7d580f7677bb
   BENCH FAIL: run frame_block, 251 mismatches

At 842f201 the sequencer takes a pending block at the edge after the last
read, and a frame whose trial 0 follows a later completion has every offset
raised by one block. Both runs pass:

.. code-block:: text

   join L+9: frame 30 read trial 255 at L+9, frame 31 read trial 0 at L+31 and gave 256 beats of its sums
   join L+9: frame 32 joined at L+543 with 256 beats of its sums
   join: 39 joins, 38 STATUS reads aimed at them, 29 spanned one, 0 of those read FRAME_ACTIVE 0
   frame_block: frame 35 read trials 0 to 246 from L36+94 to L36+586, 247 beats with block 35's sums, 0 beats wrong
   BENCH PASS

=============== ============================== ==============================
run             775e7bc                        842f201
=============== ============================== ==============================
``join``        BENCH FAIL, 801 mismatches     BENCH PASS, 14,341 beats
``frame_block`` BENCH FAIL, 251 mismatches     BENCH PASS, 1,574 beats
=============== ============================== ==============================

The two repairs undone one at a time in a copy of the RTL
(``make check-join-refuses``) fail their runs with 800 and 251 mismatches.
The bench also passed at 6.667, 6.64 and 6.993 ns and in the simulator on
842f201, and failed in the simulator on 775e7bc. The main bench's twelve
runs pass on 842f201 (signoff-tile150-9, signoff-tile-15).
