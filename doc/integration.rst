Integration notes for ddc_rx
============================

``ddc_rx`` is a hard block on sky130hd: one flat level of standard cells
with eight ``sky130_sram_2kbyte_1rw1r_32x512_8`` macros, a die of
3047.50 x 2292.96 um and a core inset by 10.12 um (x) and 10.88 um (y). It
runs on ``clk`` at 76.8 MHz and on ``reg_clk`` at 25 MHz, and is supplied by
one ``VDD`` and one ``VSS`` net at 1.8 V. The views for revision A are
built from the final database of run staged-11, the staged flow's layout of
the RTL with the 21-word carrier stream. Those of revision B are built from
the ECO on it. Figures below name the run that made them.

``signoff run`` on run staged-11's layout ends ``SIGNOFF PASS ddc_rx: 28
passed``, with ``lock``, ``frozen``, ``rebuilt``, ``levels``, ``faults`` and
``record`` not applicable. ``lock`` compared nothing because the run's
checkout had no locked files beside it. Run on its own in the repository,
the ``lock`` check passes (0 of 1 locked files missing or changed). The
sign-off run was not a ``--release`` run, and its ``record`` check wrote
the new figures without comparing them. On revision B's layout (the ECO on
staged-11) ``signoff run`` ends ``SIGNOFF PASS ddc_rx_revb: 29 passed``, ``frozen`` included,
with ``lock``, ``rebuilt``, ``levels``, ``faults`` and ``record`` not
applicable. It was not a ``--release`` run either. The project's own clock
report passes on both layouts at every corner, in func and in shift (see
Clocks).

Release 1.1 shipped both revisions on run round-6's layout, and release 1.0
on round-4's. Both were built from the RTL with the 16-word carrier stream,
by the base flow and post-route rounds. The pins and the macros are where
they were in those releases, but the netlist, the clock tree and every
timing figure are new, so a top built against release 1.1's views must take
these views whole.

Pins
----

Signal pins are placed by the floorplan script on routing tracks, as the
plan lays them out (plan, section Floorplan). The table is read from the
final database of run staged-11 by query, and it is the same as on eco-1.
Positions are pin centres in um from the die origin.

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
     - every core flop and the SRAMs (8,289 register and SRAM clock pins
       on staged-11, and the 92 spare flops)
   * - ``reg_clk``
     - func
     - 40.0
     - ``reg_front`` and its reset synchronizer (81 register clock pins on
       staged-11), through the clock mux
   * - ``clk``
     - shift
     - 50.0
     - every flop, ``reg_front`` included through the clock mux

``reg_clk`` is asynchronous to ``clk``. The two domains exchange levels
through two-flop synchronizers and held words (plan, section Clocks, resets
and modes), so the top needs no timing relation between the clocks.

The table below gives the insertion delay at the register and SRAM clock
pins in mode func. It comes from the project's clock report on run
staged-11's layout, with sign-off's extracted parasitics, the SDC's 5%
derates and a ``buf_2`` driving the port. The report leaves the spare flops
out. The ``clk`` tree is the plan's designed tree, built by the staged flow
on the placed design and balanced on extraction after the route. Tree tuning
stages follow the last padding pass (``staged-eco5``, two rounds, and
``staged-eco6``, one round, both ``flow/staged/tree_tune.tcl``). On the
extraction at ss they swap the masters of tree buffers, padding cells and
clock gates, and take out or push down padding cells, to draw every ``clk``
register and SRAM clock pin into a narrow window below 4 ns.

At ss the ``clk`` tree meets the plan's 4 ns of insertion. Its latest pin
comes at 3.968 ns and its earliest at 3.695 ns. Its skew, 0.273 ns, meets
the plan's 0.5 ns goal, its 0.3 ns aim and the clock report's limit of
0.32 ns (``reg_clk`` is held to 0.5 ns). No register clock pin is over the
report's slew limit at any corner, so the report passes at every corner,
in func and in shift.

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - Insertion (ns)
     - Mean (ns)
     - Skew (ns)
     - Worst clock-pin slew (ns)
   * - ``clk``, ss
     - 3.695 to 3.968
     - 3.845
     - 0.273
     - 0.220
   * - ``clk``, tt
     - 2.059 to 2.254
     - 2.179
     - 0.195
     - 0.137
   * - ``clk``, ff
     - 1.364 to 1.508
     - 1.451
     - 0.144
     - 0.102
   * - ``reg_clk``, ss
     - 1.445 to 1.926
     - 1.769
     - 0.481
     - 0.158
   * - ``reg_clk``, tt
     - 0.788 to 1.029
     - 0.942
     - 0.240
     - 0.102
   * - ``reg_clk``, ff
     - 0.525 to 0.673
     - 0.617
     - 0.148
     - 0.076

