// Read steering of one read port: lands each beat and writes its records to two lanes and the split partition.
module mrg_read_steering
  import mrg_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset_n,

  // READ DATA CHANNEL
  input  logic                          rvalid,
  output logic                          rready,
  input  logic [511:0]                  rdata,
  input  logic [5:0]                    rid,
  input  logic [1:0]                    rresp,

  // LANDING LOOKUP IN THE SCHEDULER
  output logic                          land_valid,
  output logic [5:0]                    land_id,
  output logic                          land_error,
  input  logic [3:0]                    land_mask,      // positions of the beat that are written
  input  logic [7:0]                    land_address,   // split address of position 0

  // LANE WRITES
  output logic [1:0]                    lane_wr_valid,
  output logic [1:0][RUN_BITS-1:0]      lane_wr_run,
  output record_t [1:0]                 lane_wr_data,

  // SPLIT WRITES
  output logic                          split_wr_valid,
  output logic                          split_wr_fence,
  output logic [1:0]                    split_wr_run,
  output logic [7:0]                    split_wr_address,
  output record_t                       split_wr_data,

  output logic                          idle
);

  // A beat goes to one of three write ports and takes one cycle per
  // position: two records, or four fences. Every position takes its cycle
  // whether or not it is written.
  localparam int PORTS = 3;
  localparam logic [1:0] PORT_SPLIT = 2'd2;

  function automatic logic [1:0] write_port(input logic split, input logic side);
    return split ? PORT_SPLIT : {1'b0, side};
  endfunction

  function automatic logic [2:0] positions(input logic split, input logic fence);
    return split && fence ? 3'd4 : 3'd2;
  endfunction

  // LANDING REGISTER
  // It loads only in cycles with rready high, straight from the pins, and
  // holds its beat otherwise.
  logic         in_valid;
  logic [511:0] in_data;
  logic [5:0]   in_id;
  logic [1:0]   in_resp;
  logic         in_fresh;        // loaded at the last edge
  logic         in_done;
  logic         in_has;

  always_ff @(posedge clk) begin
    if (rready) begin
      in_valid <= rvalid;
      in_data <= rdata;
      in_id <= rid;
      in_resp <= rresp;
    end
  end

  assign in_has = in_valid && !in_done;

  // The scheduler counts each beat once, in its first cycle here.
  assign land_valid = in_fresh && in_valid;
  assign land_id = in_id;
  assign land_error = in_resp != 2'b00;

  // LANDING STATE
  // A beat sends its first position from the landing register only when it
  // moves on to the spare at the same edge, so the landing register always
  // presents position 0 and its records need no selection.
  logic [3:0] in_mask_kept;
  logic [7:0] in_address_kept;
  logic [3:0] in_mask;
  logic [7:0] in_address;
  logic [1:0] in_port;
  logic       in_send;
  logic [2:0] in_rest;
  logic       in_move;

  assign in_mask = in_fresh ? land_mask : in_mask_kept;
  assign in_address = in_fresh ? land_address : in_address_kept;
  assign in_port = write_port(in_id[4], in_id[3]);

  // SPARE
  // The spare holds the older beat and has the first claim on its port.
  logic         spare_full;
  logic [511:0] spare_data;
  logic [5:0]   spare_id;
  logic [3:0]   spare_mask;
  logic [7:0]   spare_address;
  logic [1:0]   spare_position;
  logic [1:0]   spare_port;
  logic         spare_last;
  logic         spare_frees;
  logic [2:0]   spare_rest_next;
  logic         spare_full_next;
  logic         in_has_next;

  assign spare_port = write_port(spare_id[4], spare_id[3]);
  assign spare_last = 3'(spare_position) == positions(spare_id[4], spare_id[2]) - 1'b1;
  assign spare_frees = !spare_full || spare_last;

  assign in_move = in_has && spare_frees;
  assign in_send = in_move && !(spare_full && spare_port == in_port);
  assign in_rest = positions(in_id[4], in_id[2]) - 3'(in_send);

  always_ff @(posedge clk) begin
    if (in_move) begin
      spare_data <= in_data;
      spare_id <= in_id;
      spare_mask <= in_mask;
      spare_address <= in_address;
    end
  end

  always_ff @(posedge clk) begin
    in_mask_kept <= in_mask;
    in_address_kept <= in_address;
    if (in_move) begin
      spare_position <= 2'(in_send);
    end else begin
      spare_position <= spare_position + 1'b1;
    end
  end

  // rready is raised only if the landing register is sure to be free by the
  // next edge, assuming a beat arrives now and its port is taken.
  assign in_has_next = rready || (in_has && !in_move);
  assign spare_full_next = in_move || (spare_full && !spare_last);
  assign spare_rest_next = in_move ? in_rest : positions(spare_id[4], spare_id[2]) - 3'(spare_position) - 3'd1;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rready <= 1'b0;
      in_fresh <= 1'b0;
      in_done <= 1'b1;
      spare_full <= 1'b0;
    end else begin
      rready <= !in_has_next || !spare_full_next || spare_rest_next == 3'd1;
      in_fresh <= rready;
      in_done <= rready ? 1'b0 : in_done || in_move;
      spare_full <= spare_full_next;
    end
  end

  // WRITE PORTS
  // Records leave straight from the landing register or the spare. The lanes
  // register them at their pins, and the band stage on the way to the split
  // partition. The choice and the position come from registers; only the
  // valid bits wait for the scheduler's lookup.
  record_t                 spare_record;
  record_t                 in_record;
  logic [KEY_BITS-1:0]     spare_fence;
  logic [KEY_BITS-1:0]     in_fence;
  logic [PORTS-1:0]        port_send;
  logic [PORTS-1:0]        from_spare;
  logic [PORTS-1:0][5:0]   port_id;

  assign spare_record = spare_data[RECORD_BITS*spare_position[0] +: RECORD_BITS];
  assign in_record = in_data[RECORD_BITS-1:0];
  assign spare_fence = spare_data[KEY_BITS*spare_position +: KEY_BITS];
  assign in_fence = in_data[KEY_BITS-1:0];

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    assign from_spare[p] = spare_full && spare_port == 2'(p);
    assign port_send[p] = from_spare[p] || (in_send && in_port == 2'(p));
    assign port_id[p] = from_spare[p] ? spare_id : in_id;
  end

  for (genvar k = 0; k < 2; k++) begin : g_lane
    assign lane_wr_valid[k] = port_send[k] && (from_spare[k] ? spare_mask[spare_position] : in_mask[0]);
    assign lane_wr_run[k] = port_id[k][RUN_BITS-1:0];
    assign lane_wr_data[k] = from_spare[k] ? spare_record : in_record;
  end

  logic split_from_spare;

  assign split_from_spare = from_spare[PORT_SPLIT];
  assign split_wr_valid = port_send[PORT_SPLIT]
                       && (split_from_spare ? spare_mask[spare_position] : in_mask[0]);
  assign split_wr_fence = port_id[PORT_SPLIT][2];
  assign split_wr_run = port_id[PORT_SPLIT][1:0];
  assign split_wr_address = split_from_spare ? spare_address + 8'(spare_position) : in_address;

  always_comb begin
    if (split_from_spare) begin
      split_wr_data = split_wr_fence ? RECORD_BITS'(spare_fence) : spare_record;
    end else begin
      split_wr_data = split_wr_fence ? RECORD_BITS'(in_fence) : in_record;
    end
  end

  assign idle = !in_has && !spare_full;

endmodule
