handoff-6: the views of run staged-8 and of revision B on it
============================================================

Made by ``make handoff REVISION=a`` on run staged-8's final database
(variant ``staged_eco``) and ``make handoff REVISION=b`` on the revision B
ECO applied to it (variant ``revb_eco``), at four threads, from a work area
that held no earlier views. Revision A took about 21 min and revision B about 15 min,
each beside other runs. ``scripts/handoff/check.py`` passed 74 items for
each revision, 0 failed::

   handoff check: 0 failed
   manifest: 13 files in build/handoff/a/MANIFEST.tsv

The listings below are the builds' own ``MANIFEST.tsv`` files; the views
themselves are not committed. They replace the views of handoff-5, which
are release 1.1's (round-6's layout, with the 16-word carrier stream).

Revision A
----------

::

   file	bytes	sha256
   ddc_rx.gds	137071430	4bbed23c0f35b5859c706e4967557074cba4468becd75128cf0d2e0ca76d130f
   ddc_rx.lef	37919	5bae03aa35dbf5a004e7c75c38965628c3040c92d0fa091eb35dc82f361e4dac
   ddc_rx.v	14694285	1bd2445e27236cc0a6d9025055bf1f8c5c45c8aadcac1dd1e975883929a6026d
   ddc_rx_ff_n40C_1v95.lib	131988	79f641c62429a8697ffc527c4fea0f1ac770840a9c0c88b22e89bf79971d01aa
   ddc_rx_ff_n40C_1v95.spef	83815976	a7123e64b72a2c24ea312bdcaea354645527745304ecd4bac9a5d09b9e2965b4
   ddc_rx_flow.sdc	100933	57e9db465eb2c4bbfe22adc4df13ba51e870850bec31cecf898918e07c2f2445
   ddc_rx_func.sdc	67859	0667143bab468eb9670c140b8de02c75a9247688f19c888aba3fc414f80510c5
   ddc_rx_pg.v	65251099	ec3e86b526c40a0344e751eb655cf6e93edfdd581f66b8217fe110259072f20d
   ddc_rx_shift.sdc	70149	c408efdd7a0af3cd2d7814c6c10f0655959cab8b3d9cf9a1414a8ee41aeb6e43
   ddc_rx_ss_100C_1v60.lib	131996	ddf43e980f3c98589f7102cde9e184778d1b380b028dd63047d9d8466736a136
   ddc_rx_ss_100C_1v60.spef	85367141	fdee65d9f83a634f83733090f1b5666706b2902f03d403b0072eb5d6c5691b48
   ddc_rx_tt_025C_1v80.lib	131988	45fe2ee073f65313fc1326a8ed134027d6211c8543644df0726d069cac357093
   ddc_rx_tt_025C_1v80.spef	84563182	a3369eac32740a2cd5cd81cfcda23a261dcaa00ee4950a0379d88ce355e19b41

Revision B
----------

::

   file	bytes	sha256
   ddc_rx.gds	137121812	4deb7bfad5e824a6bf5368fd2f6c8a7df57e7efa863e9f7be588aad93ba73c44
   ddc_rx.lef	37919	5bae03aa35dbf5a004e7c75c38965628c3040c92d0fa091eb35dc82f361e4dac
   ddc_rx.v	14703124	972f3035ee2ec8cf5e41906edfbdb53f473eb9a863c1ccd6d89d43a349e74d75
   ddc_rx_ff_n40C_1v95.lib	131988	f52049ace56e7fc0e7e3c9f63649de062fc0fd3553b3d31dcf1cfb69d57e5f4a
   ddc_rx_ff_n40C_1v95.spef	83888550	18adf5acb8b4a5b74fc12b17bafda43c2728fe5febc90287f2ba475988b41841
   ddc_rx_flow.sdc	100933	57e9db465eb2c4bbfe22adc4df13ba51e870850bec31cecf898918e07c2f2445
   ddc_rx_func.sdc	67859	0667143bab468eb9670c140b8de02c75a9247688f19c888aba3fc414f80510c5
   ddc_rx_pg.v	65255754	d3dc1617526d23fbf72861c453b8b5020adfce3af5452785dc04dcb42e948d15
   ddc_rx_shift.sdc	70149	c408efdd7a0af3cd2d7814c6c10f0655959cab8b3d9cf9a1414a8ee41aeb6e43
   ddc_rx_ss_100C_1v60.lib	131996	a824858c2b42c9cacb38e300680cbd2c66122fe05ff1d196ae2361ab19646174
   ddc_rx_ss_100C_1v60.spef	85440046	57bd33104a0e428ae95eb1e7dcba9ff26ab5e79b7e40f737e2230fd0be755080
   ddc_rx_tt_025C_1v80.lib	131988	68dbc22465ac0fc81eeb78f8dc7df5ce1945d431d4026bb45be456ce03610981
   ddc_rx_tt_025C_1v80.spef	84636061	fc54b29427300137aa3cd5e23607116383e00be7d8506417db94d14bc2ae70ed
