module mrg_lane (clk);
  input clk;

  wire lane_clock;
  wire lane_late;
  wire capture_q;
  wire launch_q;

  BUFx4_ASAP7_75t_R clock_root (.A(clk), .Y(lane_clock));
  HB4xp67_ASAP7_75t_R clock_delay (.A(lane_clock), .Y(lane_late));
  DFFHQNx1_ASAP7_75t_R capture (.CLK(lane_late), .D(launch_q), .QN(capture_q));
  DFFHQNx1_ASAP7_75t_R launch (.CLK(lane_late), .D(capture_q), .QN(launch_q));
endmodule
