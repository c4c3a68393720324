handoff-2: hand-off views of both revisions on round-3's layout
================================================================

Made by ``make handoff REVISION=a`` on round-3's final database (variant
``round``) and ``make handoff REVISION=b`` on the revision B ECO applied to
it (variant ``revb_eco``). Each view was read back and checked by
``scripts/handoff/check.py``: 58 items, 0 failed, for each revision. The
listings below are the builds' own ``MANIFEST.tsv`` files; the views
themselves are not committed. These are views of layouts that are not
signed off, so no release was made from them. They replace the views of
handoff-1, which came from eco-1's layout.

The check reads each Liberty view back with the written SDC and SPEF of
its corner. Revision A gave, worst setup and hold slack:

::

  func ss_100C_1v60: setup 0.049 ns, hold -0.075 ns
  func tt_025C_1v80: setup 3.162 ns, hold -0.134 ns
  func ff_n40C_1v95: setup 4.292 ns, hold -0.118 ns
  shift ss_100C_1v60: setup 20.298 ns, hold -0.075 ns
  shift tt_025C_1v80: setup 22.071 ns, hold -0.134 ns
  shift ff_n40C_1v95: setup 22.789 ns, hold -0.118 ns
  flow ss_100C_1v60: setup -0.602 ns, hold -0.075 ns

The func and shift figures agree with round-3's sign-off run within 13 ps
(setup at ff: 4.292 against 4.279 ns). The flow SDC is the
place-and-route constraint with ``scan_en`` and ``test_mode`` left free,
not a sign-off mode; its -0.602 ns at ss was not traced to its path here
(at place-3 the flow SDC's setup misses all came from ``scan_en``). Revision B gave the same figures but setup in shift at
ss, 20.297 ns.

Revision A
----------

::

  file	bytes	sha256
  ddc_rx.gds	139752972	d25374f0e064faffd86dd60091f483cd69b959f146fd0c6f162f17b00e1e5e99
  ddc_rx.lef	37919	5bae03aa35dbf5a004e7c75c38965628c3040c92d0fa091eb35dc82f361e4dac
  ddc_rx.v	15436810	2be019d4d8349df9407a4a6b1582395e6ddacf8893392d46eec58fce270f0427
  ddc_rx_ff_n40C_1v95.lib	121883	d048939d5832838ca317cda23170ebc03e81ce19cdb36f42f9f73b94e5083a95
  ddc_rx_ff_n40C_1v95.spef	86443756	e9bfb2fb3d93517fb69bf5dc9618daaceb487992133b3677e885ebdff33fbe8d
  ddc_rx_flow.sdc	98465	5a2a22344c67051f193d90cfc18d14be9f7aff61c4009e14c2720fa9c01f2c4a
  ddc_rx_func.sdc	68292	c0122a39f633447f95546218fd18be98da3b57cb0b1768d79fb362549c5f05d6
  ddc_rx_pg.v	65462934	9b8d37b1aa96262eebcc0c5704f236e436ddcc3055954025e2c53ff694dc627c
  ddc_rx_shift.sdc	67521	2f054327c3525467f164eaec494dcec957198dbaf29c001699b567f3e359284b
  ddc_rx_ss_100C_1v60.lib	121869	3240e0963099e83e8af37c7c99e9b8adbea6ffeb23db8c57e45cc66f72fb6145
  ddc_rx_ss_100C_1v60.spef	88161251	668449247967df7f5de933181bcec4afae054761f4cd13620353e040d217c3eb
  ddc_rx_tt_025C_1v80.lib	121882	6da0697c31f987a1b171cca7d3c223210e8440faaf438192f8f1657d19e6f0e1
  ddc_rx_tt_025C_1v80.spef	87279017	2ed4d7215273f6536931c0aeee877c8f9dea7cf32758864a5fc1425880d89737

Revision B
----------

::

  file	bytes	sha256
  ddc_rx.gds	139801592	e3db6eb5c2102b48586c857ab01d03c617de8580050b6df885efa10bf09b75f3
  ddc_rx.lef	37919	5bae03aa35dbf5a004e7c75c38965628c3040c92d0fa091eb35dc82f361e4dac
  ddc_rx.v	15446100	171020db38ef472275bf697a7fa5c83fb88126de4d8adaa894f9f52641b3af9f
  ddc_rx_ff_n40C_1v95.lib	121883	a90f5a08f9b0c94f03073f9017acc88faf609ff90351952521a4441518c220b4
  ddc_rx_ff_n40C_1v95.spef	86510244	6139e642d64b941824c71581e2f9b72d87333e5145f36edf173adcf1c510801b
  ddc_rx_flow.sdc	98465	5a2a22344c67051f193d90cfc18d14be9f7aff61c4009e14c2720fa9c01f2c4a
  ddc_rx_func.sdc	68292	c0122a39f633447f95546218fd18be98da3b57cb0b1768d79fb362549c5f05d6
  ddc_rx_pg.v	65468630	2671110fbcd9a6d568f80c1d78c663732e58f74d8c73b60b37ee933efa90f0fb
  ddc_rx_shift.sdc	67521	2f054327c3525467f164eaec494dcec957198dbaf29c001699b567f3e359284b
  ddc_rx_ss_100C_1v60.lib	121869	98f0f691ad3d815e598fe21c3489a9763836640306ba1cd46aaedea26b3021f4
  ddc_rx_ss_100C_1v60.spef	88229489	375f0ecbfb08c293f9ac169b2bd9b250383059b50f424204557cd65c0940016b
  ddc_rx_tt_025C_1v80.lib	121882	5c71c13eea5be9ff15b37fe469612636ac6a19a387a3a1ae2d4bfc59cec946ba
  ddc_rx_tt_025C_1v80.spef	87346230	b67dcbd228878ce3ed75ebff6d98c152045faf3d262f18c4dc3a01e1f83298c9
