Release 1.1: the testbenches, reference model and cases check the IDENT register at 0x018, and the lane-busy figure takes its lane count from IDENT

diff --git a/model/make_cases.py b/model/make_cases.py
index 0636ca1..9e42a70 100644
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -11,8 +11,8 @@ import numpy as np
 
 sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
 
-from vocoder_model import (BANK_ROWS, BIAS_ROW, DILATED, LANES, TIME_PARALLEL, TRANSPOSED, Events, Layer,  # noqa: E402
-                           ModelError, Weights, layer_accumulators, layer_forward, network_forward, plan,
+from vocoder_model import (BANK_ROWS, BIAS_ROW, DILATED, IDENT, LANES, TIME_PARALLEL, TRANSPOSED, Events,  # noqa: E402
+                           Layer, ModelError, Weights, layer_accumulators, layer_forward, network_forward, plan,
                            run_case, useful_macs, pass_cycles)
 
 ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
@@ -461,9 +461,9 @@ def write_case(case, folder):
 
     config = (last | case.frame_samples << 16)
     words = [config, last, len(case.mel), layers[0].channels // 4, len(planned), int(deadlock),
-             len(result.pcm)]
+             len(result.pcm), IDENT]
     notes = {0: "CONFIG", 1: "last layer", 2: "mel frames", 3: "mel beats a frame", 4: "passes planned",
-             5: "schedule error expected", 6: "PCM samples of all frames"}
+             5: "schedule error expected", 6: "PCM samples of all frames", 7: "IDENT"}
     files = {"config.hex": hex_lines(header, words, 8, notes)}
 
     desc = []
diff --git a/model/test_model.py b/model/test_model.py
index 936a544..46adf27 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -10,7 +10,7 @@ import numpy as np
 sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
 
 import make_cases  # noqa: E402
-from vocoder_model import (DILATED, LANES, TIME_PARALLEL, Engine, Layer, ModelError, Planner,  # noqa: E402
+from vocoder_model import (DILATED, IDENT, LANES, TIME_PARALLEL, Engine, Layer, ModelError, Planner,  # noqa: E402
                            RingError, ScheduleError, Weights, pass_cycles, plan, requantize, run_case,
                            useful_macs, wrap_accumulator)
 
@@ -85,6 +85,12 @@ class Workload(unittest.TestCase):
         self.assertEqual(int(np.count_nonzero(rows[0])), 7)
 
 
+class Registers(unittest.TestCase):
+
+    def test_ident(self):
+        self.assertEqual(IDENT, 0x0101_1020)
+
+
 def small_network(ring12_log2=5):
     layers = make_cases.workload_layers()
     layers[11].out_log2 = layers[12].in_log2 = ring12_log2
diff --git a/model/vocoder_model.py b/model/vocoder_model.py
index c22c97c..c7c52d6 100644
--- a/model/vocoder_model.py
+++ b/model/vocoder_model.py
@@ -5,6 +5,7 @@ from dataclasses import dataclass, field
 import numpy as np
 
 LANES = 32
+SLOTS = 16
 HISTORY_ENTRIES = 256
 BANK_ROWS = 512
 BIAS_ROW = 506
@@ -14,6 +15,11 @@ ACCUMULATOR_BITS = 26
 REQUANTIZERS = 4
 PASS_OVERHEAD = 25
 
+# IDENT register of release 1.1
+REVISION_MAJOR = 1
+REVISION_MINOR = 1
+IDENT = LANES | SLOTS << 8 | REVISION_MINOR << 16 | REVISION_MAJOR << 24
+
 DILATED = 0
 TRANSPOSED = 1
 TIME_PARALLEL = 2
@@ -323,8 +329,8 @@ def network_forward(layers, weights, mel, events=None):
 
 def check_network(layers, weights):
     last = len(layers) - 1
-    if not 0 <= last < 16:
-        raise ModelError("between 1 and 16 layers")
+    if not 0 <= last < SLOTS:
+        raise ModelError(f"between 1 and {SLOTS} layers")
     for index, layer in enumerate(layers):
         layer.check(index, last)
         w = weights[index]
diff --git a/tb/tb_descriptor_limits.sv b/tb/tb_descriptor_limits.sv
index 8b8150c..cfa95f2 100644
--- a/tb/tb_descriptor_limits.sv
+++ b/tb/tb_descriptor_limits.sv
@@ -10,6 +10,7 @@ module tb_descriptor_limits;
   localparam logic [11:0] FRAMES = 12'h00C;
   localparam logic [11:0] PASSES = 12'h010;
   localparam logic [11:0] SAMPLES = 12'h014;
+  localparam logic [11:0] IDENT = 12'h018;
   localparam logic [11:0] DESC = 12'h100;
 
   // STATUS bits
@@ -21,6 +22,7 @@ module tb_descriptor_limits;
 
   localparam logic [31:0] DESC_MASK [0:2] = '{32'h03FF_FFF3, 32'h0FFF_0FFF, 32'h01FF_073F};
   localparam logic [31:0] CONFIG_MASK = 32'h1FFF_000F;
