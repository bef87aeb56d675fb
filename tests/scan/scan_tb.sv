`timescale 1ns/1ps

module scan_tb;

  `include "scan_chains.svh"

  // Shift clocks near 10 ns and out of phase. Their periods differ, so that a
  // chain whose flops run on another clock than its own loses or repeats bits.
  localparam realtime PERIOD [CLOCK_COUNT] = '{10ns, 11ns, 13ns};
  localparam realtime PHASE [CLOCK_COUNT] = '{0ns, 3.3ns, 6.7ns};
  localparam string CLOCK_NAME [CLOCK_COUNT] = '{"clk_dac", "clk_rx", "clk_cfg"};
  // fewest compared bits for a measured length to count
  localparam int LEAST_WINDOW = 32;

  logic [CLOCK_COUNT-1:0] clock = '0;
  logic [CHAIN_COUNT-1:0] scan_in = '0;
  wire [CHAIN_COUNT-1:0] scan_out;

  logic sent [CHAIN_COUNT][SHIFT_CYCLES + 1];
  logic seen [CHAIN_COUNT][SHIFT_CYCLES + 1];
  bit [CLOCK_COUNT-1:0] finished = '0;

  rfdac dut (
    .clk_dac(clock[0]),
    .rst_dac_n(1'b1),
    .s_axis_tdata(64'd0),
    .s_axis_tvalid(1'b0),
    .clk_cfg(clock[2]),
    .rst_cfg_n(1'b1),
    .cfg_req(1'b0),
    .cfg_we(1'b0),
    .cfg_addr(16'd0),
    .cfg_wdata(32'd0),
    .cfg_ack(),
    .cfg_err(),
    .cfg_rdata(),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .clk_rx(clock[1]),
    .rx_in(256'd0),
    .rx_out(),
    .lane_ie_data(),
    .lane_ie_clk(),
    .lane_io_data(),
    .lane_io_clk(),
    .lane_qe_data(),
    .lane_qe_clk(),
    .lane_qo_data(),
    .lane_qo_clk()
  );

  // xorshift bits, a sequence for each chain
  bit [31:0] pattern_state [CHAIN_COUNT];

  function automatic bit next_bit(int chain);
    automatic bit [31:0] value = pattern_state[chain];
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    pattern_state[chain] = value;
    return value[0];
  endfunction

  // Each clock shifts on its own. Before rising edge n the output is read,
  // so seen[k][n] holds the bit after n shifts, and the next input bit is set.
  for (genvar domain = 0; domain < CLOCK_COUNT; domain++) begin : shift
    initial begin
      #(PHASE[domain]);
      for (int cycle = 0; cycle <= SHIFT_CYCLES; cycle++) begin
        #(PERIOD[domain] / 4);
        for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
          if (CHAIN_CLOCK[chain] == domain) begin
            seen[chain][cycle] = scan_out[chain];
            if (cycle < SHIFT_CYCLES) begin
              sent[chain][cycle] = next_bit(chain);
              scan_in[chain] = sent[chain][cycle];
            end
          end
        end
        if (cycle == SHIFT_CYCLES)
          break;
        #(PERIOD[domain] / 4) clock[domain] = 1'b1;
        #(PERIOD[domain] / 2) clock[domain] = 1'b0;
      end
      finished[domain] = 1'b1;
    end
  end

  // true when the output after every shift from delay on is the input that
  // many shifts before, inverted or not
  function automatic bit follows(int chain, int delay, bit inverted);
    for (int cycle = delay; cycle <= SHIFT_CYCLES; cycle++)
      if (seen[chain][cycle] !== (sent[chain][cycle - delay] ^ inverted))
        return 1'b0;
    return 1'b1;
  endfunction

  initial begin
    automatic int failures = 0;

    for (int chain = 0; chain < CHAIN_COUNT; chain++)
      pattern_state[chain] = 32'h9E3779B9 ^ (chain * 32'h01000193 + 1);
    wait (&finished);

    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      automatic int length = CHAIN_LENGTH[chain];
      automatic int measured = -1;
      automatic bit measured_inverted = 1'b0;
      automatic int first_known = -1;
      automatic int mismatches = 0;
      automatic int ones = 0;
      automatic int zeros = 0;
      automatic string verdict = "PASS";
      automatic string reason = "";

      for (int cycle = 0; cycle <= SHIFT_CYCLES; cycle++) begin
        if (first_known < 0 && !$isunknown(seen[chain][cycle]))
          first_known = cycle;
        if (cycle >= length) begin
          if (seen[chain][cycle] !== (sent[chain][cycle - length] ^ CHAIN_INVERTS[chain]))
            mismatches++;
          if (seen[chain][cycle] === 1'b1)
            ones++;
          if (seen[chain][cycle] === 1'b0)
            zeros++;
        end
      end

      for (int delay = 1; delay <= SHIFT_CYCLES - LEAST_WINDOW && measured < 0; delay++) begin
        if (follows(chain, delay, 1'b0)) begin
          measured = delay;
          measured_inverted = 1'b0;
        end else if (follows(chain, delay, 1'b1)) begin
          measured = delay;
          measured_inverted = 1'b1;
        end
      end

      if (ones == 0 || zeros == 0) begin
        verdict = "FAIL";
        reason = $sformatf("scan_out[%0d] is constant %s", chain, ones != 0 ? "1" : zeros != 0 ? "0" : "X");
      end else if (measured < 0) begin
        verdict = "FAIL";
        reason = $sformatf("scan_out[%0d] follows scan_in[%0d] after no number of shifts", chain, chain);
      end else if (measured != length) begin
        verdict = "FAIL";
        reason = $sformatf("%0d flops shift, the chain file lists %0d", measured, length);
      end else if (measured_inverted != CHAIN_INVERTS[chain]) begin
        verdict = "FAIL";
        reason = "the output has the wrong polarity";
      end else if (mismatches != 0) begin
        verdict = "FAIL";
        reason = $sformatf("%0d bits differ", mismatches);
      end

      $display("scan: chain %0d clock %s length %0d inverted %0d measured %0d first_known %0d compared %0d mismatches %0d %s%s",
               chain, CLOCK_NAME[CHAIN_CLOCK[chain]], length, CHAIN_INVERTS[chain], measured, first_known,
               SHIFT_CYCLES + 1 - length, mismatches, verdict, reason == "" ? "" : {": ", reason});
      if (verdict != "PASS")
        failures++;
    end

    $display("scan: %0d chains, %0d shifts, %0d passed, %0d failed", CHAIN_COUNT, SHIFT_CYCLES,
             CHAIN_COUNT - failures, failures);
    if (failures != 0)
      $error("SCAN FAIL");
    else
      $display("SCAN PASS");
    $finish;
  end

  // watchdog
  initial begin
    #(PERIOD[CLOCK_COUNT - 1] * (SHIFT_CYCLES + 10));
    $fatal(1, "scan: watchdog, the shift did not finish");
  end

endmodule
