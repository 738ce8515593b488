Worst paths and the unit picture
================================

This record reads routed layouts path by path. At 909 ps, the period of
the 1.1 GHz grade, it sets the layout of release 1.2 (DEF SHA-1 171ec6af)
beside the final layout of release 1.3 (DEF SHA-1 05c77486, first routed as
trial a4 and signed off in signoff-11). At
1000 ps it keeps the reading of signoff-3 (flow commit a4d0692, final DEF
sha1 ea7cfcb3), the layout of release 1.0. ``make paths`` times the routed
database in one session a corner: SS for setup and FF for hold, the
functional constraints at ``CHECK_PERIOD`` with propagated clocks and their
5% derates (10% on the SRAMs, which have a typical view only), and the
hand-off extraction of the final DEF unless ``PATHS_SPEF`` names another.
``make unit-picture`` draws the placed cells coloured by unit. To repeat the
figures on a later layout, run the two targets and paste the tables that
``scripts/report_paths.tcl`` writes beside its logs (``paths_ss.rst`` and
``paths_ff.rst`` in ``build/checks/paths``). The text around them is written by hand.
The same record for signoff-2 is in the history of this file, at commit
ffbdf88.

How the figures are taken
-------------------------

On signoff-3 the parasitics are the hand-off extraction of the final DEF
(``build/flow/views/vocoder.spef``), which OpenROAD's extractor writes with
the kit's rules in the same way as sign-off. It matches sign-off's own
extraction (``parasitics/SS.spef`` of the run) line for line apart from the
date, so every slack below rests on sign-off's parasitics. At 909 ps the
layout of release 1.2 is read with sign-off's own SS extraction of
base12_1g1, given as ``PATHS_SPEF``. The final layout of release 1.3 is read
with its hand-off extraction, which equals signoff-11's ``parasitics/SS.spef``
apart from the date line. ASAP7 has one set of extraction rules, so the FF
session reads the same file.

The groups are register to register, the broadcast byte and weight row into
the lane group registers, the lane group registers into the lanes, SRAM
reads (from an SRAM clock pin), writes into an SRAM (to any SRAM input
pin), input ports, output ports, and paths from the registered stall flags.
The two groups at the lane group registers are parts of the register
group, kept apart because the broadcast byte and the weight row are the
block's known timing risk. The register group takes every clocked cell,
the SRAMs included, so an SRAM write can be its worst path. A port's slack
counts against its budget in the constraints.

For the worst path of each group the script gives:

* Depth is the count of cells between the launching register, SRAM or port
  and the endpoint. The buffers, inverters and hold cells among them are
  given in brackets.
* Wire share is the part of the data path delay (launching clock pin or
  input port to endpoint) that goes away when the path's own nets are read
  again with no capacitance and a 0.001 ohm star from the driver, and the
  path is timed again through the same pins. It holds the wire delay, the
  wire load on each driver and the slew that the wire degrades.
* Travel is the sum of the distances between the pins that each net joins
  on the path.
* The endpoints of the group within 50 ps of its worst slack are counted.

The 1.1 GHz grade at 909 ps
---------------------------

Both layouts were timed with ``make paths CHECK_PERIOD=909 THREADS=4`` and
the script of commit 0c4d56d, which reads the constraints after the
parasitics, as sign-off and the flow do. Each session had its own
``PATHS_DIR``, and ``-o`` on the database kept make from rebuilding
anything. ``CHECK_DATABASE``, ``CHECK_PARASITICS`` and ``PATHS_SPEF`` name
the database and the extraction:

.. list-table::
   :header-rows: 1

   * - run
     - layout
     - database
     - parasitics
   * - paths-1.2-909
     - release 1.2 (DEF SHA-1 171ec6af)
     - the rebuild of commit c2d0669 in ``build/releases/1.2``
     - SS extraction of base12_1g1
   * - paths-1.3b-909
     - release 1.3 (DEF SHA-1 05c77486), the layout of trial a4 and
       signoff-11
     - the flow's ``final.odb`` in the working tree
     - the hand-off extraction, equal to signoff-11's apart from its date
       line

paths-1.3b-909 wrote its tables to ``build/checks/paths_13b_909``. The
layout of trial a1 and signoff-10 (DEF SHA-1 a75ba8e8), which the final
one replaced, was read in the same way as paths-1.3-909. Its tables are in
the history of this file at commit d4486f0, and the text below gives its
figures where they explain a change. How the flow got from the first
layout to the last is in runs/closure-1.3.rst.

Setup at SS, before and after
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Worst setup path of each group at SS, func mode, release 1.2 at 909 ps (paths-1.2-909)
   :header-rows: 1

   * - group
     - slack (ps)
     - endpoints within 50 ps
     - depth (buffers)
     - wire share
     - travel (um)
     - startpoint
     - endpoint
   * - register to register
     - -28.1
     - 303
     - 19 (2)
     - 3%
     - 12
     - ``u_mac_array.g_lane[24].u_lane.first_q$_DFF_P_/QN``
     - ``u_mac_array.g_lane[24].u_lane.acc_low[15]$_DFF_P_/D``
   * - into the lane groups
     - +101.3
     - 19
     - 10 (7)
     - 38%
     - 203
     - ``u_sched.pass_bank$_SDFFE_PP0P_/QN``
     - ``u_bcast.g_group[2].row_reg[27]$_DFF_P_/D``
   * - lane groups to lanes
     - -25.7
     - 93
     - 17 (3)
     - 4%
     - 16
     - ``u_bcast.g_group[6].activation[1]$_DFF_P_/QN``
     - ``u_mac_array.g_lane[25].u_lane.product[14]$_DFF_P_/D``
   * - SRAM read
     - +443.7
     - 68
     - 3 (0)
     - 14%
     - 124
     - ``u_hist_3.u_macro/rd_out[53]``
     - ``u_hist.skid[53]$_DFFE_PP_/D``
   * - into an SRAM
     - +22.3
     - 8
     - 13 (11)
     - 14%
     - 51
     - ``u_post.group_tag[8]$_DFF_P_/QN``
     - ``u_hist_1.u_macro/wd_in[6]``
   * - input port
     - -17.5
     - 280
     - 8 (4)
     - 10%
     - 19
     - ``wgt_tvalid``
     - ``u_wgt_load.wgt_wr_data[111]$_DFFE_PP_/D``
   * - output port
     - +64.5
     - 6
     - 4 (4)
     - 42%
     - 243
     - ``u_sched.out_pos[120]$_SDFFE_PP0P_/QN``
     - ``scan_out[13]``
   * - global stall
     - +66.9
     - 16
     - 19 (7)
     - 18%
     - 121
     - ``u_hist.u_stall.stall_flag_q[1]$_SDFF_PP0_/QN``
     - ``u_sched.word_outer[2]$_DFFE_PP_/D``

