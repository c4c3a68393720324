round-6: the clock tree trimmed
===============================

Round-6 continues round-5's rounds on the same variant (``round``). After
``round-fixup6`` come five more rounds: ``round-treetrim``,
``round-treepad``, ``round-fixup7``, ``round-treeunpad`` and
``round-fixup8``. Then come the stock finish steps (``round-finish``). The
tree scripts are ``flow/eco_tree.tcl`` and ``flow/clock_tree.tcl``, with
``ct_trim``, ``ct_unpad`` and ``ct_unpad_remove``. The plan sets out what
each does (``doc/plan.rst``, Clock tree, Trimming). Every figure names the
database and the parasitics that it was read from.

Each round ran with the scripts as they stood when it started. Earlier
treetrim and treeunpad tries were stopped and run again with changed
scripts (below). Changes made after a kept round started add procedures
and options that it does not use, or comments, so the committed scripts
are the ones that this layout's rounds ran. Run rebuild-1 later built
this layout again with them from a clean checkout (run record rebuild-1).

Cause
-----

On round-5's signed layout (sign-off's ss extraction, func), ``clk`` reached
its 8,111 register and SRAM clock pins at 4.722 to 5.211 ns at ss. The plan
allows 4 ns. A probe of that layout (padding delays read from the
extraction) found:

- 542 padding cells with 138.9 ns of delay in all. Without the padding
  above them the pins ran from 3.192 to 4.252 ns.
- The latest pin (``u_reg_file/g_carrier[4].step[18]``) had 1.24 ns of
  padding on its own path. The early rounds' padding stayed in place when
  later rounds (a gate's buffer) made other paths later.
- The latest pins without padding were the 560 registers behind the 16
  ``u_tx_stream`` entry gates, at 4.03 to 4.25 ns. Their branches climbed
  the middle gap from P2 to the hub, through a hub group and a branch
  driver, and came back down it to the write channel, beside P2. Every
  south-region branch did the same: about 1,300 um of wire and two stages
  for nothing.
- Five branches ran side by side over 1,000 um from the hub to the register
  file's gates at (1,750, 2,145), each at 0.42 to 0.49 ns of slew at its T
  buffer, at 3.96 to 4.02 ns without padding.

Rounds
------

- **treetrim**, first tries: two sessions stopped on errors in the
  scripts before writing anything. The first reported on a branch driver
  that the trim had removed. In the second, a buffer that had just taken
  over its single child was read again, in the same pass, as the single
  child of its own parent, which left removed cells listed in the tree.
  Both were fixed.
- **treetrim**, third try: taps for the south branches on P1's own net.
  Extracted after it, every pin behind the hub came 0.27 ns later than
  predicted: P2's output went from 1.407 to 1.677 ns, since P1 now drove
  the taps' 1,050 um as well. The latest pin was at 4.333 ns. The chain
  was stopped in treepad.
- **treetrim**, second try (the one in this layout), on fixup6's extraction:
  a south trunk repeater ``ctree_s_1`` beside P1, on the root's net, feeds
  three taps. Each node that lost padding is counted a quarter of its
  added input slew later. The two latest branch drivers (``ctree_h_35``,
  ``ctree_h_18``) move from their hub groups to P2's net. Session:

  .. code-block:: text

     clock tree trim: 542 padding cells (138.9 ns in all) on 8111 pins; without them the pins run 3.192 to 4.252 ns
     clock tree trim: 369 nodes lose the padding in front of them
     clock tree trim: 19 south branch nodes on 3 taps behind a south trunk repeater beside ctree_p_1
     clock tree trim: 8 clock gates take their T buffer's input net
     clock tree trim: ctree_h_11 (5 T buffers merged into ctree_t_11) hangs on ctree_p_2's net
     clock tree trim: 11 clock gates moved to a merged T buffer
     clock tree trim: 22 single child buffers taken over by their parents
     clock tree trim: 464 padding cells removed, 0 buffers left without loads removed, 0 antenna diodes with them
     clock tree trim: ctree_h_35 (latest pin 3.910 ns) leaves ctree_q_5 for ctree_p_2's net
     clock tree trim: ctree_h_18 (latest pin 3.892 ns) leaves ctree_q_3 for ctree_p_2's net
     clock tree trim: predicted without padding 2.124 to 3.867 ns over 8111 pins, target 3.717 ns
     clock tree trim: mux driver on ctree_p_2's net (was ctree_h_53), reg_front predicted at 3.731 ns against the core's 3.655
     treetrim: cells added 95
     treetrim: removed 602
     treetrim: padding cells 91
     treetrim: nets rerouted 227, clock nets among them 227

  Routed in one session to 0 violations. The antenna rounds gave 14, 2, 2
  and 1 pins diodes (28 diodes), and the fifth found 0 nets.
- **treepad** on treetrim's extraction. That extraction put the pins at
  3.422 to 4.071 ns (skew 0.649 ns), against the 3.509 to 3.867 ns
  predicted. The latest pins sat behind a clkdlybuf4s18_2 that the
  prediction had put in front of the east south tap. ``ct_unpad`` made it
  a clkbuf_2 (latest pin 3.933 ns), and padding by timing brought the rest
  up: 56 cells, 92 nets, 0 violations, 0 antenna nets.
- **fixup7** on treepad's extraction: 1 cell added (hold), 2 nets. Before
  it, func at ss read setup +0.374 ns; hold at ff read +0.015 ns with the
  flow SDC, +0.056 ns after it.
- Sign-off of the layout finished after fixup7, ``signoff run
  signoff/ddc_rx.toml --record``:
  ``SIGNOFF PASS ddc_rx: 29 passed``. But the project's clock report read
  3.644 to 4.026 ns at ss: 8 pins past 4 ns, each behind one or two
  clkbuf_2 padding cells, which ``ct_unpad`` does not remove.
- **treeunpad** on fixup7's extraction (which read 3.644 to 4.026 ns, the
  same as sign-off's): ``ct_unpad_remove`` took padding cells off the
  latest paths, the lowest one that gains enough first, until the latest
  pin was predicted at 3.85 ns or had no padding above it. The first try
  took the cell that gained most, and its prediction put 686 pins 0.8 ns
  early (the earliest at 3.174 ns); it was stopped during its route. Session:

  .. code-block:: text

     clock tree: latest pin u_carrier_lane/u_farrow/p2_i_sum_7\[13\]$_DFF_P_ at 3.891 ns has no padding cell above it
     clock tree: 26 padding cells removed from the latest paths; latest pin 3.891 ns predicted, was 4.026; earliest 3.532
     treeunpad: removed 26
     treeunpad: nets rerouted 18, clock nets among them 18

- **fixup8** on treeunpad's extraction: 3 cells added (hold), 6 nets,
  routed to 0 violations. Before it, hold at ff read +0.039 ns with the
  flow SDC; after it, +0.052 ns. Func setup at ss stayed at +0.374 ns.

Every round ended with 0 routing violations and 0 antenna nets. The
rounds' incremental global routes report no overflow figure.

Sign-off of revision A on round-6
---------------------------------

``signoff run signoff/ddc_rx.toml -j 8 --record`` on round-6's final
layout (after ``round-finish``) ended ``SIGNOFF PASS ddc_rx: 29 passed; not
applicable: frozen, rebuilt, levels, faults, record``, with
``signoff/pending`` empty. Its figures (``runs/signoff.csv``):

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ns)
     - Hold WNS (ns)
   * - func
     - ss
     - +0.374
     - +0.375
   * - func
     - tt
     - +3.461
     - +0.123
   * - func
     - ff
     - +4.467
     - +0.052
   * - shift
     - ss
     - +20.945
     - +0.375
   * - shift
     - tt
     - +22.465
     - +0.123
   * - shift
     - ff
     - +23.064
     - +0.052

