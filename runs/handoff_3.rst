handoff-3: hand-off views of both signed-off revisions
======================================================

Made by ``make handoff REVISION=a`` on round-4's final database (variant
``round``), which signs off (run record round-4), and ``make handoff
REVISION=b`` on the revision B ECO applied to it (variant ``revb_eco``),
which signs off too. Each view was read back and checked by
``scripts/handoff/check.py``: 58 items for each revision, 0 failed. The
listings below are the builds' own ``MANIFEST.tsv`` files; the views
themselves are not committed. They replace the views of handoff-2, which
came from round-3's layout.

Each Liberty view is written in an OpenROAD session of its own corner
(``scripts/handoff/timing_model.tcl``, one make target a corner), so no
view takes another corner's delays. The check reads each view back with
the written SDC and SPEF of its corner. Revision A gave, worst setup and
hold slack:

::

  func ss_100C_1v60: worst setup slack 0.130 ns, hold 0.329 ns
  func tt_025C_1v80: worst setup slack 3.120 ns, hold 0.099 ns
  func ff_n40C_1v95: worst setup slack 4.155 ns, hold 0.051 ns
  shift ss_100C_1v60: worst setup slack 19.900 ns, hold 0.374 ns
  shift tt_025C_1v80: worst setup slack 21.815 ns, hold 0.053 ns
  shift ff_n40C_1v95: worst setup slack 22.645 ns, hold 0.006 ns
  flow ss_100C_1v60: worst setup slack -0.797 ns, hold 0.329 ns
  flow tt_025C_1v80: worst setup slack 3.120 ns, hold 0.053 ns
  flow ff_n40C_1v95: worst setup slack 4.155 ns, hold 0.006 ns

The func and shift figures agree with round-4's sign-off run within 20 ps
(setup at tt: 3.120 against 3.140 ns; hold in shift at ss: 0.374 against
0.385 ns). The flow SDC is the place-and-route constraint with ``scan_en``
and ``test_mode`` left free, not a sign-off mode; its -0.797 ns at ss was
not traced to its path here (the repair sessions read the same kind of
miss on the ``scan_en`` paths into the scan flops' SCE pins). Revision B
gave the same figures except setup in func at ss, 0.129 ns, and hold in
shift, 0.373, 0.046 and 0.002 ns at ss, tt and ff, within 11 ps of its
sign-off run. Its views have the same tree figures as revision A's.

The ``clk`` tree in the views runs from 4.520 to 7.252 ns at ss, 2.565 to
4.124 ns at tt and 1.719 to 2.717 ns at ff (``min_clock_tree_path`` and
``max_clock_tree_path``), ``reg_clk`` from 2.050 to 2.130 ns at ss.

Revision A
----------

::

  file	bytes	sha256
  ddc_rx.gds	140646038	8b66cf232888e4b9be737814336bf286c029f477fd48ececdd5ff39c39fd7dd2
  ddc_rx.lef	37919	5bae03aa35dbf5a004e7c75c38965628c3040c92d0fa091eb35dc82f361e4dac
  ddc_rx.v	15574660	3c448679a0462a08fffb67902155ec13f01b2cb35f4f15cab20073122f6b32f3
  ddc_rx_ff_n40C_1v95.lib	121885	a40a2ca3083adf43817c6bb249ad2be1970328394d87f791c353b3d9d8dc030a
  ddc_rx_ff_n40C_1v95.spef	87363520	aa5bde4e639c6fdc727ce5b83d1630c9c71fcf025a3fb6b0c19232c0bff41b87
  ddc_rx_flow.sdc	101666	82c016c6df610f87af00e262b8feb70209aac5e604414341f9540c21f1825b56
  ddc_rx_func.sdc	69843	ab729e1fa3c72d0ef061034d9181475ba1b46c87654031fbf55bc311efded734
  ddc_rx_pg.v	65563835	d78a4fce188a559aef79d935e1435c36b6620dd54e320143b0e7c5a5f8d6dd49
  ddc_rx_shift.sdc	70733	e8e7520d64f095366af73d15e5cbc898886f703c14168363893c90d78c4f721d
  ddc_rx_ss_100C_1v60.lib	121906	52c8deed12b17c1e4a4321dba18e6b0d2e34405a3bafd0b527ba6ec490ac099a
  ddc_rx_ss_100C_1v60.spef	89134054	eff42c1aef4a80db2af1a0fde7cd5f8e233992e89441a09a23223c36083bcbe3
  ddc_rx_tt_025C_1v80.lib	121884	e3d4cf7099bc0ac670e4d911a3ee12922a71c5ee457fc958af721519718775c2
  ddc_rx_tt_025C_1v80.spef	88222252	aa62fffca744a52a616849b0d42c85834ff177438f56c274fb15d1da463e2f33

Revision B
----------

::

  file	bytes	sha256
  ddc_rx.gds	140701228	3855e95c60ff53cf98227201589276df357e024f7101a0f431754c4542ef9409
  ddc_rx.lef	37919	5bae03aa35dbf5a004e7c75c38965628c3040c92d0fa091eb35dc82f361e4dac
  ddc_rx.v	15584042	c6af0b97738957ee2992b24eb00834bff720bb3312b20c615fc3cc4e12c3be9a
  ddc_rx_ff_n40C_1v95.lib	121885	eb0871f95a34d5d7e5b1db9d731164f173513f945f53083b63aa337436ecf87d
  ddc_rx_ff_n40C_1v95.spef	87433474	1c29bb27289924f85eb1bfa9efa42fc1c20e5cde5a16b91b0d4f39f9821cf5a5
  ddc_rx_flow.sdc	101666	82c016c6df610f87af00e262b8feb70209aac5e604414341f9540c21f1825b56
  ddc_rx_func.sdc	69843	ab729e1fa3c72d0ef061034d9181475ba1b46c87654031fbf55bc311efded734
  ddc_rx_pg.v	65569382	58ad9a2474307101301a41977981a0e54dcfebb884e331b9be635522be6efc3a
  ddc_rx_shift.sdc	70733	e8e7520d64f095366af73d15e5cbc898886f703c14168363893c90d78c4f721d
  ddc_rx_ss_100C_1v60.lib	121906	5d90218e4b4543555c64ed71287886047e049c98fea0dbe9079ca75ed68ff1de
  ddc_rx_ss_100C_1v60.spef	89205644	edd24f67711ed931eecedf56c87ef4d27a57d5ab3185cc76954443887c367b77
  ddc_rx_tt_025C_1v80.lib	121884	a561c99fcf464b549502409fc9330f8ddd5786abc6cbccfcac5f2fd89c4442e0
  ddc_rx_tt_025C_1v80.spef	88292445	36e4e9b730e347a730436272587fc4f88fa6b8a0026d5931c9464360d9e9e613
