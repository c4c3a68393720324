Integration notes for ddc_rx
============================

``ddc_rx`` is a hard block on sky130hd: one flat level of standard cells
with eight ``sky130_sram_2kbyte_1rw1r_32x512_8`` macros, a die of
3047.50 x 2292.96 um and a core inset by 10.12 um (x) and 10.88 um (y). It
runs on ``clk`` at 76.8 MHz and on ``reg_clk`` at 25 MHz, and is supplied by
one ``VDD`` and one ``VSS`` net at 1.8 V. The views for revision A are
built from the final database of run round-6, and those of revision B from
the ECO on it (run record handoff-5).

Both revisions are signed off: ``signoff run`` ends ``SIGNOFF PASS`` on
revision A's layout (run record round-6) and on revision B's (the ECO on
it), with nothing pending, and so do their ``--release`` runs (run record
Release 1.1, commit a703635). Figures below name the run that made them.
The pins and the macros have not moved since eco-1, so the pin table, taken
then, stands.
The LEF abstract of handoff-4 has the same SHA-256 as that of handoff-1,
which was built on eco-1.

Release 1.1 replaces release 1.0, which shipped round-4's layout. Run
round-5 replaced revision A's clock tree with the plan's designed tree, and
run round-6 trimmed it, so the clock now reaches the registers earlier and
more evenly than in the views of release 1.0 (see Clocks).

Pins
----

Signal pins are placed by the floorplan script on routing tracks, as the
plan lays them out (plan, section Floorplan). The table is taken from the
final database of eco-1 by query. Positions are pin centres in um from the
die origin.

.. list-table::
   :header-rows: 1
   :widths: 34 10 10 12 34

   * - Pins
     - Side
     - Layer
     - Count
     - Position (um)
   * - ``clk``, ``rst_n``
     - west
     - met3
     - 2
     - y 741.5 and 756.5
   * - ``adc_data[13:0]``, ``adc_valid``, ``frame_strobe``
     - west
     - met3
     - 16
     - y 1328.4 to 1478.7
   * - ``tx_carrier[2:0]``, ``tx_i[15:0]``, ``tx_q[15:0]``, ``tx_ready``,
       ``tx_valid``
     - east
     - met3
     - 37
     - y 167.6 to 640.2
   * - ``reg_*``, ``test_mode``, ``scan_en``, ``scan_in[7:0]``,
       ``scan_out[7:0]``
     - north
     - met2
     - 95
     - x 1227.1 to 1820.5
   * - ``VDD``
     - west and east
     - met5
     - 83 each side
     - y 38.1 to 2268.5, every 27.2
   * - ``VSS``
     - west and east
     - met5
     - 84 each side
     - y 24.5 to 2282.1, every 27.2

West and east signal pins are 1.0 x 0.3 um, north pins 0.14 x 1.0 um. The
north group is ordered by name (``reg_ack``, ``reg_addr``, ``reg_clk``,
``reg_rdata``, ``reg_req``, ``reg_rst_n``, ``reg_wdata``, ``reg_write``,
``scan_en``, ``scan_in``, ``scan_out``, ``test_mode``). Nothing is placed on
the south edge. The block has 152 pins: 150 signal pins and the two supply
nets, each of which has its 1.6 x 1.6 um strap ends as pin shapes.

The eight SRAMs sit in two rows of four, banks 0 to 3 in R0 with their
bottom edge at y = 796.96 um and banks 4 to 7 in MX with their bottom edge
at y = 1593.92 um.

Keep-out
--------

The southwest corner of the block is kept free for the ADC's PLL. The hard
blockage runs from the die origin to (967.38, 728.96) um, which is 957 x 718
um of core. It holds no cells, and met1 to met4 are blocked over it by the
block's own obstructions (met1 stops 1 um short so the rails of the first
rows outside survive). Only the block's met5 supply straps cross it, as they
cross the whole block. ``clk`` and ``rst_n`` enter on the west edge just
above it.

