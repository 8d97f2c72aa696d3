Metal revision 1: testbench

New tests for STATUS.EXPORT_STALLED (export_stall), partition
STATUS.NO_CREDIT (no_credit) and the ID (revision_id). The top bench
records the export stall at every core cycle and judges a STATUS read only
where the stall held one value through the whole access, because the
register port crossing hides the cycle that serves it. Candidates queued in
a receiver while an export holds the engine now spend the partition
model's credits, so that the held export's partition STATUS check expects
NO_CREDIT. The partition bench withholds credits and gives them back one
at a time, and checks the cycle in which NO_CREDIT samples the count.

Sign-off allows at most twelve bench runs and the designs already list
twelve, so the new tests join the export_backpressure run: a +test value
of names joined by '+' runs each test in turn from its own start-up.

diff -u a/tb/sfr_bench_pkg.sv b/tb/sfr_bench_pkg.sv
--- a/tb/sfr_bench_pkg.sv
+++ b/tb/sfr_bench_pkg.sv
@@ -33,6 +33,9 @@
   localparam int          START_RESET     = 64;       // core cycles of reset at the start
   localparam int          TIMER_START_MIN = 0;        // timer zero after a reset release or
   localparam int          TIMER_START_MAX = 8;        // the last record, in core cycles
+  localparam int          CREDIT_SETTLE   = 40;       // acceptance to a spent credit, with margin
+  localparam int          STREAM_READS    = 3;        // judged STATUS reads, at least, while
+                                                      // an export streams
 
   class sfr_bench;
 
@@ -268,6 +271,7 @@
         if (receiver[pipe].size() < CREDITS) begin
           receiver[pipe].push_back(cand);
           pipe_model[pipe].cand_sent++;
+          pipe_model[pipe].credits--;
         end else
           pipe_model[pipe].cand_drop_credit++;
         return;
@@ -296,6 +300,7 @@
       for (int pipe = 0; pipe < PIPES; pipe++)
         while (receiver[pipe].size() > 0) begin
           outcome = top_model.candidate(pipe, receiver[pipe].pop_front(), vif.cycle, 0);
+          pipe_model[pipe].credits++;
           if (outcome != OUT_STALE)
             mismatch($sformatf("model: a queued candidate of pipe %0d was not stale", pipe));
         end
@@ -312,11 +317,14 @@
     int      export_limit = 1 << 30;  // records the receiver will take
     int      ready_percent = 100;
     bit      ready_force_high = 0;
+    bit      ready_hold = 0;
     longint  records_total = 0;
     longint  export_first_valid = -1;
     longint  last_record_cycle = -1;
     int      last_record_slot = -1;
     bit      export_seen = 0;
+    bit      stall_level = 0;         // exp_valid high with exp_ready low
+    longint  stall_changed = 0;       // cycle of its last change
 
 
 
@@ -2596,11 +2604,261 @@
     endtask
 
     // --------------------------------------------------------------------------
