// PCM FIFO and AXI4-Stream master
module pcm_out #(
  parameter int ADDR_BITS = 5,
  parameter int ALMOST_FULL = 24
) (
  input  logic        clk,
  input  logic        port_reset_n,
  input  logic        reset_n,
  input  logic        run_clear,
  input  logic [12:0] frame_samples,

  input  logic        in_valid,
  input  logic [15:0] in_data,
  output logic        fifo_pop,
  output logic        almost_full_next,
  output logic        sample_sent,

  output logic [15:0] pcm_tdata,
  output logic        pcm_tvalid,
  output logic        pcm_tlast,
  input  logic        pcm_tready
);

  localparam int DEPTH = 1 << ADDR_BITS;
  localparam int AW = ADDR_BITS;

  logic clear;

  assign clear = !reset_n || run_clear;

  // Storage
  logic [DEPTH-1:0][15:0] store;
  logic [AW-1:0]          write_ptr;
  logic [AW-1:0]          read_ptr;
  logic [AW:0]            count;
  logic [AW:0]            count_next;
  logic                   tvalid_q;

  assign fifo_pop = (count != '0) && (!tvalid_q || pcm_tready);
  assign count_next = count + (AW + 1)'(in_valid) - (AW + 1)'(fifo_pop);
  assign almost_full_next = count_next >= (AW + 1)'(ALMOST_FULL);

  always_ff @(posedge clk) begin
    if (in_valid) begin
      store[write_ptr] <= in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
    end else begin
      count <= count_next;
      if (in_valid) begin
        write_ptr <= write_ptr + AW'(1);
      end
      if (fifo_pop) begin
        read_ptr <= read_ptr + AW'(1);
      end
    end
  end

  // Output register and frame position
  logic [12:0] position;
  logic        tlast_q;

  logic        frame_end;

  assign frame_end = (position == frame_samples - 13'd1);

  // Valid and last take the port reset, which acts one edge before the rest
  always_ff @(posedge clk) begin
    if (!port_reset_n || run_clear) begin
      tvalid_q <= 1'b0;
      tlast_q <= 1'b0;
    end else if (fifo_pop) begin
      tvalid_q <= 1'b1;
      tlast_q <= frame_end;
    end else if (pcm_tready) begin
      tvalid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      position <= '0;
    end else if (fifo_pop) begin
      position <= frame_end ? 13'd0 : position + 13'd1;
    end
  end

  // Output data, with pcm_tready choosing between two words that are ready
  // before it arrives, so that the port reaches only the last multiplexer
  logic        fifo_filled;
  logic [15:0] data_if_ready;
  logic [15:0] data_if_held;

  assign fifo_filled = (count != '0);
  assign data_if_ready = fifo_filled ? store[read_ptr] : pcm_tdata;
  assign data_if_held = (fifo_filled && !tvalid_q) ? store[read_ptr] : pcm_tdata;

  always_ff @(posedge clk) begin
    if (clear) begin
      pcm_tdata <= '0;
    end else begin
      pcm_tdata <= pcm_tready ? data_if_ready : data_if_held;
    end
  end

  assign pcm_tvalid = tvalid_q;
  assign pcm_tlast = tlast_q;
  assign sample_sent = tvalid_q && pcm_tready;

endmodule