Note that the LEF abstract obstructs every layer over the whole outline,
keep-out included (see Hand-off views). The top therefore routes nothing
over the keep-out, which keeps the rule that only met5 straps cross it.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 14 18 54

   * - Clock
     - Mode
     - Period (ns)
     - Reaches
   * - ``clk``
     - func
     - 13.0208
     - every core flop and the SRAMs (8,111 register and SRAM clock pins
       on round-6)
   * - ``reg_clk``
     - func
     - 40.0
     - ``reg_front`` and its reset synchronizer (81 register clock pins on
       round-6), through the clock mux
   * - ``clk``
     - shift
     - 50.0
     - every flop, ``reg_front`` included through the clock mux

``reg_clk`` is asynchronous to ``clk``. The two domains exchange levels
through two-flop synchronizers and held words (plan, section Clocks, resets
and modes), so the top needs no timing relation between the clocks.

Insertion delay at the register and SRAM clock pins in mode func, from the
project's clock report on round-6's layout with sign-off's extracted
parasitics, the SDC's 5% derates and a ``buf_2`` driving the port, is in
the table below. The ``clk`` tree is the plan's designed tree, built by run
round-5 and trimmed by run round-6. At ss it meets the plan's 4 ns of
insertion by 0.093 ns and its 0.5 ns of skew, and it misses the 0.3 ns aim
by 0.020 ns (see Weaknesses).

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - Insertion (ns)
     - Mean (ns)
     - Skew (ns)
     - Worst clock-pin slew (ns)
   * - ``clk``, ss
     - 3.586 to 3.907
     - 3.782
     - 0.320
     - 0.220
   * - ``clk``, tt
     - 2.015 to 2.224
     - 2.148
     - 0.209
     - 0.135
   * - ``clk``, ff
     - 1.311 to 1.481
     - 1.428
     - 0.170
     - 0.100
   * - ``reg_clk``, ss
     - 1.727 to 2.137
     - 2.014
     - 0.410
     - 0.132
   * - ``reg_clk``, tt
     - 0.945 to 1.150
     - 1.081
     - 0.205
     - 0.086
   * - ``reg_clk``, ff
     - 0.615 to 0.742
     - 0.697
     - 0.127
     - 0.065

In shift, ``clk`` reaches the same pins at the same times, and it reaches
``reg_front``'s registers through the clock mux at 3.488 to 3.898 ns at ss
(round-6). Revision B's report (the ECO on round-6) has the same earliest
pins, means and slews for ``clk`` and the same figures for ``reg_clk``. Its
latest ``clk`` pins come at 3.931 ns at ss (skew 0.344 ns), 2.236 ns at tt
(skew 0.220 ns) and 1.499 ns at ff (skew 0.188 ns), and at ss the latest is
one of the 13 flops that the ECO adds.

The Liberty views carry the tree as ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs. They differ from the table because they have
no derate and no port driver. In the revision A views of handoff-4 (rising
edge):

.. list-table::
   :header-rows: 1

   * - View
     - ``clk`` (ns)
     - ``reg_clk`` (ns)
   * - ss_100C_1v60
     - 3.226 to 3.531
     - 1.454 to 1.845
   * - tt_025C_1v80
     - 1.813 to 2.012
     - 0.794 to 0.989
   * - ff_n40C_1v95
     - 1.177 to 1.338
     - 0.514 to 0.635

In revision B's views of handoff-4 the latest ``clk`` arc is 3.553 ns at ss,
2.023 ns at tt and 1.356 ns at ff, and the other figures are revision A's.
In the views of handoff-3 (round-4, release 1.0) ``clk`` ran from 4.520 to
7.252 ns at ss, so a top that was balanced to those views must be balanced
again to these.

