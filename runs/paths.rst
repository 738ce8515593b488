Worst paths and the unit picture of signoff-2
=============================================

This record reads the routed layout of run signoff-2 (flow commit f06c1af)
path by path. ``make paths`` times the routed database in one session a
corner: SS for setup and FF for hold, the functional constraints with
propagated clocks and their 5% derates (10% on the SRAMs, which have a
typical view only), and the parasitics of the extraction that the project's
checks use. ``make unit-picture`` draws the placed cells coloured by unit.
All figures below come from the signoff-2 layout. To repeat them on a later
layout, run the two targets and paste the tables that
``scripts/report_paths.tcl`` writes beside its logs (``paths_ss.rst`` and
``paths_ff.rst`` in ``build/checks/paths``). The text around them is ours.

How the figures are taken
-------------------------

The groups are register to register, the broadcast byte and weight row into
the lane group registers, the lane group registers into the lanes, SRAM
reads (from an SRAM clock pin), writes into an SRAM (to any SRAM input
pin), input ports, output ports, and paths from the registered stall flags.
The two groups at the lane group registers are parts of the register
group, kept apart because the broadcast byte and the weight row are the
block's known timing risk. A port's slack counts against its budget in the
constraints.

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

Setup at SS
-----------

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
     - +65.2
     - 330
     - 23 (4)
     - 4%
     - 25
     - ``u_post.scale_0[3]$_DFF_P_/QN``
     - ``u_post.g_requant[0].u_requant.low_1[29]$_DFF_P_/D``
   * - into the lane groups
     - +243.4
     - 106
     - 12 (5)
     - 26%
     - 96
     - ``u_sched.flush_left[0]$_SDFFE_PP0P_/QN``
     - ``u_bcast.g_group[2].skid[0]$_DFFE_PP_/D``
   * - lane groups to lanes
     - +68.9
     - 88
     - 17 (3)
     - 5%
     - 20
     - ``u_bcast.g_group[6].activation[3]$_DFF_P_/QN``
     - ``u_mac_array.g_lane[27].u_lane.product[14]$_DFF_P_/D``
   * - SRAM read
     - +574.8
     - 125
     - 3 (0)
     - 9%
     - 79
     - ``u_hist_3.u_macro/rd_out[40]``
     - ``u_hist.skid[40]$_DFFE_PP_/D``
   * - into an SRAM
     - +98.7
     - 2
     - 16 (13)
     - 14%
     - 55
     - ``u_post.wb_req$_SDFF_PP0_/QN``
     - ``u_hist_1.u_macro/wd_in[1]``
   * - input port
     - +67.8
     - 98
     - 9 (4)
     - 9%
     - 26
     - ``wgt_tvalid``
     - ``u_wgt_load.wgt_wr_data[227]$_DFFE_PP_/D``
   * - output port
     - +138.1
     - 3
     - 3 (3)
     - 53%
     - 223
     - ``u_bcast.read_reg[152]$_DFFE_PP_/QN``
     - ``scan_out[11]``
   * - global stall
     - +187.5
     - 72
     - 13 (6)
     - 19%
     - 118
     - ``u_hist.u_stall.stall_flag_q[2]$_SDFF_PP0_/QN``
     - ``u_hist.read_reg[59]$_DFFE_PP_/D``

