staged-2: second build of the staged flow
=========================================

Run staged-2 is the second build of revision A by the staged flow
(``make staged``, 12 threads), at commit 4ba371a for the stages up to the
detailed route and at b0a5f5f and later for the post-route stages (the
tree stage's padding pass changed before it ran; the scripts that the
stages read did not change after that). It answers run staged-1's two
misses:

- sign-off found 114 slew pins over 0.5 ns at ss: the global-route stage
  now ends with a drive repair (``flow/staged/drive_repair.tcl``) that
  takes every net over 0.40 ns on the global route's parasitics;
- the tree came out with 0.664 ns of skew at ss on the extraction: the
  global-route stage now routes each level's padding before it times the
  next level, and the tree stage after the route gains a second pass that
  pads on the extraction of its own routed result
  (``flow/staged/tree_pad.tcl``).

Timing is at ss on the flow SDC, with ``scan_en`` and ``test_mode`` free,
unless a line says otherwise.

Synthesis to the tree stage
---------------------------

Nothing that these stages read changed since run staged-1, and they came
out the same byte for byte: global placement sha1 ``6af1a67a`` (11 min
26 s), the resize step ``43e5d259`` (3 min 38 s), detailed placement
``fa17be07`` (1 min 32 s). The tree stage (3 min 30 s) gave the same tree:
4.006 to 4.337 ns at ss on placement parasitics, skew 0.331 ns. Run
staged-1's record gives their figures.

Global route
------------

The stage took 10 min 54 s. The first route ended with no overflow.

.. list-table::
   :header-rows: 1

   * - Point
     - Slew pins over 0.5 ns (ss and ff)
     - Capacitance pins
   * - first route
     - 1,732
     - 22
   * - after ``repair_design``
     - 668
     - 0
   * - after the tree's padding
     - 668
     - 0
   * - after ``repair_timing``
     - 673
     - 0
   * - after antenna repair
     - 1,234
     - 0
   * - after the repair that follows it
     - 670
     - 0
   * - after the drive repair
     - 622
     - 0
   * - end of stage
     - 624
     - 0

The drive repair found 2,365 nets over 0.40 ns and ran six rounds: 1,661
drivers took a larger size, 286 buffers went in beside drivers that had
none (registers, or gates at their largest size) and 197 later steps grew
them. 1,012 nets were still over 0.40 ns after the sixth round. The pins
over 0.5 ns that are left are nearly all ``a222oi_1`` outputs into one
nearby load (in the trial on run staged-1's database, 298 of the 307 nets
over 0.5 ns after the pass); the pass leaves those, since a buffer does not
help there, and run staged-1's sign-off found none of them over the limit.

The tree on the global route's parasitics read 3.890 to 4.696 ns (mean
4.131), skew 0.806 ns, as in run staged-1. Padded to the 95th percentile
with each level routed before the next was timed, it took 74 padding cells
(425 in run staged-1) and read 4.024 to 4.686 ns, skew 0.662 ns; the late
branch that sets the top was left to the tree stage after the route.

Worst slack at the end of the stage: setup +0.17 ns, hold +0.05 ns.

Detailed route
--------------

The ORFS detailed route took 31 min 14 s (12 threads). It ended with one
violation, the same short as in run staged-1 and at the same place::

   violation type: Short
   	srcs: net:VSS net:net36400
   	bbox = (819.8800, 728.7200) - (820.0200, 729.2000) on Layer met1

so the stage does not meet its goal of 0 violations; the tree stage after
the route routes that net again.

The extraction of the routed database (``flow/eco_extract.tcl``) read the
tree at 3.653 to 4.150 ns at ss (mean 3.924, p5 3.805, p95 4.039), skew
0.498 ns: the per-level routing of the padding brought the routed tree from
1.338 ns of skew in run staged-1 to 0.498 ns, but its latest pin lies over
the 4 ns insertion goal.

Tree stage after the route (eco1)
---------------------------------

``staged-eco1`` took 15 min in two passes, each extracting, editing and
routing only the nets it changed:

- the trim (``flow/eco_tree.tcl``, ``CT_TRIM``): 227 padding cells removed,
  the two branches nearest the latest pin (``ctree_h_18``, ``ctree_h_16``)
  moved to the last trunk repeater's net, 93 padding cells placed on the
  predicted arrivals (3.472 to 3.830 ns predicted); 104 cells added, 244
  removed, 218 clock nets routed again, 0 violations after one antenna
  round. The route stage's short was routed away in the same session.
- the padding pass (``flow/staged/tree_pad.tcl``, as at b0a5f5f): on the
  trim's extraction the tree read 3.486 to 4.033 ns (mean 3.740), skew
  0.547 ns; 92 padding cells (predicted 3.795 to 4.063 ns), 151 clock nets
  routed again, 0 violations.

The extraction after the stage (``eco2_start``, ``scripts/clock_report.tcl``,
func, ss)::

   ss clk: 8111 register and SRAM clock pins, insertion 3.693 to 4.033 ns (mean 3.863), skew 0.341 ns, worst clock-pin slew 0.219 ns
   ss clk: insertion over 4.000 ns

