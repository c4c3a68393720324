# ddc_rx

`ddc_rx` is the fronthaul carrier deaggregation receiver of a fiber-fed remote
radio head. It takes the photodetected composite from the ADC at 76.8 MS/s,
delays it by up to 106 us in a fiber-delay line held in eight
512 x 32 SRAMs, splits it into seven 4.8 MHz bins with a 2x oversampled
WOLA filterbank, and recovers up to six carriers in one time-shared carrier
lane (derotation, cubic Farrow resampler, AGC, pilot frequency loop and
frame-locked delay loop). Each carrier leaves as 16-bit I/Q words at
7.68 MS/s on a valid/ready stream. It is built on sky130hd with
OpenROAD-flow-scripts and the project's own floorplan, grid, scan and repair
scripts.

![Routed layout after the clock tree rounds, run round-6](runs/layout_round6.png)

Revision A passes sign-off on the layout of run round-6. It was taken through every stage to GDS
(route-1), repaired on its routed database (eco-1), and then by post-route
rounds (`make round`): clock rounds that split or cut clock nets, a repair
round, a round that mends a scan chain, and fixup rounds that cut long nets
along their routed wires and repair setup and hold (run round-4). Run
round-5 then replaced the clock tree with the one that the plan designs
(`flow/clock_tree.tcl`, `flow/eco_tree.tcl`), balanced again on the
extraction of each routed result. Run round-6 trimmed that tree: it took
out the padding that the balancing rounds had left on the latest paths,
hung the south region's branches on a trunk of their own, padded again on
a prediction and then on the extraction, and last took padding cells off
the latest paths. Every round routes only the
nets that it changes. `signoff run signoff/ddc_rx.toml` on round-6's layout
ends `SIGNOFF PASS` (29 checks passed, the rest not applicable), with
`signoff/pending` empty (`runs/round_6.rst`). `make signoff` from a clean
checkout of commit d5d1faf (run rebuild-1, `runs/rebuild_1.rst`) built that
layout again, equal in every DEF line, route guide and GDS shape, ended
`SIGNOFF PASS` (30 checks passed: the 29 and `record`) with every figure
but a run time equal to round-6's, and its own checks passed.

![Clock tree of round-6, drawn as flylines from each driver to its loads](runs/clock_tree_round6.png)

