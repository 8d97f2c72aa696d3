Metal revision 1: export stall and credit status, revision in ID

sfr_top STATUS bit 4 (EXPORT_STALLED) reads exp_valid high with exp_ready
low, sampled by a register beside the export port in the cycle before the
register block serves the read, because the port is 400 um from the
register block. sfr_pipe STATUS bit 2 (NO_CREDIT) reads the candidate
credit count at zero in the cycle that serves the read. ID bits 7:0 carry
the metal revision, 0x01.

diff --git a/rtl/common/sfr_pkg.sv b/rtl/common/sfr_pkg.sv
index 86a2374..ac35e5e 100644
--- a/rtl/common/sfr_pkg.sv
+++ b/rtl/common/sfr_pkg.sv
@@ -59,7 +59,7 @@ package sfr_pkg;
   localparam logic [31:0] LOOKUP3_INIT     = 32'hDEAD_BEEF + 32'd16;
 
   // ---------------------------------------------------------------- registers
-  localparam logic [31:0] SFR_ID           = 32'h5F52_0100;
+  localparam logic [31:0] SFR_ID           = 32'h5F52_0101;
   localparam logic [31:0] EPOCH_LENGTH_RESET = 32'h0010_0000;
   localparam logic [31:0] EPOCH_LENGTH_MIN   = 32'd1024;
   localparam logic [31:0] PROFILE_RESET    = 32'h03FF_0000;
diff --git a/rtl/pipe/sfr_cand_out.sv b/rtl/pipe/sfr_cand_out.sv
index 702d223..43e583e 100644
--- a/rtl/pipe/sfr_cand_out.sv
+++ b/rtl/pipe/sfr_cand_out.sv
@@ -16,7 +16,8 @@ module sfr_cand_out
   output logic [CAND_W-1:0] cand_data,
   input  logic              cand_credit,
 
-  output logic              dropped_q
+  output logic              dropped_q,
+  output logic              no_credit
 );
 
   logic                credit_return_q;
@@ -32,7 +33,8 @@ module sfr_cand_out
     end
   end
 
