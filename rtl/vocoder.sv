// Vocoder engine top: periphery, compute core, SRAM macros and clock gates
module vocoder
  import vocoder_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  input  logic [127:0] wgt_tdata,
  input  logic         wgt_tvalid,
  input  logic         wgt_tlast,
  output logic         wgt_tready,

  input  logic [31:0]  mel_tdata,
  input  logic         mel_tvalid,
  input  logic         mel_tlast,
  output logic         mel_tready,

  output logic [15:0]  pcm_tdata,
  output logic         pcm_tvalid,
  output logic         pcm_tlast,
  input  logic         pcm_tready,

  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int GROUPS = LANES / 4;

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

  // Resets
  logic core_port_reset_n;
  logic core_reset_n;
  logic apb_port_reset_n;
  logic apb_reset_n;

  reset_sync u_reset_core (
    .clk          (clk),
    .rst_n_in     (rst_n),
    .port_reset_n (core_port_reset_n),
    .reset_n      (core_reset_n)
  );

  reset_sync u_reset_apb (
    .clk          (pclk),
    .rst_n_in     (presetn),
    .port_reset_n (apb_port_reset_n),
    .reset_n      (apb_reset_n)
  );

  // Registers
  logic        request;
  logic        request_write;
  logic [9:0]  request_addr;
  logic [31:0] request_wdata;
  logic        acknowledge;
  logic [31:0] response_rdata;
  logic        access_valid;
  logic        access_write;
  logic [9:0]  access_addr;
  logic [31:0] access_wdata;
  logic [31:0] access_rdata;

  apb_regs u_apb_regs (
    .pclk           (pclk),
    .port_reset_n   (apb_port_reset_n),
    .reset_n        (apb_reset_n),
    .apb_paddr      (apb_paddr),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .core_reset_n   (core_reset_n),
    .request        (request),
    .request_write  (request_write),
    .request_addr   (request_addr),
    .request_wdata  (request_wdata),
    .acknowledge    (acknowledge),
    .response_rdata (response_rdata)
  );

  cdc_handshake u_cdc_handshake (
    .clk            (clk),
    .reset_n        (core_reset_n),
    .request        (request),
    .request_write  (request_write),
    .request_addr   (request_addr),
    .request_wdata  (request_wdata),
    .acknowledge    (acknowledge),
    .response_rdata (response_rdata),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_addr    (access_addr),
    .access_wdata   (access_wdata),
    .access_rdata   (access_rdata)
  );

  descriptor_t [LAYERS-1:0] desc;
  logic [3:0]               last_layer;
  logic [12:0]              frame_samples;
  logic                     run_active;
  logic                     run_clear;
  logic                     wgt_in_packet;
  logic                     mel_in_frame;
  logic                     err_header;
  logic                     err_mel_len;
  logic                     err_schedule;
  logic                     frame_accepted;
  logic                     pass_done;
  logic                     sample_sent;

  core_regs u_core_regs (
    .clk            (clk),
    .reset_n        (core_reset_n),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_addr    (access_addr),
    .access_wdata   (access_wdata),
    .access_rdata   (access_rdata),
    .desc           (desc),
    .last_layer     (last_layer),
    .frame_samples  (frame_samples),
    .run_active     (run_active),
    .run_clear      (run_clear),
    .wgt_in_packet  (wgt_in_packet),
    .mel_in_frame   (mel_in_frame),
    .err_header     (err_header),
    .err_mel_len    (err_mel_len),
    .err_schedule   (err_schedule),
    .frame_accepted (frame_accepted),
    .pass_done      (pass_done),
    .sample_sent    (sample_sent),
    .pcm_valid      (pcm_tvalid),
    .pcm_ready      (pcm_tready)
  );

  // Stream inputs
  logic [15:0]  mel_room_frames;
  logic [15:0]  mel_frames_copied;
  logic         mel_wr_req;
  logic [7:0]   mel_wr_addr;
  logic [1:0]   mel_wr_sram;
  logic [63:0]  mel_wr_data;
  logic         mel_wr_grant;

  mel_in u_mel_in (
    .clk               (clk),
    .port_reset_n      (core_port_reset_n),
    .reset_n           (core_reset_n),
    .mel_tdata         (mel_tdata),
    .mel_tvalid        (mel_tvalid),
    .mel_tlast         (mel_tlast),
    .mel_tready        (mel_tready),
    .run_active        (run_active),
    .run_clear         (run_clear),
    .layer0            (desc[0]),
    .mel_room_frames   (mel_room_frames),
    .mel_frames_copied (mel_frames_copied),
    .mel_wr_req        (mel_wr_req),
    .mel_wr_addr       (mel_wr_addr),
    .mel_wr_sram       (mel_wr_sram),
    .mel_wr_data       (mel_wr_data),
    .mel_wr_grant      (mel_wr_grant),
    .err_mel_len       (err_mel_len),
    .mel_in_frame      (mel_in_frame),
    .frame_accepted    (frame_accepted)
  );

  logic         load_valid;
  logic [3:0]   load_layer;
  logic         load_taken;
  logic [1:0]   bank_full;
  logic [1:0]   bank_release;
  logic         wgt_wr_en;
  logic         wgt_wr_bank;
  logic [8:0]   wgt_wr_row;
  logic [255:0] wgt_wr_data;

  wgt_load u_wgt_load (
    .clk           (clk),
    .port_reset_n  (core_port_reset_n),
    .reset_n       (core_reset_n),
    .wgt_tdata     (wgt_tdata),
    .wgt_tvalid    (wgt_tvalid),
    .wgt_tlast     (wgt_tlast),
    .wgt_tready    (wgt_tready),
    .run_active    (run_active),
    .run_clear     (run_clear),
    .desc          (desc),
    .load_valid    (load_valid),
    .load_layer    (load_layer),
    .load_taken    (load_taken),
    .bank_full     (bank_full),
    .bank_release  (bank_release),
    .wgt_wr_en     (wgt_wr_en),
    .wgt_wr_bank   (wgt_wr_bank),
    .wgt_wr_row    (wgt_wr_row),
    .wgt_wr_data   (wgt_wr_data),
    .err_header    (err_header),
    .wgt_in_packet (wgt_in_packet)
  );

  // Stall flags
  logic       prefetch_empty_next;
  logic       pcm_almost_full_next;
  logic       shadow_hold_next;
  logic       pass_pcm;
  logic [2:0] flag_next;

  assign flag_next = {shadow_hold_next, pass_pcm && pcm_almost_full_next, prefetch_empty_next};

  // Scheduler
  logic        shadow_free_next;
  logic        pass_start;
  logic        pass_bank;
  logic        pass_time_parallel;
  logic        pass_relu;
  logic        pass_resid;
  logic [5:0]  pass_shift;
  logic [5:0]  pass_outs;
  logic [7:0]  out_base;
  logic [7:0]  out_mask;
  logic [7:0]  out_step;
  logic [7:0]  in_base;
  logic [7:0]  in_mask;
  logic [7:0]  in_step;
  logic        request_valid;
  logic [1:0]  request_sram;
  logic [7:0]  request_entry;
  logic        request_zero;
  logic        request_take;
  logic        f1_valid;
  logic [2:0]  f1_byte;
  logic        f1_pop;
  logic        f1_first;
  logic        f1_last;
  logic        f1_load;
  logic        read_front;
  logic        read_fill;
  logic [8:0]  read_row;
  logic [3:0]  bias_load;
  logic [1:0]  scale_load;
  logic        front_active;
  logic        capture;
  logic        post_busy;

  sched u_sched (
    .clk                (clk),
    .reset_n            (core_reset_n),
    .run_active         (run_active),
    .run_clear          (run_clear),
    .desc               (desc),
    .last_layer         (last_layer),
    .flag_next          (flag_next),
    .shadow_free_next   (shadow_free_next),
    .shadow_hold_next   (shadow_hold_next),
    .load_valid         (load_valid),
    .load_layer         (load_layer),
    .load_taken         (load_taken),
    .bank_full          (bank_full),
    .bank_release       (bank_release),
    .mel_frames_copied  (mel_frames_copied),
    .mel_room_frames    (mel_room_frames),
    .pass_done          (pass_done),
    .err_schedule       (err_schedule),
    .pass_start         (pass_start),
    .pass_bank          (pass_bank),
    .pass_time_parallel (pass_time_parallel),
    .pass_pcm           (pass_pcm),
    .pass_relu          (pass_relu),
    .pass_resid         (pass_resid),
    .pass_shift         (pass_shift),
    .pass_outs          (pass_outs),
    .out_base           (out_base),
    .out_mask           (out_mask),
    .out_step           (out_step),
    .in_base            (in_base),
    .in_mask            (in_mask),
    .in_step            (in_step),
    .request_valid      (request_valid),
    .request_sram       (request_sram),
    .request_addr       (request_entry),
    .request_zero       (request_zero),
    .request_take       (request_take),
    .f1_valid           (f1_valid),
    .f1_byte            (f1_byte),
    .f1_pop             (f1_pop),
    .f1_first           (f1_first),
    .f1_last            (f1_last),
    .f1_load            (f1_load),
    .read_front         (read_front),
    .read_fill          (read_fill),
    .read_row           (read_row),
    .bias_load          (bias_load),
    .scale_load         (scale_load),
    .front_active       (front_active),
    .capture            (capture),
    .post_busy          (post_busy)
  );

  // History store
  logic             ctl2_valid;
  logic             ctl2_pop;
  logic [63:0]      head_word;
  logic             head_zero;
  logic             wb_req;
  logic [1:0]       wb_sram;
  logic [7:0]       wb_addr;
  logic [63:0]      wb_data;
  logic             resid_fetch;
  logic [7:0]       resid_addr;
  logic [3:0][63:0] resid_word;
  logic             resid_valid;
  logic [3:0]       hist_ce;
  logic [3:0]       hist_we;
  logic [3:0][7:0]  hist_addr;
  logic [3:0][63:0] hist_wdata;
  logic [3:0][63:0] hist_rdata;

  hist u_hist (
    .clk                 (clk),
    .reset_n             (core_reset_n),
    .run_clear           (run_clear),
    .flag_next           (flag_next),
    .request_valid       (request_valid),
    .request_sram        (request_sram),
    .request_addr        (request_entry),
    .request_zero        (request_zero),
    .request_take        (request_take),
    .f1_valid            (f1_valid),
    .ctl2_valid          (ctl2_valid),
    .ctl2_pop            (ctl2_pop),
    .head_word           (head_word),
    .head_zero           (head_zero),
    .prefetch_empty_next (prefetch_empty_next),
    .wb_req              (wb_req),
    .wb_sram             (wb_sram),
    .wb_addr             (wb_addr),
    .wb_data             (wb_data),
    .mel_wr_req          (mel_wr_req),
    .mel_wr_sram         (mel_wr_sram),
    .mel_wr_addr         (mel_wr_addr),
    .mel_wr_data         (mel_wr_data),
    .mel_wr_grant        (mel_wr_grant),
    .resid_fetch         (resid_fetch),
    .resid_addr          (resid_addr),
    .resid_word          (resid_word),
    .resid_valid         (resid_valid),
    .hist_ce             (hist_ce),
    .hist_we             (hist_we),
    .hist_addr           (hist_addr),
    .hist_wdata          (hist_wdata),
    .hist_rdata          (hist_rdata)
  );

  sram_256x64 u_hist_0 (
    .clk         (clk),
    .test_enable (scan_en),
    .ce          (hist_ce[0]),
    .we          (hist_we[0]),
    .addr        (hist_addr[0]),
    .wdata       (hist_wdata[0]),
    .rdata       (hist_rdata[0])
  );

  sram_256x64 u_hist_1 (
    .clk         (clk),
    .test_enable (scan_en),
    .ce          (hist_ce[1]),
    .we          (hist_we[1]),
    .addr        (hist_addr[1]),
    .wdata       (hist_wdata[1]),
    .rdata       (hist_rdata[1])
  );

  sram_256x64 u_hist_2 (
    .clk         (clk),
    .test_enable (scan_en),
    .ce          (hist_ce[2]),
    .we          (hist_we[2]),
    .addr        (hist_addr[2]),
    .wdata       (hist_wdata[2]),
    .rdata       (hist_rdata[2])
  );

  sram_256x64 u_hist_3 (
    .clk         (clk),
    .test_enable (scan_en),
    .ce          (hist_ce[3]),
    .we          (hist_we[3]),
    .addr        (hist_addr[3]),
    .wdata       (hist_wdata[3]),
    .rdata       (hist_rdata[3])
  );

  // Lane group clocks
  logic [GROUPS-1:0] gated_clk;
  logic [GROUPS-1:0] group_en;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic group_stall;

    stall_flag u_stall (
      .clk       (clk),
      .clear     (!core_reset_n || run_clear),
      .flag_next (flag_next),
      .stall     (group_stall)
    );

    assign group_en[g] = front_active && !group_stall;

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (group_en[g]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk[g])
    );
  end

  // Weight banks and broadcast
  logic [3:0]              wgt_ce;
  logic [3:0]              wgt_we;
  logic [3:0][7:0]         wgt_addr;
  logic [255:0]            wgt_wdata;
  logic [3:0][255:0]       wgt_rdata;
  logic [GROUPS-1:0][7:0]  lane_activation;
  logic [LANES-1:0][7:0]   lane_weight;
  logic [GROUPS-1:0]       lane_first;
  logic [GROUPS-1:0]       lane_last;
  logic [255:0]            row_data;

  bcast #(
    .LANES (LANES)
  ) u_bcast (
    .clk             (clk),
    .reset_n         (core_reset_n),
    .run_clear       (run_clear),
    .flag_next       (flag_next),
    .gated_clk       (gated_clk),
    .group_en        (group_en),
    .time_parallel   (pass_time_parallel),
    .pass_bank       (pass_bank),
    .f1_valid        (f1_valid),
    .f1_byte         (f1_byte),
    .f1_pop          (f1_pop),
    .f1_first        (f1_first),
    .f1_last         (f1_last),
    .f1_load         (f1_load),
    .head_word       (head_word),
    .head_zero       (head_zero),
    .ctl2_valid      (ctl2_valid),
    .ctl2_pop        (ctl2_pop),
    .read_front      (read_front),
    .read_fill       (read_fill),
    .read_row        (read_row),
    .wgt_wr_en       (wgt_wr_en),
    .wgt_wr_bank     (wgt_wr_bank),
    .wgt_wr_row      (wgt_wr_row),
    .wgt_wr_data     (wgt_wr_data),
    .wgt_ce          (wgt_ce),
    .wgt_we          (wgt_we),
    .wgt_addr        (wgt_addr),
    .wgt_wdata       (wgt_wdata),
    .wgt_rdata       (wgt_rdata),
    .lane_activation (lane_activation),
    .lane_weight     (lane_weight),
    .lane_first      (lane_first),
    .lane_last       (lane_last),
    .row_data        (row_data)
  );

  sram_256x256 u_wgt_a0 (
    .clk         (clk),
    .test_enable (scan_en),
    .ce          (wgt_ce[0]),
    .we          (wgt_we[0]),
    .addr        (wgt_addr[0]),
    .wdata       (wgt_wdata),
    .rdata       (wgt_rdata[0])
  );

  sram_256x256 u_wgt_a1 (
    .clk         (clk),
    .test_enable (scan_en),
    .ce          (wgt_ce[1]),
    .we          (wgt_we[1]),
    .addr        (wgt_addr[1]),
    .wdata       (wgt_wdata),
    .rdata       (wgt_rdata[1])
  );

  sram_256x256 u_wgt_b0 (
    .clk         (clk),
    .test_enable (scan_en),
    .ce          (wgt_ce[2]),
    .we          (wgt_we[2]),
    .addr        (wgt_addr[2]),
    .wdata       (wgt_wdata),
    .rdata       (wgt_rdata[2])
  );

  sram_256x256 u_wgt_b1 (
    .clk         (clk),
    .test_enable (scan_en),
    .ce          (wgt_ce[3]),
    .we          (wgt_we[3]),
    .addr        (wgt_addr[3]),
    .wdata       (wgt_wdata),
    .rdata       (wgt_rdata[3])
  );

  // MAC array
  logic [LANES-1:0][25:0] shadow;

  mac_array #(
    .LANES (LANES)
  ) u_mac_array (
    .clk        (clk),
    .gated_clk  (gated_clk),
    .activation (lane_activation),
    .weight     (lane_weight),
    .first      (lane_first),
    .last       (lane_last),
    .bias_load  (bias_load),
    .row_data   (row_data),
    .shadow     (shadow)
  );

  // Post-processing and PCM output
  logic        pcm_valid;
  logic [15:0] pcm_data;
  logic        pcm_fifo_pop;

  post #(
    .LANES (LANES)
  ) u_post (
    .clk                (clk),
    .reset_n            (core_reset_n),
    .run_clear          (run_clear),
    .pass_start         (pass_start),
    .pass_pcm           (pass_pcm),
    .pass_relu          (pass_relu),
    .pass_resid         (pass_resid),
    .pass_shift         (pass_shift),
    .pass_outs          (pass_outs),
    .out_base           (out_base),
    .out_mask           (out_mask),
    .out_step           (out_step),
    .in_base            (in_base),
    .in_mask            (in_mask),
    .in_step            (in_step),
    .capture            (capture),
    .shadow             (shadow),
    .row_data           (row_data),
    .scale_load         (scale_load),
    .shadow_free_next   (shadow_free_next),
    .busy               (post_busy),
    .resid_fetch        (resid_fetch),
    .resid_addr         (resid_addr),
    .resid_word         (resid_word),
    .resid_valid        (resid_valid),
    .wb_req             (wb_req),
    .wb_sram            (wb_sram),
    .wb_addr            (wb_addr),
    .wb_data            (wb_data),
    .pcm_valid          (pcm_valid),
    .pcm_data           (pcm_data),
    .pcm_fifo_pop       (pcm_fifo_pop)
  );

  pcm_out u_pcm_out (
    .clk              (clk),
    .port_reset_n     (core_port_reset_n),
    .reset_n          (core_reset_n),
    .run_clear        (run_clear),
    .frame_samples    (frame_samples),
    .in_valid         (pcm_valid),
    .in_data          (pcm_data),
    .fifo_pop         (pcm_fifo_pop),
    .almost_full_next (pcm_almost_full_next),
    .sample_sent      (sample_sent),
    .pcm_tdata        (pcm_tdata),
    .pcm_tvalid       (pcm_tvalid),
    .pcm_tlast        (pcm_tlast),
    .pcm_tready       (pcm_tready)
  );

endmodule
