Timing summary
==============

The vocoder engine runs on one fast clock, ``clk``, and on the APB clock
``pclk`` at 100 MHz, which has no phase relation to it. Release 1.8 is one
layout that is sold in three grades, a new layout of release 1.7's function
in release 1.7's slot. The 1.0 GHz part times ``clk`` at 1000 ps, the
1.1 GHz grade at 909 ps and the 1.2 GHz grade at 833 ps, and the layout was
closed at 833 ps. The bounds on the clock crossings and reset inputs follow
the period, and every other constraint is the same in every grade. The port
budgets stay in picoseconds, so the faster grades take their 91 and 167 ps
from the block's own side of each path. Scan shift runs both clocks at
10 ns in every grade.

At every period each path of the functional mode closes at SS, 0.63 V,
100 C. At 833 ps the weight port's data path, from ``wgt_tdata`` through
its hold buffers to the row register, is closest to the limit, then the
requantizers' scale products and the lane multipliers, while the SRAM
reads, the writes into the SRAMs and the global stall keep far more. Hold
does not depend on the period and is closest at FF, between lane registers
on a scan link.

The tables come from run signoff-21, the release build. ``make signoff``
ran in a clean clone of commit df8aec7, signed off the routed DEF of
release 1.8 (SHA-1 65026e38) at 1000, 909 and 833 ps, and the three
configurations gave SIGNOFF PASS. The summary read that run's sign-off
folders. The stall and clock figures come from ``make stall-slack`` and
``make clock-check`` on that DEF. In sign-off's figures the worst setup
slack at SS is +198.0 ps at 1000 ps, +107.0 ps at 909 ps and +31.0 ps at
833 ps, and the worst hold at FF +12.0 ps. Each SRAM is clocked through its
gate, and the gate enables, which are decided from the stall flags, keep
+163.0 ps of setup at SS at 833 ps.

How the figures are taken
-------------------------

``make timing-summary`` times the routed database in one session for each
mode, period and corner. The functional mode is timed at SS, TT and FF at
every grade's period, each with the parasitics of the sign-off run of its
grade. Scan shift does not use the core period, so it is timed once, with
the parasitics of the 1000 ps run, and compared with the shift figures of
every run. Each session reads only its corner's Liberty and the mode's own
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
generated markers, and the text around them is written by hand.

The folders are make variables, so another run is summarized with, for
example::

   make timing-document TIMING_RUN=signoff-21
   make timing-document TIMING_RUN=signoff-21 TIMING_SIGNOFF_ROOT=../rel18/build/signoff

Each grade's sign-off folder is named after its configuration under
``TIMING_SIGNOFF_ROOT``, which defaults to ``build/signoff``. The tables of
release 1.8 were made the second way, from the sign-off folders of the clean
clone of signoff-21, with the layout and the stall and clock logs of the
working tree's build of the same DEF (SHA-1 65026e38). ``make
tall-timing-document`` writes the tall layout's tables (The tall layout,
below) in the same way. Run ``make stall-slack`` and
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

.. list-table:: func mode at 1000 ps, signoff-21 (ps)
   :header-rows: 1

   * - corner
     - setup WNS
     - setup TNS
     - hold WNS
     - hold TNS
     - endpoints (setup)
   * - SS
     - +197.9
     - 0.0
     - +28.2
     - 0.0
     - 24,077
   * - TT
     - +262.5
     - 0.0
     - +19.0
     - 0.0
     - 24,077
   * - FF
     - +294.1
     - 0.0
     - +12.0
     - 0.0
     - 24,077

.. end of totals-func-1000

.. generated by make timing-document: totals-func-909

.. list-table:: func mode at 909 ps, signoff-21 (ps)
   :header-rows: 1

   * - corner
     - setup WNS
     - setup TNS
     - hold WNS
     - hold TNS
     - endpoints (setup)
   * - SS
     - +106.9
     - 0.0
     - +28.2
     - 0.0
     - 24,077
   * - TT
     - +171.5
     - 0.0
     - +19.0
     - 0.0
     - 24,077
   * - FF
     - +203.1
     - 0.0
     - +12.0
     - 0.0
     - 24,077

.. end of totals-func-909

.. generated by make timing-document: totals-func-833

.. list-table:: func mode at 833 ps, signoff-21 (ps)
   :header-rows: 1

   * - corner
     - setup WNS
     - setup TNS
     - hold WNS
     - hold TNS
     - endpoints (setup)
   * - SS
     - +30.9
     - 0.0
     - +28.2
     - 0.0
     - 24,077
   * - TT
     - +95.5
     - 0.0
     - +19.0
     - 0.0
     - 24,077
   * - FF
     - +127.1
     - 0.0
     - +12.0
     - 0.0
     - 24,077

.. end of totals-func-833

.. generated by make timing-document: totals-shift

.. list-table:: shift mode, signoff-21 (ps)
   :header-rows: 1

   * - corner
     - setup WNS
     - setup TNS
     - hold WNS
     - hold TNS
     - endpoints (setup)
   * - SS
     - +786.4
     - 0.0
     - +28.2
     - 0.0
     - 24,077
   * - TT
     - +853.4
     - 0.0
     - +19.0
     - 0.0
     - 24,077
   * - FF
     - +889.6
     - 0.0
     - +12.0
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

.. list-table:: WNS against sign-off at 1000 ps, signoff-21 (ps)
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
     - +197.9
     - +198.0
     - -0.1
   * - func
     - SS
     - hold
     - +28.2
     - +28.2
     - +0.1
   * - func
     - TT
     - setup
     - +262.5
     - +262.6
     - -0.2
   * - func
     - TT
     - hold
     - +19.0
     - +18.9
     - +0.1
   * - func
     - FF
     - setup
     - +294.1
     - +294.4
     - -0.2
   * - func
     - FF
     - hold
     - +12.0
     - +12.0
     - 0.0
   * - shift
     - SS
     - setup
     - +786.4
     - +786.4
     - 0.0
   * - shift
     - SS
     - hold
     - +28.2
     - +28.2
     - +0.1
   * - shift
     - TT
     - setup
     - +853.4
     - +853.4
     - 0.0
   * - shift
     - TT
     - hold
     - +19.0
     - +18.9
     - +0.1
   * - shift
     - FF
     - setup
     - +889.6
     - +889.7
     - -0.1
   * - shift
     - FF
     - hold
     - +12.0
     - +12.0
     - 0.0

.. end of signoff-1000

.. generated by make timing-document: signoff-909

