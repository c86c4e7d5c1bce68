Reference model
===============

The reference model (``model/dedisp_model.py``) is a bit-exact Python model
of ``dedisp_tile`` as seen at its stream, search-output and credit ports. It
is stepped once for every rising edge of ``clk``, with the beat and the
``so_credit`` value sampled at that edge, and it returns the output beat
loaded at that edge. It is built like the tile, so a mismatch can be traced
to a stage: the framer, one tree per subband, the word buffer, a ring of 32
blocks in every subband SRAM, the four tables, the gather and final adder,
and the sequencer. It needs Python 3.11 and numpy.

What it covers
--------------

================= ==============================================================
Part              Modelled behaviour
================= ==============================================================
Framer            spectra accepted only as 32 beats after a ``ch_sof``,
                  ``SHORT_SPECTRA`` and ``STRAY_BEATS``, 16-bit saturation
Tree              the recursion of the tree for all 16 subbands, zero history
                  after a core reset, 8-bit sums
Subband SRAM      word address {drift, block mod 32}, four 8-bit samples a word,
                  the four-sample window from one or two words
Tables            the 44-bit entry layout, offsets 0 to 120, the two AHB words
Trials            10-bit partial sums per partition, 12-bit sums at the output
Sequencer         block completion, holes, warm-up to block 30, pending and
                  skipped blocks, ``ENABLE`` at frame start, truncation,
                  credits, read spacing, 9-edge output latency, ``FRAME_ACTIVE``,
                  the credit depth, dropped pulses and ``CREDIT_ERROR`` with its
                  write-one-to-clear
Core reset        ``Tile.reset()`` clears everything but the tables and SRAMs
================= ==============================================================

The register port, the ``hclk`` domain with its handshake, and scan are not
modelled. A test drives configuration with ``Tile.configure()``, which
stands for CTRL and CREDITS arriving in the core, and ``Tile.write_table()``.
The release of a spectrum to the partitions (edges L+2 to L+9) has no
visible effect at the ports, so the model takes the tree sums at edge L
and only keeps the timing of the write window and the hole.

The model checks itself as it runs. Every SRAM word carries the number of
the block written into it, and a read that finds another block (an
overwritten slot, or a word from before a core reset) raises
``ModelError``. So does a sum above its width, an offset above 120, or a
partition SRAM access of a trial that falls inside a write window.

Timing
------

All edges follow the interface specification (sections "Tree and ring" and
"Sequencer"), counted from L, the edge at which beat 31 of a block's fourth
spectrum is sampled, or from i, the edge of a table read.

============================== =====================
Event                          Edge
============================== =====================
hole, no table read            L+11 to L+30
write window                   L+18 to L+33
block complete, pending        L+31
first read of its frame        L+31
partition SRAM access          i+4 and i+5
output beat loaded             i+9
credit from this beat sampled  i+11 (engine of the testbench)
that credit usable             i+14
============================== =====================

With the steady stream of the vectors (one spectrum every 144 edges) a
frame reads edges L+31 to L+541, and the next hole starts at L+587, so no
hole falls inside a frame. At 8 credits the 14-edge credit loop never
stalls a read, and at 7 it still does not. At 6 the frame slows down.

Special cases
-------------

A truncated frame always costs a skipped frame as well. When frame b is cut
at the first edge of the hole of block b+2, block b+1 is pending, but the
hole runs up to the completion of block b+2 at L+31, which then replaces
block b+1. For example, with 8 credits and an engine that holds every
credit until 20 edges after the hole of block 32, frame 30 reads 8 trials
and is truncated, block 31 is skipped and block 32 gets a full frame.
``FRAMES_TRUNCATED`` and ``FRAMES_SKIPPED`` then both read 1.

A frame can start one edge after the last read of the frame before, which
is when a pending block has waited for it. Its first read then comes one
edge later, two edges after the previous read, and ``FRAME_ACTIVE`` stays
high across the join.

Test vectors
------------

``model/gen_vectors.py`` writes the vectors of the top-level testbench to
``tests/cases/model_vectors/``. Every file begins with a comment line that
names the seed, and ``$readmemh`` skips it.

============ ===== ==========================================================
File         Lines Contents
============ ===== ==========================================================
tables.hex   1024  entry e of table p on line 256p+e, 12 hex digits (48 bits,
                   bits 47:44 zero)
spectra.hex  4096  one ``ch_data`` beat of 8 hex digits a line, 32 lines a
                   spectrum, 128 spectra
expected.hex 512   one output beat a line, 14 hex digits {``so_trial``,
                   ``so_sum``}
============ ===== ==========================================================

The tables hold random drifts and offsets, and entries 0 to 3, 128 and 255
carry the corner values (drift 15, offsets 0, 1, 119 and 120) in every
table. The spectra hold random 4-bit powers.

The testbench loads all four tables, sets CREDITS to 8 and ENABLE to 1, and
sends each spectrum as 32 back-to-back beats with ``ch_sof`` on beat 0, one
spectrum every 144 cycles. Its search engine returns each credit two cycles
after the beat. The first 30 blocks warm the tile up, and blocks 30 and 31
give two full frames, so the testbench compares 512 beats in order against
``expected.hex``. The generator runs the same scenario in the model at
cycle level and stops with an error unless both frames run without a skip,
a truncation or a hole, and unless every beat matches the trial sum taken
straight from the tree output.

To regenerate the files after a change to the model::

    python3 model/gen_vectors.py

``--seed`` picks other random data and ``--output`` another folder. The
model's tests run with ``python3 -m pytest model``. They include a check
that the committed vectors match what the generator writes.