.. list-table:: Worst setup path of each group at SS, func mode, release 1.3 final layout at 909 ps (paths-1.3b-909)
   :header-rows: 1

   * - group
     - slack (ps)
     - endpoints within 50 ps
     - depth (buffers)
     - wire share
     - travel (um)
     - startpoint
     - endpoint
   * - register to register
     - +38.7
     - 292
     - 18 (3)
     - 3%
     - 16
     - ``u_bcast.g_group[6].activation[1]$_DFF_P_/QN``
     - ``u_mac_array.g_lane[27].u_lane.product[14]$_DFF_P_/D``
   * - into the lane groups
     - +220.6
     - 56
     - 10 (7)
     - 33%
     - 200
     - ``u_sched.pass_bank$_SDFFE_PP0P_/QN``
     - ``u_bcast.g_group[7].row_reg[5]$_DFF_P_/D``
   * - lane groups to lanes
     - +38.7
     - 89
     - 18 (3)
     - 3%
     - 16
     - ``u_bcast.g_group[6].activation[1]$_DFF_P_/QN``
     - ``u_mac_array.g_lane[27].u_lane.product[14]$_DFF_P_/D``
   * - SRAM read
     - +471.8
     - 75
     - 3 (0)
     - 8%
     - 43
     - ``u_hist_3.u_macro/rd_out[39]``
     - ``u_hist.skid[39]$_DFFE_PP_/D``
   * - into an SRAM
     - +151.6
     - 20
     - 10 (7)
     - 20%
     - 85
     - ``u_post.group_tag[7]$_DFF_P_/QN``
     - ``u_hist_1.u_macro/wd_in[24]``
   * - input port
     - +38.3
     - 321
     - 6 (5)
     - 3%
     - 13
     - ``wgt_tdata[118]``
     - ``u_wgt_load.wgt_wr_data[246]$_DFFE_PP_/D``
   * - output port
     - +85.2
     - 7
     - 4 (4)
     - 52%
     - 232
     - ``u_bcast.read_reg[129]$_DFFE_PP_/QN``
     - ``scan_out[11]``
   * - global stall
     - +102.6
     - 24
     - 17 (5)
     - 18%
     - 107
     - ``u_hist.u_stall.stall_flag_q[1]$_SDFF_PP0_/QN``
     - ``u_sched.word_phase[2]$_DFFE_PP_/D``

.. list-table:: Ten worst setup paths at SS, func mode, release 1.2 at 909 ps (paths-1.2-909)
   :header-rows: 1

   * - slack (ps)
     - from
     - to
     - startpoint
     - endpoint
   * - -28.1
     - register
     - register
     - ``u_mac_array.g_lane[24].u_lane.first_q$_DFF_P_/QN``
     - ``u_mac_array.g_lane[24].u_lane.acc_low[15]$_DFF_P_/D``
   * - -25.7
     - register
     - register
     - ``u_bcast.g_group[6].activation[1]$_DFF_P_/QN``
     - ``u_mac_array.g_lane[25].u_lane.product[14]$_DFF_P_/D``
   * - -25.4
     - register
     - register
     - ``u_mac_array.g_lane[15].u_lane.first_q$_DFF_P_/QN``
     - ``u_mac_array.g_lane[15].u_lane.acc_low[15]$_DFF_P_/D``
   * - -25.2
     - register
     - register
     - ``u_bcast.g_group[6].activation[1]$_DFF_P_/QN``
     - ``u_mac_array.g_lane[24].u_lane.product[14]$_DFF_P_/D``
   * - -25.2
     - register
     - register
     - ``u_bcast.g_group[6].activation[1]$_DFF_P_/QN``
     - ``u_mac_array.g_lane[27].u_lane.product[14]$_DFF_P_/D``
   * - -23.7
     - register
     - register
     - ``u_mac_array.g_lane[19].u_lane.first_q$_DFF_P_/QN``
     - ``u_mac_array.g_lane[19].u_lane.acc_low[15]$_DFF_P_/D``
   * - -23.4
     - register
     - register
     - ``u_bcast.g_group[1].activation[1]$_DFF_P_/QN``
     - ``u_mac_array.g_lane[4].u_lane.product[14]$_DFF_P_/D``
   * - -22.2
     - register
     - register
     - ``u_bcast.g_group[4].activation[1]$_DFF_P_/QN``
     - ``u_mac_array.g_lane[16].u_lane.product[14]$_DFF_P_/D``
   * - -20.6
     - register
     - register
     - ``u_bcast.g_group[6].activation[1]$_DFF_P_/QN``
     - ``u_mac_array.g_lane[26].u_lane.product[14]$_DFF_P_/D``
   * - -20.2
     - register
     - register
     - ``u_post.scale_0[10]$_DFF_P_/QN``
     - ``u_post.g_requant[0].u_requant.high_1[33]$_DFF_P_/D``

.. list-table:: Ten worst setup paths at SS, func mode, release 1.3 final layout at 909 ps (paths-1.3b-909)
   :header-rows: 1

   * - slack (ps)
     - from
     - to
     - startpoint
     - endpoint
   * - +38.3
     - port
     - register
     - ``wgt_tdata[118]``
     - ``u_wgt_load.wgt_wr_data[246]$_DFFE_PP_/D``
   * - +38.7
     - register
     - register
     - ``u_bcast.g_group[6].activation[1]$_DFF_P_/QN``
     - ``u_mac_array.g_lane[27].u_lane.product[14]$_DFF_P_/D``
   * - +41.4
     - register
     - register
     - ``u_post.scale_0[58]$_DFF_P_/QN``
     - ``u_post.g_requant[3].u_requant.high_1[25]$_DFF_P_/D``
   * - +42.0
     - port
     - register
     - ``wgt_tvalid``
     - ``u_wgt_load.wgt_wr_data[76]$_DFFE_PP_/D``
   * - +42.2
     - port
     - register
     - ``wgt_tvalid``
     - ``u_wgt_load.wgt_wr_data[73]$_DFFE_PP_/D``
   * - +42.3
     - register
     - register
     - ``u_post.scale_0[44]$_DFF_P_/QN``
     - ``u_post.g_requant[2].u_requant.high_1[33]$_DFF_P_/D``
   * - +42.4
     - port
     - register
     - ``wgt_tvalid``
     - ``u_wgt_load.wgt_wr_data[64]$_DFFE_PP_/D``
   * - +42.4
     - port
     - register
     - ``wgt_tvalid``
     - ``u_wgt_load.wgt_wr_data[88]$_DFFE_PP_/D``
   * - +42.6
     - register
     - register
     - ``u_bcast.g_group[7].activation[3]$_DFF_P_/QN``
     - ``u_mac_array.g_lane[28].u_lane.product[14]$_DFF_P_/D``
   * - +42.6
     - register
     - register
     - ``u_post.scale_0[58]$_DFF_P_/QN``
     - ``u_post.g_requant[3].u_requant.high_1[29]$_DFF_P_/D``

