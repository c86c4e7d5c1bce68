speed-1
=======

Release 2.0 builds one layout at the 150 MHz grade (core clock 6.667 ns) and
signs it off at both grades. This record covers the four flow runs from the
first placement at 6.667 ns to the layout that sign-off passed. Every run
starts from the same RTL (the credit check folded in) and synthesis, times
every stage with the platform's cell Liberty and the kit's extraction rules
that sign-off reads, and uses the grade's constraints
(``SPEED_GRADE=150mhz``). The partition was laid out once, in speed-1, and the
later runs changed only the top.

What limited timing at the first placement
------------------------------------------

The worst path of each class was read on the placed databases, with estimated
wires, ideal clocks, scan flops, clock gates, 5% OCV and 235 ps of setup
uncertainty in (a query session on ``3_place.odb``, slow corner, functional
mode; partition of speed-1, top of speed-4).

========== ================================= ======= =================================================
level      class                             slack   worst path
========== ================================= ======= =================================================
partition  SRAM read                         -0.891  ``u_sram.u_macro/A_DOUT[3]`` to ``first_word[3]``
partition  reset recovery (``rst_n``)        -0.123  ``rst_n`` to ``first_word[17]/RESET_B``
partition  adder tree                        +0.672  ``u_tree`` delay line to ``scan_out[2]``
partition  SRAM address and write data       +1.257  ``u_control.write`` to ``A_ADDR[5]``
partition  partial sums, scan outputs        +0.393  ``sample_beat[3]`` to ``scan_out[3]``
top        SRAM read (tables)                +0.557  ``g_table[1]/A_DOUT[42]`` to ``read_data[86]``
top        control (register port)           +0.743  ``request_ready`` to ``response[11]``
top        long buses and test ports         +1.051  ``u_part0/scan_out[3]`` to ``scan_out[3]``
top        final adder                       +1.244  ``partial_data[41]`` to ``so_sum[11]``
top        search port input                 +1.542  ``so_credit`` to ``credit_pin``
top        SRAM address and write data       +3.650  ``sram_wdata[19]`` to ``A_DIN[19]``
========== ================================= ======= =================================================

Only the partition's SRAM read path and its reset recovery missed. The read
path misses by the SRAM clock advance that the tree gives (*Wexford-DEDISP
plan*, Latency, SRAM clocks): the 512x32 takes 6.42 ns to read at the slow
corner, and with the mux, setup, OCV and uncertainty the path needs its clock
0.82 ns ahead of the capture flop. The flow's SRAM clock step already gives
about 1.1 ns, so no RTL stage, floorplan or bus change was needed for it, and
the nine-cycle latency, which the testbench's model fixes, stays. The
recovery miss is the reset tree before it is built. Both were met from the
clock tree stage on.

Runs
----

Flow figures are the router's own, slow corner functional setup and fast
corner hold, in ns. Sign-off figures are of the 150 MHz configurations.

======== ================================== ======= ======= ======= ============ ================== ==============
run      change                             placed  global  routed  final        sign-off           outline band
                                            setup   route   setup   setup, hold  setup, hold
