antenna-strict-1
================

The kit's antenna deck counts a net as protected when any diode joins it
once every layer is connected, so a driver that only a higher metal reaches
also protects the lower layers, which are etched before that metal exists.
An antenna on a net that crosses a partition's edge can then pass both this
deck and sign-off's antenna check. ``make antenna-strict`` copies the deck
under ``build/antenna`` at run time and edits it so that a diode counts only
for the layers already joined to it, and runs it on the GDS of each level
(``scripts/strict_antenna.py``). A metal ratio up to 220 against the limit
of 200 may stand. Every other marker fails.

It was run on the GDS of the signed-off layouts, the same as those of clean-2
(the SHA-256 of ``6_final.gds`` begins de3c6e832082 for the partition and
92d59b4c7016 for the tile), with four threads each, at commit 0f1e0a7.

====== ================ ======= ========= ============== ========
level  polygons         markers gates     worst ratio    time
====== ================ ======= ========= ============== ========
part   11,698,662       0       0         none           3 min
tile   56,543,802       0       0         none           6.5 min
====== ================ ======= ========= ============== ========

::

  STRICT ANTENNA PASS: dedisp_part: 0 markers on 0 gates, worst metal ratio 0.0 (limit 200, up to 220 may stand)
  STRICT ANTENNA PASS: dedisp_tile: 0 markers on 0 gates, worst metal ratio 0.0 (limit 200, up to 220 may stand)

Nothing needed repair. The flow already places an ``sg13g2_antennanp`` beside
each of a partition's inputs and beside each gate that a partition drives,
before global routing, so the nets across the partitions' edges have a diode
on their lowest layer. The check's own failing case, one gate under a
2,000 um2 Metal1 plate (``tests/cases/antenna_case.py``), gives 7 markers with
a ratio of 30,769 and fails, as ``make antenna-strict-refuses`` requires.