+  localparam logic [31:0] IDENT_RELEASE = 32'h0101_1020;
   localparam real PCLK_PERIOD_NS = 10.0;
   localparam int MAX_PASSES = 4096;
 
@@ -133,6 +135,7 @@ module tb_descriptor_limits;
   int seed = 1;
   int watchdog_us = 1500;
   int trials = 0;
+  string case_root = "tests/cases";
   int forced_class = -1;
   logic [31:0] random_state;
 
@@ -294,7 +297,7 @@ module tb_descriptor_limits;
 
   task automatic load_case(input string name);
     string folder;
-    folder = {"tests/cases/", name};
+    folder = {case_root, "/", name};
     case_name = name;
     for (int index = 0; index < 256; index++) case_frames[index] = '0;
     for (int index = 0; index < 16; index++) case_config[index] = '0;
@@ -313,6 +316,16 @@ module tb_descriptor_limits;
     u_sink.load(folder);
   endtask
 
+  // IDENT against release 1.1 and the model
+  task automatic check_ident(input string what);
+    logic [31:0] data;
+    read_register(IDENT, data);
+    if (data !== IDENT_RELEASE || data !== case_config[7]) begin
+      fail($sformatf("%s: IDENT reads %08h, expected %08h, the model gives %08h", what, data, IDENT_RELEASE,
+                     case_config[7]));
+    end
+  endtask
+
   // Sources
   task automatic quiet_sources();
     u_weights.gap_percent = 0;
@@ -401,6 +414,7 @@ module tb_descriptor_limits;
     fork
       u_mel.run_frames();
     join_none
+    check_ident($sformatf("legal run of %s", case_name));
   endtask
 
   task automatic finish_run(input longint timeout);
@@ -920,6 +934,7 @@ module tb_descriptor_limits;
         u_mel.run_frames();
       join_none
     end
+    check_ident($sformatf("trial %0d", trial));
 
     // The register port answers throughout
     waited = 0;
@@ -981,6 +996,7 @@ module tb_descriptor_limits;
     int order [$];
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("trials=%d", trials));
+    void'($value$plusargs("cases=%s", case_root));
     void'($value$plusargs("class=%d", forced_class));
     random_state = 32'h2545_F491 ^ (32'(seed) * 32'h9E37_79B9);
     void'(next_random());
diff --git a/tb/tb_forced_stall.sv b/tb/tb_forced_stall.sv
index 6f771fd..922ac02 100644
--- a/tb/tb_forced_stall.sv
+++ b/tb/tb_forced_stall.sv
@@ -55,7 +55,9 @@ module tb_forced_stall;
   localparam logic [11:0] STATUS = 12'h008;
   localparam logic [11:0] PASSES = 12'h010;
   localparam logic [11:0] SAMPLES = 12'h014;
+  localparam logic [11:0] IDENT = 12'h018;
   localparam logic [11:0] DESC = 12'h100;
+  localparam logic [31:0] IDENT_RELEASE = 32'h0101_1020;
   localparam int GROUPS = 8;
   localparam real PCLK_PERIOD_NS = 10.0;
 
@@ -145,6 +147,7 @@ module tb_forced_stall;
 
   // Run settings
   string test_name = "workload";
+  string case_root = "tests/cases";
   int seed = 1;
   int watchdog_us = 1500;
   logic [31:0] random_state;
@@ -244,7 +247,7 @@ module tb_forced_stall;
 
   task automatic load_case(input string name);
     string folder;
-    folder = {"tests/cases/", name};
+    folder = {case_root, "/", name};
     for (int index = 0; index < 256; index++) case_frames[index] = '0;
     for (int index = 0; index < 16; index++) case_config[index] = '0;
     $readmemh({folder, "/config.hex"}, case_config);