Port budgets count from the mean clock arrival at the block's registers, not
from the clock pin. The SDCs express this with ``-reference_pin`` on a
register clock pin that sits near the mean at every corner. The budgets
themselves are the plan's (section Timing plan). On eco-1 four port
registers in the lane arrived up to 0.72 ns after the mean at ss, over the
0.5 ns that sign-off allows for port registers; the worst,
``u_carrier_lane/emit[12]``, is the first flop of chain 7, which
``scan_in[7]`` reaches, and the ``scan_in`` and ``scan_out`` budgets hold in
func too. On round-6, with the designed tree, sign-off's ``clocks`` check
puts every ``clk`` port register in func within 0.099 ns of the mean at ss
(``u_tx_stream/tx_q[15]``), 0.076 ns at tt and 0.073 ns at ff. The
``reg_clk`` port registers lie within 0.273 ns of their mean at ss, where
sign-off allows 1.2 ns. In shift the largest is 0.280 ns at ss
(``u_reg_front/req_level``, where sign-off allows 1.5 ns), and that is the
port skew figure that sign-off reports for round-6.

Resets
------

``rst_n`` (core) and ``reg_rst_n`` (register port) are active low. Both are
asserted asynchronously and released through synchronizers, ``rst_n`` also
through a second synchronizer on ``reg_clk`` that clears ``reg_ack``. The
rules for the top are the interface's (section Resets):

- Each reset is held low for at least 200 ns.
- Both clocks run during reset.
- Sample 0 is taken at the third rising edge of ``clk`` after ``rst_n``
  rises, with ``rst_n`` rising at least 1 ns before the first of those edges.
- With ``test_mode`` high the synchronizers are bypassed, so the resets
  reach every clear pin directly and must stay inactive while the chains
  shift.

The SDCs bound each reset from its port by one period of its mode's clock,
with no hold check. The Liberty views therefore give ``rst_n`` setup arcs to
``clk`` and ``reg_clk``, ``reg_rst_n`` a setup arc to ``reg_clk``, and
neither a hold arc.

Test
----

``test_mode`` and ``scan_en`` are static pins, tied low in normal operation.
Mode shift holds both high. ``clk`` then runs at 20 MHz, the clock mux hands
``reg_front`` to ``clk``, every flop loads its scan input and the SRAMs are
deselected. The scan ports get 40% of the shift period on each side.

.. list-table::
   :header-rows: 1

   * - Ports
     - Chains
     - Length
     - Run
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - 8
     - 1,022 flops each (8,176 in all)
     - round-6 (revision B on round-6: 1,023 in chain 1 and 1,034 in
       chain 2), shift simulation of the final netlist

Every clock gate is ``sdlclkp`` with its test enable on ``scan_en``. In the
Liberty views (mode func) ``test_mode`` and ``scan_en`` carry no arcs,
because case analysis holds them.

Supply
------

The block's grid has met1 rails (0.48 um) on the cell rows, met4 straps
(1.6 um, pitch 27.14 um) over the standard cells and met5 straps (1.6 um,
pitch 27.2 um, ``VDD`` and ``VSS`` alternating every 13.6 um) over the
whole block. The met5 straps drop onto the met4 rings of the SRAMs
(``vccd1`` and ``vssd1``) and run to the west and east die edges. Their ends
there are the block's supply pins, 166 for ``VDD`` and 168 for ``VSS``. The
chip grid must meet the straps at both edges.

IR drop is judged by sign-off with the supplies ideal at every strap end on
met5 and nowhere else. A top that feeds fewer ends, or one edge only, will
see more drop than the figures here.

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Figure
     - round-6 (revision B on round-6 the same)
     - Assumptions
   * - Static IR drop, worst
     - 12.1 mV, or 0.67% on ``VDD`` and on ``VSS``
     - Supplies ideal at the 166 ``VDD`` and 168 ``VSS`` strap ends, at the
       power below. The specification's limit is 3% per rail.
   * - Power
     - 210.3 mW, an estimate, of which 98.3 mW in the SRAMs and 23.2 mW
       in the clock
     - Workload bench run at tt. Each SRAM is given the specification's 8
       mW, which sign-off adds to the SRAM Liberty's own power (about 4 mW).

Timing
------

The SRAM kit has a typical Liberty view only, and the same view is used at
every corner. The SDCs derate the SRAM cell delays by 10% (0.90 early, 1.10
late) against 5% for the rest. Every figure that rests on SRAM timing is an
estimate.

