staged-11: revision A with the tree tuned on extraction
=======================================================

Run staged-11 builds the current layout. It adds two stages after the last
padding pass of run staged-10, ``staged-eco5`` (two tuning rounds) and
``staged-eco6`` (one more in a narrower window), both with
``flow/staged/tree_tune.tcl``. On run staged-10 the project's clock report
read 3.656 to 4.035 ns at ss on sign-off's extraction, skew 0.379 ns, and
failed on the plan's 4 ns insertion and on the 0.32 ns skew given before.

Cause and fix
-------------

The padding passes move a node in steps of a padding cell (0.24 ns for a
``clkbuf_2`` at ss, more for the ``clkdlybuf4s`` cells) and pad only where
a node lies more than 0.15 ns early, so a padded tree keeps a spread of
about 0.25 ns below its latest pin, and each route moves the latest pin
again. On staged-10 the 215 pins past 4 ns lay behind the south taps'
branch drivers and the register-file gates, and the earliest pin, bank 0's
``clk0`` at 3.656 ns, lay 34 ps before the next.

The tuning stage swaps masters on the extraction of the stage before it,
so every net stays as extracted and each trial is timed at once. Tree
buffers choose among ``clkbuf_4``, ``_8`` and ``_16``, padding cells among
``clkbuf_1`` to ``_4`` and the four ``clkdlybuf4s`` cells, and clock gates
among ``sdlclkp_1`` to ``_4``. Where no swap helps, a padding cell in front
of a tree cell or gate on a late path is taken out, or pushed down a level,
on a prediction from the padding cells' measured delays. The window is
3.685 to 3.975 ns at ss for the two rounds of ``staged-eco5`` and 3.700 to
3.960 ns for ``staged-eco6``. A swap must leave every tree cell or gate
input on its nets within 0.40 ns and every register or SRAM clock pin
within 0.22 ns (or its slew before the trial).

How it ran
----------

The clone of run staged-10, a clean checkout whose build folder had started
empty at commit 6dd2dbf, was brought to commit 1f53a84.
``make staged`` at 12 threads found every stage up to ``staged-eco4`` up
to date by its content stamp and ran the rest::

   staged-eco4: up to date, .../staged_eco/eco4_end.stamp matches its inputs

``staged-eco5`` ran from 07:15 to 07:38, ``staged-eco6`` to 07:52 and
``staged-finish`` to 07:56. Then, in the same clone: ``make revb-synth``,
``make eco-revb`` and ``make revb-design`` at 8 threads beside ``make
signoff-run NUM_CORES=8 SIGNOFF_FLAGS=--record``; ``make signoff-revb-run
NUM_CORES=8 SIGNOFF_FLAGS=--record`` beside ``make signoff-own
NUM_CORES=4``; revision B's own checks; and the hand-off views of both
revisions (run handoff-9, ``runs/handoff_9.rst``).

