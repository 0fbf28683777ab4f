// Register port on reg_clk: job registers, status, and the start and done handshakes with the core.
module mrg_register_port
  import mrg_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  reset_n,           // core, synchronised
  input  logic                                  reg_clk,
  input  logic                                  reg_reset_n,       // register port, synchronised
  input  logic                                  core_reset_seen_n, // core reset, synchronised to reg_clk

  // REGISTER PORT
  input  logic                                  csr_req,
  output logic                                  csr_ack,
  input  logic                                  csr_write,
  input  logic [7:0]                            csr_addr,
  input  logic [31:0]                           csr_wdata,
  output logic [31:0]                           csr_rdata,

  // JOB REGISTERS, HELD WHILE A START IS COPIED
  output logic [FAN_IN-1:0][33:0]               job_base,
  output logic [FAN_IN-1:0][33:0]               job_fence,
  output logic [FAN_IN-1:0][LENGTH_BITS-1:0]    job_length,       // clamped, zero for unused runs

  // CORE SIDE
  output logic                                  job_load,
  input  logic                                  job_end,
  input  logic                                  core_read_error,
  input  logic                                  core_search_error,
  input  logic [39:0]                           core_error_address
);

  // Hold-off between the core's job-active flag and its start or done toggle,
  // and between leaving reset and core_ready. It must exceed two reg_clk
  // periods (20 ns) so that the register side never sees the toggle before
  // the flag, nor a stale core_ready after a short core reset; 32 cycles of
  // clk give 35 ns.
  localparam int HOLD_CYCLES = 32;

  localparam logic [7:0] CONTROL = 8'h00;
  localparam logic [7:0] STATUS = 8'h01;
  localparam logic [7:0] RUN_COUNT = 8'h02;
  localparam logic [7:0] ERROR_ADDR_LOW = 8'h03;
  localparam logic [7:0] ERROR_ADDR_HIGH = 8'h04;

  // REGISTER SIDE STATE
  logic                                  request;
  logic                                  write;
  logic [7:0]                            address;
  logic [31:0]                           write_data;
  logic [3:0]                            run_count;
  logic [FAN_IN-1:0][25:0]               base_low;
  logic [FAN_IN-1:0][7:0]                base_high;
  logic [FAN_IN-1:0][LENGTH_BITS-1:0]    run_length;
  logic [FAN_IN-1:0][25:0]               fence_low;
  logic [FAN_IN-1:0][7:0]                fence_high;
  logic                                  start_request;     // toggles once per START taken
  logic                                  done_seen;
  logic                                  register_ready;
  logic                                  done;
  logic                                  read_error;
  logic                                  search_error;
  logic [39:0]                           error_address;

  // CORE SIDE STATE
  logic                                  start_seen;
  logic                                  done_toggle;
  logic                                  job_active;
  logic                                  core_ready;
  logic [5:0]                            ack_wait;
  logic [5:0]                            end_wait;
  logic [5:0]                            ready_wait;

  // SYNCHRONISED COPIES
  logic                                  job_active_sync;
  logic                                  start_ack;
  logic                                  done_toggle_sync;
  logic                                  core_ready_sync;
  logic                                  start_request_sync;
  logic                                  register_ready_sync;

  mrg_sync #(.WIDTH(4)) u_to_register (
    .clk     (reg_clk),
    .async_in({job_active, start_seen, done_toggle, core_ready}),
    .sync_out({job_active_sync, start_ack, done_toggle_sync, core_ready_sync})
  );

  mrg_sync #(.WIDTH(2)) u_to_core (
    .clk     (clk),
    .async_in({start_request, register_ready}),
    .sync_out({start_request_sync, register_ready_sync})
  );

  // ACCESS DECODE
  logic                          start_pending;
  logic                          busy;
  logic                          run_access;
  logic [4:0]                    run_slot;
  logic [RUN_BITS-1:0]           run_index;
  logic [2:0]                    run_field;
  logic                          job_access;
  logic                          start_write;
  logic [31:0]                   read_data;

  assign start_pending = start_request != start_ack;
  assign busy = start_pending || job_active_sync;

  assign run_slot = address[7:3] - 5'd2;
  assign run_index = run_slot[RUN_BITS-1:0];
  assign run_field = address[2:0];
  assign run_access = address[7:3] >= 5'd2 && run_slot < 5'(FAN_IN) && run_field <= 3'd4;
  assign job_access = run_access || address == RUN_COUNT;
  assign start_write = write && address == CONTROL && write_data[0];

  always_comb begin
    read_data = '0;
    if (run_access) begin
      case (run_field)
        3'd0: read_data = {base_low[run_index], 6'b0};
        3'd1: read_data = {24'b0, base_high[run_index]};
        3'd2: read_data = {{(32 - LENGTH_BITS){1'b0}}, run_length[run_index]};
        3'd3: read_data = {fence_low[run_index], 6'b0};
        default: read_data = {24'b0, fence_high[run_index]};
      endcase
    end else begin
      case (address)
        STATUS: read_data = {28'b0, search_error, read_error, done, busy};
        RUN_COUNT: read_data = {28'b0, run_count};
        ERROR_ADDR_LOW: read_data = error_address[31:0];
        ERROR_ADDR_HIGH: read_data = {24'b0, error_address[39:32]};
        default: read_data = '0;
      endcase
    end
  end

  // REQUEST CAPTURE
  always_ff @(posedge reg_clk) begin
    request <= csr_req;
    write <= csr_write;
    address <= csr_addr;
    write_data <= csr_wdata;
  end

  // REGISTER SIDE
  // In reset the start toggle is cleared only from the second cycle on, once
  // register_ready has been low for a reg_clk period, because the core
  // follows the toggle only while it sees register_ready low. The first
  // cycle out of reset takes no START for the same reason.
  always_ff @(posedge reg_clk) begin
    if (!reg_reset_n) begin
      csr_ack <= 1'b0;
      csr_rdata <= '0;
      run_count <= '0;
      base_low <= '0;
      base_high <= '0;
      run_length <= '0;
      fence_low <= '0;
      fence_high <= '0;
      done <= 1'b0;
      read_error <= 1'b0;
      search_error <= 1'b0;
      error_address <= '0;
      register_ready <= 1'b0;
      start_request <= register_ready ? start_request : 1'b0;
      done_seen <= done_toggle_sync;
    end else begin
      register_ready <= 1'b1;

      // job end
      // The core clears its done toggle in reset, so the toggle is followed
      // from the raw core reset until the core is ready again.
      if (!core_reset_seen_n || !core_ready_sync) begin
        done_seen <= done_toggle_sync;
      end else if (done_toggle_sync != done_seen) begin
        done_seen <= done_toggle_sync;
        done <= 1'b1;
        read_error <= core_read_error;
        search_error <= core_search_error;
        error_address <= core_error_address;
      end

      // access
      if (csr_ack) begin
        if (!request) begin
          csr_ack <= 1'b0;
          csr_rdata <= '0;
        end
      end else if (request) begin
        if (!write) begin
          csr_rdata <= read_data;
          csr_ack <= 1'b1;
        end else if (start_write) begin
          // A START waits while the core is in reset or not yet ready, so
          // that BUSY is judged on the core's state after the reset.
          if (register_ready && core_reset_seen_n && core_ready_sync) begin
            if (!busy) begin
              start_request <= !start_request;
              done <= 1'b0;
              read_error <= 1'b0;
              search_error <= 1'b0;
              error_address <= '0;
            end
            csr_ack <= 1'b1;
          end
        end else if (job_access) begin
          if (!start_pending) begin
            if (address == RUN_COUNT) begin
              run_count <= write_data[3:0];
            end else begin
              case (run_field)
                3'd0: base_low[run_index] <= write_data[31:6];
                3'd1: base_high[run_index] <= write_data[7:0];
                3'd2: run_length[run_index] <= write_data[LENGTH_BITS-1:0];
                3'd3: fence_low[run_index] <= write_data[31:6];
                default: fence_high[run_index] <= write_data[7:0];
              endcase
            end
            csr_ack <= 1'b1;
          end
        end else begin
          csr_ack <= 1'b1;
        end
      end
    end
  end

  // JOB VALUES FOR THE CORE
  logic [4:0] runs_used;

  assign runs_used = run_count > 4'(FAN_IN) ? 5'(FAN_IN) : 5'(run_count);

  for (genvar r = 0; r < FAN_IN; r++) begin : g_run
    assign job_base[r] = {base_high[r], base_low[r]};
    assign job_fence[r] = {fence_high[r], fence_low[r]};
    assign job_length[r] = 5'(r) >= runs_used ? '0
                         : run_length[r] > LENGTH_BITS'(MAX_RUN_RECORDS) ? LENGTH_BITS'(MAX_RUN_RECORDS)
                         : run_length[r];
  end

  // CORE SIDE
  // The last-seen start follows the request in reset and while the register
  // side is in reset, so that neither reset makes a start.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      start_seen <= start_request_sync;
      done_toggle <= 1'b0;
      job_active <= 1'b0;
      core_ready <= 1'b0;
      job_load <= 1'b0;
      ack_wait <= '0;
      end_wait <= '0;
      ready_wait <= 6'(HOLD_CYCLES);
    end else begin
      job_load <= 1'b0;
      if (ready_wait != '0) begin
        ready_wait <= ready_wait - 1'b1;
      end else begin
        core_ready <= 1'b1;
      end

      // start
      if (ack_wait != '0) begin
        ack_wait <= ack_wait - 1'b1;
        if (ack_wait == 6'd1) begin
          start_seen <= start_request_sync;
        end
      end else if (start_request_sync != start_seen) begin
        if (job_active || !register_ready_sync) begin
          start_seen <= start_request_sync;
        end else begin
          job_active <= 1'b1;
          job_load <= 1'b1;
          ack_wait <= 6'(HOLD_CYCLES);
        end
      end

      // end
      if (job_end) begin
        done_toggle <= !done_toggle;
        end_wait <= 6'(HOLD_CYCLES);
      end else if (end_wait != '0) begin
        end_wait <= end_wait - 1'b1;
        if (end_wait == 6'd1) begin
          job_active <= 1'b0;
        end
      end
    end
  end

endmodule