@@ -375,6 +378,11 @@ module tb_forced_stall;
     fork
       u_mel.run_frames();
     join_none
+    read_register(IDENT, data);
+    if (data !== IDENT_RELEASE || data !== case_config[7]) begin
+      fail($sformatf("case %s: IDENT reads %08h in a run, expected %08h, the model gives %08h", name, data,
+                     IDENT_RELEASE, case_config[7]));
+    end
 
     forcing = 1;
     waited = 0;
@@ -423,6 +431,7 @@ module tb_forced_stall;
 
   initial begin
     void'($value$plusargs("test=%s", test_name));
+    void'($value$plusargs("cases=%s", case_root));
     void'($value$plusargs("pattern_percent=%d", pattern_percent));
     #0;
     u_weights.seed(next_random());
diff --git a/tb/tb_vocoder.sv b/tb/tb_vocoder.sv
index 432554f..b9a607c 100644
--- a/tb/tb_vocoder.sv
+++ b/tb/tb_vocoder.sv
@@ -10,6 +10,7 @@ module tb_vocoder;
   localparam logic [11:0] FRAMES = 12'h00C;
   localparam logic [11:0] PASSES = 12'h010;
   localparam logic [11:0] SAMPLES = 12'h014;
+  localparam logic [11:0] IDENT = 12'h018;
   localparam logic [11:0] DESC = 12'h100;
 
   // STATUS bits
@@ -24,7 +25,7 @@ module tb_vocoder;
 
   localparam logic [31:0] DESC_MASK [0:2] = '{32'h03FF_FFF3, 32'h0FFF_0FFF, 32'h01FF_073F};
   localparam logic [31:0] CONFIG_MASK = 32'h1FFF_000F;
-  localparam int LANES = 32;
+  localparam logic [31:0] IDENT_RELEASE = 32'h0101_1020;
   localparam real PCLK_PERIOD_NS = 10.0;
   localparam real RESET_MIN_NS = 4 * PCLK_PERIOD_NS;
 
@@ -115,6 +116,7 @@ module tb_vocoder;
 
   // Run settings
   string test_name = "workload";
+  string case_root = "tests/cases";
   int seed = 1;
   int watchdog_us = 1500;
   logic [31:0] random_state;
@@ -301,7 +303,7 @@ module tb_vocoder;
 
   task automatic load_case(input string name);
     string folder;
-    folder = {"tests/cases/", name};
+    folder = {case_root, "/", name};
     case_name = name;
     for (int index = 0; index < 256; index++) case_frames[index] = '0;
     for (int index = 0; index < 16; index++) case_config[index] = '0;
@@ -337,6 +339,24 @@ module tb_vocoder;
       end
     end
     expect_register(CONFIG, 32'hFFFF_FFFF, case_config[0], "CONFIG read back");
+    check_ident($sformatf("case %s", case_name));
+  endtask
+
+  // IDENT against release 1.1 and, once a case is loaded, against the model. Its LANES field sets the lane
+  // count of the figures.
+  int lanes;
+
+  task automatic check_ident(input string what);
+    logic [31:0] data;
+    read_register(IDENT, data);
+    if (data !== IDENT_RELEASE) begin
+      fail($sformatf("%s: IDENT reads %08h (LANES %0d, SLOTS %0d, MINOR %0d, MAJOR %0d), expected %08h", what, data,
+                     data[7:0], data[15:8], data[23:16], data[31:24], IDENT_RELEASE));
+    end
+    if (case_name != "" && data !== case_config[7]) begin
+      fail($sformatf("%s: IDENT reads %08h, the model gives %08h", what, data, case_config[7]));
+    end
+    lanes = int'(data[7:0]);
   endtask
 
   // Useful MACs of one pass of `layer`, from its descriptor
@@ -350,8 +370,8 @@ module tb_vocoder;
     taps = longint'(shape[11:8]);
     outs = longint'(shape[25:20]);
     case (shape[1:0])
-      2'd0: return LANES * outs * channels * taps;
-      2'd1: return LANES * outs * channels * (taps / longint'(shape[19:16]));
+      2'd0: return lanes * outs * channels * taps;
+      2'd1: return lanes * outs * channels * (taps / longint'(shape[19:16]));
       default: return outs * taps * channels;
     endcase
   endfunction
