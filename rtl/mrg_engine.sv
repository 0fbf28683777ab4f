// Compaction merge engine: four lanes, the split partition and the top's fetch, steering and output logic.
module mrg_engine
  import mrg_pkg::*;
(
  // CLOCKS, RESETS AND SCAN
  input  logic         clk,
  input  logic         reg_clk,
  input  logic         rst_n,
  input  logic         reg_rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  // REGISTER PORT
  input  logic         csr_req,
  output logic         csr_ack,
  input  logic         csr_write,
  input  logic [7:0]   csr_addr,
  input  logic [31:0]  csr_wdata,
  output logic [31:0]  csr_rdata,

  // READ PORT 0
  output logic         axi0_arvalid,
  input  logic         axi0_arready,
  output logic [39:0]  axi0_araddr,
  output logic [7:0]   axi0_arlen,
  output logic [2:0]   axi0_arsize,
  output logic [1:0]   axi0_arburst,
  output logic [5:0]   axi0_arid,
  input  logic         axi0_rvalid,
  output logic         axi0_rready,
  input  logic [511:0] axi0_rdata,
  input  logic [5:0]   axi0_rid,
  input  logic [1:0]   axi0_rresp,
  input  logic         axi0_rlast,

  // READ PORT 1
  output logic         axi1_arvalid,
  input  logic         axi1_arready,
  output logic [39:0]  axi1_araddr,
  output logic [7:0]   axi1_arlen,
  output logic [2:0]   axi1_arsize,
  output logic [1:0]   axi1_arburst,
  output logic [5:0]   axi1_arid,
  input  logic         axi1_rvalid,
  output logic         axi1_rready,
  input  logic [511:0] axi1_rdata,
  input  logic [5:0]   axi1_rid,
  input  logic [1:0]   axi1_rresp,
  input  logic         axi1_rlast,

  // RECORD STREAMS
  output logic         rec0_valid,
  input  logic         rec0_ready,
  output logic [255:0] rec0_data,
  output logic         rec0_last,
  output logic         rec0_empty,
  output logic         rec1_valid,
  input  logic         rec1_ready,
  output logic [255:0] rec1_data,
  output logic         rec1_last,
  output logic         rec1_empty,
  output logic         rec2_valid,
  input  logic         rec2_ready,
  output logic [255:0] rec2_data,
  output logic         rec2_last,
  output logic         rec2_empty,
  output logic         rec3_valid,
  input  logic         rec3_ready,
  output logic [255:0] rec3_data,
  output logic         rec3_last,
  output logic         rec3_empty
);

endmodule
