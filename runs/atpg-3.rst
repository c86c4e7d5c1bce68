atpg-3
======

The ATPG (``atpg/``) on the final netlists of base-6 and square-3, the
layouts of the fabric-reset repair: each product's tile with its partition,
with seed 1, abort limit 64 and 6 engine processes, as ``make`` runs it. The
drop-in ran beside three partition sign-off runs in 29 min, and the
derivative beside the sign-off runs of the tops in 31 min. The partitions'
netlists are release 3.0's, and their reports equal atpg-2's. The reports
are in ``runs/atpg-3``, written by the ATPG itself.

=============== ======== ========= =========== =========== ===========
run             patterns test time stuck-at    transition  simulated
                         (25 MHz)  test cov.   test cov.
=============== ======== ========= =========== =========== ===========
drop-in tile    1154     56.5 ms   96.67%      65.29%      1154, pass
derivative tile 1159     56.8 ms   96.92%      65.33%      1159, pass
partition       463      22.7 ms   97.16%      64.64%      463, pass
derivative      449      22.0 ms   97.30%      65.16%      not run
partition
=============== ======== ========= =========== =========== ===========

Every pattern of both tiles and of the drop-in's partition passed in the
simulator on its final netlist with the kit's cell and SRAM models
(``*_simulation.txt``), in ``make checks`` of checks-3.3. Of the 20 faults
planted at each level from those the ATPG calls DT, all 20 failed their
pattern, and the five UT or AU faults planted at each level passed
(``*_planted.tsv``). At the drop-in the draw first took a spare cell's
unconnected output, which cannot be planted, and the check failed on it.
Since a5d700f such a fault is recorded and replaced by the next draw, and
the drop-in's check then passed on the same build.

Against atpg-2, the drop-in has 45 more patterns and 0.12 points less
stuck-at test coverage, and the derivative 19 more patterns and 0.08 points
more. Transition test coverage moved by +0.01 points at both. The repair
adds one gate, whose ``hresetn`` input ``test_mode`` holds off in every
capture; the rest of the change comes with the new layouts (the drop-in's
top has 14,360 um2 more cells than base-5's). Release 3.1's goals of 98% and 90% stay missed for the same causes
(``goals.txt``).
