// APB3 slave in the pclk domain. Every register lives in the clk domain, so
// each access is passed on through a four-phase request and acknowledge with
// held address and data, and completes when the acknowledge comes back. While
// the core is in reset an access completes at once with PSLVERR.
module apb_regs (
  input  logic        pclk,
  input  logic        port_reset_n,
  input  logic        reset_n,

  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        core_reset_n,
  output logic        request,
  output logic        request_write,
  output logic [9:0]  request_addr,
  output logic [31:0] request_wdata,
  input  logic        acknowledge,
  input  logic [31:0] response_rdata
);

  logic acknowledge_seen;
  logic core_running;
  logic waiting;
  logic start;
  logic refuse;
  logic complete;

  // Synchronizers
  sync_2ff u_sync_acknowledge (
    .clk (pclk),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

  sync_2ff u_sync_core_reset (
    .clk (pclk),
    .d   (core_reset_n),
    .q   (core_running)
  );

  // An access is taken in any cycle of its setup or access phase, so one
  // that begins while the tail of presetn still holds this side is not lost.
  assign waiting = apb_psel && !apb_pready;
  assign refuse = waiting && !core_running;
  assign start = waiting && !request && core_running && !acknowledge_seen;
  assign complete = waiting && apb_penable && request && core_running && acknowledge_seen;

  // Four-phase request
  always_ff @(posedge pclk) begin
    if (!reset_n) begin
      request <= 1'b0;
    end else if (refuse || complete) begin
      request <= 1'b0;
    end else if (start) begin
      request <= 1'b1;
    end
  end

  // Held request, without reset so that a pclk reset never changes it mid-transfer
  always_ff @(posedge pclk) begin
    if (start) begin
      request_write <= apb_pwrite;
      request_addr <= apb_paddr[11:2];
      request_wdata <= apb_pwdata;
    end
  end

  // Response, on the port reset so that all three leave reset together
  always_ff @(posedge pclk) begin
    if (!port_reset_n) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      apb_pready <= refuse || complete;
      apb_pslverr <= refuse;
      if (complete && !request_write) begin
        apb_prdata <= response_rdata;
      end
    end
  end

endmodule
