round-3: repair rounds with clock edits timed on their own route
================================================================

round-3 is the third run of ``make round`` (``flow/eco_round.tcl``,
``flow/eco_route.tcl``, variant ``round``, 12 threads) on eco-1's final
layout. Rounds 1 and 2 split clock nets and repaired in one session, on the
extraction of the clock nets' old wires, and signed off worse than eco-1
(``runs/round_2.rst``). round-3 splits the work into three rounds, each on
the extraction of the one before:

1. ``clocks``: splits the clock nets over 0.45 ns of slew at ss, and
   nothing else; only the changed nets are routed again.
2. ``repair``: on the clock round's extraction, the edits that eco-1's
   sign-off called for (long-wire diodes, SRAM read data), a buffer at the
   macro edge for each SRAM input fed from over 150 um, port-register moves,
   repair of slew, capacitance, setup and hold with the tree held; every net
   is routed again.
3. ``clocks2``: the clock nets that the repair round's route left over the
   limit, the root net among them.

A fourth round, ``fixup``, was started on the second clock round's
extraction and stopped before its route (below). The scripts changed
between the rounds as this record says; ``make round`` at the commit that
lands with this record runs the three rounds with the options that each of
them ran with.

Clock round
-----------

The session read eco-1's extraction at ss, tt and ff. Its figures before
the split are those of eco-1 (``reports/eco_clocks_before.rpt``)::

  corner     setup_ns     tns_ns    hold_ns   hold_tns   slew    cap
  slow         -0.181     -0.579     -0.257     -1.235   2516      9
  typical       3.311      0.000     -0.211     -0.491   1245      6
  fast          4.242      0.000     -0.128     -0.378    818      2

30 clock nets were over 0.45 ns. 28 clkbuf_16 were added; the root net
``clk_root`` was kept, since the loads to move reached all 8,192 sinks (a
net whose moved loads reach over a quarter of the sinks is kept in this
round). The 56 changed clock nets were routed in detail round the kept wires of
the rest. The first session left 333
violations, and the 148 signal nets beside them were routed again in a
second session, to 0 violations. Five antenna rounds took 19 nets to 1
(``net36985`` into ``u_history_read/active_pipe[2]``, which one more diode
each round did not clear). 176 of the 1,202 clock nets came out with new
wires.

The repair round's session read the clock round's extraction::

  corner     setup_ns     tns_ns    hold_ns   hold_tns   slew    cap
  slow         -0.176     -0.510     -0.309     -6.241   2329      9
  typical       3.131      0.000     -0.239     -4.579   1156      6
  fast          4.037      0.000     -0.144     -3.322    792      2

The split took 187 slew pins off at ss and made hold worse: 147 failing
endpoints over the three corners against 23.

Repair round
------------

First try, stopped
~~~~~~~~~~~~~~~~~~

The first repair round routed its 9,446 changed nets globally round the
kept routes of the other nets, then removed every signal wire and routed
all signal nets in detail along their global routes. The global route
ended with congestion (GRT-0115). The detailed route ended after 64 passes
with 18 shorts, all between three SRAM input nets and the macros
(``u_bank3/bank3_addr03``, ``u_bank3/bank3_addr06`` and
``u_bank4/bank4_addr04``, on met1 and met2). The guides of
``bank3_addr06`` ran on met1 and met2 across bank 2 (x 2,125 to 2,139 um),
which the macro's obstructions block: the overflowed global route had
crossed the macro. Its buffer had been aimed across the 30 um channel
between banks 2 and 3, into bank 2, and legalized 185 um away below bank 3.
The run was stopped before its antenna rounds. Two changes followed:

- the repair round routes every net again, globally and in detail, as rounds
  1 and 2 did, which reached 0 violations both times;
- a buffer aimed at a macro edge whose point falls inside another macro
  takes the next edge (``eco_macro_edge``); ``bank3_addr06``'s buffer is
  now aimed 7 um below bank 3's bottom edge at its west corner.

The drive-buffer step (for nets that ``repair_design`` passes over) also
changed after the first try's session. There a buf_8 went beside each
a222oi_1 whose output slew came from its Booth select input, and the
a222oi_1 then drove the buf_8's input at 0.65 ns (48 nets left over the
limit). The step now defers a net while an input of its driver is over the
limit, and starts a buffer at buf_2.

Second try
~~~~~~~~~~

::

  repaired (changed nets on Steiner estimates)
  slow          0.211      0.000      0.192      0.000     32      0
  typical       3.305      0.000      0.120      0.000      3      0
  fast          4.121      0.000      0.100      0.000      0      0

  cells added 4365
  resized 1041
  moved 631
  removed 6638
  long nets 402, diodes removed 6635, load buffers resized 185, load buffers added 302
  read data buffers 24
  SRAM input buffers 322
  clock leaves removed 1
  drivers upsized 133, driver buffers 17

