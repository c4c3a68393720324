grt-stops: repair on global-route parasitics
============================================

The base flow routes ``ddc_rx`` globally without repairing on global-route
parasitics (``SKIP_INCREMENTAL_REPAIR = 1``), because three attempts in cts-2
stopped. We reproduced each stop on the cts-2 databases or on a checkpoint
cut from them, found what set it off, and wrote the staged flow's
global-route stage (``flow/staged/global_route.tcl``) so that it repairs on
global-route parasitics without meeting any of them.

Every session ran OpenROAD 26Q2 in the ORFS environment (``make run``,
variant ``grtx``, ``K=3``) on copies of the base variant's databases:
``4_cts.odb`` (the stock tree of make_final_5, sha1 ``3c11a6b1``),
``3_place.odb`` and ``5_1_grt.odb`` (make_final's route without repair, sha1
``80303b6a``). Full sessions used 4 threads, trials on checkpoints 1 thread.
Slew and capacitance figures marked STA are ``sta::max_slew_violation_count``
and ``sta::max_capacitance_violation_count`` (pins, as the flow's metrics
count them). Those marked RSZ are the nets that ``repair_design`` reports.

The stage
---------

From ``4_cts.odb`` the stage runs pin access and a global route without
``-allow_congestion``, estimates global-route parasitics, and repairs with
the clock nets and their drivers held (dont-touch): ``repair_design``, an
incremental route, the tree rebalance where ``staged_tree_rebalance`` is
defined, ``repair_timing`` and another incremental route. The hold is lifted
for the antenna repair (``-iterations 5 -ratio_margin 30``), after which the
stage repairs once more, runs further antenna rounds until no macro pin is
over its ratio, repairs hold a last time and writes ``5_1_grt.odb``,
``5_1_grt.sdc`` and ``route.guide``. Every incremental route runs without
``-allow_congestion``, so any overflow stops the stage with the router's own
error.

Incremental route after repair (GRT-0116, GRT-0232)
---------------------------------------------------

Reproduced in one session from ``4_cts.odb`` with the stock step's commands
(pin access, route with ``GLOBAL_ROUTE_ARGS``, ``estimate_parasitics
-global_routing``, ``repair_design -verbose``, ``detailed_placement`` between
``-start_incremental`` and ``-end_incremental``). The first route and the
repair matched make_final_3 figure for figure::

   Total          2419898        479437           19.81%             0 /  0 /  0
   [INFO RSZ-0034] Found 958 slew violations.
   [INFO RSZ-0036] Found 34 capacitance violations.
   [INFO RSZ-0038] Inserted 611 buffers in 978 nets.
   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The congestion report of the incremental pass lists 13 gcells with an
overflow of 1 to 3. Seven of them are gcells that the first route's own
report already showed over capacity in its 2D stage, which its layer
assignment then cleared. All but one lie in two clusters, round the 15
entry clock gates of ``u_tx_stream`` (x 2767 to 2932, y 573 to 628 um) and
round the clock gates of ``u_reg_file`` (x 1808 to 2063, y 2125 to 2173 um).
Only the one at (1552, 1221) is crossed by a net that the repair created.
Of the 170 nets that cross these gcells in either report, 61 are clock nets
and 34 carry one of the tree builder's non-default rules.

The command's Tcl source sets the router's congestion allowance from the
flags of each ``global_route`` call, ``-start_incremental`` and
``-end_incremental`` included. The first route takes ``-allow_congestion``
from ``GLOBAL_ROUTE_ARGS``, and the allowance is still set when
``repair_design`` reroutes the nets that it changes. Those incremental
routes accept overflow, so they leave the clusters over capacity. The
``-end_incremental`` after the legalizer passes no flag, so it refuses the
overflow that the repair's own routes left. make_final_1's GRT-0232 was the
same check on a first route that had already ended with 28 overflows.

.. list-table::
   :header-rows: 1

   * - Try (from ``4_cts.odb``)
     - Result
   * - stock sequence (above)
     - GRT-0116, 13 gcells over
   * - full route again after the failed pass
     - 0 overflow (19.74 %), so the capacity exists
   * - non-default rules taken off, clock nets held, first route without
       ``-allow_congestion``
     - 571 buffers in 972 nets, incremental pass clean (8 s)
   * - rules kept, clock nets held, first route without ``-allow_congestion``
     - 570 buffers in 978 nets, incremental pass clean
   * - rules kept, clock nets not held, first route without
       ``-allow_congestion``
     - 570 buffers in 978 nets, incremental pass clean

