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

Revision A's layout is now round-3's (run record round-3), and ``make
eco-revb`` starts from it by default. On that layout it added 30 cells (13
flops, 13 muxes, 2 buffers, 2 hold cells), resized 1 and moved 0, and
routed 57 nets again in one session to 0 violations, with no antenna net
and 3 of the 1,230 clock nets with new wires (two leaves took the new
flops). The chains came to 1,022, 1,023, 1,034 and 1,022 flops.
``signoff run signoff/ddc_rx_revb.toml --only lock,design,frozen`` passed
all eight ``frozen`` items. The rest of sign-off was not run on it, so the
table below still gives the ECO on eco-1.

Figures of each revision
------------------------

Revision A is eco-1 (full sign-off). Revision B is the ECO on eco-1, timed
by sign-off in the groups listed above; its power, IR, DRC and LVS were not
run. Timing is worst slack in ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A (eco-1)
     - Revision B (ECO on eco-1)
   * - Global-route overflow
     - 0 (route-1; the ECO's full reroute also 0)
     - not read from the ECO's incremental route
   * - Setup, func, ss / tt / ff
     - +0.323 worst over both modes and every corner
     - +0.321 / +3.186 / +4.243
   * - Setup, shift, ss / tt / ff
     - at least +0.323
     - +20.20 / +21.96 / +22.73
   * - Hold, func, ss / tt / ff
     - -0.257 / -0.211 / -0.128
     - -0.257 / -0.211 / -0.128
   * - Hold, shift, ss / tt / ff
     - -0.257 / -0.211 / -0.128 (the func paths)
     - -0.257 / -0.211 / -0.128
   * - Static IR drop, VDD / VSS
     - 0.66% / 0.66%
     - not run
   * - Slew pins over the limit at ss
     - 2,516
     - 2,518 (one new, ``u_bank5`` ``din0[21]`` at 0.530 ns)

The hold misses, slew misses and port skew of revision B are revision A's,
except the one new slew miss, whose net was rerouted round a new flop after
the ECO's repair had run. Neither revision is signed off; the open items
stand in ``signoff/pending`` and in the README.
