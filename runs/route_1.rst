route-1: detailed route, GDS and the first full signoff run
============================================================

Run: ``make final`` from cts-2 (base variant), 8 threads. Global route took
the tree step's database with no repair after it (``SKIP_INCREMENTAL_REPAIR``,
see cts_2.rst), then the stock antenna repair and the flow's own
(``repair_antennas -iterations 5 -ratio_margin 30``). Detailed route ran 64
iterations in 2,000 s and left one violation; the antenna repair after it
took four rounds (159, 14, 11 and 7 diodes) to reach none.

Flow figures::

   global route     Total 2419898 479437 19.81%   0 / 0 / 0
   detailed route   38701 violations after pass 0, 1 after pass 64
                    Short  VSS / net33101, met1, (793.43, 728.72)-(793.57, 729.20)
   check_antennas   0 net violations, 0 pin violations
   finish report    wns max -0.10, tns max -0.29 (flow SDC, OpenRCX parasitics)
                    6513 slew and 53 capacitance violations, 225 hold violations

The short lies on the ground rail of the first row above the keep-out, at its
top edge; the buffer ``u_bank0/place33101`` in that row drives the net. The
cells (60,969 without fill, taps and diodes) are:

.. list-table::
   :header-rows: 1

   * - Kind
     - Count
     - Area (um2)
   * - Sequential
     - 8,176
     - 238,492
   * - Combinational and inverters
     - 36,213
     - 334,976
   * - Timing repair buffers
     - 14,606
     - 101,883
   * - Clock buffers, inverters and gates
     - 1,957
     - 37,765
   * - Antenna diodes
     - 7,067
     - 17,684
   * - Tap cells
     - 51,613
     - 64,578

signoff
-------

``signoff run signoff/ddc_rx.toml -j 8 --record`` on this layout, with the
configuration as it stood before the rtl entry below::

   PASS  lock, design, size, structure, bench, equiv, crossings, coverage,
         antenna, grid, placement, corners, macros, gatesim, constrained,
         exceptions, sdc, mutants, routing, lvs, drc (1589 s; density not checked), goals
   FAIL  parasitics   32 of 66803 loaded nets have no or partial parasitics: scan_in[0] ...
   FAIL  electrical   slew/func/ss_100C_1v60: 6782 pins over; worst u_bank3/u_macro/addr0[6] 3.735 ns (at most 0.5)
                      capacitance/func/ss_100C_1v60: 55 pins over; worst place27215/X 451 fF (at most 198.7)
   FAIL  slack        setup/func/ss_100C_1v60: -0.11326 ns, 6 of 17023 endpoints miss
                      hold/func/ss_100C_1v60: -0.55531 ns, 50 of 16402 endpoints miss
                      hold/func/ff_n40C_1v95: -0.25861 ns, 100 of 16402 endpoints miss
   ERROR power, ir    the parasitics do not fit the layout (net scan_in\[2\]_buffer not found)
   FAIL  clocks       port_skew/func/ss_100C_1v60/clk: 0.78498 ns (at most 0.5), 4 of 79 port registers over
   FAIL  rtl          214 of 8396 registers' next states differ from the RTL: u_wola_weight.fold_high[10] ...
   SIGNOFF FAIL ddc_rx (not signed off): 22 passed; failed: rtl, power, ir, parasitics, slack, clocks, electrical

The whole run took 27 minutes; drc was the longest check. The detailed
router's one short was not reported by ``routing`` or ``drc``.

Causes and what followed:

- parasitics, power, ir: the scan ports' buffers and nets carry the port's
  bracketed name (``scan_in[2]_buffer``), which the SPEF that signoff writes
  and reads back does not match (STA-1650). The ECO renames them
  (``flow/eco_names.tcl``).
- electrical and setup: no repair ran on global-route or extracted
  parasitics, so long nets (SRAM address and write-data buses, lane fan-out)
  keep placement-stage buffering. The ECO repairs them.
- hold: 50 to 162 misses per mode and corner, the worst on scan-data pins
  (``SCD``) between lane registers whose clocks arrive up to 0.55 ns apart at
  ss. The ECO repairs hold at both corners.
- rtl: the proof from a free start state finds the Booth carry registers of
  ``wola_weight`` and the fold sums they feed apart from the RTL; synthesis
  keeps 26 of each lane's 31 carry bits. gatesim passes on both netlists.
  With those registers listed under ``[[retimed]]``, ``--only rtl`` passed
  (7 of 7; 36 points rest on 20,000 random cycles).
- clocks: four registers on port paths in the lane (for example
  ``u_carrier_lane/u_phase/entry[68]``, at 5.43 ns against a mean of 4.645)
  arrive late; not yet traced to their port.

Project checks
--------------

``make signoff-own`` on this layout, with signoff's extracted parasitics:
the scan shift through the final netlist passed (eight chains of 1,022), the
four-state start-up on the final netlist passed (289 s), and the floorplan
check found 0 misses once it left filler cells out of its area sums (its
first run counted them as taps and reported 88.9% signoff utilization; 44.7%
without them, 48.6% by the plan's rule). Clock tree, from
``scripts/clock_report.tcl``::

   func ss clk: 8095 register clock pins, insertion 4.299 to 6.244 ns (mean 4.877), skew 1.945 ns, worst clock-pin slew 0.195 ns
   func tt clk: 8095 register clock pins, insertion 2.441 to 3.519 ns (mean 2.749), skew 1.078 ns, worst clock-pin slew 0.121 ns
   func ff clk: 8095 register clock pins, insertion 1.590 to 2.296 ns (mean 1.824), skew 0.706 ns, worst clock-pin slew 0.088 ns
   func ss reg_clk: 81 register clock pins, insertion 2.441 to 2.530 ns (mean 2.487), worst clock-pin slew 0.101 ns

Every mode and corner passed its slew limit (0.5 ns at ss and ff, 150 ps at
tt). The four late port registers of ``clocks`` are scan chain ends, whose
outputs drive ``scan_out`` (``u_carrier_lane/u_phase/entry[68]`` ends chain
5); the scan ports keep their budgets in mode func too.

Each project check was then run once on a bad input made from these files:

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - ``tests/scan/run.sh``
     - final netlist with one flop's ``SCD`` tied low (chain 1 cut)
     - ``chain 1: FAIL, scan_out[1] never repeats scan_in[1]``, exit 1
   * - ``tests/xcheck/run.sh``
     - final netlist with the ``tx_valid`` flop's reset tied off and its
       ``D`` on its own ``Q``
     - ``XCHECK FAIL: 6937 errors`` (``tx_valid is x`` from 208 ns), exit 1
   * - ``tests/xcheck/run.sh``
     - final netlist with only the ``tx_valid`` flop's reset tied off
     - ``XCHECK PASS``: the clock runs during reset, so the flop takes a
       known value from its ``D`` before release; the check cannot see a
       missing reset on such a flop
   * - ``scripts/check_floorplan.tcl``
     - eco-1's layout against settings with ``UTILIZATION = 0.30``
     - ``utilization (plan) 48.9% at most 34.5% MISS``, exit 1