The first route is identical with or without the flag (0 overflow, 479,437
of demand). The repair found the same 958 slew and 34 capacitance misses and
inserted 41 fewer buffers. We did not trace which nets differ. Neither the
rules nor the hold on the clock matters to this stop, and the stage keeps
both the rules and the hold. It routes without ``-allow_congestion`` from the
start, so an overflow in the first route now stops the stage there, with a
failed database written as the stock step does. The base flow's comment on
about 150 overflows at the south read edges no longer holds for this tree
(0 in every first route here).

Parasitics state after antenna repair (EST-0104)
-------------------------------------------------

make_final_5 ran the repair in ``POST_GLOBAL_ROUTE_TCL``, after the stock
step's antenna repair. Its log shows the error straight after ``source
antenna.tcl``. The hook began with ``estimate_parasitics -global_routing``
and then ``repair_design``. Neither prints a line before it fails, so the
log does not say which of the two stopped.

Reproduced on ``5_1_grt.odb``. After an estimate, one diode was added by odb
calls (as the antenna repair adds them), the estimate was repeated and
``repair_design`` was called::

   estimate_parasitics -global_routing        (no message)
   [ERROR EST-0104] inconsistent parasitics state      (from repair_design)

The estimate itself passes, and the resizer refuses at its start. Once an
estimate has run, the estimator watches the block, and an odb edit marks the
nets it touches as stale. The resizer checks that no net is stale before it
starts. ``estimate_parasitics -placement`` clears the mark,
``-global_routing`` does not. In make_final_5 the stale nets were those of
the 2,000 or more diodes that the stock antenna repair had placed.

.. list-table::
   :header-rows: 1

   * - Try
     - Result
   * - ``5_1_grt.odb``: diode by odb, ``estimate_parasitics -global_routing``,
       ``repair_design``
     - EST-0104
   * - same session, then ``estimate_parasitics -placement`` and
       ``-global_routing``, ``repair_timing -hold``
     - ran (184 hold endpoints, stopped by the buffer limit set for the trial)
   * - stage from ``4_cts.odb``: antenna repair (5,294 diodes, 336 jumpers),
       placement and global-route estimates, ``repair_design``,
       ``repair_timing``
     - ran: 500 slew and 13 capacitance misses (RSZ), 71 buffers, 96 hold
       buffers

The stage runs a placement estimate ahead of the global-route estimate after
every edit made outside the resizer: after each antenna repair, and after
the tree rebalance.

Signal 11 in repair_design after the tree
------------------------------------------

make_final_4 added ``repair_design -slew_margin 25 -cap_margin 25`` to the
post-tree hook and ended with ``Command terminated by signal 11`` after 8,000
of 67,962 nets, with no stack trace. We ran the tree step again from
``3_place.odb`` with that hook under gdb. The tree, the nine clock leaf
buffers and the repair's progress lines matched make_final_4 line for line,
and it stopped at the same point::

   Program received signal SIGSEGV, Segmentation fault.
   #0  sta::BfsIterator::remove(sta::Vertex*) ()
   #1  sta::StaLevelizeObserver::levelChangedBefore(sta::Vertex*) ()
   #2  sta::Levelize::setLevelIncr(sta::Vertex*, int) ()
   #3  sta::Levelize::visit(...)          (repeated to the end of the trace)

The database just before the repair was written as a checkpoint
(``c_pre_repair.odb``). Read back, the repair counts 68,013 nets and its
progress differs, but it stopped in the same code, 34,782 frames deep, so
the stack ran out::

   #34762 sta::Levelize::relevelize()
   #34763 sta::Sta::ensureClkNetwork(sta::Mode const*)
   #34764 est::EstimateParasitics::estimateWireParasiticSteiner(...)
   #34765 est::EstimateParasitics::ensureWireParasitic(...)
   #34766 rsz::Resizer::resizeToTargetSlew(sta::Pin const*)
   #34767 rsz::RepairDesign::makeRepeater(...)
   #34768 rsz::RepairDesign::repairNetWire(...)

The net being repaired was ``u_reg_file/_0446_``, driven by an a222oi_1 at
0.43 ns against a 0.50 ns limit. Only the 25 % slew margin makes it a miss.
The checkpoint's timing graph has 80 levels and ``sta::report_loops`` finds
no loop, so a recursion this deep follows no path in the design. The
levelizer keeps revisiting after the repeater is added.

