rebuild-1: make signoff from a clean checkout
=============================================

``make signoff`` ran in a clean clone of commit d5d1faf, 12 threads for the rounds
(``ROUND_CORES``) and 8 for sign-off and the own checks. It builds the
base flow (``make final``), the ECO (``make eco``) and the 22 rounds of
``make round`` with their fill, report and GDS steps, then runs
``signoff run signoff/ddc_rx.toml`` and ``make signoff-own`` on the
final layout. The ECO and each round carry a content stamp
(``flow/stage.sh``), so the build went on over three sessions, each time
from the last stage that ended. The clone's ``build/`` folder was empty
when its base flow began, as ``make final`` at commit da20474; the files
that the base flow reads are the same in both commits.

The files that the scripts and the flow read are those of the current
main: every later commit changes documents, run records and
``scripts/wire_ids.tcl``, which no target runs.

Time line
---------

Times are UTC, on 27 December 2026, when each stage's stamp or
output was written.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Compared with the stored chain
   * - base flow (``make final``)
     - 03:37
     - ``1_synth.odb`` to ``6_final.odb`` byte-equal; ``1_2_yosys.v``
       differs only in the source paths of Yosys's ``src`` attributes
   * - ECO
     - 04:57
     - ``6_final.odb`` equal to eco-1's in DEF and route guides
   * - clocks
     - 05:32
     - end equal in DEF and guides; changed cell and net lists equal
   * - repair (run again in the second session from 07:13)
     - 08:26
     - end equal in DEF and guides
   * - clocks2, chains, clocks3, fixup, fixup2, clocks4, fixup3, fixup4
     - 08:44, 08:48, 08:58, 09:23, 09:42, 09:52, 10:13, 10:22
     - each end equal in DEF and guides
   * - tree, treebal, treebal2, treebal3, fixup5, treegates, fixup6
     - 11:00, 11:31, 11:45, 12:03, 12:17, 12:31, 12:40
     - each end equal in DEF and guides
   * - treetrim (run again in the third session from 13:36), treepad,
       fixup7, treeunpad, fixup8
     - 14:09, 14:21, 14:28, 14:38, 14:45
     - each end equal in DEF and guides (1,499,150 DEF lines and 559,359
       guides at fixup8)
   * - fill, report, GDS (``round/6_final.odb``, ``6_final.gds``)
     - 14:48
     - ``6_final.odb`` equal in all 1,907,709 DEF lines and 559,359
       guides; ``strmcmp`` of the two GDS files finds no difference
       (their bytes differ in the GDS time stamps and in order)
   * - ``signoff run signoff/ddc_rx.toml``
     - 15:12
     - ``SIGNOFF PASS``, below
   * - ``make signoff-own``
     - 15:20
     - pass, below; ``make signoff`` exit 0

"Equal in DEF and guides" means: both databases were written as DEF by
OpenROAD, every route guide of every net was listed in order, and the two
were compared line by line with no line differing. The database bytes
differ in the order of the wire table (run record replay-1). ``strmcmp``
was seen to fail on a bad input: against revision B's GDS it reported
instances that differ in cell ``ddc_rx`` and exited 1.

The stages ran for about 11 h 45 min in all: base flow 2 h 40 min (from
00:57), ECO 1 h 20 min, the rounds 7 h 11 min (not counting the parts of
the repair and treetrim rounds that stopped with a session), then 35
minutes for fill, sign-off and the own checks.

Sign-off
--------

The tool's lines from this run, with its notes left out except the
one on density (the full report is ``build/signoff/ddc_rx/report.json``
of the run, not committed):

::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 14 s
   PASS  structure    6 of 6 items passed, 34 s
   PASS  bench        16 of 16 items passed, 45 s
   PASS  equiv        6 of 6 items passed, 74 s
   PASS  crossings    8 of 8 items passed, 122 s
   PASS  placement    4 of 4 items passed, 143 s
   PASS  coverage     3 of 3 items passed, 144 s
   PASS  gatesim      24 of 24 items passed, 242 s
   PASS  antenna      1 of 1 items passed, 294 s
   PASS  parasitics   3 of 3 items passed, 309 s
   PASS  electrical   19 of 19 items passed, 310 s
   PASS  slack        45 of 45 items passed, 312 s
   PASS  corners      12 of 12 items passed, 312 s
   PASS  grid         7 of 7 items passed, 314 s
   PASS  mutants      2 of 2 items passed, 342 s
   PASS  power        4 of 4 items passed, 350 s
   PASS  macros       7 of 7 items passed, 353 s
   PASS  clocks       13 of 13 items passed, 382 s
   PASS  constrained  19 of 19 items passed, 383 s
   PASS  sdc          21 of 21 items passed, 383 s
   PASS  exceptions   3 of 3 items passed, 383 s
   PASS  rtl          7 of 7 items passed, 444 s
   PASS  ir           2 of 2 items passed, 491 s
   PASS  routing      6 of 6 items passed, 569 s
   PASS  lvs          10 of 10 items passed, 740 s
   PASS  drc          3 of 3 items passed, 1378 s
           note: density was not checked
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   figures: bench_carrier_rate_pct=100 bench_window_start_ns=1.0465e+05
   bench_window_end_ns=4.6921e+05 bench_cycles=40354 synth_cells=48244
   die_area_um2=6.9878e+06 core_area_um2=6.8755e+06 cell_area_um2=7.7122e+05
   wire_length_um=3.5945e+06 power_mw=210.26 period_ns=13.021
   setup_slack_ns=0.37374 hold_slack_ns=0.051696 timed_endpoints=40704
   exceptions=13 excepted_endpoints=8014 max_delays_ns=63.021
   SIGNOFF PASS ddc_rx: 30 passed; not applicable: frozen, rebuilt, levels, faults

