module mrg_engine (clk);
  input clk;

  wire top_clock;
  wire clock_landing_u_lane0_out;
  wire to_lane0;
  wire to_lane3;
  wire from_lane0;
  wire from_lane3;
  wire from_split;
  wire feedback;

  BUFx4_ASAP7_75t_R clock_root (.A(clk), .Y(top_clock));
  BUFx4_ASAP7_75t_R clock_landing_u_lane0 (.A(clk), .Y(clock_landing_u_lane0_out));
  DFFHQNx1_ASAP7_75t_R source0 (.CLK(clock_landing_u_lane0_out), .D(feedback), .QN(to_lane0));
  DFFHQNx1_ASAP7_75t_R source3 (.CLK(top_clock), .D(feedback), .QN(to_lane3));
  DFFHQNx1_ASAP7_75t_R sink0 (.CLK(top_clock), .D(from_lane0), .QN(feedback));
  DFFHQNx1_ASAP7_75t_R sink3 (.CLK(top_clock), .D(from_lane3), .QN());
  DFFHQNx1_ASAP7_75t_R sink_split (.CLK(top_clock), .D(from_split), .QN());
  mrg_lane u_lane0 (.clk(top_clock), .wr_data(to_lane0), .out_data(from_lane0));
  mrg_lane u_lane3 (.clk(top_clock), .wr_data(to_lane3), .out_data(from_lane3));
  mrg_split u_split (.clk(top_clock), .bound_in(feedback), .bound_out(from_split));
endmodule
