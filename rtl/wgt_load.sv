// Weight packet loader. Outside a run every beat is taken and dropped. In a
// run the header waits in the row register until the scheduler has planned
// its pass and the pass's bank is free, and is then checked against the plan.
// The data beats follow two to a row, weight rows first and then the bias and
// scale rows at 506 to 511, and the bank is marked full after the last row.
module wgt_load
  import vocoder_pkg::*;
(
  input  logic                     clk,
  input  logic                     port_reset_n,
  input  logic                     reset_n,

  input  logic [127:0]             wgt_tdata,
  input  logic                     wgt_tvalid,
  input  logic                     wgt_tlast,
  output logic                     wgt_tready,

  input  logic                     run_active,
  input  logic                     run_clear,
  input  descriptor_t [LAYERS-1:0] desc,

  input  logic                     load_valid,
  input  logic [3:0]               load_layer,
  output logic                     load_taken,
  output logic [1:0]               bank_full,
  input  logic [1:0]               bank_release,

  output logic                     wgt_wr_en,
  output logic                     wgt_wr_bank,
  output logic [8:0]               wgt_wr_row,
  output logic [255:0]             wgt_wr_data,

  output logic                     err_header,
  output logic                     wgt_in_packet
);

  typedef enum logic [1:0] {
    HEADER,
    CHECK,
    DATA
  } phase_t;

  localparam logic [8:0] LAST_ROW = 9'd511;

  phase_t      phase;
  phase_t      phase_next;
  logic        halted;
  logic        transfer;
  logic        take;

  logic        header_last;
  logic [8:0]  plan_rows;
  logic [8:0]  header_rows;
  logic        header_match;
  logic        plan_checked;
  logic        plan_match;
  logic        header_error;
  logic        header_accept;

  logic        half;
  logic [8:0]  row;
  logic [8:0]  row_next;
  logic [8:0]  last_weight_row;
  logic        expect_last;
  logic        last_error;
  logic        row_done;
  logic        packet_done;

  logic [15:0] seq;
  logic        first_pending;
  logic        bank;
  logic        wr_last;

  logic        open_port;

  assign transfer = wgt_tvalid && wgt_tready;
  assign open_port = wgt_tready && run_active && !halted;
  assign take = transfer && run_active && !halted;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      wgt_in_packet <= 1'b0;
    end else if (transfer) begin
      wgt_in_packet <= !wgt_tlast;
    end
  end

  // Header check against the plan
  assign plan_rows = desc[load_layer].rows;
  assign header_rows = wgt_wr_data[24:16];
  assign header_match = (wgt_wr_data[3:0] == load_layer)
                     && (wgt_wr_data[24:16] == plan_rows)
                     && (wgt_wr_data[47:32] == seq)
                     && (wgt_wr_data[48] == first_pending);

  // The comparison is registered first, because load_layer and the descriptor
  // select come from the far side of the block. The plan entry cannot change
  // before this loader takes it, so the registered result still applies.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      plan_checked <= 1'b0;
    end else begin
      plan_checked <= (phase == CHECK) && load_valid;
    end
  end

  always_ff @(posedge clk) begin
    plan_match <= header_match;
  end

  assign header_error = run_active && !halted && (phase == CHECK)
                     && (header_last || (plan_checked && !plan_match));
  assign header_accept = run_active && !halted && (phase == CHECK) && !header_last
                      && plan_checked && plan_match && !bank_full[seq[0]];

  // Data beats
  assign expect_last = (row == LAST_ROW) && half;
  assign last_error = take && (phase == DATA) && (wgt_tlast != expect_last);
  assign row_done = take && (phase == DATA) && half;
  assign packet_done = row_done && wgt_tlast && expect_last;
  assign row_next = (row == last_weight_row) ? 9'(BIAS_ROW) : row + 9'd1;

  always_comb begin
    phase_next = phase;
    if (run_clear) begin
      phase_next = HEADER;
    end
    if (take && (phase == HEADER)) begin
      phase_next = CHECK;
    end
    if (header_accept) begin
      phase_next = DATA;
    end
    if (packet_done) begin
      phase_next = HEADER;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      phase <= HEADER;
      halted <= 1'b0;
      err_header <= 1'b0;
      load_taken <= 1'b0;
    end else begin
      phase <= phase_next;
      halted <= (halted && !run_clear) || header_error || last_error;
      err_header <= header_error || last_error;
      load_taken <= header_accept;
    end
  end

  // The port stops only while a header waits for its check.
  always_ff @(posedge clk) begin
    if (!port_reset_n) begin
      wgt_tready <= 1'b0;
    end else begin
      wgt_tready <= !run_active || (phase_next != CHECK);
    end
  end

  // Packet and sequence state. A header can arrive in the cycle that START
  // clears the run state, so the updates of a beat come after the clear.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      seq <= '0;
      first_pending <= 1'b1;
      half <= 1'b0;
    end else begin
      if (run_clear) begin
        seq <= '0;
        first_pending <= 1'b1;
        half <= 1'b0;
      end
      if (header_accept) begin
        seq <= seq + 16'd1;
        first_pending <= 1'b0;
      end
      if (take && (phase == DATA)) begin
        half <= !half;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take && (phase == HEADER)) begin
      header_last <= wgt_tlast;
    end
    if (header_accept) begin
      bank <= seq[0];
      row <= (header_rows == 9'd0) ? 9'(BIAS_ROW) : 9'd0;
      last_weight_row <= header_rows - 9'd1;
    end else if (row_done) begin
      row <= row_next;
    end
  end

  // Row register, also holding the header while it is checked
  // The lower half loads in every cycle in which the port is open for its
  // beat, valid or not, so that wgt_tvalid drives no wide enable. A beat
  // without valid leaves the half loading, and the valid one that follows
  // overwrites it before the half is read. The upper half is read only in
  // the cycle after its beat is taken, by the row write, so it loads every
  // beat that the port shows and needs no enable at all.
  always_ff @(posedge clk) begin
    if (open_port && ((phase == HEADER) || ((phase == DATA) && !half))) begin
      wgt_wr_data[127:0] <= wgt_tdata;
    end
  end

  always_ff @(posedge clk) begin
    wgt_wr_data[255:128] <= wgt_tdata;
  end

  // Bank write
  always_ff @(posedge clk) begin
    if (!reset_n || run_clear) begin
      wgt_wr_en <= 1'b0;
    end else begin
      wgt_wr_en <= row_done && !last_error;
    end
  end

  // Address of the row write, read only with wgt_wr_en, so it loads without
  // waiting for wgt_tvalid like the upper half of the row
  always_ff @(posedge clk) begin
    if (open_port && (phase == DATA) && half) begin
      wgt_wr_bank <= bank;
      wgt_wr_row <= row;
      wr_last <= wgt_tlast && expect_last;
    end
  end

  // A bank counts as full from the cycle after its last row is written, so
  // the scheduler never reads a row in the cycle it is written.
  always_ff @(posedge clk) begin
    if (!reset_n || run_clear) begin
      bank_full <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (wgt_wr_en && wr_last && (wgt_wr_bank == b[0])) begin
          bank_full[b] <= 1'b1;
        end else if (bank_release[b]) begin
          bank_full[b] <= 1'b0;
        end
      end
    end
  end

endmodule
