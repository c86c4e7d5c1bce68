flat-timing-1
=============

The flat timing check times ``dedisp_tile`` with its four partitions read
from their own netlist and parasitics, one session for each mode and
corner. In this run the verdict of each session was taken over every
endpoint of both levels for the first time, and the tile's port budgets came
from its stand-alone SDC. ``make check-flat`` and ``make
check-flat-failing`` were run on commit 39e6713 with the changes to
``scripts/flat_timing.tcl`` and ``tools/checks.mk`` not yet committed. The
databases were those that sign-off passed in signoff-part-6 and
signoff-tile-6 (the SHA-256 of ``6_final.odb`` begins c287a4d0e510 for the
tile and b62878639af8 for the partition). The stand-alone SDC files were
written again for this run by the hand-off rules into the run's own build
folder, and they equal the shared build's copies line for line.

Cause and fix
-------------

Until now the verdict was the worst of the check's own path groups: register
to register inside each level, the three buses of each partition and the
search output. No group held the paths from the input ports or to the AHB
and scan outputs. Clean-2 therefore reported +1.072 ns at ``func`` slow,
while the tile's own worst path, ``ch_data[13]`` into the framer, had
+0.497 ns in sign-off. The committed SDC also measured its port budgets in
the session, and over the flat netlist the sign-off tool's procedure took
the mean clock arrival over the partitions' registers too. In this run's
clock tables that mean for ``clk`` is 2.888 ns against 2.818 ns over the
top's own registers at the slow corner, and 1.360 ns against 1.258 ns at the
fast corner.

Each session now takes its verdict from an unfiltered path search, which
must agree with the timer's own worst slack over all endpoints to 1 ps. The
groups stay as detail rows, next to new rows for the input and output ports.
Setup is judged at both corners. A session also fails on any endpoint
without a constraint, except the 18 AHB inputs that have no load.

The tile's budgets are read from the stand-alone SDC of the mode and corner.
There every budget names the register that the sign-off procedure picked on
the tile's own database with the corner's parasitics. That register belongs
to the top because the procedure skips hardened blocks, so the flat run
counts each budget from the same point as the tile's sign-off. The session
refuses an SDC that measures its budgets itself or reads another file.

