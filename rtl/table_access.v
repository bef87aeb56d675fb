module table_access (
  input clk,
  input reset,
  input cfg_mute,
  input table_request,
  input table_write,
  input [15:0] table_address,
  input [31:0] table_write_data,
  output reg table_acknowledge,
  output reg table_error,
  output reg [31:0] table_read_data,
  output reg [31:0] counter_snapshot,
  output reg dac_status_muted,
  output reg dac_status_ready,
  input underflow,
  input [3:0] saturate,
  output reg [3:0] pipeline_mute,
  output reg datapath_clock_enable,
  output reg access_valid,
  output reg access_we,
  output reg access_table,
  output reg [1:0] access_lane,
  output reg [7:0] access_word,
  output reg [2:0] access_chunk,
  output reg [31:0] access_wdata,
  input [255:0] return_rdata,
  input [7:0] return_done
);

  localparam [1:0] MIRROR = 2'd0;
  localparam [1:0] IDLE = 2'd1;
  localparam [1:0] ACCESS = 2'd2;
  localparam [1:0] ANSWER = 2'd3;

  // drained when the beats in stages 0 to 17 all carry the mute flag
  localparam [4:0] DRAIN_CYCLES = 5'd18;

  // synchronizers from clk_cfg
  wire mute_sync;
  wire request_sync;

  bit_synchronizer u_mute_sync (
    .clk(clk),
    .d(cfg_mute),
    .q(mute_sync)
  );

  bit_synchronizer u_request_sync (
    .clk(clk),
    .d(table_request),
    .q(request_sync)
  );

  reg [1:0] state;
  reg [4:0] quiet_count;

  // request decode from the held address
  wire request_table = table_address[13] | table_address[12];
  wire [2:0] counter_index = table_address[2:0];
  wire request_seen = state == IDLE && request_sync;
  wire table_accept = request_seen && request_table && dac_status_muted;
  wire counter_accept = request_seen && !request_table;
  wire counter_clear = counter_accept && table_write;

  // returns of the eight wrappers
  wire access_busy = state == ACCESS;
  wire returned = |return_done;
  reg [31:0] returned_rdata;
  integer wrapper;

  // a wrapper drives its read data only with its done
  always @(*) begin
    returned_rdata = 32'd0;
    for (wrapper = 0; wrapper < 8; wrapper = wrapper + 1)
      returned_rdata = returned_rdata | return_rdata[32*wrapper +: 32];
  end

  // mute flag for the next beat and drain count
  wire mute_next = reset | mute_sync | access_busy | table_accept;
  wire [4:0] quiet_count_up = quiet_count == DRAIN_CYCLES ? DRAIN_CYCLES : quiet_count + 5'd1;
  wire [4:0] quiet_next = mute_next ? quiet_count_up : 5'd0;
  wire drained_next = quiet_next == DRAIN_CYCLES;

  always @(posedge clk) begin
    pipeline_mute <= {4{mute_next}};
    dac_status_ready <= !reset;
    if (reset) begin
      quiet_count <= 5'd0;
      dac_status_muted <= 1'b0;
    end else begin
      quiet_count <= quiet_next;
      dac_status_muted <= drained_next;
    end
  end

  // The gates stay open until the muted beats behind the last live one have reached every gated
  // register, and through reset so that gated registers take their reset values.
  always @(posedge clk) begin
    datapath_clock_enable <= reset | !drained_next;
  end

  // Four-phase responder. A reset of the register port drops the request for at least four clk_cfg
  // cycles, and an accepted access finishes within a few clk_dac cycles, so an acknowledge never
  // answers a request raised after that reset.
  always @(posedge clk) begin
    // The error is raised even under an acknowledge that is already high, so that an access that
    // finished just before the reset but has not been taken by clk_cfg still ends with cfg_err.
    if (reset) begin
      state <= MIRROR;
      table_acknowledge <= request_sync;
      table_error <= 1'b1;
      access_valid <= 1'b0;
    end else begin
      access_valid <= table_accept;
      case (state)
        MIRROR: begin
          table_acknowledge <= request_sync;
          if (!request_sync)
            state <= IDLE;
        end
        IDLE: begin
          if (request_sync) begin
            if (table_accept) begin
              state <= ACCESS;
            end else begin
              state <= ANSWER;
              table_acknowledge <= 1'b1;
              table_error <= request_table;
            end
          end
        end
        ACCESS: begin
          if (returned) begin
            state <= ANSWER;
            table_acknowledge <= 1'b1;
            table_error <= 1'b0;
          end
        end
        default: begin
          if (!request_sync) begin
            state <= IDLE;
            table_acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  // held access for the wrappers
  always @(posedge clk) begin
    if (table_accept) begin
      access_we <= table_write;
      access_table <= table_address[13];
      access_lane <= table_address[10:9];
      access_word <= table_address[13] ? {2'b00, table_address[8:3]} : table_address[8:1];
      access_chunk <= table_address[13] ? table_address[2:0] : {2'b00, table_address[0]};
      access_wdata <= table_write_data;
    end
  end

  always @(posedge clk) begin
    if (access_busy && returned)
      table_read_data <= returned_rdata;
  end

  // counters: underflow, then saturations of ie, io, qe and qo
  wire [4:0] counter_event = {saturate, underflow};

  genvar index;

  generate
    for (index = 0; index < 5; index = index + 1) begin : counter
      reg [31:0] value;
      wire clear = counter_clear && counter_index == index;
      wire count = counter_event[index] && !(&value);

      always @(posedge clk) begin
        if (reset)
          value <= 32'd0;
        else if (clear)
          value <= {31'd0, counter_event[index]};
        else if (count)
          value <= value + 32'd1;
      end
    end
  endgenerate

  // the snapshot holds every event before the cycle in which the request is seen
  always @(posedge clk) begin
    if (counter_accept) begin
      case (counter_index)
        3'd0: counter_snapshot <= counter[0].value;
        3'd1: counter_snapshot <= counter[1].value;
        3'd2: counter_snapshot <= counter[2].value;
        3'd3: counter_snapshot <= counter[3].value;
        default: counter_snapshot <= counter[4].value;
      endcase
    end
  end

endmodule
