Runs
====

Every run that decided something, failed ones too. Timing marked "flow"
is the layout tool's own, on one nominal extraction with the slow and fast
libraries, and is an estimate until sign-off has timed the same database.
WNS, TNS and hold are in ns, area is cell area without fill.

======================= ===================== ======== ====== ======= ============ ===== ================== =========================================
run                     stage reached         WNS      TNS    hold    overflow     DRC   area (um2)         decided
======================= ===================== ======== ====== ======= ============ ===== ================== =========================================
part-01                 clock tree, no repair -0.35    -1.52  -0.56   \-           \-    \-                 SRAM clock pins taken off the tree and
                                                                                                            advanced (`part-01`_)
part-02                 GDS                   +0.80    0      +0.05   0            0     429,600 (67.1%)    Metal4 straps at half the pitch
                                                                                                            (`part-02`_)
part-03                 GDS                   +0.80    0      +0.04   0            0     429,600 (67.1%)    grid kept; IR estimate 0.27%
part-04                 GDS, abstract         +0.67    0      +0.03   0            0     66.6% after tree   current partition, from the project's
                                                                                                            synthesis (`part-04`_)
signoff-part-1          sign-off, partial     \-       \-     \-      \-           \-    \-                 flow moved to the platform's technology
                                                                                                            LEF (`signoff-part-1`_)
signoff-part-2          sign-off              +0.60    0      +0.06   \-           0     426,970            port buffers missing; reset declared
                                                                                                            synchronous (`signoff-part-2`_)
signoff-part-3          sign-off, PASS        +0.72    0      +0.09   \-           0     431,773            partition signed off
                                                                                                            (`signoff-part-3`_)
signoff-part-4          sign-off, PASS        +0.80    0      +0.05   \-           0     428,073            partition after the top's shared-script
                                                                                                            changes, recorded (`signoff-part-4`_)
tile-r01                placement             -2.78    -231   \-      \-           \-    \-                 test-port paths, channel rows removed,
                                                                                                            output fence (`tile-r01`_)
tile-r03                global route          +0.95    0      +0.021  2 edges      \-    17.7% of top rows  top on the real netlist, stand-in
                                                                                                            partition view (`tile-r03`_)
signoff-tile-1          sign-off, FAIL        \-       \-     \-      \-           8192+ \-                 top's first whole run (`signoff-tile-1`_)
signoff-tile-2          sign-off but drc      +0.39    0      +0.07   \-           \-    214,430            29 checks pass, recorded (`signoff-tile-2`_)
signoff-part-5          sign-off, PASS        +0.80    0      +0.05   \-           0     428,073            the partition run that the top names
signoff-tile-3          sign-off, PASS        +0.39    0      +0.07   \-           0     214,428            tile signed off (`signoff-tile-3`_)
signoff-tile-4          sign-off, FAIL        -0.72    \-     -0.056  \-           0     206,940            rebuilt top misses (`signoff-tile-4`_)
flat-1                  flat timing           +1.008   0      +0.086  \-           \-    \-                 both levels flat, both modes (`flat-1`_)
ci-1                    CI from a clean clone \-       \-     \-      \-           0     \-                 13 passed, 0 failed in 8 minutes
signoff-tile-5          sign-off, FAIL        +0.486   0      +0.079  \-           0     216,470            flow on sign-off's constraints; reset
                                                                                                            tree (`signoff-tile-5`_)
signoff-part-6          sign-off, PASS        +1.054   0      +0.075  \-           0     430,305            partition from the new flow, recorded
                                                                                                            (`signoff-part-6`_)
signoff-tile-6          sign-off, PASS        +0.497   0      +0.079  \-           0     217,928            tile signed off, recorded
                                                                                                            (`signoff-tile-6`_)
clean-1                 make signoff, clean   +0.497   0      +0.079  \-           0     217,928            both levels pass from an empty build
                                                                                                            (`clean-1`_)
ci-2                    CI from a clean clone \-       \-     \-      \-           0     \-                 18 passed, 0 failed in 9 minutes
clean-2                 make signoff, clean   +0.497   0      +0.079  \-           0     217,928            signed off from an empty build, the
                                                                                                            release's run (`clean-2`_)
release-part            sign-off --release    +1.054   0      +0.075  \-           0     430,305            release bars pass (`release`_)
release-tile            sign-off --release    +0.497   0      +0.079  \-           0     217,928            release bars pass (`release`_)
ci-3                    CI from a clean clone \-       \-     \-      \-           0     \-                 18 passed, 0 failed in 11 minutes, on
                                                                                                            the release commit d6350f4
flat-timing-1           flat timing           +0.443   0      +0.070  \-           \-    \-                 verdict over every endpoint; tile's own
                                                                                                            worst path now counted (`flat-timing-1`_)
antenna-strict-1        strict antenna deck   \-       \-     \-      \-           0     \-                 no marker at either level
                                                                                                            (`antenna-strict-1`_)
