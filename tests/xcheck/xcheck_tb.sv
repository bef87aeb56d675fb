`timescale 1ns/1ps

module xcheck_tb;

  localparam realtime DAC_PERIOD = 0.941ns;
  localparam realtime RX_PERIOD = 1.017ns;
  localparam realtime CFG_PERIOD = 10ns;

  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_CTRL = 16'h0001;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0002;
  localparam logic [15:0] ADDRESS_UNDERFLOW = 16'h0010;
  localparam logic [15:0] ADDRESS_SATURATE = 16'h0011;
  localparam logic [15:0] ADDRESS_DROOP = 16'h1000;
  localparam logic [15:0] ADDRESS_CELL_ERROR = 16'h2000;
  localparam logic [31:0] ID_VALUE = 32'h5246_4401;

  // Sample magnitudes lie between 600 and 1499 and every droop coefficient
  // is 5, so that each code lies in droop cells 7 and 8 and has a unary
  // count of 1 or 2. Those four droop words and cell-error words 0 to 3 are
  // written, and the stream reads no other word. Every live code selects a
  // cell, so the cell-error word that it reads reaches the lane.
  localparam int SMALLEST_SAMPLE = 600;
  localparam int SAMPLE_SPAN = 900;
  localparam logic [15:0] DROOP_COEFFICIENT = 16'd5;
  localparam logic [7:0] DROOP_WORDS [4] = '{8'h77, 8'h78, 8'h87, 8'h88};
  localparam int CELL_ERROR_WORDS = 4;
  localparam logic [31:0] ERROR_PATTERNS [4] = '{32'h0000_0000, 32'h1111_1111, 32'hFFFF_FFFF, 32'h1F1F_1F1F};

  localparam int PHASES = 5;
  localparam string PHASE_NAME [PHASES] = '{"both_resets", "table_writes", "live_stream", "dac_reset_alone", "cfg_reset_alone"};
  localparam realtime WATCHDOG = 200us;

  logic clk_dac = 1'b0;
  logic rst_dac_n = 1'b1;
  logic [63:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic clk_cfg = 1'b0;
  logic rst_cfg_n = 1'b1;
  logic cfg_req = 1'b0;
  logic cfg_we = 1'b0;
  logic [15:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  wire cfg_ack;
  wire cfg_err;
  wire [31:0] cfg_rdata;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;
  logic clk_rx = 1'b0;
  logic [255:0] rx_in = '0;
  wire [255:0] rx_out;
  wire [69:0] lane_ie_data;
  wire lane_ie_clk;
  wire [69:0] lane_io_data;
  wire lane_io_clk;
  wire [69:0] lane_qe_data;
  wire lane_qe_clk;
  wire [69:0] lane_qo_data;
  wire lane_qo_clk;

  rfdac dut (.*);

  always #(DAC_PERIOD / 2) clk_dac = ~clk_dac;
  always #(RX_PERIOD / 2) clk_rx = ~clk_rx;
  initial begin
    #3.7ns;
    forever #(CFG_PERIOD / 2) clk_cfg = ~clk_cfg;
  end

  // X and Z watch, counted by phase and by group of outputs
  localparam int GROUPS = 3;
  localparam string GROUP_NAME [GROUPS] = '{"lanes", "port", "rx"};

  int phase = 0;
  int checks [PHASES][GROUPS];
  int unknowns [PHASES];
  int live_codes [PHASES];
  int unknown_samples [string];
  bit lanes_watched = 1'b0;
  bit port_watched = 1'b0;
  bit rx_watched = 1'b0;
  bit scan_out_watched = !$test$plusargs("skip_scan_out");

  task automatic watch(input int group, input string name, input logic [255:0] value, input int width);
    checks[phase][group]++;
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if ($isunknown(value[bit_index])) begin
        unknowns[phase]++;
        if (!unknown_samples.exists(name)) begin
          unknown_samples[name] = 0;
          $display("xcheck: X in %s bit %0d (value %b) at %0.3f ns during %s", name, bit_index, value[bit_index], $realtime,
                   PHASE_NAME[phase]);
        end
        unknown_samples[name]++;
        break;
      end
    end
  endtask

  always @(negedge clk_dac) begin
    if (lanes_watched) begin
      watch(0, "lane_ie_data", lane_ie_data, 70);
      watch(0, "lane_io_data", lane_io_data, 70);
      watch(0, "lane_qe_data", lane_qe_data, 70);
      watch(0, "lane_qo_data", lane_qo_data, 70);
      watch(0, "lane_clk", {lane_qo_clk, lane_qe_clk, lane_io_clk, lane_ie_clk}, 4);
      if ((|lane_ie_data) === 1'b1 || (|lane_io_data) === 1'b1 || (|lane_qe_data) === 1'b1 || (|lane_qo_data) === 1'b1)
        live_codes[phase]++;
    end
  end

  always @(negedge clk_cfg) begin
    if (port_watched) begin
      watch(1, "cfg_ack", cfg_ack, 1);
      watch(1, "cfg_err", cfg_err, 1);
      watch(1, "cfg_rdata", cfg_rdata, 32);
    end
  end

  always @(negedge clk_rx) begin
    rx_in <= {8{$urandom}};
    if (rx_watched) begin
      watch(2, "rx_out", rx_out, 256);
      if (scan_out_watched)
        watch(2, "scan_out", scan_out, 16);
    end
  end

  // register port
  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] value, output logic error);
    int waited = 0;
    @(negedge clk_cfg);
    cfg_req = 1'b1;
    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = data;
    do begin
      @(negedge clk_cfg);
      waited++;
      if (waited > 400)
        $fatal(1, "xcheck: no cfg_ack for address %h", address);
    end while (cfg_ack !== 1'b1);
    value = cfg_rdata;
    error = cfg_err;
    @(negedge clk_cfg);
    cfg_req = 1'b0;
    cfg_we = 1'b0;
  endtask

  int port_errors = 0;

  task automatic port_error(input string message);
    port_errors++;
    $display("xcheck: port error: %s at %0.3f ns", message, $realtime);
  endtask

  task automatic write_word(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] value;
    logic error;
    access(1'b1, address, data, value, error);
    if (error !== 1'b0)
      port_error($sformatf("write of %h to %h ended with cfg_err %b", data, address, error));
  endtask

  task automatic read_word(input logic [15:0] address, output logic [31:0] value);
    logic error;
    access(1'b0, address, 32'd0, value, error);
    if (error !== 1'b0)
      port_error($sformatf("read of %h ended with cfg_err %b", address, error));
  endtask

  task automatic wait_muted();
    logic [31:0] status;
    for (int attempt = 0; attempt < 100; attempt++) begin
      read_word(ADDRESS_STATUS, status);
      if (status[1:0] === 2'b11)
        return;
    end
    $fatal(1, "xcheck: STATUS never showed muted and dac_ready");
  endtask

  task automatic write_tables();
    for (int lane = 0; lane < 4; lane++) begin
      for (int word = 0; word < 4; word++)
        for (int half = 0; half < 2; half++)
          write_word(ADDRESS_DROOP | (lane << 9) | (DROOP_WORDS[word] << 1) | half,
                     {DROOP_COEFFICIENT, DROOP_COEFFICIENT});
      for (int word = 0; word < CELL_ERROR_WORDS; word++)
        for (int chunk = 0; chunk < 8; chunk++)
          write_word(ADDRESS_CELL_ERROR | (lane << 9) | (word << 3) | chunk,
                     ERROR_PATTERNS[(word + chunk) % 4]);
    end
  endtask

  // stream of beats on clk_dac, with an underflow every 29th beat
  bit streaming = 1'b0;
  int beat = 0;

  function automatic logic [15:0] sample(int index);
    int magnitude = SMALLEST_SAMPLE + (index * 373) % SAMPLE_SPAN;
    return 16'((index + index / 3) % 2 != 0 ? -magnitude : magnitude);
  endfunction

  always @(negedge clk_dac) begin
    if (streaming) begin
      s_axis_tvalid <= beat % 29 != 28;
      s_axis_tdata <= {sample(4 * beat + 3), sample(4 * beat + 2), sample(4 * beat + 1), sample(4 * beat)};
      beat <= beat + 1;
    end else begin
      s_axis_tvalid <= 1'b0;
      s_axis_tdata <= '0;
    end
  end

  task automatic read_counters();
    logic [31:0] value;
    read_word(ADDRESS_UNDERFLOW, value);
    for (int lane = 0; lane < 4; lane++)
      read_word(ADDRESS_SATURATE + lane, value);
  endtask

  initial begin
    logic [31:0] value;
    logic error;

    // Powered up unknown, then both resets. The design's own assertions wait
    // until the reset has acted, because they read X before it.
    $assertoff;
    repeat (3) @(posedge clk_cfg);
    fork
      begin
        repeat (2) @(posedge clk_rx);
        rx_watched = 1'b1;
      end
    join_none
    @(negedge clk_dac);
    rst_dac_n = 1'b0;
    rst_cfg_n = 1'b0;
    fork
      begin
        repeat (2) @(posedge clk_dac);
        lanes_watched = 1'b1;
      end
      begin
        @(posedge clk_cfg);
        port_watched = 1'b1;
      end
    join
    repeat (2) @(posedge clk_dac);
    $asserton;
    repeat (8) @(negedge clk_cfg);
    rst_dac_n = 1'b1;
    rst_cfg_n = 1'b1;
    read_word(ADDRESS_ID, value);
    if (value !== ID_VALUE)
      port_error($sformatf("ID reads %h", value));
    wait_muted();

    phase = 1;
    write_tables();

    phase = 2;
    write_word(ADDRESS_CTRL, 32'd0);
    streaming = 1'b1;
    repeat (200) @(negedge clk_dac);
    read_counters();
    repeat (40) @(negedge clk_dac);

    phase = 3;
    @(negedge clk_dac);
    rst_dac_n = 1'b0;
    access(1'b0, ADDRESS_UNDERFLOW, 32'd0, value, error);
    repeat (10) @(negedge clk_dac);
    rst_dac_n = 1'b1;
    repeat (10) @(negedge clk_cfg);
    read_counters();
    repeat (200) @(negedge clk_dac);

    phase = 4;
    @(negedge clk_cfg);
    rst_cfg_n = 1'b0;
    repeat (6) @(negedge clk_cfg);
    rst_cfg_n = 1'b1;
    read_word(ADDRESS_ID, value);
    wait_muted();
    write_word(ADDRESS_CTRL, 32'd0);
    repeat (200) @(negedge clk_dac);
    read_counters();
    streaming = 1'b0;
    repeat (40) @(negedge clk_dac);

    begin
      automatic int total = 0;
      for (int index = 0; index < PHASES; index++) begin
        $display("xcheck: phase %s %s %0d %s %0d %s %0d live %0d unknown %0d", PHASE_NAME[index], GROUP_NAME[0],
                 checks[index][0], GROUP_NAME[1], checks[index][1], GROUP_NAME[2], checks[index][2], live_codes[index],
                 unknowns[index]);
        total += unknowns[index];
      end
      foreach (unknown_samples[name])
        $display("xcheck: signal %s unknown in %0d samples", name, unknown_samples[name]);
      $display("xcheck: %0d beats streamed, %0d samples with X or Z, %0d port errors", beat, total, port_errors);
      if (total != 0 || port_errors != 0)
        $error("XCHECK FAIL");
      else
        $display("XCHECK PASS");
    end
    $finish;
  end

  initial begin
    #(WATCHDOG);
    $fatal(1, "xcheck: watchdog at %0t", $time);
  end

endmodule
