// ============================================================================
// sfr_counter_tb.sv   Unit bench of the 32-bit status counter
// ============================================================================

module sfr_counter_tb;

  logic        clk = 1'b0;
  logic        rst_n;
  logic        clear;
  logic        step;
  logic [31:0] count;

  always #0.5 clk = !clk;

  sfr_counter dut (
    .clk   (clk),
    .rst_n (rst_n),
    .clear (clear),
    .step  (step),
    .count (count)
  );

  // ==========================================================================
  // Reference and results
  // ==========================================================================

  int          passed = 0;
  int          failed = 0;
  logic [31:0] expected;
  string       phase;
  int          phase_failures;

  task automatic begin_phase(input string name);
    phase          = name;
    phase_failures = 0;
  endtask

  // Inputs change at falling edges. Only the first miss of each phase is
  // printed, because a wrong count stays wrong for the rest of the phase.
  task automatic tick(input bit reset, input bit clear_now, input bit step_now);
    rst_n = !reset;
    clear = clear_now;
    step  = step_now;
    @(negedge clk);
    if (reset || clear_now) begin
      expected = '0;
    end else if (step_now) begin
      expected = expected + 1;
    end
    if (count === expected) begin
      passed++;
    end else begin
      failed++;
      if (phase_failures == 0) begin
        $display("FAIL %0t: count %08h, expected %08h, %s", $time, count, expected, phase);
      end
      phase_failures++;
    end
  endtask

  // The carries into the upper half lie up to 2^32 steps from reset, so the
  // registers are written just below each carry and the counter is then
  // stepped through it. low_full is written as the counter itself keeps it.
  task automatic start_at(input logic [31:0] value);
    dut.high     = value[31:16];
    dut.low      = value[15:0];
    dut.low_full = (value[15:0] == 16'hFFFF);
    expected     = value;
  endtask

  // Steps three cycles in four at random until four steps past the carry
  task automatic step_through_carry();
    do begin
      tick(1'b0, 1'b0, $urandom_range(3) != 0);
    end while (!(expected[15:0] inside {[16'h0004 : 16'h00FF]}));
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin : stimulus
    logic [15:0] below;

    // Reset wins over step
    begin_phase("reset");
    repeat (4) tick(1'b1, 1'b0, 1'b1);

    begin_phase("step held low after reset");
    repeat (16) tick(1'b0, 1'b0, 1'b0);

    // Every carry of the lower half and the first into the upper half
    begin_phase("count from zero");
    while (expected != 32'h0001_0010) begin
      tick(1'b0, 1'b0, $urandom_range(3) != 0);
    end

    // Carries into each upper bit, with the bits above it clear
    for (int b = 16; b < 32; b++) begin
      below = 16'((32'd1 << (b - 16)) - 1);
      begin_phase($sformatf("carry into bit %0d", b));
      start_at({below, 16'hFFF0});
      step_through_carry();
    end

    // The same with the bits above it set
    for (int b = 16; b < 31; b++) begin
      begin_phase($sformatf("carry into bit %0d with the bits above set", b));
      start_at({~16'(32'd1 << (b - 16)), 16'hFFF0});
      step_through_carry();
    end

    begin_phase("wrap from ffffffff");
    start_at(32'hFFFF_FFF0);
    step_through_carry();

    // No carry while step is low with the lower half full
    begin_phase("step held low at 1234ffff");
    start_at(32'h1234_FFF0);
    repeat (15) tick(1'b0, 1'b0, 1'b1);
    repeat (20) tick(1'b0, 1'b0, 1'b0);
    repeat (4) tick(1'b0, 1'b0, 1'b1);

    // Clear must also drop the full flag of the lower half
    begin_phase("clear with the lower half full");
    start_at(32'hA5A5_FFF0);
    repeat (15) tick(1'b0, 1'b0, 1'b1);
    tick(1'b0, 1'b1, 1'b1);
    repeat (4) tick(1'b0, 1'b0, 1'b1);

    begin_phase("clear held with step");
    start_at(32'h0F0F_1234);
    repeat (4) tick(1'b0, 1'b1, 1'b1);
    tick(1'b0, 1'b1, 1'b0);
    repeat (4) tick(1'b0, 1'b0, 1'b1);

    begin_phase("reset with the lower half full");
    start_at(32'h5A5A_FFF0);
    repeat (15) tick(1'b0, 1'b0, 1'b1);
    tick(1'b1, 1'b0, 1'b1);
    repeat (4) tick(1'b0, 1'b0, 1'b1);

    begin_phase("reset in mid-count");
    start_at(32'h7FFE_8000);
    repeat (3) tick(1'b1, 1'b0, 1'b0);
    repeat (4) tick(1'b0, 1'b0, 1'b1);

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "sfr_counter unit bench failed");
    end
    $finish;
  end

endmodule
