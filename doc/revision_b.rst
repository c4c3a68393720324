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
  staged-11's by default. It adds 13 scan flops with load muxes in
  ``history_read``, moves the 17 loads of ``delay`` onto them, hangs each
  flop on the clock leaf, scan enable and reset of its nearest
  ``history_read`` flop, threads them into a scan chain, repairs only the
  ECO's nets and cells, and routes only those nets and the nets found
  shorted to them. A second session then reads the extraction of that
  routed result and cuts or buffers the signal nets that the ECO left over
  the slew limit, with the staged flow's repeater rules
  (``flow/staged/eco_round.tcl``, repeaters only), and routes what it
  changed.

Changes on staged-11's database
-------------------------------

From ``make eco-revb`` on run staged-11's final database (variant
``revb_eco``). The ECO session started from a layout with no failing
endpoint on the flow's estimates (setup +0.175 ns at ss, hold +0.036 ns at
ff) and ended with the same figures. All 13 flops went into chain 2, which
grew from 1,044 to 1,057 flops. The flops joined two existing clock leaves
(``ctree_c_31`` and ``ctree_c_32``), and no clock buffer was added. The hold
repair found 83 endpoints under its margin, none failing, and changed
nothing. One route session routed the 52 nets to 0 violations, with no
antenna net, and put new wires on 4 of the 1,346 clock nets.

On the extraction of that result the second session counted 43 pins over
the slew limit at ss. The registered strobe (net ``strobe``), which drives
the 13 new load muxes, got a ``buf_8`` beside it, and the reset buffer
``place30342``, which drives the 13 new flops, went from ``buf_4`` to
``buf_16``. One route session routed its 4 nets to 0 violations, with no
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
     - 1
     - 1
   * - Cells moved
     - 0
     - 0
     - 0
   * - Nets routed again
     - 52
     - 4
     - 73 with changed wires
   * - Clock tree cells changed
     - 0, the 13 flops join two existing leaves
     - 0
     - 0 (``frozen``)

``signoff run signoff/ddc_rx_revb.toml --record`` on the result ended
``SIGNOFF PASS ddc_rx_revb: 29 passed``, with ``lock``, ``rebuilt``,
``levels``, ``faults`` and ``record`` not applicable. ``frozen`` passed 8 of
8 (ports, clock tree, pins, pin order, outline, met5 and via4 unchanged).
The goals passed with ``cells_added`` 27 of at most 150 and ``cells_moved``
0 of at most 300. The second session is there because an earlier revision
B layout of this RTL, made without it, failed sign-off's ``electrical``
check with 58 pins over the slew limit at ss, the worst the select pins of
the new load muxes at 0.715 ns.

On revision B's layout the project's own checks (``make signoff-revb``)
passed the scan shift of the final netlist through 8,367 flops in 8 chains
of 1,044 to 1,057, the four-state start-up for 20,000 cycles, the
floorplan rules and the test-enable settling. The clock report passes at
every corner, in func and in shift, as on revision A. At ss it reads
8,302 ``clk`` pins at 3.695 to 3.968 ns, within the plan's 4 ns, and a
skew of 0.273 ns against its limit of 0.32 ns.

Figures of each revision
------------------------

Both columns come from full sign-off runs with ``--record``: revision A
from run staged-11's layout, revision B from the ECO on it. Timing is worst
slack in ns, with hold over register and SRAM pins. No path fails in
either, so the total negative slack is 0 at every mode and corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A (staged-11)
     - Revision B (ECO on staged-11)
   * - Global-route overflow
     - 0 (global route stage, all layers)
     - not reported by the ECO's incremental global routes
   * - Routed wire (m), signal nets
     - 3.297, 69,318 nets
     - 3.299, 69,345 nets
   * - Cell area (um2), placed cells
     - 754,731, 68,452
     - 755,322, 68,479
   * - Setup, func, ss / tt / ff
     - +0.345 / +3.261 / +4.336
     - +0.346 / +3.261 / +4.336
   * - Setup, shift, ss / tt / ff
     - +21.467 / +22.729 / +23.224
     - +21.467 / +22.729 / +23.224
   * - Hold, func and shift, ss / tt / ff
     - +0.313 / +0.115 / +0.036
     - +0.313 / +0.115 / +0.036
   * - Removal, func, ss / tt / ff
     - +0.279 / +0.120 / +0.062
     - +0.279 / +0.120 / +0.062
   * - Static IR drop, VDD / VSS
     - 0.65% / 0.64%
     - 0.65% / 0.64%
   * - Slew and capacitance pins over the limit
     - 0
     - 0
   * - Power on the workload at tt
     - 207.4 mW
     - 207.5 mW

Revision B's worst paths are revision A's: its worst hold, at ff in func
and in shift, runs from ``u_carrier_lane/u_integrator/entry[143]`` to
``u_carrier_lane/u_integrator/entry[171]`` with the same slack, and its
worst setup in func at ss runs from
``u_carrier_lane/u_correlator/entry[276]`` to
``u_carrier_lane/phase_lock[5]``, 0.7 ps better.

Release history
---------------

The ECO was written on eco-1's layout and run again on each later revision
A layout of the post-route rounds: round-2, round-3, round-4 (which release
1.0 shipped, 31 cells added and signed off), round-5 and round-6.
On round-6, which release 1.1 shipped, it added 28 cells (the 13 flops, 13
muxes and two buffers on data nets), resized 1 and moved none, threaded the
flops into chains 1 and 2, and signed off with ``frozen`` 8 of 8. Those
layouts were built from the RTL with the 16-word carrier stream.