clean-3                 make signoff, clean   +0.497   0      +0.079  \-           0     217,928            release 1.0.1 signed off from an empty
                                                                                                            build (`clean-3`_)
release-1.0.1-part      sign-off --release    +1.054   0      +0.075  \-           0     430,305            release bars pass (`release-1.0.1`_)
release-1.0.1-tile      sign-off --release    +0.497   0      +0.079  \-           0     217,928            release bars pass (`release-1.0.1`_)
area-a0                 placement, FAIL       +1.599   0      \-      \-           \-    \-                 search registers 125 um from their pins
                                                                                                            (`area-1`_)
area-a1                 sign-off, FAIL        +0.524   0      +0.110  0            0     212,610            5.15 mm2 signs off but for the record;
                                                                                                            east band crowded (`area-1`_)
area-a2                 global route          +0.352   0      +0.064  0            \-    \-                 crowding moves to the west strip
                                                                                                            (`area-1`_)
area-a3                 sign-off, FAIL        +1.022   0      +0.100  0            0     209,654            kept; fails only the record of 6.08 mm2
                                                                                                            (`area-1`_)
signoff-tile-7          sign-off, PASS        +1.022   0      +0.100  \-           0     209,654            tile of 5.15 mm2 signed off, recorded
                                                                                                            (`signoff-tile-7`_)
antenna-strict-2        strict antenna deck   \-       \-     \-      \-           0     \-                 no marker at either level on the new
                                                                                                            tile's GDS
clean-4                 make signoff, clean   +1.022   0      +0.100  \-           0     209,654            release 1.1 signed off from an empty
                                                                                                            build (`clean-4`_)
ci-4                    CI from a clean clone \-       \-     \-      \-           0     \-                 25 passed, 0 failed in 11 minutes
eco1_a                  sign-off, FAIL        +1.022   0      +0.101  \-           0     210,761            ECO of 67 cells: a reused net at fanout
                                                                                                            18, frozen start unreadable, shift
                                                                                                            setup +1.114 (`eco-1`_)
eco1_d                  sign-off, FAIL        +1.022   0      +0.100  \-           0     210,782            ECO of 70 cells passes all but the
                                                                                                            record (`eco-1`_)
signoff-eco-1           sign-off, PASS        +1.022   0      +0.100  \-           0     210,782            release 1.2's ECO signed off, recorded
                                                                                                            (`eco-1`_)
antenna-eco             strict antenna deck   \-       \-     \-      \-           0     \-                 no marker on the ECO's GDS
clean-5                 make signoff, clean   +1.022   0      +0.100  \-           0     210,782            partition, top and ECO signed off from an
                                                                                                            empty build, 32 minutes (`clean-5`_)
ci-5                    CI from a clean clone \-       \-     \-      \-           0     \-                 39 passed, 0 failed in 19 minutes, the
                                                                                                            ECO's steps included
release-1.2             sign-off --release    +1.022   0      +0.100  \-           0     210,782            release bars pass on the ECO
                                                                                                            (`release-1.2`_)
clean-6                 make signoff, clean   +1.022   0      +0.100  \-           0     210,782            release 1.2's design signed off from an
                                                                                                            empty build, 34 minutes (`clean-5`_)
ci-6                    CI from a clean clone \-       \-     \-      \-           0     \-                 39 passed, 0 failed in 20 minutes
signoff-eco-2           sign-off, PASS        +1.022   0      +0.100  \-           0     210,773            STATUS bit patched at its input: 67
                                                                                                            cells, shift setup within 0.05 ns,
                                                                                                            recorded (`eco-1`_)
release-1.2.1           sign-off --release    +1.022   0      +0.100  \-           0     210,773            release bars pass on the ECO of
                                                                                                            signoff-eco-2 (`release-1.2`_)
antenna-eco-2           strict antenna deck   \-       \-     \-      \-           0     \-                 no marker on that ECO's GDS
clean-7                 make signoff, clean   +1.022   0      +0.100  \-           0     210,773            release 1.2.1's design signed off from an
                                                                                                            empty build, 34 minutes (`clean-5`_)
ci-7                    CI from a clean clone \-       \-     \-      \-           0     \-                 39 passed, 0 failed in 18 minutes
release-1.1-part        sign-off --release    +1.054   0      +0.075  \-           0     430,305            release bars pass (`release-1.1`_)
release-1.1-tile        sign-off --release    +1.022   0      +0.100  \-           0     209,654            release bars pass (`release-1.1`_)
speed-1                 GDS, flow             +0.339   0      +0.073  \-           0     \-                 6.667 ns with sign-off's Liberty and
                                                                                                            extraction; the partition of release 2.0
                                                                                                            (`speed-1`_)
speed-2                 GDS, flow             +0.009   0      +0.070  \-           0     \-                 outline band open at pins on all layers:
                                                                                                            37 nets in the band (`speed-1`_)
speed-3                 GDS, flow             +0.097   0      +0.098  \-           0     \-                 band gaps on the pin's layer only; pins
                                                                                                            moved against release 1.2.1 (`speed-1`_)
