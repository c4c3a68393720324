round-1: first post-route repair round, on eco-1
================================================

round-1 is the first repair round of ``make round`` (``flow/eco_round.tcl``,
variant ``round``, 12 threads) on eco-1's final layout. It started from
eco-1's extraction at ss, tt and ff (``flow/eco_extract.tcl``) and made the
edits that eco-1's sign-off run called for. It then repaired with the clock
tree held and routed every signal net again.

What eco-1's sign-off run showed
--------------------------------

The slew misses at ss (2,650 pins in ``max_slew.rpt``) were read back net by
net on eco-1's layout with sign-off's ss parasitics:

- 69 nets driven by repair buffers named ``wire*`` (942 pins) and 155 by
  ``place*`` buffers (355 pins). Most of those pins are antenna diodes. The
  layout held 7,708 diodes, and 6,685 of them sat on 403 signal nets with
  five or more each, up to 78. These nets are long wires into one or two
  small gates. ``net38349``, for example, runs from ``wire38350`` (buf_16) to
  ``place24989/A`` with 46 diodes and has 0.396 pF and 3.1 kohm in the SPEF.
  Its slew is 1.23 ns.
- 107 nets in ``u_powers`` (747 pins), Booth selects driven by 1x gates with
  15 to 30 loads, up to 2.65 ns. The timer holds their drivers constant,
  because one input comes from a tie cell, and ``repair_design`` skips such
  nets.
- 21 clock nets (246 pins), up to 1.85 ns. Their drivers sit far from their
  loads: ``clkbuf_6_52__f_clk_root_regs`` is at y = 583 um and its eight
  leaf buffers are between y = 2,057 and 2,159 um, across both macro rows.
- 147 other logic nets (360 pins).

The antenna side-area limit on met1 to met4 is 400 without a diode. Beyond
0.0225 um2 of diode area it grows from 2,609 by about 400 per um2. A wire of
about a millimetre into a buf_4 input (0.2475 um2 of gate) therefore needs
some twenty diode_2 cells, and every later antenna round added more.

The repair session
------------------

::

  corner     setup_ns     tns_ns    hold_ns   hold_tns   slew    cap
  before
  slow         -0.181     -0.579     -0.257     -1.235   2516      9
  typical       3.311      0.000     -0.211     -0.491   1245      6
  fast          4.242      0.000     -0.128     -0.378    818      2
  repaired (changed nets on Steiner estimates)
  slow          0.207      0.000      0.102      0.000    158      0
  typical       3.302      0.000      0.122      0.000      9      0
  fast          4.215      0.000      0.100      0.000      0      0

  cells added 4080
  resized 1039
  moved 626
  removed 6629
  long nets 401, diodes removed 6627, load buffers resized 185, load buffers added 301
  read data buffers 24
  drivers upsized 121, driver buffers 130
  eco clock: 30 clock nets over 0.45 ns, 29 buffers added

The session's slow corner reads setup 0.5 ns worse than sign-off did on
the same layout (-0.181 against +0.323 ns). The session loads all three
corners at once, and its SDC is the flow's copy.

Parasitics that an edit by ``odb`` calls leaves behind: the nets that lost
their diodes kept their SPEF parasitics in the session. Re-estimating one
such net (``est::estimate_parasitic_net``) left its slew at 1.23 ns in a
trial. ``repair_design`` therefore saw those nets with their old load and
buffered them more than their new wires need.

Port registers: the mean over all ``clk`` registers was 4.712 ns in the
session, against 4.641 ns in eco-1's sign-off (the clock-net buffers had
been added by then). Four chain ends and three other port registers moved
to clock leaves nearer the mean, and ``scan_out[4]``'s chain now ends on
``u_reg_file/g_carrier[1].step[19]``, 242 um from the port buffer. Three
registers had no such leaf within 1 mm under the same clock source:
``u_reg_file/g_carrier[4].shifts[6]`` (1.007 ns off),
``g_carrier[5].shifts[6]`` (1.086 ns, no longer a chain end) and
``u_tx_stream/buffer[313]`` (0.528 ns).

