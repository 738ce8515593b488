Timing summary
==============

The vocoder engine runs on one fast clock, ``clk``, and on the APB clock
``pclk`` at 100 MHz, which has no phase relation to it. Release 1.7 is one
layout that is sold in two grades, a metal-only change of release 1.6 that
adds STATUS.PCM_HELD on a spare flop. The 1.0 GHz part times ``clk`` at 1000 ps and the
1.1 GHz grade at 909 ps, and the layout was closed at the grade's period.
The bounds on the clock crossings and reset inputs follow the period, and
every other constraint is the same in both grades. The port budgets stay in
picoseconds, so the faster grade takes its 91 ps from the block's own side
of each path. Scan shift runs both clocks at 10 ns in either grade.

At both periods every path of the functional mode closes at SS, 0.63 V,
100 C. The new register's input from ``pcm_tready``, which crosses the block
through three pairs of spare inverters, is closest to the limit, then the
weight stream port and the broadcast into the lane multipliers, while the
SRAM reads and the global stall keep far more. Hold does not depend on the period and is closest at FF, between a
lane's capture register and the history's residual word.

The tables come from run signoff-19, the release build. ``make signoff``
ran in a clean clone of commit 578e69d, signed off the routed DEF of
release 1.7 (SHA-1 81d8ea8d) at 1000 ps and at 909 ps, and both
configurations gave SIGNOFF PASS. The summary read that run's sign-off
folders in the same clone. The stall and clock figures come from ``make
stall-slack`` and ``make clock-check`` on that DEF in that run. In sign-off's
figures the worst setup slack at SS is +122.2 ps at 1000 ps and +31.2 ps at
909 ps, both on ``pcm_tready`` to ``u_core_regs.pcm_held``, and the worst
hold at FF +12.3 ps. Each SRAM is clocked through its
gate, and the gate enables, which are decided from the stall flags, keep
+265.2 ps of setup at SS at 909 ps.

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

   make timing-document TIMING_RUN=signoff-19
   make timing-document TIMING_RUN=a1_1g0 TIMING_RUN_1G1=a1_1g1 \
     TIMING_SIGNOFF_DIR=build/signoff/a1_1g0 TIMING_SIGNOFF_DIR_1G1=build/signoff/a1_1g1

``TIMING_SIGNOFF_DIR`` and ``TIMING_SIGNOFF_DIR_1G1`` default to
``build/signoff/vocoder`` and ``build/signoff/vocoder_1g1``, and
``TIMING_RUN_1G1`` defaults to ``TIMING_RUN``. Run ``make stall-slack`` and
``make clock-check`` on the layout first, and read the text against the
new tables.

Constraints of each grade
-------------------------

A chip top reads the same LEF and Liberty models for every grade and takes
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
   * - functional, 1.2 GHz
     - 833 ps
     - ``vocoder_func_1g2.sdc``
   * - scan shift, every grade
     - 10 ns
     - ``vocoder_shift.sdc``

The functional files differ in four lines: the ``clk`` period, the bound
of each clock crossing and the bound on the reset inputs, all one core
period. The Liberty models (``views/vocoder_slow.lib``,
``vocoder_typical.lib`` and ``vocoder_fast.lib``, with the shift models
beside them) serve every grade, and ``make view-period-check`` holds the
models written at the other periods to them. The integration notes, section
Clock grades and constraints, say more.

Slack by mode and corner
------------------------

Setup must hold at SS and hold at FF. TT is given for comparison. No
endpoint fails in either mode at any corner, so every total negative slack
is zero.

.. generated by make timing-document: totals-func-1000

.. list-table:: func mode at 1000 ps, signoff-19 (ps)
   :header-rows: 1

   * - corner
     - setup WNS
     - setup TNS
     - hold WNS
     - hold TNS
     - endpoints (setup)
   * - SS
     - +122.3
     - 0.0
     - +23.0
     - 0.0
     - 24,077
   * - TT
     - +213.7
     - 0.0
     - +17.1
     - 0.0
     - 24,077
   * - FF
     - +258.2
     - 0.0
     - +12.3
     - 0.0
     - 24,077

.. end of totals-func-1000

.. generated by make timing-document: totals-func-909

