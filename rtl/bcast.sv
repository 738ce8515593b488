// Broadcast and weight row path
//
// The byte of each cycle is picked from the head history word and sent
// through two register stages, four copies and then one per lane group. The
// weight row goes from the active bank's read register to a row register at
// each lane group. When a row lands while the read register still holds a
// row that its cycle has not yet taken, we push the older row into the
// group's skid register, and the group takes it first.
module bcast #(
  parameter int LANES = 32
) (
  input  logic                          clk,
  input  logic                          reset_n,
  input  logic                          run_clear,
  input  logic [2:0]                    flag_next,
  input  logic [LANES/4-1:0]            gated_clk,
  input  logic [LANES/4-1:0]            group_en,
  input  logic                          time_parallel,
  input  logic                          pass_bank,

  // Stage 1 control from the scheduler
  input  logic                          f1_valid,
  input  logic [2:0]                    f1_byte,
  input  logic                          f1_pop,
  input  logic                          f1_first,
  input  logic                          f1_last,
  input  logic                          f1_load,

  // History head word
  input  logic [63:0]                   head_word,
  input  logic                          head_zero,
  output logic                          ctl2_valid,
  output logic                          ctl2_pop,

  // Weight reads and the loader's writes
  input  logic                          read_front,
  input  logic                          read_fill,
  input  logic [8:0]                    read_row,
  input  logic                          wgt_wr_en,
  input  logic                          wgt_wr_bank,
  input  logic [8:0]                    wgt_wr_row,
  input  logic [255:0]                  wgt_wr_data,

  // Weight SRAM pins, index {bank, row[8]}
  output logic [3:0]                    wgt_ce,
  output logic [3:0]                    wgt_we,
  output logic [3:0][7:0]               wgt_addr,
  output logic [255:0]                  wgt_wdata,
  input  logic [3:0][255:0]             wgt_rdata,

  // Lanes
  output logic [LANES/4-1:0][7:0]       lane_activation,
  output logic [LANES-1:0][7:0]         lane_weight,
  output logic [LANES/4-1:0]            lane_first,
  output logic [LANES/4-1:0]            lane_last,
  output logic [255:0]                  row_data
);

  localparam int GROUPS = LANES / 4;

  logic clear;
  logic stall;
  logic weight_stall;

  assign clear = !reset_n || run_clear;

  stall_flag u_stall_root (
    .clk       (clk),
    .clear     (clear),
    .flag_next (flag_next),
    .stall     (stall)
  );

  stall_flag u_stall_weight (
    .clk       (clk),
    .clear     (clear),
    .flag_next (flag_next),
    .stall     (weight_stall)
  );

  // Stage 2: byte select
  logic [2:0] ctl2_byte;
  logic       ctl2_first;
  logic       ctl2_last;
  logic       ctl2_load;
  logic       ctl2_read;

  always_ff @(posedge clk) begin
    if (clear) begin
      ctl2_valid <= 1'b0;
      ctl2_pop <= 1'b0;
      ctl2_first <= 1'b0;
      ctl2_last <= 1'b0;
      ctl2_load <= 1'b0;
      ctl2_read <= 1'b0;
    end else if (!stall) begin
      ctl2_valid <= f1_valid;
      ctl2_pop <= f1_valid && f1_pop;
      ctl2_first <= f1_valid && f1_first;
      ctl2_last <= f1_valid && f1_last;
      ctl2_load <= f1_valid && f1_load;
      ctl2_read <= read_front;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      ctl2_byte <= f1_byte;
    end
  end

  logic [7:0] selected;

  assign selected = head_zero ? 8'd0 : head_word[8 * ctl2_byte +: 8];

  // Stage 3: first broadcast register, four copies
  logic [3:0][7:0] bcast1;
  logic [3:0]      ctl3_first;
  logic [3:0]      ctl3_last;
  logic [3:0]      ctl3_load;
  logic [3:0]      ctl3_read;

  always_ff @(posedge clk) begin
    if (!stall) begin
      for (int c = 0; c < 4; c++) begin
        bcast1[c] <= selected;
        ctl3_first[c] <= ctl2_first;
        ctl3_last[c] <= ctl2_last;
        ctl3_load[c] <= ctl2_load;
        ctl3_read[c] <= ctl2_read;
      end
    end
  end

  // Weight SRAM selects
  logic [3:0] read_hit;
  logic [3:0] write_hit;
  logic [3:0] read_strobe;
  logic       front_strobe;

  for (genvar m = 0; m < 4; m++) begin : g_macro
    localparam logic BANK = m[1];
    localparam logic HALF = m[0];

    assign write_hit[m] = wgt_wr_en && (wgt_wr_bank == BANK) && (wgt_wr_row[8] == HALF);
    assign read_hit[m] = (read_fill || (read_front && !weight_stall))
                         && (pass_bank == BANK) && (read_row[8] == HALF);
    assign wgt_ce[m] = write_hit[m] || read_hit[m];
    assign wgt_we[m] = write_hit[m];
    assign wgt_addr[m] = write_hit[m] ? wgt_wr_row[7:0] : read_row[7:0];
  end

  assign wgt_wdata = wgt_wr_data;

  always_ff @(posedge clk) begin
    if (clear) begin
      read_strobe <= '0;
      front_strobe <= 1'b0;
    end else begin
      read_strobe <= read_hit;
      front_strobe <= read_front && !weight_stall;
    end
  end

  // Stage 2 for weights: read register of each bank
  logic [1:0][255:0] read_reg;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    always_ff @(posedge clk) begin
      if (read_strobe[2 * b]) begin
        read_reg[b] <= wgt_rdata[2 * b];
      end else if (read_strobe[2 * b + 1]) begin
        read_reg[b] <= wgt_rdata[2 * b + 1];
      end
    end
  end

  assign row_data = read_reg[pass_bank];

  // Lane groups
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic        row_pending;
    logic        skid_valid;
    logic [31:0] skid;
    logic        row_taken;
    logic        takes_read_reg;
    logic        skid_load;

    // A row is taken at the running edge that ends its cycle's stage 3
    assign row_taken = group_en[g] && ctl3_read[g / 2];
    assign takes_read_reg = row_taken && !skid_valid;
    assign skid_load = front_strobe && row_pending && !takes_read_reg;

    always_ff @(posedge clk) begin
      if (clear) begin
        row_pending <= 1'b0;
        skid_valid <= 1'b0;
      end else begin
        row_pending <= front_strobe || (row_pending && !takes_read_reg);
        skid_valid <= skid_load || (skid_valid && !row_taken);
      end
    end

    always_ff @(posedge clk) begin
      if (skid_load) begin
        skid <= row_data[32 * g +: 32];
      end
    end

    // Stage 4: second broadcast register and row register
    logic [7:0]  bcast2;
    logic [31:0] row_reg;
    logic        ctl4_first;
    logic        ctl4_last;
    logic        ctl4_load;

    always_ff @(posedge gated_clk[g]) begin
      bcast2 <= bcast1[g / 2];
      ctl4_first <= ctl3_first[g / 2];
      ctl4_last <= ctl3_last[g / 2];
      ctl4_load <= ctl3_load[g / 2];
      row_reg <= skid_valid ? skid : row_data[32 * g +: 32];
    end

    // Stage 5: lane activation and weights
    logic [7:0] activation;
    logic       ctl5_first;
    logic       ctl5_last;

    always_ff @(posedge gated_clk[g]) begin
      activation <= bcast2;
      ctl5_first <= ctl4_first;
      ctl5_last <= ctl4_last;
    end

    assign lane_activation[g] = activation;
    assign lane_first[g] = ctl5_first;
    assign lane_last[g] = ctl5_last;

    for (genvar i = 0; i < 4; i++) begin : g_lane
      localparam int LANE = 4 * g + i;

      logic [7:0] from_above;
      logic [7:0] weight;

      if (LANE == LANES - 1) begin : g_top
        assign from_above = 8'd0;
      end else begin : g_inner
        assign from_above = lane_weight[LANE + 1];
      end

      // Time-parallel rows load once per channel, then shift down one lane a cycle
      always_ff @(posedge gated_clk[g]) begin
        if (time_parallel && !ctl4_load) begin
          weight <= from_above;
        end else begin
          weight <= row_reg[8 * i +: 8];
        end
      end

      assign lane_weight[LANE] = weight;
    end
  end

endmodule
