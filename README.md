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

![Routed layout of run staged-11](runs/layout_staged11.png)

Revision A is built in named stages by the staged flow (`make signoff`,
`doc/flow.rst`): synthesis and floorplan; placement with 598 spare cells and
early repair; the plan's designed clock tree on the placed design; global
route with repair on its parasitics; one detailed route; six post-route
stages on extracted parasitics (the tree balanced and padded; hold, slew and
setup repair; a last pass on the clock and signal nets still over the slew
limit; the tree padded once more; the tree tuned in two rounds, then once
more in a narrower window); fill and GDS. Each stage writes its database
and runs again only when the content of its inputs changes
(`flow/stage.sh`). From an empty build folder the stages take about
3 h 45 min at 12 threads, by the stage stamps of runs staged-10 and
staged-11. Run staged-11 (`runs/staged_11.rst`) built the current layout at
commit 1f53a84, in the clean clone of run staged-10, whose build folder had
started empty: `make staged` found every stage up to the last padding pass
up to date by its content stamp and ran the tuning stages and the finish
(41 min).

`make signoff-run NUM_CORES=8 SIGNOFF_FLAGS=--record` there ends `SIGNOFF
PASS ddc_rx: 28 passed` (`record` wrote the layout's figures to
`runs/signoff.csv`; `lock`, not applicable in a clone that has no locked
files beside it, passes in this checkout). The project's own checks
(`make signoff-own`) all pass, the clock report included, so revision A is
signed off by the project's rule.

![Clock tree of run staged-11, drawn as flylines from each driver to its loads](runs/clock_tree_staged11.png)

The clock tree runs from a clkbuf_16 at the `clk` pin along the write
channel to one trunk repeater, which drives the hub-group buffers at the
mouth of the middle gap; their wires climb the gap to a hub where it
crosses the corridor, and from there branches go to T, R and C clusters in
the north strip and the corridor, each T buffer at its branch's entry and
the branch's repeaters evenly spaced. A south trunk repeater on the root's
net feeds taps along the write channel for the south region's branches.
The picture is drawn by `make clock-image` as straight lines from each
driver to its loads, not as the routed wires. Colours: black for the
trunks, red for the hub and the taps, orange for branch repeaters, purple
for T, blue for R, green for clock gates, brown for padding cells and teal
for C buffers.

On sign-off's ss extraction the `clk` register and SRAM clock pins arrive
between 3.695 and 3.968 ns (mean 3.845 ns, skew 0.273 ns), within the
plan's 4 ns insertion and its 0.3 ns skew aim, and the project's clock
report passes at every corner and mode. The padding passes move a node in
steps of a padding cell, so the tuning stages end the tree on extraction:
they swap masters of tree buffers, padding cells and clock gates, and take
out or push down padding cells, to draw every pin into a window of 3.685
to 3.975 ns at ss (3.700 to 3.960 ns in the last round), with no register
clock pin made slower than 0.22 ns.

Revision B, the frame-strobe delay shadow, is a scripted ECO on revision
A's routed database (`make eco-revb`). On run staged-11's layout it added
27 cells, moved none and resized one (sign-off's count), against the 150
and 300 allowed, and left the clock tree unchanged. `signoff run
signoff/ddc_rx_revb.toml --record` on it (`make signoff-revb-run
SIGNOFF_FLAGS=--record`, in the same clone) ends `SIGNOFF PASS
ddc_rx_revb: 29 passed`, `frozen` 8 of 8, with `lock` not applicable
there. Its own checks run as for revision A, with the four-state start-up
alone for 20,000 cycles (`make signoff-revb`): the scan shift passes on
chains of 1,044 to 1,057 flops, and the 20,000-cycle start-up and the
floorplan rules and the test-pin settling pass, and so does the clock
report, on the same figures as revision A's (8,302 `clk` pins at 3.695 to
3.968 ns at ss, skew 0.273 ns).

