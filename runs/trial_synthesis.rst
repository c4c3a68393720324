Trial synthesis: choice of K
============================

Run: ``make synth`` at K = 4 and ``make synth K=3`` on the RTL of the same
commit, with the flow's synthesis settings (hierarchical Yosys with
``-noabc``, slow-corner Liberty). Figures are from
``reports/sky130hd/ddc_rx/*/synth_stat.txt`` of each variant.

.. list-table::
   :header-rows: 1

   * - K
     - Cells
     - Buffers and inverters
     - Standard-cell area (um2)
     - Sequential area (um2)
   * - 4
     - 48,655
     - 6,573
     - 511,047
     - 175,120
   * - 3
     - 47,247
     - 6,404
     - 494,897
     - 171,677

K = 3 lies nearer the planned 38,000 cells, so it is the design's K. Going
from 4 to 3 removes two of the eight weighting multipliers (``wola_weight``
falls from 5,554 to 4,231 cells of its own) and one prototype block. Both
counts miss the plan by about a quarter. The excess sits mostly in the carrier
lane: its Farrow products alone hold 4,434 cells besides the multiplier
instances, and the slot-state rings hold about 4,400 flip-flops. The planned
size in doc/plan.rst is corrected to about 47,000 cells. The locked size
limit (76,000 cells, with sign-off allowing 1.5 times that) is not at risk.

The stopband of the prototype at 4.8 MHz from the bin centre is 43 dB at
K = 3 against 54 dB at K = 4 (model/coefficients.py).

Earlier synthesis trials at K = 4 chose the settings: with Yosys's own ABC
pass, the full-adder map chained the DFT accumulators into 21 ns ripple
paths. ``ABC_AREA = 1`` or an empty adder map met the period too, but with
45% to 135% more cells. The reason stands in ``flow/config.mk``.