speed-4                 GDS, flow             +0.246   0      +0.072  \-           0     212,250            pins from release 1.2.1's list; the
                                                                                                            layout of release 2.0 (`speed-1`_)
signoff-part150-1       sign-off, PASS        +0.101   0      +0.055  \-           0     438,850            partition at 150 MHz, recorded
signoff-part-7          sign-off, PASS        +1.011   0      +0.055  \-           0     438,850            the same layout at 127.5 MHz, recorded
signoff-tile150-1       sign-off, FAIL        +0.188   0      +0.075  \-           0     212,250            credit check cannot run at 6.667 ns;
                                                                                                            coverage, mutants, gatesim stop with it
signoff-tile150-2       sign-off, OPEN        +0.188   0      +0.075  \-           0     212,250            the same with the credit check's rows in
                                                                                                            tb/pending, recorded
signoff-tile-8          sign-off, PASS        +0.594   0      +0.075  \-           0     212,250            top of speed-4 at 127.5 MHz, recorded
clean-8                 make signoff, clean   +0.188   0      +0.075  \-           0     212,250            release 2.0 from an empty build: three
                                                                                                            PASS, the 150 MHz top OPEN, 45 minutes
ci-8                    CI from a clean clone \-       \-     \-      \-           0     \-                 35 passed, 0 failed in 21 minutes
ci-9                    CI from a clean clone \-       \-     \-      \-           0     \-                 35 passed, 0 failed in 16 minutes, on
                                                                                                            b4b1045
release-2.0-part150     sign-off --release    +0.101   0      +0.055  \-           0     438,850            release bars pass (``runs/release-2.0``)
release-2.0-part        sign-off --release    +1.011   0      +0.055  \-           0     438,850            release bars pass
release-2.0-tile150     sign-off --release    +0.188   0      +0.075  \-           0     212,250            FAIL on the credit check at 6.667 ns,
                                                                                                            which the bars do not let stand open
release-2.0-tile        sign-off --release    +0.594   0      +0.075  \-           0     212,250            release bars pass, 31 checks
checks-2.0              own checks            +0.097   0      +0.073  \-           0     \-                 every project check and its failing case
                                                                                                            pass; flat timing at both grades
handoff-2.0             hand-off check        +0.097   0      +0.073  \-           \-    \-                 views of both grades load; LEF equals
                                                                                                            release 1.2.1's pins
buses-3                 bus record            +1.519   0      +0.113  \-           \-    \-                 timed at 7.84 ns by mistake: flat timing
                                                                                                            fell back to the 127.5 MHz files
buses-4                 bus record            +1.113   0      +0.113  \-           \-    \-                 long buses at 6.667 ns, no station
antenna-strict-3        strict antenna deck   \-       \-     \-      \-           0     \-                 no marker at either level
speed-5                 GDS, flow             +0.018   0      +0.077  \-           0     \-                 constraints read after the wires, port
                                                                                                            budgets from the slow corner's register
                                                                                                            (`agreement-1`_)
speed-6                 clock tree, stopped   \-       \-     \-      \-           \-    \-                 extraction in OpenROAD; no tree net early
                                                                                                            enough for u_part0 (`agreement-1`_)
speed-7                 GDS, flow             +0.058   0      +0.088  \-           0     \-                 the clock port's net tapped directly
                                                                                                            loads the port (`agreement-1`_)
speed-8                 GDS, flow             +0.258   0      +0.068  \-           0     \-                 port taps through a chain: u_part0 0.56
                                                                                                            ns late (`agreement-1`_)
speed-9                 clock tree, stopped   \-       \-     \-      \-           \-    \-                 macro root beside the tree's root still
                                                                                                            too late (`agreement-1`_)
speed-10                GDS, flow             +0.338   0      +0.062  \-           0     \-                 macro root at the clock pin: partitions
                                                                                                            up to 0.92 ns late (`agreement-1`_)
speed-11                GDS, flow             +0.002   0      +0.026  \-           0     \-                 tree delayed for the latest partition;
                                                                                                            taps on the delay grew the insertion to
                                                                                                            3.5 ns (`agreement-1`_)
speed-12                GDS, flow             +0.001   0      +0.072  \-           0     \-                 no taps on the delay; sign-off read
                                                                                                            -0.002 ns of setup (`agreement-1`_)
speed-13                GDS, flow             +0.095   0      +0.097  \-           0     215,950            repair keeps 30 ps of setup; the layout
                                                                                                            of release 2.0.1 (`agreement-1`_)
signoff-part150-2       sign-off, PASS        +0.109   0      +0.054  \-           0     440,712            partition of speed-13 at 150 MHz,
                                                                                                            recorded
signoff-part-8          sign-off, PASS        +1.041   0      +0.054  \-           0     440,712            the same at 127.5 MHz, recorded
signoff-tile150-3       sign-off, PASS        +0.093   0      +0.035  \-           0     215,950            top of speed-13 at 150 MHz with the new
                                                                                                            testbench, 30 checks, recorded
