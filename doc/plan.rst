Carrier deaggregation receiver: plan
====================================

``ddc_rx`` takes the photodetected composite from the ADC interface at
76.8 MS/s, delays it in a fiber-delay line held in eight SRAMs, splits it into
seven 4.8 MHz bins with a 2x oversampled weighted overlap-add (WOLA)
filterbank, and recovers up to six carriers in one time-shared carrier lane.
Each carrier leaves as 16-bit I/Q words at 7.68 MS/s on a valid/ready stream
to the transmit DFE. The block is one flat level on sky130hd with eight
``sky130_sram_2kbyte_1rw1r_32x512_8`` macros. The ports and registers are in
the Interface of ddc_rx. This plan is the specification: the Python model in
``model/`` follows it bit for bit, and so does the RTL.

Notation: ``>>`` is an arithmetic shift right (floor), ``sat(x, n)`` clips
``x`` to the n-bit two's complement range, ``clamp(x, lo, hi)`` clips to an
interval, and all other arithmetic is exact unless a width is stated.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 52 10 20

   * - Unit
     - Function
     - Clock
     - Region
   * - ``adc_capture``
     - ADC and frame-strobe input registers, gap detection
     - clk
     - west edge
   * - ``delay_write``
     - packs two samples a word, write pointer, port 0 writes, fill counter
     - clk
     - corridor, west end
   * - ``sram_512x32``
     - wrapper around the kit macro, banks 0 to 7
     - clk
     - two macro rows
   * - ``history_read``
     - read addresses, port 1 reads, capture flops at each macro, rotation
       to the lanes, zero for unwritten samples
     - clk
     - corridor, beside the read pins
   * - ``wola_weight``
     - 2K weighting multipliers, prototype ROM, fold adders
     - clk
     - corridor
   * - ``rfft16``
     - 16-point real DFT of the folded block, hop phase, bins 1 to 7
     - clk
     - corridor, east end
   * - ``lane_sched``
     - slot counter, bin select for each slot, strobe tagging
     - clk
     - south region
   * - ``carrier_lane``
     - derotation, cubic Farrow resampler, AGC, pilot and delay loops,
       slot state
     - clk
     - south region
   * - ``tx_stream``
     - 21-word output FIFO, valid/ready
     - clk
     - east edge, south
   * - ``reg_front``
     - register port handshake, synchronizers
     - reg_clk
     - north edge
   * - ``reg_file``
     - global and carrier registers, status
     - clk
     - corridor and south region
   * - ``clock_gate``, ``clock_mux``, ``sync_2ff``, ``reset_sync``
     - wrappers for kit cells and synchronizers
     - both
     -

Delay line
----------

Sample ``i`` (numbered from the end of a core reset) is stored at index
``s = i mod 8192``. A 32-bit word holds samples ``2w`` (bits 15:0) and
``2w+1`` (bits 31:16), each sign-extended from 14 to 16 bits. Index ``s`` lies
in bank ``s[5:3]`` at row ``{s[12:6], s[2:1]}``, so each bank holds runs of
eight consecutive samples. Port 0 writes one word every second cycle, when the
odd sample of the pair arrives. Port 1 of every bank reads.

The fiber delay D is taken from the ``DELAY`` register at the start of each
hop, so a change never splits a window. D is clamped to 16 ... 8192 - 16K - 16
(8128 at the chosen K = 3) when it is written. The window of hop ``h`` is

    ``xw[n] = x[8h - 1 - D - n]`` for ``n = 0 ... 16K-1``

and ``xw[n] = 0`` wherever the age ``D + n`` is not below the fill count
``F = min(8h, 8192)``. After a reset the SRAMs hold stale data, and this rule
makes the line behave as if it were cleared at reset: no stale or unknown word
reaches the filterbank.

Read schedule
~~~~~~~~~~~~~

There are 2K lanes. In cycle ``c`` (0 to 7) of a hop, lane ``j`` takes tap
``n = 8j + c``. Its sample lies in bank ``(((8h - 1 - D - c) >> 3) - j) mod 8``,
so in any cycle the lanes use different banks and each bank's single read port
serves at most one lane. We offer K = 3 and K = 4 only. At K = 5 the ten lanes
need more reads from some bank than its port gives in a hop whenever the
window offset is even, so K = 5 would need a second read path.

The read data leave the macro after the falling edge, so each read has half a
cycle to its capture flop. The capture flops sit beside the ``dout1`` pins with
no logic before them, and the rotation from banks to lanes starts in the next
cycle.

K is set by trial synthesis to whichever of 3 and 4 comes nearer the planned
38,000 cells. The first synthesis gave 48,655 cells at K = 4 and 47,247 at
K = 3 (run record Trial synthesis), so K = 3. Both counts miss the plan, so the
planned size is corrected to about 47,000 cells, most of the excess in the
carrier lane's Farrow products and the register rings of the slot state. The
RTL and the model take K as a parameter and the testbench runs K = 3. At
K = 3 the prototype has 48 taps and 6 lanes, with its stopband at 4.8 MHz
43 dB below the passband, against 54 dB at K = 4.

Analysis bank
-------------

The prototype ``p[n]``, ``n = 0 ... 16K-1``, is a Kaiser-windowed (beta 5)
lowpass with its -6 dB point at 1/32 cycle per sample, scaled so that its
largest tap is 32767, and rounded to 16-bit integers. ``model/coefficients.py``
computes it, and the RTL's coefficient ROM is generated from it.

Fold. For ``m = 0 ... 15``:

    ``u[m] = sum over k = 0 ... K-1 of p[16k + m] * xw[16k + m]``

exactly, in 32 bits. Even lanes add into ``u[c]`` and odd lanes into
``u[c + 8]``, so cycle ``c`` of a hop yields the pair ``u[c]``, ``u[c+8]``.

