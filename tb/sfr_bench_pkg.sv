// ============================================================================
// sfr_bench_pkg.sv   Scoreboard, port tasks and tests of the testbench
// ============================================================================

package sfr_bench_pkg;

  import sfr_model_pkg::*;
  import sfr_tb_pkg::*;

  localparam int          CSR_TIMEOUT     = 4000;     // register clock cycles
  localparam int          SPARSE_GAP      = 56;       // core cycles after an insert, heap full
  localparam int          FILL_GAP        = 48;       // the same while the heap fills
  localparam int          QUIET_GAP       = 16;       // after any other candidate
  localparam int          SETTLE          = 240;      // core cycles for a candidate to be done
  localparam int          LATENCY_MIN     = 16;       // acceptance to record update, sparse
  localparam int          LATENCY_MAX     = 120;
  localparam int          LATENCY_SPREAD  = 16;       // its spread over one sparse export
  localparam int          LOOSE_LATENCY   = 600;      // the same under full load
  localparam logic [31:0] LONG_EPOCH      = 32'h0100_0000;
  localparam int          HEAVY_COUNT     = 65600;    // full-length descriptors of a heavy flow
  localparam int          QUEUE_MATCHES   = 12;       // flows of one set and tag in the queue run
  localparam int          CROWD_FLOWS     = 2000;     // background flows per pipe
  localparam int          CROWD_PROBES    = 24;       // probes per pipe
  localparam int          CROWD_ALONE     = 8;        // probes each row must decide alone
  localparam int          FULL_EPOCH      = 10000;    // epoch length in which the heap fills
  localparam int          FULL_EPOCHS     = 4;
  localparam int          RANK_TRIALS     = 8;        // candidates ranked at the root exactly
  localparam int          RANK_SKIPS      = 3000;     // generator steps searched for one
  localparam int          RANK_BELOW      = 4;        // units below the root at most
  localparam int          SMALL_U_TRIALS  = 2;        // the same for u below 2^16
  localparam int          ORDER_PROBES    = 8;        // descriptors tried as a threshold probe
  localparam int          ZERO_U_STEP     = 160;      // generator steps from a reload to a zero u
  localparam int          IN_FLIGHT       = 8;        // descriptors in a partition's pipeline
  localparam int          START_RESET     = 64;       // core cycles of reset at the start
  localparam int          TIMER_START_MIN = 0;        // timer zero after a reset release or
  localparam int          TIMER_START_MAX = 8;        // the last record, in core cycles
  localparam int          CREDIT_SETTLE   = 40;       // acceptance to a spent credit, with margin
  localparam int          STREAM_READS    = 3;        // judged STATUS reads, at least, while
                                                      // an export streams

  class sfr_bench;

    virtual sfr_tb_if vif;
    string            test_name;
    longint           seed;
    real              period_ns;
    longint           watchdog_cycles = 400000;

    int sparse_gap = SPARSE_GAP;
    int fill_gap   = FILL_GAP;

    function new(virtual sfr_tb_if vif_in, string test_in, longint seed_in, real period_in);
      vif       = vif_in;
      test_name = test_in;
      seed      = seed_in;
      period_ns = period_in;
      random    = new(seed_in);
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        holding[pipe]     = 0;
        from_stream[pipe] = 0;
        stream_on[pipe]   = 0;
        accepted[pipe]    = 0;
        last_accept[pipe] = 0;
      end
      reset_models();
    endfunction

    // ==========================================================================
    // Reporting
    // ==========================================================================

    int errors = 0;
    bit verbose = 0;

    function void mismatch(string text);
      errors++;
      if (errors <= 30)
        $display("BENCH FAIL %s seed %0d cycle %0d: %s", test_name, seed, vif.cycle, text);
    endfunction

    function void note(string text);
      $display("[%0d] %s", vif.cycle, text);
    endfunction

    // ==========================================================================
    // Models and scoreboard state
    // ==========================================================================

    sfr_random     random;
    sfr_pipe_model pipe_model [PIPES];
    sfr_top_model  top_model;
    int            rows = 4;

    // exact: every candidate is predicted; otherwise invariants are checked
    bit            exact = 1;

    // receivers of the exact model while the engine takes no slots
    cand_t         receiver [PIPES][$];
    bit            engine_stopped = 0;

    // candidates whose top outcome depends on timing, settled by counter reads
    bit            defer_pipe [PIPES];
    bit            deferred [PIPES];
    cand_t         deferred_cand [PIPES];
    longint        deferred_cycle [PIPES];

    // loaded runs: flows seen in the current partition epoch
    flow_history   history [flow_key_t];
    longint        possible_candidates [PIPES];
    int            most_held = 0;

    // partition and top epochs as the bench counts them
    int            pipe_epoch = 0;
    int            top_epoch = 0;
    longint        epoch_start_low = -1;
    longint        epoch_start_high = -1;

    function void reset_models();
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        pipe_model[pipe] = new(rows);
        receiver[pipe].delete();
        possible_candidates[pipe] = 0;
        defer_pipe[pipe] = 0;
        deferred[pipe] = 0;
      end
      top_model = new();
      history.delete();
      engine_stopped   = 0;
      quiet_until      = 0;
      big_inserts      = 0;
      pipe_switch_cycle = -1;
      pipe_epoch       = 0;
      top_epoch        = 0;
      most_held        = 0;
      epoch_start_low  = -1;
      epoch_start_high = -1;
    endfunction

    // ==========================================================================
    // Descriptor drivers
    // ==========================================================================

    desc_t   send_queue [PIPES][$];
    bit      holding [PIPES];
    bit      from_stream [PIPES];
    desc_t   holding_desc [PIPES];
    bit      stream_on [PIPES];
    bit      traffic_pause = 0;
    int      withdraw_percent = 0;
    longint  accepted [PIPES];
    longint  first_accept [PIPES];
    longint  last_accept [PIPES];
    longint  gap_errors = 0;
    bit      measure_gaps = 0;

    // stream traffic: a population of flows per pipe
    flow_t   population [PIPES][$];
    int      stream_profile_mask = 0;

    function desc_t stream_next(int pipe);
      flow_t flow;
      flow = population[pipe][random.skewed(population[pipe].size())];
      if (stream_profile_mask != 0)
        flow.profile = 4'(random.below(16)) & 4'(stream_profile_mask);
      return flow_descriptor(flow, 16'(packet_length(random)), random);
    endfunction



    function bit traffic_idle();
      for (int pipe = 0; pipe < PIPES; pipe++)
        if (holding[pipe] || send_queue[pipe].size() > 0 || vif.desc_valid[pipe])
          return 0;
      return 1;
    endfunction

    task wait_cycles(int count);
      repeat (count) @(posedge vif.clk);
    endtask

    task wait_idle(int settle = SETTLE);
      while (!traffic_idle())
        @(posedge vif.clk);
      wait_cycles(settle);
    endtask

    // one descriptor, waiting until it has been taken
    task send(int pipe, desc_t descriptor);
      longint taken_before;
      taken_before = accepted[pipe];
      send_queue[pipe].push_back(descriptor);
      while (accepted[pipe] == taken_before)
        @(posedge vif.clk);
    endtask

    task send_sparse(int pipe, desc_t descriptor, int gap = -1);
      send(pipe, descriptor);
      if (gap >= 0)
        wait_cycles(gap);
      else
        while (vif.cycle < quiet_until)
          @(posedge vif.clk);
    endtask

    // ==========================================================================
    // Acceptance: partition model, then the candidate
    // ==========================================================================

    function void on_accept(int pipe, desc_t descriptor);
      sample_t   sample;
      flow_key_t key;

      if (pipe_switch_cycle > 0 && vif.cycle >= pipe_switch_cycle)
        switch_pipes();

      if (measure_gaps && accepted[pipe] > 0 && vif.cycle - last_accept[pipe] != 2)
        gap_errors++;
      if (accepted[pipe] == 0)
        first_accept[pipe] = vif.cycle;
      last_accept[pipe] = vif.cycle;
      accepted[pipe]++;

      recent[pipe].push_back(descriptor);
      if (recent[pipe].size() > IN_FLIGHT)
        void'(recent[pipe].pop_front());

      sample = pipe_model[pipe].accept(descriptor);
      key    = {2'(pipe), sample.key};
      if (!history.exists(key))
        history[key] = new();
      history[key].add(sample.estimate, vif.cycle);
      if (pipe_model[pipe].admit && sample.rank != RANK_EMPTY)
        possible_candidates[pipe]++;
      if (verbose)
        note($sformatf("pipe %0d accepts key %h estimate %0d rank %h", pipe, sample.key,
                       sample.estimate, sample.rank));

      if (exact)
        exact_candidate(pipe, sample);
    endfunction

    // An insert moves the threshold and blocks inserts for 32 cycles, so the
    // next descriptor waits until both have settled. An insert abandoned for a
    // full set may hold the window too. Other outcomes need a frame.
    longint quiet_until = 0;
    int     big_inserts = 0;

    function void pace(outcome_e outcome);
      longint settled_at;
      if (outcome == OUT_INSERT || outcome == OUT_DROP_FULL)
        settled_at = vif.cycle + ((top_model.root_rank() == RANK_EMPTY) ? fill_gap : sparse_gap);
      else
        settled_at = vif.cycle + QUIET_GAP;
      if (settled_at > quiet_until)
        quiet_until = settled_at;
    endfunction

    function void exact_candidate(int pipe, sample_t sample);
      cand_t      cand;
      outcome_e   outcome;
      logic [7:0] set;
      logic [7:0] tag;
      int         possible;

      if (!pipe_model[pipe].is_candidate(sample, top_model.root_rank()))
        return;
      cand.parity   = sample.parity;
      cand.hash0    = sample.hash0;
      cand.rank     = sample.rank;
      cand.estimate = sample.estimate;
      cand.key      = sample.key;

      // the engine takes no slots during the export, so candidates queue on credit
      if (engine_stopped || receiver[pipe].size() > 0) begin
        if (receiver[pipe].size() < CREDITS) begin
          receiver[pipe].push_back(cand);
          pipe_model[pipe].cand_sent++;
          pipe_model[pipe].credits--;
        end else
          pipe_model[pipe].cand_drop_credit++;
        return;
      end

      pipe_model[pipe].cand_sent++;
      if (defer_pipe[pipe]) begin
        defer_pipe[pipe]     = 0;
        deferred[pipe]       = 1;
        deferred_cand[pipe]  = cand;
        deferred_cycle[pipe] = vif.cycle;
        return;
      end

      // A new flow takes one confirm frame for each entry of its set and tag
      // before the insert decision, and pace() allows for one.
      set      = sfr_top_model::set_of(pipe, cand.hash0);
      tag      = sfr_top_model::tag_of(pipe, cand.hash0);
      possible = 0;
      for (int way = 0; way < WAYS; way++)
        if (top_model.way_valid[set][way] && top_model.way_tag[set][way] == tag)
          possible++;
      for (int entry = 0; entry < OVERFLOW_ENTRIES; entry++)
        if (top_model.overflow_valid[entry] && top_model.overflow_set[entry] == set &&
            top_model.overflow_tag[entry] == tag)
          possible++;
      outcome = top_model.candidate(pipe, cand, vif.cycle, 0);
      pace(outcome);
      if ((outcome == OUT_INSERT || outcome == OUT_DROP_FULL) && possible > 1)
        quiet_until += 2 * (possible - 1);
      if (outcome == OUT_INSERT && cand.estimate >= 32'h0100_0000)
        big_inserts++;
      if (verbose)
        note($sformatf("top: pipe %0d key %h %s slot %0d", pipe, cand.key, outcome_name(outcome),
                       top_model.last_slot));
    endfunction

    // after an epoch start the queued candidates carry the old parity
    function void drain_receivers();
      outcome_e outcome;
      for (int pipe = 0; pipe < PIPES; pipe++)
        while (receiver[pipe].size() > 0) begin
          outcome = top_model.candidate(pipe, receiver[pipe].pop_front(), vif.cycle, 0);
          pipe_model[pipe].credits++;
          if (outcome != OUT_STALE)
            mismatch($sformatf("model: a queued candidate of pipe %0d was not stale", pipe));
        end
    endfunction

    // ==========================================================================
    // Export port
    // ==========================================================================

    record_t expected_records [$];
    longint  expected_cycles [$];
    int      export_index = 0;
    int      export_count = 0;        // records of the current export
    int      export_limit = 1 << 30;  // records the receiver will take
    int      ready_percent = 100;
    bit      ready_force_high = 0;
    bit      ready_hold = 0;
    longint  records_total = 0;
    longint  export_first_valid = -1;
    longint  last_record_cycle = -1;
    int      last_record_slot = -1;
    bit      export_seen = 0;
    bit      stall_level = 0;         // exp_valid high with exp_ready low
    longint  stall_changed = 0;       // cycle of its last change



    function string record_text(record_t record);
      return $sformatf("slot %0d key %h estimate %0d time %0d epoch %0d", record.slot, record.key,
                       record.estimate, record.time_seen, record.epoch);
    endfunction

    function void on_record(record_t record);
      if (verbose)
        note($sformatf("record %s", record_text(record)));
      if (int'(record.slot) <= last_record_slot)
        mismatch($sformatf("record slot %0d after slot %0d", record.slot, last_record_slot));
      last_record_slot = record.slot;
      if (record.epoch != 10'(top_epoch))
        mismatch($sformatf("record epoch %0d, expected %0d", record.epoch, top_epoch));
      if (exact)
        exact_record(record);
      else
        loose_record(record);
    endfunction

    longint latency_low;
    longint latency_high;
    bit     latency_spread_check = 1;
    longint record_time [flow_key_t];

    function void exact_record(record_t record);
      record_t expected;
      longint  low;
      longint  high;
      longint  lag;

      if (export_index >= expected_records.size()) begin
        mismatch($sformatf("record %0d beyond the %0d expected: %s", export_index,
                           expected_records.size(), record_text(record)));
        export_index++;
        return;
      end
      expected = expected_records[export_index];
      if (record.key != expected.key || record.estimate != expected.estimate ||
          record.slot != expected.slot)
        mismatch($sformatf("record %0d seen %s, expected %s", export_index, record_text(record),
                           record_text(expected)));
      // every update of a sparse run takes about as long, whatever the offset
      // of the timer's zero
      if (epoch_start_low >= 0) begin
        lag = longint'(record.time_seen) - (expected_cycles[export_index] - epoch_start_low);
        if (lag < latency_low)
          latency_low = lag;
        if (lag > latency_high)
          latency_high = lag;
      end
      if (epoch_start_low >= 0) begin
        low  = expected_cycles[export_index] + LATENCY_MIN - epoch_start_high;
        high = expected_cycles[export_index] + LATENCY_MAX - epoch_start_low;
        if (longint'(record.time_seen) < low || longint'(record.time_seen) > high)
          mismatch($sformatf("record %0d time %0d outside %0d to %0d", export_index,
                             record.time_seen, low, high));
      end
      record_time[record.key] = record.time_seen;
      export_index++;
      if (export_index == expected_records.size())
        pipe_switch_cycle = vif.cycle + 5;
    endfunction

    function void loose_record(record_t record);
      flow_history seen;
      if (!history.exists(record.key)) begin
        mismatch($sformatf("record of a flow not seen in this epoch: %s", record_text(record)));
        return;
      end
      seen = history[record.key];
      if (seen.exported)
        mismatch($sformatf("flow exported twice: %s", record_text(record)));
      seen.exported = 1;
      if (!seen.has_estimate(record.estimate))
        mismatch($sformatf("estimate of no descriptor of the flow: %s", record_text(record)));
      else if (epoch_start_low >= 0 &&
               !seen.explains(record.estimate, longint'(record.time_seen), epoch_start_low,
                              epoch_start_high, LATENCY_MIN, LOOSE_LATENCY))
        mismatch($sformatf("time fits no descriptor with that estimate: %s", record_text(record)));
    endfunction

    // ==========================================================================
    // Register port
    // ==========================================================================

    bit     csr_busy = 0;
    bit     csr_abort = 0;
    longint csr_request_cycle;
    longint csr_ack_cycle;

    task csr_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                    output logic [31:0] read_data, output bit done);
      int waited;

      while (csr_busy)
        @(negedge vif.reg_clk);
      csr_busy  = 1;
      done      = 0;
      read_data = '0;

      // inputs change and outputs are read at the falling edge, away from the DUT's edge
      @(negedge vif.reg_clk);
      vif.csr_req   = 1;
      vif.csr_write = write;
      vif.csr_addr  = address;
      vif.csr_wdata = write ? data : random.next32();
      csr_request_cycle = vif.cycle;

      waited = 0;
      while (!done && !csr_abort && waited < CSR_TIMEOUT) begin
        @(negedge vif.reg_clk);
        waited++;
        if (vif.csr_ack === 1 && !csr_abort) begin
          done          = 1;
          read_data     = vif.csr_rdata;
          csr_ack_cycle = vif.cycle;
        end
      end
      if (!done && !csr_abort)
        mismatch($sformatf("register request to %h not acknowledged in %0d cycles", address,
                           CSR_TIMEOUT));

      // the request stays up through the cycle in which the acknowledge rose
      if (done && !csr_abort)
        @(negedge vif.reg_clk);
      vif.csr_req = 0;

      waited = 0;
      while (done && !csr_abort && waited < CSR_TIMEOUT) begin
        @(negedge vif.reg_clk);
        if (vif.csr_ack === 0)
          break;
        waited++;
      end
      if (done && waited >= CSR_TIMEOUT)
        mismatch("csr_ack stayed high after csr_req fell");
      csr_busy = 0;
    endtask

    function void model_write(logic [15:0] address, logic [31:0] data);
      int pipe;
      if (address >= 16'h1000 && address < 16'h1400) begin
        pipe = int'((address - 16'h1000) >> 8);
        pipe_model[pipe].write(address[7:0], data);
      end else
        top_model.write(address, data);
    endfunction

    function logic [31:0] model_read(logic [15:0] address);
      int pipe;
      if (address >= 16'h1000 && address < 16'h1400) begin
        pipe = int'((address - 16'h1000) >> 8);
        return pipe_model[pipe].read(address[7:0]);
      end
      return top_model.read(address);
    endfunction

    task reg_write(logic [15:0] address, logic [31:0] data);
      logic [31:0] ignored;
      bit          done;
      csr_access(1, address, data, ignored, done);
      if (done && ignored !== 32'd0)
        mismatch($sformatf("write to %h returned read data %h", address, ignored));
      if (done)
        model_write(address, data);
    endtask

    task reg_read(logic [15:0] address, output logic [31:0] value);
      bit done;
      csr_access(0, address, 32'd0, value, done);
    endtask

    task reg_check(logic [15:0] address, string name);
      logic [31:0] value;
      logic [31:0] expected;
      reg_read(address, value);
      expected = model_read(address);
      if (value !== expected)
        mismatch($sformatf("register %s (%h) reads %h, expected %h", name, address, value, expected));
    endtask

    task write_all_pipes(logic [7:0] offset, logic [31:0] data);
      for (int pipe = 0; pipe < PIPES; pipe++)
        reg_write(pipe_address(pipe, offset), data);
    endtask

    // epoch timer zero as a window of core cycles, from one EPOCH_TIME read
    task calibrate();
      logic [31:0] value;
      reg_read(A_EPOCH_TIME, value);
      epoch_start_low  = csr_request_cycle - longint'(value) - 2;
      epoch_start_high = csr_ack_cycle - longint'(value) + 2;
    endtask

    // The timer starts from zero when the core leaves reset and when the
    // epoch changes, so its zero must fall in a short window after the event.
    task check_timer_start(longint event_cycle, string what);
      calibrate();
      if (verbose)
        note($sformatf("EPOCH_TIME zero %0d to %0d cycles after %s", epoch_start_low - event_cycle,
                       epoch_start_high - event_cycle, what));
      if (epoch_start_high < event_cycle + TIMER_START_MIN ||
          epoch_start_low > event_cycle + TIMER_START_MAX)
        mismatch($sformatf("EPOCH_TIME started between cycles %0d and %0d, %0d to %0d cycles after %s at %0d",
                           epoch_start_low, epoch_start_high, TIMER_START_MIN, TIMER_START_MAX, what,
                           event_cycle));
    endtask

    // ==========================================================================
    // Counter checks
    // ==========================================================================

    task check_exact_registers(string when);
      logic [15:0] top_counters [] = '{A_ID, A_EPOCH_LENGTH, A_STATUS, A_EPOCH_COUNT, A_CAND_RECEIVED,
                                       A_CAND_STALE, A_HELD_UPDATES, A_HELD_DISCARDED, A_INSERTS,
                                       A_DROP_RANK, A_DROP_BUSY, A_DROP_FULL, A_OVERFLOW_USED,
                                       A_EXPORTED};
      string       names [] = '{"ID", "EPOCH_LENGTH", "STATUS", "EPOCH_COUNT", "CAND_RECEIVED",
                                "CAND_STALE", "HELD_UPDATES", "HELD_DISCARDED", "INSERTS",
                                "DROP_RANK", "DROP_BUSY", "DROP_FULL", "OVERFLOW_USED", "EXPORTED"};
      logic [7:0]  pipe_counters [] = '{P_CONTROL, P_STATUS, P_DESC_COUNT, P_CAND_SENT,
                                        P_CAND_DROP_CREDIT, P_EPOCH_CHANGES};
      string       pipe_names [] = '{"CONTROL", "STATUS", "DESC_COUNT", "CAND_SENT",
                                     "CAND_DROP_CREDIT", "EPOCH_CHANGES"};
      for (int index = 0; index < top_counters.size(); index++)
        reg_check(top_counters[index], {names[index], " ", when});
      for (int pipe = 0; pipe < PIPES; pipe++)
        for (int index = 0; index < pipe_counters.size(); index++)
          reg_check(pipe_address(pipe, pipe_counters[index]),
                    $sformatf("pipe %0d %s %s", pipe, pipe_names[index], when));
    endtask

    // loaded runs: the counters must add up
    task check_counter_sums();
      logic [31:0] received, stale, held_updates, discarded, inserts, rank, busy, full, exported_count;
      logic [31:0] status, epochs, value;
      longint      sent_total;
      longint      sent;
      longint      dropped;

      reg_read(A_CAND_RECEIVED, received);
      reg_read(A_CAND_STALE, stale);
      reg_read(A_HELD_UPDATES, held_updates);
      reg_read(A_HELD_DISCARDED, discarded);
      reg_read(A_INSERTS, inserts);
      reg_read(A_DROP_RANK, rank);
      reg_read(A_DROP_BUSY, busy);
      reg_read(A_DROP_FULL, full);
      reg_read(A_EXPORTED, exported_count);
      reg_read(A_STATUS, status);
      reg_read(A_EPOCH_COUNT, epochs);
      note($sformatf("counters: received %0d stale %0d held %0d discarded %0d inserts %0d rank %0d busy %0d full %0d exported %0d",
                     received, stale, held_updates, discarded, inserts, rank, busy, full, exported_count));

      if (received != stale + held_updates + discarded + inserts + rank + busy + full)
        mismatch($sformatf("CAND_RECEIVED %0d is not the sum of its outcomes %0d", received,
                           stale + held_updates + discarded + inserts + rank + busy + full));
      if (longint'(exported_count) != records_total)
        mismatch($sformatf("EXPORTED %0d, records seen %0d", exported_count, records_total));
      if (int'(epochs) != top_epoch)
        mismatch($sformatf("EPOCH_COUNT %0d, epochs seen %0d", epochs, top_epoch));
      if (status[16:8] > 9'd256)
        mismatch($sformatf("STATUS holds %0d flows", status[16:8]));
      if (int'(status[16:8]) > most_held)
        most_held = int'(status[16:8]);

      sent_total = 0;
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        reg_read(pipe_address(pipe, P_DESC_COUNT), value);
        if (longint'(value) != accepted[pipe])
          mismatch($sformatf("pipe %0d DESC_COUNT %0d, accepted %0d", pipe, value, accepted[pipe]));
        reg_read(pipe_address(pipe, P_CAND_SENT), value);
        sent = value;
        reg_read(pipe_address(pipe, P_CAND_DROP_CREDIT), value);
        dropped = value;
        sent_total += sent;
        if (sent + dropped > possible_candidates[pipe])
          mismatch($sformatf("pipe %0d offered %0d candidates of %0d possible", pipe,
                             sent + dropped, possible_candidates[pipe]));
        // with the heap never full the threshold stayed all ones
        if (most_held < 256 && sent + dropped != possible_candidates[pipe])
          mismatch($sformatf("pipe %0d offered %0d candidates, every one of %0d qualified", pipe,
                             sent + dropped, possible_candidates[pipe]));
        reg_read(pipe_address(pipe, P_EPOCH_CHANGES), value);
        if (int'(value) != pipe_epoch)
          mismatch($sformatf("pipe %0d EPOCH_CHANGES %0d, expected %0d", pipe, value, pipe_epoch));
      end
      if (sent_total != longint'(received))
        mismatch($sformatf("candidates sent %0d, received %0d", sent_total, received));
    endtask

    // ==========================================================================
    // Resets and start-up
    // ==========================================================================

    longint core_release_cycle;

    // the last descriptors of each pipe, and those in flight at the last core reset
    desc_t  recent [PIPES][$];
    desc_t  in_flight_at_reset [PIPES][$];

    task core_reset_pulse(int length);
      @(negedge vif.clk);
      vif.rst_n = 0;
      repeat (length) @(negedge vif.clk);
      ready_force_high = 1;
      reset_models();
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        accepted[pipe] = 0;
      end
      records_total = 0;
      export_count  = 0;
      export_seen   = 0;
      last_record_slot = -1;
      vif.rst_n = 1;
      core_release_cycle = vif.cycle;
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        in_flight_at_reset[pipe] = recent[pipe];
        recent[pipe].delete();
      end
    endtask

    task wait_heap_ready();
      logic [31:0] status;
      int          polls = 0;
      do begin
        reg_read(A_STATUS, status);
        polls++;
      end while (status[S_HEAP_INIT] && polls < 50);
      if (status[S_HEAP_INIT])
        mismatch("heap initialisation did not finish");
    endtask

    task detect_rows();
      logic [31:0] seed_three;
      logic [31:0] seed_four;
      reg_read(pipe_address(0, P_HASH_SEED + 8'd3), seed_three);
      reg_read(pipe_address(0, P_HASH_SEED + 8'd4), seed_four);
      if (seed_four == 32'd4 * HASH_SEED_STEP)
        rows = 5;
      else if (seed_three == 32'd3 * HASH_SEED_STEP)
        rows = 4;
      else
        rows = 3;
      for (int pipe = 0; pipe < PIPES; pipe++)
        pipe_model[pipe].rows = rows;
      note($sformatf("partitions have %0d sketch rows", rows));
    endtask

    task start_up(bit admit = 1);
      logic [31:0] id;
      reset_models();
      // The reset is held long enough that a timer which counted through it
      // stands well outside the window of one EPOCH_TIME read
      vif.rst_n     = 0;
      vif.reg_rst_n = 0;
      wait_cycles(START_RESET);
      @(negedge vif.reg_clk);
      vif.reg_rst_n = 1;
      @(negedge vif.clk);
      vif.rst_n = 1;
      core_release_cycle = vif.cycle;
      wait_cycles(8);
      reg_read(A_ID, id);
      if (id !== ID_VALUE)
        mismatch($sformatf("ID reads %h", id));
      detect_rows();
      wait_heap_ready();
      reg_write(A_EPOCH_LENGTH, LONG_EPOCH);
      check_timer_start(core_release_cycle, "the core reset");
      if (admit)
        write_all_pipes(P_CONTROL, 32'd1);
    endtask

    // ==========================================================================
    // Epoch changes
    // ==========================================================================

    // until the top and every partition show the new parity
    task wait_epoch_switch(bit parity);
      logic [31:0] status;
      int          polls;

      polls = 0;
      do begin
        reg_read(A_STATUS, status);
        polls++;
      end while ((status[S_PARITY] != parity || status[S_HEAP_INIT] || status[S_EXPORT]) && polls < 100);
      if (polls >= 100)
        mismatch($sformatf("top did not start epoch %0d (STATUS %h)", top_epoch + 1, status));
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        polls = 0;
        do begin
          reg_read(pipe_address(pipe, P_STATUS), status);
          polls++;
        end while (status[0] != parity && polls < 20);
        if (polls >= 20)
          mismatch($sformatf("partition %0d did not change epoch", pipe));
      end
    endtask

    // A last record taken in cycle c puts epoch_start at the partitions in
    // cycle c+3, so descriptors seen from cycle c+5 on belong to the new epoch.
    // -1: no switch due, 0: switched already, else the first new cycle.
    longint pipe_switch_cycle = -1;
    int     boundary_tail = 40;

    function void switch_pipes();
      for (int pipe = 0; pipe < PIPES; pipe++)
        pipe_model[pipe].epoch_change();
      pipe_epoch++;
      pipe_switch_cycle = 0;
    endfunction

    // the bench side of an epoch start, once the design has shown it
    function void models_epoch_start();
      top_model.epoch_start();
      drain_receivers();
      if (pipe_switch_cycle != 0)
        switch_pipes();
      pipe_switch_cycle = -1;
      engine_stopped   = 0;
      top_epoch++;
      history.delete();
      export_count     = 0;
      export_seen      = 0;
      last_record_slot = -1;
    endfunction

    // Ends the epoch by a short EPOCH_LENGTH, or waits for it to end by itself.
    // Traffic must be idle unless the caller keeps it going during the export.
    // boundary_pipe streams its population, admission off, across the last record.
    task exact_epoch_end(bit by_write = 1, int hold_cycles = 0,
                         bit traffic_during_export = 0, int boundary_pipe = -1);
      bit parity;
      int waited;

      wait_idle();
      while (vif.cycle - epoch_start_high < 1100)
        @(posedge vif.clk);

      engine_stopped = 1;
      top_model.export_records(expected_records, expected_cycles);
      export_index  = 0;
      latency_low   = LATENCY_MAX;
      latency_high  = 0;
      export_count  = 0;
      export_limit  = (hold_cycles > 0) ? 0 : (1 << 30);
      if (boundary_pipe >= 0 && expected_records.size() > 0)
        export_limit = expected_records.size() - 1;
      parity        = !top_model.parity;
      note($sformatf("epoch %0d ends, %0d records expected", top_epoch, expected_records.size()));

      if (by_write) begin
        reg_write(A_EPOCH_LENGTH, 32'd0);
        reg_write(A_EPOCH_LENGTH, LONG_EPOCH);
      end

      if (hold_cycles > 0) begin
        waited = 0;
        while (vif.exp_valid !== 1 && waited < 100000) begin
          @(posedge vif.clk);
          waited++;
        end
        wait_cycles(hold_cycles);
        export_limit = 1 << 30;
      end

      if (boundary_pipe >= 0 && expected_records.size() > 0) begin
        while (export_count < export_limit)
          @(posedge vif.clk);
        stream_on[boundary_pipe] = 1;
        wait_cycles(12);
        export_limit = 1 << 30;
      end

      waited = 0;
      while (export_index < expected_records.size() && waited < 400000) begin
        @(posedge vif.clk);
        waited++;
      end
      if (export_index < expected_records.size())
        mismatch($sformatf("export stopped after %0d of %0d records", export_index,
                           expected_records.size()));
      if (boundary_pipe >= 0) begin
        wait_cycles(boundary_tail);
        stream_on[boundary_pipe] = 0;
      end
      if (traffic_during_export || boundary_pipe >= 0)
        wait_idle(0);

      wait_epoch_switch(parity);
      if (export_index != expected_records.size())
        mismatch($sformatf("export gave %0d records, expected %0d", export_index,
                           expected_records.size()));
      if (latency_spread_check && latency_high - latency_low > LATENCY_SPREAD)
        mismatch($sformatf("last-seen times lag their descriptors by %0d to %0d cycles", latency_low,
                           latency_high));
      latency_spread_check = 1;
      models_epoch_start();
      if (export_index > 0)
        check_timer_start(last_record_cycle, "the last record");
      else
        calibrate();
    endtask

    // Loaded runs: take the export, pausing traffic before its last record so
    // that every descriptor falls clearly on one side of the epoch change.
    task loose_epoch_end(int length_check = 0, int population_size = 0, int held_expected = 0);
      logic [31:0] status;
      logic [31:0] count;
      int          held;
      int          waited;
      bit          parity;
      longint      started;

      export_limit = 0;
      waited = 0;
      while (!export_seen && waited < 2000000) begin
        @(posedge vif.clk);
        waited++;
      end
      if (!export_seen) begin
        mismatch("no export started");
        return;
      end
      started = export_first_valid;
      if (length_check > 0 && last_record_cycle > 0) begin
        if (started - last_record_cycle < length_check ||
            started - last_record_cycle > length_check + 700)
          mismatch($sformatf("epoch of length %0d lasted %0d cycles from the last record",
                             length_check, started - last_record_cycle));
      end

      reg_read(A_STATUS, status);
      reg_read(A_EPOCH_COUNT, count);
      held   = int'(status[16:8]);
      parity = !status[S_PARITY];
      if (!status[S_EXPORT])
        mismatch($sformatf("STATUS %h shows no export while exp_valid is high", status));
      if (int'(count) != top_epoch)
        mismatch($sformatf("EPOCH_COUNT %0d during the export of epoch %0d", count, top_epoch));
      if (held == 0 || held > 256)
        mismatch($sformatf("STATUS holds %0d flows during an export", held));
      if (held_expected > 0 && held != held_expected)
        mismatch($sformatf("model: %0d flows held at the end of an epoch, expected %0d", held,
                           held_expected));
      if (held > most_held)
        most_held = held;

      export_limit = held - 1;
      waited = 0;
      while (export_count < held - 1 && waited < 400000) begin
        @(posedge vif.clk);
        waited++;
      end
      traffic_pause = 1;
      wait_idle(4);
      export_limit = held;
      waited = 0;
      while (export_count < held && waited < 100000) begin
        @(posedge vif.clk);
        waited++;
      end
      if (export_count != held)
        mismatch($sformatf("export gave %0d records, STATUS held %0d", export_count, held));

      wait_epoch_switch(parity);
      if (export_count != held)
        mismatch($sformatf("export gave %0d records after the last, STATUS held %0d", export_count,
                           held));
      models_epoch_start();
      export_limit = 0;
      if (population_size > 0)
        build_population(population_size, 8'h40 + 8'(4 * pipe_epoch));
      calibrate();
      traffic_pause = 0;
    endtask

    // ==========================================================================
    // Flow searches on the model
    // ==========================================================================

    function logic [31:0] peek_hash(int pipe, flow_t flow, int row);
      key_t key;
      key = pipe_model[pipe].key_of(flow_descriptor(flow, 16'd1, random));
      return pipe_model[pipe].row_hash(key, row);
    endfunction

    function logic [7:0] peek_set(int pipe, flow_t flow);
      return sfr_top_model::set_of(pipe, peek_hash(pipe, flow, 0));
    endfunction

    function logic [7:0] peek_tag(int pipe, flow_t flow);
      return sfr_top_model::tag_of(pipe, peek_hash(pipe, flow, 0));
    endfunction

    function flow_key_t peek_key(int pipe, flow_t flow);
      return {2'(pipe), pipe_model[pipe].key_of(flow_descriptor(flow, 16'd1, random))};
    endfunction

    function flow_t flow_in_set(int pipe, logic [7:0] set, logic [7:0] tag);
      flow_t flow;
      do
        flow = random_flow(random, tag);
      while (peek_set(pipe, flow) != set);
      return flow;
    endfunction

    // length that gives a fresh flow a rank in [low, high), or 0
    function int length_for_rank(int pipe, flow_t flow, rank_t low, rank_t high);
      sample_t sample;
      int      lower = 1;
      int      upper = 65535;
      int      middle;
      // rank falls as the length grows
      while (lower < upper) begin
        middle = (lower + upper) / 2;
        sample = pipe_model[pipe].peek(flow_descriptor(flow, 16'(middle), random));
        if (sample.rank >= high)
          lower = middle + 1;
        else
          upper = middle;
      end
      sample = pipe_model[pipe].peek(flow_descriptor(flow, 16'(lower), random));
      if (sample.rank >= low && sample.rank < high)
        return lower;
      return 0;
    endfunction

    // ==========================================================================
    // Tests
    // ==========================================================================

    // --------------------------------------------------------------------------
    // Shared traffic helpers
    // --------------------------------------------------------------------------

    function void build_population(int size, int tag_base);
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        population[pipe].delete();
        for (int index = 0; index < size; index++)
          population[pipe].push_back(random_flow(random, 8'(tag_base + pipe)));
      end
    endfunction

    function flow_t fresh_flow(int pipe);
      return random_flow(random, 8'(8'h80 + pipe));
    endfunction

    task set_stream(bit on);
      for (int pipe = 0; pipe < PIPES; pipe++)
        stream_on[pipe] = on;
    endtask

    // sparse traffic over a list of flows, pipes in turn
    task sparse_round(ref flow_t flows [$], ref int flow_pipe [$], input int low_length,
                                input int high_length, input int gap = -1);
      foreach (flows[index])
        send_sparse(flow_pipe[index], flow_descriptor(flows[index], 16'(random.range(low_length, high_length)),
                                                      random), gap);
    endtask

    // back-to-back descriptors on one pipe
    task burst(int pipe, flow_t flow, int count, int length);
      for (int index = 0; index < count; index++)
        send_queue[pipe].push_back(flow_descriptor(flow, 16'(length < 0 ? random.range(1, 65535) : length),
                                                   random));
    endtask

    // --------------------------------------------------------------------------
    // workload: all pipes at full rate, the throughput figures, a loaded export
    // --------------------------------------------------------------------------

    bit reading = 0;

    // register reads beside the traffic
    task side_reads();
      logic [31:0] value;
      while (reading) begin
        reg_read(pipe_address(random.below(PIPES), P_DESC_COUNT), value);
        reg_read(A_CAND_RECEIVED, value);
      end
    endtask

    task test_workload();
      real rate;
      real total = 0.0;
      real slowest = 1.0e9;

      watchdog_cycles = 120000;
      exact = 0;
      export_limit = 0;
      start_up();
      build_population(3000, 8'h10);

      measure_gaps = 1;
      set_stream(1);
      reading = 1;
      fork
        side_reads();
      join_none
      wait_cycles(24000);
      reading = 0;
      set_stream(0);
      wait_idle(20);
      measure_gaps = 0;

      for (int pipe = 0; pipe < PIPES; pipe++) begin
        rate = real'(accepted[pipe] - 1) / (real'(last_accept[pipe] - first_accept[pipe]) * period_ns);
        note($sformatf("pipe %0d: %0d descriptors from cycle %0d to %0d, %0.6f per ns", pipe,
                       accepted[pipe], first_accept[pipe], last_accept[pipe], rate));
        total += rate;
        if (rate < slowest)
          slowest = rate;
      end
      if (gap_errors > 0)
        mismatch($sformatf("%0d acceptances were not two cycles after the previous one", gap_errors));
      $display("FIGURE descriptor_rate_gps %0.6f", total);
      $display("FIGURE pipe_descriptor_rate_gps %0.6f", slowest);
      $display("FIGURE cycles %0d", last_accept[0] - first_accept[0]);

      reg_write(A_EPOCH_LENGTH, 32'd0);
      reg_write(A_EPOCH_LENGTH, LONG_EPOCH);
      ready_percent = 70;
      loose_epoch_end();
      check_counter_sums();
    endtask

    // --------------------------------------------------------------------------
    // reset_core: core reset alone during an export and in mid-traffic
    // --------------------------------------------------------------------------

    task test_reset_core();
      logic [31:0] length;
      logic [31:0] in_flight;
      logic [31:0] after;
      logic [31:0] profile;
      bit          done;
      flow_t       flows [$];
      int          flow_pipe [$];

      watchdog_cycles = 150000;
      exact = 0;
      start_up();
      build_population(400, 8'h20);
      withdraw_percent = 10;

      // reset during an export, records held back, a read in flight
      export_limit = 0;
      set_stream(1);
      wait_cycles(1000);
      length = 32'(vif.cycle - epoch_start_low) + 32'd1000;
      reg_write(A_EPOCH_LENGTH, length);
      while (vif.exp_valid !== 1)
        @(posedge vif.clk);
      wait_cycles(50);
      fork
        csr_access(0, A_EPOCH_LENGTH, 32'd0, in_flight, done);
        begin
          while (vif.csr_req !== 1)
            @(posedge vif.clk);
          wait_cycles(random.range(0, 40));
          core_reset_pulse(6);
        end
      join
      if (in_flight !== length && in_flight !== EPOCH_LENGTH_RESET)
        mismatch($sformatf("read in flight at the core reset gave %h", in_flight));
      reg_read(A_EPOCH_LENGTH, after);
      if (after !== EPOCH_LENGTH_RESET)
        mismatch($sformatf("EPOCH_LENGTH %h after the core reset", after));
      wait_cycles(200);
      ready_force_high = 0;
      if (export_seen)
        mismatch("an export followed the core reset");
      note("first core reset done");

      // reset in mid-traffic with admission on, a write in flight, accesses at once after
      wait_heap_ready();
      write_all_pipes(P_CONTROL, 32'd1);
      wait_cycles(3000);
      fork
        csr_access(1, pipe_address(1, P_KEY_PROFILE + 8'd15), 32'h0155_AA33, in_flight, done);
        begin
          while (vif.csr_req !== 1)
            @(posedge vif.clk);
          wait_cycles(random.range(0, 40));
          core_reset_pulse(5);
          @(posedge vif.reg_clk);
          reg_read(A_ID, after);
          if (after !== ID_VALUE)
            mismatch($sformatf("ID read at once after the core reset gave %h", after));
        end
      join
      wait_cycles(100);
      ready_force_high = 0;
      reg_read(pipe_address(1, P_KEY_PROFILE + 8'd15), profile);
      if (profile === 32'h0155_AA33)
        model_write(pipe_address(1, P_KEY_PROFILE + 8'd15), profile);
      else if (profile !== PROFILE_RESET)
        mismatch($sformatf("profile written across the core reset reads %h", profile));

      // traffic goes on with admission off, so every register is known
      wait_cycles(2000);
      set_stream(0);
      withdraw_percent = 0;
      wait_idle();
      if (export_seen)
        mismatch("an export followed the core reset");
      wait_heap_ready();
      check_exact_registers("after the core reset");

      // exact again: inserts right after the reset
      exact = 1;
      check_timer_start(core_release_cycle, "the second core reset");
      reg_write(A_EPOCH_LENGTH, LONG_EPOCH);
      write_all_pipes(P_CONTROL, 32'd1);

      // The flows in flight at the reset come first. Their work was discarded,
      // so their sketch words hold nothing from before the reset.
      for (int pipe = 0; pipe < PIPES; pipe++)
        for (int index = 0; index < in_flight_at_reset[pipe].size(); index++) begin
          flows.push_back(flow_of(in_flight_at_reset[pipe][index]));
          flow_pipe.push_back(pipe);
        end
      for (int index = 0; index < 60; index++) begin
        flows.push_back(population[index % PIPES][random.below(400)]);
        flow_pipe.push_back(index % PIPES);
      end
      sparse_round(flows, flow_pipe, 40, 9000);
      sparse_round(flows, flow_pipe, 40, 9000);
      ready_percent = 80;
      exact_epoch_end();
      check_exact_registers("after the export");
    endtask

    // --------------------------------------------------------------------------
    // reset_reg: register reset alone with accesses in flight, traffic going on
    // --------------------------------------------------------------------------

    task register_reset_pulse(int length);
      csr_abort = 1;
      @(negedge vif.reg_clk);
      vif.reg_rst_n = 0;
      repeat (length) @(negedge vif.reg_clk);
      vif.reg_rst_n = 1;
      csr_abort = 0;
    endtask

    task test_reset_reg();
      flow_t       flows [$];
      int          flow_pipe [$];
      bit          traffic_done = 0;
      logic [31:0] value;
      logic [31:0] ignored;
      bit          done;
      logic [15:0] profile_address;
      logic [31:0] written;

      watchdog_cycles = 200000;
      exact = 1;
      start_up();
      reg_write(pipe_address(2, P_GEN_SEED_LO), 32'h2468_ACE0);
      for (int index = 0; index < 120; index++) begin
        flows.push_back(fresh_flow(index % PIPES));
        flow_pipe.push_back(index % PIPES);
      end

      fork
        begin
          sparse_round(flows, flow_pipe, 40, 1500);
          sparse_round(flows, flow_pipe, 40, 1500);
          traffic_done = 1;
        end
        for (int trial = 0; trial < 6; trial++) begin
          wait_cycles(random.range(200, 900));
          profile_address = pipe_address(1, P_KEY_PROFILE + 8'd15);
          written = random.next32() & PROFILE_MASK;
          fork
            if (trial % 2 == 0)
              csr_access(1, profile_address, written, ignored, done);
            else
              csr_access(0, A_EPOCH_LENGTH, 32'd0, ignored, done);
            begin
              while (vif.csr_req !== 1)
                @(posedge vif.reg_clk);
              repeat (random.range(0, 6)) @(posedge vif.reg_clk);
              register_reset_pulse(5);
            end
          join
          // the first cycle after the reset ends
          reg_read(A_ID, value);
          if (value !== ID_VALUE)
            mismatch($sformatf("ID read at once after register reset %0d gave %h", trial, value));
          reg_read(pipe_address(2, P_GEN_SEED_LO), value);
          if (value !== 32'h2468_ACE0)
            mismatch($sformatf("GEN_SEED_LO after register reset %0d reads %h", trial, value));
          if (trial % 2 == 0) begin
            reg_read(profile_address, value);
            if (value === written)
              model_write(profile_address, written);
            else if (value !== model_read(profile_address))
              mismatch($sformatf("profile written across register reset %0d reads %h", trial, value));
          end
          reg_check(A_EPOCH_LENGTH, "EPOCH_LENGTH after a register reset");
        end
      join
      while (!traffic_done)
        @(posedge vif.clk);

      // a reset with nothing in flight, then a write at once
      register_reset_pulse(4);
      reg_write(pipe_address(3, P_KEY_PROFILE + 8'd14), 32'h0000_1234);
      reg_check(pipe_address(3, P_KEY_PROFILE + 8'd14), "profile written at once after a register reset");

      ready_percent = 60;
      exact_epoch_end();
      check_exact_registers("after the register resets");
    endtask

    // --------------------------------------------------------------------------
    // sketch_words: descriptors two cycles apart on one word, same and other lane
    // --------------------------------------------------------------------------

    // two flows whose row-r words are equal, lanes equal or not
    task word_pair(int pipe, int row, bit same_lane, output flow_t first, output flow_t second);
      flow_t       candidates [$];
      logic [31:0] hashes [$];
      logic [31:0] hash;
      bit          found = 0;
      while (!found) begin
        second = fresh_flow(pipe);
        hash   = peek_hash(pipe, second, row);
        foreach (hashes[index])
          if (!found && hashes[index][9:2] == hash[9:2] && (hashes[index][1:0] == hash[1:0]) == same_lane) begin
            first = candidates[index];
            found = 1;
          end
        candidates.push_back(second);
        hashes.push_back(hash);
      end
    endtask

    task test_sketch_words();
      flow_t probes [$];
      int    probe_pipe [$];
      flow_t first;
      flow_t second;
      flow_t single;

      watchdog_cycles = 120000;
      exact = 1;
      start_up(0);

      for (int round = 0; round < 2; round++) begin
        if (round == 0) begin
          for (int row = 0; row < rows; row++) begin
            // pipe 0: same lane, a large add followed by a small one
            word_pair(0, row, 1, first, second);
            probes.push_back(first);  probe_pipe.push_back(0);
            probes.push_back(second); probe_pipe.push_back(0);
            // pipe 1: other lane
            word_pair(1, row, 0, first, second);
            probes.push_back(first);  probe_pipe.push_back(1);
            probes.push_back(second); probe_pipe.push_back(1);
          end
          single = fresh_flow(2);
          probes.push_back(single); probe_pipe.push_back(2);
          single = fresh_flow(3);
          probes.push_back(single); probe_pipe.push_back(3);
        end

        // bursts with admission off
        write_all_pipes(P_CONTROL, 32'd0);
        for (int pair = 0; pair < rows; pair++) begin
          for (int repeat_index = 0; repeat_index < 3; repeat_index++) begin
            burst(0, probes[4 * pair], 1, 60000 - repeat_index);
            burst(0, probes[4 * pair + 1], 1, 1 + repeat_index);
            burst(1, probes[4 * pair + 2], 1, 50000 + repeat_index);
            burst(1, probes[4 * pair + 3], 1, 3);
          end
          burst(0, probes[4 * pair + 1], 2, -1);
          burst(1, probes[4 * pair + 3], 1, -1);
          burst(1, probes[4 * pair + 2], 1, -1);
        end
        burst(2, probes[4 * rows], 24, -1);
        burst(3, probes[4 * rows + 1], 16, 65535);
        wait_idle(40);

        // the same flow one and two frames apart
        for (int gap = 2; gap <= 4; gap += 2) begin
          send(2, flow_descriptor(probes[4 * rows], 16'(random.range(1, 65535)), random));
          wait_cycles(gap);
          send(2, flow_descriptor(probes[4 * rows], 16'(random.range(1, 65535)), random));
        end
        burst(3, probes[4 * rows + 1], 4, 0);
        wait_idle(40);

        // sparse probes carry the counts to the export
        write_all_pipes(P_CONTROL, 32'd1);
        sparse_round(probes, probe_pipe, 0, 1);
      end

      // A crowded sketch with the reset seeds, then with seeds whose initial
      // states are the complements of the reset ones, so that every bit of
      // each row's initial state is used at both values
      crowded_sketch(CROWD_FLOWS, CROWD_PROBES);
      for (int pipe = 0; pipe < PIPES; pipe++)
        for (int row = 0; row < rows; row++)
          reg_write(pipe_address(pipe, P_HASH_SEED + 8'(row)),
                    ~(LOOKUP3_INIT + 32'(row) * HASH_SEED_STEP) - LOOKUP3_INIT);
      ready_percent = 75;
      exact_epoch_end();
      check_exact_registers("after the word bursts");

      crowded_sketch(CROWD_FLOWS, CROWD_PROBES);
      exact_epoch_end();
      check_exact_registers("after the complement seeds");
    endtask

    // the row whose updated lane alone is the least, or -1
    function int single_minimum_row(int pipe, desc_t descriptor);
      key_t        key;
      logic [31:0] hash;
      logic [32:0] sum;
      logic [31:0] value [MAX_ROWS];
      int          least;
      int          ties;

      key   = pipe_model[pipe].key_of(descriptor);
      least = 0;
      for (int row = 0; row < rows; row++) begin
        hash       = pipe_model[pipe].row_hash(key, row);
        sum        = 33'(pipe_model[pipe].lane_value(row, hash)) + 33'(descriptor[127:112]);
        value[row] = sum[32] ? 32'hFFFF_FFFF : sum[31:0];
        if (value[row] < value[least])
          least = row;
      end
      ties = 0;
      for (int row = 0; row < rows; row++)
        if (value[row] == value[least])
          ties++;
      return (ties == 1) ? least : -1;
    endfunction

    // Most lanes of every row hold counts of background flows, so the
    // estimate of a new flow often comes from one row alone, and a wrong hash
    // in any row changes some estimates.
    task crowded_sketch(int background, int probes_per_pipe);
      desc_t descriptor;
      int    alone [MAX_ROWS];
      int    row;

      write_all_pipes(P_CONTROL, 32'd0);
      for (int pipe = 0; pipe < PIPES; pipe++)
        for (int index = 0; index < background; index++)
          send_queue[pipe].push_back(flow_descriptor(fresh_flow(pipe), 16'(packet_length(random)), random));
      wait_idle(40);

      foreach (alone[index])
        alone[index] = 0;
      write_all_pipes(P_CONTROL, 32'd1);
      for (int index = 0; index < probes_per_pipe; index++)
        for (int pipe = 0; pipe < PIPES; pipe++) begin
          descriptor = flow_descriptor(fresh_flow(pipe), 16'(random.range(40, 1500)), random);
          row = single_minimum_row(pipe, descriptor);
          if (row >= 0)
            alone[row]++;
          send_sparse(pipe, descriptor);
        end
      for (int row = 0; row < rows; row++)
        if (alone[row] < CROWD_ALONE)
          mismatch($sformatf("model: row %0d gave the estimate alone for %0d probes only", row, alone[row]));
    endtask

    // --------------------------------------------------------------------------
    // same_tuple: one 5-tuple on every pipe with equal seeds; register map
    // --------------------------------------------------------------------------

    task register_map();
      logic [15:0] unlisted [] = '{16'h0001, 16'h0006, 16'h000F, 16'h001A, 16'h0FFF, 16'h1004,
                                   16'h1007, 16'h1024, 16'h10FF, 16'h13FF, 16'h1400, 16'h8000, 16'hFFFF};
      logic [15:0] read_only [] = '{A_ID, A_EPOCH_TIME, A_STATUS, A_EPOCH_COUNT, A_CAND_RECEIVED,
                                    A_INSERTS, A_EXPORTED};
      logic [31:0] value;

      for (int pipe = 0; pipe < PIPES; pipe++) begin
        for (int offset = 0; offset < 8'h24; offset++)
          if (pipe == 0 || pipe == 3 || offset % 7 == pipe)
            reg_check(pipe_address(pipe, 8'(offset)), $sformatf("pipe %0d offset %02h at reset", pipe, offset));
      end
      foreach (unlisted[index]) begin
        reg_write(unlisted[index], 32'hFFFF_FFFF);
        reg_check(unlisted[index], "unlisted address");
      end
      foreach (read_only[index])
        reg_write(read_only[index], 32'h0000_0000);
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        reg_write(pipe_address(pipe, P_STATUS), 32'hFFFF_FFFF);
        reg_write(pipe_address(pipe, P_DESC_COUNT), 32'h0000_0055);
      end
      reg_check(A_ID, "ID after a write");
      reg_check(A_STATUS, "STATUS after a write");
      reg_check(A_CAND_RECEIVED, "CAND_RECEIVED after a write");
      reg_check(pipe_address(2, P_STATUS), "pipe STATUS after a write");
      reg_check(pipe_address(2, P_DESC_COUNT), "DESC_COUNT after a write");

      // shadows read back at once and are put back, so the first epoch is unchanged
      reg_write(pipe_address(1, P_KEY_PROFILE + 8'd7), 32'hFFFF_FFFF);
      reg_check(pipe_address(1, P_KEY_PROFILE + 8'd7), "profile with reserved bits");
      reg_write(pipe_address(1, P_KEY_PROFILE + 8'd7), PROFILE_RESET);
      reg_write(pipe_address(3, P_HASH_SEED + 8'd2), 32'hCAFE_F00D);
      reg_check(pipe_address(3, P_HASH_SEED + 8'd2), "hash seed shadow");
      reg_write(pipe_address(3, P_HASH_SEED + 8'd2), 32'd2 * HASH_SEED_STEP);
      reg_read(A_EPOCH_TIME, value);
      if (value == 0)
        mismatch("EPOCH_TIME does not count");
    endtask

    // Every shadow register of every pipe gets a value of its own before any
    // is read back, so a write that reaches another register shows.
    logic [31:0] profile_written [PIPES][PROFILES];

    // Pipe 0's generator seed gives u of zero at the first step, so its first
    // descriptor of the next epoch has rank zero.
    task write_every_shadow();
      logic [31:0] value;
      logic [7:0]  mask;
      logic [63:0] seed;

      for (int pipe = 0; pipe < PIPES; pipe++) begin
        seed = {random.next32(), random.next32()};
        if (pipe == 0)
          seed = xorshift_before({24'd0, 8'd1, seed[31:0]});
        reg_write(pipe_address(pipe, P_GEN_SEED_LO), seed[31:0]);
        reg_write(pipe_address(pipe, P_GEN_SEED_HI), seed[63:32]);
        for (int row = 0; row < rows; row++)
          reg_write(pipe_address(pipe, P_HASH_SEED + 8'(row)), random.next32());

        // a flag test on two bits, and field masks that each drop a field
        for (int profile = 0; profile < PROFILES; profile++) begin
          mask  = (8'd1 << random.below(8)) | (8'd1 << random.below(8));
          value = random.next32();
          value[7:0]   = mask;
          value[15:8]  = value[15:8] & mask;
          value[20:16] = value[20:16] & ~(5'd1 << random.below(5));
          value[25:21] = value[25:21] & ~(5'd1 << random.below(5));
          profile_written[pipe][profile] = value & PROFILE_MASK;
          reg_write(pipe_address(pipe, P_KEY_PROFILE + 8'(profile)), value);
        end
      end

      for (int pipe = 0; pipe < PIPES; pipe++) begin
        reg_check(pipe_address(pipe, P_STATUS), $sformatf("pipe %0d STATUS with seeds written", pipe));
        reg_check(pipe_address(pipe, P_GEN_SEED_LO), $sformatf("pipe %0d GEN_SEED_LO", pipe));
        reg_check(pipe_address(pipe, P_GEN_SEED_HI), $sformatf("pipe %0d GEN_SEED_HI", pipe));
        for (int row = 0; row < MAX_ROWS; row++)
          reg_check(pipe_address(pipe, P_HASH_SEED + 8'(row)), $sformatf("pipe %0d HASH_SEED[%0d]", pipe, row));
        for (int profile = 0; profile < PROFILES; profile++)
          reg_check(pipe_address(pipe, P_KEY_PROFILE + 8'(profile)),
                    $sformatf("pipe %0d KEY_PROFILE[%0d]", pipe, profile));
      end
    endtask

    // New flows of every profile on every pipe. With written profiles one
    // flow passes the flag test and one fails it, else the flags are random.
    task every_profile_round(bit written);
      flow_t      flow;
      logic [7:0] mask;
      for (int profile = 0; profile < PROFILES; profile++)
        for (int pipe = 0; pipe < PIPES; pipe++)
          for (int pass = 1; pass >= (written ? 0 : 1); pass--) begin
            flow = fresh_flow(pipe);
            flow.profile = 4'(profile);
            if (written) begin
              mask = profile_written[pipe][profile][7:0];
              flow.flags = (flow.flags & ~mask) | profile_written[pipe][profile][15:8];
              if (!pass)
                flow.flags = flow.flags ^ (mask & -mask);
            end
            send_sparse(pipe, flow_descriptor(flow, 16'(random.range(40, 1500)), random));
          end
    endtask

    task test_same_tuple();
      flow_t flows [$];
      int    flow_pipe [$];
      flow_t tuple;

      watchdog_cycles = 120000;
      exact = 1;
      start_up(0);
      register_map();
      write_all_pipes(P_CONTROL, 32'd1);

      // each tuple on all four pipes, then again with another profile on pipe 0
      for (int index = 0; index < 12; index++) begin
        tuple = fresh_flow(0);
        for (int pipe = 0; pipe < PIPES; pipe++) begin
          flows.push_back(tuple);
          flow_pipe.push_back(pipe);
        end
        tuple.profile = 4'd9;
        flows.push_back(tuple);
        flow_pipe.push_back(0);
      end
      for (int pipe = 0; pipe < PIPES; pipe++)
        foreach (flows[index])
          if (flow_pipe[index] == 0 && flows[index].profile == 0)
            send_sparse(pipe, flow_descriptor(flows[index], 16'd1000, random));
      sparse_round(flows, flow_pipe, 40, 1500);

      // every profile at its reset value, before and after every shadow is
      // rewritten, since the shadows act only at the epoch change
      every_profile_round(0);
      write_every_shadow();
      every_profile_round(0);
      ready_percent = 50;
      exact_epoch_end();
      check_exact_registers("after the same tuples");

      // the written profiles, seeds and generator seeds act together
      every_profile_round(1);
      ready_percent = 80;
      exact_epoch_end();
      check_exact_registers("after the written profiles");
    endtask

    // --------------------------------------------------------------------------
    // threshold: a candidate compared while an insert changes the root
    // --------------------------------------------------------------------------

    function bit holds(sfr_top_model model, int pipe, cand_t cand);
      return model.find({2'(pipe), cand.key}, sfr_top_model::set_of(pipe, cand.hash0),
                        sfr_top_model::tag_of(pipe, cand.hash0)) >= 0;
    endfunction

    // One of two models, each with the flows of a threshold trial taken in
    // one order, holds pipe 0's flow. A further descriptor of that flow is
    // then a held update in one and a new flow in the other. The root is the
    // same in both, and descriptors that would not be candidates only step
    // the generator. The chosen model is given the probe.
    task probe_order(flow_t flow, sfr_top_model pipe0_first, sfr_top_model pipe1_first, int delay,
                     output int early);
      desc_t       probe;
      bit          taken = 0;
      int          tries = 0;
      logic [31:0] held_updates;
      logic [31:0] inserts;
      bit          fits [2];
      outcome_e    outcome [2];

      early = 0;
      if (pipe0_first.root_rank() != pipe1_first.root_rank()) begin
        mismatch($sformatf("bench: the orders of delay %0d leave different roots", delay));
        return;
      end
      top_model = pipe0_first;
      while (!taken && tries < ORDER_PROBES) begin
        probe         = flow_descriptor(flow, 16'd65535, random);
        taken         = pipe_model[0].is_candidate(pipe_model[0].peek(probe), top_model.root_rank());
        defer_pipe[0] = taken;
        send(0, probe);
        tries++;
      end
      wait_idle();
      if (!deferred[0]) begin
        mismatch($sformatf("bench: no probe of delay %0d became a candidate", delay));
        defer_pipe[0] = 0;
        return;
      end
      deferred[0] = 0;

      reg_read(A_HELD_UPDATES, held_updates);
      reg_read(A_INSERTS, inserts);
      outcome[0] = pipe0_first.candidate(0, deferred_cand[0], deferred_cycle[0], 0);
      outcome[1] = pipe1_first.candidate(0, deferred_cand[0], deferred_cycle[0], 0);
      fits[0] = pipe0_first.held_updates == held_updates && pipe0_first.inserts == inserts;
      fits[1] = pipe1_first.held_updates == held_updates && pipe1_first.inserts == inserts;
      if (fits[0] == fits[1])
        mismatch($sformatf("delay %0d: HELD_UPDATES %0d and INSERTS %0d after the probe fit %s order",
                           delay, held_updates, inserts, fits[0] ? "either" : "neither"));
      else
        early = fits[1];
      pace(outcome[early]);
      if (verbose)
        note($sformatf("delay %0d: probe of pipe 0's flow %s, pipe %0d flow taken first", delay,
                       outcome_name(outcome[early]), early));
    endtask

    task test_threshold();
      flow_t       fill [$];
      int          fill_pipe [$];
      flow_t       first;
      flow_t       second;
      rank_t       settled;
      rank_t       low_rank;
      sample_t     sample;
      int          length;
      int          delay;
      logic [31:0] busy;
      logic [31:0] inserts;
      logic [31:0] full;
      int          trials = 0;
      logic [63:0] zero_state [PIPES];
      logic [63:0] seed_value;
      sfr_top_model order [2];
      outcome_e    late_outcome [2];
      bit          fits [2];
      bit          late_busy;
      int          early;

      watchdog_cycles = 200000;
      exact = 1;
      start_up();

      // generator seeds that reach a zero u after the fill
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        do begin
          zero_state[pipe] = {24'd0, random.next32(), 8'(random.next32())};
          seed_value       = xorshift(zero_state[pipe]);
        end while (!seed_value[63]);
        seed_value = zero_state[pipe];
        for (int step = 0; step < ZERO_U_STEP; step++)
          seed_value = xorshift_before(seed_value);
        reg_write(pipe_address(pipe, P_GEN_SEED_LO), seed_value[31:0]);
        reg_write(pipe_address(pipe, P_GEN_SEED_HI), seed_value[63:32]);
      end
      exact_epoch_end();

      for (int index = 0; index < 262; index++) begin
        fill.push_back(fresh_flow(index % PIPES));
        fill_pipe.push_back(index % PIPES);
      end
      sparse_round(fill, fill_pipe, 64, 1500);
      if (top_model.root_rank() == RANK_EMPTY)
        mismatch("model: heap not full after the fill");
      zero_u_steps(zero_state);

      for (int trial = 0; trial < 26; trial++) begin
        delay = 2 * trial;

        // a heavy new flow on pipe 0 takes the root
        first    = fresh_flow(0);
        sample   = pipe_model[0].peek(flow_descriptor(first, 16'd65535, random));
        low_rank = sample.rank;
        settled  = top_model.heap_rank[2] > top_model.heap_rank[3] ? top_model.heap_rank[2]
                                                                      : top_model.heap_rank[3];
        if (low_rank >= settled)
          continue;

        // pipe 1 offers a rank between the new node and the settled root
        second = fresh_flow(1);
        length = length_for_rank(1, second, low_rank + (settled - low_rank) / 2, settled);
        if (length == 0)
          continue;
        trials++;
        defer_pipe[0] = 1;
        fork
          send(0, flow_descriptor(first, 16'd65535, random));
          begin
            longint taken_before = accepted[0];
            while (accepted[0] == taken_before)
              @(posedge vif.clk);
            wait_cycles(delay);
            defer_pipe[1] = 1;
            send(1, flow_descriptor(second, 16'(length), random));
          end
        join
        wait_idle();

        // both flows were candidates whatever the timing
        reg_check(pipe_address(1, P_CAND_SENT), $sformatf("CAND_SENT of pipe 1, delay %0d", delay));
        if (!deferred[0] || !deferred[1]) begin
          mismatch($sformatf("model: the two flows of delay %0d were not both candidates", delay));
          for (int pipe = 0; pipe < 2; pipe++) begin
            defer_pipe[pipe] = 0;
            deferred[pipe]   = 0;
          end
          continue;
        end

        // Collector slots rotate among the pipes, so pipe 1's flow can reach
        // the flow engine first. Each order is played on a copy of the model,
        // the flow taken second busy or not as DROP_BUSY says, and kept where
        // the counters fit it.
        reg_read(A_DROP_BUSY, busy);
        reg_read(A_INSERTS, inserts);
        reg_read(A_DROP_FULL, full);
        late_busy = (busy == top_model.drop_busy + 1);
        for (int pipe = 0; pipe < 2; pipe++) begin
          order[pipe] = new top_model;
          void'(order[pipe].candidate(pipe, deferred_cand[pipe], deferred_cycle[pipe], 0));
          late_outcome[pipe] = order[pipe].candidate(1 - pipe, deferred_cand[1 - pipe],
                                                     deferred_cycle[1 - pipe], late_busy);
          fits[pipe] = order[pipe].drop_busy == busy && order[pipe].inserts == inserts &&
                       order[pipe].drop_full == full;
        end
        deferred[0] = 0;
        deferred[1] = 0;

        // Both orders can fit the counters. Where only one of them holds pipe
        // 0's flow, a probe settles it. Where both hold both flows, the inserts
        // came an insert window apart, which the collector cannot reorder, so
        // pipe 0's flow went first, and the export judges their slots.
        if (fits[0] && fits[1] &&
            holds(order[0], 0, deferred_cand[0]) != holds(order[1], 0, deferred_cand[0]))
          probe_order(first, order[0], order[1], delay, early);
        else if (fits[1] && !fits[0])
          early = 1;
        else begin
          early = 0;
          if (!fits[0])
            mismatch($sformatf("delay %0d: DROP_BUSY %0d, INSERTS %0d and DROP_FULL %0d fit neither order",
                               delay, busy, inserts, full));
        end
        top_model = order[early];
        pace(late_outcome[early]);
        if (verbose)
          note($sformatf("delay %0d: pipe %0d flow taken first, pipe %0d flow %s", delay, early,
                         1 - early, outcome_name(late_outcome[early])));
      end
      note($sformatf("%0d threshold trials", trials));
      if (trials < 16)
        mismatch($sformatf("only %0d threshold trials could be set up", trials));

      exact_rank_trials();
      ready_percent = 90;
      exact_epoch_end();
      check_exact_registers("after the threshold trials");
    endtask

    // On each pipe the descriptor that steps the generator to a zero u has
    // an estimate of zero, and the next one, of a new flow with an estimate
    // of one, ranks above the root. Neither may be a candidate, so a rank
    // that takes the zero flag of the step before shows in CAND_SENT.
    task zero_u_steps(logic [63:0] zero_state [PIPES]);
      flow_t   idle;
      flow_t   flow;
      sample_t sample;
      int      steps;

      for (int pipe = 0; pipe < PIPES; pipe++) begin
        do
          idle = fresh_flow(pipe);
        while (pipe_model[pipe].peek(flow_descriptor(idle, 16'd0, random)).estimate != 0);
        steps = 0;
        while (pipe_model[pipe].generator != zero_state[pipe] && steps < ZERO_U_STEP) begin
          send(pipe, flow_descriptor(idle, 16'd0, random));
          steps++;
        end
        if (pipe_model[pipe].generator != zero_state[pipe]) begin
          mismatch($sformatf("bench: pipe %0d never reached its zero u", pipe));
          continue;
        end

        do
          flow = fresh_flow(pipe);
        while (pipe_model[pipe].peek(flow_descriptor(flow, 16'd1, random)).estimate != 1);
        sample = pipe_model[pipe].peek(flow_descriptor(flow, 16'd1, random));
        if (sample.rank < top_model.root_rank())
          mismatch($sformatf("bench: rank %h after the zero u is below the root %h", sample.rank,
                             top_model.root_rank()));
        send(pipe, flow_descriptor(flow, 16'd1, random));
        wait_idle(QUIET_GAP);
        reg_check(pipe_address(pipe, P_CAND_SENT), $sformatf("CAND_SENT of pipe %0d after its zero u", pipe));
      end
    endtask

    // Length that gives exactly this rank with this u, or 0. For each product
    // lead the rank's exponent fixes the estimate's leading one, and its
    // mantissa a narrow range of reciprocals.
    logic [18:0] reciprocal_table [256];

    function int length_for_exact_rank(logic [23:0] u, rank_t rank);
      int          lead_u;
      int          product_lead;
      logic [18:0] u_normal;
      logic [37:0] low;
      logic [37:0] high;
      logic [37:0] reciprocal_low;
      logic [37:0] reciprocal_high;
      int          estimate;

      if (u == 0)
        return 0;
      lead_u   = leading_one({8'd0, u});
      u_normal = (lead_u >= 18) ? 19'(u >> (lead_u - 18)) : 19'(u << (18 - lead_u));
      for (int lead = 0; lead < 16; lead++) begin
        product_lead = int'(rank[23:18]) - lead_u + lead + 3;
        if (product_lead != 35 && product_lead != 36)
          continue;
        low             = {20'd1, rank[17:0]} << (product_lead - 18);
        high            = low + (38'd1 << (product_lead - 18)) - 38'd1;
        reciprocal_low  = (low + 38'(u_normal) - 38'd1) / 38'(u_normal);
        reciprocal_high = high / 38'(u_normal);
        for (int index = 0; index < 256; index++) begin
          if (38'(reciprocal_table[index]) < reciprocal_low || 38'(reciprocal_table[index]) > reciprocal_high)
            continue;
          if (lead >= 8)
            estimate = (1 << lead) | (index << (lead - 8));
          else if ((index & ((1 << (8 - lead)) - 1)) == 0)
            estimate = (1 << lead) | (index >> (8 - lead));
          else
            continue;
          if (rank_of(32'(estimate), u) == rank)
            return estimate;
        end
      end
      return 0;
    endfunction

    // One candidate of the chosen rank after skip descriptors of the idle
    // flow. The case comes back as an argument, because one simulator lost
    // counts that a waiting task called here kept in class members.
    task rank_trial(flow_t idle, int pipe, int skip, int length, rank_t target, output bit equal);
      flow_t   flow;
      sample_t sample;

      // a flow with a free lane in some row, so its estimate is its length
      do
        flow = fresh_flow(pipe);
      while (pipe_model[pipe].peek(flow_descriptor(flow, 16'd1, random)).estimate != 1);
      burst(pipe, idle, skip, 0);
      wait_idle(QUIET_GAP);
      sample = pipe_model[pipe].peek(flow_descriptor(flow, 16'(length), random));
      if (sample.rank != target)
        mismatch($sformatf("bench: rank %h made for the target %h", sample.rank, target));
      equal = (target == top_model.root_rank());
      if (verbose)
        note($sformatf("pipe %0d rank %h at the root %h after %0d steps", pipe, target,
                       top_model.root_rank(), skip));
      send_sparse(pipe, flow_descriptor(flow, 16'(length), random));
      wait_idle(QUIET_GAP);
      reg_check(pipe_address(pipe, P_CAND_SENT), $sformatf("CAND_SENT for rank %h", target));
      reg_check(A_INSERTS, $sformatf("INSERTS for rank %h", target));
      reg_check(A_DROP_RANK, $sformatf("DROP_RANK for rank %h", target));
    endtask

    // Ranks just below the root and equal to it, on pipes 1 to 3. The
    // length is chosen for a coming value of u, and that u is reached by
    // descriptors of length zero of a flow whose estimate stays zero.
    task exact_rank_trials();
      flow_t       idle [PIPES];
      logic [63:0] state;
      rank_t       target;
      int          length;
      int          best_pipe;
      int          best_skip;
      int          best_length;
      rank_t       best_target;
      bit          equal;
      int          equal_count;
      int          below_count;

      equal_count = 0;
      below_count = 0;
      for (int index = 0; index < 256; index++)
        reciprocal_table[index] = 19'((64'd1 << 26) / (64'd256 + 64'(index)));
      for (int pipe = 1; pipe < PIPES; pipe++)
        do
          idle[pipe] = fresh_flow(pipe);
        while (pipe_model[pipe].peek(flow_descriptor(idle[pipe], 16'd0, random)).estimate != 0);

      // Equal to the root in odd trials. In even ones a few units below it,
      // the fewest that a coming u reaches, since not every rank is a
      // product of a u and a reciprocal.
      for (int trial = 0; trial < RANK_TRIALS; trial++) begin
        best_skip = RANK_SKIPS;
        for (int pipe = 1; pipe < PIPES; pipe++) begin
          state = pipe_model[pipe].generator;
          for (int skip = 0; skip < best_skip; skip++) begin
            state = xorshift(state);
            for (int below = (trial % 2 == 0) ? RANK_BELOW : 0; below >= ((trial % 2 == 0) ? 1 : 0); below--) begin
              target = top_model.root_rank() - rank_t'(below);
              length = length_for_exact_rank(state[63:40], target);
              if (length > 0) begin
                best_pipe   = pipe;
                best_skip   = skip;
                best_length = length;
                best_target = target;
              end
            end
          end
        end
        if (best_skip == RANK_SKIPS)
          note($sformatf("no length gives a rank at the root in %0d descriptors", RANK_SKIPS));
        else begin
          rank_trial(idle[best_pipe], best_pipe, best_skip, best_length, best_target, equal);
          if (equal)
            equal_count++;
          else
            below_count++;
        end
      end
      note($sformatf("ranks at the root: %0d below, %0d equal", below_count, equal_count));
      if (below_count < RANK_TRIALS / 4 || equal_count < RANK_TRIALS / 4)
        mismatch("bench: too few rank trials could be set up");

      // u below 2^16, whose U is filled with zeros below its leading one, at
      // the largest rank under the root that a length gives
      for (int trial = 0; trial < SMALL_U_TRIALS; trial++) begin
        best_skip = RANK_SKIPS;
        for (int pipe = 1; pipe < PIPES; pipe++) begin
          state = pipe_model[pipe].generator;
          for (int skip = 0; skip < best_skip; skip++) begin
            state  = xorshift(state);
            length = (state[63:56] == 0) ? length_below_root(state[63:40]) : 0;
            if (length > 0) begin
              best_pipe   = pipe;
              best_skip   = skip;
              best_length = length;
              best_target = rank_of(32'(length), state[63:40]);
            end
          end
        end
        if (best_skip == RANK_SKIPS)
          mismatch($sformatf("bench: no u below 2^16 in %0d descriptors", RANK_SKIPS));
        else
          rank_trial(idle[best_pipe], best_pipe, best_skip, best_length, best_target, equal);
      end

      receiver_entry_trials(idle[1]);
    endtask

    // Trials in a row on pipe 1 fill the entries of its receiver in turn.
    // While an entry is uncovered the rank is at most eight below the root
    // with bit 3 clear, so that a stored rank which gains that bit turns the
    // insert into a drop; otherwise any rank a few units below will do.
    task receiver_entry_trials(flow_t idle);
      logic [63:0] state;
      rank_t       target;
      int          length;
      int          entry;
      int          found_skip;
      int          found_length;
      rank_t       found_target;
      bit          covered [CREDITS];
      bit          equal;
      int          covered_count;

      foreach (covered[index])
        covered[index] = 0;
      covered_count = 0;
      for (int trial = 0; trial < 4 * CREDITS && covered_count < CREDITS; trial++) begin
        entry = int'(pipe_model[1].cand_sent % CREDITS);
        found_skip = -1;
        for (int pass = covered[entry] ? 1 : 0; pass < 2 && found_skip < 0; pass++) begin
          state = pipe_model[1].generator;
          for (int skip = 0; skip < RANK_SKIPS && found_skip < 0; skip++) begin
            state = xorshift(state);
            for (int below = 1; below <= ((pass == 0) ? 8 : RANK_BELOW) && found_skip < 0; below++) begin
              target = top_model.root_rank() - rank_t'(below);
              if (pass == 0 && target[3])
                continue;
              length = length_for_exact_rank(state[63:40], target);
              if (length > 0) begin
                found_skip   = skip;
                found_length = length;
                found_target = target;
                if (pass == 0) begin
                  covered[entry] = 1;
                  covered_count++;
                end
              end
            end
          end
        end
        if (found_skip < 0) begin
          mismatch($sformatf("bench: no rank below the root on pipe 1 in %0d descriptors", RANK_SKIPS));
          return;
        end
        rank_trial(idle, 1, found_skip, found_length, found_target, equal);
      end
      if (covered_count < CREDITS)
        mismatch($sformatf("bench: only %0d of the receiver's entries took a rank with bit 3 clear",
                           covered_count));
    endtask

    // the shortest length whose rank with this u is below the root, or 0
    function int length_below_root(logic [23:0] u);
      int lower = 1;
      int upper = 65535;
      int middle;
      if (u == 0 || rank_of(32'(upper), u) >= top_model.root_rank())
        return 0;
      while (lower < upper) begin
        middle = (lower + upper) / 2;
        if (rank_of(32'(middle), u) >= top_model.root_rank())
          lower = middle + 1;
        else
          upper = middle;
      end
      return lower;
    endfunction

    // --------------------------------------------------------------------------
    // many_flows: over 2,000 new flows in one epoch
    // --------------------------------------------------------------------------

    task test_many_flows();
      flow_t known [PIPES][$];
      flow_t flow;
      int    pipe;
      int    new_flows = 0;
      int    index = 0;

      watchdog_cycles = 400000;
      exact = 1;
      start_up();

      // inserts with held updates between them
      for (int fill = 0; fill < 200; fill++) begin
        pipe = fill % PIPES;
        flow = fresh_flow(pipe);
        known[pipe].push_back(flow);
        new_flows++;
        send(pipe, flow_descriptor(flow, 16'(packet_length(random)), random));
        // held updates during the insert, never of the flow being inserted
        for (int update = 0; update < 4; update++) begin
          wait_cycles(8);
          pipe = random.below(PIPES);
          if (known[pipe].size() > 1)
            send(pipe, flow_descriptor(known[pipe][random.below(known[pipe].size() - 1)],
                                       16'(packet_length(random)), random));
        end
        while (vif.cycle < quiet_until)
          @(posedge vif.clk);
      end
      wait_idle();
      check_exact_registers("after the fill");

      // then the heap is full and new flows keep coming
      while (new_flows < 2050) begin
        pipe = index % PIPES;
        index++;
        if (random.chance(15) && known[pipe].size() > 0)
          flow = known[pipe][random.below(known[pipe].size())];
        else begin
          flow = fresh_flow(pipe);
          known[pipe].push_back(flow);
          new_flows++;
        end
        send_sparse(pipe, flow_descriptor(flow, 16'(packet_length(random)), random));
      end
      wait_idle();
      note($sformatf("%0d new flows: inserts %0d, full drops %0d", new_flows, top_model.inserts,
                     top_model.drop_full));
      if (top_model.inserts <= 300)
        mismatch($sformatf("model: only %0d inserts, the heap did not turn over", top_model.inserts));
      ready_percent = 60;
      exact_epoch_end();
      check_exact_registers("after the export");
    endtask

    // --------------------------------------------------------------------------
    // set_full: one set filled through the overflow table, and tag twins
    // --------------------------------------------------------------------------

    task test_set_full();
      flow_t       set_flows [$];
      flow_t       others [$];
      int          other_pipe [$];
      flow_t       twin_first;
      flow_t       twin_second;
      logic [7:0]  set;
      logic [31:0] hash;
      logic [31:0] twin_hash;
      flow_t       same [$];
      logic [31:0] same_hash;

      watchdog_cycles = 200000;
      exact = 1;
      start_up();

      // 52 flows of one set on pipe 2, light so that they hold the largest ranks
      set = 8'(random.next32());
      for (int index = 0; index < 52; index++)
        set_flows.push_back(flow_in_set(2, set, 8'hC0));
      foreach (set_flows[index])
        send_sparse(2, flow_descriptor(set_flows[index], 16'(random.range(40, 90)), random));
      wait_idle();
      reg_check(A_OVERFLOW_USED, "OVERFLOW_USED with one set full");
      reg_check(A_DROP_FULL, "DROP_FULL with one set full");

      // held updates through the overflow table
      for (int index = 0; index < 52; index += 3)
        send_sparse(2, flow_descriptor(set_flows[index], 16'(random.range(1, 30)), random));

      // two flows with equal set and tag on pipe 3
      twin_first = fresh_flow(3);
      twin_hash  = peek_hash(3, twin_first, 0);
      do begin
        twin_second = fresh_flow(3);
        hash = peek_hash(3, twin_second, 0);
      end while (hash[15:0] != twin_hash[15:0]);
      send_sparse(3, flow_descriptor(twin_first, 16'd700, random));
      send_sparse(3, flow_descriptor(twin_second, 16'd800, random));
      send_sparse(3, flow_descriptor(twin_second, 16'd900, random));
      send_sparse(3, flow_descriptor(twin_first, 16'd1000, random));

      // fill the heap with heavier flows, then evict the light ones
      for (int index = 0; index < 250; index++) begin
        others.push_back(fresh_flow(index % PIPES));
        other_pipe.push_back(index % PIPES);
      end
      sparse_round(others, other_pipe, 2000, 9000);
      reg_check(A_OVERFLOW_USED, "OVERFLOW_USED after evictions");

      // the set's flows again, some heavy enough to come back
      foreach (set_flows[index])
        send_sparse(2, flow_descriptor(set_flows[index], 16'(random.range(1000, 65535)), random));
      reg_check(A_OVERFLOW_USED, "OVERFLOW_USED at the end");

      ready_percent = 70;
      exact_epoch_end();
      check_exact_registers("after the full set");

      // twins of one set and tag, whose confirms take a frame each
      same_hash = random.next32();
      for (int index = 0; index < QUEUE_MATCHES; index++) begin
        same.push_back(flow_with_hash(random, same_hash, pipe_model[0].hash_seed[0]));
        if (peek_hash(0, same[index], 0) != same_hash)
          mismatch($sformatf("bench: a flow made for row-0 hash %h hashes to %h", same_hash,
                             peek_hash(0, same[index], 0)));
      end

      queue_fill(same, same_hash);
      latency_spread_check = 0;
      ready_percent = 85;
      exact_epoch_end();
      check_exact_registers("after the full queue");

      insert_twins(same, same_hash);
      own_set_eviction(same, same_hash);
      latency_spread_check = 0;
      exact_epoch_end();
      check_exact_registers("after the evictions in one set");

      overflow_confirm();
    endtask

    // A flow in an overflow entry of a set whose ways hold other tags has
    // one possible match, so its update is confirmed in one frame, as is an
    // update of a flow alone in its set. Both are taken in the same phase of
    // the slot rotation, so their last-seen times lag by the same cycles.
    task overflow_confirm();
      flow_t      in_way [WAYS];
      flow_t      overflowed;
      flow_t      alone;
      flow_t      updated [2];
      logic [7:0] set;
      longint     accept_cycle [2];
      longint     lag [2];

      set       = 8'(random.next32());
      in_way[0] = flow_in_set(2, set, 8'hB0);
      do
        in_way[1] = flow_in_set(2, set, 8'hB1);
      while (peek_tag(2, in_way[1]) == peek_tag(2, in_way[0]));
      do
        overflowed = flow_in_set(2, set, 8'hB2);
      while (peek_tag(2, overflowed) == peek_tag(2, in_way[0]) ||
             peek_tag(2, overflowed) == peek_tag(2, in_way[1]));
      send_sparse(2, flow_descriptor(in_way[0], 16'd2000, random));
      send_sparse(2, flow_descriptor(in_way[1], 16'd2000, random));
      send_sparse(2, flow_descriptor(overflowed, 16'd2000, random));
      do
        alone = fresh_flow(2);
      while (peek_set(2, alone) == set);
      send_sparse(2, flow_descriptor(alone, 16'd2000, random));
      wait_idle();
      reg_check(A_OVERFLOW_USED, "OVERFLOW_USED with a third tag in a full set");

      updated[0] = alone;
      updated[1] = overflowed;
      for (int index = 0; index < 2; index++) begin
        wait_idle();
        while (vif.cycle % 8 != 0)
          @(posedge vif.clk);
        send(2, flow_descriptor(updated[index], 16'd100, random));
        accept_cycle[index] = last_accept[2];
      end
      if (accept_cycle[0] % 8 != accept_cycle[1] % 8)
        mismatch("bench: the two updates were taken in different phases");

      record_time.delete();
      exact_epoch_end();
      check_exact_registers("after the overflow updates");
      for (int index = 0; index < 2; index++) begin
        if (!record_time.exists(peek_key(2, updated[index]))) begin
          mismatch($sformatf("no record of update %0d in the full set", index));
          return;
        end
        lag[index] = record_time[peek_key(2, updated[index])] - accept_cycle[index];
      end
      if (lag[1] != lag[0])
        mismatch($sformatf("update in an overflow entry lags %0d cycles behind one alone in its set",
                           lag[1] - lag[0]));
    endtask

    // Twin flows of one pipe-0 row-0 hash, so of one set and tag, inserted
    // one by one: two take the ways and the rest overflow entries. The
    // second is heavy and keeps its way. Each insert decides a frame later
    // per match tried, so the next one waits as much longer to find no
    // insert in progress at its index read.
    task insert_twins(ref flow_t same [$], input logic [31:0] hash);
      for (int index = 0; index < QUEUE_MATCHES; index++) begin
        send_sparse(0, flow_descriptor(same[index], 16'(index == 1 ? 65535 : random.range(40, 1500)), random),
                    FILL_GAP + 4 * QUEUE_MATCHES);
      end
      reg_check(A_OVERFLOW_USED, "OVERFLOW_USED with one set and tag in many entries");
    endtask

    // One candidate whose set and tag match many held flows is confirmed
    // against each in turn, a frame apart, while the other pipes send held
    // updates of other flows. Slots are offered until the engine's queue is
    // full. Each update is of a flow that no later update touches, so a lost
    // or repeated queue entry shows in the records.
    task queue_fill(ref flow_t same [$], input logic [31:0] hash);
      flow_t others [2][PIPES][$];
      int    other_pipe [$];
      flow_t listed [$];

      insert_twins(same, hash);
      for (int trial = 0; trial < 2; trial++)
        for (int index = 0; index < 3 * CREDITS; index++) begin
          others[trial][1 + index % 3].push_back(fresh_flow(1 + index % 3));
          listed.push_back(others[trial][1 + index % 3][$]);
          other_pipe.push_back(1 + index % 3);
        end
      sparse_round(listed, other_pipe, 40, 1500);
      wait_idle();

      for (int trial = 0; trial < 2; trial++) begin
        burst(0, same[QUEUE_MATCHES - 1 - trial], 1, random.range(40, 1500));
        wait_cycles(2 * trial);
        for (int pipe = 1; pipe < PIPES; pipe++)
          for (int index = 0; index < others[trial][pipe].size(); index++)
            burst(pipe, others[trial][pipe][index], 1, random.range(40, 1500));
        wait_idle();
      end
    endtask

    // The heap is filled with heavy flows until the root is a flow of the
    // twins' set, while both ways of the set are taken. A new flow of the set
    // then evicts the root and takes its location, once with the root in a
    // way (the heavy second twin keeps the other way) and once with the root
    // in an overflow entry.
    task own_set_eviction(ref flow_t same [$], input logic [31:0] hash);
      logic [7:0] set;
      int         slot;
      int         pipe;
      int         sent;
      bit         done [2];
      bit         in_overflow;
      flow_t      newcomer;

      set     = sfr_top_model::set_of(0, hash);
      sent    = 0;
      done[0] = 0;
      done[1] = 0;
      while (sent < SLOTS + 2 * QUEUE_MATCHES && !(done[0] && done[1])) begin
        slot        = top_model.heap_slot[1];
        in_overflow = top_model.record_overflow[slot];
        if (top_model.held_count() == SLOTS && top_model.record_set[slot] == set &&
            top_model.way_valid[set][0] && top_model.way_valid[set][1] && !done[in_overflow]) begin
          newcomer = flow_with_hash(random, hash, pipe_model[0].hash_seed[0]);
          send_sparse(0, flow_descriptor(newcomer, 16'd65535, random), FILL_GAP + 4 * QUEUE_MATCHES);
          if (in_overflow)
            reg_check(A_OVERFLOW_USED, "OVERFLOW_USED after a flow took the overflow entry of its own set");
          else
            reg_check(A_OVERFLOW_USED, "OVERFLOW_USED after a flow took the way of its own set");
          done[in_overflow] = 1;
        end else begin
          pipe = 1 + sent % 3;
          send_sparse(pipe, flow_descriptor(fresh_flow(pipe), 16'd65535, random));
          sent++;
        end
      end
      if (!done[0] || !done[1])
        mismatch("bench: the twins' set never held the root in both a way and an overflow entry");

      // the twins in the ways again
      for (int index = 0; index < WAYS; index++)
        send_sparse(0, flow_descriptor(same[index], 16'(random.range(40, 1500)), random),
                    FILL_GAP + 4 * QUEUE_MATCHES);
    endtask

    // --------------------------------------------------------------------------
    // epochs: slots reused across epochs, then epochs of the minimum length
    // --------------------------------------------------------------------------

    task test_epochs();
      flow_t      first;
      flow_t      held_one;
      flow_t      newer;
      flow_t      later;
      flow_t      extra;
      flow_t      boundary;
      logic [7:0] set;

      watchdog_cycles = 300000;
      exact = 1;
      start_up();

      // epoch 0: slot 0 holds a flow of another set, slot 1 a flow of set S
      set = 8'(random.next32());
      first = fresh_flow(0);
      while (peek_set(0, first) == set)
        first = fresh_flow(0);
      held_one = flow_in_set(0, set, 8'hA0);
      send_sparse(0, flow_descriptor(first, 16'd500, random));
      send_sparse(0, flow_descriptor(held_one, 16'd400, random));
      exact_epoch_end();
      check_exact_registers("after epoch 0");

      // epoch 1: a new flow of set S takes way 0 at slot 0, then slot 1 is reused
      newer = flow_in_set(0, set, 8'hA1);
      later = fresh_flow(1);
      send_sparse(0, flow_descriptor(newer, 16'd300, random));
      send_sparse(1, flow_descriptor(later, 16'd300, random));
      send_sparse(0, flow_descriptor(newer, 16'd300, random));
      extra = flow_in_set(0, set, 8'hA2);
      send_sparse(0, flow_descriptor(extra, 16'd200, random));
      send_sparse(0, flow_descriptor(newer, 16'd100, random));
      exact_epoch_end();
      check_exact_registers("after epoch 1");

      // epoch 2: the same with the roles moved on
      send_sparse(0, flow_descriptor(extra, 16'd250, random));
      send_sparse(0, flow_descriptor(held_one, 16'd250, random));
      send_sparse(2, flow_descriptor(fresh_flow(2), 16'd250, random));
      send_sparse(0, flow_descriptor(extra, 16'd250, random));
      send_sparse(0, flow_descriptor(held_one, 16'd250, random));
      send_sparse(3, flow_descriptor(newer, 16'd250, random));

      // one flow back to back on pipe 1 across the change: no word is
      // forwarded into the new epoch, so its count restarts there
      boundary = fresh_flow(1);
      population[1].delete();
      population[1].push_back(boundary);
      reg_write(pipe_address(1, P_CONTROL), 32'd0);
      exact_epoch_end(1, 0, 0, 1);
      check_exact_registers("after epoch 2");

      // epoch 3: the flow's count from the new epoch alone
      reg_write(pipe_address(1, P_CONTROL), 32'd1);
      send_sparse(1, flow_descriptor(boundary, 16'd1, random));
      send_sparse(0, flow_descriptor(held_one, 16'd250, random));
      exact_epoch_end();
      check_exact_registers("after epoch 3");

      // epoch 4: no flow is held, so the export ends at once
      exact_epoch_end();
      check_exact_registers("after an epoch with no flow");

      late_insert_epochs();
      check_exact_registers("after the late inserts");

      // epochs of the minimum length under load, with new flows in each
      exact = 0;
      export_limit = 0;
      build_population(600, 8'h40 + 8'(4 * pipe_epoch));
      ready_percent = 60;
      withdraw_percent = 5;
      set_stream(1);
      wait_cycles(600);
      reg_write(A_EPOCH_LENGTH, 32'd100);
      reg_check(A_EPOCH_LENGTH, "EPOCH_LENGTH below the minimum");
      for (int epoch = 0; epoch < 6; epoch++)
        loose_epoch_end(epoch > 0 ? 1024 : 0, 600);

      // epochs long enough for the heap to fill, so that full exports follow
      // one another under load
      reg_write(A_EPOCH_LENGTH, FULL_EPOCH);
      ready_percent = 90;
      for (int epoch = 0; epoch < FULL_EPOCHS; epoch++)
        loose_epoch_end(epoch > 0 ? FULL_EPOCH : 0, 600, epoch > 0 ? SLOTS : 0);
      set_stream(0);
      wait_idle();
      reg_write(A_EPOCH_LENGTH, LONG_EPOCH);
      check_counter_sums();
    endtask

    // The first insert of an epoch sifts its node down to a leaf. An epoch
    // that its timer ends just after that insert is decided must wait for
    // the sift before it changes, or the heap misses its initialisation and
    // the next epoch's first flow does not take slot 0. The lag from
    // acceptance to the insert is measured in each epoch for the next one.
    task late_insert_epochs();
      int     margins [] = '{400, 8, 2};
      longint lag = 60;
      longint zero;
      longint length;
      longint accept_cycle;
      flow_t  flow;

      ready_percent = 100;
      send_sparse(0, flow_descriptor(fresh_flow(0), 16'd300, random));
      exact_epoch_end();

      foreach (margins[trial]) begin
        zero   = last_record_cycle;
        length = vif.cycle - zero + 600;
        reg_write(A_EPOCH_LENGTH, 32'(length));
        while (vif.cycle < zero + length - margins[trial] - lag)
          @(posedge vif.clk);
        flow = fresh_flow(0);
        send(0, flow_descriptor(flow, 16'd300, random));
        accept_cycle = last_accept[0];
        record_time.delete();
        timer_epoch_end();
        reg_write(A_EPOCH_LENGTH, LONG_EPOCH);
        if (!record_time.exists(peek_key(0, flow))) begin
          mismatch($sformatf("no record of the flow inserted %0d cycles before the epoch end",
                             margins[trial]));
          return;
        end
        lag = record_time[peek_key(0, flow)] - (accept_cycle - zero);
        if (verbose)
          note($sformatf("insert at epoch time %0d of %0d", record_time[peek_key(0, flow)], length));
      end

      send_sparse(0, flow_descriptor(fresh_flow(0), 16'd300, random));
      exact_epoch_end();
    endtask

    // an epoch that its timer ends, with traffic idle
    task timer_epoch_end();
      bit parity;
      int waited;

      engine_stopped = 1;
      top_model.export_records(expected_records, expected_cycles);
      export_index = 0;
      latency_low  = LATENCY_MAX;
      latency_high = 0;
      export_count = 0;
      export_limit = 1 << 30;
      parity       = !top_model.parity;

      waited = 0;
      while (export_index < expected_records.size() && waited < 20000) begin
        @(posedge vif.clk);
        waited++;
      end
      if (export_index < expected_records.size())
        mismatch($sformatf("export stopped after %0d of %0d records", export_index,
                           expected_records.size()));
      wait_epoch_switch(parity);
      models_epoch_start();
      if (export_index > 0)
        check_timer_start(last_record_cycle, "the last record");
      else
        calibrate();
    endtask

    // --------------------------------------------------------------------------
    // big_estimates: estimates past 2^24 and saturated, with inserts going on
    // --------------------------------------------------------------------------

    task test_big_estimates();
      flow_t heavy [PIPES];
      flow_t light [$];
      int    light_pipe [$];
      flow_t probes [$];
      int    probe_pipe [$];

      watchdog_cycles = 400000;
      exact = 1;
      start_up(0);

      // 65,600 full-length descriptors take each heavy flow to the
      // saturated count of 2^32 - 1 bytes
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        heavy[pipe] = fresh_flow(pipe);
        burst(pipe, heavy[pipe], HEAVY_COUNT, 65535);
        probes.push_back(heavy[pipe]);
        probe_pipe.push_back(pipe);
      end
      wait_idle(40);
      for (int pipe = 0; pipe < PIPES; pipe++)
        if (pipe_model[pipe].peek(flow_descriptor(heavy[pipe], 16'd1, random)).estimate != 32'hFFFF_FFFF)
          mismatch($sformatf("model: the heavy flow of pipe %0d did not saturate", pipe));

      // a full heap of light flows, then the heavy ones come in
      write_all_pipes(P_CONTROL, 32'd1);
      for (int index = 0; index < 270; index++) begin
        light.push_back(fresh_flow(index % PIPES));
        light_pipe.push_back(index % PIPES);
      end
      sparse_round(light, light_pipe, 64, 1500);
      sparse_round(probes, probe_pipe, 1, 100);
      for (int index = 0; index < 80; index++)
        send_sparse(light_pipe[index], flow_descriptor(light[index], 16'(random.range(64, 1500)), random));

      // more new flows, then the heavy ones again
      for (int index = 0; index < 60; index++)
        send_sparse(index % PIPES, flow_descriptor(fresh_flow(index % PIPES), 16'd65535, random));
      sparse_round(probes, probe_pipe, 1, 65535);

      if (big_inserts < PIPES)
        mismatch($sformatf("model: %0d inserts with estimates past 2^24, expected one per pipe",
                           big_inserts));
      ready_percent = 80;
      exact_epoch_end();
      check_exact_registers("after the big estimates");
    endtask

    // --------------------------------------------------------------------------
    // config_midepoch: seeds, profiles, generator seeds and length rewritten
    // --------------------------------------------------------------------------

    bit hold_traffic = 0;

    // every flow in turn, so that the heap fills and ranks decide admission
    task config_traffic(ref flow_t flows [$], ref int flow_pipe [$], ref bit stop);
      int index = 0;
      while (!stop) begin
        while (hold_traffic)
          @(posedge vif.clk);
        send_sparse(flow_pipe[index], flow_descriptor(flows[index], 16'(packet_length(random)), random));
        index = (index + 1) % flows.size();
      end
    endtask

    task admit_between(int pipe, bit admit);
      hold_traffic = 1;
      wait_idle(QUIET_GAP);
      reg_write(pipe_address(pipe, P_CONTROL), 32'(admit));
      hold_traffic = 0;
    endtask

    task test_config_midepoch();
      flow_t       flows [$];
      int          flow_pipe [$];
      flow_t       flow;
      bit          stop;
      logic [31:0] length;
      longint      end_cycle;
      longint      start_low;
      longint      start_high;
      logic [31:0] profile;

      watchdog_cycles = 300000;
      exact = 1;
      start_up();
      for (int index = 0; index < 280; index++) begin
        flow = fresh_flow(index % PIPES);
        if (index % 4 < 2)
          flow.profile = 4'd3;
        flows.push_back(flow);
        flow_pipe.push_back(index % PIPES);
      end

      // epoch 0: writes under traffic, none acts before the epoch change
      stop = 0;
      fork
        config_traffic(flows, flow_pipe, stop);
        begin
          wait_cycles(6000);
          for (int row = 0; row < rows; row++)
            reg_write(pipe_address(1, P_HASH_SEED + 8'(row)), random.next32());
          profile = {6'd0, 5'b00011, 5'b00001, 8'h02, 8'h12};
          reg_write(pipe_address(2, P_KEY_PROFILE + 8'd3), profile);
          reg_write(pipe_address(2, P_KEY_PROFILE + 8'd0), {6'd0, 5'b10000, 5'b01100, 8'h00, 8'h00});
          reg_write(pipe_address(3, P_GEN_SEED_LO), random.next32());
          reg_write(pipe_address(3, P_GEN_SEED_HI), random.next32());
          reg_write(pipe_address(0, P_GEN_SEED_HI), 32'd0);
          for (int pipe = 0; pipe < PIPES; pipe++)
            reg_check(pipe_address(pipe, P_STATUS), $sformatf("pipe %0d STATUS with a seed pending", pipe));
          reg_check(pipe_address(1, P_HASH_SEED + 8'd1), "hash seed shadow");
          reg_check(pipe_address(2, P_KEY_PROFILE + 8'd3), "profile shadow");

          // a length ahead of the timer ends the epoch when the timer reaches it
          calibrate();
          length = 32'(vif.cycle - epoch_start_low) + 32'd8000;
          reg_write(A_EPOCH_LENGTH, length);
          reg_check(A_EPOCH_LENGTH, "EPOCH_LENGTH");
          end_cycle = epoch_start_low + longint'(length);
          while (vif.cycle < end_cycle - 900)
            @(posedge vif.clk);
          stop = 1;
        end
      join
      wait_idle(0);
      start_low  = epoch_start_low;
      start_high = epoch_start_high;
      exact_epoch_end(0);
      reg_write(A_EPOCH_LENGTH, LONG_EPOCH);
      if (export_first_valid - start_low < longint'(length) - 4 ||
          export_first_valid - start_high > longint'(length) + 200)
        mismatch($sformatf("epoch of length %0d exported at %0d, start between %0d and %0d", length,
                           export_first_valid, start_low, start_high));
      check_exact_registers("after the first epoch");

      // epoch 1: the new settings act; admission switched off and on mid-epoch
      stop = 0;
      fork
        config_traffic(flows, flow_pipe, stop);
        begin
          // admission acts at once, so it changes between descriptors
          wait_cycles(9000);
          admit_between(3, 0);
          wait_cycles(1500);
          admit_between(3, 1);
          wait_cycles(4000);
          stop = 1;
        end
      join
      ready_percent = 65;
      exact_epoch_end();
      check_exact_registers("after the second epoch");
    endtask

    // --------------------------------------------------------------------------
    // export_backpressure: exp_ready low for 10,000 cycles with traffic
    // --------------------------------------------------------------------------

    task test_export_backpressure();
      flow_t       flows [$];
      int          flow_pipe [$];
      logic [31:0] status;
      logic [31:0] value;

      watchdog_cycles = 200000;
      exact = 1;
      start_up();
      for (int index = 0; index < 264; index++) begin
        flows.push_back(fresh_flow(index % PIPES));
        flow_pipe.push_back(index % PIPES);
      end
      sparse_round(flows, flow_pipe, 64, 9000);

      ready_percent = 50;
      fork
        exact_epoch_end(1, 10000);
        begin
          int pick;
          // descriptors during the export count in the old epoch
          while (vif.exp_valid !== 1)
            @(posedge vif.clk);
          for (int index = 0; index < 60; index++) begin
            pick = random.below(flows.size());
            send_sparse(flow_pipe[pick], flow_descriptor(flows[pick], 16'd65535, random), 100);
          end
          reg_read(A_STATUS, status);
          if (!status[S_EXPORT] || status[S_PARITY] != 0 || status[16:8] != 9'd256)
            mismatch($sformatf("STATUS %h while the export is held", status));
          reg_check(A_EPOCH_COUNT, "EPOCH_COUNT while the export is held");
          for (int pipe = 0; pipe < PIPES; pipe++)
            reg_check(pipe_address(pipe, P_STATUS), "partition STATUS while the export is held");
        end
      join
      if (pipe_model[0].cand_drop_credit + pipe_model[1].cand_drop_credit +
          pipe_model[2].cand_drop_credit + pipe_model[3].cand_drop_credit == 0)
        mismatch("no candidate was dropped for credit during the held export");
      check_exact_registers("after the held export");

      // the next epoch counts from zero
      for (int index = 0; index < 100; index++)
        send_sparse(flow_pipe[index], flow_descriptor(flows[index], 16'(random.range(64, 9000)), random));
      ready_percent = 30;
      exact_epoch_end();
      check_exact_registers("after the second export");
    endtask

    // --------------------------------------------------------------------------
    // export_stall: STATUS.EXPORT_STALLED idle, under back-pressure and at resets
    // --------------------------------------------------------------------------

    int stall_reads [2] = '{0, 0};

    // The bit is sampled in a core cycle of the access that the bench can't
    // place exactly, so a read is judged only where the stall kept one value
    // from before the request until the acknowledge.
    task stall_check(string when, int wanted = -1);
      logic [31:0] status;

      reg_read(A_STATUS, status);
      if (status[31:17] !== '0 || status[7:5] !== '0)
        mismatch($sformatf("STATUS %h %s has unused bits set", status, when));
      if (stall_changed >= csr_request_cycle) begin
        if (wanted >= 0)
          mismatch($sformatf("bench: the export stall changed during the read %s", when));
        return;
      end
      if (wanted >= 0 && stall_level != wanted)
        mismatch($sformatf("bench: export stall %0d %s, meant %0d", stall_level, when, wanted));
      if (status[S_STALLED] !== stall_level)
        mismatch($sformatf("STATUS %h %s, EXPORT_STALLED expected %0d", status, when, stall_level));
      stall_reads[stall_level]++;
    endtask

    // exp_ready high until count more records have been taken
    task release_records(int count);
      int target;
      target     = export_count + count;
      ready_hold = 0;
      while (export_count < target)
        @(posedge vif.clk);
      ready_hold = 1;
    endtask

    // The export waits at its first record, gives two more one at a time,
    // streams with exp_ready high and waits again at its last record.
    task stall_export();
      int total;
      int streamed;

      while (vif.exp_valid !== 1)
        @(posedge vif.clk);
      total = expected_records.size();
      wait_cycles(8);
      repeat (2)
        stall_check("under back-pressure", 1);

      for (int index = 0; index < 2; index++) begin
        release_records(1);
        wait_cycles(8);
        stall_check($sformatf("with record %0d held", export_count), 1);
      end

      // A record is offered in every third cycle here and taken at once, so
      // some reads meet exp_valid high with exp_ready high.
      export_limit = total - 1;
      ready_hold   = 0;
      streamed     = stall_reads[0];
      while (export_count < total - 1)
        stall_check("while records stream");
      if (stall_reads[0] - streamed < STREAM_READS)
        mismatch($sformatf("bench: only %0d reads judged while records streamed",
                           stall_reads[0] - streamed));

      wait_cycles(8);
      stall_check("with the last record held", 1);
      export_limit = 1 << 30;
    endtask

    task test_export_stall();
      flow_t       flows [$];
      int          flow_pipe [$];
      logic [31:0] status;
      bit          done;

      watchdog_cycles = vif.cycle + 150000;
      exact = 1;
      start_up();

      // idle, exp_ready high and then low
      stall_check("at the first read after reset", 0);
      ready_hold = 1;
      wait_cycles(4);
      stall_check("while idle with exp_ready low", 0);
      ready_hold = 0;

      // a full heap, for a long export
      for (int index = 0; index < SLOTS; index++) begin
        flows.push_back(fresh_flow(index % PIPES));
        flow_pipe.push_back(index % PIPES);
      end
      sparse_round(flows, flow_pipe, 64, 9000);

      ready_hold = 1;
      fork
        exact_epoch_end();
        stall_export();
      join
      stall_check("after the last record", 0);
      ready_hold = 1;
      wait_cycles(4);
      stall_check("after the last record with exp_ready low", 0);
      check_exact_registers("after the held export");

      // a stall cut by a core reset, with a read waiting across it
      send_sparse(1, flow_descriptor(fresh_flow(1), 16'd1000, random));
      send_sparse(2, flow_descriptor(fresh_flow(2), 16'd1000, random));
      wait_idle();
      reg_write(A_EPOCH_LENGTH, 32'd0);
      while (vif.exp_valid !== 1)
        @(posedge vif.clk);
      wait_cycles(8);
      stall_check("before a core reset", 1);
      fork
        csr_access(0, A_STATUS, 32'd0, status, done);
        begin
          while (vif.csr_req !== 1)
            @(posedge vif.clk);
          core_reset_pulse(6);
          ready_force_high = 0;
        end
      join
      if (stall_level != 0 || stall_changed >= core_release_cycle)
        mismatch("bench: the export stall did not end in the core reset");
      if (!done || status[S_STALLED] !== 1'b0)
        mismatch($sformatf("STATUS %h read across a core reset in a stall", status));
      stall_check("at once after the core reset", 0);
      wait_cycles(200);
      stall_check("after the core reset with exp_ready low", 0);
      ready_hold = 0;
      note($sformatf("EXPORT_STALLED judged in %0d reads low and %0d high", stall_reads[0],
                     stall_reads[1]));
    endtask

    // --------------------------------------------------------------------------
    // no_credit: partition STATUS.NO_CREDIT as credits are spent and come back
    // --------------------------------------------------------------------------

    // While the export holds the engine, pipes 0, 2 and 3 send one candidate
    // a round from rounds 1, 2 and 3, and pipe 1 none, so that after each
    // round the pipes hold different numbers of credits.
    task spend_credits();
      int first_round [PIPES] = '{1, CREDITS + 2, 2, 3};

      for (int round = 1; round <= CREDITS + 1; round++) begin
        for (int pipe = 0; pipe < PIPES; pipe++)
          if (round >= first_round[pipe])
            send_queue[pipe].push_back(flow_descriptor(fresh_flow(pipe), 16'(random.range(64, 1500)),
                                                       random));
        wait_idle(CREDIT_SETTLE);
        for (int pipe = 0; pipe < PIPES; pipe++)
          reg_check(pipe_address(pipe, P_STATUS), $sformatf("pipe %0d STATUS after candidate round %0d",
                                                            pipe, round));
      end
      if (pipe_model[0].credits != 0 || pipe_model[1].credits != CREDITS ||
          pipe_model[2].credits != 0 || pipe_model[3].credits != 1)
        mismatch("bench: the rounds did not spend the credits as planned");
    endtask

    task test_no_credit();
      watchdog_cycles = vif.cycle + 100000;
      exact = 1;
      start_up();
      for (int pipe = 0; pipe < PIPES; pipe++)
        reg_check(pipe_address(pipe, P_STATUS), $sformatf("pipe %0d STATUS after reset", pipe));

      // a held flow on each pipe, so that the export waits at its first record
      for (int pipe = 0; pipe < PIPES; pipe++)
        send_sparse(pipe, flow_descriptor(fresh_flow(pipe), 16'(random.range(64, 1500)), random));

      ready_hold = 1;
      fork
        exact_epoch_end();
        begin
          while (vif.exp_valid !== 1)
            @(posedge vif.clk);
          spend_credits();
          ready_hold = 0;
        end
      join
      for (int pipe = 0; pipe < PIPES; pipe++)
        reg_check(pipe_address(pipe, P_STATUS), $sformatf("pipe %0d STATUS once its credits came back",
                                                          pipe));
      check_exact_registers("after the credits came back");
    endtask

    // --------------------------------------------------------------------------
    // revision_id: ID with the metal revision, after writes and each reset
    // --------------------------------------------------------------------------

    task test_revision_id();
      watchdog_cycles = vif.cycle + 60000;
      exact = 1;
      start_up();
      reg_check(A_ID, "ID");
      reg_write(A_ID, 32'hFFFF_FFFF);
      reg_check(A_ID, "ID after a write of ones");
      reg_write(A_ID, 32'h0000_0000);
      reg_check(A_ID, "ID after a write of zeros");
      register_reset_pulse(4);
      reg_check(A_ID, "ID at once after a register reset");
      core_reset_pulse(5);
      ready_force_high = 0;
      reg_check(A_ID, "ID at once after a core reset");
    endtask

    // --------------------------------------------------------------------------
    // Dispatch
    // --------------------------------------------------------------------------

    // the bench's own settings, for the next test of a run
    function void restart();
      exact                = 1;
      export_limit         = 1 << 30;
      ready_percent        = 100;
      ready_force_high     = 0;
      ready_hold           = 0;
      withdraw_percent     = 0;
      traffic_pause        = 0;
      measure_gaps         = 0;
      latency_spread_check = 1;
      records_total        = 0;
      export_count         = 0;
      export_seen          = 0;
      last_record_slot     = -1;
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        stream_on[pipe] = 0;
        accepted[pipe]  = 0;
        send_queue[pipe].delete();
      end
    endfunction

    task run_test();
      string names [$];
      int    start;

      // names joined by '+' run in turn in one simulation
      start = 0;
      for (int index = 0; index <= test_name.len(); index++)
        if (index == test_name.len() || test_name[index] == "+") begin
          names.push_back(test_name.substr(start, index - 1));
          start = index + 1;
        end
      foreach (names[index]) begin
        if (index > 0)
          restart();
        note($sformatf("test %s", names[index]));
        run_one(names[index]);
      end
    endtask

    task run_one(string name);
      case (name)
        "workload":            test_workload();
        "reset_core":          test_reset_core();
        "reset_reg":           test_reset_reg();
        "sketch_words":        test_sketch_words();
        "same_tuple":          test_same_tuple();
        "threshold":           test_threshold();
        "many_flows":          test_many_flows();
        "set_full":            test_set_full();
        "epochs":              test_epochs();
        "big_estimates":       test_big_estimates();
        "config_midepoch":     test_config_midepoch();
        "export_backpressure": test_export_backpressure();
        "export_stall":        test_export_stall();
        "no_credit":           test_no_credit();
        "revision_id":         test_revision_id();
        default:               mismatch($sformatf("unknown test %s", name));
      endcase
    endtask

    // ==========================================================================
    // Port drivers, called by the testbench at each rising edge
    // ==========================================================================

    // the descriptor that pipe presents next; a taken one is released first
    function void next_descriptor(int pipe, bit taken);
      if (taken)
        holding[pipe] = 0;

      // a streamed descriptor may be withdrawn, which the port allows
      if (holding[pipe] && from_stream[pipe] && withdraw_percent > 0 && random.chance(withdraw_percent))
        holding[pipe] = 0;

      if (!holding[pipe]) begin
        if (send_queue[pipe].size() > 0) begin
          holding_desc[pipe] = send_queue[pipe].pop_front();
          holding[pipe]      = 1;
          from_stream[pipe]  = 0;
        end else if (stream_on[pipe] && !traffic_pause) begin
          holding_desc[pipe] = stream_next(pipe);
          holding[pipe]      = !(withdraw_percent > 0 && random.chance(withdraw_percent));
          from_stream[pipe]  = 1;
        end
      end
    endfunction

    function desc_t idle_data();
      return {random.next64(), random.next64(), random.next32()};
    endfunction

    function void observe_export(bit valid);
      if (valid && !export_seen) begin
        export_seen        = 1;
        export_first_valid = vif.cycle;
      end
    endfunction

    // the port's stall as each rising edge samples it
    function void observe_stall(bit stalled);
      if (stalled != stall_level) begin
        stall_level   = stalled;
        stall_changed = vif.cycle;
      end
    endfunction

    function void take_record(record_t record);
      on_record(record);
      export_count++;
      records_total++;
      last_record_cycle = vif.cycle;
    endfunction

    function bit ready_next();
      return (!ready_hold && (export_count < export_limit) && random.chance(ready_percent)) || ready_force_high;
    endfunction

  endclass

endpackage