The run had no ``--record``, so ``record`` compared its figures with
``runs/signoff.csv`` as committed (written by round-6's sign-off at commit
f2be66f) and passed 19 of 19. Round-6's run, made with ``--record``,
counted 29 checks. Its report and this run's were compared item by item:
every check and item has the same status and text, apart from the folder
named in four texts, and 91 of the 92 figures are equal. The one that
differs is ``rtl_simulation_s`` (5.837 s against 5.9 s), a run time.

Per mode and corner (``slack`` items of this run):

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Recovery / removal (ns)
   * - func
     - ss
     - +0.374
     - +0.375
     - +5.591 / +1.246
   * - func
     - tt
     - +3.461
     - +0.123
     - +8.809 / +0.613
   * - func
     - ff
     - +4.467
     - +0.052
     - +10.107 / +0.406
   * - shift
     - ss
     - +20.945
     - +0.375
     - +38.695 / --
   * - shift
     - tt
     - +22.465
     - +0.123
     - +43.691 / --
   * - shift
     - ff
     - +23.064
     - +0.052
     - +45.854 / --

No path has negative slack, so TNS is 0 at every mode and corner. Slew,
capacitance and fanout: 0 pins over at every mode and corner (worst slew
0.415 ns at ``u_bank6/u_macro/addr1[2]`` at ss, worst capacitance
25.31 fF at ``u_bank1/u_macro/dout1[1]`` at ss). Antenna: 0 nets. Routing:
0 of 73,245 signal nets open, 0 violations, 0 shorts. LVS compared
527,994 instances, 73,754 nets and 152 ports. IR drop 0.672% on VDD and
0.666% on VSS. Port skew of ``clk``: 0.099 ns in func and 0.280 ns in
shift, at ss.

Own checks
----------

``make signoff-own`` on the rebuilt layout, lines from its log:

::

   PASS: 8176 flops in 8 chains of 1022 to 1022
   XCHECK PASS
   check_floorplan: 0 misses
   func ss clk: 8111 register and SRAM clock pins, insertion 3.586 to 3.907 ns (mean 3.782), skew 0.320 ns, worst clock-pin slew 0.220 ns
   func tt clk: 8111 register and SRAM clock pins, insertion 2.015 to 2.224 ns (mean 2.148), skew 0.209 ns, worst clock-pin slew 0.135 ns
   func ff clk: 8111 register and SRAM clock pins, insertion 1.311 to 1.481 ns (mean 1.428), skew 0.170 ns, worst clock-pin slew 0.100 ns

Every clock report (both modes, three corners) and the settling report of
``scan_en`` and ``test_mode`` passed, and the target ended with exit 0.
The clock figures are round-6's. The skew at ss, 0.320 ns, is within the
plan's 0.5 ns and 0.020 ns over its 0.3 ns aim.

Revision B
----------

``make signoff-revb`` then ran in the same clone (15:20 to 16:15): revision
B's synthesis, its ECO on the rebuilt revision A database, its design
files, ``signoff run signoff/ddc_rx_revb.toml`` and the own checks on
revision B's layout. The ECO's own lines:

::

   revb: 17 loads of delay moved to the shadow
   revb: cells added 28
   revb: resized 1
   revb: moved 0
   revb: removed 0
   revb: nets rerouted 58
   revb: clock leaves rerouted 3
   revb: detailed route 0 left 0 violations, 0 of them on the ECO's nets and cells
   revb: antenna round 0, 0 nets

Its ``6_final.odb`` is equal to the stored revision B layout (the one
signed off at commit f2be66f) in all 1,908,545 DEF lines and 559,885
guides, and ``strmcmp`` finds no difference between the two GDS files.
Sign-off ended:

::

   PASS  frozen       8 of 8 items passed, 235 s
   PASS  drc          3 of 3 items passed, 1515 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ddc_rx_revb: 31 passed; not applicable: rebuilt, levels, faults

Against the stored revision B report, every check and item has the same
status and text, apart from folder names, and 96 of the 97 figures are
equal; ``rtl_simulation_s`` differs (5.485 s against 4.856 s). The stored
run, with ``--record``, counted 30 checks; here ``record`` compared with
``runs/signoff.csv`` and passed. Setup WNS is +0.374 ns at ss, hold
+0.052 ns at ff, in both modes; ``frozen`` finds 0 changes to ports,
clock tree, pins, pin order, outline, met5 and via4.

The own checks passed (exit 0): scan shift over 8,189 flops in chains of
1,022 to 1,034, the 20,000-cycle start-up of the netlist (``XCHECK
PASS``), the floorplan check (0 misses), the clock reports (``clk`` at
3.586 to 3.931 ns at ss, skew 0.344 ns; 2.015 to 2.236 ns at tt; 1.311 to
1.499 ns at ff) and the settling report of ``scan_en`` and ``test_mode``.

Layout
------

The rebuilt layout is round-6's (``strmcmp`` above), so the pictures of
run record round-6, ``layout_round6.png`` and ``clock_tree_round6.png``,
show it. No new picture was drawn.

Not covered
-----------

- The database bytes differ from the stored ones in the wire table's
  order, a known weakness of the antenna step in ``flow/eco_route.tcl``
  (run record replay-1). It was not changed, since a change to a flow
  script starts every stage again.