DFT input. ``a[c] = (u[c] + u[c+8]) >> 12`` and
``d[c] = (u[c] - u[c+8]) >> 12``, both 20-bit.

Twiddles. ``C0 = 16384``, ``C1 = 15137``, ``C2 = 11585``, ``C3 = 6270``
(round(16384 cos(k pi/8)) for k = 0, 1, 2, 3). For an angle index ``q``
(0 to 15) the cosine is ``(sc, Cx)`` with sign ``sc`` and magnitude index
``x`` from this table, and the sine is the cosine of ``q - 4``:

.. list-table::
   :header-rows: 1

   * - q
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
   * - cos
     - +C0
     - +C1
     - +C2
     - +C3
     - 0
     - -C3
     - -C2
     - -C1
     - -C0
     - -C1
     - -C2
     - -C3
     - 0
     - +C3
     - +C2
     - +C1

A term is ``t(v, q) = sc * ((v * Cx) >> 14)``, with the shift before the sign,
and 0 where the table gives 0. Note that ``(v * C0) >> 14 = v``.

Bins. For ``b = 1 ... 7``, with ``v[c] = a[c]`` for even ``b`` and ``d[c]`` for
odd ``b``, and ``q = (b * c) mod 16``:

    ``I_acc = sum over c of t(v[c], q)`` (cosine)

    ``Q_acc = sum over c of t(v[c], (q - 4) mod 16)`` (sine)

in 24 bits. Because ``u`` is indexed by sample age, the channel sample is the
conjugate of the forward transform, which is why ``Q_acc`` adds the sine terms
with a plus sign. The 2x oversampling turns the hop phase into a sign flip of
odd bins on odd hops: where ``b`` is odd and ``h`` is odd, both sums are
negated. The bin sample is then

    ``bin_I = sat(I_acc >> 2, 18)``, ``bin_Q = sat(Q_acc >> 2, 18)``.

Against a direct mix-and-filter reference
``y[h] = sum_n p[n] xw[n] exp(-j 2 pi b (8h - 1 - D - n) / 16)``, the bank
gives ``y[h] exp(-j 2 pi b (1 + D) / 16) / 2^14``, with the fixed-point
rounding on top. The model checks this for a tone in each of bins 1 to 7.

Carrier lane
------------

Eight slots repeat every eight cycles, aligned to the hop. The lane
processes every hop from hop 0 on, including the first hops after a reset
whose window is still all zero. Slot ``s`` (0 to 5)
carries carrier ``s``; slots 6 and 7 are idle, and so is a disabled carrier's
slot. Every enabled carrier takes one bin sample per hop. The numerics below
are per carrier and per hop ``k``; ``x_k`` is the complex bin sample from bin
``BIN`` (18-bit I and Q).

Slot state
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 12 16 60

   * - State
     - Width
     - Reset
     - Meaning
   * - ``P``
     - 32 unsigned
     - 0
     - derotation phase, 2^32 per turn
   * - ``F``
     - 32 signed
     - 0
     - frequency loop integrator
   * - ``T``
     - 32 unsigned
     - 0
     - resampler timing, 2 integer and 30 fraction bits, in hops
   * - ``S``
     - 32 unsigned
     - 0x50000000
     - resampler step, same format (1.25 hops)
   * - ``G``
     - 32 signed
     - 0
     - delay loop integrator, same format
   * - ``A``
     - 16 unsigned
     - 4096
     - AGC gain
   * - ``C``
     - 2 x 24 signed
     - 0
     - pilot correlator, 8 fraction bits on the output word
   * - ``z1, z2, z3``
     - 3 x 2 x 18 signed
     - 0
     - resampler history, newest first

The loops close in stages 12 to 14 of the lane. A slot is revisited every eight
cycles, so the datapath of hop ``k`` sees ``P`` and ``T`` as they were written
by hop ``k-2``, and the loop update of hop ``k`` reads them as written by hop
``k-1``. We therefore store in ``P`` and ``T`` the values that hop ``k+2``
will use. Written as a recursion, with ``P(k)`` the phase used by hop ``k``:

    ``P(k+2) = P(k+1) + inc(k)``, ``T(k+2) = T(k+1) - 1 + (T(k+1) < 1 ? S : 0)``

and ``P(0) = P(1) = 0``, ``T(0) = T(1) = 0`` after reset or while the carrier
is disabled. All other state is used by the next hop. A carrier that was
disabled for two hops or more restarts from its reset state, with hop 0 the
first enabled hop. A register transfer takes more than three hops, so the
port cannot disable a carrier for a single hop.

Per hop
~~~~~~~

1. Derotation. ``q = P(k)[31:22]``. ``SIN[q] = round(32767 sin(2 pi (q + 0.5)
   / 1024))`` and ``COS[q] = SIN[(q + 256) mod 1024]``.
   ``z_I = sat((x_I * COS + x_Q * SIN) >> 15, 18)`` and
   ``z_Q = sat((x_Q * COS - x_I * SIN) >> 15, 18)``.
2. Resampler control. Hop ``k`` gives an output if ``T(k) < 1`` (integer bits
   zero). ``mu = T(k)[29:14]``, 16 bits. ``m1 = (mu * 10923) >> 16``,
   ``mu2 = (mu * mu) >> 16``, ``m2 = (mu2 * 10923) >> 16``,
   ``m3 = (mu2 * m1) >> 16``. These are ``mu/6``, ``mu^2/6``, ``mu^3/6``.