signoff-tile-9          sign-off, PASS        +0.499   0      +0.035  \-           0     215,950            the same at 127.5 MHz, recorded
buses-5                 bus record            +1.141   0      +0.107  \-           \-    \-                 long buses of speed-13 at 6.667 ns, no
                                                                                                            station; crossing at y = 1300 um counted
congestion-1            congestion map        \-       \-     \-      3,037        \-    \-                 entries lie in the west strip and east
                                                                                                            region; the band adds them, no fix kept
                                                                                                            (`congestion-1`_)
release-2.0.1-part150   sign-off --release    +0.109   0      +0.054  \-           0     440,712            release bars pass
                                                                                                            (``runs/release-2.0.1``)
release-2.0.1-part      sign-off --release    +1.041   0      +0.054  \-           0     440,712            release bars pass
release-2.0.1-tile150   sign-off --release    +0.093   0      +0.035  \-           0     215,950            release bars pass, 31 checks, the credit
                                                                                                            check at 6.667 ns included
release-2.0.1-tile      sign-off --release    +0.499   0      +0.035  \-           0     215,950            release bars pass, 31 checks
checks-2.0.1            own checks            +0.095   0      +0.036  \-           0     \-                 every project check and its failing case
                                                                                                            pass; flow agreement within 10 ps or a
                                                                                                            named cause
handoff-2.0.1           hand-off check        +0.095   0      +0.035  \-           \-    \-                 views of both grades load; LEF equals
                                                                                                            release 1.2.1's pins
antenna-strict-4        strict antenna deck   \-       \-     \-      \-           0     \-                 no marker at either level of speed-13, 14
                                                                                                            minutes
ci-10                   CI from a clean clone \-       \-     \-      \-           0     \-                 38 passed, 0 failed in 42 minutes beside
                                                                                                            clean-9, on 4f7e2c8
ci-11                   CI from a clean clone \-       \-     \-      \-           0     \-                 38 passed, 0 failed in 30 minutes alone,
                                                                                                            on 27d330b
clean-9                 make signoff, clean   +0.093   0      +0.035  \-           0     215,950            release 2.0.1 from an empty build: four
                                                                                                            PASS, own checks, flow agreement and
                                                                                                            hand-off check pass, 64 minutes beside
                                                                                                            ci-10; DEFs equal to speed-13's
======================= ===================== ======== ====== ======= ============ ===== ================== =========================================

part-01
-------

The stock clock tree balanced the partition's SRAMs with their flops. Read
data then arrived 6.7 ns after the edge, and the SRAM input hold of 0.78 to
0.85 ns failed by 0.56 ns on the write data. The SRAM clock pins were taken off
the tree, and each is driven from its own buffer, fed from the tree net that
lands it nearest the middle of the 0.7 to 1.5 ns advance window. On the
extracted run 04 the advance is 0.99 to 1.07 ns at the slow corner and 0.41
to 0.47 ns at the fast corner.

part-02
-------

The first full run routed clean (0 DRC, 0 antenna), but the IR estimate,
fed at every TopMetal1 pin with an input activity of 0.2, read 1.41% on VSS
against the partition's 1.0% share. The worst point was at the east edge,
where the last VSS Metal4 strap stood 78 um from the core edge. With Metal4
straps at 40.32 um instead of 80.64 um, run 03 read 0.25% on VDD and 0.27% on
VSS. The sign-off figure, on the workload's activity, replaces this estimate.

part-04
-------

Run 04 is the partition from ``tools/synth.tcl`` (13,140 cells, 4,886
flops). At placement, with ideal clocks, the worst path was ``read_next`` in
the partition's control, a select that fans out through about 14 buffers to
the word-capture muxes of all four subbands, 1.5 mm apart:

::

  placement   WNS -0.89  TNS -6.83  hold -0.50
  clock tree  WNS +0.69  TNS  0     hold +0.03   859 tree buffers, skew 107 ps
  routed      WNS +0.67  TNS  0     hold +0.03   0 DRC, 0 antenna, 8 diodes

The repair after the clock tree closed it. The die is 1719.36 x 582.12 um,
shorter than the plan's 700 um because the measured cell count is about
half the planned one. Shift mode reads +21.4 ns setup.

signoff-part-1
--------------

The first sign-off run on the partition stopped in every layout check while
reading the DEF::

  [WARNING ODB-0167] error: cannot file VIA GENERATE rule in technology (viaTop1Array).
  [ERROR ODB-0421] DEF parser returns an error!

The flow had read the kit's own technology LEF, whose TopVia1 rule is named
``viaTop1Array``, while sign-off reads the platform's, where it is
``viagen56``. The flow now reads the platform's technology and cell LEFs and
its 256x48 SRAM view. The same run showed bench, coverage and mutants
passing at the partition, and gate-level simulation of the synthesized
netlist passing from three random starts and from all ones.

tile-r01
--------

