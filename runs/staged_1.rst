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

Repair stage after the route (eco2)
-----------------------------------

``staged-eco2`` took 13 min. On the tree stage's extraction it cut long
nets along their routed wires, repaired hold and setup, and added 137
cells, with 948 nets rerouted and 0 violations left after two antenna
rounds. Its own report on the start's extraction and after the repair (ss,
tt, ff; setup and hold WNS in ns, slew pins)::

   eco2 before: slow          0.361      0.000      0.192      0.000    690      0
   eco2 repaired: slow          0.361      0.000      0.192      0.000    127      0
   eco2 repaired: typical       3.490      0.000      0.127      0.000     24      0

Most of the slew pins left are constant-held gates in ``u_derotate`` (for
example ``u_upper/_0596_``) whose nets are short (2 to 109 um), so a cut
along the wire does not apply. ``staged-finish`` (fill, final report, GDS)
took 3 min.

Sign-off
--------

``signoff run signoff/ddc_rx.toml -D variant=staged_eco`` on the final
layout (``build/signoff/staged_1``, 12 cores, 21 min)::

   SIGNOFF FAIL ddc_rx (not signed off): 25 passed; failed: power, ir, parasitics, electrical, record; not applicable: frozen, rebuilt, levels, faults

- ``parasitics``: 32 of 67,725 loaded nets have no or partial parasitics,
  the scan ports' nets. ``power`` and ``ir`` stopped on the same cause
  (``instance scan_in\[0\]_buffer:A not found``). The scan stitching names
  the port buffers after the ports, with brackets, and sign-off's SPEF
  round trip does not find them. The base flow's ECO renames them
  (``flow/eco_names.tcl``); the staged flow had no such step. The tree stage
  now renames them.
- ``electrical``: 114 pins over 0.5 ns at ss and 13 at tt, worst
  ``place32392/A`` and its diode at 0.935 ns; the rest are mostly the
  constant-held gates above.
- ``record``: the figures differ from release 1.1's committed record (cell
  area 741,282 against 771,220 um2, wire length 3.26 against 3.59 m, no
  power figure), as a new layout must. The record is written again once the
  staged flow signs off.

The project's own checks on the same layout (``make signoff-own`` on the
staged build's final database and sign-off's parasitics, 6 threads) failed
on the clock report at ss, and passed the rest:

- scan shift: ``PASS: 8176 flops in 8 chains of 1022 to 1022``, with
  ``spare flops left out (spare_*): 84``;
- four-state start-up of the final netlist: ``XCHECK PASS``;
- floorplan: ``check_floorplan: 0 misses``, 84 spare flops left out;
- clock report, func and shift: at ss ``insertion 3.304 to 3.976 ns (mean
  3.683), skew 0.672 ns`` and ``clock_report: FAIL``; at tt 1.858 to
  2.273 ns, skew 0.415 ns, worst clock-pin slew 136 ps, PASS; at ff 1.241
  to 1.519 ns, skew 0.278 ns, PASS;
- settling of ``scan_en`` and ``test_mode``: PASS.

Against release 1.1 (rebuild-1):

.. list-table::
   :header-rows: 1

   * - Figure
     - staged-1
     - release 1.1
   * - Setup WNS, func ss / tt / ff (ns)
     - +0.342 / +3.473 / +4.467
     - +0.374 / +3.461 / +4.467
   * - Setup WNS, shift ss (ns)
     - +21.025
     - +20.945
   * - Hold WNS, ss / tt / ff (ns)
     - +0.356 / +0.147 / +0.049
     - +0.375 / +0.123 / +0.052
   * - TNS, setup and hold
     - 0
     - 0
   * - Slew pins over, ss / tt
     - 114 / 13
     - 0 / 0
   * - Capacitance pins over
     - 0
     - 0
   * - Sign-off clock skew / latency (ns)
     - 0.701 / 3.508
     - 0.399 / 3.602
   * - Clock-pin slew at tt (ps)
     - 136
     - 135
   * - Port skew (ns)
     - 0.420
     - 0.099 (func)
   * - Detailed-route and DRC violations
     - 0 / 0
     - 0 / 0
   * - Cell area (um2)
     - 741,282
     - 771,220
   * - Wire length (m)
     - 3.26
     - 3.59
   * - Utilisation
     - 44.8%
     - 44.7%
   * - Power, IR
     - not measured (see above)
     - 210.3 mW, 0.67%
   * - Build time, revision A to GDS
     - about 1 h 55 min of stage time
     - about 11 h 45 min

The skew and the port skew are worse than release 1.1's because the tree
stage after the route trimmed on a prediction and left 0.664 ns of skew on
its extraction (above). The stage times add up to about 1 h 55 min (13 min
global placement, 5 min placement, 4 min tree, 9 min global route, 35 min
detailed route, 23 min and 13 min for the two post-route stages, 3 min
finish, and the synthesis and floorplan). The stages were run one by one
with fixes in between, so this is not yet a clean rebuild's time.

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

- Revision B on it, ``--record``, a clean rebuild and the release.
- The tree stage's fix of the port buffer names, which lands after this
  build, is not yet run through a build.