In shift, ``clk`` reaches the same pins at the same times. Through the clock
mux it reaches ``reg_front``'s registers at 3.333 to 3.815 ns at ss (mean
3.658 ns, staged-11). On revision B the clock report passes in the same
way, over 8,302 ``clk`` pins (its 13 new flops included). Its figures are
revision A's, with the same means and slews at every corner, except that at
tt and ff the earliest ``clk`` pin comes 1 ps later (2.060 and 1.365 ns),
which takes 1 ps off the skew. In shift ``reg_front``'s registers are
reached up to 2 ps later (3.335 to 3.816 ns at ss).

The Liberty views carry the tree as ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs. They differ from the table because they have
no derate and no port driver. In revision A's views of run handoff-9, built
from staged-11 (rising edge):

.. list-table::
   :header-rows: 1

   * - View
     - ``clk`` (ns)
     - ``reg_clk`` (ns)
   * - ss_100C_1v60
     - 3.329 to 3.589
     - 1.177 to 1.636
   * - tt_025C_1v80
     - 1.855 to 2.040
     - 0.640 to 0.869
   * - ff_n40C_1v95
     - 1.227 to 1.364
     - 0.426 to 0.567

In revision B's views of the same run the tree arcs are revision A's,
except that the earliest ``clk`` arc comes up to 1 ps later at tt
(1.856 ns) and at ff (1.228 ns). The ``clk`` arcs of release 1.1's views
(round-6) ended at 3.531 ns at ss, so a top that was balanced to earlier
views must be balanced again to these.

Port budgets count from the mean clock arrival at the block's registers, not
from the clock pin. The SDCs express this with ``-reference_pin`` on a
register clock pin that sits near the mean at every corner. The budgets
themselves are the plan's (section Timing plan). On staged-11, sign-off's
``clocks`` check puts each of the 82 ``clk`` port registers in func within
0.143 ns of the mean at ss (``u_tx_stream/write_ptr[4]``), 0.069 ns at tt
and 0.049 ns at ff, where sign-off allows 0.5 ns. The 75 ``reg_clk`` port
registers lie within 0.308 ns of their mean at ss
(``u_reg_front/req_level``), where sign-off allows 1.2 ns. In shift the
largest is 0.486 ns at ss (``u_reg_front/req_level``, against 1.5 ns), and
that is the port skew figure that sign-off reports for staged-11. Revision
B's port registers lie within 1 ps of these figures (0.485 ns in shift).
The ``scan_in`` and ``scan_out`` budgets hold in func too.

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
     - 1,044 flops in chains 0 to 2 and 4 to 6, 1,045 in chains 3 and 7
       (8,354 in all)
     - staged-11, shift simulation of the final netlist
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - 8
     - 1,057 flops in chain 2, the others as on staged-11 (8,367 in all)
     - revision B on staged-11

The 92 spare flops are on no chain. Every clock gate is ``sdlclkp`` with its
test enable on ``scan_en``. In the Liberty views (mode func) ``test_mode``
and ``scan_en`` carry no arcs, because case analysis holds them.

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
   :widths: 24 26 24 26

   * - Figure
     - staged-11
     - Revision B on staged-11
     - Assumptions
   * - Static IR drop, worst
     - 11.6 mV (0.65%) on ``VDD``, 11.5 mV (0.64%) on ``VSS``
     - 11.6 mV (0.65%) on ``VDD``, 11.5 mV (0.64%) on ``VSS``
     - Supplies ideal at the 166 ``VDD`` and 168 ``VSS`` strap ends, at the
       power below. The specification's limit is 3% per rail.
   * - Power
     - 207.4 mW, an estimate, of which 98.2 mW in the SRAMs and 25.1 mW
       in the clock
     - 207.5 mW, of which 98.2 mW in the SRAMs and 25.2 mW in the clock
     - Workload bench run at tt. Each SRAM is given the specification's 8
       mW, which sign-off adds to the SRAM Liberty's own power (about 4 mW).

Timing
------

The SRAM kit has a typical Liberty view only, and the same view is used at
every corner. The SDCs derate the SRAM cell delays by 10% (0.90 early, 1.10
late) against 5% for the rest. Every figure that rests on SRAM timing is an
estimate.

