module rfdac_tb;

  // figures of the specification
  localparam int LATENCY = 17;
  localparam logic [31:0] ID_VALUE = 32'h5246_4401;

  // allowances where the specification gives no figure
  localparam int MUTE_CYCLES = 20;
  localparam int UNMUTE_CYCLES = 40;
  localparam int UNDERFLOW_DELAY = 3;

  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_CTRL = 16'h0001;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0002;
  localparam logic [15:0] ADDRESS_UNDERFLOW = 16'h0010;
  localparam logic [15:0] ADDRESS_DROOP = 16'h1000;
  localparam logic [15:0] ADDRESS_CELL_ERROR = 16'h2000;

  // array sizes
  localparam int MAX_BEATS = 1 << 16;
  localparam int MAX_WRITES = 1 << 13;
  localparam int MAX_SEGMENTS = 256;
  localparam int RING = 1 << 16;
  localparam int HISTORY = 64;
  localparam int TABLE_ENTRIES = 4096;

  // clock timing in ns
  localparam real CFG_PERIOD = 10.0;
  localparam real RX_HIGH = 0.508;
  localparam real RX_LOW = 0.509;
  localparam real DAC_PHASE = 0.3;
  localparam real CFG_PHASE = 3.7;
  localparam real RX_PHASE = 0.55;
  localparam real GUARD = 0.02;
  localparam real DRIVE = 0.1;
  localparam real CFG_GUARD = 0.05;
  localparam real CFG_DRIVE = 1.0;

  // beat kinds
  localparam int KIND_NONE = 0;
  localparam int KIND_FILL = 1;
  localparam int KIND_SEGMENT = 2;
  localparam int KIND_TAIL = 3;

  logic clk_dac = 1'b0;
  logic rst_dac_n = 1'b0;
  logic [63:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic clk_cfg = 1'b0;
  logic rst_cfg_n = 1'b0;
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

  // failures
  string test_name = "";
  bit verbose = 1'b0;
  int error_count = 0;
  int rx_errors = 0;
  int clock_errors = 0;

  function automatic void finish_run();
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors in %s)", error_count, test_name);
    $finish;
  endfunction

  function automatic void fail(input string message);
    error_count++;
    if (error_count <= 8)
      $display("ERROR at %0.3f ns: %s", $realtime, message);
    if (error_count == 8) begin
      $display("stopping after %0d errors", error_count);
      finish_run();
    end
  endfunction

  function automatic void fail_now(input string message);
    error_count++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
    finish_run();
  endfunction

  function automatic int ring_slot(input longint index);
    return int'(index & (RING - 1));
  endfunction

  function automatic int history_slot(input longint index);
    return int'(index & (HISTORY - 1));
  endfunction

  function automatic logic [255:0] random_wide();
    logic [255:0] value;
    for (int word = 0; word < 8; word++)
      value[32 * word +: 32] = $urandom();
    return value;
  endfunction

  function automatic string pick(input bit condition, input string chosen, input string other);
    if (condition)
      return chosen;
    return other;
  endfunction

  // lane codes
  function automatic bit well_formed(input logic [69:0] code);
    return !(code[69] && code[68:0] == '0);
  endfunction

  function automatic string lane_name(input int lane);
    case (lane)
      0: return "ie";
      1: return "io";
      2: return "qe";
      default: return "qo";
    endcase
  endfunction

  function automatic void show_lanes(input logic [279:0] observed, input logic [279:0] wanted, input bit compare);
    for (int lane = 0; lane < 4; lane++) begin
      if (compare)
        $display("  lane %s observed %018h expected %018h%s", lane_name(lane), observed[70 * lane +: 70],
                 wanted[70 * lane +: 70], pick(observed[70 * lane +: 70] == wanted[70 * lane +: 70], "", "  differs"));
      else
        $display("  lane %s observed %018h", lane_name(lane), observed[70 * lane +: 70]);
    end
  endfunction

  // case data
  string case_name = "";
  logic [51:0] table_writes [MAX_WRITES];
  int write_count = 0;
  logic [283:0] idle_file [1];
  logic [279:0] idle_code = '0;
  logic [35:0] length_file [MAX_SEGMENTS];
  int segment_count = 0;
  int segment_lengths [MAX_SEGMENTS];
  logic [67:0] stimulus [MAX_BEATS];
  logic [283:0] expected [MAX_BEATS];
  logic [7:0] saturate [MAX_BEATS];
  int segment_number = 0;
  int segment_length = 0;
  logic [31:0] case_value [TABLE_ENTRIES];
  bit case_known [TABLE_ENTRIES];

  // table shadow
  localparam logic [1:0] SHADOW_UNKNOWN = 2'd0;
  localparam logic [1:0] SHADOW_KNOWN = 2'd1;
  localparam logic [1:0] SHADOW_EITHER = 2'd2;
  logic [31:0] shadow_value [TABLE_ENTRIES];
  logic [31:0] shadow_other [TABLE_ENTRIES];
  logic [1:0] shadow_state [TABLE_ENTRIES];

  // beat record, by the clk_dac edge that samples the beat
  bit beat_underflow [RING];
  logic [3:0] beat_saturate_low [RING];
  logic [3:0] beat_saturate_high [RING];
  bit beat_live_low [RING];
  bit beat_live_high [RING];
  int beat_kind [RING];
  int beat_index [RING];

  initial begin
    for (int index = 0; index < RING; index++) begin
      beat_underflow[index] = 1'b0;
      beat_saturate_low[index] = '0;
      beat_saturate_high[index] = '0;
      beat_live_low[index] = 1'b0;
      beat_live_high[index] = 1'b0;
      beat_kind[index] = KIND_NONE;
      beat_index[index] = 0;
    end
    for (int index = 0; index < TABLE_ENTRIES; index++) begin
      shadow_value[index] = '0;
      shadow_other[index] = '0;
      shadow_state[index] = SHADOW_UNKNOWN;
      case_value[index] = '0;
      case_known[index] = 1'b0;
    end
  end

  // clocks
  real dac_period = 0.941;
  longint dac_edges = 0;
  longint cfg_edges = 0;
  longint rx_edges = 0;
  real cfg_edge_time [HISTORY];
  longint cfg_edge_dac [HISTORY];
  bit cfg_edge_reset [HISTORY];
  bit cfg_edge_outstanding [HISTORY];
  logic [255:0] rx_history [4];

  initial begin
    for (int index = 0; index < HISTORY; index++) begin
      cfg_edge_time[index] = 0.0;
      cfg_edge_dac[index] = 0;
      cfg_edge_reset[index] = 1'b0;
      cfg_edge_outstanding[index] = 1'b0;
    end
  end

  // lane state
  typedef enum int {
    LANES_UNJUDGED,
    LANES_OPEN,
    LANES_RESET,
    LANES_ZERO,
    LANES_UNMUTING,
    LANES_LIVE,
    LANES_MUTING
  } lane_state_t;

  localparam longint JUDGE_NEVER = 64'h7FFF_FFFF_FFFF_FFFF;
  lane_state_t lane_state = LANES_UNJUDGED;
  longint lanes_judged_from = 0;
  bit reset_edge_pending = 1'b0;
  longint unmute_edge = 0;
  longint last_live_beat = 0;
  real live_seen_time = 0.0;
  longint mute_deadline = -1;
  int mute_countdown = 0;
  bit mute_confirmed = 1'b0;
  real mute_confirm_time = 0.0;
  bit ctrl_mute = 1'b1;

  // stream and segment
  bit stream_go = 1'b0;
  bit stream_running = 1'b0;
  int stream_position = 0;
  bit after_segment = 1'b0;
  bit tail_first = 1'b0;
  bit segment_active = 1'b0;
  longint segment_start = 0;
  bit latency_known = 1'b0;
  int latency = LATENCY;
  int segment_last_index = -1;
  longint segment_codes = 0;
  longint segment_first_launch = -1;
  longint segment_last_launch = -1;
  longint total_codes = 0;
  longint total_cycles = 0;

  // resets
  real dac_reset_time = 0.0;
  real dac_release_time = 0.0;
  longint dac_reset_edge = 0;
  real cfg_reset_time = 0.0;

  // counter 0 is UNDERFLOW and 1 to 4 are SATURATE of lanes ie, io, qe and qo
  longint clear_raise [5];
  longint clear_ack [5];

  initial begin
    for (int counter = 0; counter < 5; counter++) begin
      clear_raise[counter] = 0;
      clear_ack[counter] = 0;
    end
  end

  function automatic void set_live(input longint first, input longint last, input bit low, input bit high);
    longint start;
    start = first;
    if (last - start >= RING)
      start = last - RING + 1;
    for (longint beat = start; beat <= last; beat++) begin
      beat_live_low[ring_slot(beat)] = low;
      beat_live_high[ring_slot(beat)] = high;
    end
  endfunction

  function automatic void mark_live(input longint beat);
    longint start;
    if (beat <= last_live_beat)
      return;
    start = last_live_beat + 1;
    if (beat - start >= RING)
      start = beat - RING + 1;
    for (longint index = start; index <= beat; index++) begin
      beat_live_low[ring_slot(index)] = 1'b1;
      beat_live_high[ring_slot(index)] = 1'b1;
    end
    last_live_beat = beat;
  endfunction

  function automatic void confirm_mute(input longint beat);
    mute_confirmed = 1'b1;
    mute_confirm_time = $realtime;
    set_live(beat, dac_edges + 1, 1'b0, 1'b0);
  endfunction

  function automatic void lane_error(input longint launch, input logic [279:0] code, input string message);
    fail($sformatf("%s (lanes launched on clk_dac edge %0d)", message, launch));
    if (error_count <= 8)
      show_lanes(code, '0, 1'b0);
    lane_state = LANES_OPEN;
  endfunction

  function automatic void judge_segment(input longint launch, input longint beat, input logic [279:0] code,
                                        input bit zero, input bit muting);
    int index;
    logic [279:0] wanted;
    index = beat_index[ring_slot(beat)];
    wanted = expected[index][279:0];
    if (code == wanted) begin
      if (!zero || !muting)
        mark_live(beat);
      for (int lane = 0; lane < 4; lane++)
        if (code[70 * lane +: 70] == wanted[70 * lane +: 70])
          segment_codes++;
      if (segment_first_launch < 0)
        segment_first_launch = launch;
      segment_last_launch = launch;
      segment_last_index = index;
    end else if (zero && muting) begin
      confirm_mute(beat);
    end else begin
      fail($sformatf("segment %0d beat %0d of %s differs from the model (lanes launched on clk_dac edge %0d, %s %h)",
                     segment_number, index, case_name, launch, "saturation flags", saturate[index][3:0]));
      if (error_count <= 8)
        show_lanes(code, wanted, 1'b1);
      lane_state = LANES_OPEN;
    end
  endfunction

  function automatic void judge_live(input longint launch, input logic [279:0] code, input bit zero);
    bit muting;
    longint beat;
    muting = lane_state == LANES_MUTING;
    if (muting && mute_confirmed) begin
      if (!zero)
        lane_error(launch, code, "lanes left the zero code after the mute took effect");
      return;
    end
    if (muting && mute_deadline >= 0 && launch >= mute_deadline) begin
      if (!zero)
        lane_error(launch, code, $sformatf("lanes not at the zero code %0d clk_dac cycles after the mute was acknowledged",
                                           MUTE_CYCLES));
      else
        confirm_mute(launch - latency);
      return;
    end
    if (segment_active && !latency_known && launch >= segment_start) begin
      if (code == idle_code)
        return;
      if (zero) begin
        if (muting)
          confirm_mute(launch - latency);
        else
          lane_error(launch, code, "zero code on every lane while the chain is live");
        return;
      end
      latency = int'(launch - segment_start);
      latency_known = 1'b1;
      $display("FIGURE latency_cycles %0d", latency);
      if (latency != LATENCY)
        fail($sformatf("latency is %0d clk_dac cycles, not %0d", latency, LATENCY));
    end
    beat = launch - latency;
    case (beat_kind[ring_slot(beat)])
      KIND_FILL: begin
        if (code == idle_code)
          mark_live(beat);
        else if (zero && muting)
          confirm_mute(beat);
        else
          lane_error(launch, code, "a zero-fill beat after unmute did not give the idle code");
      end
      KIND_SEGMENT: judge_segment(launch, beat, code, zero, muting);
      KIND_TAIL: begin
        if (!zero)
          mark_live(beat);
        else if (muting)
          confirm_mute(beat);
        else
          lane_error(launch, code, "zero code on every lane while the chain is live");
      end
      default: lane_error(launch, code, "no beat was recorded for this edge");
    endcase
  endfunction

  function automatic void judge_lanes(input longint launch, input logic [279:0] code);
    bit zero;
    longint beat;
    zero = code == '0;
    if (lane_state == LANES_UNJUDGED || lane_state == LANES_OPEN || launch < lanes_judged_from)
      return;
    case (lane_state)
      LANES_RESET: begin
        if (!zero)
          lane_error(launch, code, "lanes not at the zero code from the second clk_dac edge after rst_dac_n fell");
      end
      LANES_ZERO: begin
        if (!zero)
          lane_error(launch, code, "lanes not at the zero code while muted");
      end
      LANES_UNMUTING: begin
        if (zero)
          return;
        if (code != idle_code) begin
          lane_error(launch, code, "the first live code after unmute is not the idle code");
          if (error_count <= 8)
            show_lanes(code, idle_code, 1'b1);
          return;
        end
        beat = launch - latency;
        set_live(unmute_edge, beat - 1, 1'b0, 1'b0);
        set_live(beat, dac_edges + 1, 1'b1, 1'b1);
        last_live_beat = beat;
        live_seen_time = $realtime;
        lane_state = LANES_LIVE;
      end
      default: judge_live(launch, code, zero);
    endcase
  endfunction

  function automatic void dac_observe();
    logic [279:0] code;
    code = {lane_qo_data, lane_qe_data, lane_io_data, lane_ie_data};
    if (lane_state != LANES_UNJUDGED) begin
      if ({lane_qo_clk, lane_qe_clk, lane_io_clk, lane_ie_clk} != 4'b1111) begin
        if (clock_errors == 0)
          fail("a lane clock is not the inverse of clk_dac while clk_dac is low");
        clock_errors++;
      end
      for (int lane = 0; lane < 4; lane++)
        if (!well_formed(code[70 * lane +: 70]))
          fail($sformatf("lane %s shows a negative zero %018h", lane_name(lane), code[70 * lane +: 70]));
    end
    judge_lanes(dac_edges, code);
  endfunction

  function automatic void dac_drive();
    longint beat;
    int slot;
    beat = dac_edges + 1;
    slot = ring_slot(beat);
    if (lane_state != LANES_UNJUDGED && {lane_qo_clk, lane_qe_clk, lane_io_clk, lane_ie_clk} != 4'b0000) begin
      if (clock_errors == 0)
        fail("a lane clock is not the inverse of clk_dac while clk_dac is high");
      clock_errors++;
    end
    if (stream_go) begin
      stream_go = 1'b0;
      stream_running = 1'b1;
      stream_position = 0;
      segment_active = 1'b1;
      segment_start = beat;
      latency_known = 1'b0;
      segment_last_index = -1;
      segment_codes = 0;
      segment_first_launch = -1;
      segment_last_launch = -1;
    end
    if (stream_running) begin
      s_axis_tvalid = stimulus[stream_position][64];
      s_axis_tdata = stimulus[stream_position][63:0];
      beat_kind[slot] = KIND_SEGMENT;
      beat_index[slot] = stream_position;
      beat_underflow[slot] = !stimulus[stream_position][64];
      beat_saturate_low[slot] = saturate[stream_position][3:0];
      beat_saturate_high[slot] = saturate[stream_position][3:0];
      stream_position++;
      if (stream_position == segment_length) begin
        stream_running = 1'b0;
        after_segment = 1'b1;
        tail_first = 1'b1;
      end
    end else begin
      // data of an underflow beat must be ignored
      s_axis_tvalid = 1'b0;
      s_axis_tdata = {$urandom(), $urandom()};
      beat_kind[slot] = after_segment ? KIND_TAIL : KIND_FILL;
      beat_index[slot] = 0;
      beat_underflow[slot] = 1'b1;
      beat_saturate_low[slot] = 4'b0000;
      // only the even lanes of the first beat after a segment can clip
      beat_saturate_high[slot] = after_segment && tail_first ? 4'b0101 : 4'b0000;
      tail_first = 1'b0;
    end
    case (lane_state)
      LANES_LIVE: begin
        beat_live_low[slot] = 1'b1;
        beat_live_high[slot] = 1'b1;
      end
      LANES_UNMUTING, LANES_OPEN: begin
        beat_live_low[slot] = 1'b0;
        beat_live_high[slot] = 1'b1;
      end
      LANES_MUTING: begin
        beat_live_low[slot] = 1'b0;
        beat_live_high[slot] = !mute_confirmed;
      end
      default: begin
        beat_live_low[slot] = 1'b0;
        beat_live_high[slot] = 1'b0;
      end
    endcase
  endfunction

  initial begin : dac_clock
    real high_time;
    real low_time;
    if (!$value$plusargs("period_ns=%f", dac_period))
      dac_period = 0.941;
    high_time = $floor(dac_period * 500.0) / 1000.0;
    low_time = dac_period - high_time;
    beat_kind[ring_slot(1)] = KIND_FILL;
    #(DAC_PHASE - GUARD);
    forever begin
      dac_observe();
      #(GUARD);
      clk_dac = 1'b1;
      dac_edges++;
      // an edge at the very time rst_dac_n falls may or may not see it
      if (reset_edge_pending && $realtime > dac_reset_time) begin
        lanes_judged_from = dac_edges + 1;
        reset_edge_pending = 1'b0;
      end
      #(DRIVE);
      dac_drive();
      #(high_time - DRIVE);
      clk_dac = 1'b0;
      #(low_time - GUARD);
    end
  end

  // register port observer
  bit cfg_judged = 1'b0;
  bit cfg_outstanding = 1'b0;
  bit previous_ack = 1'b0;
  bit seen_ack = 1'b0;
  bit seen_err = 1'b0;
  logic [31:0] seen_rdata = '0;
  longint seen_launch = 0;

  function automatic void cfg_observe();
    bit ack;
    bit err;
    logic [31:0] rdata;
    ack = cfg_ack;
    err = cfg_err;
    rdata = cfg_rdata;
    seen_ack = 1'b0;
    if (!cfg_judged) begin
      previous_ack = 1'b0;
      return;
    end
    if (cfg_edge_reset[history_slot(cfg_edges)] && (ack || err || rdata != '0))
      fail($sformatf("register port output launched while rst_cfg_n was low (ack %b err %b rdata %08h)", ack, err, rdata));
    if (!ack && (err || rdata != '0))
      fail($sformatf("cfg_err or cfg_rdata not zero outside cfg_ack (err %b rdata %08h)", err, rdata));
    if (ack && previous_ack)
      fail("cfg_ack high for more than one clk_cfg cycle");
    if (ack && !cfg_edge_outstanding[history_slot(cfg_edges)])
      fail("cfg_ack without a request");
    if (ack)
      cfg_outstanding = 1'b0;
    previous_ack = ack;
    seen_ack = ack;
    seen_err = err;
    seen_rdata = rdata;
    seen_launch = cfg_edges;
  endfunction

  initial begin : cfg_clock
    #(CFG_PHASE - CFG_GUARD);
    forever begin
      cfg_observe();
      #(CFG_GUARD);
      clk_cfg = 1'b1;
      cfg_edges++;
      cfg_edge_time[history_slot(cfg_edges)] = $realtime;
      cfg_edge_dac[history_slot(cfg_edges)] = dac_edges;
      cfg_edge_reset[history_slot(cfg_edges)] = !rst_cfg_n && $realtime > cfg_reset_time;
      cfg_edge_outstanding[history_slot(cfg_edges)] = cfg_outstanding;
      if (!rst_cfg_n)
        cfg_judged = 1'b1;
      if (mute_countdown > 0) begin
        mute_countdown--;
        if (mute_countdown == 0)
          mute_deadline = dac_edges + MUTE_CYCLES;
      end
      #(CFG_PERIOD / 2.0);
      clk_cfg = 1'b0;
      #(CFG_PERIOD / 2.0 - CFG_GUARD);
    end
  end

  // RX pass-through, checked on every clk_rx edge
  initial begin : rx_clock
    rx_in = random_wide();
    rx_history[1] = rx_in;
    #(RX_PHASE - GUARD);
    forever begin
      if (rx_edges >= 2 && rx_out != rx_history[int'((rx_edges - 1) & 3)]) begin
        if (rx_errors < 3)
          fail($sformatf("rx_out on clk_rx edge %0d is not rx_in of two edges before", rx_edges));
        rx_errors++;
      end
      #(GUARD);
      clk_rx = 1'b1;
      rx_edges++;
      #(DRIVE);
      rx_in = random_wide();
      rx_history[int'((rx_edges + 1) & 3)] = rx_in;
      #(RX_HIGH - DRIVE);
      clk_rx = 1'b0;
      #(RX_LOW - GUARD);
    end
  end

  // watchdog
  real watchdog_ns = 3000000.0;

  initial begin : watchdog
    forever begin
      #(1000.0);
      if ($realtime > watchdog_ns)
        fail_now("watchdog: the run did not finish in time");
    end
  end

  // register port requester
  bit cfg_chained = 1'b0;
  bit cfg_abort = 1'b0;
  bit first_after_cfg_reset = 1'b0;
  bit relaxed_timing = 1'b0;
  bit access_error = 1'b0;
  logic [31:0] access_data = '0;
  logic [31:0] last_write_data = '0;
  bit access_aborted = 1'b0;
  real access_raise_time = 0.0;
  real access_ack_time = 0.0;
  longint access_raise_dac = 0;
  longint access_ack_dac = 0;
  longint access_raise_edge = 0;
  longint access_ack_edge = 0;

  function automatic bit cfg_register(input logic [15:0] address);
    return address == ADDRESS_ID || address == ADDRESS_CTRL || address == ADDRESS_STATUS;
  endfunction

  function automatic bit table_address(input logic [15:0] address);
    return address[15:11] == 5'b00010 || address[15:11] == 5'b00100;
  endfunction

  function automatic void check_access_timing(input logic [15:0] address, input bit strict);
    longint edges;
    real sample_time;
    real bound;
    edges = access_ack_edge - access_raise_edge - 1;
    sample_time = access_raise_time - CFG_DRIVE + CFG_PERIOD;
    if (edges < 2)
      fail($sformatf("access to 0x%04h acknowledged %0d clk_cfg edges after the sampling edge", address, edges));
    if (cfg_register(address)) begin
      if (strict && edges != 2)
        fail($sformatf("register 0x%04h acknowledged %0d clk_cfg edges after the sampling edge, not 2", address, edges));
    end else begin
      bound = 6.0 * CFG_PERIOD + 12.0 * dac_period;
      if (!strict)
        bound = 2.0 * bound;
      if (access_ack_time - sample_time > bound + 0.001)
        fail($sformatf("access to 0x%04h took %0.1f ns from the sampling edge, more than %0.1f ns", address,
                       access_ack_time - sample_time, bound));
    end
  endfunction

  // one process drives the port, so callers share a single copy of the protocol
  bit request_pending = 1'b0;
  bit request_done = 1'b0;
  bit request_write = 1'b0;
  logic [15:0] request_address = '0;
  logic [31:0] request_data = '0;
  bit request_chain = 1'b0;

  task automatic cfg_access(input bit write, input logic [15:0] address, input logic [31:0] data, input bit chain);
    request_write = write;
    request_address = address;
    request_data = data;
    request_chain = chain;
    request_done = 1'b0;
    request_pending = 1'b1;
    wait (request_done);
  endtask

  initial begin : port_driver
    int waited;
    bit strict;
    bit waiting;
    forever begin
      wait (request_pending);
      request_pending = 1'b0;
      if (!cfg_chained) begin
        @(posedge clk_cfg);
        #(CFG_DRIVE);
      end
      strict = !relaxed_timing && !first_after_cfg_reset;
      cfg_chained = 1'b0;
      first_after_cfg_reset = 1'b0;
      cfg_req = 1'b1;
      cfg_we = request_write;
      cfg_addr = request_address;
      cfg_wdata = request_write ? request_data : $urandom();
      last_write_data = request_data;
      cfg_abort = 1'b0;
      cfg_outstanding = 1'b1;
      access_aborted = 1'b0;
      access_error = 1'b0;
      access_data = '0;
      access_raise_time = $realtime;
      access_raise_dac = dac_edges;
      access_raise_edge = cfg_edges;
      waited = 0;
      waiting = 1'b1;
      while (waiting) begin
        @(posedge clk_cfg);
        // an acknowledge launched just before rst_cfg_n fell still counts
        if (seen_ack && seen_launch > access_raise_edge) begin
          waiting = 1'b0;
        end else if (cfg_abort) begin
          if (verbose)
            $display("%0.3f ns: %s 0x%04h raised %0.3f ns dropped by rst_cfg_n", $realtime,
                     pick(request_write, "write", "read"), request_address, access_raise_time);
          access_aborted = 1'b1;
          waiting = 1'b0;
        end else begin
          waited++;
          if (waited > 400) begin
            fail($sformatf("no cfg_ack for the %s of 0x%04h", pick(request_write, "write", "read"), request_address));
            cfg_req = 1'b0;
            cfg_outstanding = 1'b0;
            access_aborted = 1'b1;
            waiting = 1'b0;
          end
        end
      end
      if (!access_aborted) begin
        access_error = seen_err;
        access_data = seen_rdata;
        access_ack_edge = seen_launch;
        access_ack_time = cfg_edge_time[history_slot(seen_launch)];
        access_ack_dac = cfg_edge_dac[history_slot(seen_launch)];
        check_access_timing(request_address, strict);
        if (verbose)
          $display("%0.3f ns: %s 0x%04h %08h raised %0.3f ns, err %b rdata %08h", $realtime,
                   pick(request_write, "write", "read"), request_address, request_data, access_raise_time,
                   access_error, access_data);
        if (request_write && access_data != '0)
          fail($sformatf("cfg_rdata %08h with the acknowledge of a write to 0x%04h", access_data, request_address));
        if (access_error && access_data != '0)
          fail($sformatf("cfg_rdata %08h with an error on 0x%04h", access_data, request_address));
        #(CFG_DRIVE);
        if (request_chain) begin
          cfg_chained = 1'b1;
        end else begin
          // fields are free while cfg_req is low
          cfg_req = 1'b0;
          cfg_we = 1'($urandom());
          cfg_addr = 16'($urandom());
          cfg_wdata = $urandom();
        end
      end
      request_done = 1'b1;
    end
  end

  task automatic write_register(input logic [15:0] address, input logic [31:0] data, input bit expect_error);
    cfg_access(1'b1, address, data, 1'b0);
    if (!access_aborted && access_error != expect_error)
      fail($sformatf("write of %08h to 0x%04h gave cfg_err %b, expected %b", data, address, access_error, expect_error));
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] value);
    cfg_access(1'b0, address, '0, 1'b0);
    if (!access_aborted && access_error)
      fail($sformatf("read of 0x%04h gave cfg_err", address));
    value = access_data;
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] wanted);
    logic [31:0] value;
    read_register(address, value);
    if (!access_aborted && !access_error && value != wanted)
      fail($sformatf("register 0x%04h reads %08h, expected %08h", address, value, wanted));
  endtask

  task automatic expect_error(input bit write, input logic [15:0] address);
    cfg_access(write, address, $urandom(), 1'b0);
    if (!access_aborted && !access_error)
      fail($sformatf("%s of 0x%04h completed without cfg_err", pick(write, "write", "read"), address));
  endtask

  // tables
  function automatic int table_slot(input logic [15:0] address);
    return address[13] ? 2048 + int'(address[10:0]) : int'(address[10:0]);
  endfunction

  function automatic logic [15:0] word_base(input logic [15:0] address);
    return address[13] ? {address[15:3], 3'b000} : {address[15:1], 1'b0};
  endfunction

  function automatic int word_parts(input logic [15:0] address);
    return address[13] ? 8 : 2;
  endfunction

  function automatic void shadow_learn(input logic [15:0] address, input logic [31:0] value);
    int slot;
    slot = table_slot(address);
    case (shadow_state[slot])
      SHADOW_KNOWN: begin
        if (value != shadow_value[slot])
          fail($sformatf("table 0x%04h reads %08h, expected %08h", address, value, shadow_value[slot]));
      end
      SHADOW_EITHER: begin
        if (value != shadow_value[slot] && value != shadow_other[slot])
          fail($sformatf("table 0x%04h reads %08h, expected the old %08h or the new %08h", address, value,
                         shadow_value[slot], shadow_other[slot]));
      end
      default: ;
    endcase
    shadow_value[slot] = value;
    shadow_state[slot] = SHADOW_KNOWN;
  endfunction

  function automatic void shadow_either(input logic [15:0] address, input logic [31:0] value);
    int slot;
    slot = table_slot(address);
    if (shadow_state[slot] == SHADOW_KNOWN && shadow_value[slot] != value) begin
      shadow_other[slot] = value;
      shadow_state[slot] = SHADOW_EITHER;
    end else if (shadow_state[slot] != SHADOW_KNOWN) begin
      shadow_state[slot] = SHADOW_UNKNOWN;
    end
  endfunction

  function automatic void shadow_set(input logic [15:0] address, input logic [31:0] value);
    shadow_value[table_slot(address)] = value;
    shadow_state[table_slot(address)] = SHADOW_KNOWN;
  endfunction

  task automatic table_write(input logic [15:0] address, input logic [31:0] value, input bit chain);
    cfg_access(1'b1, address, value, chain);
    if (access_error)
      fail($sformatf("table write of %08h to 0x%04h gave cfg_err", value, address));
    else
      shadow_set(address, value);
  endtask

  task automatic table_check(input logic [15:0] address);
    cfg_access(1'b0, address, '0, 1'b0);
    if (access_error)
      fail($sformatf("table read of 0x%04h gave cfg_err", address));
    else
      shadow_learn(address, access_data);
  endtask

  task automatic word_check(input logic [15:0] address);
    logic [15:0] base;
    base = word_base(address);
    for (int part = 0; part < word_parts(address); part++)
      table_check(base + 16'(part));
  endtask

  task automatic write_tables(input bit chain_last);
    logic [15:0] address;
    for (int index = 0; index < write_count; index++) begin
      address = table_writes[index][47:32];
      table_write(address, table_writes[index][31:0], index < write_count - 1 || chain_last);
    end
  endtask

  task automatic restore_word(input logic [15:0] address);
    logic [15:0] base;
    base = word_base(address);
    for (int part = 0; part < word_parts(address); part++)
      if (case_known[table_slot(base + 16'(part))])
        table_write(base + 16'(part), case_value[table_slot(base + 16'(part))], 1'b0);
  endtask

  // counters
  function automatic logic [15:0] counter_address(input int counter);
    return ADDRESS_UNDERFLOW + 16'(counter);
  endfunction

  function automatic string counter_name(input int counter);
    return pick(counter == 0, "UNDERFLOW", {"SATURATE ", lane_name(counter - 1)});
  endfunction

  // a beat's event lands at most its delay after the edge that samples it,
  // and a snapshot holds the events before the cycle in which clk_dac sees
  // the request. the bounds take the earliest and latest cycles in which
  // clk_dac can have seen the clear and the read.
  function automatic void counter_bounds(input int counter, input longint read_raise, input longint read_ack,
                                         output longint low, output longint high);
    longint delay;
    longint first;
    longint last;
    int slot;
    bit event_low;
    bit event_high;
    delay = counter == 0 ? UNDERFLOW_DELAY : LATENCY;
    first = clear_raise[counter] + 1 - delay;
    last = read_ack - 1;
    low = 0;
    high = 0;
    if (first < 1)
      first = 1;
    if (last - first >= RING - 64)
      fail_now($sformatf("counter window of %0d beats is longer than the bench keeps", last - first));
    for (longint beat = first; beat <= last; beat++) begin
      slot = ring_slot(beat);
      if (counter == 0) begin
        event_low = beat_live_low[slot] && beat_underflow[slot];
        event_high = beat_live_high[slot] && beat_underflow[slot];
      end else begin
        event_low = beat_live_low[slot] && beat_saturate_low[slot][counter - 1];
        event_high = beat_live_high[slot] && beat_saturate_high[slot][counter - 1];
      end
      if (event_low && beat >= clear_ack[counter] && beat + delay <= read_raise)
        low++;
      if (event_high)
        high++;
    end
  endfunction

  task automatic clear_counter(input int counter);
    cfg_access(1'b1, counter_address(counter), $urandom(), 1'b0);
    if (access_error)
      fail($sformatf("clear of %s gave cfg_err", counter_name(counter)));
    clear_raise[counter] = access_raise_dac;
    clear_ack[counter] = access_ack_dac;
  endtask

  task automatic clear_counters();
    for (int counter = 0; counter < 5; counter++)
      clear_counter(counter);
  endtask

  task automatic check_counter(input int counter, output longint value);
    longint low;
    longint high;
    cfg_access(1'b0, counter_address(counter), '0, 1'b0);
    value = access_data;
    if (access_aborted)
      return;
    if (access_error) begin
      fail($sformatf("read of %s gave cfg_err", counter_name(counter)));
      return;
    end
    counter_bounds(counter, access_raise_dac, access_ack_dac, low, high);
    if (value < low || value > high)
      fail($sformatf("%s reads %0d, outside the %0d to %0d events that the bench counted", counter_name(counter),
                     value, low, high));
  endtask

  task automatic check_counters(output longint values [5]);
    for (int counter = 0; counter < 5; counter++)
      check_counter(counter, values[counter]);
  endtask

  // case files, whose unread lines keep a marker in the spare top bits
  task automatic load_case(input string name);
    string folder;
    logic [15:0] address;
    real budget;
    folder = {"tests/cases/", name, "/"};
    case_name = name;
    for (int index = 0; index < MAX_WRITES; index++)
      table_writes[index] = {4'hF, 48'h0};
    $readmemh({folder, "writes.hex"}, table_writes);
    write_count = 0;
    while (write_count < MAX_WRITES && table_writes[write_count][51:48] == 4'h0)
      write_count++;
    if (write_count == 0)
      fail_now($sformatf("cannot read %swrites.hex", folder));
    for (int index = write_count; index < MAX_WRITES; index++)
      if (table_writes[index][51:48] != 4'hF)
        fail_now($sformatf("%swrites.hex entry %0d is malformed", folder, index));
    for (int index = 0; index < TABLE_ENTRIES; index++)
      case_known[index] = 1'b0;
    for (int index = 0; index < write_count; index++) begin
      address = table_writes[index][47:32];
      if (!table_address(address))
        fail_now($sformatf("%swrites.hex writes 0x%04h, which is not a table address", folder, address));
      case_value[table_slot(address)] = table_writes[index][31:0];
      case_known[table_slot(address)] = 1'b1;
    end
    idle_file[0] = {4'hF, 280'h0};
    $readmemh({folder, "idle.hex"}, idle_file);
    if (idle_file[0][283:280] != 4'h0)
      fail_now($sformatf("cannot read %sidle.hex", folder));
    idle_code = idle_file[0][279:0];
    for (int lane = 0; lane < 4; lane++)
      if (idle_code[70 * lane +: 63] != '0 || idle_code[70 * lane + 63 +: 6] == '0)
        fail_now($sformatf("%sidle.hex: lane %s is not a nonzero code without unary cells", folder, lane_name(lane)));
    for (int index = 0; index < MAX_SEGMENTS; index++)
      length_file[index] = {4'hF, 32'h0};
    $readmemh({folder, "length.hex"}, length_file);
    segment_count = 0;
    budget = 300000.0 + 200.0 * real'(write_count);
    while (segment_count < MAX_SEGMENTS && length_file[segment_count][35:32] == 4'h0) begin
      segment_lengths[segment_count] = int'(length_file[segment_count][31:0]);
      if (segment_lengths[segment_count] < 1 || segment_lengths[segment_count] >= MAX_BEATS)
        fail_now($sformatf("%slength.hex: segment %0d has %0d beats", folder, segment_count,
                           segment_lengths[segment_count]));
      budget += 4.0 * dac_period * real'(segment_lengths[segment_count]);
      segment_count++;
    end
    if (segment_count == 0)
      fail_now($sformatf("cannot read %slength.hex", folder));
    watchdog_ns = $realtime + budget;
    $display("case %s: %0d table writes, %0d segments", name, write_count, segment_count);
  endtask

  task automatic load_segment(input int number);
    string folder;
    string suffix;
    folder = {"tests/cases/", case_name, "/"};
    suffix = $sformatf("_%0d.hex", number);
    if (number >= segment_count)
      fail_now($sformatf("case %s has no segment %0d", case_name, number));
    segment_number = number;
    segment_length = segment_lengths[number];
    for (int index = 0; index <= segment_length && index < MAX_BEATS; index++) begin
      stimulus[index] = {4'hF, 64'h0};
      expected[index] = {4'hF, 280'h0};
      saturate[index] = 8'hF0;
    end
    $readmemh({folder, "stimulus", suffix}, stimulus);
    $readmemh({folder, "expected", suffix}, expected);
    $readmemh({folder, "saturate", suffix}, saturate);
    for (int index = 0; index < segment_length; index++)
      if (stimulus[index][67:65] != 3'b000 || expected[index][283:280] != 4'h0 || saturate[index][7:4] != 4'h0)
        fail_now($sformatf("segment %0d of %s: entry %0d of a file is missing or malformed", number, case_name, index));
    if (segment_length < MAX_BEATS - 1 && (stimulus[segment_length][67:65] == 3'b000
        || expected[segment_length][283:280] == 4'h0 || saturate[segment_length][7:4] == 4'h0))
      fail_now($sformatf("segment %0d of %s has more lines than length.hex gives", number, case_name));
    if (expected[0][279:0] == idle_code)
      fail_now($sformatf("segment %0d of %s starts with the idle code", number, case_name));
  endtask

  function automatic int saturation_sum(input int lane, input int beats);
    int sum;
    sum = 0;
    for (int index = 0; index < beats; index++)
      sum += int'(saturate[index][lane]);
    return sum;
  endfunction

  // resets
  function automatic void dac_reset_assert();
    if (verbose)
      $display("%0.3f ns: rst_dac_n falls", $realtime);
    rst_dac_n = 1'b0;
    dac_reset_time = $realtime;
    dac_reset_edge = dac_edges;
    lanes_judged_from = JUDGE_NEVER;
    reset_edge_pending = 1'b1;
    lane_state = LANES_RESET;
    segment_active = 1'b0;
    mute_countdown = 0;
  endfunction

  function automatic void dac_reset_release();
    if (verbose)
      $display("%0.3f ns: rst_dac_n rises", $realtime);
    rst_dac_n = 1'b1;
    dac_release_time = $realtime;
    after_segment = 1'b0;
    unmute_edge = dac_edges;
    lane_state = ctrl_mute ? LANES_ZERO : LANES_UNMUTING;
    for (int counter = 0; counter < 5; counter++) begin
      clear_raise[counter] = dac_reset_edge;
      clear_ack[counter] = dac_edges + 4;
    end
  endfunction

  function automatic void cfg_reset_assert();
    if (verbose)
      $display("%0.3f ns: rst_cfg_n falls", $realtime);
    rst_cfg_n = 1'b0;
    cfg_reset_time = $realtime;
    // the requester shares the reset, so it drops its request
    cfg_abort = 1'b1;
    cfg_req = 1'b0;
    cfg_outstanding = 1'b0;
    cfg_chained = 1'b0;
    ctrl_mute = 1'b1;
    if (lane_state == LANES_LIVE || lane_state == LANES_UNMUTING) begin
      lane_state = LANES_MUTING;
      mute_confirmed = 1'b0;
      mute_deadline = -1;
      mute_countdown = 2;
    end
  endfunction

  function automatic void cfg_reset_release();
    if (verbose)
      $display("%0.3f ns: rst_cfg_n rises", $realtime);
    rst_cfg_n = 1'b1;
    first_after_cfg_reset = 1'b1;
  endfunction

  task automatic wait_dac_ready();
    logic [31:0] value;
    int reads;
    reads = 0;
    while (1) begin
      read_register(ADDRESS_STATUS, value);
      if (value[1])
        break;
      if (access_raise_time > dac_release_time + 3.0 * dac_period + 3.0 * CFG_PERIOD) begin
        fail("STATUS.dac_ready still 0 more than 3 clk_dac and 3 clk_cfg cycles after rst_dac_n rose");
        break;
      end
      reads++;
      if (reads > 20)
        break;
    end
  endtask

  task automatic wait_status_muted();
    logic [31:0] value;
    real since;
    int reads;
    since = mute_confirmed ? mute_confirm_time : $realtime;
    reads = 0;
    while (1) begin
      read_register(ADDRESS_STATUS, value);
      if (value[31:2] != '0)
        fail($sformatf("STATUS reads %08h, bits 31:2 are not zero", value));
      if (value[1:0] == 2'b11)
        break;
      reads++;
      if (access_raise_time > since + 5.0 * CFG_PERIOD || reads > 20) begin
        fail($sformatf("STATUS reads %08h after the lanes reached the zero code", value));
        break;
      end
    end
  endtask

  task automatic check_status_live();
    while ($realtime < live_seen_time + 4.0 * CFG_PERIOD)
      @(posedge clk_cfg);
    expect_register(ADDRESS_STATUS, 32'h0000_0002);
  endtask

  task automatic power_up();
    // both resets are low from time zero
    #(1.3);
    dac_reset_assert();
    repeat (4)
      @(posedge clk_cfg);
    #(3.1);
    dac_reset_release();
    @(posedge clk_cfg);
    #(6.3);
    cfg_reset_release();
    wait_dac_ready();
    expect_register(ADDRESS_ID, ID_VALUE);
    expect_register(ADDRESS_CTRL, 32'h0000_0001);
    expect_register(ADDRESS_STATUS, 32'h0000_0003);
  endtask

  // mute control
  task automatic unmute(input bit chained);
    longint limit;
    after_segment = 1'b0;
    segment_active = 1'b0;
    unmute_edge = dac_edges;
    if (lane_state == LANES_ZERO)
      lane_state = LANES_UNMUTING;
    if (!chained && cfg_chained)
      fail_now("bench: a chained request was left open");
    cfg_access(1'b1, ADDRESS_CTRL, $urandom() & 32'hFFFF_FFFE, 1'b0);
    if (access_error)
      fail("write of CTRL.mute = 0 gave cfg_err");
    ctrl_mute = 1'b0;
    limit = access_ack_dac + UNMUTE_CYCLES + 1;
    while (lane_state == LANES_UNMUTING) begin
      @(posedge clk_dac);
      if (dac_edges > limit) begin
        fail($sformatf("no idle code on the lanes %0d clk_dac cycles after CTRL.mute was cleared", UNMUTE_CYCLES));
        lane_state = LANES_OPEN;
      end
    end
  endtask

  task automatic mute_chain();
    if (lane_state == LANES_LIVE || lane_state == LANES_UNMUTING) begin
      lane_state = LANES_MUTING;
      mute_confirmed = 1'b0;
      mute_deadline = -1;
    end
    cfg_access(1'b1, ADDRESS_CTRL, $urandom() | 32'h0000_0001, 1'b0);
    if (access_error)
      fail("write of CTRL.mute = 1 gave cfg_err");
    ctrl_mute = 1'b1;
    if (lane_state == LANES_MUTING)
      mute_deadline = access_ack_dac + MUTE_CYCLES;
    while (lane_state == LANES_MUTING && !mute_confirmed)
      @(posedge clk_dac);
    wait_status_muted();
    lane_state = LANES_ZERO;
  endtask

  // streaming
  task automatic start_stream();
    stream_go = 1'b1;
    while (stream_go)
      @(posedge clk_dac);
  endtask

  task automatic wait_segment_seen();
    longint limit;
    limit = segment_start + segment_length + LATENCY + 40;
    while (lane_state != LANES_OPEN && !(lane_state == LANES_MUTING && mute_confirmed)
           && segment_last_index < segment_length - 1) begin
      @(posedge clk_dac);
      if (dac_edges > limit) begin
        fail($sformatf("segment %0d of %s was not seen on the lanes in full", segment_number, case_name));
        lane_state = LANES_OPEN;
      end
    end
  endtask

  task automatic end_segment_counters(input bit report);
    longint values [5];
    int sum;
    int file_sum;
    check_counters(values);
    if (!report)
      return;
    sum = 0;
    file_sum = 0;
    for (int lane = 0; lane < 4; lane++) begin
      sum += int'(values[lane + 1]);
      file_sum += saturation_sum(lane, segment_length);
    end
    $display("clip rate %0.4f saturations per sample from the SATURATE counters (ie %0d, io %0d, qe %0d, qo %0d)",
             real'(sum) / (4.0 * segment_length), values[1], values[2], values[3], values[4]);
    $display("clip rate %0.4f saturations per sample in the case file", real'(file_sum) / (4.0 * segment_length));
    $display("FIGURE clip_rate %0.4f", real'(sum) / (4.0 * segment_length));
  endtask

  task automatic play_segment(input int number, input int mute_at, input bit live_already, input bit report);
    load_segment(number);
    if (!live_already) begin
      clear_counters();
      unmute(1'b0);
    end
    check_status_live();
    start_stream();
    if (report)
      $display("FIGURE stream_start_ns %0.3f", $realtime);
    if (mute_at >= 0) begin
      while (stream_running && stream_position < mute_at)
        @(posedge clk_dac);
      mute_chain();
      while (stream_running)
        @(posedge clk_dac);
    end else begin
      wait_segment_seen();
      if (report)
        $display("FIGURE stream_end_ns %0.3f", $realtime);
      mute_chain();
    end
    segment_active = 1'b0;
    $display("segment %0d of %s: beats 0 to %0d compared", number, case_name, segment_last_index);
    if (segment_first_launch >= 0) begin
      total_codes += segment_codes;
      total_cycles += segment_last_launch - segment_first_launch + 1;
    end
    end_segment_counters(report);
  endtask

  // runs
  task automatic run_case(input string name);
    load_case(name);
    power_up();
    write_tables(1'b0);
    for (int number = 0; number < segment_count; number++)
      play_segment(number, -1, 1'b0, name == "workload");
    if (name == "workload" && total_cycles > 0)
      $display("FIGURE array_samples_per_cycle %0.3f", real'(total_codes) / 2.0 / real'(total_cycles));
  endtask

  task automatic run_mute();
    logic [15:0] address;
    logic [31:0] value;
    longint values [5];
    load_case("mute");
    power_up();
    clear_counters();
    // the clear of CTRL.mute follows the last table write back to back
    write_tables(1'b1);
    unmute(1'b1);
    play_segment(0, segment_lengths[0] / 4, 1'b1, 1'b0);

    // table access while live
    clear_counters();
    unmute(1'b0);
    check_status_live();
    address = table_writes[write_count / 2][47:32];
    value = ~case_value[table_slot(address)];
    expect_error(1'b1, address);
    cfg_access(1'b1, address, value, 1'b0);
    if (!access_error)
      fail("table write while the chain is live completed without cfg_err");
    expect_error(1'b0, address);
    check_counters(values);
    mute_chain();
    table_check(address);

    play_segment(1, -1, 1'b0, 1'b0);
  endtask

  task automatic run_counters();
    int best;
    int best_sum;
    int sum;
    longint values [5];
    longint kept [5];
    longint previous;
    logic [31:0] patterns [5];
    load_case("high_counts");
    power_up();
    write_tables(1'b0);

    // nothing counts while muted
    best = 0;
    best_sum = -1;
    for (int number = 0; number < segment_count; number++) begin
      load_segment(number);
      sum = 0;
      for (int lane = 0; lane < 4; lane++)
        sum += saturation_sum(lane, segment_length);
      if (sum > best_sum) begin
        best = number;
        best_sum = sum;
      end
    end
    load_segment(best);
    clear_counters();
    start_stream();
    while (stream_running)
      @(posedge clk_dac);
    repeat (LATENCY + 10)
      @(posedge clk_dac);
    check_counters(values);
    for (int counter = 0; counter < 5; counter++)
      if (values[counter] != 0)
        fail($sformatf("%s counted %0d muted beats", counter_name(counter), values[counter]));

    // sustained underflow
    unmute(1'b0);
    clear_counter(0);
    previous = 0;
    for (int read = 0; read < 32; read++) begin
      if (read == 20) begin
        clear_counter(0);
        previous = 0;
      end
      check_counter(0, values[0]);
      if (values[0] < previous)
        fail($sformatf("UNDERFLOW went down from %0d to %0d", previous, values[0]));
      previous = values[0];
      if (read == 19)
        $display("UNDERFLOW read 20 times during sustained underflow, last %0d", values[0]);
    end
    for (int lane = 0; lane < 4; lane++)
      clear_counter(lane + 1);
    for (int lane = 0; lane < 4; lane++)
      check_counter(lane + 1, values[lane + 1]);

    // sustained saturation
    start_stream();
    for (int read = 0; stream_running; read++) begin
      if (read == 17)
        clear_counter(2);
      check_counter(1 + read % 4, values[0]);
      if (read % 5 == 4)
        check_counter(0, values[0]);
    end
    wait_segment_seen();
    mute_chain();
    segment_active = 1'b0;
    check_counters(values);
    $display("after segment %0d of %s: UNDERFLOW %0d, SATURATE %0d %0d %0d %0d", best, case_name, values[0], values[1],
             values[2], values[3], values[4]);

    // a write clears its own counter whatever the data
    patterns[0] = 32'hFFFF_FFFF;
    patterns[1] = 32'h1234_5678;
    patterns[2] = 32'h0000_0001;
    patterns[3] = 32'h8000_0000;
    patterns[4] = 32'h0000_0000;
    kept = values;
    for (int counter = 4; counter >= 0; counter--) begin
      cfg_access(1'b1, counter_address(counter), patterns[counter], 1'b0);
      if (access_error)
        fail($sformatf("clear of %s gave cfg_err", counter_name(counter)));
      clear_raise[counter] = access_raise_dac;
      clear_ack[counter] = access_ack_dac;
      kept[counter] = 0;
      check_counters(values);
      for (int other = 0; other < 5; other++)
        if (values[other] != kept[other])
          fail($sformatf("after the clear of %s, %s reads %0d instead of %0d", counter_name(counter),
                         counter_name(other), values[other], kept[other]));
    end
  endtask

  function automatic logic [15:0] written_address(input int number);
    return table_writes[(number * 7919 + 13) % write_count][47:32];
  endfunction

  task automatic dac_reset_access(input int number, input real offset, input bit write, input real hold,
                                  input bit follow);
    logic [15:0] address;
    logic [15:0] other;
    logic [31:0] value;
    logic [31:0] status;
    bit done;
    bit answer_error;
    int refused;
    string outcome;
    real settle;
    address = written_address(number);
    other = written_address(number + 101);
    if (word_base(other) == word_base(address))
      other = written_address(number + 202);
    value = $urandom();
    done = 1'b0;
    refused = 0;
    relaxed_timing = 1'b1;
    fork
      begin
        cfg_access(write, address, value, 1'b0);
        done = 1'b1;
      end
      begin
        @(posedge clk_cfg);
        #(CFG_PERIOD + offset);
        dac_reset_assert();
        #(hold);
        if (!follow) begin
          dac_reset_release();
        end else begin
          while (!done)
            @(posedge clk_cfg);
          repeat (2)
            @(posedge clk_cfg);
        end
      end
    join

    // the access in flight
    answer_error = access_error;
    if (access_aborted) begin
      fail("access in flight at rst_dac_n was never answered");
    end else if (access_error) begin
      if (access_ack_time < dac_reset_time)
        fail($sformatf("access to 0x%04h gave cfg_err before rst_dac_n fell", address));
      if (write)
        shadow_either(address, value);
    end else begin
      if (access_ack_time > dac_reset_time + 4.0 * CFG_PERIOD)
        fail($sformatf("access to 0x%04h answered %0.1f ns after rst_dac_n fell without cfg_err", address,
                       access_ack_time - dac_reset_time));
      if (write)
        shadow_set(address, value);
      else
        shadow_learn(address, access_data);
    end

    if (follow) begin
      // new accesses fail while the domain is in reset
      if (number % 3 == 0) begin
        while ($realtime < dac_reset_time + 3.0 * CFG_PERIOD)
          @(posedge clk_cfg);
        read_register(ADDRESS_STATUS, status);
        if (status[1])
          fail("STATUS.dac_ready is 1 while rst_dac_n is low");
        expect_error(1'b0, other);
        expect_error(1'b0, ADDRESS_UNDERFLOW);
        expect_register(ADDRESS_CTRL, {31'h0, ctrl_mute});
      end
      @(posedge clk_cfg);
      #(3.3 + 0.37 * real'(number % 7));
      dac_reset_release();

      // a write refused with cfg_err must not land
      settle = dac_release_time + 3.0 * dac_period + 3.0 * CFG_PERIOD;
      cfg_access(1'b1, other, ~shadow_value[table_slot(other)], 1'b0);
      while (access_error) begin
        refused++;
        if (access_raise_time > settle)
          fail($sformatf("access to 0x%04h raised after STATUS.dac_ready had to be 1 gave cfg_err", other));
        cfg_access(1'b0, other, '0, 1'b0);
        if (!access_error) begin
          shadow_learn(other, access_data);
          cfg_access(1'b1, other, ~shadow_value[table_slot(other)], 1'b0);
        end
      end
      shadow_set(other, last_write_data);
    end else begin
      while (!done)
        @(posedge clk_cfg);
    end
    relaxed_timing = 1'b0;
    wait_dac_ready();
    word_check(address);
    word_check(other);
    if (write && offset < 0.0 && shadow_value[table_slot(address)] == value)
      fail($sformatf("write to 0x%04h landed although rst_dac_n fell before clk_cfg sampled it", address));
    outcome = pick(answer_error, "cfg_err", "completed");
    if (write)
      outcome = {outcome, pick(shadow_value[table_slot(address)] == value, ", landed", ", not landed")};
    if (follow)
      outcome = {outcome, $sformatf(", next access refused %0d times", refused)};
    $display("rst_dac_n %0.1f ns after the sampling edge of a %s: %s", offset, pick(write, "write", "read"), outcome);
  endtask

  task automatic run_reset_dac();
    real offsets [20];
    real normal;
    logic [15:0] address;
    logic [31:0] value;
    longint values [5];
    load_case("shaping");
    power_up();
    write_tables(1'b0);
    clear_counters();

    // in mid-traffic, with a counter read in flight
    load_segment(0);
    unmute(1'b0);
    start_stream();
    while (stream_position < segment_length / 2)
      @(posedge clk_dac);
    relaxed_timing = 1'b1;
    fork
      cfg_access(1'b0, ADDRESS_UNDERFLOW, '0, 1'b0);
      begin
        @(posedge clk_cfg);
        #(CFG_PERIOD + 3.0);
        dac_reset_assert();
      end
    join
    if (!access_error && access_ack_time > dac_reset_time + 4.0 * CFG_PERIOD)
      fail("counter read in flight at rst_dac_n answered without cfg_err");
    while ($realtime < dac_reset_time + 3.0 * CFG_PERIOD)
      @(posedge clk_cfg);
    read_register(ADDRESS_STATUS, value);
    if (value[1])
      fail("STATUS.dac_ready is 1 while rst_dac_n is low");
    expect_register(ADDRESS_CTRL, 32'h0000_0000);
    expect_error(1'b0, ADDRESS_UNDERFLOW);
    expect_error(1'b1, counter_address(1));
    address = written_address(5);
    expect_error(1'b0, address);
    // zero fill before the release
    while (stream_running)
      @(posedge clk_dac);
    segment_active = 1'b0;
    repeat (3)
      @(posedge clk_dac);
    @(posedge clk_cfg);
    #(4.4);
    dac_reset_release();
    cfg_access(1'b0, ADDRESS_UNDERFLOW, '0, 1'b0);
    while (access_error) begin
      if (access_raise_time > dac_release_time + 3.0 * dac_period + 3.0 * CFG_PERIOD)
        fail("counter read raised after STATUS.dac_ready had to be 1 gave cfg_err");
      cfg_access(1'b0, ADDRESS_UNDERFLOW, '0, 1'b0);
    end
    relaxed_timing = 1'b0;
    while (lane_state == LANES_UNMUTING) begin
      @(posedge clk_dac);
      if ($realtime > dac_release_time + 60.0 * dac_period) begin
        fail("no idle code on the lanes 60 clk_dac cycles after rst_dac_n rose with CTRL.mute at 0");
        lane_state = LANES_OPEN;
      end
    end
    check_status_live();
    for (int lane = 0; lane < 4; lane++)
      check_counter(lane + 1, values[lane + 1]);
    check_counter(0, values[0]);
    play_segment(1, -1, 1'b1, 1'b0);

    // at each phase of a table access
    address = written_address(3);
    table_write(address, case_value[table_slot(address)], 1'b0);
    normal = access_ack_time - (access_raise_time - CFG_DRIVE + CFG_PERIOD);
    $display("a table write takes %0.1f ns from its sampling edge", normal);
    offsets = '{-5.0, 0.3, 1.1, 2.0, 3.0, 4.5, 6.0, 8.0, 11.0, 15.0, 19.4, normal - 19.6, normal - 9.7, normal - 4.0,
                normal - 1.0, normal + 0.5, normal + 2.0, normal + 6.0, normal + 15.0, normal + 25.0};
    for (int number = 0; number < 20; number++)
      dac_reset_access(number, offsets[number], number % 4 != 1, 5.0 * CFG_PERIOD, 1'b1);
    dac_reset_access(20, 1.1, 1'b1, 3.0 * dac_period, 1'b0);
    dac_reset_access(21, 4.5, 1'b1, 3.0 * dac_period, 1'b0);
    dac_reset_access(22, normal - 4.0, 1'b1, 3.0 * dac_period, 1'b0);
    check_counters(values);

    // contents kept and mute followed again
    for (int number = 0; number < 23; number++) begin
      restore_word(written_address(number));
      restore_word(written_address(number + 101));
      restore_word(written_address(number + 202));
    end
    play_segment(0, -1, 1'b0, 1'b0);
  endtask

  task automatic cfg_reset_access(input int number, input real offset, input int kind, input real hold);
    logic [15:0] address;
    logic [15:0] other;
    logic [31:0] value;
    logic [31:0] follow_value;
    bit dropped;
    string outcome;
    address = written_address(number);
    other = written_address(number + 101);
    if (word_base(other) == word_base(address))
      other = written_address(number + 202);
    value = $urandom();
    fork
      begin
        if (kind == 2)
          cfg_access(1'b0, ADDRESS_UNDERFLOW, '0, 1'b0);
        else
          cfg_access(kind == 0, address, value, 1'b0);
      end
      begin
        @(posedge clk_cfg);
        #(CFG_PERIOD + offset);
        cfg_reset_assert();
      end
    join
    dropped = access_aborted;
    if (access_aborted) begin
      if (kind == 0)
        shadow_either(address, value);
    end else begin
      if (access_ack_time > cfg_reset_time)
        fail("cfg_ack after rst_cfg_n fell");
      if (access_error)
        fail("access completed before rst_cfg_n fell gave cfg_err");
      if (kind == 0)
        shadow_set(address, value);
      else if (kind == 1)
        shadow_learn(address, access_data);
    end
    #(hold);
    @(posedge clk_cfg);
    #(2.7 + 0.41 * real'(number % 5));
    cfg_reset_release();

    // an access in the first cycle after the reset completes normally
    follow_value = $urandom();
    if (number % 2 == 0) begin
      cfg_access(1'b1, other, follow_value, 1'b0);
      if (access_error)
        fail($sformatf("write to 0x%04h in the first cycle after rst_cfg_n rose gave cfg_err", other));
      else
        shadow_set(other, follow_value);
    end else begin
      cfg_access(1'b0, other, '0, 1'b0);
      if (access_error)
        fail($sformatf("read of 0x%04h in the first cycle after rst_cfg_n rose gave cfg_err", other));
      else
        shadow_learn(other, access_data);
    end
    expect_register(ADDRESS_CTRL, 32'h0000_0001);
    word_check(address);
    word_check(other);
    if (kind == 0 && offset < 0.0 && shadow_value[table_slot(address)] == value)
      fail($sformatf("write to 0x%04h landed although rst_cfg_n fell before clk_cfg sampled it", address));
    if (kind == 0)
      outcome = "write";
    else if (kind == 1)
      outcome = "table read";
    else
      outcome = "counter read";
    outcome = {outcome, pick(dropped, ": dropped", ": completed before the reset")};
    if (kind == 0)
      outcome = {outcome, pick(shadow_value[table_slot(address)] == value, ", landed", ", not landed")};
    $display("rst_cfg_n %0.1f ns after the sampling edge of a %s", offset, outcome);
  endtask

  task automatic run_reset_cfg();
    real offsets [16];
    real normal;
    logic [15:0] address;
    longint values [5];
    load_case("shaping");
    power_up();
    write_tables(1'b0);
    clear_counters();

    // in mid-traffic, with a counter read in flight
    load_segment(0);
    unmute(1'b0);
    start_stream();
    while (stream_position < segment_length / 3)
      @(posedge clk_dac);
    fork
      cfg_access(1'b0, ADDRESS_UNDERFLOW, '0, 1'b0);
      begin
        @(posedge clk_cfg);
        #(CFG_PERIOD + 12.0);
        cfg_reset_assert();
      end
    join
    if (!access_aborted)
      fail("counter read in flight at rst_cfg_n was acknowledged");
    repeat (5)
      @(posedge clk_cfg);
    #(6.1);
    cfg_reset_release();
    expect_register(ADDRESS_CTRL, 32'h0000_0001);
    while (lane_state == LANES_MUTING && !mute_confirmed)
      @(posedge clk_dac);
    wait_status_muted();
    lane_state = LANES_ZERO;
    while (stream_running)
      @(posedge clk_dac);
    segment_active = 1'b0;
    check_counters(values);

    // at each phase of an access
    address = written_address(3);
    table_write(address, case_value[table_slot(address)], 1'b0);
    normal = access_ack_time - (access_raise_time - CFG_DRIVE + CFG_PERIOD);
    offsets = '{-5.0, 0.3, 1.1, 2.5, 4.5, 7.0, 11.0, 16.0, normal - 19.6, normal - 9.7, normal - 4.0, normal - 1.0,
                normal + 0.5, normal + 3.0, normal + 8.0, normal + 18.0};
    for (int number = 0; number < 16; number++)
      cfg_reset_access(number, offsets[number], number % 5 == 3 ? 2 : number % 5 == 1 ? 1 : 0,
                       real'(2 + number % 4) * CFG_PERIOD);
    check_counters(values);

    for (int number = 0; number < 16; number++) begin
      restore_word(written_address(number));
      restore_word(written_address(number + 101));
      restore_word(written_address(number + 202));
    end
    play_segment(1, -1, 1'b0, 1'b0);
  endtask

  task automatic run_registers();
    logic [15:0] unmapped [24];
    logic [15:0] address;
    logic [15:0] addresses [64];
    logic [31:0] value;
    logic [31:0] values [64];
    longint counts [5];
    int count;
    load_case("fullscale");
    power_up();

    // read-only registers
    write_register(ADDRESS_ID, 32'h0, 1'b1);
    write_register(ADDRESS_STATUS, 32'hFFFF_FFFF, 1'b1);
    expect_register(ADDRESS_ID, ID_VALUE);
    expect_register(ADDRESS_STATUS, 32'h0000_0003);
    expect_register(ADDRESS_CTRL, 32'h0000_0001);

    // CTRL
    write_tables(1'b0);
    clear_counters();
    unmute(1'b0);
    expect_register(ADDRESS_CTRL, 32'h0000_0000);
    check_status_live();
    mute_chain();
    expect_register(ADDRESS_CTRL, 32'h0000_0001);
    write_register(ADDRESS_CTRL, 32'hFFFF_FFFF, 1'b0);
    expect_register(ADDRESS_CTRL, 32'h0000_0001);
    expect_register(ADDRESS_STATUS, 32'h0000_0003);

    // unmapped addresses, some of them aliases of real ones
    unmapped = '{16'h0003, 16'h0004, 16'h000F, 16'h0015, 16'h001F, 16'h0020, 16'h0100, 16'h0801, 16'h0FFF,
                 16'h1800, 16'h1FFF, 16'h2800, 16'h2FFF, 16'h3000, 16'h4000, 16'h5000, 16'h8000, 16'h8001,
                 16'h8010, 16'h8011, 16'h9000, 16'hA000, 16'hC002, 16'hFFFF};
    for (int index = 0; index < 24; index++) begin
      address = unmapped[index] & 16'h37FF;
      if (address[13:12] == 2'b01 || address[13:12] == 2'b10)
        table_write(address, $urandom(), 1'b0);
    end
    for (int index = 0; index < 24; index++) begin
      expect_error(1'b0, unmapped[index]);
      cfg_access(1'b1, unmapped[index], index[0] ? 32'h0000_0000 : 32'hFFFF_FFFF, 1'b0);
      if (!access_error)
        fail($sformatf("write to unmapped 0x%04h completed without cfg_err", unmapped[index]));
    end
    expect_register(ADDRESS_CTRL, 32'h0000_0001);
    expect_register(ADDRESS_ID, ID_VALUE);
    for (int index = 0; index < 24; index++) begin
      address = unmapped[index] & 16'h37FF;
      if (address[13:12] == 2'b01 || address[13:12] == 2'b10)
        table_check(address);
    end
    check_counters(counts);

    // a sample of every lane and table, both halves and every chunk
    count = 0;
    for (int lane = 0; lane < 4; lane++) begin
      for (int word = 0; word < 4; word++) begin
        for (int half = 0; half < 2; half++) begin
          addresses[count] = ADDRESS_DROOP | 16'(lane << 9) | 16'(((word * 85 + lane * 3) & 255) << 1) | 16'(half);
          count++;
        end
      end
      for (int chunk = 0; chunk < 8; chunk++) begin
        addresses[count] = ADDRESS_CELL_ERROR | 16'(lane << 9) | 16'(((chunk * 9 + lane * 21) & 63) << 3) | 16'(chunk);
        count++;
      end
    end
    for (int index = 0; index < count; index++) begin
      values[index] = $urandom();
      table_write(addresses[index], values[index], 1'b0);
    end
    for (int index = 0; index < count; index++)
      table_check(addresses[index]);
    // only the addressed 32 bits change
    for (int index = 0; index < 8; index++) begin
      table_write(addresses[index * 6], ~values[index * 6], 1'b0);
      word_check(addresses[index * 6]);
    end

    // back to back
    address = addresses[3];
    value = $urandom();
    cfg_access(1'b0, ADDRESS_ID, '0, 1'b1);
    if (access_error || access_data != ID_VALUE)
      fail("back-to-back read of ID");
    cfg_access(1'b1, address, value, 1'b1);
    if (access_error)
      fail("back-to-back table write gave cfg_err");
    shadow_set(address, value);
    cfg_access(1'b0, address, '0, 1'b1);
    if (access_error)
      fail("back-to-back table read gave cfg_err");
    else
      shadow_learn(address, access_data);
    cfg_access(1'b0, ADDRESS_STATUS, '0, 1'b1);
    if (access_error || access_data != 32'h0000_0003)
      fail($sformatf("back-to-back read of STATUS gave %08h", access_data));
    cfg_access(1'b1, ADDRESS_ID, '0, 1'b1);
    if (!access_error)
      fail("back-to-back write to ID completed without cfg_err");
    cfg_access(1'b0, ADDRESS_UNDERFLOW + 16'h3, '0, 1'b1);
    if (access_error)
      fail("back-to-back counter read gave cfg_err");
    cfg_access(1'b0, 16'h1FFF, '0, 1'b1);
    if (!access_error)
      fail("back-to-back read of an unmapped address completed without cfg_err");
    cfg_access(1'b1, addresses[20], ~value, 1'b1);
    if (access_error)
      fail("back-to-back table write gave cfg_err");
    shadow_set(addresses[20], ~value);
    cfg_access(1'b1, addresses[21], value, 1'b1);
    if (access_error)
      fail("back-to-back table write gave cfg_err");
    shadow_set(addresses[21], value);
    cfg_access(1'b0, addresses[20], '0, 1'b1);
    if (!access_error)
      shadow_learn(addresses[20], access_data);
    cfg_access(1'b0, ADDRESS_CTRL, '0, 1'b0);
    if (access_error || access_data != 32'h0000_0001)
      fail($sformatf("back-to-back read of CTRL gave %08h", access_data));
    for (int index = 0; index < count; index++)
      table_check(addresses[index]);
  endtask

  // tests
  initial begin : tests
    string name;
    if (!$value$plusargs("period_ns=%f", dac_period))
      dac_period = 0.941;
    if (!$value$plusargs("test=%s", name))
      fail_now("no +test= given");
    verbose = $test$plusargs("verbose");
    test_name = name;
    $display("test %s, clk_dac period %0.3f ns", name, dac_period);
    case (name)
      "workload", "fullscale", "binary_edges", "high_counts", "shaping": run_case(name);
      "mute": run_mute();
      "counters": run_counters();
      "reset_dac": run_reset_dac();
      "reset_cfg": run_reset_cfg();
      "registers": run_registers();
      default: fail_now($sformatf("unknown test %s", name));
    endcase
    repeat (4)
      @(posedge clk_cfg);
    finish_run();
  end

endmodule
