module lane_output (
  input clk,
  input reset,
  input [69:0] code,
  output [69:0] lane_data,
  output lane_clk
);

  // The register holds the complement of the code, because the kit's
  // flip-flops have only an inverted output: the pins then take QN with no
  // inverter in the lane window's data path.
  reg [69:0] lane_code_n;

  always @(posedge clk) begin
    if (reset)
      lane_code_n <= {70{1'b1}};
    else
      lane_code_n <= ~code;
  end

  assign lane_data = ~lane_code_n;

  clock_forward u_clock_forward (
    .clk(clk),
    .clk_out(lane_clk)
  );

endmodule