Sign-off on round-6 found no failing path. Worst slack in ns:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup, func
     - Hold, func
     - Hold, shift
   * - ss_100C_1v60
     - +0.374
     - +0.375
     - +0.375
   * - tt_025C_1v80
     - +3.461
     - +0.123
     - +0.123
   * - ff_n40C_1v95
     - +4.467
     - +0.052
     - +0.052

On round-6 the worst setup path in func at ss runs inside the carrier lane
(``u_derotate/k1_sum_4[15]`` to ``u_derotate/z_i[7]``, +0.374 ns). Its logic
depth and a launch 0.36 ns after its capture limit it. At tt and ff the
worst runs from ``tx_ready`` to the stream's count register (+3.461 and
+4.467 ns). Neither touches an SRAM. In shift the worst setup path at ss
starts at bank 3's ``dout1[13]`` (+20.945 ns). On eco-1's revision A
hand-off build the worst setup path in func through an SRAM read
(``dout1`` to ``u_history_read``) had +1.712 ns at ss, and the worst into an
SRAM pin +3.111 ns. Those two were measured on eco-1 and not measured again
on round-4 or round-6, and they are estimates. No port path enters or
leaves an SRAM, so the Liberty views do not rest on the SRAM's timing, only
on its clock pin load.

Hand-off views
--------------

``make handoff REVISION=a`` (or ``b``) builds the views into
``build/handoff/a`` from the final database of the flow variant ``round``
(``revb_eco`` for revision B). ``HANDOFF_ODB`` and ``HANDOFF_VARIANT`` point
it at another database. Every OpenROAD session runs with four threads. The
views are checked after they are built, and ``MANIFEST.tsv`` then lists every
file with its size and SHA-256. The views are not committed.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content and how it is made
   * - ``ddc_rx.gds``
     - copy of the flow's final GDS
   * - ``ddc_rx.lef``
     - ``write_abstract_lef -bloat_occupied_layers``: size, all 152 pins,
       and every layer from the wells to met5 obstructed over the outline
   * - ``ddc_rx_CORNER.lib``
     - ``write_timing_model`` at ss_100C_1v60, tt_025C_1v80 and
       ff_n40C_1v95, mode func, one corner loaded per session, with
       ``VDD`` and ``VSS`` then rewritten as supply pins
   * - ``ddc_rx.v``
     - ``write_verilog`` without supplies and without fill, tap, decap and
       diode cells
   * - ``ddc_rx_pg.v``
     - ``write_verilog -include_pwr_gnd``, every instance
   * - ``ddc_rx_CORNER.spef``
     - ``extract_parasitics`` on the final database with the PDK's OpenRCX
       rules, max at ss, nom at tt and min at ff
   * - ``ddc_rx_MODE.sdc``
     - the mode's SDC (func, shift and the flow's), read with all three
       corners and their SPEF loaded and written back by ``write_sdc``. The
       flow's SDC leaves the test pins free and is there for reference.
       func and shift are the sign-off modes.

Choices behind the views:

- The abstract is bloated. On eco-1's database, without the option its
  shapes still covered 98% of the block on met1, met3, met4 and met5 and
  77% on met2, so the top would gain no useful routing, and the file was
  23.6 MB of mostly well shapes against 38 kB.
- Each timing model is written in a session with one corner. With all three
  loaded, the fast view of eco-1 came out with slow-corner clock-to-output
  delays (``tx_valid`` 5.30 ns, against 1.89 ns written alone and 5.20 ns in
  the ss view).
- The models are written without driving cells on any port, because
  ``write_timing_model`` counts a port's driver into its arcs. On eco-1's
  data ports a ``buf_2`` took 0.04 to 0.26 ns off the hold arcs at ss, which
  would hide hold misses at the top. The models hold no derate and no clock
  uncertainty. A model written after removing the SDC's derates came out
  identical. The top applies its own.