.. list-table::
   :header-rows: 1

   * - Try (checkpoint, placement parasitics)
     - Result
   * - ``-slew_margin 25 -cap_margin 25``
     - signal 11 on ``u_reg_file/_0446_``
   * - same, stack unlimited
     - did not get past the point of the first try in 8 minutes, memory
       growing about 7 MB a minute; stopped
   * - same, ``u_reg_file/_0446_`` held (dont-touch)
     - signal 11 later, on ``u_carrier_lane/u_powers/u_m2/_1544_``
   * - ``-slew_margin 25`` only
     - signal 11 at the same point as the first try
   * - ``-cap_margin 25`` only
     - ran: 112 slew and 44 capacitance misses (RSZ), 144 buffers
   * - no margin
     - ran: 112 slew and 3 capacitance misses (RSZ), 103 buffers

The slew margin sets it off, and holding the first net only moves the stop
to another. The margin was added to take global-route misses early. The
stage repairs those on global-route parasitics instead, so it calls
``repair_design`` without a slew margin, while a ``CAP_MARGIN`` from the
environment is still passed. No ``repair_design`` on global-route
parasitics in these sessions stopped. The staged tree step's own
``repair_design_helper`` would pick up a ``SLEW_MARGIN`` if one were set,
so none should be.

Signal 11 in antenna repair on a routed database
-------------------------------------------------

Round 1's route session stopped in ``RepairAntennas::setDiodeLoc`` on its
fully routed database, which it never wrote. We used round 1's routed
database after its own antenna rounds (``round1_keep/5_2_route.odb``).
``check_antennas`` finds 10 nets there, all ending on SRAM inputs (``addr``,
``csb``). ``repair_antennas -iterations 1`` stopped in the same place::

   [INFO GRT-0012] Found 10 antenna violations.
   Program received signal SIGSEGV, Segmentation fault.
   #0  odb::dbInst::getBBox()
   #1  grt::RepairAntennas::setDiodeLoc(...)
   #2  grt::RepairAntennas::insertDiode(...)
   #3  grt::RepairAntennas::repairAntennas(odb::dbMTerm*)

With a breakpoint on ``setDiodeLoc``, 22 diodes were placed for the first
two nets, 11 beside ``u_bank4/u_macro`` and 11 beside ``u_bank1/u_macro``.
On the next call, for the third net, the gate pin passed in could not be
read. An SRAM input over its ratio needs many diodes, because its gate area
in the kit's LEF copy is 0.06 um2, and placing them beside the macro on a
routed database is what sets off the crash. The base route (``5_route.odb``)
has no antenna violation, so no routed database with standard-cell
violations alone was at hand to compare.

The stock route step's ``repair_antennas`` after detailed routing meets this
case whenever an SRAM input leaves global routing over its ratio. The base
flow's last global route left one (``u_bank3/u_macro/csb1``, beside one flop
pin, in the base variant's ``grt_antennas.log``), and so did the first version of the stage (side-area ratio 13,897
against 13,233). The stage now runs further antenna rounds, two iterations
each and at most four, until no macro pin is over its ratio, and prints any
that remain. In the stage's run the first round cleared every violation (48
violations, 207 diodes). The check was seen to fail on the base flow's
report and on the first version's, finding ``u_bank3/u_macro/csb1`` in both
and skipping the flop pin in the first, and to pass on the first version's
report with that pin removed.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Point
     - stock sequence
     - stage
   * - first route: overflow (usage)
     - 0 (19.81 %)
     - 0 (19.81 %)
   * - STA slew / cap pins, worst setup / hold, before repair
     - 3,193 / 52, -0.46 / -0.36 ns
     - 3,193 / 52, -0.46 / -0.36 ns
   * - repair_design (RSZ)
     - 958 slew, 34 cap; 611 buffers in 978 nets, 416 resized
     - 958 slew, 34 cap; 570 buffers in 978 nets, 416 resized
   * - STA slew / cap pins, worst setup / hold, after repair_design
     - 1,963 / 4, -0.66 / -0.36 ns
     - 1,967 / 5, -0.71 / -0.39 ns
   * - incremental route after repair_design
     - GRT-0116, 13 gcells
     - clean (8 s)
   * - repair_timing
     - not reached
     - 26 setup endpoints fixed (10 buffers, 5 clones, 4 resized, 2
       removed); 318 hold endpoints, 247 hold buffers
   * - worst setup / hold after repair_timing
     - not reached
     - +0.06 / +0.02 ns (1,972 / 5 STA pins)
   * - antenna repair
     - not reached
     - 1,034 violations; 5,294 diodes, 336 jumpers; 16 left
   * - after antenna repair, before the second repair
     - not reached
     - 2,568 / 10 STA pins, +0.01 / -0.39 ns
   * - second repair
     - not reached
     - 500 slew, 13 cap (RSZ), 71 buffers in 513 nets; 6 setup and 108 hold
       endpoints, 96 hold buffers
   * - macro-pin antenna rounds
     - not reached
     - one round: 48 violations, 207 diodes, 14 jumpers; then 0 nets
   * - last hold pass
     - not reached
     - 25 hold endpoints, 13 hold buffers
   * - final antenna check
     - not reached
     - 7 nets (8 pins), standard-cell inputs only, no macro pin
   * - final STA slew / cap pins, worst setup / hold
     - not reached
     - 1,998 / 2, +0.07 / +0.05 ns
   * - run time, 4 threads
     - 
     - 1,012 s

