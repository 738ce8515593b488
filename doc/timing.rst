Timing summary
==============

The vocoder engine runs on one fast clock, ``clk``, and on the APB clock
``pclk`` at 100 MHz, which has no phase relation to it. Release 1.5 is one
layout that is sold in two grades, a new layout of release 1.4's function
with a clock gate in front of every SRAM. The 1.0 GHz part times ``clk`` at
1000 ps and the 1.1 GHz grade at 909 ps, and the layout was closed at the
grade's period. The bounds on the clock crossings and reset inputs follow
the period, and every other constraint is the same in both grades. The
port budgets stay in picoseconds, so the faster grade takes its 91 ps from
the block's own side of each path. Scan shift runs both clocks at 10 ns in
either grade.

At both periods every path of the functional mode closes at SS, 0.63 V,
100 C. The weight stream port and the broadcast into the lane multipliers
are closest to the limit, while the SRAM reads and the global stall keep
far more. Hold does not depend on the period and is closest at FF, on the
write data into a weight SRAM, which is an estimate.

The tables come from run signoff-15, the release build. ``make signoff``
ran in a clean clone of commit 6ffe999, signed off the routed DEF of
release 1.5 (SHA-1 1abeeaad) at 1000 ps and at 909 ps, and both
configurations gave SIGNOFF PASS. The summary read that run's sign-off
folders against the same DEF in the working tree. The stall and clock
figures come from ``make stall-slack`` and ``make clock-check`` on that
DEF, which gave the same figures as the checks of that run. In sign-off's
figures the worst setup slack at SS is +123.9 ps at 1000 ps and +32.9 ps at
909 ps, and the worst hold at FF +5.0 ps. Each SRAM is clocked through its
gate, and the gate enables, which are decided from the stall flags, keep
+269.3 ps of setup at SS at 909 ps.

How the figures are taken
-------------------------

``make timing-summary`` times the routed database in one session for each
mode, period and corner. The functional mode is timed at SS, TT and FF at
both periods, each with the parasitics of the sign-off run of its grade.
Scan shift does not use the core period, so it is timed once, with the
parasitics of the 1000 ps run, and compared with the shift figures of both
runs. Each session reads only its corner's Liberty and the mode's own
constraints with propagated clocks. The functional constraints take the
period from ``CORE_PERIOD``, which the target sets for each grade. The
constraints carry the 5% on-chip variation derates, 10% on the SRAMs, and
count the port budgets from the register nearest the mean clock arrival,
as sign-off does. A session fails on a missing corner, Liberty view or
parasitics file, on a loaded net without parasitics, on a constraint that
it cannot read back and on a group without a timed path.

The SRAM macros have a typical Liberty view only, and it is read at every
corner. A slack marked (est.) is an estimate, because its path starts at an
SRAM, ends at one or passes through one.

Each session writes its figures as JSON into ``build/checks/timing``, with
the full report of every worst path in the log beside it.
``scripts/timing_summary`` turns them into the tables below and compares
the worst slack of each mode, corner and check with the sign-off report of
each grade. It fails if a sign-off report was made from another layout, if
a session ran at the wrong period or read another run's parasitics, if a
stall or clock log is missing, unreadable or older than the database, or
if a WNS differs from sign-off's by more than 5 ps. ``make
timing-document`` also pastes the tables into this file between the
generated markers, and the text around them is ours.

The folders are make variables, so another run is summarized with, for
example::

   make timing-document TIMING_RUN=signoff-15
   make timing-document TIMING_RUN=a1_1g0 TIMING_RUN_1G1=a1_1g1 \
     TIMING_SIGNOFF_DIR=build/signoff/a1_1g0 TIMING_SIGNOFF_DIR_1G1=build/signoff/a1_1g1

