module bit_synchronizer #(
  parameter STAGES = 2
) (
  input clk,
  input d,
  output q
);

  reg [STAGES-1:0] sync_stage;

  always @(posedge clk) begin
    sync_stage <= {sync_stage[STAGES-2:0], d};
  end

  assign q = sync_stage[STAGES-1];

endmodule