======== ================================== ======= ======= ======= ============ ================== ==============
speed-1  6.667 ns, sign-off's Liberty and   +0.567  +0.339  +0.118  +0.339,      \-                 791 shapes
         extraction, new RTL                                        +0.073                          (release 1.1's)
speed-2  routing obstructions in a 5 um     +0.567  -0.551  -0.775  +0.009,      \-                 FAIL, 134
         band, open at the pins on every                            +0.070                          shapes of 37
         layer                                                                                      nets
speed-3  gaps only on each pin's own layer  \-      +0.089  -0.770  +0.097,      +0.179, +0.099     PASS
                                                                    +0.098       (timing only)
speed-4  pins placed from release 1.2.1's   +0.557  +0.425  +0.166  +0.246,      +0.188, +0.075     PASS
         list                                                       +0.072       (signoff-tile150)
======== ================================== ======= ======= ======= ============ ================== ==============

The partition of speed-1 gave +0.097 ns setup and +0.046 ns hold in the flow,
and +0.101 ns and +0.055 ns at sign-off (signoff-part150-1). The flow and
sign-off now agree within 4 ps on the partition. At the top the flow's final
setup figure is 58 ps above sign-off's on speed-4 (+0.246 against +0.188 ns),
and hold agrees within 3 ps. Both read the partition through the same Liberty
views. Both worst paths are the credit return, ``so_credit`` into
``credit_pin``, whose input budget counts from the clock arrival at a
reference register that the constraints pick in the session. The flow's
session, with both corners loaded, picks ``u_framer.buffer[391]`` (2.225 ns)
and sign-off's, with the slow corner alone, ``u_framer.buffer[561]``
(2.257 ns), which accounts for 32 ps of the 58. The rest was not traced
here (see agreement-1, which traced all of it).

speed-1 met timing at once. The outline band of release 1.1's layout still
had 791 wire shapes of 133 nets inside 5 um of the outline, most of them on
the east edge outside the table column.

speed-2 added routing obstructions 5 um deep along the outline, with a gap
over every pin on every layer. The gaps of the densely packed pins merged
into long openings, and other nets routed along the edge inside them (134
shapes of 37 nets in the band, for example ``_02159_`` along 18 um of the west
edge on Metal4 and Metal5). The detours also stretched ``so_credit``: global
route added a hold chain of six delay cells into ``credit_pin``, which then
missed setup by 0.775 ns after routing, and the repair after routing only
just recovered it (+0.009 ns).

speed-3 opened the gap only on the pin's own layer, so a stub leaves the band
on its pin layer before it can turn. The band check passed and the timing
came back. The drop-in check then found 338 pin shapes moved against release
1.2.1: the pin placer had placed the pins anew for the resynthesized netlist.

speed-4 places every pin where release 1.2.1 had it, from that release's pin
list, and passes the drop-in check, the band check and sign-off at both
grades.

Worst paths after
-----------------

Sign-off of speed-4's databases at 6.667 ns (signoff-part150-1 and
signoff-tile150-1), slow corner setup and fast corner hold:

========== ===== ======= =====================================================================
level      check slack   path
========== ===== ======= =====================================================================
partition  setup +0.101  ``g_subband[3].u_subband.u_sram.u_macro`` to ``first_word[19]``
partition  hold  +0.055  ``smp_data[31]`` to ``sample_beat[31]``
top        setup +0.188  ``u_framer.release_beat[2]`` to ``u_sequencer.block_timer[2]``
top        hold  +0.075  within ``u_framer.buffer``
========== ===== ======= =====================================================================

The partition's SRAM read path is still its worst, with 0.10 ns left. At the
top, the register port's crossing from ``hclk`` into ``u_command.response``,
bounded at one core period, is the tightest path in shift mode (+0.349 ns)
and was the flow's worst in speed-2.

Picture
-------

.. image:: ../doc/images/dedisp_tile_speed4.png
   :alt: dedisp_tile of speed-4: partitions P0 to P3 with their SRAM rows, the four table SRAMs on the east edge, the search output between the middle two, and the sample, trial, partial-sum and search-output buses

Not done or not checked
-----------------------

- Global route reports congested cells (3,154 entries on speed-4 after its
  incremental pass, against 2,834 on release 1.1's top; 3,254 against 2,767
  before the pass). Detailed routing ends with no violation, and sign-off's
  routing, drc and lvs pass. The entries were read later, in congestion-1.
- The figures of speed-2 and speed-3 come from the flow's reports. Their
  databases were not kept.
- The crossing at y = 1300 um was not counted again with the band in place
  here. It was counted later on speed-4 and on release 2.0.1's layout
  (*Wexford-DEDISP long-bus record*, Crossing at y = 1300 um).
- The 58 ps between the flow and sign-off on the top was traced later, in
  agreement-1: all of it came from the reference register of the port
  budgets and from the extraction.