.. list-table:: func mode at 909 ps, signoff-19 (ps)
   :header-rows: 1

   * - corner
     - setup WNS
     - setup TNS
     - hold WNS
     - hold TNS
     - endpoints (setup)
   * - SS
     - +31.3
     - 0.0
     - +23.0
     - 0.0
     - 24,077
   * - TT
     - +122.7
     - 0.0
     - +17.1
     - 0.0
     - 24,077
   * - FF
     - +167.2
     - 0.0
     - +12.3
     - 0.0
     - 24,077

.. end of totals-func-909

.. generated by make timing-document: totals-func-833

.. end of totals-func-833

.. generated by make timing-document: totals-shift

.. list-table:: shift mode, signoff-19 (ps)
   :header-rows: 1

   * - corner
     - setup WNS
     - setup TNS
     - hold WNS
     - hold TNS
     - endpoints (setup)
   * - SS
     - +804.4
     - 0.0
     - +23.0
     - 0.0
     - 24,077
   * - TT
     - +864.6
     - 0.0
     - +17.1
     - 0.0
     - 24,077
   * - FF
     - +896.1
     - 0.0
     - +12.3
     - 0.0
     - 24,077

.. end of totals-shift

Every setup slack of the functional mode drops by the 91 ps and then the
76 ps of the shorter periods, except on the APB port, whose paths run on
``pclk``. The worst setup path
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

.. list-table:: WNS against sign-off at 1000 ps, signoff-19 (ps)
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
     - +122.3
     - +122.2
     - +0.1
   * - func
     - SS
     - hold
     - +23.0
     - +22.9
     - +0.1
   * - func
     - TT
     - setup
     - +213.7
     - +213.7
     - 0.0
   * - func
     - TT
     - hold
     - +17.1
     - +17.0
     - 0.0
   * - func
     - FF
     - setup
     - +258.2
     - +258.7
     - -0.5
   * - func
     - FF
     - hold
     - +12.3
     - +12.3
     - 0.0
   * - shift
     - SS
     - setup
     - +804.4
     - +804.4
     - 0.0
   * - shift
     - SS
     - hold
     - +23.0
     - +22.9
     - +0.1
   * - shift
     - TT
     - setup
     - +864.6
     - +864.6
     - 0.0
   * - shift
     - TT
     - hold
     - +17.1
     - +17.0
     - 0.0
   * - shift
     - FF
     - setup
     - +896.1
     - +896.1
     - 0.0
   * - shift
     - FF
     - hold
     - +12.3
     - +12.3
     - 0.0

.. end of signoff-1000

.. generated by make timing-document: signoff-909

.. list-table:: WNS against sign-off at 909 ps, signoff-19 (ps)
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
     - +31.3
     - +31.2
     - +0.1
   * - func
     - SS
     - hold
     - +23.0
     - +22.9
     - +0.1
   * - func
     - TT
     - setup
     - +122.7
     - +122.7
     - 0.0
   * - func
     - TT
     - hold
     - +17.1
     - +17.0
     - 0.0
   * - func
     - FF
     - setup
     - +167.2
     - +167.7
     - -0.5
   * - func
     - FF
     - hold
     - +12.3
     - +12.3
     - 0.0
   * - shift
     - SS
     - setup
     - +804.4
     - +804.4
     - 0.0
   * - shift
     - SS
     - hold
     - +23.0
     - +22.9
     - +0.1
   * - shift
     - TT
     - setup
     - +864.6
     - +864.6
     - 0.0
   * - shift
     - TT
     - hold
     - +17.1
     - +17.0
     - 0.0
   * - shift
     - FF
     - setup
     - +896.1
     - +896.1
     - 0.0
   * - shift
     - FF
     - hold
     - +12.3
     - +12.3
     - 0.0

.. end of signoff-909

.. generated by make timing-document: signoff-833

.. end of signoff-833

In run signoff-19 the summary's figures agree with sign-off's within the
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

