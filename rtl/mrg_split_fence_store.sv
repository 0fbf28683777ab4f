// Split fence store: one 256-key memory per run, filled at job start and read by both searches.
module mrg_split_fence_store
  import mrg_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset_n,

  input  logic                          job_start,
  input  logic [FAN_IN*LENGTH_BITS-1:0] length,
  output logic                          loaded,

  // WRITES, PORT 0 FOR RUNS 0-3 AND PORT 1 FOR THE REST
  input  logic [1:0]                    write_valid,
  input  logic [1:0][1:0]               write_run,
  input  logic [1:0][7:0]               write_address,
  input  logic [1:0][KEY_BITS-1:0]      write_key,     // comparison order

  // READS, ONE PER HALF; THE KEY ARRIVES TWO CYCLES LATER
  input  logic [1:0]                    read_valid,
  input  logic [1:0][1:0]               read_run,
  input  logic [1:0][7:0]               read_address,
  output logic [1:0][KEY_BITS-1:0]      read_key
);

  localparam int COUNT_BITS = 12;       // up to 2,048 fences

  logic [FAN_IN-1:0][LENGTH_BITS-1:0] length_run;
  logic [FAN_IN-1:0][KEY_BITS-1:0]    memory_data;
  logic [1:0][1:0]                    read_run_q;
  logic [COUNT_BITS-1:0]              expected;
  logic [COUNT_BITS-1:0]              written;

  assign length_run = length;

  // MEMORIES
  for (genvar t = 0; t < FAN_IN; t++) begin : g_run
    localparam int HALF = t / 4;
    localparam int INDEX = t % 4;
    logic write_here;
    logic read_here;

    assign write_here = write_valid[HALF] && write_run[HALF] == 2'(INDEX);
    assign read_here = read_valid[HALF] && read_run[HALF] == 2'(INDEX);

    mrg_sram_256x128 u_fences (
      .clk       (clk),
      .enable    (write_here || read_here),
      .write     (write_here),
      .address   (write_here ? write_address[HALF] : read_address[HALF]),
      .write_data(write_key[HALF]),
      .read_data (memory_data[t])
    );
  end

  // READ CAPTURE
  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      read_run_q[h] <= read_run[h];
      read_key[h] <= memory_data[4 * h];
      for (int q = 1; q < port_runs(h); q++) begin
        if (read_run_q[h] == 2'(q)) begin
          read_key[h] <= memory_data[4 * h + q];
        end
      end
    end
  end

  // FENCE COUNT
  always_ff @(posedge clk) begin
    logic [COUNT_BITS-1:0] total;
    total = '0;
    for (int t = 0; t < FAN_IN; t++) begin
      total = total + COUNT_BITS'((length_run[t] + 15'd63) >> 6);
    end
    expected <= total;
  end

  always_ff @(posedge clk) begin
    if (!reset_n || job_start) begin
      written <= '0;
    end else begin
      written <= written + COUNT_BITS'(write_valid[0]) + COUNT_BITS'(write_valid[1]);
    end
  end

  assign loaded = (written == expected);

endmodule
