module reset_synchronizer (
  input clk,
  input reset_n_async,
  output reset
);

  // asserted at once, released on the second clock edge
  reg [1:0] sync_stage;

  always @(posedge clk or negedge reset_n_async) begin
    if (!reset_n_async)
      sync_stage <= 2'b11;
    else
      sync_stage <= {sync_stage[0], 1'b0};
  end

  assign reset = sync_stage[1];

endmodule
