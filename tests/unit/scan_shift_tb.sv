// Shifts a pseudo-random pattern into every scan chain of a level in shift mode and records each chain's output.
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = `SCAN_CHAINS;
`ifdef SCAN_REG_CLK_CHAIN
  localparam int REG_CLK_CHAIN = `SCAN_REG_CLK_CHAIN;
`else
  localparam int REG_CLK_CHAIN = -1;
`endif

  // CLOCKS
  // The two clocks have unrelated periods, so that a chain which crosses between them loses or gains bits.
  logic clk = 1'b0;
  logic reg_clk = 1'b0;

  always #5.0 clk = ~clk;

  initial begin
    #2.0;
    forever #7.0 reg_clk = ~reg_clk;
  end

  // LEVEL IN SHIFT MODE
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] clk_in = '0;
  logic [CHAINS-1:0] reg_clk_in = '0;
  logic [CHAINS-1:0] on_reg_clk;

  always_comb begin
    on_reg_clk = '0;
    if (REG_CLK_CHAIN >= 0) on_reg_clk[REG_CLK_CHAIN] = 1'b1;
  end

  assign scan_in = (clk_in & ~on_reg_clk) | (reg_clk_in & on_reg_clk);

  `SCAN_LEVEL u_level (
    .clk       (clk),
`ifdef SCAN_REG_CLK_CHAIN
    .reg_clk   (reg_clk),
`endif
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // PATTERN
  // One 32-bit xorshift generator per chain. At each falling edge of its clock a chain's output is sampled, then its
  // next input bit is set, so output n equals input n - LENGTH, inverted when LENGTH is odd. Every flop's QN is also
  // sampled over its last edges and written in the order of the chains file.
  int unsigned clk_cycles = 0;
  int unsigned reg_clk_cycles = 0;
  int unsigned clk_count = 0;
  int unsigned reg_clk_count = 0;
  int unsigned state [CHAINS];
  integer      trace;

  scan_shift_probes u_probes ();

  function automatic int unsigned next_state(int unsigned value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  initial begin
    string trace_file;
    if (!$value$plusargs("clk_cycles=%d", clk_cycles)) clk_cycles = 0;
    if (!$value$plusargs("reg_clk_cycles=%d", reg_clk_cycles)) reg_clk_cycles = 0;
    if (!$value$plusargs("trace=%s", trace_file)) trace_file = "scan_shift_trace.txt";
    for (int chain = 0; chain < CHAINS; chain++) state[chain] = 32'h9e37_79b9 * (chain + 1);
    trace = $fopen(trace_file, "w");
    wait (clk_count >= clk_cycles && reg_clk_count >= reg_clk_cycles);
    $fclose(trace);
    $display("traced %0d clk and %0d reg_clk cycles to %s", clk_count, reg_clk_count, trace_file);
    $display("SCAN-SHIFT TRACED");
    $finish;
  end

  always @(negedge clk) begin
    if (clk_count < clk_cycles) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (!on_reg_clk[chain]) begin
          state[chain] = next_state(state[chain]);
          clk_in[chain] <= state[chain][0];
          $fwrite(trace, "clk %0d %0d %b %b\n", clk_count, chain, state[chain][0], scan_out[chain]);
        end
      end
      if (clk_count + u_probes.EDGES >= clk_cycles) u_probes.sample_clk();
      if (clk_count + 1 == clk_cycles) u_probes.write_clk(trace);
      clk_count <= clk_count + 1;
    end
  end

  always @(negedge reg_clk) begin
    if (reg_clk_count < reg_clk_cycles) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (on_reg_clk[chain]) begin
          state[chain] = next_state(state[chain]);
          reg_clk_in[chain] <= state[chain][0];
          $fwrite(trace, "reg_clk %0d %0d %b %b\n", reg_clk_count, chain, state[chain][0], scan_out[chain]);
        end
      end
      if (reg_clk_count + u_probes.EDGES >= reg_clk_cycles) u_probes.sample_reg_clk();
      if (reg_clk_count + 1 == reg_clk_cycles) u_probes.write_reg_clk(trace);
      reg_clk_count <= reg_clk_count + 1;
    end
  end

endmodule
