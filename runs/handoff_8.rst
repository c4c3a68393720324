handoff-8: the views of run staged-10 and of revision B on it
==============================================================

Made by ``make handoff REVISION=a`` on run staged-10's final database
(variant ``staged_eco``) and ``make handoff REVISION=b`` on the revision B
ECO applied to it (variant ``revb_eco``), at four threads, in run
staged-10's clean clone, from a folder that held no earlier views.
Revision A took 14 min and revision B 11 min, each beside other runs.
``scripts/handoff/check.py`` passed 74 items for each revision, 0 failed::

   handoff check: 0 failed
   manifest: 13 files in build/handoff/a/MANIFEST.tsv

Read with each mode's written SDC, the views' SPEFs gave these worst
slacks (ns; hold includes removal), from the check's own log::

   revision A
   func ss_100C_1v60: worst setup slack 0.369 ns, hold 0.279 ns
   func tt_025C_1v80: worst setup slack 3.295 ns, hold 0.118 ns
   func ff_n40C_1v95: worst setup slack 4.362 ns, hold 0.051 ns
   shift ss_100C_1v60: worst setup slack 21.461 ns, hold 0.337 ns
   shift tt_025C_1v80: worst setup slack 22.723 ns, hold 0.118 ns
   shift ff_n40C_1v95: worst setup slack 23.222 ns, hold 0.051 ns
   revision B
   func ss_100C_1v60: worst setup slack 0.370 ns, hold 0.279 ns
   func tt_025C_1v80: worst setup slack 3.295 ns, hold 0.118 ns
   func ff_n40C_1v95: worst setup slack 4.362 ns, hold 0.051 ns
   shift ss_100C_1v60: worst setup slack 21.461 ns, hold 0.339 ns
   shift tt_025C_1v80: worst setup slack 22.723 ns, hold 0.118 ns
   shift ff_n40C_1v95: worst setup slack 23.221 ns, hold 0.051 ns

The listings below are the builds' own ``MANIFEST.tsv`` files; the views
themselves are not committed. They replace the views of handoff-7, which
are run staged-9's.

Revision A
----------

::

   file	bytes	sha256
   ddc_rx.gds	137093986	d23fac4ccc98016c4df72a52b19c93212ba4181995c589005da0dc98c913fed3
   ddc_rx.lef	37919	5bae03aa35dbf5a004e7c75c38965628c3040c92d0fa091eb35dc82f361e4dac
   ddc_rx.v	14702404	51d074ce26b5b7ec202e94acb9c07b51843a54e5a47fcbae1bef9ef2544b4762
   ddc_rx_ff_n40C_1v95.lib	131987	f55fe3f2a0a981bf4cfa0463c1ff7c5844789385233b1e922ca00a49b4f5c7ff
   ddc_rx_ff_n40C_1v95.spef	83955508	33211fbabc386f48c89b43ac983081c66e27ed2b4e55cd6ba0f64c8c6636249e
   ddc_rx_flow.sdc	97150	195712a2fce17910a42104585ca4ff23c0d798bdc227ddb8259a9bbfe9f48ef6
   ddc_rx_func.sdc	67577	dabcc72bf124838c97537b4be546ec93c8263ccd2b2174b8dd1d5415ee83b2c5
   ddc_rx_pg.v	65285994	655aead3838307a835766ed8047c1fa96a4bd80861bd43ec1bd76501bf33b7dd
   ddc_rx_shift.sdc	66353	68a5e68d65770afd90b894706b19be6d207bd7ecc7e54cf7e1c7d55e1d6f625e
   ddc_rx_ss_100C_1v60.lib	131996	e8c541c617632d935716e012bfd35663cb0485c62da37497d654f60aebd07f45
   ddc_rx_ss_100C_1v60.spef	85487119	8c48132a415407ad29c83252c4b6fb47b10e75e862d0b6f71c3fa7ac3eeef68c
   ddc_rx_tt_025C_1v80.lib	131984	22074694ec619680281b5a953c3d0566511f555c4bf5c47778020f7b7392db13
   ddc_rx_tt_025C_1v80.spef	84694509	c10f6479ccb63bc826e41588171ffdc600d798c159c814ac81219cb31a146c8e

Revision B
----------

::

   file	bytes	sha256
   ddc_rx.gds	137142222	cbfff5bd90de40527e460648081ebc34aa2fb08754618c9239a0a639e9b32381
   ddc_rx.lef	37919	5bae03aa35dbf5a004e7c75c38965628c3040c92d0fa091eb35dc82f361e4dac
   ddc_rx.v	14711242	a1569bc064d7de6f4517776aa453760fa1abf9372532cb5d5eba4347ba7afd4f
   ddc_rx_ff_n40C_1v95.lib	131987	edec5f964df4512a499f1aa5187ef641006d750f55de612f36071812c3f64d38
   ddc_rx_ff_n40C_1v95.spef	84026135	0c9956627aceb42b697dfc11af35788b9e3b8cab65428a0f25b2dc95ac169ef6
   ddc_rx_flow.sdc	97150	195712a2fce17910a42104585ca4ff23c0d798bdc227ddb8259a9bbfe9f48ef6
   ddc_rx_func.sdc	67577	dabcc72bf124838c97537b4be546ec93c8263ccd2b2174b8dd1d5415ee83b2c5
   ddc_rx_pg.v	65290850	7f45624043b80b5282c5137c150212b35f2185856d13aef0fdffd49eee26599c
   ddc_rx_shift.sdc	66353	68a5e68d65770afd90b894706b19be6d207bd7ecc7e54cf7e1c7d55e1d6f625e
   ddc_rx_ss_100C_1v60.lib	131996	ac5ec0e2c0d765777e5d26227fc368b9b2dc5ceab4a15c3ae051e30724238789
   ddc_rx_ss_100C_1v60.spef	85559153	5ea79969411ba857e2f6a1656f8dff387fc6cec6ab812007ef4021bcdce845bb
   ddc_rx_tt_025C_1v80.lib	131984	2a00bf4637e6cfb5050dc7402c999532d3e761915c4b69d49111c0df4cbfff06
   ddc_rx_tt_025C_1v80.spef	84765630	2d3af1f9dc8595022dab227f67078a47fb1d6b269ac2aa4c29ab907f12435078
