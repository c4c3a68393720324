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
150 um from its tree driver a ``clkbuf_4`` of its own: 11 in this run
(three ``tx_stream`` entry gates, four register-file flops, two
``history_read`` row flops, one lane flop, one capture flop).

Repair after the tree (flow log ``4_1_cts.log``)::

   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0046] Found 393 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 340 hold buffers.
   worst slack max 0.03
   worst slack min 0.05

Clock tree on ``4_cts.odb`` (``scripts/clock_report.tcl``, mode func,
placement parasitics)::

   ss clk: 8095 register clock pins, insertion 4.135 to 5.541 ns (mean 4.979), worst clock-pin slew 0.185 ns
   tt clk: 8097 register clock pins, insertion 1.448 to 3.237 ns (mean 2.903), worst clock-pin slew 0.123 ns (*)
   ff clk: 8097 register clock pins, insertion 0.980 to 2.244 ns (mean 2.015), worst clock-pin slew 0.096 ns (*)
   ss reg_clk: 81 register clock pins, insertion 2.613 to 2.706 ns, worst clock-pin slew 0.103 ns
   SRAM clock pins at ss: 4.375 to 6.000 ns

(*) from the first version of the report, which counted ``u_reg_reset`` (two
flops on ``reg_clk``) under ``clk``; that gave the low ends of 1.448 and
0.980 ns. The script now puts them under ``reg_clk``, and the ss line above
is from that version; the ``clk`` registers arrive from 4.135 ns
(``tx_stream``) to 5.541 ns at ss.

Registers on port paths at ss (report_checks, placement parasitics; the
flow's mean arrival, its reference pin, is 4.831 ns): ``tx_*`` output
registers 4.92 to 4.96 ns; ``tx_ready`` endpoints in ``tx_stream`` 4.45 to
4.47 ns; ``adc_capture`` input registers 4.29 to 4.62 ns. The two earliest,
``u_adc_capture/gap`` and ``strobe``, lie 0.55 and 0.52 ns before the mean,
past the 0.5 ns that signoff allows with macros; the routed figures decide.
