Release 1.1: both revisions on round-6
======================================

Release 1.1 is revision A on round-6's final layout (``make signoff``) and
revision B, the ECO on it (``make signoff-revb``). Each was judged by
``signoff run --release``, which allows nothing pending:

.. list-table::
   :header-rows: 1

   * - Revision
     - Command
     - Commit of the run
     - Verdict
   * - A
     - ``signoff run signoff/ddc_rx.toml -j 5 --release``
     - f2be66f
     - ``SIGNOFF PASS ddc_rx: 30 passed; not applicable: frozen, rebuilt,
       levels, faults`` (``record`` passed 19 of 19 against
       ``runs/signoff.csv``)
   * - B
     - ``signoff run signoff/ddc_rx_revb.toml -j 5 --release``
     - f2be66f
     - ``SIGNOFF PASS ddc_rx_revb: 31 passed; not applicable: rebuilt,
       levels, faults`` (``frozen`` 8 of 8, ``record`` 19 of 19)

Both runs read the final layouts that the run record round-6 describes
(revision A's, and revision B's from ``make eco-revb`` on it), with the
``runs/signoff.csv`` rows that round-6's recording runs wrote. The commits
after f2be66f change only ``runs/``, ``doc/`` and the README. The release
is named by the commit that lands this record, a703635. Release 1.0
(round-4's layouts) is commit 27e0259.

Figures
-------

From the full sign-off runs (``runs/signoff.csv``, round-6's recording
runs of each revision):

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A
     - Revision B
   * - Setup, worst (func, ss)
     - +0.374 ns
     - +0.374 ns
   * - Hold, worst (ff)
     - +0.052 ns
     - +0.052 ns
   * - Slew, capacitance misses
     - 0
     - 0
   * - Port skew, func, ss
     - 0.099 ns of 0.5
     - 0.099 ns of 0.5
   * - Port skew, shift, ss
     - 0.280 ns of 1.5
     - 0.281 ns of 1.5
   * - ``clk`` insertion at ss (project's clock report)
     - 3.586 to 3.907 ns, skew 0.320 ns
     - 3.586 to 3.931 ns, skew 0.344 ns
   * - IR drop, VDD / VSS
     - 0.67% / 0.67%
     - 0.67% / 0.67%
   * - Power, workload at tt
     - 210.3 mW
     - 210.3 mW
   * - Cell area (sign-off's)
     - 771,218 um2
     - 771,801 um2
   * - Cells at synthesis
     - 48,244
     - 48,380
   * - Wire
     - 3.594 m
     - 3.596 m
   * - ECO size
     -
     - 28 cells added, 1 resized, 0 moved (``frozen`` 8 of 8)

The project's own checks (``make signoff-own``) pass on both layouts (run
record round-6).

Views
-----

The hand-off views of both revisions are listed with their sizes and
checksums in ``runs/handoff_4.rst`` (58 checks each, 0 failed). They are
built by ``make handoff REVISION=a`` and ``REVISION=b`` and are not
committed.

Open at release
---------------

- The clock tree's skew at ss (0.320 ns on revision A, 0.344 ns on B)
  misses the plan's 0.3 ns aim, though it meets the 0.5 ns goal; the
  insertion margin to the 4 ns goal is 0.09 ns.
- Hold margins are 0.052 ns at ff.
- The integration note's body gives round-4's figures; its opening
  paragraph gives round-6's.
- The weaknesses that the README lists stand.