.. list-table:: Worst setup slack of each group, func mode at 1000 ps, signoff-19 (ps)
   :header-rows: 1
   :widths: 30 22 16 16 16

   * - group
     - budget or bound
     - SS
     - TT
     - FF
   * - register to register
     - 
     - +132.9
     - +375.6
     - +501.7
   * - SRAM read
     - 
     - +514.4 (est.)
     - +573.3 (est.)
     - +603.4 (est.)
   * - into the SRAMs
     - 
     - +156.1 (est.)
     - +381.5 (est.)
     - +508.0 (est.)
   * - weight port
     - 550
     - +130.7
     - +213.7
     - +258.2
   * - mel port
     - 450
     - +195.1
     - +291.0
     - +344.5
   * - PCM port
     - 400
     - +122.3
     - +258.5
     - +327.6
   * - APB port
     - 4000
     - +5680.1
     - +5760.5
     - +5805.2
   * - scan port
     - 500
     - +185.5
     - +267.9
     - +316.1
   * - global stall
     - 
     - +215.6
     - +432.5
     - +552.0
   * - clk to pclk
     - 1000
     - +867.4
     - +908.8
     - +930.3
   * - pclk to clk
     - 1000
     - +804.4
     - +864.6
     - +896.1

.. end of groups-func-1000-setup

.. generated by make timing-document: groups-func-909-setup

.. list-table:: Worst setup slack of each group, func mode at 909 ps, signoff-19 (ps)
   :header-rows: 1
   :widths: 30 22 16 16 16

   * - group
     - budget or bound
     - SS
     - TT
     - FF
   * - register to register
     - 
     - +41.9
     - +284.6
     - +410.7
   * - SRAM read
     - 
     - +423.4 (est.)
     - +482.3 (est.)
     - +512.4 (est.)
   * - into the SRAMs
     - 
     - +65.1 (est.)
     - +290.5 (est.)
     - +417.0 (est.)
   * - weight port
     - 550
     - +39.7
     - +122.7
     - +167.2
   * - mel port
     - 450
     - +104.1
     - +200.0
     - +253.5
   * - PCM port
     - 400
     - +31.3
     - +167.5
     - +236.6
   * - APB port
     - 4000
     - +5680.1
     - +5760.5
     - +5805.2
   * - scan port
     - 500
     - +94.5
     - +176.9
     - +225.1
   * - global stall
     - 
     - +124.6
     - +341.5
     - +461.0
   * - clk to pclk
     - 909
     - +776.4
     - +817.8
     - +839.3
   * - pclk to clk
     - 909
     - +713.4
     - +773.6
     - +805.1

.. end of groups-func-909-setup

.. generated by make timing-document: groups-func-833-setup

.. end of groups-func-833-setup

.. generated by make timing-document: groups-func-hold

.. list-table:: Worst hold slack of each group, func mode at either period, signoff-19 (ps)
   :header-rows: 1
   :widths: 30 22 16 16 16

   * - group
     - budget or bound
     - SS
     - TT
     - FF
   * - register to register
     - 
     - +23.0
     - +17.1
     - +12.3
   * - SRAM read
     - 
     - +187.5 (est.)
     - +183.3 (est.)
     - +181.3 (est.)
   * - into the SRAMs
     - 
     - +72.8 (est.)
     - +37.9 (est.)
     - +14.7 (est.)
   * - weight port
     - 0
     - +79.0
     - +48.7
     - +29.7
   * - mel port
     - 0
     - +47.1
     - +26.7
     - +16.6
   * - PCM port
     - 0
     - +88.1
     - +45.6
     - +35.8
   * - APB port
     - 0
     - +40.3
     - +24.7
     - +14.7
   * - scan port
     - 0
     - +39.0
     - +22.7
     - +16.0
   * - global stall
     - 
     - +39.8
     - +23.1
     - +14.7

.. end of groups-func-hold

The paths below are those of the functional mode. Where a group's worst
path changes between corners or periods, each path gets its own row.

.. generated by make timing-document: paths-func-setup

