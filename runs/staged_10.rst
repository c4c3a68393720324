staged-10: revision A from a clean checkout, branches laid out anew
===================================================================

Run staged-10 is ``make signoff`` on a clean clone of the repository, with
an empty build folder, at 12 threads for every stage (``STAGED_CORES``) and
``-j 8`` for sign-off. It builds the current layout. It was run to mend the
clock tree of run staged-9, whose latest ``clk`` pins reached 4.121 ns at ss
(plan: 4 ns) with 0.427 ns of skew (given before: 0.320 ns).

How it ran
----------

- The clone started at commit 6dd2dbf with ``make staged-synth staged-gp
  staged-place``. Its placed database is byte for byte run staged-9's
  (same MD5), as the stages are repeatable at a fixed thread count.
- The tree's changes were pulled in before the tree stage started (commits
  0476c6b to 57e333b), and the clock slew pass's node names (commit
  0aa60e1) before the tree stage after the route started. ``make signoff
  NUM_CORES=8 SIGNOFF_FLAGS=--record`` then found the placement stages up
  to date by their content stamps and built the rest.
- The last tree pass (``staged-eco4``, commit 617a3ab) was added after
  the first final layout (below) and ``make staged`` was run again in the
  same clone: every stage up to the last repair stage was up to date by
  its stamp, so the final layout is what the committed flow builds from
  an empty folder.

The tree's changes (``flow/staged/branches.tcl``, ``flow/staged/cts.tcl``,
``flow/staged/clock_slew.tcl``, Makefile):

- each T buffer of a north-strip or corridor branch stands at its branch's
  entry, and the branch's repeaters are spaced evenly, at most 800 um
  apart (33 T buffers moved; the north-west branch got a second repeater);
- the tree stage after the route first mends clock nets over 0.47 ns
  (clock nets alone), so that the trim and the padding see those buffers;
  the pass's buffers are named as tree nodes (``ctree_s_N``);
- a last tree pass pads the tree again after the last repair stage.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Result
   * - synthesis, floorplan, global placement
     - 21:51
     - 48,466 cells, as run staged-9
   * - placement
     - 21:59
     - identical to run staged-9's
   * - tree
     - 22:05
     - built 3.333 to 4.733 ns, trimmed 3.772 to 4.268 ns, placed 3.991
       to 4.268 ns (skew 0.277 ns) on placement estimates; run staged-9:
       built 3.368 to 4.733, trimmed 3.655 to 4.140, placed 3.830 to 4.125
   * - global route with repair
     - 22:24
     - insertion 3.842 to 4.628 ns, padded 3.924 to 4.628 ns (the
       register-file gates' branch, ``ctree_h_13``, latest; run staged-9:
       3.764 to 4.454)
   * - detailed route
     - 22:53
     -
   * - tree stage after the route
     - 23:39
     - clock-net pass: 6 nets over 0.47 ns (5 gates moved, ``ctree_s_1``'s
       south trunk net at 0.580 ns given a buffer); extraction 3.699 to
       4.518 ns; trim prediction without padding 2.289 to 3.884 ns, target
       3.734 ns; next extraction 3.511 to 4.144 ns, padded to 3.990 ns
       (prediction 3.616 to 4.009 ns)
   * - repair stage after the route
     - 23:50
     - 123 cells added
   * - last repair stage
     - 00:13
     - 2 clock nets over 0.47 ns: a gate moved, and the south trunk net
       ``ctree_s_3_clk`` (0.576 ns) given a buffer; 14 cells added after
   * - fill, report, GDS (first final layout)
     - 00:17
     -

Times are the stage stamps' (``flow/stage.sh``); the clone started at 21:30.

First final layout
------------------

``signoff run --record`` on the first final layout ended ``SIGNOFF PASS``
(28 checks; ``lock`` not applicable in the clone, which has no locked
files beside it). Setup +0.370 ns, hold +0.052 ns at ff, cell area
754,529 um2, 68,371 placed cells, power 207.4 mW, IR drop 0.65%. The
project's clock report on sign-off's ss extraction::

   ss clk: 8289 register and SRAM clock pins, insertion 3.617 to 4.131 ns (mean 3.865), skew 0.515 ns, worst clock-pin slew 0.220 ns
   ss clk: skew over 0.320 ns
   ss clk: insertion over 4.000 ns

This was worse than run staged-9. The 866 pins past 4 ns all lay in the
south region, behind the last repair stage's buffer on the south trunk
repeater's net. The tree stage after the route had mended that net once
(``ctree_s_1_clk``, 0.580 ns), but its trim then hangs the south branches
on taps behind a new south trunk repeater (``ctree_s_3``), whose net came
out as slow (0.576 ns); the last repair stage's buffer there came after the
padding and put a stage in front of every south pin. The earliest pins
(3.617 ns) were corridor registers below ``ctree_h_26``. So a last tree
pass was added: ``flow/staged/tree_pad.tcl`` on the extraction of the last
repair stage's result, then the repair stage's rules once more.

Last tree pass and final layout
-------------------------------

``make staged`` with ``staged-eco4`` (ended 01:21):