.. list-table:: WNS against sign-off at 909 ps, signoff-21 (ps)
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
     - +106.9
     - +107.0
     - -0.1
   * - func
     - SS
     - hold
     - +28.2
     - +28.2
     - +0.1
   * - func
     - TT
     - setup
     - +171.5
     - +171.6
     - -0.2
   * - func
     - TT
     - hold
     - +19.0
     - +18.9
     - +0.1
   * - func
     - FF
     - setup
     - +203.1
     - +203.4
     - -0.2
   * - func
     - FF
     - hold
     - +12.0
     - +12.0
     - 0.0
   * - shift
     - SS
     - setup
     - +786.4
     - +786.4
     - 0.0
   * - shift
     - SS
     - hold
     - +28.2
     - +28.2
     - +0.1
   * - shift
     - TT
     - setup
     - +853.4
     - +853.4
     - 0.0
   * - shift
     - TT
     - hold
     - +19.0
     - +18.9
     - +0.1
   * - shift
     - FF
     - setup
     - +889.6
     - +889.7
     - -0.1
   * - shift
     - FF
     - hold
     - +12.0
     - +12.0
     - 0.0

.. end of signoff-909

.. generated by make timing-document: signoff-833

.. list-table:: WNS against sign-off at 833 ps, signoff-21 (ps)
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
     - +30.9
     - +31.0
     - -0.1
   * - func
     - SS
     - hold
     - +28.2
     - +28.2
     - +0.1
   * - func
     - TT
     - setup
     - +95.5
     - +95.6
     - -0.2
   * - func
     - TT
     - hold
     - +19.0
     - +18.9
     - +0.1
   * - func
     - FF
     - setup
     - +127.1
     - +127.4
     - -0.2
   * - func
     - FF
     - hold
     - +12.0
     - +12.0
     - 0.0
   * - shift
     - SS
     - setup
     - +786.4
     - +786.4
     - 0.0
   * - shift
     - SS
     - hold
     - +28.2
     - +28.2
     - +0.1
   * - shift
     - TT
     - setup
     - +853.4
     - +853.4
     - 0.0
   * - shift
     - TT
     - hold
     - +19.0
     - +18.9
     - +0.1
   * - shift
     - FF
     - setup
     - +889.6
     - +889.7
     - -0.1
   * - shift
     - FF
     - hold
     - +12.0
     - +12.0
     - 0.0

.. end of signoff-833

In run signoff-21 the summary's figures agree with sign-off's within the
5 ps that it allows. A WNS may differ from sign-off's by up to 5 ps before
the summary fails.
The port delays count from the register nearest the mean clock arrival,
and many registers lie within a few femtoseconds of that mean. The summary's session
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

.. list-table:: Worst setup slack of each group, func mode at 1000 ps, signoff-21 (ps)
   :header-rows: 1
   :widths: 30 22 16 16 16

   * - group
     - budget or bound
     - SS
     - TT
     - FF
   * - register to register
     - 
     - +205.4
     - +425.0
     - +540.0
   * - SRAM read
     - 
     - +506.1 (est.)
     - +565.9 (est.)
     - +597.8 (est.)
   * - into the SRAMs
     - 
     - +305.9 (est.)
     - +480.8 (est.)
     - +579.5 (est.)
   * - weight port
     - 550
     - +197.9
     - +262.5
     - +294.1
   * - mel port
     - 450
     - +215.3
     - +304.4
     - +351.1
   * - PCM port
     - 400
     - +226.3
     - +325.7
     - +377.0
   * - APB port
     - 4000
     - +5665.2
     - +5751.5
     - +5800.0
   * - scan port
     - 500
     - +231.9
     - +295.4
     - +330.6
   * - global stall
     - 
     - +296.2
     - +481.0
     - +580.5
   * - clk to pclk
     - 1000
     - +866.2
     - +907.5
     - +929.3
   * - pclk to clk
     - 1000
     - +786.4
     - +853.4
     - +889.6

.. end of groups-func-1000-setup

.. generated by make timing-document: groups-func-909-setup

.. list-table:: Worst setup slack of each group, func mode at 909 ps, signoff-21 (ps)
   :header-rows: 1
   :widths: 30 22 16 16 16

   * - group
     - budget or bound
     - SS
     - TT
     - FF
   * - register to register
     - 
     - +114.4
     - +334.0
     - +449.0
   * - SRAM read
     - 
     - +415.1 (est.)
     - +474.9 (est.)
     - +506.8 (est.)
   * - into the SRAMs
     - 
     - +214.9 (est.)
     - +389.8 (est.)
     - +488.5 (est.)
   * - weight port
     - 550
     - +106.9
     - +171.5
     - +203.1
   * - mel port
     - 450
     - +124.3
     - +213.4
     - +260.1
   * - PCM port
     - 400
     - +135.3
     - +234.7
     - +286.0
   * - APB port
     - 4000
     - +5665.2
     - +5751.5
     - +5800.0
   * - scan port
     - 500
     - +140.9
     - +204.4
     - +239.6
   * - global stall
     - 
     - +205.2
     - +390.0
     - +489.5
   * - clk to pclk
     - 909
     - +775.2
     - +816.5
     - +838.3
   * - pclk to clk
     - 909
     - +695.4
     - +762.4
     - +798.6

.. end of groups-func-909-setup

.. generated by make timing-document: groups-func-833-setup

.. list-table:: Worst setup slack of each group, func mode at 833 ps, signoff-21 (ps)
   :header-rows: 1
   :widths: 30 22 16 16 16

   * - group
     - budget or bound
     - SS
     - TT
     - FF
   * - register to register
     - 
     - +38.4
     - +258.0
     - +373.0
   * - SRAM read
     - 
     - +339.1 (est.)
     - +398.9 (est.)
     - +430.8 (est.)
   * - into the SRAMs
     - 
     - +138.9 (est.)
     - +313.8 (est.)
     - +412.5 (est.)
   * - weight port
     - 550
     - +30.9
     - +95.5
     - +127.1
   * - mel port
     - 450
     - +48.3
     - +137.4
     - +184.1
   * - PCM port
     - 400
     - +59.3
     - +158.7
     - +210.0
   * - APB port
     - 4000
     - +5665.2
     - +5751.5
     - +5800.0
   * - scan port
     - 500
     - +64.9
     - +128.4
     - +163.6
   * - global stall
     - 
     - +129.2
     - +314.0
     - +413.5
   * - clk to pclk
     - 833
     - +699.2
     - +740.5
     - +762.3
   * - pclk to clk
     - 833
     - +619.4
     - +686.4
     - +722.6

