module sram_droop #(
  parameter LANE = 0
) (
  input clk,
  input reset,
  input read_enable,
  input [7:0] read_address,
  output [63:0] read_data,
  input access_valid,
  input access_we,
  input access_table,
  input [1:0] access_lane,
  input [7:0] access_word,
  input [2:0] access_chunk,
  input [31:0] access_wdata,
  output [31:0] access_rdata,
  output access_done
);

  localparam [1:0] LANE_INDEX = LANE;

  wire selected = access_valid && !access_table && access_lane == LANE_INDEX;

  // request held for the read, modify and write
  reg [7:0] word_q;
  reg half_q;
  reg we_q;
  reg [31:0] wdata_q;

  always @(posedge clk) begin
    if (selected) begin
      word_q <= access_word;
      half_q <= access_chunk[0];
      we_q <= access_we;
      wdata_q <= access_wdata;
    end
  end

  // read the word, write it back merged, then answer
  reg read_q;
  reg merge_q;
  reg done_q;

  always @(posedge clk) begin
    if (reset) begin
      read_q <= 1'b0;
      merge_q <= 1'b0;
      done_q <= 1'b0;
    end else begin
      read_q <= selected;
      merge_q <= read_q;
      done_q <= merge_q;
    end
  end

  wire write = merge_q && we_q;
  wire busy = read_q || merge_q;
  wire [63:0] ram_rd_out;
  wire [63:0] merged = half_q ? {wdata_q, ram_rd_out[31:0]} : {ram_rd_out[63:32], wdata_q};

  fakeram_256x64 u_droop_ram (
    .rd_out(ram_rd_out),
    .addr_in(busy ? word_q : read_address),
    .we_in(write),
    .wd_in(merged),
    .clk(clk),
    .ce_in(read_enable || read_q || write)
  );

  assign read_data = ram_rd_out;

  reg [31:0] rdata_q;

  always @(posedge clk) begin
    if (merge_q)
      rdata_q <= half_q ? ram_rd_out[63:32] : ram_rd_out[31:0];
    else
      rdata_q <= 32'd0;
  end

  assign access_rdata = rdata_q;
  assign access_done = done_q;

endmodule
