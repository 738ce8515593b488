# Layout settings of the vocoder engine by stage (um unless named)

# Floorplan
set core_utilization 53
set die_aspect 1.4
set core_margin 2.16
set macro_halo 2.0
set weight_channel 28.0
set history_channel 20.0
set history_pair_gap 12.0
set channel_mouth 6.0
set tap_distance 25
# Port registers of each stream, in a region at its pins: edge, depth and length of the region, registers
set port_register_regions {
  wgt top 16.0 18.0 {u_wgt_load.wgt_wr_data* u_wgt_load.wgt_tready*}
  mel left 8.0 24.0 {u_mel_in.beat_data* u_mel_in.beat_last* u_mel_in.mel_in_frame* u_mel_in.mel_tready*}
  pcm right 8.0 12.0 {u_pcm_out.pcm_tdata* u_pcm_out.tvalid_q* u_pcm_out.tlast_q*}
}
# Core width and height of release 1.6, a die of 215.622 x 153.900 um: 20.3% less area than release 1.5's
# 237.114 x 168.210 um core, which was fixed at RTL freeze from the first netlist's cell area
set frozen_core {211.302 149.580}
# Layer and shape of every signal pin, as release 1.7 handed them over
set pin_places_file pin_places.tcl
set pin_layer_horizontal M4
set pin_layer_vertical M5
set signal_layer_bottom M2
set signal_layer_top M7

# Power grid
set rail_width 0.018
set strap_m5_width 0.12
set strap_m5_pitch 5.4
set strap_m5_offset 0.3
set strap_m6_width 0.288
set strap_m6_pitch 5.4
set macro_strap_m5_width 0.12
set macro_strap_m5_pitch 2.16
set macro_grid_halo 1.0
# M7 straps at the M8 pitch replace stacked vias from M6 to M9, whose V6 cuts broke the spacing rule and
# left 4.7% of static drop (run signoff-1)
set strap_m7_width 0.544
set strap_m7_pitch 6.25
# M8 and M9 at the kit's widest (2 um) and twice as dense as at first: run signoff-2 dropped most of its
# static drop in the spread from the bumps through the top straps
set strap_top_width 2.0
set strap_top_pitch 6.25
set supply_pin_layer M9

# Placement
set place_density 0.62

# Spare cells
# A control unit gets one cluster for every 150 of its control registers and at least two, the lanes'
# control one per lane group, and every 25 um square of placed logic without one gets one more. ASAP7 has
# no 2:1 mux cell, so AO22 with one of the inverters serves as one.
set spare_units {
  scheduler {u_sched}
  registers {u_core_regs u_apb_regs u_cdc_handshake u_reset_core u_reset_apb}
  mel_input {u_mel_in}
  weight_loader {u_wgt_load}
  pcm_output {u_pcm_out}
  requantizers {u_post}
  history {u_hist}
  lane_control {u_mac_array g_group}
}
set spare_data_registers {
  u_mel_in.fifo* u_mel_in.mel_wr_data* u_mel_in.beat_data* u_core_regs.desc* u_pcm_out.store*
  u_pcm_out.pcm_tdata* u_wgt_load.wgt_wr_data* u_hist.resid_word* u_hist.read_reg* u_hist.skid*
  u_apb_regs.apb_prdata* u_apb_regs.request_wdata* u_cdc_handshake.access_wdata*
  u_cdc_handshake.response_rdata* u_post.scale* u_post.acc_0* u_post.serial_value* u_post.low_half*
  u_post.g_requant* u_mac_array.*shadow* u_mac_array.*bias* u_mac_array.*product* u_mac_array.*acc_*
}
set spare_registers_per_cluster 150
set spare_unit_clusters_min 2
set spare_unit_clusters {lane_control 8}
set spare_grid 25.0
set spare_grid_min_cells 100
# Every placed logic cell must lie within this Manhattan distance of a cluster's tie cell
set spare_reach 80
set spare_cluster {
  INVx2_ASAP7_75t_L 2
  NAND2x1_ASAP7_75t_L 2
  NOR2x1_ASAP7_75t_L 2
  AOI21x1_ASAP7_75t_L 1
  OAI21x1_ASAP7_75t_L 1
  AOI22x1_ASAP7_75t_L 1
  OAI22x1_ASAP7_75t_L 1
  AO22x1_ASAP7_75t_L 1
  XOR2x1_ASAP7_75t_L 1
  SDFHx1_ASAP7_75t_L 2
}
set spare_tie TIELOx1_ASAP7_75t_L
set spare_cluster_rows 3
set spare_bin 2.7
set spare_search_step 1.08
set spare_search_radius 8.0
# A register that a metal-only change adds takes its clock from a leaf net within this distance, and a
# patch net longer than spare_reach passes through a pair of spare inverters
set eco_clock_reach 25
set eco_relay_master INVx2_ASAP7_75t_L
# Hold slack (ps) that the new paths of a metal-only change keep with estimated wires
set eco_hold_margin 10
set revision_instance u_revision
set revision_bits 16

# Scan
set scan_chains_core 15
set scan_chains_apb 1
set scan_chain_limit 780
# The leaves drive SE pins. The levels above them span the die, where a net to 32 leaf buffers left 313 ps
# of slew at SS against the kit's 320, so they drive fewer buffers each, and stronger ones.
set scan_enable_fanout 32
set scan_enable_trunk_fanout 8
set scan_enable_leaf_buffer BUFx4_ASAP7_75t_L
set scan_enable_trunk_buffer BUFx12f_ASAP7_75t_L
set asynchronous_inputs {rst_n presetn}

# Clock tree
# Clock wires are estimated as M5, where the platform's default is a far more resistive average.
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 50
set clock_sink_cluster 24
set clock_insertion_limit 350
set clock_skew_limit 80
set macro_clock_pin clk
set macro_clock_buffer BUFx12f_ASAP7_75t_L
set macro_clock_gate ICGx5_ASAP7_75t_L
# The chip top balances clk against the mean arrival at the block's registers that release 1.7 handed over
# (ps, SS and FF). A buffer ahead of the tree's root makes up what a faster tree lacks, and the one that
# lands nearest at both corners is kept. Extraction reads the mean about 5 ps earlier than the tree stage's
# placement estimate.
set clock_mean_target {slow 238.8 fast 143.9}
set clock_mean_offset -5.0
set clock_latency_buffers {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# Timing repair (ps)
set setup_margin 15
set hold_margin 15
# Extracted wires into the SRAM pins come out slower than estimated, so their hold repair aims further
set macro_hold_uncertainty 18
# Delay cells, barred from logic with the other fractional drives, serve hold repair alone
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# Routing
set clock_layer_bottom M4
set route_adjustment 0.2
# M6 and M7 carry no cell pins, so they give up fewer tracks. Each trial at 0.2 ended with an edge or two
# one track over on M6 where a gcell straddles an SRAM's edge, with free tracks there (runs c2 and h2).
set route_adjustment_upper_layers {M6 M7}
set route_adjustment_upper 0.1
set route_iterations 100

# Fill
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# Layout of its own
# A second layout of the same netlist names a file beside this one whose settings replace these.
if {[info exists ::env(LAYOUT_SETTINGS)] && $::env(LAYOUT_SETTINGS) ne ""} {
  source [file join [file dirname [info script]] $::env(LAYOUT_SETTINGS)]
}