.. end of groups-func-833-setup

.. generated by make timing-document: groups-func-hold

.. list-table:: Worst hold slack of each group, func mode at either period, signoff-21 (ps)
   :header-rows: 1
   :widths: 30 22 16 16 16

   * - group
     - budget or bound
     - SS
     - TT
     - FF
   * - register to register
     - 
     - +28.2
     - +19.0
     - +12.0
   * - SRAM read
     - 
     - +191.9 (est.)
     - +186.9 (est.)
     - +182.2 (est.)
   * - into the SRAMs
     - 
     - +73.8 (est.)
     - +41.6 (est.)
     - +22.3 (est.)
   * - weight port
     - 0
     - +46.4
     - +28.9
     - +16.2
   * - mel port
     - 0
     - +48.7
     - +29.5
     - +19.3
   * - PCM port
     - 0
     - +52.4
     - +34.3
     - +26.0
   * - APB port
     - 0
     - +40.4
     - +23.8
     - +14.0
   * - scan port
     - 0
     - +38.2
     - +27.7
     - +17.7
   * - global stall
     - 
     - +41.0
     - +24.4
     - +15.4

.. end of groups-func-hold

The paths below are those of the functional mode. Where a group's worst
path changes between corners or periods, each path gets its own row.

.. generated by make timing-document: paths-func-setup

.. list-table:: Worst setup path of each group, func mode, signoff-21
   :header-rows: 1
   :widths: 20 12 34 34

   * - group
     - corners
     - startpoint
     - endpoint
   * - register to register
     - SS
     - ``u_post.scale_0[19]$_DFF_P_/QN``
     - ``u_post.g_requant[1].u_requant.low_1[33]$_DFF_P_/D``
   * - register to register
     - TT
     - ``u_post.scale_0[18]$_DFF_P_/QN``
     - ``u_post.g_requant[1].u_requant.low_1[33]$_DFF_P_/D``
   * - register to register
     - FF
     - ``u_post.scale_0[42]$_DFF_P_/QN``
     - ``u_post.g_requant[2].u_requant.high_1[32]$_DFF_P_/D``
   * - SRAM read
     - SS, TT
     - ``u_hist_3.u_macro/rd_out[54]``
     - ``u_hist.skid[54]$_DFFE_PP_/D``
   * - SRAM read
     - FF
     - ``u_hist_3.u_macro/rd_out[44]``
     - ``u_hist.skid[44]$_DFFE_PP_/D``
   * - into the SRAMs
     - SS, TT, FF
     - ``u_post.group_tag[8]$_DFF_P_/QN``
     - ``u_hist_1.u_macro/wd_in[1]``
   * - weight port
     - SS
     - ``wgt_tdata[116]``
     - ``u_wgt_load.wgt_wr_data[116]$_DFFE_PP_/D``
   * - weight port
     - TT, FF
     - ``wgt_tvalid``
     - ``u_wgt_load.row[5]$_DFFE_PP_/D``
   * - mel port
     - SS, TT, FF
     - ``mel_tvalid``
     - ``u_mel_in.mel_tready$_DFF_P_/D``
   * - PCM port
     - SS, TT
     - ``pcm_tready``
     - ``u_post.credit[4]$_SDFF_PP0_/D``
   * - PCM port
     - FF
     - ``pcm_tready``
     - ``u_post.credit[5]$_SDFF_PP1_/D``
   * - APB port
     - SS
     - ``apb_psel``
     - ``u_apb_regs.apb_prdata[28]$_DFFE_PP_/D``
   * - APB port
     - TT, FF
     - ``apb_psel``
     - ``u_apb_regs.apb_prdata[0]$_DFFE_PP_/D``
   * - scan port
     - SS
     - ``scan_in[14]``
     - ``u_wgt_load.wgt_wr_data[206]$_DFF_P_/SI``
   * - scan port
     - TT
     - ``u_core_regs.desc[670]$_SDFFE_PP0P_/QN``
     - ``scan_out[12]``
   * - scan port
     - FF
     - ``u_wgt_load.wgt_wr_data[49]$_DFFE_PP_/QN``
     - ``scan_out[13]``
   * - global stall
     - SS, TT, FF
     - ``u_hist.u_stall.stall_flag_q[1]$_SDFF_PP0_/QN``
     - ``u_sched.word_tap_ptr[1]$_DFFE_PP_/D``
   * - clk to pclk
     - SS, TT, FF
     - ``u_cdc_handshake.response_rdata[1]$_DFFE_PP_/QN``
     - ``u_apb_regs.apb_prdata[1]$_DFFE_PP_/D``
   * - pclk to clk
     - SS, TT
     - ``u_apb_regs.request_addr[2]$_DFFE_PP_/QN``
     - ``u_cdc_handshake.access_addr[2]$_DFFE_PP_/D``
   * - pclk to clk
     - FF
     - ``u_apb_regs.request_wdata[21]$_DFFE_PP_/QN``
     - ``u_cdc_handshake.access_wdata[21]$_DFFE_PP_/D``

.. end of paths-func-setup

.. generated by make timing-document: paths-func-hold

