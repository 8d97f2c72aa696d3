// ============================================================================
// sfr_top.sv          Sampled flow reporter top with four partitions
// ============================================================================

module sfr_top
  import sfr_pkg::*;
  import sfr_top_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              reg_clk,
  input  logic              reg_rst_n,

  input  logic              csr_req,
  input  logic              csr_write,
  input  logic [15:0]       csr_addr,
  input  logic [31:0]       csr_wdata,
  output logic              csr_ack,
  output logic [31:0]       csr_rdata,

  input  logic              desc0_valid,
  input  logic [DESC_W-1:0] desc0_data,
  output logic              desc0_ready,

  input  logic              desc1_valid,
  input  logic [DESC_W-1:0] desc1_data,
  output logic              desc1_ready,

  input  logic              desc2_valid,
  input  logic [DESC_W-1:0] desc2_data,
  output logic              desc2_ready,

  input  logic              desc3_valid,
  input  logic [DESC_W-1:0] desc3_data,
  output logic              desc3_ready,

  output logic              exp_valid,
  output logic [EXP_W-1:0]  exp_data,
  input  logic              exp_ready,

  input  logic              scan_en,
  input  logic              test_mode,
  input  logic [8:0]        scan_in,
  output logic [8:0]        scan_out
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_sync_n;
  logic core_reset_n;
  logic export_reset_n;
  logic reg_reset_n;

  sfr_reset_ctrl u_reset (
    .clk            (clk),
    .rst_n          (rst_n),
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_n),
    .core_sync_n    (core_sync_n),
    .core_reset_n   (core_reset_n),
    .export_reset_n (export_reset_n),
    .reg_reset_n    (reg_reset_n)
  );

  // ==========================================================================
  // Partitions and the strip under them
  // ==========================================================================

  logic [PIPES-1:0]              pipe_rst_n;
  logic [PIPES-1:0]              desc_valid;
  logic [PIPES-1:0][DESC_W-1:0]  desc_data;
  logic [PIPES-1:0]              desc_ready;
  logic [PIPES-1:0]              cand_valid;
  logic [PIPES-1:0][CAND_W-1:0]  cand_data;
  logic [PIPES-1:0]              cand_credit;
  logic [PIPES-1:0][RANK_W-1:0]  thresh_rank;
  logic [PIPES-1:0]              epoch_start;
  logic [PIPES-1:0]              cfg_valid;
  logic [PIPES-1:0]              cfg_write;
  logic [PIPES-1:0][7:0]         cfg_addr;
  logic [PIPES-1:0][31:0]        cfg_wdata;
  logic [PIPES-1:0]              cfg_rvalid;
  logic [PIPES-1:0][31:0]        cfg_rdata;
  logic [PIPES:0][7:0]           scan_chain;

  assign desc_valid = {desc3_valid, desc2_valid, desc1_valid, desc0_valid};
  assign desc_data  = {desc3_data, desc2_data, desc1_data, desc0_data};

  assign desc0_ready = desc_ready[0];
  assign desc1_ready = desc_ready[1];
  assign desc2_ready = desc_ready[2];
  assign desc3_ready = desc_ready[3];

  // Core chains run through the partitions in order; the top's own segments
  // and chain 8 are stitched in the layout
  assign scan_chain[0] = scan_in[7:0];
  assign scan_out      = {1'b0, scan_chain[PIPES]};

  logic [RANK_W-1:0]          root_rank;
  logic                       epoch_pulse;
  logic [PIPES-1:0]           csr_cfg_valid;
  logic                       csr_cfg_write;
  logic [7:0]                 csr_cfg_addr;
  logic [31:0]                csr_cfg_wdata;
  logic [PIPES-1:0]           strip_rvalid;
  logic [PIPES-1:0][31:0]     strip_rdata;

  // Offers run west from the east column, slots run back east; stage 0
  // opens each slot from its own offer register
  logic [PIPES:0]             offer;
  logic [PIPES:0][PIPE_W-1:0] offer_owner;
  logic [PIPES:0]             offer_claimed;
  logic [PIPES:0][PIPE_W-1:0] offer_claimant;
  slot_t                      slot [PIPES+1];

  assign slot[0]               = '0;
  assign offer_claimed[PIPES]  = 1'b0;
  assign offer_claimant[PIPES] = '0;

  // ---------------------------------------------------------------- pipe 0
  sfr_pipe u_pipe0 (
    .clk         (clk),
    .rst_n       (pipe_rst_n[0]),
    .desc_valid  (desc_valid[0]),
    .desc_data   (desc_data[0]),
    .desc_ready  (desc_ready[0]),
    .cand_valid  (cand_valid[0]),
    .cand_data   (cand_data[0]),
    .cand_credit (cand_credit[0]),
    .thresh_rank (thresh_rank[0]),
    .epoch_start (epoch_start[0]),
    .cfg_valid   (cfg_valid[0]),
    .cfg_write   (cfg_write[0]),
    .cfg_addr    (cfg_addr[0]),
    .cfg_wdata   (cfg_wdata[0]),
    .cfg_rvalid  (cfg_rvalid[0]),
    .cfg_rdata   (cfg_rdata[0]),
    .scan_en     (scan_en),
    .scan_in     (scan_chain[0]),
    .scan_out    (scan_chain[1])
  );

  sfr_strip #(
    .PIPE (0)
  ) u_strip0 (
    .clk                (clk),
    .core_sync_n        (core_sync_n),
    .pipe_rst_n         (pipe_rst_n[0]),
    .cand_valid         (cand_valid[0]),
    .cand_data          (cand_data[0]),
    .cand_credit        (cand_credit[0]),
    .thresh_rank        (thresh_rank[0]),
    .epoch_start        (epoch_start[0]),
    .cfg_valid          (cfg_valid[0]),
    .cfg_write          (cfg_write[0]),
    .cfg_addr           (cfg_addr[0]),
    .cfg_wdata          (cfg_wdata[0]),
    .cfg_rvalid         (cfg_rvalid[0]),
    .cfg_rdata          (cfg_rdata[0]),
    .root_rank          (root_rank),
    .epoch_pulse        (epoch_pulse),
    .cfg_valid_in       (csr_cfg_valid[0]),
    .cfg_write_in       (csr_cfg_write),
    .cfg_addr_in        (csr_cfg_addr),
    .cfg_wdata_in       (csr_cfg_wdata),
    .cfg_rvalid_out     (strip_rvalid[0]),
    .cfg_rdata_out      (strip_rdata[0]),
    .offer_in           (offer[1]),
    .offer_owner_in     (offer_owner[1]),
    .offer_claimed_in   (offer_claimed[1]),
    .offer_claimant_in  (offer_claimant[1]),
    .offer_out          (offer[0]),
    .offer_owner_out    (offer_owner[0]),
    .offer_claimed_out  (offer_claimed[0]),
    .offer_claimant_out (offer_claimant[0]),
    .slot_in            (slot[0]),
    .slot_out           (slot[1])
  );

  // ---------------------------------------------------------------- pipe 1
  sfr_pipe u_pipe1 (
    .clk         (clk),
    .rst_n       (pipe_rst_n[1]),
    .desc_valid  (desc_valid[1]),
    .desc_data   (desc_data[1]),
    .desc_ready  (desc_ready[1]),
    .cand_valid  (cand_valid[1]),
    .cand_data   (cand_data[1]),
    .cand_credit (cand_credit[1]),
    .thresh_rank (thresh_rank[1]),
    .epoch_start (epoch_start[1]),
    .cfg_valid   (cfg_valid[1]),
    .cfg_write   (cfg_write[1]),
    .cfg_addr    (cfg_addr[1]),
    .cfg_wdata   (cfg_wdata[1]),
    .cfg_rvalid  (cfg_rvalid[1]),
    .cfg_rdata   (cfg_rdata[1]),
    .scan_en     (scan_en),
    .scan_in     (scan_chain[1]),
    .scan_out    (scan_chain[2])
  );

  sfr_strip #(
    .PIPE (1)
  ) u_strip1 (
    .clk                (clk),
    .core_sync_n        (core_sync_n),
    .pipe_rst_n         (pipe_rst_n[1]),
    .cand_valid         (cand_valid[1]),
    .cand_data          (cand_data[1]),
    .cand_credit        (cand_credit[1]),
    .thresh_rank        (thresh_rank[1]),
    .epoch_start        (epoch_start[1]),
    .cfg_valid          (cfg_valid[1]),
    .cfg_write          (cfg_write[1]),
    .cfg_addr           (cfg_addr[1]),
    .cfg_wdata          (cfg_wdata[1]),
    .cfg_rvalid         (cfg_rvalid[1]),
    .cfg_rdata          (cfg_rdata[1]),
    .root_rank          (root_rank),
    .epoch_pulse        (epoch_pulse),
    .cfg_valid_in       (csr_cfg_valid[1]),
    .cfg_write_in       (csr_cfg_write),
    .cfg_addr_in        (csr_cfg_addr),
    .cfg_wdata_in       (csr_cfg_wdata),
    .cfg_rvalid_out     (strip_rvalid[1]),
    .cfg_rdata_out      (strip_rdata[1]),
    .offer_in           (offer[2]),
    .offer_owner_in     (offer_owner[2]),
    .offer_claimed_in   (offer_claimed[2]),
    .offer_claimant_in  (offer_claimant[2]),
    .offer_out          (offer[1]),
    .offer_owner_out    (offer_owner[1]),
    .offer_claimed_out  (offer_claimed[1]),
    .offer_claimant_out (offer_claimant[1]),
    .slot_in            (slot[1]),
    .slot_out           (slot[2])
  );

  // ---------------------------------------------------------------- pipe 2
  sfr_pipe u_pipe2 (
    .clk         (clk),
    .rst_n       (pipe_rst_n[2]),
    .desc_valid  (desc_valid[2]),
    .desc_data   (desc_data[2]),
    .desc_ready  (desc_ready[2]),
    .cand_valid  (cand_valid[2]),
    .cand_data   (cand_data[2]),
    .cand_credit (cand_credit[2]),
    .thresh_rank (thresh_rank[2]),
    .epoch_start (epoch_start[2]),
    .cfg_valid   (cfg_valid[2]),
    .cfg_write   (cfg_write[2]),
    .cfg_addr    (cfg_addr[2]),
    .cfg_wdata   (cfg_wdata[2]),
    .cfg_rvalid  (cfg_rvalid[2]),
    .cfg_rdata   (cfg_rdata[2]),
    .scan_en     (scan_en),
    .scan_in     (scan_chain[2]),
    .scan_out    (scan_chain[3])
  );

  sfr_strip #(
    .PIPE (2)
  ) u_strip2 (
    .clk                (clk),
    .core_sync_n        (core_sync_n),
    .pipe_rst_n         (pipe_rst_n[2]),
    .cand_valid         (cand_valid[2]),
    .cand_data          (cand_data[2]),
    .cand_credit        (cand_credit[2]),
    .thresh_rank        (thresh_rank[2]),
    .epoch_start        (epoch_start[2]),
    .cfg_valid          (cfg_valid[2]),
    .cfg_write          (cfg_write[2]),
    .cfg_addr           (cfg_addr[2]),
    .cfg_wdata          (cfg_wdata[2]),
    .cfg_rvalid         (cfg_rvalid[2]),
    .cfg_rdata          (cfg_rdata[2]),
    .root_rank          (root_rank),
    .epoch_pulse        (epoch_pulse),
    .cfg_valid_in       (csr_cfg_valid[2]),
    .cfg_write_in       (csr_cfg_write),
    .cfg_addr_in        (csr_cfg_addr),
    .cfg_wdata_in       (csr_cfg_wdata),
    .cfg_rvalid_out     (strip_rvalid[2]),
    .cfg_rdata_out      (strip_rdata[2]),
    .offer_in           (offer[3]),
    .offer_owner_in     (offer_owner[3]),
    .offer_claimed_in   (offer_claimed[3]),
    .offer_claimant_in  (offer_claimant[3]),
    .offer_out          (offer[2]),
    .offer_owner_out    (offer_owner[2]),
    .offer_claimed_out  (offer_claimed[2]),
    .offer_claimant_out (offer_claimant[2]),
    .slot_in            (slot[2]),
    .slot_out           (slot[3])
  );

  // ---------------------------------------------------------------- pipe 3
  sfr_pipe u_pipe3 (
    .clk         (clk),
    .rst_n       (pipe_rst_n[3]),
    .desc_valid  (desc_valid[3]),
    .desc_data   (desc_data[3]),
    .desc_ready  (desc_ready[3]),
    .cand_valid  (cand_valid[3]),
    .cand_data   (cand_data[3]),
    .cand_credit (cand_credit[3]),
    .thresh_rank (thresh_rank[3]),
    .epoch_start (epoch_start[3]),
    .cfg_valid   (cfg_valid[3]),
    .cfg_write   (cfg_write[3]),
    .cfg_addr    (cfg_addr[3]),
    .cfg_wdata   (cfg_wdata[3]),
    .cfg_rvalid  (cfg_rvalid[3]),
    .cfg_rdata   (cfg_rdata[3]),
    .scan_en     (scan_en),
    .scan_in     (scan_chain[3]),
    .scan_out    (scan_chain[4])
  );

  sfr_strip #(
    .PIPE (3)
  ) u_strip3 (
    .clk                (clk),
    .core_sync_n        (core_sync_n),
    .pipe_rst_n         (pipe_rst_n[3]),
    .cand_valid         (cand_valid[3]),
    .cand_data          (cand_data[3]),
    .cand_credit        (cand_credit[3]),
    .thresh_rank        (thresh_rank[3]),
    .epoch_start        (epoch_start[3]),
    .cfg_valid          (cfg_valid[3]),
    .cfg_write          (cfg_write[3]),
    .cfg_addr           (cfg_addr[3]),
    .cfg_wdata          (cfg_wdata[3]),
    .cfg_rvalid         (cfg_rvalid[3]),
    .cfg_rdata          (cfg_rdata[3]),
    .root_rank          (root_rank),
    .epoch_pulse        (epoch_pulse),
    .cfg_valid_in       (csr_cfg_valid[3]),
    .cfg_write_in       (csr_cfg_write),
    .cfg_addr_in        (csr_cfg_addr),
    .cfg_wdata_in       (csr_cfg_wdata),
    .cfg_rvalid_out     (strip_rvalid[3]),
    .cfg_rdata_out      (strip_rdata[3]),
    .offer_in           (offer[4]),
    .offer_owner_in     (offer_owner[4]),
    .offer_claimed_in   (offer_claimed[4]),
    .offer_claimant_in  (offer_claimant[4]),
    .offer_out          (offer[3]),
    .offer_owner_out    (offer_owner[3]),
    .offer_claimed_out  (offer_claimed[3]),
    .offer_claimant_out (offer_claimant[3]),
    .slot_in            (slot[3]),
    .slot_out           (slot[4])
  );

  // ==========================================================================
  // Register port
  // ==========================================================================

  logic        req_valid;
  logic        req_write;
  logic [15:0] req_addr;
  logic [31:0] req_wdata;
  logic        resp_valid;
  logic [31:0] resp_data;

  sfr_reg_bridge u_bridge (
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_reset_n),
    .csr_req    (csr_req),
    .csr_write  (csr_write),
    .csr_addr   (csr_addr),
    .csr_wdata  (csr_wdata),
    .csr_ack    (csr_ack),
    .csr_rdata  (csr_rdata),
    .clk        (clk),
    .rst_n      (core_reset_n),
    .req_valid  (req_valid),
    .req_write  (req_write),
    .req_addr   (req_addr),
    .req_wdata  (req_wdata),
    .resp_valid (resp_valid),
    .resp_data  (resp_data)
  );

  logic [31:0]               epoch_length;
  logic [TIME_W-1:0]         epoch_time;
  logic [31:0]               epoch_count;
  logic                      parity;
  logic                      heap_initialising;
  logic                      export_active;
  logic                      export_stalled;
  logic                      insert_active;
  logic [HELD_COUNT_W-1:0]   held_count;
  logic [OVERFLOW_IDX_W-1:0] overflow_used;
  engine_events_t            events;
  logic                      exported;

  sfr_csr u_csr (
    .clk               (clk),
    .rst_n             (core_reset_n),
    .req_valid         (req_valid),
    .req_write         (req_write),
    .req_addr          (req_addr),
    .req_wdata         (req_wdata),
    .resp_valid        (resp_valid),
    .resp_data         (resp_data),
    .cfg_valid         (csr_cfg_valid),
    .cfg_write         (csr_cfg_write),
    .cfg_addr          (csr_cfg_addr),
    .cfg_wdata         (csr_cfg_wdata),
    .cfg_rvalid        (strip_rvalid),
    .cfg_rdata         (strip_rdata),
    .epoch_length      (epoch_length),
    .epoch_time        (epoch_time),
    .epoch_count       (epoch_count),
    .parity            (parity),
    .heap_initialising (heap_initialising),
    .export_active     (export_active),
    .export_stalled    (export_stalled),
    .insert_active     (insert_active),
    .held_count        (held_count),
    .overflow_used     (overflow_used),
    .events            (events),
    .exported          (exported)
  );

  // ==========================================================================
  // East column: queue, flow engine, heap, epoch and export
  // ==========================================================================

  logic       offer_enable;
  logic       queue_idle;
  logic       head_valid;
  flow_cand_t head;
  logic       head_pop;

  sfr_collector u_collector (
    .clk          (clk),
    .rst_n        (core_reset_n),
    .offer_enable (offer_enable),
    .offer        (offer[PIPES]),
    .offer_owner  (offer_owner[PIPES]),
    .slot_in      (slot[PIPES]),
    .head_valid   (head_valid),
    .head         (head),
    .pop          (head_pop),
    .idle         (queue_idle)
  );

  logic              epoch_change;
  logic              heap_insert;
  logic [RANK_W-1:0] heap_rank;
  logic [SLOT_W-1:0] heap_slot;
  logic [SLOT_W-1:0] root_slot;
  logic              heap_busy;
  logic              export_walk;
  logic              export_read;
  logic [SLOT_W-1:0] export_slot;
  logic [WORD_W-1:0] export_record;
  logic [63:0]       export_counts;
  logic [SLOTS-1:0]  held;
  logic              engine_busy;

  sfr_flow_engine u_engine (
    .clk           (clk),
    .rst_n         (core_reset_n),
    .parity        (parity),
    .epoch_time    (epoch_time),
    .epoch_clear   (epoch_change),
    .head_valid    (head_valid),
    .head          (head),
    .head_pop      (head_pop),
    .root_rank     (root_rank),
    .root_slot     (root_slot),
    .heap_insert   (heap_insert),
    .heap_rank     (heap_rank),
    .heap_slot     (heap_slot),
    .export_active (export_walk),
    .export_read   (export_read),
    .export_slot   (export_slot),
    .export_record (export_record),
    .export_counts (export_counts),
    .held          (held),
    .busy          (engine_busy),
    .insert_active (insert_active),
    .held_count    (held_count),
    .overflow_used (overflow_used),
    .events        (events)
  );

  sfr_heap u_heap (
    .clk          (clk),
    .rst_n        (core_reset_n),
    .init         (epoch_change),
    .insert       (heap_insert),
    .insert_rank  (heap_rank),
    .insert_slot  (heap_slot),
    .root_rank    (root_rank),
    .root_slot    (root_slot),
    .busy         (heap_busy),
    .initialising (heap_initialising)
  );

  logic drained;
  logic export_start;
  logic export_done;

  assign drained = queue_idle && !engine_busy && !heap_busy;

  sfr_epoch u_epoch (
    .clk               (clk),
    .rst_n             (core_reset_n),
    .epoch_length      (epoch_length),
    .drained           (drained),
    .heap_initialising (heap_initialising),
    .export_done       (export_done),
    .offer_enable      (offer_enable),
    .export_start      (export_start),
    .epoch_change      (epoch_change),
    .epoch_pulse       (epoch_pulse),
    .parity            (parity),
    .epoch_time        (epoch_time),
    .epoch_count       (epoch_count),
    .export_active     (export_active)
  );

  sfr_export u_export (
    .clk          (clk),
    .rst_n        (core_reset_n),
    .gate_n       (export_reset_n),
    .start        (export_start),
    .held         (held),
    .epoch_number (epoch_count[EPOCH_NUMBER_W-1:0]),
    .done         (export_done),
    .active       (export_walk),
    .read         (export_read),
    .slot         (export_slot),
    .record       (export_record),
    .counts       (export_counts),
    .exp_valid    (exp_valid),
    .exp_data     (exp_data),
    .exp_ready    (exp_ready),
    .transferred  (exported),
    .stalled      (export_stalled)
  );

endmodule