- ``write_timing_model`` writes the supplies as plain input pins, so the
  build rewrites them. Each view gets a ``voltage_map`` for ``VDD`` at its
  corner's voltage (1.60, 1.80 and 1.95 V at ss, tt and ff, as its
  ``nom_voltage``) and for ``VSS`` at 0 V, two ``pg_pin`` groups
  (``primary_power`` and ``primary_ground``, each with its ``voltage_name``),
  and ``related_power_pin`` and ``related_ground_pin`` on every signal pin,
  as the sky130_fd_sc_hd libraries have them. Nothing else in the file
  changes. The rewrite stops the build if the library's ``nom_voltage`` is
  not the corner's or if a supply is not the bare input pin it expects.
- The SPEF uses the rules that sign-off uses for its corners (max RC at the
  slow corner, min at the fast one), not the flow's single nominal rule
  file, with the PDK's nominal via resistances in place of the flow's (via3
  3.41 ohm, via4 0.38 ohm). Read with the written func SDC, the three SPEFs
  of handoff-4 gave setup +0.374, +3.463 and +4.462 ns and hold +0.375,
  +0.123 and +0.052 ns at ss, tt and ff, within 5 ps of round-6's sign-off
  run (setup 3.463 against 3.461 ns at tt and 4.462 against 4.467 ns at ff).
- The SDCs are written out rather than copied, so they need neither the
  sign-off helper that the project's SDCs source nor the flow's variables,
  and their reference pins are fixed for this layout.

The check after the build reads every view back and fails the target on
any miss. On each revision all 74 items passed (handoff-5, on round-6):

- The GDS is identical to the flow's.
- The LEF, read by OpenROAD, has the die size and the design's 152 pins,
  each with a shape and the right use.
- Each Liberty view reads into OpenROAD without a warning and has the 150
  signal pins, each related to ``VDD`` and ``VSS``. The two supplies are
  ``pg_pin`` groups of the right type, which OpenROAD reads as power and
  ground, at the voltage of the corner's sky130_fd_sc_hd library in both
  ``nom_voltage`` and ``voltage_map``, and no arc names them. ``clk`` and
  ``reg_clk`` are clocks with a tree inside the period, setup and hold arcs
  on every data input (setup only on the resets, none on the held test
  pins), a clock-to-output arc on every output, and every constraint within
  its clock's period.
- Clock-to-output and tree delays grow from ff to tt to ss.
- Both netlists read into Yosys with ``hierarchy -check``. In revision A's
  views of handoff-4 the powered one has the database's 527,994 instances
  and 152 port bits, and the other, without fill, tap, decap and diode
  cells, has 66,251 instances and 150 port bits.
- Each SPEF holds all the nets with two or more terminals, 72,864 in
  revision A's views of handoff-4.
- Each mode's SDC reads with each corner's SPEF, with unmatched names as
  errors and no partly annotated driver.

The check was run once on a folder of bad views made from eco-1's: a LEF
without ``scan_out[3]``, an ss view without the hold arc of ``adc_valid``, an
ff view written with all three corners loaded, a tt SPEF without one net and
a powered netlist without one tap cell. It reported all five and exited 1. A
truncated netlist, given to the check's Yosys step, stopped it with Yosys's
syntax error and exit 1. On the views of handoff-4, whose supplies were plain
pins, the supply items failed five times in each corner (15 in all), and an
ss view with one arc related to ``VDD`` and one misspelled timing type failed
the supply arc and warning items. Each run exited 1.

Known limits of the views:

- The check arcs are single values, so they do not vary with the slew at the
  pin, and the ports were ideal edges when they were written.
- The SPEF carries a date, so its hash changes from build to build.

Spare cells
-----------

The staged flow's layouts carry 546 spare cells in 42 clusters (release
1.1's layout has none). Each cluster holds 13 cells: a ``conb_1`` tie,
two ``inv_2``, two ``nand2_1``, two ``nor2_1``, an ``a21oi_1``, an
``o21ai_1``, a ``mux2_1``, a ``buf_2`` and two ``sdfrtp_1`` scan flops. The
gates' inputs are tied and the gates and tie nets are ``dont_touch``. The
flops have D, SCD and SCE tied low and RESET_B tied high, hang on ``clk``'s
leaves, leave Q open and are on no scan chain. Names follow
``spare_<cluster>_<n>``; the cluster letter gives the region (c corridor,
n north strip, s south region). For any point of the core,
``scripts/nearest_spare.tcl`` lists the nearest spare of each kind and its
distance.

