module input_align (
  input clk,
  input reset,
  input [63:0] s_axis_tdata,
  input s_axis_tvalid,
  input [3:0] entry_mute,
  output [7:0] droop_address_ie,
  output [7:0] droop_address_io,
  output [7:0] droop_address_qe,
  output [7:0] droop_address_qo,
  output [3:0] droop_read,
  output reg [15:0] x_ie,
  output reg [15:0] x_io,
  output reg [15:0] x_qe,
  output reg [15:0] x_qo,
  output [15:0] p_ie,
  output [15:0] p_io,
  output [15:0] p_qe,
  output [15:0] p_qo,
  output reg [3:0] mute,
  output reg underflow
);

  // stage 0
  reg [63:0] sample_data;
  reg sample_valid;

  always @(posedge clk) begin
    sample_data <= s_axis_tdata;
    sample_valid <= s_axis_tvalid;
  end

  // lane split and zero fill, one mute copy a lane
  wire [3:0] live = ~(entry_mute | {4{reset}});
  wire [3:0] fill = live & {4{sample_valid}};

  wire [15:0] next_ie = fill[0] ? sample_data[15:0] : 16'd0;
  wire [15:0] next_io = fill[1] ? sample_data[47:32] : 16'd0;
  wire [15:0] next_qe = fill[2] ? sample_data[31:16] : 16'd0;
  wire [15:0] next_qo = fill[3] ? sample_data[63:48] : 16'd0;

  // stage 1
  reg [15:0] previous_io;
  reg [15:0] previous_qo;

  always @(posedge clk) begin
    x_ie <= next_ie;
    x_io <= next_io;
    x_qe <= next_qe;
    x_qo <= next_qo;
    previous_io <= x_io;
    previous_qo <= x_qo;
    mute <= ~live;
    underflow <= live[0] & ~sample_valid;
  end

  // the odd sample follows the even one of its beat, the even one the odd one of the beat before
  assign p_ie = previous_io;
  assign p_io = x_ie;
  assign p_qe = previous_qo;
  assign p_qo = x_qe;

  // droop address {cell(x), cell(p)} in offset binary, registered by the macro at the stage-1 edge
  assign droop_address_ie = {~next_ie[15], next_ie[14:12], ~x_io[15], x_io[14:12]};
  assign droop_address_io = {~next_io[15], next_io[14:12], ~next_ie[15], next_ie[14:12]};
  assign droop_address_qe = {~next_qe[15], next_qe[14:12], ~x_qo[15], x_qo[14:12]};
  assign droop_address_qo = {~next_qo[15], next_qo[14:12], ~next_qe[15], next_qe[14:12]};
  assign droop_read = live;

endmodule
