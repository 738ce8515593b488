Timing summary
==============

The vocoder engine runs on one fast clock, ``clk``, and on the APB clock
``pclk`` at 100 MHz, which has no phase relation to it. Release 1.4 is one
layout that is sold in two grades, release 1.3's with a metal-only change. The 1.0 GHz part times ``clk`` at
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

The tables come from run signoff-13, the release build. ``make signoff``
ran in a clean clone of commit 57bd00a, signed off the routed DEF of
release 1.4 (SHA-1 0eb98d68) at 1000 ps and at 909 ps, and both
configurations gave SIGNOFF PASS. The summary read that run's sign-off
folders against the same DEF in the working tree. The stall and clock
figures come from ``make stall-slack`` and ``make clock-check`` on that
DEF, which gave the same figures as the checks of that run. In sign-off's
figures the worst setup slack at SS is +128.9 ps at 1000 ps and +37.9 ps at
909 ps, and the worst hold at FF +8.3 ps, all as for release 1.3 (run
signoff-11): the change of release 1.4 touches six signal nets away from
the worst paths. Its own paths, from the APB crossing through the start
accept gate and the spare AO22 to the run counters, keep +118.6 ps of setup
at 909 ps (runs/eco-1.4.rst).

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

   make timing-document TIMING_RUN=signoff-13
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

.. list-table:: func mode at 1000 ps, signoff-13 (ps)
   :header-rows: 1

   * - corner
     - setup WNS
     - setup TNS
     - hold WNS
     - hold TNS
     - endpoints (setup)
   * - SS
     - +129.3
     - 0.0
     - +30.8
     - 0.0
     - 24,067
   * - TT
     - +209.5
     - 0.0
     - +19.8
     - 0.0
     - 24,067
   * - FF
     - +252.3
     - 0.0
     - +8.3 (est.)
     - 0.0
     - 24,067

.. end of totals-func-1000

.. generated by make timing-document: totals-func-909

.. list-table:: func mode at 909 ps, signoff-13 (ps)
   :header-rows: 1

   * - corner
     - setup WNS
     - setup TNS
     - hold WNS
     - hold TNS
     - endpoints (setup)
   * - SS
     - +38.3
     - 0.0
     - +30.8
     - 0.0
     - 24,067
   * - TT
     - +118.5
     - 0.0
     - +19.8
     - 0.0
     - 24,067
   * - FF
     - +161.3
     - 0.0
     - +8.3 (est.)
     - 0.0
     - 24,067

.. end of totals-func-909

.. generated by make timing-document: totals-shift

.. list-table:: shift mode, signoff-13 (ps)
   :header-rows: 1

   * - corner
     - setup WNS
     - setup TNS
     - hold WNS
     - hold TNS
     - endpoints (setup)
   * - SS
     - +783.1
     - 0.0
     - +30.8
     - 0.0
     - 24,067
   * - TT
     - +852.1
     - 0.0
     - +19.8
     - 0.0
     - 24,067
   * - FF
     - +889.9
     - 0.0
     - +8.3 (est.)
     - 0.0
     - 24,067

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

.. list-table:: WNS against sign-off at 1000 ps, signoff-13 (ps)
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
     - +129.3
     - +128.9
     - +0.5
   * - func
     - SS
     - hold
     - +30.8
     - +30.8
     - 0.0
   * - func
     - TT
     - setup
     - +209.5
     - +210.5
     - -1.0
   * - func
     - TT
     - hold
     - +19.8
     - +19.8
     - 0.0
   * - func
     - FF
     - setup
     - +252.3
     - +252.1
     - +0.2
   * - func
     - FF
     - hold
     - +8.3
     - +8.3
     - +0.1
   * - shift
     - SS
     - setup
     - +783.1
     - +783.1
     - 0.0
   * - shift
     - SS
     - hold
     - +30.8
     - +30.8
     - 0.0
   * - shift
     - TT
     - setup
     - +852.1
     - +852.1
     - 0.0
   * - shift
     - TT
     - hold
     - +19.8
     - +19.8
     - 0.0
   * - shift
     - FF
     - setup
     - +889.9
     - +889.9
     - 0.0
   * - shift
     - FF
     - hold
     - +8.3
     - +8.3
     - +0.1

.. end of signoff-1000

.. generated by make timing-document: signoff-909

