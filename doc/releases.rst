Releases
========

A release is a commit of the main branch. Its entry names that commit, the
commit of the design that was signed off (the RTL, constraints, flow and
sign-off files), the runs that sign it off and what is still open. Commits
between the two change documents, comments and run records only. The runs are
described in the runs table (Runs).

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
