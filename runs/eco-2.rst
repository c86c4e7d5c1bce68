eco-2
=====

Release 2.1 makes ``CREDIT_ERROR`` write-one-to-clear (Wexford-DEDISP
interface, Credits and Register port, as patched by ``eco/interface.patch``)
in the metal layers of the base's routed top, flow run base-2 at commit
1fae28f. Every base layer stays as that layout has it. The base's RTL, bench,
model and interface document are unchanged. The change is carried by
``eco/rtl.patch``, ``eco/model.patch``, ``eco/tb.patch`` and
``eco/interface.patch``, applied to copies under ``build/eco/src``. ``make
eco`` synthesizes the patched top, finds the patch with
``scripts/eco_patch.py`` and runs ``flow/eco/eco2.tcl`` on
``build/tile/6_final.odb``. The figures below are from commit 7f8b2c9 (runs
signoff-eco-3 and signoff-eco150-1).

How the patch is found
----------------------

Both netlists are simulated on 16,384 patterns of the same random values on
ports, registers and macro outputs. A quarter of the patterns carry a word
transfer to one of the register addresses or to a table word, in the address
phase and in the data phase, because random patterns alone almost never meet
one address. Seven registers changed their next state: the register port's
state (three bits), ``ahb_readyout``, ``ahb_resp``,
``u_ahb.request_data[24]`` and ``u_sequencer.credit_error``. No register is
new.

A first patch that trusted the patterns alone passed its own comparison, but
sign-off's rtl check found five registers of the register port still
different from the RTL, and the bench failed on the final netlist. Since then
z3 proves each reused net equal to the new one, and proves the patched
netlist equal to the new synthesis at all 157 registers and outputs that the
patch reaches. A changed register takes its new term at its input, as an OR
or AND with a product of old nets, where one exists. The product is found
greedily on the patterns and corrected on z3's counterexamples, so the
decode of a STATUS write stays a few gates deep. Gates that no spare group
holds are rebuilt from spare masters (a ``nand3`` is a ``nand4`` with one
input doubled, for example), a port's own net is never read (its buffer's
output is), and a register net that the patch would take over the fanout
limit hands one load to a spare buffer.

The first mapping, on base-1, tapped a ``nand3_1`` on the register port's
response path 140 um from the nearest spare group and cost that path 0.8 ns
at 150 MHz. The top then got twice the partition's spare density, and the
stage now maps the gates that new nets join as one cluster, into the spare
groups ranked by their distance to the old nets that the cluster touches,
weighted by the base's setup slack there, followed by a few passes that move
each gate to the free spare with the least weighted wire length.

Change list
-----------

``build/eco/layout/reports/eco2_summary.txt`` lists every spare used, with its
place and the patch gate that it carries, and every net routed again:

================================= =======
figure                            count
================================= =======
spares used                       43
by master                         12 ``inv_1``, 6 ``nand4_1``, 6 ``or2_1``,
                                  5 ``nor2_1``, 4 ``a21oi_1``, 4
                                  ``o21ai_1``, 2 each of ``and2_1``,
                                  ``nand2_1`` and ``buf_4``
spare groups                      6 (groups 5 to 10, east region)
gates left without loads          2 (stay in place)
nets routed by the stage          109
nets rerouted (sign-off)          159
antenna faults after routing      0 (no spare diode needed)
router DRC markers                0
================================= =======

.. figure:: ../doc/images/eco2.png
   :width: 220

   The 43 spare cells that the ECO used (red) over the base's layout (grey),
   in a window of 162 x 716 um of the east region. Drawn by ``make
   eco-picture`` (``flow/eco/picture.py``).

Results
-------

Sign-off's worst slack in each mode and corner, base (signoff-tile-10,
signoff-tile150-4) against the ECO (signoff-eco-3, signoff-eco150-1), in ns:

================== ========== ========== ========== ==========
scene              127.5 base 127.5 ECO  150 base   150 ECO
================== ========== ========== ========== ==========
setup func slow    +0.914     +0.914     +0.210     +0.210
setup func typ     +1.559     +1.558     +1.153     +1.152
setup func fast    +1.903     +1.903     +1.497     +1.497
setup shift slow   +1.640     +1.601     +0.467     +0.428
setup shift typ    +4.244     +4.221     +3.071     +3.048
setup shift fast   +5.635     +5.622     +4.462     +4.449
hold func slow     +0.263     +0.262     +0.263     +0.262
hold func typ      +0.144     +0.145     +0.144     +0.145
hold func fast     +0.074     +0.074     +0.074     +0.074
hold shift, all    as func    as func    as func    as func
================== ========== ========== ========== ==========

The largest loss is 39 ps of setup in shift mode at the slow corner, on the
register port's response path, which the patch's read of the register-read
decode loads. Both configurations give SIGNOFF PASS with 31 checks: the
frozen check (ports, pins, pin order, outline, base layers and clock tree)
passes with 0 cells added, removed, moved or resized, 159 nets rerouted
against the bound of 218, and equivalence, rtl, the bench on the RTL and on
both netlists, DRC, LVS and antennas all pass. Power at the sustained
workload is 49.88 mW at 127.5 MHz and 55.47 mW at 150 MHz (base 49.86 and
55.45 mW).

Mask changes
------------

``make check-mask-changes`` XORs every GDS layer of the base's and the ECO's
tile from the top cell down (``scripts/mask_diff.py``, 127 s on four
threads). Eight layers differ, all of them metal or via: Metal2, Via1, Via2,
Metal3, Via3, Metal4, Via4 and Metal5. Metal1, TopMetal1 and TopMetal2 and
every base layer (Activ, GatPoly, Cont, pSD, NWell and the rest) are
unchanged. ``make check-mask-changes-refuses`` moves one cell of the base by
three sites and must fail; it does, on Activ, GatPoly, Cont, pSD and NWell.

What was not done
-----------------

The patch's search rests on random and directed patterns, and its proofs by
z3 cover the registers and outputs that the patch reaches. The whole final
netlist is proved equal to the patched RTL by the project's equivalence
check (``make equiv-eco``) and by sign-off's equiv and rtl checks. Three
registers' new terms (``state[0]``, ``state[2]``, ``ahb_resp``) are copies
of a net of the new synthesis, not products of old nets, since z3 refuted
every product that the patterns proposed within 40 cases.
