// Reset synchroniser: asserts asynchronously, releases on the second clock edge.
module mrg_reset_sync (
  input  logic clk,
  input  logic reset_n,      // raw, asynchronous
  input  logic test_mode,
  output logic sync_reset_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // In test mode the raw reset drives the logic directly, so that capture controls it.
  // This equals test_mode ? reset_n : stage2, since reset_n low clears stage2 at once.
  // Written as a mux, it was built with a redundant reset_n & stage2 term, which left
  // the raw reset on the logic with test_mode low.
  assign sync_reset_n = stage2 | (test_mode & reset_n);

endmodule
