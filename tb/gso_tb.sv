// Top-level testbench
`timescale 1ns/1ps

module gso_tb;
  import gso_model::*;

  // Run settings
  string test_name;
  string case_name;
  int seed;
  real period_ns;
  int cycle_limit;

  // Clocks and resets
  logic core_clk;
  logic ring_clk;
  logic core_rst_n;
  logic ring_rst_n;

  // Lanes
  logic [3:0] lane_valid;
  logic [3:0] lane_ready;
  logic [127:0] lane_data [LANES];
  logic [1:0] lane_stream [LANES];
  logic [3:0] lane_cut;
  logic [3:0] lane_eop;
  logic [3:0] lane_empty;

  // Dispatch order
  logic order_valid;
  logic order_ready;
  logic [1:0] order_lane;

  // Streams
  logic [3:0] stream_valid;
  logic [3:0] stream_ready;
  logic [127:0] stream_data [STREAMS];
  logic [3:0] stream_keep [STREAMS];
  logic [3:0] stream_eop;

  // Register ring and test
  logic ring_in_valid;
  logic [43:0] ring_in_data;
  logic ring_out_valid;
  logic [43:0] ring_out_data;
  logic scan_en;
  logic test_mode;
  logic [9:0] scan_in;
  logic [9:0] scan_out;

  gso_top dut (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .core_rst_n(core_rst_n),
    .ring_rst_n(ring_rst_n),
    .lane0_valid(lane_valid[0]),
    .lane0_ready(lane_ready[0]),
    .lane0_data(lane_data[0]),
    .lane0_stream(lane_stream[0]),
    .lane0_cut(lane_cut[0]),
    .lane0_eop(lane_eop[0]),
    .lane0_empty(lane_empty[0]),
    .lane1_valid(lane_valid[1]),
    .lane1_ready(lane_ready[1]),
    .lane1_data(lane_data[1]),
    .lane1_stream(lane_stream[1]),
    .lane1_cut(lane_cut[1]),
    .lane1_eop(lane_eop[1]),
    .lane1_empty(lane_empty[1]),
    .lane2_valid(lane_valid[2]),
    .lane2_ready(lane_ready[2]),
    .lane2_data(lane_data[2]),
    .lane2_stream(lane_stream[2]),
    .lane2_cut(lane_cut[2]),
    .lane2_eop(lane_eop[2]),
    .lane2_empty(lane_empty[2]),
    .lane3_valid(lane_valid[3]),
    .lane3_ready(lane_ready[3]),
    .lane3_data(lane_data[3]),
    .lane3_stream(lane_stream[3]),
    .lane3_cut(lane_cut[3]),
    .lane3_eop(lane_eop[3]),
    .lane3_empty(lane_empty[3]),
    .order_valid(order_valid),
    .order_ready(order_ready),
    .order_lane(order_lane),
    .stream0_valid(stream_valid[0]),
    .stream0_ready(stream_ready[0]),
    .stream0_data(stream_data[0]),
    .stream0_keep(stream_keep[0]),
    .stream0_eop(stream_eop[0]),
    .stream1_valid(stream_valid[1]),
    .stream1_ready(stream_ready[1]),
    .stream1_data(stream_data[1]),
    .stream1_keep(stream_keep[1]),
    .stream1_eop(stream_eop[1]),
    .stream2_valid(stream_valid[2]),
    .stream2_ready(stream_ready[2]),
    .stream2_data(stream_data[2]),
    .stream2_keep(stream_keep[2]),
    .stream2_eop(stream_eop[2]),
    .stream3_valid(stream_valid[3]),
    .stream3_ready(stream_ready[3]),
    .stream3_data(stream_data[3]),
    .stream3_keep(stream_keep[3]),
    .stream3_eop(stream_eop[3]),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Stand-alone partition, driven at its own ports by the partition test and idle in every other run
  logic [3:0] partition_in_valid;
  logic [3:0] partition_in_marker;
  logic [3:0] partition_in_cut;
  logic [3:0] partition_in_eop;
  logic [127:0] partition_in_data [LANES];
  logic [3:0] partition_credit;
  logic [3:0] partition_boundary_credit;
  logic partition_order_valid;
  logic [1:0] partition_order_lane;
  logic partition_order_ready;
  logic partition_out_valid;
  logic [127:0] partition_out_data;
  logic [3:0] partition_out_keep;
  logic partition_out_eop;
  logic partition_out_ready;
  logic partition_config_ready;
  logic partition_ring_in_valid;
  logic [43:0] partition_ring_in_data;
  logic partition_ring_out_valid;
  logic [43:0] partition_ring_out_data;
  logic [1:0] partition_scan_out;

  // Core reset of the stand-alone partition, which the reset_partition case also pulls alone
  bit partition_reset = 0;
  logic partition_core_rst_n;
  assign partition_core_rst_n = core_rst_n & ~partition_reset;

  gso_stream partition (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .core_rst_n(partition_core_rst_n),
    .ring_rst_n(ring_rst_n),
    .in0_valid(partition_in_valid[0]),
    .in0_marker(partition_in_marker[0]),
    .in0_cut(partition_in_cut[0]),
    .in0_eop(partition_in_eop[0]),
    .in0_data(partition_in_data[0]),
    .in1_valid(partition_in_valid[1]),
    .in1_marker(partition_in_marker[1]),
    .in1_cut(partition_in_cut[1]),
    .in1_eop(partition_in_eop[1]),
    .in1_data(partition_in_data[1]),
    .in2_valid(partition_in_valid[2]),
    .in2_marker(partition_in_marker[2]),
    .in2_cut(partition_in_cut[2]),
    .in2_eop(partition_in_eop[2]),
    .in2_data(partition_in_data[2]),
    .in3_valid(partition_in_valid[3]),
    .in3_marker(partition_in_marker[3]),
    .in3_cut(partition_in_cut[3]),
    .in3_eop(partition_in_eop[3]),
    .in3_data(partition_in_data[3]),
    .credit(partition_credit),
    .boundary_credit(partition_boundary_credit),
    .order_valid(partition_order_valid),
    .order_lane(partition_order_lane),
    .order_ready(partition_order_ready),
    .out_valid(partition_out_valid),
    .out_data(partition_out_data),
    .out_keep(partition_out_keep),
    .out_eop(partition_out_eop),
    .out_ready(partition_out_ready),
    .config_ready(partition_config_ready),
    .ring_in_valid(partition_ring_in_valid),
    .ring_in_data(partition_ring_in_data),
    .ring_out_valid(partition_ring_out_valid),
    .ring_out_data(partition_ring_out_data),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[1:0]),
    .scan_out(partition_scan_out)
  );

  // Plan of the run, in API order, split into phases at core resets
  input_primitive plan[$];
  int phase_start[$];
  int phase;
  int phase_first;
  int phase_last;
  logic [31:0] config_list [STREAMS][$];
  bit config_optional [STREAMS][$];

  // Lane producers
  int lane_sequence [LANES][$];
  int lane_position [LANES];
  int lane_beat [LANES];
  int lane_limit [LANES];
  int lane_allow [LANES];
  int lane_gap [LANES];
  int lane_started [LANES];
  bit lane_discarding [LANES];
  int pause_api [LANES];
  int pause_beat [LANES];
  bit lane_paused [LANES];
  bit lanes_enabled;
  int lane_gap_percent;
  int lane_gap_longest;
  bit drive_in_reset;
  int reset_marker_takes;
  bit drive_lane_valid [LANES];
  lane_beat_t drive_lane_beat [LANES];

  // Order producer
  int order_sequence[$];
  int order_position;
  int order_taken_lane [LANES];
  int order_taken_total;
  int order_allow;
  int order_gap;
  int order_gap_percent;
  int order_gap_longest;
  bit order_enabled;
  bit order_stop_request;
  bit order_stopped;
  bit drive_order_valid;
  logic [1:0] drive_order_lane;

  // Stream consumers
  int ready_mode [STREAMS];
  int ready_percent [STREAMS];
  bit drive_stream_ready [STREAMS];
  bit stream_quiet [STREAMS];

  // Stream checker
  expected_primitive expected [STREAMS][$];
  int expect_pointer [STREAMS];
  int config_index [STREAMS];
  logic [31:0] collected [STREAMS][$];
  int collected_beats [STREAMS][$];
  int primitive_first_cycle [STREAMS];
  int ready_low_cycle [STREAMS];
  int end_taken_cycle [int];
  int queued_checks [STREAMS];
  int stream_dwords [STREAMS];
  int stream_primitives [STREAMS];
  int first_emit_cycle [STREAMS];
  int last_emit_cycle [STREAMS];
  bit previous_valid [STREAMS];
  bit previous_ready [STREAMS];
  logic [127:0] previous_data [STREAMS];
  logic [3:0] previous_keep [STREAMS];
  bit previous_eop [STREAMS];
  int transfer_cycle [STREAMS][$];
  int transfer_api [STREAMS][$];
  int matched_config [int];

  // Latency samples
  bit latency_mode;
  logic [31:0] latency_config [STREAMS];
  int latency_target [STREAMS][$];
  int latency_start [STREAMS][$];
  int latency_kind [STREAMS][$];
  int latency_worst [3];
  int latency_count [3];

  // Directed cases from the protocol models
  int case_primitive [string];
  int case_configs [STREAMS];
  bit empty_allowed [int];

  // Throughput
  int cycle;
  int total_beats;
  int cumulative_beats[$];
  int source_stop_cycle;
  int first_lane_cycle;
  int accepted_count;

  // Reset tracking. The core reset passes two synchronizer stages and one distribution register, so from the
  // fifth edge with the pin low no core port may take a transfer; the ring reset has no distribution
  // register, so the ring closes from the fourth edge.
  localparam int CORE_RESET_ACTS_EDGE = 5;
  localparam int RING_RESET_ACTS_EDGE = 4;
  int core_fall_edges;
  int core_rise_edge;
  int core_since_rise;
  bit core_pulse;
  bit core_initial;
  bit core_window;
  bit core_switched;
  bit core_order_rose;
  bit order_rise_exact;
  bit judge;

  // Ring
  int ring_cycle;
  int ring_fall_edges;
  int ring_rise_edge;
  int ring_since_rise;
  bit ring_pulse;
  bit ring_initial;
  bit ring_window;
  bit ring_judge;
  logic [43:0] ring_queue[$];
  int ring_queue_tag[$];
  int ring_next_tag;
  int ring_drive_tag;
  int ring_post_reset_step;
  bit ring_post_reset_arm;
  logic [31:0] ring_post_reset_data [3];
  logic [43:0] ring_expect_word[$];
  bit ring_expect_unknown[$];
  int ring_expect_tag[$];
  int ring_expect_cycle[$];
  logic [43:0] ring_response[int];
  int ring_latency;
  int ring_words_out;
  int ring_fall_cycle;
  int ring_taken_cycle [int];
  bit ring_feed_in_reset;
  ring_registers ring_model;

  // Position within the current core reset pulse, for messages
  function automatic string core_reset_text();
    if (core_rise_edge == 0)
      return $sformatf("edge %0d since core_rst_n fell", core_fall_edges);
    return $sformatf("edge %0d since core_rst_n fell, %0d since it rose", core_fall_edges, core_since_rise);
  endfunction

  // Failure
  function automatic void fail(string message);
    if (case_name == test_name)
      $display("BENCH FAIL %s (test %s, core cycle %0d)", message, test_name, cycle);
    else
      $display("BENCH FAIL %s (test %s, case %s, core cycle %0d)", message, test_name, case_name, cycle);
    $error("%s", message);
    $finish;
  endfunction

  // Clocks
  initial begin
    core_clk = 0;
    ring_clk = 0;
  end

  initial begin
    real high_ns;
    real low_ns;
    period_ns = 0.943;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    low_ns = period_ns - high_ns;
    #(low_ns);
    forever begin
      core_clk = 1;
      #(high_ns);
      core_clk = 0;
      #(low_ns);
    end
  end

  initial begin
    #1.3;
    forever begin
      ring_clk = 1;
      #2.5;
      ring_clk = 0;
      #2.5;
    end
  end

  // Draw every bit of the four components, so that no data bit stays constant
  function automatic logic [127:0] random_data();
    logic [127:0] data;
    for (int i = 0; i < 4; i++)
      data[32 * i +: 32] = $urandom();
    return data;
  endfunction

  function automatic lane_beat_t data_beat(int stream, bit cut, bit eop);
    lane_beat_t value;
    value.data = random_data();
    value.stream = 2'(stream);
    value.cut = cut;
    value.eop = eop;
    value.empty = 0;
    return value;
  endfunction

  // End-only beat with random contents in the fields that it must not use
  function automatic lane_beat_t empty_beat();
    lane_beat_t value;
    value.data = random_data();
    value.stream = 2'($urandom_range(0, 3));
    value.cut = 1'($urandom_range(0, 1));
    value.eop = 1'($urandom_range(0, 1));
    value.empty = 1;
    return value;
  endfunction

  function automatic input_primitive new_primitive(int lane);
    input_primitive item;
    item = new(plan.size(), lane);
    plan.push_back(item);
    return item;
  endfunction

  // Triangle list: three four-beat vertices a triangle, each triangle on its own stream
  function automatic void add_triangle_primitive(int lane, int triangles, ref int triangle_count,
                                                 input int fixed_stream);
    input_primitive item;
    int stream;
    item = new_primitive(lane);
    for (int t = 0; t < triangles; t++) begin
      stream = (fixed_stream >= 0) ? fixed_stream : triangle_count % STREAMS;
      triangle_count++;
      for (int v = 0; v < 3; v++)
        for (int b = 0; b < 4; b++)
          item.beats.push_back(data_beat(stream, v == 2 && b == 3, t == triangles - 1 && v == 2 && b == 3));
    end
  endfunction

  // Point primitive of one-beat vertices
  function automatic void add_point_primitive(int lane, int stream, int vertices);
    input_primitive item;
    item = new_primitive(lane);
    for (int v = 0; v < vertices; v++)
      item.beats.push_back(data_beat(stream, 0, v == vertices - 1));
  endfunction

  // End-only primitive
  function automatic void add_end_only_primitive(int lane);
    input_primitive item;
    item = new_primitive(lane);
    item.beats.push_back(empty_beat());
  endfunction

  // Primitive whose output is never empty under any configuration: 12-beat runs per stream
  function automatic void add_chunk_primitive(int lane, int chunks);
    input_primitive item;
    int stream;
    item = new_primitive(lane);
    for (int c = 0; c < chunks; c++) begin
      stream = $urandom_range(0, 3);
      for (int b = 0; b < 12; b++)
        item.beats.push_back(data_beat(stream, b == 11 && $urandom_range(0, 2) == 0,
                                       c == chunks - 1 && b == 11 && (chunks == 3 || $urandom_range(0, 1) == 0)));
    end
    if (!item.beats[item.beats.size() - 1].eop)
      item.beats.push_back(empty_beat());
  endfunction

  // Random primitive: strips with cuts, malformed ends, end-only beats, overlong primitives
  function automatic void add_random_primitive(int lane);
    input_primitive item;
    int kind;
    int target;
    int stream;
    int per_vertex;
    int run;
    int beat;
    int ending;
    bit complete;
    item = new_primitive(lane);
    kind = $urandom_range(0, 99);

    // Empty invocation
    if (kind < 6) begin
      item.beats.push_back(empty_beat());
      return;
    end

    // Pick a length, overlong now and then
    if (kind < 14)
      target = $urandom_range(MAX_PRIMITIVE_BEATS + 1, MAX_PRIMITIVE_BEATS + 10);
    else if (kind < 20)
      target = MAX_PRIMITIVE_BEATS;
    else
      target = $urandom_range(1, 30);

    // Fill with runs of vertices, each run on a random stream
    beat = 0;
    complete = 0;
    while (beat < target) begin
      stream = $urandom_range(0, 3);
      per_vertex = config_beats_per_vertex(config_list[stream][0]);
      run = $urandom_range(1, 6);
      for (int v = 0; v < run; v++)
        for (int b = 0; b < per_vertex && beat < target; b++) begin
          lane_beat_t value;
          value = data_beat(stream,
                            (b == per_vertex - 1) ? ($urandom_range(0, 5) == 0) : ($urandom_range(0, 9) == 0), 0);
          if ($urandom_range(0, 29) == 0)
            value.stream = 2'($urandom_range(0, 3));
          item.beats.push_back(value);
          complete = (b == per_vertex - 1);
          beat++;
        end
    end

    // End with eop (cut+eop on a whole vertex half the time) or with an end-only beat
    ending = $urandom_range(0, 9);
    if (ending < 6) begin
      item.beats[item.beats.size() - 1].eop = 1;
      if (complete && $urandom_range(0, 1) == 0)
        item.beats[item.beats.size() - 1].cut = 1;
    end else begin
      item.beats.push_back(empty_beat());
    end
  endfunction

  // Build the checker's expectations for the beats of the current phase
  function automatic void build_expected();
    for (int k = 0; k < STREAMS; k++) begin
      expected[k].delete();
      collected[k].delete();
      collected_beats[k].delete();
      expect_pointer[k] = 0;
      latency_target[k].delete();
      latency_start[k].delete();
      latency_kind[k].delete();
    end
    for (int p = phase_first; p < phase_last; p++)
      for (int k = 0; k < STREAMS; k++) begin
        expected_primitive entry;
        int filled;
        int count;
        entry = new(p, plan[p].lane);
        filled = 0;
        count = config_list[k].size();
        if (plan[p].config_count[k] > 0 && plan[p].config_count[k] < count)
          count = plan[p].config_count[k];
        for (int c = 0; c < count; c++) begin
          entry.outputs.push_back(plan[p].stream_output(config_list[k][c], k));
          if (entry.outputs[c].size() != 0)
            filled++;
        end
        if (filled != 0 && filled != count && !empty_allowed.exists(p))
          fail($sformatf("bench plan: primitive %0d is empty on stream %0d under some configurations only", p, k));
        if (filled != 0)
          expected[k].push_back(entry);
      end
  endfunction

  // Start the next phase of the plan: producers, counters and expectations
  function automatic void begin_phase();
    for (int k = 0; k < STREAMS; k++)
      if (collected[k].size() != 0 && expect_pointer[k] < expected[k].size())
        if (match_candidate(k, 1) < 0)
          fail($sformatf("stream %0d: output cut by the core reset is no prefix of primitive %0d", k,
                         expected[k][expect_pointer[k]].api_index));
    phase++;
    phase_first = (phase < phase_start.size()) ? phase_start[phase] : plan.size();
    phase_last = (phase + 1 < phase_start.size()) ? phase_start[phase + 1] : plan.size();
    for (int l = 0; l < LANES; l++) begin
      lane_sequence[l].delete();
      lane_position[l] = 0;
      lane_beat[l] = 0;
      lane_gap[l] = 0;
      lane_started[l] = 0;
      lane_discarding[l] = 0;
      lane_limit[l] = -1;
      order_taken_lane[l] = 0;
    end
    order_sequence.delete();
    order_position = 0;
    order_gap = 0;
    order_stop_request = 0;
    order_stopped = 0;

    // Withdraw offers of the old phase that the ports did not take
    for (int l = 0; l < LANES; l++)
      drive_lane_valid[l] = 0;
    drive_order_valid = 0;

    for (int p = phase_first; p < phase_last; p++) begin
      lane_sequence[plan[p].lane].push_back(p);
      order_sequence.push_back(p);
    end
    build_expected();
    $display("phase %0d: primitives %0d to %0d, cycle %0d", phase, phase_first, phase_last - 1, cycle);
  endfunction

  // First allowed configuration whose output matches what the stream collected, or -1
  function automatic int match_candidate(int k, bit prefix);
    expected_primitive entry;
    int c;
    entry = expected[k][expect_pointer[k]];
    c = config_index[k];
    while (c < entry.outputs.size()) begin
      bit same;
      same = prefix ? (collected[k].size() <= entry.outputs[c].size())
                    : (collected[k].size() == entry.outputs[c].size());
      for (int i = 0; same && i < collected[k].size(); i++)
        if (collected[k][i] != entry.outputs[c][i])
          same = 0;
      if (same)
        return c;
      if (c > config_index[k] && !config_optional[k][c])
        break;
      c++;
    end
    return -1;
  endfunction

  function automatic int longest_candidate(int k);
    int longest;
    longest = 0;
    for (int c = config_index[k]; c < expected[k][expect_pointer[k]].outputs.size(); c++)
      if (expected[k][expect_pointer[k]].outputs[c].size() > longest)
        longest = expected[k][expect_pointer[k]].outputs[c].size();
    return longest;
  endfunction

  // Describe the first difference against the configuration in force
  function automatic string mismatch_text(int k);
    expected_primitive entry;
    dword_queue_t want;
    entry = expected[k][expect_pointer[k]];
    want = entry.outputs[config_index[k]];
    for (int i = 0; i < collected[k].size() && i < want.size(); i++)
      if (collected[k][i] != want[i])
        return $sformatf("stream %0d primitive %0d (lane %0d, configuration %0d): dword %0d expected %08h seen %08h",
                         k, entry.api_index, entry.lane, config_index[k], i, want[i], collected[k][i]);
    return $sformatf("stream %0d primitive %0d (lane %0d, configuration %0d): %0d dwords expected, %0d seen",
                     k, entry.api_index, entry.lane, config_index[k], want.size(), collected[k].size());
  endfunction

  // Beat boundaries. A point, line or triangle can leave only once its last vertex is complete, so every dword
  // of it is ready before the first one leaves, and a short beat other than the last ends where one of them ends.
  // A primitive whose end beat was taken 40 cycles before its first output beat (the 11-cycle latency plus the
  // assembly buffers' read-ahead), with the consumer ready for 20 cycles before it, has its end known in time,
  // so eop rides on the last dword. Beats of the stream left after its last output point, line or triangle
  // make the end unknown, so eop may then follow in its own beat.
  function automatic void check_beat_boundaries(int k);
    expected_primitive entry;
    logic [31:0] value;
    int api_index;
    int unit_dwords;
    int position;
    int last_data;
    entry = expected[k][expect_pointer[k]];
    api_index = entry.api_index;
    value = config_list[k][config_index[k]];
    case (config_topology(value))
      1: unit_dwords = 2 * vertex_dwords(value);
      2: unit_dwords = 3 * vertex_dwords(value);
      default: unit_dwords = vertex_dwords(value);
    endcase
    last_data = collected_beats[k].size() - 1;
    while (last_data > 0 && collected_beats[k][last_data] == 0)
      last_data--;
    position = 0;
    for (int i = 0; i < last_data; i++) begin
      position += collected_beats[k][i];
      if (collected_beats[k][i] != 4 && position % unit_dwords != 0)
        fail($sformatf("stream %0d primitive %0d (lane %0d): beat %0d holds %0d dwords and ends at dword %0d, %s",
                       k, api_index, entry.lane, i, collected_beats[k][i], position,
                       $sformatf("inside an output point, line or triangle of %0d dwords", unit_dwords)));
    end
    if (!end_taken_cycle.exists(api_index) || end_taken_cycle[api_index] + 40 > primitive_first_cycle[k])
      return;
    if (ready_low_cycle[k] + 20 > primitive_first_cycle[k])
      return;
    if (plan[api_index].stream_leftover(value, k, 1))
      return;
    if (last_data != collected_beats[k].size() - 1)
      fail($sformatf("stream %0d primitive %0d (lane %0d): eop follows the last dword in its own beat, %s", k,
                     api_index, entry.lane, "though the end was queued"));
    queued_checks[k]++;
  endfunction

  // One transferred output beat
  function automatic void consume_beat(int k, logic [127:0] data, logic [3:0] keep, bit eop);
    int count;
    int found;
    case (keep)
      4'b0000: count = 0;
      4'b0001: count = 1;
      4'b0011: count = 2;
      4'b0111: count = 3;
      4'b1111: count = 4;
      default: begin
        fail($sformatf("stream %0d: keep %04b is not a legal pattern", k, keep));
        return;
      end
    endcase
    if (count == 0 && !eop) begin
      fail($sformatf("stream %0d: beat with keep 0000 and no eop", k));
      return;
    end
    if (expect_pointer[k] >= expected[k].size()) begin
      fail($sformatf("stream %0d: beat after every expected primitive (keep %04b eop %0d data %032h)",
                     k, keep, eop, data));
      return;
    end
    if (first_emit_cycle[k] < 0)
      first_emit_cycle[k] = cycle;
    last_emit_cycle[k] = cycle;
    transfer_cycle[k].push_back(cycle);
    transfer_api[k].push_back(expected[k][expect_pointer[k]].api_index);
    if (collected_beats[k].size() == 0)
      primitive_first_cycle[k] = cycle;
    collected_beats[k].push_back(count);
    for (int i = 0; i < count; i++)
      collected[k].push_back(data[32 * i +: 32]);
    stream_dwords[k] += count;

    // Vertices whose last dword left in this beat
    while (latency_target[k].size() != 0 && latency_target[k][0] <= stream_dwords[k]) begin
      int latency;
      int kind;
      latency = cycle - latency_start[k][0];
      kind = latency_kind[k][0];
      if (latency > latency_worst[kind])
        latency_worst[kind] = latency;
      latency_count[kind]++;
      void'(latency_target[k].pop_front());
      void'(latency_start[k].pop_front());
      void'(latency_kind[k].pop_front());
    end

    if (collected[k].size() > longest_candidate(k)) begin
      fail({"more dwords than the primitive has, or a beat spans two primitives: ", mismatch_text(k)});
      return;
    end
    if (!eop)
      return;
    if (collected[k].size() == 0) begin
      fail($sformatf("stream %0d: end beat for a primitive that emitted no dword", k));
      return;
    end
    found = match_candidate(k, 0);
    if (found < 0) begin
      fail(mismatch_text(k));
      return;
    end
    if (found != config_index[k])
      $display("stream %0d: configuration %0d from primitive %0d, cycle %0d", k, found,
               expected[k][expect_pointer[k]].api_index, cycle);
    config_index[k] = found;
    matched_config[STREAMS * expected[k][expect_pointer[k]].api_index + k] = found;
    check_beat_boundaries(k);
    collected[k].delete();
    collected_beats[k].delete();
    expect_pointer[k]++;
    stream_primitives[k]++;
  endfunction

  // Core reset pin, as the two-flop synchronizer sees it
  function automatic bit track_core_reset();
    bit switch_now;
    int last_edge;
    switch_now = 0;
    if (!core_rst_n && !core_pulse) begin
      core_pulse = 1;
      core_fall_edges = 0;
      core_rise_edge = 0;
      core_switched = 0;
      core_order_rose = 0;
    end
    if (core_rst_n)
      core_since_rise++;
    else
      core_since_rise = 0;
    if (core_pulse) begin
      core_fall_edges++;
      if (core_rst_n && core_rise_edge == 0)
        core_rise_edge = core_fall_edges;
      if (core_initial && core_fall_edges == CORE_RESET_ACTS_EDGE + 1)
        judge = 1;

      // Switch no earlier than the fourth edge. After a pulse of one or two edges the ports still take
      // transfers until the reset acts, and those transfers are lost with the state.
      if (!core_switched && ((core_rise_edge != 0 && core_fall_edges >= CORE_RESET_ACTS_EDGE - 1) ||
                             core_fall_edges == (core_initial ? CORE_RESET_ACTS_EDGE + 2 : CORE_RESET_ACTS_EDGE - 1)))
        switch_now = 1;
    end

    // Judge the ports closed at least on the edge at which the reset acts
    last_edge = core_rise_edge + CORE_RESET_ACTS_EDGE - 3;
    if (last_edge < CORE_RESET_ACTS_EDGE)
      last_edge = CORE_RESET_ACTS_EDGE;
    core_window = judge && core_pulse && core_fall_edges >= CORE_RESET_ACTS_EDGE &&
                  (core_rise_edge == 0 || core_fall_edges <= last_edge);
    if (core_pulse && core_rise_edge != 0 && core_fall_edges > last_edge) begin
      core_pulse = 0;
      core_initial = 0;
    end
    if (switch_now)
      core_switched = 1;
    return switch_now;
  endfunction

  // Lane monitor: takes, reservations and the tail of a truncated primitive
  function automatic void observe_lane(int l);
    bit taken;
    input_primitive item;
    int b;
    taken = lane_valid[l] && lane_ready[l];
    if (core_window && lane_ready[l])
      fail($sformatf("lane %0d ready during core reset (%s)", l, core_reset_text()));
    if (lane_discarding[l] && !lane_ready[l] && !core_pulse)
      fail($sformatf("lane %0d lowered ready in the discarded tail of primitive %0d", l,
                     lane_sequence[l][lane_position[l]]));
    if (!taken || core_window)
      return;
    if (lane_position[l] >= lane_sequence[l].size()) begin
      fail($sformatf("lane %0d: take with nothing offered", l));
      return;
    end
    item = plan[lane_sequence[l][lane_position[l]]];
    b = lane_beat[l];
    if (b == 0) begin
      if (order_taken_lane[l] <= lane_started[l])
        fail($sformatf("lane %0d started primitive %0d before its order entry was taken", l, item.api_index));
      lane_started[l]++;
    end
    if (first_lane_cycle < 0)
      first_lane_cycle = cycle;
    total_beats++;

    // Latency sample on a completed one-beat vertex
    if (latency_mode && !item.beats[b].empty) begin
      int k;
      logic [15:0] mask;
      k = item.beats[b].stream;
      mask = config_mask(latency_config[k]);
      latency_target[k].push_back(stream_dwords[k] + pending_dwords(k) + vertex_dwords(latency_config[k]));
      latency_start[k].push_back(cycle);
      if (mask[3:0] != 4'hF)
        latency_kind[k].push_back(2);
      else
        latency_kind[k].push_back(b == item.end_index() ? 1 : 0);
    end

    if (b == item.end_index())
      end_taken_cycle[item.api_index] = cycle;

    // Count a marker for partition 0 that its lane 0 input register captures on the reset's last edge
    if (l == 0 && core_pulse && core_fall_edges == CORE_RESET_ACTS_EDGE - 2 && b == item.end_index() &&
        (item.beats[b].empty || item.beats[b].stream != 0))
      reset_marker_takes++;

    if (b == MAX_PRIMITIVE_BEATS - 1 && item.truncated())
      lane_discarding[l] = 1;
    if (b == item.beats.size() - 1) begin
      item.accepted = 1;
      accepted_count++;
      lane_discarding[l] = 0;
      lane_position[l]++;
      lane_beat[l] = 0;
      if (source_stop_cycle < 0 && lane_position[l] == lane_available(l))
        source_stop_cycle = cycle;
    end else begin
      lane_beat[l]++;
    end
    if (lane_allow[l] > 0)
      lane_allow[l]--;
    if (lane_gap_percent > 0 && $urandom_range(0, 99) < lane_gap_percent)
      lane_gap[l] = $urandom_range(1, lane_gap_longest);
  endfunction

  // Dwords of latency samples still on their way
  function automatic int pending_dwords(int k);
    return latency_target[k].size() == 0 ? 0 : latency_target[k][latency_target[k].size() - 1] - stream_dwords[k];
  endfunction

  function automatic int lane_available(int l);
    if (lane_limit[l] >= 0 && lane_limit[l] < lane_sequence[l].size())
      return lane_limit[l];
    return lane_sequence[l].size();
  endfunction

  function automatic void drive_lane(int l);
    bit taken;
    taken = lane_valid[l] && lane_ready[l];
    if (core_pulse && !core_switched && !drive_in_reset) begin
      drive_lane_valid[l] = 0;
      return;
    end
    if (lane_valid[l] && !taken && lane_position[l] < lane_available(l))
      return;
    drive_lane_valid[l] = 0;
    if (lane_gap[l] > 0) begin
      lane_gap[l]--;
      return;
    end
    if (!lanes_enabled || lane_allow[l] == 0 || lane_position[l] >= lane_available(l))
      return;
    if (lane_sequence[l][lane_position[l]] == pause_api[l] && lane_beat[l] == pause_beat[l]) begin
      lane_paused[l] = 1;
      return;
    end
    drive_lane_valid[l] = 1;
    drive_lane_beat[l] = plan[lane_sequence[l][lane_position[l]]].beats[lane_beat[l]];
  endfunction

  function automatic void observe_order();
    bit taken;
    taken = order_valid && order_ready;
    if (core_window && order_ready)
      fail({"order_ready high during core reset (", core_reset_text(), ")"});
    if (!core_order_rose && core_rst_n && core_since_rise >= 1 && core_since_rise <= 5 && order_ready)
      core_order_rose = 1;
    if (judge && !core_order_rose && core_rst_n && core_since_rise == 6)
      fail("order_ready did not rise within 4 cycles of the core reset ending");
    if (order_rise_exact && judge && core_rst_n && core_since_rise == CORE_RESET_ACTS_EDGE && !order_ready)
      fail("order_ready low at the fifth edge after core_rst_n rose");
    if (!taken || core_window)
      return;
    order_taken_lane[plan[order_sequence[order_position]].lane]++;
    order_taken_total++;
    order_position++;
    if (order_allow > 0)
      order_allow--;
    if (order_gap_percent > 0 && $urandom_range(0, 99) < order_gap_percent)
      order_gap = $urandom_range(1, order_gap_longest);
  endfunction

  function automatic void drive_order();
    bit taken;
    taken = order_valid && order_ready;
    if (core_pulse && !core_switched && !drive_in_reset) begin
      drive_order_valid = 0;
      return;
    end
    if (order_valid && !taken)
      return;
    drive_order_valid = 0;
    if (order_stop_request) begin
      if (!order_stopped) begin
        order_stopped = 1;
        if (source_stop_cycle < 0)
          source_stop_cycle = cycle;
        for (int l = 0; l < LANES; l++)
          lane_limit[l] = order_taken_lane[l];
        $display("order stopped after %0d entries, cycle %0d", order_taken_total, cycle);
      end
      return;
    end
    if (order_gap > 0) begin
      order_gap--;
      return;
    end
    if (!order_enabled || order_allow == 0 || order_position >= order_sequence.size())
      return;
    drive_order_valid = 1;
    drive_order_lane = 2'(plan[order_sequence[order_position]].lane);
  endfunction

  function automatic void observe_stream(int k);
    if (core_window && stream_valid[k])
      fail($sformatf("stream %0d valid during core reset (%s)", k, core_reset_text()));
    if (stream_quiet[k] && stream_valid[k] && stream_ready[k])
      fail($sformatf("stream %0d sent a beat while nothing was queued for it (keep %04b eop %0d data %032h)", k,
                     stream_keep[k], stream_eop[k], stream_data[k]));
    if (!core_pulse && previous_valid[k] && !previous_ready[k]) begin
      if (!stream_valid[k])
        fail($sformatf("stream %0d dropped valid before its beat was taken", k));
      if (stream_data[k] != previous_data[k] || stream_keep[k] != previous_keep[k] || stream_eop[k] != previous_eop[k])
        fail($sformatf("stream %0d changed its beat while ready was low", k));
    end
    if (!stream_ready[k])
      ready_low_cycle[k] = cycle;
    previous_valid[k] = stream_valid[k];
    previous_ready[k] = stream_ready[k];
    previous_data[k] = stream_data[k];
    previous_keep[k] = stream_keep[k];
    previous_eop[k] = stream_eop[k];
    if (stream_valid[k] && stream_ready[k] && !core_window)
      consume_beat(k, stream_data[k], stream_keep[k], stream_eop[k]);
  endfunction

  function automatic void drive_stream(int k);
    if (ready_mode[k] == 2 && cycle % 100 == 0) begin
      case ($urandom_range(0, 5))
        0: ready_percent[k] = 0;
        1: ready_percent[k] = 30;
        2: ready_percent[k] = 60;
        3: ready_percent[k] = 90;
        default: ready_percent[k] = 100;
      endcase
    end
    case (ready_mode[k])
      0: drive_stream_ready[k] = 0;
      1: drive_stream_ready[k] = 1;
      default: drive_stream_ready[k] = $urandom_range(0, 99) < ready_percent[k];
    endcase
  endfunction

  // Core-side monitor and producers
  always @(posedge core_clk) begin
    bit switch_now;
    cycle++;
    switch_now = track_core_reset();
    if (judge) begin
      observe_order();
      for (int l = 0; l < LANES; l++)
        observe_lane(l);
      for (int k = 0; k < STREAMS; k++)
        observe_stream(k);
    end
    cumulative_beats.push_back(total_beats);
    if (switch_now)
      begin_phase();
    drive_order();
    for (int l = 0; l < LANES; l++)
      drive_lane(l);
    for (int k = 0; k < STREAMS; k++)
      drive_stream(k);
    if (cycle > cycle_limit)
      fail("watchdog: run did not finish");

    order_valid <= drive_order_valid;
    order_lane <= drive_order_lane;
    for (int l = 0; l < LANES; l++) begin
      lane_valid[l] <= drive_lane_valid[l];
      lane_data[l] <= drive_lane_beat[l].data;
      lane_stream[l] <= drive_lane_beat[l].stream;
      lane_cut[l] <= drive_lane_beat[l].cut;
      lane_eop[l] <= drive_lane_beat[l].eop;
      lane_empty[l] <= drive_lane_beat[l].empty;
    end
    for (int k = 0; k < STREAMS; k++)
      stream_ready[k] <= drive_stream_ready[k];
  end

  // Ring reset pin, as the ring synchronizer sees it
  function automatic void track_ring_reset();
    if (!ring_rst_n && !ring_pulse) begin
      ring_pulse = 1;
      ring_fall_edges = 0;
      ring_rise_edge = 0;
      ring_fall_cycle = ring_cycle - 1;
      ring_model.reset();
    end
    if (ring_rst_n)
      ring_since_rise++;
    else
      ring_since_rise = 0;
    if (ring_pulse) begin
      ring_fall_edges++;

      // Drop the words in flight once the reset acts. Words that leave before it are judged as usual.
      if (ring_fall_edges == RING_RESET_ACTS_EDGE) begin
        if (ring_expect_word.size() != 0)
          $display("ring reset drops %0d words in flight, ring cycle %0d", ring_expect_word.size(), ring_cycle);
        ring_expect_word.delete();
        ring_expect_unknown.delete();
        ring_expect_tag.delete();
        ring_expect_cycle.delete();
      end
      if (ring_rst_n && ring_rise_edge == 0)
        ring_rise_edge = ring_fall_edges;
      if (ring_initial && ring_fall_edges == RING_RESET_ACTS_EDGE + 1)
        ring_judge = 1;
    end
    ring_window = ring_judge && ring_pulse && ring_fall_edges >= RING_RESET_ACTS_EDGE &&
                  (ring_rise_edge == 0 || ring_fall_edges <= ring_rise_edge + RING_RESET_ACTS_EDGE - 3);
    if (ring_pulse && ring_rise_edge != 0 && ring_fall_edges >= RING_RESET_ACTS_EDGE &&
        ring_fall_edges > ring_rise_edge + RING_RESET_ACTS_EDGE - 3) begin
      ring_pulse = 0;
      ring_initial = 0;
    end
  endfunction

  function automatic void observe_ring_output();
    logic [43:0] want;
    if (ring_window && ring_out_valid)
      fail("ring_out_valid during ring reset");
    if (!ring_out_valid || ring_window)
      return;
    if (ring_expect_word.size() == 0 || (ring_latency >= 0 && ring_cycle - ring_expect_cycle[0] < ring_latency)) begin
      fail($sformatf("ring: unexpected word %011h at edge %0d since ring_rst_n last fell", ring_out_data,
                     ring_cycle - ring_fall_cycle));
      return;
    end
    want = ring_expect_word.pop_front();
    if (ring_expect_unknown.pop_front())
      want[31:0] = ring_out_data[31:0];
    if (ring_out_data !== want)
      fail($sformatf("ring: word %011h expected, %011h seen", want, ring_out_data));
    if (ring_latency < 0)
      ring_latency = ring_cycle - ring_expect_cycle[0];
    else if (ring_cycle - ring_expect_cycle[0] != ring_latency)
      fail($sformatf("ring: latency %0d cycles, earlier %0d", ring_cycle - ring_expect_cycle[0], ring_latency));
    void'(ring_expect_cycle.pop_front());
    ring_response[ring_expect_tag.pop_front()] = ring_out_data;
    ring_words_out++;
  endfunction

  // Ring driver and monitor
  always @(posedge ring_clk) begin
    ring_cycle++;
    track_ring_reset();
    if (ring_judge) begin
      observe_ring_output();
      if (ring_in_valid && ring_rst_n && ring_since_rise >= 3) begin
        bit unknown;
        if (ring_drive_tag >= 0)
          ring_taken_cycle[ring_drive_tag] = cycle;
        ring_expect_word.push_back(ring_model.transfer(ring_in_data, unknown));
        ring_expect_unknown.push_back(unknown);
        ring_expect_tag.push_back(ring_drive_tag);
        ring_expect_cycle.push_back(ring_cycle);
      end
    end

    if (ring_post_reset_arm || ring_post_reset_step > 0) begin
      ring_post_reset_arm = 0;
      ring_in_valid <= ring_post_reset_step < 3;
      ring_in_data <= {1'b1, 3'd0, 8'h01, ring_post_reset_data[ring_post_reset_step % 3]};
      ring_drive_tag = -1 - ring_post_reset_step;
      ring_post_reset_step = (ring_post_reset_step + 1) % 4;
    end else if ((ring_rst_n && ring_since_rise >= 2 || ring_feed_in_reset) && ring_queue.size() != 0) begin
      ring_in_valid <= 1;
      ring_in_data <= ring_queue.pop_front();
      ring_drive_tag = ring_queue_tag.pop_front();
    end else begin
      ring_in_valid <= 0;
      ring_drive_tag = -1;
    end
  end

  // Sequencer helpers
  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
    #0.1;
  endtask

  // Queue a ring word and return its tag
  function automatic int ring_post(bit write, int node, logic [7:0] address, logic [31:0] data);
    ring_queue.push_back({write, 3'(node), address, data});
    ring_queue_tag.push_back(ring_next_tag);
    return ring_next_tag++;
  endfunction

  task automatic ring_wait(int tag, output logic [31:0] result);
    int waited;
    waited = 0;
    while (!ring_response.exists(tag)) begin
      @(posedge ring_clk);
      waited++;
      if (waited > 300)
        fail($sformatf("ring: no answer to word %0d", tag));
    end
    result = ring_response[tag][31:0];
    #0.1;
  endtask

  task automatic ring_access(bit write, int node, logic [7:0] address, logic [31:0] data, output logic [31:0] result);
    ring_wait(ring_post(write, node, address, data), result);
  endtask

  task automatic ring_write(int node, logic [7:0] address, logic [31:0] data);
    logic [31:0] unused;
    ring_access(1, node, address, data, unused);
  endtask

  task automatic ring_read(int node, logic [7:0] address, output logic [31:0] result);
    ring_access(0, node, address, '0, result);
  endtask

  // Write CONFIG of every partition and wait until all four report it applied
  task automatic configure(logic [31:0] values [STREAMS]);
    logic [31:0] status;
    int waited;
    int tags [STREAMS];
    for (int k = 0; k < STREAMS; k++)
      tags[k] = ring_post(1, k + 1, 8'h02, values[k]);
    for (int k = 0; k < STREAMS; k++)
      ring_wait(tags[k], status);
    wait_cycles(300);
    waited = 0;
    do begin
      ring_read(0, 8'h02, status);
      waited++;
      if (waited > 50)
        fail("STATUS never showed every partition config_ready");
    end while (!status[16]);
    $display("configured %08h %08h %08h %08h, cycle %0d", values[0], values[1], values[2], values[3], cycle);
  endtask

  // Wait until every accepted primitive has left on every stream
  task automatic wait_drained(int timeout, bit lanes_too);
    int waited;
    string missing;
    waited = 0;
    forever begin
      bit done;
      done = 1;
      if (lanes_too)
        for (int l = 0; l < LANES; l++)
          if (lane_position[l] < lane_available(l) || lane_valid[l])
            done = 0;
      for (int k = 0; k < STREAMS; k++)
        if (!stream_complete(k, missing))
          done = 0;
      if (done)
        break;
      if (waited > timeout) begin
        for (int l = 0; l < LANES; l++)
          if (lanes_too && (lane_position[l] < lane_available(l) || lane_valid[l]))
            fail($sformatf("lane %0d still holds primitive %0d (beat %0d) after %0d cycles", l,
                           lane_sequence[l][lane_position[l]], lane_beat[l], timeout));
        for (int k = 0; k < STREAMS; k++)
          if (!stream_complete(k, missing))
            fail(missing);
      end
      wait_cycles(1);
      waited++;
    end
    $display("drained, cycle %0d", cycle);
  endtask

  function automatic bit stream_complete(int k, output string missing);
    missing = "";
    for (int i = expect_pointer[k]; i < expected[k].size(); i++)
      if (plan[expected[k][i].api_index].accepted) begin
        missing = $sformatf("stream %0d never completed primitive %0d (lane %0d): %0d of %0d dwords seen",
                            k, expected[k][i].api_index, expected[k][i].lane,
                            (i == expect_pointer[k]) ? collected[k].size() : 0,
                            expected[k][i].outputs[config_index[k]].size());
        return 0;
      end
    if (collected[k].size() != 0) begin
      missing = $sformatf("stream %0d: %0d dwords without an end", k, collected[k].size());
      return 0;
    end
    return 1;
  endfunction

  function automatic void check_final_configuration();
    for (int k = 0; k < STREAMS; k++)
      if (stream_primitives[k] != 0 && config_index[k] != config_list[k].size() - 1)
        fail($sformatf("stream %0d ended with configuration %0d of %0d", k, config_index[k],
                       config_list[k].size() - 1));
  endfunction

  function automatic void set_configs(logic [31:0] values [STREAMS]);
    for (int k = 0; k < STREAMS; k++) begin
      config_list[k].delete();
      config_optional[k].delete();
      config_list[k].push_back(values[k]);
      config_optional[k].push_back(0);
    end
  endfunction

  function automatic void add_config(int k, logic [31:0] value, bit optional);
    config_list[k].push_back(value);
    config_optional[k].push_back(optional);
  endfunction

  // Beats accepted per 1000 cycles over the window of full traffic
  function automatic int window_rate(string label);
    int start;
    int stop;
    int rate;
    start = 0;
    for (int k = 0; k < STREAMS; k++) begin
      if (first_emit_cycle[k] < 0)
        fail($sformatf("%s: stream %0d never emitted", label, k));
      if (first_emit_cycle[k] > start)
        start = first_emit_cycle[k];
    end
    stop = source_stop_cycle - 1;
    if (stop - start < 2000)
      fail($sformatf("%s: window of %0d cycles is shorter than 2000", label, stop - start));
    rate = (1000 * (cumulative_beats[stop - 1] - cumulative_beats[start - 1])) / (stop - start);
    $display("%s: %0d beats in cycles %0d to %0d", label, cumulative_beats[stop - 1] - cumulative_beats[start - 1],
             start, stop);
    return rate;
  endfunction

  // Partition and top STATUS against the model; a core reset clears the counts
  task automatic check_status();
    logic [31:0] status;
    int truncated;
    int discarded;
    truncated = 0;
    for (int p = phase_first; p < phase_last; p++)
      if (plan[p].accepted && plan[p].truncated())
        truncated++;
    wait_cycles(100);
    ring_read(0, 8'h02, status);
    if (status[15:0] != 16'(truncated) || status[17:16] != 2'b11)
      fail($sformatf("top STATUS %08h, expected %0d truncated primitives and bits 17:16 set", status, truncated));
    for (int k = 0; k < STREAMS; k++) begin
      discarded = 0;
      for (int p = phase_first; p < phase_last; p++)
        if (plan[p].accepted && plan[p].stream_leftover(config_list[k][0], k, 0))
          discarded++;
      // Read twice, since a settled count must not move between reads
      for (int read = 0; read < 2; read++) begin
        ring_read(k + 1, 8'h03, status);
        if (status[15:0] != 16'(discarded) || !status[16])
          fail($sformatf("partition %0d STATUS %08h on read %0d, expected %0d discarded vertices and bit 16 set", k,
                         status, read, discarded));
      end
      $display("STATUS: partition %0d shows %0d discarded vertices, cycle %0d", k, discarded, cycle);
    end
    $display("STATUS: %0d truncated primitives, discarded vertices as the model", truncated);
  endtask

  // Wait until every primitive with an accepted order entry has been taken and has left on every stream
  task automatic wait_settled(int timeout);
    int waited;
    string missing;
    waited = 0;
    forever begin
      bit done;
      done = (accepted_count == order_taken_total);
      for (int k = 0; k < STREAMS; k++)
        if (!stream_complete(k, missing))
          done = 0;
      if (done)
        break;
      if (waited > timeout)
        fail($sformatf("%0d of %0d ordered primitives taken, and the streams not settled after %0d cycles: %s",
                       accepted_count, order_taken_total, timeout, missing));
      wait_cycles(1);
      waited++;
    end
    $display("settled after %0d primitives, cycle %0d", accepted_count, cycle);
  endtask

  // Plan shapes for the rate runs
  function automatic void plan_triangles(int count, int mode);
    int triangle_count;
    triangle_count = 0;
    for (int p = 0; p < count; p++) begin
      case (mode)
        0: add_triangle_primitive(p % LANES, 1 + p % 3, triangle_count, -1);
        1: add_triangle_primitive(p % LANES, 1 + p % 3, triangle_count, (p + p / LANES) % STREAMS);
        default: add_triangle_primitive(p % LANES, 2, triangle_count, (p / LANES) % STREAMS);
      endcase
    end
  endfunction

  function automatic logic [31:0] random_config(int topology, bit select_nothing);
    int per_vertex;
    logic [15:0] mask;
    per_vertex = select_nothing ? $urandom_range(1, 3) : $urandom_range(1, 4);
    mask = 16'($urandom_range(0, 65535));
    if (select_nothing)
      mask = (mask | 16'h8000) & ~16'((1 << (4 * per_vertex)) - 1);
    else if (mask[3:0] == 0)
      mask[0] = 1;
    return make_config(topology, per_vertex, mask);
  endfunction

  // Runs
  task automatic run_rate(int mode, string label, int bar, bit figure);
    int rate;
    plan_triangles(700, mode);
    phase_start.push_back(0);
    wait_cycles(2600);
    order_stop_request = 1;
    wait_drained(3000, 1);
    rate = window_rate(label);
    if (figure)
      $display("FIGURE accepted_beats_per_kcycle %0d", rate);
    else
      $display("%s accepted beats per kcycle %0d (limit %0d)", label, rate, bar);
    if (!figure && rate < bar)
      fail($sformatf("%s: %0d accepted beats per kcycle, below %0d", label, rate, bar));
  endtask

  task automatic run_latency();
    logic [31:0] first [STREAMS];
    logic [31:0] second [STREAMS];
    int lane;
    first[0] = make_config(0, 1, 16'h0005);
    first[1] = make_config(0, 1, 16'h000F);
    first[2] = make_config(0, 1, 16'h0003);
    first[3] = make_config(0, 1, 16'h0001);
    second[0] = make_config(0, 1, 16'hFFFF);
    second[1] = make_config(0, 1, 16'h0006);
    second[2] = make_config(0, 1, 16'h000F);
    second[3] = make_config(0, 1, 16'h000E);
    set_configs(first);
    for (int k = 0; k < STREAMS; k++)
      add_config(k, second[k], 0);
    for (int round = 0; round < 2; round++)
      for (int k = 0; k < STREAMS; k++) begin
        add_point_primitive((k + round) % LANES, k, 3);
        add_point_primitive((k + round + 2) % LANES, k, 1);
      end
    phase_start.push_back(0);
    lanes_enabled = 1;
    order_enabled = 1;
    latency_mode = 1;
    for (int l = 0; l < LANES; l++)
      lane_allow[l] = 0;
    order_allow = 0;
    wait_cycles(20);
    for (int round = 0; round < 2; round++) begin
      configure(round == 0 ? first : second);
      for (int k = 0; k < STREAMS; k++)
        latency_config[k] = (round == 0) ? first[k] : second[k];
      for (int p = round * 8; p < round * 8 + 8; p++) begin
        lane = plan[p].lane;
        order_allow = 1;
        while (order_taken_total <= p)
          wait_cycles(1);
        wait_cycles(8);
        for (int b = 0; b < plan[p].beats.size(); b++) begin
          lane_allow[lane] = 1;
          while (lane_allow[lane] != 0)
            wait_cycles(1);
          wait_cycles(25);
        end
      end
      wait_drained(300, 0);
    end
    $display("latency: worst %0d over %0d non-final vertices, %0d over %0d final vertices, %0d over %0d partial masks",
             latency_worst[0], latency_count[0], latency_worst[1], latency_count[1], latency_worst[2],
             latency_count[2]);
    if (latency_count[0] == 0 || latency_count[1] == 0 || latency_count[2] == 0)
      fail("latency: a kind of sample is missing");
    begin
      int worst;
      worst = latency_worst[0];
      if (latency_worst[1] > worst)
        worst = latency_worst[1];
      if (latency_worst[2] > worst)
        worst = latency_worst[2];
      $display("FIGURE vertex_latency_cycles %0d", worst);
      if (worst > 11)
        fail($sformatf("vertex latency %0d cycles, above 11", worst));
    end
  endtask

  // Wait until no lane has taken a beat for the given number of cycles
  task automatic wait_lanes_quiet(int cycles);
    int quiet;
    int last_total;
    quiet = 0;
    last_total = total_beats;
    while (quiet < cycles) begin
      wait_cycles(1);
      if (total_beats == last_total)
        quiet++;
      else
        quiet = 0;
      last_total = total_beats;
    end
  endtask

  task automatic run_holdoff();
    logic [31:0] values [STREAMS];
    int held_first;
    int held;
    string missing;

    // One-beat points on stream 0, so that every beat queued in partition 0 shows in its output
    for (int k = 0; k < STREAMS; k++)
      values[k] = CONFIG_RESET;
    values[0] = make_config(0, 1, 16'h000F);
    set_configs(values);
    for (int p = 0; p < 300; p++)
      if (p % 2 == 0)
        add_chunk_primitive(p % LANES, $urandom_range(1, 3));
      else
        add_random_primitive(p % LANES);

    // Two long stream-0 primitives ahead of more lane-1 primitive ends than a boundary store holds. The
    // first lane-1 lengths differ between neighbours, so that an end kept in the wrong entry shifts the
    // output, and all stay short, so that the boundary store fills before lane 1's queue does.
    held_first = plan.size();
    add_point_primitive(0, 0, MAX_PRIMITIVE_BEATS);
    add_point_primitive(2, 0, MAX_PRIMITIVE_BEATS);
    for (int j = 0; j < BOUNDARY_DEPTH + 4; j++)
      add_point_primitive(1, 0, (j < 40 && j % 2 == 1) ? 2 : 1);
    phase_start.push_back(0);
    wait_cycles(20);
    configure(values);

    // Offer the first 300 primitives only
    for (int l = 0; l < LANES; l++)
      lane_limit[l] = 0;
    for (int p = 0; p < held_first; p++)
      lane_limit[plan[p].lane]++;
    order_allow = held_first;

    // Hold stream 0 until the lanes stop
    ready_mode[0] = 0;
    for (int k = 1; k < STREAMS; k++)
      ready_mode[k] = 2;
    lanes_enabled = 1;
    order_enabled = 1;
    while (total_beats == 0)
      wait_cycles(1);
    wait_lanes_quiet(300);
    $display("holdoff: lanes stopped after %0d primitives, cycle %0d", accepted_count, cycle);
    if (accepted_count == held_first)
      fail("holdoff: the plan ran out before stream 0 held the lanes off");
    for (int waited = 0; ; waited++) begin
      bit done;
      done = 1;
      for (int k = 1; k < STREAMS; k++)
        if (!stream_complete(k, missing))
          done = 0;
      if (done)
        break;
      if (waited > 1000)
        for (int k = 1; k < STREAMS; k++)
          if (!stream_complete(k, missing))
            fail(missing);
      wait_cycles(1);
    end
    for (int k = 1; k < STREAMS; k++)
      $display("holdoff: stream %0d emitted %0d primitives", k, stream_primitives[k]);

    // Release stream 0 and drain the rest of the plan
    ready_mode[0] = 2;
    wait_drained(6000, 1);
    $display("holdoff: stream 0 resumed and emitted %0d primitives", stream_primitives[0]);

    // Hold stream 0 again, so that the lane-1 ends queue in partition 0 behind the long primitives
    ready_mode[0] = 0;
    for (int l = 0; l < LANES; l++)
      lane_limit[l] = -1;
    order_allow = plan.size() - held_first;
    while (!plan[held_first].accepted || !plan[held_first + 1].accepted)
      wait_cycles(1);
    wait_lanes_quiet(200);

    // Count the lane-1 primitives taken, one for each entry of lane 1's boundary store in partition 0
    held = 0;
    for (int p = held_first + 2; p < plan.size(); p++)
      if (plan[p].accepted)
        held++;
    $display("holdoff: lane 1 took %0d primitives behind the held stream, cycle %0d", held, cycle);
    if (held != BOUNDARY_DEPTH)
      fail($sformatf("holdoff: lane 1 took %0d primitives while their ends waited in partition 0, expected %0d",
                     held, BOUNDARY_DEPTH));

    // Release stream 0 and check the order of the output
    ready_mode[0] = 1;
    wait_drained(1000, 1);
    $display("holdoff: stream 0 emitted all %0d held primitives in order, cycle %0d", plan.size() - held_first, cycle);
  endtask

  task automatic run_boundary_fill();
    logic [31:0] values [STREAMS];
    int round_start [STREAMS + 1];
    int lane_total [LANES];
    int held [LANES];
    int lane;

    // One-beat points on every stream
    for (int k = 0; k < STREAMS; k++)
      values[k] = make_config(0, 1, 16'h000F);
    set_configs(values);

    // Plan one round for each stream K. A long stream-K primitive leads the round and keeps partition K's merge
    // inside it. Every lane then sends primitives of one, two and no stream-K beats in turn, so that no two
    // boundary entries within two places of each other hold the same count. The lane of the long primitive
    // alternates one and no beats instead, because its queue must keep room for a reservation behind it.
    for (int k = 0; k < STREAMS; k++) begin
      round_start[k] = plan.size();
      for (int j = 0; j < 2 * BOUNDARY_DEPTH; j++)
        for (int offset = 0; offset < LANES; offset++) begin
          lane = (k + offset) % LANES;
          if (offset == 0 && j == 0)
            add_point_primitive(lane, k, MAX_PRIMITIVE_BEATS);
          else if (offset == 0)
            if (j % 2 == 1)
              add_end_only_primitive(lane);
            else
              add_point_primitive(lane, k, 1);
          else if ((j + offset) % 3 == 2)
            add_end_only_primitive(lane);
          else
            add_point_primitive(lane, k, 1 + (j + offset) % 3);
        end
    end
    round_start[STREAMS] = plan.size();
    phase_start.push_back(0);
    wait_cycles(20);
    configure(values);

    for (int l = 0; l < LANES; l++)
      lane_total[l] = 0;
    for (int k = 0; k < STREAMS; k++) begin

      // Offer this round only, with stream K held
      for (int p = round_start[k]; p < round_start[k + 1]; p++)
        lane_total[plan[p].lane]++;
      for (int l = 0; l < LANES; l++)
        lane_limit[l] = lane_total[l];
      order_allow = round_start[k + 1] - round_start[k];
      ready_mode[k] = 0;
      lanes_enabled = 1;
      order_enabled = 1;
      while (!plan[round_start[k]].accepted)
        wait_cycles(1);
      wait_lanes_quiet(200);

      // Count the primitives taken on each lane, one for each entry of its full boundary store in partition K.
      // Lane K takes one more, because the merge has already taken the end of the long primitive.
      for (int l = 0; l < LANES; l++)
        held[l] = (l == k) ? -1 : 0;
      for (int p = round_start[k]; p < round_start[k + 1]; p++)
        if (plan[p].accepted)
          held[plan[p].lane]++;
      $display("boundary_fill: stream %0d held, lanes hold %0d %0d %0d %0d ends behind it, cycle %0d", k, held[0],
               held[1], held[2], held[3], cycle);
      for (int l = 0; l < LANES; l++)
        if (held[l] != BOUNDARY_DEPTH)
          fail($sformatf("boundary_fill: lane %0d holds %0d ends behind the held stream %0d, expected %0d",
                         l, held[l], k, BOUNDARY_DEPTH));

      // Release stream K with back-pressure while the lanes keep ending primitives, so that pops from the full
      // stores meet new ends in the same cycle
      ready_mode[k] = 2;
      wait_drained(8000, 1);
      $display("boundary_fill: stream %0d emitted %0d primitives in order, cycle %0d", k, stream_primitives[k], cycle);
    end
  endtask

  task automatic run_order_late();
    for (int p = 0; p < 200; p++)
      if ($urandom_range(0, 1) == 0)
        add_chunk_primitive($urandom_range(0, 3), $urandom_range(1, 3));
      else
        add_random_primitive($urandom_range(0, 3));
    phase_start.push_back(0);
    lanes_enabled = 1;
    order_enabled = 0;
    lane_gap_percent = 10;
    lane_gap_longest = 3;
    wait_cycles(200);
    order_gap_percent = 70;
    order_gap_longest = 30;
    order_enabled = 1;
    $display("order entries start, cycle %0d", cycle);
    wait_cycles(1600);
    order_stop_request = 1;
    wait_drained(3000, 1);
  endtask

  task automatic run_random();
    logic [31:0] values [STREAMS];
    int topology [STREAMS];
    int partition [STREAMS];

    // One partition each for points, lines and triangles; the fourth selects nothing
    for (int k = 0; k < STREAMS; k++)
      partition[k] = (seed + 2 + k) % STREAMS;
    for (int k = 0; k < 2; k++) begin
      int other;
      int swap;
      other = $urandom_range(k, 2);
      swap = partition[k];
      partition[k] = partition[other];
      partition[other] = swap;
    end
    for (int k = 0; k < STREAMS; k++)
      topology[partition[k]] = (k < 3) ? k : $urandom_range(0, 3);
    for (int k = 0; k < STREAMS; k++)
      values[k] = random_config(topology[k], k == partition[3]);
    set_configs(values);
    for (int p = 0; p < 400; p++)
      add_random_primitive($urandom_range(0, 3));
    phase_start.push_back(0);
    for (int k = 0; k < STREAMS; k++)
      ready_mode[k] = 2;
    lane_gap_percent = 25;
    lane_gap_longest = 6;
    order_gap_percent = 10;
    order_gap_longest = 4;
    wait_cycles(20);
    configure(values);
    lanes_enabled = 1;
    order_enabled = 1;

    // Settle after the first 90 primitives and read STATUS, then again at the end
    order_allow = 90;
    while (order_taken_total < 90)
      wait_cycles(1);
    wait_settled(3000);
    check_status();
    order_allow = -1;
    wait_cycles(1100);
    order_stop_request = 1;
    wait_drained(4000, 1);
    check_status();
  endtask

  // Primitive of one stream's data beats for a directed case, ended by eop or by an end-only beat
  function automatic void add_case_primitive(string name, int lane, int stream, int beats, bit end_only);
    input_primitive item;
    item = new_primitive(lane);
    for (int b = 0; b < beats; b++)
      item.beats.push_back(data_beat(stream, 0, !end_only && b == beats - 1));
    if (end_only)
      item.beats.push_back(empty_beat());
    for (int k = 0; k < STREAMS; k++)
      item.config_count[k] = case_configs[k];
    case_primitive[name] = item.api_index;
  endfunction

  // Primitives of the model cases, in API order, under the point-list configurations listed so far
  function automatic void plan_model_cases();
    string tag;
    for (int k = 0; k < STREAMS; k++)
      case_configs[k] = config_list[k].size();

    // Case 1: P0 reserved and held, P1 sent behind it with no data (1a) or with data (1b) for stream 2
    for (int variant = 0; variant < 2; variant++) begin
      tag = (variant == 0) ? "1a" : "1b";
      add_case_primitive({tag, ".P0"}, 1, 2, 3, 0);
      add_case_primitive({tag, ".P1"}, 0, 2 * variant, 2, 0);
      add_case_primitive({tag, ".P2"}, 2, 2, 3, 0);
    end

    // Case 2: A has no data for stream 1 and D does, both on lane 0, queued behind B
    for (int variant = 0; variant < 2; variant++) begin
      tag = (variant == 0) ? "2a" : "2b";
      add_case_primitive({tag, ".B"}, 1, 1, 2, 0);
      if (variant == 0)
        add_case_primitive({tag, ".A"}, 0, 3, 2, 0);
      else
        add_case_primitive({tag, ".A"}, 0, 0, 0, 1);
      add_case_primitive({tag, ".C"}, 2, 1, 2, 0);
      add_case_primitive({tag, ".D"}, 0, 1, 3, 0);
    end

    // Case 3: one-beat E then F on lane 3, back to back, queued behind G, and with the end on its own beat
    add_case_primitive("3a.E", 3, 3, 1, 0);
    add_case_primitive("3a.F", 3, 3, 3, 0);
    add_case_primitive("3b.G", 1, 3, 2, 0);
    add_case_primitive("3b.E", 3, 3, 1, 0);
    add_case_primitive("3b.F", 3, 3, 3, 0);
    add_case_primitive("3c.E", 3, 3, 1, 1);
    add_case_primitive("3c.F", 3, 3, 3, 0);

    // Case 4: marker H ahead of data I or J on stream 0, with ready low or behind an end-only X
    add_case_primitive("4a.H", 0, 1, 2, 0);
    add_case_primitive("4a.I", 1, 0, 24, 0);
    add_case_primitive("4b.X", 2, 0, 0, 1);
    add_case_primitive("4b.J", 1, 0, 8, 0);
    add_case_primitive("4c.X", 2, 0, 0, 1);
    add_case_primitive("4c.H", 0, 1, 2, 0);
    add_case_primitive("4c.J", 1, 0, 8, 0);
  endfunction

  // Offer the next order entries and wait until the port has taken them
  task automatic release_orders(int count);
    int target;
    int waited;
    target = order_taken_total + count;
    order_allow = count;
    waited = 0;
    while (order_taken_total < target) begin
      wait_cycles(1);
      waited++;
      if (waited > 100)
        fail($sformatf("order port took %0d of %0d entries in 100 cycles", count + order_taken_total - target, count));
    end
  endtask

  task automatic await_accepted(string name);
    int waited;
    waited = 0;
    while (!plan[case_primitive[name]].accepted) begin
      wait_cycles(1);
      waited++;
      if (waited > 200)
        fail($sformatf("case primitive %s (primitive %0d) not taken in 200 cycles", name, case_primitive[name]));
    end
  endtask

  // Read STATUS of a node until bit 16 (config_ready) shows the value wanted
  task automatic await_config_ready(int node, bit value, string label);
    logic [31:0] status;
    int reads;
    reads = 0;
    do begin
      ring_read(node, (node == 0) ? 8'h02 : 8'h03, status);
      reads++;
      if (reads > 20)
        fail($sformatf("%s: STATUS of node %0d kept bit 16 at %0d over 20 reads", label, node, !value));
    end while (status[16] != value);
  endtask

  function automatic int case_config(string name, int k);
    int key;
    key = STREAMS * case_primitive[name] + k;
    if (!matched_config.exists(key))
      fail($sformatf("case primitive %s never completed on stream %0d", name, k));
    return matched_config[key];
  endfunction

  // Cycle of the first beat of a case primitive on stream k, once its beats are seen to leave one a cycle
  function automatic int streamed_at(int k, string name, int beats);
    int first;
    int last;
    int count;
    first = -1;
    last = -1;
    count = 0;
    for (int i = 0; i < transfer_cycle[k].size(); i++) begin
      if (transfer_api[k][i] != case_primitive[name])
        continue;
      if (first < 0)
        first = transfer_cycle[k][i];
      else if (transfer_cycle[k][i] != last + 1)
        fail($sformatf("case primitive %s: stream %0d took no beat in cycles %0d to %0d", name, k, last + 1,
                       transfer_cycle[k][i] - 1));
      last = transfer_cycle[k][i];
      count++;
    end
    if (count != beats)
      fail($sformatf("case primitive %s: %0d beats on stream %0d, expected %0d", name, count, k, beats));
    return first;
  endfunction

  // Counterexamples of the protocol models, each driven step by step with every stream ready
  task automatic run_model_cases(logic [31:0] new_config [2]);
    logic [31:0] status;
    string tag;
    int ready_cycle;
    int first;
    int delay [2];
    int used;
    int starts;
    string note;
    lanes_enabled = 1;
    order_enabled = 1;
    order_allow = 0;
    for (int l = 0; l < LANES; l++)
      lane_limit[l] = 0;

    // Case 1. With only P1's marker queued, partition 2 may apply the value before P0 starts, and P0 then uses
    // it. With P1's data queued behind P0, the value must stay pending until P0 has left.
    for (int variant = 0; variant < 2; variant++) begin
      tag = (variant == 0) ? "1a" : "1b";
      note = (variant == 0) ? "no data" : "data";
      $display("model case %s: P0 reserved on lane 1, P1 with %s for stream 2 sent on lane 0, cycle %0d", tag, note,
               cycle);
      release_orders(2);
      wait_cycles(10);
      lane_limit[0]++;
      await_accepted({tag, ".P1"});
      wait_cycles(20);
      ring_write(3, 8'h02, new_config[variant]);
      wait_cycles(100);
      ring_read(3, 8'h03, status);
      $display("model case %s: CONFIG written, partition 2 STATUS %08h, cycle %0d", tag, status, cycle);
      if (variant == 1 && status[16])
        fail("model case 1b: partition 2 applied CONFIG while it held P1's data");
      starts = lane_started[2];
      release_orders(1);
      lane_limit[2]++;
      wait_cycles(60);
      if (variant == 1 && lane_started[2] != starts)
        fail("model case 1b: lane 2 started P2 while partition 2 had CONFIG pending");
      $display("model case %s: lane 1 starts P0, cycle %0d", tag, cycle);
      lane_limit[1]++;
      wait_drained(600, 1);
      await_config_ready(3, 1, {"model case ", tag, ", after P0 and P1 left"});
      await_config_ready(0, 1, {"model case ", tag, ", after P0 and P1 left"});
      used = case_config({tag, ".P0"}, 2) - variant;
      if (variant == 1 && used != 0)
        fail("model case 1b: P0 left stream 2 under the CONFIG written while it was held");
      if (variant == 0 && status[16] && used != 1)
        fail("model case 1a: P0 left stream 2 under the old CONFIG, which partition 2 had replaced before P0 started");
      if (case_config({tag, ".P2"}, 2) != variant + 1)
        fail($sformatf("model case %s: P2 left stream 2 under the CONFIG in force before the write", tag));
      note = (used == 0) ? "the old" : "the new";
      $display("model case %s: drained, P0 under %s CONFIG and P2 under the new, cycle %0d", tag, note, cycle);
    end

    // Case 2
    for (int variant = 0; variant < 2; variant++) begin
      tag = (variant == 0) ? "2a" : "2b";
      note = (variant == 0) ? "stream-3" : "end-only";
      $display("model case %s: %s A then data D on lane 0, queued behind B on lane 1, cycle %0d", tag, note, cycle);
      release_orders(4);
      lane_limit[0] += 2;
      lane_limit[2]++;
      await_accepted({tag, ".C"});
      await_accepted({tag, ".D"});
      wait_cycles(30);
      if (collected[1].size() != 0 || expected[1][expect_pointer[1]].api_index != case_primitive[{tag, ".B"}])
        fail($sformatf("model case %s: stream 1 moved past B before B started", tag));
      lane_limit[1]++;
      wait_drained(600, 1);
    end

    // Case 3
    $display("model case 3a: one-beat E then F on lane 3, back to back, cycle %0d", cycle);
    release_orders(2);
    lane_limit[3] += 2;
    wait_drained(600, 1);
    $display("model case 3b: one-beat E then F on lane 3, queued behind G on lane 1, cycle %0d", cycle);
    release_orders(3);
    lane_limit[3] += 2;
    await_accepted("3b.F");
    wait_cycles(30);
    lane_limit[1]++;
    wait_drained(600, 1);
    $display("model case 3c: one data beat and an end-only beat for E, then F, on lane 3, cycle %0d", cycle);
    release_orders(2);
    lane_limit[3] += 2;
    wait_drained(600, 1);

    // Case 4, ready rising
    $display("model case 4a: marker H and data I queued, stream 0 not ready, cycle %0d", cycle);
    ready_mode[0] = 0;
    release_orders(2);
    lane_limit[0]++;
    lane_limit[1]++;
    await_accepted("4a.H");
    await_accepted("4a.I");
    wait_cycles(40);
    ready_mode[0] = 1;
    while (!stream_ready[0])
      wait_cycles(1);
    ready_cycle = cycle;
    wait_drained(600, 1);
    first = streamed_at(0, "4a.I", 24);
    if (first != ready_cycle + 1)
      fail($sformatf("model case 4a: first beat of I %0d cycles after stream 0 became ready", first - ready_cycle));
    $display("model case 4a: I left one beat a cycle from the first cycle of ready, cycle %0d", cycle);

    // Case 4, marker at the head of an idle stream
    for (int variant = 0; variant < 2; variant++) begin
      tag = (variant == 0) ? "4b" : "4c";
      note = (variant == 0) ? "data" : "marker H and data";
      $display("model case %s: end-only X on lane 2 releases %s J, cycle %0d", tag, note, cycle);
      release_orders(2 + variant);
      lane_limit[0] += variant;
      lane_limit[1]++;
      await_accepted({tag, ".J"});
      if (variant == 1)
        await_accepted("4c.H");
      wait_cycles(30);
      lane_limit[2]++;
      wait_drained(600, 1);
      delay[variant] = streamed_at(0, {tag, ".J"}, 8) - end_taken_cycle[case_primitive[{tag, ".X"}]];
    end
    $display("model case 4: J leaves %0d cycles after X without a marker between, %0d with marker H", delay[0],
             delay[1]);
    if (delay[1] > delay[0] + 1)
      fail($sformatf("model case 4c: marker H at the head of idle stream 0 cost %0d cycles", delay[1] - delay[0]));

    lanes_enabled = 0;
    order_enabled = 0;
    order_allow = -1;
    for (int l = 0; l < LANES; l++)
      lane_limit[l] = -1;
  endtask

  task automatic run_config();
    logic [31:0] values [STREAMS];
    logic [31:0] cases [STREAMS];
    logic [31:0] case_new [2];
    logic [31:0] later [6];
    logic [31:0] result;
    int target [6];
    int scratch_tag [NODES];
    int id_tag [NODES];
    int extra_tag;
    for (int k = 0; k < STREAMS; k++)
      values[k] = random_config($urandom_range(0, 3), 0);

    // Point lists for the model cases first, stream 2 with a second mask for case 1
    cases[0] = make_config(0, 1, 16'h000F);
    cases[1] = make_config(0, 1, 16'h0007);
    cases[2] = make_config(0, 1, 16'h000F);
    cases[3] = make_config(0, 1, 16'h000D);
    case_new[0] = make_config(0, 1, 16'h0003);
    case_new[1] = make_config(0, 1, 16'h000E);
    set_configs(cases);
    add_config(2, case_new[0], 0);
    add_config(2, case_new[1], 0);
    plan_model_cases();
    for (int k = 0; k < STREAMS; k++)
      add_config(k, values[k], 0);
    for (int w = 0; w < 6; w++) begin
      target[w] = (w < 4) ? w : (w == 4 ? 3 : 0);
      later[w] = random_config($urandom_range(0, 3), 0);
      add_config(target[w], later[w], w == 3);
    end
    for (int p = 0; p < 500; p++)
      add_chunk_primitive($urandom_range(0, 3), $urandom_range(1, 3));
    phase_start.push_back(0);
    for (int k = 0; k < STREAMS; k++)
      ready_mode[k] = 1;
    wait_cycles(20);
    configure(cases);
    run_model_cases(case_new);

    // Random traffic with CONFIG writes
    lane_gap_percent = 5;
    lane_gap_longest = 3;
    configure(values);
    lanes_enabled = 1;
    order_enabled = 1;

    // Identity, scratch and pass-through words while traffic runs
    for (int node = 0; node < NODES; node++)
      void'(ring_post(1, node, 8'h01, 32'h5C000000 + 32'(node * 4369)));
    for (int node = 0; node < NODES; node++) begin
      scratch_tag[node] = ring_post(0, node, 8'h01, '0);
      id_tag[node] = ring_post(0, node, 8'h00, '0);
    end
    void'(ring_post(0, 2, 8'h20, 32'h00000077));
    void'(ring_post(0, 6, 8'h01, 32'hDEADBEEF));
    void'(ring_post(0, 0, 8'h03, '0));
    void'(ring_post(1, 4, 8'h11, 32'h12345678));
    extra_tag = ring_post(0, 4, 8'h11, '0);
    for (int node = 0; node < NODES; node++) begin
      ring_wait(scratch_tag[node], result);
      if (result != 32'h5C000000 + 32'(node * 4369))
        fail($sformatf("SCRATCH of node %0d reads %08h", node, result));
      ring_wait(id_tag[node], result);
      if (result != (node == 0 ? TOP_ID : STREAM_ID))
        fail($sformatf("ID of node %0d reads %08h", node, result));
    end
    ring_wait(extra_tag, result);
    $display("ring: ID, SCRATCH, unused addresses and pass-through words checked, cycle %0d", cycle);

    // CONFIG writes under traffic, the fourth and fifth back to back
    for (int w = 0; w < 6; w++) begin
      if (w != 4)
        wait_cycles(350);
      if (w == 3) begin
        void'(ring_post(1, target[w] + 1, 8'h02, later[w]));
        continue;
      end
      ring_write(target[w] + 1, 8'h02, later[w]);
      ring_read(target[w] + 1, 8'h02, result);
      if (result != later[w])
        fail($sformatf("CONFIG of partition %0d reads %08h after writing %08h", target[w], result, later[w]));
      $display("CONFIG write %0d to partition %0d, cycle %0d", w, target[w], cycle);
    end
    wait_cycles(500);
    order_stop_request = 1;
    wait_drained(3000, 1);
    check_final_configuration();
  endtask

  task automatic run_core_reset();
    logic [31:0] values [STREAMS];
    logic [31:0] status;
    for (int k = 0; k < STREAMS; k++)
      values[k] = random_config(k % 3, 0);
    set_configs(values);
    for (int phase_index = 0; phase_index < 3; phase_index++) begin
      phase_start.push_back(plan.size());
      for (int p = 0; p < 150; p++)
        add_random_primitive($urandom_range(0, 3));
    end
    for (int k = 0; k < STREAMS; k++)
      ready_mode[k] = 2;
    lane_gap_percent = 10;
    lane_gap_longest = 3;
    wait_cycles(20);
    configure(values);
    lanes_enabled = 1;
    order_enabled = 1;

    // Long pulse in mid-traffic
    while (accepted_count < 30)
      wait_cycles(1);
    #0.3;
    $display("core reset, long pulse, cycle %0d", cycle);
    core_rst_n = 0;
    #50;
    ring_read(0, 8'h02, status);
    if (status[17])
      fail($sformatf("top STATUS %08h shows the core out of reset during core reset", status));
    for (int k = 0; k < STREAMS; k++) begin
      ring_read(k + 1, 8'h03, status);
      if (status[16:0] != '0)
        fail($sformatf("partition %0d STATUS %08h during core reset, expected no count and bit 16 clear", k,
                       status));
    end
    core_rst_n = 1;
    accepted_count = 0;

    // Pulse shorter than a ring_clk period
    while (accepted_count < 30)
      wait_cycles(1);
    #0.2;
    $display("core reset, 3 ns pulse, cycle %0d", cycle);
    core_rst_n = 0;
    #3.0;
    core_rst_n = 1;
    accepted_count = 0;
    wait_cycles(900);
    if (accepted_count == 0)
      fail("no traffic after the short core reset");
    order_stop_request = 1;
    wait_drained(3000, 1);
    check_status();
  endtask

  task automatic run_ring_reset();
    logic [31:0] values [STREAMS];
    logic [31:0] result;
    for (int k = 0; k < STREAMS; k++)
      values[k] = random_config((k + 1) % 3, 0);
    set_configs(values);
    for (int k = 0; k < STREAMS; k++)
      add_config(k, CONFIG_RESET, 0);
    for (int p = 0; p < 400; p++)
      add_chunk_primitive($urandom_range(0, 3), $urandom_range(1, 3));

    // A 12-beat primitive on lane 0 that pauses after 5 beats
    plan[40].beats.delete();
    plan[40].lane = 0;
    for (int b = 0; b < 12; b++)
      plan[40].beats.push_back(data_beat(1, 0, b == 11));
    pause_api[0] = 40;
    pause_beat[0] = 5;
    phase_start.push_back(0);
    for (int k = 0; k < STREAMS; k++)
      ready_mode[k] = 1;
    wait_cycles(20);
    configure(values);
    lanes_enabled = 1;
    order_enabled = 1;
    while (!lane_paused[0])
      wait_cycles(1);
    wait_cycles(20);

    // Reset the ring alone, then offer words on the first three edges after it ends
    @(posedge ring_clk);
    #1.0;
    $display("ring reset with primitive 40 half sent, cycle %0d", cycle);
    ring_rst_n = 0;
    repeat (4) @(posedge ring_clk);
    #1.0;
    ring_post_reset_data[0] = 32'hA0000001;
    ring_post_reset_data[1] = 32'hB0000002;
    ring_post_reset_data[2] = 32'hC0000003;
    ring_post_reset_arm = 1;
    @(posedge ring_clk);
    #1.0;
    ring_rst_n = 1;
    repeat (4) @(posedge ring_clk);
    #0.1;
    ring_read(0, 8'h01, result);
    if (result != 32'hC0000003)
      fail($sformatf("top SCRATCH %08h after words on the first three edges past ring reset, expected C0000003",
                     result));
    wait_cycles(100);
    $display("lane 0 resumes primitive 40, cycle %0d", cycle);
    pause_api[0] = -1;
    wait_cycles(1200);
    order_stop_request = 1;
    wait_drained(3000, 1);
    check_final_configuration();
  endtask

  task automatic run_list64();
    logic [31:0] values [STREAMS];
    logic [31:0] partial [STREAMS];
    int segment_stream [STREAMS];
    int checks_before [STREAMS];
    for (int k = 0; k < STREAMS; k++)
      values[k] = CONFIG_RESET;
    values[2] = make_config(0, 4, 16'hFFFF);

    // Partial masks on every topology, so that output beats cross vertex boundaries
    partial[0] = make_config(0, 1, 16'h0007);
    partial[1] = make_config(1, 2, 16'h00E3);
    partial[2] = make_config(2, 1, 16'h000D);
    partial[3] = make_config(3, 3, 16'h0E21);
    set_configs(values);
    for (int k = 0; k < STREAMS; k++)
      add_config(k, partial[k], 0);
    for (int p = 0; p < 16; p++) begin
      input_primitive item;
      item = new_primitive(p % LANES);
      for (int b = 0; b < 16; b++)
        item.beats.push_back(data_beat(2, 0, b == 15));
    end

    // Long primitives from every lane, eight to one stream and then eight to the next
    segment_stream[0] = 1;
    segment_stream[1] = 2;
    segment_stream[2] = 3;
    segment_stream[3] = 0;
    for (int p = 0; p < 32; p++) begin
      input_primitive item;
      int stream;
      int per_vertex;
      int beats;
      bit end_only;
      stream = segment_stream[p / 8];
      per_vertex = config_beats_per_vertex(partial[stream]);
      end_only = (p % 4 == 3);
      beats = per_vertex * $urandom_range(24 / per_vertex, 35 / per_vertex);
      item = new_primitive(p % LANES);
      for (int b = 0; b < beats; b++)
        item.beats.push_back(data_beat(stream, 0, !end_only && b == beats - 1));
      if (end_only)
        item.beats.push_back(empty_beat());
    end
    phase_start.push_back(0);
    wait_cycles(20);
    for (int l = 0; l < LANES; l++)
      lane_limit[l] = 4;
    configure(values);
    order_allow = 16;
    order_enabled = 1;
    wait_cycles(40);
    $display("list64: %0d order entries taken before the first beat", order_taken_total);
    lanes_enabled = 1;
    wait_drained(1000, 1);
    $display("list64: 64 vertices left in %0d cycles from the first lane beat (limit %0d)",
             last_emit_cycle[2] - first_lane_cycle, 256 + 20);
    if (stream_dwords[2] != 1024)
      fail($sformatf("list64: %0d dwords on stream 2", stream_dwords[2]));
    if (last_emit_cycle[2] - first_lane_cycle > 256 + 20)
      fail($sformatf("list64: %0d cycles, above 276", last_emit_cycle[2] - first_lane_cycle));

    // Queue long primitives behind each other on one stream at a time and check their beat boundaries
    configure(partial);
    for (int k = 0; k < STREAMS; k++)
      checks_before[k] = queued_checks[k];
    for (int l = 0; l < LANES; l++)
      lane_limit[l] = -1;
    order_allow = -1;
    wait_drained(3000, 1);
    for (int k = 0; k < STREAMS; k++)
      if (queued_checks[k] - checks_before[k] < 4)
        fail($sformatf("list64: only %0d primitives of stream %0d were queued ahead",
                       queued_checks[k] - checks_before[k], k));
  endtask

  // Core reset pin low for exactly one rising edge of core_clk
  task automatic core_reset_one_edge(real fall_ns, real rise_ns);
    @(posedge core_clk);
    #(fall_ns);
    core_rst_n = 0;
    @(posedge core_clk);
    #(rise_ns);
    core_rst_n = 1;
  endtask

  // Ring reset pin low for exactly one rising edge of ring_clk
  task automatic ring_reset_one_edge();
    @(posedge ring_clk);
    #1.0;
    ring_rst_n = 0;
    @(posedge ring_clk);
    #1.0;
    ring_rst_n = 1;
  endtask

  // Set one-beat point lists in every partition
  function automatic void point_configs(output logic [31:0] values [STREAMS]);
    for (int k = 0; k < STREAMS; k++)
      values[k] = make_config(0, 1, 16'h000F);
    set_configs(values);
  endfunction

  task automatic run_reset_pulse_lane();
    logic [31:0] values [STREAMS];
    input_primitive rest;
    point_configs(values);

    // Plan a 12-beat primitive on lane 0 that pauses before its 4th beat
    phase_start.push_back(0);
    add_point_primitive(0, 0, 12);
    pause_api[0] = 0;
    pause_beat[0] = 3;

    // Plan its rest, a new primitive to the lane after the reset, then traffic on every lane
    phase_start.push_back(plan.size());
    rest = new_primitive(0);
    for (int b = 3; b < 12; b++)
      rest.beats.push_back(plan[0].beats[b]);
    for (int p = 0; p < 16; p++)
      add_point_primitive(p % LANES, (p + 1) % STREAMS, 1 + p % 4);
    wait_cycles(20);
    configure(values);

    // Take three beats under one order entry, and let their vertices leave stream 0
    order_allow = 1;
    lanes_enabled = 1;
    order_enabled = 1;
    while (!lane_paused[0])
      wait_cycles(1);
    wait_cycles(30);
    $display("reset_pulse_lane: lane 0 took %0d beats of primitive 0, core reset of one edge, cycle %0d",
             lane_beat[0], cycle);
    core_reset_one_edge(0.3, 0.3);

    // Offer the rest with no order entry, which the lane must not take
    wait_cycles(10);
    $display("reset_pulse_lane: lane 0 offers the rest of primitive 0 with no order entry, cycle %0d", cycle);
    await_config_ready(0, 1, "reset_pulse_lane, after the core reset");
    $display("reset_pulse_lane: every partition applied its configuration again, cycle %0d", cycle);
    wait_cycles(100);
    if (lane_started[0] != 0)
      fail("reset_pulse_lane: lane 0 started a primitive with no order entry after the core reset");

    // Release the order entries and drain
    order_allow = -1;
    wait_drained(2000, 1);
    check_status();
  endtask

  task automatic run_reset_pulse_output();
    logic [31:0] values [STREAMS];
    point_configs(values);

    // Plan three one-beat vertices for each held stream, then traffic
    phase_start.push_back(0);
    for (int k = 0; k < STREAMS; k++)
      add_point_primitive(k, k, 3);
    phase_start.push_back(plan.size());
    for (int p = 0; p < 12; p++)
      add_point_primitive(p % LANES, (p + 2) % STREAMS, 1 + p % 3);
    for (int k = 0; k < STREAMS; k++)
      ready_mode[k] = 0;
    wait_cycles(20);
    configure(values);

    // Fill each output stage with three beats
    order_allow = STREAMS;
    lanes_enabled = 1;
    order_enabled = 1;
    while (accepted_count < STREAMS)
      wait_cycles(1);
    wait_cycles(40);
    for (int k = 0; k < STREAMS; k++)
      if (!stream_valid[k])
        fail($sformatf("reset_pulse_output: stream %0d offers no beat while held", k));
    $display("reset_pulse_output: three beats held on every stream, core reset of one edge, cycle %0d", cycle);
    core_reset_one_edge(0.3, 0.3);

    // Raise every ready with nothing due on any stream
    wait_cycles(8);
    for (int k = 0; k < STREAMS; k++) begin
      stream_quiet[k] = 1;
      ready_mode[k] = 1;
    end
    wait_cycles(60);
    for (int k = 0; k < STREAMS; k++)
      stream_quiet[k] = 0;
    $display("reset_pulse_output: no stream sent a beat from before the reset, cycle %0d", cycle);

    // Run traffic after the reset
    order_allow = -1;
    wait_drained(2000, 1);
    check_status();
  endtask

  task automatic run_reset_pulse_order();
    logic [31:0] values [STREAMS];
    int held;
    int waited;
    for (int k = 0; k < STREAMS; k++)
      values[k] = random_config(k % 3, 0);
    set_configs(values);
    phase_start.push_back(0);
    for (int p = 0; p < 200; p++)
      add_chunk_primitive($urandom_range(0, 3), $urandom_range(1, 3));
    phase_start.push_back(plan.size());
    for (int p = 0; p < 150; p++)
      add_chunk_primitive($urandom_range(0, 3), $urandom_range(1, 3));

    // Hold stream 0, so that order entries back up at the port
    ready_mode[0] = 0;
    for (int k = 1; k < STREAMS; k++)
      ready_mode[k] = 2;
    lane_gap_percent = 10;
    lane_gap_longest = 3;
    order_rise_exact = 1;
    wait_cycles(20);
    configure(values);
    lanes_enabled = 1;
    order_enabled = 1;

    // Wait for an entry offered and refused for 50 cycles in a row
    held = 0;
    waited = 0;
    while (held < 50) begin
      wait_cycles(1);
      held = (order_valid && !order_ready) ? held + 1 : 0;
      waited++;
      if (waited > 4000)
        fail("reset_pulse_order: the order port never held an entry back for 50 cycles");
    end
    $display("reset_pulse_order: %0d order entries taken, the port holds the next, core reset of one edge, cycle %0d",
             order_taken_total, cycle);
    core_reset_one_edge(0.3, 0.3);
    wait_cycles(10);
    $display("reset_pulse_order: order_ready high at the fifth edge after the rise, cycle %0d", cycle);

    // Resume stream 0 and run the next phase to its end
    ready_mode[0] = 2;
    wait_cycles(900);
    order_stop_request = 1;
    wait_drained(3000, 1);
    check_status();
  endtask

  task automatic run_reset_pulse_random();
    logic [31:0] values [STREAMS];
    real fall_ns;
    real rise_ns;
    int target;
    for (int k = 0; k < STREAMS; k++)
      values[k] = random_config(k % 3, 0);
    set_configs(values);
    for (int phase_index = 0; phase_index < 5; phase_index++) begin
      phase_start.push_back(plan.size());
      for (int p = 0; p < 80; p++)
        add_random_primitive($urandom_range(0, 3));
    end
    for (int k = 0; k < STREAMS; k++)
      ready_mode[k] = 2;
    lane_gap_percent = 10;
    lane_gap_longest = 3;
    order_gap_percent = 10;
    order_gap_longest = 4;
    order_rise_exact = 1;
    wait_cycles(20);
    configure(values);
    lanes_enabled = 1;
    order_enabled = 1;

    // Pulse at random points of the traffic
    for (int pulse = 0; pulse < 4; pulse++) begin
      accepted_count = 0;
      target = $urandom_range(5, 40);
      while (accepted_count < target)
        wait_cycles(1);
      wait_cycles($urandom_range(0, 20));
      fall_ns = period_ns * $urandom_range(10, 90) / 100.0;
      rise_ns = period_ns * $urandom_range(10, 90) / 100.0;
      $display("reset_pulse_random: pulse %0d, %0d primitives taken in this phase, cycle %0d", pulse, accepted_count,
               cycle);
      core_reset_one_edge(fall_ns, rise_ns);
    end

    // Run the last phase to its end
    accepted_count = 0;
    wait_cycles(700);
    if (accepted_count == 0)
      fail("reset_pulse_random: no traffic after the last core reset");
    order_stop_request = 1;
    wait_drained(3000, 1);
    check_status();
  endtask

  // Plan one phase of marker traffic: lane 0 ends primitives on other streams' beats or on end-only beats
  function automatic void plan_marker_phase(int count);
    phase_start.push_back(plan.size());
    for (int p = 0; p < count; p++) begin
      case (p % 8)
        0, 2, 4: add_point_primitive(0, 1 + (p / 2) % 3, 1);
        6: add_end_only_primitive(0);
        7: add_point_primitive(0, 0, 1 + p % 3);
        default: add_point_primitive(1 + (p / 2) % 3, (p / 8) % STREAMS, 1 + p % 4);
      endcase
    end
  endfunction

  task automatic run_reset_pulse_marker();
    logic [31:0] values [STREAMS];
    int waited;
    int marker_takes;
    int lanes_started;
    int marker_pulses;
    point_configs(values);
    for (int pulse = 0; pulse <= 16; pulse++)
      plan_marker_phase(80);
    for (int k = 0; k < STREAMS; k++)
      ready_mode[k] = 1;

    // Keep offering beats and order entries until the reset acts. Lane 0 must take an end on the third edge
    // after the pin falls, because partition 0 captures that marker on the reset's last edge.
    drive_in_reset = 1;
    wait_cycles(20);
    configure(values);
    lanes_enabled = 1;
    order_enabled = 1;

    // Sweep a pulse of one edge over eight cycles of lane 0 traffic, until four pulses have met a marker
    marker_pulses = 0;
    for (int pulse = 0; pulse < 16 && marker_pulses < 4; pulse++) begin
      while (accepted_count < 12)
        wait_cycles(1);
      wait_cycles(pulse % 8);
      marker_takes = reset_marker_takes;
      core_reset_one_edge(0.3, 0.3);
      wait_cycles(CORE_RESET_ACTS_EDGE);
      if (reset_marker_takes > marker_takes) begin
        marker_pulses++;
        $display("reset_pulse_marker: pulse %0d, lane 0 took a marker on the third edge, cycle %0d", pulse, cycle);
      end else
        $display("reset_pulse_marker: pulse %0d, lane 0 took no marker on the third edge, cycle %0d", pulse, cycle);

      // Check the reload and new traffic through the order port and every lane
      await_config_ready(0, 1, $sformatf("reset_pulse_marker, pulse %0d", pulse));
      accepted_count = 0;
      waited = 0;
      do begin
        wait_cycles(1);
        waited++;
        lanes_started = 0;
        for (int l = 0; l < LANES; l++)
          if (lane_started[l] != 0)
            lanes_started++;
        if (waited > 400)
          fail($sformatf("reset_pulse_marker: %0d primitives, %0d on lane 0, %0d lanes in 400 cycles after pulse %0d",
                         accepted_count, lane_started[0], lanes_started, pulse));
      end while (accepted_count < 12 || lane_started[0] < 4 || lanes_started < LANES);
      $display("reset_pulse_marker: configuration applied, %0d primitives on all lanes after pulse %0d, cycle %0d",
               accepted_count, pulse, cycle);
    end
    if (marker_pulses < 4)
      fail($sformatf("reset_pulse_marker: lane 0 took a marker on the third edge of only %0d pulses", marker_pulses));

    // Run the last phase to its end
    wait_drained(3000, 1);
    check_status();
  endtask

  task automatic run_in_flight();
    logic [31:0] values [STREAMS];
    int quiet;
    int last_total;
    int taken;
    point_configs(values);
    for (int p = 0; p < 400; p++)
      add_point_primitive(p % LANES, 0, 1);
    phase_start.push_back(0);
    ready_mode[0] = 0;
    wait_cycles(20);
    configure(values);

    // Offer every order entry and beat with stream 0 held until the port stops taking entries
    lanes_enabled = 1;
    order_enabled = 1;
    quiet = 0;
    last_total = -1;
    while (quiet < 300) begin
      wait_cycles(1);
      quiet = (order_taken_total == last_total) ? quiet + 1 : 0;
      last_total = order_taken_total;
    end
    taken = order_taken_total;
    $display("in_flight: the order port took %0d entries with stream 0 held, cycle %0d", taken, cycle);

    // Expect at least ORDER_DEPTH entries. An entry stops counting once partition 0 has merged its primitive
    // into the output path, so the port can take a few more while the stream is held.
    if (taken < ORDER_DEPTH)
      fail($sformatf("in_flight: %0d order entries in flight with stream 0 held, expected at least %0d", taken,
                     ORDER_DEPTH));

    // Keep stream 0 held and check that the port stays closed
    for (int waited = 0; waited < 1000; waited++) begin
      if (order_ready || order_taken_total != taken)
        fail($sformatf("in_flight: order_ready rose with stream 0 still held, %0d cycles after the last entry taken",
                       waited + 300));
      wait_cycles(1);
    end
    $display("in_flight: order_ready low for 1000 more cycles, %0d entries beyond ORDER_DEPTH, cycle %0d",
             taken - ORDER_DEPTH, cycle);

    // Resume stream 0 and drain all 400 primitives
    ready_mode[0] = 1;
    wait_drained(3000, 1);
    if (stream_primitives[0] != plan.size())
      fail($sformatf("in_flight: stream 0 emitted %0d of %0d primitives", stream_primitives[0], plan.size()));
    $display("in_flight: stream 0 emitted all %0d primitives in order, cycle %0d", stream_primitives[0], cycle);
  endtask

  task automatic run_ring_reset_pulse();
    logic [31:0] result;
    int node;
    int waited;
    wait_cycles(20);

    // Queue a word for every ring cycle, writes and reads in all five nodes. CONFIG writes change only the bits
    // that have no effect, so that the core keeps its configuration.
    for (int i = 0; i < 80; i++) begin
      node = i % NODES;
      case ((i / NODES) % 4)
        0: void'(ring_post(1, node, 8'h01, 32'h5A000000 + 32'(i)));
        1: void'(ring_post(0, node, 8'h01, '0));
        2: void'(ring_post(node != 0, node, node == 0 ? 8'h00 : 8'h02, CONFIG_RESET | 32'((i & 255) << 4)));
        default: void'(ring_post(0, node, node == 0 ? 8'h00 : 8'h02, '0));
      endcase
    end
    ring_feed_in_reset = 1;
    while (ring_words_out < 25)
      @(posedge ring_clk);
    $display("ring_reset_pulse: %0d words through, ring reset of one edge, cycle %0d", ring_words_out, cycle);
    ring_reset_one_edge();

    // Offer words on the second and third edges too, which the reset drops, then stop
    @(posedge ring_clk);
    #1.0;
    $display("ring_reset_pulse: %0d words left unsent, cycle %0d", ring_queue.size(), cycle);
    ring_queue.delete();
    ring_queue_tag.delete();
    ring_feed_in_reset = 0;

    // Let the words in flight leave or drop
    waited = 0;
    while (ring_expect_word.size() != 0) begin
      @(posedge ring_clk);
      waited++;
      if (waited > 300)
        fail($sformatf("ring_reset_pulse: %0d words still expected after 300 ring cycles", ring_expect_word.size()));
    end
    repeat (40) @(posedge ring_clk);
    #0.1;
    $display("ring_reset_pulse: %0d words checked, none left after the reset dropped them, cycle %0d",
             ring_words_out, cycle);

    // Read the reset values in every node, which a word acting after the reset would change
    for (int n = 0; n < NODES; n++) begin
      ring_read(n, 8'h01, result);
      if (result != '0)
        fail($sformatf("ring_reset_pulse: SCRATCH of node %0d reads %08h after the ring reset", n, result));
    end
    for (int k = 0; k < STREAMS; k++) begin
      ring_read(k + 1, 8'h02, result);
      if (result != CONFIG_RESET)
        fail($sformatf("ring_reset_pulse: CONFIG of partition %0d reads %08h after the ring reset", k, result));
    end
    $display("ring_reset_pulse: SCRATCH and CONFIG hold their reset values in every node, cycle %0d", cycle);
  endtask

  // Primitive of one stream's data beats, ended by eop or by an end-only beat, under the first configurations only.
  // The test sets the configuration in force before each such primitive, so the earlier ones that would empty
  // it are never candidates.
  function automatic int add_stream_primitive(int lane, int stream, int beats, bit end_only, int configs);
    input_primitive item;
    item = new_primitive(lane);
    for (int b = 0; b < beats; b++)
      item.beats.push_back(data_beat(stream, 0, !end_only && b == beats - 1));
    if (end_only)
      item.beats.push_back(empty_beat());
    item.config_count[stream] = configs;
    empty_allowed[item.api_index] = 1;
    return item.api_index;
  endfunction

  // Lane 2 primitive of the CONFIG window: beats for stream 0, two for stream 1, an end-only beat
  function automatic int add_window_primitive(int lead, int configs);
    input_primitive item;
    item = new_primitive(2);
    for (int b = 0; b < lead; b++)
      item.beats.push_back(data_beat(0, 0, 0));
    for (int b = 0; b < 2; b++)
      item.beats.push_back(data_beat(1, 0, 0));
    item.beats.push_back(empty_beat());
    item.config_count[1] = configs;
    empty_allowed[item.api_index] = 1;
    return item.api_index;
  endfunction

  // Accept a primitive that left nothing on stream k, which it may only under a configuration that empties it
  function automatic void pass_empty(int k, int api_index);
    expected_primitive entry;
    if (expect_pointer[k] >= expected[k].size() || expected[k][expect_pointer[k]].api_index != api_index)
      return;
    entry = expected[k][expect_pointer[k]];
    if (collected[k].size() != 0)
      fail($sformatf("stream %0d primitive %0d: %0d dwords without an end", k, api_index, collected[k].size()));
    for (int c = config_index[k]; c < entry.outputs.size(); c++)
      if (entry.outputs[c].size() == 0) begin
        config_index[k] = c;
        matched_config[STREAMS * api_index + k] = c;
        expect_pointer[k]++;
        return;
      end
    fail($sformatf("stream %0d never completed primitive %0d (lane %0d)", k, api_index, entry.lane));
  endfunction

  task automatic run_config_window();
    localparam logic [31:0] CONFIG_OLD = 32'h76B62723;
    localparam logic [31:0] CONFIG_NEW = 32'h34B2B47F;
    localparam int TRIALS = 14;
    logic [31:0] values [STREAMS];
    logic [31:0] status;
    int window [TRIALS];
    int lead [TRIALS];
    int delay [TRIALS];
    int tag;
    int used;
    int emptied;
    int waited;
    string note;

    // Set two-dword points in partition 1, one-beat points elsewhere
    point_configs(values);
    values[1] = CONFIG_OLD;
    set_configs(values);

    // Plan each trial, two primitives under the old value, then the window primitive under either
    for (int t = 0; t < TRIALS; t++) begin
      lead[t] = 3;
      delay[t] = 27 + t;
      if (t > 0)
        add_config(1, CONFIG_OLD, 0);
      add_config(1, CONFIG_NEW, 0);
      void'(add_stream_primitive(1, 1, 5, 1, 2 * t + 1));
      void'(add_stream_primitive(2, 1, 3, 0, 2 * t + 1));
      window[t] = add_window_primitive(lead[t], 2 * t + 2);
    end
    phase_start.push_back(0);
    wait_cycles(20);
    configure(values);
    lanes_enabled = 1;
    order_enabled = 1;
    order_allow = 0;
    for (int l = 0; l < LANES; l++)
      lane_limit[l] = 0;
    emptied = 0;

    for (int t = 0; t < TRIALS; t++) begin
      // Apply the old value again. STATUS can lag by 12 ring cycles, so it is read only after them.
      if (t > 0) begin
        ring_write(2, 8'h02, CONFIG_OLD);
        wait_cycles(70);
        await_config_ready(2, 1, "config_window, old value written");
      end
      config_index[1] = 2 * t;

      // Send the two primitives under the old value
      order_allow = 2;
      lane_limit[1]++;
      lane_limit[2]++;
      wait_drained(400, 1);

      // Write the new value, and offer the window primitive with its order entry a set time after the ring took it
      tag = ring_post(1, 2, 8'h02, CONFIG_NEW);
      while (!ring_taken_cycle.exists(tag))
        wait_cycles(1);
      while (cycle < ring_taken_cycle[tag] + delay[t])
        wait_cycles(1);
      order_allow = 1;
      lane_limit[2]++;
      waited = 0;
      while (!plan[window[t]].accepted) begin
        wait_cycles(1);
        waited++;
        if (waited > 300)
          fail($sformatf("config_window: primitive %0d not taken in 300 cycles", window[t]));
      end
      wait_cycles(60);
      pass_empty(1, window[t]);
      wait_drained(400, 1);

      // Report the value that the window primitive ran under
      used = matched_config[STREAMS * window[t] + 1] - 2 * t;
      emptied += used;
      note = (used == 0) ? "old value, two vertices" : "new value, vertex discarded";
      $display("config_window: trial %0d, %0d leading beats, offered %0d cycles after the ring took CONFIG: %s, cycle %0d",
               t, lead[t], delay[t], note, cycle);
    end

    // Count the discarded vertices
    wait_cycles(100);
    ring_read(2, 8'h03, status);
    if (status[15:0] != 16'(emptied))
      fail($sformatf("config_window: partition 1 STATUS %08h, expected %0d discarded vertices", status, emptied));
    $display("config_window: %0d of %0d window primitives under the new value, as partition 1 STATUS counts", emptied,
             TRIALS);
  endtask

  // Stand-alone partition: credits held, output taken at once, ring words back
  bit partition_active;
  int partition_beat_credits [LANES];
  int partition_end_credits [LANES];
  int partition_order_credits;
  dword_queue_t partition_outputs[$];
  dword_queue_t partition_collected;
  int partition_ready_fall;
  bit partition_ready_previous;
  logic [43:0] partition_ring_word;
  bit partition_ring_seen;

  // Partition's core reset pin at the last two edges (bit 0 the last). It starts high, so that no output is
  // judged before the reset has acted.
  bit [1:0] partition_pin_history = 2'b11;
  int partition_credit_resets = 0;

  always @(posedge core_clk) begin
    if (partition_active) begin
      for (int l = 0; l < LANES; l++) begin
        partition_beat_credits[l] += partition_credit[l];
        partition_end_credits[l] += partition_boundary_credit[l];
      end
      partition_order_credits += partition_order_ready;

      // Collect output beats by primitive
      if (partition_out_valid) begin
        for (int i = 0; i < 4; i++)
          if (partition_out_keep[i])
            partition_collected.push_back(partition_out_data[32 * i +: 32]);
        if (partition_out_eop) begin
          partition_outputs.push_back(partition_collected);
          partition_collected.delete();
        end
      end
      if (partition_ready_previous && !partition_config_ready)
        partition_ready_fall = cycle;
    end
    partition_ready_previous = partition_config_ready;

    // Check the outputs in core reset. The partition registers its pin, so a port sampled here holds what the
    // reset set when the pin was low two edges ago. This includes the first cycle after the reset, whose
    // credits a top leaving reset on the same edge would count.
    if (!partition_pin_history[1] &&
        (partition_credit != '0 || partition_boundary_credit != '0 || partition_order_ready ||
         partition_out_valid || partition_config_ready))
      fail({$sformatf("partition: credit %04b, boundary_credit %04b, ", partition_credit, partition_boundary_credit),
            $sformatf("order_ready %0d, out_valid %0d, config_ready %0d in core reset", partition_order_ready,
                      partition_out_valid, partition_config_ready)});

    // Count resets that act just after a credit
    if (partition_pin_history[1] && !partition_pin_history[0] && partition_credit != '0)
      partition_credit_resets++;

    // Return each output entry at once, except across a reset of the partition, which refills its credits
    partition_out_ready <= partition_active && partition_out_valid && partition_pin_history[0] &&
                           partition_core_rst_n;
    partition_pin_history = {partition_pin_history[0], partition_core_rst_n};
  end

  always @(posedge ring_clk) begin
    if (partition_ring_out_valid) begin
      partition_ring_word = partition_ring_out_data;
      partition_ring_seen = 1;
    end
  end

  // One ring word into the partition's node (hop 0), and its word back
  task automatic partition_ring(bit write, logic [7:0] address, logic [31:0] data, output logic [31:0] result);
    int waited;
    @(posedge ring_clk);
    #1.0;
    partition_ring_seen = 0;
    partition_ring_in_valid = 1;
    partition_ring_in_data = {write, 3'd0, address, data};
    @(posedge ring_clk);
    #1.0;
    partition_ring_in_valid = 0;
    waited = 0;
    while (!partition_ring_seen) begin
      @(posedge ring_clk);
      waited++;
      if (waited > 20)
        fail("partition: no ring word back in 20 ring cycles");
    end
    #0.1;
    if (partition_ring_word[43:32] != {write, 3'd7, address})
      fail($sformatf("partition: ring word %011h back for %011h", partition_ring_word, {write, 3'd0, address, data}));
    result = partition_ring_word[31:0];
  endtask

  // One cycle at the partition's lane or order port, against the credits held
  task automatic partition_send_beat(int lane, logic [127:0] data, bit eop);
    if (partition_beat_credits[lane] == 0 || (eop && partition_end_credits[lane] == 0))
      fail($sformatf("partition bench: lane %0d has no credit", lane));
    partition_beat_credits[lane]--;
    partition_end_credits[lane] -= eop;
    partition_in_valid[lane] = 1;
    partition_in_eop[lane] = eop;
    partition_in_data[lane] = data;
    wait_cycles(1);
    partition_in_valid[lane] = 0;
    partition_in_eop[lane] = 0;
  endtask

  task automatic partition_send_marker(int lane);
    if (partition_end_credits[lane] == 0)
      fail($sformatf("partition bench: lane %0d has no primitive end credit", lane));
    partition_end_credits[lane]--;
    partition_in_marker[lane] = 1;
    wait_cycles(1);
    partition_in_marker[lane] = 0;
  endtask

  task automatic partition_send_order(int lane);
    if (partition_order_credits == 0)
      fail("partition bench: no order credit");
    partition_order_credits--;
    partition_order_valid = 1;
    partition_order_lane = 2'(lane);
    wait_cycles(1);
    partition_order_valid = 0;
  endtask

  // Send a primitive's beats and its marker
  task automatic partition_send_primitive(input_primitive item);
    for (int b = 0; b < item.beats.size() - 1; b++)
      partition_send_beat(item.lane, item.beats[b].data, 0);
    partition_send_marker(item.lane);
  endtask

  function automatic bit same_dwords(dword_queue_t seen, dword_queue_t want);
    if (seen.size() != want.size())
      return 0;
    for (int i = 0; i < seen.size(); i++)
      if (seen[i] != want[i])
        return 0;
    return 1;
  endfunction

  function automatic string dwords_text(dword_queue_t value);
    string text;
    text = "";
    for (int i = 0; i < value.size(); i++)
      text = {text, $sformatf(" %08h", value[i])};
    return (value.size() == 0) ? " none" : text;
  endfunction

  // CONFIG window at the partition's own ports
  task automatic run_config_window_partition();
    localparam logic [31:0] CONFIG_OLD = 32'h76B62723;
    localparam logic [31:0] CONFIG_NEW = 32'h34B2B47F;
    localparam int TRIALS = 16;
    input_primitive earlier;
    input_primitive later;
    logic [31:0] result;
    int waited;
    int discarded;
    bit earlier_new;
    bit later_new;
    string note;
    wait_cycles(100);
    partition_active = 1;
    for (int l = 0; l < LANES; l++) begin
      partition_beat_credits[l] = 128;
      partition_end_credits[l] = BOUNDARY_DEPTH;
    end
    partition_order_credits = 8;
    discarded = 0;

    for (int t = 0; t < TRIALS; t++) begin
      // Apply the old value
      partition_ready_fall = -1;
      partition_ring(1, 8'h02, CONFIG_OLD, result);
      waited = 0;
      while (partition_ready_fall < 0 || !partition_config_ready) begin
        wait_cycles(1);
        waited++;
        if (waited > 200)
          fail("partition: old CONFIG not applied in 200 cycles");
      end

      // Five beats on lane 0 and two on lane 1, each primitive ended by a marker, both reserved
      earlier = new(0, 0);
      for (int b = 0; b < 5; b++)
        earlier.beats.push_back(data_beat(0, 0, 0));
      earlier.beats.push_back(empty_beat());
      later = new(1, 1);
      for (int b = 0; b < 2; b++)
        later.beats.push_back(data_beat(0, 0, 0));
      later.beats.push_back(empty_beat());
      partition_outputs.delete();
      partition_send_order(0);
      partition_send_order(1);
      partition_send_primitive(earlier);

      // Write the new value, and release lane 1 a set time after config_ready falls
      partition_ready_fall = -1;
      partition_ring(1, 8'h02, CONFIG_NEW, result);
      waited = 0;
      while (partition_ready_fall < 0) begin
        wait_cycles(1);
        waited++;
        if (waited > 100)
          fail("partition: config_ready did not fall after a CONFIG write");
      end
      while (cycle < partition_ready_fall + t)
        wait_cycles(1);
      partition_send_primitive(later);
      wait_cycles(80);

      // Check each primitive against both values, never the old after the new
      if (partition_collected.size() != 0 || partition_outputs.size() == 0 || partition_outputs.size() > 2)
        fail($sformatf("partition: trial %0d gave %0d primitives and %0d dwords without an end", t,
                       partition_outputs.size(), partition_collected.size()));
      earlier_new = same_dwords(partition_outputs[0], earlier.stream_output(CONFIG_NEW, 0));
      if (!earlier_new && !same_dwords(partition_outputs[0], earlier.stream_output(CONFIG_OLD, 0)))
        fail($sformatf("partition: trial %0d, lane 0 primitive emitted%s", t, dwords_text(partition_outputs[0])));
      later_new = (partition_outputs.size() == 1);
      if (!later_new && !same_dwords(partition_outputs[1], later.stream_output(CONFIG_OLD, 0)))
        fail($sformatf("partition: trial %0d, lane 1 primitive released %0d cycles after config_ready fell emitted%s",
                       t, t, dwords_text(partition_outputs[1])));
      if (earlier_new && !later_new)
        fail($sformatf("partition: trial %0d, lane 1 primitive under the old value after lane 0 under the new", t));
      discarded += earlier_new + later_new;
      note = later_new ? "the new value" : "the old value";
      $display("partition: trial %0d, lane 1 released %0d cycles after config_ready fell, under %s, cycle %0d", t, t,
               note, cycle);
    end

    // Check the discards and the credits
    wait_cycles(100);
    partition_ring(0, 8'h03, '0, result);
    if (result[15:0] != 16'(discarded))
      fail($sformatf("partition: STATUS %08h, expected %0d discarded vertices", result, discarded));
    for (int l = 0; l < LANES; l++)
      if (partition_beat_credits[l] != 128 || partition_end_credits[l] != BOUNDARY_DEPTH)
        fail($sformatf("partition: lane %0d holds %0d beat and %0d end credits after draining", l,
                       partition_beat_credits[l], partition_end_credits[l]));
    if (partition_order_credits != 8)
      fail($sformatf("partition: %0d order credits after draining", partition_order_credits));
    $display("partition: STATUS counts %0d discarded vertices, every credit returned, cycle %0d", discarded, cycle);
  endtask

  // Core reset of the stand-alone partition alone, while its lane queues return credits
  task automatic run_reset_partition();
    localparam int TRIALS = 8;
    localparam int BEATS = 24;
    logic [31:0] value;
    logic [31:0] result;
    input_primitive item;
    input_primitive final_items [LANES];
    int lane;
    int waited;
    int armed;
    wait_cycles(100);
    value = make_config(0, 1, 16'h000F);
    partition_active = 1;
    partition_ready_fall = -1;
    partition_ring(1, 8'h02, value, result);
    waited = 0;
    while (partition_ready_fall < 0 || !partition_config_ready) begin
      wait_cycles(1);
      waited++;
      if (waited > 200)
        fail("reset_partition: CONFIG not applied in 200 cycles");
    end
    armed = partition_credit_resets;

    for (int t = 0; t < TRIALS; t++) begin
      // Start the credits at the buffer sizes
      for (int l = 0; l < LANES; l++) begin
        partition_beat_credits[l] = 128;
        partition_end_credits[l] = BOUNDARY_DEPTH;
      end
      partition_order_credits = 8;

      // Pull the reset 14 to 21 cycles after the order entry, while the lane's head pops, for 1 to 4 edges
      lane = t % LANES;
      item = new(t, lane);
      for (int b = 0; b < BEATS; b++)
        item.beats.push_back(data_beat(0, 0, 0));
      partition_send_order(lane);
      fork
        begin
          wait_cycles(13 + t);
          partition_reset = 1;
        end
        begin
          for (int b = 0; b < BEATS && !partition_reset; b++)
            partition_send_beat(lane, item.beats[b].data, 0);
        end
      join
      $display("reset_partition: trial %0d, partition core reset on lane %0d's output for %0d edges, cycle %0d", t,
               lane, 1 + t % 4, cycle);
      wait_cycles(1 + t % 4);
      partition_reset = 0;

      // Wait for the ring node to send the configuration again
      wait_cycles(2);
      waited = 0;
      while (!partition_config_ready) begin
        wait_cycles(1);
        waited++;
        if (waited > 400)
          fail($sformatf("reset_partition: trial %0d, CONFIG not applied again in 400 cycles", t));
      end
      partition_outputs.delete();
      partition_collected.delete();
    end
    armed = partition_credit_resets - armed;
    if (armed < TRIALS / 2)
      fail($sformatf("reset_partition: %0d of %0d resets acted on an edge after a credit, expected at least %0d",
                     armed, TRIALS, TRIALS / 2));

    // Send one primitive a lane and check the output and every credit
    for (int l = 0; l < LANES; l++) begin
      partition_beat_credits[l] = 128;
      partition_end_credits[l] = BOUNDARY_DEPTH;
    end
    partition_order_credits = 8;
    for (int l = 0; l < LANES; l++) begin
      final_items[l] = new(TRIALS + l, l);
      for (int b = 0; b < BEATS; b++)
        final_items[l].beats.push_back(data_beat(0, 0, 0));
      final_items[l].beats.push_back(empty_beat());
      partition_send_order(l);
    end
    for (int l = 0; l < LANES; l++)
      partition_send_primitive(final_items[l]);
    wait_cycles(150);
    if (partition_collected.size() != 0 || partition_outputs.size() != LANES)
      fail($sformatf("reset_partition: %0d primitives and %0d dwords without an end after the resets",
                     partition_outputs.size(), partition_collected.size()));
    for (int l = 0; l < LANES; l++)
      if (!same_dwords(partition_outputs[l], final_items[l].stream_output(value, 0)))
        fail($sformatf("reset_partition: lane %0d primitive after the resets emitted%s", l,
                       dwords_text(partition_outputs[l])));
    for (int l = 0; l < LANES; l++)
      if (partition_beat_credits[l] != 128 || partition_end_credits[l] != BOUNDARY_DEPTH)
        fail($sformatf("reset_partition: lane %0d holds %0d beat and %0d end credits after draining", l,
                       partition_beat_credits[l], partition_end_credits[l]));
    if (partition_order_credits != 8)
      fail($sformatf("reset_partition: %0d order credits after draining", partition_order_credits));
    $display("reset_partition: %0d of %0d resets acted on an edge after a credit, every credit returned, cycle %0d",
             armed, TRIALS, cycle);
  endtask

  // Bench state of a case, as at power-up
  function automatic void clear_bench();
    logic [31:0] defaults [STREAMS];
    plan.delete();
    phase_start.delete();
    phase = -1;
    phase_first = 0;
    phase_last = 0;

    // Lane and order producers
    for (int l = 0; l < LANES; l++) begin
      lane_sequence[l].delete();
      drive_lane_valid[l] = 0;
      drive_lane_beat[l] = '0;
      lane_allow[l] = -1;
      lane_limit[l] = -1;
      lane_position[l] = 0;
      lane_beat[l] = 0;
      lane_gap[l] = 0;
      lane_started[l] = 0;
      lane_discarding[l] = 0;
      pause_api[l] = -1;
      pause_beat[l] = 0;
      lane_paused[l] = 0;
      order_taken_lane[l] = 0;
    end
    order_sequence.delete();
    drive_order_valid = 0;
    drive_order_lane = '0;
    order_position = 0;
    order_taken_total = 0;
    order_allow = -1;
    order_gap = 0;
    order_gap_percent = 0;
    order_gap_longest = 1;
    order_enabled = 1;
    order_stop_request = 0;
    order_stopped = 0;
    lanes_enabled = 1;
    lane_gap_percent = 0;
    lane_gap_longest = 1;
    drive_in_reset = 0;
    reset_marker_takes = 0;

    // Stream consumers and checker
    for (int k = 0; k < STREAMS; k++) begin
      expected[k].delete();
      collected[k].delete();
      collected_beats[k].delete();
      transfer_cycle[k].delete();
      transfer_api[k].delete();
      latency_target[k].delete();
      latency_start[k].delete();
      latency_kind[k].delete();
      drive_stream_ready[k] = 0;
      ready_mode[k] = 1;
      ready_percent[k] = 100;
      stream_quiet[k] = 0;
      expect_pointer[k] = 0;
      config_index[k] = 0;
      stream_dwords[k] = 0;
      stream_primitives[k] = 0;
      primitive_first_cycle[k] = 0;
      ready_low_cycle[k] = 0;
      queued_checks[k] = 0;
      first_emit_cycle[k] = -1;
      last_emit_cycle[k] = -1;
      previous_valid[k] = 0;
      previous_ready[k] = 0;
      previous_data[k] = '0;
      previous_keep[k] = '0;
      previous_eop[k] = 0;
      case_configs[k] = 0;
      defaults[k] = CONFIG_RESET;
    end
    end_taken_cycle.delete();
    matched_config.delete();
    case_primitive.delete();
    empty_allowed.delete();
    set_configs(defaults);
    for (int i = 0; i < 3; i++) begin
      latency_worst[i] = 0;
      latency_count[i] = 0;
    end
    latency_mode = 0;

    // Counters, counted again from this case's reset
    cycle = 0;
    total_beats = 0;
    cumulative_beats.delete();
    source_stop_cycle = -1;
    first_lane_cycle = -1;
    accepted_count = 0;

    // Reset tracking, so that the next reset acts as the one at power-up
    core_fall_edges = 0;
    core_rise_edge = 0;
    core_since_rise = 0;
    core_pulse = 0;
    core_initial = 1;
    core_window = 0;
    core_switched = 0;
    core_order_rose = 0;
    order_rise_exact = 0;
    judge = 0;

    // Ring
    ring_cycle = 0;
    ring_fall_edges = 0;
    ring_rise_edge = 0;
    ring_since_rise = 0;
    ring_pulse = 0;
    ring_initial = 1;
    ring_window = 0;
    ring_judge = 0;
    ring_queue.delete();
    ring_queue_tag.delete();
    ring_expect_word.delete();
    ring_expect_unknown.delete();
    ring_expect_tag.delete();
    ring_expect_cycle.delete();
    ring_response.delete();
    ring_taken_cycle.delete();
    ring_next_tag = 0;
    ring_drive_tag = -1;
    ring_post_reset_step = 0;
    ring_post_reset_arm = 0;
    ring_latency = -1;
    ring_words_out = 0;
    ring_fall_cycle = 0;
    ring_feed_in_reset = 0;
    ring_model = new();

    // Stand-alone partition
    partition_active = 0;
    partition_reset = 0;
    partition_outputs.delete();
    partition_collected.delete();
    partition_ready_fall = -1;
    partition_ring_seen = 0;
  endfunction

  // Cases that one run holds, in order
  function automatic void list_cases(string name, ref string cases[$]);
    cases.delete();
    case (name)
      "core_reset": begin
        cases.push_back("core_reset");
        cases.push_back("reset_pulse_lane");
        cases.push_back("reset_pulse_output");
        cases.push_back("reset_pulse_order");
        cases.push_back("reset_pulse_random");
        cases.push_back("reset_pulse_marker");
        cases.push_back("reset_partition");
      end
      "ring_reset": begin
        cases.push_back("ring_reset");
        cases.push_back("ring_reset_pulse");
      end
      "config": begin
        cases.push_back("config");
        cases.push_back("config_window");
        cases.push_back("config_window_partition");
      end
      "holdoff": begin
        cases.push_back("holdoff");
        cases.push_back("in_flight");
        cases.push_back("boundary_fill");
      end
      default: cases.push_back(name);
    endcase
  endfunction

  // Start a case from a reset of both domains, with the bench as at power-up. For a later case the pins fall
  // here, the ring pin first, because the case plans its traffic at once and the plan must stand before the
  // seventh core edge of the reset.
  task automatic start_case(string name, bit first);
    clear_bench();
    case_name = name;
    void'($urandom(seed));
    if (!first) begin
      @(posedge ring_clk);
      #1.0;
      ring_rst_n = 0;
      @(posedge core_clk);
      #0.3;
      core_rst_n = 0;
    end
    $display("case %s: starts from core and ring reset, seed %0d", name, seed);

    // Traffic from reset for these cases; the others hold their producers until configured
    case (name)
      "workload", "rate_mixed", "rate_markers": ;
      default: begin
        lanes_enabled = 0;
        order_enabled = 0;
      end
    endcase

    // Release the ring, then the core, away from their clock edges
    fork
      begin
        #40.0;
        @(posedge ring_clk);
        #1.2;
        ring_rst_n = 1;
      end
      begin
        #42.0;
        @(posedge core_clk);
        #0.25;
        core_rst_n = 1;
      end
    join_none
  endtask

  task automatic run_case(string name);
    case (name)
      "workload": run_rate(0, "workload", 4000, 1);
      "rate_mixed": run_rate(1, "rate_mixed", 4000, 0);
      "rate_markers": run_rate(2, "rate_markers", 4000, 0);
      "latency": run_latency();
      "holdoff": run_holdoff();
      "order_late": run_order_late();
      "random": run_random();
      "config": run_config();
      "core_reset": run_core_reset();
      "ring_reset": run_ring_reset();
      "list64": run_list64();
      "reset_pulse_lane": run_reset_pulse_lane();
      "reset_pulse_output": run_reset_pulse_output();
      "reset_pulse_order": run_reset_pulse_order();
      "reset_pulse_random": run_reset_pulse_random();
      "reset_pulse_marker": run_reset_pulse_marker();
      "reset_partition": run_reset_partition();
      "ring_reset_pulse": run_ring_reset_pulse();
      "config_window": run_config_window();
      "in_flight": run_in_flight();
      "boundary_fill": run_boundary_fill();
      "config_window_partition": run_config_window_partition();
      default: fail({"unknown test ", name});
    endcase
  endtask

  // Report the case
  function automatic void finish_case();
    for (int k = 0; k < STREAMS; k++)
      $display("stream %0d: %0d primitives and %0d dwords checked, %0d primitives queued ahead", k,
               stream_primitives[k], stream_dwords[k], queued_checks[k]);
    $display("ring: %0d words checked, latency %0d ring cycles", ring_words_out, ring_latency);
    $display("case %s: passed, cycle %0d", case_name, cycle);
  endfunction

  // Main sequence
  initial begin
    string cases[$];
    core_rst_n = 0;
    ring_rst_n = 0;
    lane_valid = '0;
    lane_cut = '0;
    lane_eop = '0;
    lane_empty = '0;
    for (int l = 0; l < LANES; l++) begin
      lane_data[l] = '0;
      lane_stream[l] = '0;
    end
    order_valid = 0;
    order_lane = '0;
    for (int k = 0; k < STREAMS; k++)
      stream_ready[k] = 0;
    ring_in_valid = 0;
    ring_in_data = '0;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;
    partition_in_valid = '0;
    partition_in_marker = '0;
    partition_in_cut = '0;
    partition_in_eop = '0;
    for (int l = 0; l < LANES; l++)
      partition_in_data[l] = '0;
    partition_order_valid = 0;
    partition_order_lane = '0;
    partition_out_ready = 0;
    partition_ready_previous = 0;
    partition_ring_in_valid = 0;
    partition_ring_in_data = '0;

    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    cycle_limit = 12000;
    $display("test %s, seed %0d, core_clk %0.3f ns", test_name, seed, period_ns);

    // Run each case from its own reset
    list_cases(test_name, cases);
    foreach (cases[i]) begin
      start_case(cases[i], i == 0);
      run_case(cases[i]);
      finish_case();
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
