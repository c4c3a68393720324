handoff-1: hand-off views of both revisions
============================================

Made by ``make handoff REVISION=a`` on eco-1's final database and ``make handoff
REVISION=b`` on the revision B ECO applied to it (variant ``revb_eco``). Each
view was read back and checked by ``scripts/handoff/check.py``: 58 items, 0
failed, for each revision. The listings below are the builds' own
``MANIFEST.tsv`` files; the views themselves are not committed. These are
views of layouts that are not signed off, so no release was made from them.

Revision A
----------

::

  file	bytes	sha256
  ddc_rx.gds	137593434	92a802ad634ce797455460f40234c90cff3df25db495b82602d19bd88acf933e
  ddc_rx.lef	37919	5bae03aa35dbf5a004e7c75c38965628c3040c92d0fa091eb35dc82f361e4dac
  ddc_rx.v	14591937	096321c01292f25d480f1d245cbdec011cb81fa26b2c2c1ad73cce209396fa79
  ddc_rx_ff_n40C_1v95.lib	121883	0312151221d00765fac4964d99eb36c8a794420955c47ba61394801ddcc51e84
  ddc_rx_ff_n40C_1v95.spef	84239729	3f38e5a5899c1e899209c0d1bc83ae1254e111207d95c888771ebef734dc75d1
  ddc_rx_flow.sdc	96244	ee9ec84c3af7275919ea9aef23049a846b69837e5069abb216b0d05ed1c1b890
  ddc_rx_func.sdc	66389	3ffff8756092b9994b7dd161bc1bf68cdd3952ad6ecdce34c83452d946c06ace
  ddc_rx_pg.v	65316156	6e6dc573a16d2129f40e7ecef8a8918a26351b6450d8e872807f8f705bab8dbf
  ddc_rx_shift.sdc	66353	4f0a5d23e8f68dff0d1fcc02674f2c36754a68a402adb163d9f92f07297b695a
  ddc_rx_ss_100C_1v60.lib	121876	40a2a60f49ce5483b845e140ae302aafa316906fbf2ae130101584d35658e0f7
  ddc_rx_ss_100C_1v60.spef	85786168	fb4657ccedf1ef54aa89132089ca41bddd3544701cee220cad2ea2a8f282cb74
  ddc_rx_tt_025C_1v80.lib	121882	28d17f22138d9a2f5a97f00e090476dacb0f3b3aff2f63cbda254e4bf5010bb9
  ddc_rx_tt_025C_1v80.spef	84978111	d4d7e54da2e9830e98085873289b1cfe6064ace88efb1cb118f62b9cb7b5d8dc

Revision B
----------

::

  file	bytes	sha256
  ddc_rx.gds	137667288	7a21953d1e94e978234d33b3de886e644ea6ecd02e96ce059b2c378781b16042
  ddc_rx.lef	37919	5bae03aa35dbf5a004e7c75c38965628c3040c92d0fa091eb35dc82f361e4dac
  ddc_rx.v	14601317	2d571eaab579a5aed1598657d09867f4d52ad96d360f8311a48db377cf4d3654
  ddc_rx_ff_n40C_1v95.lib	121883	575d825d2890fd241d8c5f7e290e31b7c526fdc87f34c7956da50a1fcdbe17d6
  ddc_rx_ff_n40C_1v95.spef	84316336	53129ba6ee5e33deab26384cc120916c9288b7103d09a1d4e97fde755d83cdda
  ddc_rx_flow.sdc	96244	350b439ef00e8f02053db170b41d89faf3f645582ada237548f4e755858fded3
  ddc_rx_func.sdc	66389	3f77a0bb2f096565f2e6d3e9b52aac148394ff1dc457bec2f8009e7453465fba
  ddc_rx_pg.v	65324839	70295af8018ff1537682da5d60b2fed8354e34328128f8c601c249aa100efbae
  ddc_rx_shift.sdc	66353	4f0a5d23e8f68dff0d1fcc02674f2c36754a68a402adb163d9f92f07297b695a
  ddc_rx_ss_100C_1v60.lib	121876	15afd1a1f2d4333eb03367703c5fa9cdc505d74292d6f3d707c7822b724c11d4
  ddc_rx_ss_100C_1v60.spef	85863543	2a198d09d019c30451196bcb2ac9f248b9f7583e15289f4165dc165d92ea3684
  ddc_rx_tt_025C_1v80.lib	121882	f4ab5a8b123fcd95161f71a6c8ffc78301931b25d0946d4048f7885e15c55bf7
  ddc_rx_tt_025C_1v80.spef	85056004	ce793892f2f7c235f2038f3f49934dc7f629d8ee0fd93ca0ca77b6edc9f93247
