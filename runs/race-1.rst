race-1
======

The race bench (``tests/race_tb.sv``) on delayed copies of the RTL before
and after the fabric-reset repair, in Verilator at 6.667 ns, 150 cases a run
(``race-1/``). ``hresetn`` falls 0.2 ns before the ``hclk`` edge at which the
slave commits table 1 entry 5.

At f0c6a04 the fabric side of the handshake was reset two ``hclk`` edges
after ``hresetn`` fell, and the core side only after that. With the
operation and data flops 0.5 ns late (``race_delays.sed``), the toggle
flipped and the commit's words went out with the index of the request
before:

.. code-block:: text

   case 0, clk 0.077 ns after the commit edge: after the reset: table 0 entry 90 reads 09a352 2fca11, expected 2f8b9a 282c1f
   run table_commit: 150 cases at 6.667 ns, commit made in 0, dropped in 150, 22 failed
   BENCH FAIL: run table_commit, 22 mismatches

With the toggle 0.5 ns late (``race_toggle_delays.sed``), the toggle flipped
over the whole request before, and the STATUS clear was carried out again:

.. code-block:: text

   case 0, clk 0.088 ns after the commit edge: after the reset: STATUS reads 00000000, expected CREDIT_ERROR 1
   run status_clear: 150 cases at 6.667 ns, commit made in 0, dropped in 150, 22 failed
   BENCH FAIL: run status_clear, 22 mismatches

The failing cases are those whose first ``clk`` edge after the commit edge
falls 0.03 to 0.97 ns after it. The core then takes the toggle at its fourth
edge, 20.0 ns later, before the handshake reset arrives 1 ns after the second
``hclk`` edge. In the zero-delay runs of the same RTL both runs pass.

At 405182d ``hresetn`` also holds the core side in reset from the moment it
falls, and every case passes:

=================== ================== =================== ======================
copy and run        f0c6a04            405182d             405182d at 7.84 ns
=================== ================== =================== ======================
fields, commit      22 of 150 fail     0 fail              0 fail
fields, STATUS      22 of 150 fail     0 fail              0 fail
toggle, commit      0 fail             0 fail              0 fail
toggle, STATUS      22 of 150 fail     0 fail              0 fail
=================== ================== =================== ======================

The simulator gives the same verdicts on 405182d's copies, and
``check-race-refuses`` fails the same three runs on those copies with the
repair undone (22 of 150 each). No case made the commit, so a commit made
whole across the reset was not seen. The delays stand for a layout and were
not taken from the routed database.