.. list-table:: Worst setup path of each group, func mode, signoff-19
   :header-rows: 1
   :widths: 20 12 34 34

   * - group
     - corners
     - startpoint
     - endpoint
   * - register to register
     - SS
     - ``u_bcast.g_group[3].activation[3]$_DFF_P_/QN``
     - ``u_mac_array.g_lane[13].u_lane.product[14]$_DFF_P_/D``
   * - register to register
     - TT
     - ``u_post.scale_0[2]$_DFF_P_/QN``
     - ``u_post.g_requant[0].u_requant.low_1[33]$_DFF_P_/D``
   * - register to register
     - FF
     - ``u_post.scale_0[10]$_DFF_P_/QN``
     - ``u_post.g_requant[0].u_requant.high_1[33]$_DFF_P_/D``
   * - SRAM read
     - SS, TT, FF
     - ``u_hist_3.u_macro/rd_out[2]``
     - ``u_hist.skid[2]$_DFFE_PP_/D``
   * - into the SRAMs
     - SS, TT, FF
     - ``u_post.group_tag[7]$_DFF_P_/QN``
     - ``u_hist_1.u_macro/wd_in[4]``
   * - weight port
     - SS, TT, FF
     - ``wgt_tvalid``
     - ``u_wgt_load.wgt_wr_data[210]$_DFFE_PP_/D``
   * - mel port
     - SS, TT, FF
     - ``mel_tvalid``
     - ``u_mel_in.mel_tready$_DFF_P_/D``
   * - PCM port
     - SS, TT
     - ``pcm_tready``
     - ``u_core_regs.pcm_held$_SDFFE_PP0P_/D``
   * - PCM port
     - FF
     - ``pcm_tready``
     - ``u_core_regs.samples[26]$_SDFFE_PP0P_/D``
   * - APB port
     - SS, TT, FF
     - ``apb_psel``
     - ``u_apb_regs.apb_prdata[15]$_DFFE_PP_/D``
   * - scan port
     - SS, TT, FF
     - ``u_core_regs.desc[770]$_SDFFE_PP0P_/QN``
     - ``scan_out[12]``
   * - global stall
     - SS, TT
     - ``u_hist.u_stall.stall_flag_q[1]$_SDFF_PP0_/QN``
     - ``u_sched.word_tap_ptr[5]$_DFFE_PP_/D``
   * - global stall
     - FF
     - ``u_hist.u_stall.stall_flag_q[1]$_SDFF_PP0_/QN``
     - ``u_sched.word_tap_ptr[7]$_DFFE_PP_/D``
   * - clk to pclk
     - SS
     - ``u_reset_core.stage3$_DFF_P_/QN``
     - ``u_apb_regs.u_sync_core_reset.stage1$_DFF_P_/D``
   * - clk to pclk
     - TT
     - ``u_cdc_handshake.response_rdata[20]$_DFFE_PP_/QN``
     - ``u_apb_regs.apb_prdata[20]$_DFFE_PP_/D``
   * - clk to pclk
     - FF
     - ``u_cdc_handshake.response_rdata[29]$_DFFE_PP_/QN``
     - ``u_apb_regs.apb_prdata[29]$_DFFE_PP_/D``
   * - pclk to clk
     - SS, TT, FF
     - ``u_apb_regs.request_wdata[24]$_DFFE_PP_/QN``
     - ``u_cdc_handshake.access_wdata[24]$_DFFE_PP_/D``

.. end of paths-func-setup

.. generated by make timing-document: paths-func-hold

.. list-table:: Worst hold path of each group, func mode, signoff-19
   :header-rows: 1
   :widths: 20 12 34 34

   * - group
     - corners
     - startpoint
     - endpoint
   * - register to register
     - SS, TT
     - ``u_core_regs.desc[563]$_SDFFE_PP0P_/QN``
     - ``u_core_regs.desc[565]$_SDFFE_PP0P_/SI``
   * - register to register
     - FF
     - ``u_mac_array.g_lane[29].u_lane.capture$_DFF_P_/QN``
     - ``u_mac_array.g_lane[17].u_lane.product[1]$_DFF_P_/SI``
   * - SRAM read
     - SS, TT
     - ``u_wgt_b0.u_macro/rd_out[210]``
     - ``u_bcast.read_reg[466]$_DFFE_PP_/D``
   * - SRAM read
     - FF
     - ``u_hist_0.u_macro/rd_out[51]``
     - ``u_hist.resid_word[51]$_DFFE_PP_/D``
   * - into the SRAMs
     - SS
     - ``u_wgt_load.wgt_wr_row[2]$_DFFE_PP_/QN``
     - ``u_wgt_b0.u_macro/addr_in[2]``
   * - into the SRAMs
     - TT
     - ``u_wgt_load.wgt_wr_data[248]$_DFFE_PP_/QN``
     - ``u_wgt_b1.u_macro/wd_in[248]``
   * - into the SRAMs
     - FF
     - ``u_wgt_load.wgt_wr_data[240]$_DFFE_PP_/QN``
     - ``u_wgt_b0.u_macro/wd_in[240]``
   * - weight port
     - SS, TT
     - ``wgt_tvalid``
     - ``u_wgt_load.phase[0]$_SDFF_PP0_/D``
   * - weight port
     - FF
     - ``wgt_tdata[52]``
     - ``u_wgt_load.wgt_wr_data[180]$_DFFE_PP_/D``
   * - mel port
     - SS
     - ``mel_tlast``
     - ``u_mel_in.mel_in_frame$_SDFFE_PP0P_/D``
   * - mel port
     - TT, FF
     - ``mel_tlast``
     - ``u_mel_in.beat_last$_DFFE_PP_/D``
   * - PCM port
     - SS, TT, FF
     - ``u_pcm_out.pcm_tdata[2]$_SDFFE_PP0P_/QN``
     - ``pcm_tdata[2]``
   * - APB port
     - SS
     - ``apb_pwdata[2]``
     - ``u_apb_regs.request_wdata[2]$_DFFE_PP_/D``
   * - APB port
     - TT, FF
     - ``apb_pwdata[0]``
     - ``u_apb_regs.request_wdata[0]$_DFFE_PP_/D``
   * - scan port
     - SS, TT, FF
     - ``scan_in[5]``
     - ``u_mel_in.fifo[7][38]$_DFFE_PP_/SI``
   * - global stall
     - SS, TT, FF
     - ``u_bcast.u_stall_weight.stall_flag_q[2]$_SDFF_PP0_/QN``
     - ``u_post.mask_0[3]$_DFF_P_/SI``

