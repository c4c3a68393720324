Revision B ECO note
===================

Revision B makes a new fiber delay take effect only at the next frame
strobe. A 13-bit shadow of ``DELAY``, loaded by the registered frame strobe
and reset to 16, replaces ``DELAY`` as the delay line's read offset in
``history_read``. The behaviour at the ports is specified in the interface
specification (Interface of ddc_rx, section Revision B), and the placement
of the change in the plan (Carrier deaggregation receiver: plan, section
Revision B).

What changed
------------

- RTL: ``eco/revision_b.patch`` on a copy of the frozen RTL, chosen by the
  parameter ``REVISION``. The copy at ``REVISION = 0`` is proven equal to the
  frozen RTL (``make revb-equiv``, 20,513 points).
- Bench: four cases in ``tests/cases/revb_*`` from the model's revision
  option, and a testbench patch (``eco/revision_b_tb.patch``) that places
  ``DELAY`` writes on one clock edge and resets the core mid-run.
  ``make bench-revb`` runs them with 11 revision A runs on revision B's RTL,
  in CI.
- Layout: ``make eco-revb`` edits revision A's final routed database. It
  adds 13 scan flops with load muxes in ``history_read``, moves the 17 loads
  of ``delay`` onto them, hangs each flop on the clock leaf, scan enable and
  reset of its nearest ``history_read`` flop, threads them into chains 1 and
  2 (1,023 and 1,034 flops, against 1,022), repairs only the ECO's nets and
  cells, and routes only those nets and the nets found shorted to them.

Changes on eco-1's database
---------------------------

From the ECO run on eco-1 (variant ``revb_eco``) and ``signoff run
signoff/ddc_rx_revb.toml`` with the groups lock, design, equiv, rtl, frozen,
placement, grid, routing, antenna and timing (``build/signoff/revb_try``).

.. list-table::
   :header-rows: 1

   * - Item
     - Count
   * - Cells added (sign-off's ``cells_added``)
     - 31 (13 flops, 13 muxes, 2 buffers, 3 hold cells); 25 antenna diodes
       besides
   * - Cells moved (sign-off's ``cells_moved``)
     - 0
   * - Cells resized
     - 1
   * - Clock tree cells changed
     - 0; the 13 flops join two existing leaves

The ECO's edit and route sessions were later changed to share their
procedures with the repair rounds (``flow/eco_lib.tcl``), and the route
sessions to place their own antenna diodes. ``make eco-revb`` was then run
again on eco-1. It added 31 cells, resized 1 and moved 0, as before, and
routed 57 nets, plus 24 that the second route session took up. After one
antenna round (14 diodes) no antenna net was left. ``signoff run
signoff/ddc_rx_revb.toml --only lock,design,frozen`` passed all eight
``frozen`` items on that layout. The rest of sign-off was not run again.
The same ECO on round 2's layout (run record round-2) added 36 cells.

Revision A's layout then became round-3's (run record round-3) and
round-4's (run record round-4), which release 1.0 shipped. On round-3's
layout the ECO added 30 cells, resized 1 and moved 0, and ``frozen`` passed
8 of 8. The rest of sign-off was not run on it. On round-4's layout it added
31 cells, three of them hold buffers, and signed off.

Round-5 then replaced revision A's clock tree (run record round-5). On
round-5's layout ``make eco-revb`` added 28 cells (12 ``sdfrtp_1``, one
``sdfstp_1``, 13 ``mux2_1``, a ``buf_6`` and a ``clkbuf_8`` on data nets),
resized 1 and moved 0. It routed 58 nets in one session to 0 violations,
with no antenna net. ``signoff run signoff/ddc_rx_revb.toml --record`` on
it ended ``SIGNOFF PASS ddc_rx_revb: 30 passed`` with ``frozen`` 8 of 8,
setup +0.364 ns and hold +0.051 ns.

Round-6 then trimmed revision A's clock tree (run record round-6), and
revision A signs off on round-6's layout. ``make eco-revb`` starts from
that final database by default. On it the ECO added 28 cells, which are the
13 shadow flops (12 ``sdfrtp_1`` and one ``sdfstp_1`` for the reset value's
set bit), 13 ``mux2_1`` and 2 buffers that repair put on data nets (a
``buf_6`` and a ``clkbuf_8``). It resized 1 cell (``place30730``, ``buf_2``
to ``buf_4``) and moved none. It routed 58 nets in one session to 0
violations, with no antenna net. Three clock leaves took the new flops, and
no clock buffer was added. The chains came to 1,022, 1,023, 1,034 and five
of 1,022 flops.

``signoff run signoff/ddc_rx_revb.toml --record`` on that layout ended
``SIGNOFF PASS ddc_rx_revb: 30 passed`` and wrote its rows in
``runs/signoff.csv``. ``frozen`` passed 8 of 8 (ports, clock tree, pins,
pin order, outline, met5 and via4 unchanged), and sign-off counts 87 nets
rerouted. The goals passed with ``cells_added`` 28 of at most 150 and
``cells_moved`` 0 of at most 300. The project's own checks on revision B's
layout, with the four-state start-up run alone, passed:

- scan shift of its final netlist, 8,189 flops in 8 chains of 1,022 to
  1,034;
- its four-state start-up alone for 20,000 cycles with no strobe;
- the floorplan rules, clock-pin slew at every corner and test-enable
  settling;
- the clock report, with ``clk`` at 3.586 to 3.931 ns at ss (skew
  0.344 ns). The 13 new flops hang on existing clock leaves, and the latest
  of them sets the 3.931 ns.

Figures of each revision
------------------------

Both columns come from full sign-off runs: revision A from round-6's
layout, revision B from the ECO on it. Timing is worst slack in ns; no
path fails in either, so the total negative slack is 0 at every mode and
corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A (round-6)
     - Revision B (ECO on round-6)
   * - Global-route overflow, corridor usage
     - not reported by the rounds' incremental global routes; corridor
       usage not measured
     - not reported by the ECO's incremental global route; not measured
   * - Routed wire (m), signal nets
     - 3.594, 73,245 nets
     - 3.596, 73,273 nets
   * - Setup, func, ss / tt / ff
     - +0.374 / +3.461 / +4.467
     - +0.374 / +3.461 / +4.467
   * - Setup, shift, ss / tt / ff
     - +20.945 / +22.465 / +23.064
     - +20.945 / +22.465 / +23.064
   * - Hold, func, ss / tt / ff
     - +0.375 / +0.123 / +0.052
     - +0.375 / +0.123 / +0.052
   * - Hold, shift, ss / tt / ff
     - +0.375 / +0.123 / +0.052
     - +0.375 / +0.123 / +0.052
   * - Static IR drop, VDD / VSS
     - 0.67% / 0.67%
     - 0.67% / 0.67%
   * - Slew and capacitance pins over the limit
     - 0
     - 0
   * - Power on the workload at tt
     - 210.3 mW
     - 210.3 mW

Revision B's worst hold, at ff in func and in shift, is the same path as
revision A's, ``u_tx_stream/buffer[301]`` to the scan input of
``u_tx_stream/buffer[511]``, with the same slack.
