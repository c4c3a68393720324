staged-8: revision A with the 21-word carrier stream
====================================================

Run staged-8 is the first layout of the RTL with the 21-word carrier stream
(commit d5ddf18), and the first that ``make signoff`` builds through the
staged flow (``make staged``, 12 threads). The 16-word stream dropped a word
on a sink stop of 19 cycles that began at a burst of words, where the
interface allows any stop under 26 cycles. Its five new entries of 35 bits,
their clock gates and the wider read mux took synthesis from 48,244 to
48,466 cells. Release 1.1's ECO and post-route rounds were chosen for that
release's own start databases, so they were taken out of the build
(``flow/release_1_1/``) and the new netlist went through the staged flow
from synthesis on, in a clean work area. Timing is at ss on the flow SDC
unless a line says otherwise.

Build
-----

The flow files are those of commit e576d36, with two changes made during
the run, each before the stage that reads it:

- placement splits an ``a222oi_1`` whose output estimates over 0.40 ns at
  ss, where run staged-5 split those over 0.45 ns; it split 977 of them
  (``place_repair.rpt``: ``weak: nets 977, added 1954, removed 977``);
- the first try of the global-route stage stopped in the drive repair::

     drive repair: round 1, 1683 nets over 0.40 ns
     [ERROR ODB-0370] Attempt to disconnect term GATE of dont_touch instance u_reg_file/u_rdata_gate/u_cell

  The repair's buffer now leaves the loads on dont_touch cells (the clock
  gates) on their net (commit 641c8f2), and the stage ran again from the
  tree stage's database.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (min)
     - Result
   * - synthesis and floorplan
     - 4
     - 48,466 cells
   * - global placement
     - 13
     -
   * - placement (spares, early repair)
     - 6
     - 598 spare cells in 46 clusters, 1.04% of 57,412 cells
   * - tree
     - 4
     - 8,381 tree cells; insertion 4.181 to 4.558 ns on placement estimates
   * - global route with repair
     - 18
     - overflow 0; 153 slew pins over 0.5 ns at the end, worst setup
       -0.00 ns, hold +0.05 ns
   * - detailed route
     - 32
     - 0 violations
   * - tree stage after the route
     - 29
     - see Clock tree
   * - repair stage after the route
     - 10
     - 128 cells added, 40 resized, 29 moved, 318 nets routed again
   * - last repair stage (added in this run, below)
     - 15
     - 13 cells added, 29 resized (25 of them buffers), 16 moved
   * - fill, report, GDS
     - 4
     -

The detailed route ended with 0 violations, where every staged build before
it left one short against VSS.

Clock tree
----------

The tree stage after the route (``staged-eco1``) read the tree on the
extraction of the detailed route at 3.862 to 4.742 ns at ss. Without its
padding the pins ran 2.209 to 4.410 ns, so the latest pins sit behind no
padding at all::

   clock tree trim: ctree_h_13 (latest pin 4.423 ns) leaves ctree_q_2 for ctree_p_2's net
   clock tree: latest pin u_reg_file/g_carrier\[2\].sat_sticky$_DFF_PN0_ at 4.277 ns has no padding cell above it to make faster
   clock tree final: 8381 cells, insertion 3.911 to 4.284 ns (mean 4.109, p5 3.999, p95 4.212), skew 0.374 ns

The latest pins are ``u_reg_file``'s carrier 2 and 3 registers. Their
branch runs from the hub buffer ``ctree_q_2`` through ``ctree_h_16`` and a
640 um branch wire to clock gates near (1785, 2155) um, nine clkbuf_16
stages from the pin, and the trunk repeater ``ctree_p_2`` above every hub
group drives 0.264 pF at 0.41 ns of slew, with three branches moved up onto
its net (two by the tree stage before the route, one after). The project's
clock report on sign-off's extraction of the final layout reads::

   ss clk: 8289 register and SRAM clock pins, insertion 3.929 to 4.297 ns (mean 4.119), skew 0.367 ns, worst clock-pin slew 0.220 ns
   ss clk: insertion over 4.000 ns
   clock_report: FAIL, skew or insertion over the limit