``TIMING_SIGNOFF_DIR`` and ``TIMING_SIGNOFF_DIR_1G1`` default to
``build/signoff/vocoder`` and ``build/signoff/vocoder_1g1``, and
``TIMING_RUN_1G1`` defaults to ``TIMING_RUN``. Run ``make stall-slack`` and
``make clock-check`` on the layout first, and read the text against the
new tables.

Constraints of each grade
-------------------------

A chip top reads the same LEF and Liberty models for both grades and takes
the functional SDC of its grade. The build writes them from the routed
layout into ``build/flow/views``.

.. list-table::
   :header-rows: 1

   * - mode and grade
     - ``clk`` period
     - constraints
   * - functional, 1.0 GHz
     - 1000 ps
     - ``vocoder_func.sdc``
   * - functional, 1.1 GHz
     - 909 ps
     - ``vocoder_func_1g1.sdc``
   * - scan shift, either grade
     - 10 ns
     - ``vocoder_shift.sdc``

The two functional files differ in four lines: the ``clk`` period, the
bound of each clock crossing and the bound on the reset inputs, all one
core period. The Liberty models (``views/vocoder_slow.lib`` and
``vocoder_fast.lib``, with the shift models beside them) serve both grades.
The integration notes, section Clock grades and constraints, give the
comparison of the models written at both periods.

Slack by mode and corner
------------------------

Setup must hold at SS and hold at FF. TT is given for comparison. No
endpoint fails in either mode at any corner, so every total negative slack
is zero.

.. generated by make timing-document: totals-func-1000

.. list-table:: func mode at 1000 ps, signoff-15 (ps)
   :header-rows: 1

   * - corner
     - setup WNS
     - setup TNS
     - hold WNS
     - hold TNS
     - endpoints (setup)
   * - SS
     - +124.4
     - 0.0
     - +29.2
     - 0.0
     - 24,075
   * - TT
     - +211.0
     - 0.0
     - +18.8
     - 0.0
     - 24,075
   * - FF
     - +252.7
     - 0.0
     - +5.8 (est.)
     - 0.0
     - 24,075

.. end of totals-func-1000

.. generated by make timing-document: totals-func-909

.. list-table:: func mode at 909 ps, signoff-15 (ps)
   :header-rows: 1

   * - corner
     - setup WNS
     - setup TNS
     - hold WNS
     - hold TNS
     - endpoints (setup)
   * - SS
     - +33.4
     - 0.0
     - +29.2
     - 0.0
     - 24,075
   * - TT
     - +120.0
     - 0.0
     - +18.8
     - 0.0
     - 24,075
   * - FF
     - +161.7
     - 0.0
     - +5.8 (est.)
     - 0.0
     - 24,075

.. end of totals-func-909

.. generated by make timing-document: totals-shift

.. list-table:: shift mode, signoff-15 (ps)
   :header-rows: 1

   * - corner
     - setup WNS
     - setup TNS
     - hold WNS
     - hold TNS
     - endpoints (setup)
   * - SS
     - +826.6
     - 0.0
     - +29.2
     - 0.0
     - 24,075
   * - TT
     - +881.3
     - 0.0
     - +18.8
     - 0.0
     - 24,075
   * - FF
     - +911.2
     - 0.0
     - +5.8 (est.)
     - 0.0
     - 24,075

.. end of totals-shift

Every setup slack of the functional mode drops by the 91 ps of the period,
except on the APB port, whose paths run on ``pclk``. The worst setup path
of the shift mode is the ``pclk`` to ``clk`` crossing, which the shift
constraints bound to 1000 ps at either grade. Hold does not depend on the
period, and the scan inputs are timed into their flops in both modes, so
every mode gives the same hold figures.

Against sign-off
----------------

The summary and sign-off read the same parasitics and constraints. Each
grade's functional figures are compared with its own run, and the shift
figures with both.

.. generated by make timing-document: signoff-1000

