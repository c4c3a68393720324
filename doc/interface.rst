Interface of ddc_rx
===================

This note specifies what is seen at the ports and registers of ``ddc_rx``,
fully enough to write a testbench from. The numerics behind the carrier words
are in the plan, sections Analysis bank and Carrier lane.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 12 54

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 76.8 MHz in mode func, 20 MHz in mode shift
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``adc_data``
     - in
     - 14
     - clk
     - ADC sample, two's complement
   * - ``adc_valid``
     - in
     - 1
     - clk
     - Sample valid; a cycle with it low carries a zero sample
   * - ``frame_strobe``
     - in
     - 1
     - clk
     - Frame timing strobe from the timing unit, one cycle high
   * - ``tx_valid``
     - out
     - 1
     - clk
     - Carrier word valid
   * - ``tx_ready``
     - in
     - 1
     - clk
     - Transmit DFE accepts a word
   * - ``tx_i``, ``tx_q``
     - out
     - 16 each
     - clk
     - Carrier sample, two's complement
   * - ``tx_carrier``
     - out
     - 3
     - clk
     - Carrier index 0 to 5
   * - ``reg_clk``
     - in
     - 1
     -
     - Register port clock, 25 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - Register port reset, active low
   * - ``reg_req``
     - in
     - 1
     - reg_clk
     - Request, held until ``reg_ack`` rises
   * - ``reg_write``
     - in
     - 1
     - reg_clk
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 8
     - reg_clk
     - Register address (one address per 32-bit register)
   * - ``reg_wdata``
     - in
     - 32
     - reg_clk
     - Write data
   * - ``reg_ack``
     - out
     - 1
     - reg_clk
     - Acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - reg_clk
     - Read data, valid while ``reg_ack`` is high
   * - ``test_mode``
     - in
     - 1
     - static
     - 0 in normal operation
   * - ``scan_en``
     - in
     - 1
     - static
     - 0 in normal operation
   * - ``scan_in``
     - in
     - 8
     - clk
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - clk
     - Scan chain outputs

Every input is sampled on the rising edge of its clock, and every output is
driven from a flip-flop clocked by the rising edge.

ADC input
---------

One sample is taken in every cycle of ``clk`` while the core is out of reset,
whether or not ``adc_valid`` is high. This keeps the time base locked to the
clock. A cycle with ``adc_valid`` low stores a zero sample and sets the
sticky bit ``STATUS.adc_gap``. ``frame_strobe`` is taken in the same cycle as
the sample beside it. The core counts as in reset from ``rst_n`` falling until the edge that takes
sample 0 (the third rising edge after ``rst_n`` rises). Samples and strobes
presented before that edge are dropped, and a register request is not
performed before it.

The samples taken after a core reset are numbered 0, 1, 2 and so on. Sample
0 is the one presented at the third rising edge of ``clk`` after ``rst_n``
rises, where ``rst_n`` rises at least 1 ns before the first of those edges. Edge
``i`` is the rising edge of ``clk`` that takes sample ``i`` and the frame
strobe beside it. Every register access is performed on one edge of ``clk``,
where a write takes effect and after which a read returns the registers as
they stand. Sample ``8h`` to ``8h+7`` form hop ``h``. The carrier lane works
hop by hop, and a strobe in sample ``i`` belongs to hop ``floor(i/8)`` with
offset ``i mod 8``. Two strobes in one hop count as one, at the later offset. The strobe period
must be a whole number of output samples (a multiple of 10 cycles) for the
delay loops to settle to a constant timing.

Carrier stream
--------------

A word is transferred in every cycle in which ``tx_valid`` and ``tx_ready``
are both high. ``tx_valid``, ``tx_i``, ``tx_q`` and ``tx_carrier`` hold while
``tx_valid`` is high and ``tx_ready`` is low. ``tx_i``, ``tx_q`` and
``tx_carrier`` change only when a new word is presented, so they keep the last
word while ``tx_valid`` is low (0 after a core reset). Words leave in the order in
which the lane makes them: by hop, and within a hop by carrier index. Carrier
``c``'s word of hop ``h`` reaches the stream on edge ``8h + c + 31``. It is
presented from that edge when no other word is held, and it counts among the
held words until it is transferred.

The stream holds 21 words, the one presented and 20 behind it. The lane never
waits: a word that finds 21 words held when it arrives is dropped, even if one
of them leaves in that cycle, and the carrier's sticky bit ``CSTATUS.drop`` is
set. At full rate six carriers make 0.6 words a cycle on average, so the
stream only fills when ``tx_ready`` is held low. That is the mean rate, not
the peak. In each hop with output, carriers 0 to 5 give their words on six
consecutive cycles of the eight-cycle hop, so a stop of 25 cycles that begins
at such a burst sees up to 19 arrivals on top of the presented word. The word
that arrives on the cycle the sink resumes then finds 20 held. With six
carriers at full rate and any output pattern that the delay loops can
produce, a sink that was ready before it stops, and stops for less than 26
cycles, loses no word.