The shift-mode SDC bounds ``rst_n`` into the partitions at 36.295 ns
(``u_part*/rst_n``). In the flat netlist these are module pins, where no
path ends, and the timer would drop the constraint with a warning. The
session instead applies the command to the cell that each pin's net meets
inside its partition (``u_partN/input1/A``, the partition's port buffer).
This is done after every other path is timed, because the timer cuts all
paths at an internal path-delay endpoint and the partitions' reset recovery
paths would otherwise go untimed. The report lists every command moved this
way. The shift-mode files hold no other such command.

Results
-------

Worst slack in ns over every endpoint, from the verdict lines of clean-2 and
of this run. The paths of this run are in the next section.

====== ===== ====== ============ =========== ==================== ===================
level  mode  corner clean-2      clean-2     flat-timing-1 setup  flat-timing-1 hold
                    setup        hold
====== ===== ====== ============ =========== ==================== ===================
tile   func  slow   1.072        0.314       0.443                0.263
tile   func  fast   2.077        0.047       1.789                0.070
tile   shift slow   3.071        0.314       3.071                0.263
tile   shift fast   6.109        0.047       6.109                0.070
part   func  slow   1.072        0.179       0.906                0.179
part   func  fast   2.816        0.045       1.403                0.045
part   shift slow   22.761       0.179       21.330               0.179
part   shift fast   23.376       0.045       22.719               0.045
====== ===== ====== ============ =========== ==================== ===================

::

  FLAT TIMING PASS: dedisp_tile func slow, worst setup 0.443 ns (ch_data[13] -> u_framer.beat_data[13]$_DFF_P_/D), hold 0.263 ns (scan_in[18] -> u_ahb.read_data[26]$_DFFE_PN0P_/SCD)
  FLAT TIMING PASS: dedisp_tile func fast, worst setup 1.789 ns (so_credit -> u_sequencer.credit_pin$_DFF_PP0_/D), hold 0.070 ns (scan_in[18] -> u_ahb.read_data[26]$_DFFE_PN0P_/SCD)
  FLAT TIMING PASS: dedisp_tile shift slow, worst setup 3.071 ns (u_ahb.request_index[0]$_DFFE_PP_/Q -> u_command.response[3]$_DFFE_PP_/D), hold 0.263 ns (scan_in[18] -> u_ahb.read_data[26]$_DFFE_PN0P_/SCD)
  FLAT TIMING PASS: dedisp_tile shift fast, worst setup 6.109 ns (u_ahb.request_index[0]$_DFFE_PP_/Q -> u_command.response[3]$_DFFE_PP_/D), hold 0.070 ns (scan_in[18] -> u_ahb.read_data[26]$_DFFE_PN0P_/SCD)
  FLAT TIMING PASS: tile, 4 sessions, report /var/cache/wexford/flatwork/flat_tile.txt

The tile's hold at the fast corner was the search output in clean-2
(0.047 ns). With its budget counted from the top's reference register the
search output has 0.152 ns, and the worst hold is now ``scan_in[18]`` into
the AHB read data. In shift mode the moved ``rst_n`` bound has 14.339 ns
(slow) and 17.616 ns (fast), worst into ``u_part1``.

Against sign-off
----------------

In every mode and corner the flat worst path of setup and of hold is the
tile's own worst path in signoff-tile-6, and no worst path enters a
partition. Slacks in ns:

===== ====== ===== ============= ============== ========== ==================================================
mode  corner check flat-timing-1 signoff-tile-6 difference path
===== ====== ===== ============= ============== ========== ==================================================
func  slow   setup 0.443         0.497          -54 ps     ``ch_data[13]`` to ``u_framer.beat_data[13]``
func  slow   hold  0.263         0.279          -16 ps     ``scan_in[18]`` to ``u_ahb.read_data[26]`` (SCD)
func  fast   setup 1.789         1.835          -46 ps     ``so_credit`` to ``u_sequencer.credit_pin``
func  fast   hold  0.070         0.079          -9 ps      ``scan_in[18]`` to ``u_ahb.read_data[26]`` (SCD)
shift slow   setup 3.071         3.111          -40 ps     ``u_ahb.request_index[0]`` to ``u_command.response[3]``
shift slow   hold  0.263         0.279          -16 ps     as in ``func``
shift fast   setup 6.109         6.152          -43 ps     as at the slow corner
shift fast   hold  0.070         0.079          -9 ps      as in ``func``
===== ====== ===== ============= ============== ========== ==================================================

The four setup differences are over 20 ps. To find their cause, the same
paths were timed again in this run, in flat sessions that read sign-off's inputs
one at a time in place of the flow's. These sessions are not part of the
check. Setup slack in ns:

===== ====== ============= ================ ================== ============ ==============
mode  corner flat-timing-1 sign-off's SPEF  and sign-off's     partitions   signoff-tile-6
                                            Liberty            as views
===== ====== ============= ================ ================== ============ ==============
func  slow   0.443         0.447            0.509              0.509        0.497
func  fast   1.789         1.795            1.834              1.834        1.835
shift slow   3.071         3.014            3.111              3.111        3.111
shift fast   6.109         6.090            6.152              6.152        6.152
===== ====== ============= ================ ================== ============ ==============

The flow's extraction and sign-off's own differ by -57 to +6 ps on these
paths. The larger part is the Liberty. The check reads the kit's Liberty, as
the flow's timing does, and for the cells that is revision 0.1.4. Sign-off
reads the platform's copies, revision 0.1.3 for the cells. On the
``ch_data[13]`` path the kit's library puts the clock 29 ps later at the
reference register and 30 ps earlier at the capture register, which makes
58 ps of the 62 ps. The data path and the setup time make the other 4 ps. The
partitions' Liberty views give the same figure as their netlists to 0.1 ps
in all four cases, so timing the partitions flat changes none of these
paths.

The remaining 12 ps at ``func`` slow is the reference register. The
stand-alone SDC was written in the router's session, where the register
nearest the mean arrival of the top's registers is
``u_adder.pipe_index[0]``, and sign-off picked ``u_framer.smp_data[83]``.
The two arrive 11 ps apart on sign-off's inputs and 13 ps apart on the
flow's, so the reference point agrees with the tile's sign-off to within
about 13 ps. At the fast corner both picked ``u_framer.buffer[541]``. The
two files name other ``hclk`` registers as well, which arrive within 1 ps of
sign-off's. The hold differences (9 and 16 ps) come almost whole from the
Liberty, and vanish on sign-off's inputs.

The partition's worst paths in signoff-part-6 are paths of its ports against
its own budgets, which the flat run replaces with the real paths through the
top. These were read from the same sessions of this run:

===== ====== ===== ================================== ============== ============================================== =============
mode  corner check signoff-part-6 worst path          signoff-part-6 same path in the flat tile                     flat-timing-1
===== ====== ===== ================================== ============== ============================================== =============
func  slow   setup ``sample_beat[28]`` to             1.054          on through ``u_part0`` to the tile's           1.947
                   ``scan_out[3]``, 5.9 ns budget                    ``scan_out[3]``, 3.136 ns budget
func  slow   hold  ``smp_data[22]`` to                0.239          from ``u_framer.smp_data[86]`` into             0.718
                   ``sample_beat[22]``, 0 ns budget                  ``u_part2``
func  fast   setup as at the slow corner              1.463          as at the slow corner                          3.365
func  fast   hold  as at the slow corner              0.075          as at the slow corner                          0.167
shift slow   setup ``rst_n`` to ``held[117]``         21.433         through the top's reset tree into              15.570
                   (recovery)                                        ``u_part1``, 39.765 ns bound
shift fast   setup as at the slow corner              22.771         as at the slow corner                          20.146
===== ====== ===== ================================== ============== ============================================== =============

Every difference here is over 20 ps, and every one comes from the budget:
the partition's port budget is a bound for any top, and the flat run times
the top that was built. Register to register inside the partitions, the flat
run gives 1.072 ns at ``func`` slow against 1.208 ns in sign-off (an SRAM
read into ``first_word[21]``). On sign-off's inputs the partition alone gives
1.197 ns on that same path, so this difference too is the Liberty and the
extraction.

The partition timed alone (``check-flat-part``) reads the committed SDC,
and its figures differ from signoff-part-6 by -148 ps (``func`` slow
setup), -60 ps (``func`` slow hold and ``func`` fast setup), -30 ps
(``func`` fast hold), -103 ps (``shift`` slow) and -52 ps (``shift``
fast). On sign-off's extraction and Liberty every figure comes within 1 ps
of sign-off except setup in ``func`` mode, which stays 92 ps (slow) and
39 ps (fast) short. That setup is ``scan_out[3]`` against its output budget,
and in the router's session the sign-off procedure picks another reference
register than in sign-off (``g_subband[0].u_subband.shift[1]`` on sign-off's
inputs, against ``g_subband[1].u_subband.u_tree.u_group.g_drift[2].delayed[4]``),
which is captured 0.14 ns earlier in the setup check, less 0.05 ns of
pessimism removal.

Failing case
------------

``tests/cases/flat_bad_budget.sdc`` is read after the stand-alone SDC and
adds a 12 ns budget on ``ch_data[13]``, past the next edge with or without
the tree's latency. ``make check-flat-failing`` passes only when the session
fails with a negative setup slack from that port:

::

  FLAT TIMING FAIL: dedisp_tile func slow, worst setup -5.046 ns (ch_data[13] -> u_framer.beat_data[13]$_DFF_P_/D), hold 0.263 ns (scan_in[18] -> u_ahb.read_data[26]$_DFFE_PN0P_/SCD), setup misses
  FLAT TIMING REFUSES: flat_bad_budget.sdc fails the session on ch_data[13]

With an empty file in its place the target failed, and with the committed
SDC in place of the stand-alone one the session stopped with
``FLAT TIMING FAIL``, as intended.

Not checked
-----------

The typical corner is not timed flat, although the stand-alone SDC now
exists for it. The moved ``rst_n`` bound is measured at the input of the
partition's port buffer, with no margin at the pin, whereas the tile's
sign-off subtracts the partition view's setup at ``rst_n`` (about 0.89 ns).
It reads 14.339 ns here against 13.445 ns in sign-off. The check keeps the
kit's Liberty, as the flow does, so its figures stay 9 to 54 ps below
sign-off's on these databases. The partition timed alone still counts its
budgets from a reference register that sign-off does not pick.
