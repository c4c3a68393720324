round-5: the designed clock tree
================================

Round-5 replaces the clock tree of round-4's routed layout with the tree
that the plan designs (``doc/plan.rst``, Clock tree). The tree round
(``make round-tree``, ``flow/eco_tree.tcl`` with ``flow/clock_tree.tcl``)
runs on round-4's last database, ``fixup4_end``. Then come three balancing
rounds on the extraction of each routed result (``round-treebal``,
``round-treebal2``, ``round-treebal3``) and a fixup round (``round-fixup5``).
A gate-buffer round (``round-treegates``) and a last fixup round
(``round-fixup6``) follow, then the stock finish steps (``round-finish``).
Every figure here names the database and the parasitics that it was read
from. Each round ran with the scripts as they stood when it started. The
tree, treebal and treebal2 rounds ran before each SRAM clock pin was timed
on its own (commit 9e0d49a). treegates was the first round to replace
padding cells with a gate's buffer (commit 4b2d955). A rebuild with the
final scripts would time the SRAM pins one by one in every session, so its
padding would differ from this layout's. That rebuild has not been run.

Cause
-----

``scripts/clock_report.tcl`` now counts the SRAM clock pins in ``clk``'s
skew and insertion, and fails on the plan's goals at ss (skew 0.5 ns,
insertion 4 ns). Run on round-4's signed layout with sign-off's ss
extraction (func), it fails:

.. code-block:: text

   ss clk: 8111 register and SRAM clock pins, insertion 4.946 to 7.814 ns (mean 5.597), skew 2.869 ns, worst clock-pin slew 0.203 ns
   ss clk: skew over 0.500 ns
   ss clk: insertion over 4.000 ns
   clock_report: FAIL, skew or insertion over the limit

The latest register pin on round-4 (``u_reg_file/g_carrier[4].bin[1]``,
7.107 ns at ss) sat behind 14 stages. The stock builder put six
``delaybuf`` clkbuf_16 stages in a row in front of the north strip's gates
(``delaybuf_36`` to ``delaybuf_41``, 2.5 ns together), and the rounds'
cuts added three more. Of 2,095 cells in the old tree, 1,026 were
clkbuf_16 and about 460 were the builder's dummy loads.

Trials
------

Every trial ran the tree session on ``fixup4_end`` in a scratch variant,
with round-4's extraction for the nets that it leaves alone. The figures
are the session's own at ss over the 8,103 ``clk`` register and SRAM pins
(``reg_front`` apart).

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Insertion at ss (ns)
     - Skew (ns)
     - Result
   * - 1
     - tree as designed; 54 branch drivers on P2's net
     - 2.548 to 3.021
     - 0.473
     - P2 loaded with 54 inputs
   * - 2, 3
     - hub groups of 8 drivers; early branches' drivers stepped down
     - 2.145 to 2.632
     - 0.487
     - all but two branches stepped down; ``reg_front``'s ports 1.51 ns
       short of hold in shift, since the clock mux's clk input sat on a C
       net
   * - 4 to 8
     - the clock mux's input on a driver at the hub; hold delay cells on
       failing setup paths made buf_2 (four cells)
     - 2.239 to 2.720
     - 0.481
     - func setup at ss from -0.845 to +0.132 ns
   * - 9 to 11
     - gates drive their own C buffers; buffers stepped down by a ladder;
       late branches one stage up
     - 2.320 to 2.597
     - 0.277
     - taken into the first tree round
   * - first tree round, routed
     - trial 11's tree, routed
     - 3.574 to 5.571 (extracted)
     - 1.997
     - dropped: the session had timed the new nets with no wire at all
   * - 13 to 16
     - every net estimated from its pins after each change; padding cells
       in place of steps down
     - 4.833 to 5.088
     - 0.255
     - target taken again at each level crept up by 0.5 ns
   * - 17, 18
     - fixed target; late nodes judged against the 90th or the 50th
       percentile
     - 4.323 to 4.692; 4.273 to 4.578
     - 0.369; 0.306
     - 213 clock pins over 0.5 ns of slew at ss (estimated): 144 moves
       loaded the nets above them, and gates drove up to eight C buffers
   * - 20, 21
     - moves taken back over 0.4 ns of input slew; gates' clusters up to
       32 registers within 250 um; branch repeaters halfway along the path
     - 4.383 to 4.698
     - 0.315
     - no clock pin over the limit (estimated); taken into the second
       tree round
   * - second tree round, routed
     - trial 21's tree, gates moved to their registers' centroid
     - 4.093 to 4.794 (extracted)
     - 0.701
     - padded once on its extraction: 4.452 to 4.865 ns, skew 0.412 ns
       (extracted after). The repair round after it left 137 pins over
       the slew limit at ss, most on the moved gates' enable and
       scan-enable nets (5 ns on the first routed tree); dropped, gates no
       longer move

