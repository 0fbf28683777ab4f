// Split bracket store: one 64-record block per run, with the block number and a count of its writes.
module mrg_split_bracket_store
  import mrg_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset_n,

  input  logic                          job_start,
  input  logic [FAN_IN*LENGTH_BITS-1:0] length,

  // BLOCK LOADS
  input  logic [FAN_IN-1:0]             load,
  input  logic [7:0]                    load_block,
  output logic [FAN_IN*8-1:0]           block,
  output logic [FAN_IN-1:0]             valid,

  // WRITES, PORT 0 FOR RUNS 0-3 AND PORT 1 FOR THE REST
  input  logic [1:0]                    write_valid,
  input  logic [1:0][1:0]               write_run,
  input  logic [1:0][5:0]               write_address,
  input  logic [1:0][ORDER_BITS-1:0]    write_order,   // key, then inverted sequence number

  // READS, ONE PER HALF; THE RECORD ARRIVES TWO CYCLES LATER
  input  logic [1:0]                    read_valid,
  input  logic [1:0][1:0]               read_run,
  input  logic [1:0][5:0]               read_address,
  output logic [1:0][ORDER_BITS-1:0]    read_order
);

  localparam int PAD_BITS = RECORD_BITS - ORDER_BITS;

  logic [FAN_IN-1:0][LENGTH_BITS-1:0] length_run;
  logic [FAN_IN-1:0][7:0]             block_q;
  logic [FAN_IN-1:0][6:0]             expected;
  logic [FAN_IN-1:0][6:0]             written;
  logic [FAN_IN-1:0][RECORD_BITS-1:0] memory_data;
  logic [1:0][1:0]                    read_run_q;

  assign length_run = length;
  assign block = block_q;

  for (genvar t = 0; t < FAN_IN; t++) begin : g_run
    localparam int HALF = t / 4;
    localparam int INDEX = t % 4;
    logic       write_here;
    logic       read_here;
    logic [8:0] final_block;

    assign write_here = write_valid[HALF] && write_run[HALF] == 2'(INDEX);
    assign read_here = read_valid[HALF] && read_run[HALF] == 2'(INDEX);

    // MEMORY
    mrg_sram_64x256 u_block (
      .clk       (clk),
      .enable    (write_here || read_here),
      .write     (write_here),
      .address   (write_here ? write_address[HALF] : read_address[HALF]),
      .write_data({PAD_BITS'(0), write_order[HALF]}),
      .read_data (memory_data[t])
    );

    // LOAD TRACKING
    // Every block holds 64 records but the run's last, which holds the rest.
    assign final_block = 9'((length_run[t] - 15'd1) >> 6);

    always_ff @(posedge clk) begin
      if (!reset_n || job_start) begin
        valid[t] <= 1'b0;
        written[t] <= '0;
      end else if (load[t]) begin
        valid[t] <= 1'b0;
        written[t] <= '0;
      end else if (write_here) begin
        written[t] <= written[t] + 7'd1;
        if (written[t] + 7'd1 == expected[t]) begin
          valid[t] <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (load[t]) begin
        block_q[t] <= load_block;
        expected[t] <= ({1'b0, load_block} == final_block && length_run[t][5:0] != 6'd0)
                       ? {1'b0, length_run[t][5:0]} : 7'd64;
      end
    end
  end

  // READ CAPTURE
  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      read_run_q[h] <= read_run[h];
      read_order[h] <= memory_data[4 * h][ORDER_BITS-1:0];
      for (int q = 1; q < port_runs(h); q++) begin
        if (read_run_q[h] == 2'(q)) begin
          read_order[h] <= memory_data[4 * h + q][ORDER_BITS-1:0];
        end
      end
    end
  end

endmodule
