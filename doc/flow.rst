Implementation flow
===================

``ddc_rx`` is built by OpenROAD-flow-scripts on sky130hd in named stages.
Each stage reads the database of the stage before it, writes its own, and
runs again only when the content of its inputs changed (a content stamp
beside its output, ``flow/stage.sh``). A stage never replaces what an
earlier stage built, and no stage after the first detailed route routes
every net again. The flow lives in ``flow/staged/`` (configuration
``flow/staged/config.mk``, which reads the base settings of
``flow/config.mk``) and runs in the variants ``staged`` (to the detailed
route) and ``staged_eco`` (the post-route stages, fill and GDS).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Target
     - Reads
     - Writes
   * - Synthesis, floorplan, grid
     - ``staged-synth``
     - RTL, ``flow/constraints/ddc_rx.sdc``
     - ``1_2_yosys.v``, ``2_floorplan.odb``
   * - Global placement
     - ``staged-gp``
     - ``2_floorplan.odb``
     - ``3_3_place_gp.odb``
   * - Placement
     - ``staged-place``
     - ``3_3_place_gp.odb``
     - ``3_place.odb``
   * - Clock tree
     - ``staged-cts``
     - ``3_place.odb``
     - ``4_cts.odb``
   * - Global route
     - ``staged-grt``
     - ``4_cts.odb``
     - ``5_1_grt.odb``, ``route.guide``
   * - Detailed route
     - ``staged-route``
     - ``5_1_grt.odb``
     - ``5_2_route.odb``
   * - Tree ECO
     - ``staged-eco1``
     - ``5_2_route.odb``
     - ``eco1_end.odb``
   * - Repair ECO
     - ``staged-eco2``
     - ``eco1_end.odb``
     - ``eco2_end.odb``
   * - Last repair ECO
     - ``staged-eco3``
     - ``eco2_end.odb``
     - ``eco3_end.odb``
   * - Last padding pass
     - ``staged-eco4``
     - ``eco3_end.odb``
     - ``eco4_end.odb``
   * - Tree tuning
     - ``staged-eco5``
     - ``eco4_end.odb``
     - ``eco5_end.odb``
   * - Last tree tuning
     - ``staged-eco6``
     - ``eco5_end.odb``
     - ``eco6_end.odb``
   * - Fill, report, GDS
     - ``staged-finish``
     - ``eco6_end.odb``
     - ``6_final.odb``, ``6_final.gds``

``make staged`` runs them in order. To restart from a stage, remove its
stamp (``*.stamp`` beside its output) or change one of its inputs; the
stages after it then follow, since their start database changed. Every
stage runs on 12 threads (``STAGED_CORES``), so that a rebuild repeats
exactly.

Synthesis, floorplan and grid
-----------------------------

These are the base flow's steps with its settings, unchanged: Yosys with
kept hierarchy and without its generic ABC pass, the fixed outline from
``flow/outline.tcl``, macro places from ``flow/floorplan.tcl``, taps and the
grid. Global placement with scan stitching by location
(``flow/scan_stitch.tcl``) gives the base flow's database exactly.

Placement
---------

The ORFS resize step runs with two hooks of its own.

Spare cells (``flow/staged/spares.tcl``, before the first repair) are
placed after global placement: 42 clusters of 13 cells (a ``conb_1`` tie,
two ``inv_2``, two ``nand2_1``, two ``nor2_1``, ``a21oi_1``, ``o21ai_1``,
``mux2_1``, ``buf_2`` and two ``sdfrtp_1`` flops), on a 332 um pitch over the
corridor, the north strip and the south region, with extra clusters over
``carrier_lane``, ``reg_file``, ``tx_stream`` and ``history_read``. Gate
inputs, flop ``D``, ``SCD`` and ``SCE`` are tied low and ``RESET_B`` high.
Gates, ties and tie nets are ``dont_touch``. The flops hang on ``clk`` and
join the clock tree as ungated sinks, and stay off the scan chains.
``scripts/nearest_spare.tcl`` lists the nearest spare of each kind for a
point of the core.

The placement repair (``flow/staged/place_repair.tcl``, after
``repair_design``) takes the classes that release 1.1 repaired only after
routing:

- each SRAM read-data output gets a ``buf_4`` just outside the macro's halo
  at its pin, so the pin sees one short wire (the ``dout1`` capacitance
  misses);
- nets whose loads lie behind a macro row or the keep-out can get ``buf_8``
  repeaters every 500 um along the path that the router must take; this
  class is off (``PLACE_REPAIR_CROSSING = 0``), since its repeaters crowded
  the gaps between the banks at global route (run staged-1), and such nets
  are repaired on global-route parasitics instead;
- constant-held nets and wide-fanout nets get larger drivers or a driving
  buffer, and ``a222oi_1`` Booth-select cells still over 0.40 ns at ss are
  split into an ``a22o_1`` and an ``a21oi_1`` (977 of them in run
  staged-8; run staged-5 split those over 0.45 ns and kept one that
  sign-off read at 0.505 ns).

Nets are repaired to 0.3 ns at ss on the placement estimate, against the
SDC's 0.5 ns, since routed wires run longer than their Steiner trees.