Sign-off on staged-11 found no failing path. Worst slack in ns (hold counts
register and SRAM pins, removal the reset pins):

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup, func
     - Setup, shift
     - Hold, func and shift
     - Removal, func
   * - ss_100C_1v60
     - +0.345
     - +21.467
     - +0.313
     - +0.279
   * - tt_025C_1v80
     - +3.261
     - +22.729
     - +0.115
     - +0.120
   * - ff_n40C_1v95
     - +4.336
     - +23.224
     - +0.036
     - +0.062

On staged-11 the worst setup path in func at ss runs from
``u_carrier_lane/u_correlator/entry[276]`` to
``u_carrier_lane/phase_lock[5]`` (+0.345 ns). At tt and ff it runs from the
input ``tx_ready`` to the stream's count register (``u_tx_stream/count[4]``).
Neither path touches an SRAM. In shift the worst setup path starts at bank
3's ``dout1[22]`` (+21.467 ns at ss). At ss the worst hold path, in func and
in shift, runs from ``u_history_read/rd_row[16]`` into bank 1's
``addr1[7]`` (+0.313 ns), so it rests on the SRAM's typical view. At tt and
ff it runs from ``u_carrier_lane/u_integrator/entry[143]`` to
``entry[171]``. The worst removal path at every corner runs from
``u_reg_reset/held`` to ``u_reg_front/reg_ack``, and the +0.279 ns at ss is
the hold figure that sign-off records there. The worst func setup path
through an SRAM read and the worst setup path into an SRAM pin were not
measured on staged-11. No port path enters or leaves an SRAM, so the Liberty
views do not rest on the SRAM's timing, only on its clock pin load.

Sign-off on revision B (the ECO on staged-11) reports the same worst paths.
Its figures round to revision A's except setup in func at ss (+0.346 ns).

Hand-off views
--------------

``make handoff REVISION=a`` (or ``b``) builds the views into
``build/handoff/a`` from the final database of the flow variant ``staged_eco``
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
  of revision A's views of run handoff-9 gave setup +0.345, +3.258 and
  +4.338 ns and hold +0.279, +0.115 and +0.036 ns (removal included) at
  ss, tt and ff, within 3 ps of staged-11's sign-off run (setup 3.258
  against 3.261 ns at tt and 4.338 against 4.336 ns at ff). Revision B's
  views gave the same figures, except setup at ss (+0.346 ns).
- The SDCs are written out rather than copied, so they need neither the
  sign-off helper that the project's SDCs source nor the flow's variables,
  and their reference pins are fixed for this layout.

The check after the build reads every view back and fails the target on
any miss. In run handoff-9 all 74 items passed on revision A's views and
all 74 on revision B's:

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
  views the powered one has the database's 530,720 instances and 152 port
  bits, and the other, without fill, tap, decap and diode cells, has 62,829
  instances and 150 port bits. In revision B's views they have 530,691 and
  62,856 instances.
- Each SPEF holds all the nets with two or more terminals, 68,936 in
  revision A's views and 68,963 in revision B's.
- Each mode's SDC reads with each corner's SPEF, with unmatched names as
  errors and no partly annotated driver.

The check was run once on a folder of bad views made from eco-1's: a LEF
without ``scan_out[3]``, an ss view without the hold arc of ``adc_valid``, an
ff view written with all three corners loaded, a tt SPEF without one net and
a powered netlist without one tap cell. It reported all five and exited 1. A
truncated netlist, given to the check's Yosys step, stopped it with Yosys's
syntax error and exit 1. On release 1.1's views of handoff-4, whose
supplies were plain pins, the supply items failed five times in each corner
(15 in all), and an ss view with one arc related to ``VDD`` and one
misspelled timing type failed the supply arc and warning items. Each run
exited 1.

Known limits of the views:

- The check arcs are single values, so they do not vary with the slew at the
  pin, and the ports were ideal edges when they were written.
- The SPEF carries a date, so its hash changes from build to build.

Spare cells
-----------

Run staged-11's layout carries 598 spare cells in 46 clusters: 13 in the
corridor, 12 in the north strip and 21 in the south region. Each cluster
holds 13 cells: a ``conb_1`` tie, two ``inv_2``, two ``nand2_1``, two
``nor2_1``, an ``a21oi_1``, an ``o21ai_1``, a ``mux2_1``, a ``buf_2`` and
two ``sdfrtp_1`` scan flops. The gates' inputs are tied and the gates and
tie nets are ``dont_touch``. The flops have D, SCD and SCE tied low and
RESET_B tied high, hang on ``clk``'s leaves, leave Q open and are on no scan
chain. Names follow ``spare_<cluster>_<n>``, and the cluster letter gives
the region (c corridor, n north strip, s south region). For any point of
the core, ``scripts/nearest_spare.tcl`` lists the nearest spare of each kind
and its distance. Release 1.1's layout had no spare cells.

