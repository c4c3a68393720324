staged-4: the staged flow with its clock tree goals met
=======================================================

Run staged-4 is the fourth build of revision A by the staged flow
(``make staged``, 12 threads). Synthesis, placement and the tree stage are
run staged-2's (they read nothing that changed, and came out the same);
global route onwards ran at commit 15582c5, the repair stage after the route
at 8111171. Its changes against run staged-2:

- the drive repair at global route puts no buffer behind a driver that is
  a buffer already (``flow/staged/drive_repair.tcl``);
- the tree stage's padding pass first pulls the latest pin under 3.92 ns
  where a padding cell on its path can be made faster or removed
  (``flow/staged/tree_pad.tcl``; run staged-3 tried that pass on run
  staged-2's route, below);
- the repair stage after the route runs through the staged flow's wrapper
  (``flow/staged/eco_round.tcl``): a ``buf_2`` that the repeater pass puts
  behind a register or a cell of size 4 or more becomes a ``buf_8``, and one
  behind a buffer at its largest size is taken out again.

Timing is at ss on the flow SDC unless a line says otherwise.

Run staged-3
------------

Run staged-3 ran only the post-route stages again on run staged-2's
detailed route, with the padding pass that pulls the latest pin in (commit
12061bf) and run staged-2's repair stage. The pass swapped one padding cell
to a faster one and removed six ``clkbuf_2``, and predicted 3.711 to
3.970 ns. The extraction after the tree stage read 3.633 to 3.962 ns at ss,
skew 0.328 ns, ``clock_report: PASS``. Sign-off's timing groups alone
(``--only electrical,slack,clocks,parasitics``) then passed slack (setup
+0.467 ns, hold +0.052 ns), clocks and parasitics, and failed electrical on
72 pins at ss, again nearly all on ``u_bank3/u_macro/csb1`` (1.728 ns),
whose fix lies in global route, so run staged-4 starts there.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - synthesis, floorplan, grid
     - about 2 min (run staged-2)
   * - global placement
     - 11 min 26 s (run staged-2)
   * - placement
     - 5 min 10 s (run staged-2)
   * - clock tree
     - 3 min 30 s (run staged-2)
   * - global route
     - 13 min
   * - detailed route
     - 32 min 34 s
   * - tree stage after the route (two passes)
     - 18 min
   * - repair stage after the route
     - 10 min
   * - fill, final report, GDS
     - 3 min

About 1 h 40 min of stage time for revision A at 12 threads. The stages ran
in three sessions of ``make staged``; the first was stopped once the tree
stage after the route had ended, so that the repair stage ran with the
wrapper.

Global route
------------

The first route ended with no overflow. The drive repair found 2,365 nets
over 0.40 ns, resized 1,658 drivers, added 243 buffers and grew 28 of them;
240 steps were refused (a buffer behind a buffer). 1,020 nets were still
over 0.40 ns, nearly all ``a222oi_1`` outputs into one load. Slew pins over
0.5 ns at the end of the stage (ss and ff): 633. Worst slack: setup
+0.17 ns, hold +0.05 ns. The tree on the global route's parasitics took 74
padding cells, as in run staged-2.

``u_bank3/u_macro/csb1`` is now driven by a ``buf_16`` (``wire38734``)
whose net carries 66 antenna diodes from the stage's antenna repair; in the
same database 329 of the 456 SRAM inputs are fed from more than 150 um
away, and ``u_bank0/u_macro/csb0`` carries 57 diodes. The run-time LEF
gives each SRAM input 0.06 um2 of gate, so a long wire into it breaks the
antenna rule whatever the diodes; diodes pile up on such nets.

Detailed route
--------------

32 min 34 s, ending with the same single short as runs staged-1 and
staged-2 (``net36400`` against VSS on met1 at 819.88, 728.72 um), which the
tree stage's route then removed. The stage's goal of 0 violations is not
met.

Tree stage after the route
--------------------------

The extraction of the route read 3.661 to 4.156 ns at ss, skew 0.495 ns.
The trim removed 244 cells and added 89 (80 padding cells on the
prediction), 199 clock nets routed again, 0 violations. Its extraction read
3.319 to 3.993 ns, skew 0.675 ns. The latest pin
(``u_reg_file/g_carrier[4].step[16]``, 3.993 ns) had no padding cell on its
path, so the padding pass made nothing faster; it added 110 padding cells
(174 clock nets routed again, 0 violations).

The extraction after the stage (``eco2_start``, ``scripts/clock_report.tcl``,
func, ss)::

   ss clk: 8111 register and SRAM clock pins, insertion 3.682 to 3.993 ns (mean 3.842), skew 0.310 ns, worst clock-pin slew 0.219 ns
   ss reg_clk: 81 register and SRAM clock pins, insertion 1.479 to 1.924 ns (mean 1.795), skew 0.444 ns, worst clock-pin slew 0.110 ns
   clock_report: PASS

Both clock goals at ss are met: insertion under 4 ns (by 7 ps) and skew
0.310 ns, against the 0.5 ns limit and the 0.3 ns aim.

Repair stage after the route
----------------------------

On the tree stage's extraction (setup and hold WNS in ns, slew pins over
0.47 ns at ss)::

   eco2 before: slow          0.404      0.000      0.239      0.000    377      0
   eco2 repaired: slow          0.107      0.000      0.239      0.000     34      0

