// Shared types and sizes of the vocoder engine
package vocoder_pkg;

  localparam int LANES = 32;
  localparam int LAYERS = 16;
  localparam int ROW_BITS = 256;
  localparam int BIAS_ROW = 506;
  localparam int SCALE_ROW = 510;
  localparam int MAX_ROWS = 506;

  // Release of the design, read from the IDENT register
  localparam logic [7:0] REVISION_MAJOR = 8'd1;
  localparam logic [7:0] REVISION_MINOR = 8'd7;

  // Layer kinds
  localparam logic [1:0] KIND_DILATED = 2'd0;
  localparam logic [1:0] KIND_TRANSPOSED = 2'd1;
  localparam logic [1:0] KIND_TIME_PARALLEL = 2'd2;

  typedef struct packed {
    logic [1:0] kind;
    logic [3:0] cin;
    logic [3:0] taps;
    logic [3:0] dil;
    logic [3:0] stride;
    logic [5:0] outs;
    logic [7:0] in_base;
    logic [3:0] in_log2;
    logic [7:0] out_base;
    logic [3:0] out_log2;
    logic [5:0] shift;
    logic relu;
    logic resid;
    logic pcm;
    logic [8:0] rows;
  } descriptor_t;

endpackage
