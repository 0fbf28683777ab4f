// Engine smoke test: small jobs through the register port, fixed-latency slaves and stream sinks, checked against the expected segments.
module mrg_engine_smoke_tb;
  import mrg_pkg::*;

  localparam int STREAMS = LANES;

  // clk at 10 time units and reg_clk at 90 keep the ratio of 1.111 ns to 10 ns
  logic         clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic [7:0]   scan_out;
  logic         csr_req = 1'b0;
  logic         csr_ack;
  logic         csr_write = 1'b0;
  logic [7:0]   csr_addr = '0;
  logic [31:0]  csr_wdata = '0;
  logic [31:0]  csr_rdata;

  logic [1:0]          arvalid;
  logic [1:0]          arready = '0;
  logic [1:0][39:0]    araddr;
  logic [1:0][7:0]     arlen;
  logic [1:0][2:0]     arsize;
  logic [1:0][1:0]     arburst;
  logic [1:0][5:0]     arid;
  logic [1:0]          rvalid = '0;
  logic [1:0]          rready;
  logic [1:0][511:0]   rdata = '0;
  logic [1:0][5:0]     rid = '0;
  logic [1:0][1:0]     rresp = '0;

  logic [STREAMS-1:0]  rec_valid;
  logic [STREAMS-1:0]  rec_ready = '0;
  record_t [STREAMS-1:0] rec_data;
  logic [STREAMS-1:0]  rec_last;
  logic [STREAMS-1:0]  rec_empty;

  always #5 clk = ~clk;

  initial begin
    #3;
    forever #45 reg_clk = ~reg_clk;
  end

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
    .axi0_rlast  (1'b1),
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
    .axi1_rlast  (1'b1),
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

  int errors = 0;
  int cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string message);
    if (errors < 20) begin
      $display("ERROR: %s", message);
    end
    errors++;
  endtask

  // JOB CONTENTS
  // The job is built in input order, so each run is sorted and the expected
  // streams follow from the ranks alone.
  record_t job_records[FAN_IN][$];
  record_t input_order[$];
  bit      shadowed[$];
  int      run_count;

  function automatic record_t make_record(input int key, input int sequence_number, input int run, input int index);
    record_t record;
    record = '0;
    for (int i = 0; i < KEY_BITS / 8; i++) begin
      record[8*i +: 8] = 8'(64'(key) >> (8 * (KEY_BITS / 8 - 1 - i)));
    end
    record[KEY_BITS +: SEQ_BITS] = SEQ_BITS'(sequence_number);
    record[191:184] = 8'($urandom);
    record[255:192] = {32'(run), 32'(index)};
    return record;
  endfunction

  // Keys climb by 0 to 2; a key's versions get falling sequence_number numbers and
  // now and then a tie broken by run index.
  task automatic build_job(input int runs, input int records, input int empty_run, input int single_run);
    int key;
    int sequence_number;
    int previous_key;
    run_count = runs;
    input_order.delete();
    shadowed.delete();
    for (int r = 0; r < FAN_IN; r++) begin
      job_records[r].delete();
    end
    key = 100;
    previous_key = -1;
    sequence_number = 1000000;
    for (int i = 0; i < records; i++) begin
      int run;
      int step;
      step = $urandom_range(2);
      if (step != 0) begin
        key += step;
        sequence_number = 1000000;
      end
      do begin
        run = $urandom_range(runs - 1);
      end while (run == empty_run || (run == single_run && job_records[run].size() != 0));
      if (step == 0 && $urandom_range(3) == 0 && i != 0 && job_records[run].size() != 0) begin
        // equal key and sequence_number in a higher run
        int last_run;
        last_run = int'(input_order[$][255:224]);
        if (last_run < runs - 1 && last_run + 1 != empty_run && last_run + 1 != single_run) begin
          run = last_run + 1;
          sequence_number++;
        end
      end
      sequence_number--;
      job_records[run].push_back(make_record(key, sequence_number, run, job_records[run].size()));
      input_order.push_back(job_records[run][$]);
      shadowed.push_back(key == previous_key);
      previous_key = key;
    end
  endtask

  // Eight runs of 16,384 records in which record i of run r has key 8i + r.
  task automatic build_workload();
    run_count = FAN_IN;
    input_order.delete();
    shadowed.delete();
    for (int r = 0; r < FAN_IN; r++) begin
      job_records[r].delete();
    end
    for (int i = 0; i < MAX_RUN_RECORDS; i++) begin
      for (int r = 0; r < FAN_IN; r++) begin
        job_records[r].push_back(make_record(FAN_IN * i + r, 1, r, i));
        input_order.push_back(job_records[r][$]);
        shadowed.push_back(1'b0);
      end
    end
  endtask

  // Rounds 1 to 6 run from the end of round 0 on every stream to the end of round 6.
  function automatic real workload_rate();
    int round_end[8];
    for (int n = 0; n < 8; n++) begin
      round_end[n] = 0;
      for (int k = 0; k < STREAMS; k++) begin
        if (segment_end[k][n] > round_end[n]) begin
          round_end[n] = segment_end[k][n];
        end
      end
    end
    return real'(6 * ROUND_RECORDS) / real'(round_end[6] - round_end[0]);
  endfunction

  // MEMORY
  // Run r's records sit at 0x10_0000_0000 + r * 2^24, its fence table at
  // 0x20_0000_0000 + r * 2^20.
  function automatic logic [511:0] memory_beat(input logic [39:0] address);
    logic [511:0] beat;
    int           run;
    int           index;
    beat = '0;
    if (address[39:32] == 8'h10) begin
      run = int'(address[31:24]);
      index = int'(address[23:6]);
      for (int half = 0; half < 2; half++) begin
        if (2 * index + half < job_records[run].size()) begin
          beat[256*half +: 256] = job_records[run][2*index+half];
        end
      end
    end else begin
      run = int'(address[27:20]);
      index = int'(address[19:6]);
      for (int m = 0; m < 4; m++) begin
        int record_index;
        record_index = 64 * (4 * index + m);
        if (record_index < job_records[run].size()) begin
          beat[128*m +: 128] = job_records[run][record_index][KEY_BITS-1:0];
        end
      end
    end
    return beat;
  endfunction

  // SLAVES
  // In order, LATENCY cycles after the request, random arready and gaps.
  typedef struct {
    logic [39:0] address;
    logic [5:0]  id;
    int          due;
  } request_t;

  request_t queue[2][$];
  int       reads[2];
  int       latency = 60;
  int       ready_percent = 100;
  int       arready_percent = 100;

  for (genvar p = 0; p < 2; p++) begin : g_slave
    always @(posedge clk) begin
      if (!rst_n) begin
        queue[p].delete();
        rvalid[p] <= 1'b0;
        arready[p] <= 1'b0;
      end else begin
        if (arvalid[p] && arready[p]) begin
          request_t request;
          if (arlen[p] != 8'd0 || arsize[p] != 3'd6 || arburst[p] != 2'b01 || araddr[p][5:0] != '0) begin
            fail("request is not one aligned 64-byte beat");
          end
          request.address = araddr[p];
          request.id = arid[p];
          request.due = cycle + latency;
          queue[p].push_back(request);
          reads[p]++;
        end
        arready[p] <= $urandom_range(99) < arready_percent;
        if (!rvalid[p] || rready[p]) begin
          if (queue[p].size() != 0 && queue[p][0].due <= cycle) begin
            request_t next;
            next = queue[p].pop_front();
            rvalid[p] <= 1'b1;
            rdata[p] <= memory_beat(next.address);
            rid[p] <= next.id;
            rresp[p] <= 2'b00;
          end else begin
            rvalid[p] <= 1'b0;
          end
        end
      end
    end
  end

  // SINKS
  typedef struct packed {
    record_t data;
    logic    last;
    logic    empty;
  } transfer_t;

  transfer_t received[STREAMS][$];
  int        segment_end[STREAMS][$];     // cycle of each segment's last transfer

  for (genvar k = 0; k < STREAMS; k++) begin : g_sink
    always @(posedge clk) begin
      if (rst_n) begin
        if (rec_valid[k] && rec_ready[k]) begin
          received[k].push_back({rec_data[k], rec_last[k], rec_empty[k]});
          if (rec_last[k]) begin
            segment_end[k].push_back(cycle);
          end
        end
        rec_ready[k] <= $urandom_range(99) < ready_percent;
      end else begin
        rec_ready[k] <= 1'b0;
      end
    end
  end

  // EXPECTED STREAMS
  // Stream k of round n carries input ranks 16,384n + floor(k M / 4) up to
  // 16,384n + floor((k+1) M / 4), less the shadowed records.
  task automatic check_streams();
    int total;
    int rounds;
    total = input_order.size();
    rounds = total == 0 ? 1 : (total + ROUND_RECORDS - 1) / ROUND_RECORDS;
    for (int k = 0; k < STREAMS; k++) begin
      transfer_t want[$];
      for (int n = 0; n < rounds; n++) begin
        int size;
        int first;
        int next;
        int kept;
        size = n == rounds - 1 ? total - ROUND_RECORDS * n : ROUND_RECORDS;
        first = ROUND_RECORDS * n + (k * size) / 4;
        next = ROUND_RECORDS * n + ((k + 1) * size) / 4;
        kept = 0;
        for (int i = first; i < next; i++) begin
          if (!shadowed[i]) begin
            kept++;
          end
        end
        for (int i = first; i < next; i++) begin
          if (!shadowed[i]) begin
            kept--;
            want.push_back({input_order[i], kept == 0, 1'b0});
          end
        end
        if (!segment_has_record(first, next)) begin
          want.push_back({RECORD_BITS'(0), 1'b1, 1'b1});
        end
      end
      if (received[k].size() != want.size()) begin
        fail($sformatf("stream %0d: %0d transfers, expected %0d", k, received[k].size(), want.size()));
      end
      for (int i = 0; i < want.size() && i < received[k].size(); i++) begin
        if (received[k][i] != want[i]) begin
          fail($sformatf("stream %0d transfer %0d: run %0d record %0d last %b empty %b, expected run %0d record %0d last %b empty %b",
                         k, i, received[k][i].data[255:224], received[k][i].data[223:192], received[k][i].last,
                         received[k][i].empty, want[i].data[255:224], want[i].data[223:192], want[i].last, want[i].empty));
        end
      end
      received[k].delete();
    end
  endtask

  function automatic bit segment_has_record(input int first, input int next);
    for (int i = first; i < next; i++) begin
      if (!shadowed[i]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // HOST
  task automatic access(input bit write, input logic [7:0] address, input logic [31:0] data,
                        output logic [31:0] read_data);
    @(posedge reg_clk);
    csr_req <= 1'b1;
    csr_write <= write;
    csr_addr <= address;
    csr_wdata <= data;
    @(posedge reg_clk);
    while (!csr_ack) @(posedge reg_clk);
    read_data = csr_rdata;
    csr_req <= 1'b0;
    while (csr_ack) @(posedge reg_clk);
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused_data;
    access(1'b1, address, data, unused_data);
  endtask

  task automatic run_job(input string name, input int limit, input bit write_job = 1'b1);
    logic [31:0] status;
    int          start_cycle;
    if (write_job) begin
      write_register(8'h02, 32'(run_count));
    end
    for (int r = 0; r < FAN_IN && write_job; r++) begin
      logic [39:0] base;
      logic [39:0] fence;
      base = 40'h10_0000_0000 + 40'(r) * 40'h100_0000;
      fence = 40'h20_0000_0000 + 40'(r) * 40'h10_0000;
      write_register(8'(8'h10 + 8 * r), base[31:0]);
      write_register(8'(8'h11 + 8 * r), 32'(base[39:32]));
      write_register(8'(8'h12 + 8 * r), 32'(job_records[r].size()));
      write_register(8'(8'h13 + 8 * r), fence[31:0]);
      write_register(8'(8'h14 + 8 * r), 32'(fence[39:32]));
    end
    start_cycle = cycle;
    write_register(8'h00, 32'h1);
    do begin
      access(1'b0, 8'h01, '0, status);
    end while (status[0] && cycle - start_cycle < limit);
    if (status != 32'h2) begin
      fail($sformatf("%s: STATUS %h after %0d cycles", name, status, cycle - start_cycle));
    end
    repeat (20) @(posedge clk);
    if (input_order.size() == FAN_IN * MAX_RUN_RECORDS) begin
      $display("FIGURE input_records_per_cycle %0.3f", workload_rate());
      $display("FIGURE cycles %0d", cycle - start_cycle);
    end
    for (int k = 0; k < STREAMS; k++) begin
      segment_end[k].delete();
    end
    check_streams();
    $display("%s: %0d records in %0d runs, %0d cycles, %0d and %0d reads", name, input_order.size(), run_count,
             cycle - start_cycle, reads[0], reads[1]);
  endtask

  initial begin
    reads[0] = 0;
    reads[1] = 0;
    repeat (4) @(posedge reg_clk);
    rst_n <= 1'b1;
    reg_rst_n <= 1'b1;
    repeat (4) @(posedge reg_clk);

    if ($test$plusargs("workload")) begin
      latency = 400;
      build_workload();
      run_job("workload", 2000000);
    end

    // three runs of a few hundred records, with back-pressure
    ready_percent = 70;
    arready_percent = 80;
    build_job(3, 900, -1, -1);
    run_job("job 1", 200000);

    // six runs over two rounds, one of them empty and one of a single record
    ready_percent = 100;
    arready_percent = 100;
    build_job(6, 20000, 3, 4);
    run_job("job 2", 400000);

    // core reset alone in mid-traffic, slaves and sinks with it, then a new job
    build_job(6, 20000, -1, -1);
    fork
      run_job("abandoned job", 400000);
      begin
        repeat (6000) @(posedge clk);
        rst_n <= 1'b0;
      end
    join_any
    disable fork;
    // the register port is not reset, so an access in flight is finished
    if (csr_req) begin
      while (!csr_ack) @(posedge reg_clk);
      csr_req <= 1'b0;
    end
    for (int k = 0; k < STREAMS; k++) begin
      received[k].delete();
      segment_end[k].delete();
    end
    while (csr_ack) @(posedge reg_clk);
    @(posedge clk);
    rst_n <= 1'b1;
    run_job("same job started as the core reset ends", 400000, 1'b0);

    // no records: four empty segments
    build_job(1, 0, -1, -1);
    run_job("job 3", 100000);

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