Routing
-------

- **Incremental trial, stopped.** Routed incrementally round the kept wires
  of the other 63,000 nets, the 8,748 changed nets left 26,006 violations
  after the first detailed-route pass and 6,258 after the eighth, with the
  count falling by about 150 a pass. The run was stopped. Round 1 now routes
  every signal net again, globally and in detail.
- **Full route, first try.** The detailed route reached 0 violations in
  32 minutes on 12 threads. ``check_antennas`` then found 273 nets, and
  ``repair_antennas -allow_congestion`` stopped with signal 11 in
  ``dbInst::getBBox``, called from ``RepairAntennas::setDiodeLoc``. The
  session had not written the route. The route session now writes it
  before the antenna rounds. The rounds place one diode beside the cell of
  each pin over the ratio, with every other cell locked, and route the diode
  nets again. That procedure was tried on eco-1's layout first: 12 pins, 12
  diodes placed, incremental global route.
- **Antenna rounds.** Five rounds of one diode per failing pin took the
  route from 273 nets to 35, 20, 13 and 10, each detailed route ending with 0
  violations. The ten nets left all end on SRAM input pins (``addr``,
  ``csb``, ``din``), fed by the buf_8 that this round put beside each
  non-buffer load of a long net. That buffer was placed at the macro's
  centre, and legalization then moved it far from the pin.
- The first detailed route ran for 30 minutes; 127 of 1,203 clock nets came
  out with new wires.

Sign-off of round 1
-------------------

A full ``signoff run`` on round 1's final layout (fill, final report and GDS
by the stock steps) passed every check except the four below. DRC had not
reported when round 2 was started.

.. list-table::
   :header-rows: 1

   * - Check
     - eco-1
     - round 1
   * - setup, func, ss
     - +0.323 ns
     - -3.147 ns, 14 endpoints (``u_carrier_lane/delay_target_11[15]`` to ``lead_12[30]``)
   * - setup, func, tt / ff
     - pass
     - +3.144 / +4.228 ns
   * - removal, func, ss / tt
     - pass
     - -0.077 ns (5 endpoints) / -0.011 ns, ``u_core_reset/held`` to ``u_reg_file`` reset pins
   * - hold, ss / tt / ff (both modes)
     - -0.257 / -0.211 / -0.128 ns
     - -0.430 / -0.267 / -0.138 ns, 20 to 50 endpoints, worst ``u_adc_capture/sample[10]`` to ``u_bank7`` ``din0[26]``
   * - slew, ss / tt / ff
     - 2,516 / 1,245 / 818 pins
     - 917 / 352 / 158 pins, worst 8.2 ns on the long-wire buffer inputs above
   * - capacitance, ss
     - 9 SRAM ``dout1`` pins
     - 2 pins (``u_bank5/place32541/X`` 540 fF of 495 fF)
   * - antenna
     - 11 nets
     - 10 nets, all into SRAM inputs
   * - port skew, func, ss / tt
     - four chain ends, up to 0.72 ns
     - one register, ``u_reg_file/g_carrier[4].shifts[6]`` at 6.199 ns against a mean of 5.005 ns (1.19 ns), and 0.60 ns at tt
   * - LVS, routing, IR, power
     - pass
     - pass

- The mean clock arrival over the ``clk`` registers rose from 4.64 to
  5.01 ns at ss. Every clock net over 0.45 ns got a buffer, including the
  root net ``clk_root``, which puts one more stage in front of the whole
  tree.
- ``g_carrier[4].shifts[6]`` is the first flop of chain 5 (``scan_in[5]``
  reaches its SCD pin), so it is a port register. It sits under a clock gate
  whose whole subtree arrives late, and no leaf of that gate lies within
  1 mm nearer the mean. A swap of the chain start with an on-time flop of
  the same chain was written and tried on eco-1's layout. The forward walk
  along the chain stopped after ten flops at a buffer with more than one
  load, and the nearest on-time flop in that stretch was 398 um from the
  ``scan_in[5]`` buffer, beyond the 300 um allowed. The swap is not in the
  flow.