The clock tree runs from a clkbuf_16 at the `clk` pin along the write
channel. One trunk climbs the middle gap to a hub where the gap crosses the
corridor; from there, branches go to T, R and C clusters in the north strip
and the corridor. A second trunk repeater feeds three taps along the write
channel for the south region's branches. The picture is drawn by `make
clock-image` as straight lines from each driver to its loads, not as the
routed wires. Colours: black for the trunks, red for the hub and the taps,
orange for branch repeaters, purple for T, blue for R, green for clock
gates, brown for padding cells and teal for C buffers. On sign-off's ss
extraction the `clk` register and SRAM clock pins arrive between 3.586 and
3.907 ns (skew 0.320 ns), within the plan's 4 ns insertion and 0.5 ns
skew, so the project's clock report passes and `make signoff-own` with it.
On round-5 the same report read 4.722 to 5.211 ns (skew 0.489 ns), and on
round-4's stock tree 4.946 to 7.814 ns (skew 2.869 ns).

Revision B, the frame-strobe delay shadow, is a scripted ECO on revision
A's routed database (`make eco-revb`). On round-6's layout it added 28
cells (13 flops, 13 muxes and 2 buffers), resized 1 and moved none.
`signoff run signoff/ddc_rx_revb.toml --record` on it ends `SIGNOFF PASS`
(30 checks passed, `frozen` 8 of 8). Its own checks pass on revision B's
layout too (scan shift, 20,000-cycle start-up, floorplan, settling, and
the clock report at 3.586 to 3.931 ns at ss; `make signoff-revb`). In
run rebuild-1, `make signoff-revb` after the clean rebuild gave the same
revision B layout and `SIGNOFF PASS` (31 checks passed, with `record`),
and its own checks passed.

Still open: the Booth constant-carry change in the RTL, which was not
taken, and the clock skew's 0.3 ns aim (0.320 ns at ss).

Release 1.1 (commit a703635) is both revisions on round-6 as signed
off: `signoff run --release` passed for revision A and for revision B at
commit f2be66f (`runs/release_1_1.rst`). The hand-off views of both are
built by `make handoff` and listed with their checksums in
`runs/handoff_5.rst`, which rebuilt them with `VDD` and `VSS` as supply
pins in the Liberty views. Release 1.0 (commit 27e0259, `runs/release_1_0.rst`)
is both revisions on round-4's layout, with the views of `runs/handoff_3.rst`.

The table shows where each target stands. The runs named there used the RTL
of commit 80222d3 and are described in `runs/`. Round-5 ran the stages of
`make round` from the tree round on, starting from round-4's last database,
and round-6 the stages after round-5's last fixup round. Each round ran
with the scripts as they stood when it started. `signoff run
signoff/ddc_rx.toml --record` and `make signoff-own` then ran on round-6's
final layout (commit f2be66f). Rebuild-1 then ran `make signoff` in a clean
clone of commit d5d1faf, whose flow files are those of the current main, and
gave the same layout and the same figures; the rows marked rebuild-1 are read
from that run.

Run replay-1 (`runs/replay_1.rst`) ran each of the 22 rounds again from the
stored end of the round before it, with the committed scripts. Every round
gave its stored layout again (ten to their end database, twelve to the
database that goes into their detailed route), once the first three tree
rounds were given back the SRAM clock-pin keying that they ran with
(`CT_SRAM_PIN_LEAVES=0`). The replays left out the detailed routes of
twelve rounds; rebuild-1 has since run all of them. Where a round's antenna step gives diodes to more than one net,
its database can differ in bytes from run to run though not in layout:
the step frees those nets' wires in an order that follows memory
addresses, which reorders the wire table. This is a known weakness of
`flow/eco_route.tcl`, left as it is, since a change to a flow script
starts every stage of a rebuild again. A rebuild from a clean checkout
takes about 12 hours, more than one session. The ECO and each round
therefore carry a content stamp (`flow/stage.sh`), and `make signoff` goes
on from the last stage that ended. Rebuild-1 ran that way over three
sessions in a clean clone (`runs/rebuild_1.rst`).

Earlier attempts that signed off worse are not in the flow: a balanced
clock tree with its own post-route stage (route-2, eco-2, scripts at
commit f73480a), and two repair rounds that split clock nets and repaired in
one session (round-1, round-2).

A flow in named stages is being built in place of the round chain
(`doc/flow.rst`, `flow/staged/`, `make staged`): placement with 546 spare
cells and the early repairs, the designed clock tree on the placed design,
global route with repair on its parasitics (a drive repair of nets over
0.40 ns among them), one detailed route and two post-route stages (the
tree, balanced in two passes on extraction; repair of slew, hold and setup
through the staged flow's wrapper of `flow/eco_round.tcl`). Its builds are
runs staged-1 (`runs/staged_1.rst`), staged-2 (`runs/staged_2.rst`) and
staged-3 to staged-7 (`runs/staged_4.rst`), about 1 h 40 min of stage time
to GDS at 12 threads. Its best layout so far, run staged-5, meets both
clock goals at ss on extraction (insertion 3.682 to 3.993 ns, skew
0.310 ns; project's clock report) and setup (+0.181 ns), but sign-off's
`electrical` check fails on one net, an `a222oi_1` in
`u_carrier_lane/u_powers/u_m3`, at 0.5047 ns against the 0.5 ns slew
limit; `record` fails on the new layout's figures, which have not been
recorded. The staged flow has not signed off, so `make signoff` still
builds release 1.1's layout, and revision B has not been run on the staged
layout. The repair stops that kept repair on global-route parasitics off
are answered in `runs/grt_stops.rst`. Commit d5d1faf is the one that
rebuild-1 ran.

The RTL is frozen at commit 80222d3, and the outline is fixed from its
synthesized area. A later RTL change needs a reason from a report, a review
case or a failing test.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, six carriers | 99.9% of 7.68 MS/s each | 100% (`bench_carrier_rate_pct`) | bench, workload |
| Setup, 13.0208 ns | no negative slack | +0.374 ns worst over both modes at ss, tt and ff (func, ss: `u_carrier_lane/u_derotate/k1_sum_4[15]` to `z_i[7]`); +3.461 at tt, +4.467 at ff | rebuild-1, round-6 |
| Hold | no negative slack | +0.375 / +0.123 / +0.052 ns at ss / tt / ff in func and in shift (ff: `u_tx_stream/buffer[301]` to the scan input of `u_tx_stream/buffer[511]`) | rebuild-1, round-6 |
| Slew and capacitance | Liberty's and 0.5 ns | 0 pins over at every mode and corner (`electrical` 19 of 19) | rebuild-1, round-6 |
| Clock tree | 150 ps clock-pin slew at tt, port registers within 0.5 ns of the mean; the plan's 0.5 ns skew (aim 0.3) and 4 ns insertion at ss | `clocks` passes: port registers within 0.099 ns of the mean `clk` in func at ss (0.280 ns in shift, where the limit is 1.5 ns), clock-pin slew 135 ps at tt; sign-off's clock skew figure 0.399 ns, latency 3.602 ns; project's clock report passes: 3.586 to 3.907 ns at ss (skew 0.320 ns, 0.020 over the aim), 2.015 to 2.224 ns at tt (skew 0.209), 1.311 to 1.481 ns at ff (skew 0.170); round-5 4.72 to 5.21 ns at ss, round-4's stock tree 4.95 to 7.81 ns | rebuild-1, round-6 |
| Cells | about 38,000 planned | 48,244 at synthesis (K = 3); plan corrected to about 47,000 | route-1 |
| Outline | about 4:3 at 45% | 3027 x 2271 um core, 48.6% by the plan's rule and 44.7% by signoff's on the final layout | route-1 |
| Keep-out | southwest tenth, met5 only | 957 x 718 um, empty, met1-met4 blocked, only met5 straps | route-1 |
| Scan | 8 chains within 5% | 1,022 flops each; shift simulation of the final netlist passes | rebuild-1, round-6 |
| Routing, DRC, LVS | no overflow, clean | 0 detailed-route violations; `routing`, `drc` and `lvs` pass; `antenna` passes (0 nets); the rounds' incremental global routes report no overflow figure | rebuild-1, round-6 |
| IR drop | 3% per rail | 0.67% on VDD and on VSS, supplies ideal at the met5 pin shapes | rebuild-1, round-6 |
| Power | | 210.3 mW on the workload at tt (SRAMs at their stated 8 mW each; clock 23.2 mW), an estimate | rebuild-1, round-6 |
| Equivalence, RTL match, gate simulation | pass | `equiv`, `rtl` and `gatesim` pass | rebuild-1, round-6 |
| Crossings, netlist structure | every crossing listed | `crossings` 8 of 8, `structure` 6 of 6 | rebuild-1, round-6 |
| Revision B ECO size | at most 150 cells added, 300 moved | 28 added, 1 resized, 0 moved, clock tree cells unchanged, chains of 1,022 to 1,034; `frozen` 8 of 8 | rebuild-1, ECO on round-6 |
| Revision B timing | as revision A | setup +0.374 ns, hold +0.052 ns worst (ff), no slew or capacitance miss; `slack`, `electrical` and `clocks` pass | rebuild-1, ECO on round-6 |
| Revision B function | strobe-loaded delay, reset to 16 | four revision B cases and 11 revision A runs pass on revision B's RTL; 20,000-cycle start-up of its netlist passes | bench-revb, xcheck-revb |

## Using it

Tools that the project needs: `signoff` (the sign-off command installed on
the machine), OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator,
Icarus Verilog, KLayout, Python 3 with NumPy, and the sky130A PDK with its
SRAM macros.

| Command | What it does |
|---|---|
| `make ci` | the test command: model and bank-schedule tests, bench with coverage and mutants, flow through placement, early sign-off, floorplan and scan checks |
| `make bench` | the bench runs on the RTL under `signoff` |
| `make cases` | regenerates the bench's cases from the model |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final` | flow stages; `K=4` builds the overlap not chosen in a variant of its own |
| `make eco` | the repair on the routed database (`flow/eco_repair.tcl`, `flow/eco_names.tcl`) in the flow variant `eco`, then fill, final report and GDS |
| `make round` | the repair rounds on the ECO's final layout in the variant `round` (`flow/eco_round.tcl`, `flow/eco_repeaters.tcl`, `flow/eco_route.tcl`, `flow/eco_chains.tcl`), then the clock tree rounds (`flow/eco_tree.tcl`, `flow/clock_tree.tcl`: the designed tree, its balancing, trimming and unpadding) with four more fixup rounds, 12 threads, about 7 hours, then fill, final report and GDS; see `runs/round_3.rst` to `runs/round_6.rst` |
| `make signoff` | builds through the ECO and the repair rounds, runs the whole of `signoff`, then the project's own checks on the final layout (`make signoff-own`); the ECO and each round run only when the content of their inputs or recipe changed (`flow/stage.sh`), so a stopped build goes on from the last stage that ended |
| `make signoff-revb` | revision B's synthesis, its ECO on revision A's final database, its design files, the whole of `signoff` on `signoff/ddc_rx_revb.toml`, then the project's own checks on revision B's layout |
| `make staged` | the staged flow for revision A (`doc/flow.rst`): `staged-synth`, then `staged-gp`, `staged-place`, `staged-cts`, `staged-grt`, `staged-route`, `staged-eco1`, `staged-eco2` and `staged-finish`, each on a content stamp, 12 threads |
| `make staged-records` | each stage of the staged flow: its worst setup endpoints and hold path on the parasitics it judged by, its layout picture and, from the tree stage on, its clock tree picture, in `build/records/staged` |
| `make images` | a layout picture of the latest database |
| `make clock-image` | the final layout's `clk` tree as flylines coloured by level (`build/images/clock_tree.png`) |
| `make revb-rtl`, `revb-synth`, `revb-equiv` | revision B's RTL (the patch in `eco/` on a copy), its synthesis, and the proof that the copy at its default is revision A |
| `make bench-revb`, `xcheck-revb` | revision B's bench runs (in CI) and its 20,000-cycle start-up with no strobe |
| `make eco-revb` | revision B's ECO on revision A's final database, in the flow variant `revb_eco`; `signoff/ddc_rx_revb.toml` judges it after `make revb-design` |
| `make handoff REVISION=a` or `b` | the hand-off views (GDS, LEF, Liberty at ss, tt and ff, netlists, SPEF, SDC per mode) with their checks and `MANIFEST.tsv` |