The first placements of the top failed on paths from ``scan_en`` and
``test_mode``, timed at 7.84 ns in the flow where the case analysis is left
off so that shift paths get hold repair (-2.78 ns, TNS -231 ns). The flow
bounds those paths by the shift period in a layout-only file; the sign-off
constraints keep their case analysis. Soft blockages let ten cells into the
channels, where their Metal1 rails were fed only from the channel ends and
dropped 2.5%. The rows over the partition column were removed, and no cell
now sits in a channel. The ``so_*`` registers were placed 663 um from their
pins until a 60 um band along the east edge fenced them (70.8 um now).

tile-r03
--------

The top on the project's synthesis (4,978 cells), with the partition's real
outline and pins but invented pin timing. Die 2259.84 x 2691.36 um (6.08
mm2, aspect 1.19), channels 20.16 um. Placement +1.60 ns, clock tree +0.92
ns with clock latency 2.06 to 2.20 ns, global route +0.95 ns and hold
+0.021 ns, with two gcell edges over by two tracks. The die is set by the
table SRAM column, not the partition stack.

signoff-part-2
--------------

With the platform's LEF the partition passed 26 checks. Three failed::

  FAIL  electrical   fail port_buffers: 42 ports meet logic with no buffer or pad between:
                     psum_data[0], psum_data[10], ...
  FAIL  rtl          fail sync/rst_n: the design's JSON says "sync": true, but rst_n resets
                     registers only asynchronously
  ERROR record       runs/signoff.csv has no row for dedisp_part

The partition's outputs leave straight from their registers and
``smp_valid`` enters logic at the port, so placement now buffers every input
and output port (89 input and 41 output buffers). The partition's reset is
produced by a register of the top, but it is used as an asynchronous clear,
and the design description now says so. Setup moved from +0.60 to +0.72 ns.

signoff-part-3
--------------

The whole sign-off of the partition with ``--record`` ended in ``SIGNOFF
PASS dedisp_part: 28 passed`` (excerpt in ``runs/signoff-part-3``): setup
+0.72 ns and hold +0.09 ns over both modes and corners, 9.35 mW on the
workload, 0 DRC and LVS clean, coverage 100%, mutants 27/30 and 16/20. The
partition's port budgets were then added to its sign-off file and sdc,
slack, constrained and record passed again on the same layout.

signoff-part-4
--------------

The shared stage scripts changed for the top (clock-tree taps for the SRAMs,
an ECO stage, a constraints hook), and the partition's read-window assertion
now waits for a reset. The partition was rebuilt from the same netlist and
signed off again with ``--record``: ``SIGNOFF PASS dedisp_part: 28 passed``,
setup +0.80 ns, hold +0.05 ns, 9.39 mW. This is the run that the top's
``levels`` and ``lvs`` checks read (``build/signoff/dedisp_part``).

signoff-tile-1
--------------

The first whole sign-off of the top, on the layout built just before commit
dd81bf1, passed 24 checks, among them slack, clocks, electrical, routing,
antenna, ir and power, and failed seven (excerpt in ``runs/signoff-tile-1``):

=========== ================================================================ ======================================
check       cause                                                            fix
=========== ================================================================ ======================================
crossings   no ``[[crossing]]`` entries yet                                  entries with reasons in the top's file
rtl         the reader turned two unpacked arrays into memories and then     packed arrays (commit after 6d22ed5)
            failed on a generate-block signal
gatesim     the partition's read-window assertion fired from random start    assertion waits for the first reset
            states, before any reset had acted
lvs         no whole run of the partition on its GDS was named               the partition's report is named
levels      the same                                                         the same
record      no row for the top yet                                           a recorded run
drc         8,192 (capped) ``metal1_pin_Offgrid`` markers, inside the kit's  the partition's run is named
            SRAMs as drawn in the partition, at (1778.77, 2378.64)
=========== ================================================================ ======================================

The DRC run alone took 81 minutes on the 6.08 mm2 die.

signoff-tile-2
--------------

After the fixes of signoff-tile-1 the top was run with every check but drc,
whose run of 81 minutes had already given its one failing rule, and with
``--record``: 29 checks pass (``SIGNOFF PARTIAL``), setup +0.39 ns and hold
+0.07 ns over both modes and corners, 48.9 mW on the workload, crossings
8 of 8, lvs 11 of 11 and levels 1 of 1 against the partition's run
signoff-part-4.

The drc markers of signoff-tile-1 all lie inside the kit's 512x32 SRAM as
drawn in the partition's GDS: the tile's GDS has 2,816 shapes off the 5 nm
grid, every one inside the SRAM (for example in its cell
``RM_IHPSG13_1P_BLDRV``) and none outside the kit's SRAM cells
(``scripts/check_grid.py``). The top's drc checked the partition as drawn
because no passing run of the partition had been named for its GDS. With the
partition's own run in ``build/signoff/dedisp_part`` named in the top's file,
``--only drc`` passes (3 of 3 items, 490 s): the partition is taken as
checked, and its SRAMs as the kit's black boxes.

flat-1
------

Both routed levels linked flat, the partition's parasitics read once for each
of the four instances, in one session per mode and corner:

::

  FLAT TIMING PASS: dedisp_tile func slow, worst setup 1.008 ns, hold 0.277 ns
  FLAT TIMING PASS: dedisp_tile func fast, worst setup 1.789 ns, hold 0.086 ns
  FLAT TIMING PASS: dedisp_tile shift slow, worst setup 2.116 ns, hold 0.277 ns
  FLAT TIMING PASS: dedisp_tile shift fast, worst setup 5.526 ns, hold 0.086 ns

The mean clock arrival is 2.475 ns at the top's registers and 2.34 to 2.47 ns
in the partitions, so the top's tree follows the partitions' insertion delay.
The table SRAMs' clocks lead the top's registers by 1.09 ns on average, with a
spread of 0.50 ns among the four. Per-bus figures are in the long-bus record.

signoff-tile-3
--------------

The whole sign-off of the top, with the partition's passing run
(signoff-part-5, 29 checks) named for its GDS, ended in ``SIGNOFF PASS
dedisp_tile: 31 passed``: drc 3 of 3 in 586 s, lvs, levels, record 19 of 19
and every timing check, with setup +0.39 ns and hold +0.07 ns. With the
project's own checks passing (scan shift, four-state reset, flat timing,
targets, floorplan, grid), both levels are signed off on these layouts.
The top's layout was built from the synthesis of 20:31, before the RTL
change of commit 323f238; rtl and equiv proved it equal to the current RTL
and netlist. A rebuild from the committed files, which ``make`` now does from
the floorplan, closed in the flow at +0.381 ns setup and +0.084 ns hold with
0 router markers, and has not yet been through sign-off.

signoff-tile-4
--------------

The top rebuilt by ``make tile-final`` from the committed files (the current
synthesis, 48 s from floorplan to GDS) closed in the flow at +0.381 ns setup
and +0.084 ns hold, but sign-off found three misses::

  FAIL  slack   setup/shift/slow_1p08V_125C: -0.7227 ns, rst_n to u_part0/rst_n; 4 endpoints
  FAIL  slack   hold/func/fast_1p32V_m40C: -0.056074 ns, u_framer.smp_data[16] to u_part0/smp_data[16];
                41 of 5139 endpoints miss, by 0.9321 ns in all
  FAIL  electrical  slew: 4 pins over; worst rebuffer328/A 2.801 ns (at most 2.507)

The flow times the reset bypass with its own bound and hold at the
partition pins from the partition's Liberty with the flow's hold margin, so
neither miss showed in its reports. Both are open in the pending list; the
next run should buffer the test-mode reset path to the partitions and repair
hold into the partitions against sign-off's figures before detailed routing.

signoff-tile-5
--------------

Run signoff-tile-4 failed three checks that the flow's own reports never
showed, because the flow closed against other constraints and other wires
than sign-off. Three causes were found and fixed in the flow itself:

- The flow read only the functional SDC, with ``scan_en`` and ``test_mode``
  freed and a layout-only file that bounded the reset bypass by its own
  figure. Every stage now reads the level's ``func`` and ``shift`` files as
  two modes with a scene for each corner (four scenes) and prints them in one
  table; the layout-only file is gone.
- The platform's wire values give each via 2 ohm, against the 20 ohm of the
  kit's technology LEF that sign-off extracts with. On the long clock link
  into ``u_part0`` the flow's extraction gave 1,954 ohm and sign-off's 3,733
  ohm, so the flow read the partition's clock 0.35 ns early and passed hold on
  the sample bus. Cut layers now take the LEF's values, and the flow extracts
  3,718 ohm on that net.
- Sign-off times the slow corner at 1.12 times the extracted capacitance and
  the fast corner at 0.88 times. The flow's scenes now scale their estimates
  and extracted wires the same way.

The reset bypass into the partitions, whose repair had strung 35 buffers
across the die, is now a fixed, balanced tree (Wexford-DEDISP plan, Clocks,
resets and modes), and its shift-mode bound is derived from the 40 ns period
and the partition's own ``rst_n`` budget.

The path that failed hold in signoff-tile-4, ``u_framer.smp_data[16]`` to
``u_part0/smp_data[16]`` in mode func at the fast corner, timed on sign-off's
parasitics of each layout:

====================================== ========== ==========
figure                                 before     after
====================================== ========== ==========
partition clock at ``u_part0/clk``     0.818 ns   0.868 ns
library hold time of the pin           0.403 ns   0.423 ns
data arrival at the pin                1.162 ns   1.500 ns
slack                                  -0.077 ns  +0.222 ns
worst hold on any sample-bus pin       -0.077 ns  +0.12 ns
====================================== ========== ==========

(The flow's timer reads these 20 ps more pessimistic than sign-off's, which
gave -0.056 ns before.) The shift-mode setup on ``rst_n`` went from -0.7227 ns
to +3.11 ns worst in that mode, and the four slew misses on the old
rebuffer chain are gone (reset-pin slews at most 0.16 ns).

