handoff-4: hand-off views of both revisions on round-6
=====================================================

Made by ``make handoff REVISION=a`` on round-6's final database (variant
``round``), which signs off (run record round-6), and ``make handoff
REVISION=b`` on the revision B ECO applied to it (variant ``revb_eco``),
which signs off too. Each view was read back and checked by
``scripts/handoff/check.py``: 58 items for each revision, 0 failed. The
listings below are the builds' own ``MANIFEST.tsv`` files; the views
themselves are not committed. They replace the views of handoff-3, which
came from round-4's layout.

Each Liberty view is written in an OpenROAD session of its own corner
(``scripts/handoff/timing_model.tcl``, one make target a corner), so no
view takes another corner's delays, and from the SDC without its port
drivers, so that no arc counts the clock port's driving cell. The check
reads each view back with the written SDC and SPEF of its corner.
Revision A gave, worst setup and hold slack:

::

  func ss_100C_1v60: worst setup slack 0.374 ns, hold 0.375 ns
  func tt_025C_1v80: worst setup slack 3.463 ns, hold 0.123 ns
  func ff_n40C_1v95: worst setup slack 4.462 ns, hold 0.052 ns
  shift ss_100C_1v60: worst setup slack 20.945 ns, hold 0.375 ns
  shift tt_025C_1v80: worst setup slack 22.465 ns, hold 0.123 ns
  shift ff_n40C_1v95: worst setup slack 23.064 ns, hold 0.052 ns
  flow ss_100C_1v60: worst setup slack -0.095 ns, hold 0.375 ns
  flow tt_025C_1v80: worst setup slack 3.463 ns, hold 0.123 ns
  flow ff_n40C_1v95: worst setup slack 4.462 ns, hold 0.052 ns

The func and shift figures agree with round-6's sign-off run within 5 ps
(setup at tt: 3.463 against 3.461 ns; at ff 4.462 against 4.467 ns). The
flow SDC is the place-and-route constraint with ``scan_en`` and
``test_mode`` left free, not a sign-off mode; its -0.095 ns at ss was not
traced to its path here (on round-4's views it read -0.797 ns, and the
repair sessions read such misses on the ``scan_en`` paths into the scan
flops' SCE pins). Revision B gave the same func and shift figures, and
-0.100, 3.457 and 4.465 ns of setup in the flow SDC.

The ``clk`` tree in the views runs from 3.226 to 3.531 ns at ss, 1.813 to
2.012 ns at tt and 1.177 to 1.338 ns at ff (``min_clock_tree_path`` and
``max_clock_tree_path``), ``reg_clk`` from 1.454 to 1.845 ns at ss; revision
B's ``clk`` tree reaches 3.553 ns at ss. These figures leave out the clock
port's driving cell, which the project's clock report counts (3.586 to
3.907 ns at ss there). On round-4's views ``clk`` ran from 4.520 to
7.252 ns at ss.

The SDC files of the two revisions differ in the register pins that their
port delays reference (``-reference_pin``, the pin nearest the mean clock
arrival, which the ECO's flops moved), not in any value.

Revision A
----------

::

  file	bytes	sha256
  ddc_rx.gds	140281892	e8e1f00157e8aa97ba99779933b9d119a6647f93ce71ef6e11a99b466bfc7390
  ddc_rx.lef	37919	5bae03aa35dbf5a004e7c75c38965628c3040c92d0fa091eb35dc82f361e4dac
  ddc_rx.v	15279326	aaf6993c95730cb821718d19b5d6758319678575da2d052b8db2f8aca6c4a997
  ddc_rx_ff_n40C_1v95.lib	121870	20b856e13d093a5b21cb68e9d1a20deef761f4d96766123a2462cd1370f758a3
  ddc_rx_ff_n40C_1v95.spef	87322500	51238bce26ce26ea7f71276114840126a8e8a4290b38c54688228aeb74bec0bd
  ddc_rx_flow.sdc	101666	68897a55da7f758b671e21798cc5ddaf3406333caae6ee8ef5cfb7ec5f60d4a4
  ddc_rx_func.sdc	69843	f22286574b1e641f3a6e70e9d6fd38d0421003b23d3b98976dc42c2450dcbf96
  ddc_rx_pg.v	65359781	6302e514de052760efd86e87db7b2ad42264a69a531fb4c4ded1ec3884a035da
  ddc_rx_shift.sdc	70733	cf9687e1634dce2c1b6e85cd4530760444b502912db6b9a8d8a1dd81797f1e1e
  ddc_rx_ss_100C_1v60.lib	121852	ff9ecd2621d0ab3160b32e59b72a0583d4344c03226f3b9b6f6b97fcafd41730
  ddc_rx_ss_100C_1v60.spef	89126837	ebf99a1cf23e2696d2e67250de3bf3d7707e8aee8e259ccf20e25a6f25f46196
  ddc_rx_tt_025C_1v80.lib	121867	e0aa59c90963fc1c0f5011f50b5c0876cced934f0704e294771267f95f5463eb
  ddc_rx_tt_025C_1v80.spef	88187872	d8acf9375522e12a4a591c51b02d35d5ebd0a93c751bf274d57c9b2b6efe4ab5

Revision B
----------

::

  file	bytes	sha256
  ddc_rx.gds	140332644	0a35cd5b46ee98b16aeff52435e98edab10f2692b5909a00adccaaa1d8fac1a8
  ddc_rx.lef	37919	5bae03aa35dbf5a004e7c75c38965628c3040c92d0fa091eb35dc82f361e4dac
  ddc_rx.v	15288237	e0aaf937ed7a621f925a5264441a1a0da18063afbe450a037b58d104633d8df3
  ddc_rx_ff_n40C_1v95.lib	121870	589da13ad9e778e1fb884f6c5fb5c2dedefbf221bf7a95b8d20b92e33d2354b7
  ddc_rx_ff_n40C_1v95.spef	87392832	78c1b277cdcdc75e6f447be42c4717d16ce0464d400b2d60df9b45523cf0cee6
  ddc_rx_flow.sdc	97592	e76fde331f75a6d608c51a9755291c57608a6c4e04fa19e16d4412c71620b751
  ddc_rx_func.sdc	69843	f22286574b1e641f3a6e70e9d6fd38d0421003b23d3b98976dc42c2450dcbf96
  ddc_rx_pg.v	65364772	385624e02220bcf71510500207be6999ef92d0e3279687ca12841dac17c299f7
  ddc_rx_shift.sdc	66645	56768c665c72f010f10e1d8885c2cca0ca957acc318004f22e0ffede9b521b54
  ddc_rx_ss_100C_1v60.lib	121852	eb777a030de51f9ced2351b26d467302f24ac4ff6fe789517cb94e258007cf73
  ddc_rx_ss_100C_1v60.spef	89198447	25450bb9da5a4d72c33c7716003d438f60ff4f7777e3128b185ccb673de3fd3c
  ddc_rx_tt_025C_1v80.lib	121867	9a0afb4d7ad9df5f6119381b48ffa0eac5b564b23f588e5608d7d62066fb6ded
  ddc_rx_tt_025C_1v80.spef	88258513	46f14e003d4a200e3dead7be1c31e8bbdd8b3531f97ea3bf3de4a01c2bcd719f
