handoff-9: the views of run staged-11 and of revision B on it
==============================================================

Made by ``make handoff REVISION=a`` on run staged-11's final database
(variant ``staged_eco``) and ``make handoff REVISION=b`` on the revision B
ECO applied to it (variant ``revb_eco``), at four threads, in run
staged-11's clone, each from a folder that held no earlier views.
Revision A took 13 min and revision B 12 min, one after the other.
``scripts/handoff/check.py`` passed 74 items for each revision, 0 failed::

   handoff check: 0 failed
   manifest: 13 files in build/handoff/a/MANIFEST.tsv

Read with each mode's written SDC, the views' SPEFs gave these worst
slacks (ns; hold includes removal), from the check's own log::

   revision A
   func ss_100C_1v60: worst setup slack 0.345 ns, hold 0.279 ns
   func tt_025C_1v80: worst setup slack 3.258 ns, hold 0.115 ns
   func ff_n40C_1v95: worst setup slack 4.338 ns, hold 0.036 ns
   shift ss_100C_1v60: worst setup slack 21.467 ns, hold 0.313 ns
   shift tt_025C_1v80: worst setup slack 22.729 ns, hold 0.115 ns
   shift ff_n40C_1v95: worst setup slack 23.224 ns, hold 0.036 ns
   revision B
   func ss_100C_1v60: worst setup slack 0.346 ns, hold 0.279 ns
   func tt_025C_1v80: worst setup slack 3.258 ns, hold 0.115 ns
   func ff_n40C_1v95: worst setup slack 4.338 ns, hold 0.036 ns
   shift ss_100C_1v60: worst setup slack 21.467 ns, hold 0.313 ns
   shift tt_025C_1v80: worst setup slack 22.729 ns, hold 0.115 ns
   shift ff_n40C_1v95: worst setup slack 23.224 ns, hold 0.036 ns

The listings below are the builds' own ``MANIFEST.tsv`` files; the views
themselves are not committed. They replace the views of handoff-8, which
are run staged-10's.

Revision A
----------

::

   file	bytes	sha256
   ddc_rx.gds	137107168	d542e35ada37353a9b8c550614a7c460efbc5135f1b3aeeb4fd7ba030834a2b3
   ddc_rx.lef	37919	5bae03aa35dbf5a004e7c75c38965628c3040c92d0fa091eb35dc82f361e4dac
   ddc_rx.v	14702027	a68c618ff5ad2907a80964160e8eac2244b5e65f7783231e19e35a5138c2fb45
   ddc_rx_ff_n40C_1v95.lib	131987	b32586bf869b841f6ef5aa9fbba625dd072cb8c44b05766f12705c02658998c3
   ddc_rx_ff_n40C_1v95.spef	83956105	2d4e69e8c984b2d7654b0e839ac4fbb372bafd624b78ec38f9485b7dd4133512
   ddc_rx_flow.sdc	95986	0c9e86f1271b49269762225035c6594704d88f6e809476bf0da325e54a0fb84e
   ddc_rx_func.sdc	67154	3bbdeb36df3dcf166c42f7a352c56851f81337bc8cb82e9c70a677a2dac8eb1f
   ddc_rx_pg.v	65289753	03db0da7d31cafb4adadeca5e15a6958d9449113e59e2e150ecbdbc68b6cb26f
   ddc_rx_shift.sdc	65185	6f58bd5635ea886341e16432a0b8021d5478afae276cca1bc354da02b1a672df
   ddc_rx_ss_100C_1v60.lib	131995	8aef51a3ac18b17448c2fbc4a96d0094230c92518c83c11ebacf134d76b9c860
   ddc_rx_ss_100C_1v60.spef	85487287	64c626f0527a384730efff36a489ce0ece0a51a38fcd42dc68f8d539fe9319d7
   ddc_rx_tt_025C_1v80.lib	131984	f21848e6e50d5f20e22546240da74b67b7c2f3e0aeac05f24fdc8f3368ab2125
   ddc_rx_tt_025C_1v80.spef	84694925	924d824cbb099075e84cdb58ce5f27853b16c257974864aec7b414f5cb3dafb0

Revision B
----------

::

   file	bytes	sha256
   ddc_rx.gds	137154192	767fabe600dfdebd0892a24979cda5add6f5abd0d09fdbdfd576195c6f7d52b3
   ddc_rx.lef	37919	5bae03aa35dbf5a004e7c75c38965628c3040c92d0fa091eb35dc82f361e4dac
   ddc_rx.v	14710865	d59182ec1f10d2919b58995d522890827a9bc0814058042ecacc6b7de7441a5c
   ddc_rx_ff_n40C_1v95.lib	131987	37ead440defbff82178ee0dd0ddd9c02b09df973052297b156d5d78d56a336b5
   ddc_rx_ff_n40C_1v95.spef	84024941	e109744aed8e5ba80f8a793306b60d2ef624e5ea2d5bb1a2dd8f2a805f9e7940
   ddc_rx_flow.sdc	98314	2e9d33de12245a7b2a1d15aea6e2829d30a34c7e3d269a47dbae52c7c47d88c4
   ddc_rx_func.sdc	67154	3bbdeb36df3dcf166c42f7a352c56851f81337bc8cb82e9c70a677a2dac8eb1f
   ddc_rx_pg.v	65294609	09db231e68092e893ce3582a12e0b32f0e52a06806249d8a49d2f4b2c1a048d4
   ddc_rx_shift.sdc	67521	363dbda200028b6a0e184d57d8a93fcc059c5ba38b9e2315791944187fa8d025
   ddc_rx_ss_100C_1v60.lib	131995	e574f3f0288cfd8f23c361c5dd143f5e1f784d0ff90d95a65ec760ccfe2c044b
   ddc_rx_ss_100C_1v60.spef	85557661	7a98a812e0e11b1b657e9151216389f86c0b986f4d9bf524632f68dc65ad79f1
   ddc_rx_tt_025C_1v80.lib	131984	87e74203e2f1d9a75b48a8892d5f28d7cc7bad69d5afe3004dcdc37c931f1ed3
   ddc_rx_tt_025C_1v80.spef	84764110	aea70274f06b424be1ab8cae07de80f62442aff50b0e2c71be6b02e76cd5e231