.. list-table::
   :header-rows: 1

   * - Round
     - Extraction at its start (ns, ss)
     - Edits
     - Predicted after it (ns)
   * - ``eco5``
     - 3.656 to 4.035, 524 pins past 3.975
     - 9 swaps, 6 padding cells removed, 5 added (pushed down), 27 clock
       nets routed again
     - 3.690 to 3.974
   * - ``eco5b``
     - 3.663 to 4.014, 17 pins past 3.975
     - ``ctree_h_67`` and ``ctree_t_58`` made ``clkbuf_8``, ``ctree_d_526``
       removed, 5 nets routed again
     - 3.694 to 3.974
   * - ``eco6``
     - 3.694 to 4.001, 369 pins past 3.960
     - 14 swaps, 7 padding cells removed, 6 added, 41 nets routed again
     - 3.700 to 3.976
   * - final (sign-off's extraction)
     - 3.695 to 3.968
     -
     -

Each round's route ended with 0 violations, after one antenna round that
added 3, 1 and 2 diodes. From the ``eco5b`` prediction to the ``eco6``
extraction every south branch (``ctree_h_67`` to ``ctree_h_71``) came
0.022 to 0.030 ns later and the north ones within 0.002 ns, as in the
tries below. ``eco6`` stopped with 18 pins past 3.96 ns, the registers
behind ``u_tx_stream``'s ``g_entry[15]`` gate below ``ctree_t_52``, with
no padding cell above them. The flow's hold at ff was +0.040 ns after it.

Tries before this run
---------------------

Both tries ran in the same clone, and their ``staged-eco5`` and later
results were replaced by this run's.

- Two rounds alone (commit fbbfe51): sign-off's extraction read 3.694 to
  4.001 ns, skew 0.307 ns, so the clock report failed on insertion by
  1 ps. The second round had predicted 3.694 to 3.974 ns. The route had
  given the south trunk nets (``ctree_s_2_clk``, ``ctree_s_3_clk``) new
  wires while it cleared 110 violations, and the south branches came late
  as above. So the third round was added, in the narrower window
  (commit 5a30431).
- Three rounds, without the 0.22 ns clock-pin limit: the clock report
  read 3.686 to 3.968 ns and passed, but sign-off's ``clocks`` check
  failed on clock-pin slew at tt, 196.51 ps against 150 ps at
  ``u_tx_stream/buffer[217]`` and 16 other pins, all behind gate buffer
  ``ctree_g_71``, which the second round had made a ``clkbuf_8``. That
  sign-off run was stopped before DRC. The 0.22 ns limit on register and
  SRAM clock pins was then added (commit 1f53a84); staged-10's tree read
  0.220 ns at ss where sign-off read 137 ps at tt.

Sign-off
--------

``make signoff-run NUM_CORES=8 SIGNOFF_FLAGS=--record`` (30 min, DRC the
longest at 1,772 s)::

   PASS  electrical   19 of 19 items passed, 311 s
   PASS  slack        45 of 45 items passed, 313 s
   PASS  clocks       13 of 13 items passed, 448 s
   PASS  mutants      2 of 2 items passed, 680 s
   PASS  lvs          10 of 10 items passed, 1023 s
   PASS  drc          3 of 3 items passed, 1772 s
   SIGNOFF PASS ddc_rx: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

``lock`` is not applicable in the clone, which has no locked files beside
it; ``signoff run --only lock`` passes in the repository. ``clocks`` read
137.42 ps at tt (``u_tx_stream/buffer[599]``) and put the 82 ``clk`` port
registers within 0.143 ns of the mean at ss. ``make signoff-own
NUM_CORES=4``::

   PASS: 8354 flops in 8 chains of 1044 to 1045
   XCHECK PASS
   check_floorplan: 0 misses
   func ss clk: 8289 register and SRAM clock pins, insertion 3.695 to 3.968 ns (mean 3.845), skew 0.273 ns, worst clock-pin slew 0.220 ns
   func tt clk: 8289 register and SRAM clock pins, insertion 2.059 to 2.254 ns (mean 2.179), skew 0.195 ns, worst clock-pin slew 0.137 ns
   func ff clk: 8289 register and SRAM clock pins, insertion 1.364 to 1.508 ns (mean 1.451), skew 0.144 ns, worst clock-pin slew 0.102 ns
   func clock_report: PASS
   shift clock_report: PASS
   test_enable_report: PASS, every pin settles within one shift cycle (50.0 ns)

The clock report passes at every corner in both modes.

Revision B on this layout: the ECO and its second session added 27 cells,
moved none and resized 1 (sign-off's count, 73 nets routed again), and
left the clock tree unchanged. All 13 new flops went into chain 2::

   SIGNOFF PASS ddc_rx_revb: 29 passed; not applicable: lock, rebuilt, levels, faults, record

Setup +0.346 ns, hold +0.036 ns, cell area 755,322 um2, 207.5 mW, IR drop
0.65%. Its own checks (the four-state start-up alone, 20,000 cycles) all
pass: scan chains of 1,044 to 1,057 flops, the start-up, the floorplan
rules, the test-pin settling and the clock report, on the same figures as
revision A's over 8,302 ``clk`` pins.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, revision A)
     - staged-10
     - staged-11
   * - Placed cells
     - 68,449
     - 68,452
   * - Cell area (um2)
     - 754,929
     - 754,731
   * - Utilization
     - 45.0%
     - 45.0%
   * - Wire length (m)
     - 3.297
     - 3.297
   * - Setup, worst (ns, func, ss)
     - +0.369
     - +0.345
   * - Hold, worst (ns, ff)
     - +0.051
     - +0.036
   * - Clock-pin slew at tt (ps)
     - 137
     - 137
   * - Port registers from the mean, func, ss (ns)
     - 0.114
     - 0.143
   * - Power (mW), of which clock
     - 207.6, 25.3
     - 207.4, 25.1
   * - IR drop
     - 0.65%
     - 0.65%
   * - ``clk`` at ss, clock report (ns)
     - 3.656 to 4.035, skew 0.379, fails
     - 3.695 to 3.968, skew 0.273, passes
   * - ``clk`` at ff, clock report (ns)
     - 1.363 to 1.541, skew 0.178
     - 1.364 to 1.508, skew 0.144
   * - Scan chains (flops)
     - 1,044 to 1,045
     - 1,044 to 1,045

Hold at ff fell by 15 ps, to +0.036 ns (``u_carrier_lane/u_integrator``,
``entry[143]`` to ``entry[171]``), and stays a listed weakness.

Not run on this layout: ``signoff run --release``, and the stage records of
``make staged-records``. Layout picture: ``runs/layout_staged11.png``;
clock tree: ``runs/clock_tree_staged11.png``.