.. list-table:: WNS against sign-off at 909 ps, signoff-13 (ps)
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
     - +38.3
     - +37.9
     - +0.5
   * - func
     - SS
     - hold
     - +30.8
     - +30.8
     - 0.0
   * - func
     - TT
     - setup
     - +118.5
     - +119.5
     - -1.0
   * - func
     - TT
     - hold
     - +19.8
     - +19.8
     - 0.0
   * - func
     - FF
     - setup
     - +161.3
     - +161.1
     - +0.2
   * - func
     - FF
     - hold
     - +8.3
     - +8.3
     - +0.1
   * - shift
     - SS
     - setup
     - +783.1
     - +783.1
     - 0.0
   * - shift
     - SS
     - hold
     - +30.8
     - +30.8
     - 0.0
   * - shift
     - TT
     - setup
     - +852.1
     - +852.1
     - 0.0
   * - shift
     - TT
     - hold
     - +19.8
     - +19.8
     - 0.0
   * - shift
     - FF
     - setup
     - +889.9
     - +889.9
     - 0.0
   * - shift
     - FF
     - hold
     - +8.3
     - +8.3
     - +0.1

.. end of signoff-909

In run signoff-11 the setup figures agree to 1.0 ps at both periods and
the hold figures to 0.1 ps. A WNS may differ from sign-off's by up to 5 ps before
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

.. list-table:: Worst setup slack of each group, func mode at 1000 ps, signoff-13 (ps)
   :header-rows: 1
   :widths: 30 22 16 16 16

   * - group
     - budget or bound
     - SS
     - TT
     - FF
   * - register to register
     - 
     - +129.7
     - +378.3
     - +506.8
   * - SRAM read
     - 
     - +562.8 (est.)
     - +613.3 (est.)
     - +638.1 (est.)
   * - into the SRAMs
     - 
     - +242.6 (est.)
     - +450.4 (est.)
     - +562.2 (est.)
   * - weight port
     - 550
     - +129.3
     - +209.5
     - +252.3
   * - mel port
     - 450
     - +156.2
     - +267.3
     - +330.5
   * - PCM port
     - 400
     - +151.3
     - +269.8
     - +335.0
   * - APB port
     - 4000
     - +5683.9
     - +5769.8
     - +5817.8
   * - scan port
     - 500
     - +176.2
     - +254.3
     - +314.1
   * - global stall
     - 
     - +193.6
     - +418.2
     - +542.8
   * - clk to pclk
     - 1000
     - +850.8
     - +896.2
     - +920.8
   * - pclk to clk
     - 1000
     - +783.1
     - +852.1
     - +889.9

.. end of groups-func-1000-setup

.. generated by make timing-document: groups-func-909-setup

.. list-table:: Worst setup slack of each group, func mode at 909 ps, signoff-13 (ps)
   :header-rows: 1
   :widths: 30 22 16 16 16

   * - group
     - budget or bound
     - SS
     - TT
     - FF
   * - register to register
     - 
     - +38.7
     - +287.3
     - +415.8
   * - SRAM read
     - 
     - +471.8 (est.)
     - +522.3 (est.)
     - +547.1 (est.)
   * - into the SRAMs
     - 
     - +151.6 (est.)
     - +359.4 (est.)
     - +471.2 (est.)
   * - weight port
     - 550
     - +38.3
     - +118.5
     - +161.3
   * - mel port
     - 450
     - +65.2
     - +176.3
     - +239.5
   * - PCM port
     - 400
     - +60.3
     - +178.8
     - +244.0
   * - APB port
     - 4000
     - +5683.9
     - +5769.8
     - +5817.8
   * - scan port
     - 500
     - +85.2
     - +163.3
     - +223.1
   * - global stall
     - 
     - +102.6
     - +327.2
     - +451.8
   * - clk to pclk
     - 909
     - +759.8
     - +805.2
     - +829.8
   * - pclk to clk
     - 909
     - +692.1
     - +761.1
     - +798.9

.. end of groups-func-909-setup

.. generated by make timing-document: groups-func-hold

.. list-table:: Worst hold slack of each group, func mode at either period, signoff-13 (ps)
   :header-rows: 1
   :widths: 30 22 16 16 16

   * - group
     - budget or bound
     - SS
     - TT
     - FF
   * - register to register
     - 
     - +31.6
     - +19.8
     - +11.7
   * - SRAM read
     - 
     - +173.0 (est.)
     - +174.9 (est.)
     - +176.8 (est.)
   * - into the SRAMs
     - 
     - +63.3 (est.)
     - +28.9 (est.)
     - +8.3 (est.)
   * - weight port
     - 0
     - +54.5
     - +35.0
     - +23.7
   * - mel port
     - 0
     - +47.4
     - +23.8
     - +14.0
   * - PCM port
     - 0
     - +47.6
     - +26.2
     - +17.5
   * - APB port
     - 0
     - +44.3
     - +27.3
     - +15.9
   * - scan port
     - 0
     - +30.8
     - +21.5
     - +12.7
   * - global stall
     - 
     - +40.5
     - +23.9
     - +15.0

