// Run buffers: one circular record memory per run, written by the top and read by the leaves.
module mrg_run_buffers
  import mrg_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,

  // WRITES
  input  logic                  wr_valid,
  input  logic [RUN_BITS-1:0]   wr_run,
  input  record_t               wr_data,
  output logic [FAN_IN-1:0]     credit,

  // LEAF READS
  input  logic [FAN_IN-1:0]     read,
  output logic [FAN_IN-1:0]     readable,
  output record_t [FAN_IN-1:0]  read_data
);

  localparam int POINTER_BITS = $clog2(BUFFER_RECORDS);

  logic                write_valid;
  logic [RUN_BITS-1:0] write_run;
  record_t             write_data;
  logic [FAN_IN-1:0]   read_landing;

  // WRITE PORT REGISTERS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= wr_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_run <= wr_run;
    write_data <= wr_data;
  end

  // CREDIT RETURN
  // The credit leaves the cycle after the leaf has captured the record, to
  // keep a new write to the slot clear of the read data on the memory outputs.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_landing <= '0;
      credit <= '0;
    end else begin
      read_landing <= read;
      credit <= read_landing;
    end
  end

  // BUFFERS
  for (genvar r = 0; r < FAN_IN; r++) begin : g_run
    logic                    write;
    logic [POINTER_BITS-1:0] write_pointer;
    logic [POINTER_BITS-1:0] read_pointer;
    logic [POINTER_BITS:0]   stored;

    // Writes take the port ahead of reads because the top never waits.
    assign write = write_valid && write_run == RUN_BITS'(r);
    assign readable[r] = stored != '0 && !write;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        write_pointer <= '0;
        read_pointer <= '0;
        stored <= '0;
      end else begin
        if (write) begin
          write_pointer <= write_pointer + 1'b1;
        end
        if (read[r]) begin
          read_pointer <= read_pointer + 1'b1;
        end
        if (write) begin
          stored <= stored + 1'b1;
        end else if (read[r]) begin
          stored <= stored - 1'b1;
        end
      end
    end

    mrg_sram_64x256 u_sram (
      .clk       (clk),
      .enable    (write || read[r]),
      .write     (write),
      .address   (write ? write_pointer : read_pointer),
      .write_data(write_data),
      .read_data (read_data[r])
    );

    no_overflow : assert property (@(posedge clk) disable iff (!reset_n) !(write && stored == (POINTER_BITS+1)'(BUFFER_RECORDS)));
    no_underflow : assert property (@(posedge clk) disable iff (!reset_n) !(read[r] && (write || stored == '0)));
  end

endmodule
