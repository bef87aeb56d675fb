module encoder #(
  parameter SECOND_ORDER_LEVELS = 6
) (
  input clk,
  input gated_clk,
  input reset,
  input [5:0] u_even,
  input g_even,
  input [5:0] u_odd,
  input g_odd,
  input mute,
  output [62:0] cells_even,
  output [62:0] cells_odd
);

  // mute flags on the free-running clock, one a level
  reg [4:0] mute_stage;

  always @(posedge clk) begin
    if (reset)
      mute_stage <= 5'b11111;
    else
      mute_stage <= {mute_stage[3:0], mute};
  end

  wire [5:0] mute_level = {mute_stage[4:0], mute};

  // signs of the two samples, one a level
  reg [4:0] sign_even_stage;
  reg [4:0] sign_odd_stage;

  always @(posedge gated_clk) begin
    sign_even_stage <= {sign_even_stage[3:0], g_even};
    sign_odd_stage <= {sign_odd_stage[3:0], g_odd};
  end

  wire [5:0] sign_even_level = {sign_even_stage, g_even};
  wire [5:0] sign_odd_level = {sign_odd_stage, g_odd};

  genvar level;
  genvar index;

  generate
    for (level = 0; level < 6; level = level + 1) begin : tree_level
      wire [(6-level)*(2<<level)-1:0] children_even;
      wire [(6-level)*(2<<level)-1:0] children_odd;

      for (index = 0; index < (1 << level); index = index + 1) begin : node
        wire [6-level:0] count_even;
        wire [6-level:0] count_odd;

        if (level == 0) begin : root
          assign count_even = {1'b0, u_even};
          assign count_odd = {1'b0, u_odd};
        end else begin : inner
          assign count_even = tree_level[level-1].children_even[index*(7-level) +: 7-level];
          assign count_odd = tree_level[level-1].children_odd[index*(7-level) +: 7-level];
        end

        encoder_node #(
          .LEVEL(level),
          .ON_PATH(index == (1 << level) - 1),
          .SECOND_ORDER(level < SECOND_ORDER_LEVELS)
        ) u_node (
          .clk(gated_clk),
          .reset(reset),
          .mute(mute_level[level]),
          .count_even(count_even),
          .sign_even(sign_even_level[level]),
          .count_odd(count_odd),
          .sign_odd(sign_odd_level[level]),
          .lower_even(children_even[2*index*(6-level) +: 6-level]),
          .upper_even(children_even[(2*index+1)*(6-level) +: 6-level]),
          .lower_odd(children_odd[2*index*(6-level) +: 6-level]),
          .upper_odd(children_odd[(2*index+1)*(6-level) +: 6-level])
        );
      end
    end
  endgenerate

  // leaf 63 has no cell and is never selected
  assign cells_even = tree_level[5].children_even[62:0];
  assign cells_odd = tree_level[5].children_odd[62:0];

`ifndef SYNTHESIS
  // checked once the reset has acted and the counts held before it have left all six levels
  integer reset_edges = 0;

  always @(posedge gated_clk) begin
    if ((reset === 1'b1 || reset_edges > 0) && reset_edges <= 6)
      reset_edges <= reset_edges + 1;
  end

  always @(posedge gated_clk) begin
    if (reset_edges > 6)
      leaf_63_unused: assert (tree_level[5].children_even[63] !== 1'b1 && tree_level[5].children_odd[63] !== 1'b1);
  end
`endif

endmodule
