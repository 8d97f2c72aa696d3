// ============================================================================
// sfr_heap.sv         Rank max-heap with the root in flip-flops
// ============================================================================

module sfr_heap
  import sfr_pkg::*;
  import sfr_top_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic              init,
  input  logic              insert,
  input  logic [RANK_W-1:0] insert_rank,
  input  logic [SLOT_W-1:0] insert_slot,

  output logic [RANK_W-1:0] root_rank,
  output logic [SLOT_W-1:0] root_slot,
  output logic              busy,
  output logic              initialising
);

  // Node n sits in word n/2 - 1, even nodes in bits 31:0 and odd nodes in
  // bits 63:32, each as {rank, slot}
  function automatic logic [2*NODE_W-1:0] place(input logic [2*NODE_W-1:0] word,
                                                input logic                  odd,
                                                input logic [NODE_W-1:0]     node);
    return odd ? {node, word[NODE_W-1:0]} : {word[2*NODE_W-1:NODE_W], node};
  endfunction

  // ---------------------------------------------------------------- memory
  logic                   ram_enable;
  logic                   ram_write;
  logic [HEAP_ADDR_W-1:0] ram_address;
  logic [2*NODE_W-1:0]    ram_wdata;
  logic [2*NODE_W-1:0]    ram_rdata;

  sfr_sram_128x64 u_heap_ram (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_wdata),
    .read_data  (ram_rdata)
  );

  // ---------------------------------------------------------------- state
  typedef enum logic [2:0] {
    HEAP_INIT,
    HEAP_IDLE,
    HEAP_READ,
    HEAP_COMPARE,
    HEAP_WRITE
  } heap_state_t;

  heap_state_t             state;
  logic [HEAP_ADDR_W-1:0]  init_word;
  logic [NODE_INDEX_W-1:0] hole;
  logic [NODE_W-1:0]       node;
  logic [2*NODE_W-1:0]     hole_word;
  logic [2*NODE_W-1:0]     parent_word;
  logic [NODE_W-1:0]       child_q;
  logic                    move_q;
  logic                    odd_q;
  logic [HEAP_ADDR_W-1:0]  write_address;
  logic                    last;

  // ---------------------------------------------------------------- sift-down compare
  // The three compares run side by side; a child moves up only when its rank
  // is strictly greater, and the left child wins a tie
  logic [NODE_W-1:0] left;
  logic [NODE_W-1:0] right;
  logic              right_exists;
  logic              take_right;
  logic              move_up;
  logic [NODE_W-1:0] child;
  logic              leaf;

  assign left         = ram_rdata[NODE_W-1:0];
  assign right        = ram_rdata[2*NODE_W-1:NODE_W];
  assign right_exists = (hole != NODE_INDEX_W'(HEAP_WORDS));
  assign take_right   = right_exists && (right[NODE_W-1:SLOT_W] > left[NODE_W-1:SLOT_W]);
  assign move_up      = take_right ? (right[NODE_W-1:SLOT_W] > node[NODE_W-1:SLOT_W]) :
                                     (left[NODE_W-1:SLOT_W] > node[NODE_W-1:SLOT_W]);
  assign child        = take_right ? right : left;
  assign leaf         = (hole > NODE_INDEX_W'(HEAP_WORDS));

  // ---------------------------------------------------------------- control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state     <= HEAP_INIT;
      init_word <= '0;
      root_rank <= RANK_EMPTY;
      root_slot <= '0;
    end else begin
      case (state)
        HEAP_INIT: begin
          init_word <= init_word + 1'b1;
          if (init_word == HEAP_ADDR_W'(HEAP_WORDS - 1)) begin
            state <= HEAP_IDLE;
          end
        end

        HEAP_IDLE: begin
          if (init) begin
            state     <= HEAP_INIT;
            init_word <= '0;
            root_rank <= RANK_EMPTY;
            root_slot <= '0;
          end else if (insert) begin
            state <= HEAP_READ;
          end
        end

        HEAP_READ: begin
          state <= leaf ? HEAP_IDLE : HEAP_COMPARE;
        end

        HEAP_COMPARE: begin
          if (hole == NODE_INDEX_W'(1)) begin
            // The root is written once, with the node that stays there
            {root_rank, root_slot} <= move_up ? child : node;
            state <= move_up ? HEAP_READ : HEAP_IDLE;
          end else begin
            state <= HEAP_WRITE;
          end
        end

        default: begin
          state <= last ? HEAP_IDLE : HEAP_READ;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------- hole
  // The word of the hole is written in the next cycle from registers, so the
  // compare drives only the hole, the root and the moving child
  always_ff @(posedge clk) begin
    if (state == HEAP_IDLE && insert) begin
      node <= {insert_rank, insert_slot};
    end
  end

  always_ff @(posedge clk) begin
    if (state == HEAP_COMPARE) begin
      hole_word     <= ram_rdata;
      parent_word   <= hole_word;
      child_q       <= child;
      write_address <= HEAP_ADDR_W'(hole[NODE_INDEX_W-1:1] - 1'b1);
      odd_q         <= hole[0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hole   <= NODE_INDEX_W'(1);
      move_q <= 1'b0;
      last   <= 1'b1;
    end else if (state == HEAP_IDLE && insert) begin
      hole <= NODE_INDEX_W'(1);
    end else if (state == HEAP_COMPARE) begin
      move_q <= move_up;
      last   <= !move_up;
      if (move_up) begin
        hole <= {hole[NODE_INDEX_W-2:0], take_right};
      end
    end
  end

  // ---------------------------------------------------------------- memory port
  // Empty nodes: rank all ones and slot n - 1 for node n
  logic [SLOT_W-1:0]   init_low_slot;
  logic [SLOT_W-1:0]   init_high_slot;
  logic [2*NODE_W-1:0] init_data;

  assign init_low_slot  = {init_word, 1'b1};
  assign init_high_slot = {init_word, 1'b0} + SLOT_W'(2);
  assign init_data      = {RANK_EMPTY, init_high_slot, RANK_EMPTY, init_low_slot};

  always_comb begin
    ram_enable  = 1'b0;
    ram_write   = 1'b0;
    ram_address = '0;
    ram_wdata   = init_data;
    case (state)
      HEAP_INIT: begin
        ram_enable  = 1'b1;
        ram_write   = 1'b1;
        ram_address = init_word;
        ram_wdata   = init_data;
      end
      HEAP_READ: begin
        ram_enable = 1'b1;
        if (leaf) begin
          ram_write   = 1'b1;
          ram_address = HEAP_ADDR_W'(hole[NODE_INDEX_W-1:1] - 1'b1);
          ram_wdata   = place(hole_word, hole[0], node);
        end else begin
          ram_address = HEAP_ADDR_W'(hole - 1'b1);
        end
      end
      HEAP_WRITE: begin
        ram_enable  = 1'b1;
        ram_write   = 1'b1;
        ram_address = write_address;
        ram_wdata   = place(parent_word, odd_q, move_q ? child_q : node);
      end
      default: begin
      end
    endcase
  end

  assign busy         = (state != HEAP_IDLE);
  assign initialising = (state == HEAP_INIT);

endmodule
