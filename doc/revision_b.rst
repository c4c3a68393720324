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
  frozen RTL (``make revb-equiv``, 20,701 points on the RTL with the 21-word
  carrier stream).
- Bench: four cases in ``tests/cases/revb_*`` from the model's revision
  option, and a testbench patch (``eco/revision_b_tb.patch``) that places
  ``DELAY`` writes on one clock edge and resets the core mid-run.
  ``make bench-revb`` runs them with 11 revision A runs on revision B's RTL,
  in CI.
- Layout: ``make eco-revb`` edits revision A's final routed database, run
  staged-8's by default. It adds 13 scan flops with load muxes in
  ``history_read``, moves the 17 loads of ``delay`` onto them, hangs each
  flop on the clock leaf, scan enable and reset of its nearest
  ``history_read`` flop, threads them into a scan chain, repairs only the
  ECO's nets and cells, and routes only those nets and the nets found
  shorted to them. A second session then reads the extraction of that
  routed result and cuts or buffers the signal nets that the ECO left over
  the slew limit, with the staged flow's repeater rules
  (``flow/staged/eco_round.tcl``, repeaters only), and routes what it
  changed.

Changes on staged-8's database
------------------------------

From ``make eco-revb`` on run staged-8's final database (variant
``revb_eco``). The ECO session started from a layout with no failing
endpoint on the flow's estimates (setup +0.094 ns at ss, hold +0.051 ns at
ff) and ended with the same figures. All 13 flops went into chain 2, which
grew from 1,044 to 1,057 flops. The flops joined two existing clock leaves
(``ctree_c_31`` and ``ctree_c_32``), and no clock buffer was added. The hold
repair found 84 endpoints under its margin, none failing, and changed
nothing. One route session routed the 52 nets to 0 violations, with no
antenna net, and put new wires on 4 of the 1,295 clock nets.

On the extraction of that result the second session counted 43 pins over
the slew limit at ss. The registered strobe (``u_adc_capture/strobe``),
which drives the 13 new load muxes, got a ``buf_8`` beside it. The reset
buffer ``place30342``, which drives the 13 new flops, went from ``buf_4``
to ``buf_16``, and ``wire36811`` on ``rd_enable[4]`` from ``buf_6`` to
``buf_16``. One route session routed its 6 nets to 0 violations, with no
antenna net and no clock net changed.

.. list-table::
   :header-rows: 1

   * - Item
     - ECO session
     - Slew session
     - Sign-off on revision B
   * - Cells added
     - 26 (12 ``sdfrtp_1``, one ``sdfstp_1`` for the reset value's set
       bit, 13 ``mux2_1``)
     - 1 (``buf_8``)
     - 27
   * - Cells resized
     - 0
     - 2
     - 2
   * - Cells moved
     - 0
     - 1
     - 1
   * - Nets routed again
     - 52
     - 6
     - 84
   * - Clock tree cells changed
     - 0, the 13 flops join two existing leaves
     - 0
     -

``signoff run signoff/ddc_rx_revb.toml`` on the result ended ``SIGNOFF
PASS ddc_rx_revb: 30 passed``. ``frozen`` passed 8 of 8 (ports, clock
tree, pins, pin order, outline, met5 and via4 unchanged, beyond the 13
clock tree changes that ``frozen.except`` allows). The goals passed with
``cells_added`` 27 of at most 150 and ``cells_moved`` 1 of at most 300. The
second session is there because an earlier revision B layout of this RTL,
made without it, failed sign-off's ``electrical`` check with 58 pins over
the slew limit at ss, the worst the select pins of the new load muxes at
0.715 ns.

On revision B's layout the project's scan shift of the final netlist
passed through 8,367 flops in 8 chains of 1,044 to 1,057. Its clock
report, four-state start-up and test-enable settling were not measured on
revision B on staged-8.

Figures of each revision
------------------------

Both columns come from full sign-off runs: revision A from run staged-8's
layout, revision B from the ECO on it. Timing is worst slack in ns, with
hold over register and SRAM pins. No path fails in either, so the total
negative slack is 0 at every mode and corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A (staged-8)
     - Revision B (ECO on staged-8)
   * - Global-route overflow
     - 0 at the global-route stage
     - not reported by the ECO's incremental global routes
   * - Routed wire (m), signal nets
     - 3.296, 69,266 nets
     - 3.298, 69,293 nets
   * - Setup, func, ss / tt / ff
     - +0.231 / +3.272 / +4.342
     - +0.233 / +3.272 / +4.342
   * - Setup, shift, ss / tt / ff
     - +21.280 / +22.629 / +23.160
     - +21.280 / +22.629 / +23.160
   * - Hold, func and shift, ss / tt / ff
     - +0.300 / +0.097 / +0.051
     - +0.300 / +0.097 / +0.051
   * - Removal, func, ss / tt / ff
     - +0.248 / +0.103 / +0.053
     - +0.248 / +0.103 / +0.053
   * - Static IR drop, VDD / VSS
     - 0.65% / 0.64%
     - 0.65% / 0.64%
   * - Slew and capacitance pins over the limit
     - 0
     - 0
   * - Power on the workload at tt
     - 207.3 mW
     - 207.3 mW

Revision B's worst paths are revision A's. Its worst hold, at ff in func
and in shift, runs from ``u_tx_stream/buffer[693]`` to the scan input of
``u_tx_stream/buffer[378]`` with the same slack, and its worst setup in
func at ss runs from ``u_carrier_lane/u_correlator/entry[261]`` to
``u_carrier_lane/phase_lock[5]``, 2 ps better.

Release history
---------------

The ECO was written on eco-1's layout and run again on each later revision
A layout of the post-route rounds: round-2, round-3, round-4 (which release
1.0 shipped, 31 cells added and signed off), round-5 and round-6.
On round-6, which release 1.1 shipped, it added 28 cells (the 13 flops, 13
muxes and two buffers on data nets), resized 1 and moved none, threaded the
flops into chains 1 and 2, and signed off with ``frozen`` 8 of 8. Those
layouts were built from the RTL with the 16-word carrier stream.
