staged-1: first build of the staged flow
========================================

Run staged-1 is the first build of revision A by the staged flow
(``make staged``, ``flow/staged/``, 12 threads), on the frozen RTL. It ran
stage by stage, and stages were run again where a fault was found. The
figures below are from the last run of each stage, and the tries before it
are listed with what they showed. Timing is at ss on the flow SDC, with
``scan_en`` and ``test_mode`` free, unless a line says otherwise.

Synthesis to global placement
-----------------------------

``1_2_yosys.v``, ``2_floorplan.odb`` and ``3_3_place_gp.odb`` are equal byte
for byte to the base flow's (global placement sha1 ``6af1a67a``, at 8 and at
12 threads alike). Global placement took 13 min 14 s.

Placement
---------

The resize step took 3 min 37 s with both hooks, detailed placement 1 min
39 s.

.. list-table::
   :header-rows: 1

   * - Class
     - Nets
     - Cells added
     - Removed
     - Resized
   * - spare cells (42 clusters)
     -
     - 546
     -
     -
   * - SRAM read-data drivers (``buf_4`` at the pin)
     - 224
     - 224
     - 134
     -
   * - constant-held nets
     - 126
     - 23
     -
     - 93
   * - wide-fanout nets
     - 224
     -
     -
     - 30
   * - weak ``a222oi_1`` split
     - 262
     - 524
     - 262
     -

The spares are 0.96% of the 57,066 cells at global placement. The crossing
class (repeaters on nets behind a macro row or the keep-out) is off, see the
tries below.

Clock tree
----------

The tree stage took 3 min 55 s. The tree's figures over the 8,195 clock pins
of ``clk`` (spare flops included), at ss on placement parasitics:

.. list-table::
   :header-rows: 1

   * - Step
     - Insertion (ns)
     - Mean (ns)
     - Skew (ns)
   * - built
     - 3.702 to 4.929
     - 4.167
     - 1.227
   * - trimmed (south taps, single children merged)
     - 3.852 to 4.316
     - 4.072
     - 0.464
   * - padded, ``reg_clk`` buffered, legalized
     - 4.006 to 4.337
     - 4.186
     - 0.331

After the repair with the tree held, the stage's report at its three
corners::

   cts repaired: slow          0.565      0.000      0.239      0.000     46      0
   cts repaired: typical       3.493      0.000      0.096      0.000      2      0
   cts repaired: fast          4.413      0.000      0.050      0.000      2      0

(setup WNS and TNS, hold WNS and TNS in ns, slew and capacitance pins). The
46 slew pins at ss are constant-held gates in ``u_derotate``, which sizing
did not mend.

Global route
------------

The stage took 9 min. The first route ended with no overflow (19.39% usage).

.. list-table::
   :header-rows: 1

   * - Point
     - Slew pins (ss)
     - Capacitance pins
   * - first route
     - 1,732
     - 22
   * - after ``repair_design``
     - 668
     - 0
   * - after the tree's padding
     - 664
     - 0
   * - after ``repair_timing``
     - 669
     - 0
   * - after antenna repair
     - 1,166
     - 0
   * - final
     - 655
     - 0

Worst slack at the end of the stage: setup +0.01 ns, hold +0.05 ns. Most
slew pins left lie on constant-held nets, which ``repair_design`` leaves
alone.

The tree on global-route parasitics read 3.890 to 4.696 ns (mean 4.131, p5
3.974, p95 4.277), skew 0.806 ns, against 4.006 to 4.337 ns on placement
parasitics. Two branches (``ctree_h_8`` and ``ctree_h_3``) came 0.32 ns
after every other. The padding to the 95th percentile added 425 cells and
left 4.018 to 4.413 ns (mean 4.140, p5 4.061, p95 4.256), skew 0.395 ns. The
pads' own nets carry no global route in that session, so these last figures
read the nodes behind them early.

Detailed route
--------------

The ORFS detailed route on the global route's guides took 34 min 30 s
(12 threads, 781% CPU). It ended with one violation::

   [INFO DRT-0199]   Number of violations = 1.
   violation type: Short
   	srcs: net:VSS net:net36400
   	bbox = (819.8800, 728.7200) - (820.0200, 729.2000) on Layer met1