The 32 pins left over the slew limit at ss are on clock nets (29 clock
pins and 3 antenna diodes on the same nets), since the tree is held during
repair. The global route of every net reported 23 gcells
with overflow (36 in all), 22 of them at the east end of the south region
(x 2,760 to 2,935 um, y 570 to 660 um) among ``u_tx_stream``'s clock and
data nets, and one at the north row's top edge.

Detailed routing of all 72,057 nets took 38 minutes on 12 threads and
ended with 0 violations after 21 passes. ``check_antennas`` then found 301
nets. Three antenna rounds (326, 14 and 7 diodes; from this round on a pin
that fails again gets one more diode than the last time) took them to 0,
each detailed route ending with 0 violations. Every clock net came out with
new wires. The round wrote the route checkpoint and ``repair_end.odb``.

Two more stops came before this second try, both in the first minutes:

- a session stopped with a Tcl error at a line that had moved, because the
  script had been edited while the session was reading it; the session was
  started again on the unchanged file;
- the first route session stopped with DRT-0222 (``clk_leaf_buffer_837852/X``
  not visited by any guide). Port register ``u_adc_capture/sample[13]`` had
  moved off that leaf, which was left with its driver, its old wire and
  stale guides. A clock leaf buffer left without loads now goes with its net
  (one in this round).

Second clock round
------------------

The repair round's route changed the tree: its full route had routed every
clock net again, and without the tree's non-default rules. eco-1 had them
on 117 clock nets; the first clock round's incremental global route took
them off (``eco_drop_ndr``, against the GRT-0183 heap underflow), and the
database kept them off. The second clock round's session read the repair
round's extraction::

  corner     setup_ns     tns_ns    hold_ns   hold_tns   slew    cap
  slow         -0.240     -0.700     -0.515     -5.163    780      4
  typical       3.352      0.000     -0.313     -7.543    293      0
  fast          4.221      0.000     -0.196     -5.326    129      0

30 clock nets were over 0.45 ns, up to 1.50 ns (``clknet_6_29__leaf``), and
29 clkbuf_16 were added. In this round a net that reaches over a quarter
of the sinks is split when every load moves, so ``clk_root`` (0.63 ns) got
a buffer half way between the root buffer at the ``clk`` pin and its two
loads 1.4 mm away. The first route session left 565 violations; the 220
signal nets beside them were routed again in a second session, to 0. One
antenna round (5 diodes) left no antenna net. 58 of the 1,230 clock nets
came out with new wires.

Fixup round, stopped
--------------------

The fixup round's session read the second clock round's extraction::

  corner     setup_ns     tns_ns    hold_ns   hold_tns   slew    cap
  slow         -0.277     -0.813     -0.106     -0.779    692      4
  typical       3.334      0.000     -0.134     -1.374    251      0
  fast          4.300      0.000     -0.118     -1.183    117      0

It moved seven port registers that its own arrivals put 0.46 to 0.67 ns
off their mean of 5.138 ns, and its repair added 2,301 cells, 1,946 of them
clkbuf_1 ``wire`` buffers from ``repair_design``, most in the lane's
multipliers (``u_gain_product``, ``u_derotate``, ``u_farrow``) and 108 in
``u_rfft16``.
4,314 nets changed, so it routed every net again. A sign-off run of the
timing groups on the second clock round's layout (below) then showed port
skew within its limit and setup met, so the seven moves answered arrivals
that sign-off does not see, and the fixup's full route would have routed
the whole tree again. The fixup round was stopped during its detailed
route. It was started once more with the clock nets that it did not change
keeping their wires (73,163 nets routed again, 6 of them clock nets) and
stopped again, since its route would have ended after the time left for
sign-off in this session. ``make round`` ends after the second clock round
and the chain round, and the fixup round and the kept clock wires are not
in it.

Timing groups on the second clock round's layout
------------------------------------------------

``signoff run signoff/ddc_rx.toml -D variant=round_c2 --only
parasitics,slack,clocks,electrical -j 3`` on ``clocks2_end.odb`` (routed,
before fill):

- parasitics: pass;
- slack: setup met in both modes at every corner (+0.049 ns worst); hold
  -0.075 ns at ss (5 endpoints), -0.134 ns at tt (18), -0.118 ns at ff (25),
  worst ``u_carrier_lane/u_timing/entry[32]`` to ``entry[63]``;
