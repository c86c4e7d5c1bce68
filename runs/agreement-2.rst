agreement-2
===========

Run record agreement-1 left two causes between the flow's final timing and
sign-off's. This record gives their fixes or their bounds on the base of
release 2.1, flow run base-2 at commit 1fae28f, against signoff-part-9,
signoff-part150-3, signoff-tile-10 and signoff-tile150-4.

Hold at the top
---------------

The flow loads the slow and fast corners in one session, and it counted every
port budget, the minimum delays too, from the register nearest the mean at
the slow corner. Sign-off's fast session counts them from the register
nearest the mean at the fast corner, up to 106 ps away, so the flow's hold on
port paths was up to 75 ps too kind. The constraints now set each port's
minimum delays apart from its maximum ones (``set_input_delay ... -min
-add_delay`` against ``port_reference clk min``), and in the flow the minimum
delays count from the fast corner's register. Sign-off, one corner a session,
gets the same register for both.

The first run with this change (base-1) showed hold misses of up to 1.7 ns
on every port of the partition after the clock tree: the port delays of the
constraints' first reading, taken before the tree with no reference
register, stayed beside the new ones. ``read_constraints`` now unsets each
clock's input and output delays before it reads a mode again.

On base-2 the top's hold equals sign-off's at both grades, +0.074 ns, and
the partition's equals it at +0.055 ns.

Setup at the output budgets
---------------------------

The flow's setup is pessimistic at both levels, by 98 ps in the partition at
127.5 MHz and 175 ps at the top at both grades. Both come from an output
budget, whose check the router's timer counts from the reference register's
early arrival less clock reconvergence credit, where sign-off takes its late
arrival:

=========== ================================ ============ =========== ======== ==========
level       path                             early, late  credit      found    bound
=========== ================================ ============ =========== ======== ==========
partition   ``scan_out[0]``                  1.572, 1.737 0.068       -0.098   -0.110
top         ``scan_out[12]`` from ``u_part3`` 2.653, 2.932 0.106       -0.175   -0.190
=========== ================================ ============ =========== ======== ==========

The timer cannot follow sign-off here. Since the flow's figure is the worse
one, repair aims above sign-off's own figure on these paths, so the repair
target covers the bound. ``flow/agreement_causes.txt`` names both, and ``make
check-flow-agreement`` passes with every other figure within 16 ps:

.. code-block:: text

   dedisp_part_150mhz   setup    +0.079    +0.080   -0.001  agrees
   dedisp_part_150mhz   hold     +0.055    +0.055   -0.000  agrees
   dedisp_part          setup    +0.845    +0.943   -0.098  cause: ...
   dedisp_part          hold     +0.055    +0.055   -0.000  agrees
   dedisp_tile_150mhz   setup    +0.035    +0.210   -0.175  cause: ...
   dedisp_tile_150mhz   hold     +0.074    +0.074   +0.000  agrees
   dedisp_tile          setup    +0.739    +0.914   -0.175  cause: ...
   dedisp_tile          hold     +0.074    +0.074   +0.000  agrees

``make check-flow-agreement-refuses`` raises the top's setup by 200 ps, past
its sign-off figure, and the comparison must fail; it does. A raise of 50 ps,
the earlier case, now stays inside the pessimistic bound.

One effect of the nearest-mean choice remains. A change of wiring can move
the mean by a few femtoseconds and make another register the nearest, whose
arrival at the other corner differs by up to 0.1 ns. In the flow, where the
fast corner's setup counts from the slow corner's register, the ECO of run
record eco-2 moved that figure by 96 ps in one trial. Sign-off, which takes
each corner's own register, did not move (signoff-eco-3).
