Metal revision 1: reference model

ID reads 0x5F520101, with the metal revision in bits 7:0. The partition
model keeps its candidate credits, which its caller spends and returns as
the top's receiver frees them, and reads them as STATUS bit 2 (NO_CREDIT)
when none is left. The top's STATUS bit 4 (EXPORT_STALLED) follows the
export port from cycle to cycle, so like bits 1 to 3 it is left to the
caller and reads zero in the model.

diff -u a/model/sfr_model_pkg.sv b/model/sfr_model_pkg.sv
--- a/model/sfr_model_pkg.sv
+++ b/model/sfr_model_pkg.sv
@@ -26,7 +26,7 @@
   localparam logic [31:0] LOOKUP3_INIT       = 32'hDEAD_BEEF + 32'd16;
   localparam logic [31:0] PROFILE_RESET      = 32'h03FF_0000;
   localparam logic [31:0] PROFILE_MASK       = 32'h03FF_FFFF;
-  localparam logic [31:0] ID_VALUE           = 32'h5F52_0100;
+  localparam logic [31:0] ID_VALUE           = 32'h5F52_0101;
   localparam logic [31:0] EPOCH_LENGTH_RESET = 32'h0010_0000;
   localparam logic [31:0] EPOCH_LENGTH_MIN   = 32'd1024;
 
@@ -64,6 +64,10 @@
   localparam int S_HEAP_INIT = 1;
   localparam int S_EXPORT    = 2;
   localparam int S_BUSY      = 3;
+  localparam int S_STALLED   = 4;
+
+  // partition status bits
+  localparam int PS_NO_CREDIT = 2;
 
   function automatic logic [15:0] pipe_address(input int pipe, input logic [7:0] offset);
     return 16'h1000 + 16'(pipe) * 16'h0100 + {8'h00, offset};
@@ -271,6 +275,10 @@
     logic [31:0] lane       [MAX_ROWS][LANES];
     bit          word_valid [MAX_ROWS][WORDS];
 
+    // Candidate credits are spent and returned by the caller, because the
+    // top decides when one comes back.
+    int          credits;
+
     // counters
     logic [31:0] desc_count;
     logic [31:0] cand_sent;
@@ -299,6 +307,7 @@
       end
       generator        = GEN_SEED_ZERO;
       parity           = 0;
+      credits          = CREDITS;
       desc_count       = '0;
       cand_sent        = '0;
       cand_drop_credit = '0;
@@ -418,7 +427,7 @@
       if (offset == P_CONTROL)
         return {31'd0, admit};
       if (offset == P_STATUS)
-        return {30'd0, seed_pending, parity};
+        return {29'd0, credits == 0, seed_pending, parity};
       if (offset == P_GEN_SEED_LO)
         return gen_seed_lo;
       if (offset == P_GEN_SEED_HI)
@@ -716,7 +725,7 @@
         epoch_length = (data < EPOCH_LENGTH_MIN) ? EPOCH_LENGTH_MIN : data;
     endfunction
 
-    // EPOCH_TIME and the transient STATUS bits are the caller's to judge
+    // EPOCH_TIME and the transient STATUS bits 1 to 4 are the caller's to judge
     function logic [31:0] read(logic [15:0] address);
       case (address)
         A_ID:             return ID_VALUE;
diff -u a/model/sfr_model_test.sv b/model/sfr_model_test.sv
--- a/model/sfr_model_test.sv
+++ b/model/sfr_model_test.sv
@@ -163,6 +163,11 @@
     pipe.epoch_change();
     check("working seed loaded", 128'(pipe.hash_seed[1]), 128'h1234_5678);
     check("status after the change", 128'(pipe.read(P_STATUS)), 128'h1);
+    pipe.credits = 1;
+    check("one credit left", 128'(pipe.read(P_STATUS)), 128'h1);
+    pipe.credits = 0;
+    check("no credit", 128'(pipe.read(P_STATUS)), 128'h5);
+    pipe.credits = CREDITS;
     sample = pipe.accept(flow);
     check("sketch cleared by the change", 128'(sample.estimate), 128'd1500);
     check("zero seed replaced", 128'(sample.u), 128'hDC1B77);