3. Cubic Farrow (Lagrange) between ``z2`` (mu = 0) and ``z1`` (mu = 1), with
   ``z0 = z`` from step 1, for I and Q alike:

   ``w1 = -2 z3 - 3 z2 + 6 z1 - z0``,
   ``w2 = 3 z3 - 6 z2 + 3 z1``,
   ``w3 = -z3 + 3 z2 - 3 z1 + z0``,

   ``y = sat(z2 + ((w1 * m1) >> 16) + ((w2 * m2) >> 16) + ((w3 * m3) >> 16), 18)``.

   The history then shifts: ``z3 <- z2``, ``z2 <- z1``, ``z1 <- z0``, on every
   hop of an enabled carrier.
4. AGC, on output hops. ``o = sat((y * A) >> 14, 16)`` for I and Q, and
   ``CSTATUS.saturated`` is set if either part was clipped. The word
   ``(carrier, o_I, o_Q)`` goes to the stream. Then
   ``mag = max(|o_I|, |o_Q|) + (min(|o_I|, |o_Q|) >> 1)`` and
   ``A <- clamp(A + ((target - mag) >> (rate + 4)), 0, 65535)``. The lower
   bound is never passed. Each clipped part is at most ``8A``, so ``mag`` is
   at most ``12A``. With a shift of at least 4 the step is then at least
   ``-0.75A`` rounded down, and the gain never falls below 0.
5. Pilot correlator, on output hops:
   ``C <- C + (((o << 8) - C) >> kc)`` for I and Q. The difference is formed
   exactly, in 25 bits, and the new ``C`` lies between the old ``C`` and
   ``o << 8``, so it fits in 24 bits. The phase error is ``e = C_Q`` after
   this update (24-bit, held on other hops), and ``e32 = e << 8``.
6. Frequency loop, every hop: ``F <- F + (e32 >> (kif + 8))`` (32-bit, wraps)
   and ``inc = FREQ + F_new + (e32 >> kpf)``. ``P`` is updated by the
   recursion above.