Hold at FF, before and after
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Worst hold path of each group at FF, func mode, release 1.2 at 909 ps (paths-1.2-909)
   :header-rows: 1

   * - group
     - slack (ps)
     - endpoints within 50 ps
     - depth (buffers)
     - wire share
     - travel (um)
     - startpoint
     - endpoint
   * - register to register
     - +11.4
     - 22787
     - 3 (3)
     - 30%
     - 92
     - ``u_wgt_load.wgt_wr_data[72]$_DFFE_PP_/QN``
     - ``u_wgt_b0.u_macro/wd_in[72]``
   * - into the lane groups
     - +6.5
     - 1902
     - 1 (1)
     - 76%
     - 148
     - ``scan_in[8]``
     - ``u_bcast.g_group[4].row_reg[5]$_DFF_P_/SI``
   * - lane groups to lanes
     - +14.0
     - 430
     - 0 (0)
     - 13%
     - 1
     - ``u_bcast.g_group[4].bcast2[2]$_DFF_P_/QN``
     - ``u_mac_array.g_lane[19].u_lane.product[2]$_DFF_P_/SI``
   * - SRAM read
     - +175.6
     - 1086
     - 1 (0)
     - 1%
     - 27
     - ``u_hist_1.u_macro/rd_out[10]``
     - ``u_hist.resid_word[74]$_DFFE_PP_/D``
   * - into an SRAM
     - +11.4
     - 1244
     - 3 (3)
     - 30%
     - 92
     - ``u_wgt_load.wgt_wr_data[72]$_DFFE_PP_/QN``
     - ``u_wgt_b0.u_macro/wd_in[72]``
   * - input port
     - +6.5
     - 398
     - 1 (1)
     - 76%
     - 148
     - ``scan_in[8]``
     - ``u_bcast.g_group[4].row_reg[5]$_DFF_P_/SI``
   * - output port
     - +38.8
     - 62
     - 2 (2)
     - 7%
     - 4
     - ``u_apb_regs.apb_pslverr$_SDFF_PP0_/QN``
     - ``apb_pslverr``
   * - global stall
     - +15.0
     - 64
     - 0 (0)
     - 3%
     - 0
     - ``g_group[4].u_stall.stall_flag_q[2]$_SDFF_PP0_/QN``
     - ``g_group[4].u_stall.stall_flag_q[0]$_SDFF_PP0_/SI``

.. list-table:: Worst hold path of each group at FF, func mode, release 1.3 final layout at 909 ps (paths-1.3b-909)
   :header-rows: 1

   * - group
     - slack (ps)
     - endpoints within 50 ps
     - depth (buffers)
     - wire share
     - travel (um)
     - startpoint
     - endpoint
   * - register to register
     - +8.3
     - 22683
     - 1 (1)
     - 42%
     - 147
     - ``u_wgt_load.wgt_wr_data[102]$_DFFE_PP_/QN``
     - ``u_wgt_a0.u_macro/wd_in[102]``
   * - into the lane groups
     - +12.1
     - 1901
     - 0 (0)
     - 8%
     - 5
     - ``u_post.scale[148]$_DFFE_PP_/QN``
     - ``u_bcast.g_group[4].row_reg[19]$_DFF_P_/SI``
   * - lane groups to lanes
     - +11.8
     - 480
     - 0 (0)
     - 7%
     - 4
     - ``u_bcast.g_group[5].skid[8]$_DFFE_PP_/QN``
     - ``u_mac_array.g_lane[23].u_lane.product[11]$_DFF_P_/SI``
   * - SRAM read
     - +176.8
     - 1088
     - 1 (0)
     - 1%
     - 42
     - ``u_hist_3.u_macro/rd_out[1]``
     - ``u_hist.resid_word[193]$_DFFE_PP_/D``
   * - into an SRAM
     - +8.3
     - 1236
     - 1 (1)
     - 42%
     - 147
     - ``u_wgt_load.wgt_wr_data[102]$_DFFE_PP_/QN``
     - ``u_wgt_a0.u_macro/wd_in[102]``
   * - input port
     - +12.7
     - 418
     - 1 (1)
     - 66%
     - 66
     - ``scan_in[15]``
     - ``u_apb_regs.apb_prdata[11]$_DFFE_PP_/SI``
   * - output port
     - +37.1
     - 63
     - 2 (2)
     - 17%
     - 30
     - ``u_pcm_out.pcm_tdata[6]$_SDFFE_PP0P_/QN``
     - ``pcm_tdata[6]``
   * - global stall
     - +15.0
     - 74
     - 0 (0)
     - 4%
     - 2
     - ``g_group[2].u_stall.stall_flag_q[0]$_SDFF_PP0_/QN``
     - ``g_group[6].u_stall.stall_flag_q[2]$_SDFF_PP0_/SI``

.. list-table:: Ten worst hold paths at FF, func mode, release 1.2 at 909 ps (paths-1.2-909)
   :header-rows: 1

   * - slack (ps)
     - from
     - to
     - startpoint
     - endpoint
   * - +6.5
     - port
     - register
     - ``scan_in[8]``
     - ``u_bcast.g_group[4].row_reg[5]$_DFF_P_/SI``
   * - +8.7
     - port
     - register
     - ``wgt_tdata[94]``
     - ``u_wgt_load.wgt_wr_data[222]$_DFFE_PP_/D``
   * - +8.7
     - port
     - register
     - ``wgt_tdata[26]``
     - ``u_wgt_load.wgt_wr_data[154]$_DFFE_PP_/D``
   * - +9.5
     - port
     - register
     - ``wgt_tdata[9]``
     - ``u_wgt_load.wgt_wr_data[9]$_DFFE_PP_/D``
   * - +9.5
     - port
     - register
     - ``wgt_tdata[4]``
     - ``u_wgt_load.wgt_wr_data[132]$_DFFE_PP_/D``
   * - +9.6
     - port
     - register
     - ``wgt_tdata[29]``
     - ``u_wgt_load.wgt_wr_data[29]$_DFFE_PP_/D``
   * - +9.7
     - port
     - register
     - ``wgt_tdata[74]``
     - ``u_wgt_load.wgt_wr_data[74]$_DFFE_PP_/D``
   * - +9.8
     - port
     - register
     - ``wgt_tdata[4]``
     - ``u_wgt_load.wgt_wr_data[4]$_DFFE_PP_/D``
   * - +9.9
     - port
     - register
     - ``wgt_tdata[74]``
     - ``u_wgt_load.wgt_wr_data[202]$_DFFE_PP_/D``
   * - +10.0
     - port
     - register
     - ``wgt_tdata[9]``
     - ``u_wgt_load.wgt_wr_data[137]$_DFFE_PP_/D``

