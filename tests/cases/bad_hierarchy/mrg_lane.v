module mrg_lane (clk, wr_data, out_data);
  input clk;
  input wr_data;
  output out_data;

  wire lane_clock;
  wire lane_late_first;
  wire lane_late;
  wire capture_q;

  BUFx4_ASAP7_75t_R clock_root (.A(clk), .Y(lane_clock));
  HB4xp67_ASAP7_75t_R clock_delay_first (.A(lane_clock), .Y(lane_late_first));
  HB4xp67_ASAP7_75t_R clock_delay_second (.A(lane_late_first), .Y(lane_late));
  DFFHQNx1_ASAP7_75t_R capture (.CLK(lane_late), .D(wr_data), .QN(capture_q));
  DFFHQNx1_ASAP7_75t_R launch (.CLK(lane_clock), .D(capture_q), .QN(out_data));
endmodule