.. list-table:: WNS against sign-off at 1000 ps, signoff-15 (ps)
   :header-rows: 1

   * - mode
     - corner
     - check
     - summary
     - sign-off
     - difference
   * - func
     - SS
     - setup
     - +124.4
     - +123.9
     - +0.6
   * - func
     - SS
     - hold
     - +29.2
     - +29.2
     - 0.0
   * - func
     - TT
     - setup
     - +211.0
     - +209.7
     - +1.3
   * - func
     - TT
     - hold
     - +18.8
     - +18.7
     - +0.1
   * - func
     - FF
     - setup
     - +252.7
     - +253.7
     - -1.1
   * - func
     - FF
     - hold
     - +5.8
     - +5.0
     - +0.8
   * - shift
     - SS
     - setup
     - +826.6
     - +826.7
     - -0.1
   * - shift
     - SS
     - hold
     - +29.2
     - +29.2
     - 0.0
   * - shift
     - TT
     - setup
     - +881.3
     - +881.3
     - 0.0
   * - shift
     - TT
     - hold
     - +18.8
     - +18.7
     - +0.1
   * - shift
     - FF
     - setup
     - +911.2
     - +911.2
     - 0.0
   * - shift
     - FF
     - hold
     - +5.8
     - +5.0
     - +0.8

.. end of signoff-1000

.. generated by make timing-document: signoff-909

.. list-table:: WNS against sign-off at 909 ps, signoff-15 (ps)
   :header-rows: 1

   * - mode
     - corner
     - check
     - summary
     - sign-off
     - difference
   * - func
     - SS
     - setup
     - +33.4
     - +32.9
     - +0.6
   * - func
     - SS
     - hold
     - +29.2
     - +29.2
     - 0.0
   * - func
     - TT
     - setup
     - +120.0
     - +118.7
     - +1.3
   * - func
     - TT
     - hold
     - +18.8
     - +18.7
     - +0.1
   * - func
     - FF
     - setup
     - +161.7
     - +162.7
     - -1.1
   * - func
     - FF
     - hold
     - +5.8
     - +5.0
     - +0.8
   * - shift
     - SS
     - setup
     - +826.6
     - +826.7
     - -0.1
   * - shift
     - SS
     - hold
     - +29.2
     - +29.2
     - 0.0
   * - shift
     - TT
     - setup
     - +881.3
     - +881.3
     - 0.0
   * - shift
     - TT
     - hold
     - +18.8
     - +18.7
     - +0.1
   * - shift
     - FF
     - setup
     - +911.2
     - +911.2
     - 0.0
   * - shift
     - FF
     - hold
     - +5.8
     - +5.0
     - +0.8

.. end of signoff-909

In run signoff-15 the summary's figures agree with sign-off's within the
5 ps that it allows. A WNS may differ from sign-off's by up to 5 ps before
the summary fails.
The port delays count from the register nearest the mean clock arrival,
and many registers lie within a few femtoseconds of that mean. Our session
and sign-off can pick different ones, whose early and late arrivals spread
differently, so every figure that ends or starts at a port moves with the
choice. On release 1.2 this gave 2.4 ps of hold at SS (run signoff-9).

Worst path of each group
------------------------

The groups are:

* register to register within one clock;
* SRAM reads, from an SRAM clock pin;
* writes into the SRAMs, to any SRAM input but the clock;
* each port interface against its budget (weight, mel, PCM, APB and scan);
* the two clock crossings against their bound of one core period;
* paths from the registered stall flags.

The budget of a port group is that of the port on its worst path. Hold
between ``clk`` and ``pclk`` is a false path in the constraints, because
the synchronizers settle the arrival, so the crossings are given for setup
only.

.. generated by make timing-document: groups-func-1000-setup

