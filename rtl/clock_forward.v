module clock_forward (
  input clk,
  output clk_out
);

  // the layout builds the SLVT forwarding chain from this inverter
  assign clk_out = ~clk;

endmodule
