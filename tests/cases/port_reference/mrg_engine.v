module mrg_engine (clk, in_data, out_data);
  input clk;
  input in_data;
  output out_data;

  wire top_clock;
  wire in_late_first;
  wire in_late;
  wire registered;

  BUFx4_ASAP7_75t_R clock_root (.A(clk), .Y(top_clock));
  BUFx2_ASAP7_75t_R input_delay_first (.A(in_data), .Y(in_late_first));
  BUFx2_ASAP7_75t_R input_delay_second (.A(in_late_first), .Y(in_late));
  DFFHQNx1_ASAP7_75t_R port_in (.CLK(top_clock), .D(in_late), .QN(registered));
  DFFHQNx1_ASAP7_75t_R port_out (.CLK(top_clock), .D(registered), .QN(out_data));
  mrg_lane u_lane0 (.clk(top_clock));
  mrg_split u_split (.clk(top_clock));
endmodule
