// ============================================================================
// sfr_tb_if.sv   Top port signals shared by testbench and bench class
// ============================================================================

interface sfr_tb_if;

  // clocks and resets
  logic                clk = 0;
  logic                reg_clk = 0;
  logic                rst_n = 0;
  logic                reg_rst_n = 0;
  longint              cycle = 0;

  // register port
  logic                csr_req = 0;
  logic                csr_write = 0;
  logic [15:0]         csr_addr = '0;
  logic [31:0]         csr_wdata = '0;
  logic                csr_ack;
  logic [31:0]         csr_rdata;

  // descriptor ports
  logic [3:0]          desc_valid = '0;
  logic [3:0][159:0]   desc_data = '0;
  logic [3:0]          desc_ready;

  // export port
  logic                exp_valid;
  logic [191:0]        exp_data;
  logic                exp_ready = 0;

endinterface
