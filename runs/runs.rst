Runs
====

One row per run that reached a stage. Timing is the flow's own report at the
slow corner (ss, 1.60 V, 100 C) with 5% derates and 0.4 ns setup
uncertainty, on placement parasitics unless the stage says otherwise. Area is
standard-cell area without the SRAMs.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - K = 4 trial
     - synthesis
     -
     -
     -
     -
     -
     - 511,047
     - trial_synthesis.rst
   * - K = 3 trial
     - synthesis
     -
     -
     -
     -
     -
     - 494,897
     - trial_synthesis.rst
   * - place-1 (K = 3)
     - detailed placement
     - -5.21 (-1.59 without the test-pin artefact)
     - -10,389
     - not judged
     - 0 (global route without a clock tree)
     - not run
     - 656,324
     - place_1.rst
   * - place-3 (K = 3, fixed outline)
     - detailed placement
     - +1.21 (func; -1.20 in the flow SDC, all from scan_en)
     - 0 (func)
     - +0.27 (ss, ideal clocks)
     - not rerun
     - not run
     - 672,076
     - place_3.rst
   * - cts-1
     - global route
     - -0.07 (flow SDC, after repair)
     - not read
     - +0.05 (after repair)
     - 150, at most 4
     - not run
     - not read
     - cts_1.rst
   * - place-5 (read edges on cell boundaries)
     - detailed placement
     - +1.29 (func)
     - 0 (func)
     - +0.22 (ss, ideal clocks)
     - see cts_1.rst
     - not run
     - 671,967
     - place_5.rst
   * - cts-2 (tree on place-5, routed without repair)
     - global route
     - -0.57 (flow SDC, global-route parasitics, no repair)
     - -8.13
     - +0.05 (after repair at the tree)
     - 0 (first pass); 28 before the write-edge band
     - see route-1
     - 671,967 before the tree
     - cts_2.rst
   * - route-1
     - GDS, full signoff
     - -0.113 (signoff, func, ss)
     - -0.61 (6 endpoints)
     - -0.555 (signoff, func, ss); -0.259 at ff
     - 0
     - 1 short in the router's report; signoff drc and routing clean
     - 730,996 (signoff's cell area)
     - route_1.rst
   * - eco-1 (repair on route-1)
     - GDS, full signoff
     - +0.323 (signoff, every mode and corner)
     - 0
     - -0.257 (signoff, func, ss); -0.128 at ff
     - 0
     - signoff drc and routing clean; 11 antenna nets
     - 749,210 (signoff's cell area)
     - eco_1.rst
   * - cts-3 (tree trials on place-5)
     - clock tree, some global-routed alone
     - not read
     - not read
     - not read
     - see cts_3.rst
     - not run
     - 671,967 before the tree
     - cts_3.rst
   * - route-2 (balanced tree, repair after the tree)
     - GDS, flow's report only
     - -0.37 (flow's report, both corners)
     - -0.86
     - 54 endpoints (flow's report)
     - 0
     - 0 after detailed route, 0 antenna nets
     - not read
     - route_2.rst
   * - eco-2 (new post-route stage on route-2)
     - GDS, signoff without drc, lvs, power and ir
     - -2.866 (signoff, func, ss)
     - 26 endpoints
     - -0.968 (signoff, shift, ss), 352 endpoints
     - not read
     - 77 antenna nets; drc not run
     - not read
     - eco_2.rst
   * - round-1 (first repair round on eco-1, full reroute)
     - GDS, full signoff
     - -3.147 (signoff, func, ss), 14 endpoints
     - -18.98 (signoff, func, ss)
     - -0.430 (signoff, ss); -0.138 at ff; removal -0.077 at ss
     - congestion report of 20 gcells (full global route of the round)
     - signoff drc, lvs and routing clean; 10 antenna nets
     - 767,360 (signoff's cell area)
     - round_1.rst
   * - round-2 (second repair round on round-1, full reroute)
     - GDS, full signoff
     - -1.928 (signoff, func, ss), 57 endpoints
     - -36.22 (signoff, func, ss)
     - -1.703 (signoff, ss); removal -1.084 at ss
     - not read
     - signoff drc, lvs and routing clean; 0 antenna nets
     - 789,800 (signoff's cell area)
     - round_2.rst
   * - round-3 (clock, repair, second clock and chain rounds on eco-1)
     - GDS, full signoff
     - +0.049 (signoff, func, ss)
     - 0 (signoff, every mode and corner)
     - -0.075 (signoff, ss), -0.134 at tt, -0.118 at ff; 5 to 25 endpoints
     - repair round's full global route: 23 gcells with overflow (36 in all), 22 at the east end of the south region; detailed route 0 violations
     - signoff drc, lvs and routing clean; 0 antenna nets
     - 771,930 (signoff's cell area)
     - round_3.rst
   * - round-4 (round-3, then two clock rounds and four fixup rounds that cut long nets along their routed wires)
     - GDS, full signoff: SIGNOFF PASS
     - +0.130 (signoff, func, ss)
     - 0 (signoff, every mode and corner)
     - +0.006 (signoff, shift, ff); +0.051 func ff, +0.099 func tt, +0.329 func ss
     - not reported by the rounds' incremental global routes (run at full layer capacity); each round's detailed route ended with 0 violations, fixup2's in a second session
     - signoff drc, lvs and routing clean; 0 antenna nets
     - 786,308 (signoff's cell area)
     - round_4.rst
   * - round-5 (round-4, then the designed clock tree, three balancing rounds on its extraction, a gate-buffer round and two fixup rounds)
     - GDS, full signoff: SIGNOFF PASS
     - +0.364 (signoff, func, ss)
     - 0 (signoff, every mode and corner)
     - +0.051 (signoff, func and shift, ff); +0.125 at tt, +0.329 func ss, +0.244 shift ss
     - not reported by the rounds' incremental global routes (run at full layer capacity); each round's detailed route ended with 0 violations
     - signoff drc, lvs and routing clean; 0 antenna nets
     - 774,670 (signoff's cell area)
     - round_5.rst
   * - round-6 (round-5, then the tree trimmed, padded on its extraction, padding taken off the latest paths, and two fixup rounds)
     - GDS, full signoff: SIGNOFF PASS; the project's own checks pass
     - +0.374 (signoff, func, ss)
     - 0 (signoff, every mode and corner)
     - +0.052 (signoff, func and shift, ff); +0.123 at tt, +0.375 at ss
     - not reported by the rounds' incremental global routes (run at full layer capacity); each round's detailed route ended with 0 violations
     - signoff drc, lvs and routing clean; 0 antenna nets
     - 771,218 (signoff's cell area)
     - round_6.rst
   * - replay-1 (each round of ``make round`` again from the stored end of the round before it, with the committed scripts)
     - the repair session's output of 12 rounds, the end database of 10
     - not timed: every replay gave the stored layout again (DEF and route guides), 18 of them byte for byte
     -
     -
     -
     -
     -
     - replay_1.rst
   * - rebuild-1 (``make signoff`` in a clean clone of d5d1faf, over three sessions by the stage stamps)
     - GDS, full signoff: SIGNOFF PASS (30 checks, with ``record``); the project's own checks pass
     - +0.374 (signoff, func, ss)
     - 0 (signoff, every mode and corner)
     - +0.052 (signoff, func and shift, ff); +0.123 at tt, +0.375 at ss
     - not reported by the rounds' incremental global routes; each stage's end equal to round-6's chain in DEF and route guides, the GDS equal by ``strmcmp``
     - signoff drc, lvs and routing clean; 0 antenna nets
     - 771,218 (signoff's cell area)
     - rebuild_1.rst
   * - grt-stops (the repair stops at global route reproduced on the base flow's databases; the staged global-route stage on the stock tree)
     - global route with repair on its parasitics
     - +0.07 (flow SDC, global-route parasitics)
     - not read
     - +0.05 (after repair)
     - 0
     - not run
     - not read
     - grt_stops.rst
   * - staged-1 (first build of the staged flow, ``make staged``, 12 threads)
     - GDS, full signoff: SIGNOFF FAIL (parasitics, power and IR on the scan port nets' names; electrical, 114 slew pins at ss; record)
     - +0.342 (signoff, func, ss)
     - 0 (signoff, every mode and corner)
     - +0.049 (signoff, func and shift, ff); +0.147 at tt, +0.356 at ss
     - 0 at global route (19.39%); detailed route 1 short, 0 after the tree stage
     - signoff drc, lvs and routing clean; antenna passes
     - 741,282 (signoff's cell area)
     - staged_1.rst
   * - staged-2 (second build of the staged flow: drive repair at global route, per-level tree padding routes, second tree pass after the route)
     - GDS, full signoff: SIGNOFF FAIL (electrical, 74 slew pins at ss, nearly all on ``u_bank3/u_macro/csb1``; record)
     - +0.534 (signoff, func, ss)
     - 0 (signoff, every mode and corner)
     - +0.051 (signoff, func and shift, ff); +0.114 at tt, +0.270 at ss
     - 0 at global route; detailed route 1 short, 0 after the tree stage
     - signoff drc, lvs, routing, antenna, parasitics, power and IR pass
     - 747,600 (signoff's cell area)
     - staged_2.rst
   * - staged-4 (drive repair without a buffer behind a buffer; tree padding pass that pulls the latest pin in; repair stage wrapper)
     - GDS, full signoff: SIGNOFF FAIL (slack, setup -0.053 ns on two endpoints; electrical, 4 slew pins at ss; record)
     - -0.053 (signoff, func, ss)
     - -0.073 (signoff, func, ss; two endpoints)
     - +0.055 (signoff, ff)
     - 0 at global route; detailed route 1 short, 0 after the tree stage
     - signoff drc, lvs, routing, antenna, power and IR pass
     - 746,406 (signoff's cell area)
     - staged_4.rst
   * - staged-5 (run staged-4's tree stage; repair stage with deferred drivers sized and a 0.3 ns setup margin; main's flow, repeated byte for byte)
     - GDS, full signoff: SIGNOFF FAIL (electrical, one net at 0.5047 ns at ss; record)
     - +0.181 (signoff, func, ss)
     - 0 (signoff, every mode and corner)
     - see staged_4.rst
     - 0 at global route; detailed route 1 short, 0 after the tree stage
     - signoff drc, lvs, routing, antenna, power and IR pass
     - see staged_4.rst
     - staged_4.rst
   * - staged-8 (21-word carrier stream; the build of ``make signoff``; last repair stage added)
     - GDS, full signoff: SIGNOFF PASS (29 checks, ``--record``); revision B on it passes too; the project's clock report fails on the 4 ns insertion (4.297 ns at ss)
     - +0.231 (signoff, func, ss)
     - 0 (signoff, every mode and corner)
     - +0.051 (signoff, ff)
     - 0 at global route; 0 detailed-route violations
     - signoff drc, lvs, routing, antenna, power and IR pass
     - 754,424 (signoff's cell area)
     - staged_8.rst
   * - staged-9 (one trunk repeater, hub groups at the gap's mouth, late clock gates moved up; the build of ``make signoff``)
     - GDS, full signoff: SIGNOFF PASS (29 checks, ``--record``); revision B on it passes too; the project's clock report fails on the 4 ns insertion (4.121 ns at ss); a trial insertion stage after it left 4.070 ns on the flow's extraction and was not taken
     - +0.387 (signoff, func, ss)
     - 0 (signoff, every mode and corner)
     - +0.050 (signoff, ff)
     - 0 at global route; 0 detailed-route violations
     - signoff drc, lvs, routing, antenna, power and IR pass
     - 754,638 (signoff's cell area)
     - staged_9.rst
   * - staged-10 (T buffers at their branch's entry, branch repeaters evenly spaced, clock-net pass before the balance, last tree pass; ``make signoff`` in a clean clone)
     - GDS, full signoff: SIGNOFF PASS (28 checks, ``--record``; ``lock`` passes in the repository); revision B on it passes too; the project's clock report fails at ss (3.656 to 4.035 ns, skew 0.379 ns); the first final layout, before the last tree pass, read 4.131 ns and 0.515 ns
     - +0.369 (signoff, func, ss)
     - 0 (signoff, every mode and corner)
     - +0.051 (signoff, ff)
     - 0 at global route; 0 detailed-route violations
     - signoff drc, lvs, routing, antenna, power and IR pass
     - 754,929 (signoff's cell area)
     - staged_10.rst
   * - staged-11 (tree tuned on extraction in three rounds after the last padding pass; the clone of staged-10 at 1f53a84)
     - GDS, full signoff: SIGNOFF PASS (28 checks, ``--record``; ``lock`` passes in the repository); revision B on it passes too (29 checks); the project's clock report passes at every corner and mode (3.695 to 3.968 ns at ss, skew 0.273 ns); two earlier tries failed, one on insertion by 1 ps, one on sign-off's clock-pin slew at tt
     - +0.345 (signoff, func, ss)
     - 0 (signoff, every mode and corner)
     - +0.036 (signoff, ff)
     - 0 at global route; 0 detailed-route violations
     - signoff drc, lvs, routing, antenna, power and IR pass
     - 754,731 (signoff's cell area)
     - staged_11.rst
