eco-1
=====

Release 1.2 adds the credit check (the depth, dropped pulses and
``CREDIT_ERROR``, Wexford-DEDISP interface, Credits) to the routed top of
release 1.1 by a functional ECO. The released RTL, constraints and layout
scripts are unchanged, so ``make`` still builds release 1.1's databases. The
RTL change is ``eco/rtl.patch``, applied to a copy under ``build/eco/src``
and synthesized there with the release's script. ``make eco`` then runs
``scripts/eco_patch.py`` and the stage ``flow/eco/eco1.tcl`` on
``build/tile/6_final.odb``. The figures below are from commits be713fe
(signoff-eco-1) and ab99020 (signoff-eco-2, the kept patch), on the release
1.1 top of signoff-tile-7 (the tile's ``6_final.def`` is the ``[frozen]``
start).

How the patch is found
----------------------

Both netlists are simulated with the same random values on registers, ports
and macro outputs (16,384 patterns, half of them with every bus bit k drawn
from one shared value, so that two buses often meet and an equality compare
switches). Nine registers changed their next state, the eight bits of the
credit count and ``u_command.response[2]``, and nine are new. A first attempt
copied every changed register's whole cone and needed 124 cells. Two changes
brought that down:

- The RTL patch keeps the count's logic as released and gates the pulse
  instead (``credit_add`` becomes ``credit_returned & ~credit_excess``), so
  one old net, the count's increment condition, can take a new driver.
- The patch looks for such a net first. For every net in the fan-in of the
  changed registers it computes the values that the net must carry for all
  registers behind it to match, and searches the new netlist for a net with
  those values. Moving the loads of ``_02885_`` fixes all eight count bits
  (17 cells).
- The STATUS bit's new next state only adds ones to the old (a STATUS read
  with ``CREDIT_ERROR`` set). signoff-eco-1 fixed it inside the read mux by
  moving the loads of ``_01006_`` (5 cells). The kept patch instead puts an OR
  gate at the register's input, fed by the old next state and by an AND of
  ``CREDIT_ERROR`` with three old nets (the read's decode), which the patch
  finds by searching products of up to four such signals.

The new registers' cones are copied, stopping at every net equal to one of
the routed netlist. Each copied load takes an equal net only while that net
has room under the fanout limit of 8. The first sign-off of the patch
(eco1_a) failed the electrical check because the first-configuration net had
taken 18 loads. Since then a gate is copied afresh where no equal net has
room. The patched netlist is simulated again and compared with the new one at
all 2,403 registers and outputs. ``make eco-patch-refuses`` leaves the STATUS
bit unpatched, and the comparison must then fail on that register.

The nine new flip-flops are scan flip-flops, inserted after
``u_sequencer.credits[0]`` in chain 17 (1,063 flip-flops, now 1,072). Their
reset and scan enable come from nets of nearby flip-flops with room under the
fanout limit. The count's leaf clock net has 7 sinks and room for one, so
``credit_depth[0]`` joins it. The other eight hang on one new leaf buffer
(``eco1_clkbuf_leaf``, the same ``sg13g2_buf_4`` as the count's leaf) on the
same parent net, which had 7 loads.

Placement and routing
---------------------

Every cell of the release is locked while the new cells are legalized,
and only the nets whose pins changed are routed again. New gates start at the
median of the gates that they join. In the first runs, new gates of the
STATUS bit were pulled towards the new ``CREDIT_ERROR`` flip-flop beside the
count and towards a table's read-data register 235 um south. The register
port's request path from ``hclk`` into the STATUS bit then crossed that
distance twice, and its slack at the slow corner fell to 0.76 ns. New
flip-flops and macros no longer pull logic, since their paths start a whole
cycle early, which gave 1.52 ns. In signoff-eco-1 that path still lost
0.85 ns in shift, where it is the worst path. The input patch of the STATUS
bit takes the new term off that path, which now keeps +2.387 ns. A repair
step (only on new cells and nets, with every release cell and net held) aims
at release 1.1's setup slack less 0.05 ns. It upsized one new gate in
signoff-eco-1 and found nothing to do in signoff-eco-2.

.. figure:: ../doc/images/eco1.png
   :width: 300

   The 67 cells of signoff-eco-2 (red) over the release's layout (grey), in a
   window of 146 x 550 um east of the partitions: the count's and the depth's
   logic at the bottom, beside the sequencer, and the STATUS bit's three gates
   further north, beside the register port's response register. Drawn by
   ``make eco-picture`` (``flow/eco/picture.py``).

Results
-------

Sign-off on the ECO's configuration, ``signoff/dedisp_tile_eco1.toml``:

============================ ==================== ==================== ==================== =========
figure                       release 1.1          signoff-eco-1        signoff-eco-2 (kept) goal
                             (signoff-tile-7)
============================ ==================== ==================== ==================== =========
cells added, removed, moved  \-                   70, 2, 0             67, 1, 0             80, 20, 0
nets rerouted (sign-off)     \-                   203                  193                  recorded
setup, func, slow            +1.022 ns            +1.022 ns            +1.022 ns            >= 0.971
setup, func, typical         +1.618 ns            +1.618 ns            +1.618 ns            >= 1.568
setup, func, fast            +1.952 ns            +1.952 ns            +1.952 ns            >= 1.901
setup, shift, slow           +2.424 ns            +1.574 ns            +2.387 ns            >= 2.374
setup, shift, typical        +4.655 ns            +4.246 ns            +4.633 ns            >= 4.605
setup, shift, fast           +5.898 ns            +5.665 ns            +5.882 ns            >= 5.848
hold, slow/typ/fast          +0.337, 0.181, 0.100 the same             the same             0.05 less
power, sustained workload    48.6 mW              48.7 mW              48.7 mW              \-
placed cells                 9,195                9,263                9,261                \-
============================ ==================== ==================== ==================== =========

In the first full run (eco1_d) every check passed but the record, which had
no row for the ECO yet. signoff-eco-1 then gave SIGNOFF PASS with the
shift-mode setup goals recorded without a bound, since the STATUS bit's
request path from ``hclk`` had lost 0.85 ns. signoff-eco-2, on the kept
patch, gives SIGNOFF PASS with every goal bounded, and its record replaced
that of signoff-eco-1. Equivalence of the final netlist with the new
synthesis, the frozen check (ports, pins, pin order, outline, placement and
clock tree, with the removed gate and the ten new clock sinks excepted by
name), DRC, LVS and antennas all pass.

The project's own checks on the ECO database:

====================================== ====================================================
check                                  result
====================================== ====================================================
scan shift (``make check-eco-scan``)   19 chains, 21,837 flip-flops, chain 17 1,072 (+9)
reset, four states                     control outputs, ``credit_error`` and
                                       ``credit_depth`` known after reset, netlist and RTL
flat timing, both levels               func slow +0.962 ns, func fast +1.919 ns
                                       (release 1.1: +0.961, +1.919); shift slow
                                       +2.300 ns (2.339), shift fast +5.826 ns (5.848);
                                       hold +0.306 and +0.077 ns
equivalence, final netlist and RTL     proved equivalent
landing gate                           7 layout items, none failing
hand-off views                         written from the ECO's database, every check
                                       passes, SDC sessions within 1 ps
strict antenna deck (antenna-eco)      no marker on the ECO's GDS
====================================== ====================================================

What was not done
-----------------

The patch's search rests on random
simulation. The proofs that cover it are sign-off's equiv check and the
project's equivalence proof against the patched RTL.