.. list-table:: Ten worst hold paths at FF, func mode, release 1.3 final layout at 909 ps (paths-1.3b-909)
   :header-rows: 1

   * - slack (ps)
     - from
     - to
     - startpoint
     - endpoint
   * - +8.3
     - register
     - SRAM
     - ``u_wgt_load.wgt_wr_data[102]$_DFFE_PP_/QN``
     - ``u_wgt_a0.u_macro/wd_in[102]``
   * - +11.7
     - register
     - register
     - ``u_mac_array.g_lane[19].u_lane.bias[15]$_DFFE_PP_/QN``
     - ``u_mac_array.g_lane[23].u_lane.shadow[10]$_DFFE_PP_/SI``
   * - +11.8
     - register
     - register
     - ``u_bcast.g_group[5].skid[8]$_DFFE_PP_/QN``
     - ``u_mac_array.g_lane[23].u_lane.product[11]$_DFF_P_/SI``
   * - +12.0
     - register
     - register
     - ``u_mac_array.g_lane[27].u_lane.acc_low[1]$_DFF_P_/QN``
     - ``u_bcast.read_reg[293]$_DFFE_PP_/SI``
   * - +12.1
     - register
     - register
     - ``u_post.scale[148]$_DFFE_PP_/QN``
     - ``u_bcast.g_group[4].row_reg[19]$_DFF_P_/SI``
   * - +12.2
     - register
     - register
     - ``u_bcast.read_reg[361]$_DFFE_PP_/QN``
     - ``u_mac_array.g_lane[19].u_lane.first_q$_DFF_P_/SI``
   * - +12.4
     - register
     - register
     - ``u_mac_array.g_lane[23].u_lane.bias[13]$_DFFE_PP_/QN``
     - ``u_mac_array.g_lane[23].u_lane.acc_low[11]$_DFF_P_/SI``
   * - +12.4
     - register
     - register
     - ``u_post.g_requant[0].u_requant.low_1[30]$_DFF_P_/QN``
     - ``u_bcast.g_group[0].bcast2[0]$_DFF_P_/SI``
   * - +12.4
     - register
     - register
     - ``u_mac_array.g_lane[11].u_lane.bias[23]$_DFFE_PP_/QN``
     - ``u_mac_array.g_lane[11].u_lane.shadow[18]$_DFFE_PP_/SI``
   * - +12.5
     - register
     - register
     - ``u_mac_array.g_lane[15].u_lane.bias[18]$_DFFE_PP_/QN``
     - ``u_mac_array.g_lane[15].u_lane.acc_high[1]$_DFF_P_/SI``

What changed
~~~~~~~~~~~~

On release 1.2's layout the lanes, the requantizers and the weight port all
fail at 909 ps. The accumulators of lanes 24, 15 and 19 and the products
behind the activation registers of lane groups 6, 1 and 4 make nine of the
ten worst paths, with lane 24's accumulator worst (-28.1 ps), and the
requantizer's stage 1 is the tenth. The weight port's worst path keeps
-17.5 ps. Sign-off's slack list of base12_1g1 counts 204 failing endpoints:
65 in 27 of the 32 lanes, 85 in all four requantizers and 54 behind
``wgt_tvalid`` (runs/closure-1.3.rst gives them by path). This count
replaces the 22 endpoints that signoff-3 gave at 909 ps further down.

On the final layout of release 1.3 the weight port, the lane products and
the requantizer's stage 1 lie within 4.3 ps of each other. The worst path
runs from ``wgt_tdata[118]`` into ``u_wgt_load.wgt_wr_data[246]``
(+38.3 ps), four more of the ten from ``wgt_tvalid`` into the same bank
(+42.0 to +42.4 ps), two are lane products (lane 27 behind lane group 6's
activation register at +38.7 ps, and lane 28) and three the requantizer's
``high_1`` behind ``u_post.scale_0`` (+41.4 ps and up). The worst port path
is two hold cells, the port buffer, two more hold cells and an AO32 gate,
247.2 ps after the 550 ps budget, and the four hold cells take 196.7 ps of
it. The padding stands on the port side of the AO32 gate, as the flow
places it since commit d56804e, and the register's clock arrives 24 ps
before the budget's reference register (``u_post.scale[275]``).

On the layout of trial a1 and signoff-10, which this one replaced, eight of
the ten worst setup paths ran from ``wgt_tvalid`` into the loader's row
counter ``u_wgt_load.row`` (+47.7 to +49.2 ps), with no hold cell on the
row data, and the lane product came next at +49.0 ps. The weight port and
the lane products each gave up 9 to 10 ps with the scan enable tree held,
and how was not traced. On release 1.2's layout the worst
``wgt_tvalid`` path had a 66.4 ps port buffer, a buffer driving 41 loads
and a hold cell at the flop.

The other groups kept their gain over release 1.2. The delivery into the
lane groups went from +101.3 to +220.6 ps (+195.0 on trial a1), and its
worst path still runs about 200 um from the scheduler's ``pass_bank``. The
write into the history SRAMs went from +22.3 to +151.6 ps, the global stall
from +66.9 to +102.6 ps, and the worst scan output from +64.5 to +85.2 ps.
The stall's worst path runs from ``u_hist.u_stall.stall_flag_q[1]`` into
``u_sched.word_phase[2]`` through 17 cells, 5 of them buffers, over
107 um. It kept +143.8 ps on trial a1, and the 41 ps that it gave up
was not traced.

Hold at FF is +8.3 ps at worst on the final layout, from
``u_wgt_load.wgt_wr_data[102]`` into the write data of ``u_wgt_a0``, one
buffer over 147 um with a wire share of 42%. The lane registers follow from
+11.7 ps, and 22,683 endpoints of the register group lie within 50 ps of
its worst. The input ports keep +12.7 ps at ``scan_in[15]``. On trial a1
the worst hold path was ``scan_in[15]`` (+9.9 ps), and on release 1.2's
layout ``scan_in[8]`` into ``u_bcast.g_group[4].row_reg[5]`` (+6.5 ps), a
single BUFx2 from the pin to a flop behind lane group 4's clock gate,
followed by the weight stream data into ``u_wgt_load.wgt_wr_data`` (+8.7 ps
and up).

Against sign-off at 909 ps
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - ``make paths``
     - sign-off
   * - release 1.2, worst setup at SS
     - -28.1 ps, lane 24's accumulator (paths-1.2-909)
     - -27.8 ps, the same path (base12_1g1)
   * - release 1.2, weight port at SS
     - -17.5 ps, ``wgt_tvalid`` into ``u_wgt_load.wgt_wr_data[111]``
     - -19.5 ps, the same path (base12_1g1)
   * - release 1.2, worst hold at FF
     - +6.5 ps at ``scan_in[8]``
     - +6.6 ps, the same path (base12_1g1)
   * - release 1.3, worst setup at SS
     - +38.3 ps, ``wgt_tdata[118]`` into ``u_wgt_load.wgt_wr_data[246]``
       (paths-1.3b-909)
     - +37.9 ps, the same path (signoff-11, 1.1 GHz)
   * - release 1.3, worst hold at FF
     - +8.3 ps, ``u_wgt_load.wgt_wr_data[102]`` into ``u_wgt_a0``
     - +8.3 ps, the same path (signoff-11)
   * - release 1.3, worst output at SS
     - +85.2 ps, ``u_bcast.read_reg[129]`` to ``scan_out[11]``
     - +100.2 ps, the same path (signoff-11, 1.1 GHz)

