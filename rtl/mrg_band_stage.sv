// Register stage on a long top-level path in the north or south band.
module mrg_band_stage #(
  parameter int WIDTH = 1,
  parameter bit RESET = 1'b0                // 1: control bits, cleared by reset
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] in,
  output logic [WIDTH-1:0] out
);

  always_ff @(posedge clk) begin
    if (RESET && !rst_n) begin
      out <= '0;
    end else begin
      out <= in;
    end
  end

endmodule