Each enabled carrier gives four words in every five hops (7.68 MS/s at a
76.8 MHz clock). ``tx_valid`` is low from a core reset until the first word.

Register port
-------------

A transfer is a four-phase handshake on ``reg_clk``:

1. The host drives ``reg_write``, ``reg_addr`` and ``reg_wdata`` and raises
   ``reg_req``. It holds all four until ``reg_ack`` is high.
2. The block performs the access in the core clock domain and raises
   ``reg_ack`` with ``reg_rdata``.
3. The host lowers ``reg_req``.
4. The block lowers ``reg_ack``. The host may start the next transfer in the
   cycle after it sees ``reg_ack`` low.

For a read, ``reg_rdata`` is the register's value. For a write,
``reg_rdata`` is the value that a read of the same address returns just after
the write, so a clamped field shows the clamped value. ``reg_rdata`` has no
meaning while ``reg_ack`` is low. The host sees ``reg_ack`` high 5 or 6
``reg_clk`` cycles after it raises ``reg_req``, and low 5 cycles after it
lowers it. Transfers started at the earliest moment therefore follow each
other every 11 ``reg_clk`` cycles, about 0.44 us at 25 MHz.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Reset
     - Minimum length
     - What it clears
   * - ``rst_n``
     - 200 ns
     - Everything in the core clock domain: registers, delay-line pointers
       and fill count, filterbank, carrier lane and its loops, carrier
       stream. In the register port it clears ``reg_ack`` and the returned
       acknowledge, through its own synchronizer on ``reg_clk``.
   * - ``reg_rst_n``
     - 200 ns
     - The request side of the register port (``reg_req`` sampling and the
       request level sent to the core) and ``reg_ack``.

Both resets are asserted asynchronously and released synchronously to their
clocks. While ``test_mode`` is 1 the synchronizers are bypassed. The minimum
length covers two ``clk`` cycles for the core reset synchronizer, three
``reg_clk`` cycles (120 ns) for the core reset to reach ``reg_ack`` through its
synchronizer on ``reg_clk``, and the handshake levels that each reset clears.
The clocks must run during reset.

The behaviour at the ports:

- During a core reset ``tx_valid`` is 0, no ADC sample is taken, and no
  register access is performed. ``reg_ack`` goes low within three ``reg_clk``
  cycles of ``rst_n`` falling, synchronously to ``reg_clk``. While the reset
  passes its synchronizer, in the first two ``reg_clk`` cycles, ``reg_ack``
  may still rise for a transfer that the core had finished. Its read data are
  right, and a write in it is cleared by the reset like every other register.
- A request that is held through a core reset is performed after the reset
  ends, on the registers' reset values, and acknowledged once. An
  acknowledge that was on its way back when the core reset came is dropped.
  A write that was acknowledged before ``rst_n`` fell is then lost with all
  the other registers.
- During a register-port reset ``reg_ack`` is 0 and ``reg_req`` is ignored.
  A request that was in flight when the reset came may still be performed
  once in the core, no later than the second rising edge of ``clk`` after
  ``reg_rst_n`` falls. The core's registers and traffic are not disturbed.
- When both resets overlap, a request that was in flight is not performed
  after they end: the register-port reset withdraws it and the core reset
  clears the core's copy of the request level.
- After either reset ends, a request raised in the first ``reg_clk`` cycle
  is performed normally.
- A frame strobe or an ADC gap presented while the core is in reset leaves no
  trace: ``STATUS`` reads 0 after the reset.

Registers
---------

Addresses are register numbers, not byte addresses. Fields not listed read
as 0 and ignore writes. Unlisted addresses read as 0 and ignore writes. RW
fields read back what was written, except where a clamp is stated. W1C bits
are cleared by writing 1; a hardware event that sets the bit in the same
cycle wins over the clear.

Global registers
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 16 12 10 12 40

   * - Address
     - Name
     - Field
     - Access
     - Reset
     - Function
   * - 0x00
     - ``ID``
     - [31:0]
     - RO
     - 0xDDC00001
     - Block identifier
   * - 0x01
     - ``ENABLE``
     - [5:0]
     - RW
     - 0x3F
     - Carrier enables, bit c for carrier c
   * - 0x02
     - ``DELAY``
     - [12:0]
     - RW
     - 16
     - Fiber delay D in samples, clamped to 16 ... 8192 - 16K - 16 (8128 at
       K = 3, 8112 at K = 4), with K the top-level parameter ``K``
   * - 0x03
     - ``STATUS``
     - [0] adc_gap
     - W1C
     - 0
     - A sample was taken with ``adc_valid`` low
   * -
     -
     - [1] strobe_seen
     - W1C
     - 0
     - A frame strobe was taken
   * - 0x04
     - ``FILL``
     - [13:0]
     - RO
     - 0
     - Samples taken before the edge ``t`` on which the read is performed,
       ``min(t, 8192)``