The register paths and the hold paths agree within 0.4 ps. Until commit
0c4d56d the script read the constraints before the parasitics, in the
order that the flow kept before commit d56804e, and it chose the register
that the port budgets count from by arrivals without wires. On the layout
of trial a1 that was ``u_bcast.g_group[7].skid[0]``, whose late arrival
lies 15.0 ps after that of sign-off's ``u_mel_in.mel_wr_data[35]``, so every
input port came out 15 ps low (+33.3 against +48.3 ps), and on release 1.2's
layout the weight port read -14.6 ps and ``scan_in[8]`` +13.7 ps. With the
constraints read after the parasitics the input ports of trial a1 lay
0.6 ps below sign-off, and those of the final layout lie 0.4 ps above it.
On release 1.2's layout the weight port still reads 2.0 ps above
sign-off's. The worst scan output reads 25.5 ps below sign-off on trial a1
and 15.0 ps below it on the final layout. These differences were
not traced, and the port figures in the text are sign-off's where the two
disagree.

Release 1.0 at 1000 ps (signoff-3)
----------------------------------

The power grid of signoff-3 has M5 straps at the rail ends beside the
SRAMs and 2 um M8 and M9 straps every 6.25 um, and the block was placed and
routed again on it, so every path in this section is new.

Setup at SS
~~~~~~~~~~~

.. list-table:: Worst setup path of each group at SS, func mode
   :header-rows: 1

   * - group
     - slack (ps)
     - endpoints within 50 ps
     - depth (buffers)
     - wire share
     - travel (um)
     - startpoint
     - endpoint
   * - register to register
     - +86.8
     - 356
     - 21 (4)
     - 3%
     - 15
     - ``u_mac_array.g_lane[16].u_lane.first_q$_DFF_P_/QN``
     - ``u_mac_array.g_lane[16].u_lane.acc_low[15]$_DFF_P_/D``
   * - into the lane groups
     - +260.6
     - 58
     - 12 (9)
     - 38%
     - 152
     - ``u_sched.pass_bank$_SDFFE_PP0P_/QN``
     - ``u_bcast.g_group[1].row_reg[21]$_DFF_P_/D``
   * - lane groups to lanes
     - +98.1
     - 96
     - 17 (2)
     - 4%
     - 13
     - ``u_bcast.g_group[5].activation[3]$_DFF_P_/QN``
     - ``u_mac_array.g_lane[21].u_lane.product[14]$_DFF_P_/D``
   * - SRAM read
     - +553.2
     - 65
     - 3 (0)
     - 9%
     - 83
     - ``u_hist_3.u_macro/rd_out[40]``
     - ``u_hist.skid[40]$_DFFE_PP_/D``
   * - into an SRAM
     - +121.2
     - 6
     - 16 (14)
     - 13%
     - 104
     - ``u_post.group_tag[8]$_DFF_P_/QN``
     - ``u_hist_2.u_macro/wd_in[56]``
   * - input port
     - +72.6
     - 102
     - 10 (6)
     - 6%
     - 26
     - ``wgt_tvalid``
     - ``u_wgt_load.wgt_wr_data[187]$_DFFE_PP_/D``
   * - output port
     - +141.9
     - 5
     - 5 (5)
     - 55%
     - 225
     - ``u_bcast.read_reg[152]$_DFFE_PP_/QN``
     - ``scan_out[11]``
   * - global stall
     - +173.2
     - 23
     - 16 (4)
     - 15%
     - 87
     - ``u_hist.u_stall.stall_flag_q[1]$_SDFF_PP0_/QN``
     - ``u_sched.word_outer[0]$_DFFE_PP_/D``

.. list-table:: Ten worst setup paths at SS, func mode
   :header-rows: 1

   * - slack (ps)
     - from
     - to
     - startpoint
     - endpoint
   * - +72.6
     - port
     - register
     - ``wgt_tvalid``
     - ``u_wgt_load.wgt_wr_data[187]$_DFFE_PP_/D``
   * - +78.1
     - port
     - register
     - ``wgt_tvalid``
     - ``u_wgt_load.wgt_wr_data[18]$_DFFE_PP_/D``
   * - +78.7
     - port
     - register
     - ``wgt_tvalid``
     - ``u_wgt_load.wgt_wr_data[39]$_DFFE_PP_/D``
   * - +81.2
     - port
     - register
     - ``wgt_tvalid``
     - ``u_wgt_load.wgt_wr_data[86]$_DFFE_PP_/D``
   * - +82.0
     - port
     - register
     - ``wgt_tvalid``
     - ``u_wgt_load.wgt_wr_data[29]$_DFFE_PP_/D``
   * - +84.8
     - port
     - register
     - ``wgt_tvalid``
     - ``u_wgt_load.wgt_wr_data[148]$_DFFE_PP_/D``
   * - +85.9
     - port
     - register
     - ``wgt_tvalid``
     - ``u_wgt_load.wgt_wr_data[215]$_DFFE_PP_/D``
   * - +86.4
     - port
     - register
     - ``wgt_tvalid``
     - ``u_wgt_load.wgt_wr_data[63]$_DFFE_PP_/D``
   * - +86.7
     - port
     - register
     - ``wgt_tvalid``
     - ``u_wgt_load.wgt_wr_data[130]$_DFFE_PP_/D``
   * - +86.8
     - register
     - register
     - ``u_mac_array.g_lane[16].u_lane.first_q$_DFF_P_/QN``
     - ``u_mac_array.g_lane[16].u_lane.acc_low[15]$_DFF_P_/D``

Hold at FF
~~~~~~~~~~