- clocks: every item passed; the group failed only because the pending
  row for port skew no longer matched a miss;
- electrical: 692, 251 and 117 pins over the 0.5 ns slew limit at ss, tt
  and ff (worst ``wire38668/A`` at 3.97 ns at ss); 4 pins over their
  capacitance limit at ss (worst ``u_bank5/place32541/X``, 570.7 fF of
  495.3 fF) and 1 at tt (``u_bank3/u_macro/dout1[28]``, 27.73 fF of
  27.56 fF).

Of the 696 slew misses at ss in the fixup session's report, 140 were on the
inputs of the buf_8 that the repair round put beside the loads of long nets
(``long_wire_buffer``), 156 on placement buffers, 77 on antenna diodes
placed by the rounds, 67 on ``wire`` buffers and 51 on clock pins.

Full sign-off before the chain round
------------------------------------

``signoff run signoff/ddc_rx.toml -D variant=round -j 12`` on the second
clock round's layout after the stock fill, final report and GDS steps ended
``SIGNOFF FAIL`` with 25 checks passed. ``antenna`` and ``clocks`` failed
only because their pending rows no longer matched a miss: no net over the
antenna ratio, and every port register within 0.5 ns of the mean. ``record``
failed because ``runs/signoff.csv`` still held eco-1's figures. ``slack``
(hold) and ``electrical`` stayed open, with the figures of the timing-group
run above. DRC (1,578 s) and LVS passed; IR drop was 0.68% on VDD and on VSS;
power on the workload at tt 216.78 mW; setup +0.049 ns worst (func, ss).

The project's scan shift simulation of that layout's netlist then failed:
chains 0 to 4, 6 and 7 held 1,022 flops each and chain 5 only 989, so 8,143
of the netlist's 8,176 flops. The repair round had moved chain 5's start,
``u_reg_file/g_carrier[4].shifts[6]`` (1.109 ns after the mean in its
session), behind ``u_reg_file/g_carrier[1].step[10]`` (0.149 ns), 324 um
from the ``scan_in[5]`` buffer. The swap moves the old successor of the
flop it brings forward onto that flop's predecessor only where its search
(``scan_path_load``, which follows a buffer only when the buffer's output
has one load) finds the path to it. Here it found none, and the successor
stayed on ``step[10]``; why the search failed on that net was not read.
``step[10]`` then drove both the old start and its old
successor, ``u_carrier_lane/freq_13[20]``, and the 33 flops from the old
start to ``u_reg_file/g_carrier[3].step[11]``, ``step[10]``'s old
predecessor, ended nowhere.

Chain round
-----------

``flow/eco_chains.tcl`` checks every scan link of the routed layout: a flop
whose Q reaches two scan data pins is a fork, and a flop whose Q reaches no
scan data pin and no output port is a dead end. It stops with an error on
any it cannot pair. On the second clock round's layout it found one fork
and one dead end among 8,176 scan flops.

- First try: it moved ``u_carrier_lane/freq_13[20]``'s scan data pin to
  ``step[11]``'s Q and removed ``hold37952``, the hold buffer that the
  repair round had put in front of that pin, which then drove nothing.
  After the incremental route (2 nets, 0 violations) and the finish steps,
  a full sign-off run found that link 0.175 ns short of hold at ss
  (-0.238 ns at tt, -0.227 ns at ff) and was stopped during DRC.
- Second try: the branch moves from its head, the input of ``hold37952``,
  so the buffer stays in the link. Two nets were routed again,
  incrementally, to 0 violations, with no antenna net and no clock net
  changed.

The swap in ``flow/eco_scan_ends.tcl`` is left as it ran, so that ``make
round`` rebuilds this layout; the chain round mends what it leaves.

Sign-off of round 3
-------------------