So the skew goal is met and the plan's 4 ns insertion is missed by
0.297 ns. A trial on a copy of the tree stage's second pass moved the
latest branch up one level where no padding cell lay above it (up to four
times, to the trunk repeater's net and then to the net above it). Its own
prediction, which ignores the extra load on those nets, still put the latest
pin at 4.009 ns after two moves, and at 4.043 ns with 0.542 ns of skew after
four. It was not taken into the flow. A tree that meets 4 ns here needs a
shallower path to those registers or a lighter trunk net, which are changes
to the tree's construction (``flow/clock_tree.tcl``) and a rebuild from the
tree stage.

Last repair stage
-----------------

Sign-off on the layout after the repair stage (a copy, variant
``staged8a``) failed ``electrical`` on 15 pins at ss, and ``record``::

   fail slew/func/ss_100C_1v60: 15 pins over; worst ctree_b_13/A 0.6203 ns (at most 0.5), u_carrier_lane/u_derotate/u_upper/_1395_/A 0.5826 ns (at most 0.5)

.. list-table::
   :header-rows: 1

   * - Net
     - Slew at ss (ns)
     - Cause
   * - ``ctree_h_13`` to ``ctree_b_13``
     - 0.620
     - branch moved up to the loaded trunk net by the tree stage, 640 um
       to its one load
   * - ``u_tx_stream`` entry 0 clock gate
     - 0.504
     - ``sdlclkp_4`` to four gate buffers over 200 um
   * - ``u_derotate/u_upper/_1366_``
     - 0.583
     - ``a211oi_4`` into a ``nor4_4``
   * - ``u_bank6`` ``addr0[5]``
     - 0.552
     - ``buf_12`` to two loads 620 um apart
   * - ``place32813``, ``place32812``
     - 0.504
     - ``buf_4`` into a ``buf_12`` 470 um away

Revision B's ECO on that copy left 58 pins over, worst the registered strobe
into the 13 new load muxes (0.715 ns) and a reset buffer into the 13 new
flops (0.619 ns).

The new stage ``staged-eco3`` (``flow/staged/clock_slew.tcl``, then the
repair stage's rules once more) took three tries:

.. list-table::
   :header-rows: 1

   * - Try
     - Change
     - Sign-off ``electrical`` at ss
   * - 1
     - gate moved to its loads' centre, ``clkbuf_16`` half way on the
       branch net, signal pass at 0.03 ns margin
     - 4 pins: the moved gate's enable from a ``nor3_4`` 150 um away
       (0.570 ns), a ``buf_4`` net at 0.504 ns
   * - 2
     - enable buffered beside its driver, signal pass at 0.06 ns margin
     - 16 pins: the pass cut 87 nets, and four of its own ``buf_2`` behind
       ``mux4_4`` drivers in ``u_history_read`` read up to 0.605 ns
   * - 3
     - margin back to 0.03 ns, buffers over 0.45 ns one size up (25)
     - 0 pins, ``electrical`` 19 of 19

Try 2's ``buf_2`` repeaters behind ``mux4_4`` drivers are a weakness of the
repeater pass that was not traced: the staged wrapper should have made them
``buf_8``.

Sign-off
--------

``signoff run signoff/ddc_rx.toml -j 10 --record`` on the final layout
(``build/signoff/ddc_rx``, 30 min, DRC the longest at 1,789 s)::

   PASS  electrical   19 of 19 items passed, 209 s
   PASS  slack        45 of 45 items passed, 211 s
   PASS  lvs          10 of 10 items passed, 943 s
   PASS  drc          3 of 3 items passed, 1789 s
   SIGNOFF PASS ddc_rx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``record`` is not applicable in that run because it wrote the figures to
``runs/signoff.csv``. ``make signoff-own`` on the same layout::

   PASS: 8354 flops in 8 chains of 1044 to 1045
   XCHECK PASS
   check_floorplan: 0 misses
   func ss clk: 8289 register and SRAM clock pins, insertion 3.929 to 4.297 ns (mean 4.119), skew 0.367 ns, worst clock-pin slew 0.220 ns
   func clock_report: FAIL, skew or insertion over the limit
   test_enable_report: PASS, every pin settles within one shift cycle (50.0 ns)

The clock report passes at tt and ff in both modes and fails at ss in both
on the insertion alone.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - staged-5 (16-word stream)
     - staged-8
   * - Synthesized cells
     - 48,244
     - 48,466
   * - Placed cells
     - not read
     - 68,227
   * - Cell area (um2)
     - 746,451
     - 754,424
   * - Wire length (m)
     - 3.26
     - 3.30
   * - Setup, worst (ns)
     - +0.181
     - +0.231
   * - Hold, worst (ns)
     - +0.055
     - +0.051
   * - Slew over 0.5 ns at ss
     - 1 net (0.505 ns)
     - none (worst 0.465 ns)
   * - Power on the workload (mW)
     - 206.1
     - 207.3
   * - IR drop
     - 0.65%
     - 0.65%
   * - Port skew, func ss, ``clk`` (ns)
     - 0.124
     - 0.126
   * - Clock report at ss (ns)
     - 3.682 to 3.993
     - 3.929 to 4.297
   * - Scan chains (flops)
     - not read
     - 1,044 to 1,045

Not run on staged-8: a rebuild of the layout from a clean checkout of the
final commit (the build ran in a clean work area, but its flow files
changed between stages, as listed above), ``signoff run --release``, and
the per-stage records of ``staged-eco2`` and ``staged-eco3``; the records
of the stages up to the tree stage after the route are in
``runs/staged_8/`` (``make staged-records``).
