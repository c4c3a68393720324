handoff-5: supply pins in the Liberty views of release 1.1
==========================================================

Made by ``make handoff REVISION=a`` on round-6's final database (variant
``round``) and ``make handoff REVISION=b`` on the revision B ECO applied to
it (variant ``revb_eco``), the layouts of release 1.1 (commit a703635), at
four threads. Revision A took 8 min 46 s and revision B 8 min 59 s. Every
view was rebuilt, since the scripts in the work tree were newer than the
views of handoff-4. ``scripts/handoff/check.py`` passed 74 items for each
revision, 0 failed, in a second ``make handoff`` of each that ran only the
check and the manifest (the first builds' checks also passed, with one more
item that the supply items repeat and that was then dropped). The listings
below are the builds' own ``MANIFEST.tsv`` files; the views themselves are
not committed. They replace the views of handoff-4.

Cause
-----

``write_timing_model`` writes the block's supplies as plain input pins with
no arc and no capacitance, so a top-level tool takes ``VDD`` and ``VSS`` for
signals and finds no supply in the library:

::

    pin("VSS") {
      direction : input;
      capacitance : 0.0000;
    }

Fix
---

The make rule of each Liberty view now runs ``scripts/handoff/supply_pins.py``
on the model before it moves it into place. It adds a ``voltage_map`` for
``VDD`` at the corner's voltage and for ``VSS`` at 0 V, turns the two pins
into ``pg_pin`` groups, and gives every signal pin ``related_power_pin`` and
``related_ground_pin``, as the sky130_fd_sc_hd libraries do. The corner
voltages are set in the Makefile beside the RC corners. The script stops the
build if the library's ``nom_voltage`` is not the corner's voltage, so a view
written with the wrong corner loaded cannot pass, and if a supply is not the
bare input pin that it expects.

::

  voltage_map("VDD", 1.60);
  voltage_map("VSS", 0.00);
  ...
    pg_pin("VDD") {
      pg_type : primary_power;
      voltage_name : "VDD";
    }

The check reads the supplies in every view: each is a ``pg_pin`` of the type
that the database's port use gives, at the voltage of the corner's
sky130_fd_sc_hd library in both ``voltage_map`` and ``nom_voltage``, and no
plain pin or arc names it. Every signal pin must name both supplies. The
readback session lists each view's ports as OpenROAD reads them, and the
check wants the 150 signal pins with the Liberty directions and the two
supplies as power and ground, with no warning on any view.
``report_lib_cell`` would have listed the same ports, but it crashed
(signal 11) on the cell's timing arcs, so the readback walks the ports
itself.

.. list-table::
   :header-rows: 1

   * - Liberty view, revision A
     - handoff-4
     - handoff-5
   * - plain pins
     - 152
     - 150
   * - ``pg_pin`` groups
     - none
     - ``VDD`` primary_power, ``VSS`` primary_ground
   * - ``voltage_map``
     - none
     - ``VDD`` 1.60, 1.80, 1.95 V at ss, tt, ff; ``VSS`` 0 V
   * - ports read by OpenROAD
     - 152, ``VDD`` and ``VSS`` as inputs
     - 150 signal, ``VDD`` power, ``VSS`` ground
   * - check items failed
     - 15 of 74
     - 0 of 74

The handoff-4 column is the new check run on a copy of revision A's views of
handoff-4. Each corner failed the same five items:

::

  FAIL  ddc_rx_ss_100C_1v60: 152 signal pins, design 150; missing [], extra ['VDD', 'VSS']
  FAIL  ddc_rx_ss_100C_1v60: supply pins {}, expected {'VSS': ('primary_ground', 'VSS'), 'VDD': ('primary_power', 'VDD')}
  FAIL  ddc_rx_ss_100C_1v60: nom_voltage 1.6, voltage_map {}, cell library at 1.6 V
  FAIL  ddc_rx_ss_100C_1v60: every signal pin related to ['VDD'] and ['VSS'], 152 not: ['adc_valid', 'clk', 'frame_strobe', 'reg_ack', 'reg_clk']
  FAIL  ddc_rx_ss_100C_1v60: OpenSTA reads 0 supply and 152 signal ports; differing ['VDD', 'VSS']
  handoff check: 15 failed

A copy of revision A's new views with one hold arc of ``adc_valid`` related
to ``VDD`` and one ``timing_type`` misspelled in the ss view failed three
items, with exit 1:

::

  FAIL  timing models read back without warnings [WARNING STA-1244] .../ddc_rx_ss_100C_1v60.lib line 118, unknown timing_type setup_risin.; ...
  FAIL  ddc_rx_ss_100C_1v60: no arc related to a supply adc_valid to VDD
  FAIL  ddc_rx_ss_100C_1v60: arcs of every data port adc_valid related to ['VDD', 'clk']; ...
  handoff check: 3 failed

The script itself stopped with exit 1 on the ff view of the bad views
(written with all three corners loaded, ``nom_voltage`` 1.60) and on a view
that it had already rewritten:

::

  bad_ff.lib: nom_voltage 1.60, expected 1.95
  twice.lib: 0 plain input groups for supply VDD, expected 1

