crossing-1
==========

Sign-off's crossing check on two layouts of the drop-in tile, to see that it
fails on the register port's old reset structure once its waivers are gone,
and passes on the repaired one with no waiver on those paths.

At 775e7bc the core reset port cleared the fabric's copy of the core state
and, through ``rst_n & hresetn``, both sides' handshake synchronizers, all
asynchronously. The sign-off files passed them with a ``reset`` entry whose
reason said that the port enters only reset synchronizers. Without that entry
and the one for ``hresetn``, the check fails on nine crossings
(``crossing-1/old_775e7bc.txt``):

.. code-block:: text

   FAIL  crossings    5 of 6 items passed, 10 s
           fail unlisted/func: 9 crossings with no [[crossing]] entry: hresetn (asynchronous) to
           u_reset.u_link_core.stage2 (clk), rst_n (asynchronous) to u_reset.u_link_core.stage2 (clk),
           rst_n (asynchronous) to u_reset.u_link_fabric.stage2 (hclk). ...

At 842f201 the fabric's copy of the core state is a plain synchronizer of the
clocked core reset, and the handshake reset is made on ``hclk`` edges and
passed to the core side through its synchronizer. The entries name those
structures, and every one is verified (``crossing-1/new_842f201.txt``):

.. code-block:: text

   PASS  crossings    9 of 9 items passed, 10 s

========================= ========= ===================================================
crossing                  775e7bc   842f201
========================= ========= ===================================================
``rst_n`` into ``clk``    unlisted  ``u_reset.u_core.stage1`` only, synchroniser
``rst_n`` into ``hclk``   unlisted  none
``hresetn`` into ``clk``  unlisted  none
handshake reset           (none)    ``u_reset.link_fabric_stage2`` into
                                    ``u_reset.u_link_core``, reset scheme
========================= ========= ===================================================

Both layouts are flow runs in scratch folders, not the released layout. The
whole sign-off runs of the new layout repeat the check (signoff-tile-15,
signoff-tile150-9, signoff-tilesq-2). Shift mode is not searched by the
check.
