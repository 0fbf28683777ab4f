// Four-state check of the engine from power-up: no control output may be unknown once both resets have been released.
`timescale 1ns / 1ps

module mrg_engine_four_state_tb;
  import mrg_pkg::*;

  localparam int RECORDS = 200;                // per run
  localparam int JOB_RUNS = 2;
  localparam int LATENCY = 30;
  localparam int JOB_TIMEOUT = 20000;          // clk cycles
  localparam int QUIET_CYCLES = 300;

  // CLOCKS
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  int   cycle = 0;

  always #0.5555 clk = ~clk;

  initial begin
    #3.7;
    forever #5.0 reg_clk = ~reg_clk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // DEVICE UNDER TEST
  logic               rst_n = 1'b0;
  logic               reg_rst_n = 1'b0;
  logic [7:0]         scan_out;
  logic               csr_req = 1'b0;
  logic               csr_ack;
  logic               csr_write;
  logic [7:0]         csr_addr;
  logic [31:0]        csr_wdata;
  logic [31:0]        csr_rdata;

  logic [1:0]         arvalid;
  logic [1:0]         arready = '0;
  logic [1:0][39:0]   araddr;
  logic [1:0][7:0]    arlen;
  logic [1:0][2:0]    arsize;
  logic [1:0][1:0]    arburst;
  logic [1:0][5:0]    arid;
  logic [1:0]         rvalid = '0;
  logic [1:0]         rready;
  logic [1:0][511:0]  rdata;
  logic [1:0][5:0]    rid;
  logic [1:0][1:0]    rresp;
  logic [1:0]         rlast;

  logic [LANES-1:0]   rec_valid;
  logic [LANES-1:0]   rec_ready = '0;
  record_t [LANES-1:0] rec_data;
  logic [LANES-1:0]   rec_last;
  logic [LANES-1:0]   rec_empty;

  mrg_engine dut (
    .clk         (clk),
    .reg_clk     (reg_clk),
    .rst_n       (rst_n),
    .reg_rst_n   (reg_rst_n),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (8'b0),
    .scan_out    (scan_out),
    .csr_req     (csr_req),
    .csr_ack     (csr_ack),
    .csr_write   (csr_write),
    .csr_addr    (csr_addr),
    .csr_wdata   (csr_wdata),
    .csr_rdata   (csr_rdata),
    .axi0_arvalid(arvalid[0]),
    .axi0_arready(arready[0]),
    .axi0_araddr (araddr[0]),
    .axi0_arlen  (arlen[0]),
    .axi0_arsize (arsize[0]),
    .axi0_arburst(arburst[0]),
    .axi0_arid   (arid[0]),
    .axi0_rvalid (rvalid[0]),
    .axi0_rready (rready[0]),
    .axi0_rdata  (rdata[0]),
    .axi0_rid    (rid[0]),
    .axi0_rresp  (rresp[0]),
    .axi0_rlast  (rlast[0]),
    .axi1_arvalid(arvalid[1]),
    .axi1_arready(arready[1]),
    .axi1_araddr (araddr[1]),
    .axi1_arlen  (arlen[1]),
    .axi1_arsize (arsize[1]),
    .axi1_arburst(arburst[1]),
    .axi1_arid   (arid[1]),
    .axi1_rvalid (rvalid[1]),
    .axi1_rready (rready[1]),
    .axi1_rdata  (rdata[1]),
    .axi1_rid    (rid[1]),
    .axi1_rresp  (rresp[1]),
    .axi1_rlast  (rlast[1]),
    .rec0_valid  (rec_valid[0]),
    .rec0_ready  (rec_ready[0]),
    .rec0_data   (rec_data[0]),
    .rec0_last   (rec_last[0]),
    .rec0_empty  (rec_empty[0]),
    .rec1_valid  (rec_valid[1]),
    .rec1_ready  (rec_ready[1]),
    .rec1_data   (rec_data[1]),
    .rec1_last   (rec_last[1]),
    .rec1_empty  (rec_empty[1]),
    .rec2_valid  (rec_valid[2]),
    .rec2_ready  (rec_ready[2]),
    .rec2_data   (rec_data[2]),
    .rec2_last   (rec_last[2]),
    .rec2_empty  (rec_empty[2]),
    .rec3_valid  (rec_valid[3]),
    .rec3_ready  (rec_ready[3]),
    .rec3_data   (rec_data[3]),
    .rec3_last   (rec_last[3]),
    .rec3_empty  (rec_empty[3])
  );

  // VERDICT
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) begin
      $error("%0.3f ns: %s", $realtime, message);
    end
  endtask

  // CONTROL OUTPUTS
  bit checking = 1'b0;
  int checked = 0;

  function automatic string unknown_outputs();
    string names;
    names = "";
    if ($isunknown(csr_ack)) names = {names, " csr_ack"};
    if ($isunknown(scan_out)) names = {names, " scan_out"};
    for (int p = 0; p < 2; p++) begin
      if ($isunknown(arvalid[p])) names = {names, $sformatf(" axi%0d_arvalid", p)};
      if ($isunknown(rready[p])) names = {names, $sformatf(" axi%0d_rready", p)};
    end
    for (int k = 0; k < LANES; k++) begin
      if ($isunknown(rec_valid[k])) names = {names, $sformatf(" rec%0d_valid", k)};
      if ($isunknown(rec_last[k])) names = {names, $sformatf(" rec%0d_last", k)};
      if ($isunknown(rec_empty[k])) names = {names, $sformatf(" rec%0d_empty", k)};
    end
    return names;
  endfunction

  // Outputs change on rising edges, so they are judged between them.
  always @(negedge clk) begin
    if (checking) begin
      string names;
      checked++;
      names = unknown_outputs();
      if (names != "") begin
        fail($sformatf("unknown after reset:%s", names));
      end
    end
  end

  // RECORDS AND MEMORY
  // Record i of run r has key 2i + r. Run r's records sit at 0x10_0000_0000 + r * 2^24 and its fences at
  // 0x20_0000_0000 + r * 2^20.
  function automatic record_t make_record(input int run, input int index);
    record_t record;
    logic [KEY_BITS-1:0] key;
    key = KEY_BITS'(2 * index + run + 1);
    record = '0;
    for (int i = 0; i < KEY_BITS / 8; i++) begin
      record[8*i +: 8] = key[KEY_BITS - 8 - 8*i +: 8];
    end
    record[KEY_BITS +: SEQ_BITS] = SEQ_BITS'(1000 - index);
    record[255:192] = {32'(run), 32'(index)};
    return record;
  endfunction

  function automatic logic [511:0] memory_beat(input logic [39:0] address);
    logic [511:0] beat;
    int           run;
    int           index;
    beat = '0;
    if (address[39:32] == 8'h10) begin
      run = int'(address[31:24]);
      index = int'(address[23:6]);
      for (int half = 0; half < 2; half++) begin
        if (run < JOB_RUNS && 2 * index + half < RECORDS) begin
          beat[256*half +: 256] = make_record(run, 2 * index + half);
        end
      end
    end else begin
      run = int'(address[27:20]);
      index = int'(address[19:6]);
      for (int m = 0; m < 4; m++) begin
        if (run < JOB_RUNS && 64 * (4 * index + m) < RECORDS) begin
          beat[128*m +: 128] = make_record(run, 64 * (4 * index + m))[KEY_BITS-1:0];
        end
      end
    end
    return beat;
  endfunction

  // READ SLAVES
  // In order, after a fixed latency. Response fields are unknown while rvalid is low.
  typedef struct {
    logic [39:0] address;
    logic [5:0]  id;
    int          due;
  } request_t;

  request_t queue[2][$];

  for (genvar p = 0; p < 2; p++) begin : g_slave
    always @(posedge clk) begin
      if (!rst_n) begin
        queue[p].delete();
        arready[p] <= 1'b0;
        rvalid[p] <= 1'b0;
        rdata[p] <= 'x;
        rid[p] <= 'x;
        rresp[p] <= 'x;
        rlast[p] <= 1'bx;
      end else begin
        if (arvalid[p] === 1'b1 && arready[p]) begin
          queue[p].push_back('{address: araddr[p], id: arid[p], due: cycle + LATENCY});
        end
        arready[p] <= cycle % 7 != 3;
        if (!rvalid[p] || rready[p] === 1'b1) begin
          if (queue[p].size() != 0 && queue[p][0].due <= cycle) begin
            request_t next;
            next = queue[p].pop_front();
            rvalid[p] <= 1'b1;
            rdata[p] <= memory_beat(next.address);
            rid[p] <= next.id;
            rresp[p] <= 2'b00;
            rlast[p] <= 1'b1;
          end else begin
            rvalid[p] <= 1'b0;
            rdata[p] <= 'x;
            rid[p] <= 'x;
            rresp[p] <= 'x;
            rlast[p] <= 1'bx;
          end
        end
      end
    end
  end

  // STREAM SINKS
  int segments[LANES];

  for (genvar k = 0; k < LANES; k++) begin : g_sink
    always @(posedge clk) begin
      if (!rst_n) begin
        rec_ready[k] <= 1'b0;
      end else begin
        if (rec_valid[k] === 1'b1 && rec_ready[k] && rec_last[k] === 1'b1) begin
          segments[k]++;
        end
        rec_ready[k] <= (cycle + 3 * k) % 5 != 0;
      end
    end
  end

  // REGISTER HOST
  // Request fields are unknown while csr_req is low.
  initial begin
    csr_write = 1'bx;
    csr_addr = 'x;
    csr_wdata = 'x;
  end

  task automatic access(input bit write, input logic [7:0] address, input logic [31:0] data,
                        output logic [31:0] value);
    int waited;
    @(negedge reg_clk);
    csr_write = write;
    csr_addr = address;
    csr_wdata = write ? data : 'x;
    csr_req = 1'b1;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (csr_ack !== 1'b1 && waited < 1000);
    value = csr_rdata;
    if (csr_ack !== 1'b1) begin
      fail($sformatf("no csr_ack for address %02h", address));
    end
    csr_req = 1'b0;
    csr_write = 1'bx;
    csr_addr = 'x;
    csr_wdata = 'x;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (csr_ack !== 1'b0 && waited < 1000);
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    access(1'b1, address, data, ignored);
  endtask

  // SEQUENCE
  initial begin
    logic [31:0] status;
    int          start_cycle;

    // No register has been clocked yet, so the register port's acknowledge must still be unknown. If it is not, the
    // run has not started from unknown values and proves nothing.
    #2;
    if (!$isunknown(csr_ack)) begin
      fail("csr_ack is known before any clock edge: the simulation does not start from unknown values");
    end

    // Both resets from power-up, released between edges
    repeat (6) @(posedge reg_clk);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    checking = 1'b1;
    repeat (100) @(posedge clk);

    // A small job: two runs of 200 records
    write_register(8'h02, 32'(JOB_RUNS));
    for (int r = 0; r < JOB_RUNS; r++) begin
      logic [39:0] base;
      logic [39:0] fence;
      base = 40'h10_0000_0000 + 40'(r) * 40'h100_0000;
      fence = 40'h20_0000_0000 + 40'(r) * 40'h10_0000;
      write_register(8'(8'h10 + 8 * r), base[31:0]);
      write_register(8'(8'h11 + 8 * r), 32'(base[39:32]));
      write_register(8'(8'h12 + 8 * r), 32'(RECORDS));
      write_register(8'(8'h13 + 8 * r), fence[31:0]);
      write_register(8'(8'h14 + 8 * r), 32'(fence[39:32]));
    end
    start_cycle = cycle;
    write_register(8'h00, 32'h1);
    do begin
      access(1'b0, 8'h01, '0, status);
    end while (status[0] !== 1'b0 && cycle - start_cycle < JOB_TIMEOUT);
    if (status !== 32'h2) begin
      fail($sformatf("STATUS %h after %0d cycles, expected DONE alone", status, cycle - start_cycle));
    end
    for (int k = 0; k < LANES; k++) begin
      if (segments[k] != 1) begin
        fail($sformatf("stream %0d carried %0d segments, expected 1", k, segments[k]));
      end
    end
    $display("job of %0d records ended after %0d cycles", JOB_RUNS * RECORDS, cycle - start_cycle);

    repeat (QUIET_CYCLES) @(posedge clk);
    $display("control outputs checked in %0d cycles after the resets", checked);
    if (errors == 0) begin
      $display("FOUR-STATE PASS");
    end else begin
      $display("FOUR-STATE FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #100000;
    fail("timeout");
    $display("FOUR-STATE FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
