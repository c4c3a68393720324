cts-2: clock tree on place-5
============================

Run: ``make cts`` from place-5 (base variant), 8 threads, 2 minutes. The
pre-tree hook (``flow/pre_cts.tcl``) places a ``clkbuf_16`` root buffer at the
``clk`` pin and resizes the 50 RTL clock gates from ``sdlclkp_1`` to
``sdlclkp_4``; the tree is the stock ``clock_tree_synthesis
-sink_clustering_enable -repair_clock_nets``; the post-tree hook
(``flow/post_cts.tcl``) buffers far clock sinks (``flow/clock_leaves.tcl``),
reads the flow SDC again with the tree built and repairs at ss and ff.

Trials before the run, in scratch sessions on place-5's ``3_place.odb``
(``scripts/clock_report.tcl``, mode func, placement parasitics, ss)::

   root buffer only (sdlclkp_1):      insertion 2.838 to 6.084 ns, mean 5.497, worst clock-pin slew 0.386 ns
   root buffer, sdlclkp_4 gates:      insertion 2.626 to 5.541 ns, mean 4.975, worst clock-pin slew 0.386 ns
   same, clusters of 16 / 40 um,
     clkbuf_8 and clkbuf_16 only:     mean 4.909, worst clock-pin slew 0.731 ns (19 pins over 0.35)
   same as the second, buffers
     every 100 um:                    mean 8.475, worst clock-pin slew 0.332 ns

The second was kept. Its one slow pin, ``u_history_read/rd_row[4]``, hung
430 um from a level-6 branch buffer (0.386 ns at ss, 0.261 ns at tt); at tt
it was the only register clock pin over signoff's 150 ps. That trial
database is the bad input on which the clock report was seen to fail::

   tt register clock pins over 0.150 ns: 1
   clock_report: FAIL, clock-pin slew over the limit       (exit 1)

``flow/clock_leaves.tcl`` now gives each register or clock gate more than
150 um from its tree driver a ``clkbuf_4`` of its own.

First run and its global route
------------------------------

The first ``make final`` from this tree (11 leaf buffers, 340 hold buffers,
worst slack +0.03 / +0.05 after repair) ended in global route::

   Total          2419907        477050           19.71%             1 /  2 / 28
   [INFO RSZ-0034] Found 966 slew violations.
   [INFO RSZ-0038] Inserted 601 buffers in 987 nets.
   [ERROR GRT-0232] Routing congestion too high.

The first pass allows congestion; the incremental pass after repair does not.
All nine congested cells lay in the row from y 2007.9 to 2014.8 um along bank
5's top edge. In the north row (MX) that edge is the write edge, with
``din0`` and ``wmask0``; it lies 2.56 um into its routing cell, because the
read edge 416.54 um below takes the cell boundary. The nets there were
repair buffers placed inside that row (one at y 2012) and the write-data
chain along it. The fix keeps cells out of the band from the write edge up to
the second cell boundary above it (2010.46 to 2021.70 um), as placement
blockages set between the tap cells, from the tree step on.

Second run
----------

The same tree with the band (``4_1_cts.log``)::

   clock leaf buffers inserted: 9
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0046] Found 481 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 465 hold buffers.
   worst slack max 0.20
   worst slack min 0.05

Global route, first pass::

   Total          2419898        479437           19.81%             0 /  0 /  0

Clock tree on ``4_cts.odb`` (``scripts/clock_report.tcl``, mode func,
placement parasitics)::

   ss clk: 8095 register clock pins, insertion 4.385 to 5.874 ns (mean 5.042), skew 1.489 ns, worst clock-pin slew 0.185 ns
   tt clk: 8095 register clock pins, insertion 2.517 to 3.379 ns (mean 2.940), skew 0.862 ns, worst clock-pin slew 0.123 ns
   ff clk: 8095 register clock pins, insertion 1.737 to 2.322 ns (mean 2.040), skew 0.585 ns, worst clock-pin slew 0.096 ns
   ss reg_clk: 81 register clock pins, insertion 2.613 to 2.706 ns (mean 2.661), worst clock-pin slew 0.103 ns
   SRAM clock pins at ss: 4.375 to 6.000 ns (first run)

Registers on port paths in the first run, at ss (report_checks, placement
parasitics; the flow's mean arrival, its reference pin, is 4.831 ns): ``tx_*``
output registers 4.92 to 4.96 ns; ``tx_ready`` endpoints in ``tx_stream``
4.45 to 4.47 ns; ``adc_capture`` input registers 4.29 to 4.62 ns. The two
earliest, ``u_adc_capture/gap`` and ``strobe``, lay 0.55 and 0.52 ns before
the mean, past the 0.5 ns that signoff allows with macros; the routed figures
decide.

Repair after global route
-------------------------

Every attempt to repair on global-route parasitics stopped:

.. list-table::
   :header-rows: 1

   * - Attempt
     - What ran
     - Where it stopped
   * - make_final_3
     - stock step; repair found 958 slew and 34 capacitance misses and
       inserted 611 buffers in 978 nets
     - ``GRT-0116`` in the incremental route after ``repair_design``
   * - make_final_4
     - ``repair_design -slew_margin 25 -cap_margin 25`` added after the tree
     - signal 11 inside ``repair_design``, in the tree step
   * - make_final_5
     - stock repair skipped, the same repair in the post-route hook with
       congestion allowed
     - ``EST-0104 inconsistent parasitics state`` at the hook's first
       ``estimate_parasitics -global_routing``, after the stock antenna repair

The flow now routes without that repair (``SKIP_INCREMENTAL_REPAIR = 1``).
The slew and capacitance misses that it would have taken are left to a repair
on the routed database, with extracted parasitics.
