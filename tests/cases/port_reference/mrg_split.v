module mrg_split (clk);
  input clk;

  wire split_clock;
  wire split_late;
  wire bound_q;

  BUFx4_ASAP7_75t_R clock_root (.A(clk), .Y(split_clock));
  HB4xp67_ASAP7_75t_R clock_delay (.A(split_clock), .Y(split_late));
  DFFHQNx1_ASAP7_75t_R bound (.CLK(split_late), .D(bound_q), .QN(bound_q));
endmodule
