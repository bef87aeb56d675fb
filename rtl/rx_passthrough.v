module rx_passthrough (
  input clk,
  input [255:0] rx_in,
  output [255:0] rx_out
);

  reg [255:0] rank1;
  reg [255:0] rank2;

  always @(posedge clk) begin
    rank1 <= rx_in;
    rank2 <= rank1;
  end

  assign rx_out = rank2;

endmodule
