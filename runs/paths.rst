Worst paths and the unit picture of signoff-3
=============================================

This record reads the routed layout of run signoff-3 (flow commit a4d0692,
final DEF sha1 ea7cfcb3) path by path. The power grid of signoff-3 has M5
straps at the rail ends beside the SRAMs and 2 um M8 and M9 straps every
6.25 um, and the block was placed and routed again on it, so every path
below is new. ``make paths`` times the routed database in one session a
corner: SS for setup and FF for hold, the functional constraints with
propagated clocks and their 5% derates (10% on the SRAMs, which have a
typical view only), and the hand-off extraction of the final DEF, which the
project's checks read. ``make unit-picture`` draws the placed cells coloured
by unit. To repeat the figures on a later layout, run the two targets and
paste the tables that ``scripts/report_paths.tcl`` writes beside its logs
(``paths_ss.rst`` and ``paths_ff.rst`` in ``build/checks/paths``). The text
around them is ours. The same record for signoff-2 is in the history of this
file, at commit ffbdf88.

How the figures are taken
-------------------------

The parasitics are the hand-off extraction of the final DEF
(``build/flow/views/vocoder.spef``), which OpenROAD's extractor writes with
the kit's rules in the same way as sign-off. On signoff-3 it matches
sign-off's own extraction (``parasitics/SS.spef`` of the run) line for
line apart from the date, so every slack below rests on sign-off's
parasitics. ASAP7 has one set of extraction rules, so the FF session reads
the same file.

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
----------------------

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
----------------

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

Our session and sign-off now read the same parasitics and find the same
worst paths, and two small differences remain. The port budgets start at a
register at the mean clock arrival, and our session picks
``u_hist.resid_pending[0]`` (clocked at 245.3 ps at SS) where sign-off's
picks ``u_post.scale[69]`` (243.1 ps). That moves the budget by 2.2 ps, the
data path adds 0.3 ps, and each of sign-off's five worst setup paths comes
out 2.6 to 2.7 ps lower in our session. At FF the same choice makes
``mel_tdata[26]`` 2.4 ps more optimistic (+12.8 against +10.4 ps). The hold
into ``u_wgt_b1`` differs by 0.6 ps, which lies in the clock arrival at the
SRAM's clock pin (164.3 against 164.9 ps), and the other register and SRAM
paths among sign-off's five worst hold paths agree within 0.6 ps.

Until commit 40cbe16 the checks read the router's own extraction, which on
this layout put the lane accumulator 8.7 ps, the weight port 1.5 ps and the
stall 14 ps lower than sign-off's parasitics do. It also read the hold into
``u_wgt_b1`` 3.9 ps higher (+12.4 ps), so it put ``mel_tdata[26]`` first
for hold.

What we would change first if the clock had to go faster
--------------------------------------------------------

A clock 10% faster (909 ps) takes 91 ps from every setup slack, because the
port budgets are fixed in picoseconds. On signoff-3 that fails 22
endpoints, 21 in the weight loader behind ``wgt_tvalid`` and one in the
accumulator of lane 16. The requantizer's stage 1 would keep 0.6 ps, the
lane product 7 ps, the history write data 30 ps and the scan outputs 51 ps,
and the stall and the broadcast 82 ps or more. The lane accumulator and the
requantizer are deep arithmetic (the accumulator spans 15 um with a wire
share of 3%), and the port path spends 40% of its delay in hold cells, so a
new floorplan or a deeper broadcast tree would gain nothing there. We would
change these first, in this order:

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
* The figures in the text that the tables and reports do not hold (the
  weight row, the skid load, the byte select and the broadcast stages, the
  requantizer, the worst mel input and PCM output, the endpoints by unit and
  the count at 909 ps) come from one-off queries on the same database,
  constraints and extraction as ``make paths``. The script does not write
  them.
* The figures with the router's extraction come from sessions on the same
  layout before commit 40cbe16.
* Why our session and sign-off's pick different budget registers was not
  followed further.
* The port register, the SLVT swap, the extra copies and the extra stages
  above are proposals. None was tried, and no speed is claimed for them.
* Only the functional mode was reported. The scan shift mode and TT were
  not.
* The unit picture is drawn from the final DEF. Cell names carry no module
  after synthesis, so the colour of an unnamed cell follows the rule above
  and not the RTL.