``net36400`` drives ``addr0[6]`` of bank 1 from ``wire36401`` (a
``buf_16``) and reaches ``u_bank0/place33219`` (a ``buf_4``) at 819.72,
728.96 um, beside the antenna diode ``ANTENNA_5952``. The check of the
route found no antenna violation.

Tree stage after the route (eco1)
---------------------------------

``staged-eco1`` took 23 min: extraction at three corners, the tree session,
then the detailed route of the changed nets in two sessions and five
antenna rounds. The start's extraction read the tree at 3.685 to 5.023 ns
at ss (mean 4.271), skew 1.338 ns. Without its padding cells the same tree
reads 2.228 to 3.791 ns (the trim's own measure). The padding of the tree
and global-route stages, made on estimates that run about 0.5 ns above the
extraction, had overshot.

The session removed the padding (595 cells), moved the two branches nearest
the latest pin (``ctree_h_8``, ``ctree_h_15``) from their hub groups to the
last trunk repeater's net, and padded again on predicted arrivals to 0.15 ns
below the latest (97 padding cells, 108 cells added in all), with 296 clock
nets rerouted. The first route session also met ``DRT-1231`` on the reset
pin of ``u_carrier_lane/u_trim/entry[39]`` and left 497 violations. The
second session routed those nets again, together with the route stage's
short, and left 0. One net was still over its antenna ratio after five
rounds.

The extraction after the stage (``eco2_start``, ``scripts/clock_report.tcl``,
func, ss)::

   ss clk: 8111 register and SRAM clock pins, insertion 3.305 to 3.969 ns (mean 3.684), skew 0.664 ns, worst clock-pin slew 0.218 ns
   ss clk: skew over 0.500 ns

The insertion now meets 4 ns, but the prediction left the skew over the
0.5 ns limit. The trim pads on predicted arrivals. Here, as on release 1.1's
tree, a padding pass on the next extraction would have to follow.

Tries
-----

- Crossing repeaters through every gap: the first route stopped with
  ``GRT-0116``, 9,290 overflows, 7,179 of them at capacity 0 over banks 2 to
  5 beside the 30 um gaps between them. The gap between banks 2 and 3 (and 4
  and 5) held 420 cells, 123 of them crossing repeaters.
- Crossing repeaters through the middle gap only (the 30 um gaps closed):
  no overflow, but ``ctree_b_9_clk``, a branch from the middle gap's south
  mouth to the register file's gates, took 1.14 pF of wire (about 6 mm for
  a 770 um span) and 5.3 ns of slew at ss. The tree then read 4.111 to
  8.338 ns on global-route parasitics. The crossing class was turned off.
- The clock mux's driver placed after the padding (``ct_place_mux``): it hung
  the driver on a south tap's net 1.1 mm from the hub, and ``tx_stream``'s
  registers came 0.31 ns later (skew 0.610 ns). The trim places the driver
  itself, so that step was dropped.
- Padding to the latest pin on global-route parasitics (on the tree before
  the free-point fix below): 603 padding cells, mean insertion from 4.44 to
  4.85 ns, skew 0.742 ns. One branch (``ctree_h_2``) came 0.34 ns after
  every other and set the target.
- The tree's free-point search took only the first step out of an
  obstacle in each direction. Inside the north row, the step north fell in
  the write-edge band, so ``ctree_t_2``, whose loads lay in the north strip,
  went to the row's south side, and its branch crossed the row twice. It
  was the latest branch on placement parasitics (4.652 ns) and on the global
  route's (5.040 ns, 0.34 ns after the next). With the search stepping past
  every obstacle (``ct_snap`` in ``flow/staged/cts.tcl``) the tree came out
  0.3 ns earlier (4.006 to 4.337 ns against 4.355 to 4.652 ns), skew 0.331
  against 0.297 ns.

Not run yet
-----------

The two post-route stages, fill, GDS and sign-off of this build. None of the figures above are sign-off figures.
