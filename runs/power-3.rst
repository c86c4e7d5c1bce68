power-3
=======

Release 3.0's power at the sustained workload and the typical corner, broken
down by ``make power-breakdown`` as power-2 did, on the signed-off layouts
of flow runs base-4 (the drop-in) and square-1 (the derivative), both at
127.5 MHz: signoff-tile-14 and signoff-part-12 against signoff-tilesq-1 and
signoff-partsq-2. Each breakdown equals sign-off's ``power_mw`` to 0.00%.
The generated reports of all six configurations are in ``runs/power-3/``.

Drop-in and derivative at 127.5 MHz (mW):

============================== ========= ==========
figure                         drop-in   derivative
============================== ========= ==========
tile                           31.157    31.768
partition                      6.074     6.167
top's own instances            6.860     7.100
partition: SRAM 512x32         3.583     3.581
partition: clock network       1.435     1.546
partition: other sequential    0.548     0.536
partition: synthesized logic   0.308     0.320
partition: repair buffers      0.181     0.167
top: SRAM 256x48               1.982     1.981
top: clock tree                1.708     1.984
top: flip-flop clock           1.326     1.325
top: other sequential          1.185     1.206
top: repair buffers            0.261     0.186
top: hold buffers              0.064     0.087
============================== ========= ==========

The derivative takes 0.61 mW (2.0%) more than the drop-in. Its partition's
clock network takes 0.11 mW more, as its tree spans the wider rows, and its
top's clock tree 0.28 mW more, with the tables split over two columns and
the partitions' clock links longer. The SRAMs, whose accesses are the same,
and the logic barely move. The drop-in itself takes 31.16 mW at 127.5 MHz
and 33.15 mW at 150 MHz, against 30.72 and 32.65 mW at release 2.2
(power-2), within the goals of 44.89 and 49.92 mW that its sign-off files
hold.

Static IR drop from the same runs: the derivative's top 0.119% and its
partition 0.045%, against the drop-in's 0.159% and 0.030%.