.. list-table:: Worst setup slack of each group, func mode at 1000 ps, signoff-15 (ps)
   :header-rows: 1
   :widths: 30 22 16 16 16

   * - group
     - budget or bound
     - SS
     - TT
     - FF
   * - register to register
     - 
     - +127.7
     - +383.7
     - +511.4
   * - SRAM read
     - 
     - +548.2 (est.)
     - +603.2 (est.)
     - +632.1 (est.)
   * - into the SRAMs
     - 
     - +237.7 (est.)
     - +429.4 (est.)
     - +536.6 (est.)
   * - weight port
     - 550
     - +124.4
     - +211.0
     - +252.7
   * - mel port
     - 450
     - +174.2
     - +280.9
     - +337.6
   * - PCM port
     - 400
     - +165.1
     - +276.4
     - +334.9
   * - APB port
     - 4000
     - +5647.6
     - +5740.5
     - +5792.5
   * - scan port
     - 500
     - +176.5
     - +265.0
     - +309.9
   * - global stall
     - 
     - +235.3
     - +450.1
     - +568.7
   * - clk to pclk
     - 1000
     - +867.0
     - +907.7
     - +929.1
   * - pclk to clk
     - 1000
     - +826.6
     - +881.3
     - +911.2

.. end of groups-func-1000-setup

.. generated by make timing-document: groups-func-909-setup

.. list-table:: Worst setup slack of each group, func mode at 909 ps, signoff-15 (ps)
   :header-rows: 1
   :widths: 30 22 16 16 16

   * - group
     - budget or bound
     - SS
     - TT
     - FF
   * - register to register
     - 
     - +36.7
     - +292.7
     - +420.4
   * - SRAM read
     - 
     - +457.2 (est.)
     - +512.2 (est.)
     - +541.1 (est.)
   * - into the SRAMs
     - 
     - +146.7 (est.)
     - +338.4 (est.)
     - +445.6 (est.)
   * - weight port
     - 550
     - +33.4
     - +120.0
     - +161.7
   * - mel port
     - 450
     - +83.2
     - +189.9
     - +246.6
   * - PCM port
     - 400
     - +74.1
     - +185.4
     - +243.9
   * - APB port
     - 4000
     - +5647.6
     - +5740.5
     - +5792.5
   * - scan port
     - 500
     - +85.5
     - +174.0
     - +218.9
   * - global stall
     - 
     - +144.3
     - +359.1
     - +477.7
   * - clk to pclk
     - 909
     - +776.0
     - +816.7
     - +838.1
   * - pclk to clk
     - 909
     - +735.6
     - +790.3
     - +820.2

.. end of groups-func-909-setup

.. generated by make timing-document: groups-func-hold

.. list-table:: Worst hold slack of each group, func mode at either period, signoff-15 (ps)
   :header-rows: 1
   :widths: 30 22 16 16 16

   * - group
     - budget or bound
     - SS
     - TT
     - FF
   * - register to register
     - 
     - +29.2
     - +18.8
     - +11.4
   * - SRAM read
     - 
     - +162.6 (est.)
     - +166.6 (est.)
     - +170.3 (est.)
   * - into the SRAMs
     - 
     - +51.6 (est.)
     - +23.4 (est.)
     - +5.8 (est.)
   * - weight port
     - 0
     - +70.3
     - +44.3
     - +26.8
   * - mel port
     - 0
     - +53.5
     - +32.9
     - +20.9
   * - PCM port
     - 0
     - +48.2
     - +32.1
     - +23.6
   * - APB port
     - 0
     - +39.0
     - +23.9
     - +14.8
   * - scan port
     - 0
     - +34.7
     - +24.0
     - +13.0
   * - global stall
     - 
     - +40.4
     - +23.7
     - +15.0

.. end of groups-func-hold

The paths below are those of the functional mode. Where a group's worst
path changes between corners or periods, each path gets its own row.

.. generated by make timing-document: paths-func-setup