.. end of paths-func-hold

At SS and 909 ps the weight port binds with 41.2 ps, from ``wgt_tvalid``
to a register of the row being packed, which stands in the weight port
region under the pins. The broadcast into a lane's product register follows
with 41.9 ps, then the PCM port with 59.0 ps. The stall, the SRAM reads and
the crossings keep more than 100 ps at every corner and period. At FF the
tightest hold paths are a lane's capture register into the history's
residual word (12.3 ps), and then, at 14.7 ps each, the write data into
``u_wgt_b0`` (an estimate), the APB port and a stall flag. Release 1.5's
tightest, the write data into ``u_wgt_b1`` at 5.0 ps, went with the new
placement.

In the scan shift mode the functional paths are still timed, against the
100 MHz period, so only the scan ports and the crossings tell something
there.

.. generated by make timing-document: groups-shift-setup

.. list-table:: Worst setup slack of each group, shift mode, signoff-19 (ps)
   :header-rows: 1
   :widths: 30 22 16 16 16

   * - group
     - budget or bound
     - SS
     - TT
     - FF
   * - register to register
     - 
     - +9132.9
     - +9375.6
     - +9501.7
   * - SRAM read
     - 
     - +9514.4 (est.)
     - +9573.3 (est.)
     - +9603.4 (est.)
   * - into the SRAMs
     - 
     - +9156.1 (est.)
     - +9381.5 (est.)
     - +9508.0 (est.)
   * - weight port
     - 550
     - +9130.7
     - +9213.7
     - +9258.2
   * - mel port
     - 550
     - +9095.1
     - +9191.0
     - +9244.5
   * - PCM port
     - 550
     - +8972.3
     - +9108.5
     - +9177.6
   * - APB port
     - 4000
     - +5680.1
     - +5760.5
     - +5805.2
   * - scan port
     - 4000
     - +5685.5
     - +5767.9
     - +5816.1
   * - global stall
     - 
     - +9215.6
     - +9432.5
     - +9552.0
   * - clk to pclk
     - 1000
     - +867.4
     - +908.8
     - +930.3
   * - pclk to clk
     - 1000
     - +804.4
     - +864.6
     - +896.1

.. end of groups-shift-setup

.. generated by make timing-document: groups-shift-hold

.. list-table:: Worst hold slack of each group, shift mode, signoff-19 (ps)
   :header-rows: 1
   :widths: 30 22 16 16 16

   * - group
     - budget or bound
     - SS
     - TT
     - FF
   * - register to register
     - 
     - +23.0
     - +17.1
     - +12.3
   * - SRAM read
     - 
     - +187.5 (est.)
     - +183.3 (est.)
     - +181.3 (est.)
   * - into the SRAMs
     - 
     - +72.8 (est.)
     - +37.9 (est.)
     - +14.7 (est.)
   * - weight port
     - 0
     - +79.0
     - +48.7
     - +29.7
   * - mel port
     - 0
     - +47.1
     - +26.7
     - +16.6
   * - PCM port
     - 0
     - +88.1
     - +45.6
     - +35.8
   * - APB port
     - 0
     - +40.3
     - +24.7
     - +14.7
   * - scan port
     - 0
     - +39.0
     - +22.7
     - +16.0
   * - global stall
     - 
     - +39.8
     - +23.1
     - +14.7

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

