place-1: first placement of the full design at K = 3
====================================================

Run: ``make place`` (synthesis, floorplan, global and detailed placement,
scan stitch) at K = 3, 8 threads, 26 minutes, of which 16 in timing-driven
global placement. The layout picture is ``layout_placed.png``.

Floorplan and scan, from ``scripts/check_floorplan.tcl`` on ``3_place.odb``::

   keep-out blockage                  945.3 x 709.9  945.5 x 709.6 um       ok
   instances in the keep-out          0              0                      ok
   utilization (plan)                 48.6%          at most 51.7%          ok
   utilization (signoff)              44.6%          at most 58.0%          ok
   macros not R0 south, MX north      0              0                      ok
   pins off their planned side        0              0                      ok
   scan chain lengths                 949 950 950 950 949 950 950 950 8 chains ok

Timing. The flow's report gave ``wns max -5.21`` and ``tns max -10389.40``.
Almost all of it came from the flow constraints, not the logic: ``scan_en``
and ``test_mode`` carried an input delay of 40% of the period, and their
buffer trees to all 7,598 scan flops could not meet it. They are static in
normal operation and switch against a 50 ns edge in shift, so the flow SDC now
gives them no input delay (the sign-off modes hold them by case analysis).

Without those, three lane paths miss, timed in OpenSTA on the placed database
with the flow's SDC::

   -1.59  u_carrier_lane/u_derotate/k1_carry_4 -> u_derotate/z_i   (17 endpoints)
   -1.23  u_carrier_lane/u_gain_product/o_q   -> agc_error_12      (1 endpoint)
   -1.15  u_carrier_lane/u_farrow history     -> w2_i_6            (4 endpoints)

Each is one stage holding a four-operand add followed by a carry-propagate
add and a clip or compare, built from ``fa_1`` cells at about 1.1 ns each,
with 0.3 ns repair buffers on the fanout nets that the 0.5 ns transition
limit calls for. The lane's own unplaced estimate had these stages at 9.0 to
9.3 ns; placed they came out near 13.3 ns. The fix is in the RTL: the clip and
the magnitude get stages of their own and the Farrow sums stay in carry-save
form (place-2).

Congestion. A global route of the placed database without a clock tree
(``global_route -allow_congestion``, layer adjustments of 0.45, 0.35, 0.1 and
0.1 on met1 to met4) ended with no overflow after 22 extra iterations::

   met1   591678   157627   26.64%   0 / 0 / 0
   met2   628933   135843   21.60%   0 / 0 / 0
   met3   674369   109443   16.23%   0 / 0 / 0
   met4   426952    25031    5.86%   0 / 0 / 0

The first pass did overflow before those iterations; the tool does not report
where, and OpenROAD's routing-congestion heat map could not be drawn headless
("has not been populated with data"), so the map at the read edges and gaps
was not read in this run. Before this route, a last blanket adjustment of
0.2 in ``flow/pre_global_route.tcl``, which overrode the per-layer values, was
removed; the route above ran without it.

Estimated congestion map. The same placement at K = 4 (same floorplan, two
more weighting lanes) was read on the placer's routing-demand estimate:
corridor mean 0.35 and peak 1.18 at (1180, 1210) um, on bank 1's read edge;
the macro gaps average 0.03 to 0.10 and stay under 0.6; the south region
averages 0.16. So the read edges of the south row at the corridor centre are
where routing will be tightest, as the plan expected, and the gaps are not.
A throwaway floorplan-only top, with the same macros and pins, overflowed at
global route in exactly the cell row along the south read edges
(y 1193.7 to 1200.6 um); the real design did not.