7. Delay loop, on the hop that holds a frame strobe (``tag`` set, offset
   ``o_s`` 0 to 7 cycles from the hop's first sample). The hop's next output
   is due ``T(k+1) - 1`` hops after hop ``k`` began, so the strobe lies
   ``ph = o_s/8 + 1 - T(k+1)`` hops after that output. With
   ``tgt = TARGET * 20480`` (1.25 hops per output sample, in the 2.30
   format), the error is ``d = tgt - ph``, brought into
   [-0.625, 0.625) hops by adding or subtracting 1.25 hops once. Then
   ``G <- clamp(G + (d >> (kit + 8)), -2^26, 2^26)`` and
   ``S <- 0x50000000 - G_new - (d >> (kpt + 8))``. A positive ``d`` means
   the output is late against the strobe, so the step shortens.
   ``timing_lock`` is ``|d| < 2^24`` at the last strobe.
8. ``phase_lock`` is ``C_I > 0`` and ``|C_Q| < (C_I >> 3)`` after the hop.
   Both lock bits are 0 while the carrier is disabled.
9. ``T`` is updated by the recursion with the step held before this hop, so a
   new step takes effect from the next hop.

Reading the strobe offset from the first sample of the hop whose sample is in
the loop, and not from the slot's pass, gives every carrier the same timing
reference, whatever the strobe's phase against the hop and the slots.

Pipeline
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Stage
     - Work
   * - 0
     - read slot state (``P``, ``T``, enable, bin), select the bin sample
   * - 1 to 2
     - phase to sine and cosine, ``m1``, ``mu2``
   * - 3
     - derotation products, ``m2`` and ``m3`` products, history differences
       ``d1 = z1 - z2``, ``d2 = z1 - 2 z2 + z3`` and ``t1 = 3 z1 - 2 z3``
   * - 4
     - derotation sums, ``m2``, ``m3``, history terms ``a1 = 3 d1 + t1``,
       ``w2 = 3 d2`` and ``a3 = z3 + 3 d1``
   * - 5
     - Farrow sums ``w1 = a1 - z0`` and ``w3 = z0 - a3``, history write-back
   * - 6 to 7
     - products of ``w1``, ``w2``, ``w3`` with ``m1``, ``m2``, ``m3``
   * - 8
     - Farrow sum and clip
   * - 9 to 10
     - AGC product and clip, settings for stage 11
   * - 11
     - word to ``tx_stream``, correlator step ``((o << 8) - C) >> kc``,
       output magnitudes, delay lead, settings for stages 12 to 14
   * - 12
     - correlator update and write-back, AGC error, delay error fold,
       ``S - 1`` for the timing accumulate
   * - 13
     - ``T`` accumulate and write-back, loop steps shifted by ``kif``, ``kpf``,
       ``kit``, ``kpt`` and ``rate``, first 3:2 level of the phase sum, lock
       indicators
   * - 14
     - ``F``, ``G``, ``S`` and ``A`` update and write-back, rest of the phase
       sum, ``P`` write-back

A write in stage ``w`` of one hop is seen by the next hop of the same slot
from stage ``w - 7`` on, because a slot is revisited every eight cycles. The
datapath takes ``P`` and ``T`` at entry, before the writes of stages 13 and
14 of the previous hop arrive, and so sees hop ``k-2``. Every other read of
the slot state, including the history in stage 3 and ``A`` in stage 9, sees
the previous hop. Each update is a read-modify-write of its own slot, so no
update is lost and no read needs a bypass mux.

Every shift by a carrier setting is registered in the stage before the sum
that takes it, because a shift by a register is four mux levels deep. The
phase sum has five operands (``P``, ``FREQ``, ``F``, ``e32 >> (kif + 8)``,
``e32 >> kpf``). One 3:2 level is taken in stage 13 and two more ahead of a
single 32-bit carry-propagate add in stage 14. The ``G`` clamp is decided by
the signs of ``G + step - 2^26 - 1`` and ``G + step + 2^26``, formed beside
the sum. From entry to the last write-back a sample takes 15 stages, and the
budget of 16 cycles leaves one spare.

Timing plan
-----------

The period is 13.0208 ns. After 0.4 ns of uncertainty, 5% OCV and scan-flop
overhead (0.76 ns clock to output, 0.51 ns setup) about 11.2 ns remain per
stage at ss, 1.60 V, 100 C. We plan eight full-adder delays (1.2 ns each) per
stage, leaving room for wires. Every multiplier gets two stages, split by
hand in the RTL since the flow does not retime. No input reaches an output
without a register, because the input and output budgets of each interface
add up to more than the period (6.5 + 6.5 + 0.4 ns on the stream).

.. list-table::
   :header-rows: 1

   * - Port group
     - Edge
     - Clock
     - In (ns)
     - Out (ns)
     - Path inside (ns)
   * - ``adc_*``, ``frame_strobe``
     - west
     - clk
     - 5.5
     -
     - 7.1 to the first flop
   * - ``tx_*``
     - east
     - clk
     - 6.5 (``tx_ready``)
     - 6.5
     - 6.1 from the last flop
   * - ``reg_*``
     - north
     - reg_clk
     - 18
     - 18
     - 21.6

Clocks, resets and modes
------------------------

- ``clk`` is 76.8 MHz (13.0208 ns) in mode ``func`` and 20 MHz (50 ns) in
  mode ``shift``. It enters on the west edge just above the keep-out.
- ``reg_clk`` is 25 MHz (40 ns), asynchronous to ``clk``, and clocks only
  ``reg_front``. In ``shift`` the wrapper ``clock_mux`` gives that domain
  ``clk`` (``test_mode`` = 1), so every flop shifts on one clock.
- ``rst_n`` and ``reg_rst_n`` are active low, asserted asynchronously and
  released through ``reset_sync``. ``test_mode`` bypasses the synchronizers.
  The core reset also reaches ``reg_front`` through a second synchronizer on
  ``reg_clk`` that synchronizes both its assertion and its release. It clears
  ``reg_ack`` and the returned acknowledge synchronously, so the host never
  sees ``reg_ack`` and ``reg_rdata`` change apart from its clock.
- Mode ``func`` holds ``test_mode`` = 0 and ``scan_en`` = 0. Mode ``shift``
  holds both at 1.

Register crossing. The request level crosses to ``clk`` through
``sync_2ff``. The acknowledge level crosses back through two flops in
``reg_front`` that the synchronized core reset clears synchronously. The address, write flag and data cross as held words, loaded in
``reg_front`` only when a request starts and read in the core only after the
request level has been synchronized. ``reg_front`` starts a request only when
the returned acknowledge is low, so an acknowledge from before a reset never
completes a new request. The read data cross back as a held word, loaded in
the core before it raises the acknowledge level. The held words have no reset.

Clock tree
~~~~~~~~~~

``clk`` has about 7,000 ungated register pins, 53 clock gates with about
1,300 registers behind them, 16 SRAM clock pins and the clock mux's ``clk``
input. The SRAMs block met1 to met4, so a clock wire between the corridor,
the north strip and the south region must pass through the gaps between
macros or the west strip.

The goals at ss are a skew of at most 0.5 ns over every ``clk`` register and
SRAM clock pin (aim 0.3 ns), an insertion of at most 4 ns, and clock-pin
slew within the SDC's 0.5 ns at ss and ff and 150 ps at tt. The layout
holds ``clk``'s skew to 0.32 ns, the figure given for the missed aim on an
earlier layout. ``scripts/clock_report.tcl`` measures them on a layout
with sign-off's parasitics, and fails on any of them.

Structure. ``flow/clock_tree.tcl`` builds the tree in the tree stage of the
staged flow, from the floorplan and the sinks' places, all in clkbuf_16
with ``sdlclkp_4`` clock gates. Every pin is reached through the same
levels:

.. code-block:: text

   clk pin -> root -> P1 -> hub group -> hub driver
           -> branch repeaters -> T -> R (or a clock gate) -> C
           -> register or SRAM clock pin

- **Root and trunk.** The root buffer stands at the ``clk`` pin, just above
  the keep-out. One trunk repeater, P1 at (700, 755), drives the write
  channel to the mouth of the 90 um gap between banks 1 and 2 at
  (1420, 755).
- **Hub.** Each branch has a driver at the hub (1511, 1400), where the
  middle gap crosses the corridor. The drivers come in groups of eight,
  each group behind a buffer of its own. The group buffers stand at the
  gap's mouth, on P1's net, and each drives its net up the gap to its
  drivers at the hub.
- **Branches** (``flow/staged/branches.tcl``). Each branch runs from its
  hub driver to one T buffer. A branch to the north strip climbs the
  middle gap to 25 um past its far mouth and then runs along the strip; a
  corridor branch runs along the corridor. The T buffer stands at its
  branch's entry: the point of its loads' x-span nearest the hub, at their
  mean y, so that a branch along a strip stops at its first load rather
  than running on to the loads' centre and back. Repeaters stand evenly
  along the path, as many as keep every segment within 800 um, at least
  one; a point inside a gap's soft band moves to the band's nearer end.
  South-region branches leave the hub for taps on the write channel
  (below).
- **Regions.** Below the branches no wire crosses a macro row. Each pin
  belongs to the north strip, the corridor or the south region. A pin in a
  macro row's band (a gap, or an SRAM clock pin inside its macro's outline)
  goes to the nearer region.
- **Clusters.** Recursive bisection along the longer side makes the levels
  within a region: C buffers over at most 20 pins within 120 um, R buffers
  over at most 6 C nodes within 300 um, T buffers over at most 4 R nodes
  within 600 um.
- **Clock gates.** Each gate stays where placement put it, beside its
  enable logic, and takes the place of an R buffer: it hangs on a T net and
  drives C buffers of its own, over at most 32 registers within 250 um.