The table below gives each cluster's extent after legalization on run
staged-5's final layout (``make staged`` at commit 3bea2a0). It is
generated by ``scripts/spare_table.tcl`` (``ODB=... OUT=...``) and is to be
generated again from the released layout.

.. list-table::
   :header-rows: 1

   * - Cluster
     - Region
     - x (um)
     - y (um)
     - Cells
   * - ``spare_c01``
     - corridor
     - 181.24 to 197.34
     - 1400.80 to 1408.96
     - 13
   * - ``spare_c02``
     - corridor
     - 507.84 to 528.08
     - 1398.08 to 1408.96
     - 13
   * - ``spare_c03``
     - corridor
     - 840.88 to 864.34
     - 1400.80 to 1411.68
     - 13
   * - ``spare_c04``
     - corridor
     - 1175.30 to 1195.54
     - 1398.08 to 1411.68
     - 13
   * - ``spare_c05``
     - corridor
     - 1507.42 to 1527.66
     - 1398.08 to 1411.68
     - 13
   * - ``spare_c06``
     - corridor
     - 1840.46 to 1856.56
     - 1400.80 to 1411.68
     - 13
   * - ``spare_c07``
     - corridor
     - 2172.58 to 2202.48
     - 1400.80 to 1411.68
     - 13
   * - ``spare_c08``
     - corridor
     - 2504.70 to 2528.62
     - 1398.08 to 1411.68
     - 13
   * - ``spare_c09``
     - corridor
     - 2836.36 to 2864.88
     - 1403.52 to 1408.96
     - 13
   * - ``spare_c10``
     - corridor
     - 1674.86 to 1696.94
     - 1395.36 to 1411.68
     - 13
   * - ``spare_c11``
     - corridor
     - 2001.92 to 2024.92
     - 1400.80 to 1411.68
     - 13
   * - ``spare_c12``
     - corridor
     - 2330.82 to 2360.26
     - 1400.80 to 1411.68
     - 13
   * - ``spare_c13``
     - corridor
     - 1340.90 to 1361.14
     - 1398.08 to 1411.68
     - 13
   * - ``spare_n01``
     - north strip
     - 184.46 to 201.48
     - 2148.80 to 2156.96
     - 13
   * - ``spare_n02``
     - north strip
     - 517.50 to 533.14
     - 2148.80 to 2156.96
     - 13
   * - ``spare_n03``
     - north strip
     - 848.70 to 865.26
     - 2148.80 to 2156.96
     - 13
   * - ``spare_n04``
     - north strip
     - 1178.52 to 1206.58
     - 2151.52 to 2156.96
     - 13
   * - ``spare_n05``
     - north strip
     - 1512.02 to 1530.42
     - 2151.52 to 2159.68
     - 13
   * - ``spare_n06``
     - north strip
     - 1842.30 to 1859.32
     - 2146.08 to 2156.96
     - 13
   * - ``spare_n07``
     - north strip
     - 2175.34 to 2200.18
     - 2146.08 to 2156.96
     - 13
   * - ``spare_n08``
     - north strip
     - 2506.54 to 2531.38
     - 2151.52 to 2156.96
     - 13
   * - ``spare_n09``
     - north strip
     - 2836.82 to 2857.52
     - 2151.52 to 2159.68
     - 13
   * - ``spare_n10``
     - north strip
     - 2005.14 to 2036.88
     - 2148.80 to 2159.68
     - 13
   * - ``spare_n11``
     - north strip
     - 1548.36 to 1569.52
     - 2053.60 to 2067.20
     - 13
   * - ``spare_s01``
     - south region
     - 1176.68 to 1199.68
     - 214.88 to 220.32
     - 13
   * - ``spare_s02``
     - south region
     - 1508.80 to 1531.80
     - 212.16 to 220.32
     - 13
   * - ``spare_s03``
     - south region
     - 1840.46 to 1863.46
     - 209.44 to 225.76
     - 13
   * - ``spare_s04``
     - south region
     - 2168.44 to 2195.58
     - 209.44 to 220.32
     - 13
   * - ``spare_s05``
     - south region
     - 2504.70 to 2521.72
     - 212.16 to 220.32
     - 13
   * - ``spare_s06``
     - south region
     - 2836.36 to 2852.92
     - 212.16 to 220.32
     - 13
   * - ``spare_s07``
     - south region
     - 1182.20 to 1200.14
     - 584.80 to 595.68
     - 13
   * - ``spare_s08``
     - south region
     - 1508.34 to 1531.80
     - 582.08 to 592.96
     - 13
   * - ``spare_s09``
     - south region
     - 1840.46 to 1862.54
     - 584.80 to 595.68
     - 13
   * - ``spare_s10``
     - south region
     - 2174.88 to 2197.42
     - 582.08 to 592.96
     - 13
   * - ``spare_s11``
     - south region
     - 2506.08 to 2524.94
     - 584.80 to 592.96
     - 13
   * - ``spare_s12``
     - south region
     - 2834.52 to 2856.14
     - 582.08 to 595.68
     - 13
   * - ``spare_s13``
     - south region
     - 1679.46 to 1696.94
     - 582.08 to 592.96
     - 13
   * - ``spare_s14``
     - south region
     - 2008.36 to 2029.98
     - 584.80 to 592.96
     - 13
   * - ``spare_s15``
     - south region
     - 1837.70 to 1862.54
     - 399.84 to 410.72
     - 13
   * - ``spare_s16``
     - south region
     - 1679.92 to 1696.94
     - 397.12 to 408.00
     - 13
   * - ``spare_s17``
     - south region
     - 2008.82 to 2029.06
     - 397.12 to 410.72
     - 13
   * - ``spare_s18``
     - south region
     - 2828.54 to 2856.14
     - 598.40 to 612.00
     - 13

