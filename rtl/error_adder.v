module error_adder #(
  parameter LANE = 0
) (
  input clk,
  input gated_clk,
  input reset,
  input [5:0] b,
  input g,
  input [5:0] prev_count,
  input mute,
  input [62:0] cells,
  input access_valid,
  input access_we,
  input access_table,
  input [1:0] access_lane,
  input [7:0] access_word,
  input [2:0] access_chunk,
  input [31:0] access_wdata,
  output [31:0] access_rdata,
  output access_done,
  output reg [69:0] code,
  output reg saturation
);

  // mute flags of stages 8 to 15 on the free-running clock
  reg [7:0] mute_stage;

  always @(posedge clk) begin
    if (reset)
      mute_stage <= 8'hff;
    else
      mute_stage <= {mute_stage[6:0], mute};
  end

  // binary field, sign and table address carried from stage 7
  reg [5:0] b_stage [8:15];
  reg g_stage [8:15];
  reg [5:0] address_stage [8:12];
  integer stage;

  always @(posedge gated_clk) begin
    b_stage[8] <= b;
    g_stage[8] <= g;
    address_stage[8] <= prev_count;
    for (stage = 9; stage <= 15; stage = stage + 1) begin
      b_stage[stage] <= b_stage[stage-1];
      g_stage[stage] <= g_stage[stage-1];
    end
    for (stage = 9; stage <= 12; stage = stage + 1) begin
      address_stage[stage] <= address_stage[stage-1];
    end
  end

  // stage 13 presents the address, so the word arrives in stage 14 beside the cells
  wire [255:0] errors;

  sram_cell_error #(
    .LANE(LANE)
  ) u_cell_error (
    .clk(clk),
    .reset(reset),
    .read_enable(!mute_stage[4]),
    .read_address(address_stage[12]),
    .read_data(errors),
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

  // stage 14, errors of the selected cells summed in groups of eight
  reg signed [6:0] group_sum [0:7];
  reg signed [6:0] group_sum_14 [0:7];
  reg [62:0] cells_14;
  integer group;
  integer member;

  always @* begin
    for (group = 0; group < 8; group = group + 1) begin
      group_sum[group] = 7'sd0;
      for (member = 8 * group; member < 8 * group + 8 && member < 63; member = member + 1) begin
        if (cells[member])
          group_sum[group] = group_sum[group] + {{3{errors[4*member+3]}}, errors[4*member +: 4]};
      end
    end
  end

  always @(posedge gated_clk) begin
    for (group = 0; group < 8; group = group + 1) begin
      group_sum_14[group] <= group_sum[group];
    end
    cells_14 <= cells;
  end

  // stage 15, error sum E
  reg signed [9:0] error_sum;
  reg signed [9:0] error_15;
  reg [62:0] cells_15;

  always @* begin
    error_sum = 10'sd0;
    for (group = 0; group < 8; group = group + 1) begin
      error_sum = error_sum + {{3{group_sum_14[group][6]}}, group_sum_14[group]};
    end
  end

  always @(posedge gated_clk) begin
    error_15 <= error_sum;
    cells_15 <= cells_14;
  end

  // stage 16, b' = b - E clamped to 0 and 63, and the lane code
  wire signed [10:0] corrected = {5'd0, b_stage[15]} - {error_15[9], error_15};
  wire clipped = corrected < 11'sd0 || corrected > 11'sd63;
  wire [5:0] binary = corrected[10] ? 6'd0 : corrected > 11'sd63 ? 6'd63 : corrected[5:0];

  always @(posedge clk) begin
    if (mute_stage[7]) begin
      code <= 70'd0;
      saturation <= 1'b0;
    end else begin
      code <= {g_stage[15], binary, cells_15};
      saturation <= clipped;
    end
  end

endmodule