The skew now meets the 0.5 ns limit, close to the 0.3 ns aim, but the
latest pin lies 33 ps past the 4 ns insertion goal (161 pins past 4 ns).
The trim had predicted that pin's path early and put a clkdlybuf4s25_2 on
it (``ctree_d_250``, on the south branch ``ctree_h_58``); the next latest
pins (``u_tx_stream``, 4.028 ns) lay behind two clkbuf_2. The padding pass
as it ran here cannot lower the latest pin, so it was given that step
after this run (commit 12061bf, run staged-3).

Repair stage after the route (eco2)
-----------------------------------

``staged-eco2`` took about 8 min. Its report on the start's extraction and
after the repair (setup and hold WNS in ns, slew pins over 0.47 ns)::

   eco2 before: slow          0.346      0.000      0.270      0.000    376      0
   eco2 before: typical       3.485      0.000      0.063      0.000      7      0
   eco2 before: fast          4.478      0.000      0.004      0.000      0      0
   eco2 repaired: slow          0.346      0.000      0.270      0.000    107      0

Of the 376 pins at ss, 263 are antenna diodes on slow nets (against 689
pins before the first post-route stage in run staged-1, 393 of them
diodes). The stage cut 61 nets along their routed wires, gave 100 short
nets a larger driver, a buffer, or their single buffer load moved beside
the driver, and repaired hold: 104 cells added, 373 nets routed again.

Fill, report, GDS and sign-off
------------------------------

``staged-finish`` took about 4 min. Sign-off on the result (a copy of
``staged_eco``'s final files in the variant folder ``staged2a``, ``signoff
run signoff/ddc_rx.toml -D variant=staged2a -j 12``, 21 min 38 s) ended::

   SIGNOFF FAIL ddc_rx (not signed off): 28 passed; failed: electrical, record; not applicable: frozen, rebuilt, levels, faults

Parasitics, power and IR, which failed in run staged-1 on the bracketed
scan port names, now pass. ``electrical`` failed on slew: 74 pins at ss and
57 at tt and ff, nearly all on one net, ``u_bank3/u_macro/csb1`` (1.735 ns
at the SRAM pin at ss, 1.035 at tt, 0.704 at ff). The drive repair had put
a ``buf_4`` behind the ``buf_16`` that drives that chip select, grown to a
``buf_16`` in its later rounds; the new net, 460 um to the macro, then took
55 antenna diodes in the macro-pin antenna rounds (11 in run staged-1), and
the repair stage after the route put a ``buf_2`` at its driver, by its rule
for a short net whose driver has no larger size. Outside that net, 16 pins
are over at ss (0.506 to 1.283 ns): the ``buf_2``'s own output, a
constant-held ``o221ai_1`` in ``u_derotate`` (0.647 ns), a ``buf_2`` that
the same rule put behind ``load_slew37052`` (0.641 ns), and three clock tree
inputs with antenna diodes from the tree stage (0.510 to 0.541 ns at the
input of ``ctree_h_58`` and two padding cells). ``record`` failed on the
new layout's cell area and wire length, as expected before ``--record``.

The drive repair no longer puts a buffer behind a buffer (commit after this
run); run staged-4 is the build with that change.

The project's own checks on this layout (``make signoff-own``): scan shift
PASS (8 chains of 1,022; 84 spare flops left out), XCHECK PASS, floorplan 0
misses, settling PASS, and the clock report PASS at tt and ff and FAIL at ss
on the insertion::

   func ss clk: 8111 register and SRAM clock pins, insertion 3.704 to 4.035 ns (mean 3.867), skew 0.330 ns, worst clock-pin slew 0.218 ns
   func ss clk: insertion over 4.000 ns

.. list-table:: Sign-off figures, run staged-2 against run staged-1 and release 1.1
   :header-rows: 1

   * - Figure
     - staged-2
     - staged-1
     - Release 1.1
   * - Setup WNS (func, ss, ns)
     - +0.534
     - +0.342
     - +0.374
   * - Hold WNS (ff, ns)
     - +0.051
     - +0.049
     - +0.052
   * - Slew pins over, ss / tt
     - 74 / 57
     - 114 / 13
     - 0 / 0
   * - Own clock report at ss: insertion, skew (ns)
     - 3.704 to 4.035, 0.330
     - 3.304 to 3.976, 0.672
     - 3.586 to 3.907, 0.320
   * - Sign-off clock skew / latency (ns)
     - 0.783 / 3.683
     - 0.701 / 3.508
     - 0.399 / 3.602
   * - Port skew, func, clk at ss (ns)
     - 0.139
     - not read
     - 0.099
   * - Cell area (um2)
     - 747,600
     - 741,282
     - 771,220
   * - Wire length (m)
     - 3.26
     - 3.26
     - 3.59
   * - Power, IR drop
     - 206.1 mW, 0.65%
     - not measured
     - 210.3 mW, 0.67%