.. list-table:: Worst hold path of each group, func mode, signoff-21
   :header-rows: 1
   :widths: 20 12 34 34

   * - group
     - corners
     - startpoint
     - endpoint
   * - register to register
     - SS
     - ``u_mac_array.g_lane[3].u_lane.bias[19]$_DFFE_PP_/QN``
     - ``u_mac_array.g_lane[3].u_lane.shadow[17]$_DFFE_PP_/SI``
   * - register to register
     - TT
     - ``u_mac_array.g_lane[3].u_lane.bias[15]$_DFFE_PP_/QN``
     - ``u_mac_array.g_lane[3].u_lane.acc_high[2]$_DFF_P_/SI``
   * - register to register
     - FF
     - ``u_mac_array.g_lane[2].u_lane.acc_low[0]$_DFF_P_/QN``
     - ``u_bcast.g_group[2].g_lane[2].weight[1]$_DFF_P_/SI``
   * - SRAM read
     - SS
     - ``u_wgt_b0.u_macro/rd_out[6]``
     - ``u_bcast.read_reg[262]$_DFFE_PP_/D``
   * - SRAM read
     - TT, FF
     - ``u_wgt_b1.u_macro/rd_out[239]``
     - ``u_bcast.read_reg[495]$_DFFE_PP_/D``
   * - into the SRAMs
     - SS, TT
     - ``u_wgt_load.wgt_wr_data[139]$_DFF_P_/QN``
     - ``u_wgt_a0.u_macro/wd_in[139]``
   * - into the SRAMs
     - FF
     - ``u_wgt_load.wgt_wr_data[121]$_DFFE_PP_/QN``
     - ``u_wgt_a0.u_macro/wd_in[121]``
   * - weight port
     - SS
     - ``wgt_tvalid``
     - ``u_wgt_load.row[0]$_DFFE_PP_/D``
   * - weight port
     - TT, FF
     - ``wgt_tdata[116]``
     - ``u_wgt_load.wgt_wr_data[244]$_DFF_P_/D``
   * - mel port
     - SS, TT
     - ``mel_tlast``
     - ``u_mel_in.mel_in_frame$_SDFFE_PP0P_/D``
   * - mel port
     - FF
     - ``mel_tdata[30]``
     - ``u_mel_in.beat_data[30]$_DFFE_PP_/D``
   * - PCM port
     - SS, TT, FF
     - ``pcm_tready``
     - ``u_pcm_out.count[1]$_SDFF_PP0_/D``
   * - APB port
     - SS, TT, FF
     - ``apb_pwdata[13]``
     - ``u_apb_regs.request_wdata[13]$_DFFE_PP_/D``
   * - scan port
     - SS, TT, FF
     - ``scan_in[4]``
     - ``u_mac_array.g_lane[30].u_lane.last_q$_DFF_P_/SI``
   * - global stall
     - SS, FF
     - ``g_group[5].u_stall.stall_flag_q[0]$_SDFF_PP0_/QN``
     - ``g_group[5].u_stall.stall_flag_q[2]$_SDFF_PP0_/SI``
   * - global stall
     - TT
     - ``u_sched.u_stall.stall_flag_q[2]$_SDFF_PP0_/QN``
     - ``u_bcast.u_stall_weight.stall_flag_q[2]$_SDFF_PP0_/SI``

.. end of paths-func-hold

At SS and 833 ps the weight port binds with 30.9 ps, from ``wgt_tdata``
through its port buffer and hold buffers to the row register. Release 1.7's
path from ``wgt_tvalid`` through the row's capture enable is gone (the
specification, The 1.2 GHz grade). A requantizer's scale product follows
with 38.4 ps and the lane multipliers with 40.9 ps, then the mel port with
48.3 ps. The stall, the SRAM reads, the writes into the SRAMs and the
crossings keep more than 100 ps at every corner and period. At FF the
tightest hold paths are scan links between lane registers (12.0 ps), then
the global stall's flags (15.4 ps) and the weight port (16.2 ps).

In the scan shift mode the functional paths are still timed, against the
100 MHz period, so only the scan ports and the crossings tell something
there.

.. generated by make timing-document: groups-shift-setup

.. list-table:: Worst setup slack of each group, shift mode, signoff-21 (ps)
   :header-rows: 1
   :widths: 30 22 16 16 16

   * - group
     - budget or bound
     - SS
     - TT
     - FF
   * - register to register
     - 
     - +9205.4
     - +9425.0
     - +9540.0
   * - SRAM read
     - 
     - +9506.1 (est.)
     - +9565.9 (est.)
     - +9597.8 (est.)
   * - into the SRAMs
     - 
     - +9305.9 (est.)
     - +9480.8 (est.)
     - +9579.5 (est.)
   * - weight port
     - 550
     - +9197.9
     - +9262.5
     - +9294.1
   * - mel port
     - 550
     - +9115.3
     - +9204.4
     - +9251.1
   * - PCM port
     - 550
     - +9076.3
     - +9175.7
     - +9227.0
   * - APB port
     - 4000
     - +5665.2
     - +5751.5
     - +5800.0
   * - scan port
     - 4000
     - +5692.7
     - +5767.5
     - +5809.6
   * - global stall
     - 
     - +9296.2
     - +9481.0
     - +9580.5
   * - clk to pclk
     - 1000
     - +866.2
     - +907.5
     - +929.3
   * - pclk to clk
     - 1000
     - +786.4
     - +853.4
     - +889.6

.. end of groups-shift-setup

.. generated by make timing-document: groups-shift-hold

.. list-table:: Worst hold slack of each group, shift mode, signoff-21 (ps)
   :header-rows: 1
   :widths: 30 22 16 16 16

   * - group
     - budget or bound
     - SS
     - TT
     - FF
   * - register to register
     - 
     - +28.2
     - +19.0
     - +12.0
   * - SRAM read
     - 
     - +191.9 (est.)
     - +186.9 (est.)
     - +182.2 (est.)
   * - into the SRAMs
     - 
     - +73.8 (est.)
     - +41.6 (est.)
     - +22.3 (est.)
   * - weight port
     - 0
     - +46.4
     - +28.9
     - +16.2
   * - mel port
     - 0
     - +48.7
     - +29.5
     - +19.3
   * - PCM port
     - 0
     - +52.4
     - +34.3
     - +26.0
   * - APB port
     - 0
     - +40.4
     - +23.8
     - +14.0
   * - scan port
     - 0
     - +38.2
     - +27.7
     - +17.7
   * - global stall
     - 
     - +41.0
     - +24.4
     - +15.4

.. end of groups-shift-hold

Global stall
------------

The global stall is decided from the registered stall flags and must reach
every pipeline enable and SRAM select in the next cycle, with no multicycle
path. The summary gives its setup slack at each corner and period with
sign-off's parasitics. ``make stall-slack`` times it at every period with
one extraction of the same DEF and counts every endpoint that the flags
reach (``build/checks/stall_1000.log``, ``stall_909.log`` and
``stall_833.log``).

.. generated by make timing-document: stall

