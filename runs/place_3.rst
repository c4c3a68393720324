place-3: placement after the lane restructuring, on the fixed outline
=====================================================================

Run: ``make place`` at K = 3, 8 threads, 26 minutes (global placement 15),
on the RTL with the lane's clip, Farrow history terms and loop updates spread
over more stages, and on the outline fixed from this netlist's synthesized
area (506,740 um2 of cells at 45%: core 3027.26 x 2271.20 um, die
3047.50 x 2292.96 um). Synthesis gave 48,252 cells. ``layout_placed.png``
shows this placement.

place-2 (the first lane change, before the setting shifts moved) was cut
short when two flow runs met in one work area; its global placement was
written but not timed, since ``scan_en`` was still unbuffered there.

Timing at the slow corner in mode ``func`` (the sign-off mode's SDC, ideal
clocks, placement parasitics, 5% derates, 0.4 ns uncertainty), before any
setup repair::

   wns max 0.00
   tns max 0.00
   worst slack min 0.27
   u_carrier_lane/u_derotate/z_i[0]   slack 1.21   (worst register path)
   u_rfft16/c2_term[16]               slack 1.34
   u_carrier_lane/u_phase             slack 2.22   (phase accumulate)
   u_carrier_lane/u_timing            slack 3.93   (timing accumulate)
   u_carrier_lane/u_powers            slack 2.73   (mu squared)
   u_bank3 dout1 -> history_read/captured  slack 3.25  (half-cycle read)

The flow's own report reads ``wns max -1.20``, ``tns max -83.29``: all 145
failing endpoints start at ``scan_en``, whose buffer tree through the clock
gates' test enables takes longer than a 13 ns period. ``scan_en`` is held at
0 in ``func`` and switches against a 50 ns edge in ``shift``, so these are
not functional paths; the shift mode times them at sign-off.

.. list-table::
   :header-rows: 1

   * - Figure
     - place-1
     - place-3
   * - Worst functional setup slack (ns)
     - -1.59
     - +1.21
   * - Cells at synthesis
     - 47,247
     - 48,252
   * - Placed cell area (um2)
     - 656,324
     - 672,076
   * - Plan utilization, placed
     - 48.6%
     - 47.6%
   * - Scan chains
     - 949 to 950
     - 1022 each

``scripts/check_floorplan.tcl`` on ``3_place.odb`` passed with 0 misses.
Hold was not judged at the fast corner here; the clock tree and its repair
come next.
