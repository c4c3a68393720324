round-4: post-route rounds that cut long nets along their routed wires
=======================================================================

round-4 is ``make round`` (variant ``round``, 12 threads) with six rounds
after round-3's chain round, each on the extraction of the one before
(``flow/eco_extract.tcl``, the kit's OpenRCX rules at ss, tt and ff):

1. ``clocks3``: clock nets over 0.45 ns of slew cut along their routed wires
   (``flow/eco_repeaters.tcl``), the ``reg_clk`` port's net buffered at the
   pin;
2. ``fixup``: signal nets over a slew or capacitance limit cut along their
   routed wires, an SRAM output near its capacitance limit buffered at the
   macro edge, and hold repaired with the clock tree held;
3. ``fixup2``: the same on the fixup round's extraction, the drivers of cut
   nets at their largest size, and setup repaired first with the test pins
   held low as in the mode func;
4. ``clocks4``: the clock nets still over 0.45 ns, cut every 400 um;
5. ``fixup3``: as ``fixup2``, with a 0.03 ns slew margin, three passes, and
   each ``a222oi_1`` over the limit split into two cells;
6. ``fixup4``: as ``fixup3``, and port registers whose clock arrives over
   0.3 ns from the mean moved to a clock leaf near it
   (``flow/eco_scan_ends.tcl``, looking 12 cells deep from each port).

Every round routes only the nets whose pins changed or moved. The rounds
before them are round-3's, unchanged (``runs/round_3.rst``). clocks3,
fixup3 and the final fill, report and GDS steps ran from their make
targets. After a stopped try, the sessions of fixup (edit and route),
fixup2, clocks4 and fixup4 were started by hand with the commands and flags
that their targets pass (``round-fixup`` and the others), on the same
start and its extraction.

What round-3's layout showed
----------------------------

A session on round-3's final database with sign-off's own parasitics at ss
(``report_check_types`` and the routed wires, read by ``odb``) gave 258
nets behind the 692 slew pins. Most were two-pin nets between repair
buffers whose routed wire ran far past the bounding box of their pins:

- ``net36953`` (``wire36954``, a clkbuf_16, to ``wire38668``, a buf_16):
  699 um between the pins and 4,078 um of wire, 1,651 um of it on met1;
  3.97 ns at the load;
- ``u_bank6/bank6_addr0239764``: a buf_8 167 um from bank 6's ``addr0[2]``
  and 2,270 um of wire, mostly met1; 2.48 ns at the pin;
- ``net27252``: 300 um between the pins and 2,638 um of wire.

The pins of these nets sit on both sides of a macro row, or in the 29 um
channels between the macros, and the wires run round the row's ends.
``repair_design`` estimates a net from its pins, so the repair round's
buffering did not see these lengths; a second ``repair_design`` in the
stopped fixup round of round-3 added 1,946 ``clkbuf_1`` wire buffers to nets
that sign-off had not flagged.

The remaining classes:

- 13 clock nets at ss, 51 pins, on sign-off's parasitics (up to 0.92 ns
  in the clocks3 session, on its own extraction): long tree nets (up to 2,074 um of wire from a clkbuf_16) and
  the ``reg_clk`` port, whose net ran 287 um from the pin to the clock mux
  behind the buf_2 that the SDC sets on the port (0.548 ns);
- ``a222oi_1`` outputs in the Booth selects at 0.50 to 0.54 ns with a
  single ``clkbuf_1`` load 10 um away (5 fF): that cell has only size 1,
  and its rising output at ss stays near 0.5 ns at any load;
- ``u_bank3/u_macro/dout1[28]``: 110 um of wire to a repair buffer, 28.2 fF
  of 27.56 fF at ss on the session's extraction.

The repeaters
-------------

``flow/eco_repeaters.tcl`` reads a net's routed wire as a graph of its
points, with each segment split where another ends on it and the points on
one pin's shapes joined (the route of ``net27252`` passed through an
antenna diode's pin). The shortest-path tree from the driver pin to every
load is cut every 600 um of wire, and a buf_8 at each cut drives the
subtree beyond it (clock nets: a clkbuf_16 on a clock net of its own).
The cut points lie on the routed path, so the pieces follow the old wires.
A net whose loads all lie within 600 um takes the largest size of its
driver; with no larger size, a single buffer load moves beside the driver.
Every unchanged cell is locked while the rounds' edits are legalized.

Rounds
------