.. list-table:: Setup slack of the global stall, func mode, signoff-21 (ps)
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
     - +296.2
     - +296.2
     - 907
     - ``u_sched.word_tap_ptr[1]$_DFFE_PP_/D``
   * - 1000
     - TT
     - +481.0
     - +481.0
     - 907
     - ``u_sched.word_tap_ptr[1]$_DFFE_PP_/D``
   * - 1000
     - FF
     - +580.5
     - +580.5
     - 907
     - ``u_sched.word_tap_ptr[1]$_DFFE_PP_/D``
   * - 909
     - SS
     - +205.2
     - +205.2
     - 907
     - ``u_sched.word_tap_ptr[1]$_DFFE_PP_/D``
   * - 909
     - TT
     - +390.0
     - +390.0
     - 907
     - ``u_sched.word_tap_ptr[1]$_DFFE_PP_/D``
   * - 909
     - FF
     - +489.5
     - +489.5
     - 907
     - ``u_sched.word_tap_ptr[1]$_DFFE_PP_/D``
   * - 833
     - SS
     - +129.2
     - +129.2
     - 907
     - ``u_sched.word_tap_ptr[1]$_DFFE_PP_/D``
   * - 833
     - TT
     - +314.0
     - +314.0
     - 907
     - ``u_sched.word_tap_ptr[1]$_DFFE_PP_/D``
   * - 833
     - FF
     - +413.5
     - +413.5
     - 907
     - ``u_sched.word_tap_ptr[1]$_DFFE_PP_/D``

.. end of stall

The two columns agree. The endpoint is bit 1 of the scheduler's
``word_tap_ptr`` counter at every corner and period. No stall path passes
an SRAM. Of the 907 endpoints, 8 are the lane-group clock gates, 8 the SRAM
clock gates and 8 the SRAMs. The gate enables keep +163.0 ps at SS,
+361.0 ps at TT and +471.4 ps at FF at 833 ps (+239.0, +437.0 and +547.4 ps
at 909 ps, +330.0, +528.0 and +638.4 ps at 1000 ps), the worst of them at
``u_wgt_b1``'s gate.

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

.. list-table:: Clock trees by corner, signoff-21 (ps)
   :header-rows: 1

   * - corner
     - clk insertion
     - clk skew
     - slew at sinks
     - slew in the trees
     - clk mean arrival (sign-off)
     - pclk mean arrival (sign-off)
   * - SS
     - 278.6
     - 35.4
     - 54.2
     - 71.4
     - 233.6
     - 60.3
   * - TT
     - 209.3
     - 30.4
     - 36.8
     - 59.2
     - 173.4
     - 44.7
   * - FF
     - 170.7
     - 27.9
     - 27.6
     - 55.2
     - 139.6
     - 35.9

.. list-table:: Clock figures of sign-off, signoff-21 (ps)
   :header-rows: 1

   * - figure
     - signoff-21, 1000 ps
     - signoff-21, 909 ps
     - signoff-21, 833 ps
   * - ``clock_latency_ns``
     - 233.6
     - 233.6
     - 233.6
   * - ``clock_skew_ns``
     - 20.8
     - 20.8
     - 20.8
   * - ``port_skew_ns``
     - 7.8
     - 7.8
     - 7.8
   * - ``clock_slew_ps``
     - 27.5
     - 27.5
     - 27.5

.. end of clocks

The latest ``clk`` sink at SS is ``u_wgt_b0``'s clock pin at 278.6 ps, 71.4
ps inside the limit, and the widest skew is 35.4 ps at SS, from the
earliest register, ``u_sched.taps_half[14]``, at 243.2 ps. Every SRAM gate
hangs on the net above its nearest leaf, because one level further up the
tree stage's estimate put each of them before the registers' median, so
the SRAM pins are the latest sinks, as in release 1.7. No latency buffer
stands ahead of the root: the tree stage's estimate of the mean arrival was
within 5 ps of release 1.7's at SS and FF without one (specification, The
1.2 GHz grade). Sign-off's mean arrival at SS is also its
``clock_latency_ns``. Its ``clock_skew_ns`` is measured its own way and is
not the spread of the late arrivals that ``make clock-check`` reports.

Port budgets
------------

The budgets are the delays outside the block, counted from the mean clock
arrival at the registers. The table gives each interface's budget in the
specification beside the ``-max`` and ``-min`` delays that each mode and
period applies, as the timer reads them back.

.. generated by make timing-document: budgets

.. list-table:: Port budgets, max / min delay outside the block, signoff-21 (ps)
   :header-rows: 1

   * - interface
     - direction
     - specification
     - func at 1000 ps
     - func at 909 ps
     - func at 833 ps
     - shift
   * - weight
     - input
     - 550
     - 550 / 0
     - 550 / 0
     - 550 / 0
     - 550 / 0
   * - weight
     - output
     - 550
     - 550 / 0
     - 550 / 0
     - 550 / 0
     - 550 / 0
   * - mel
     - input
     - 450
     - 450 / 0
     - 450 / 0
     - 450 / 0
     - 550 / 0
   * - mel
     - output
     - 450
     - 450 / 0
     - 450 / 0
     - 450 / 0
     - 550 / 0
   * - PCM
     - input
     - 400
     - 400 / 0
     - 400 / 0
     - 400 / 0
     - 550 / 0
   * - PCM
     - output
     - 400
     - 400 / 0
     - 400 / 0
     - 400 / 0
     - 550 / 0
   * - APB
     - input
     - 4000
     - 4000 / 0
     - 4000 / 0
     - 4000 / 0
     - 4000 / 0
   * - APB
     - output
     - 4000
     - 4000 / 0
     - 4000 / 0
     - 4000 / 0
     - 4000 / 0
   * - scan
     - input
     - not given
     - 500 or 4000 / 0
     - 500 or 4000 / 0
     - 500 or 4000 / 0
     - 4000 / 0
   * - scan
     - output
     - not given
     - 500 or 4000 / 0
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

The tall layout
---------------

Release 1.9 is the tall layout of release 1.8's netlist for a portrait
slot (specification, The tall layout). It is closed at 909 ps and sold as
the 1.0 GHz part and the 1.1 GHz grade, with the constraints of those two
grades.

At 909 ps each path of the functional mode closes at SS. The lane
multiplier, from a broadcast activation register to a lane's product
register, is closest at +45.9 ps, then the weight port's handshake
(``wgt_tvalid`` into ``wgt_tready``, +49.2 ps) and the PCM port (+72.9 ps).
Hold is closest at FF between registers, at +12.6 ps.

The tables come from run signoff-22, the release build. ``make signoff``
ran in a clean clone of commit 9a395ae, signed off the tall layout's routed
DEF (SHA-1 f975a426) at 1000 and 909 ps, and both configurations gave
SIGNOFF PASS. The summary read that run's sign-off folders (``make
tall-timing-document TIMING_RUN=signoff-22
TIMING_SIGNOFF_ROOT=../rel19/build/signoff``), with the layout and the
stall and clock logs of the working tree's build of the same DEF. In
sign-off's figures the worst setup slack at SS is +137.2 ps at 1000 ps and
+46.2 ps at 909 ps, and the worst hold at FF +12.7 ps.

