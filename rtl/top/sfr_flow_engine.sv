// ============================================================================
// sfr_flow_engine.sv  Residency index, confirm, held update and insert
// ============================================================================

module sfr_flow_engine
  import sfr_pkg::*;
  import sfr_top_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      parity,
  input  logic [TIME_W-1:0]         epoch_time,
  input  logic                      epoch_clear,

  input  logic                      head_valid,
  input  flow_cand_t                head,
  output logic                      head_pop,

  input  logic [RANK_W-1:0]         root_rank,
  input  logic [SLOT_W-1:0]         root_slot,
  output logic                      heap_insert,
  output logic [RANK_W-1:0]         heap_rank,
  output logic [SLOT_W-1:0]         heap_slot,

  input  logic                      export_active,
  input  logic                      export_read,
  input  logic [SLOT_W-1:0]         export_slot,
  output logic [WORD_W-1:0]         export_record,
  output logic [63:0]               export_counts,
  output logic [SLOTS-1:0]          held,

  output logic                      busy,
  output logic                      insert_active,
  output logic [HELD_COUNT_W-1:0]   held_count,
  output logic [OVERFLOW_IDX_W-1:0] overflow_used,
  output engine_events_t            events
);

  // Bit i is set when a bit below i is set, by a prefix OR of log depth
  function automatic logic [MATCHES-1:0] below(input logic [MATCHES-1:0] bits);
    logic [MATCHES-1:0] prefix;
    prefix = bits;
    for (int shift = 1; shift < MATCHES; shift = 2 * shift) begin
      prefix = prefix | (prefix << shift);
    end
    return prefix << 1;
  endfunction

  // ==========================================================================
  // Frame
  // ==========================================================================

  // Index and record-table reads of the candidate path fall in phase 0, the
  // insert's accesses in phase 1
  logic phase;
  logic phase0;
  logic phase1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 1'b0;
    end else begin
      phase <= !phase;
    end
  end

  assign phase0 = !phase;
  assign phase1 = phase;

  // ==========================================================================
  // Memories
  // ==========================================================================

  logic                index_enable;
  logic                index_write;
  logic [ADDR_W-1:0]   index_address;
  logic [31:0]         index_wdata;
  logic [31:0]         index_rdata;

  logic                record_enable;
  logic                record_write;
  logic [SLOT_W-1:0]   record_address;
  logic [WORD_W-1:0]   record_wdata;
  logic [WORD_W-1:0]   record_rdata;

  logic                counts_enable;
  logic                counts_write;
  logic [SLOT_W-1:0]   counts_address;
  logic [63:0]         counts_wdata;
  logic [63:0]         counts_rdata;

  sfr_sram_256x32 u_index (
    .clk        (clk),
    .enable     (index_enable),
    .write      (index_write),
    .address    (index_address),
    .write_data (index_wdata),
    .read_data  (index_rdata)
  );

  sfr_sram_256x128 u_record_table (
    .clk        (clk),
    .enable     (record_enable),
    .write      (record_write),
    .address    (record_address),
    .write_data (record_wdata),
    .read_data  (record_rdata)
  );

  sfr_sram_256x64 u_record_counts (
    .clk        (clk),
    .enable     (counts_enable),
    .write      (counts_write),
    .address    (counts_address),
    .write_data (counts_wdata),
    .read_data  (counts_rdata)
  );

  assign export_record = record_rdata;
  assign export_counts = counts_rdata;

  // ==========================================================================
  // Flow state in flip-flops
  // ==========================================================================

  logic [1:0]                  way_valid      [WORDS];
  logic [OVERFLOW_ENTRIES-1:0] overflow_valid;
  logic [ADDR_W-1:0]           overflow_set   [OVERFLOW_ENTRIES];
  logic [TAG_W-1:0]            overflow_tag   [OVERFLOW_ENTRIES];
  logic [SLOT_W-1:0]           overflow_slot  [OVERFLOW_ENTRIES];
  logic [SLOTS-1:0]            held_q;

  assign held = held_q;

  // Registered one cycle ahead of the insert that uses them; neither changes
  // within 32 cycles of an insert's start
  logic                        root_held;
  logic                        overflow_free;
  logic [OVERFLOW_IDX_W-1:0]   overflow_first_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      root_held           <= 1'b0;
      overflow_free       <= 1'b1;
      overflow_first_free <= '0;
    end else begin
      root_held           <= held_q[root_slot];
      overflow_free       <= !(&overflow_valid);
      overflow_first_free <= '0;
      for (int e = OVERFLOW_ENTRIES - 1; e >= 0; e--) begin
        if (!overflow_valid[e]) begin
          overflow_first_free <= OVERFLOW_IDX_W'(e);
        end
      end
    end
  end

  // ==========================================================================
  // Index stage: queue head, phase 0 index read, phase 1 way match
  // ==========================================================================

  logic                        c_valid;
  logic                        c_leave;
  logic                        insert_start;

  logic                        head_stale;
  logic                        index_read;
  logic                        stale_pop;

  assign head_stale = (head.parity != parity);
  assign index_read = phase0 && head_valid && !head_stale && (!c_valid || c_leave);
  assign stale_pop  = phase0 && head_valid && head_stale;

  // Overflow search beside the index read
  logic [OVERFLOW_ENTRIES-1:0] overflow_hit;

  always_comb begin
    for (int e = 0; e < OVERFLOW_ENTRIES; e++) begin
      overflow_hit[e] = overflow_valid[e] &&
                        (overflow_set[e] == head.set) &&
                        (overflow_tag[e] == head.tag);
    end
  end

  logic                        i_read;
  logic [OVERFLOW_ENTRIES-1:0] i_overflow_hit;
  logic [1:0]                  i_way_valid;
  logic                        i_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      i_read <= 1'b0;
    end else begin
      i_read <= index_read;
    end
  end

  // An insert in progress, or one starting in this cycle, may not yet have
  // written the index word that this read returns
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      i_busy <= 1'b0;
    end else if (index_read) begin
      i_busy <= insert_active || insert_start;
    end
  end

  // The tag is copied for the way compare in phase 1, away from the head's
  // fan-out to the overflow compare
  logic [TAG_W-1:0]            i_tag;

  always_ff @(posedge clk) begin
    if (index_read) begin
      i_overflow_hit <= overflow_hit;
      i_way_valid    <= way_valid[head.set];
      i_tag          <= head.tag;
    end
  end

  // Way match on the read data
  logic [WAY_W-1:0]            way0;
  logic [WAY_W-1:0]            way1;
  logic [MATCHES-1:0]          i_matches;
  logic [MATCHES-1:0]          i_first;
  logic [SLOT_W-1:0]           i_first_slot;

  assign way0 = index_rdata[WAY_W-1:0];
  assign way1 = index_rdata[2*WAY_W-1:WAY_W];

  assign i_matches[0] = i_way_valid[0] && (way0[TAG_W-1:0] == i_tag);
  assign i_matches[1] = i_way_valid[1] && (way1[TAG_W-1:0] == i_tag);
  assign i_matches[MATCHES-1:2] = i_overflow_hit;

  // Matches are tried way 0 first, then way 1, then the overflow entries in order
  assign i_first = i_matches & ~below(i_matches);

  always_comb begin
    i_first_slot = '0;
    if (i_first[0]) begin
      i_first_slot = way0[WAY_W-1:TAG_W];
    end
    if (i_first[1]) begin
      i_first_slot = way1[WAY_W-1:TAG_W];
    end
    for (int e = 0; e < OVERFLOW_ENTRIES; e++) begin
      if (i_first[2+e]) begin
        i_first_slot = overflow_slot[e];
      end
    end
  end

  // Matches left after the first, and whether there are none: the way
  // matches come late from the index, the overflow terms from registers
  logic [OVERFLOW_ENTRIES-1:0] i_overflow_rest;
  logic                        i_overflow_none;
  logic                        i_overflow_single;
  logic [MATCHES-1:0]          i_rest;
  logic                        i_last;

  assign i_overflow_rest   = i_overflow_hit & below({i_overflow_hit, 2'b00})[MATCHES-1:2];
  assign i_overflow_none   = (i_overflow_hit == '0);
  assign i_overflow_single = (i_overflow_rest == '0);

  always_comb begin
    i_rest = {i_overflow_hit, 2'b00};
    if (i_matches[0]) begin
      i_rest[1] = i_matches[1];
    end else if (!i_matches[1]) begin
      i_rest[MATCHES-1:2] = i_overflow_rest;
    end
  end

  assign i_last = (!i_matches[0] && !i_matches[1] && i_overflow_single) ||
                  ((i_matches[0] ^ i_matches[1]) && i_overflow_none);

  assign head_pop = stale_pop || i_read;

  // ==========================================================================
  // Confirm stage: phase 0 record read, phase 1 key compare
  // ==========================================================================

  flow_cand_t                  c_cand;
  logic [31:0]                 c_word;
  logic [1:0]                  c_way_valid;
  logic                        c_has;
  logic [SLOT_W-1:0]           c_slot;
  logic [MATCHES-1:0]          c_pending;
  logic                        c_hit;
  logic                        c_last;
  logic                        c_stale;

  logic                        c_free;
  logic                        c_try;
  logic [MATCHES-1:0]          c_next;
  logic [MATCHES-1:0]          c_next_q;
  logic [SLOT_W-1:0]           c_next_slot;
  logic                        c_pending_single_q;
  logic                        c_confirm;

  // c_slot is the match tried in this frame, c_pending the matches after it.
  // c_hit: the last frame's read confirmed the flow, which leaves now.
  // c_last: no match remains after this frame's try. Both are registers, so
  // the index stage knows from phase 0 whether the stage frees.
  assign c_try     = c_valid && !c_hit && c_has;
  assign c_leave   = c_valid && (c_hit || c_last);
  assign c_free    = !c_valid || c_leave;
  assign c_confirm = c_try && (record_rdata[FLOW_KEY_W-1:0] == c_cand.key);

  // Next match: picked in phase 0, its slot selected in phase 1
  assign c_next = c_pending & ~below(c_pending);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_next_q           <= '0;
      c_pending_single_q <= 1'b1;
    end else begin
      c_next_q           <= c_next;
      c_pending_single_q <= ((c_pending & below(c_pending)) == '0);
    end
  end

  always_comb begin
    c_next_slot = '0;
    if (c_next_q[0]) begin
      c_next_slot = c_word[WAY_W-1 -: SLOT_W];
    end
    if (c_next_q[1]) begin
      c_next_slot = c_word[2*WAY_W-1 -: SLOT_W];
    end
    for (int e = 0; e < OVERFLOW_ENTRIES; e++) begin
      if (c_next_q[2+e]) begin
        c_next_slot = overflow_slot[e];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (phase1 && c_free) begin
      c_cand      <= head;
      c_word      <= index_rdata;
      c_way_valid <= i_way_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_valid <= 1'b0;
    end else if (phase1 && c_free) begin
      c_valid <= i_read;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_has     <= 1'b0;
      c_slot    <= '0;
      c_pending <= '0;
      c_hit     <= 1'b0;
      c_last    <= 1'b0;
      c_stale   <= 1'b0;
    end else if (phase1) begin
      if (c_free) begin
        c_has     <= (i_matches != '0);
        c_slot    <= i_first_slot;
        c_pending <= i_rest;
        c_hit     <= 1'b0;
        c_last    <= i_last;
        c_stale   <= i_busy;
      end else begin
        c_pending <= c_pending & ~c_next_q;
        c_hit     <= c_confirm;
        c_last    <= c_pending_single_q;
        if (!c_confirm) begin
          c_slot  <= c_next_slot;
        end
      end
    end else if (insert_start) begin
      c_stale     <= 1'b1;
    end
  end

  // ==========================================================================
  // Decide stage: held update or insert decision in phase 0
  // ==========================================================================

  logic                        d_valid;
  logic                        d_confirmed;
  logic [SLOT_W-1:0]           d_slot;
  flow_cand_t                  d_cand;
  logic [31:0]                 d_word;
  logic [1:0]                  d_way_valid;
  logic                        d_stale;
  logic                        d_insert_flow;
  flow_cand_t                  insert_cand;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d_valid     <= 1'b0;
      d_confirmed <= 1'b0;
      d_stale     <= 1'b0;
    end else begin
      d_valid <= phase1 && c_leave;
      if (phase1 && c_leave) begin
        d_confirmed <= c_hit || c_confirm;
        d_stale     <= c_stale;
      end
    end
  end

  // The flow of the insert in progress is known from the cycle after the
  // insert starts, which is never the cycle in which this stage loads
  always_ff @(posedge clk) begin
    if (phase1 && c_leave) begin
      d_slot        <= c_slot;
      d_cand        <= c_cand;
      d_word        <= c_word;
      d_way_valid   <= c_way_valid;
      d_insert_flow <= (c_cand.key == insert_cand.key);
    end
  end

  logic [SLOT_W-1:0]           insert_slot;
  logic                        insert_replaced;
  logic                        d_held;
  logic                        d_discard;
  logic                        d_new;
  logic                        d_rank_below;

  // An update of the evicted flow, confirmed against its record before the
  // insert replaced it, would overwrite the new flow's counters. Updates of
  // the new flow, and every update behind an abandoned insert, are applied.
  assign d_held       = d_valid && d_confirmed;
  assign d_discard    = d_held && insert_active && insert_replaced && (d_slot == insert_slot) &&
                        !d_insert_flow;
  assign d_new        = d_valid && !d_confirmed;
  assign d_rank_below = (d_cand.rank < root_rank);
  assign insert_start = d_new && d_rank_below && !d_stale;

  // ==========================================================================
  // Insert: read the evicted record, choose a location, write
  // ==========================================================================

  typedef enum logic [1:0] {
    INSERT_IDLE,
    INSERT_READ,
    INSERT_DECIDE,
    INSERT_WRITE
  } insert_state_t;

  insert_state_t               insert_state;
  logic [31:0]                 insert_word;
  logic [1:0]                  insert_way_valid;
  logic                        insert_held;
  logic [$clog2(INSERT_CYCLES)-1:0] window;

  always_ff @(posedge clk) begin
    if (!rst_n || epoch_clear) begin
      insert_state <= INSERT_IDLE;
      window       <= '0;
    end else begin
      case (insert_state)
        INSERT_IDLE:   if (insert_start) insert_state <= INSERT_READ;
        INSERT_READ:   insert_state <= INSERT_DECIDE;
        INSERT_DECIDE: insert_state <= INSERT_WRITE;
        default:       insert_state <= INSERT_IDLE;
      endcase
      if (insert_start) begin
        window <= $clog2(INSERT_CYCLES)'(INSERT_CYCLES - 1);
      end else if (window != '0) begin
        window <= window - 1'b1;
      end
    end
  end

  assign insert_active = (window != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      insert_held <= 1'b0;
    end else if (insert_start) begin
      insert_held <= root_held;
    end
  end

  always_ff @(posedge clk) begin
    if (insert_start) begin
      insert_cand      <= d_cand;
      insert_word      <= d_word;
      insert_way_valid <= d_way_valid;
      insert_slot      <= root_slot;
    end
  end

  // Evicted flow's location, from the record read in the previous cycle
  logic [ADDR_W-1:0]           evicted_set;
  logic                        evicted_overflow;
  logic [OVERFLOW_IDX_W-1:0]   evicted_loc;
  logic                        evicted_here;
  logic [1:0]                  way_free;
  logic                        use_evicted_entry;
  logic                        entry_free;

  assign evicted_set      = record_rdata[REC_SET_LSB +: ADDR_W];
  assign evicted_overflow = record_rdata[REC_OVF_BIT];
  assign evicted_loc      = record_rdata[REC_LOC_LSB +: OVERFLOW_IDX_W];

  // The evicted way counts as free in its own set, the evicted entry as a
  // free overflow entry; the lowest free entry is taken
  assign evicted_here = insert_held && !evicted_overflow && (evicted_set == insert_cand.set);

  assign way_free[0] = !insert_way_valid[0] || (evicted_here && !evicted_loc[0]);
  assign way_free[1] = !insert_way_valid[1] || (evicted_here && evicted_loc[0]);

  assign use_evicted_entry = insert_held && evicted_overflow &&
                             (!overflow_free || (evicted_loc < overflow_first_free));
  assign entry_free        = overflow_free || (insert_held && evicted_overflow);

  logic                        insert_go;
  logic                        insert_to_overflow;
  logic                        insert_way;
  logic [OVERFLOW_IDX_W-1:0]   insert_entry;
  logic                        evict_overflow;
  logic [ADDR_W-1:0]           evict_set;
  logic [OVERFLOW_IDX_W-1:0]   evict_loc;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      insert_go          <= 1'b0;
      insert_to_overflow <= 1'b0;
      insert_way         <= 1'b0;
      insert_entry       <= '0;
      evict_overflow     <= 1'b0;
      evict_set          <= '0;
      evict_loc          <= '0;
    end else if (insert_state == INSERT_DECIDE) begin
      insert_go          <= (|way_free) || entry_free;
      insert_to_overflow <= !(|way_free);
      insert_way         <= !way_free[0];
      insert_entry       <= use_evicted_entry ? evicted_loc : overflow_first_free;
      evict_overflow     <= evicted_overflow;
      evict_set          <= evicted_set;
      evict_loc          <= evicted_loc;
    end
  end

  logic                        insert_commit;
  logic [WAY_W-1:0]            new_way;
  logic [OVERFLOW_IDX_W-1:0]   new_loc;

  assign insert_commit = (insert_state == INSERT_WRITE) && insert_go;
  assign new_way       = {insert_slot, insert_cand.tag};
  assign new_loc       = insert_to_overflow ? insert_entry : OVERFLOW_IDX_W'(insert_way);

  // Set once the insert has written the slot's record
  always_ff @(posedge clk) begin
    if (!rst_n || epoch_clear || insert_start) begin
      insert_replaced <= 1'b0;
    end else if (insert_commit) begin
      insert_replaced <= 1'b1;
    end
  end

  assign heap_insert = insert_commit;
  assign heap_rank   = insert_cand.rank;
  assign heap_slot   = insert_slot;

  // ==========================================================================
  // Memory ports
  // ==========================================================================

  // Record table: confirm read in phase 0, insert read and write in phase 1,
  // export reads while the engine is idle
  assign record_enable  = (phase0 && c_try) ||
                          ((insert_state == INSERT_READ) && insert_held) ||
                          insert_commit ||
                          export_read;
  assign record_write   = insert_commit;
  assign record_address = ((insert_state == INSERT_READ) || (insert_state == INSERT_WRITE)) ? insert_slot :
                          export_active ? export_slot : c_slot;
  assign record_wdata   = {3'b000, new_loc, insert_to_overflow, insert_cand.set, insert_cand.key};

  // Index: read in phase 0, insert write in phase 1
  assign index_write   = insert_commit && !insert_to_overflow;
  assign index_enable  = index_read || index_write;
  assign index_address = index_write ? insert_cand.set : head.set;
  assign index_wdata   = insert_way ? {new_way, insert_word[WAY_W-1:0]} :
                                      {insert_word[2*WAY_W-1:WAY_W], new_way};

  // Counters: held update in phase 0, insert in phase 1, export reads
  logic counts_held_write;

  assign counts_held_write = d_held && !d_discard;
  assign counts_write      = counts_held_write || insert_commit;
  assign counts_enable     = counts_write || export_read;
  assign counts_address    = insert_commit ? insert_slot :
                             export_active ? export_slot : d_slot;
  assign counts_wdata      = {epoch_time, insert_commit ? insert_cand.estimate : d_cand.estimate};

  // ==========================================================================
  // Flow state updates
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n || epoch_clear) begin
      for (int s = 0; s < WORDS; s++) begin
        way_valid[s] <= '0;
      end
      overflow_valid <= '0;
      held_q         <= '0;
    end else if (insert_commit) begin
      if (insert_held) begin
        if (evict_overflow) begin
          overflow_valid[evict_loc] <= 1'b0;
        end else begin
          way_valid[evict_set][evict_loc[0]] <= 1'b0;
        end
      end
      if (insert_to_overflow) begin
        overflow_valid[insert_entry] <= 1'b1;
      end else begin
        way_valid[insert_cand.set][insert_way] <= 1'b1;
      end
      held_q[insert_slot] <= 1'b1;
    end
  end

  for (genvar e = 0; e < OVERFLOW_ENTRIES; e++) begin : g_overflow
    logic [ADDR_W-1:0] set_q;
    logic [TAG_W-1:0]  tag_q;
    logic [SLOT_W-1:0] slot_q;

    always_ff @(posedge clk) begin
      if (insert_commit && insert_to_overflow && (insert_entry == OVERFLOW_IDX_W'(e))) begin
        set_q  <= insert_cand.set;
        tag_q  <= insert_cand.tag;
        slot_q <= insert_slot;
      end
    end

    assign overflow_set[e]  = set_q;
    assign overflow_tag[e]  = tag_q;
    assign overflow_slot[e] = slot_q;
  end

  // ==========================================================================
  // Status
  // ==========================================================================

  logic evict_entry;

  assign evict_entry = insert_commit && insert_held && evict_overflow;

  always_ff @(posedge clk) begin
    if (!rst_n || epoch_clear) begin
      held_count    <= '0;
      overflow_used <= '0;
    end else if (insert_commit) begin
      if (!insert_held) begin
        held_count <= held_count + 1'b1;
      end
      overflow_used <= overflow_used + OVERFLOW_IDX_W'(insert_to_overflow) - OVERFLOW_IDX_W'(evict_entry);
    end
  end

  assign busy = i_read || c_valid || d_valid || (insert_state != INSERT_IDLE);

  always_comb begin
    events                = '0;
    events.received       = head_pop;
    events.stale          = stale_pop;
    events.held_update    = counts_held_write;
    events.held_discarded = d_discard;
    events.insert         = insert_commit;
    events.drop_rank      = d_new && !d_rank_below;
    events.drop_busy      = d_new && d_rank_below && d_stale;
    events.drop_full      = (insert_state == INSERT_WRITE) && !insert_go;
  end

endmodule
