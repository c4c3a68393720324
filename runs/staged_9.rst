staged-9: revision A with the new trunk and hub groups
=======================================================

Run staged-9 is ``make staged`` (12 threads) with the clock tree's
construction changed (commit 9da2010) to pull in the latest clock pins,
which in run staged-8 missed the plan's 4 ns insertion goal at ss (4.297
ns). It ran in the work area of run staged-8, with the flow files of
commit 9da2010; no flow file changed while it ran. Synthesis, global
placement and placement ran again and gave run staged-8's cell count and
placement figures. Timing is at ss on the flow SDC unless a
line says otherwise.

The tree changes:

- one trunk repeater (``ctree_p_1``) at (700, 755) um, and the hub-group
  buffers (``ctree_q_*``) at the middle gap's mouth, (1420, 755) um, with
  the clock mux's driver on the last group's net;
- the trim refuses to hang a node on a net that does not reach within
  200 um of it (``ct_net_reaches``);
- a clock gate whose latest pin comes after every ungated pin takes its T
  buffer's input net when that lies within 100 um (LATE GATES in
  ``ct_trim``).

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Time (min)
     - Result
   * - synthesis, floorplan, global placement
     - 10:21
     - 16
     - 48,466 cells, as run staged-8
   * - placement (spares, early repair)
     - 10:27
     - 6
     - as run staged-8
   * - tree
     - 10:31
     - 4
     - built 3.368 to 4.733 ns, trimmed 3.655 to 4.140 ns, placed and
       repaired 3.830 to 4.125 ns (skew 0.294 ns) on placement estimates;
       run staged-8: 4.181 to 4.558 ns
   * - global route with repair
     - 10:45
     - 14
     - overflow 0; insertion 3.764 to 4.454 ns, padded 3.798 to 4.457 ns
       (staged-8: 4.185 to 4.820); worst setup +0.07 ns, hold +0.05 ns
   * - detailed route
     - 11:10
     - 25
     - 0 violations
   * - tree stage after the route
     - 11:34
     - 24
     - extraction 3.622 to 4.135 ns; 120 padding cells placed, then 125
       on the next extraction; prediction 3.717 to 4.075 ns
   * - repair stage after the route
     - 11:48
     - 14
     - 125 cells added, 40 resized, 30 moved, 317 nets routed again
   * - last repair stage
     - 12:03
     - 15
     - 3 clock slew buffers (``ctree_h_1``, ``ctree_h_13`` and
       ``ctree_h_16`` nets at 0.596, 0.618 and 0.503 ns), 27 signal
       buffers one size up; then 7 cells added, 1 moved; 0 route
       violations
   * - fill, report, GDS
     - 12:06
     - 3
     -

Times are from the stage stamps (``flow/stage.sh``); the first line counts
from the start of the build at 10:05.

Clock tree
----------

The tree stage's second pass found its latest pin behind no padding::

   clock tree: latest pin u_reg_file/g_carrier\[5\].sat_sticky$_DFF_PN0_ at 4.075 ns has no padding cell above it to make faster
   clock tree: padding target 4.075 ns

and padded the rest up to that target. The project's clock report on
sign-off's extraction of the final layout::

   ss clk: 8289 register and SRAM clock pins, insertion 3.694 to 4.121 ns (mean 3.926), skew 0.427 ns, worst clock-pin slew 0.222 ns
   ss clk: insertion over 4.000 ns
   clock_report: FAIL, skew or insertion over the limit

The latest pin moved from 4.297 to 4.121 ns, still over the 4 ns goal.
With the delay of every padding cell above a pin taken out (each padding
cell's delay read as the arrival at the cell it drives less the arrival at
its own input, on the same extraction), the pins would run up to 4.045 ns,
and every pin past 3.905 ns of that kind sits below ``ctree_h_16`` or
``ctree_h_1``, the two branches farthest from the hub. ``ctree_h_16``'s
path::

   clk_root_buffer   in 0.124  out 0.490
   ctree_p_1         in 0.501  out 0.906   (trunk repeater, 5 loads)
   ctree_q_2         in 0.928  out 1.421   (hub group, 7 loads, 640 um up the gap)
   ctree_h_16        in 1.458  out 1.868
   clock_slew_buffer_3 in 1.878 out 2.237  (last repair stage)
   ctree_b_16        in 2.260  out 2.704
   ctree_t_16        in 2.841  out 3.350   (830 um from ctree_b_16, 0.392 ns slew)
   ctree_r_16        in 3.357  out 3.718
   ctree_c_51        in 3.720  out 4.042

Trial of an insertion stage
---------------------------

A stage after the last repair stage (``staged-eco4``,
``flow/staged/tree_insertion.tcl`` at commit dc93fd0) was tried on this
layout in the same work area, with the final layout left in place:

1. ``ctree_h_16`` and ``ctree_h_1`` each got a clkbuf_16 of its own beside
   its hub-group buffer, on the trunk repeater's net. On the extraction of
   the routed result ``ctree_q_6`` drove the one 640 um wire to
   ``ctree_h_16`` with 0.312 ns of slew at the far end (0.314 ns behind
   the seven-load ``ctree_q_2``), and the trunk repeater, with two more
   loads, came 0.017 ns later: every pin moved later, 3.761 to 4.147 ns.
2. On that extraction 140 padding cells were removed and 11 made faster;
   its prediction was 3.580 to 4.070 ns.
3. The clock report on the extraction of that routed result (the flow's
   own extraction, not sign-off's) read 3.618 to 4.070 ns, skew 0.452 ns.

The latest pins stayed over 4 ns, hold at ff fell from +0.050 to +0.014 ns
before the stage's repair, and the stage was taken out of the flow (commit
245dac8). The wire from the gap's mouth to the hub sets the slew at the
branch buffers whatever drives it, so a path under 4 ns to the two far
branches needs fewer stages or a hub nearer to them, which is a change of
the tree's construction and a rebuild from the tree stage. That was not
tried.

Sign-off
--------

``signoff run signoff/ddc_rx.toml -j 8 --record`` on the final layout
(``build/signoff/ddc_rx``, 31 min, DRC the longest at 1,860 s)::

   PASS  electrical   19 of 19 items passed, 338 s
   PASS  slack        45 of 45 items passed, 341 s
   PASS  lvs          10 of 10 items passed, 1046 s
   PASS  drc          3 of 3 items passed, 1860 s
   SIGNOFF PASS ddc_rx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The worst setup path at ss is now the input ``tx_ready`` into
``u_tx_stream/count[4]`` (+0.387 ns). ``make signoff-own`` on the same
layout::

   PASS: 8354 flops in 8 chains of 1044 to 1045
   XCHECK PASS
   check_floorplan: 0 misses
   func ss clk: 8289 register and SRAM clock pins, insertion 3.694 to 4.121 ns (mean 3.926), skew 0.427 ns, worst clock-pin slew 0.222 ns
   func clock_report: FAIL, skew or insertion over the limit
   func tt clk: 8289 register and SRAM clock pins, insertion 2.070 to 2.342 ns (mean 2.212), skew 0.272 ns, worst clock-pin slew 0.140 ns
   func ff clk: 8289 register and SRAM clock pins, insertion 1.376 to 1.558 ns (mean 1.473), skew 0.182 ns, worst clock-pin slew 0.103 ns
   test_enable_report: PASS, every pin settles within one shift cycle (50.0 ns)

The clock report passes at tt and ff in both modes and fails at ss in both
on the insertion alone.

Revision B on this layout (``make signoff-revb``: the ECO added 26 cells,
its second session 1 and sized up 1, moving none) passed every check but
``record``, whose recorded figures were those of revision B on staged-8
(``excepted_endpoints`` 8,062 against 8,058). ``signoff run
signoff/ddc_rx_revb.toml -j 8 --record`` then ended::

   PASS  frozen       8 of 8 items passed, 298 s
   PASS  drc          3 of 3 items passed, 1990 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS ddc_rx_revb: 30 passed; not applicable: rebuilt, levels, faults, record

with ``cells_added`` 27 and ``cells_moved`` 0, setup +0.386 ns and hold
+0.050 ns. Its own checks: scan chains of 1,044 to 1,057 flops, the
20,000-cycle start-up, the floorplan rules and the test-pin settling pass;
the clock report fails at ss on the same insertion (8,302 pins, 3.694 to
4.121 ns).

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - staged-8
     - staged-9
   * - Placed cells
     - 68,227
     - 68,330
   * - Cell area (um2)
     - 754,424
     - 754,638
   * - Utilization
     - 45.0%
     - 45.0%
   * - Wire length (m)
     - 3.30
     - 3.29
   * - Setup, worst (ns)
     - +0.231
     - +0.387
   * - Hold, worst (ns)
     - +0.051
     - +0.050
   * - Slew at ss, worst (ns)
     - 0.465
     - 0.465
   * - Power on the workload (mW)
     - 207.3
     - 207.4
   * - IR drop
     - 0.65%
     - 0.65%
   * - Port skew, func ss, ``clk`` (ns)
     - 0.126
     - 0.129
   * - Clock report at ss (ns)
     - 3.929 to 4.297
     - 3.694 to 4.121
   * - Scan chains (flops)
     - 1,044 to 1,045
     - 1,044 to 1,045

Stage records (``make staged-records``) are in ``runs/staged_9/``: worst
paths of every stage up to the repair stage after the route, the clk tree
pictures, and the layout pictures after placement, the detailed route and
the repair stage. The final layout is ``runs/layout_staged9.png`` and its
tree ``runs/clock_tree_staged9.png``.

``signoff run --release`` on both layouts, each into its own folder
(``build/signoff/release_a``, ``release_b``), compared the figures with
``runs/signoff.csv``::

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ddc_rx: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ddc_rx_revb: 31 passed; not applicable: rebuilt, levels, faults

Not run on staged-9: a rebuild of the layout from a clean checkout of the
final commit.