Release history. Release 1.1 (commit a703635, `runs/release_1_1.rst`) is
both revisions on run round-6's layout, built from the RTL with a 16-word
carrier stream by the base flow, one ECO and 22 post-route rounds. That
stream drops a word on a sink stop of 19 cycles or more that begins at a
burst of words, where the interface allows any stop under 26 cycles; the
21-word stream of the current RTL (commit d5ddf18) keeps that rule, and
needed the new layout. The ECO and the rounds are kept, outside the build,
in `flow/release_1_1/`; they run at commit d5d1faf, where `make signoff`
rebuilt release 1.1's layout (run rebuild-1, `runs/rebuild_1.rst`; run
replay-1, `runs/replay_1.rst`). Release 1.0 (commit 27e0259,
`runs/release_1_0.rst`) is both revisions on round-4's layout. The hand-off
views of the current layouts are built by `make handoff` (run handoff-9, `runs/handoff_9.rst`).
The trial insertion stage tried on run staged-9 is kept, outside the
build, in `flow/trials/`; it runs at commit dc93fd0 (`make staged-eco4`
there).

The outline is fixed from the synthesized area of the first freeze. The
table shows where each target stands on run staged-11,
read from the sign-off runs of both revisions and from `make signoff-own`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, six carriers | 99.9% of 7.68 MS/s each | 100% (`bench_carrier_rate_pct`) | bench, workload |
| Carrier stream | no word lost on a sink stop under 26 cycles | 21 words held; stops of 1 to 25 cycles at 40 offsets lose no word (back-pressure run) | bench |
| Setup, 13.0208 ns | no negative slack | +0.345 ns worst over both modes and all corners (func, ss: `u_carrier_lane/u_correlator/entry[276]` to `phase_lock[5]`); +3.261 at tt, +4.336 at ff | staged-11 |
| Hold | no negative slack | +0.279 / +0.115 / +0.036 ns at ss / tt / ff in func, +0.313 / +0.115 / +0.036 in shift | staged-11 |
| Slew and capacitance | Liberty's and 0.5 ns | 0 pins over at every mode and corner (`electrical` 19 of 19; worst 0.466 ns at ss, an SRAM address pin) | staged-11 |
| Clock tree | 150 ps clock-pin slew at tt, port registers within 0.5 ns of the mean; the plan's 0.5 ns skew (aim 0.3) and 4 ns insertion at ss | `clocks` passes: port registers within 0.143 ns of the mean `clk` in func at ss (0.486 ns in shift, where the limit is 1.5 ns), clock-pin slew 137 ps at tt; project's clock report passes, at ss 3.695 to 3.968 ns, skew 0.273 ns | staged-11 |
| Cells | about 38,000 planned | 48,466 at synthesis (K = 3); plan corrected to about 47,000 | staged-11 |
| Outline | about 4:3 at 45% | 3027 x 2271 um core (unchanged), 45.0% by signoff's rule on the final layout; cell area 754,731 um2, 68,452 placed cells | staged-11 |
| Keep-out | southwest tenth, met5 only | 957 x 718 um, empty, met1-met4 blocked, only met5 straps | staged-11 |
| Spare cells | | 598 in 46 clusters (1.04% of the 57,412 cells at placement) | staged-11 |
| Scan | 8 chains within 5% | 1,044 to 1,045 flops; shift simulation of the final netlist passes | staged-11 |
| Routing, DRC, LVS | no overflow, clean | overflow 0 at global route; 0 detailed-route violations; `routing`, `drc` and `lvs` pass; `antenna` passes (0 nets) | staged-11 |
| IR drop | 3% per rail | 0.65% (11.6 mV), supplies ideal at the met5 pin shapes | staged-11 |
| Power | | 207.4 mW on the workload at tt (SRAMs 98.2 mW at their stated figures; clock 25.1 mW), an estimate | staged-11 |
| Equivalence, RTL match, gate simulation | pass | `equiv`, `rtl` and `gatesim` pass | staged-11 |
| Crossings, netlist structure | every crossing listed | `crossings` 8 of 8, `structure` 6 of 6 | staged-11 |
| Revision B ECO size | at most 150 cells added, 300 moved | 27 added, 0 moved, 1 resized (sign-off's count), clock tree unchanged, chains of 1,044 to 1,057; `frozen` 8 of 8 | ECO on staged-11 |
| Revision B timing | as revision A | setup +0.346 ns, hold +0.036 ns worst (ff), no slew or capacitance miss; `slack`, `electrical` and `clocks` pass; project's clock report passes; cell area 755,322 um2, 207.5 mW, IR drop 0.65% | ECO on staged-11 |
| Revision B function | strobe-loaded delay, reset to 16 | four revision B cases and 11 revision A runs pass on revision B's RTL; 20,000-cycle start-up of its netlist passes | bench-revb, xcheck-revb |

## Using it

Tools that the project needs: `signoff` (the sign-off command installed on
the machine), OpenROAD-flow-scripts with OpenROAD and Yosys, SymbiYosys with Yices,
Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the sky130A PDK with its
SRAM macros.

| Command | What it does |
|---|---|
| `make ci` | the test command: model and bank-schedule tests, the stream's control proof, bench with coverage and mutants, flow through placement, early sign-off, floorplan and scan checks |
| `make bench` | the bench runs on the RTL under `signoff` |
| `make cases` | regenerates the bench's cases from the model |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final` | flow stages; `K=4` builds the overlap not chosen in a variant of its own |
| `make signoff` | builds revision A through the staged flow (`make staged`), runs the whole of `signoff`, then the project's own checks on the final layout (`make signoff-own`); each stage runs only when the content of its inputs or recipe changed (`flow/stage.sh`), so a stopped build goes on from the last stage that ended; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` after a layout change |
| `make signoff-revb` | revision B's synthesis, its ECO on revision A's final database, its design files, the whole of `signoff` on `signoff/ddc_rx_revb.toml`, then the project's own checks on revision B's layout |
| `make staged` | the staged flow for revision A (`doc/flow.rst`): `staged-synth`, then `staged-gp`, `staged-place`, `staged-cts`, `staged-grt`, `staged-route`, `staged-eco1` to `staged-eco6` and `staged-finish`, each on a content stamp, 12 threads, about 3 h 45 min from a clean work area |
| `make staged-records` | each stage of the staged flow up to the repair stage after the route: its worst setup endpoints and hold path on the parasitics it judged by (for a post-route stage, the extraction of its result that the next stage reads), its layout picture and, from the tree stage on, its clock tree picture, in `build/records/staged`; the last repair stage's result differs from the final layout only by fill |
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
back-pressure. The back-pressure run ends with the stream stops: after a
core reset, random samples and six carriers, a run with the sink always
ready is compared word for word with one that stops the sink on edges 80 to
98 and then 40 times for each length from 1 to 25 cycles, once at each
offset of the five-hop output pattern; no word may be lost, repeated or
reordered, and `CSTATUS.drop` must stay 0. On the earlier 16-word stream it
fails (173 words lost, the first on edge 99). Case `faint` puts derotation sums on the rounding edge, and
case `strobe_drift` holds the delay-loop integrator at its lower clamp; a
one-LSB rounding error and an off-by-one lower clamp, planted in copies of the
RTL, fail them. Mutants (sign-off on staged-11): 30 of 30 caught over all
modules and 19 of 20 in control logic. The one left, in every sign-off run
since the stream grew, is `tx_valid` held at 1 in the stream's full flag
(`tx_valid & (count == ENTRIES)`). Before that, the one left was the load
enable of `rfft16`'s strobe offset, which changed no output in a
200,000-cycle differential run and is taken to be equivalent, though no
proof of that was run. `make
test-formal` (`tests/formal`, SymbiYosys and Yices, in CI) proves by
k-induction from a core reset that the buffer holds at most 20 words, that
it holds words only while `tx_valid` is high, and that the full flag equals
`count == 20` alone, so that mutant is equivalent; the proof's clock gate
model passes `clk` (only the entries' data flops sit behind the gates) and
scan shift is not modelled. The same proof fails on a copy of the stream
whose output register presents a word only when a new one arrives. Coverage is 98.9% of lines and
96.7% of branches.

Weaknesses found so far and not yet answered by a test:

- The delay-loop integrator's upper clamp is not reached by any case.
- A change of the integrator's clamp decision threshold alone, by one, is
  not caught; it differs only when the sum lands exactly one past the bound.
- The bench's check that overlapping resets withdraw a request depends on the
  core counting as in reset until sample 0, as the interface now states.
- The bench allows a hop's lock bits 128 samples to reach `CSTATUS`; the
  interface now gives the exact edge (8h + c + 33), which no case checks.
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
- The four-state start-up check's revision A register sequence does not
  apply to revision B, whose delay setting waits for a strobe, so revision
  B's own checks run the start-up alone for 20,000 cycles.
- The last repair stage of the staged flow answers what the repair stage's
  own edits left over the slew limit, and took three tries on run staged-8
  (`runs/staged_8.rst`); the repeater pass put `buf_2` repeaters behind
  `mux4_4` drivers where the staged rules call for `buf_8`, which was not
  traced.
- Hold margins at sign-off: +0.036 ns at ff in both modes, on both
  revisions (staged-11, `u_carrier_lane/u_integrator/entry[143]` to
  `entry[171]`).
- The tree's tuning predicts arrivals on the extraction of the stage
  before it, and the route after each round moves them again. In run
  staged-11 it moved the whole south region by up to 0.030 ns, which the
  last round's window allows for; the final layout's latest pin lies
  0.032 ns inside 4 ns. A route that moved the pins further would need
  another round.

Sign-off runs every check on the staged flow's final layout (`make signoff`); CI runs
the function group and the flow through placement (`make ci`). Timing, power
and IR figures that involve the SRAMs rest on the kit's typical-only Liberty
view and are estimates. `rtl` proves all but 36 compare points (staged-11); those, the
fold sums of `wola_weight` (`fold_high`, `fold_low`) that synthesis
reshaped, rest on signoff's random runs from reset (`[[retimed]]` in
`signoff/ddc_rx.toml`).

The project's own checks (`make signoff-own`): a scan shift through every
chain of the final netlist (`tests/scan`), a four-state start-up of the final
netlist in Icarus (`tests/xcheck`), the floorplan rules on the final layout
(`scripts/check_floorplan.tcl`) and clock-pin slew at every corner and mode
from signoff's extracted parasitics (`scripts/clock_report.tcl`), and the
settling of `scan_en` and `test_mode` at every pin they reach, at ss, within
one 50 ns shift cycle (`scripts/test_enable_report.tcl`). The clock report
also fails `clk` where its register and SRAM clock pins spread over
0.32 ns at ss (`reg_clk` over 0.5 ns), or where its latest pin passes 4 ns
at ss. On staged-11 every one passes: the scan shift (eight chains of 1,044
to 1,045 flops), the four-state start-up, the floorplan rules, the clock
report at every corner and mode (at ss 3.695 to 3.968 ns, skew 0.273 ns)
and the test-pin settling.
Each check has been seen to fail on a bad input. For the clock report's
slew limit that was a trial tree with one register clock pin at 0.261 ns at
tt (`runs/cts_2.rst`). Its skew and insertion limits failed on round-4's
stock tree (skew 2.869 ns), and its per-clock skew limits on run
staged-9's layout (0.427 ns against 0.32 ns for `clk`). The settling report failed with a 15 ns cycle
on eco-1. On revision B's layout the same
checks run with the four-state check's start-up alone for 20,000 cycles
(`make signoff-revb`); read on revision B's flat final netlist, that
start-up was seen to fail a 200-cycle run (106 of 126 words carried the
tone, under its 90%).
