module cfg_port (
  input clk,
  input reset,
  input cfg_req,
  input cfg_we,
  input [15:0] cfg_addr,
  input [31:0] cfg_wdata,
  output reg cfg_ack,
  output reg cfg_err,
  output reg [31:0] cfg_rdata,
  output reg cfg_mute,
  output reg table_request,
  output reg table_write,
  output reg [15:0] table_address,
  output reg [31:0] table_write_data,
  input table_acknowledge,
  input table_error,
  input [31:0] table_read_data,
  input [31:0] counter_snapshot,
  input dac_status_muted,
  input dac_status_ready
);

  localparam [31:0] IDENTIFIER = 32'h52464401;

  localparam [2:0] WAIT_IDLE = 3'd0;
  localparam [2:0] IDLE = 3'd1;
  localparam [2:0] LOCAL_ACCESS = 3'd2;
  localparam [2:0] LOCAL_ANSWER = 3'd3;
  localparam [2:0] REMOTE = 3'd4;
  localparam [2:0] ANSWER = 3'd5;

  // synchronizers from clk_dac
  wire acknowledge_sync;
  wire muted_sync;
  wire ready_sync;

  bit_synchronizer u_acknowledge_sync (
    .clk(clk),
    .d(table_acknowledge),
    .q(acknowledge_sync)
  );

  bit_synchronizer u_muted_sync (
    .clk(clk),
    .d(dac_status_muted),
    .q(muted_sync)
  );

  bit_synchronizer u_ready_sync (
    .clk(clk),
    .d(dac_status_ready),
    .q(ready_sync)
  );

  reg [2:0] state;

  // address map, decoded at the sampling edge
  wire address_id = cfg_addr == 16'h0000;
  wire address_ctrl = cfg_addr == 16'h0001;
  wire address_status = cfg_addr == 16'h0002;
  wire address_counter = cfg_addr >= 16'h0010 && cfg_addr <= 16'h0014;
  wire address_table = cfg_addr[15:11] == 5'b00010 || cfg_addr[15:11] == 5'b00100;
  wire address_remote = address_counter || address_table;
  wire address_mapped = address_id || address_ctrl || address_status || address_remote;
  wire read_only = address_id || address_status;
  wire refused = !address_mapped || (cfg_we && read_only) || (address_remote && !ready_sync);
  wire accept = state == IDLE && cfg_req;

  reg select_ctrl;
  reg select_status;
  reg select_counter;
  reg request_refused;

  wire [31:0] status_data = {30'd0, ready_sync, muted_sync};
  wire [31:0] local_data = select_ctrl ? {31'd0, cfg_mute} : (select_status ? status_data : IDENTIFIER);
  wire [31:0] remote_data = select_counter ? counter_snapshot : table_read_data;

  // held request
  always @(posedge clk) begin
    if (accept) begin
      table_write <= cfg_we;
      table_address <= cfg_addr;
      table_write_data <= cfg_wdata;
      select_ctrl <= address_ctrl;
      select_status <= address_status;
      select_counter <= address_counter;
      request_refused <= refused;
    end
  end

  // A remote request is raised on the sampling edge, so that a reset of clk_dac after that edge
  // meets it there and answers it with an error.
  always @(posedge clk) begin
    if (reset) begin
      state <= WAIT_IDLE;
      table_request <= 1'b0;
      cfg_ack <= 1'b0;
      cfg_err <= 1'b0;
      cfg_rdata <= 32'd0;
      cfg_mute <= 1'b1;
    end else begin
      cfg_ack <= 1'b0;
      cfg_err <= 1'b0;
      cfg_rdata <= 32'd0;
      case (state)
        WAIT_IDLE: begin
          if (!acknowledge_sync)
            state <= IDLE;
        end
        IDLE: begin
          if (accept && address_remote && !refused) begin
            state <= REMOTE;
            table_request <= !acknowledge_sync;
          end else if (accept) begin
            state <= LOCAL_ACCESS;
          end
        end
        LOCAL_ACCESS: begin
          state <= LOCAL_ANSWER;
          if (!request_refused && table_write && select_ctrl)
            cfg_mute <= table_write_data[0];
        end
        LOCAL_ANSWER: begin
          state <= ANSWER;
          cfg_ack <= 1'b1;
          cfg_err <= request_refused;
          if (!request_refused && !table_write)
            cfg_rdata <= local_data;
        end
        REMOTE: begin
          // a request waits for the acknowledge of the one before to fall
          if (!table_request && !acknowledge_sync)
            table_request <= 1'b1;
          if (table_request && acknowledge_sync) begin
            state <= ANSWER;
            table_request <= 1'b0;
            cfg_ack <= 1'b1;
            cfg_err <= table_error;
            if (!table_error && !table_write)
              cfg_rdata <= remote_data;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