`build/` is the work area; nothing in it is committed.

## Documents

- `doc/plan.rst`: the specification, with numerics, pipeline, clocking,
  floorplan and power grid.
- `doc/interface.rst`: ports, registers, resets and handshakes.
- `doc/design_review.rst`: the review cases and what covers each.
- `doc/integration.rst`: pins, keep-out, clocks, resets, scan, supplies,
  power and IR, and the hand-off views, for chip integration.
- `doc/revision_b.rst`: the revision B ECO note.
- `doc/flow.rst`: the staged flow, stage by stage.
- `runs/`: the table of runs and a record of each run that decided something.

## Verification

The bit-exact model (`model/`) is checked against a direct mix-and-filter
reference and an independent timing reference (`tests/test_model.py`, 12
tests). The self-checking bench (`tb/ddc_rx_tb.sv`, 12 runs over ten cases)
compares the RTL word for word with the model's cases in `tests/cases/`,
reads every carrier's lock bits all through each case against the model's
hop-by-hop history, and checks resets, crossings, registers and
back-pressure. Case `faint` puts derotation sums on the rounding edge, and
case `strobe_drift` holds the delay-loop integrator at its lower clamp; a
one-LSB rounding error and an off-by-one lower clamp, planted in copies of the
RTL, fail them. Mutants: 30 of 30 caught over all modules and 19 of 20 in
control logic. The one left, the load enable of `rfft16`'s strobe offset,
changed no output in a 200,000-cycle differential run and is taken to be
equivalent, though no proof of that was run. Coverage is 98.9% of lines and
96.7% of branches.

