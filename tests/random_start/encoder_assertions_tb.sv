`timescale 1ns/1ps

module encoder_assertions_tb;

  localparam realtime PERIOD = 1ns;
  // level 5 then holds first-order nodes, so that every kind of node assertion is elaborated
  localparam int SECOND_ORDER_LEVELS = 5;
  localparam int RESET_CYCLES = 4;
  localparam int SETTLE_CYCLES = 20;

  logic clk = 1'b0;
  logic reset = 1'b0;
  logic [5:0] u_even = '0;
  logic g_even = 1'b0;
  logic [5:0] u_odd = '0;
  logic g_odd = 1'b0;
  logic mute = 1'b0;
  wire [62:0] cells_even;
  wire [62:0] cells_odd;

  encoder #(
    .SECOND_ORDER_LEVELS(SECOND_ORDER_LEVELS)
  ) dut (
    .clk(clk),
    .gated_clk(clk),
    .reset(reset),
    .u_even(u_even),
    .g_even(g_even),
    .u_odd(u_odd),
    .g_odd(g_odd),
    .mute(mute),
    .cells_even(cells_even),
    .cells_odd(cells_odd)
  );

  always #(PERIOD / 2) clk = ~clk;

  always @(negedge clk) begin
    u_even <= 6'($urandom);
    u_odd <= 6'($urandom);
    g_even <= 1'($urandom);
    g_odd <= 1'($urandom);
  end

  // One bad value, seen by exactly one rising edge. A state register is
  // written once and then recomputed by the design; a count or leaf wire is
  // forced for one cycle.
  task automatic inject(input string fault);
    @(negedge clk);
    $display("encoder_assertions: %s injected at %0.3f ns", fault, $realtime);
    case (fault)
      "states_in_range": dut.tree_level[2].node[1].u_node.second_order.state_x1 = 4'b1000;
      "state_in_range": dut.tree_level[5].node[3].u_node.first_order.state_r = 4'b1000;
      "upper_in_capacity": force dut.tree_level[2].node[3].count_even = 5'd31;
      "forced_choice": force dut.tree_level[5].node[31].count_even = 2'b11;
      "leaf_63_unused": force dut.tree_level[5].children_even[63] = 1'b1;
      default: $fatal(1, "encoder_assertions: unknown fault %s", fault);
    endcase
    @(negedge clk);
    release dut.tree_level[2].node[3].count_even;
    release dut.tree_level[5].node[31].count_even;
    release dut.tree_level[5].children_even[63];
  endtask

  initial begin
    string fault;
    string when;
    if (!$value$plusargs("fault=%s", fault) || !$value$plusargs("when=%s", when))
      $fatal(1, "encoder_assertions: give +fault=NAME and +when=before or +when=after");

    repeat (SETTLE_CYCLES) @(negedge clk);
    if (when == "before") begin
      inject(fault);
      repeat (SETTLE_CYCLES) @(negedge clk);
    end else if (when != "after") begin
      $fatal(1, "encoder_assertions: +when=%s is neither before nor after", when);
    end

    reset = 1'b1;
    repeat (RESET_CYCLES) @(negedge clk);
    reset = 1'b0;
    $display("encoder_assertions: reset released at %0.3f ns", $realtime);
    repeat (SETTLE_CYCLES) @(negedge clk);

    if (when == "after") begin
      inject(fault);
      repeat (SETTLE_CYCLES) @(negedge clk);
    end
    $display("encoder_assertions: done");
    $finish;
  end

endmodule