In these sessions the figures were the sessions' own; later rows show what
the extraction of the routed tree read.

The first routed tree shows what the sessions had missed. Its extraction
put the mean at 4.115 ns, against the 2.444 ns that the session had timed.
Estimating the wires and reading the extraction again left the session's
figures as they were, to the last digit. With every net estimated from its
pins (trial 13 on), the same tree timed at 3.632 to 5.045 ns. So the nets
made by ``odb`` calls had been timed without their wires, and the ladder
had stepped buffers down on bare nets. It left a clkbuf_4 on the 650 um
up the middle gap (0.73 ns of slew at ss) and a clkdlybuf4s18_2 on a T net
(0.88 ns). On the first routed tree, the pin estimate put the mean at
4.328 ns against the extraction's 4.115.

Tree rounds
-----------

The rounds as ``make round`` runs them (``Makefile``, commit of this
record):

- **tree** on ``fixup4_end``: the tree built, balanced on pin estimates
  and routed (1,079 nets, 0 violations, antenna rounds to 1 net left, which
  the next round's antenna rounds cleared).
- **treebal** on the tree's extraction: 11 C buffers split for slew, 22
  gates given a buffer, 108 padding cells. The extraction after it read
  0.72 ns of skew at ss where the session had read 0.33: the new buffers'
  nets carry no extracted wire in that session.
- **treebal2** on treebal's extraction: padding alone, 132 cells.
  Extracted after it: 4.232 to 4.910 ns, skew 0.678 ns. The earliest pin
  was bank 0's ``clk0`` at 4.232 ns; the registers spread over 0.44 ns.
  The sessions had timed each SRAM as one leaf at its later clock pin, so
  no session saw bank 0's write clock.
- **treebal3** on treebal2's extraction, with each SRAM clock pin timed on
  its own: padding alone, 136 cells. The session's figures for the
  extracted tree then matched ``scripts/clock_report.tcl`` to the
  picosecond (4.232 to 4.910 ns).
- **fixup5** on treebal3's extraction: the fixup4 round's repairs (cuts
  along routed wires, drivers, hold and func setup), without the port
  moves.

Tree session (tree round):

.. code-block:: text

   clock tree: removed 2095 cells and 1240 nets of the old tree; 6995 pins and 48 clock gates on it
   clock tree: 0 gates drive their registers, 48 drive buffers of their own
   clock tree: below the clock mux, 26 cells removed, 2 gates and 8 ungated registers
   clock tree: 541 C, 122 R, 54 T buffers, 92 gate buffers, 54 branches in 7 hub groups, 2 trunk repeaters
   clock tree built: 8103 cells, insertion 3.621 to 4.785 ns (mean 4.142, p5 3.788, p95 4.629), skew 1.163 ns
   clock tree: 54 late nodes hang one stage up, 53 moves taken back for slew
   clock tree: 20 buffers left without loads by the moves removed
   clock tree final: 8103 cells, insertion 4.176 to 4.468 ns (mean 4.305, p5 4.215, p95 4.420), skew 0.292 ns
   tree: cells added 1022
   tree: removed 2121
   tree: hold cells made buf_2 on setup paths 3
   tree: padding cells 108
   tree: nets rerouted 1079, clock nets among them 1074

Clock figures after treebal3 (``scripts/clock_report.tcl``, func, on
``treebal3_end`` with the extraction that fixup5 read; 8,111 register and
SRAM clock pins of ``clk``):

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion (ns)
     - Skew (ns)
     - Worst clock-pin slew (ns)
   * - ss
     - 4.629 to 5.009 (mean 4.761)
     - 0.380
     - 0.220
   * - tt
     - 2.557 to 2.833 (mean 2.686)
     - 0.276
     - 0.135
   * - ff
     - 1.664 to 1.886 (mean 1.783)
     - 0.222
     - 0.101

The skew goal (0.5 ns at ss) is met there; the 0.3 ns aim is not. The
insertion goal (4 ns at ss) is missed by 1.0 ns, and the clock report
fails on it. The plan gives the cause: nine stages from the pin, each
0.35 to 0.6 ns on real wire loads, with padding raising the early pins to
the latest.

Repair and the last tree round
------------------------------

Each on the extraction of the round before (figures are the sessions' own,
flow SDC with the test pins free, so setup at ss reads about 0.3 ns below
sign-off's; slew counts are pins over their limit at ss):

.. list-table::
   :header-rows: 1

   * - Round
     - Before: setup ss / hold ff (ns), slew pins
     - After
     - Cells added, resized, moved, removed; nets routed
   * - fixup5
     - -0.200 / -0.033, 7
     - -0.105 / +0.050, 23 (estimated)
     - 43, 1, 1, 1; 90
   * - treegates
     - -0.100 / +0.050, 23 (extracted)
     - -0.106 / +0.037, 16 (estimated)
     - 63, 0, 0, 4; 114 clock nets
   * - fixup6
     - -0.142 / +0.033, 16
     - -0.142 / +0.051, 0
     - 14, 1, 1, 0; 30

On fixup5's extraction two classes were over the slew limit at ss:

- the gate of ``u_reg_file/g_carrier[4].freq``, which drove four padding
  cells over 330 um at 0.56 ns. treegates gave it a buffer in place of the
  padding cells. It is the one gate that the rule caught, and 62 padding
  cells followed.
- the net of ``u_carrier_lane/u_powers/u_m2/route_repeater44395``, 15
  Booth-select loads at 0.63 ns, which fixup5 itself had changed. fixup6
  resized its driver.

Every round ended with 0 routing violations. Every round's antenna rounds
ended with 0 nets except the tree round's: it left ``ctree_b_50_clk`` (a
branch repeater's net, with three gates' clock pins on it) over the side
area ratio after five rounds (5,584 against 4,339 on met3). treebal's
antenna rounds, which check every net, cleared it.

Sign-off of revision A on round-5
---------------------------------

``signoff run signoff/ddc_rx.toml --record`` on round-5's final layout
ended ``SIGNOFF PASS ddc_rx: 29 passed; not applicable: frozen, rebuilt,
levels, faults, record``, with ``signoff/pending`` empty. Its figures
(``runs/signoff.csv``):

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ns)
     - Hold WNS (ns)
   * - func
     - ss
     - +0.364
     - +0.329
   * - func
     - tt
     - +3.378
     - +0.125
   * - func
     - ff
     - +4.420
     - +0.051
   * - shift
     - ss
     - +20.817
     - +0.244
   * - shift
     - tt
     - +22.331
     - +0.125
   * - shift
     - ff
     - +22.997
     - +0.051

