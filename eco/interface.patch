diff -ru a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -245,8 +245,10 @@
 meets N(e) = D has no beat outstanding. It is dropped (a(e) = 0), and
 ``CREDIT_ERROR`` (STATUS bit 2) is set at edge e+1. A read at edge e+2 still
 takes its credit. The count therefore never exceeds D. ``CREDIT_ERROR`` stays
-set until the next core reset. In releases 1.0 to 1.1 every pulse from edge c
-on is taken, the count saturates at 255, and STATUS bit 2 reads 0.
+set until a STATUS write clears it (below) or the next core reset. In releases
+1.0 to 1.1 every pulse from edge c on is taken, the count saturates at 255, and
+STATUS bit 2 reads 0. Up to release 2.0.1 STATUS is read-only and only the
+core reset clears the bit.
 
 Note that the check sees only a return that arrives at a full count. A
 spurious pulse that meets N(e) < D is taken like a genuine one and sets
@@ -276,9 +278,9 @@
 The 1.0 to 1.1 column stops at 255. The read at c+2 in the row of the
 configuration edge follows from the rules but cannot occur, because no block
 is pending at c after a core reset. "Unchanged" means the bit keeps its value:
-once set, it stays set. With a depth of 0 the sequencer reads no trial. A
-frame that starts stays active, with ``FRAME_ACTIVE`` high, until it is
-truncated at the hole of block b+2.
+once set, it stays set until it is cleared. With a depth of 0 the sequencer
+reads no trial. A frame that starts stays active, with ``FRAME_ACTIVE`` high,
+until it is truncated at the hole of block b+2.
 
 The last row follows from the core reset, which clears the count while the
 engine may still hold beats. Their credits come back to a count that the new
@@ -293,6 +295,32 @@
 unless an earlier pulse set it. For a read between the two, either value may
 be returned.
 
+Clearing the bit. From release 2.1 a STATUS write with data bit 2 set clears
+``CREDIT_ERROR``. The write passes to the core like a STATUS read, and the
+core carries it out at one of its edges, k, within the write's wait states.
+The write gets OKAY a few ``hclk`` cycles after edge k. The clear takes effect
+at edge k, and a pulse that is dropped in the same core cycle (sampled at edge
+k-1) sets the bit again at that same edge, so the excess is never lost. The
+table gives the bit against a dropped pulse sampled at edge e, with the value
+that a STATUS read returns when its address phase is accepted after the
+OKAY.
+
+==================== ================== ============================ ==================================
+Dropped pulse        Bit set at         ``CREDIT_ERROR`` after k     STATUS read after the OKAY
+==================== ================== ============================ ==================================
+none                 (no edge)          0                            0
+e <= k-2             e+1 < k            0                            0
+e = k-1              k                  1                            1
+e >= k               e+1 > k            0 until edge e+1, then 1     0 or 1, by the read timing above
+==================== ================== ============================ ==================================
+
+For example, the pulse sampled at k-1 meets a full count in the cycle that
+ends at edge k, the cycle in which the core carries out the write, and the
+STATUS read after the OKAY returns bit 2 as 1. A read after the OKAY returns
+0 only if no pulse sampled at edge k-1 or later was dropped. To see every
+excess, read STATUS, clear the bit, and read STATUS again after the OKAY. A
+write that is ended by a reset is covered under Clocks and resets.
+
 Throughput. With 7 or more credits and the stream inside its 144-cycle
 bound, every block after the warm-up gets a full frame, whose 256 output
 beats span 511 cycles, or 531 when the hole of the next block falls inside
@@ -311,25 +339,31 @@
 OKAY. A transfer is accepted in the address phase when ``ahb_sel``,
 ``ahb_trans[1]`` and ``ahb_ready`` are high.
 
-================ ================ ====== ===== ===================================================
+================ ================ ====== ===== ========================================================================
 Address          Name             Access Reset Description
-================ ================ ====== ===== ===================================================
+================ ================ ====== ===== ========================================================================
 0x0000 + 0x800 p TABLE p          RW     kept  entry e, word w at + 8e + 4w (p = 0 to 3)
 0x2000           CTRL             RW     0     bit 0 ENABLE, other bits read 0
 0x2004           CREDITS          RW     8     bits 7:0, the depth that the core takes