- **Clock mux.** In ``shift``, ``clk`` reaches ``reg_front`` through the
  clock mux and the tree below it, which is built the same way: each of its
  two gates drives C buffers, and its ungated registers hang on C buffers
  below an R buffer. The mux's ``clk`` input has a driver of its own at the
  hub, whose input goes to the trunk or hub-group net that puts
  ``reg_front``'s mean arrival, with ``test_mode`` held high, nearest to
  0.1 ns before the core's.
- **reg_clk.** The port's net runs from the west edge to the clock mux; a
  clkbuf_16 stands beside the pin.

Balance. The tree is balanced three times, each on the best parasitics
that its stage has:

- **Tree stage** (``flow/staged/cts.tcl``, placement estimates, met3 wire).
  C buffers whose pins see over 0.22 ns of slew at ss (about 0.14 ns at tt)
  are split; a gate whose output sees over 0.40 ns gets a clkbuf_16 beside
  it that takes over its net. The trim (``ct_trim``) then hangs the south
  branches on taps along the write channel, in groups of at most 10 within
  400 um, behind a south trunk repeater beside P1 on the root's net; hands
  a T buffer's input net to the one to three gates that are its only loads,
  where that input's slew is at most 0.38 ns; merges gates-only T buffers
  within 100 um of each other; lets a T or R buffer whose only child is a
  buffer within 100 um drive that child's loads; and lifts a gate whose
  latest pin lies past the latest ungated pin onto its T buffer's input
  net. Every node is then padded (``ct_pad``) to the latest pin less
  0.05 ns: level by level, from the hub drivers down to the C buffers, a
  node whose pins' mean lies more than 0.05 ns before that target gets a
  chain of padding cells in front of its input, none of which takes it
  more than 0.03 ns past the target. A padding cell drives only the next
  cell's input, so its delay hardly depends on its place: at ss a
  clkbuf_2 takes about 0.26 ns, a clkdlybuf4s18_2 0.41, a clkdlybuf4s25_2
  0.55 and a clkdlybuf4s50_2 0.95.
- **Global-route stage** (``flow/staged/tree_rebalance.tcl``, global-route
  parasitics). Early nodes are padded up to the 95th percentile of the clock
  pins, level by level, each level routed before the next is timed. Late
  branches are left to the stage after the detailed route.
- **Tree stage after the route** (extracted parasitics). Its first pass
  (``flow/staged/clock_slew.tcl``, clock nets alone) gives each clock net
  over 0.47 ns of slew at any corner a clkbuf_16 half way to its loads, or
  moves a slow gate to its loads' centre with a buf_4 beside its enable's
  driver, and routes the changed nets. On that extraction
  (``flow/eco_tree.tcl``) slow C buffers are split and slow gates
  buffered; the trim reads each padding cell's delay and each pin's
  arrival without the padding above it, removes every padding cell outside
  the clock mux's subtree, and pads again on the prediction, by each
  node's latest pin, to the latest predicted pin less 0.15 ns. On the
  extraction of that routed tree, ``flow/staged/tree_pad.tcl`` first makes
  padding cells on the latest pin's path faster, or removes a clkbuf_2,
  while that pin lies past 3.92 ns; then it pads every node whose latest
  pin lies more than 0.05 ns before the latest pin by the difference. No node moves after the route, since a moved node's new
  wire would not be timed, and only the changed nets are routed again.

The last repair stage runs the clock-net pass once more, for nets that the
repair stage's edits left over 0.47 ns, and a last tree pass
(``staged-eco4``) then runs ``flow/staged/tree_pad.tcl`` again on the
extraction of that result, so that the tree is padded with those buffers in
place, followed by the repair stage's rules once more.

The padding moves a node in steps of a padding cell and pads only where a
node lies more than 0.15 ns early, so a padded tree keeps a spread of about
0.25 ns below its latest pin, and each route moves the latest pin again.
The tuning stage (``staged-eco5``, ``flow/staged/tree_tune.tcl``) therefore
ends the tree: on the extraction of the padded, routed tree it puts every
``clk`` register and SRAM clock pin between 3.685 and 3.975 ns at ss, by
swapping masters of tree buffers (``clkbuf_4`` to ``_16``), padding cells
(``clkbuf_1`` to ``_4`` and the ``clkdlybuf4s`` cells) and clock gates
(``sdlclkp_1`` to ``_4``), each swap timed on the extraction and kept only
if no tree cell or gate input on its nets is then slower than 0.40 ns and
no register or SRAM clock pin slower than 0.22 ns; where no swap helps, a
padding cell in front of a tree cell or gate on a late path is taken out,
or pushed down in front of those children of the node below it that would
otherwise fall early. It runs twice, the second time on the extraction of
the first's routed result, and a third time (``staged-eco6``) in a window
narrowed to 3.700 to 3.960 ns, since the route after each round rewires the
south trunk nets while it clears its violations and can move the whole
south region by 0.03 ns.

Expected at ss, on real wire loads: a stage takes 0.35 to 0.6 ns (a
clkbuf_16 takes about 0.17 ns plus 1.1 ns per pF of load, with 1.5 ns of
slew per pF), and the trunk and the hub take about 1.5 ns before the
branch drivers. On run staged-11, the current layout, sign-off's
extraction puts the ``clk`` register and SRAM clock pins at 3.695 to
3.968 ns at ss (mean 3.845 ns, skew 0.273 ns), within the 4 ns insertion
and the 0.3 ns aim, and the project's clock report passes.

Post-route repair rounds of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1's layout was built by repair rounds after the ECO (eco-1), on
its routed layout (``make round``, variant ``round``, at commit d5d1faf; the
scripts are kept in ``flow/release_1_1/``). The current layout is built by
the staged flow instead (Implementation flow). Each round reads the extraction of the layout
it starts from at ss, tt and ff, so unchanged nets are timed on their real
wires and only changed nets on Steiner estimates. An edit made by ``odb``
calls (a clock net split, a diode removed) leaves the old wires' extraction
on its net for the rest of the session. So clock nets are split in rounds
of their own, and the rounds that repair start from those rounds'
extraction. Two earlier rounds that split clock nets and repaired in one
session signed off worse than eco-1 (run records round-1 and round-2).

