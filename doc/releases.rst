Releases
========

A release is a commit of the main branch. Its entry names that commit, the
commit of the design that was signed off (the RTL, constraints, flow and
sign-off files), the runs that sign it off and what is still open. Commits
between the two change documents, comments and run records only. The runs are
described in the runs table (Runs).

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
