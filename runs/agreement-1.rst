agreement-1
===========

On release 2.0 the flow's final setup figure for the top was 58 ps above
sign-off's at 6.667 ns (+0.246 ns on flow run speed-4 against +0.188 ns in
signoff-tile150-1), on the credit return ``so_credit`` into ``credit_pin``.
This record traces the whole difference, gives the fixes, and follows the
layout through the nine flow runs (speed-5 to speed-13) that the fixes took.
speed-13 is the layout of release 2.0.1.

Causes
------

Every figure below comes from a query session on speed-4's final database
unless it names another run.

The port budgets count from a reference register, the one whose clock
arrival is nearest the mean, and the constraints pick it when they are read
(*Wexford-DEDISP plan*, Port budgets). Two things made the flow pick another
register than sign-off.

1. Every stage read its constraints before its wires. The finish stage read
   them on a database without parasitics and only then read the extracted
   SPEF, so the register was ranked by arrivals without any wire delay. It
   picked ``u_framer.buffer[391]``, whose arrival at the slow corner is
   2.225 ns, 60 ps before the mean.
2. The flow loads the slow and fast corners together, and ``at_mean_arrival`` then
   picks the register nearest the mean at both. With the wires loaded first,
   it picked ``u_framer.smp_data[21]`` (2.300 ns). Sign-off times setup with
   the slow corner alone and picked ``u_framer.buffer[561]``.

================================================ ========================= ===============
session on speed-4's final database              reference register        ``so_credit``
================================================ ========================= ===============
constraints before wires, both corners (flow)    ``u_framer.buffer[391]``  +0.246
wires first, both corners                        ``u_framer.smp_data[21]`` +0.171
wires first, slow corner alone                   ``u_framer.buffer[560]``  +0.186
sign-off (signoff-tile150-1)                     ``u_framer.buffer[561]``  +0.188
================================================ ========================= ===============

The first cause accounts for 75 ps and the second for 15 ps the other way,
which leaves 2 ps between the flow and sign-off once both are mended. The
32 ps given in the speed-1 record compared two registers at different
times, and the "other 26 ps" were the same cause.

Two more differences showed once the reference matched (speed-5 against a
timing-only sign-off run on its databases):

3. The router's own extractor reads more wire capacitance than OpenROAD's
   with the same rules on the same layout, and sign-off extracts with
   OpenROAD. Over the 9,564 nets of speed-5's top, sign-off's typical SPEF
   holds 0.981 of the flow's capacitance (median 0.977, tenth percentile
   0.922, ninetieth 1.002). An OpenROAD session on the flow's DEF gave
   exactly sign-off's figures. On the register port's crossing from
   ``u_ahb.request_index[0]`` to ``u_command.response[2]``, which runs
   through two weak gates with 1.6 ns slews, this made 47 ps (+0.018 ns in
   the flow, +0.065 ns at sign-off).
4. The flow's reports include its extra hold margin of 0.1 ns at the SRAMs
   (``SRAM_HOLD_SLACK_MARGIN``), which sign-off does not apply. The
   partition's shift-mode hold read +0.008 ns in the flow against +0.052 ns
   at sign-off.

Fixes
-----

- A stage reads its constraints again after every change of its wires: after
  each estimate that precedes repair or reports, and whenever it reads an
  extracted SPEF (``flow/common/read_platform.tcl``).
- With several corners loaded, the port budgets count from the register
  nearest the mean at the first corner of ``CORNERS``, the slow one
  (``constraints/port_reference.sdc``). A session with one corner, as every
  sign-off session is, still takes ``at_mean_arrival``'s register.
- Extraction after routing, after the ECO and at the end runs in OpenROAD on
  a DEF that the stage writes (``flow/common/extract.tcl``), and the stage
  reads the SPEF back.
- Final timing of each level at each grade is taken as sign-off takes it,
  without the SRAM margin (``flow/common/grade_timing.tcl``), and ``make
  check-flow-agreement`` compares the worst setup and hold of the flow with
  sign-off's report for all four configurations. It fails above 10 ps, and
  fails on a copy of the flow's reports with 50 ps more setup (``make
  check-flow-agreement-refuses``).

The layout moved
----------------

With the true reference the port paths lost the 60 ps that the flow had
counted in their favour, the repair changed, and the new partition views
moved the top's placement. The new placements exposed a weakness of the
partitions' clock taps. A partition needs its clock pin about 1.47 ns
(its insertion delay at the slow corner) before the mean of its
neighbours, and it may tap only a tree net that arrives before that aim and
has room for one more load. On speed-6 no tree net arrived before u_part0's
aim of 0.552 ns, so the clock tree stage stopped. The same placement in
speed-8 shows why: the tree's root buffer stood 578 um from the ``clk`` pin
and its output arrived at 0.81 ns.

=========== ================================================ ====================== ==================
flow run    change                                           top, setup / hold      partitions against
                                                             (flow, 6.667 ns)       their neighbours
