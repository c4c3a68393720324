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

![Routed layout after the repair rounds, run round-3](runs/layout_round3.png)

The design is not signed off. Revision A has been taken through every stage
to GDS (route-1), repaired on its routed database (eco-1), and then by
post-route repair rounds (`make round`, run round-3): two rounds that split
clock nets over the slew limit, each routed and extracted before the next
round, a repair round on the first one's extraction, and a round that mends
a scan chain that the repair round split. The last full `signoff` run, on
round-3's layout, passed 27 checks and left two groups open:

- `slack`, hold only: -0.075 ns at ss, -0.134 ns at tt and -0.118 ns at ff,
  5 to 25 endpoints;
- `electrical`: 692 pins over the 0.5 ns slew limit at ss (2,516 on
  eco-1), and 5 pins over their capacitance limit.

Those misses stand in `signoff/pending` with their figures and causes, so a
run now ends SIGNOFF OPEN, not PASS.
`antenna` and `clocks` (port skew), which eco-1 failed, pass on round-3.

Earlier attempts signed off worse and are not in the flow:

- A balanced clock tree with a new post-route stage (route-2, eco-2) is kept
  on the branch `closure-2`.
- Two earlier repair rounds (runs round-1 and round-2) split clock nets and
  repaired in one session, on the old wires' extraction, and round 2 missed
  setup (-1.93 ns), hold (-1.70 ns), removal and port skew.

Revision B, the frame-strobe delay shadow, is built as a scripted ECO on
revision A's routed database (`make eco-revb`). On round-3's layout it added
30 cells and moved none, and `frozen` passed 8 of 8; its timing figures in
the table come from the same ECO on eco-1's layout. Its full sign-off has
not been run. The hand-off views of both revisions are built and checked
from round-3's layout and the ECO on it (`runs/handoff_2.rst`). Release 1.0
has not been made.

The table shows where each target stands. The runs named there used the RTL
of commit 80222d3 and are described in `runs/`. Round-3 ran the stages of
`make round` with the flow scripts of commit f0287a7, then `signoff run
signoff/ddc_rx.toml --record` and `make signoff-own`, whose checks passed.

The RTL is frozen at commit 80222d3, and the outline is fixed from its
synthesized area. A later RTL change needs a reason from a report, a review
case or a failing test.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, six carriers | 99.9% of 7.68 MS/s each | 100% (`bench_carrier_rate_pct`) | bench, workload |
| Setup, 13.0208 ns | no negative slack | +0.049 ns worst over both modes at ss, tt and ff (func, ss: `u_derotate/k1_sum_4[15]` to `z_i[7]`, launch clock 0.66 ns after capture) | round-3 |
| Hold | no negative slack | -0.075 ns at ss (5 endpoints), -0.134 ns at tt (18), -0.118 ns at ff (25), in both modes | round-3 |
| Slew and capacitance | Liberty's and 0.5 ns | 692 pins over the slew limit at ss (251 at tt, 117 at ff), worst 3.97 ns at `wire38668/A`; 4 pins over their capacitance at ss and SRAM `dout1[28]` of bank 3 at tt (27.73 fF of 27.56) | round-3 |
| Clock tree | 150 ps clock-pin slew at tt, port registers within 0.5 ns of the mean | `clocks` passes: every port register within 0.5 ns of the mean; register clock pins at 0.125 ns worst at tt; insertion 4.78 to 6.73 ns at ss (skew 1.94 ns), 2.71 to 3.74 ns at tt, 1.81 to 2.44 ns at ff (project's clock report) | round-3 |
| Cells | about 38,000 planned | 48,244 at synthesis (K = 3); plan corrected to about 47,000 | route-1 |
| Outline | about 4:3 at 45% | 3027 x 2271 um core, 48.6% by the plan's rule and 44.7% by signoff's on the final layout | route-1 |
| Keep-out | southwest tenth, met5 only | 957 x 718 um, empty, met1-met4 blocked, only met5 straps | route-1 |
| Scan | 8 chains within 5% | 1,022 flops each; shift simulation of the final netlist passes (after the chain round mended chain 5) | round-3 |
| Routing, DRC, LVS | no overflow, clean | 0 detailed-route violations; `routing`, `drc` and `lvs` pass; `antenna` passes (0 nets); the repair round's global route had 23 gcells with overflow, cleared in detailed route | round-3 |
| IR drop | 3% per rail | 0.68% on VDD and on VSS, supplies ideal at the met5 strap ends | round-3 |
| Power | | 217 mW on the workload at tt (SRAMs at their stated 8 mW each), an estimate | round-3 |
| Equivalence, RTL match, gate simulation | pass | `equiv`, `rtl` and `gatesim` pass | round-3 |
| Crossings, netlist structure | every crossing listed | `crossings` 8 of 8, `structure` 6 of 6 | round-3 |
| Revision B ECO size | at most 150 cells added, 300 moved | 30 added, 0 moved, clock tree cells unchanged, chains of 1,022 to 1,034; `frozen` 8 of 8 | ECO on round-3 |
| Revision B timing | as revision A | setup +0.321 ns; hold and slew misses as eco-1, one new slew miss (`din0[21]` of bank 5, 0.530 ns) | ECO on eco-1, timing groups only |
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
| `make round` | the repair rounds on the ECO's final layout in the variant `round` (`flow/eco_round.tcl`, `flow/eco_route.tcl`, `flow/eco_chains.tcl`, 12 threads, about 2 hours), then fill, final report and GDS; see `runs/round_3.rst` |
| `make signoff` | builds through the ECO and the repair rounds, runs the whole of `signoff`, then the project's own checks on the final layout (`make signoff-own`) |
| `make images` | a layout picture of the latest database |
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
  fixed. Sign-off does not trace chains; the project's shift simulation
  found it.
- The repair sessions time three corners at once and read setup about
  0.3 ns worse than sign-off (-0.277 ns against +0.049 ns on the second
  clock round's layout); their slew and hold figures for changed nets rest
  on Steiner estimates, which the full route of the repair round did not
  bear out (32 slew pins in the session, 780 after the route).

Sign-off runs every check on the repair rounds' final layout (`make signoff`); CI runs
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
one 50 ns shift cycle (`scripts/test_enable_report.tcl`). Each has been seen
to fail on a bad input; for the clock report that was a trial tree with one
register clock pin at 0.261 ns at tt (`runs/cts_2.rst`), and the settling
report failed with a 15 ns cycle on eco-1.
