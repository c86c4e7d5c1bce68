atpg-2
======

The ATPG (``atpg/``) on the final netlists of base-5 and square-2, the
layouts of the repaired RTL: each product's tile with its partition, and
each partition alone, with seed 1, abort limit 64 and 6 engine processes, as
``make`` runs it. Both tiles ran side by side with sign-off runs on the same
machine, the drop-in in 57 min 44 s and the derivative in 57 min 18 s. The
partitions' netlists are release 3.0's, and their runs give the same figures
as before at 6 processes. The reports are in ``runs/atpg-2``, written by the
ATPG itself.

=============== ======== ========= =========== =========== ===========
run             patterns test time stuck-at    transition  simulated
                         (25 MHz)  test cov.   test cov.
=============== ======== ========= =========== =========== ===========
drop-in tile    1109     54.3 ms   96.79%      65.28%      1109, pass
derivative tile 1140     55.8 ms   96.84%      65.32%      1140, pass
partition       463      22.7 ms   97.16%      64.64%      463, pass
derivative      449      22.0 ms   97.30%      65.16%      not run
partition
=============== ======== ========= =========== =========== ===========

Every pattern of both tiles and of the drop-in's partition passed in the
simulator on its final netlist with the kit's cell and SRAM models
(``*_simulation.txt``), in ``make checks`` of checks-3.2. Of the 20 faults
planted at each level from those the ATPG calls DT, all 20 failed their
pattern, and the five UT or AU faults planted at each level passed
(``*_planted.tsv``). The partition's STIL with its first expected bit flipped
failed on that bit (``part_flipped.txt``), and the five small cases passed
with the planted wrong class failing (``cases.txt``).

Against atpg-1, the tiles have 13 and 18 more patterns and 3,526 and 2,358
more faults, from the sequencer's offset raise, the register port's new
reset structure and the ECO stage's buffers. Stuck-at test coverage rose by
0.08 and 0.14 points and transition by 0.06 and 0.03 points. Release 3.1's
goals of 98% and 90% stay missed for the same causes (``goals.txt``): the
SRAM shadow, ``test_mode`` holding the clock gates open and the resets
bypassed, and for transition faults the held scan enable and the held tile
ports.