The stage's column is the script as it stands, run from ``4_cts.odb`` on
4 threads. An earlier run without the last hold pass gave the same figures
up to the macro-pin rounds and ended at +0.07 / -0.04 ns. The seven nets
left over the ratio are for the route stage's own antenna repair.

Most STA slew pins left after repair sit on constant nets, which
``repair_design`` leaves alone. ``u_carrier_lane/u_powers/u_m2/_1045_``, a
nor2b_1 with both inputs on tie cells, drives 15 pins at 2.74 ns, and
``u_powers/u_m1`` and ``u_m2`` hold 830 of the 1,963 pins after the stock
repair. Placement parasitics on ``4_cts.odb`` already show 1,131 slew pins.

The antenna repair moves hold by far more than the repair's margin, since
its diodes and jumpers reach the clock nets once the hold on them is lifted.
In the stage's run without the last hold pass, worst hold went from +0.02 ns
to -0.39 ns over the first antenna repair, the second repair brought it back,
and the last antenna round left -0.04 ns (``u_carrier_lane/offset[25]`` to
the scan input of ``u_reg_file/g_carrier[2].step[7]``). With the tree's
non-default rules taken off, the same first antenna repair left -0.03 ns.

Traps met on the way
--------------------

- ``sta::max_fanout_violation_count`` stopped a session with signal 11 in
  ``sta::CheckFanouts::check`` just after the first global route. The stage
  counts slew and capacitance only.
- Without ``set_dont_use $::env(DONT_USE_CELLS)``, ``repair_design`` took a
  probe cell, whose pins lie on every layer, and its own incremental route
  stopped with ``GRT-0029 Pin wire38539/X does not have geometries below the
  max routing layer (met4)``. The stock step sets the list just before its
  repair, and the stage does the same.
- ``-congestion_report_file`` given to ``global_route -end_incremental`` was
  not written. The pass wrote its report over the first route's file
  (``congestion.rpt``).
- On ``5_1_grt.odb``, the first ``estimate_parasitics -global_routing``
  after ``read_db`` counted 7,709 STA slew pins (worst setup -0.57 ns). After
  a placement estimate and a second global-route estimate it counted 1,047.
  On a route without antenna repair, written straight after the first route,
  every order gave the in-session 3,193, and the stage's ``5_1_grt.odb`` read
  back gave its own final figures. The cause was not found.
- OpenROAD reads its script as it runs. A comment changed in the script
  while a run was under way put that run's reader out of step, and it
  stopped with ``extra characters after close-quote`` at a line that was
  correct on disk. A script is copied before a run if it is to be edited.

Not checked
-----------

- The crash in the levelizer was not traced below the flow. It is set off by
  the slew margin, but which edit makes the levelizer revisit was not found.
- The stage ran on the stock tree only. The staged tree, a real
  ``staged_tree_rebalance`` and the stage as a make target of the staged
  flow (rather than ``make run``) are untested.
- The staged flow's first run of this stage, on the staged tree, stopped at
  its first route with 9,290 overflows (GRT-0116, ``5_1_grt-failed.odb``),
  before any repair. That is the stage refusing a congested route, and it
  left the rebalance and the repairs untried on that tree.
- Nothing here went on to detailed routing, so whether the route stage meets
  a macro pin over its ratio, or the stage's hold holds there, is not known.
- The routed-database antenna crash was seen only with SRAM pins, and no
  database with standard-cell violations alone was tried.
