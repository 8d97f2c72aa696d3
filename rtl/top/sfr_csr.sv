// ============================================================================
// sfr_csr.sv          Core register block and partition forwarding
// ============================================================================

module sfr_csr
  import sfr_pkg::*;
  import sfr_top_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      req_valid,
  input  logic                      req_write,
  input  logic [15:0]               req_addr,
  input  logic [31:0]               req_wdata,
  output logic                      resp_valid,
  output logic [31:0]               resp_data,

  output logic [PIPES-1:0]          cfg_valid,
  output logic                      cfg_write,
  output logic [7:0]                cfg_addr,
  output logic [31:0]               cfg_wdata,
  input  logic [PIPES-1:0]          cfg_rvalid,
  input  logic [PIPES-1:0][31:0]    cfg_rdata,

  output logic [31:0]               epoch_length,
  input  logic [TIME_W-1:0]         epoch_time,
  input  logic [31:0]               epoch_count,
  input  logic                      parity,
  input  logic                      heap_initialising,
  input  logic                      export_active,
  input  logic                      export_stalled,
  input  logic                      insert_active,
  input  logic [HELD_COUNT_W-1:0]   held_count,
  input  logic [OVERFLOW_IDX_W-1:0] overflow_used,
  input  engine_events_t            events,
  input  logic                      exported
);

  // ==========================================================================
  // Status counters
  // ==========================================================================

  localparam int COUNTERS = 9;

  logic [COUNTERS-1:0] count_event;
  logic [COUNTERS-1:0] count_event_q;
  logic [31:0]         counter [COUNTERS];

  assign count_event = {exported,
                        events.drop_full,
                        events.drop_busy,
                        events.drop_rank,
                        events.insert,
                        events.held_discarded,
                        events.held_update,
                        events.stale,
                        events.received};

  // Events are registered here, so each counter adds one cycle after its
  // event and the long paths from the engine and the export port end here
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_event_q <= '0;
    end else begin
      count_event_q <= count_event;
    end
  end

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    sfr_counter u_counter (
      .clk       (clk),
      .rst_n     (rst_n),
      .clear     (1'b0),
      .step      (count_event_q[i]),
      .count     (counter[i])
    );
  end

  // ==========================================================================
  // Requests
  // ==========================================================================

  // Request from the bridge, registered beside the register block
  logic              request;
  logic              request_write;
  logic [15:0]       request_addr;
  logic [31:0]       request_wdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else begin
      request <= req_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (req_valid) begin
      request_write <= req_write;
      request_addr  <= req_addr;
      request_wdata <= req_wdata;
    end
  end

  logic              pipe_access;
  logic [PIPE_W-1:0] pipe;

  assign pipe_access = (request_addr[15:10] == PIPE_REGION);
  assign pipe        = request_addr[9:8];

  // Top registers
  logic [31:0] status;
  logic [31:0] read_value;

  assign status = {15'b0, held_count, 3'b0, export_stalled, insert_active, export_active, heap_initialising, parity};

  always_comb begin
    case (request_addr)
      A_ID:             read_value = SFR_ID;
      A_EPOCH_LENGTH:   read_value = epoch_length;
      A_EPOCH_TIME:     read_value = epoch_time;
      A_STATUS:         read_value = status;
      A_EPOCH_COUNT:    read_value = epoch_count;
      A_CAND_RECEIVED:  read_value = counter[0];
      A_CAND_STALE:     read_value = counter[1];
      A_HELD_UPDATES:   read_value = counter[2];
      A_HELD_DISCARDED: read_value = counter[3];
      A_INSERTS:        read_value = counter[4];
      A_DROP_RANK:      read_value = counter[5];
      A_DROP_BUSY:      read_value = counter[6];
      A_DROP_FULL:      read_value = counter[7];
      A_OVERFLOW_USED:  read_value = 32'(overflow_used);
      A_EXPORTED:       read_value = counter[8];
      default:          read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epoch_length <= EPOCH_LENGTH_RESET;
    end else if (request && request_write && (request_addr == A_EPOCH_LENGTH)) begin
      epoch_length <= (request_wdata < EPOCH_LENGTH_MIN) ? EPOCH_LENGTH_MIN : request_wdata;
    end
  end

  // Partition forwarding; the answer comes back through the strip registers
  logic              waiting;
  logic [PIPE_W-1:0] wait_pipe;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid  <= '0;
      waiting    <= 1'b0;
      wait_pipe  <= '0;
      resp_valid <= 1'b0;
    end else begin
      cfg_valid  <= '0;
      resp_valid <= 1'b0;
      if (request && pipe_access) begin
        cfg_valid[pipe] <= 1'b1;
        waiting         <= 1'b1;
        wait_pipe       <= pipe;
      end else if (request) begin
        resp_valid <= 1'b1;
      end else if (waiting && cfg_rvalid[wait_pipe]) begin
        waiting    <= 1'b0;
        resp_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_write <= 1'b0;
      cfg_addr  <= '0;
      cfg_wdata <= '0;
    end else if (request && pipe_access) begin
      cfg_write <= request_write;
      cfg_addr  <= request_addr[7:0];
      cfg_wdata <= request_wdata;
    end
  end

  // Writes answer zero
  logic answer_top;
  logic answer_pipe;

  assign answer_top  = request && !pipe_access;
  assign answer_pipe = waiting && cfg_rvalid[wait_pipe];

  always_ff @(posedge clk) begin
    if (answer_top || answer_pipe) begin
      resp_data <= answer_pipe ? cfg_rdata[wait_pipe] : (request_write ? '0 : read_value);
    end
  end

endmodule