Weaknesses found so far and not yet answered by a test:

- The delay-loop integrator's upper clamp is not reached by any case.
- A change of the integrator's clamp decision threshold alone, by one, is
  not caught; it differs only when the sum lands exactly one past the bound.
- The bench's check that overlapping resets withdraw a request depends on the
  core counting as in reset until sample 0, as the interface now states.
- The bench allows a hop's lock bits 128 samples to reach `CSTATUS`; the
  interface gives no bound.
- The four-state start-up check cannot see a missing reset on a flop whose
  input is known while the core is in reset, since the clock runs during
  reset (shown with `tx_valid`, `runs/route_1.rst`).
- Revision B: the read address is unknown for five cycles after the core
  reset is released, with the read port deselected, as in revision A; no
  case covers a register-port reset leaving the active delay alone, or a
  write in the window where either setting may be taken. The bench's write
  probe uses the internal name `u_reg_file.delay`. `equiv` and `rtl` on
  revision B compare with `scan_en` at 0. `xcheck-revb` takes about 15
  minutes and is not in CI.
- The hand-off Liberty views carry `VDD` and `VSS` as plain input pins.
- The repair round's chain-start swap (`flow/eco_scan_ends.tcl`) missed the
  old successor of the flop it brought forward and split scan chain 5 on
  round-3; the chain round mends such a split, and the swap itself is not
  fixed. The four-state start-up check's revision A register sequence
  does not apply to revision B, whose delay setting waits for a strobe: on
  round-4's revision B netlist its largest-delay-in-reset phase read 228
  nonzero words, so revision B's own checks run the start-up alone for
  20,000 cycles. Sign-off does not trace chains; the project's shift simulation
  found it.
