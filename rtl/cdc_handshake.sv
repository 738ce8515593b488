// clk side of the register handshake. A rising request is taken as one
// register access, the acknowledge rises with the read data held, and falls
// once the request has fallen. After a reset the request must be seen low
// first, so a request left over from before the reset is never performed.
module cdc_handshake (
  input  logic        clk,
  input  logic        reset_n,

  input  logic        request,
  input  logic        request_write,
  input  logic [9:0]  request_addr,
  input  logic [31:0] request_wdata,
  output logic        acknowledge,
  output logic [31:0] response_rdata,

  output logic        access_valid,
  output logic        access_write,
  output logic [9:0]  access_addr,
  output logic [31:0] access_wdata,
  input  logic [31:0] access_rdata
);

  typedef enum logic [1:0] {
    DRAIN,
    IDLE,
    EXECUTE
  } state_t;

  state_t state;
  logic   request_seen;
  logic   capture;

  sync_2ff u_sync_request (
    .clk (clk),
    .d   (request),
    .q   (request_seen)
  );

  assign capture = (state == IDLE) && request_seen;

  // State machine
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= DRAIN;
      acknowledge <= 1'b0;
      access_valid <= 1'b0;
    end else begin
      access_valid <= capture;
      case (state)
        DRAIN: begin
          if (!request_seen) begin
            state <= IDLE;
            acknowledge <= 1'b0;
          end
        end
        IDLE: begin
          if (request_seen) begin
            state <= EXECUTE;
          end
        end
        default: begin
          state <= DRAIN;
          acknowledge <= 1'b1;
        end
      endcase
    end
  end

  // Held request, taken while the synchronized request is high
  always_ff @(posedge clk) begin
    if (capture) begin
      access_write <= request_write;
      access_addr <= request_addr;
      access_wdata <= request_wdata;
    end
  end

  // Read data stays put while the acknowledge is high
  always_ff @(posedge clk) begin
    if (state == EXECUTE) begin
      response_rdata <= access_rdata;
    end
  end

endmodule