Slack by mode and corner
~~~~~~~~~~~~~~~~~~~~~~~~

.. generated by make timing-document: tall-totals-func-1000

.. list-table:: func mode at 1000 ps, signoff-22 (ps)
   :header-rows: 1

   * - corner
     - setup WNS
     - setup TNS
     - hold WNS
     - hold TNS
     - endpoints (setup)
   * - SS
     - +136.9
     - 0.0
     - +27.7
     - 0.0
     - 24,077
   * - TT
     - +221.5
     - 0.0
     - +19.6
     - 0.0
     - 24,077
   * - FF
     - +261.2
     - 0.0
     - +12.6
     - 0.0
     - 24,077

.. end of tall-totals-func-1000

.. generated by make timing-document: tall-totals-func-909

.. list-table:: func mode at 909 ps, signoff-22 (ps)
   :header-rows: 1

   * - corner
     - setup WNS
     - setup TNS
     - hold WNS
     - hold TNS
     - endpoints (setup)
   * - SS
     - +45.9
     - 0.0
     - +27.7
     - 0.0
     - 24,077
   * - TT
     - +130.5
     - 0.0
     - +19.6
     - 0.0
     - 24,077
   * - FF
     - +170.2
     - 0.0
     - +12.6
     - 0.0
     - 24,077

.. end of tall-totals-func-909

.. generated by make timing-document: tall-totals-shift

.. list-table:: shift mode, signoff-22 (ps)
   :header-rows: 1

   * - corner
     - setup WNS
     - setup TNS
     - hold WNS
     - hold TNS
     - endpoints (setup)
   * - SS
     - +829.4
     - 0.0
     - +27.7
     - 0.0
     - 24,077
   * - TT
     - +883.8
     - 0.0
     - +19.6
     - 0.0
     - 24,077
   * - FF
     - +912.9
     - 0.0
     - +12.6
     - 0.0
     - 24,077

.. end of tall-totals-shift

Against sign-off
~~~~~~~~~~~~~~~~

.. generated by make timing-document: tall-signoff-1000

.. list-table:: WNS against sign-off at 1000 ps, signoff-22 (ps)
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
     - +136.9
     - +137.2
     - -0.3
   * - func
     - SS
     - hold
     - +27.7
     - +27.8
     - -0.1
   * - func
     - TT
     - setup
     - +221.5
     - +221.5
     - 0.0
   * - func
     - TT
     - hold
     - +19.6
     - +19.6
     - 0.0
   * - func
     - FF
     - setup
     - +261.2
     - +260.4
     - +0.7
   * - func
     - FF
     - hold
     - +12.6
     - +12.7
     - 0.0
   * - shift
     - SS
     - setup
     - +829.4
     - +829.6
     - -0.1
   * - shift
     - SS
     - hold
     - +27.7
     - +27.8
     - -0.1
   * - shift
     - TT
     - setup
     - +883.8
     - +883.8
     - 0.0
   * - shift
     - TT
     - hold
     - +19.6
     - +19.6
     - 0.0
   * - shift
     - FF
     - setup
     - +912.9
     - +912.9
     - 0.0
   * - shift
     - FF
     - hold
     - +12.6
     - +12.7
     - 0.0

.. end of tall-signoff-1000

.. generated by make timing-document: tall-signoff-909

.. list-table:: WNS against sign-off at 909 ps, signoff-22 (ps)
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
     - +45.9
     - +46.2
     - -0.3
   * - func
     - SS
     - hold
     - +27.7
     - +27.8
     - -0.1
   * - func
     - TT
     - setup
     - +130.5
     - +130.5
     - 0.0
   * - func
     - TT
     - hold
     - +19.6
     - +19.6
     - 0.0
   * - func
     - FF
     - setup
     - +170.2
     - +169.4
     - +0.7
   * - func
     - FF
     - hold
     - +12.6
     - +12.7
     - 0.0
   * - shift
     - SS
     - setup
     - +829.4
     - +829.6
     - -0.1
   * - shift
     - SS
     - hold
     - +27.7
     - +27.8
     - -0.1
   * - shift
     - TT
     - setup
     - +883.8
     - +883.8
     - 0.0
   * - shift
     - TT
     - hold
     - +19.6
     - +19.6
     - 0.0
   * - shift
     - FF
     - setup
     - +912.9
     - +912.9
     - 0.0
   * - shift
     - FF
     - hold
     - +12.6
     - +12.7
     - 0.0

.. end of tall-signoff-909

Worst path of each group
~~~~~~~~~~~~~~~~~~~~~~~~

.. generated by make timing-document: tall-groups-func-1000-setup

.. list-table:: Worst setup slack of each group, func mode at 1000 ps, signoff-22 (ps)
   :header-rows: 1
   :widths: 30 22 16 16 16

   * - group
     - budget or bound
     - SS
     - TT
     - FF
   * - register to register
     - 
     - +136.9
     - +379.4
     - +507.1
   * - SRAM read
     - 
     - +516.6 (est.)
     - +565.9 (est.)
     - +590.8 (est.)
   * - into the SRAMs
     - 
     - +279.0 (est.)
     - +466.2 (est.)
     - +571.3 (est.)
   * - weight port
     - 550
     - +140.2
     - +221.5
     - +261.2
   * - mel port
     - 450
     - +193.6
     - +292.8
     - +344.3
   * - PCM port
     - 400
     - +163.9
     - +277.3
     - +336.6
   * - APB port
     - 4000
     - +5683.0
     - +5761.7
     - +5805.8
   * - scan port
     - 500
     - +179.2
     - +277.3
     - +320.5
   * - global stall
     - 
     - +234.3
     - +441.2
     - +553.1
   * - clk to pclk
     - 1000
     - +867.0
     - +907.7
     - +929.4
   * - pclk to clk
     - 1000
     - +829.4
     - +883.8
     - +912.9

.. end of tall-groups-func-1000-setup

.. generated by make timing-document: tall-groups-func-909-setup