What else changed
-----------------

Nothing in the timing. With the rewrite taken out again, each new Liberty
view of both revisions has the SHA-256 of its handoff-4 view. The GDS, LEF,
both netlists and the three SDCs of revision A are byte for byte those of
handoff-4, and those of revision B have handoff-4's checksums. Each SPEF
differs from handoff-4's only in its ``*DATE`` line (compared by file for
revision A, 2 bytes shorter for revision B). Every slack that the check
read back, nine setup and hold pairs for each revision, is the one of
handoff-4, for example func at ss with setup +0.374 ns and hold +0.375 ns
in both, and the flow SDC at ss with setup -0.095 ns in revision A and
-0.100 ns in revision B.

Not checked: the views were not read by a commercial tool or at the top
level, and the supply voltages were not compared with a chip-level power
intent, which the project does not have.

Revision A
----------

::

  file	bytes	sha256
  ddc_rx.gds	140281892	e8e1f00157e8aa97ba99779933b9d119a6647f93ce71ef6e11a99b466bfc7390
  ddc_rx.lef	37919	5bae03aa35dbf5a004e7c75c38965628c3040c92d0fa091eb35dc82f361e4dac
  ddc_rx.v	15279326	aaf6993c95730cb821718d19b5d6758319678575da2d052b8db2f8aca6c4a997
  ddc_rx_ff_n40C_1v95.lib	131995	c42ab0b0f3e9c8e92056eafee87216df49624027a885053e7d9b51bbe63d5962
  ddc_rx_ff_n40C_1v95.spef	87322498	40cda3ffe3823b28135840ec90616a25d4ca0f66689fb21abbc01dc1e95de815
  ddc_rx_flow.sdc	101666	68897a55da7f758b671e21798cc5ddaf3406333caae6ee8ef5cfb7ec5f60d4a4
  ddc_rx_func.sdc	69843	f22286574b1e641f3a6e70e9d6fd38d0421003b23d3b98976dc42c2450dcbf96
  ddc_rx_pg.v	65359781	6302e514de052760efd86e87db7b2ad42264a69a531fb4c4ded1ec3884a035da
  ddc_rx_shift.sdc	70733	cf9687e1634dce2c1b6e85cd4530760444b502912db6b9a8d8a1dd81797f1e1e
  ddc_rx_ss_100C_1v60.lib	131977	92d360529c8f42815ef5dc550d174fbcdb1b118ca25cfa5b715cc33eba27a1cd
  ddc_rx_ss_100C_1v60.spef	89126835	49fb62cbf56917636ffe6a67da22eded24a53cba4bf6ff8d454941e635c266c7
  ddc_rx_tt_025C_1v80.lib	131992	c270782b851907dc67fa144d3530f17885c4b7534961256b7de386b3d51be585
  ddc_rx_tt_025C_1v80.spef	88187870	7e3b70eda6b5c4ad11831cea0b5087f359e2af34944eedc7fa5a50a7ca479b4b

Revision B
----------

::

  file	bytes	sha256
  ddc_rx.gds	140332644	0a35cd5b46ee98b16aeff52435e98edab10f2692b5909a00adccaaa1d8fac1a8
  ddc_rx.lef	37919	5bae03aa35dbf5a004e7c75c38965628c3040c92d0fa091eb35dc82f361e4dac
  ddc_rx.v	15288237	e0aaf937ed7a621f925a5264441a1a0da18063afbe450a037b58d104633d8df3
  ddc_rx_ff_n40C_1v95.lib	131995	9583ce0a2939afbcceb9fe2b19e9c255b4fc6a18d2908fe5691676d036ce3a3b
  ddc_rx_ff_n40C_1v95.spef	87392830	174ebb763cb7f5b81915eb1492cf4260ec784728b66f6cbfc3eed1b403a7e681
  ddc_rx_flow.sdc	97592	e76fde331f75a6d608c51a9755291c57608a6c4e04fa19e16d4412c71620b751
  ddc_rx_func.sdc	69843	f22286574b1e641f3a6e70e9d6fd38d0421003b23d3b98976dc42c2450dcbf96
  ddc_rx_pg.v	65364772	385624e02220bcf71510500207be6999ef92d0e3279687ca12841dac17c299f7
  ddc_rx_shift.sdc	66645	56768c665c72f010f10e1d8885c2cca0ca957acc318004f22e0ffede9b521b54
  ddc_rx_ss_100C_1v60.lib	131977	5bf2940e4e4c213f84f2f0124bc5f9403916383bb7aa815bb6d30bfbc4ec0539
  ddc_rx_ss_100C_1v60.spef	89198445	afe44fa9c66087f75ce988f73bd91ca8fa311003337bbeda997d8569e8c727f6
  ddc_rx_tt_025C_1v80.lib	131992	11d781f77f7b6697d68e4b1cfbe112a0eaca7955317f9bcc6225b0988ebc93a2
  ddc_rx_tt_025C_1v80.spef	88258511	616ca2d0416b3c62994380b3bb322cdb9cc0cb48e506657576b77385a95f8b16
