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

  // RESETS
  // One synchroniser per region on each raw reset, so that assertion reaches
  // every region together. Regions may leave reset a cycle apart.
  logic       register_reset_n;
  logic       core_reset_seen_n;
  logic       west_reset_n;
  logic       north_reset_n;
  logic       south_reset_n;
  logic [1:0] port_reset_n;

  mrg_reset_sync u_register_reset (
    .clk         (reg_clk),
    .reset_n     (reg_rst_n),
    .test_mode   (test_mode),
    .sync_reset_n(register_reset_n)
  );

  // rst_n also reaches the register side, so that a START is held while the core is in reset.
  mrg_reset_sync u_core_reset_register (
    .clk         (reg_clk),
    .reset_n     (rst_n),
    .test_mode   (test_mode),
    .sync_reset_n(core_reset_seen_n)
  );

  mrg_reset_sync u_west_reset (
    .clk         (clk),
    .reset_n     (rst_n),
    .test_mode   (test_mode),
    .sync_reset_n(west_reset_n)
  );

  mrg_reset_sync u_north_reset (
    .clk         (clk),
    .reset_n     (rst_n),
    .test_mode   (test_mode),
    .sync_reset_n(north_reset_n)
  );

  mrg_reset_sync u_south_reset (
    .clk         (clk),
    .reset_n     (rst_n),
    .test_mode   (test_mode),
    .sync_reset_n(south_reset_n)
  );

  for (genvar p = 0; p < 2; p++) begin : g_port_reset
    mrg_reset_sync u_reset (
      .clk         (clk),
      .reset_n     (rst_n),
      .test_mode   (test_mode),
      .sync_reset_n(port_reset_n[p])
    );
  end

  // SCAN
  // Chains are stitched after synthesis.
  logic [LANES-1:0][3:0] lane_scan_out;
  logic [3:0]            split_scan_out;
  logic                  unused_inputs;

  assign scan_out = '0;
  assign unused_inputs = ^{scan_in, lane_scan_out, split_scan_out, axi0_rlast, axi1_rlast};

  // REGISTER PORT
  logic                               job_write;
  logic [4:0]                         job_entry;
  logic [33:0]                        job_value;
  logic                               job_load;
  logic                               job_end;
  logic                               read_error;
  logic                               search_error;
  logic [39:0]                        error_address;

  mrg_register_port u_register_port (
    .clk               (clk),
    .reset_n           (west_reset_n),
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
    .core_read_error   (read_error),
    .core_search_error (search_error),
    .core_error_address(error_address)
  );

  // JOB COPY, START AND END ALONG THE NORTH BAND
  // The job copy passes each unit on its way east, and job_load follows its
  // last entry by a cycle at every stage.
  logic [2:0]       copy_write;
  logic [2:0][38:0] copy_data;
  logic [2:0]       copy_load;
  logic             control_end;
  logic             end_west;

  mrg_band_stage #(.WIDTH(2), .RESET(1'b1)) u_load_west (
    .clk(clk), .rst_n(north_reset_n), .in({job_load, job_write}), .out({copy_load[0], copy_write[0]})
  );

  mrg_band_stage #(.WIDTH(39)) u_copy_west (
    .clk(clk), .rst_n(north_reset_n), .in({job_entry, job_value}), .out(copy_data[0])
  );

  mrg_band_stage #(.WIDTH(2), .RESET(1'b1)) u_load_centre (
    .clk(clk), .rst_n(north_reset_n), .in({copy_load[0], copy_write[0]}), .out({copy_load[1], copy_write[1]})
  );

  mrg_band_stage #(.WIDTH(39)) u_copy_centre (
    .clk(clk), .rst_n(north_reset_n), .in(copy_data[0]), .out(copy_data[1])
  );

  mrg_band_stage #(.WIDTH(2), .RESET(1'b1)) u_load_east (
    .clk(clk), .rst_n(north_reset_n), .in({copy_load[1], copy_write[1]}), .out({copy_load[2], copy_write[2]})
  );

  mrg_band_stage #(.WIDTH(39)) u_copy_east (
    .clk(clk), .rst_n(north_reset_n), .in(copy_data[1]), .out(copy_data[2])
  );

  mrg_band_stage #(.WIDTH(1), .RESET(1'b1)) u_end_centre (
    .clk(clk), .rst_n(north_reset_n), .in(control_end), .out(end_west)
  );

  mrg_band_stage #(.WIDTH(1), .RESET(1'b1)) u_end_west (
    .clk(clk), .rst_n(north_reset_n), .in(end_west), .out(job_end)
  );

  // JOB CONTROLLER
  logic                                       split_job_start;
  logic                                       split_length_valid;
  logic [RUN_BITS-1:0]                        split_length_run;
  logic [LENGTH_BITS-1:0]                     split_length_value;
  logic                                       request_valid;
  logic [4:0]                                 request_index;
  logic                                       fetch_valid;
  logic                                       fetch_ready;
  logic [RUN_BITS-1:0]                        fetch_run;
  logic [7:0]                                 fetch_block;
  logic                                       bound_valid;
  logic                                       bound_ready;
  logic [FAN_IN*16-1:0]                       bound_corank;
  logic                                       bound_straddle;
  logic                                       bound_error;
  logic [1:0]                                 bracket_valid;
  logic [1:0]                                 bracket_run;
  logic [7:0]                                 bracket_block;
  logic                                       segment_valid;
  logic [1:0]                                 segment_lane;
  logic [RUN_BITS-1:0]                        segment_run;
  logic [LENGTH_BITS-1:0]                     segment_start;
  logic [SEGMENT_COUNT_BITS-1:0]              segment_count;
  logic                                       segment_last;
  logic                                       segment_straddle;
  logic [1:0]                                 descriptor_taken;
  logic [1:0]                                 descriptor_taken_band;
  logic [LANES-1:0]                           segment_done;
  logic [LANES-1:0]                           segment_done_band;
  logic [1:0]                                 port_idle;
  logic [1:0]                                 port_idle_band;
  logic [1:0]                                 port_error_valid;
  logic [1:0][39:0]                           port_error_address;
  logic [1:0]                                 port_error_valid_band;

  mrg_job_control u_job_control (
    .clk               (clk),
    .reset_n           (north_reset_n),
    .length_write      (copy_write[1] && copy_data[1][38]),
    .length_run        (copy_data[1][34 +: RUN_BITS]),
    .length_value      (copy_data[1][LENGTH_BITS-1:0]),
    .job_load          (copy_load[1]),
    .job_end           (control_end),
    .read_error        (read_error),
    .search_error      (search_error),
    .error_address     (error_address),
    .job_start         (split_job_start),
    .job_length_valid  (split_length_valid),
    .job_length_run    (split_length_run),
    .job_length_value  (split_length_value),
    .request_valid     (request_valid),
    .request_index     (request_index),
    .fetch_valid       (fetch_valid),
    .fetch_ready       (fetch_ready),
    .fetch_run         (fetch_run),
    .fetch_block       (fetch_block),
    .bound_valid       (bound_valid),
    .bound_ready       (bound_ready),
    .bound_corank      (bound_corank),
    .bound_straddle    (bound_straddle),
    .bound_error       (bound_error),
    .bracket_valid     (bracket_valid),
    .bracket_run       (bracket_run),
    .bracket_block     (bracket_block),
    .segment_valid     (segment_valid),
    .segment_lane      (segment_lane),
    .segment_run       (segment_run),
    .segment_start     (segment_start),
    .segment_count     (segment_count),
    .segment_last      (segment_last),
    .segment_straddle  (segment_straddle),
    .descriptor_taken  (descriptor_taken_band),
    .segment_done      (segment_done_band),
    .port_idle         (port_idle_band),
    .port_error_valid  (port_error_valid_band),
    .port_error_address(port_error_address)
  );

  // RETURNS ALONG THE BANDS
  mrg_band_stage #(.WIDTH(2), .RESET(1'b1)) u_taken_band (
    .clk(clk), .rst_n(north_reset_n), .in(descriptor_taken), .out(descriptor_taken_band)
  );

  mrg_band_stage #(.WIDTH(LANES), .RESET(1'b1)) u_done_band (
    .clk(clk), .rst_n(south_reset_n), .in(segment_done), .out(segment_done_band)
  );

  mrg_band_stage #(.WIDTH(2), .RESET(1'b1)) u_idle_band (
    .clk(clk), .rst_n(north_reset_n), .in(port_idle), .out(port_idle_band)
  );

  mrg_band_stage #(.WIDTH(2), .RESET(1'b1)) u_error_valid_band (
    .clk(clk), .rst_n(north_reset_n), .in(port_error_valid), .out(port_error_valid_band)
  );

  // LANE CONNECTIONS
  logic [LANES-1:0]                                desc_valid;
  logic [LANES-1:0]                                desc_ready;
  logic [LANES-1:0][FAN_IN*SEGMENT_COUNT_BITS-1:0] desc_count;
  logic [LANES-1:0]                                flag_valid;
  logic [1:0]                                      flag_straddle;
  logic [LANES-1:0]                                out_valid;
  logic [LANES-1:0]                                out_ready;
  record_t [LANES-1:0]                             out_data;
  logic [LANES-1:0]                                out_last;
  logic [LANES-1:0]                                out_empty;

  // READ PORTS
  logic [1:0]                                 arvalid;
  logic [1:0]                                 arready;
  logic [1:0][39:0]                           araddr;
  logic [1:0][5:0]                            arid;
  logic [1:0]                                 rvalid;
  logic [1:0]                                 rready;
  logic [1:0][511:0]                          rdata;
  logic [1:0][5:0]                            rid;
  logic [1:0][1:0]                            rresp;
  logic [LANES-1:0]                           lane_wr_valid;
  logic [LANES-1:0][RUN_BITS-1:0]             lane_wr_run;
  record_t [LANES-1:0]                        lane_wr_data;
  logic [LANES-1:0][FAN_IN-1:0]               lane_credit;
  logic [1:0]                                 split_wr_valid;
  logic [1:0]                                 split_wr_fence;
  logic [1:0][1:0]                            split_wr_run;
  logic [1:0][7:0]                            split_wr_address;
  record_t [1:0]                              split_wr_data;
  logic [1:0][ORDER_BITS+11:0]                split_write_band;

  assign axi0_arvalid = arvalid[0];
  assign arready[0] = axi0_arready;
  assign axi0_araddr = araddr[0];
  assign axi0_arid = arid[0];
  assign rvalid[0] = axi0_rvalid;
  assign axi0_rready = rready[0];
  assign rdata[0] = axi0_rdata;
  assign rid[0] = axi0_rid;
  assign rresp[0] = axi0_rresp;

  assign axi1_arvalid = arvalid[1];
  assign arready[1] = axi1_arready;
  assign axi1_araddr = araddr[1];
  assign axi1_arid = arid[1];
  assign rvalid[1] = axi1_rvalid;
  assign axi1_rready = rready[1];
  assign rdata[1] = axi1_rdata;
  assign rid[1] = axi1_rid;
  assign rresp[1] = axi1_rresp;

  // single 64-byte beats
  assign axi0_arlen = 8'd0;
  assign axi0_arsize = 3'd6;
  assign axi0_arburst = 2'b01;
  assign axi1_arlen = 8'd0;
  assign axi1_arsize = 3'd6;
  assign axi1_arburst = 2'b01;

  for (genvar p = 0; p < 2; p++) begin : g_port
    logic                                       segment_here;
    logic                                       segment_side;
    logic [RUN_BITS-1:0]                        segment_run_here;
    logic [LENGTH_BITS-1:0]                     segment_start_here;
    logic [SEGMENT_COUNT_BITS-1:0]              segment_count_here;
    logic                                       segment_last_here;
    logic [FAN_IN*SEGMENT_COUNT_BITS-1:0]       port_desc_count;
    logic                                       bracket_here;
    logic [1:0]                                 bracket_run_here;
    logic [7:0]                                 bracket_block_here;
    logic                                       land_valid;
    logic [5:0]                                 land_id;
    logic                                       land_error;
    logic [3:0]                                 land_mask;
    logic [7:0]                                 land_address;
    logic                                       scheduler_idle;
    logic                                       steering_idle;
    logic                                       split_write_valid;

    // segment bus, half of the north band
    mrg_descriptor_stage u_descriptor (
      .clk             (clk),
      .reset_n         (port_reset_n[p]),
      .segment_valid   (segment_valid && segment_lane[1] == 1'(p)),
      .segment_side    (segment_lane[0]),
      .segment_run     (segment_run),
      .segment_start   (segment_start),
      .segment_count   (segment_count),
      .segment_last    (segment_last),
      .segment_straddle(segment_straddle),
      .fetch_valid     (segment_here),
      .fetch_side      (segment_side),
      .fetch_run       (segment_run_here),
      .fetch_start     (segment_start_here),
      .fetch_count     (segment_count_here),
      .fetch_last      (segment_last_here),
      .desc_valid      (desc_valid[2*p +: 2]),
      .desc_ready      (desc_ready[2*p +: 2]),
      .desc_count      (port_desc_count),
      .desc_taken      (descriptor_taken[p]),
      .flag_valid      (flag_valid[2*p +: 2]),
      .flag_straddle   (flag_straddle[p])
    );

    assign desc_count[2*p] = port_desc_count;
    assign desc_count[2*p+1] = port_desc_count;

    // bracketing block requests
    mrg_band_stage #(.WIDTH(1), .RESET(1'b1)) u_bracket_valid_band (
      .clk(clk), .rst_n(port_reset_n[p]), .in(bracket_valid[p]), .out(bracket_here)
    );

    mrg_band_stage #(.WIDTH(10)) u_bracket_band (
      .clk  (clk),
      .rst_n(north_reset_n),
      .in   ({bracket_run, bracket_block}),
      .out  ({bracket_run_here, bracket_block_here})
    );

    mrg_fetch_scheduler #(.PORT(p)) u_scheduler (
      .clk          (clk),
      .reset_n      (port_reset_n[p]),
      .job_write    (copy_write[2*p]),
      .job_entry    (copy_data[2*p][38:34]),
      .job_value    (copy_data[2*p][33:0]),
      .job_load     (copy_load[2*p]),
      .segment_valid(segment_here),
      .segment_side (segment_side),
      .segment_run  (segment_run_here),
      .segment_start(segment_start_here),
      .segment_count(segment_count_here),
      .segment_last (segment_last_here),
      .bracket_valid(bracket_here),
      .bracket_run  (bracket_run_here),
      .bracket_block(bracket_block_here),
      .lane_credit  (lane_credit[2*p +: 2]),
      .arvalid      (arvalid[p]),
      .arready      (arready[p]),
      .araddr       (araddr[p]),
      .arid         (arid[p]),
      .land_valid   (land_valid),
      .land_id      (land_id),
      .land_error   (land_error),
      .land_mask    (land_mask),
      .land_address (land_address),
      .error_valid  (port_error_valid[p]),
      .error_address(port_error_address[p]),
      .idle         (scheduler_idle)
    );

    mrg_read_steering u_steering (
      .clk             (clk),
      .reset_n         (port_reset_n[p]),
      .rvalid          (rvalid[p]),
      .rready          (rready[p]),
      .rdata           (rdata[p]),
      .rid             (rid[p]),
      .rresp           (rresp[p]),
      .land_valid      (land_valid),
      .land_id         (land_id),
      .land_error      (land_error),
      .land_mask       (land_mask),
      .land_address    (land_address),
      .lane_wr_valid   (lane_wr_valid[2*p +: 2]),
      .lane_wr_run     (lane_wr_run[2*p +: 2]),
      .lane_wr_data    (lane_wr_data[2*p +: 2]),
      .split_wr_valid  (split_wr_valid[p]),
      .split_wr_fence  (split_wr_fence[p]),
      .split_wr_run    (split_wr_run[p]),
      .split_wr_address(split_wr_address[p]),
      .split_wr_data   (split_wr_data[p]),
      .idle            (steering_idle)
    );

    // split write path across the neighbouring lane
    // The split partition reads only the key and sequence number of a record,
    // so the band carries those alone.
    mrg_band_stage #(.WIDTH(1), .RESET(1'b1)) u_split_valid_band (
      .clk(clk), .rst_n(port_reset_n[p]), .in(split_wr_valid[p]), .out(split_write_valid)
    );

    mrg_band_stage #(.WIDTH(ORDER_BITS + 11)) u_split_band (
      .clk  (clk),
      .rst_n(port_reset_n[p]),
      .in   ({split_wr_fence[p], split_wr_run[p], split_wr_address[p], split_wr_data[p][ORDER_BITS-1:0]}),
      .out  (split_write_band[p][ORDER_BITS+10:0])
    );

    assign split_write_band[p][ORDER_BITS+11] = split_write_valid;
    assign port_idle[p] = scheduler_idle && steering_idle && !split_write_valid;
  end

  // LANES

  mrg_lane u_lane0 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (4'b0),
    .scan_out  (lane_scan_out[0]),
    .wr_valid  (lane_wr_valid[0]),
    .wr_run    (lane_wr_run[0]),
    .wr_data   (lane_wr_data[0]),
    .credit    (lane_credit[0]),
    .desc_valid(desc_valid[0]),
    .desc_ready(desc_ready[0]),
    .desc_count(desc_count[0]),
    .out_valid (out_valid[0]),
    .out_ready (out_ready[0]),
    .out_data  (out_data[0]),
    .out_last  (out_last[0]),
    .out_empty (out_empty[0])
  );

  mrg_lane u_lane1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (4'b0),
    .scan_out  (lane_scan_out[1]),
    .wr_valid  (lane_wr_valid[1]),
    .wr_run    (lane_wr_run[1]),
    .wr_data   (lane_wr_data[1]),
    .credit    (lane_credit[1]),
    .desc_valid(desc_valid[1]),
    .desc_ready(desc_ready[1]),
    .desc_count(desc_count[1]),
    .out_valid (out_valid[1]),
    .out_ready (out_ready[1]),
    .out_data  (out_data[1]),
    .out_last  (out_last[1]),
    .out_empty (out_empty[1])
  );

  mrg_lane u_lane2 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (4'b0),
    .scan_out  (lane_scan_out[2]),
    .wr_valid  (lane_wr_valid[2]),
    .wr_run    (lane_wr_run[2]),
    .wr_data   (lane_wr_data[2]),
    .credit    (lane_credit[2]),
    .desc_valid(desc_valid[2]),
    .desc_ready(desc_ready[2]),
    .desc_count(desc_count[2]),
    .out_valid (out_valid[2]),
    .out_ready (out_ready[2]),
    .out_data  (out_data[2]),
    .out_last  (out_last[2]),
    .out_empty (out_empty[2])
  );

  mrg_lane u_lane3 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (4'b0),
    .scan_out  (lane_scan_out[3]),
    .wr_valid  (lane_wr_valid[3]),
    .wr_run    (lane_wr_run[3]),
    .wr_data   (lane_wr_data[3]),
    .credit    (lane_credit[3]),
    .desc_valid(desc_valid[3]),
    .desc_ready(desc_ready[3]),
    .desc_count(desc_count[3]),
    .out_valid (out_valid[3]),
    .out_ready (out_ready[3]),
    .out_data  (out_data[3]),
    .out_last  (out_last[3]),
    .out_empty (out_empty[3])
  );

  // SPLIT PARTITION
  mrg_split u_split (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (4'b0),
    .scan_out      (split_scan_out),
    .job_start     (split_job_start),
    .length_valid  (split_length_valid),
    .length_run    (split_length_run),
    .length_value  (split_length_value),
    .request_valid (request_valid),
    .request_index (request_index),
    .wr0_valid     (split_write_band[0][ORDER_BITS+11]),
    .wr0_fence     (split_write_band[0][ORDER_BITS+10]),
    .wr0_run       (split_write_band[0][ORDER_BITS+9 -: 2]),
    .wr0_address   (split_write_band[0][ORDER_BITS+7 -: 8]),
    .wr0_data      (RECORD_BITS'(split_write_band[0][ORDER_BITS-1:0])),
    .wr1_valid     (split_write_band[1][ORDER_BITS+11]),
    .wr1_fence     (split_write_band[1][ORDER_BITS+10]),
    .wr1_run       (split_write_band[1][ORDER_BITS+9 -: 2]),
    .wr1_address   (split_write_band[1][ORDER_BITS+7 -: 8]),
    .wr1_data      (RECORD_BITS'(split_write_band[1][ORDER_BITS-1:0])),
    .fetch_valid   (fetch_valid),
    .fetch_ready   (fetch_ready),
    .fetch_run     (fetch_run),
    .fetch_block   (fetch_block),
    .bound_valid   (bound_valid),
    .bound_ready   (bound_ready),
    .bound_corank  (bound_corank),
    .bound_straddle(bound_straddle),
    .bound_error   (bound_error)
  );

  // OUTPUT STAGES, SOUTH BAND
  logic [LANES-1:0]    rec_valid;
  logic [LANES-1:0]    rec_ready;
  record_t [LANES-1:0] rec_data;
  logic [LANES-1:0]    rec_last;
  logic [LANES-1:0]    rec_empty;

  for (genvar k = 0; k < LANES; k++) begin : g_output
    mrg_output_stage u_output (
      .clk          (clk),
      .reset_n      (south_reset_n),
      .lane_valid   (out_valid[k]),
      .lane_ready   (out_ready[k]),
      .lane_data    (out_data[k]),
      .lane_last    (out_last[k]),
      .lane_empty   (out_empty[k]),
      .flag_valid   (flag_valid[k]),
      .flag_straddle(flag_straddle[k/2]),
      .rec_valid    (rec_valid[k]),
      .rec_ready    (rec_ready[k]),
      .rec_data     (rec_data[k]),
      .rec_last     (rec_last[k]),
      .rec_empty    (rec_empty[k]),
      .segment_done (segment_done[k])
    );
  end

  assign rec0_valid = rec_valid[0];
  assign rec_ready[0] = rec0_ready;
  assign rec0_data = rec_data[0];
  assign rec0_last = rec_last[0];
  assign rec0_empty = rec_empty[0];
  assign rec1_valid = rec_valid[1];
  assign rec_ready[1] = rec1_ready;
  assign rec1_data = rec_data[1];
  assign rec1_last = rec_last[1];
  assign rec1_empty = rec_empty[1];
  assign rec2_valid = rec_valid[2];
  assign rec_ready[2] = rec2_ready;
  assign rec2_data = rec_data[2];
  assign rec2_last = rec_last[2];
  assign rec2_empty = rec_empty[2];
  assign rec3_valid = rec_valid[3];
  assign rec_ready[3] = rec3_ready;
  assign rec3_data = rec_data[3];
  assign rec3_last = rec_last[3];
  assign rec3_empty = rec_empty[3];

endmodule