Weaknesses
----------

From the project's list of weaknesses not yet answered by a test:

- The delay-loop integrator's upper clamp is not reached by any case.
- A change of the integrator's clamp decision threshold alone, by one, is not
  caught; it differs only when the sum lands exactly one past the bound.
- The bench's check that overlapping resets withdraw a request depends on the
  core counting as in reset until sample 0, as the interface now states.
- The bench allows a hop's lock bits 128 samples to reach ``CSTATUS``; the
  interface gives no bound.
- The four-state start-up check cannot see a missing reset on a flop whose
  input is known while the core is in reset, since the clock runs during
  reset (shown with ``tx_valid`` in route-1).

From the project's status and the run records:

- One mutant, the load enable of ``rfft16``'s strobe offset, is taken to be
  equivalent after a 200,000-cycle differential run, without a proof.
- 36 compare points of ``wola_weight`` that synthesis reshaped rest on
  sign-off's random runs from reset, not on the proof.
- Timing, power and IR figures that involve the SRAMs rest on the kit's
  typical-only view and are estimates.
- The ``clk`` tree meets the plan's 4 ns of insertion at ss by only
  0.093 ns (3.907 ns, round-6). Its skew at ss, 0.320 ns on round-6 and
  0.344 ns on revision B on round-6, meets the plan's 0.5 ns but misses
  its 0.3 ns aim.
- Hold margins are thin. The worst is +0.052 ns at ff, in func and in
  shift, on both revisions on round-6 (``u_tx_stream/buffer[301]`` to the
  scan input of ``u_tx_stream/buffer[511]``).
- The repair round's chain-start swap split scan chain 5: 33 flops ended
  nowhere, and only the project's shift simulation saw it, since sign-off
  does not trace chains. The chain round after it mends such a split by
  script (run record round-3).
- Sign-off's DRC did not check density (round-6, both revisions).
- In route-1 the detailed router reported one met1 short on the ground rail
  of the first row above the keep-out, which neither ``routing`` nor ``drc``
  reported. eco-1's route ended with no router violation.
