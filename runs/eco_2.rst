eco-2: post-route stage on extracted parasitics, on route-2
===========================================================

eco-2 ran a new post-route stage on route-2's routed database (8 threads).
It read the extracted parasitics of each corner, buffered the SRAM read
data pins near their limit at the macro edge, split the clock nets over
0.45 ns of slew, moved six scan chain ends to flops clocked near the port
registers' mean, repaired slew, capacitance, setup and hold with margins
while the clock tree was held, legalized with the unchanged cells locked,
and routed again only the nets that changed. The scripts of this run are
at commit f73480a, and the next commit (110c998) took them out of main.

What the stage reported
-----------------------

::

  eco before: slow         -0.607     -3.743     -0.450     -3.520   6176     58
  eco repaired: slow          0.110      0.000      0.226      0.000    137      0
  eco: cells added 3795
  eco: resized 1227
  eco: moved 723
  eco: nets rerouted 8896
  eco: nets rerouted at router tile edges 10214, clock nets among them kept 731

The columns are setup WNS, TNS, hold WNS, hold TNS, slew and capacitance
counts at ss, before the repair on the extracted wires and after it with the
changed nets estimated. Detailed route took about 35 minutes to 0
violations, nearly as long as a full route, since the changed nets and those crossing the router's
tile edges were a third of the design.

Two stops
---------

- The first try stopped at a check of its own: the clock nets split for
  slew were counted as changed clock nets. Those nets were then allowed.
- The antenna round stopped twice. With the clock tree still held,
  ``repair_antennas`` could not add a diode to ``delaynet_16_clk``
  (ODB-0373). With the hold lifted, the second ``detailed_route`` of the
  session stopped on the incremental route's guides::

    [ERROR DRT-0352] Input route guides are congested.

  The database after the first detailed route (0 violations, 77 antenna
  nets) was taken through fill, final report and GDS.

Sign-off
--------

A full ``signoff run`` was started on eco-2 and stopped once the timing,
clock and electrical groups had reported, since they decided the run. DRC,
LVS, power and IR were not run on eco-2.

.. list-table::
   :header-rows: 1

   * - Check
     - eco-1
     - eco-2
   * - setup, func, ss
     - +0.323 ns
     - -2.866 ns, 26 endpoints (``u_derotate/k2_carry_4[16]`` to ``z_i[16]``)
   * - output setup, func, ss
     - pass
     - -3.930 ns at ``scan_out[2]``
   * - hold, func, ss
     - -0.257 ns, 2 endpoints
     - -0.508 ns, 34 endpoints (``rd_row[30]`` to ``u_bank3`` ``addr1[3]``)
   * - hold, shift, ss
     - within the pending figure
     - -0.968 ns, 352 endpoints
   * - slew at ss
     - 2,516 pins
     - 4,099 pins, worst 8.9 ns on the diodes of one net
   * - capacitance at ss
     - 9 pins
     - 19 pins, worst ``wire41500/X`` at 760 fF
   * - port skew, func, ss
     - 0.72 ns
     - 1.31 ns, mean arrival 6.25 ns
   * - clock-pin slew at tt
     - 125 ps
     - 166 ps on one pin
   * - antenna
     - 11 nets
     - 77 nets

Diagnosis
---------

- The repair sized and buffered the changed nets on their Steiner estimate,
  and the reroute of 19,000 nets then ran many of them round the macro rows.
  No repair followed the route, so the extracted wires of those nets were
  never judged before sign-off.
- The chain end of ``scan_out[2]`` was moved to the nearest flop of its chain
  that was clocked on time, measured from the old end. That flop lies in the
  north strip, far from the first buffer of the port's wire, which stayed in
  the south region, so the port path crosses the die twice.
- Insertion grew by about 1.6 ns at ss (port register mean 6.25 ns against
  4.64 ns in eco-1). The clock paths were not traced, so how much of it
  comes from route-2's tree and how much from the split buffers is not
  known.

Further findings from trials of the same stage on route-1 (variant
``eco2dev``, not carried to sign-off):

- The reroute set is large because of DRT-1231: in its first three passes
  the router stopped on untouched nets whose pin lies across one of its tile
  edges from its access points (first ``net30734``, ``emit[5]/RESET_B``). The
  stage therefore also reroutes those nets, about 10,200 of them.
- ``repair_antennas`` without ``-allow_congestion`` turns the global
  router's congestion allowance off, which is the likely source of DRT-0352.
  Adding the flag was not tried end to end.
- About 570 of the slew pins left at ss sit on gates fed only by tie cells
  (for example ``u_powers/u_m1/_1077_`` at 2.31 ns). ``repair_design`` skips
  constant drivers; the cause lies in synthesis.
- DRT-1010 in eco-1's first try came from extraction in the routing
  session, which rewrote 1,022 nets' wires with a turn into an extended
  point; extraction now runs in a session of its own.

What follows
------------

Main keeps eco-1's flow. The stage needs a repair pass after its route,
on extracted wires, and routing that keeps the changed set small; the chain
end must be chosen by its distance to the port's first buffer.