.. list-table:: Ten worst setup paths at SS, func mode
   :header-rows: 1

   * - slack (ps)
     - from
     - to
     - startpoint
     - endpoint
   * - +65.2
     - register
     - register
     - ``u_post.scale_0[3]$_DFF_P_/QN``
     - ``u_post.g_requant[0].u_requant.low_1[29]$_DFF_P_/D``
   * - +65.4
     - register
     - register
     - ``u_post.g_requant[3].u_requant.shifted_2[0]$_DFF_P_/QN``
     - ``u_post.g_requant[3].u_requant.out_value[4]$_DFF_P_/D``
   * - +65.7
     - register
     - register
     - ``u_post.g_requant[3].u_requant.shifted_2[0]$_DFF_P_/QN``
     - ``u_post.g_requant[3].u_requant.out_value[6]$_DFF_P_/D``
   * - +65.9
     - register
     - register
     - ``u_post.g_requant[3].u_requant.shifted_2[0]$_DFF_P_/QN``
     - ``u_post.g_requant[3].u_requant.out_value[5]$_DFF_P_/D``
   * - +67.8
     - port
     - register
     - ``wgt_tvalid``
     - ``u_wgt_load.wgt_wr_data[227]$_DFFE_PP_/D``
   * - +68.9
     - register
     - register
     - ``u_bcast.g_group[6].activation[3]$_DFF_P_/QN``
     - ``u_mac_array.g_lane[27].u_lane.product[14]$_DFF_P_/D``
   * - +69.2
     - register
     - register
     - ``u_bcast.g_group[5].activation[1]$_DFF_P_/QN``
     - ``u_mac_array.g_lane[20].u_lane.product[14]$_DFF_P_/D``
   * - +69.6
     - register
     - register
     - ``u_post.scale_0[3]$_DFF_P_/QN``
     - ``u_post.g_requant[0].u_requant.low_1[22]$_DFF_P_/D``
   * - +70.1
     - register
     - register
     - ``u_post.g_requant[3].u_requant.shifted_2[0]$_DFF_P_/QN``
     - ``u_post.g_requant[3].u_requant.out_value[0]$_DFF_P_/D``
   * - +70.2
     - register
     - register
     - ``u_post.g_requant[3].u_requant.shifted_2[0]$_DFF_P_/QN``
     - ``u_post.g_requant[3].u_requant.out_value[2]$_DFF_P_/D``

Hold at FF
----------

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
     - +11.0
     - 22653
     - 0 (0)
     - 10%
     - 3
     - ``u_wgt_load.wgt_wr_data[63]$_DFFE_PP_/QN``
     - ``u_wgt_load.wgt_wr_data[87]$_DFFE_PP_/SI``
   * - into the lane groups
     - +13.0
     - 1891
     - 1 (0)
     - 6%
     - 1
     - ``u_bcast.g_group[6].skid[29]$_DFFE_PP_/QN``
     - ``u_bcast.g_group[6].row_reg[29]$_DFF_P_/D``
   * - lane groups to lanes
     - +15.1
     - 521
     - 0 (0)
     - 9%
     - 4
     - ``u_bcast.g_group[4].row_reg[6]$_DFF_P_/QN``
     - ``u_mac_array.g_lane[17].u_lane.product[14]$_DFF_P_/SI``
   * - SRAM read
     - +178.2
     - 1088
     - 1 (0)
     - 1%
     - 36
     - ``u_hist_1.u_macro/rd_out[2]``
     - ``u_hist.resid_word[66]$_DFFE_PP_/D``
   * - into an SRAM
     - +12.1
     - 1304
     - 1 (1)
     - 38%
     - 89
     - ``u_wgt_load.wgt_wr_data[72]$_DFFE_PP_/QN``
     - ``u_wgt_b0.u_macro/wd_in[72]``
   * - input port
     - +15.2
     - 412
     - 3 (1)
     - 6%
     - 7
     - ``apb_psel``
     - ``u_apb_regs.request$_DFFE_PP_/D``
   * - output port
     - +39.1
     - 61
     - 2 (2)
     - 17%
     - 29
     - ``u_pcm_out.pcm_tdata[2]$_SDFFE_PP0P_/QN``
     - ``pcm_tdata[2]``
   * - global stall
     - +15.6
     - 69
     - 0 (0)
     - 4%
     - 1
     - ``u_hist.u_stall.stall_flag_q[0]$_SDFF_PP0_/QN``
     - ``u_hist.u_stall.stall_flag_q[2]$_SDFF_PP0_/SI``

