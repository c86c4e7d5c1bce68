square-2
========

The derivative laid out again on the repaired RTL. Its first finish, from
the flow inputs of 9498dc2, met timing in the flow (+0.152 ns setup at
7.84 ns, +0.078 ns hold) and passed every sign-off check it reached but
electrical (``square-2/signoff_first_finish.txt``):

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 656 s
           fail slew/func/slow_1p08V_125C: 7 pins over; worst u_part0/test_mode 2.708 ns (at most 2.507), partition_diode_85/A 2.709 ns (at most 2.507)

An inverter that timing repair had left at the bottom of the west strip drove
the ``test_mode`` pins of three partitions and their diodes, 1.7 mm up the
strip, with 0.40 pF of wire. The flow's slew and load reports hold
``scan_en`` and ``test_mode`` constant, as both modes do, and a net held
constant is left out of them, so the flow saw no violation. Sign-off checks
those nets too. A scratch session on the same database counted 0 slew
violations with the case analysis and 7 slew and 3 load violations without it
(``square-2/flow_view.txt``).

The top's ECO stage (``flow/tile/eco.tcl``, ade36eb) now counts slew and load
violations on the extracted wires with the case analysis lifted and repairs
them the same way. On the derivative it found 10, inserted 15 buffers in 10
nets and resized 5 cells, with the scene slacks unchanged. On the drop-in it
found one net over its load and repaired it, although the drop-in's first
finish had passed sign-off's electrical check, so the drop-in was finished
and signed off again as well (base-5).

==================== ================= ===============
figure               first finish      square-2
==================== ================= ===============
electrical           FAIL, 7 pins      PASS (signoff-tilesq-2)
test_mode slew       2.708 ns          within 2.507 ns
setup, 7.84 ns       +0.152 ns (flow)  +0.153 ns (signoff-tilesq-2)
hold                 +0.078 ns (flow)  +0.077 ns (signoff-tilesq-2)
==================== ================= ===============