Carrier registers
~~~~~~~~~~~~~~~~~

Carrier ``c`` (0 to 5) has its registers at ``0x10 * (c + 1)`` plus the
offset below, so carrier 0 starts at 0x10 and carrier 5 at 0x60.

.. list-table::
   :header-rows: 1
   :widths: 10 14 14 10 12 40

   * - Offset
     - Name
     - Field
     - Access
     - Reset
     - Function
   * - 0x0
     - ``BIN``
     - [2:0]
     - RW
     - c + 1
     - Filterbank bin 1 to 7; a write of 0 is clamped to 1
   * - 0x1
     - ``FREQ``
     - [31:0]
     - RW
     - 0
     - Nominal phase step per hop, two's complement, 2^32 per turn
   * - 0x2
     - ``AGC``
     - [14:0] target
     - RW
     - 8192
     - Output magnitude target
   * -
     -
     - [19:16] rate
     - RW
     - 0
     - Gain update shift, ``rate + 4``
   * - 0x3
     - ``LOOP``
     - [3:0] kc
     - RW
     - 4
     - Pilot correlator shift
   * -
     -
     - [7:4] kpf
     - RW
     - 4
     - Frequency loop proportional shift
   * -
     -
     - [11:8] kif
     - RW
     - 4
     - Frequency loop integral shift, ``kif + 8``
   * -
     -
     - [15:12] kpt
     - RW
     - 10
     - Delay loop proportional shift, ``kpt + 8``
   * -
     -
     - [19:16] kit
     - RW
     - 13
     - Delay loop integral shift, ``kit + 8``
   * - 0x4
     - ``TARGET``
     - [15:0]
     - RW
     - 0
     - Output timing at the frame strobe, in 1/65536 of an output sample
   * - 0x5
     - ``CSTATUS``
     - [0] phase_lock
     - RO
     - 0
     - Pilot correlator locked, updated every hop, 0 while disabled
   * -
     -
     - [1] timing_lock
     - RO
     - 0
     - Last delay error within 1/64 hop
   * -
     -
     - [8] saturated
     - W1C
     - 0
     - An output word was clipped
   * -
     -
     - [9] drop
     - W1C
     - 0
     - An output word was dropped at a full stream

The delay loop's gain per strobe grows with the strobe period, since the
step that it sets holds until the next strobe. The reset values of ``kpt`` and
``kit`` suit a 10 ms frame (768,000 cycles): the proportional gain per frame
is about 0.37 and the integral gain about 0.05. A timing unit with a shorter
strobe period must write smaller shifts (``kpt`` 0 and ``kit`` 2 settle within
about 2,200 hops at a period of 770 or 800 cycles). The ``DELAY`` clamp acts on
the 13-bit field, so bits above it are ignored before the clamp.

Where requests meet
-------------------

The core takes ``DELAY`` at the start of each hop, and the lane reads each
carrier setting as the carrier's slot passes the stage that uses it. Hop
``h`` of carrier ``c`` sees every write that takes effect on an edge ``t``
within the bound below.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Setting
     - Hop ``h`` of carrier ``c`` sees the write if
   * - ``DELAY`` (revision A, every carrier)
     - ``t <= 8h``
   * - ``ENABLE`` bit ``c``, ``BIN``
     - ``t <= 8h + c + 19``
   * - ``AGC`` target, ``LOOP`` kc, ``TARGET``
     - ``t <= 8h + c + 29``
   * - ``FREQ``, ``AGC`` rate, ``LOOP`` kpf, kif, kpt and kit
     - ``t <= 8h + c + 30``

A carrier setting can therefore reach hops whose window closed before the
write, and the fields of one ``AGC`` or ``LOOP`` write can take effect one hop
apart.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - W1C write and a hardware set of the same bit in one cycle
     - The bit is 1 afterwards.
   * - ``DELAY`` written in the middle of a hop
     - The new value is taken at the start of the next hop. A window never
       mixes two delays. The carriers see a step in their input, and a change
       of D by an odd amount turns each odd bin's phase.
   * - ``ENABLE`` bit cleared
     - From the first hop that sees the write on, the carrier makes no words
       and its loop state, gain and resampler history return to their reset
       values. Words already in the stream still leave.
   * - ``ENABLE`` bit set
     - The carrier starts from its reset state in the first hop that sees
       the write.
   * - ``BIN`` changed while enabled
     - The carrier takes its samples from the new bin from the first hop that
       sees the write on, and keeps its loop state.
   * - Two carriers on one bin
     - Each gets its own copy of the bin's samples and its own loops.
   * - A register request across a core reset
     - See Resets. The request is performed once, after the reset.
   * - A register request across a register-port reset
     - See Resets. The request may be performed once or not at all.
   * - A register access while the core is in reset
     - Not performed until the reset ends.
   * - ``CSTATUS`` read while its bits change
     - A read performed on edge ``t`` returns the lock bits of carrier
       ``c``'s last hop ``h`` with ``8h + c + 33 <= t``. ``saturated`` and
       ``drop`` are set on the edge on which the hop's word reaches the
       stream (``8h + c + 31``).

