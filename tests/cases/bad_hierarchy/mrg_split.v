module mrg_split (clk, bound_in, bound_out);
  input clk;
  input bound_in;
  output bound_out;

  wire split_clock;

  BUFx4_ASAP7_75t_R clock_root (.A(clk), .Y(split_clock));
  DFFHQNx1_ASAP7_75t_R bound (.CLK(split_clock), .D(bound_in), .QN(bound_out));
endmodule
