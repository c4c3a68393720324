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

Run staged-7
------------

Run staged-7 ran the repair stage with the split on and, in the wrapper,
the drivers of each split cell's input nets at their largest size (291 of
them). Sign-off's timing groups then failed electrical and slack: the
upsized drivers loaded the Booth select ``u_carrier_lane/u_derotate/u_k1/
_1782_`` (0.79 ns at ss over its dozen loads) and a repeater input
(0.878 ns), and setup fell to -0.089 ns (``u_derotate/k1_sum_4[15]`` to
``z_i[2]``). The run was stopped there, and the repair stage went back to
run staged-5's rules (no split, no such upsizing), which main now holds.

Worst paths by stage
--------------------

Each stage's database on the parasitics that the stage judged by
(``make staged-records``, ``scripts/stage_paths.tcl``; slow corner for
setup, fast for hold, with ``scan_en`` and ``test_mode`` free, so the scan
enable paths into ``u_tx_stream``'s SCE pins lead; sign-off holds them by
case analysis). The ten worst endpoints of each path group and the worst
hold path are in ``runs/staged_4/STAGE_paths.rpt``; layout and clock tree
pictures of the stages are beside them.

.. list-table::
   :header-rows: 1

   * - Stage (database, parasitics)
     - Worst setup (ns)
     - Worst hold (ns)
   * - placement (``3_place``, placement)
     - +0.98
     - +0.04
   * - tree (``4_cts``, placement)
     - +0.56
     - +0.05
   * - global route (``5_1_grt``, global route)
     - +0.17
     - +0.05
   * - detailed route (``5_2_route``, its extraction)
     - +0.16
     - +0.00
   * - tree stage after the route (``eco1_end``, its extraction)
     - +0.40
     - +0.04

Clock tree by stage, ss, ``clk`` pins
-------------------------------------

.. list-table::
   :header-rows: 1

   * - Point
     - Insertion (ns)
     - Skew (ns)
   * - tree stage, placement estimate, padded
     - 4.006 to 4.337
     - 0.331
   * - global route estimate, before its padding
     - 3.890 to 4.696
     - 0.806
   * - global route estimate, padded (74 cells)
     - 4.024 to 4.686
     - 0.662
   * - extraction of the detailed route
     - 3.661 to 4.156
     - 0.495
   * - extraction after the trim pass
     - 3.319 to 3.993
     - 0.675
   * - extraction after the padding pass (project's clock report)
     - 3.682 to 3.993
     - 0.310

The estimates at placement and global route read the tree later than its
extraction does (4.34 against 4.16 ns at the latest pin here, about 0.5 ns
on the padded tree of run staged-1), and the padding there is aimed at
those estimates; the balance that counts is made on the extraction, by the
tree stage after the route.

Run staged-5, full sign-off and own checks
------------------------------------------

Run staged-5's layout is what main's staged flow builds now: ``make
staged`` at commit 3bea2a0 ran the repair stage again and wrote
a final DEF and database equal byte for byte to run staged-5's. Sign-off
on it (``-D variant=staged5``, a copy of the final files, 22 min)::

   SIGNOFF FAIL ddc_rx (not signed off): 28 passed; failed: electrical, record; not applicable: frozen, rebuilt, levels, faults

- ``electrical``: one net over the 0.5 ns slew limit at ss, in func and
  shift: ``u_carrier_lane/u_powers/u_m3/_1712_``, an ``a222oi_1`` into the
  ``buf_1`` ``wire36518``, 0.5047 ns. None at tt or ff, no capacitance or
  fanout miss.
- ``record``: cell area (746,451 against 771,218 um2) and wire length
  (3.26 against 3.59 m) lie outside 2% of release 1.1's recorded figures;
  the new figures have not been recorded.
- Every other check passed: DRC, LVS, routing, antenna, parasitics, power,
  IR, clocks, slack, corners, equivalence, gate-level simulation, mutants.

The ten worst lines of sign-off's setup report (func, ss; its listing
holds five paths per group; ``scripts/worst_paths.py``)::

     0.181 ns  u_carrier_lane -> u_carrier_lane  26 cells  launch clock 3.959  capture clock 3.510  clk  u_carrier_lane/u_correlator/entry[255]$_DFF_PN0_ -> u_carrier_lane/phase_lock[1]$_DFFE_PN0P_
     0.213 ns  u_carrier_lane -> u_carrier_lane  26 cells  launch clock 3.959  capture clock 3.510  clk  u_carrier_lane/u_correlator/entry[255]$_DFF_PN0_ -> u_carrier_lane/phase_lock[4]$_DFFE_PN0P_
     0.235 ns  u_carrier_lane -> u_carrier_lane  26 cells  launch clock 3.959  capture clock 3.583  clk  u_carrier_lane/u_correlator/entry[255]$_DFF_PN0_ -> u_carrier_lane/phase_lock[0]$_DFFE_PN0P_
     0.244 ns  u_carrier_lane -> u_carrier_lane  26 cells  launch clock 3.959  capture clock 3.583  clk  u_carrier_lane/u_correlator/entry[255]$_DFF_PN0_ -> u_carrier_lane/phase_lock[2]$_DFFE_PN0P_
     0.260 ns  u_carrier_lane -> u_carrier_lane  26 cells  launch clock 3.959  capture clock 3.583  clk  u_carrier_lane/u_correlator/entry[255]$_DFF_PN0_ -> u_carrier_lane/phase_lock[5]$_DFFE_PN0P_
     5.002 ns  u_reg_front -> u_reg_file  16 cells  launch clock 0.000  capture clock -  path  u_reg_front/req_addr[0]$_DFF_P_ -> u_reg_file/ack_rdata[6]$_DFF_P_
     5.079 ns  u_reg_front -> u_reg_file  16 cells  launch clock 0.000  capture clock -  path  u_reg_front/req_addr[0]$_DFF_P_ -> u_reg_file/ack_rdata[10]$_DFF_P_
     5.113 ns  u_reg_front -> u_reg_file  19 cells  launch clock 0.000  capture clock -  path  u_reg_front/req_addr[0]$_DFF_P_ -> u_reg_file/ack_rdata[8]$_DFF_P_
     5.127 ns  u_reg_front -> u_reg_file  16 cells  launch clock 0.000  capture clock -  path  u_reg_front/req_addr[0]$_DFF_P_ -> u_reg_file/ack_rdata[11]$_DFF_P_
     5.142 ns  u_reg_front -> u_reg_file  19 cells  launch clock 0.000  capture clock -  path  u_reg_front/req_addr[0]$_DFF_P_ -> u_reg_file/ack_rdata[9]$_DFF_P_

