route-2: balanced tree, repair after the tree, route to GDS
===========================================================

route-2 starts from place-5's placed database with the clock tree of cts-3
(stock register tree, then ``flow/clock_balance.tcl``) and repair after the
tree (``repair_design`` and ``repair_timing`` in ``flow/post_cts.tcl``, with
the clock nets held). Its scripts are at commit f73480a. Global route, the flow's antenna repair and detailed
route follow, at 8 threads.

First attempt
-------------

The first global route stopped in the stock antenna repair::

  [INFO GRT-0012] Found 523 antenna violations.
  [ERROR ODB-0373] Attempt to connect iterm to dont_touch net clknet_1_0__leaf_u_reg_file\/g_carrier\[3\].agc_clk

The hold on the clock nets that guards the tree during repair stayed in the
database. ``post_cts.tcl`` now lifts it after repair, and the run was
started again from the tree.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - Repair after the tree
     - 112 slew and 3 capacitance violations repaired (103 buffers, 17
       resized), 348 hold endpoints repaired with 238 buffers; no setup
       violation on placement parasitics
   * - Global route
     - 0 overflow on every layer (met1 27.6%, met2 21.9%, met3 18.2%, met4
       7.1% used), 4,390,904 um of wire; antenna repair from 688 nets to 6
   * - Detailed route
     - 38,228 violations after the first pass, 0 at the end, 57 minutes for
       the stage; the flow's check after it found 0 antenna nets
   * - Flow's final report (its own extraction, both corners)
     - setup -0.37 ns worst, -0.86 ns total, 9 endpoints; 54 hold endpoints;
       5,977 slew and 55 capacitance violations

Most slew violations lie in the lane multipliers (``u_powers/u_m1``,
``u_m2``, ``u_derotate``, ``u_gain_product``), where ``repair_design`` after
the tree saw none (cts-3). They and the clock nets over the limit on
extracted wires are left to the post-route stage, eco-2.

Not checked on this database: sign-off was not run on route-2 itself.