Clock tree
----------

``flow/staged/cts.tcl`` replaces the stock tree step. It first renames the
scan port buffers and their nets without brackets (``scan_in_2_buffer``),
since sign-off's SPEF round trip does not find bracketed names again. It
then places the root
buffer at the ``clk`` pin and resizes the clock gates (``flow/pre_cts.tcl``),
then builds the plan's tree with ``flow/clock_tree.tcl``: one trunk
repeater along the write channel, the hub groups' buffers at the mouth of
the middle gap, each driving its net up the gap to the branch drivers at
the hub, a branch per T cluster, R and C clusters within each region, a
buffer of its own for every clock gate's registers. Each branch to the
north strip or along the corridor then has its T buffer moved to the
branch's entry (the point of its loads' x-span nearest the hub) and its
repeaters spaced evenly along its path, at most 800 um apart
(``flow/staged/branches.tcl``). The south region's branches then move to
taps beside the trunk repeater,
single-child buffers merge with their parents, a clock gate whose latest
pin lies past every ungated pin takes its T buffer's input net, and the
clock mux's driver goes to the hub net that clocks ``reg_front`` nearest
0.1 ns before the core in shift (``ct_trim``). The
tree is padded on placement parasitics to 0.05 ns below its latest pin
(``ct_pad``), and ``reg_clk`` gets a ``clkbuf_16`` beside its pin. Slew,
capacitance, setup and hold are then repaired with the tree's cells left in
place.

Global route
------------

``flow/staged/global_route.tcl`` replaces the stock step. The first route
must end without overflow (no ``-allow_congestion``). Repair runs on the
global route's parasitics with the clock nets held: ``repair_design``
without a slew margin, the tree's early nodes padded up to the 95th
percentile of its clock pins (``flow/staged/tree_rebalance.tcl``; each
level's padding is routed before the next level is timed, since a pad's net
without a route reads no wire), ``repair_timing``, antenna repair, a last
repair after the diodes, the drive repair below, and antenna rounds until
no macro pin is over its ratio.

The drive repair (``flow/staged/drive_repair.tcl``) takes the nets that
``repair_design`` leaves over the target of 0.40 ns at either flow corner:
nets whose driver the timer holds constant, which ``repair_design`` passes
over, and small gates that are slow into large inputs or behind a slow
input. Each of up to six rounds gives every such driver its next larger
size, or, for a register or a driver at its largest size, a ``buf_4``
beside it that takes the loads and grows in later rounds; a driver whose
input net is over the target waits for that net. A gate with one nearby
load and no larger size (the ``a222oi_1`` of the Booth selects) is left,
since a buffer there does not help. The target lies 0.1 ns under the
limit because the extraction at ss read a median 1.12 times the global
route's estimate on the pins that run staged-1's sign-off found slow. Each edit is routed
incrementally, and after every edit outside the resizer the parasitics are
estimated from placement and then from the global route again, since the
resizer refuses nets that such an edit left stale (``EST-0104``). The
reasons for each of these are in ``runs/grt_stops.rst``.

Detailed route
--------------

The ORFS detailed route on the global route's guides, once.

Post-route stages
-----------------

The post-route stages extract the routed database at ss, tt and ff with the kit's
rules, as sign-off does (``flow/eco_extract.tcl``), keep every unchanged
cell locked, and route globally and in detail only the nets whose pins
changed or moved, with antenna rounds (``flow/eco_route.tcl``).

- ``staged-eco1`` first mends the clock nets that the route left over
  0.47 ns at any corner, as the last repair stage's first pass does below
  but for clock nets alone (``flow/staged/clock_slew.tcl`` with
  ``CLOCK_SLEW_SIGNALS=0``), so that the balance sees the buffers that this
  adds. It then balances the tree in two passes. The first trims and
  pads it on the extraction (``flow/eco_tree.tcl`` with ``CT_REBALANCE``
  and ``CT_TRIM``): late clock gates take their T buffer's input net as in
  the tree stage, and every node is padded on the predicted arrivals to
  0.15 ns below the latest. Branches no longer leave their hub group for
  the trunk net, since that net now ends at the gap's mouth, 650 um from
  the branch drivers. In run staged-1 that
  prediction left 0.664 ns of skew on the next extraction (3.305 to
  3.969 ns at ss), since the placement and global-route estimates read the
  tree about 0.5 ns later than the extraction does. The second pass
  (``flow/staged/tree_pad.tcl``) therefore extracts the routed result
  again and only pads: each node whose latest pin lies more than 0.05 ns
  under the tree's latest pin gets delay cells for the difference, from
  the branches down, with the cells' delays measured on that extraction.
  It moves and removes nothing, so the latest pin and the insertion stay.
  Each pass routes only the nets it changed.
