Release 1.1: the IDENT register at 0x018 (lane count, descriptor slots, revision) for the RTL of release 1.0

--- a/rtl/core_regs.sv
+++ b/rtl/core_regs.sv
@@ -38,6 +38,7 @@
   localparam logic [9:0] ADDR_FRAMES = 10'h003;
   localparam logic [9:0] ADDR_PASSES = 10'h004;
   localparam logic [9:0] ADDR_SAMPLES = 10'h005;
+  localparam logic [9:0] ADDR_IDENT = 10'h006;
 
   logic        write;
   logic        desc_select;
@@ -58,6 +59,7 @@
   logic [31:0] samples;
   logic [31:0] status;
   logic [31:0] desc_rdata;
+  logic [31:0] ident;
 
   // Decode
   assign write = access_valid && access_write;
@@ -176,6 +178,8 @@
   end
 
   // Read data
+  assign ident = {REVISION_MAJOR, REVISION_MINOR, 8'(LAYERS), 8'(LANES)};
+
   assign status = {22'd0, mel_in_frame, wgt_in_packet, start_refused, err_schedule_bit,
                    err_mel_len_bit, err_header_bit, 3'd0, run_active};
 
@@ -201,6 +205,7 @@
         ADDR_FRAMES: access_rdata = {16'd0, frames};
         ADDR_PASSES: access_rdata = {16'd0, passes};
         ADDR_SAMPLES: access_rdata = samples;
+        ADDR_IDENT: access_rdata = ident;
         default: access_rdata = '0;
       endcase
     end
--- a/rtl/vocoder.sv
+++ b/rtl/vocoder.sv
@@ -36,7 +36,6 @@
   output logic [15:0]  scan_out
 );
 
-  localparam int LANES = 32;
   localparam int GROUPS = LANES / 4;
 
   // Scan chains are stitched after synthesis
--- a/rtl/vocoder_pkg.sv
+++ b/rtl/vocoder_pkg.sv
@@ -1,12 +1,17 @@
 // Shared types and sizes of the vocoder engine
 package vocoder_pkg;
 
+  localparam int LANES = 32;
   localparam int LAYERS = 16;
   localparam int ROW_BITS = 256;
   localparam int BIAS_ROW = 506;
   localparam int SCALE_ROW = 510;
   localparam int MAX_ROWS = 506;
 
+  // Release of the design, read from the IDENT register
+  localparam logic [7:0] REVISION_MAJOR = 8'd1;
+  localparam logic [7:0] REVISION_MINOR = 8'd1;
+
   // Layer kinds
   localparam logic [1:0] KIND_DILATED = 2'd0;
   localparam logic [1:0] KIND_TRANSPOSED = 2'd1;