@@ -444,6 +464,7 @@ module tb_vocoder;
     expect_status(32'h0000_00F1, 32'(1 << BUSY) | 32'(refused_expected) << START_REFUSED, "at the end of the utterance");
     expect_register(FRAMES, 32'h0000_FFFF, run_frames, "FRAMES");
     expect_register(SAMPLES, 32'hFFFF_FFFF, run_samples, "SAMPLES");
+    check_ident("in a run");
     repeat (500) @(posedge clk);
     if (u_sink.received != run_samples) fail($sformatf("%0d samples, expected %0d", u_sink.received, run_samples));
     if (u_sink.errors > 0) fail($sformatf("%s: %s", case_name, u_sink.first_error));
@@ -480,7 +501,7 @@ module tb_vocoder;
     macs = 0;
     for (int index = 0; index < run_passes; index++) macs += pass_macs(int'(case_passes[index]));
     cycles = (u_sink.last_beat_time - start_time) / period_ns;
-    $display("FIGURE lane_busy_pct %0.1f", 100.0 * macs / (LANES * cycles));
+    $display("FIGURE lane_busy_pct %0.1f", 100.0 * macs / (lanes * cycles));
     $display("FIGURE cycles %0d", longint'(cycles));
   endtask
 
@@ -843,11 +864,11 @@ module tb_vocoder;
     // reserved bits read as zero, unmapped addresses ignore writes
     for (int word = 0; word < 4; word++) write_register(desc_address(15, word), 32'hFFFF_FFFF);
     write_register(CONFIG, 32'hFFFF_FFFF);
-    write_register(12'h018, 32'hFFFF_FFFF);
+    write_register(12'h01C, 32'hFFFF_FFFF);
     for (int word = 0; word < 3; word++) expect_register(desc_address(15, word), 32'hFFFF_FFFF, DESC_MASK[word], "reserved bits");
     expect_register(desc_address(15, 3), 32'hFFFF_FFFF, 32'h0, "reserved word");
     expect_register(CONFIG, 32'hFFFF_FFFF, CONFIG_MASK, "reserved CONFIG bits");
-    expect_register(12'h018, 32'hFFFF_FFFF, 32'h0, "unmapped address after a write");
+    expect_register(12'h01C, 32'hFFFF_FFFF, 32'h0, "unmapped address after a write");
     expect_register(CONTROL, 32'hFFFF_FFFF, 32'h0, "CONTROL");
 
     load_case("tiny");
@@ -991,6 +1012,7 @@ module tb_vocoder;
   // Sequence
   initial begin
     void'($value$plusargs("test=%s", test_name));
+    void'($value$plusargs("cases=%s", case_root));
     #0;
     u_weights.seed(next_random());
     u_mel.seed(next_random());
@@ -1008,10 +1030,19 @@ module tb_vocoder;
     expect_idle_ports("after power-up");
     expect_status(32'hFFFF_FFFF, 32'h0, "after power-up");
     expect_register(CONTROL, 32'hFFFF_FFFF, 32'h0, "CONTROL");
-    expect_register(12'h018, 32'hFFFF_FFFF, 32'h0, "unmapped address");
+    expect_register(12'h01C, 32'hFFFF_FFFF, 32'h0, "unmapped address");
     expect_register(12'h0FC, 32'hFFFF_FFFF, 32'h0, "unmapped address");
     expect_register(12'h200, 32'hFFFF_FFFF, 32'h0, "unmapped address");
 
+    // IDENT ignores a write, which leaves CONFIG and the run state alone
+    check_ident("after power-up");
+    write_register(CONFIG, 32'h0A5A_0005);
+    write_register(IDENT, ~IDENT_RELEASE);
+    check_ident("after a write to IDENT");
+    expect_register(CONFIG, 32'hFFFF_FFFF, 32'h0A5A_0005, "CONFIG after a write to IDENT");
+    expect_status(32'hFFFF_FFFF, 32'h0, "after a write to IDENT");
+    write_register(CONFIG, 32'h0);
+
     case (test_name)
       "workload": test_workload();
       "stalls": test_stalls();
diff --git a/tests/README.rst b/tests/README.rst
index 5054704..feeaa8b 100644
--- a/tests/README.rst
+++ b/tests/README.rst
@@ -111,8 +111,8 @@ Every file is read with ``$readmemh``. Values are hexadecimal, one a line.
      - contents
    * - ``config.hex``
      - CONFIG, the last layer, the mel frames, mel beats a frame, passes in
-       ``passes.hex``, 1 when the descriptors deadlock, and the PCM samples
-       of all frames
+       ``passes.hex``, 1 when the descriptors deadlock, the PCM samples
+       of all frames, and IDENT
    * - ``desc.hex``
      - descriptor words 0 to 2 of each layer, as written to the registers
    * - ``weights.hex``
@@ -137,8 +137,9 @@ Testbench runs
 
 Each run is selected with ``+test=NAME`` and ``+seed=N`` and ends with
 ``BENCH PASS`` or ``BENCH FAIL`` and a reason. ``+period_ns`` sets the
-``clk`` period (1.0 by default), and ``+watchdog_us`` the limit of simulated
-time (1500 by default).
+``clk`` period (1.0 by default), ``+watchdog_us`` the limit of simulated
+time (1500 by default), and ``+cases`` the folder of the cases from the
+project's root (``tests/cases`` by default).
 
 .. list-table::
    :header-rows: 1
@@ -148,7 +149,8 @@ time (1500 by default).
      - what it checks
    * - ``workload``
      - two frames of the workload at full rate, prints ``FIGURE
-       lane_busy_pct`` and ``FIGURE cycles``
+       lane_busy_pct`` over the lanes that IDENT gives, and ``FIGURE
+       cycles``
    * - ``stalls``
      - the workload under PCM backpressure of single cycles, at random and
        for 20,000 cycles in mid-pass, with gaps in the weight stream and a
@@ -181,7 +183,10 @@ time (1500 by default).
 
 Every run checks every PCM sample and ``pcm_tlast`` against the model, the
 STATUS bits and counters at the end of each utterance, and the handshake
-outputs around every reset. In a direct run the SRAM and clock-gate cells are
+outputs around every reset. It reads IDENT after power-up, for every case and
+at the end of each utterance, and compares it with release 1.1 and with the
+model. After power-up it also writes IDENT once and checks that IDENT, CONFIG
+and STATUS keep their values. In a direct run the SRAM and clock-gate cells are
 simulated from the behavioural models in ``tb/models/``. Sign-off supplies its
 own models of the kit's cells and macros instead. A run in Verilator:
 
@@ -249,3 +254,6 @@ legal descriptors. Sign-off runs them for coverage and mutants.
      - ``+seed=1`` to ``+seed=6``
      - writes descriptors outside their legal range in 29 classes, stops
        each run and checks that the next legal case is exact
+
+Both read IDENT after every START and check it as the top-level testbench
+does, and both take ``+cases`` as well.
diff --git a/tests/cases/deadlock/config.hex b/tests/cases/deadlock/config.hex
index 57a77a3..595c15e 100644
--- a/tests/cases/deadlock/config.hex
+++ b/tests/cases/deadlock/config.hex
@@ -6,3 +6,4 @@
 00000000  // passes planned
 00000001  // schedule error expected
 00000000  // PCM samples of all frames
+01011020  // IDENT
diff --git a/tests/cases/deep/config.hex b/tests/cases/deep/config.hex
index e834dec..d46ee84 100644
--- a/tests/cases/deep/config.hex
+++ b/tests/cases/deep/config.hex
@@ -6,3 +6,4 @@
 000002cb  // passes planned
 00000000  // schedule error expected
 000002a0  // PCM samples of all frames
+01011020  // IDENT
diff --git a/tests/cases/dilations_a/config.hex b/tests/cases/dilations_a/config.hex
index 759f7aa..5dcc3ab 100644
--- a/tests/cases/dilations_a/config.hex
+++ b/tests/cases/dilations_a/config.hex
@@ -6,3 +6,4 @@
 0000007e  // passes planned
 00000000  // schedule error expected
 00000030  // PCM samples of all frames
+01011020  // IDENT
diff --git a/tests/cases/dilations_b/config.hex b/tests/cases/dilations_b/config.hex
index 40e98e6..708a020 100644
--- a/tests/cases/dilations_b/config.hex
+++ b/tests/cases/dilations_b/config.hex
@@ -6,3 +6,4 @@
 00000078  // passes planned
 00000000  // schedule error expected
 00000030  // PCM samples of all frames
+01011020  // IDENT
diff --git a/tests/cases/extremes_bias/config.hex b/tests/cases/extremes_bias/config.hex
index eaa419d..8937c95 100644
--- a/tests/cases/extremes_bias/config.hex
+++ b/tests/cases/extremes_bias/config.hex
@@ -6,3 +6,4 @@
 0000002e  // passes planned
 00000000  // schedule error expected
 00000040  // PCM samples of all frames
+01011020  // IDENT
diff --git a/tests/cases/extremes_shift/config.hex b/tests/cases/extremes_shift/config.hex
index 7bece2a..69a6426 100644
--- a/tests/cases/extremes_shift/config.hex
+++ b/tests/cases/extremes_shift/config.hex
@@ -6,3 +6,4 @@
 0000003e  // passes planned
 00000000  // schedule error expected
 00000020  // PCM samples of all frames
+01011020  // IDENT
diff --git a/tests/cases/mel_pcm/config.hex b/tests/cases/mel_pcm/config.hex
index 7767120..d5ecadf 100644
--- a/tests/cases/mel_pcm/config.hex
+++ b/tests/cases/mel_pcm/config.hex
@@ -6,3 +6,4 @@
 00000010  // passes planned
 00000000  // schedule error expected
 00000028  // PCM samples of all frames
+01011020  // IDENT
diff --git a/tests/cases/reach/config.hex b/tests/cases/reach/config.hex
index 80a6b75..aa5a287 100644
--- a/tests/cases/reach/config.hex
+++ b/tests/cases/reach/config.hex
@@ -6,3 +6,4 @@
 00000126  // passes planned
 00000000  // schedule error expected
 00000240  // PCM samples of all frames
+01011020  // IDENT
diff --git a/tests/cases/shifts_a/config.hex b/tests/cases/shifts_a/config.hex
index 531c39a..1542f96 100644
--- a/tests/cases/shifts_a/config.hex
+++ b/tests/cases/shifts_a/config.hex
@@ -6,3 +6,4 @@
 0000008e  // passes planned
 00000000  // schedule error expected
 00000040  // PCM samples of all frames
+01011020  // IDENT
diff --git a/tests/cases/shifts_b/config.hex b/tests/cases/shifts_b/config.hex
index 399b234..e9c99a6 100644
--- a/tests/cases/shifts_b/config.hex
+++ b/tests/cases/shifts_b/config.hex
@@ -6,3 +6,4 @@
 0000008e  // passes planned
 00000000  // schedule error expected
 00000040  // PCM samples of all frames
+01011020  // IDENT
diff --git a/tests/cases/shifts_c/config.hex b/tests/cases/shifts_c/config.hex
index af47269..d78ba00 100644
--- a/tests/cases/shifts_c/config.hex
+++ b/tests/cases/shifts_c/config.hex
@@ -6,3 +6,4 @@
 0000008e  // passes planned
 00000000  // schedule error expected
 00000040  // PCM samples of all frames
+01011020  // IDENT
diff --git a/tests/cases/single_output/config.hex b/tests/cases/single_output/config.hex
index e3e6f6f..5e3853e 100644
--- a/tests/cases/single_output/config.hex
+++ b/tests/cases/single_output/config.hex
@@ -6,3 +6,4 @@
 00000046  // passes planned
 00000000  // schedule error expected
 00000040  // PCM samples of all frames
+01011020  // IDENT
diff --git a/tests/cases/tiny/config.hex b/tests/cases/tiny/config.hex
index dc70db6..02d6569 100644
--- a/tests/cases/tiny/config.hex
+++ b/tests/cases/tiny/config.hex
@@ -6,3 +6,4 @@
 0000004e  // passes planned
 00000000  // schedule error expected
 000000c0  // PCM samples of all frames
+01011020  // IDENT
diff --git a/tests/cases/tiny_b/config.hex b/tests/cases/tiny_b/config.hex
index b4d7d8c..43d4c39 100644
--- a/tests/cases/tiny_b/config.hex
+++ b/tests/cases/tiny_b/config.hex
@@ -6,3 +6,4 @@
 0000002a  // passes planned
 00000000  // schedule error expected
 00000060  // PCM samples of all frames
+01011020  // IDENT
diff --git a/tests/cases/workload/config.hex b/tests/cases/workload/config.hex
index 0fc3ef5..22810b1 100644
--- a/tests/cases/workload/config.hex
+++ b/tests/cases/workload/config.hex
@@ -6,3 +6,4 @@
 00000222  // passes planned
 00000000  // schedule error expected
 00000300  // PCM samples of all frames
+01011020  // IDENT