.. list-table:: Worst hold path of each group at FF, func mode
   :header-rows: 1

   * - group
     - slack (ps)
     - endpoints within 50 ps
     - depth (buffers)
     - wire share
     - travel (um)
     - startpoint
     - endpoint
   * - register to register
     - +8.5
     - 22562
     - 2 (2)
     - 39%
     - 142
     - ``u_wgt_load.wgt_wr_data[4]$_DFFE_PP_/QN``
     - ``u_wgt_b1.u_macro/wd_in[4]``
   * - into the lane groups
     - +14.0
     - 1897
     - 0 (0)
     - 7%
     - 3
     - ``u_bcast.g_group[5].skid[20]$_DFFE_PP_/QN``
     - ``u_bcast.g_group[4].bcast2[4]$_DFF_P_/SI``
   * - lane groups to lanes
     - +14.2
     - 528
     - 0 (0)
     - 4%
     - 2
     - ``u_bcast.g_group[7].skid[23]$_DFFE_PP_/QN``
     - ``u_mac_array.g_lane[11].u_lane.bias[17]$_DFFE_PP_/SI``
   * - SRAM read
     - +176.2
     - 1088
     - 1 (0)
     - 2%
     - 21
     - ``u_hist_1.u_macro/rd_out[40]``
     - ``u_hist.resid_word[104]$_DFFE_PP_/D``
   * - into an SRAM
     - +8.5
     - 1243
     - 2 (2)
     - 39%
     - 142
     - ``u_wgt_load.wgt_wr_data[4]$_DFFE_PP_/QN``
     - ``u_wgt_b1.u_macro/wd_in[4]``
   * - input port
     - +12.8
     - 421
     - 2 (1)
     - 53%
     - 84
     - ``mel_tdata[26]``
     - ``u_mel_in.beat_data[26]$_DFFE_PP_/D``
   * - output port
     - +33.1
     - 61
     - 2 (2)
     - 18%
     - 29
     - ``u_pcm_out.pcm_tdata[4]$_SDFFE_PP0P_/QN``
     - ``pcm_tdata[4]``
   * - global stall
     - +14.8
     - 55
     - 0 (0)
     - 3%
     - 1
     - ``u_hist.u_stall.stall_flag_q[2]$_SDFF_PP0_/QN``
     - ``u_bcast.u_stall_root.stall_flag_q[2]$_SDFF_PP0_/SI``

.. list-table:: Ten worst hold paths at FF, func mode
   :header-rows: 1

   * - slack (ps)
     - from
     - to
     - startpoint
     - endpoint
   * - +8.5
     - register
     - SRAM
     - ``u_wgt_load.wgt_wr_data[4]$_DFFE_PP_/QN``
     - ``u_wgt_b1.u_macro/wd_in[4]``
   * - +11.2
     - register
     - SRAM
     - ``u_wgt_load.wgt_wr_data[75]$_DFFE_PP_/QN``
     - ``u_wgt_b0.u_macro/wd_in[75]``
   * - +11.8
     - register
     - register
     - ``u_mac_array.g_lane[24].u_lane.product[1]$_DFF_P_/QN``
     - ``u_mac_array.g_lane[17].u_lane.product[4]$_DFF_P_/SI``
   * - +12.3
     - register
     - SRAM
     - ``u_wgt_load.wgt_wr_data[75]$_DFFE_PP_/QN``
     - ``u_wgt_b1.u_macro/wd_in[75]``
   * - +12.8
     - port
     - register
     - ``mel_tdata[26]``
     - ``u_mel_in.beat_data[26]$_DFFE_PP_/D``
   * - +12.8
     - register
     - SRAM
     - ``u_wgt_load.wgt_wr_data[75]$_DFFE_PP_/QN``
     - ``u_wgt_a1.u_macro/wd_in[75]``
   * - +13.1
     - register
     - register
     - ``u_mac_array.g_lane[24].u_lane.shadow[7]$_DFFE_PP_/QN``
     - ``u_mac_array.g_lane[16].u_lane.acc_low[12]$_DFF_P_/SI``
   * - +13.4
     - register
     - register
     - ``u_core_regs.desc[643]$_SDFFE_PP0P_/QN``
     - ``u_core_regs.desc[528]$_SDFFE_PP0P_/SI``
   * - +13.5
     - register
     - SRAM
     - ``u_wgt_load.wgt_wr_data[75]$_DFFE_PP_/QN``
     - ``u_wgt_a0.u_macro/wd_in[75]``
   * - +13.6
     - register
     - register
     - ``u_mac_array.g_lane[12].u_lane.acc_low[15]$_DFF_P_/QN``
     - ``u_mac_array.g_lane[24].u_lane.bias[11]$_DFFE_PP_/SI``

What limits each group
~~~~~~~~~~~~~~~~~~~~~~

Setup is limited by the weight port and the lanes, with the requantizer
close behind. Nine of the ten worst paths start at ``wgt_tvalid``, and the
tenth is the accumulator of lane 16.

The worst input port (+72.6 ps) is ``wgt_tvalid`` into the 256-bit row
assembly of the weight loader. Three cells that hold repair put in front of
the flop (``hold6379``, ``hold6380`` and ``hold10835``) take 125 ps of its
313 ps data path. The largest fanout on the path is 7, where signoff-2 had
one buffer driving 47 loads. The worst mel input keeps +146.2 ps.

Register to register (+86.8 ps) is the accumulator of lane 16. The
registered first-product flag ``first_q`` picks the bias or the running sum
for both halves of the accumulator, and two inverters after the flop it
drives 25 loads. The low half then ripples through a 16-bit carry chain of
full adders, which takes 588 ps of the 853 ps data path, and a hold cell of
31.1 ps sits at the flop. The path stays inside 15 um and the wires take 3%
of it, so it is logic depth alone. The requantizer's stage 1 multiply,
which limited signoff-2, follows at +91.5 ps. Of the 356 endpoints within
50 ps of the worst, 207 are in the four requantizers and 141 in the lanes.

Lane groups to lanes (+98.1 ps) is the 8x8 product of each lane. Synthesis
shares the recoding of a lane group's activation between the four lanes of
the group (lanes 20 to 23 here), so the three cells after the activation
register drive 10, 9 and 29 loads and take 148 ps of the 829 ps data path.
Most of the rest is ten full adders. The wire share is 4% over 13 um.

Into the lane groups (+260.6 ps) is where the broadcast byte and the
256-bit weight row arrive. Its worst path is the bank select
``u_sched.pass_bank`` into a row register of lane group 1, 152 um long with
a wire share of 38%, and nine of its twelve cells are inverters, buffers or
hold cells. The weight row itself, from the read registers to the row
registers, keeps +350.7 ps, the skid load +273.8 ps and the byte select
into the first broadcast stage +256.2 ps. The two broadcast register stages
keep more than 770 ps. The replicated register stages of the broadcast tree
(see the specification, section Pipeline) absorb the distance across the
84 um macros, so the known risk is still not what limits the clock.

SRAM reads keep +553.2 ps. The read data goes through at most three cells
into its read or skid register, so even 83 um of travel costs little.
Writes into an SRAM (+121.2 ps) end at the history write data. The
write-back SRAM select (``u_post.group_tag``, the lane group tag of the last
requantizer stage) reaches ``u_hist_2`` through an OR3 with a fanout of 14,
eleven inverters and buffers (ten of them from timing repair), and three
hold cells of 127 ps at the macro pin, so 14 of the 16 cells on the path
are buffers.

The worst output port is a scan output (+141.9 ps), whose last flop lies
225 um of travel from the pin and which the functional constraints time
against half a period. The worst PCM output keeps +283.8 ps.

The global stall keeps +173.2 ps at SS over 87 um, with a wire share of
15%, as ``make stall-slack`` also reports for signoff-3. Its worst path now
ends at the scheduler's ``word_outer`` counter. Signoff-2 had +187.5 ps,
read with the router's extraction.