.. list-table:: Worst setup path of each group, func mode, signoff-15
   :header-rows: 1
   :widths: 20 12 34 34

   * - group
     - corners
     - startpoint
     - endpoint
   * - register to register
     - SS
     - ``u_post.g_requant[0].u_requant.low_1[8]$_DFF_P_/QN``
     - ``u_post.g_requant[0].u_requant.shifted_2[0]$_DFF_P_/D``
   * - register to register
     - TT, FF
     - ``u_post.scale_0[35]$_DFF_P_/QN``
     - ``u_post.g_requant[2].u_requant.low_1[31]$_DFF_P_/D``
   * - SRAM read
     - SS, TT, FF
     - ``u_hist_3.u_macro/rd_out[43]``
     - ``u_hist.skid[43]$_DFFE_PP_/D``
   * - into the SRAMs
     - SS
     - ``u_post.group_tag[8]$_DFF_P_/QN``
     - ``u_hist_1.u_macro/wd_in[20]``
   * - into the SRAMs
     - TT, FF
     - ``u_post.group_tag[8]$_DFF_P_/QN``
     - ``u_hist_1.u_macro/wd_in[29]``
   * - weight port
     - SS
     - ``wgt_tlast``
     - ``u_wgt_load.wgt_tready$_DFF_P_/D``
   * - weight port
     - TT, FF
     - ``wgt_tvalid``
     - ``u_wgt_load.wr_last$_DFFE_PP_/D``
   * - mel port
     - SS, TT, FF
     - ``mel_tvalid``
     - ``u_mel_in.beat_data[28]$_DFFE_PP_/D``
   * - PCM port
     - SS, TT, FF
     - ``pcm_tready``
     - ``u_pcm_out.pcm_tdata[1]$_SDFFE_PP0P_/D``
   * - APB port
     - SS, TT, FF
     - ``apb_psel``
     - ``u_apb_regs.request$_DFFE_PP_/D``
   * - scan port
     - SS, TT
     - ``u_mac_array.g_lane[15].u_lane.acc_low[15]$_DFF_P_/QN``
     - ``scan_out[11]``
   * - scan port
     - FF
     - ``u_wgt_load.wgt_wr_data[14]$_DFFE_PP_/QN``
     - ``scan_out[14]``
   * - global stall
     - SS, TT, FF
     - ``u_hist.u_stall.stall_flag_q[0]$_SDFF_PP0_/QN``
     - ``u_sched.word_tap_rel[4]$_DFFE_PP_/D``
   * - clk to pclk
     - SS, TT, FF
     - ``u_cdc_handshake.response_rdata[1]$_DFFE_PP_/QN``
     - ``u_apb_regs.apb_prdata[1]$_DFFE_PP_/D``
   * - pclk to clk
     - SS, TT, FF
     - ``u_apb_regs.request_wdata[9]$_DFFE_PP_/QN``
     - ``u_cdc_handshake.access_wdata[9]$_DFFE_PP_/D``

.. end of paths-func-setup

.. generated by make timing-document: paths-func-hold

