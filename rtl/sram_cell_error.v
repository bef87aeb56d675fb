module sram_cell_error #(
  parameter LANE = 0
) (
  input clk,
  input reset,
  input read_enable,
  input [5:0] read_address,
  output [255:0] read_data,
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

  wire selected = access_valid && access_table && access_lane == LANE_INDEX;

  // request held for the read, modify and write
  reg [5:0] word_q;
  reg [2:0] chunk_q;
  reg we_q;
  reg [31:0] wdata_q;

  always @(posedge clk) begin
    if (selected) begin
      word_q <= access_word[5:0];
      chunk_q <= access_chunk;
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
  wire [255:0] ram_rd_out;
  reg [255:0] merged;
  reg [31:0] chunk_data;
  integer chunk;

  always @* begin
    merged = ram_rd_out;
    chunk_data = ram_rd_out[31:0];
    for (chunk = 0; chunk < 8; chunk = chunk + 1) begin
      if (chunk_q == chunk[2:0]) begin
        merged[32*chunk +: 32] = wdata_q;
        chunk_data = ram_rd_out[32*chunk +: 32];
      end
    end
  end

  fakeram7_64x256 u_cell_error_ram (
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
      rdata_q <= chunk_data;
    else
      rdata_q <= 32'd0;
  end

  assign access_rdata = rdata_q;
  assign access_done = done_q;

endmodule