Hold at FF is +8.5 ps at worst, at the weight write data
``u_wgt_load.wgt_wr_data[4]`` into ``u_wgt_b1``, where the same data fans
out to four macros. The path is an inverter and a buffer from timing repair
over 142 um of travel, with 39% of its delay in the wire. Bit 75 into
``u_wgt_b0`` follows at +11.2 ps, then the scan input of a lane product
register (+11.8 ps) and ``mel_tdata[26]`` (+12.8 ps), whose path to the mel
input register is two cells and 84 um of travel, with half of its delay in
the wire. The SRAM write is also the worst path of the register group, and
22,562 of the group's endpoints (data and scan inputs counted apart) lie
within 50 ps of it.

.. code-block:: text

   paths: ss: final.odb, extracted parasitics, propagated clocks, setup
   paths: ss: input port +72.6 ps, 102 endpoints within 50 ps, depth 10 (6 buffers), data path 313.2 ps, 294.6 ps with ideal wires, wire share 6%, travel 26 um, wgt_tvalid -> u_wgt_load.wgt_wr_data[187]$_DFFE_PP_/D
        1    0.8   16.4   34.9  986.2 v _077226_/Y (AO32x1_ASAP7_75t_L)
        1    0.6   21.6   57.5 1043.7 v hold6379/Y (HB3xp67_ASAP7_75t_L)
        1    0.7   18.4   43.0 1086.7 v hold6380/Y (HB2xp67_ASAP7_75t_L)
        1    0.7    9.3   24.3 1110.9 v hold10835/Y (BUFx2_ASAP7_75t_L)
   paths: ss: register to register +86.8 ps, 356 endpoints within 50 ps, depth 21 (4 buffers), data path 852.6 ps, 825.0 ps with ideal wires, wire share 3%, travel 15 um, u_mac_array.g_lane[16].u_lane.first_q$_DFF_P_/QN -> u_mac_array.g_lane[16].u_lane.acc_low[15]$_DFF_P_/D
   paths: ss: lane groups to lanes +98.1 ps, 96 endpoints within 50 ps, depth 17 (2 buffers), data path 828.8 ps, 797.8 ps with ideal wires, wire share 4%, travel 13 um, u_bcast.g_group[5].activation[3]$_DFF_P_/QN -> u_mac_array.g_lane[21].u_lane.product[14]$_DFF_P_/D
   paths: ff: into an SRAM +8.5 ps, 1243 endpoints within 50 ps, depth 2 (2 buffers), data path 86.3 ps, 52.6 ps with ideal wires, wire share 39%, travel 142 um, u_wgt_load.wgt_wr_data[4]$_DFFE_PP_/QN -> u_wgt_b1.u_macro/wd_in[4]

Against sign-off
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - ``make paths``
     - sign-off, signoff-3
   * - worst setup at SS
     - +72.6 ps, ``wgt_tvalid``
     - +75.2 ps, ``wgt_tvalid``
   * - worst hold at FF
     - +8.5 ps, weight SRAM write data
     - +7.9 ps, the same path

The ``make paths`` session and sign-off now read the same parasitics and find the same
worst paths, and two small differences remain. The port budgets start at a
register at the mean clock arrival, and the ``make paths`` session picks
``u_hist.resid_pending[0]`` (clocked at 245.3 ps at SS) where sign-off's
picks ``u_post.scale[69]`` (243.1 ps). That moves the budget by 2.2 ps, the
data path adds 0.3 ps, and each of sign-off's five worst setup paths comes
out 2.6 to 2.7 ps lower in the ``make paths`` session. At FF the same choice makes
``mel_tdata[26]`` 2.4 ps more optimistic (+12.8 against +10.4 ps). The hold
into ``u_wgt_b1`` differs by 0.6 ps, which lies in the clock arrival at the
SRAM's clock pin (164.3 against 164.9 ps), and the other register and SRAM
paths among sign-off's five worst hold paths agree within 0.6 ps. The
script then read the constraints before the parasitics, and it has read
them after since commit 0c4d56d. The signoff-3 figures were not taken again.

Until commit 40cbe16 the checks read the router's own extraction, which on
this layout put the lane accumulator 8.7 ps, the weight port 1.5 ps and the
stall 14 ps lower than sign-off's parasitics do. It also read the hold into
``u_wgt_b1`` 3.9 ps higher (+12.4 ps), so it put ``mel_tdata[26]`` first
for hold.

What to change first if the clock had to go faster
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This section was written for signoff-3 at 1.0 GHz and is kept as it was.
Release 1.3 reached 909 ps without any of the four changes
(runs/closure-1.3.rst). The hold cells left the weight port's row data
through the flow's hold repair rather than through a port register, SLVT
stayed at 1.5%, and repair at 909 ps buffered ``first_q``. The count of 22
endpoints below held for signoff-3 only. Release 1.2's layout misses 204 at
909 ps, and the next section reads the candidates for a faster clock from
trial a1.

A clock 10% faster (909 ps) takes 91 ps from every setup slack, because the
port budgets are fixed in picoseconds. On signoff-3 that fails 22
endpoints, 21 in the weight loader behind ``wgt_tvalid`` and one in the
accumulator of lane 16. The requantizer's stage 1 would keep 0.6 ps, the
lane product 7 ps, the history write data 30 ps and the scan outputs 51 ps,
and the stall and the broadcast 82 ps or more. The lane accumulator and the
requantizer are deep arithmetic (the accumulator spans 15 um with a wire
share of 3%), and the port path spends 40% of its delay in hold cells, so a
new floorplan or a deeper broadcast tree would gain nothing there. The following
would be changed first, in this order:

1. Register ``wgt_tvalid`` and ``wgt_tdata`` at the port before they reach
   the row assembly, so that the 550 ps budget covers one flop and the
   125 ps of hold cells leave the budgeted path.
2. Put the requantizer's stage 1 and the lane accumulator and multiply into
   SLVT. The specification allows 32% of the cells in SLVT and the layout
   uses 1.5% (``make vt-check``), and the RTL and the latency stay as they
   are.
3. Give each half of a lane's accumulator its own copy of ``first_q``, and
   each lane its own copy of the activation register, so that no select
   drives 25 loads and the recoding of each copy drives one lane rather
   than four. That takes most of the 148 ps of recoding off the product
   path.
4. If the first three are not enough, split the requantizer's stage 1 and
   the lane product into two stages each. History read to accumulator
   update is six cycles against the specification's limit of eight, and a
   requantizer stage adds one cycle to each pass's write-back.

By the same count the stall (+173.2 ps) would bind near 1.21 GHz and the
delivery into the lane groups (+260.6 ps) near 1.35 GHz.

Candidates for a clock faster than 1.1 GHz
------------------------------------------

This section was read on the layout of trial a1, which the final layout
replaced, and its figures are kept as they were. On the final layout
(paths-1.3b-909) the same three groups lead, the weight port at +38.3 ps,
the lane product at +38.7 ps and the requantizer's stage 1 at +41.4 ps, so
the list below still applies in the same order. The weight port's worst
path now carries four hold cells (196.7 ps) on ``wgt_tdata``, which an
input register at the port would also take off the budgeted path. The endpoints
that would miss at 833 ps on the final layout were not counted.

