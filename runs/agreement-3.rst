agreement-3
===========

``make check-flow-agreement`` on flow run base-3 against its sign-off runs
signoff-part-11, signoff-part150-6, signoff-tile-13 and signoff-tile150-7. The
table is ``runs/agreement-3/flow_agreement.txt``.

Release 2.1's flow read setup 98 ps (partition) and 175 ps (top) worse than
sign-off on output paths, because the router's timer counts an output budget
from the reference register's early arrival less its reconvergence credit,
where sign-off counts it from the late arrival (agreement-2). The flow's
sessions now give each output budget against the clock's own edge, less the
reference register's late arrival at the slow scene (``output_budget`` in
``constraints/port_reference.sdc``); sign-off's sessions read the same
constraints as before.

=================== ====== ======= ======== ==========
configuration       check  flow    sign-off flow less
                                            sign-off
=================== ====== ======= ======== ==========
dedisp_part_150mhz  setup  +0.181  +0.183   -0.002
dedisp_part         setup  +1.046  +1.047   -0.001
dedisp_tile_150mhz  setup  +0.327  +0.331   -0.004
dedisp_tile         setup  +0.810  +0.811   -0.001
dedisp_part_150mhz  hold   +0.079  +0.080   -0.001
dedisp_tile_150mhz  hold   +0.102  +0.050   +0.052
=================== ====== ======= ======== ==========

Setup agrees within 4 ps at both levels and grades, so the setup rows of the
causes file were removed. The top's hold is 52 ps kinder in the flow, which is
new: the worst hold in sign-off is the input ``scan_in[15]`` into
``u_part3`` (+0.0496 ns at the fast corner), whose budget counts from
``u_framer.buffer[984]``, a register behind one of the spectrum buffer's
clock gates, at 0.834 ns. The flow's fast scene, with both corners loaded,
picks a register that arrives at 0.944 ns, and reads +0.160 ns on the same
path. The row is named with a bound of +0.060 ns. The difference was not
removed in this release; the flow's hold repair therefore does not see the
last 52 ps of that input, and sign-off's +0.050 ns is the figure that holds.
