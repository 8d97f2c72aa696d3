// ============================================================================
// sfr_hash_tb.sv      Pipelined lookup3 against the reference hash
// ============================================================================

module sfr_hash_tb;

  import sfr_pkg::*;
  import sfr_pipe_ref_pkg::*;

  localparam int ROWS   = 4;
  localparam int RANDOM = 2000;

  logic clk = 1'b0;

  always #1 clk = !clk;

  // ---------------------------------------------------------------- known answers
  // lookup3 hashword over four words, from the reference C code, one key
  // and the hashes of rows 0 to 3 on each line
  logic [127:0] known_key [$];
  logic [31:0]  known_hash [$];

  task automatic read_known(input string path);
    int file;
    int fields;
    string line;
    logic [31:0] word [8];
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open %s", path);
    while ($fgets(line, file) != 0) begin
      if (line.len() < 8 || line[0] == "#") continue;
      fields = $sscanf(line, "%h %h %h %h %h %h %h %h", word[0], word[1], word[2], word[3],
                       word[4], word[5], word[6], word[7]);
      if (fields != 8) $fatal(1, "bad line in %s: %s", path, line);
      known_key.push_back({word[0], word[1], word[2], word[3]});
      for (int r = 0; r < ROWS; r++) known_hash.push_back(word[4 + r]);
    end
    $fclose(file);
  endtask

  // ---------------------------------------------------------------- stimulus registers
  logic [8:2]   stage_cycle = '0;
  logic [107:0] key1;
  logic [107:0] key3;
  logic         launch;
  logic [107:0] launch_key;

  always @(posedge clk) begin
    stage_cycle <= {stage_cycle[7:2], launch};
    if (launch) key1 <= launch_key;
    if (stage_cycle[3]) key3 <= key1;
  end

  // ---------------------------------------------------------------- rows
  logic [31:0] hashes [ROWS];

  for (genvar r = 0; r < ROWS; r++) begin : g_row
    sfr_hash u_hash (
      .clk         (clk),
      .stage_cycle (stage_cycle[7:2]),
      .base        (LOOKUP3_INIT + 32'(r) * HASH_SEED_STEP),
      .key_low     (key1[95:0]),
      .key_high    (key3[107:96]),
      .hash_q      (hashes[r])
    );
  end

  // ---------------------------------------------------------------- check
  logic [107:0] expected_keys [$];
  logic [31:0]  expected_known [$];
  int passed = 0;
  int failed = 0;

  always @(posedge clk) begin
    if (stage_cycle[8]) begin
      logic [107:0] key;
      key = expected_keys.pop_front();
      for (int r = 0; r < ROWS; r++) begin
        logic [31:0] expected;
        expected = key_hash(key, 32'(r) * HASH_SEED_STEP);
        if (expected_known.size() != 0) begin
          expected = expected_known.pop_front();
        end
        if (hashes[r] === expected) begin
          passed++;
        end else begin
          failed++;
          $display("FAIL row %0d key %h hash %h expected %h", r, key, hashes[r], expected);
        end
      end
    end
  end

  task automatic send(input logic [107:0] key, input int gap);
    launch_key = key;
    launch = 1'b1;
    expected_keys.push_back(key);
    @(posedge clk);
    #0.1;
    launch = 1'b0;
    repeat (gap) @(posedge clk);
    #0.1;
  endtask

  string known_path;

  initial begin
    launch = 1'b0;
    repeat (3) @(posedge clk);
    #0.1;

    // known answers, back to back
    if (!$value$plusargs("known=%s", known_path)) known_path = "tests/cases/pipe_lookup3_known.txt";
    read_known(known_path);
    if (known_key.size() == 0) $fatal(1, "no known answers in %s", known_path);
    expected_known = known_hash;
    foreach (known_key[i]) send(known_key[i][107:0], 1);
    repeat (12) @(posedge clk);
    #0.1;

    // random keys, gaps of one to four cycles
    for (int n = 0; n < RANDOM; n++) begin
      send({$urandom, $urandom, $urandom, $urandom}, 1 + ($urandom % 4) * (n % 2));
    end
    repeat (12) @(posedge clk);

    if (expected_keys.size() != 0) begin
      failed++;
      $display("FAIL %0d hashes missing", expected_keys.size());
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "sfr_hash_tb failed");
    end
    $finish;
  end

endmodule