.. list-table:: Ten worst hold paths at FF, func mode
   :header-rows: 1

   * - slack (ps)
     - from
     - to
     - startpoint
     - endpoint
   * - +11.0
     - register
     - register
     - ``u_wgt_load.wgt_wr_data[63]$_DFFE_PP_/QN``
     - ``u_wgt_load.wgt_wr_data[87]$_DFFE_PP_/SI``
   * - +12.1
     - register
     - SRAM
     - ``u_wgt_load.wgt_wr_data[72]$_DFFE_PP_/QN``
     - ``u_wgt_b0.u_macro/wd_in[72]``
   * - +12.9
     - register
     - register
     - ``u_mac_array.g_lane[21].u_lane.bias[16]$_DFFE_PP_/QN``
     - ``u_mac_array.g_lane[21].u_lane.shadow[11]$_DFFE_PP_/SI``
   * - +13.0
     - register
     - register
     - ``u_bcast.g_group[6].skid[29]$_DFFE_PP_/QN``
     - ``u_bcast.g_group[6].row_reg[29]$_DFF_P_/D``
   * - +13.3
     - register
     - register
     - ``u_bcast.g_group[6].skid[16]$_DFFE_PP_/QN``
     - ``u_bcast.g_group[6].row_reg[16]$_DFF_P_/D``
   * - +13.3
     - register
     - register
     - ``u_mel_in.fifo[9][20]$_DFFE_PP_/QN``
     - ``u_mel_in.fifo[14][51]$_DFFE_PP_/SI``
   * - +13.4
     - register
     - register
     - ``u_mac_array.g_lane[28].u_lane.acc_low[0]$_DFF_P_/QN``
     - ``u_mac_array.g_lane[28].u_lane.shadow[0]$_DFFE_PP_/D``
   * - +13.5
     - register
     - register
     - ``u_bcast.front_strobe$_SDFF_PP0_/QN``
     - ``u_bcast.g_group[6].ctl4_last$_DFF_P_/SI``
   * - +13.5
     - register
     - register
     - ``u_wgt_load.wgt_wr_data[104]$_DFFE_PP_/QN``
     - ``u_wgt_load.wgt_wr_data[82]$_DFFE_PP_/SI``
   * - +13.6
     - register
     - register
     - ``u_mel_in.fifo[10][20]$_DFFE_PP_/QN``
     - ``u_mel_in.fifo[15][51]$_DFFE_PP_/SI``

What limits each group
----------------------

Register to register (+65.2 ps) is the requantizer. Stage 1 multiplies the
26-bit accumulator copy by one byte of the 16-bit scale, 23 cells deep
through a carry chain of full adders, and stage 3 (rounding, saturation,
leaky ReLU and residual) is within a picosecond of it. The path stays inside
25 um and the wires take 4% of it, so it is logic depth alone. Of the 330
endpoints within 50 ps of it, 206 are in the four requantizers and 112 in
the lanes.

Lane groups to lanes (+68.9 ps) is the 8x8 product of each lane. Synthesis
shares the recoding of a lane group's activation between the four lanes of
the group (lanes 24 to 27 here), so two cells near the start of the path
drive 17 loads each and take 171 ps of the 859 ps data path. The rest is
ten full adders. Again the wire share is 5% and the path spans 20 um.

Into the lane groups (+243.4 ps) is where the broadcast byte and the
256-bit weight row arrive. Its worst path is the skid load from the
scheduler, 96 um long with a wire share of 26%. The weight row itself,
from the read registers in the west macro channel to a lane group register
about 65 um away, keeps +349 ps. The byte select keeps +263 ps and the two
broadcast register stages more than 780 ps. The replicated register stages
of the broadcast tree (see the specification, section Pipeline) have
absorbed the distance across the 84 um macros, so the known risk is not
what limits the clock today.