Revision B
----------

In revision B a new fiber delay takes effect only at a frame strobe. The core
holds an active delay of 13 bits, which every frame strobe loads from
``DELAY``, and the window of each hop takes D from the active delay instead
of from ``DELAY``. The ports, the register map and all other behaviour are
those of revision A. The revision is chosen by the top-level parameter
``REVISION``, which is 0 for revision A (the default) and 1 for revision B.

Active delay
~~~~~~~~~~~~

Edges are numbered as in ADC input, and revision A's rule for ``DELAY`` is
given in Where requests meet.

- A frame strobe taken on edge ``i`` loads the active delay on edge
  ``i + 1`` with the value that ``DELAY`` holds between edges ``i`` and
  ``i + 1``. It therefore takes every write that takes effect on an edge
  ``t <= i``.
- Hop ``h`` uses the value loaded by the last strobe in samples 0 to
  ``8h - 1``, or 16 if no strobe has been taken since the core reset. A
  strobe in hop ``g`` changes the window from hop ``g + 1`` on, at every
  offset 0 to 7, and a window never mixes two delays.
- The zero rule of the delay line uses the same D, so ``xw[n] = 0`` wherever
  ``D + n`` is not below the fill count ``F`` of the hop.
- Every strobe loads, whether or not ``DELAY`` has changed. Of two strobes in
  one hop, the later one's load stands.

``DELAY`` reads back the last written setting after the clamp, as in
revision A, and not the active delay. The active delay has no register
address. Software that must know when a setting has become active can clear
``STATUS.strobe_seen`` after the write is acknowledged and wait for the bit to
be set again. The hop after that strobe uses the new setting.

Where requests meet in revision B
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - ``DELAY`` written between two strobes
     - The hops keep the previous active delay up to and including the hop
       of the next strobe. The new setting is used from the hop after it.
   * - ``DELAY`` write that takes effect on edge ``i``, the edge that takes
       the strobe
     - The strobe loads the new setting.
   * - ``DELAY`` write in the same core cycle as the registered strobe, so
       that it takes effect on edge ``i + 1`` together with the load
     - The strobe loads the previous setting. The new setting waits for the
       next strobe.
   * - ``reg_ack`` of a ``DELAY`` write seen high before edge ``i``
     - The strobe loads the new setting.
   * - ``reg_req`` of a ``DELAY`` write raised after edge ``i``
     - The strobe loads the previous setting.
   * - ``reg_req`` raised before edge ``i`` and ``reg_ack`` seen after it
     - Either setting, depending on the crossing from ``reg_clk``.
   * - Core reset
     - The active delay is set to 16 when ``rst_n`` falls, like ``DELAY``.
       A strobe presented while the core is in reset is dropped and loads
       nothing.
   * - Register-port reset
     - The active delay is not disturbed.
   * - No strobe after a core reset
     - Every hop uses D = 16, whatever ``DELAY`` holds.

Timing inside the block
~~~~~~~~~~~~~~~~~~~~~~~

For a testbench that probes the read address, the table gives the edges
after a strobe taken on edge ``i`` at offset ``o = i mod 8``. The registered
strobe (``strobe`` out of ``u_adc_capture``) rises on edge ``i`` itself, so
counts from the port and from the registered strobe are the same.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Edge
     - Event
   * - ``i``
     - ``frame_strobe`` taken into the input register
   * - ``i + 1``
     - Active delay loaded
   * - ``i - o + 9``
     - Hop-start registers of hop ``g + 1`` loaded with ``8(g + 1) - 1 - D``
       and ``F - D``
   * - ``i - o + 11``
     - First read address of hop ``g + 1`` (lane 0, tap 0) on ``rd_row``
       out of ``u_history_read``, at the macros' ``addr1`` pins
   * - ``i - o + 12``
     - That address latched by the macros

The new offset thus reaches the read address 11 - ``o`` cycles after the
strobe is taken (4 to 11 cycles), and 10 - ``o`` cycles after the active
delay is loaded. The last of the eight reads of hop ``g + 1`` leaves on edge
``i - o + 18``.