- ``staged-eco2`` repairs hold, slew and setup on the next extraction
  (``flow/eco_round.tcl``, through ``flow/staged/eco_round.tcl``): signal
  nets over 0.47 ns cut along their routed wires, hold and setup repaired
  with the changed nets estimated. The wrapper changes one rule of the
  repeater pass: the ``buf_2`` that the pass puts beside a driver with no
  larger size becomes a ``buf_8`` where that driver is a register, a buffer
  or inverter, or of size 4 or more, since there the ``buf_2`` itself is the
  weak stage (run staged-2: 0.65 ns on ``wr_row[7]``, 1.28 ns on an SRAM
  chip select), and is taken out again where the driver is a buffer at its
  largest size. After the first repeater pass every combinational driver
  of a net that the start's extraction put over the limit takes its largest
  size, since the pass defers such a net while its driver's input is over
  too and later passes judge it on the session's estimate; and the setup
  repair in func asks for 0.3 ns, since the session's estimate of the cut
  nets read 0.16 ns better than sign-off in run staged-4. The split of
  weak ``a222oi_1`` (``ECO_SPLIT_WEAK``) is not set: in runs staged-6 and
  staged-7 the split cells' heavier inputs, and then their upsized
  drivers, put other nets over the limit.

- ``staged-eco3`` takes what the repair stage's own edits and route left.
  Its first pass (``flow/staged/clock_slew.tcl``) reads the extraction of
  the repair stage's result. A clock gate whose output net is over
  0.47 ns moves to its loads' centre, and its enable gets a ``buf_4``
  beside the enable's driver when that driver ends up over 50 um away. Any
  other clock net over 0.47 ns gets a ``clkbuf_16`` (``ctree_s_N``, a node
  of the tree) half way to its loads.
  A buffer below its largest size whose signal net is over 0.45 ns takes
  the next size. The second pass runs the repair stage's rules once more
  (repeaters, hold and setup) on the extraction of the first pass's routed
  result, with the same 0.03 ns slew margin.

- ``staged-eco4`` pads the tree again on the extraction of the last repair
  stage's result (``flow/staged/tree_pad.tcl``, as the second pass of
  ``staged-eco1``), since that stage's clock buffers come after the tree was
  padded, and then runs the repair stage's rules once more on the
  extraction of its routed result.

- ``staged-eco5`` tunes the tree on the extraction of the last padding
  pass's result (``flow/staged/tree_tune.tcl``), twice, the second time on
  the extraction of the first's routed result, since the route moves the
  pins again. The padding passes move a node in steps of a padding cell
  (0.25 ns and up), so they leave a spread of about 0.25 ns below the
  latest pin, and the latest pin moves with each route. The tuning pass
  judges every ``clk`` register and SRAM clock pin against a window of
  3.685 to 3.975 ns at ss, and the cost is the time by which the pins lie
  outside it. Each step tries every other master of its family on each
  tree cell and clock gate on the paths of the pins outside the window
  (padding cells among ``clkbuf_1`` to ``_4`` and the ``clkdlybuf4s``
  cells, other tree buffers among ``clkbuf_4`` to ``_16``, gates among
  ``sdlclkp_1`` to ``_4``), timed at once on the extraction, since a swap
  keeps every net. It keeps the trial that lowers the cost most, provided
  that no tree cell or gate input on the cell's nets is then slower than
  0.40 ns and no register or SRAM clock pin slower than 0.22 ns (or than
  its slew before the trial). The 0.22 ns keeps sign-off's 150 ps
  clock-pin limit at tt, since a swap that weakens a gate's buffer slows
  its registers' clock pins most. Where no swap helps, a padding cell in
  front of a tree cell or gate on a late path is taken out, or pushed down
  a level (taken out, with a new padding cell in front of those children
  of the node below it whose pins that keeps nearer the window), on a
  prediction from the padding cells' measured delays.

- ``staged-eco6`` runs the tuning once more, in a window narrowed to 3.700
  to 3.960 ns. The route after a tuning round clears its violations by
  rewiring neighbouring nets, the south trunk nets among them, and that
  can move a whole region of the tree by 0.03 ns (run staged-11), so the
  narrower window keeps that much margin to 4 ns and to the 0.32 ns skew.

Open in the staged flow
-----------------------

- The trim in ``staged-eco1`` hangs the south branches behind a new south
  trunk repeater whose net comes out over 0.47 ns again, so the last
  repair stage's buffer there comes after the padding, and the padding and
  tuning passes then have to win back a stage in front of every south
  pin. Building the trim's south trunk with the clock-net pass's buffer in
  place was not tried.
- The tuning predicts on the extraction of the stage before it, and the
  route after a round moves the pins again. On run staged-11 the last
  round predicted 3.700 to 3.976 ns and sign-off read 3.695 to 3.968 ns,
  32 ps inside 4 ns.
- The repair stage's own edits and route leave nets over the limit that
  the last repair stage then takes; in run staged-8 it needed three tries,
  and the repeater pass put ``buf_2`` behind ``mux4_4`` drivers where the
  staged wrapper should give ``buf_8`` (not traced).
- SRAM inputs fed from afar gather antenna diodes, since the run-time LEF
  gives each SRAM input 0.06 um2 of gate; buffers at the macro edge in the
  placement stage would keep those wires short.
- Scan chains are stitched by place at global placement and checked after
  the layout; they are not reordered after the tree.

``staged-finish`` then runs the ORFS fill, final report and GDS steps.
