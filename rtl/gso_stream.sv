// Stream partition
module gso_stream #(
  parameter int VAB_COUNT = 4
) (
  input  logic         core_clk,
  input  logic         ring_clk,
  input  logic         core_rst_n,
  input  logic         ring_rst_n,
  input  logic         in0_valid,
  input  logic         in0_marker,
  input  logic         in0_cut,
  input  logic         in0_eop,
  input  logic [127:0] in0_data,
  input  logic         in1_valid,
  input  logic         in1_marker,
  input  logic         in1_cut,
  input  logic         in1_eop,
  input  logic [127:0] in1_data,
  input  logic         in2_valid,
  input  logic         in2_marker,
  input  logic         in2_cut,
  input  logic         in2_eop,
  input  logic [127:0] in2_data,
  input  logic         in3_valid,
  input  logic         in3_marker,
  input  logic         in3_cut,
  input  logic         in3_eop,
  input  logic [127:0] in3_data,
  output logic [3:0]   credit,
  output logic [3:0]   boundary_credit,
  input  logic         order_valid,
  input  logic [1:0]   order_lane,
  output logic         order_ready,
  output logic         out_valid,
  output logic [127:0] out_data,
  output logic [3:0]   out_keep,
  output logic         out_eop,
  input  logic         out_ready,
  output logic         config_ready,
  input  logic         ring_in_valid,
  input  logic [43:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [43:0]  ring_out_data,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out
);

  import gso_pkg::*;

  localparam int LANE_COUNT = LANES;
  localparam logic [3:0] APPLY_IDLE_CYCLES = 4'd8;

  logic core_rst_n_q;
  logic ring_rst_n_q;
  logic core_reset;
  logic ring_reset;

  logic        ring_in_valid_q;
  logic [43:0] ring_in_data_q;
  logic        config_capture;
  logic [31:0] config_value;
  logic [31:0] status_value;

  logic        config_pending;
  logic        config_applied;
  logic [1:0]  topology;
  logic [1:0]  beats_per_vertex_minus1;
  logic [15:0] component_mask;
  logic        partition_idle;
  logic        partition_idle_q;
  logic [3:0]  idle_cycles;
  logic        apply;

  logic [LANE_COUNT-1:0]     lane_valid;
  logic [LANE_COUNT-1:0]     lane_marker;
  logic [LANE_COUNT-1:0]     lane_cut;
  logic [LANE_COUNT-1:0]     lane_eop;
  logic [LANE_COUNT*128-1:0] lane_data;
  logic [LANE_COUNT-1:0]     head_valid;
  logic [LANE_COUNT*128-1:0] head_data_flat;
  logic [127:0]              head_data [LANE_COUNT];
  logic [LANE_COUNT-1:0]     head_cut;
  logic [LANE_COUNT-1:0]     head_pop;
  logic [LANE_COUNT-1:0]     boundary_valid;
  logic [LANE_COUNT*6-1:0]   boundary_count_flat;
  logic [5:0]                boundary_count [LANE_COUNT];
  logic [LANE_COUNT-1:0]     boundary_pop;
  logic [LANE_COUNT-1:0]     lane_idle;

  logic         merge_beat;
  logic         merge_token;
  logic [127:0] merge_data;
  logic         merge_cut;
  logic [1:0]   merge_index;
  logic         merge_last_of_vertex;
  logic         merge_end;
  logic         merge_idle;
  logic         space_one;
  logic         space_two;
  logic         space_release;
  logic         queue_room;

  logic         assembly_valid;
  logic [127:0] assembly_data;
  logic [2:0]   assembly_count;
  logic         assembly_end;
  logic         assembly_more;
  logic         assembly_idle;
  logic [15:0]  incomplete_count;
  logic         gather_ready;
  logic         gather_ready_next;

  logic         gather_valid;
  logic [127:0] gather_data;
  logic [3:0]   gather_keep;
  logic         gather_eop;
  logic         gather_idle;
  logic         out_take;
  logic         out_idle;

  // Register the synchronized resets
  always_ff @(posedge core_clk) begin
    core_rst_n_q <= core_rst_n;
  end

  always_ff @(posedge ring_clk) begin
    ring_rst_n_q <= ring_rst_n;
  end

  assign core_reset = ~core_rst_n_q;
  assign ring_reset = ~ring_rst_n_q;

  // Register the ring input, and drop a word that arrives in reset
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      ring_in_valid_q <= 1'b0;
    end else begin
      ring_in_valid_q <= ring_in_valid;
    end
    ring_in_data_q <= ring_in_data;
  end

  gso_ring_node #(
    .NODE_ID(STREAM_ID),
    .HAS_CONFIG(1'b1)
  ) u_node (
    .ring_clk(ring_clk),
    .ring_reset(ring_reset),
    .core_clk(core_clk),
    .core_reset(core_reset),
    .ring_in_valid(ring_in_valid_q),
    .ring_in_data(ring_in_data_q),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .test_mode(test_mode),
    .config_capture(config_capture),
    .config_value(config_value),
    .status_value(status_value)
  );

  // Apply a captured configuration once the partition has drained
  assign partition_idle = (&lane_idle) & merge_idle & assembly_idle & gather_idle & out_idle;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      partition_idle_q <= 1'b0;
      idle_cycles <= '0;
    end else begin
      partition_idle_q <= partition_idle;
      if (!config_pending || !partition_idle_q) begin
        idle_cycles <= '0;
      end else if (idle_cycles != APPLY_IDLE_CYCLES) begin
        idle_cycles <= idle_cycles + 4'd1;
      end
    end
  end

  // Apply only while the partition is idle in this cycle too, because a beat in a lane's
  // input register is already tracked with the value that it finds there
  assign apply = config_pending & (idle_cycles == APPLY_IDLE_CYCLES) & partition_idle;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      config_pending <= 1'b0;
      config_applied <= 1'b0;
      config_ready <= 1'b0;
    end else begin
      config_pending <= config_capture | (config_pending & ~apply);
      config_applied <= config_applied | apply;
      config_ready <= (config_applied | apply) & ~config_capture & ~(config_pending & ~apply);
    end
  end

  // Reset the applied fields to the register default so that control stays known before the first capture
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      topology <= CONFIG_RESET[1:0];
      beats_per_vertex_minus1 <= CONFIG_RESET[3:2];
      component_mask <= CONFIG_RESET[31:16];
    end else if (apply) begin
      topology <= config_value[1:0];
      beats_per_vertex_minus1 <= config_value[3:2];
      component_mask <= config_value[31:16];
    end
  end

  assign status_value = {15'd0, config_ready, incomplete_count};

  // Lane queues
  assign lane_valid = {in3_valid, in2_valid, in1_valid, in0_valid};
  assign lane_marker = {in3_marker, in2_marker, in1_marker, in0_marker};
  assign lane_cut = {in3_cut, in2_cut, in1_cut, in0_cut};
  assign lane_eop = {in3_eop, in2_eop, in1_eop, in0_eop};
  assign lane_data = {in3_data, in2_data, in1_data, in0_data};

  gso_lane_queue u_queue [LANE_COUNT-1:0] (
    .clk(core_clk),
    .reset(core_reset),
    .test_mode(test_mode),
    .beats_per_vertex_minus1(beats_per_vertex_minus1),
    .in_valid(lane_valid),
    .in_marker(lane_marker),
    .in_cut(lane_cut),
    .in_eop(lane_eop),
    .in_data(lane_data),
    .head_valid(head_valid),
    .head_data(head_data_flat),
    .head_cut(head_cut),
    .head_pop(head_pop),
    .boundary_valid(boundary_valid),
    .boundary_count(boundary_count_flat),
    .boundary_pop(boundary_pop),
    .credit(credit),
    .boundary_credit(boundary_credit),
    .idle(lane_idle)
  );

  for (genvar lane = 0; lane < LANE_COUNT; lane++) begin : g_lane
    assign head_data[lane] = head_data_flat[lane * 128 +: 128];
    assign boundary_count[lane] = boundary_count_flat[lane * 6 +: 6];
  end

  // Merge, assembly, gather and output
  gso_merge u_merge (
    .clk(core_clk),
    .reset(core_reset),
    .beats_per_vertex_minus1(beats_per_vertex_minus1),
    .order_valid(order_valid),
    .order_lane(order_lane),
    .order_ready(order_ready),
    .head_valid(head_valid),
    .head_data(head_data),
    .head_cut(head_cut),
    .head_pop(head_pop),
    .boundary_valid(boundary_valid),
    .boundary_count(boundary_count),
    .boundary_pop(boundary_pop),
    .space_one(space_one),
    .space_two(space_two),
    .space_release(space_release),
    .queue_room(queue_room),
    .merge_beat(merge_beat),
    .merge_token(merge_token),
    .merge_data(merge_data),
    .merge_cut(merge_cut),
    .merge_index(merge_index),
    .merge_last_of_vertex(merge_last_of_vertex),
    .merge_end(merge_end),
    .idle(merge_idle)
  );

  gso_assembly #(
    .VAB_COUNT(VAB_COUNT)
  ) u_assembly (
    .clk(core_clk),
    .reset(core_reset),
    .test_mode(test_mode),
    .topology(topology),
    .beats_per_vertex_minus1(beats_per_vertex_minus1),
    .component_mask(component_mask),
    .merge_beat(merge_beat),
    .merge_token(merge_token),
    .merge_data(merge_data),
    .merge_cut(merge_cut),
    .merge_index(merge_index),
    .merge_last_of_vertex(merge_last_of_vertex),
    .merge_end(merge_end),
    .space_one(space_one),
    .space_two(space_two),
    .space_release(space_release),
    .queue_room(queue_room),
    .assembly_valid(assembly_valid),
    .assembly_data(assembly_data),
    .assembly_count(assembly_count),
    .assembly_end(assembly_end),
    .assembly_more(assembly_more),
    .gather_ready(gather_ready),
    .gather_ready_next(gather_ready_next),
    .incomplete_count(incomplete_count),
    .idle(assembly_idle)
  );

  gso_gather u_gather (
    .clk(core_clk),
    .reset(core_reset),
    .assembly_valid(assembly_valid),
    .assembly_data(assembly_data),
    .assembly_count(assembly_count),
    .assembly_end(assembly_end),
    .assembly_more(assembly_more),
    .gather_ready(gather_ready),
    .gather_ready_next(gather_ready_next),
    .gather_valid(gather_valid),
    .gather_data(gather_data),
    .gather_keep(gather_keep),
    .gather_eop(gather_eop),
    .out_take(out_take),
    .idle(gather_idle)
  );

  gso_out u_out (
    .clk(core_clk),
    .reset(core_reset),
    .gather_valid(gather_valid),
    .gather_data(gather_data),
    .gather_keep(gather_keep),
    .gather_eop(gather_eop),
    .out_take(out_take),
    .out_valid(out_valid),
    .out_data(out_data),
    .out_keep(out_keep),
    .out_eop(out_eop),
    .out_ready(out_ready),
    .idle(out_idle)
  );

  // Scan chains are stitched in the flow
  assign scan_out = '0;

endmodule
