handoff-7: the views of run staged-9 and of revision B on it
============================================================

Made by ``make handoff REVISION=a`` on run staged-9's final database
(variant ``staged_eco``) and ``make handoff REVISION=b`` on the revision B
ECO applied to it (variant ``revb_eco``), at four threads, from a work area
that held no earlier views. Revision A took 11 min and revision B 13 min,
each beside other runs. ``scripts/handoff/check.py`` passed 74 items for
each revision, 0 failed::

   handoff check: 0 failed
   manifest: 13 files in build/handoff/a/MANIFEST.tsv

Read with each mode's written SDC, the views' SPEFs gave these worst
slacks (ns; hold includes removal), from the check's own log::

   revision A
   func ss_100C_1v60: worst setup slack 0.389 ns, hold 0.274 ns
   func tt_025C_1v80: worst setup slack 3.266 ns, hold 0.117 ns
   func ff_n40C_1v95: worst setup slack 4.338 ns, hold 0.050 ns
   shift ss_100C_1v60: worst setup slack 21.397 ns, hold 0.316 ns
   shift tt_025C_1v80: worst setup slack 22.652 ns, hold 0.124 ns
   shift ff_n40C_1v95: worst setup slack 23.184 ns, hold 0.050 ns
   revision B
   func ss_100C_1v60: worst setup slack 0.389 ns, hold 0.274 ns
   func tt_025C_1v80: worst setup slack 3.266 ns, hold 0.117 ns
   func ff_n40C_1v95: worst setup slack 4.338 ns, hold 0.050 ns
   shift ss_100C_1v60: worst setup slack 21.397 ns, hold 0.317 ns
   shift tt_025C_1v80: worst setup slack 22.652 ns, hold 0.124 ns
   shift ff_n40C_1v95: worst setup slack 23.184 ns, hold 0.050 ns

The listings below are the builds' own ``MANIFEST.tsv`` files; the views
themselves are not committed. They replace the views of handoff-6, which
are run staged-8's.

Revision A
----------

::

   file	bytes	sha256
   ddc_rx.gds	137097802	1750733ec9e72f97a5e03f367f7691c8ed11d782e20bf9287fe793d7a8476996
   ddc_rx.lef	37919	5bae03aa35dbf5a004e7c75c38965628c3040c92d0fa091eb35dc82f361e4dac
   ddc_rx.v	14696671	538b22b30015fcd80a9d77396e11b8bd8e71e7ee7d045df9965befed8ac98fd4
   ddc_rx_ff_n40C_1v95.lib	131988	2f796b04249522f1cd37bc8630379cd0991c5d71ee8f4fac00269cbca7748f55
   ddc_rx_ff_n40C_1v95.spef	83921041	5e9134c0c5b407fd4bab1d5550aa485aea116b7f573e1f73817ed301634d2dd5
   ddc_rx_flow.sdc	100060	ddcd5a22a8b94913f796a0e98b59b32cd5b6bec8795c30fa3915062f180106e0
   ddc_rx_func.sdc	69833	fe1a82b7d1b8144ba14fc711fd3555ccdf6ec9a1e5d579a2c3b8c0b32d196f76
   ddc_rx_pg.v	65276201	c01b41c0800a1bf7014338ae17c62f8ff724fd74f301383f5dabed5597a3d2b4
   ddc_rx_shift.sdc	69273	7b17349f3581218f41513953da56559aa34ce59e18c88951aa276bcf343d7ade
   ddc_rx_ss_100C_1v60.lib	131996	385c96df3dbf0512010cb608aea6ade75a5c5bbf76230cb03f489d7b7a9fd204
   ddc_rx_ss_100C_1v60.spef	85469759	7780f00e13d4b1c3fd9a428452b707dc0879b2c61bc3364f3b96eee1fbf4dbf5
   ddc_rx_tt_025C_1v80.lib	131987	6830c551c8558979fb57edb6892daa3b05a43efd093fb36e0e485573cfbb9145
   ddc_rx_tt_025C_1v80.spef	84673935	8a28b82f7f6c48ac47c246779eda68c9e95e376e2305e860aa90fe8469fc4dd0

Revision B
----------

::

   file	bytes	sha256
   ddc_rx.gds	137152364	1e67bc3e88f8291e9c7d3063efe8ea0792b34e8dd86c69f24394b0747c73c4f3
   ddc_rx.lef	37919	5bae03aa35dbf5a004e7c75c38965628c3040c92d0fa091eb35dc82f361e4dac
   ddc_rx.v	14705509	7dcc21f8d356a44c3b9bb5083769b2f6350a3e6915e8fd24d5fa8208aaf23390
   ddc_rx_ff_n40C_1v95.lib	131988	e285d7558134c173d4e01445faee35b25413d4a914f141f3143750b03c5fae3c
   ddc_rx_ff_n40C_1v95.spef	83985837	34448f0bee72a631d9f105b72f375ccd52afdd5d671de3581a3337247f931e8a
   ddc_rx_flow.sdc	99769	7365092058a59e96576b9ad964738103a87a175cc9a5633eab608b47024a8494
   ddc_rx_func.sdc	69833	fe1a82b7d1b8144ba14fc711fd3555ccdf6ec9a1e5d579a2c3b8c0b32d196f76
   ddc_rx_pg.v	65280754	197f397e201ebe9df27965309b5b9d20b4b53e9b7ebb26d5a64d278191971748
   ddc_rx_shift.sdc	68981	12a3b03dc1fcec35068ecf5cf84d66832232ecac4b86643046e99cedb3292cc2
   ddc_rx_ss_100C_1v60.lib	131996	a2fcb94abf8d3196cda7a8d45f67e6ddca6aeb9cde3094dd9b86a6e0256c9348
   ddc_rx_ss_100C_1v60.spef	85537548	178fdb366f892bd84ad177d59a36edb9d29b0152a19646707dbc6fec98726c40
   ddc_rx_tt_025C_1v80.lib	131987	1a764200cf637a4c4daf9d38baf03dcec74d5a1c405336c9f7742b37eadfceb0
   ddc_rx_tt_025C_1v80.spef	84739984	a088d8c7d5267021bed62feec85ab56c704fd8e26e4895c6dde8db41de2a6384