The rounds, in order:

- **clocks.** Clock nets over 0.45 ns of slew at ss are split. The far part
  of the net gets a clkbuf_16 at its centre, or half way to it when it lies
  more than 700 um from the driver. A net whose loads to move reach over a
  quarter of the tree's sinks is kept, so that no large part of the tree
  gains a stage against the rest.
- **repair.** The antenna diodes come off nets with five or more (403 nets
  in eco-1, up to 78 diodes each). These nets are long wires into small
  gates, and their diodes made them the slowest nets of the design. Each
  buffer load on such a net becomes a buf_16, whose gate area covers about
  2.4 mm of met4 with one diode. Any other load gets a buf_8 beside it.
  SRAM ``dout1`` pins within 20% of their 27.56 fF limit get a buffer just
  outside the macro edge. So does each SRAM input whose driver lies over
  150 um away: with 0.06 um2 of gate on each SRAM input in the run-time LEF,
  a long wire into one breaks the antenna rule however many diodes it gets.
  The port registers move (below), and repair follows.
- **clocks2.** The clock nets that the repair round's route left over the
  limit, as in the first clock round, except that a net reaching over a
  quarter of the sinks is split when all its loads move. The root net
  ``clk_root``, 1.4 mm from the root buffer at the ``clk`` pin to its two
  loads, so gains a stage in front of every sink.
- **chains.** Every scan link of the routed layout is checked. A flop whose
  Q reaches two scan data pins, and a flop whose Q reaches none and no scan
  output, show a chain split by a chain-start swap whose search missed the
  old successor; the branch that does not lead to the dead end moves, from
  its head, to the dead end's Q (``flow/release_1_1/eco_chains.tcl``).
- **clocks3** and **clocks4.** Clock nets still over 0.45 ns are cut along
  their routed wires (below), every 600 um and then every 400 um, with a
  clkbuf_16 at each cut; the ``reg_clk`` port's net gets a clkbuf_16 beside
  the pin.
- **fixup**, **fixup2**, **fixup3** and **fixup4.** On the extraction of
  the round before: each signal net over a slew or capacitance limit is cut
  along its routed wire every 600 um with a buf_8; a net whose loads lie
  within that span takes a larger driver, or, with none, has its single
  buffer load moved beside the driver; an ``a222oi_1`` (size 1 only, whose
  rising output stays near 0.5 ns at ss) becomes an ``a22o_2`` and an
  ``a21oi_2``; an SRAM output within 5% of its capacitance limit gets a
  buffer at the macro edge. From fixup2 on, setup is repaired first with
  the test pins held low, as in the mode ``func`` (0.1 ns margin), and the
  drivers of cut nets take their largest size. Hold follows, with a
  0.05 ns margin. fixup3 and fixup4 take nets within 0.03 ns of the limit
  and make three passes, since a larger driver loads its fan-in; fixup4
  also moves port registers (below), looking 12 cells deep from each port.

Cuts along the routed wire (``flow/eco_repeaters.tcl``): the wire is read as
a graph of its points, with a segment split wherever another ends on it and
the points on one pin's shapes joined, and the shortest-path tree from the
driver to every load is cut every span of wire. The repeater at a cut
drives the subtree beyond it. Steiner estimates cannot see these lengths:
on round-3's layout a net with 699 um between its pins had 4,078 um of
wire round a macro row, at 3.97 ns of slew at ss.

Port registers: one whose clock arrives more than 0.3 ns (0.35 ns for
those that are not chain ends) from the mean over all ``clk`` registers moves
to the clock leaf of a flop within 1 mm whose clock arrives within 0.3 ns
of the mean and comes from the same gate or the ungated root. Failing that,
a chain end or start changes places with an on-time flop of its chain
within 1 mm of the port's buffer. A leaf buffer left without loads goes.

Repair holds the tree: slew and capacitance with 20% margins, drivers that
the timer holds constant upsized (or given a buffer once at their largest
size, but not while one of their inputs is over its limit), setup with a
0.05 ns margin and hold with 0.1 ns. Each round legalizes with every
unchanged cell locked. The repair round routes every net again, globally
and in detail, since a global route of its thousands of changed nets round
the kept routes of the rest overflowed and crossed the macros. The other
rounds route only the changed nets; from the fixup round on, their
incremental global routes count each layer's full capacity, since the kept
nets' routes are real wires (with the flow's adjustments, the fixup
round's 1,107 nets got guides across bank 7 and shorts with it). Antenna repair follows in rounds
(``flow/eco_route.tcl``), a diode beside each failing pin; in the repair
and second clock rounds a pin that fails again gets one more diode than
the last time. The revision B
ECO uses the same sessions to route only the nets whose pins changed or
moved.

DFT
---

Every flop is a scan flop, and every clock gate is
``sky130_fd_sc_hd__sdlclkp`` with its test enable on ``scan_en``. There are
eight chains, stitched by placement, whose lengths differ by at most 5%. No
chain ends on a synchronizer's first stage. In ``shift`` the SRAMs are
deselected. The scan ports are declared in the RTL, with ``scan_out`` tied
low there; the flow connects the chains.