The table below gives each cluster's extent after legalization on run
staged-11's final layout. It was generated from that database by
``scripts/spare_table.tcl`` (``ODB=... OUT=...``) and is to be generated
again from the released layout.

.. list-table::
   :header-rows: 1

   * - Cluster
     - Region
     - x (um)
     - y (um)
     - Cells
   * - ``spare_c01``
     - corridor
     - 169.74 to 187.68
     - 1400.80 to 1408.96
     - 13
   * - ``spare_c02``
     - corridor
     - 457.24 to 484.84
     - 1400.80 to 1408.96
     - 13
   * - ``spare_c03``
     - corridor
     - 756.24 to 776.48
     - 1398.08 to 1408.96
     - 13
   * - ``spare_c04``
     - corridor
     - 1059.38 to 1082.38
     - 1400.80 to 1411.68
     - 13
   * - ``spare_c05``
     - corridor
     - 1362.98 to 1385.98
     - 1398.08 to 1414.40
     - 13
   * - ``spare_c06``
     - corridor
     - 1661.06 to 1679.92
     - 1398.08 to 1411.68
     - 13
   * - ``spare_c07``
     - corridor
     - 1959.14 to 1982.14
     - 1400.80 to 1411.68
     - 13
   * - ``spare_c08``
     - corridor
     - 2255.38 to 2285.28
     - 1400.80 to 1411.68
     - 13
   * - ``spare_c09``
     - corridor
     - 2550.24 to 2573.70
     - 1398.08 to 1411.68
     - 13
   * - ``spare_c10``
     - corridor
     - 2853.38 to 2871.32
     - 1403.52 to 1411.68
     - 13
   * - ``spare_c11``
     - corridor
     - 1807.34 to 1830.34
     - 1398.08 to 1411.68
     - 13
   * - ``spare_c12``
     - corridor
     - 2106.34 to 2133.48
     - 1400.80 to 1411.68
     - 13
   * - ``spare_c13``
     - corridor
     - 1505.12 to 1527.20
     - 1398.08 to 1408.96
     - 13
   * - ``spare_n01``
     - north strip
     - 164.68 to 187.68
     - 2151.52 to 2156.96
     - 13
   * - ``spare_n02``
     - north strip
     - 465.98 to 483.92
     - 2151.52 to 2159.68
     - 13
   * - ``spare_n03``
     - north strip
     - 765.44 to 782.00
     - 2148.80 to 2156.96
     - 13
   * - ``spare_n04``
     - north strip
     - 1059.84 to 1084.68
     - 2151.52 to 2156.96
     - 13
   * - ``spare_n05``
     - north strip
     - 1359.30 to 1386.44
     - 2151.52 to 2156.96
     - 13
   * - ``spare_n06``
     - north strip
     - 1658.30 to 1675.78
     - 2148.80 to 2156.96
     - 13
   * - ``spare_n07``
     - north strip
     - 1956.84 to 1981.68
     - 2146.08 to 2156.96
     - 13
   * - ``spare_n08``
     - north strip
     - 2255.84 to 2275.62
     - 2151.52 to 2159.68
     - 13
   * - ``spare_n09``
     - north strip
     - 2558.98 to 2575.08
     - 2148.80 to 2156.96
     - 13
   * - ``spare_n10``
     - north strip
     - 2852.92 to 2878.68
     - 2151.52 to 2156.96
     - 13
   * - ``spare_n11``
     - north strip
     - 1806.88 to 1828.50
     - 2146.08 to 2162.40
     - 13
   * - ``spare_n12``
     - north strip
     - 1546.98 to 1574.12
     - 2053.60 to 2064.48
     - 13
   * - ``spare_s01``
     - south region
     - 1062.60 to 1081.92
     - 214.88 to 223.04
     - 13
   * - ``spare_s02``
     - south region
     - 1362.52 to 1379.54
     - 212.16 to 220.32
     - 13
   * - ``spare_s03``
     - south region
     - 1658.76 to 1683.14
     - 212.16 to 220.32
     - 13
   * - ``spare_s04``
     - south region
     - 1956.84 to 1986.74
     - 209.44 to 220.32
     - 13
   * - ``spare_s05``
     - south region
     - 2255.38 to 2278.38
     - 214.88 to 220.32
     - 13
   * - ``spare_s06``
     - south region
     - 2554.84 to 2572.78
     - 214.88 to 223.04
     - 13
   * - ``spare_s07``
     - south region
     - 2853.84 to 2881.44
     - 214.88 to 220.32
     - 13
   * - ``spare_s08``
     - south region
     - 1060.76 to 1089.74
     - 587.52 to 592.96
     - 13
   * - ``spare_s09``
     - south region
     - 1359.30 to 1375.86
     - 584.80 to 592.96
     - 13
   * - ``spare_s10``
     - south region
     - 1657.84 to 1680.38
     - 582.08 to 592.96
     - 13
   * - ``spare_s11``
     - south region
     - 1957.76 to 1984.44
     - 582.08 to 592.96
     - 13
   * - ``spare_s12``
     - south region
     - 2259.06 to 2278.84
     - 582.08 to 592.96
     - 13
   * - ``spare_s13``
     - south region
     - 2554.38 to 2573.24
     - 587.52 to 595.68
     - 13
   * - ``spare_s14``
     - south region
     - 2846.48 to 2870.86
     - 584.80 to 592.96
     - 13
   * - ``spare_s15``
     - south region
     - 1807.34 to 1834.94
     - 584.80 to 595.68
     - 13
   * - ``spare_s16``
     - south region
     - 2106.34 to 2124.28
     - 584.80 to 592.96
     - 13
   * - ``spare_s17``
     - south region
     - 1658.76 to 1678.08
     - 402.56 to 410.72
     - 13
   * - ``spare_s18``
     - south region
     - 1959.14 to 1984.44
     - 397.12 to 410.72
     - 13
   * - ``spare_s19``
     - south region
     - 1805.50 to 1834.94
     - 394.40 to 408.00
     - 13
   * - ``spare_s20``
     - south region
     - 2101.28 to 2124.28
     - 399.84 to 408.00
     - 13
   * - ``spare_s21``
     - south region
     - 2706.64 to 2729.64
     - 584.80 to 592.96
     - 13