.. list-table:: Worst hold path of each group, func mode, signoff-15
   :header-rows: 1
   :widths: 20 12 34 34

   * - group
     - corners
     - startpoint
     - endpoint
   * - register to register
     - SS, TT
     - ``u_post.g_requant[1].u_requant.high_1[1]$_DFF_P_/QN``
     - ``u_post.g_requant[1].u_requant.low_1[15]$_DFF_P_/SI``
   * - register to register
     - FF
     - ``u_mac_array.g_lane[27].u_lane.bias[19]$_DFFE_PP_/QN``
     - ``u_mac_array.g_lane[19].u_lane.acc_high[8]$_DFF_P_/SI``
   * - SRAM read
     - SS, TT, FF
     - ``u_hist_2.u_macro/rd_out[58]``
     - ``u_hist.resid_word[186]$_DFFE_PP_/D``
   * - into the SRAMs
     - SS
     - ``u_wgt_load.wgt_wr_data[27]$_DFFE_PP_/QN``
     - ``u_wgt_b1.u_macro/wd_in[27]``
   * - into the SRAMs
     - TT, FF
     - ``u_wgt_load.wgt_wr_data[80]$_DFFE_PP_/QN``
     - ``u_wgt_b1.u_macro/wd_in[80]``
   * - weight port
     - SS
     - ``wgt_tvalid``
     - ``u_wgt_load.phase[1]$_SDFF_PP0_/D``
   * - weight port
     - TT, FF
     - ``wgt_tdata[87]``
     - ``u_wgt_load.wgt_wr_data[87]$_DFFE_PP_/D``
   * - mel port
     - SS, TT, FF
     - ``mel_tdata[28]``
     - ``u_mel_in.beat_data[28]$_DFFE_PP_/D``
   * - PCM port
     - SS, TT, FF
     - ``pcm_tready``
     - ``u_pcm_out.tvalid_q$_DFFE_PP_/D``
   * - APB port
     - SS, TT, FF
     - ``apb_penable``
     - ``u_apb_regs.apb_pready$_SDFF_PP0_/D``
   * - scan port
     - SS, TT, FF
     - ``scan_in[0]``
     - ``u_mel_in.fifo[2][27]$_DFFE_PP_/SI``
   * - global stall
     - SS, TT, FF
     - ``u_bcast.u_stall_weight.stall_flag_q[2]$_SDFF_PP0_/QN``
     - ``u_sched.f1_rd$_DFFE_PP_/SI``

.. end of paths-func-hold

At SS and 909 ps the weight port binds with 33.4 ps, from ``wgt_tlast``
to the loader's ``wgt_tready`` register. A requantizer's register to
register path follows with 36.7 ps, and the scan outputs with 85.5 ps. The
stall, the SRAM reads and the crossings keep more than 100 ps at every
corner and period. At FF the tightest hold path is the weight loader's
write data into ``u_wgt_b1`` (5.8 ps in the summary and 5.0 ps in
sign-off, an estimate), then a scan path from a bias register of lane 27
into an accumulator of lane 19 (11.4 ps) and the scan input of a chain
(13.0 ps).

In the scan shift mode the functional paths are still timed, against the
100 MHz period, so only the scan ports and the crossings tell something
there.

.. generated by make timing-document: groups-shift-setup

.. list-table:: Worst setup slack of each group, shift mode, signoff-15 (ps)
   :header-rows: 1
   :widths: 30 22 16 16 16

   * - group
     - budget or bound
     - SS
     - TT
     - FF
   * - register to register
     - 
     - +9127.7
     - +9383.7
     - +9511.4
   * - SRAM read
     - 
     - +9548.2 (est.)
     - +9603.2 (est.)
     - +9632.1 (est.)
   * - into the SRAMs
     - 
     - +9237.7 (est.)
     - +9429.4 (est.)
     - +9536.6 (est.)
   * - weight port
     - 550
     - +9124.4
     - +9211.0
     - +9252.7
   * - mel port
     - 550
     - +9074.2
     - +9180.9
     - +9237.6
   * - PCM port
     - 550
     - +9015.1
     - +9126.4
     - +9184.9
   * - APB port
     - 4000
     - +5647.6
     - +5740.5
     - +5792.5
   * - scan port
     - 4000
     - +5635.0
     - +5733.7
     - +5788.0
   * - global stall
     - 
     - +9235.3
     - +9450.1
     - +9568.7
   * - clk to pclk
     - 1000
     - +867.0
     - +907.7
     - +929.1
   * - pclk to clk
     - 1000
     - +826.6
     - +881.3
     - +911.2

.. end of groups-shift-setup

.. generated by make timing-document: groups-shift-hold