.. list-table:: Worst setup slack of each group, func mode at 909 ps, signoff-22 (ps)
   :header-rows: 1
   :widths: 30 22 16 16 16

   * - group
     - budget or bound
     - SS
     - TT
     - FF
   * - register to register
     - 
     - +45.9
     - +288.4
     - +416.1
   * - SRAM read
     - 
     - +425.6 (est.)
     - +474.9 (est.)
     - +499.8 (est.)
   * - into the SRAMs
     - 
     - +188.0 (est.)
     - +375.2 (est.)
     - +480.3 (est.)
   * - weight port
     - 550
     - +49.2
     - +130.5
     - +170.2
   * - mel port
     - 450
     - +102.6
     - +201.8
     - +253.3
   * - PCM port
     - 400
     - +72.9
     - +186.3
     - +245.6
   * - APB port
     - 4000
     - +5683.0
     - +5761.7
     - +5805.8
   * - scan port
     - 500
     - +88.2
     - +186.3
     - +229.5
   * - global stall
     - 
     - +143.3
     - +350.2
     - +462.1
   * - clk to pclk
     - 909
     - +776.0
     - +816.7
     - +838.4
   * - pclk to clk
     - 909
     - +738.4
     - +792.8
     - +821.9

.. end of tall-groups-func-909-setup

.. generated by make timing-document: tall-groups-func-hold

.. list-table:: Worst hold slack of each group, func mode at either period, signoff-22 (ps)
   :header-rows: 1
   :widths: 30 22 16 16 16

   * - group
     - budget or bound
     - SS
     - TT
     - FF
   * - register to register
     - 
     - +27.7
     - +19.6
     - +12.6
   * - SRAM read
     - 
     - +161.8 (est.)
     - +166.0 (est.)
     - +168.2 (est.)
   * - into the SRAMs
     - 
     - +49.3 (est.)
     - +27.3 (est.)
     - +13.7 (est.)
   * - weight port
     - 0
     - +55.1
     - +35.2
     - +24.5
   * - mel port
     - 0
     - +69.5
     - +44.0
     - +29.2
   * - PCM port
     - 0
     - +62.7
     - +39.9
     - +27.6
   * - APB port
     - 0
     - +39.1
     - +25.1
     - +14.1
   * - scan port
     - 0
     - +47.9
     - +30.2
     - +20.2
   * - global stall
     - 
     - +40.2
     - +23.6
     - +15.0

.. end of tall-groups-func-hold

.. generated by make timing-document: tall-paths-func-setup

.. list-table:: Worst setup path of each group, func mode, signoff-22
   :header-rows: 1
   :widths: 20 12 34 34

   * - group
     - corners
     - startpoint
     - endpoint
   * - register to register
     - SS
     - ``u_bcast.g_group[6].activation[2]$_DFF_P_/QN``
     - ``u_mac_array.g_lane[26].u_lane.product[14]$_DFF_P_/D``
   * - register to register
     - TT, FF
     - ``u_post.g_requant[0].u_requant.low_1[33]$_DFF_P_/QN``
     - ``u_post.g_requant[0].u_requant.shifted_2[17]$_DFF_P_/D``
   * - SRAM read
     - SS, TT, FF
     - ``u_hist_0.u_macro/rd_out[17]``
     - ``u_hist.skid[17]$_DFFE_PP_/D``
   * - into the SRAMs
     - SS, TT
     - ``u_post.group_tag[8]$_DFF_P_/QN``
     - ``u_hist_3.u_macro/wd_in[60]``
   * - into the SRAMs
     - FF
     - ``u_post.group_tag[7]$_DFF_P_/QN``
     - ``u_hist_3.u_macro/wd_in[60]``
   * - weight port
     - SS
     - ``wgt_tvalid``
     - ``u_wgt_load.wgt_tready$_DFF_P_/D``
   * - weight port
     - TT, FF
     - ``wgt_tlast``
     - ``u_wgt_load.err_header$_SDFF_PP0_/D``
   * - mel port
     - SS, TT, FF
     - ``mel_tvalid``
     - ``u_mel_in.beat_data[7]$_DFFE_PP_/D``
   * - PCM port
     - SS, TT
     - ``pcm_tready``
     - ``u_post.credit[4]$_SDFF_PP0_/D``
   * - PCM port
     - FF
     - ``pcm_tready``
     - ``u_post.credit[5]$_SDFF_PP1_/D``
   * - APB port
     - SS, TT, FF
     - ``apb_psel``
     - ``u_apb_regs.apb_prdata[16]$_DFFE_PP_/D``
   * - scan port
     - SS, TT
     - ``scan_in[10]``
     - ``u_mel_in.mel_wr_data[34]$_DFFE_PP_/SI``
   * - scan port
     - FF
     - ``u_post.scale[188]$_DFFE_PP_/QN``
     - ``scan_out[3]``
   * - global stall
     - SS, TT, FF
     - ``u_hist.u_stall.stall_flag_q[1]$_SDFF_PP0_/QN``
     - ``u_sched.word_step_ptr[3]$_DFFE_PP_/D``
   * - clk to pclk
     - SS, TT, FF
     - ``u_cdc_handshake.response_rdata[31]$_DFFE_PP_/QN``
     - ``u_apb_regs.apb_prdata[31]$_DFFE_PP_/D``
   * - pclk to clk
     - SS, TT, FF
     - ``u_apb_regs.request_wdata[20]$_DFFE_PP_/QN``
     - ``u_cdc_handshake.access_wdata[20]$_DFFE_PP_/D``

.. end of tall-paths-func-setup

.. generated by make timing-document: tall-paths-func-hold

