// Register port testbench: access handshake, job registers, START, BUSY, DONE and errors under each reset alone.
module mrg_register_port_tb;
  import mrg_pkg::*;

  // clk at 10 time units and reg_clk at 90, out of phase, keep the ratio of 1.111 ns to 10 ns
  logic                               clk = 1'b0;
  logic                               reg_clk = 1'b0;
  logic                               rst_n = 1'b0;
  logic                               reg_rst_n = 1'b0;
  logic                               core_reset_n;
  logic                               register_reset_n;
  logic                               core_reset_seen_n;
  logic                               csr_req = 1'b0;
  logic                               csr_ack;
  logic                               csr_write = 1'b0;
  logic [7:0]                         csr_addr = '0;
  logic [31:0]                        csr_wdata = '0;
  logic [31:0]                        csr_rdata;
  logic                               job_write;
  logic [4:0]                         job_entry;
  logic [33:0]                        job_value;
  logic [FAN_IN-1:0][33:0]            job_base;
  logic [FAN_IN-1:0][33:0]            job_fence;
  logic [FAN_IN-1:0][LENGTH_BITS-1:0] job_length;
  logic                               job_load;
  logic                               job_end = 1'b0;
  logic                               core_read_error = 1'b0;
  logic                               core_search_error = 1'b0;
  logic [39:0]                        core_error_address = '0;

  always #5 clk = ~clk;

  initial begin
    #7;
    forever #45 reg_clk = ~reg_clk;
  end

  mrg_reset_sync u_core_reset (
    .clk         (clk),
    .reset_n     (rst_n),
    .test_mode   (1'b0),
    .sync_reset_n(core_reset_n)
  );

  mrg_reset_sync u_register_reset (
    .clk         (reg_clk),
    .reset_n     (reg_rst_n),
    .test_mode   (1'b0),
    .sync_reset_n(register_reset_n)
  );

  mrg_reset_sync u_core_reset_seen (
    .clk         (reg_clk),
    .reset_n     (rst_n),
    .test_mode   (1'b0),
    .sync_reset_n(core_reset_seen_n)
  );

  mrg_register_port dut (
    .clk               (clk),
    .reset_n           (core_reset_n),
    .reg_clk           (reg_clk),
    .reg_reset_n       (register_reset_n),
    .core_reset_seen_n (core_reset_seen_n),
    .csr_req           (csr_req),
    .csr_ack           (csr_ack),
    .csr_write         (csr_write),
    .csr_addr          (csr_addr),
    .csr_wdata         (csr_wdata),
    .csr_rdata         (csr_rdata),
    .job_write         (job_write),
    .job_entry         (job_entry),
    .job_value         (job_value),
    .job_load          (job_load),
    .job_end           (job_end),
    .core_read_error   (core_read_error),
    .core_search_error (core_search_error),
    .core_error_address(core_error_address)
  );

  int errors = 0;

  task automatic fail(input string message);
    $display("ERROR: %s", message);
    errors++;
  endtask

  // HOST
  // csr_ack must not rise in the cycle csr_req is first seen, and csr_rdata
  // is zero while csr_ack is low.
  always @(posedge reg_clk) begin
    if (!csr_ack && csr_rdata != '0) begin
      fail("csr_rdata not zero while csr_ack is low");
    end
  end

  task automatic access(input bit write, input logic [7:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, output int wait_cycles);
    @(posedge reg_clk);
    csr_req <= 1'b1;
    csr_write <= write;
    csr_addr <= address;
    csr_wdata <= data;
    @(posedge reg_clk);
    if (csr_ack) begin
      fail("csr_ack high in the cycle the request was raised");
    end
    wait_cycles = 0;
    while (!csr_ack) begin
      @(posedge reg_clk);
      wait_cycles++;
    end
    read_data = csr_rdata;
    if (!write && address == 8'h01 && read_data[1:0] == 2'b11) begin
      fail("STATUS reads BUSY and DONE together");
    end
    csr_req <= 1'b0;
    while (csr_ack) @(posedge reg_clk);
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused_data;
    int          unused_wait;
    access(1'b1, address, data, unused_data, unused_wait);
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] data);
    int unused_wait;
    access(1'b0, address, '0, data, unused_wait);
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] want, input string what);
    logic [31:0] got;
    read_register(address, got);
    if (got !== want) begin
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, got, want));
    end
  endtask

  // CORE SIDE
  // The job copy's entries are gathered as the core's units take them. Each
  // names a built run and a field, and a copy holds every entry once.
  int copy_entries = 0;

  always @(posedge clk) begin
    if (job_write && (job_entry[4:3] == 2'd3 || int'(job_entry[2:0]) >= FAN_IN)) begin
      fail($sformatf("job copy entry %0d names no built run", job_entry));
    end
    if (job_write) begin
      copy_entries++;
    end
    if (job_load) begin
      if (copy_entries != 3 * FAN_IN) begin
        fail($sformatf("job copy of %0d entries", copy_entries));
      end
      copy_entries = 0;
    end
    if (!core_reset_n) begin
      copy_entries = 0;
    end
    if (job_write) begin
      case (job_entry[4:3])
        2'd0: job_base[job_entry[2:0]] = job_value;
        2'd1: job_fence[job_entry[2:0]] = job_value;
        default: job_length[job_entry[2:0]] = job_value[LENGTH_BITS-1:0];
      endcase
    end
  end

  // Each job_load is counted and its values kept. A job ends after a set
  // number of cycles with the given error outcome.
  int                                 loads = 0;
  logic [FAN_IN-1:0][33:0]            loaded_base;
  logic [FAN_IN-1:0][LENGTH_BITS-1:0] loaded_length;
  int                                 job_cycles = 200;
  bit                                 job_running = 1'b0;

  always @(posedge clk) begin
    if (job_load) begin
      loads++;
      loaded_base = job_base;
      loaded_length = job_length;
      if (job_running) begin
        fail("job_load while a job runs");
      end
      job_running = 1'b1;
      fork
        begin
          repeat (job_cycles) @(posedge clk);
          if (job_running && core_reset_n) begin
            job_end <= 1'b1;
            @(posedge clk);
            job_end <= 1'b0;
          end
          job_running = 1'b0;
        end
      join_none
    end
    if (!core_reset_n) begin
      job_running = 1'b0;
    end
  end

  // STATUS
  localparam logic [7:0] CONTROL = 8'h00;
  localparam logic [7:0] STATUS = 8'h01;
  localparam logic [7:0] RUN_COUNT = 8'h02;
  localparam logic [7:0] ERROR_LOW = 8'h03;
  localparam logic [7:0] ERROR_HIGH = 8'h04;

  function automatic logic [7:0] run_address(input int run, input int field);
    return 8'(8'h10 + 8 * run + field);
  endfunction

  task automatic wait_status(input logic [31:0] want, input int limit, input string what);
    logic [31:0] got;
    int          tries;
    tries = 0;
    do begin
      read_register(STATUS, got);
      tries++;
    end while (got != want && tries < limit);
    if (got != want) begin
      fail($sformatf("%s: STATUS %h, expected %h", what, got, want));
    end
  endtask

  task automatic write_job(input int seed);
    write_register(RUN_COUNT, 32'(3 + seed % 6));
    for (int r = 0; r < FAN_IN; r++) begin
      write_register(run_address(r, 0), 32'hA000_0040 + 32'(seed * 256 + r) * 32'h40);
      write_register(run_address(r, 1), 32'(seed + r));
      write_register(run_address(r, 2), 32'(1000 * r + seed));
      write_register(run_address(r, 3), 32'hB000_0000 + 32'(r) * 32'h40);
      write_register(run_address(r, 4), 32'(8'h20 + r));
    end
  endtask

  task automatic start_job();
    write_register(CONTROL, 32'h1);
  endtask

  initial begin
    logic [31:0] value;
    int          wait_cycles;
    int          loads_before;

    // both resets, then an access in the first cycle after reg_rst_n
    repeat (4) @(posedge reg_clk);
    rst_n <= 1'b1;
    @(posedge reg_clk);
    reg_rst_n <= 1'b1;
    access(1'b0, STATUS, '0, value, wait_cycles);
    if (value != 32'h0) begin
      fail($sformatf("STATUS after reset %h", value));
    end

    // register map
    write_register(RUN_COUNT, 32'hFFFF_FFFF);
    expect_register(RUN_COUNT, 32'hF, "run count keeps reserved values");
    write_register(run_address(3, 0), 32'hFFFF_FFFF);
    expect_register(run_address(3, 0), 32'hFFFF_FFC0, "base low bits [5:0] read 0");
    write_register(run_address(3, 2), 32'hFFFF_FFFF);
    expect_register(run_address(3, 2), 32'h7FFF, "length keeps 16 bits less one");
    write_register(run_address(FAN_IN - 1, 4), 32'h1234_5678);
    expect_register(run_address(FAN_IN - 1, 4), 32'h78, "fence high of the last run");
    write_register(run_address(FAN_IN - 1, 5), 32'h1234_5678);
    expect_register(run_address(FAN_IN - 1, 5), 32'h0, "unlisted run field");
    for (int field = 0; field < 5; field++) begin
      write_register(run_address(FAN_IN, field), 32'hFFFF_FFFF);
      expect_register(run_address(FAN_IN, field), 32'h0, "a run that is not built");
    end
    write_register(8'h05, 32'h1234_5678);
    expect_register(8'h05, 32'h0, "unlisted address");
    expect_register(CONTROL, 32'h0, "CONTROL reads 0");

    // a job: values copied, BUSY, then DONE with the error outcome
    write_job(1);
    write_register(RUN_COUNT, 32'd12);
    write_register(run_address(5, 2), 32'd20000);
    core_read_error = 1'b1;
    core_search_error = 1'b0;
    core_error_address = 40'h12_3456_7840;
    start_job();
    expect_register(STATUS, 32'h1, "BUSY after START");
    if (loads != 1) fail("no job_load after START");
    if (loaded_length[5] != LENGTH_BITS'(MAX_RUN_RECORDS)) fail("length above 16,384 not clamped");
    if (loaded_length[FAN_IN-1] != LENGTH_BITS'(1000 * (FAN_IN - 1) + 1)) fail("run count above FAN_IN not taken as FAN_IN");
    if (loaded_base[2] != {8'(1 + 2), 26'((32'hA000_0040 + 32'(256 + 2) * 32'h40) >> 6)}) fail("base not copied");
    wait_status(32'h2 | 32'h4, 100, "DONE with READ_ERROR");
    expect_register(ERROR_LOW, 32'h3456_7840, "error address low");
    expect_register(ERROR_HIGH, 32'h12, "error address high");

    // a short job with few runs: unused runs have zero length
    write_register(RUN_COUNT, 32'd2);
    core_read_error = 1'b0;
    core_search_error = 1'b1;
    start_job();
    expect_register(STATUS, 32'h1, "START clears DONE and errors");
    expect_register(ERROR_LOW, 32'h0, "START clears the error address");
    if (loaded_length[2] != '0 || loaded_length[1] != LENGTH_BITS'(1001)) fail("unused runs not zero");
    wait_status(32'h2 | 32'h8, 100, "DONE with SEARCH_ERROR");

    // STATUS read back to back across the end of a job, at every phase of the reads against the end: BUSY
    // until DONE, never both and never neither
    for (int phase = 0; phase < 12; phase++) begin
      bit ended;
      job_cycles = 300 + 4 * phase;
      start_job();
      ended = 1'b0;
      for (int tries = 0; tries < 200 && !ended; tries++) begin
        read_register(STATUS, value);
        if (value[1:0] == 2'b00) begin
          fail($sformatf("STATUS reads neither BUSY nor DONE after a START (phase %0d)", phase));
          ended = 1'b1;
        end
        ended |= value[1];
      end
      if (!ended) begin
        fail($sformatf("no DONE at phase %0d", phase));
      end
    end

    // START while BUSY is acknowledged and ignored
    core_search_error = 1'b0;
    job_cycles = 3000;
    loads_before = loads;
    start_job();
    start_job();
    wait_status(32'h2, 200, "one job after a second START");
    if (loads != loads_before + 1) fail($sformatf("%0d jobs for two STARTs while busy", loads - loads_before));

    // a job register write right after START reaches only the next job
    job_cycles = 300;
    write_register(run_address(0, 0), 32'h0000_1000);
    start_job();
    access(1'b1, run_address(0, 0), 32'h0000_2000, value, wait_cycles);
    if (loaded_base[0][25:0] != 26'(32'h1000 >> 6)) fail("write during the copy reached the running job");
    expect_register(run_address(0, 0), 32'h0000_2000, "write during the copy kept for the next job");
    wait_status(32'h2, 100, "DONE");

    // core reset alone in mid-job: BUSY drops within six reg_clk cycles, DONE stays 0
    job_cycles = 5000;
    start_job();
    repeat (20) @(posedge reg_clk);
    rst_n <= 1'b0;
    repeat (6) @(posedge reg_clk);
    expect_register(STATUS, 32'h0, "BUSY and DONE low after a core reset");
    expect_register(run_address(0, 0), 32'h0000_2000, "job registers kept through a core reset");

    // START while rst_n is low is held until the core is ready
    loads_before = loads;
    job_cycles = 200;
    fork
      access(1'b1, CONTROL, 32'h1, value, wait_cycles);
      begin
        repeat (10) @(posedge reg_clk);
        rst_n <= 1'b1;
      end
    join
    if (wait_cycles < 10) fail($sformatf("START acknowledged after %0d cycles, before the core left reset", wait_cycles));
    // the job registers are copied over some tens of core cycles before the job loads
    repeat (4) @(posedge reg_clk);
    if (loads != loads_before + 1) fail("START in core reset did not run a job");
    wait_status(32'h2, 100, "DONE after a START held in core reset");

    // a one-cycle core reset in mid-job, then START at once: the START waits for the core
    job_cycles = 5000;
    start_job();
    repeat (20) @(posedge reg_clk);
    @(posedge clk);
    rst_n <= 1'b0;
    @(posedge clk);
    rst_n <= 1'b1;
    loads_before = loads;
    job_cycles = 200;
    start_job();
    wait_status(32'h2, 100, "DONE after a START right after a short core reset");
    if (loads != loads_before + 1) fail("START right after a short core reset did not run a job");

    // register port reset alone in mid-job: registers cleared, the job runs on and sets DONE
    job_cycles = 2000;
    start_job();
    repeat (10) @(posedge reg_clk);
    reg_rst_n <= 1'b0;
    repeat (3) @(posedge reg_clk);
    reg_rst_n <= 1'b1;
    access(1'b0, STATUS, '0, value, wait_cycles);
    if (value != 32'h1) fail($sformatf("STATUS %h right after a register port reset in mid-job", value));
    expect_register(run_address(0, 0), 32'h0, "job registers cleared by a register port reset");
    wait_status(32'h2, 100, "DONE after a register port reset in mid-job");
    if (loads != loads_before + 2) fail("register port reset started or lost a job");

    // register port reset while idle, after an odd and after an even number of STARTs
    for (int i = 0; i < 2; i++) begin
      loads_before = loads;
      write_register(RUN_COUNT, 32'd1);
      start_job();
      wait_status(32'h2, 100, "DONE before an idle register port reset");
      reg_rst_n <= 1'b0;
      repeat (3) @(posedge reg_clk);
      reg_rst_n <= 1'b1;
      repeat (50) @(posedge reg_clk);
      expect_register(STATUS, 32'h0, "idle after a register port reset");
      if (loads != loads_before + 1) fail("a register port reset while idle started a job");
    end

    // register port reset while a START is being copied: the job takes the values of its START, and the job
    // registers read zero from the first access after the reset
    loads_before = loads;
    write_job(3);
    job_cycles = 400;
    fork
      start_job();
      begin
        @(posedge csr_ack);
        reg_rst_n <= 1'b0;
      end
    join
    repeat (3) @(posedge reg_clk);
    reg_rst_n <= 1'b1;
    expect_register(run_address(2, 2), 32'h0, "job registers after a register port reset during the copy");
    wait_status(32'h2, 100, "DONE after a register port reset during the copy");
    if (loads != loads_before + 1) fail("a register port reset during the copy lost the job");
    if (loaded_length[2] != LENGTH_BITS'(2003) || loaded_base[6] != {8'(3 + 6), 26'((32'hA000_0040 + 32'(3 * 256 + 6) * 32'h40) >> 6)})
      fail("a register port reset during the copy changed the job's values");
    write_register(run_address(2, 2), 32'd55);
    expect_register(run_address(2, 2), 32'd55, "job register written after the copy");

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #(10 * 2000000);
    $display("ERROR: timeout");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
