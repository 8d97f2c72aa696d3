// ============================================================================
// sfr_pipe_stub.sv    Partition stand-in for the top's unit bench
// ============================================================================

// Same ports as sfr_pipe. A descriptor carries the candidate that it is to
// produce: key 107:0, rank 131:108, row-0 hash bits 147:132, estimate
// 158:148, and bit 159 skips the threshold compare.
module sfr_pipe
  import sfr_pkg::*;
#(
  parameter int ROWS = 4
) (
  input  logic                clk,
  input  logic                rst_n,

  input  logic                desc_valid,
  input  logic [DESC_W-1:0]   desc_data,
  output logic                desc_ready,

  output logic                cand_valid,
  output logic [CAND_W-1:0]   cand_data,
  input  logic                cand_credit,

  input  logic [RANK_W-1:0]   thresh_rank,
  input  logic                epoch_start,

  input  logic                cfg_valid,
  input  logic                cfg_write,
  input  logic [7:0]          cfg_addr,
  input  logic [31:0]         cfg_wdata,
  output logic                cfg_rvalid,
  output logic [31:0]         cfg_rdata,

  input  logic                scan_en,
  input  logic [7:0]          scan_in,
  output logic [7:0]          scan_out
);

  assign scan_out = scan_in ^ {7'b0, scan_en};

  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // ---------------------------------------------------------------- descriptor
  logic ready_q;
  logic parity;
  logic [RANK_W-1:0] thresh_q;

  always_ff @(posedge clk) begin
    thresh_q <= thresh_rank;
    if (!reset_n) begin
      ready_q <= 1'b0;
      parity  <= 1'b0;
    end else begin
      ready_q <= !ready_q;
      if (epoch_start) begin
        parity <= !parity;
      end
    end
  end

  assign desc_ready = ready_q && reset_n;

  // ---------------------------------------------------------------- candidate
  logic        accepted;
  logic        candidate;
  logic [2:0]  credits;
  logic        send;
  int unsigned sent;
  int unsigned dropped;

  assign accepted  = desc_valid && desc_ready;
  assign candidate = accepted && (desc_data[159] || (desc_data[131:108] < thresh_q));
  assign send      = candidate && (credits != 0);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credits    <= 3'd4;
      cand_valid <= 1'b0;
      sent       <= 0;
      dropped    <= 0;
    end else begin
      credits    <= credits - 3'(send) + 3'(cand_credit);
      cand_valid <= send;
      if (send) begin
        sent <= sent + 1;
      end
      if (candidate && (credits == 0)) begin
        dropped <= dropped + 1;
      end
    end
    cand_data <= {parity,
                  16'hA5C3, desc_data[147:132],
                  desc_data[131:108],
                  21'b0, desc_data[158:148],
                  desc_data[107:0]};
  end

  // ---------------------------------------------------------------- registers
  // CAND_SENT and CAND_DROP_CREDIT read the counts above, every other
  // address reads back what was written
  logic [31:0] register_file [256];
  logic [1:0]  answer;
  logic [31:0] answer_data;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      answer <= '0;
    end else begin
      answer <= {answer[0], cfg_valid};
      if (cfg_valid) begin
        if (cfg_write) begin
          register_file[cfg_addr] <= cfg_wdata;
          answer_data <= '0;
        end else if (cfg_addr == P_CAND_SENT) begin
          answer_data <= sent;
        end else if (cfg_addr == P_CAND_DROP_CREDIT) begin
          answer_data <= dropped;
        end else begin
          answer_data <= register_file[cfg_addr];
        end
      end
    end
  end

  assign cfg_rvalid = answer[1];
  assign cfg_rdata  = answer[1] ? answer_data : 32'hDEAD_0000;

endmodule