No endpoint has negative slack, so TNS is 0 throughout. Against round-4:
setup +0.364 ns for +0.130, hold +0.051 ns for +0.006.

- electrical 19 of 19: no slew, capacitance or fanout miss at any mode or
  corner;
- clocks 13 of 13: port skew 0.356 ns (round-4 0.471), clock-pin slew
  135 ps at tt; sign-off's own figures put clock latency at 4.607 ns and
  clock skew at 0.551 ns;
- antenna: 0 nets; routing: 0 violations, 3.61 m of wire; DRC and LVS
  pass;
- IR drop 0.706% on VDD and 0.700% on VSS (12.7 mV, at the hub drivers),
  supplies ideal at the met5 pin shapes;
- power on the workload at tt: 213.2 mW (round-4 218.7), clock 26.1 mW,
  an estimate;
- cell area 774,670 um2 (round-4 786,308).

The ten worst setup paths at ss in func (``scripts/worst_paths.py`` on
sign-off's report):

- five ``clk`` paths at +0.364 to +0.436 ns, all inside
  ``u_carrier_lane``. ``u_derotate/k1_sum_4[19]`` to ``u_derotate/z_i[7]``,
  ``[8]`` and ``[12]`` (24 cells) launch at 4.971 ns and capture at
  4.358 ns in that report, which includes the 5% derates on the
  non-common path. ``u_correlator/entry[264]`` to ``phase_lock[2]`` and
  ``[0]`` (25 cells) launch at 4.843 ns and capture at 4.338 ns. Logic
  depth and that launch-to-capture gap of 0.5 to 0.6 ns limit them;
- five paths from +4.891 ns: ``u_reg_front/req_addr[0]`` to
  ``u_reg_file/ack_rdata`` (17 to 20 cells), under their
  ``set_max_delay``.

The project's own checks (``make signoff-own``, with that run's
parasitics):

