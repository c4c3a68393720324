Run replay-1: the repair rounds replayed from their stored starts
=================================================================

Round-6's layout was built by ``make round`` over three sessions, one
round at a time, while the round scripts grew. A round that had run was
not run again when a later commit changed a script that it reads, so it
was not known whether the committed flow still builds that layout. A
rebuild from a clean checkout takes over ten hours. We replayed each round
on its own instead, from the stored end of the round before it, with the
scripts of the checkout, and compared its output with the stored one.

The replays ran with the flow files of commit 021311e, the clocks
replay and the first tree replay with those of commit 9e145e3, which lack
only ``CT_SRAM_PIN_LEAVES``. Each replay runs ``make round-NAME-steps
ROUND_VARIANT=replay_NAME`` (12
threads, as ``make round``) in a variant of its own, after copying the
stored end of the round before (for the first round, the ECO's final
layout is read in place). OpenROAD writes the same database to the same
bytes: ``read_db`` and ``write_db`` of ``chains_end.odb`` gave an equal
file. Where the bytes differed, we wrote both databases as DEF, listed
every route guide of every net in order, and compared both line by line.

Ten rounds ran in full, to their end database. The other twelve ran up
to the repair session's output (``5_1_NAME_grt.odb``, the database that
goes into the detailed route) and were stopped there, and that file and
the round's lists of changed cells and nets were compared.

The first replay of the tree round differed. Its log against round-5's:

::

   < clock tree built: 8103 cells, insertion 3.621 to 4.785 ns ...
   > clock tree built: 8111 cells, insertion 3.621 to 4.785 ns ...
   < clock tree: level c, 23 nodes padded, target 4.445 ns, pins now 4.180 to 4.488 ns
   > clock tree: level c, 24 nodes padded, target 4.445 ns, pins now 4.180 to 4.488 ns
   < tree: cells added 1022
   > tree: cells added 1023

The tree, treebal and treebal2 rounds ran before each SRAM clock pin was
timed on its own, when an SRAM's two clock pins were one leaf keyed by
the cell (run record round-5). ``CT_SRAM_PIN_LEAVES=0`` now restores that
keying, and ``make round`` sets it for those three rounds. With it the
tree round reproduced.

.. list-table::
   :header-rows: 1

   * - Round
     - Replayed to
     - Result
   * - clocks
     - end
     - DEF and guides equal; the database bytes differ (same size,
       18.9 million bytes from offset 55.5 MB)
   * - repair
     - end
     - DEF and guides equal; the database bytes differ
   * - clocks2, chains, fixup6, fixup7, treeunpad, fixup8
     - end
     - byte-equal
   * - tree (with ``CT_SRAM_PIN_LEAVES=0``), treepad
     - end
     - DEF and guides equal; the database bytes differ
   * - clocks3, fixup, fixup2, clocks4, fixup3, fixup4, treebal, treebal2,
       treebal3, fixup5, treegates, treetrim
     - repair session's output
     - byte-equal, and the changed cell and net lists equal

The bytes that differ in the clocks, repair, tree and treepad rounds' end
databases hold
none of the layout that DEF or the guides carry. To see whether they reach
the next round, treebal was replayed
to its repair session's output from the replayed tree round's end rather
than the stored one. That output was again equal in DEF, guides and the
changed cell and net lists, with different bytes.

What the bytes hold was found after landing, with ``scripts/wire_ids.tcl``,
which lists each net's wire id in the database's wire table:

- In the clocks round's end (stored against the rebuild's, below), every
  other stored parasitic value, coupling capacitance and field of every
  net that OpenDB's Tcl interface returns was equal, and
  ``cmp`` placed the first differing bytes in the nets' records, at the
  field after the net's terminals: the id of its wire. The wire ids of
  57,371 of the 68,077 nets differ; the set of ids in use is the same,
  1 to 67,694 in both. The second, larger run of differing bytes lies in
  the wire table itself, whose entries follow the ids.
- In the replays, the repair round's end differs from the stored one in
  the wire ids of 307 nets, the tree round's in 27 and the treepad round's
  in 5; the byte-equal clocks2 round's, in none. In treepad, the
  database that its detailed route wrote (``5_2_treepad_routed.odb``) is
  byte-equal in replay and store. Its one antenna round put diodes on
  five clock nets (``ctree_t_22_clk``, ``ctree_b_3_clk``,
  ``ctree_gate_35_clk``, ``ctree_gate_6_clk``, ``ctree_gate_33_clk``),
  whose wires held ids 26352, 27207, 30641, 38822 and 50912 there. After
  the round, the five nets that differ (``net44448``, ``ctree_s_1_clk``
  and ``ctree_h_55_clk`` to ``ctree_h_57_clk``) hold exactly those five
  ids, in another order in each copy.

The cause is in ``flow/eco_route.tcl``: the antenna round destroys the
wires of the nets that got diodes in the order of ``lsort -unique`` over
their Tcl handles, and a handle's text holds the object's memory address,
which differs from session to session. The freed wire ids are taken up in
that order by the nets that the router writes next. Which net holds which
id does not change what is drawn: every replay that started from such a
database gave the stored layout again. The ECO, which routes every signal wire
again and runs OpenROAD's own antenna repair, also gave another wire
order (57,363 nets of 68,049 differ between eco-1 and the rebuild); its
source there was not traced. Sorting the nets by name should make the
antenna rounds repeat byte for byte; that was not tried. It was not taken
while the rebuild below ran, since any change to a flow script changes
every stage's stamp.

The base flow ran in a clean clone for the rebuild below. Its
``1_synth.odb``, ``2_floorplan.odb``, ``3_place.odb``, ``4_cts.odb``,
``5_route.odb`` and ``6_final.odb`` are byte-equal with the stored base
variant's, from which the ECO started, and its ``5_1_grt.odb`` is equal in
DEF and guides. Its ``1_2_yosys.v`` differs only in the source paths of
Yosys's ``src`` attributes.

Not covered:

- the detailed routes, antenna rounds and retry sessions of the twelve
  rounds replayed to their repair output (full replays of treetrim,
  treegates and fixup5 were running at landing and stopped with the
  session); the rebuild below has since run all of them to their end;
- the final fill, report and GDS steps of ``make round``, which the
  rebuild below ran at its end;
- timing: a replay that equals the stored layout has the same timing, and
  none was timed.

Rebuild from a clean checkout
-----------------------------

``make signoff`` then ran in a clean clone of commit d5d1faf over three
sessions, by the content stamps of ``flow/stage.sh``. Every stage's end
database was equal to the stored one in DEF and route guides, the final
GDS equal by ``strmcmp``, and sign-off passed with the figures of round-6.
Its record is run record rebuild-1.