SRAM reads keep +575 ps. The read data goes through at most three cells
into its read or skid register, so even 79 um of travel costs little.
Writes into an SRAM (+98.7 ps) end at the history write data. The
write-back select ``u_post.wb_req`` reaches it through a chain of nine
buffers and inverters, most of them from timing repair, and three hold
cells sit at the macro pin, so 13 of the 16 cells on the path are buffers.

The worst input port (+67.8 ps) is ``wgt_tvalid`` into the 256-bit row
assembly of the weight loader. It carries a fanout of 47 on one buffer and
a hold cell of 79.6 ps that hold repair put there. The worst output port is
a scan output (+138.1 ps), whose last flop lies 223 um of travel from the
pin and which the functional constraints time against half a period. The
worst PCM output keeps +258 ps.

The global stall keeps +187.5 ps at SS over 118 um, with a wire share of
19%, as ``make stall-slack`` reports.

Hold at FF is +11.0 ps at worst, and 22,653 register endpoints (data and
scan inputs counted apart) lie within 50 ps of it. The worst hold paths are
scan inputs stitched to a neighbouring flop and the weight write data into
the weight SRAMs (+12.1 ps, 38% wire over 89 um), where the same data fans
out to four macros.

.. code-block:: text

   paths: ss: register to register +65.2 ps, 330 endpoints within 50 ps, depth 23 (4 buffers), data path 859.0 ps, 821.4 ps with ideal wires, wire share 4%, travel 25 um
   paths: ss: lane groups to lanes +68.9 ps, 88 endpoints within 50 ps, depth 17 (3 buffers), data path 858.9 ps, 812.6 ps with ideal wires, wire share 5%, travel 20 um
   paths: ss: into the lane groups +243.4 ps, 106 endpoints within 50 ps, depth 12 (5 buffers), data path 688.3 ps, 512.6 ps with ideal wires, wire share 26%, travel 96 um
      47   30.8   31.5   36.2  980.2 v rebuffer3777/Y (BUFx12f_ASAP7_75t_L)
       1    1.3   20.7   42.4 1022.6 v _077266_/Y (AO32x1_ASAP7_75t_L)
       1    0.7   27.9   79.6 1102.2 v hold6078/Y (HB4xp67_ASAP7_75t_L)
                  27.9    0.1 1102.3 v u_wgt_load.wgt_wr_data[227]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
   paths: ff: register to register +11.0 ps, 22653 endpoints within 50 ps, depth 0 (0 buffers), data path 34.2 ps, 30.7 ps with ideal wires, wire share 10%, travel 3 um

Against sign-off
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - ``make paths``
     - ``make paths`` with sign-off's parasitics
     - sign-off, signoff-2
   * - worst setup at SS
     - +65.2 ps, requantizer
     - +69.3 ps, ``wgt_tvalid``
     - +67.2 ps, ``wgt_tvalid``
   * - worst hold at FF
     - +11.0 ps
     - +10.5 ps
     - +10.5 ps

Hold agrees with sign-off once both read the same parasitics, and the five
worst ``clk`` hold paths of sign-off's report agree to 0.6 ps. Setup differs
in two ways. Our extraction is not sign-off's, and on the requantizer path
it is 6.9 ps more pessimistic (+65.2 against +72.1 ps with sign-off's
parasitics, where sign-off reports +72.5 ps). On the weight port the port
budget counts from a register at the mean clock arrival. Our session picks
``u_mel_in.fifo[4][20]``, clocked at 240.8 ps, and sign-off's picks
``u_bcast.g_group[5].row_reg[19]``, clocked at 243.3 ps, which moves the
budget by 2.5 ps and leaves 2.1 ps between the two setup figures. The run
with sign-off's parasitics is ``make paths
PATHS_SPEF=build/signoff/vocoder/parasitics/SS.spef``. ASAP7 has one set of
extraction rules, so the SS and FF files are the same.

What we would change first if the clock had to go faster
--------------------------------------------------------

