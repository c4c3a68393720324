round-2: second post-route repair round, on round 1
===================================================

round-2 is the second repair round of ``make round`` (12 threads). It
started from round 1's routed database and its extraction at ss, tt and ff,
and made no edits of round 1's kind. Two changes came from round 1's
sign-off, and the port registers were moved again.

- **SRAM inputs.** Every SRAM input pin whose driver lay more than 150 um
  away got a buf_8 just outside the macro edge beside it, 322 pins in all.
  This answers round 1's ten antenna nets and its 8.2 ns slew on the same
  nets.
- **Chain start.** Chain 5's first flop, ``u_reg_file/g_carrier[4].shifts[6]``,
  was 1.578 ns after the mean in the session. It sits under a clock gate
  whose subtree arrives late, and no leaf of that gate lies nearer the mean.
  It changed places with ``u_history_read/captured[132]`` (-0.018 ns), which
  lies 912 um from the ``scan_in[5]`` buffer, so the chain now starts there.
- **Chain ends.** ``scan_out[4]``'s chain now ends on an on-time flop 869 um
  from the port buffer. The ends of chains 5 and 6, and two other port
  registers, moved to clock leaves nearer the mean.
- **Clock nets.** 22 clock nets were over 0.45 ns in the session, and each
  got one more buffer (21 in all).

The repair session
------------------

::

  corner     setup_ns     tns_ns    hold_ns   hold_tns   slew    cap
  before (round 1's extraction)
  slow         -3.147    -19.844     -0.497    -18.722    917      2
  typical       3.313      0.000     -0.267    -10.079    352      0
  fast          4.228      0.000     -0.138     -3.342    158      0
  repaired (changed nets on Steiner estimates)
  slow          0.171      0.000      0.189      0.000     75      0
  typical       3.313      0.000      0.107      0.000     15      0
  fast          4.232      0.000      0.100      0.000      0      0

  cells added 3022
  resized 344
  moved 176
  removed 0
  SRAM input buffers 322
  drivers upsized 6, driver buffers 33

Routing
-------

Every signal net was routed again. The global route's congestion report
lists 24 gcells, each with an overflow of 1, all near (2,215 to 2,229 um,
1,980 to 2,008 um), at the east edge of bank 5, where the channel between banks 5
and 4 meets the north row's top edge. Round 1's report listed 20 gcells with overflows of 1 or 2: 13 along
the north row's top edge (x 1,700 to 2,000 um, y 2,100 um) and 7 at the
east end of the south region (x 2,700 to 2,900 um, y 500 to 600 um).
Global routing took about 3 minutes and
detailed routing 33 minutes to 0 violations. The antenna rounds then took
219 nets to 5, 2 and 1, and each detailed route ended with 0 violations.
The net left was ``net12``, into ``u_bank4/u_macro/web0``.

Sign-off of round 2
-------------------

A full ``signoff run`` on round 2's final layout (fill, final report and
GDS by the stock steps). It ended ``SIGNOFF FAIL``, with 25 checks passed.
``slack`` failed. ``antenna`` failed only because the pending row for it no
longer matched a miss. ``clocks`` and ``electrical`` stayed open. DRC
(1,348 s) and LVS passed.