- scan shift through every chain of the final netlist: pass, 8,176 flops
  in 8 chains of 1,022;
- four-state start-up of the final netlist: pass;
- floorplan rules: 0 misses (plan utilization 49.3%, sign-off's 45.3%);
- clock report, func (shift reads the same for ``clk``):

  .. code-block:: text

     func ss clk: 8111 register and SRAM clock pins, insertion 4.722 to 5.211 ns (mean 4.836), skew 0.489 ns, worst clock-pin slew 0.218 ns
     func ss clk: insertion over 4.000 ns
     func clock_report: FAIL, skew or insertion over the limit
     func tt clk: 8111 register and SRAM clock pins, insertion 2.639 to 2.897 ns (mean 2.726), skew 0.258 ns, worst clock-pin slew 0.135 ns
     func ff clk: 8111 register and SRAM clock pins, insertion 1.730 to 1.909 ns (mean 1.810), skew 0.180 ns, worst clock-pin slew 0.101 ns

  So the check fails at ss on the plan's 4 ns insertion. Skew (0.489 ns)
  and clock-pin slew pass at every corner. In shift, ``reg_front``'s
  registers take ``clk`` through the mux at 4.633 to 5.042 ns at ss, and
  fail the same insertion limit. ``make signoff-own`` therefore ends in
  error. The target now runs every report before it fails, where it used to
  stop at the first miss.
- ``scan_en`` and ``test_mode`` settle within one 50 ns shift cycle at
  every pin they reach at ss: latest ``scan_en`` at a flop's SCE at
  16.672 ns, latest ``test_mode`` at ``u_reg_front/core_reset_meta``'s
  clock at 21.906 ns.

Sign-off's own clock skew figure (0.551 ns) is over the plan's 0.5 ns too.
The project's report reads 0.489 ns. The two do not measure the same pins
and delays, and sign-off's definition was not read here.

.. image:: layout_round5.png
   :alt: round 5's final layout

.. image:: clock_tree_round5.png
   :alt: round 5's clock tree as flylines

The layout picture (``runs/layout_round5.png``, ``flow/image.tcl``) shows
round 5's final layout without the supply grid. The tree picture
(``runs/clock_tree_round5.png``, ``make clock-image``) draws each clock
driver's loads as straight lines, not as routed wires. Colours: black for
the trunk, red for the hub, orange for branch repeaters, purple for T,
blue for R, green for gates and their buffers, brown for padding cells,
teal for C buffers. The branches to the north strip and the south region
are drawn straight across the macros, but they are routed through the
middle gap.

Revision B on round-5
---------------------

``make eco-revb`` on round-5's final database added 28 cells (12
``sdfrtp_1``, one ``sdfstp_1``, 13 ``mux2_1``, a ``buf_6`` and a
``clkbuf_8`` on data nets), resized 1 and moved 0. It routed 58 nets in
one session to 0 violations, with no antenna net. Three clock leaves took
the new flops, and five clock nets got new wires. ``signoff run
signoff/ddc_rx_revb.toml --record`` on it ended ``SIGNOFF PASS
ddc_rx_revb: 30 passed; not applicable: rebuilt, levels, faults, record``:

- ``frozen`` 8 of 8 (clock tree, ports, pins, outline, met5 and via4
  unchanged);
- goals: 28 of 150 added, 0 of 300 moved;
- setup +0.364 ns, hold +0.051 ns.

Its own checks (``make signoff-own`` on revision B's layout) read as
revision A's:

- pass: scan shift (8,189 flops in 8 chains of 1,022 to 1,034), the
  20,000-cycle start-up, floorplan rules and test-enable settling;
- pass: clock-pin slew at every corner;
- fail: the clock report at ss, on insertion alone (4.722 to 5.211 ns over
  8,124 pins).

Not run on round-5: the ``--release`` runs of either revision, and the
hand-off views. Release 1.0 and the third hand-off stay on round-4's
layouts.