+    // export_stall: STATUS.EXPORT_STALLED idle, under back-pressure and at resets
+    // --------------------------------------------------------------------------
+
+    int stall_reads [2] = '{0, 0};
+
+    // The bit is sampled in a core cycle of the access that the bench can't
+    // place exactly, so a read is judged only where the stall kept one value
+    // from before the request until the acknowledge.
+    task stall_check(string when, int wanted = -1);
+      logic [31:0] status;
+
+      reg_read(A_STATUS, status);
+      if (status[31:17] !== '0 || status[7:5] !== '0)
+        mismatch($sformatf("STATUS %h %s has unused bits set", status, when));
+      if (stall_changed >= csr_request_cycle) begin
+        if (wanted >= 0)
+          mismatch($sformatf("bench: the export stall changed during the read %s", when));
+        return;
+      end
+      if (wanted >= 0 && stall_level != wanted)
+        mismatch($sformatf("bench: export stall %0d %s, meant %0d", stall_level, when, wanted));
+      if (status[S_STALLED] !== stall_level)
+        mismatch($sformatf("STATUS %h %s, EXPORT_STALLED expected %0d", status, when, stall_level));
+      stall_reads[stall_level]++;
+    endtask
+
+    // exp_ready high until count more records have been taken
+    task release_records(int count);
+      int target;
+      target     = export_count + count;
+      ready_hold = 0;
+      while (export_count < target)
+        @(posedge vif.clk);
+      ready_hold = 1;
+    endtask
+
+    // The export waits at its first record, gives two more one at a time,
+    // streams with exp_ready high and waits again at its last record.
+    task stall_export();
+      int total;
+      int streamed;
+
+      while (vif.exp_valid !== 1)
+        @(posedge vif.clk);
+      total = expected_records.size();
+      wait_cycles(8);
+      repeat (2)
+        stall_check("under back-pressure", 1);
+
+      for (int index = 0; index < 2; index++) begin
+        release_records(1);
+        wait_cycles(8);
+        stall_check($sformatf("with record %0d held", export_count), 1);
+      end
+
+      // A record is offered in every third cycle here and taken at once, so
+      // some reads meet exp_valid high with exp_ready high.
+      export_limit = total - 1;
+      ready_hold   = 0;
+      streamed     = stall_reads[0];
+      while (export_count < total - 1)
+        stall_check("while records stream");
+      if (stall_reads[0] - streamed < STREAM_READS)
+        mismatch($sformatf("bench: only %0d reads judged while records streamed",
+                           stall_reads[0] - streamed));
+
+      wait_cycles(8);
+      stall_check("with the last record held", 1);
+      export_limit = 1 << 30;
+    endtask
+
+    task test_export_stall();
+      flow_t       flows [$];
+      int          flow_pipe [$];
+      logic [31:0] status;
+      bit          done;
+
+      watchdog_cycles = vif.cycle + 150000;
+      exact = 1;
+      start_up();
+
+      // idle, exp_ready high and then low
+      stall_check("at the first read after reset", 0);
+      ready_hold = 1;
+      wait_cycles(4);
+      stall_check("while idle with exp_ready low", 0);
+      ready_hold = 0;
+
+      // a full heap, for a long export
+      for (int index = 0; index < SLOTS; index++) begin
+        flows.push_back(fresh_flow(index % PIPES));
+        flow_pipe.push_back(index % PIPES);
+      end
+      sparse_round(flows, flow_pipe, 64, 9000);
+
+      ready_hold = 1;
+      fork
+        exact_epoch_end();
+        stall_export();
+      join
+      stall_check("after the last record", 0);
+      ready_hold = 1;
+      wait_cycles(4);
+      stall_check("after the last record with exp_ready low", 0);
+      check_exact_registers("after the held export");
+
+      // a stall cut by a core reset, with a read waiting across it
+      send_sparse(1, flow_descriptor(fresh_flow(1), 16'd1000, random));
+      send_sparse(2, flow_descriptor(fresh_flow(2), 16'd1000, random));
+      wait_idle();
+      reg_write(A_EPOCH_LENGTH, 32'd0);
+      while (vif.exp_valid !== 1)
+        @(posedge vif.clk);
+      wait_cycles(8);
+      stall_check("before a core reset", 1);
+      fork
+        csr_access(0, A_STATUS, 32'd0, status, done);
+        begin
+          while (vif.csr_req !== 1)
+            @(posedge vif.clk);
+          core_reset_pulse(6);
+          ready_force_high = 0;
+        end
+      join
+      if (stall_level != 0 || stall_changed >= core_release_cycle)
+        mismatch("bench: the export stall did not end in the core reset");
+      if (!done || status[S_STALLED] !== 1'b0)
+        mismatch($sformatf("STATUS %h read across a core reset in a stall", status));
+      stall_check("at once after the core reset", 0);
+      wait_cycles(200);
+      stall_check("after the core reset with exp_ready low", 0);
+      ready_hold = 0;
+      note($sformatf("EXPORT_STALLED judged in %0d reads low and %0d high", stall_reads[0],
+                     stall_reads[1]));
+    endtask
+
+    // --------------------------------------------------------------------------
+    // no_credit: partition STATUS.NO_CREDIT as credits are spent and come back
+    // --------------------------------------------------------------------------
+
+    // While the export holds the engine, pipes 0, 2 and 3 send one candidate
+    // a round from rounds 1, 2 and 3, and pipe 1 none, so that after each
+    // round the pipes hold different numbers of credits.
+    task spend_credits();
+      int first_round [PIPES] = '{1, CREDITS + 2, 2, 3};
+
+      for (int round = 1; round <= CREDITS + 1; round++) begin
+        for (int pipe = 0; pipe < PIPES; pipe++)
+          if (round >= first_round[pipe])
+            send_queue[pipe].push_back(flow_descriptor(fresh_flow(pipe), 16'(random.range(64, 1500)),
+                                                       random));
+        wait_idle(CREDIT_SETTLE);
+        for (int pipe = 0; pipe < PIPES; pipe++)
+          reg_check(pipe_address(pipe, P_STATUS), $sformatf("pipe %0d STATUS after candidate round %0d",
+                                                            pipe, round));
+      end
+      if (pipe_model[0].credits != 0 || pipe_model[1].credits != CREDITS ||
+          pipe_model[2].credits != 0 || pipe_model[3].credits != 1)
+        mismatch("bench: the rounds did not spend the credits as planned");
+    endtask
+
+    task test_no_credit();
+      watchdog_cycles = vif.cycle + 100000;
+      exact = 1;
+      start_up();
+      for (int pipe = 0; pipe < PIPES; pipe++)
+        reg_check(pipe_address(pipe, P_STATUS), $sformatf("pipe %0d STATUS after reset", pipe));
+
+      // a held flow on each pipe, so that the export waits at its first record
+      for (int pipe = 0; pipe < PIPES; pipe++)
+        send_sparse(pipe, flow_descriptor(fresh_flow(pipe), 16'(random.range(64, 1500)), random));
+
+      ready_hold = 1;
+      fork
+        exact_epoch_end();
+        begin
+          while (vif.exp_valid !== 1)
+            @(posedge vif.clk);
+          spend_credits();
+          ready_hold = 0;
+        end
+      join
+      for (int pipe = 0; pipe < PIPES; pipe++)
+        reg_check(pipe_address(pipe, P_STATUS), $sformatf("pipe %0d STATUS once its credits came back",
+                                                          pipe));
+      check_exact_registers("after the credits came back");
+    endtask
+
+    // --------------------------------------------------------------------------
+    // revision_id: ID with the metal revision, after writes and each reset
+    // --------------------------------------------------------------------------
+
+    task test_revision_id();
+      watchdog_cycles = vif.cycle + 60000;
+      exact = 1;
+      start_up();
+      reg_check(A_ID, "ID");
+      reg_write(A_ID, 32'hFFFF_FFFF);
+      reg_check(A_ID, "ID after a write of ones");
+      reg_write(A_ID, 32'h0000_0000);
+      reg_check(A_ID, "ID after a write of zeros");
+      register_reset_pulse(4);
+      reg_check(A_ID, "ID at once after a register reset");
+      core_reset_pulse(5);
+      ready_force_high = 0;
+      reg_check(A_ID, "ID at once after a core reset");
+    endtask
+
+    // --------------------------------------------------------------------------
     // Dispatch
     // --------------------------------------------------------------------------
 
+    // the bench's own settings, for the next test of a run
+    function void restart();
+      exact                = 1;
+      export_limit         = 1 << 30;
+      ready_percent        = 100;
+      ready_force_high     = 0;
+      ready_hold           = 0;
+      withdraw_percent     = 0;
+      traffic_pause        = 0;
+      measure_gaps         = 0;
+      latency_spread_check = 1;
+      records_total        = 0;
+      export_count         = 0;
+      export_seen          = 0;
+      last_record_slot     = -1;
+      for (int pipe = 0; pipe < PIPES; pipe++) begin
+        stream_on[pipe] = 0;
+        accepted[pipe]  = 0;
+        send_queue[pipe].delete();
+      end
+    endfunction
+
     task run_test();
-      case (test_name)
+      string names [$];
+      int    start;
+
+      // names joined by '+' run in turn in one simulation
+      start = 0;
+      for (int index = 0; index <= test_name.len(); index++)
+        if (index == test_name.len() || test_name[index] == "+") begin
+          names.push_back(test_name.substr(start, index - 1));
+          start = index + 1;
+        end
+      foreach (names[index]) begin
+        if (index > 0)
+          restart();
+        note($sformatf("test %s", names[index]));
+        run_one(names[index]);
+      end
+    endtask
+
+    task run_one(string name);
+      case (name)
         "workload":            test_workload();
         "reset_core":          test_reset_core();
         "reset_reg":           test_reset_reg();
@@ -2613,7 +2871,10 @@
         "big_estimates":       test_big_estimates();
         "config_midepoch":     test_config_midepoch();
         "export_backpressure": test_export_backpressure();
-        default:               mismatch($sformatf("unknown test %s", test_name));
+        "export_stall":        test_export_stall();
+        "no_credit":           test_no_credit();
+        "revision_id":         test_revision_id();
+        default:               mismatch($sformatf("unknown test %s", name));
       endcase
     endtask
 
@@ -2654,6 +2915,14 @@
       end
     endfunction
 
+    // the port's stall as each rising edge samples it
+    function void observe_stall(bit stalled);
+      if (stalled != stall_level) begin
+        stall_level   = stalled;
+        stall_changed = vif.cycle;
+      end
+    endfunction
+
     function void take_record(record_t record);
       on_record(record);
       export_count++;
@@ -2662,7 +2931,7 @@
     endfunction
 
     function bit ready_next();
-      return ((export_count < export_limit) && random.chance(ready_percent)) || ready_force_high;
+      return (!ready_hold && (export_count < export_limit) && random.chance(ready_percent)) || ready_force_high;
     endfunction
 
   endclass
diff -u a/tb/sfr_pipe_tb.sv b/tb/sfr_pipe_tb.sv
--- a/tb/sfr_pipe_tb.sv
+++ b/tb/sfr_pipe_tb.sv
@@ -106,6 +106,7 @@
   bit          returning = 1;
   int          starved_credits = 0;
   int          credits_owed = 0;
+  int          credits_released = 0;
 
   // epoch change between the accepts at t+1 and t+2 of an epoch_start at t
   bit          epoch_request = 0;
@@ -210,9 +211,11 @@
     cand_credit = 0;
     if (cand_valid === 1'b1 && rst_sampled)
       credits_owed++;
-    if (returning && credits_owed > 0) begin
+    if ((returning || credits_released > 0) && credits_owed > 0) begin
       cand_credit = 1;
       credits_owed--;
+      if (!returning)
+        credits_released--;
     end
 
     // epoch start
@@ -383,6 +386,60 @@
     wait_cycles(2 * CREDITS + 4);
   endtask
 
+  // STATUS with NO_CREDIT as the bench counts it, the rest from the model
+  task automatic status_check(bit no_credit, string when);
+    logic [31:0] value;
+    logic [31:0] wanted;
+    wanted = model.read(P_STATUS);
+    wanted[PS_NO_CREDIT] = no_credit;
+    cfg_access(0, P_STATUS, random.next32(), value);
+    if (value !== wanted)
+      mismatch($sformatf("STATUS reads %h %s, expected %h", value, when, wanted));
+  endtask
+
+  // descriptors one at a time until the withheld credits are spent
+  task automatic spend_withheld();
+    int tries;
+
+    tries = 0;
+    while (starved_credits > 0 && tries < 8 * CREDITS) begin
+      queue_traffic(1);
+      drain();
+      tries++;
+      status_check(starved_credits == 0, $sformatf("with %0d credits left", starved_credits));
+    end
+    if (starved_credits > 0)
+      mismatch($sformatf("bench: %0d descriptors left credits unspent", tries));
+  endtask
+
+  // Credits are withheld until none is left and then given back one at a
+  // time. A credit given in the cycle of a STATUS request counts only after
+  // that read, and one given a cycle earlier counts in it.
+  task automatic credit_status();
+    drain();
+    returning       = 0;
+    starved_credits = CREDITS;
+    status_check(0, "with every credit held");
+    spend_withheld();
+
+    @(posedge clk);
+    credits_released = 1;
+    status_check(1, "with a credit given in the cycle of the request");
+    status_check(0, "once that credit came back");
+
+    starved_credits = 1;
+    spend_withheld();
+
+    @(posedge clk);
+    credits_released = 1;
+    @(posedge clk);
+    status_check(0, "with a credit given in the cycle before the request");
+
+    returning = 1;
+    wait_cycles(2 * CREDITS + 4);
+    status_check(0, "with every credit back");
+  endtask
+
   // Every word of every row is probed across an epoch change. A probe fills
   // its word twice in the old epoch. In the new epoch, blockers that share
   // its lanes in the other rows are counted first, so the probed row decides
@@ -522,6 +579,9 @@
     queue_traffic(100);
     drain();
     check_registers("at the end");
+
+    note("credits withheld and given back one at a time");
+    credit_status();
   endtask
 
   // ==========================================================================
diff -u a/tb/sfr_top_tb.sv b/tb/sfr_top_tb.sv
--- a/tb/sfr_top_tb.sv
+++ b/tb/sfr_top_tb.sv
@@ -121,6 +121,7 @@
       end
 
       tb.exp_ready = bench.ready_next();
+      bench.observe_stall(tb.exp_valid === 1 && !tb.exp_ready);
       if (core_reset_edges >= 4) begin
         bench.observe_export(tb.exp_valid === 1);
         if (tb.exp_valid === 1 && tb.exp_ready)
diff -u a/designs/sfr_pipe.json b/designs/sfr_pipe.json
--- a/designs/sfr_pipe.json
+++ b/designs/sfr_pipe.json
@@ -77,7 +77,7 @@
       "+test=epochs +seed=9",
       "+test=big_estimates +seed=10",
       "+test=config_midepoch +seed=11",
-      "+test=export_backpressure +seed=12"
+      "+test=export_backpressure+export_stall+no_credit+revision_id +seed=12"
     ]
   },
   "spec": "doc/specification.rst",
diff -u a/designs/sfr_top.json b/designs/sfr_top.json
--- a/designs/sfr_top.json
+++ b/designs/sfr_top.json
@@ -85,7 +85,7 @@
       "+test=epochs +seed=9",
       "+test=big_estimates +seed=10",
       "+test=config_midepoch +seed=11",
-      "+test=export_backpressure +seed=12"
+      "+test=export_backpressure+export_stall+no_credit+revision_id +seed=12"
     ]
   },
   "spec": "doc/specification.rst",
