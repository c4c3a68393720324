Design review
=============

The plan was reviewed before design work by readers who had only the
requirements and the plan, each working concrete cases through it. A second
set of cases came later from a reading of the plan and the requirements.
Every finding below was checked against the plan and the kit views, and the
plan in doc/plan.rst carries its fix. The last column names the bench run
(``+test=NAME`` of ``tb/ddc_rx_tb.sv``), model test or flow run that covers
it.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 25 23

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - At K = 5 with an even window offset (D = 1000 or 4096), lanes 1 and 8
       need the same bank in cycle 0, and one bank needs 9 to 10 reads in an
       8-cycle hop. Half of all delay settings fail.
     - serious
     - K is offered at 3 and 4 only, with the reason in the plan.
     - Bank-conflict assertion in ``history_read`` in every bench run;
       ``delay`` run with parity steps; ``tests/bank_schedule`` at the K not
       chosen.
   * - R2
     - The fold is indexed by sample age, so the channel sample is the
       conjugate of the forward FFT. A tone at bin 2 + 480 kHz turns by
       -pi/10 per hop instead of +pi/10, and a model written from the same
       text would agree with the RTL.
     - serious
     - The DFT adds the sine terms with a plus sign (negated Q). The model is
       checked against a direct mix-and-filter reference.
     - ``tests/test_model.py`` (tone in each of bins 1 to 7, and the offset
       tone); bench ``freq_lock``.
   * - R3
     - A one-cycle strobe reaches one slot only. With a 768,000-cycle period
       it lands in slot 5 every frame, so carriers 0 to 4 never measure
       timing. A late error gives a sawtooth of up to 0.7 output sample when
       the period is not a multiple of 8.
     - serious
     - The strobe is tagged to its hop with its offset, and every enabled
       carrier takes one delay error per strobe on that hop's sample,
       corrected by the offset.
     - Bench ``strobe_770`` (odd start offset) and ``strobe_800``; model test
       of the timing at every start phase 0 to 7.
   * - R4
     - An acknowledge already in the register port's synchronizer completes
       a transfer across a core reset: the write is lost though
       acknowledged. A register-port reset that clears the held words makes
       the core perform a request with address 0 and data 0.
     - serious
     - Returned acknowledge and ``reg_ack`` cleared by either reset. The held
       words have no reset. A request cut by a register-port reset may be
       performed once.
     - Bench ``reg_cdc`` (each reset in each cycle of a transfer) and
       ``resets``.
   * - R5
     - The fill gate opened before stale history had left the pipeline. At
       D = 16 the first words used unwritten taps, and the SRAM model's
       unknown words entered the loops and stayed.
     - serious
     - ``history_read`` gives zero for every tap whose age is not below the
       fill count of its hop.
     - Bench ``fill`` and ``fill_dmax`` (bit-exact from reset, and D raised
       to its maximum at a fill of about 300); four-state Icarus run after
       reset.
   * - R6
     - Revision B's shadow register built from enable scan flops cannot be
       reset, so the read offset is arbitrary until the first strobe.
     - serious
     - Revision B uses resettable scan flops with a load mux, reset to the
       fiber-delay register's reset value.
     - Four-state simulation of the revision B netlist with no strobe for
       20,000 cycles (revision B, not yet built).
   * - R7
     - Stage 12 of the lane did not fit at ss with an 8:1 slot read mux, a
       five-operand sum, a 32-bit add and a write mux. mu squared and mu
       cubed could not both finish in stages 1 and 2.
     - serious
     - Slot state for stage 12 is read in stage 11. The mu powers spread over
       stages 1 to 5. Eight full-adder delays per stage.
     - Slow-corner timing of the placed design, with the stage-12 and
       mu-power paths reported by name (runs/).
   * - R8
     - The least core width was miscounted (2942 um). It is 2972 um with the
       east-face read-address pins, and a 4:3 core at 45% is narrower for
       0.407 mm2 of cells or less.
     - minor
     - Least width 2972 um, taken from the LEF; the aspect moves toward 1.4
       if needed; both utilization figures reported.
     - CI floorplan check.
   * - R9
     - Only ``dout1``, ``addr1[1:0]`` and ``clk1`` are on the read edge;
       ``addr1[6:2]`` and ``csb1`` sit on the east face and ``addr1[8:7]`` on
       the write edge, so 56 read-address nets wrap through the gaps.
     - minor
     - Counted in the gap and channel budgets; SRAM inputs listed as macro
       pins with their own transition limit.
     - Congestion map at global placement and route (runs/).
   * - R10
     - Rotating the coefficients instead of the data works only at K = 4.
     - minor
     - That fallback is offered at K = 4 only.
     - Trial synthesis cell counts (runs/).
   * - R11
     - The IR limit takes each SRAM at 8 mW, but the kit's Liberty already
       gives about 4.2 mW, and sign-off adds the 8 mW to it.
     - minor
     - The drop is judged at 8 mW or more per SRAM, which is stricter.
     - Sign-off ``ir`` with the workload's activity.
   * - S1
     - With the strobe offset counted from each slot's pass, slots 0 and 5
       measure against samples from different hops and settle 0.2 output
       sample apart with equal targets, and the split moves with the
       strobe-to-hop phase.
     - serious
     - The offset counts from the first sample of the hop whose sample takes
       the error, and every slot uses the same hop.
     - Bench ``strobe_770`` (carriers 0 and 5 on one bin with equal targets
       must give identical words); model test against an independent
       timing reference.
   * - S2
     - The core reset cleared ``reg_ack`` and ``reg_rdata`` asynchronously
       while the host kept sampling on its own clock, so the host could take
       a mixed value as a completed read.
     - serious
     - The core reset reaches the register port through a synchronizer on
       ``reg_clk`` that synchronizes assertion and release. It clears
       ``reg_ack`` and the returned acknowledge synchronously. ``reg_rdata``
       has no reset.
     - Bench ``reg_cdc`` (``reg_ack`` and ``reg_rdata`` change only just
       after a ``reg_clk`` edge, with ``rst_n`` in every cycle).
