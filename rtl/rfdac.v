module rfdac #(
  parameter SECOND_ORDER_LEVELS = 6
) (
  input clk_dac,
  input rst_dac_n,
  input [63:0] s_axis_tdata,
  input s_axis_tvalid,
  input clk_cfg,
  input rst_cfg_n,
  input cfg_req,
  input cfg_we,
  input [15:0] cfg_addr,
  input [31:0] cfg_wdata,
  output cfg_ack,
  output cfg_err,
  output [31:0] cfg_rdata,
  input scan_en,
  input [15:0] scan_in,
  output [15:0] scan_out,
  input clk_rx,
  input [255:0] rx_in,
  output [255:0] rx_out,
  output [69:0] lane_ie_data,
  output lane_ie_clk,
  output [69:0] lane_io_data,
  output lane_io_clk,
  output [69:0] lane_qe_data,
  output lane_qe_clk,
  output [69:0] lane_qo_data,
  output lane_qo_clk
);

  // the chains are stitched in the layout
  assign scan_out = 16'd0;

  // resets
  wire reset_dac;
  wire reset_cfg;

  reset_synchronizer u_reset_dac (
    .clk(clk_dac),
    .reset_n_async(rst_dac_n),
    .reset(reset_dac)
  );

  reset_synchronizer u_reset_cfg (
    .clk(clk_cfg),
    .reset_n_async(rst_cfg_n),
    .reset(reset_cfg)
  );

  // A registered copy of the clk_dac reset serves each lane and each encoder. The lanes then show
  // the zero code from the second edge after rst_dac_n falls, and the clock gates, whose enables
  // follow the reset one edge later, are open whenever a copy is asserted.
  reg [3:0] lane_reset;
  reg [1:0] encoder_reset;

  always @(posedge clk_dac) begin
    lane_reset <= {4{reset_dac}};
    encoder_reset <= {2{reset_dac}};
  end

  // register port
  wire cfg_mute;
  wire table_request;
  wire table_write;
  wire [15:0] table_address;
  wire [31:0] table_write_data;
  wire table_acknowledge;
  wire table_error;
  wire [31:0] table_read_data;
  wire [31:0] counter_snapshot;
  wire dac_status_muted;
  wire dac_status_ready;

  cfg_port u_cfg (
    .clk(clk_cfg),
    .reset(reset_cfg),
    .cfg_req(cfg_req),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_err(cfg_err),
    .cfg_rdata(cfg_rdata),
    .cfg_mute(cfg_mute),
    .table_request(table_request),
    .table_write(table_write),
    .table_address(table_address),
    .table_write_data(table_write_data),
    .table_acknowledge(table_acknowledge),
    .table_error(table_error),
    .table_read_data(table_read_data),
    .counter_snapshot(counter_snapshot),
    .dac_status_muted(dac_status_muted),
    .dac_status_ready(dac_status_ready)
  );

  // table access, counters and pipeline control
  wire underflow;
  wire [3:0] saturate;
  wire [3:0] pipeline_mute;
  wire datapath_clock_enable;
  wire access_valid;
  wire access_we;
  wire access_table;
  wire [1:0] access_lane;
  wire [7:0] access_word;
  wire [2:0] access_chunk;
  wire [31:0] access_wdata;
  wire [31:0] droop_rdata_ie;
  wire [31:0] droop_rdata_io;
  wire [31:0] droop_rdata_qe;
  wire [31:0] droop_rdata_qo;
  wire [31:0] cell_error_rdata_ie;
  wire [31:0] cell_error_rdata_io;
  wire [31:0] cell_error_rdata_qe;
  wire [31:0] cell_error_rdata_qo;
  wire [3:0] droop_done;
  wire [3:0] cell_error_done;

  table_access u_dac_access (
    .clk(clk_dac),
    .reset(reset_dac),
    .cfg_mute(cfg_mute),
    .table_request(table_request),
    .table_write(table_write),
    .table_address(table_address),
    .table_write_data(table_write_data),
    .table_acknowledge(table_acknowledge),
    .table_error(table_error),
    .table_read_data(table_read_data),
    .counter_snapshot(counter_snapshot),
    .dac_status_muted(dac_status_muted),
    .dac_status_ready(dac_status_ready),
    .underflow(underflow),
    .saturate(saturate),
    .pipeline_mute(pipeline_mute),
    .datapath_clock_enable(datapath_clock_enable),
    .access_valid(access_valid),
    .access_we(access_we),
    .access_table(access_table),
    .access_lane(access_lane),
    .access_word(access_word),
    .access_chunk(access_chunk),
    .access_wdata(access_wdata),
    .return_rdata({cell_error_rdata_qo, cell_error_rdata_qe, cell_error_rdata_io, cell_error_rdata_ie,
                   droop_rdata_qo, droop_rdata_qe, droop_rdata_io, droop_rdata_ie}),
    .return_done({cell_error_done, droop_done})
  );

  // clock gates
  wire gated_clk_ie;
  wire gated_clk_io;
  wire gated_clk_qe;
  wire gated_clk_qo;
  wire gated_clk_enc_i;
  wire gated_clk_enc_q;

  clock_gate u_gate_ie (
    .clk(clk_dac),
    .enable(datapath_clock_enable),
    .test_enable(scan_en),
    .gated_clk(gated_clk_ie)
  );

  clock_gate u_gate_io (
    .clk(clk_dac),
    .enable(datapath_clock_enable),
    .test_enable(scan_en),
    .gated_clk(gated_clk_io)
  );

  clock_gate u_gate_qe (
    .clk(clk_dac),
    .enable(datapath_clock_enable),
    .test_enable(scan_en),
    .gated_clk(gated_clk_qe)
  );

  clock_gate u_gate_qo (
    .clk(clk_dac),
    .enable(datapath_clock_enable),
    .test_enable(scan_en),
    .gated_clk(gated_clk_qo)
  );

  clock_gate u_gate_enc_i (
    .clk(clk_dac),
    .enable(datapath_clock_enable),
    .test_enable(scan_en),
    .gated_clk(gated_clk_enc_i)
  );

  clock_gate u_gate_enc_q (
    .clk(clk_dac),
    .enable(datapath_clock_enable),
    .test_enable(scan_en),
    .gated_clk(gated_clk_enc_q)
  );

  // stages 0 and 1
  wire [7:0] droop_address_ie;
  wire [7:0] droop_address_io;
  wire [7:0] droop_address_qe;
  wire [7:0] droop_address_qo;
  wire [3:0] droop_read;
  wire [15:0] x_ie;
  wire [15:0] x_io;
  wire [15:0] x_qe;
  wire [15:0] x_qo;
  wire [15:0] p_ie;
  wire [15:0] p_io;
  wire [15:0] p_qe;
  wire [15:0] p_qo;
  wire [3:0] align_mute;

  input_align u_align (
    .clk(clk_dac),
    .reset(reset_dac),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .entry_mute(pipeline_mute),
    .droop_address_ie(droop_address_ie),
    .droop_address_io(droop_address_io),
    .droop_address_qe(droop_address_qe),
    .droop_address_qo(droop_address_qo),
    .droop_read(droop_read),
    .x_ie(x_ie),
    .x_io(x_io),
    .x_qe(x_qe),
    .x_qo(x_qo),
    .p_ie(p_ie),
    .p_io(p_io),
    .p_qe(p_qe),
    .p_qo(p_qo),
    .mute(align_mute),
    .underflow(underflow)
  );

  // stages 2 to 7
  wire [5:0] u_ie;
  wire [5:0] u_io;
  wire [5:0] u_qe;
  wire [5:0] u_qo;
  wire [5:0] b_ie;
  wire [5:0] b_io;
  wire [5:0] b_qe;
  wire [5:0] b_qo;
  wire g_ie;
  wire g_io;
  wire g_qe;
  wire g_qo;
  wire mute_ie;
  wire mute_io;
  wire mute_qe;
  wire mute_qo;

  predistorter #(
    .LANE(0)
  ) u_pd_ie (
    .clk(clk_dac),
    .gated_clk(gated_clk_ie),
    .reset(lane_reset[0]),
    .droop_address(droop_address_ie),
    .droop_read(droop_read[0]),
    .x(x_ie),
    .p(p_ie),
    .mute(align_mute[0]),
    .access_valid(access_valid),
    .access_we(access_we),
    .access_table(access_table),
    .access_lane(access_lane),
    .access_word(access_word),
    .access_chunk(access_chunk),
    .access_wdata(access_wdata),
    .access_rdata(droop_rdata_ie),
    .access_done(droop_done[0]),
    .u(u_ie),
    .b(b_ie),
    .g(g_ie),
    .mute_out(mute_ie)
  );

  predistorter #(
    .LANE(1)
  ) u_pd_io (
    .clk(clk_dac),
    .gated_clk(gated_clk_io),
    .reset(lane_reset[1]),
    .droop_address(droop_address_io),
    .droop_read(droop_read[1]),
    .x(x_io),
    .p(p_io),
    .mute(align_mute[1]),
    .access_valid(access_valid),
    .access_we(access_we),
    .access_table(access_table),
    .access_lane(access_lane),
    .access_word(access_word),
    .access_chunk(access_chunk),
    .access_wdata(access_wdata),
    .access_rdata(droop_rdata_io),
    .access_done(droop_done[1]),
    .u(u_io),
    .b(b_io),
    .g(g_io),
    .mute_out(mute_io)
  );

  predistorter #(
    .LANE(2)
  ) u_pd_qe (
    .clk(clk_dac),
    .gated_clk(gated_clk_qe),
    .reset(lane_reset[2]),
    .droop_address(droop_address_qe),
    .droop_read(droop_read[2]),
    .x(x_qe),
    .p(p_qe),
    .mute(align_mute[2]),
    .access_valid(access_valid),
    .access_we(access_we),
    .access_table(access_table),
    .access_lane(access_lane),
    .access_word(access_word),
    .access_chunk(access_chunk),
    .access_wdata(access_wdata),
    .access_rdata(droop_rdata_qe),
    .access_done(droop_done[2]),
    .u(u_qe),
    .b(b_qe),
    .g(g_qe),
    .mute_out(mute_qe)
  );

  predistorter #(
    .LANE(3)
  ) u_pd_qo (
    .clk(clk_dac),
    .gated_clk(gated_clk_qo),
    .reset(lane_reset[3]),
    .droop_address(droop_address_qo),
    .droop_read(droop_read[3]),
    .x(x_qo),
    .p(p_qo),
    .mute(align_mute[3]),
    .access_valid(access_valid),
    .access_we(access_we),
    .access_table(access_table),
    .access_lane(access_lane),
    .access_word(access_word),
    .access_chunk(access_chunk),
    .access_wdata(access_wdata),
    .access_rdata(droop_rdata_qo),
    .access_done(droop_done[3]),
    .u(u_qo),
    .b(b_qo),
    .g(g_qo),
    .mute_out(mute_qo)
  );

  // stages 8 to 13
  wire [62:0] cells_ie;
  wire [62:0] cells_io;
  wire [62:0] cells_qe;
  wire [62:0] cells_qo;

  encoder #(
    .SECOND_ORDER_LEVELS(SECOND_ORDER_LEVELS)
  ) u_enc_i (
    .clk(clk_dac),
    .gated_clk(gated_clk_enc_i),
    .reset(encoder_reset[0]),
    .u_even(u_ie),
    .g_even(g_ie),
    .u_odd(u_io),
    .g_odd(g_io),
    .mute(mute_ie),
    .cells_even(cells_ie),
    .cells_odd(cells_io)
  );

  encoder #(
    .SECOND_ORDER_LEVELS(SECOND_ORDER_LEVELS)
  ) u_enc_q (
    .clk(clk_dac),
    .gated_clk(gated_clk_enc_q),
    .reset(encoder_reset[1]),
    .u_even(u_qe),
    .g_even(g_qe),
    .u_odd(u_qo),
    .g_odd(g_qo),
    .mute(mute_qe),
    .cells_even(cells_qe),
    .cells_odd(cells_qo)
  );

  // Previous unary counts. The even sample follows the odd one of the beat before, and the odd
  // sample the even one of its own beat. A muted sample leaves the predistorter with u = 0.
  reg [5:0] previous_count_i;
  reg [5:0] previous_count_q;

  always @(posedge clk_dac) begin
    previous_count_i <= u_io;
    previous_count_q <= u_qo;
  end

  // stages 14 to 16
  wire [69:0] code_ie;
  wire [69:0] code_io;
  wire [69:0] code_qe;
  wire [69:0] code_qo;

  error_adder #(
    .LANE(0)
  ) u_ea_ie (
    .clk(clk_dac),
    .gated_clk(gated_clk_ie),
    .reset(lane_reset[0]),
    .b(b_ie),
    .g(g_ie),
    .prev_count(previous_count_i),
    .mute(mute_ie),
    .cells(cells_ie),
    .access_valid(access_valid),
    .access_we(access_we),
    .access_table(access_table),
    .access_lane(access_lane),
    .access_word(access_word),
    .access_chunk(access_chunk),
    .access_wdata(access_wdata),
    .access_rdata(cell_error_rdata_ie),
    .access_done(cell_error_done[0]),
    .code(code_ie),
    .saturation(saturate[0])
  );

  error_adder #(
    .LANE(1)
  ) u_ea_io (
    .clk(clk_dac),
    .gated_clk(gated_clk_io),
    .reset(lane_reset[1]),
    .b(b_io),
    .g(g_io),
    .prev_count(u_ie),
    .mute(mute_io),
    .cells(cells_io),
    .access_valid(access_valid),
    .access_we(access_we),
    .access_table(access_table),
    .access_lane(access_lane),
    .access_word(access_word),
    .access_chunk(access_chunk),
    .access_wdata(access_wdata),
    .access_rdata(cell_error_rdata_io),
    .access_done(cell_error_done[1]),
    .code(code_io),
    .saturation(saturate[1])
  );

  error_adder #(
    .LANE(2)
  ) u_ea_qe (
    .clk(clk_dac),
    .gated_clk(gated_clk_qe),
    .reset(lane_reset[2]),
    .b(b_qe),
    .g(g_qe),
    .prev_count(previous_count_q),
    .mute(mute_qe),
    .cells(cells_qe),
    .access_valid(access_valid),
    .access_we(access_we),
    .access_table(access_table),
    .access_lane(access_lane),
    .access_word(access_word),
    .access_chunk(access_chunk),
    .access_wdata(access_wdata),
    .access_rdata(cell_error_rdata_qe),
    .access_done(cell_error_done[2]),
    .code(code_qe),
    .saturation(saturate[2])
  );

  error_adder #(
    .LANE(3)
  ) u_ea_qo (
    .clk(clk_dac),
    .gated_clk(gated_clk_qo),
    .reset(lane_reset[3]),
    .b(b_qo),
    .g(g_qo),
    .prev_count(u_qe),
    .mute(mute_qo),
    .cells(cells_qo),
    .access_valid(access_valid),
    .access_we(access_we),
    .access_table(access_table),
    .access_lane(access_lane),
    .access_word(access_word),
    .access_chunk(access_chunk),
    .access_wdata(access_wdata),
    .access_rdata(cell_error_rdata_qo),
    .access_done(cell_error_done[3]),
    .code(code_qo),
    .saturation(saturate[3])
  );

  // stage 17 and the forwarded lane clocks
  lane_output u_lane_ie (
    .clk(clk_dac),
    .reset(lane_reset[0]),
    .code(code_ie),
    .lane_data(lane_ie_data),
    .lane_clk(lane_ie_clk)
  );

  lane_output u_lane_io (
    .clk(clk_dac),
    .reset(lane_reset[1]),
    .code(code_io),
    .lane_data(lane_io_data),
    .lane_clk(lane_io_clk)
  );

  lane_output u_lane_qe (
    .clk(clk_dac),
    .reset(lane_reset[2]),
    .code(code_qe),
    .lane_data(lane_qe_data),
    .lane_clk(lane_qe_clk)
  );

  lane_output u_lane_qo (
    .clk(clk_dac),
    .reset(lane_reset[3]),
    .code(code_qo),
    .lane_data(lane_qo_data),
    .lane_clk(lane_qo_clk)
  );

  // RX pass-through
  rx_passthrough u_rx (
    .clk(clk_rx),
    .rx_in(rx_in),
    .rx_out(rx_out)
  );

endmodule
