Release 1.0: both revisions of ddc_rx
=====================================

Release 1.0 is revision A on round-4's final layout (``make signoff``) and
revision B, the ECO on it (``make signoff-revb``). Each was judged by
``signoff run --release``, which allows nothing pending:

.. list-table::
   :header-rows: 1

   * - Revision
     - Command
     - Commit of the run
     - Verdict
   * - A
     - ``signoff run signoff/ddc_rx.toml -j 8 --release``
     - e0388b5
     - ``SIGNOFF PASS ddc_rx: 30 passed; not applicable: frozen, rebuilt,
       levels, faults`` (``record`` passed 19 of 19 against
       ``runs/signoff.csv``)
   * - B
     - ``signoff run signoff/ddc_rx_revb.toml -j 8 --release``
     - 766f51c
     - ``SIGNOFF PASS ddc_rx_revb: 31 passed; not applicable: rebuilt,
       levels, faults`` (``frozen`` 8 of 8, ``record`` 19 of 19)

Each run read the final layout that the run record round-4 describes, and
the revision B layout that ``make eco-revb`` made from it. The commits
after revision A's run change the project's own four-state check (148af4f,
so that it reads a flat netlist's SRAM pins), add revision B's rows to
``runs/signoff.csv`` (766f51c, which left the ``ddc_rx`` rows as they were),
and then only ``runs/``, ``doc/`` and the README. The release is named
by the commit that lands this record, 27e0259.

Figures
-------

From the full sign-off runs (``runs/signoff.csv``; revision A's as
recorded, revision B's from its own recording run):

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A
     - Revision B
   * - Setup, worst (func, ss)
     - +0.130 ns
     - +0.129 ns
   * - Hold, worst (shift, ff)
     - +0.006 ns
     - +0.002 ns
   * - Slew, capacitance misses
     - 0
     - 0
   * - Port skew, func, ss
     - 0.471 ns of 0.5
     - 0.472 ns of 0.5
   * - IR drop, VDD / VSS
     - 0.690% / 0.687%
     - 0.690% / 0.687%
   * - Power, workload at tt
     - 218.7 mW
     - 218.8 mW
   * - Cell area (sign-off's)
     - 786,308 um2
     - 786,921 um2
   * - Cells at synthesis
     - 48,244
     - 48,380
   * - Wire
     - 3.613 m
     - 3.614 m
   * - ECO size
     -
     - 31 cells added, 0 moved (``frozen`` 8 of 8)

Views
-----

The hand-off views of both revisions are listed with their sizes and
checksums in ``runs/handoff_3.rst`` (58 checks each, 0 failed). They are
built by ``make handoff REVISION=a`` and ``REVISION=b`` and are not
committed.

Open at release
---------------

- The designed clock tree of the plan (0.5 ns of skew at ss) is not built:
  ``clk`` register clock pins spread over 2.16 ns at ss.
- Hold margins are a few picoseconds in shift at ff.
- The weaknesses that the README lists stand.