.. list-table:: Worst hold slack of each group, shift mode, signoff-15 (ps)
   :header-rows: 1
   :widths: 30 22 16 16 16

   * - group
     - budget or bound
     - SS
     - TT
     - FF
   * - register to register
     - 
     - +29.2
     - +18.8
     - +11.4
   * - SRAM read
     - 
     - +162.6 (est.)
     - +166.6 (est.)
     - +170.3 (est.)
   * - into the SRAMs
     - 
     - +51.6 (est.)
     - +23.4 (est.)
     - +5.8 (est.)
   * - weight port
     - 0
     - +70.3
     - +44.3
     - +26.8
   * - mel port
     - 0
     - +53.5
     - +32.9
     - +20.9
   * - PCM port
     - 0
     - +48.2
     - +32.1
     - +23.6
   * - APB port
     - 0
     - +39.0
     - +23.9
     - +14.8
   * - scan port
     - 0
     - +34.7
     - +24.0
     - +13.0
   * - global stall
     - 
     - +40.4
     - +23.7
     - +15.0

.. end of groups-shift-hold

Global stall
------------

The global stall is decided from the registered stall flags and must reach
every pipeline enable and SRAM select in the next cycle, with no multicycle
path. The summary gives its setup slack at each corner and period with
sign-off's parasitics. ``make stall-slack`` times it at both periods with
one extraction of the same DEF and counts every endpoint that the flags
reach (``build/checks/stall_1000.log`` and ``stall_909.log``).

.. generated by make timing-document: stall

.. list-table:: Setup slack of the global stall, func mode, signoff-15 (ps)
   :header-rows: 1
   :widths: 10 10 14 14 12 40

   * - period
     - corner
     - summary
     - make stall-slack
     - endpoints reached
     - endpoint
   * - 1000
     - SS
     - +235.3
     - +235.3
     - 906
     - ``u_sched.word_tap_rel[4]$_DFFE_PP_/D``
   * - 1000
     - TT
     - +450.1
     - +450.1
     - 906
     - ``u_sched.word_tap_rel[4]$_DFFE_PP_/D``
   * - 1000
     - FF
     - +568.7
     - +568.7
     - 906
     - ``u_sched.word_tap_rel[4]$_DFFE_PP_/D``
   * - 909
     - SS
     - +144.3
     - +144.3
     - 906
     - ``u_sched.word_tap_rel[4]$_DFFE_PP_/D``
   * - 909
     - TT
     - +359.1
     - +359.1
     - 906
     - ``u_sched.word_tap_rel[4]$_DFFE_PP_/D``
   * - 909
     - FF
     - +477.7
     - +477.7
     - 906
     - ``u_sched.word_tap_rel[4]$_DFFE_PP_/D``

.. end of stall

The two columns agree. The endpoint is bit 4 of the scheduler's
``word_tap_rel`` counter at every corner and period. No stall path passes an
SRAM. Of the 906 endpoints, 8 are the lane-group clock gates and 8 the SRAM
clock gates, whose enables keep +269.3 ps at SS, +455.3 ps at TT and
+560.3 ps at FF at 909 ps (+360.3, +546.3 and +651.3 ps at 1000 ps).

Clock tree
----------

The specification allows ``clk`` at most 350 ps of insertion delay and
80 ps of skew at every corner, SRAM clock pins included. ``make
clock-check`` takes both from the late arrival at every register and SRAM
clock pin (11,248 sinks), and reads the slew at every pin of both trees.
The tree does not depend on the period. Sign-off gives the mean arrival of
each clock at each corner, and figures of its own for the block as a
whole. Where the two runs agree, one figure stands for both.

.. generated by make timing-document: clocks

.. list-table:: Clock trees by corner, signoff-15 (ps)
   :header-rows: 1

   * - corner
     - clk insertion
     - clk skew
     - slew at sinks
     - slew in the trees
     - clk mean arrival (sign-off)
     - pclk mean arrival (sign-off)
   * - SS
     - 277.1
     - 42.7
     - 54.0
     - 101.7
     - 238.0
     - 56.9
   * - TT
     - 206.7
     - 32.4
     - 36.7
     - 88.9
     - 176.9
     - 42.3
   * - FF
     - 167.4
     - 27.7
     - 27.7
     - 84.7
     - 142.4
     - 34.2