The worst hold path at ff is from the port ``reg_wdata[18]`` to
``u_reg_front/req_wdata[18]``, +0.055 ns (12 cells).

The project's own checks on the layout (``make signoff-own``): scan shift
``PASS: 8176 flops in 8 chains of 1022 to 1022`` (84 spare flops left out),
``XCHECK PASS``, ``check_floorplan: 0 misses``, clock report PASS at ss, tt
and ff in func and shift, settling PASS.

.. list-table:: Run staged-5 against release 1.1 (sign-off's figures)
   :header-rows: 1

   * - Figure
     - staged-5
     - Release 1.1
   * - Setup WNS, func, ss (ns)
     - +0.181
     - +0.374
   * - Hold WNS, ff (ns)
     - +0.055
     - +0.052
   * - Hold WNS, tt / ss (ns)
     - +0.119 / +0.278
     - not listed in runs/release_1_1.rst
   * - TNS, setup and hold
     - 0
     - 0
   * - Slew pins over, ss / tt / ff
     - 2 / 0 / 0
     - 0 / 0 / 0
   * - Capacitance pins over
     - 0
     - 0
   * - ``clk`` at ss, project's clock report
     - 3.682 to 3.993 ns, skew 0.310 ns
     - 3.586 to 3.907 ns, skew 0.320 ns
   * - Sign-off clock latency / skew (ns)
     - 3.649 / 0.669
     - 3.602 / 0.399
   * - Clock-pin slew at tt (ps)
     - 138
     - 135
   * - Port skew, func, ss, clk / reg_clk (ns)
     - 0.124 / 0.300
     - 0.099 (clk)
   * - Overflow at global route
     - 0
     - not reported (incremental routes)
   * - DRC, LVS, antenna
     - clean
     - clean
   * - Power, workload at tt
     - 206.1 mW
     - 210.3 mW
   * - IR drop
     - 0.65%
     - 0.67%
   * - Cells placed / cell area
     - 67,527 / 746,451 um2
     - 771,218 um2 (area)
   * - Wire
     - 3.26 m
     - 3.594 m
   * - Build time, revision A to GDS
     - about 1 h 40 min of stage time
     - about 11 h 45 min

Setup margin is half of release 1.1's: the worst path crosses
``u_carrier_lane`` through four repeaters that the repair stage put on one
long net. Sign-off's skew figure (0.669 ns) is larger than the project's
clock report (0.310 ns), as it was for runs staged-1 and staged-2 against
their own reports; the plan's clock goals are judged by the project's
report. The insertion meets the 4 ns goal by 7 ps. Sign-off's port-skew
figure (0.528 ns) is the shift mode's, whose limit is 1.5 ns.