.. end of groups-func-hold

The paths below are those of the functional mode. Where a group's worst
path changes between corners or periods, each path gets its own row.

.. generated by make timing-document: paths-func-setup

.. list-table:: Worst setup path of each group, func mode, signoff-13
   :header-rows: 1
   :widths: 20 12 34 34

   * - group
     - corners
     - startpoint
     - endpoint
   * - register to register
     - SS, TT
     - ``u_bcast.g_group[6].activation[1]$_DFF_P_/QN``
     - ``u_mac_array.g_lane[27].u_lane.product[14]$_DFF_P_/D``
   * - register to register
     - FF
     - ``u_post.g_requant[2].u_requant.shifted_2[1]$_DFF_P_/QN``
     - ``u_post.g_requant[2].u_requant.out_value[0]$_DFF_P_/D``
   * - SRAM read
     - SS
     - ``u_hist_3.u_macro/rd_out[39]``
     - ``u_hist.skid[39]$_DFFE_PP_/D``
   * - SRAM read
     - TT, FF
     - ``u_hist_3.u_macro/rd_out[30]``
     - ``u_hist.skid[30]$_DFFE_PP_/D``
   * - into the SRAMs
     - SS, TT, FF
     - ``u_post.group_tag[7]$_DFF_P_/QN``
     - ``u_hist_1.u_macro/wd_in[24]``
   * - weight port
     - SS
     - ``wgt_tdata[118]``
     - ``u_wgt_load.wgt_wr_data[246]$_DFFE_PP_/D``
   * - weight port
     - TT, FF
     - ``wgt_tvalid``
     - ``u_wgt_load.wgt_wr_data[76]$_DFFE_PP_/D``
   * - mel port
     - SS, TT, FF
     - ``mel_tvalid``
     - ``u_mel_in.mel_tready$_DFF_P_/D``
   * - PCM port
     - SS
     - ``pcm_tready``
     - ``u_pcm_out.pcm_tdata[13]$_SDFFE_PP0P_/D``
   * - PCM port
     - TT, FF
     - ``pcm_tready``
     - ``u_pcm_out.pcm_tdata[3]$_SDFFE_PP0P_/D``
   * - APB port
     - SS, TT, FF
     - ``apb_psel``
     - ``u_apb_regs.request$_DFFE_PP_/D``
   * - scan port
     - SS, TT, FF
     - ``u_bcast.read_reg[129]$_DFFE_PP_/QN``
     - ``scan_out[11]``
   * - global stall
     - SS, TT
     - ``u_hist.u_stall.stall_flag_q[1]$_SDFF_PP0_/QN``
     - ``u_sched.word_phase[2]$_DFFE_PP_/D``
   * - global stall
     - FF
     - ``u_hist.u_stall.stall_flag_q[1]$_SDFF_PP0_/QN``
     - ``u_sched.word_phase[3]$_DFFE_PP_/D``
   * - clk to pclk
     - SS, TT, FF
     - ``u_cdc_handshake.response_rdata[18]$_DFFE_PP_/QN``
     - ``u_apb_regs.apb_prdata[18]$_DFFE_PP_/D``
   * - pclk to clk
     - SS, TT, FF
     - ``u_apb_regs.request_wdata[5]$_DFFE_PP_/QN``
     - ``u_cdc_handshake.access_wdata[5]$_DFFE_PP_/D``

.. end of paths-func-setup

.. generated by make timing-document: paths-func-hold