The repeater pass cut 69 nets along their wires and treated 86 short ones;
the wrapper made one ``buf_2`` a ``buf_8`` (behind a register) and took
none out. The session's own setup figure fell from +0.404 to +0.107 ns.

Sign-off
--------

A first sign-off run of the timing groups alone (``signoff run
signoff/ddc_rx.toml -D variant=staged4 --only
electrical,slack,clocks,parasitics``, on a copy of the final files in the
variant folder ``staged4``) ended::

   FAIL  electrical   17 of 19 items passed
   FAIL  slack        44 of 45 items passed
   PASS  clocks       13 of 13 items passed
   PASS  parasitics   3 of 3 items passed

- ``electrical``: 4 pins over 0.5 ns at ss, none at tt or ff:
  ``u_carrier_lane/u_derotate/u_lower/_1163_`` (an ``o221ai_1`` into one
  ``o311ai_4``, 0.642 ns) and ``u_carrier_lane/u_powers/u_m3/_1712_``
  (0.506 ns). The SRAM chip selects are within the limit.
- ``slack``: setup at func, ss, -0.053 ns on two endpoints,
  ``u_carrier_lane/u_correlator/entry[255]`` to
  ``u_carrier_lane/phase_lock[1]`` and ``[4]`` (26 cells, launch clock
  3.959 ns, capture 3.506 ns with the derates). The repair stage had read
  +0.107 ns.
- Hold +0.055 ns at ff.

The full run (``-j 8``, 22 min) then ended::

   SIGNOFF FAIL ddc_rx (not signed off): 27 passed; failed: slack, electrical, record; not applicable: frozen, rebuilt, levels, faults

with DRC, LVS, routing, antenna, parasitics, power, IR and clocks passing,
``record`` failing on the new layout's cell area, wire length and power.

Run staged-5
------------

Run staged-5 ran the repair stage after the route again on run staged-4's
tree stage, with two more changes in its wrapper (commit after run
staged-4): every combinational driver of a net that the start's extraction
put over the limit takes its largest size after the first repeater pass,
and the setup repair in func asks for 0.3 ns. The stage's own figure ended
at +0.352 ns. Sign-off's timing groups alone then passed slack (setup
+0.181 ns on the same path, hold at ff as before) and failed electrical on
one net: ``u_carrier_lane/u_powers/u_m3/_1712_``, an ``a222oi_1``, read
0.5047 ns at ss into the ``buf_1`` that the stage had moved beside it. The
stage had run without ``ECO_SPLIT_WEAK``, which release 1.1's repair rounds
set, so run staged-6 sets it.

Run staged-6
------------

Run staged-6 ran the repair stage again with ``ECO_SPLIT_WEAK = 1``. The
stage split 62 ``a222oi_1`` into an ``a22o_2`` and an ``a21oi_2``, and its
own figures ended at +0.352 ns setup and 2 slew pins at ss. Sign-off's
electrical check then failed on seven nets at ss, 0.502 to 0.559 ns, six
of them inputs of the split cells (``u_carrier_lane/u_powers/u_m3/_1534_``
into ``_1535__split_c/A1``, 0.559 ns): each split cell loads the nets of
the a222oi_1's inputs more than the a222oi_1 did, and the session timed
those nets on their old extraction, which held the old pins. The full run
was stopped once that was seen. The wrapper now gives the drivers of a
split cell's input nets their largest size (291 drivers on this
extraction); run staged-7 is the repair stage with that rule.
