agreement-4
===========

``make check-flow-agreement`` on flow runs base-4 and square-1 against their
sign-off runs signoff-part-12, signoff-part150-8, signoff-tile-14,
signoff-tile150-8, signoff-partsq-2 and signoff-tilesq-1. The table is
``runs/agreement-4/flow_agreement.txt``.

Each scene of a flow session now has a mode of its own, whose constraints
are read with that scene's clock arrivals, and the reference register of
the port budgets leaves out every block master, as sign-off's sessions do.
The flow's final timing then agrees with sign-off's within 1 ps on all 60
figures (six configurations, each level's worst setup and hold, and setup
and hold in each of its four scenes), against differences of up to 881 ps in
a scene and 52 ps on a binding figure at agreement-3. The causes file holds
its header alone. ``make check-flow-agreement-refuses`` fails as it should
on both of its edited copies (200 ps more setup at the top, and 50 ps more in
the partition's fast scene alone).