Weaknesses
----------

From the project's list of weaknesses not yet answered by a test:

- The delay-loop integrator's upper clamp is not reached by any case.
- A change of the integrator's clamp decision threshold alone, by one, is not
  caught; it differs only when the sum lands exactly one past the bound.
- The bench's check that overlapping resets withdraw a request depends on the
  core counting as in reset until sample 0, as the interface now states.
- The bench allows a hop's lock bits 128 samples to reach ``CSTATUS``, where
  the interface gives ``8h + c + 33``.
- The four-state start-up check cannot see a missing reset on a flop whose
  input is known while the core is in reset, since the clock runs during
  reset (shown with ``tx_valid`` in route-1).

From the project's status, sign-off and the run records:

- One mutant, the load enable of ``rfft16``'s strobe offset, is taken to be
  equivalent after a 200,000-cycle differential run, without a proof.
- Sign-off's mutant run on staged-11 leaves one control mutant alive:
  ``u_tx_stream.tx_valid`` stuck at 1 in the logic of ``u_tx_stream.full``.
  The project's formal proof of the stream's control (``make test-formal``)
  shows that the full flag equals ``count == 20`` alone, so the mutant is
  equivalent; that proof does not model scan shift.
- Compare points of ``wola_weight`` that synthesis reshaped rest on
  sign-off's 20,000 random cycles, not on the proof (36 on staged-11, 30 on
  revision B on it).
- Timing, power and IR figures that involve the SRAMs rest on the kit's
  typical-only view and are estimates.
- Hold margins are thin. The worst is +0.036 ns at ff, in func and in
  shift, on staged-11 and on revision B on it
  (``u_carrier_lane/u_integrator/entry[143]`` to
  ``u_carrier_lane/u_integrator/entry[171]``).
- Sign-off does not trace scan chains, so the project's shift simulation is
  their only check. In release 1.1's post-route rounds a chain-start swap
  split scan chain 5, and only that simulation saw it (run record round-3).
- Sign-off's DRC did not check density (staged-11 and revision B on it).
- In route-1 the detailed router reported one met1 short on the ground rail
  of the first row above the keep-out, which neither ``routing`` nor ``drc``
  reported. On staged-11 sign-off's ``routing`` check found 0 router
  violations and 0 shorts.
