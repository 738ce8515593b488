# Layout settings of the tall layout, read after flow/settings.tcl and replacing what they name (um unless named)

# Floorplan
# The landscape die turned, in whole sites and rows: a die of 153.900 x 215.730 um (33,201 um2, height to
# width 1.402), with the landscape layout's core margin.
set frozen_core {149.580 211.410}
set die_aspect 1.4
# West to east: the history column, the lane strip, and the weight stack of two columns facing one channel.
# The control strip runs the full width above them.
set history_column west
set weight_channel 28.0
set weight_pair_gap 0.0
set channel_mouth 6.0
# Port registers of each stream, in a region at its pins: edge, depth and length of the region, registers
set port_register_regions {
  wgt right 16.0 18.0 {u_wgt_load.wgt_wr_data* u_wgt_load.wgt_tready*}
  mel top 8.0 24.0 {u_mel_in.beat_data* u_mel_in.beat_last* u_mel_in.mel_in_frame* u_mel_in.mel_tready*}
  pcm bottom 8.0 12.0 {u_pcm_out.pcm_tdata* u_pcm_out.tvalid_q* u_pcm_out.tlast_q*}
}
# Pins by interface: edge, where the interface's span is centred, and its ports in order, south to north on
# a side edge and west to east on the north and south edges. A bus runs from bit 0.
set pin_interfaces {
  wgt right control_strip {wgt_tvalid wgt_tready wgt_tlast wgt_tdata}
  mel top mel_region {mel_tvalid mel_tready mel_tlast mel_tdata}
  apb top apb_span {pclk presetn apb_psel apb_penable apb_pwrite apb_pready apb_pslverr apb_paddr apb_pwdata apb_prdata}
  pcm bottom lane_strip {pcm_tvalid pcm_tready pcm_tlast pcm_tdata}
  clock left core_middle {clk rst_n}
  scan_input left below_clock {scan_en scan_in}
  scan_output left above_clock {scan_out}
}
set pin_pitch 0.096
set pin_gap 4.0
# Pin shapes as the landscape layout has them: 84 nm deep, one track wide
set pin_depth 0.084
set pin_width 0.024

# Clock tree
# The tall layout is its slot's first, so its mean arrival is measured and not held to a target.
set clock_mean_target {}