.. list-table:: Worst hold path of each group, func mode, signoff-22
   :header-rows: 1
   :widths: 20 12 34 34

   * - group
     - corners
     - startpoint
     - endpoint
   * - register to register
     - SS, TT
     - ``u_post.acc_0[32]$_DFF_P_/QN``
     - ``u_mac_array.g_lane[2].u_lane.product[1]$_DFF_P_/SI``
   * - register to register
     - FF
     - ``u_mac_array.g_lane[30].u_lane.bias[13]$_DFFE_PP_/QN``
     - ``u_mac_array.g_lane[27].u_lane.bias[8]$_DFFE_PP_/SI``
   * - SRAM read
     - SS, TT
     - ``u_hist_3.u_macro/rd_out[1]``
     - ``u_hist.resid_word[193]$_DFFE_PP_/D``
   * - SRAM read
     - FF
     - ``u_wgt_a0.u_macro/rd_out[22]``
     - ``u_bcast.read_reg[22]$_DFFE_PP_/D``
   * - into the SRAMs
     - SS, TT, FF
     - ``u_wgt_load.wgt_wr_data[253]$_DFF_P_/QN``
     - ``u_wgt_a0.u_macro/wd_in[253]``
   * - weight port
     - SS, TT, FF
     - ``wgt_tlast``
     - ``u_wgt_load.wr_last$_DFFE_PP_/D``
   * - mel port
     - SS
     - ``u_mel_in.mel_tready$_DFF_P_/QN``
     - ``mel_tready``
   * - mel port
     - TT, FF
     - ``mel_tdata[10]``
     - ``u_mel_in.beat_data[10]$_DFFE_PP_/D``
   * - PCM port
     - SS, TT, FF
     - ``pcm_tready``
     - ``u_pcm_out.tvalid_q$_DFFE_PP_/D``
   * - APB port
     - SS
     - ``apb_pwdata[14]``
     - ``u_apb_regs.request_wdata[14]$_DFFE_PP_/D``
   * - APB port
     - TT
     - ``apb_pwrite``
     - ``u_apb_regs.request_write$_DFFE_PP_/D``
   * - APB port
     - FF
     - ``apb_pwdata[12]``
     - ``u_apb_regs.request_wdata[12]$_DFFE_PP_/D``
   * - scan port
     - SS, TT, FF
     - ``scan_in[6]``
     - ``u_post.scale[143]$_DFFE_PP_/SI``
   * - global stall
     - SS, TT
     - ``g_group[4].u_stall.stall_flag_q[0]$_SDFF_PP0_/QN``
     - ``g_group[6].u_stall.stall_flag_q[2]$_SDFF_PP0_/SI``
   * - global stall
     - FF
     - ``u_bcast.u_stall_root.stall_flag_q[0]$_SDFF_PP0_/QN``
     - ``u_post.group_tag[2]$_DFF_P_/SI``

.. end of tall-paths-func-hold

.. generated by make timing-document: tall-groups-shift-setup

.. list-table:: Worst setup slack of each group, shift mode, signoff-22 (ps)
   :header-rows: 1
   :widths: 30 22 16 16 16

   * - group
     - budget or bound
     - SS
     - TT
     - FF
   * - register to register
     - 
     - +9136.9
     - +9379.4
     - +9507.1
   * - SRAM read
     - 
     - +9516.6 (est.)
     - +9565.9 (est.)
     - +9590.8 (est.)
   * - into the SRAMs
     - 
     - +9279.0 (est.)
     - +9466.2 (est.)
     - +9571.3 (est.)
   * - weight port
     - 550
     - +9140.2
     - +9221.5
     - +9261.2
   * - mel port
     - 550
     - +9093.6
     - +9192.8
     - +9244.3
   * - PCM port
     - 550
     - +9013.9
     - +9127.3
     - +9186.6
   * - APB port
     - 4000
     - +5683.0
     - +5761.7
     - +5805.8
   * - scan port
     - 4000
     - +5679.2
     - +5777.3
     - +5820.5
   * - global stall
     - 
     - +9234.3
     - +9441.2
     - +9553.1
   * - clk to pclk
     - 1000
     - +867.0
     - +907.7
     - +929.4
   * - pclk to clk
     - 1000
     - +829.4
     - +883.8
     - +912.9

.. end of tall-groups-shift-setup

.. generated by make timing-document: tall-groups-shift-hold

.. list-table:: Worst hold slack of each group, shift mode, signoff-22 (ps)
   :header-rows: 1
   :widths: 30 22 16 16 16

   * - group
     - budget or bound
     - SS
     - TT
     - FF
   * - register to register
     - 
     - +27.7
     - +19.6
     - +12.6
   * - SRAM read
     - 
     - +161.8 (est.)
     - +166.0 (est.)
     - +168.2 (est.)
   * - into the SRAMs
     - 
     - +49.3 (est.)
     - +27.3 (est.)
     - +13.7 (est.)
   * - weight port
     - 0
     - +55.1
     - +35.2
     - +24.5
   * - mel port
     - 0
     - +69.5
     - +44.0
     - +29.2
   * - PCM port
     - 0
     - +62.7
     - +39.9
     - +27.6
   * - APB port
     - 0
     - +39.1
     - +25.1
     - +14.1
   * - scan port
     - 0
     - +47.9
     - +30.2
     - +20.2
   * - global stall
     - 
     - +40.2
     - +23.6
     - +15.0

.. end of tall-groups-shift-hold

Global stall, clock tree and port budgets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. generated by make timing-document: tall-stall

.. list-table:: Setup slack of the global stall, func mode, signoff-22 (ps)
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
     - +234.3
     - +234.3
     - 907
     - ``u_sched.word_step_ptr[3]$_DFFE_PP_/D``
   * - 1000
     - TT
     - +441.2
     - +441.2
     - 907
     - ``u_sched.word_step_ptr[3]$_DFFE_PP_/D``
   * - 1000
     - FF
     - +553.1
     - +553.1
     - 907
     - ``u_sched.word_step_ptr[3]$_DFFE_PP_/D``
   * - 909
     - SS
     - +143.3
     - +143.3
     - 907
     - ``u_sched.word_step_ptr[3]$_DFFE_PP_/D``
   * - 909
     - TT
     - +350.2
     - +350.2
     - 907
     - ``u_sched.word_step_ptr[3]$_DFFE_PP_/D``
   * - 909
     - FF
     - +462.1
     - +462.1
     - 907
     - ``u_sched.word_step_ptr[3]$_DFFE_PP_/D``

.. end of tall-stall

.. generated by make timing-document: tall-clocks

.. list-table:: Clock trees by corner, signoff-22 (ps)
   :header-rows: 1

   * - corner
     - clk insertion
     - clk skew
     - slew at sinks
     - slew in the trees
     - clk mean arrival (sign-off)
     - pclk mean arrival (sign-off)
   * - SS
     - 290.3
     - 49.4
     - 54.8
     - 85.4
     - 244.2
     - 64.0
   * - TT
     - 214.4
     - 37.4
     - 37.3
     - 65.8
     - 180.3
     - 47.1
   * - FF
     - 172.1
     - 31.5
     - 28.2
     - 57.7
     - 144.5
     - 37.4

.. list-table:: Clock figures of sign-off, signoff-22 (ps)
   :header-rows: 1

   * - figure
     - signoff-22, 1000 ps
     - signoff-22, 909 ps
   * - ``clock_latency_ns``
     - 244.2
     - 244.2
   * - ``clock_skew_ns``
     - 39.8
     - 39.8
   * - ``port_skew_ns``
     - 24.8
     - 24.8
   * - ``clock_slew_ps``
     - 27.4
     - 27.4

.. end of tall-clocks

.. generated by make timing-document: tall-budgets

.. list-table:: Port budgets, max / min delay outside the block, signoff-22 (ps)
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

.. end of tall-budgets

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