Spare flops (``spare_*``, revision A's spare cells) lie outside the scan
chains. Each is the chains' scan flop with a reset (``sdfrtp_1``), with
``D``, ``SCD`` and ``SCE`` tied low, ``RESET_B`` tied high, its clock on an
ungated ``clk`` leaf and ``Q`` open. The scan shift test, the floorplan check
and the clock report leave them out by name, so the chain lengths and their
5% spread count functional flops only.

There is one flat level, so no timing across a hierarchy of hardened blocks
is needed.

Floorplan
---------

Utilization is (standard-cell area + macro area) / (core area - keep-out
area), taken on the synthesized netlist, and the outline starts at 45%. The
outline is fixed at RTL freeze from the measured cell area; until then the
flow derives it from each synthesis by the same rule (``flow/outline.tcl``).
The sign-off tool's own ``utilisation_pct`` divides by the whole core and
reads lower; both figures are reported.

Least core width. A macro row holds a 60 um west strip, four macros of
683.1 um, gaps of 30, 90 and 30 um, and 30 um east of the last macro for its
east-face read-address pins: 2972 um. The 90 um gap carries the lane input
and the register bus south. Where 45% would give a 4:3 core narrower than
that, the core keeps the 45% area and its aspect moves toward 1.4.

The plan assumed about 0.44 mm2 of cells, which gave a core of about
2990 x 2243 um. The synthesized netlist of the frozen RTL has 0.507 mm2 of
cells and 2.276 mm2 of SRAM, so the outline is fixed at a core of
3027 x 2271 um (die 3047.5 x 2293.0 um) in ``flow/config.mk``. The drawing
and table below show the planned outline; the floorplan script scales the
keep-out and row heights with the core.

.. code-block:: text

          0          946                                         2990
    2243  +---------------------------------------------------------+
          |  north strip                                  reg pins  |
          |  [N0 MX]    [N1 MX]    [N2 MX]    [N3 MX]               |
    adc ->|  corridor                                               |
          |  [S0 R0]    [S1 R0]  g [S2 R0]    [S3 R0]               |
     clk->|  write channel                                          |
     709  +-----------+                                             |
          | keep-out  |  south region                               |-> tx
       0  +-----------+---------------------------------------------+

.. list-table::
   :header-rows: 1

   * - Region
     - y (um)
     - Contents
   * - north strip
     - 2003 to 2243
     - test pins, ``reg_front``, north-row write bus
   * - north row
     - 1587 to 2003
     - banks 4 to 7 in MX, read pins facing south
   * - corridor
     - 1187 to 1587
     - ``adc_capture``, ``delay_write``, ``history_read``, ``wola_weight``,
       ``rfft16``, global registers
   * - south row
     - 770 to 1187
     - banks 0 to 3 in R0, read pins facing north
   * - write channel
     - 709 to 770
     - south-row write bus over the keep-out
   * - south region
     - 0 to 770, x from 946
     - ``lane_sched``, ``carrier_lane``, carrier registers, ``tx_stream``

- Every data-read edge (``dout1``, ``addr1[1:0]``, ``clk1``) faces the
  corridor and every write edge faces outward. ``addr1[6:2]`` and ``csb1``
  sit on each macro's east face and ``addr1[8:7]`` on its write edge, so 56
  read-address nets wrap through the gaps. Soft blockages keep logic out of
  the gaps.
- Each read edge sits just inside a boundary of the 6.9 um global-routing
  cells, so the row of cells in front of the read pins is free of the macro.
  With the edge 0.8 um past a boundary, global routing found no vertical
  capacity in that row and overflowed along it (run record cts-1).
- The keep-out for the ADC's PLL is 946 x 709 um at the southwest corner, a
  tenth of the outline. It has a hard placement blockage and routing
  blockages on met1 to met4, so only met5 straps cross it.
- Pins: ``clk`` and ``rst_n`` on the west just above the keep-out, ``adc_*``
  and ``frame_strobe`` on the west at corridor height, ``tx_*`` on the east
  in the south region, ``reg_*`` and the test pins on the north. Pins are on
  met2 (north) and met3 (west and east).
- Signals route on met1 to met4.

Power grid
----------

The grid has met1 rails, met4 straps over the standard cells and met5 straps
over everything. The met5 straps reach the SRAMs' supply pins. Static IR drop
must stay within 3% per rail with each SRAM at 8 mW. The sign-off tool adds
the 8 mW to each SRAM's own Liberty power (about 4 mW), so the drop is judged
at 8 mW or more per SRAM, which is stricter than the requirement. The
analysis feeds VDD and VSS only at the ends of the met5 straps on the die
edge, since the chip grid continues through them.

Revision B
----------

Revision B is a functional ECO after netlist freeze. A new fiber delay takes
effect only at the next frame strobe, so the timing unit can move the delay
at a known point of the frame. We add a 13-bit shadow register, loaded from
``DELAY`` by the registered frame strobe, and it replaces ``DELAY`` as the
delay line's read offset. Its behaviour at the ports and registers is in the
interface specification (Interface of ddc_rx, section Revision B).

- The shadow sits in ``history_read``, in the read-address path between the
  macro rows. It feeds the two hop-start registers (the base index
  ``8h - 1 - D`` and the written count ``F - D``) in place of ``DELAY``, so
  the window and the zero rule keep a single D per hop.
- Its load enable is ``strobe``, the output of the frame strobe's input
  register in ``adc_capture``. ``history_read`` already takes that net for the
  strobe tag, so no new net crosses between units.
- The shadow resets with the core to 16, the reset value of ``DELAY``, so no
  window is read from an unknown offset before the first strobe (design
  review case R6). It is built from resettable flops with a 2:1 load mux in
  front (``sdfrtp`` after scan replacement, and ``sdfstp`` for bit 4), since
  the enable scan flop ``sedfxtp`` has no reset.
- ``DELAY`` keeps its register and clock gate in ``reg_file`` and reads back
  the written setting. The active delay gets no register address, which keeps
  the read mux as it is.
- The 13 flops are on the ungated ``clk`` and join the clock leaves that
  already serve the hop-start flops of ``history_read`` in the corridor. No
  clock buffer or gate is added, and the tree is not rebuilt.
- The 13 flops join the scan chain that passes the hop-start flops. A chain
  of 1,022 flops grows to 1,035, 1.3% longer than the others, within the 5%
  that the chains may differ.

The revision is chosen by the parameter ``REVISION`` of ``ddc_rx``, passed
down to ``history_read`` (0 for revision A, the default, and 1 for revision
B). The frozen RTL stays as it is. Revision B's RTL is a patch applied to a
copy of it (``make revb-rtl``), and ``make revb-synth`` synthesizes that copy
at ``REVISION = 1`` in the flow variant ``revb``.

Equivalence at the default
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make revb-equiv`` reads the frozen RTL and the patched copy into Yosys,
flattens both and runs its equivalence passes on them (``equiv_make``,
``equiv_struct``, ``equiv_simple``, ``equiv_induct``). The clock gates, the
clock mux and the SRAMs are kept as blackboxes. With the copy at
``REVISION = 0`` all 20,513 matched points are proven. The same target then
runs the copy at ``REVISION = 1`` and requires it to fail. It leaves 28 points
unproven, the 13 bits of the base index and the 15 bits of the written count,
which shows that the check sees the change.

Cell budget
~~~~~~~~~~~

The specification's limits are 150 added cells and 300 moved cells. The
shadow needs 13 flops and 13 muxes, 26 cells, and the strobe net gains 13
loads, which may cost a buffer. Synthesis gives these counts (Yosys's
statistics, each including the eight SRAMs in ``ddc_rx``):

.. list-table::
   :header-rows: 1

   * - Netlist
     - ``ddc_rx``
     - ``history_read``
     - ``reg_file``
   * - Revision A, frozen (variant ``base``)
     - 48,252
     - 1,279
     - 1,394
   * - Patched copy at ``REVISION = 0``
     - 47,926
     - 1,280
     - 1,394
   * - Revision B (variant ``revb``)
     - 48,388
     - 1,317
     - 1,398

Revision B's ``history_read`` gains 13 flops (12 ``dfrtp_1`` and a
``dfstp_1`` for bit 4), named ``g_strobe_delay.delay_shadow[0]`` to ``[12]``
with Yosys's suffix ``$_DFFE_PN0P_`` (``$_DFFE_PN1P_`` for bit 4). Synthesis
builds each bit's load mux from an ``o21ai_0`` and a ``nand2_1`` that share
the offset adder's inverters, so the unit grows by 38 cells against the
frozen netlist and by 37 against the copy.
The RTL of ``reg_file`` did not change, and its 4 cells are synthesis noise.