A clock 10% faster (909 ps) takes 91 ps from every setup slack, because the
port budgets are fixed in picoseconds. The register group, the lanes and
the weight port would then fail, the history write data would keep 8 ps,
and the stall, the broadcast and the weight row would keep 96 ps or more.
The paths that fail first are deep arithmetic that spans 20 to 25 um with a
wire share of 4 to 5%, so a new floorplan or a deeper broadcast tree would
gain nothing there. We would change these first, in this order:

1. Put the requantizer multiply and rounding stages and the lane multiply
   into SLVT. The specification allows 32% of the cells in SLVT and the
   layout uses 1.3%, and the RTL and the latency stay as they are.
2. Give each lane its own copy of the activation register, so that the
   recoding of each copy drives one lane rather than four. That takes the
   two fanout-17 stages (171 ps) off the lane path.
3. Register ``wgt_tvalid`` and ``wgt_tdata`` at the port before they reach
   the row assembly, so that the 550 ps budget covers one flop and the hold
   cell and the fanout of 47 leave the budgeted path.
4. If the first three are not enough, split the requantizer's stage 1 and
   the lane product into two stages each. History read to accumulator
   update is six cycles against the specification's limit of eight, and a
   requantizer stage adds one cycle to each pass's write-back.

By the same count the stall (+187.5 ps) would bind near 1.23 GHz and the
delivery into the lane groups (+243.4 ps) near 1.3 GHz.

Cells by unit
-------------

.. image:: units.png
   :width: 640
   :alt: Placed cells coloured by unit: weight loader at the north edge between the weight SRAM pairs, broadcast read registers in the two weight channels, MAC lanes in the middle band, post-processing east, history logic in the history channels, scheduler, registers and mel input west

``make unit-picture`` draws every placed standard cell of the signoff-2
layout in the colour of its unit, with the legend on the right. Registers,
SRAMs and stall flags keep their module's name (``u_mac_array.g_lane[27]``,
say), and take that unit. The stall flag copies take the scheduler's colour
wherever they sit. A cell that lost its name in synthesis takes the unit of
the nearest named cell that it feeds, followed back through buffers, and
one that feeds none (a port driver) takes the unit of the nearest named
cell that drives it. Clock tree cells, lane group clock gates, hold and
timing repair buffers and port buffers (10,802 cells) are grey. Every one of
the 56,613 placed cells got a unit or grey.

.. list-table::
   :header-rows: 1

   * - unit
     - modules
     - cells
   * - MAC lanes
     - ``u_mac_array``
     - 12,203
   * - broadcast
     - ``u_bcast``
     - 4,728
   * - scheduler and stall
     - ``u_sched``, every ``u_stall``
     - 6,318
   * - post-processing
     - ``u_post``, ``u_requant``, ``u_pcm_out``
     - 10,040
   * - history
     - ``u_hist``, ``u_hist_0`` to ``u_hist_3``
     - 2,385
   * - registers and APB
     - ``u_core_regs``, ``u_apb_regs``, ``u_cdc_handshake``, reset synchronizers
     - 4,489
   * - mel input
     - ``u_mel_in``
     - 4,299
   * - weight loader
     - ``u_wgt_load``, ``u_wgt_a0`` to ``u_wgt_b1``
     - 1,349

The weight loader sits at the north edge between the two weight SRAM pairs,
where the weight stream enters. The broadcast read registers fill the two
channels that the weight SRAMs face, and the lane group registers lie with
the lanes in the middle band and the gap between the pairs. Post-processing
spreads east towards the PCM port, the history logic fills the history
channels, and the scheduler, control registers and mel input sit west by
their ports.

What was not checked
--------------------

* The wire share is taken on the worst path of each group only. It does not
  say how far the whole group would move with ideal wires.
* The SLVT swap, the lane activation copies, the port register and the
  extra stages above are proposals. None was tried, and no speed is claimed
  for them.
* Only the functional mode was reported. The scan shift mode and TT were
  not.
* The unit picture is drawn from the final DEF. Cell names carry no module
  after synthesis, so the colour of an unnamed cell follows the rule above
  and not the RTL.
