module predistorter #(
  parameter LANE = 0
) (
  input clk,
  input gated_clk,
  input reset,
  input [7:0] droop_address,
  input droop_read,
  input [15:0] x,
  input [15:0] p,
  input mute,
  input access_valid,
  input access_we,
  input access_table,
  input [1:0] access_lane,
  input [7:0] access_word,
  input [2:0] access_chunk,
  input [31:0] access_wdata,
  output [31:0] access_rdata,
  output access_done,
  output reg [5:0] u,
  output reg [5:0] b,
  output reg g,
  output mute_out
);

  // mute flags of stages 2 to 7 on the free-running clock
  reg [5:0] mute_stage;

  always @(posedge clk) begin
    if (reset)
      mute_stage <= 6'b111111;
    else
      mute_stage <= {mute_stage[4:0], mute};
  end

  assign mute_out = mute_stage[5];

  wire [63:0] droop_word;

  sram_droop #(
    .LANE(LANE)
  ) u_droop (
    .clk(clk),
    .reset(reset),
    .read_enable(droop_read),
    .read_address(droop_address),
    .read_data(droop_word),
    .access_valid(access_valid),
    .access_we(access_we),
    .access_table(access_table),
    .access_lane(access_lane),
    .access_word(access_word),
    .access_chunk(access_chunk),
    .access_wdata(access_wdata),
    .access_rdata(access_rdata),
    .access_done(access_done)
  );

  // stage 2, corner c00 and the differences that the interpolation multiplies
  wire signed [15:0] c00 = droop_word[15:0];
  wire signed [15:0] c10 = droop_word[31:16];
  wire signed [15:0] c01 = droop_word[47:32];
  wire signed [15:0] c11 = droop_word[63:48];

  reg signed [15:0] corner_2;
  reg signed [16:0] slope_2;
  reg signed [16:0] step_2;
  reg signed [17:0] twist_2;
  reg [15:0] x_2;
  reg [11:0] fp_2;

  always @(posedge gated_clk) begin
    corner_2 <= c00;
    slope_2 <= {c10[15], c10} - {c00[15], c00};
    step_2 <= {c01[15], c01} - {c00[15], c00};
    twist_2 <= {{2{c11[15]}}, c11} - {{2{c01[15]}}, c01} - {{2{c10[15]}}, c10} + {{2{c00[15]}}, c00};
    x_2 <= x;
    fp_2 <= p[11:0];
  end

  // stage 3, first-interpolation products split at bit 6 of fx
  wire signed [6:0] fx_low = {1'b0, x_2[5:0]};
  wire signed [6:0] fx_high = {1'b0, x_2[11:6]};

  // bits 5:0 of the low products never carry into a kept bit, so they are not stored
  wire signed [22:0] slope_low = slope_2 * fx_low;

  reg signed [16:0] slope_low_3;
  reg [21:0] slope_high_3;
  reg signed [23:0] twist_low_3;
  reg [22:0] twist_high_3;
  reg [7:0] rounding_3;
  reg signed [15:0] corner_3;
  reg signed [16:0] step_3;
  reg [15:0] x_3;
  reg [11:0] fp_3;

  always @(posedge gated_clk) begin
    slope_low_3 <= slope_low[22:6];
    slope_high_3 <= slope_2 * fx_high;
    twist_low_3 <= twist_2 * fx_low;
    twist_high_3 <= twist_2 * fx_high;
    rounding_3 <= slope_2[7:0] * x_2[7:0] + 8'd128;
    corner_3 <= corner_2;
    step_3 <= step_2;
    x_3 <= x_2;
    fp_3 <= fp_2;
  end

  // stage 4, a0 and a1 - a0
  // a1 is never formed. With S0 = 4096 c00 + (c10 - c00) fx + 128 = 256 a0 + r0, the
  // difference a1 - a0 equals (4096 (c01 - c00) + (c11 - c01 - c10 + c00) fx + r0) >> 8,
  // so a0 and the difference each take one adder. rounding_3 holds r0, the low byte of S0.
  wire [21:0] a0_sum = {{5{slope_low_3[16]}}, slope_low_3} + slope_high_3 + {corner_3, 6'd2};
  wire [28:0] difference_sum = {{5{twist_low_3[23]}}, twist_low_3} + {twist_high_3, 6'd0} + {step_3, 4'd0, rounding_3};

  reg signed [19:0] a0_4;
  reg signed [20:0] difference_4;
  reg [15:0] x_4;
  reg [11:0] fp_4;

  always @(posedge gated_clk) begin
    a0_4 <= a0_sum[21:2];
    difference_4 <= difference_sum[28:8];
    x_4 <= x_3;
    fp_4 <= fp_3;
  end

  // stage 5, second-interpolation products split at bit 6 of fp
  // The code x is added as x << 16, so stage 6 yields y = x + corr directly. The rounding
  // constant 32768 fills bit 15 of the same term.
  wire signed [6:0] fp_low = {1'b0, fp_4[5:0]};
  wire signed [6:0] fp_high = {1'b0, fp_4[11:6]};

  wire signed [26:0] product_low = difference_4 * fp_low;

  reg signed [20:0] product_low_5;
  reg signed [26:0] product_high_5;
  reg [20:0] base_5;

  always @(posedge gated_clk) begin
    product_low_5 <= product_low[26:6];
    product_high_5 <= difference_4 * fp_high;
    base_5 <= {a0_4[19], a0_4} + {x_4[15], x_4, 4'd8};
  end

  // stage 6, y = x + corr
  wire [26:0] total = {{6{product_low_5[20]}}, product_low_5} + product_high_5 + {base_5, 6'd0};

  reg [16:0] y_6;

  always @(posedge gated_clk) begin
    y_6 <= total[26:10];
  end

  // stage 7, magnitude and sign
  // y is not saturated first, because the clamp of the magnitude to 4095 gives the same result.
  wire negative = y_6[16];
  wire [16:0] folded = negative ? ~y_6 : y_6;
  wire [17:0] rounded = {1'b0, folded} + (negative ? 18'd5 : 18'd4);
  wire [11:0] magnitude = rounded[17:15] != 3'd0 ? 12'd4095 : rounded[14:3];

  always @(posedge gated_clk) begin
    if (mute_stage[4]) begin
      u <= 6'd0;
      b <= 6'd0;
      g <= 1'b0;
    end else begin
      u <= magnitude[11:6];
      b <= magnitude[5:0];
      g <= negative && magnitude != 12'd0;
    end
  end

endmodule
