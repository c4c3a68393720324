cts-1: first clock tree and global route of place-3
===================================================

Run: ``make final`` from place-3, 8 threads. The clock tree is the stock
``clock_tree_synthesis`` (``clkbuf_16`` characterization, sink clustering);
``flow/post_cts.tcl`` reads the flow SDC again with the tree built and
repairs setup and hold at the slow and fast corners.

The first attempt stopped in ``flow/post_cts.tcl`` with signal 11 inside
``sta::Sta::delaysInvalidFromFanin(Port)``. Replaying the SDC one command at a
time in a second read found ``set_load`` on the ports. The flow's re-read now
keeps the drivers and loads it already has (``::sdc_reread``), and the second
attempt passed.

Repair after the tree (flow SDC, slow and fast corners)::

   [INFO RSZ-0094] Found 1853 endpoints with setup violations.
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0046] Found 479 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 532 hold buffers.
   worst slack max -0.07
   worst slack min 0.05

Clock tree, from ``scripts/clock_report.tcl`` on ``4_cts.odb`` (mode func,
placement parasitics)::

   ss clk: 8097 register clock pins, insertion 2.502 to 7.835 ns (mean 7.353), skew 5.333 ns, worst clock-pin slew 0.734 ns
   ss reg_clk: 79 register clock pins, insertion 2.502 to 2.594 ns (mean 2.573), skew 0.092 ns, worst clock-pin slew 0.114 ns
   ff clk: 8097 register clock pins, insertion 0.931 to 3.085 ns (mean 2.840), skew 2.153 ns, worst clock-pin slew 0.523 ns
   ff reg_clk: 79 register clock pins, insertion 0.931 to 0.963 ns (mean 0.954), skew 0.032 ns, worst clock-pin slew 0.058 ns

At ss, 81 register clock pins arrive below 3 ns (79 of them the register
port's, on ``reg_clk``; the other two were not traced), 560 between 6 and
7 ns and 7,535 between 7 and 8 ns. That tree
is too slow and too soft: an insertion of over 6 ns across a 3 mm die and a
clock-pin slew of 0.73 ns at ss break the design's 0.5 ns transition limit,
and sign-off wants 150 ps at the typical corner. The clock gates are
``sdlclkp_1`` and drive 35 flops each in the stream. A clock path to a corridor flop shows where the time goes::

   2    0.487    3.643    2.748    2.748 ^ clk (in)
   1    0.013    0.141    1.070    3.818 ^ clkbuf_regs_0_clk/X (sky130_fd_sc_hd__clkbuf_16)
   ...  seven more clkbuf_16 levels of 0.39 to 0.47 ns ...
  11    0.036    0.089    0.318    7.094 ^ clkbuf_leaf_219_clk_regs/X (sky130_fd_sc_hd__clkbuf_16)

The port itself, driven by the specification's ``buf_2``, carries 0.49 pF of
wire to the tree's root buffer, which the tree builder placed far from the
pin: 2.75 ns and a 3.6 ns slew before the first buffer. The fix to make next
is a root buffer placed at the ``clk`` pin on the west edge before the tree is
built, so that the port drives a short net; the tree below it (eight levels,
about 3.3 ns at ss) then dominates. The worst clock-pin slews (0.73, 0.53 and
0.48 ns) are on three ``u_history_read/rd_row`` flops and were not traced
further in this run.

Clock-domain crossings and netlist structure were judged by ``signoff`` on
this database (a copy of the configuration pointed at ``4_cts.odb``):
``crossings`` 8 of 8 and ``structure`` 6 of 6 passed.

Global route (``5_1_grt``)::

   met1   613735   184592   30.08%   1 / 1 /   2
   met2   654234   161081   24.62%   0 / 1 / 104
   met3   699260   122774   17.56%   2 / 1 /  28
   met4   443286    28527    6.44%   1 / 1 /  16
   Total 2410515   496974   20.62%   4 / 4 / 150

All 121 congested gcells lie in one row, y 1193.7 to 1200.6 um, which holds
the top 0.8 um of the south macros: the read-data nets ``rd_word`` and
``captured`` meet there, and the router sees no vertical capacity where the
macro covers part of the gcell. The flow now lets global route finish with
this congestion and leaves it to the detailed router; moving the south row so
that its read edge falls on a gcell boundary is the cure to try next.

A trial of that fix in a scratch session (``flow/pre_cts.tcl`` on place-3's
database, then the same ``clock_tree_synthesis`` without repair) gave::

   ss clk: 8097 register clock pins, insertion 2.770 to 5.938 ns (mean 5.484), skew 3.168 ns, worst clock-pin slew 0.566 ns

so the mean insertion falls by about 1.9 ns, and the worst clock-pin slew is
still above 0.5 ns. The hook is now the flow's pre-tree step; the tree's own
depth and the slow leaves are still open.

Detailed routing did not start: after global route, the flow's
``repair_design`` (1,072 slew and 63 capacitance violations with routed
parasitics, 745 buffers inserted) was followed by an incremental global route
that stopped with ``[ERROR GRT-0232] Routing congestion too high``, since the
incremental step does not take ``-allow_congestion``. The south read-edge row
has to be relieved before the next route.

Read-edge experiments. The congested row holds the south macros' top
0.8 um. Two scratch runs tested the cause:

.. list-table::
   :header-rows: 1

   * - Trial
     - South read edge against the 6.9 um cell boundary
     - Global route overflow (total, max H / V)
   * - cts-1 as built
     - 0.80 um past it
     - 150, 4 / 4
   * - cts-1's database, the four south macros moved down 0.8 um
     - 0.04 um short of it
     - 0, 0 / 0
   * - place-4 (floorplan rule changed, south row moved down eight rows),
       tree with the pin root buffer
     - 0.30 um short of it
     - 22, 3 / 2

The floorplan script now puts each read edge just inside a cell boundary
(``flow/floorplan.tcl``, MACRO ROWS). place-4 also moved the south row down
by eight placement rows, which narrowed the write channel to 27 um and pushed
``clk`` to y 718.4 um, level with the keep-out, which the floorplan check
caught (``pins off their planned side 1``). The south row now only moves up,
and the clock and reset pins are placed from the keep-out's top edge. Where
place-4's 22 remaining overflows lie was not reported by that scratch run.