=========== ================================================ ====================== ==================
speed-5     reference after the wires, at the slow corner    +0.018 / +0.077        not recorded
speed-6     extraction in OpenROAD                           tree stage stopped     \-
speed-7     the ``clk`` port's net may be tapped             +0.058 / +0.088        not recorded
speed-8     links from the port's net only through a chain   +0.258 / +0.068        +0.06 to +0.56 ns
speed-9     a macro root buffer beside the tree's root       tree stage stopped     \-
speed-10    the macro root buffer at the ``clk`` pin         +0.338 / +0.062        +0.34 to +0.92 ns
speed-11    flops' tree delayed until the latest partition   +0.002 / +0.026        -0.06 to +0.27 ns
            is within 0.05 ns of its aim (8 ``buf_2``)
speed-12    no tap on that delay, ``buf_4`` delay cells      +0.001 / +0.072        -0.36 to +0.10 ns
speed-13    repair keeps 30 ps of setup                      +0.095 / +0.097        -0.06 to +0.10 ns
=========== ================================================ ====================== ==================

speed-7 tapped the port's net directly, and the long links loaded the
port's driver so much that the root buffer took 1.08 ns. speed-8 let the
port's net feed links only through a chain that starts beside the pin. The
link from the pin at the south-west corner to u_part0 at the north end was
then so long that u_part0 came 0.56 ns after its neighbours.
speed-10 gave the partitions a ``sg13g2_buf_16`` at the pin (the macro
root), but the tree of speed-10 was faster and the partitions came up to
0.92 ns late. speed-11 therefore delays the flops' tree, with buffers in
front of its root buffer, until the latest partition is within 0.05 ns of
its aim, and links every macro again. Macros then tapped the delay itself,
which loaded it, and the tree's latency grew to 3.5 ns. speed-12 keeps
taps off the delay. Its top had +0.001 ns of setup in the flow, on
``so_credit``, where hold repair had put three delay cells, and sign-off
read -0.002 ns. speed-13 lets repair keep 30 ps of setup
(``SETUP_SLACK_MARGIN``). On speed-13 the tree's nets arrived in time for
every partition, so neither the macro root nor the tree delay was needed,
and both are removed again when unused. The partitions came within 0.1 ns of
their neighbours, closer than release 2.0's (-0.05 to +0.11 ns).

Flow against sign-off on speed-13
---------------------------------

``make check-flow-agreement`` compares the flow's final timing of speed-13
(``6_final_timing_<grade>_scenes.txt`` of each level) with the sign-off
runs of the same databases: signoff-part150-2, signoff-part-8,
signoff-tile150-3 and signoff-tile-9. Worst setup and hold over both modes
and corners, in ns:

==================== ====== ======= ======== ====== ==========================
configuration        check  flow    sign-off diff   verdict
==================== ====== ======= ======== ====== ==========================
dedisp_part_150mhz   setup  +0.107  +0.109   -0.002 agrees
dedisp_part_150mhz   hold   +0.058  +0.054   +0.004 agrees
dedisp_part          setup  +0.944  +1.041   -0.097 named cause 5
dedisp_part          hold   +0.058  +0.054   +0.004 agrees
dedisp_tile_150mhz   setup  +0.095  +0.093   +0.002 agrees
dedisp_tile_150mhz   hold   +0.097  +0.035   +0.062 named cause 6
dedisp_tile          setup  +0.501  +0.499   +0.002 agrees
dedisp_tile          hold   +0.097  +0.035   +0.062 named cause 6
==================== ====== ======= ======== ====== ==========================

Five of the eight figures agree within 4 ps, and shift-mode setup within 3 ps
at every corner. The other three have two causes, which
``flow/agreement_causes.txt`` names, each with a bound that the check holds
it to:

5. On an output port, the router's timer counts the budget from the
   reference register's early arrival and gives clock reconvergence credit,
   while sign-off counts it from the register's late arrival. On
   ``scan_out[0]`` of the partition at 127.5 MHz the two arrivals lie
   144 ps apart and the credit is 48 ps, which makes the 97 ps. At 150 MHz
   the partition's worst path is the SRAM read, which has no port budget,
   so the figures agree there. The flow is the more pessimistic.
6. With both corners loaded, the flow counts every port budget from the
   register nearest the slow corner's mean, also at the fast corner. Sign-off
   takes the fast corner's own register at the fast corner. On
   ``scan_in[13]`` into u_part3 the fast arrivals of the two registers
   (``u_tables.trl_offset[25]`` and ``u_framer.buffer[346]``) lie 106 ps
   apart, and the flow reads +0.141 ns of hold where sign-off reads
   +0.035 ns. Here the flow is the more optimistic, so hold repair did not
   see the 35 ps that sign-off leaves. Separate references for ``-max`` and
   ``-min`` in the flow would remove it, and were not tried.

The check fails on a difference beyond 10 ps that no row names, on a
difference beyond a row's bound, and on a row whose difference is within
10 ps.

Not done
--------

- The 0.274 ns between the flow and sign-off on speed-7's top was not
  traced, since that layout was not kept.
- The macro root and the tree delay were tried only on the layouts above.
  Neither is used on speed-13.