- The repair sessions time `scan_en` into the scan flops' SCE pins, which
  sign-off holds by case analysis, so their setup reads about 0.3 ns below
  sign-off's; the fixup rounds therefore repair setup with the test pins
  held low. Their slew and hold figures for changed nets rest on Steiner
  estimates until the next round's extraction: a repeater that fixup3
  added drove a new wire that ran long (0.830 ns at ss), which fixup4 cut.
- Hold margins at sign-off: +0.052 ns at ff in both modes on revision A
  (round-6), after +0.051 ns on round-5 and +0.006 ns on round-4.
- The clock tree meets the plan's 4 ns insertion at ss by 0.093 ns
  (3.907 ns on sign-off's extraction), and its skew (0.320 ns) misses the
  0.3 ns aim. The tree sessions time the tree on pin estimates, the
  balancing sessions on the routed tree's extraction, and the trim
  sessions on a prediction from it. Nets that a session changes carry no
  extracted wire in it, so each round was judged again on the next
  extraction; the trim's prediction missed it by up to 0.2 ns
  (`runs/round_6.rst`).
- The port-register step of `flow/eco_scan_ends.tcl` finds a port's
  registers by following up to 5 cells (12 in the fixup4 round); after the
  rounds added buffers, chain 6's first flop lay six cells from
  `scan_in[6]` and was missed until fixup4.

Sign-off runs every check on the rounds' final layout (`make signoff`); CI runs
the function group and the flow through placement (`make ci`). Timing, power
and IR figures that involve the SRAMs rest on the kit's typical-only Liberty
view and are estimates. `rtl` proves all but 36 compare points; those, the
fold sums and Booth carry registers of `wola_weight` that synthesis
reshaped, rest on signoff's random runs from reset (`[[retimed]]` in
`signoff/ddc_rx.toml`).

The project's own checks (`make signoff-own`): a scan shift through every
chain of the final netlist (`tests/scan`), a four-state start-up of the final
netlist in Icarus (`tests/xcheck`), the floorplan rules on the final layout
(`scripts/check_floorplan.tcl`) and clock-pin slew at every corner and mode
from signoff's extracted parasitics (`scripts/clock_report.tcl`), and the
settling of `scan_en` and `test_mode` at every pin they reach, at ss, within
one 50 ns shift cycle (`scripts/test_enable_report.tcl`). The clock report
also fails a clock whose register and SRAM clock pins spread over 0.5 ns,
or whose latest pin passes 4 ns, at ss. On round-6 every own check passes;
on round-5 the clock report failed on that insertion.
Each check has been seen to fail on a bad input. For the clock report's
slew limit that was a trial tree with one register clock pin at 0.261 ns at
tt (`runs/cts_2.rst`). Its skew and insertion limits failed on round-4's
stock tree (skew 2.869 ns). The settling report failed with a 15 ns cycle
on eco-1. On revision B's layout the same
checks run with the four-state check's start-up alone for 20,000 cycles
(`make signoff-revb`); read on revision B's flat final netlist, that
start-up was seen to fail a 200-cycle run (106 of 126 words carried the
tone, under its 90%).