-0x2008           STATUS           RO     0     bit 0 FRAME_ACTIVE, bit 1 WARM, bit 2 CREDIT_ERROR
+0x2008           STATUS           RW     0     bit 0 FRAME_ACTIVE, bit 1 WARM, bit 2 CREDIT_ERROR (write 1 to clear)
 0x200C           SHORT_SPECTRA    RO     0     16-bit count, saturating
 0x2010           STRAY_BEATS      RO     0     16-bit count, saturating
 0x2014           FRAMES_SKIPPED   RO     0     16-bit count, saturating
 0x2018           FRAMES_TRUNCATED RO     0     16-bit count, saturating
 0x201C           BLOCKS           RO     0     16-bit count of completed blocks, saturating
-================ ================ ====== ===== ===================================================
+================ ================ ====== ===== ========================================================================
 
 CTRL and CREDITS are fabric registers, reset by ``hresetn`` only. STATUS and
 the counters are core registers, reset by the core reset only. ``WARM`` is
 set once block 30 has completed. ``CREDIT_ERROR`` is described under Credits,
-with the timing of a STATUS read against it. A write to a read-only register
-is ignored with OKAY. Other addresses in the window get ERROR.
+with the timing of a STATUS read against it and of its clear.
+
+A STATUS write clears ``CREDIT_ERROR`` if bit 2 of its data is set. Bits 0, 1
+and 31:3 are ignored, and ``FRAME_ACTIVE`` and ``WARM`` cannot be written.
+Every STATUS write passes to the core, including one with bit 2 clear. Such a
+write changes nothing, but it still gets its OKAY after the same wait states
+as a STATUS read. A write to a counter is ignored with a zero-wait OKAY. Other
+addresses in the window get ERROR.
 
 Table entry. An entry holds, for subband s, ``{offset[6:0], drift[3:0]}``
 in bits 11s+10:11s. Word 0 carries subbands 0 and 1 in bits 21:0, word 1
@@ -348,8 +382,9 @@
 - A commit, an ERROR, and either reset clear the held half.
 
 Reading an entry word returns the stored bits of that word. Table accesses,
-and reads of STATUS and the counters, pass to the core domain and get wait
-states until the core answers, typically 4 to 6 ``hclk`` cycles.
+reads of STATUS and the counters, and STATUS writes pass to the core domain
+and get wait states until the core answers, typically 4 to 6 ``hclk``
+cycles.
 
 Table writes against the sequencer. A table access takes the first core
 cycle in which the sequencer does not read that table. The order of a table
@@ -393,16 +428,20 @@
 registers are kept. Partition SRAMs are not cleared, but the warm-up keeps
 every frame off words written before the reset. While the core is in reset,
 ``so_valid`` is low, stream beats and ``so_credit`` are ignored, and AHB
-accesses to the tables, STATUS and the counters get ERROR. An access that is
-waiting for the core when the core reset asserts gets ERROR. Its table write
-may or may not have been made, but never twice.
+accesses to the tables, reads and writes of STATUS, and reads of the counters
+get ERROR. Writes to the counters still get a zero-wait OKAY. An access that
+is waiting for the core when the core reset asserts gets ERROR. Its table
+write may or may not have been made, but never twice. A STATUS write ended
+this way leaves ``CREDIT_ERROR`` at 0, since the core reset clears it.
 
 Fabric reset (``hresetn``). It clears the AHB slave, CTRL to 0, CREDITS to 8,
 the held half of a table entry and the handshake. The core keeps running, and
-keeps its credit count, depth and ``CREDIT_ERROR``. A table write that the
-core has already taken is completed once. After the release, the first
-transfer may start in the first ``hclk`` cycle. The slave captures it and
-holds ``ahb_readyout`` low until it can answer. The fabric then sends its
+keeps its credit count, depth and ``CREDIT_ERROR``. A table write or STATUS
+write that the core has already taken is completed once. A STATUS write that
+the fabric reset ends may therefore have cleared the bit or not, and it must
+be repeated after the reset if the bit has to be clear. After the release, the
+first transfer may start in the first ``hclk`` cycle. The slave captures it
+and holds ``ahb_readyout`` low until it can answer. The fabric then sends its
 configuration, so the core sees ENABLE = 0 and starts no new frame.
 
 Handshake. Every flip-flop of the request and acknowledge handshake, on
