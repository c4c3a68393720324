cts-3: clock tree trials on place-5
===================================

All trials start from place-5's placed database (the base variant's
``3_place.odb``) and were judged on the clock tree database, at ss, with
``scripts/clock_report.tcl`` and a per-group survey of register clock
arrivals. Placement-estimate figures come first. The two candidates that
survived were then global-routed alone and judged again on global-route
parasitics, which see the detours round the macro rows. The scripts named
here are at commit f73480a; main keeps eco-1's
tree, since the run that used them (eco-2) signed off worse.

Cause
-----

In eco-1's sign-off parasitics, ``clk`` register insertion ran from 4.34 to
6.02 ns at ss, the SRAM clock pins from 4.61 to 6.87 ns, and 217 clock pins
were over the 0.5 ns slew limit. Three causes were read from the tree's
paths and nets:

- The tree builder put the 50 clock gates and 16 SRAM clock pins on a
  separate macro tree and balanced its ends against the register leaves with
  chains of delay buffers (42 in the stock tree). A gate's own subtree
  (0.4 ns of gate and 0.5 ns of buffers) then came on top, so gated
  registers arrived up to 0.9 ns after the ungated ones, and the SRAM pins
  spread over 2.2 ns.
- Branch buffers serve loads across a macro row. The SRAMs block met1 to
  met4, so such a net is routed round the row: ``clknet_6_53__leaf`` was
  driven from the write channel (2149, 787) and fed five leaves in the north
  strip (y 2044 to 2166). Its extracted wire capacitance was 0.62 pF against
  a placement estimate of 0.33 pF, and its leaf inputs saw 1.85 ns of slew.
- The 150 um leaf patch of cts-2 (``clock_leaves.tcl``) added unbalanced
  stages.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Ungated registers at ss, p5 / median / max (ns)
     - Result
   * - T1
     - stock tree, no leaf patch
     - 4.81 / 5.01 / 5.54
     - gated groups 4.15 to 5.87, SRAM pins 4.56 to 6.81
   * - T2
     - ``-balance_levels``
     - same as T1
     - no change
   * - T3
     - gates moved to their sinks' centre first
     - mean 5.92
     - worse, dropped
   * - T4
     - clusters of 20 sinks, 40 um
     - median 5.49, max 6.05
     - worse, dropped
   * - T5
     - ``-apply_ndr full``
     - same as T1
     - no change in the estimate
   * - T6
     - buffer distance 100 um
     - median 8.54
     - dropped
   * - T1b
     - T1 and ``flow/clock_balance.tcl``
     - all register pins 4.71 to 5.54
     - skew 0.83 ns, clock-pin slew 0.185 ns; kept
   * - T1b with leaf moves
     - also move leaves off by 0.15 to 0.22 ns
     - 4.42 to 6.24, then 4.67 to 5.84
     - unstable, dropped
   * - R1
     - three region trees (north strip, corridor, south) fed by repeater
       trunks from the pin, with delay buffers to match them
     - 5.44 / 6.80 / 7.33
     - insertion 1.8 ns longer and skew 2.4 ns, dropped

``clock_balance.tcl`` keeps the stock register tree. It hangs each group of
nearby clock gates on one clkbuf_16 and moves that buffer's input to the
register-tree branch whose arrival, plus the gates' subtree latency, meets
the median register arrival. SRAM clock pins and registers that the
clustering left more than 150 um from their branch join a leaf within
150 um or get a buffer of their own, placed the same way. Three correction
rounds follow, and the stock macro tree's buffers left without loads are
removed. Loads across a macro row from their branch get a buffer at their
centre, which is balanced like a gate group.

Judged at global route
----------------------

.. list-table::
   :header-rows: 1

   * - Database
     - Ungated registers at ss, p5 / median / p95 / max (ns)
     - SRAM pins (ns)
     - Clock pins over 0.5 ns slew
   * - V1: T1b without detour buffers
     - 4.92 / 5.21 / 5.95 / 6.53
     - 4.73 to 5.69
     - 227
   * - V2: T1b with detour buffers
     - 4.70 / 5.22 / 5.99 / 6.47
     - 4.69 to 6.43
     - 162

V2 went into route-2. Global-route parasitics show the late tail that the
placement estimate hides, which comes from the long branch nets round the
macro rows. The skew goal of 0.5 ns at ss and the insertion goal of 4 ns
are not met by any tree tried here. The remaining clock nets over the slew
limit are split by the post-route stage on extracted parasitics
(``flow/eco_clock_nets.tcl``).

Repair after the tree
---------------------

``repair_design`` ran after the tree in cts-3 (Remaining 0, 112 slew and 3
capacitance violations repaired, 260 hold buffers) without the signal 11
seen in cts-2. With a slew margin of 70% it stopped with signal 11 (exit
139) on the same database. It reported no violation on the Booth select
nets of the lane multipliers (u_m2/_0288_: a nor2b_1 driving 15 loads at
2.48 ns), which sit in modules that the hierarchical netlist uses more than
once. A trial script that mended those nets by direct database edits took
cts-3's database from 127 nets over the limits to 25 in two rounds (41
buffers, 51 drivers resized). It was not kept: on extracted parasitics in
the post-route stage, ``repair_design`` with margins did see and repair the
same class (eco-2), and the nets it left are buffered at their drivers there.