.. list-table:: Clock figures of sign-off, signoff-15 (ps)
   :header-rows: 1

   * - figure
     - signoff-15, 1000 ps
     - signoff-15, 909 ps
   * - ``clock_latency_ns``
     - 238.0
     - 238.0
   * - ``clock_skew_ns``
     - 28.8
     - 28.8
   * - ``port_skew_ns``
     - 12.6
     - 12.6
   * - ``clock_slew_ps``
     - 27.2
     - 27.2

.. end of clocks

The latest ``clk`` sink at SS is reached at 277.1 ps, 73 ps inside the
limit, and the widest skew is 42.7 ps at SS. The earliest sinks are the
history SRAMs' clock pins (234.5 ps at SS), whose gates hang one level up
the tree, and the weight SRAMs' pins land at 243 to 259 ps, within the
registers' spread. Sign-off's mean arrival at SS
is also its ``clock_latency_ns``. Its ``clock_skew_ns`` is measured its own
way and is not the spread of the late arrivals that ``make clock-check``
reports.

Port budgets
------------

The budgets are the delays outside the block, counted from the mean clock
arrival at the registers. The table gives each interface's budget in the
specification beside the ``-max`` and ``-min`` delays that each mode and
period applies, as the timer reads them back.

.. generated by make timing-document: budgets

.. list-table:: Port budgets, max / min delay outside the block, signoff-15 (ps)
   :header-rows: 1

   * - interface
     - direction
     - specification
     - func at 1000 ps
     - func at 909 ps
     - shift
   * - weight
     - input
     - 550
     - 550 / 0
     - 550 / 0
     - 550 / 0
   * - weight
     - output
     - 550
     - 550 / 0
     - 550 / 0
     - 550 / 0
   * - mel
     - input
     - 450
     - 450 / 0
     - 450 / 0
     - 550 / 0
   * - mel
     - output
     - 450
     - 450 / 0
     - 450 / 0
     - 550 / 0
   * - PCM
     - input
     - 400
     - 400 / 0
     - 400 / 0
     - 550 / 0
   * - PCM
     - output
     - 400
     - 400 / 0
     - 400 / 0
     - 550 / 0
   * - APB
     - input
     - 4000
     - 4000 / 0
     - 4000 / 0
     - 4000 / 0
   * - APB
     - output
     - 4000
     - 4000 / 0
     - 4000 / 0
     - 4000 / 0
   * - scan
     - input
     - not given
     - 500 or 4000 / 0
     - 500 or 4000 / 0
     - 4000 / 0
   * - scan
     - output
     - not given
     - 500 or 4000 / 0
     - 500 or 4000 / 0
     - 4000 / 0

.. end of budgets

The functional mode uses the specification's budgets exactly, at both
periods. The specification gives none for the scan ports, and the
functional constraints give the 15 ``clk`` chains 500 ps on either side and
the ``pclk`` chain 4.0 ns. In shift mode the tester takes 40% of the 10 ns
period on either side of every chain. The mel and PCM ports keep 550 ps
there, which leaves them more than 8.9 ns at 100 MHz.

Estimates and what was not analysed
-----------------------------------

These figures are estimates, because the SRAMs have one typical Liberty
view, read at SS and FF alike with a 10% derate:

* every slack marked (est.);
* the SRAM read and SRAM write groups at every corner and period.

These were not analysed:

* Only the worst path of each group is listed.
* A path whose nets also load an SRAM input, whose pin capacitance comes
  from the typical view, is not marked as an estimate unless it starts or
  ends at the SRAM.
* Voltage drop on the rails is not taken into the delays.
* Crosstalk delay and noise were not analysed.
* Hold between ``clk`` and ``pclk``, which the constraints declare false.
* The reset inputs, which the constraints bound to one core period, are in
  the WNS and TNS but have no group of their own.
* The written SDC views were not read back into a timing run of a top.
