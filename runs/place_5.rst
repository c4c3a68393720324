place-5: placement on the revised macro rows
============================================

Run: ``make place`` at K = 3, 6 threads, 21 minutes, on the RTL of commit
80222d3 and the floorplan that puts each read edge just inside a 6.9 um
global-routing cell boundary (south row bottom at y 796.96 um, north row at
1593.92 um; write channel 68 um, corridor 380 um). ``layout_placed.png``
shows it.

``scripts/check_floorplan.tcl`` on ``3_place.odb``: 0 misses (plan
utilization 47.6%, signoff's 43.8%, keep-out empty, pins on their planned
sides, eight chains of 1,022).

Timing at ss in mode ``func`` (placement parasitics, before repair)::

   wns max 0.00
   tns max 0.00
   worst slack min 0.22
   u_tx_stream/count[1]                 slack 1.29   (worst register path)
   u_carrier_lane/u_derotate/z_i[2]     slack 1.43
   u_carrier_lane/u_phase               slack 2.17   (phase accumulate)
   u_carrier_lane/u_timing              slack 4.85   (timing accumulate)
   u_carrier_lane/u_powers              slack 2.62   (mu squared)
   SRAM dout1 -> history_read/captured  slack 2.84   (half-cycle read)

Clock tree and global route, scratch session (``flow/pre_cts.tcl``, stock
``clock_tree_synthesis``, no timing repair, then the flow's routing-layer
settings): the global route ended with 42 overflows (at most 2 / 2); a
repeat of the route in the same session ended with 87 (at most 3 / 2), and the
congestion report of that repeat lists one region, at y 2007 um by the north
row's write edge::

   Total          2419942        474941           19.63%             2 /  2 / 42
   Total          2419942        476816           19.70%             3 /  2 / 87

The first route's regions were not reported. No region in the report lies along the read edges. The flow's own clock tree, repair,
detailed route and GDS were not run on this placement in this session.