-  assign send = candidate & (credits_q != '0);
+  assign send      = candidate & (credits_q != '0);
+  assign no_credit = (credits_q == '0);
 
   always_ff @(posedge clk) begin
     if (!reset_n) begin
diff --git a/rtl/pipe/sfr_pipe.sv b/rtl/pipe/sfr_pipe.sv
index c31b446..d10ac34 100644
--- a/rtl/pipe/sfr_pipe.sv
+++ b/rtl/pipe/sfr_pipe.sv
@@ -268,6 +268,7 @@ module sfr_pipe
 
   // ---------------------------------------------------------------- cycle 16: candidate
   logic              dropped;
+  logic              no_credit;
   logic [CAND_W-1:0] candidate_data;
 
   assign candidate_data[CAND_KEY_LSB +: KEY_W]   = line15[KEY_W-1:0];
@@ -284,7 +285,8 @@ module sfr_pipe
     .cand_valid     (cand_valid),
     .cand_data      (cand_data),
     .cand_credit    (cand_credit),
-    .dropped_q      (dropped)
+    .dropped_q      (dropped),
+    .no_credit      (no_credit)
   );
 
   // ---------------------------------------------------------------- registers
@@ -307,6 +309,7 @@ module sfr_pipe
     .seed_marker      (marker_cycle[2]),
     .generator_marker (marker_cycle[12]),
     .epoch_parity     (epoch_parity),
+    .no_credit        (no_credit),
     .admit            (admit),
     .generator_reload (generator_reload),
     .generator_seed   (generator_seed),
diff --git a/rtl/pipe/sfr_pipe_regs.sv b/rtl/pipe/sfr_pipe_regs.sv
index 2bb8f10..6032927 100644
--- a/rtl/pipe/sfr_pipe_regs.sv
+++ b/rtl/pipe/sfr_pipe_regs.sv
@@ -28,6 +28,7 @@ module sfr_pipe_regs
   input  logic                          seed_marker,
   input  logic                          generator_marker,
   input  logic                          epoch_parity,
+  input  logic                          no_credit,
 
   // settings
   output logic                          admit,
@@ -203,7 +204,7 @@ module sfr_pipe_regs
     read_value = '0;
     case (address_q)
       P_CONTROL:          read_value = {31'b0, admit_q};
-      P_STATUS:           read_value = {30'b0, seed_pending_q, epoch_parity};
+      P_STATUS:           read_value = {29'b0, no_credit, seed_pending_q, epoch_parity};
       P_GEN_SEED_LO:      read_value = seed_lo_q;
       P_GEN_SEED_HI:      read_value = seed_hi_q;
       P_DESC_COUNT:       read_value = desc_count_q;
diff --git a/rtl/top/sfr_csr.sv b/rtl/top/sfr_csr.sv
index a888e9e..50b9a09 100644
--- a/rtl/top/sfr_csr.sv
+++ b/rtl/top/sfr_csr.sv
@@ -29,6 +29,7 @@ module sfr_csr
   input  logic                      parity,
   input  logic                      heap_initialising,
   input  logic                      export_active,
+  input  logic                      export_stalled,
   input  logic                      insert_active,
   input  logic [HELD_COUNT_W-1:0]   held_count,
   input  logic [OVERFLOW_IDX_W-1:0] overflow_used,
@@ -112,7 +113,7 @@ module sfr_csr
   logic [31:0] status;
   logic [31:0] read_value;
 
-  assign status = {15'b0, held_count, 4'b0, insert_active, export_active, heap_initialising, parity};
+  assign status = {15'b0, held_count, 3'b0, export_stalled, insert_active, export_active, heap_initialising, parity};
 
   always_comb begin
     case (request_addr)
diff --git a/rtl/top/sfr_export.sv b/rtl/top/sfr_export.sv
index 3ef9164..0c5cfaa 100644
--- a/rtl/top/sfr_export.sv
+++ b/rtl/top/sfr_export.sv
@@ -24,7 +24,8 @@ module sfr_export
   output logic                      exp_valid,
   output logic [EXP_W-1:0]          exp_data,
   input  logic                      exp_ready,
-  output logic                      transferred
+  output logic                      transferred,
+  output logic                      stalled
 );
 
   typedef enum logic [2:0] {
@@ -126,4 +127,11 @@ module sfr_export
   assign exp_valid   = valid_q && gate_n;
   assign transferred = exp_valid && exp_ready;
 
+  // Export stall for STATUS, sampled here beside the port one cycle before
+  // the register block reads it. It has no reset: exp_valid is low in
+  // reset, so the first core clock of a reset clears it.
+  always_ff @(posedge clk) begin
+    stalled <= exp_valid && !exp_ready;
+  end
+
 endmodule
diff --git a/rtl/top/sfr_top.sv b/rtl/top/sfr_top.sv
index 5c74a15..c93e25b 100644
--- a/rtl/top/sfr_top.sv
+++ b/rtl/top/sfr_top.sv
@@ -375,6 +375,7 @@ module sfr_top
   logic                      parity;
   logic                      heap_initialising;
   logic                      export_active;
+  logic                      export_stalled;
   logic                      insert_active;
   logic [HELD_COUNT_W-1:0]   held_count;
   logic [OVERFLOW_IDX_W-1:0] overflow_used;
@@ -402,6 +403,7 @@ module sfr_top
     .parity            (parity),
     .heap_initialising (heap_initialising),
     .export_active     (export_active),
+    .export_stalled    (export_stalled),
     .insert_active     (insert_active),
     .held_count        (held_count),
     .overflow_used     (overflow_used),
@@ -525,7 +527,8 @@ module sfr_top
     .exp_valid    (exp_valid),
     .exp_data     (exp_data),
     .exp_ready    (exp_ready),
-    .transferred  (exported)
+    .transferred  (exported),
+    .stalled      (export_stalled)
   );
 
 endmodule
