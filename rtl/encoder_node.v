module encoder_node #(
  parameter LEVEL = 0,
  parameter ON_PATH = 0,
  parameter SECOND_ORDER = 1
) (
  input clk,
  input reset,
  input mute,
  input [6-LEVEL:0] count_even,
  input sign_even,
  input [6-LEVEL:0] count_odd,
  input sign_odd,
  output [5-LEVEL:0] lower_even,
  output [5-LEVEL:0] upper_even,
  output [5-LEVEL:0] lower_odd,
  output [5-LEVEL:0] upper_odd
);

  localparam integer CAPACITY_VALUE = (1 << (6 - LEVEL)) - 1;
  localparam [6-LEVEL:0] CAPACITY = CAPACITY_VALUE[6-LEVEL:0];
  localparam [5-LEVEL:0] ONE = 1;
  localparam [5-LEVEL:0] ZERO = 0;

  function automatic [3:0] clamp;
    input signed [5:0] value;
    begin
      if (value > 6'sd7)
        clamp = 4'b0111;
      else if (value < -6'sd7)
        clamp = 4'b1001;
      else
        clamp = value[3:0];
    end
  endfunction

  // a node acts on an odd count, and the path to leaf 63 forces s = +1 at its capacity
  wire active_even = count_even[0];
  wire active_odd = count_odd[0];
  wire forced_even = ON_PATH != 0 && count_even == CAPACITY;
  wire forced_odd = ON_PATH != 0 && count_odd == CAPACITY;

  // t = +1 when up is set
  wire up_even;
  wire up_odd;

  // the last node on the path sees only counts of 0 and 1, so it never has a free choice and needs no state
  generate
    if (ON_PATH != 0 && LEVEL == 5) begin : forced_only
      assign up_even = ~sign_even;
      assign up_odd = ~sign_odd;
    end else if (SECOND_ORDER != 0) begin : second_order
      reg signed [3:0] state_x1;
      reg signed [3:0] state_x2;

      // even sample
      wire signed [5:0] x1_wide = {{2{state_x1[3]}}, state_x1};
      wire signed [5:0] x2_wide = {{2{state_x2[3]}}, state_x2};
      wire signed [5:0] v_even = 6'sd2 * x1_wide + x2_wide;
      wire free_up_even = v_even == 6'sd0 ? state_x1 <= 4'sd0 : v_even[5];
      assign up_even = forced_even ? ~sign_even : free_up_even;
      wire signed [3:0] x1_step_even = clamp(x1_wide + (up_even ? 6'sd1 : -6'sd1));
      wire signed [3:0] x2_step_even = clamp(x2_wide + {{2{x1_step_even[3]}}, x1_step_even});
      wire signed [3:0] x1_even = active_even ? x1_step_even : state_x1;
      wire signed [3:0] x2_even = active_even ? x2_step_even : state_x2;

      // odd sample, from the state that the even one left
      wire signed [5:0] x1_even_wide = {{2{x1_even[3]}}, x1_even};
      wire signed [5:0] x2_even_wide = {{2{x2_even[3]}}, x2_even};
      wire signed [5:0] v_odd = 6'sd2 * x1_even_wide + x2_even_wide;
      wire free_up_odd = v_odd == 6'sd0 ? x1_even <= 4'sd0 : v_odd[5];
      assign up_odd = forced_odd ? ~sign_odd : free_up_odd;
      wire signed [3:0] x1_step_odd = clamp(x1_even_wide + (up_odd ? 6'sd1 : -6'sd1));
      wire signed [3:0] x2_step_odd = clamp(x2_even_wide + {{2{x1_step_odd[3]}}, x1_step_odd});
      wire signed [3:0] x1_odd = active_odd ? x1_step_odd : x1_even;
      wire signed [3:0] x2_odd = active_odd ? x2_step_odd : x2_even;

      always @(posedge clk) begin
        if (reset || mute) begin
          state_x1 <= 4'sd0;
          state_x2 <= 4'sd0;
        end else begin
          state_x1 <= x1_odd;
          state_x2 <= x2_odd;
        end
      end
    end else begin : first_order
      reg signed [3:0] state_r;

      assign up_even = forced_even ? ~sign_even : state_r[3] || state_r == 4'sd0;
      wire signed [5:0] r_wide = {{2{state_r[3]}}, state_r};
      wire signed [5:0] sum_even = r_wide + (up_even ? 6'sd1 : -6'sd1);
      wire signed [3:0] r_even = active_even ? clamp(sum_even) : state_r;

      assign up_odd = forced_odd ? ~sign_odd : r_even[3] || r_even == 4'sd0;
      wire signed [5:0] r_even_wide = {{2{r_even[3]}}, r_even};
      wire signed [5:0] sum_odd = r_even_wide + (up_odd ? 6'sd1 : -6'sd1);
      wire signed [3:0] r_odd = active_odd ? clamp(sum_odd) : r_even;

      always @(posedge clk) begin
        if (reset || mute)
          state_r <= 4'sd0;
        else
          state_r <= r_odd;
      end
    end
  endgenerate

  // s = t for a positive sample and -t for a negative one, and s = +1 sends the odd unit to the lower child
  wire lower_takes_even = active_even && (up_even ^ sign_even);
  wire upper_takes_even = active_even && !(up_even ^ sign_even);
  wire lower_takes_odd = active_odd && (up_odd ^ sign_odd);
  wire upper_takes_odd = active_odd && !(up_odd ^ sign_odd);
  wire [5-LEVEL:0] half_even = count_even[6-LEVEL:1];
  wire [5-LEVEL:0] half_odd = count_odd[6-LEVEL:1];
  wire [5-LEVEL:0] lower_even_next = half_even + (lower_takes_even ? ONE : ZERO);
  wire [5-LEVEL:0] upper_even_next = half_even + (upper_takes_even ? ONE : ZERO);
  wire [5-LEVEL:0] lower_odd_next = half_odd + (lower_takes_odd ? ONE : ZERO);
  wire [5-LEVEL:0] upper_odd_next = half_odd + (upper_takes_odd ? ONE : ZERO);

  reg [5-LEVEL:0] lower_even_q;
  reg [5-LEVEL:0] lower_odd_q;

  always @(posedge clk) begin
    lower_even_q <= lower_even_next;
    lower_odd_q <= lower_odd_next;
  end

  assign lower_even = lower_even_q;
  assign lower_odd = lower_odd_q;

  // the upper child on the path never exceeds its own capacity, so its top bit is not stored
  generate
    if (ON_PATH == 0) begin : upper_full
      reg [5-LEVEL:0] upper_even_q;
      reg [5-LEVEL:0] upper_odd_q;

      always @(posedge clk) begin
        upper_even_q <= upper_even_next;
        upper_odd_q <= upper_odd_next;
      end

      assign upper_even = upper_even_q;
      assign upper_odd = upper_odd_q;
    end else if (LEVEL < 5) begin : upper_path
      reg [4-LEVEL:0] upper_even_q;
      reg [4-LEVEL:0] upper_odd_q;

      always @(posedge clk) begin
        upper_even_q <= upper_even_next[4-LEVEL:0];
        upper_odd_q <= upper_odd_next[4-LEVEL:0];
      end

      assign upper_even = {1'b0, upper_even_q};
      assign upper_odd = {1'b0, upper_odd_q};
    end else begin : upper_leaf_63
      assign upper_even = upper_even_next;
      assign upper_odd = upper_odd_next;
    end
  endgenerate

`ifndef SYNTHESIS
  // A simulation may start the registers at random values, so the assertions wait until the reset has cleared
  // the states and the counts held before it have passed this level, at one level an edge.
  integer reset_edges = 0;

  always @(posedge clk) begin
    if ((reset === 1'b1 || reset_edges > 0) && reset_edges <= LEVEL)
      reset_edges <= reset_edges + 1;
  end

  wire checking = reset_edges > LEVEL;

  generate
    if (ON_PATH != 0 && LEVEL == 5) begin : forced_only_check
      always @(posedge clk) begin
        if (checking && reset === 1'b0 && mute === 1'b0)
          forced_choice: assert ((!active_even || forced_even) && (!active_odd || forced_odd));
      end
    end else if (SECOND_ORDER != 0) begin : second_order_check
      // states within -7 to +7
      always @(posedge clk) begin
        if (checking)
          states_in_range: assert (second_order.state_x1 !== 4'b1000 && second_order.state_x2 !== 4'b1000);
      end
    end else begin : first_order_check
      // state within -7 to +7
      always @(posedge clk) begin
        if (checking)
          state_in_range: assert (first_order.state_r !== 4'b1000);
      end
    end

    if (ON_PATH != 0 && LEVEL < 5) begin : upper_path_check
      always @(posedge clk) begin
        if (checking)
          upper_in_capacity: assert (upper_even_next[5-LEVEL] !== 1'b1 && upper_odd_next[5-LEVEL] !== 1'b1);
      end
    end
  endgenerate
`endif

endmodule