.. list-table:: Worst hold path of each group, func mode, signoff-13
   :header-rows: 1
   :widths: 20 12 34 34

   * - group
     - corners
     - startpoint
     - endpoint
   * - register to register
     - SS
     - ``u_mac_array.g_lane[21].u_lane.bias[1]$_DFFE_PP_/QN``
     - ``u_mac_array.g_lane[21].u_lane.shadow[3]$_DFFE_PP_/SI``
   * - register to register
     - TT
     - ``u_bcast.g_group[5].skid[8]$_DFFE_PP_/QN``
     - ``u_mac_array.g_lane[23].u_lane.product[11]$_DFF_P_/SI``
   * - register to register
     - FF
     - ``u_mac_array.g_lane[19].u_lane.bias[15]$_DFFE_PP_/QN``
     - ``u_mac_array.g_lane[23].u_lane.shadow[10]$_DFFE_PP_/SI``
   * - SRAM read
     - SS
     - ``u_hist_3.u_macro/rd_out[50]``
     - ``u_hist.resid_word[242]$_DFFE_PP_/D``
   * - SRAM read
     - TT, FF
     - ``u_hist_3.u_macro/rd_out[1]``
     - ``u_hist.resid_word[193]$_DFFE_PP_/D``
   * - into the SRAMs
     - SS
     - ``u_wgt_load.wgt_wr_data[7]$_DFFE_PP_/QN``
     - ``u_wgt_b0.u_macro/wd_in[7]``
   * - into the SRAMs
     - TT, FF
     - ``u_wgt_load.wgt_wr_data[102]$_DFFE_PP_/QN``
     - ``u_wgt_a0.u_macro/wd_in[102]``
   * - weight port
     - SS, TT
     - ``wgt_tvalid``
     - ``u_wgt_load.wgt_wr_data[213]$_DFFE_PP_/D``
   * - weight port
     - FF
     - ``wgt_tdata[43]``
     - ``u_wgt_load.wgt_wr_data[171]$_DFFE_PP_/D``
   * - mel port
     - SS
     - ``mel_tdata[9]``
     - ``u_mel_in.beat_data[9]$_DFFE_PP_/D``
   * - mel port
     - TT, FF
     - ``mel_tdata[2]``
     - ``u_mel_in.beat_data[2]$_DFFE_PP_/D``
   * - PCM port
     - SS, TT, FF
     - ``pcm_tready``
     - ``u_pcm_out.tvalid_q$_DFFE_PP_/D``
   * - APB port
     - SS
     - ``apb_psel``
     - ``u_apb_regs.apb_pready$_SDFF_PP0_/D``
   * - APB port
     - TT
     - ``apb_pwdata[7]``
     - ``u_apb_regs.request_wdata[7]$_DFFE_PP_/D``
   * - APB port
     - FF
     - ``apb_pwdata[6]``
     - ``u_apb_regs.request_wdata[6]$_DFFE_PP_/D``
   * - scan port
     - SS, TT, FF
     - ``scan_in[15]``
     - ``u_apb_regs.apb_prdata[11]$_DFFE_PP_/SI``
   * - global stall
     - SS, TT
     - ``g_group[3].u_stall.stall_flag_q[0]$_SDFF_PP0_/QN``
     - ``g_group[5].u_stall.stall_flag_q[2]$_SDFF_PP0_/SI``
   * - global stall
     - FF
     - ``g_group[2].u_stall.stall_flag_q[0]$_SDFF_PP0_/QN``
     - ``g_group[6].u_stall.stall_flag_q[2]$_SDFF_PP0_/SI``

.. end of paths-func-hold

At SS and 909 ps the weight port binds with 38.3 ps (signoff-11).
``wgt_tdata[118]`` arrives 550 ps after the mean clock arrival and passes
four hold buffers, which the flow places on the port's side of an input's
last gate, then its input buffer and an AO32 of the write data, about
247 ps in all, before it reaches ``wgt_wr_data[246]``. The broadcast into
lane 27's product register follows with 38.7 ps. The stall, the SRAM reads
and the crossings keep more than 100 ps at every corner and period. At FF
the tightest hold path is the weight loader's write data into ``u_wgt_a0``
(8.3 ps, an estimate), then a scan path from a bias register of lane 19
into a shadow register of lane 23 (11.7 ps) and ``scan_in[15]``, the
``pclk`` chain's input, into a flop of the APB read data (12.7 ps).

In the scan shift mode the functional paths are still timed, against the
100 MHz period, so only the scan ports and the crossings tell something
there.

.. generated by make timing-document: groups-shift-setup