``signoff run signoff/ddc_rx.toml -D variant=round -j 12 --record`` on the
final layout (the chain round's route, then the stock fill, final report
and GDS steps) ended ``SIGNOFF OPEN`` with 27 checks passed and two open,
against the rows in ``signoff/pending``; it wrote ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Check
     - eco-1
     - round 3
   * - setup, worst over modes and corners
     - +0.323 ns
     - +0.049 ns (func, ss; +3.163 at tt, +4.279 at ff)
   * - hold, ss / tt / ff (both modes)
     - -0.257 / -0.211 / -0.128 ns
     - -0.075 / -0.134 / -0.118 ns, 5 / 18 / 25 endpoints in func
       (``u_carrier_lane/u_timing/entry[32]`` to ``entry[63]`` at ss and tt,
       ``freq_13[13]`` to ``sum_a_14[13]`` at ff)
   * - removal and recovery
     - pass
     - pass
   * - slew, ss / tt / ff
     - 2,516 / 1,245 / 818 pins
     - 692 / 251 / 117 pins, worst ``wire38668/A`` at 3.97 ns at ss
   * - capacitance
     - 9 pins at ss
     - 4 at ss (worst ``u_bank5/place32541/X``, 570.7 fF of 495.3) and 1 at
       tt (``u_bank3/u_macro/dout1[28]``, 27.73 fF of 27.56)
   * - antenna
     - 11 nets
     - 0 nets (pass)
   * - port skew (``clocks``)
     - 4 registers, up to 0.72 ns
     - pass
   * - DRC (1,593 s), LVS, routing, grid, placement
     - pass
     - pass
   * - IR drop, VDD / VSS
     - 0.66% / 0.66%
     - 0.68% / 0.68%
   * - power, workload at tt
     - 210.8 mW
     - 216.8 mW
   * - cell area (sign-off's)
     - 749,215 um2
     - 771,933 um2

The ten worst setup paths at ss in func (``scripts/worst_paths.py`` on the
sign-off report):

- five ``clk`` paths at +0.049 to +0.285 ns. Three start at
  ``u_carrier_lane/u_derotate/k1_sum_4[15]`` and end at ``z_i[7]``,
  ``z_i[12]`` and ``z_i[8]``: 24 cells each, with the launch clock at
  5.206 ns and the capture clock at 4.550 to 4.699 ns, so the clock skew
  takes 0.5 to 0.66 ns of the period. ``tx_ready`` to
  ``u_tx_stream/count[1]`` (+0.276 ns, 12 cells) is the port path nearest
  its budget. ``u_carrier_lane/carrier[24]`` to ``delay_target_11[26]``
  (+0.285 ns, 24 cells) launches 1.26 ns after it captures.
- five ``set_max_delay`` paths from +4.78 ns: ``rst_n`` to
  ``u_reg_front/core_reset_meta`` (7 cells) and
  ``u_reg_front/req_addr[0]`` to ``u_reg_file/ack_rdata`` bits (17 to 20
  cells).

The project's own checks on this layout (``make signoff-own
SIGNOFF_OUT=build/signoff/round3c``) passed, each of them:

- scan shift through every chain of the final netlist: 8,176 flops in 8
  chains of 1,022 (chain 5 held 989 before the chain round);
- four-state start-up of the final netlist: pass;
- floorplan rules: 0 misses;
- clock-pin slew at every corner and mode: none over the limit; ``clk``
  register clock pins in func at 4.784 to 6.726 ns at ss (mean 5.401 ns,
  skew 1.942 ns, worst slew 0.202 ns), 2.711 to 3.739 ns at tt (0.125 ns),
  1.806 to 2.436 ns at ff (0.089 ns);
- ``scan_en`` and ``test_mode`` settle within one 50 ns shift cycle at every
  pin they reach at ss (latest ``test_mode`` at a ``u_reg_front`` flop clock
  at 22.698 ns; worst ``scan_en`` slew 0.524 ns at a flop's SCE).

.. image:: layout_round3.png
   :alt: round 3's final layout

The picture (``runs/layout_round3.png``, drawn by ``flow/image.tcl``) shows
round 3's final layout without the supply grid. As in rounds 1 and 2, the
logic sits in the corridor between the macro rows and in the south region,
and the wires of the long nets run along the channels between the macros.

What follows
------------

- **Hold.** The last hold repair ran in the repair round, on Steiner
  estimates, before that round routed every net again and before the
  second clock round moved arrivals. A small post-route stage that repairs
  hold on the final extraction and routes only what it changed is next. The
  fixup round tried here repaired on that extraction but changed 4,314 nets,
  over the limit at which the incremental route is trusted.
- **Slew.** The misses left are on long nets whose routed wires the repair
  round's estimates did not foresee, and on clock pins. The same post-route
  stage can buffer them on extracted parasitics; ``repair_design`` there
  added 1,946 ``clkbuf_1`` wire buffers in the lane multipliers, which
  needs reading before it is run again.
- **Clock tree.** A round that routes every net again should keep the wires
  of the clock nets it did not change, and the tree's non-default rules
  should come back on after an incremental route takes them off. Neither
  is in the flow: the repair round routed the whole tree again without them.
- **Scan swap.** The chain-start swap should find the old successor over
  any line of buffers; the chain round mends what it misses.
- **Session against sign-off.** The repair sessions read setup about 0.3 ns
  worse than sign-off, and their port-skew arrivals moved seven port
  registers in the fixup session that sign-off found within the limit.