This run passed slack (48 of 48), electrical, drc, lvs and every layout
check, and failed two: ``levels``, because the partition's run then on record
still failed its own ``record`` check, and ``gatesim``, where six runs failed
on the final netlist from random starts 1 and 2 at the first frame (block
30). That miss was traced to the bench's power-up (Wexford-DEDISP
verification, Gate-level runs), which could leave the partitions' gated
registers at their random start in a two-state simulator; it showed on the
RTL and the synthesized netlist too, with other random draws.

Every stage now writes a table of the four scenes (``runs/flow-scenes`` has
those of the signed-off layouts, placement to final). Flow against sign-off on
the same database (the layouts of signoff-tile-6 and signoff-part-6, flow
figures from the final stage's table):

=========== ========== ================= ================= ==========================
level       scene      flow setup, hold  sign-off          difference
=========== ========== ================= ================= ==========================
dedisp_tile func slow  +0.564, +0.264    +0.497, +0.279    setup 67 ps optimistic
dedisp_tile func fast  +1.902, +0.070    +1.835, +0.079    hold 9 ps pessimistic
dedisp_tile shift slow +3.071, +0.264    +3.111, +0.279    setup 40 ps pessimistic
dedisp_tile shift fast +6.109, +0.070    +6.152, +0.079    hold 9 ps pessimistic
dedisp_part func slow  +0.950, +0.201    +1.054, +0.239    setup 104 ps pessimistic
dedisp_part func fast  +1.406, +0.047    +1.463, +0.075    hold 28 ps pessimistic
dedisp_part shift slow +21.313, +0.201   +21.433, +0.239   setup 120 ps pessimistic
dedisp_part shift fast +22.717, +0.047   +22.771, +0.075   hold 28 ps pessimistic
=========== ========== ================= ================= ==========================

signoff-part-6
--------------

The partition rebuilt by the new flow, signed off with ``--record``:
``SIGNOFF PASS dedisp_part: 29 passed``, setup +1.054 ns and hold +0.075 ns
over both modes and corners, 9.42 mW on the workload, static drop 0.059% on
VDD and 0.068% on VSS (limit 1.0%), 0 DRC and LVS clean (excerpt in
``runs/signoff-part-6``). Its four SRAMs lead their neighbours by 1.02 to
1.11 ns at the slow corner.

signoff-tile-6
--------------

The top from the same flow, with the bench's power-up mended and every
macro clock trimmed to 0.1 ns of its lead, signed off with ``--record``:
``SIGNOFF PASS dedisp_tile: 30 passed``, setup +0.497 ns and hold +0.079 ns
over both modes and corners, 49.6 mW on the workload, static drop 0.108% on
VDD and 0.116% on VSS (limit 1.5%), drc 3 of 3, lvs 11 of 11, gatesim 16 of 16,
levels against signoff-part-6 (excerpt in ``runs/signoff-tile-6``). The four
table SRAMs lead the top's registers by 1.04 to 1.08 ns at the slow corner
and 0.44 to 0.45 ns at the fast corner (flow figures), a spread of 0.04 ns
against the partition's 0.09 ns; the tightest hold into a table SRAM is
+0.20 ns and out of one +1.37 ns at the fast corner. Gate-level workload
runs of this final netlist print ``FIGURE block_cycles 511`` and ``FIGURE
latency_cycles 9``, within the bounds of 576 and 12 cycles that the run now
enforces.

clean-1
-------

``make signoff`` in a fresh clone at commit 8249d6a with an empty ``build/``
built both levels from RTL (synthesis, partition, its views, top), the
hand-off views, and ran both sign-offs and ``make checks`` in 23 minutes:
``SIGNOFF PASS dedisp_part: 30 passed`` and ``SIGNOFF PASS dedisp_tile: 31
passed``, lock and record included. Its DEFs equal those of signoff-part-6 and
signoff-tile-6 byte for byte. The project's own checks passed: targets (7),
scan shift through 4 and 19 chains (21,828 flops), the four-state reset check
on both RTLs and both netlists, flat timing at both levels in both modes and
corners (top: setup +1.072 ns, hold +0.047 ns), power sources (143 bumps a
net), floorplan of both levels and the drawing grid. An earlier attempt at
commit 4a65eb0 stopped at the top's floorplan, whose rule did not wait for the
partition's views; commit 8249d6a added that dependency.

ci-2
----

``.ci/run`` in a fresh clone at commit 253ef6a with an empty ``HOME``: 18
steps passed in 563 s, among them coverage at both levels, the top's
floorplan check and its refused case, and the power-source check and its
refused case. An earlier run at 4a65eb0 failed only ``early-tile``, because
it was started with ``BUILD`` outside the clone, where the sign-off files do
not look; ``.ci/run`` itself keeps ``build/`` in the clone.

clean-2
-------

``make signoff`` in a fresh clone at commit 253ef6a, with ``build/`` empty,
in 1,346 s (excerpt in ``runs/clean-2``): ``SIGNOFF PASS dedisp_part: 30
passed`` and ``SIGNOFF PASS dedisp_tile: 31 passed``, record included, and
every one of the project's checks passing, with the same figures as clean-1.
Its DEFs equal those of clean-1 and of signoff-tile-6. Mutants: top 29 of 30
and 17 of 20, partition 27 of 30 and 16 of 20. The gate-level workload runs of
the final netlist print ``FIGURE block_cycles 511`` and ``FIGURE
latency_cycles 9``, within the 576 and 12 cycles that the run enforces.

release
-------

``signoff run --release`` on each level, on the layouts and reports of
clean-2 (``--out build/signoff/release_part`` and ``release_tile``), ends in
SIGNOFF PASS at both levels, with nothing open.

clean-3
-------

``make signoff`` in a fresh clone at commit 624dea9, with ``build/`` empty,
in 29 minutes while other runs shared the machine (excerpt in
``runs/clean-3``): ``SIGNOFF PASS dedisp_part: 30 passed`` and ``SIGNOFF PASS
dedisp_tile: 31 passed``, record included. Every project check passed,
including those new at this commit: flat timing over every endpoint
(+0.443 ns setup, +0.070 ns hold) and its failing case, the saturation test
of ``FRAMES_TRUNCATED`` and its patched copy, and the strict antenna deck's
failing case. The DEFs equal those of clean-2, and the SHA-256 of the
databases begins c287a4d0e510 (tile) and b62878639af8 (partition), as there.

release-1.0.1
-------------

``signoff run --release`` on each level, on the layouts and reports of
clean-3, ends in SIGNOFF PASS at both levels, with nothing open (excerpt in
``runs/release-1.0.1``). ``make antenna-strict`` on the same GDS finds no
marker at either level.

signoff-tile-7
--------------

``signoff run signoff/dedisp_tile.toml --record`` on the tile of the new
floorplan (candidate a3 of record area-1, built again from commit fa2497d,
whose scripts differ from a3's in comments only, and with the same DEF).
SIGNOFF PASS with 30 checks and the record rewritten: setup +1.022 ns on
``so_credit`` at func slow, hold +0.100 ns at func fast, static IR drop
0.253% on VDD and 0.137% on VSS, 48.6 mW, die 2051.52 x 2509.92 um. The
partition is that of signoff-part-6, unchanged.

clean-4
-------

``make signoff`` in a fresh clone at commit 1a78755, with ``build/`` empty,
in 23 minutes (excerpt in ``runs/clean-4``): ``SIGNOFF PASS dedisp_part: 30
passed`` and ``SIGNOFF PASS dedisp_tile: 31 passed``, record included, and
every project check passing, among them the targets check's 5.149 mm2
against its 5.2 mm2 ceiling, the floorplan check of both levels and flat
timing (+0.961 ns setup, +0.077 ns hold). The DEF and database of the top
equal those of signoff-tile-7 (SHA-256 of ``6_final.odb`` 3cfb5392c860), and
the partition's those of signoff-part-6.

release-1.1
-----------

``signoff run --release`` on each level, on the layouts and reports of
clean-4, ends in SIGNOFF PASS at both levels, with nothing open (excerpt in
``runs/release-1.1``). ``make antenna-strict`` on the same GDS finds no
marker at either level.

clean-5
-------

``make signoff`` in a fresh clone at commit 59e288b, with ``build/`` empty,
in 32 minutes (excerpt in ``runs/clean-5``): ``SIGNOFF PASS dedisp_part: 30
passed``, ``SIGNOFF PASS dedisp_tile: 31 passed`` and ``SIGNOFF PASS
dedisp_tile-eco1: 32 passed``, records included, then every project check and
every check of the ECO (its patch and the patch that must fail, landing
gate, model, credit check on both RTLs, scan shift, reset, flat timing,
equivalence and hand-off views). The DEFs of the top and of the ECO equal
those of signoff-tile-7 and signoff-eco-1. Clean-6 repeated the run at
commit cdccbf1, after the ECO's make rules were given their own variable for
the release's top (excerpt in ``runs/clean-6``), with the same verdicts and
an identical ECO DEF, in 34 minutes. Clean-7 repeated it at commit 564cb01
on the ECO of signoff-eco-2 (excerpt in ``runs/clean-7``), with the same
verdicts, the ECO DEF equal to signoff-eco-2's, in 34 minutes.

release-1.2
-----------

``signoff run --release`` on the ECO's configuration, on the layout and
reports of signoff-eco-1, ends in SIGNOFF PASS with 32 checks and nothing
open (excerpt in ``runs/release-1.2``). The strict antenna deck found no
marker on the ECO's GDS (antenna-eco). Release-1.2.1 and antenna-eco-2 did
the same on the ECO of signoff-eco-2 (excerpt in ``runs/release-1.2.1``).

.. _flat-timing-1: flat-timing-1.rst
.. _area-1: area-1.rst
.. _eco-1: eco-1.rst
.. _speed-1: speed-1.rst
.. _agreement-1: agreement-1.rst
.. _congestion-1: congestion-1.rst
.. _antenna-strict-1: antenna-strict-1.rst