.. list-table:: Worst setup slack of each group, shift mode, signoff-13 (ps)
   :header-rows: 1
   :widths: 30 22 16 16 16

   * - group
     - budget or bound
     - SS
     - TT
     - FF
   * - register to register
     - 
     - +9129.7
     - +9378.3
     - +9506.8
   * - SRAM read
     - 
     - +9562.8 (est.)
     - +9613.3 (est.)
     - +9638.1 (est.)
   * - into the SRAMs
     - 
     - +9242.6 (est.)
     - +9450.4 (est.)
     - +9562.2 (est.)
   * - weight port
     - 550
     - +9129.3
     - +9209.5
     - +9252.3
   * - mel port
     - 550
     - +9056.2
     - +9167.3
     - +9230.5
   * - PCM port
     - 550
     - +9001.3
     - +9119.8
     - +9185.0
   * - APB port
     - 4000
     - +5683.9
     - +5769.8
     - +5817.8
   * - scan port
     - 4000
     - +5676.2
     - +5754.3
     - +5814.1
   * - global stall
     - 
     - +9193.6
     - +9418.2
     - +9542.8
   * - clk to pclk
     - 1000
     - +850.8
     - +896.2
     - +920.8
   * - pclk to clk
     - 1000
     - +783.1
     - +852.1
     - +889.9

.. end of groups-shift-setup

.. generated by make timing-document: groups-shift-hold

.. list-table:: Worst hold slack of each group, shift mode, signoff-13 (ps)
   :header-rows: 1
   :widths: 30 22 16 16 16

   * - group
     - budget or bound
     - SS
     - TT
     - FF
   * - register to register
     - 
     - +31.6
     - +19.8
     - +11.7
   * - SRAM read
     - 
     - +173.0 (est.)
     - +174.9 (est.)
     - +176.8 (est.)
   * - into the SRAMs
     - 
     - +63.3 (est.)
     - +28.9 (est.)
     - +8.3 (est.)
   * - weight port
     - 0
     - +54.5
     - +35.0
     - +23.7
   * - mel port
     - 0
     - +47.4
     - +23.8
     - +14.0
   * - PCM port
     - 0
     - +47.6
     - +26.2
     - +17.5
   * - APB port
     - 0
     - +44.3
     - +27.3
     - +15.9
   * - scan port
     - 0
     - +30.8
     - +21.5
     - +12.7
   * - global stall
     - 
     - +40.5
     - +23.9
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

.. list-table:: Setup slack of the global stall, func mode, signoff-13 (ps)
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
     - +193.6
     - +193.6
     - 899
     - ``u_sched.word_phase[2]$_DFFE_PP_/D``
   * - 1000
     - TT
     - +418.2
     - +418.2
     - 899
     - ``u_sched.word_phase[2]$_DFFE_PP_/D``
   * - 1000
     - FF
     - +542.8
     - +542.8
     - 899
     - ``u_sched.word_phase[3]$_DFFE_PP_/D``
   * - 909
     - SS
     - +102.6
     - +102.6
     - 899
     - ``u_sched.word_phase[2]$_DFFE_PP_/D``
   * - 909
     - TT
     - +327.2
     - +327.2
     - 899
     - ``u_sched.word_phase[2]$_DFFE_PP_/D``
   * - 909
     - FF
     - +451.8
     - +451.8
     - 899
     - ``u_sched.word_phase[3]$_DFFE_PP_/D``

.. end of stall

The two columns agree. The endpoint is ``u_sched.word_phase[2]`` at SS and
TT and bit 3 of the same counter at FF, at both periods. No stall path
passes an SRAM.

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

.. list-table:: Clock trees by corner, signoff-13 (ps)
   :header-rows: 1

   * - corner
     - clk insertion
     - clk skew
     - slew at sinks
     - slew in the trees
     - clk mean arrival (sign-off)
     - pclk mean arrival (sign-off)
   * - SS
     - 284.2
     - 39.1
     - 36.9
     - 93.8
     - 242.3
     - 56.6
   * - TT
     - 211.8
     - 28.8
     - 26.7
     - 78.0
     - 181.5
     - 42.2
   * - FF
     - 173.5
     - 25.6
     - 22.7
     - 72.6
     - 147.1
     - 34.2

.. list-table:: Clock figures of sign-off, signoff-13 (ps)
   :header-rows: 1

   * - figure
     - signoff-13, 1000 ps
     - signoff-13, 909 ps
   * - ``clock_latency_ns``
     - 242.3
     - 242.3
   * - ``clock_skew_ns``
     - 35.3
     - 35.3
   * - ``port_skew_ns``
     - 19.7
     - 19.7
   * - ``clock_slew_ps``
     - 26.7
     - 26.7

.. end of clocks

The latest ``clk`` sink at SS is reached at 284.2 ps, 66 ps inside the
limit, and the widest skew is 39.1 ps at SS. Sign-off's mean arrival at SS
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

.. list-table:: Port budgets, max / min delay outside the block, signoff-13 (ps)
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