At 1.2 GHz (833 ps) every setup slack of trial a1 loses another 76 ps.
By sign-off's slack list of a1_1g1, 372 endpoints would then miss: 201
behind the weight port, 119 in the requantizers, 44 lane products, 7 PCM
data registers behind ``pcm_tready`` and one scheduler register. The
first three lie within 2 ps of each other at 909 ps (+48.3, +49.4 and
+49.4 ps), so none of the changes below buys speed alone. The paths call
for these RTL changes, in this order:

1. Register the weight stream at the port. ``wgt_tvalid`` reaches the row
   counter and the row data selects through the loader's ``take``, and
   the path from the pin takes 244 ps after the 550 ps budget. An input
   register on ``wgt_tvalid``, ``wgt_tlast`` and ``wgt_tdata``, with a
   two-entry skid buffer so that ``wgt_tready`` stays registered and the
   stream keeps one beat a cycle, leaves one flop behind the budget. Each
   weight packet then lands one cycle later. This covers the 201 weight
   port endpoints.
2. Add a register stage to the requantizer's stage 1 and stage 2. The
   26x16 multiply from ``u_post.scale_0`` to ``high_1`` takes 787 ps of
   data path, and the shift and round from ``low_1`` to ``shifted_2``
   804 ps (one-off queries on trial a1). Each stage adds a cycle to every
   pass's write-back, which lengthens the read-after-write hold at issue
   but not the 8-cycle drain, so the lane utilisation (87.7% against the
   specification's 85%) has to be measured again. This covers 119 endpoints.
3. Give each lane its own copy of the activation register. On trial a1
   the product of lane 16 leaves lane group 4's activation register
   through an XNOR2 and an OR2 that drive 16 and 18 loads and take 120 ps,
   because the recoding is shared by the four lanes of a group. If that is
   not enough, split the product into two stages. History read to
   accumulator update is six cycles against the specification's limit of
   eight. This covers 44 endpoints.
4. Register ``pcm_tready`` at the PCM port with a skid buffer. The port
   feeds the FIFO's output register through an OR4 that drives 20 loads,
   after a budget of 400 ps.
5. Precompute the scheduler's ``entry_advance`` from ``quotient_stride``
   one cycle earlier. The path is 25 cells, mostly adders and majority
   gates, and keeps +70.8 ps at 909 ps.

After these, the lane accumulator (+110.0 ps at 909 ps) binds near
1.25 GHz and would want a copy of ``first_q`` for each half, as item 3 of
the list above proposed. The global stall (+143.8 ps) binds near 1.31 GHz
and the delivery into the lane groups (+195.0 ps) near 1.40 GHz. SLVT
stays at 1.5% of a 32% limit, so a swap on these cones needs no RTL
change, but several of the cells on the worst paths are SLVT already and
no speed is claimed for it.

Cells by unit
-------------

.. image:: units.png
   :width: 640
   :alt: Placed cells coloured by unit: weight loader at the north edge between the weight SRAM pairs, broadcast read registers in the two weight channels, MAC lanes in the middle band, post-processing east, history logic in the history channels, scheduler, registers and mel input west

``make unit-picture`` draws every placed standard cell of the signoff-3
layout in the colour of its unit, with the legend on the right. Registers,
SRAMs and stall flags keep their module's name (``u_mac_array.g_lane[27]``,
say), and take that unit. The stall flag copies take the scheduler's colour
wherever they sit. A cell that lost its name in synthesis takes the unit of
the nearest named cell that it feeds, followed back through buffers, and
one that feeds none (a port driver) takes the unit of the nearest named
cell that drives it. Clock tree cells, lane group clock gates, hold and
timing repair buffers and port buffers (11,147 cells) are grey. Every one of
the 56,959 placed cells got a unit or grey.

.. list-table::
   :header-rows: 1

   * - unit
     - modules
     - cells
   * - MAC lanes
     - ``u_mac_array``
     - 12,213
   * - broadcast
     - ``u_bcast``
     - 4,739
   * - scheduler and stall
     - ``u_sched``, every ``u_stall``
     - 6,318
   * - post-processing
     - ``u_post``, ``u_requant``, ``u_pcm_out``
     - 10,023
   * - history
     - ``u_hist``, ``u_hist_0`` to ``u_hist_3``
     - 2,382
   * - registers and APB
     - ``u_core_regs``, ``u_apb_regs``, ``u_cdc_handshake``, reset synchronizers
     - 4,490
   * - mel input
     - ``u_mel_in``
     - 4,300
   * - weight loader
     - ``u_wgt_load``, ``u_wgt_a0`` to ``u_wgt_b1``
     - 1,347

The weight loader sits at the north edge between the two weight SRAM pairs,
where the weight stream enters. The broadcast read registers fill the two
channels that the weight SRAMs face, and the lane group registers lie with
the lanes in the middle band and the gap between the pairs. Post-processing
spreads east towards the PCM port, the history logic fills the history
channels, and the scheduler, control registers and mel input sit west by
their ports.

Against signoff-2 the picture changed only in detail. Side by side, every
unit lies where it lay, no unit gained or lost more than 17 cells, and 345
more cells are grey.

What was not checked
--------------------

* The wire share is taken on the worst path of each group only. It does not
  say how far the whole group would move with ideal wires.
* On signoff-3 the figures in the text that the tables and reports do not
  hold (the weight row, the skid load, the byte select and the broadcast
  stages, the requantizer, the worst mel input and PCM output, the
  endpoints by unit and the count at 909 ps) come from one-off queries on
  the same database, constraints and extraction as ``make paths``. The
  script does not write them.
* The figures with the router's extraction come from sessions on the same
  layout before commit 40cbe16.
* Why the ``make paths`` session and sign-off's picked different budget registers was not
  followed further on signoff-3. At 909 ps the cause was the order in which
  the script read the constraints and the parasitics (above), fixed in
  commit 0c4d56d. The 2.0 ps left on release 1.2's weight port and the
  25.5 ps on release 1.3's worst scan output were not traced.
* At 909 ps the figures in the text that the tables do not hold (data
  paths and fanouts on single paths, hold cells on the row data) come from
  one-off queries on the same databases with sign-off's extraction and the
  constraints read after it. The endpoint counts come from sign-off's
  slack lists of base12_1g1 and a1_1g1, and the count at 1.2 GHz subtracts
  76 ps from every slack rather than timing the layout at 833 ps.
* The port registers, the SLVT swap, the extra copies and the extra stages
  in both lists are proposals. None was tried, and no speed is claimed for
  them.
* Only the functional mode was reported. The scan shift mode and TT were
  not.
* The unit picture is drawn from the final DEF. Cell names carry no module
  after synthesis, so the colour of an unnamed cell follows the rule above
  and not the RTL.
