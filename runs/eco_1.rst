eco-1: repair on route-1's routed database
==========================================

Run: ``make eco`` (``flow/eco_repair.tcl`` then ``flow/eco_names.tcl``, 8
threads) on route-1's ``5_route.odb``, in the flow variant ``eco``, then the
stock fill, final report and GDS steps.

The first attempt repaired and then rerouted only the nets of changed cells;
the detailed router stopped at once with ``DRT-1010 Unsupported
non-orthogonal wire`` on 162 nets. A trial on route-1's global-route
database had stopped earlier in the incremental global route (``GRT-0029``
on a new buffer's pin, then ``GRT-0228`` with an edge usage of 65535). The
run that finished rebuilds the global route in the session, repairs outside
the incremental route, routes the global route again and then every signal
net in detail.

Repair (flow SDC, slow and fast corners)::

   before repair, extracted       worst slack max -0.10   worst slack min -0.50
   before repair, global route    worst slack max -0.57   worst slack min -0.49
   eco: 11 cells lifted off the keep-out edge row
   [INFO RSZ-0034] Found 1000 slew violations.
   [INFO RSZ-0036] Found 40 capacitance violations.
   [INFO RSZ-0039] Resized 445 instances.
   [INFO RSZ-0038] Inserted 594 buffers in 1024 nets.
   [INFO RSZ-0032] Inserted 259 hold buffers.
   eco: 2702 new, resized or moved cells, 4277 nets routed again
   after repair, global route     worst slack max -0.01   worst slack min -0.41

(The last ``eco:`` line is the script's old wording; every signal net was
routed again, and the line now counts the nets of the changed cells.)

Detailed route: 37,765 violations after pass 0, none after pass 16; one
antenna repair and a second route left 0 violations and 11 nets (12 pins)
over the antenna rule in ``check_antennas``. The script runs one antenna
round where the flow's route step runs up to four; route-1 needed four. The
final report (flow SDC, OpenRCX) read WNS 0.00, TNS 0.00, 2088 slew, 10
capacitance and 38 hold violations; the port buffers' 24 names were changed.

signoff
-------

``signoff run signoff/ddc_rx.toml -j 10 --record`` (variant ``eco``, the
configuration's default), 32 minutes::

   PASS  lock, design, size, structure, bench, equiv, crossings, coverage,
         gatesim, placement, grid, macros, mutants, parasitics, corners,
         power, constrained, exceptions, sdc, rtl, ir, routing, lvs,
         drc (1915 s; density not checked), goals
   FAIL  antenna      11 nets break an antenna rule: rd_row[30] on met1 at u_bank3/place32561/A (ratio 460.77, at most 400.00) ...
   FAIL  electrical   slew/func/ss_100C_1v60: 2516 pins over; worst u_carrier_lane/u_powers/u_m2/_1367_/A2_N 2.654 ns (at most 0.5)
                      capacitance/func/ss_100C_1v60: 9 pins over; worst u_bank5/u_macro/dout1[6] 39.61 fF (at most 27.56)
                      slew: 1245 pins over at tt, 818 at ff; capacitance: 6 at tt, 2 at ff (both modes alike)
   FAIL  slack        hold/func/ss_100C_1v60: -0.25724 ns, 2 of 16402 endpoints miss, by 0.4888 ns in all
                      hold/func/tt_025C_1v80: -0.21087 ns, 6 endpoints; hold/func/ff_n40C_1v95: -0.12843 ns, 9 endpoints
                      hold/shift: the same worst paths, 2, 6 and 10 endpoints
   FAIL  clocks       port_skew/func/ss_100C_1v60/clk: 0.71977 ns (at most 0.5), u_carrier_lane/emit[12]$_DFF_PN0_/CLK at 5.361, mean 4.641; 4 of 79 port registers over
   figures: setup_slack_ns=0.32347 hold_slack_ns=-0.25724 power_mw=210.82 cell_area_um2=7.4921e+05 wire_length_um=3.3176e+06
   SIGNOFF FAIL ddc_rx (not signed off): 25 passed; failed: antenna, slack, clocks, electrical

IR drop (static, supplies ideal at the 166 VDD and 168 VSS strap ends on
met5): 11.8 mV worst, 0.66%, on each rail. Power on the workload at tt:
211 mW, with the SRAMs at the 8 mW each that the specification states.

Before and after the ECO, signoff's own figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - route-1
     - eco-1
   * - Setup slack, worst (ns)
     - -0.113 (6 endpoints)
     - +0.323
   * - Hold slack, worst (ns)
     - -0.555 (50 to 162 endpoints)
     - -0.257 (2 to 10 endpoints)
   * - Slew misses at ss
     - 6782
     - 2516
   * - Capacitance misses at ss
     - 55
     - 9
   * - Antenna nets
     - 0
     - 11
   * - Late port registers
     - 4 (0.785 ns)
     - 4 (0.720 ns)
   * - Cell area (um2)
     - 730,996
     - 749,210

The misses stand in ``signoff/pending``. Next: run the antenna repair in
rounds, repair slew and hold on the extracted parasitics rather than the
global route's, buffer the SRAM ``dout1`` pins beside the macros, and take
the scan chain ends off the late lane leaves.

Project checks
--------------

``make signoff-own`` on eco-1's layout, with the parasitics of the signoff
run above: scan shift through the final netlist passed (eight chains of
1,022), four-state start-up of the final netlist passed, the floorplan check
found 0 misses (48.9% by the plan's rule, 44.9% by signoff's), and the clock
report passed in both modes at every corner::

   func ss clk: 8095 register clock pins, insertion 4.335 to 6.018 ns (mean 4.873), skew 1.683 ns, worst clock-pin slew 0.204 ns
   func tt clk: 8095 register clock pins, insertion 2.454 to 3.387 ns (mean 2.744), skew 0.934 ns, worst clock-pin slew 0.125 ns
   func ff clk: 8095 register clock pins, insertion 1.606 to 2.204 ns (mean 1.823), skew 0.598 ns, worst clock-pin slew 0.091 ns
   func ss reg_clk: 81 register clock pins, insertion 2.399 to 2.477 ns (mean 2.442), skew 0.078 ns, worst clock-pin slew 0.098 ns