No endpoint has negative slack, so TNS is 0 throughout. Against round-5:
setup +0.374 ns for +0.364, hold +0.052 ns for +0.051.

- electrical 19 of 19: no slew, capacitance or fanout miss at any mode or
  corner;
- clocks 13 of 13: port skew 0.280 ns in shift at ss (round-5 0.356; limit
  1.5 ns) and 0.099 ns in func at ss (limit 0.5 ns), clock-pin slew
  135 ps at tt; sign-off's own figures put clock latency at 3.602 ns
  (round-5 4.607) and clock skew at 0.399 ns (round-5 0.551);
- antenna: 0 nets; routing: 0 violations, 3.59 m of wire; DRC and LVS
  pass;
- IR drop 0.67% on VDD and on VSS (12.1 mV), supplies ideal at the met5 pin
  shapes;
- power on the workload at tt: 210.3 mW (round-5 213.2), clock 23.2 mW
  (round-5 26.1), an estimate;
- cell area 771,218 um2 (round-5 774,670).

The ten worst setup paths at ss in func (``scripts/worst_paths.py`` on
sign-off's report):

- five ``clk`` paths at +0.374 to +0.435 ns, all inside
  ``u_carrier_lane``. ``u_derotate/k1_sum_4[15]`` to ``u_derotate/z_i[7]``,
  ``[8]`` and ``[12]`` (24 cells) launch at 3.785 ns and capture at
  3.422 ns in that report, which includes the 5% derates on the
  non-common path. ``u_correlator/entry[264]`` to ``phase_lock[1]`` and
  ``[4]`` (25 cells) launch at 3.785 ns and capture at 3.257 ns. Logic
  depth and that launch-to-capture gap of 0.36 to 0.53 ns limit them;
- five paths from +4.894 ns: ``u_reg_front/req_addr[0]`` to
  ``u_reg_file/ack_rdata`` (17 to 20 cells), under their
  ``set_max_delay``.

The worst hold path at ff (+0.052 ns, in func and in shift) runs from
``u_tx_stream/buffer[301]`` to the scan input of ``u_tx_stream/buffer[511]``.
The path from ``u_reg_reset/held`` to ``u_reg_front/reg_ack``, which an
earlier text of this record gave as the worst, is the removal check at
+0.406 ns.

The project's own checks (``make signoff-own``, with that run's
parasitics) all pass, and the target ends without error:

- scan shift through every chain of the final netlist: pass, 8,176 flops
  in 8 chains of 1,022;
- four-state start-up of the final netlist: pass;
- floorplan rules: 0 misses;
- clock report, func (shift reads the same for ``clk``):

  .. code-block:: text

     func ss clk: 8111 register and SRAM clock pins, insertion 3.586 to 3.907 ns (mean 3.782), skew 0.320 ns, worst clock-pin slew 0.220 ns
     func ss reg_clk: 81 register and SRAM clock pins, insertion 1.727 to 2.137 ns (mean 2.014), skew 0.410 ns, worst clock-pin slew 0.132 ns
     func clock_report: PASS
     func tt clk: 8111 register and SRAM clock pins, insertion 2.015 to 2.224 ns (mean 2.148), skew 0.209 ns, worst clock-pin slew 0.135 ns
     func ff clk: 8111 register and SRAM clock pins, insertion 1.311 to 1.481 ns (mean 1.428), skew 0.170 ns, worst clock-pin slew 0.100 ns

  So the plan's goals hold at ss: insertion 3.907 ns against 4 ns, skew
  0.320 ns against 0.5 ns. The 0.3 ns aim is missed by 0.020 ns. In shift,
  ``reg_front``'s registers take ``clk`` through the mux at 3.488 to
  3.898 ns at ss, and pass as well. ``reg_clk`` itself (func) spreads over
  0.410 ns.
- ``scan_en`` and ``test_mode`` settle within one 50 ns shift cycle at
  every pin they reach at ss: latest ``scan_en`` at a flop's SCE at
  15.540 ns, latest ``test_mode`` at ``u_reg_front/core_reset_meta``'s
  clock at 21.906 ns.

The margin to the 4 ns goal is 0.093 ns at ss. The trim's predictions
missed the extraction by up to 0.2 ns (second treetrim: predicted latest
3.867 ns, extracted 4.071), so each change was judged again on the next
extraction. treeunpad's prediction (3.891 ns) came within 0.016 ns of
sign-off's extraction (3.907 ns).

.. image:: layout_round6.png
   :alt: round 6's final layout

.. image:: clock_tree_round6.png
   :alt: round 6's clock tree as flylines

The layout picture (``runs/layout_round6.png``, ``flow/image.tcl``) shows
round 6's final layout without the supply grid. The tree picture
(``runs/clock_tree_round6.png``, ``make clock-image``) draws each clock
driver's loads as straight lines, not as routed wires. Colours: black for
the trunks (``ctree_p_*`` and the south trunk repeater ``ctree_s_1``), red
for the hub groups, branch drivers and south taps, orange for branch
repeaters, purple for T, blue for R, green for gates and their buffers,
brown for padding cells, teal for C buffers. The branches to the north
strip are drawn straight across the macros, but they are routed through
the middle gap.

Revision B on round-6
---------------------

``make eco-revb`` on round-6's final database added 28 cells (12
``sdfrtp_1``, one ``sdfstp_1``, 13 ``mux2_1``, a ``buf_6`` and a
``clkbuf_8`` on data nets), resized 1 and moved 0. It routed 58 nets in
one session to 0 violations, with no antenna net, and three clock leaves
took the new flops. ``signoff run signoff/ddc_rx_revb.toml -j 6 --record``
on it ended ``SIGNOFF PASS ddc_rx_revb: 30 passed; not applicable:
rebuilt, levels, faults, record``:

- ``frozen`` 8 of 8 (ports, clock tree, pins, pin order, outline, met5 and
  via4 unchanged); sign-off counts 28 added, 1 resized, 0 moved and 87
  nets rerouted;
- goals: 28 of 150 added, 0 of 300 moved;
- setup +0.374 ns, hold +0.052 ns; port skew 0.099 ns in func and
  0.281 ns in shift at ss; sign-off's clock skew figure 0.422 ns; power
  210.3 mW.

Its own checks (``make signoff-own`` on revision B's layout, with the
four-state start-up run alone for 20,000 cycles) all pass:

- scan shift: 8,189 flops in 8 chains of 1,022 to 1,034;
- the 20,000-cycle start-up, the floorplan rules and test-enable settling;
- clock report: 3.586 to 3.931 ns at ss over 8,124 pins (skew 0.344 ns),
  2.015 to 2.236 ns at tt (skew 0.220), 1.311 to 1.499 ns at ff (skew
  0.188), clock-pin slew within its limits at every corner; in shift,
  ``reg_front`` at 3.488 to 3.898 ns at ss. The 13 new flops hang on
  existing clock leaves, and the latest of them sets the 3.931 ns.