Each session's figures before its edits, on its start's extraction (the
sessions time ``scan_en`` into the scan flops' SCE pins, which sign-off
holds by case analysis, so their setup reads about 0.3 ns below
sign-off's)::

  round     corner  setup_ns  hold_ns  hold_tns  slew  cap
  clocks3   slow      -0.277   -0.106    -0.779   692    4
            typical    3.334   -0.134    -1.374   251    0
            fast       4.300   -0.118    -1.183   117    0
  fixup     slow      -0.291   -0.659   -15.253   646    4
            typical    3.325   -0.466   -18.530   250    0
            fast       4.238   -0.355   -18.140   117    0
  fixup2    slow      -0.447    0.116     0.000   114    1
            typical    3.325    0.054     0.000    30    0
            fast       4.237    0.041     0.000    20    0
  clocks4   slow      -0.441    0.102     0.000    23    0
            typical    3.325    0.047     0.000     0    0
            fast       4.235    0.051     0.000     0    0
  fixup3    slow      -0.442    0.050     0.000    16    0
            typical    3.325   -0.053    -0.067     0    0
            fast       4.157   -0.050    -0.107     0    0
  fixup4    slow      -0.427    0.119     0.000     6    0
            typical    3.322    0.076     0.000     0    0
            fast       4.153    0.049     0.000     0    0

What each round changed (``reports/eco_NAME_changes.rpt``):

.. list-table::
   :header-rows: 1

   * - Round
     - Added
     - Resized
     - Moved
     - Removed
     - Nets routed
     - Route
   * - clocks3
     - 27 clkbuf_16
     - 0
     - 0
     - 0
     - 43, all clock nets
     - 0 violations; 5 diodes in one antenna round; 43 clock nets with new
       wires
   * - fixup
     - 685 (526 buf_8 repeaters, 155 hold buffers, 3 buf_2 at weak drivers,
       a buf_4 at bank 3's ``dout1[28]``)
     - 18
     - 20
     - 0
     - 1,107
     - 0 violations in the first detailed route (337 s); 91 diodes in 3
       antenna rounds, 0 nets left; 20 clock nets with new wires
   * - fixup2
     - 79 (73 repeaters, 3 hold buffers, 2 from the setup repair, a buf_4 at
       bank 7's ``dout1[17]``)
     - 42
     - 30
     - 0
     - 183
     - the first session stopped with 1,294 violations after a pin-access
       retry (``DRT-1231`` on ``net30843``); 500 nets beside them were routed
       in a second session to 0 violations; 18 diodes; 2 clock nets with new
       wires
   * - clocks4
     - 9 clkbuf_16
     - 0
     - 0
     - 0
     - 13, all clock nets
     - 0 violations; 1 diode
   * - fixup3
     - 155 (120 for 60 ``a222oi_1`` split, 24 repeaters, 8 hold buffers, 3
       buf_2 at weak drivers)
     - 34
     - 29
     - 60
     - 579
     - 0 violations; 6 diodes in one antenna round; 1 clock net with new
       wires
   * - fixup4
     - 16 (4 for 2 splits, 2 repeaters, hold buffers)
     - 2
     - 1
     - 2
     - 50, 6 of them clock nets (7 port registers on other leaves)
     - 0 violations; no antenna net; 7 clock nets with new wires

Over the six rounds: 971 cells added, 62 removed, 96 resized and 80 moved;
1,975 nets routed again (each counted once a round), and 500 more beside
violations in fixup2's second route session. No round routed every net
again.

Failed tries
------------

- **The first fixup route.** With the flow's global-route adjustments
  (0.45, 0.35, 0.1 and 0.1 on met1 to met4), the incremental global route
  of the fixup round's 1,107 nets gave guides across bank 7 on met1 and met2
  (``u_bank6/route_repeater_net43600`` went round the row's west end and
  then down through bank 7 to bank 6's ``addr0[2]``), and the detailed route
  left 38 violations, then 55 after the first antenna round, all 55 shorts;
  the ten of them read were between bank 7's met1 obstruction and two of
  the new nets. It was stopped. The kept nets' routes are real wires, so
  the ECO's incremental global routes now count each layer's full capacity
  (``ECO_KEPT_CAPACITY``); with that, no rerouted net had a guide inside a
  macro, and the first detailed route ended with 0 violations.
- **600 um on the clock nets.** ``clknet_leaf_10_clk_root`` (587 um of wire
  to three clock buffers and bank 2's ``clk1``, 0.69 ns) was not cut at 600 um; the fourth clock
  round cut at 400.
- **Four buf_8 stages on a late-launch path.** The fixup round cut
  ``net36313`` (2,618 um) four times; ``u_carrier_lane/carrier[24]`` to
  ``delay_target_11[26]``, which launches 1.26 ns after it captures, then
  read -0.222 ns at ss (0.42 to 0.52 ns a stage). The fixup2 round repairs
  setup first, in func (to +0.091 ns in its session).
- **A buf_8 at a weak driver.** A buf_8 beside an ``a222oi_1`` raised its
  output slew from 0.50 to 0.63 ns (a larger input); the rounds move the
  single load instead, and fixup3 splits the cell.
- **A larger driver pushes its fan-in.** In a trial of fixup3's session, 25
  larger drivers left three of their fan-in nets at 0.54 to 0.59 ns; later
  passes take those nets.

Timing groups before the full run
---------------------------------

``signoff run signoff/ddc_rx.toml --only parasitics,slack,clocks,electrical``
on the layout after ``fixup3`` (with fill, final report and GDS) passed
``slack`` and ``parasitics`` and failed two checks:

- ``electrical``: 6 pins over the slew limit at ss, worst
  ``u_history_read/place32731/A`` at 0.830 ns, on one net whose driver,
  ``route_repeater44351``, fixup3 had added and its session had estimated
  at 0.53 ns; the new wire ran long;
- ``clocks``: port skew at ss, ``u_carrier_lane/u_phase/entry[228]`` (the
  first flop of chain 6) 0.985 ns after the mean of 5.329 ns, 2 of 79 port
  registers over. The third clock round had cut
  ``clknet_5_25_0_clk_root_regs`` (1,897 um) three times, and that flop's
  leaf lies below it. The port-register step had not seen it: six cells now
  stand between ``scan_in[6]`` and the flop, and it looked five deep.

The fixup4 round answered both, and the same groups on its layout passed,
with the two pending rows then matching no miss.

Sign-off of round 4, revision A
-------------------------------

``signoff run signoff/ddc_rx.toml -j 12 --record --out build/signoff/ddc_rx``
on round-4's final layout, with ``signoff/pending`` empty, ended
``SIGNOFF PASS ddc_rx: 29 passed; not applicable: frozen, rebuilt,
levels, faults, record`` and wrote ``runs/signoff.csv``.

Worst slack per mode and corner (sign-off's ``slack`` items; no path fails,
so the total negative slack is 0 everywhere):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ns)
     - Hold (ns)
   * - func, ss
     - +0.130, ``u_reg_file/g_carrier[2].target[0]`` to
       ``u_carrier_lane/delay_target_11[26]``
     - +0.329, ``reg_wdata[13]`` to ``u_reg_front/req_wdata[13]``
   * - func, tt
     - +3.140, ``tx_ready`` to ``u_tx_stream/count[1]``
     - +0.099, ``u_reg_file/g_carrier[1].step[2]`` to ``shifts[2]`` (SCD)
   * - func, ff
     - +4.155, bank 4's ``dout1[28]`` to ``u_history_read/captured[156]``
     - +0.051, ``u_carrier_lane/u_powers/square_3[3]`` to
       ``u_history_read/captured[77]`` (SCD)
   * - shift, ss
     - +19.900
     - +0.385, ``u_reg_front/req_wdata[6]`` to ``u_reg_file/delay[6]``
   * - shift, tt
     - +21.815
     - +0.053, the same path
   * - shift, ff
     - +22.645
     - +0.006, the same path

Other checks and figures of that run:

- slew: 0 pins over at every corner and mode, worst bank 5's
  ``addr1[2]`` at 0.412 ns at ss; capacitance: 0 pins over, worst bank 1's
  ``dout1[1]`` at 25.31 fF of 27.56 at ss;
- clocks: port skew 0.471 ns at ss (``u_tx_stream/write_ptr[3]``, 0 of 79
  over), 0.261 ns at tt, 0.169 ns at ff; register clock-pin slew at tt
  126 ps of 150;
- antenna: pass; routing: 0 violations, 0 opens, 0 shorts, 73,376 signal
  nets, 3.61 m of wire (met1 1.40 m, met2 1.12 m, met3 0.86 m, met4
  0.23 m); DRC (1,628 s, 236 rules) and LVS pass;
- IR drop: 0.690% on VDD and 0.687% on VSS (12.4 mV), supplies ideal at
  the met5 pin shapes;
- power on the workload at tt: 218.7 mW (SRAMs 98.3 mW at their stated
  figures), an estimate;
- cell area (sign-off's): 786,308 um2, against 771,933 on round-3.

The ten worst setup paths at ss in func (``scripts/worst_paths.py`` on
sign-off's report):

- five ``clk`` paths at +0.130 to +0.218 ns. ``u_reg_file/g_carrier[2].
  target[0]`` to ``u_carrier_lane/delay_target_11[26]`` (+0.130, 25 cells)
  launches at 6.705 ns and captures at 4.878 ns: 1.83 ns of the period go
  to the clock, and its long net carries the fixup round's repeaters.
  ``integral_step_14[3]`` to ``u_phase/entry[250]`` (+0.132, 23 cells)
  launches 1.99 ns after it captures. ``tx_ready`` to
  ``u_tx_stream/count[1]`` (+0.215, 12 cells) is the port path nearest its
  budget. Two paths from ``u_correlator/entry[281]`` to ``phase_lock``
  (+0.218, 22 cells) launch 0.40 ns after capture. Clock skew limits each
  of the five.
- five paths from +4.58 ns: ``rst_n`` to ``u_reg_front/core_reset_meta``
  (``set_max_delay``, 7 cells) and the recovery checks from
  ``u_core_reset/held`` to ``u_tx_stream`` flops (14 cells).

The project's own checks (``make signoff-own``, with that run's
parasitics) passed, each of them:

- scan shift through every chain of the final netlist: 8,176 flops in 8
  chains of 1,022;
- four-state start-up of the final netlist: pass (254 s);
- floorplan rules: 0 misses (plan utilization 49.5%, sign-off's 45.5%);
- clock-pin slew at every corner and mode: none over; ``clk`` register
  clock pins in func at 4.946 to 7.107 ns at ss (mean 5.595 ns, skew
  2.161 ns, worst slew 0.203 ns), 2.806 to 3.952 ns at tt (0.126 ns), 1.881
  to 2.642 ns at ff (0.092 ns); ``reg_clk`` 2.353 to 2.436 ns at ss;
- ``scan_en`` and ``test_mode`` settle within one 50 ns shift cycle at every
  pin they reach at ss: latest ``scan_en`` at a flop's SCE at 17.519 ns
  (worst slew 0.411 ns), latest ``test_mode`` at a ``u_reg_front`` flop
  clock at 22.756 ns.

.. image:: layout_round4.png
   :alt: round 4's final layout

The picture (``runs/layout_round4.png``, drawn by ``flow/image.tcl``) shows
round 4's final layout without the supply grid: the logic in the corridor
between the macro rows and in the south region, and the long nets along
the channels between the macros.

Revision B on round 4
---------------------

``make eco-revb`` on round-4's final database added 31 cells, resized 1
and moved 0, and routed 58 nets in one session to 0 violations, with no
antenna net and no clock buffer added. ``signoff run
signoff/ddc_rx_revb.toml`` on it ended ``SIGNOFF PASS ddc_rx_revb: 30
passed`` (run once with ``--record`` for its rows in
``runs/signoff.csv``): setup +0.129 ns, hold +0.002 ns in shift at ff, no
slew or capacitance miss, port skew 0.472 ns at ss, ``frozen`` 8 of 8,
``cells_added`` 31 and ``cells_moved`` 0. Its own checks passed: scan shift
of 8,189 flops in chains of 1,022 to 1,034, the 20,000-cycle start-up of
its final netlist with no strobe, the floorplan rules, clock-pin slew and
test-enable settling. The whole four-state check, with revision A's
register sequence, read 228 nonzero words on that netlist in the phase
that writes the largest delay in reset and expects zeros: revision B's
delay waits for a strobe, so that phase does not apply, and revision B's
own checks run the start-up alone (``XCHECK_CYCLES``). Details are in the
ECO note (``doc/revision_b.rst``).

What follows
------------

- **Clock tree.** The designed tree of the plan (0.5 ns of skew at ss) is
  not built. Round-4's ``clk`` register clock pins spread over 2.16 ns at
  ss; the setup paths nearest their limit are skew limited, and port skew
  passes at 0.471 ns of 0.5. The clock rounds' cuts added stages to whole
  subtrees (three clkbuf_16 on ``clknet_5_25_0_clk_root_regs``).
- **Hold margin.** The worst hold, +0.006 ns (revision A) and +0.002 ns
  (revision B) in shift at ff, is a register-port path on ``clk`` in
  shift (``u_reg_front/req_wdata[6]`` to ``u_reg_file/delay[6]``); the
  fixup rounds' 0.05 ns margin on the sessions' own extraction left this
  little at sign-off.
- **Convergence.** Each fixup round's new wires are known only after its
  route: fixup's cuts left 114 slew pins at ss for fixup2, and fixup3's one
  long repeater net (0.830 ns) for fixup4. The rounds stop when a timing-
  group run of sign-off finds nothing; ``make round`` runs the six rounds
  that were run, not a loop.
- **Scan swap.** The chain-start swap is still not fixed; the chain round
  mends what it misses, and fixup4 moved port registers to other leaves
  without a swap.
