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

![Placed layout, run place-5](runs/layout_placed.png)

The design is not signed off yet: it has been placed and given a first clock
tree, but not routed, and `signoff` has not given SIGNOFF PASS. The table
shows where each target stands; the runs named there used the RTL of commit
80222d3 and are described in `runs/`.

The RTL is frozen at commit 80222d3, and the outline is fixed from its
synthesized area. A later RTL change needs a reason from a report, a review
case or a failing test.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, six carriers | 99.9% of 7.68 MS/s each | 100% (`bench_carrier_rate_pct`) | bench, workload |
| Core clock, setup at ss | 13.0208 ns, WNS >= 0 | +1.29 ns at placement in mode func, before repair | place-5 |
| Cells | about 38,000 planned | 48,252 at synthesis (K = 3); plan corrected to about 47,000 | place-3 |
| Outline | about 4:3 at 45% | 3027 x 2271 um core, 45.0% at synthesis, 47.6% placed | place-5 |
| Keep-out | southwest tenth, met5 only | 957 x 718 um, empty, met1-met4 blocked, only met5 straps | place-5 |
| Scan | 8 chains within 5% | 1022 flops each | place-5 |
| Routing overflow | none | 150 (at most 4) after cts-1's tree; 0 with cts-1's south read edges moved to a cell boundary, 42 on place-5 (scratch trials) | cts-1, place-5 |
| Clock tree | slew 150 ps at tt, 0.5 ns limit | 0.73 ns clock-pin slew and 6 to 7.8 ns insertion at ss: to be rebuilt | cts-1 |
| Crossings, netlist structure | every crossing listed | `crossings` 8 of 8, `structure` 6 of 6 on the clock-tree database | cts-1 |
| Hold at ff, IR drop, DRC, LVS | clean, 3% per rail | not run yet | |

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
| `make images` | a layout picture of the latest database |

`build/` is the work area; nothing in it is committed.

## Documents

- `doc/plan.rst`: the specification, with numerics, pipeline, clocking,
  floorplan and power grid.
- `doc/interface.rst`: ports, registers, resets and handshakes.
- `doc/design_review.rst`: the review cases and what covers each.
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

Not run yet: gate-level simulation, equivalence, the final clock tree,
detailed routing, and every layout and deck check of `signoff`.
`crossings` and `structure` were run on the clock-tree database of cts-1.