A new synthesis cannot be the ECO's netlist. It repeats exactly on the same
input, but the patched copy at revision A's setting, which is the same logic,
comes out 326 cells smaller than the frozen netlist, with 114 fewer in each of
three lane multipliers. Revision B against that copy differs by 462 cells,
nearly all of them outside ``history_read``. The ECO must therefore add the
shadow to the frozen netlist as edits: 13 resettable flops and 13 ``mux2``
cells, with the 17 loads of ``delay`` in the synthesized ``history_read``
moved to the shadow's outputs.

Applying the ECO
~~~~~~~~~~~~~~~~

``make eco-revb`` edits the shadow into revision A's final routed database in
the flow variant ``revb_eco``. The start is the ECO variant's ``6_final``
unless ``REVB_START`` names another. The script finds its way by the RTL's
register names (``u_reg_file/delay``, ``u_adc_capture/strobe``) and by the
flow's stable names, so a new revision A database needs no change to it.
``make revb-synth`` must have run, since the variant keeps revision B's
synthesized netlist for sign-off, and ``make revb-design`` builds the RTL copy
at ``REVISION = 1`` and the design file that sign-off reads for revision B.

The steps are these:

- The start is extracted at the slow, typical and fast corners. These
  parasitics stand for every net that the ECO leaves alone.
- Each ``DELAY`` bit is followed from its register, past repair buffers, to
  its loads in ``history_read``. The loads move to a new ``sdfrtp_1``
  (``sdfstp_1`` for bit 4, set as ``DELAY`` is) with revision B's register
  name, loaded through a ``mux2_1`` selected by the registered strobe.
- The new cells start at the centre of their loads and are legalized with
  every other cell locked.
- Each flop takes the clock leaf, scan enable and core reset of its nearest
  ``history_read`` flop. It enters the scan chain just ahead of the nearest
  chain flop whose chain can grow and stay within 5% of the shortest.
- Repair (slew and capacitance with 20% margins, setup with 0.05 ns and hold
  with 0.08 ns) works only on the nets that the edit changed and on the cells
  on them. The misses of revision A's database are left to that database.
- Only the nets whose pins changed or moved lose their wires. They get new
  global routes, are routed in detail, and antenna repair and routing repeat
  until no antenna violation is left. The stock fill, final report and GDS
  steps follow.

The detailed router keeps its own copy of the wiring from its first run in a
session, so wires removed after that run are not routed again in it. In the
first trial it left 145 violations. Of these, 56 were shorts between the
ECO's nets or cells and wires of nets that it had not been given, for example
a ``met1`` wire of an SRAM data net over the new flop of bit 8. A route
session therefore writes the nets named beside these violations to a list
and ends, and a new session routes them together with the ECO's nets. On eco-1's database the second
session routed with no violation. The router also stopped once (DRT-1231) on
a pin of a net that the ECO does not touch, and that net is routed again too.

On eco-1's database the ECO added 31 cells (13 flops, 13 muxes, 2 buffers on
the core reset branch of the new flops and 3 hold delay cells) and 25 antenna
diodes, resized one buffer and moved no cell. Twelve flops joined chain 2,
which grew to 1,034 flops, and one joined chain 1.