.. list-table::
   :header-rows: 1

   * - Check
     - eco-1
     - round 1
     - round 2
   * - setup, func, ss
     - +0.323 ns
     - -3.147 ns, 14 endpoints
     - -1.928 ns, 57 endpoints (``u_reg_file/g_carrier[0].target[0]`` to ``u_carrier_lane/delay_target_11[26]``)
   * - removal, func, ss / tt / ff
     - pass
     - -0.077 / -0.011 ns / pass
     - -1.084 / -0.577 / -0.261 ns, up to 149 endpoints (``u_core_reset/held`` to ``u_reg_file`` reset pins)
   * - hold, ss / tt / ff
     - -0.257 / -0.211 / -0.128 ns
     - -0.430 / -0.267 / -0.138 ns
     - -1.703 / -0.904 / -0.512 ns, 87 to 350 endpoints (``u_adc_capture/sample[13]`` to ``u_bank7`` ``din0[29]``)
   * - slew, ss / tt / ff
     - 2,516 / 1,245 / 818 pins
     - 917 / 352 / 158 pins
     - 741 / 286 / 133 pins, worst 4.05 ns at ``scan_out_4_buffer/A``
   * - capacitance, ss
     - 9 pins
     - 2 pins
     - 3 pins, worst ``u_carrier_lane/u_phase/entry[93]/Q`` (the new end of chain 4) at 310 fF of 115 fF
   * - antenna
     - 11 nets
     - 10 nets
     - 0 nets (pass)
   * - port skew, func, ss
     - 4 registers, up to 0.72 ns
     - 1 register, 1.19 ns
     - 53 of 79 registers, up to 0.58 ns (mean 5.238 ns; worst ``u_tx_stream/write_ptr[2]`` early at 4.657 ns)
   * - power (workload, tt)
     - 210.8 mW
     - 216.7 mW
     - 219.4 mW
   * - DRC, LVS, routing, IR, power, rtl, equiv, gatesim
     - pass
     - pass
     - pass

Diagnosis
---------

- **The clock splits were timed on stale wires.** The clock nets that a
  round splits are edited by ``odb`` calls, and those nets keep the
  extraction of their old wires in the repair session: the trial before
  round 1 showed the same for the nets that lost their diodes. The timing
  repair therefore saw the old clock arrivals. The removal path in the
  table shows what the route then made of the tree. Launch is at 5.14 ns
  through the register tree. Capture at a ``u_reg_file`` gated register is
  at 8.68 ns, through the macro tree's delay buffers, two split buffers
  (``eco_clock_buffer_35`` and ``_6``, 1.28 ns together) and the AGC clock
  gate.
- **One more stage at the root.** Both rounds split ``clk_root`` too, and
  the buffer there (``eco_clock_buffer_28``, 0.56 ns) now sits in front of
  every register. The mean arrival rose from 4.64 ns (eco-1) to 5.01 ns
  (round 1) and 5.24 ns (round 2). The port registers that rounds 1 and 2
  moved to leaves near the old mean now lie on the early side. 53 of them
  are over 0.5 ns from the new mean, although 0.58 ns is the worst.
- **Chain ends far from their ports.** The end of chain 4 lies 869 um from
  its port buffer. Its output carries 310 fF, and the port buffer's input
  has 4.05 ns of slew at ss.
- **What worked.** Antenna: the long-wire loads sized up, the SRAM input
  buffers, and one diode per failing pin per route session took the layout
  to 0 nets over the ratio. Slew at ss fell from 2,516 pins to 741.

What follows
------------

Main keeps eco-1 as the signed-off layout, and ``make round`` stays a
separate target. Before the rounds can replace eco-1:

- clock-net edits must be timed on their new wires. One way is to split
  the clock nets in a session of their own, route and extract, and then
  repair.
- the root net must be left alone.
- the port-register moves must come after the clock edits have been
  extracted.
- the rounds' antenna and SRAM-input steps can be kept as they are.

.. image:: layout_round2.png
   :alt: round 2's routed layout

The picture (``runs/layout_round2.png``, drawn by ``flow/image.tcl``) shows
round 2's final layout without the supply grid.

Revision B on round 2's layout
------------------------------

``make eco-revb REVB_START=build/flow/results/sky130hd/ddc_rx/round/6_final``
ran the revision B ECO on round 2's final layout, with the shared ECO
procedures and the route sessions' new antenna rounds, in 8 minutes on 8
threads. It added 36 cells, resized one and moved none, and routed 63 nets
again (2 clock leaves) to 0 violations. It found no antenna net, and the
chains came to 1,022 to 1,034 flops. Sign-off was not run on that layout.