- the padding pass read the first final layout's extraction (3.617 to
  4.131 ns), made 5 padding cells faster and removed 35 on the latest
  paths before its 40 steps ran out, with the latest pin predicted at
  3.989 ns, then padded to that target (107 cells; prediction 3.764 to
  4.018 ns); 202 clock nets routed again;
- the repair rules on the next extraction found no endpoint failing and no
  slew or capacitance miss, and added 3 cells (hold at ff +0.044 ns before
  it).

The project's clock report on sign-off's ss extraction of the final
layout::

   ss clk: 8289 register and SRAM clock pins, insertion 3.656 to 4.035 ns (mean 3.878), skew 0.379 ns, worst clock-pin slew 0.220 ns
   ss clk: skew over 0.320 ns
   ss clk: insertion over 4.000 ns

Both figures are better than run staged-9's (4.121 ns, 0.427 ns), and both
still miss: 215 pins lie past 4 ns, 131 of them below ``ctree_h_69`` and
the rest below ``ctree_h_68``, ``ctree_h_70`` (south taps) and
``ctree_h_8`` (register-file gates). The earliest pin is bank 0's ``clk0``
at 3.656 ns, on a T buffer of its own below a south tap; the next is at
3.690 ns. The padding pass's 40-step limit left 0.069 ns of its 3.92 ns
target unmet, and the south trunk repeater's net is the cause to mend in
the trim: it should be built with the clock-net pass's buffer in place, or
the trim should leave it as the first pass made it. Neither was tried.

Sign-off
--------

``make signoff-run NUM_CORES=8 SIGNOFF_FLAGS=--record`` on the final
layout (32 min, DRC the longest at 1,961 s)::

   PASS  electrical   19 of 19 items passed, 332 s
   PASS  slack        45 of 45 items passed, 336 s
   PASS  clocks       13 of 13 items passed, 486 s
   PASS  mutants      2 of 2 items passed, 682 s
   PASS  lvs          10 of 10 items passed, 1210 s
   PASS  drc          3 of 3 items passed, 1961 s
   SIGNOFF PASS ddc_rx: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

``lock`` is not applicable in the clone, which has no locked files beside
it; ``signoff run --only lock`` passes in the repository. The worst setup
path at ss runs from ``u_carrier_lane/u_correlator/entry[276]`` to
``phase_lock[5]`` (+0.369 ns). ``make signoff-own NUM_CORES=4``::

   PASS: 8354 flops in 8 chains of 1044 to 1045
   XCHECK PASS
   check_floorplan: 0 misses
   func ss clk: 8289 register and SRAM clock pins, insertion 3.656 to 4.035 ns (mean 3.878), skew 0.379 ns, worst clock-pin slew 0.220 ns
   func clock_report: FAIL, skew or insertion over the limit
   func tt clk: 8289 register and SRAM clock pins, insertion 2.056 to 2.303 ns (mean 2.194), skew 0.247 ns, worst clock-pin slew 0.137 ns
   func ff clk: 8289 register and SRAM clock pins, insertion 1.363 to 1.541 ns (mean 1.462), skew 0.178 ns, worst clock-pin slew 0.101 ns
   test_enable_report: PASS, every pin settles within one shift cycle (50.0 ns)

The clock report passes at tt and ff in both modes and fails at ss in both,
on the insertion and on ``clk``'s 0.32 ns skew limit.

Revision B on this layout: ``make revb-synth``, ``make eco-revb`` and
``make revb-design`` at 8 threads (the steps of ``make signoff-revb``),
then ``make signoff-revb-run SIGNOFF_FLAGS=--record`` and revision B's own
checks. The ECO and its second session added 27 cells, moved none and
resized 1 (sign-off's count), and left the clock tree unchanged::

   SIGNOFF PASS ddc_rx_revb: 29 passed; not applicable: lock, rebuilt, levels, faults, record

Setup +0.370 ns, hold +0.051 ns, cell area 755,520 um2, 207.6 mW. Its own
checks: scan chains of 1,044 to 1,057 flops, the 20,000-cycle start-up and
the floorplan rules and the test-pin settling pass; the clock report fails
at ss on the same figures
as revision A's (8,302 pins, 3.656 to 4.035 ns, skew 0.379 ns).

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - staged-9
     - staged-10
   * - Placed cells
     - 68,330
     - 68,449
   * - Cell area (um2)
     - 754,638
     - 754,929
   * - Utilization
     - 45.0%
     - 45.0%
   * - Wire length (m)
     - 3.29
     - 3.30
   * - Setup, worst (ns)
     - +0.387
     - +0.369
   * - Hold, worst (ns, ff)
     - +0.050
     - +0.051
   * - Power (mW)
     - 207.4
     - 207.6
   * - IR drop
     - 0.65%
     - 0.65%
   * - ``clk`` at ss, clock report (ns)
     - 3.694 to 4.121, skew 0.427
     - 3.656 to 4.035, skew 0.379
   * - Scan chains (flops)
     - 1,044 to 1,045
     - 1,044 to 1,045

Layout picture: ``runs/layout_staged10.png``; clock tree:
``runs/clock_tree_staged10.png``. The stage records of ``make
staged-records`` were not made for this run.