.. list-table:: Setup slack of the global stall, func mode, signoff-19 (ps)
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
     - +215.6
     - +215.6
     - 906
     - ``u_sched.word_tap_ptr[5]$_DFFE_PP_/D``
   * - 1000
     - TT
     - +432.5
     - +432.5
     - 906
     - ``u_sched.word_tap_ptr[5]$_DFFE_PP_/D``
   * - 1000
     - FF
     - +552.0
     - +552.0
     - 906
     - ``u_sched.word_tap_ptr[7]$_DFFE_PP_/D``
   * - 909
     - SS
     - +124.6
     - +124.6
     - 906
     - ``u_sched.word_tap_ptr[5]$_DFFE_PP_/D``
   * - 909
     - TT
     - +341.5
     - +341.5
     - 906
     - ``u_sched.word_tap_ptr[5]$_DFFE_PP_/D``
   * - 909
     - FF
     - +461.0
     - +461.0
     - 906
     - ``u_sched.word_tap_ptr[7]$_DFFE_PP_/D``

.. end of stall

The two columns agree. The endpoint is a bit of the scheduler's
``word_tap_ptr`` counter (bit 5 at SS and TT, bit 7 at FF) at both periods.
No stall path passes an SRAM. Of the 906 endpoints, 8 are the lane-group clock gates and 8 the SRAM
clock gates, whose enables keep +265.2 ps at SS, +454.8 ps at TT and
+562.0 ps at FF at 909 ps (+356.2, +545.8 and +653.0 ps at 1000 ps), the
worst of them at ``u_wgt_b1``'s gate.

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

.. list-table:: Clock trees by corner, signoff-19 (ps)
   :header-rows: 1

   * - corner
     - clk insertion
     - clk skew
     - slew at sinks
     - slew in the trees
     - clk mean arrival (sign-off)
     - pclk mean arrival (sign-off)
   * - SS
     - 281.5
     - 36.4
     - 54.2
     - 71.4
     - 238.8
     - 59.4
   * - TT
     - 210.2
     - 28.1
     - 36.8
     - 57.9
     - 178.1
     - 44.0
   * - FF
     - 171.0
     - 26.1
     - 27.7
     - 54.2
     - 143.9
     - 35.3

.. list-table:: Clock figures of sign-off, signoff-19 (ps)
   :header-rows: 1

   * - figure
     - signoff-19, 1000 ps
     - signoff-19, 909 ps
   * - ``clock_latency_ns``
     - 238.8
     - 238.8
   * - ``clock_skew_ns``
     - 22.5
     - 22.5
   * - ``port_skew_ns``
     - 8.7
     - 8.7
   * - ``clock_slew_ps``
     - 27.4
     - 27.4

.. end of clocks

The latest ``clk`` sink at SS is ``u_wgt_b0``'s clock pin at 281.5 ps, 68.5
ps inside the limit, and the widest skew is 36.4 ps at SS. With the
extracted wires at SS the registers' clock pins spread from 245.1 to 271.3
ps (median 258.3 ps), and the SRAM pins land at 269.3 to 281.5 ps. Every
SRAM gate hangs on the net above its nearest leaf, because one level further
up the tree stage's estimate put each of them about 50 ps before the median.
The SRAM pins are therefore the latest sinks, 10 ps after the latest
register, where release 1.5 hung seven of its eight gates one level up and
made them the earliest. Sign-off's mean arrival at SS is also its
``clock_latency_ns``. Its ``clock_skew_ns`` is measured its own way and is
not the spread of the late arrivals that ``make clock-check`` reports.

Port budgets
------------

The budgets are the delays outside the block, counted from the mean clock
arrival at the registers. The table gives each interface's budget in the
specification beside the ``-max`` and ``-min`` delays that each mode and
period applies, as the timer reads them back.

.. generated by make timing-document: budgets

.. list-table:: Port budgets, max / min delay outside the block, signoff-19 (ps)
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
