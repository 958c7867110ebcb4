// Lane merge in API order
module gso_merge (
  input  logic         clk,
  input  logic         reset,
  input  logic [1:0]   beats_per_vertex_minus1,
  input  logic         order_valid,
  input  logic [1:0]   order_lane,
  output logic         order_ready,
  input  logic [3:0]   head_valid,
  input  logic [127:0] head_data [4],
  input  logic [3:0]   head_cut,
  output logic [3:0]   head_pop,
  input  logic [3:0]   boundary_valid,
  input  logic [5:0]   boundary_count [4],
  output logic [3:0]   boundary_pop,
  input  logic         space_one,
  input  logic         space_two,
  input  logic         space_release,
  input  logic         queue_room,
  output logic         merge_beat,
  output logic         merge_token,
  output logic [127:0] merge_data,
  output logic         merge_cut,
  output logic [1:0]   merge_index,
  output logic         merge_last_of_vertex,
  output logic         merge_end,
  output logic         idle
);

  localparam int ORDER_BUFFER_DEPTH = gso_pkg::ORDER_BUFFER_DEPTH;

  logic                          reset_held;
  logic                          order_valid_q;
  logic [1:0]                    order_lane_q;
  logic                          order_push;
  logic [ORDER_BUFFER_DEPTH-1:0] order_used;
  logic [ORDER_BUFFER_DEPTH-1:0] order_shifted;
  logic [ORDER_BUFFER_DEPTH-1:0] order_below;
  logic [ORDER_BUFFER_DEPTH-1:0] order_write;
  logic [1:0]                    order_entry [ORDER_BUFFER_DEPTH];

  logic       current_valid;
  logic [1:0] current_lane;
  logic [5:0] current_sent;
  logic       current_end_known;
  logic [5:0] current_count;
  logic [1:0] vertex_index;

  logic       lane_head_valid;
  logic       lane_boundary_valid;
  logic [5:0] lane_boundary_count;
  logic       end_visible;
  logic [3:0] boundary_exhausted;
  logic [3:0] boundary_last;
  logic [5:0] current_sent_next;
  logic       exhausted;
  logic       first_of_vertex;
  logic       merge_first;
  logic       vertex_space;
  logic       last_of_vertex;
  logic       take_beat;
  logic       last_beat;
  logic       send_token;
  logic       done;

  logic       next_valid;
  logic [1:0] next_lane;
  logic       next_visible;
  logic       next_marker;
  logic       retire;
  logic       load;
  logic       order_pop;

  // Capture the order pins without logic in front
  always_ff @(posedge clk) begin
    order_valid_q <= order_valid;
    order_lane_q <= order_lane;
  end

  // Ignore the capture of the reset's last edge too, since the top's order credits no longer count it
  always_ff @(posedge clk) begin
    reset_held <= reset;
  end

  assign order_push = order_valid_q & ~reset & ~reset_held;

  // Order buffer, head in entry 0
  assign order_shifted = order_pop ? (order_used >> 1) : order_used;
  assign order_below = {order_shifted[ORDER_BUFFER_DEPTH-2:0], 1'b1};
  assign order_write = {ORDER_BUFFER_DEPTH{order_push}} & ~order_shifted & order_below;

  always_ff @(posedge clk) begin
    if (reset) begin
      order_used <= '0;
    end else begin
      order_used <= order_shifted | order_write;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ORDER_BUFFER_DEPTH - 1; i++) begin
      if (order_write[i]) begin
        order_entry[i] <= order_lane_q;
      end else if (order_pop) begin
        order_entry[i] <= order_entry[i + 1];
      end
    end
    if (order_write[ORDER_BUFFER_DEPTH-1]) begin
      order_entry[ORDER_BUFFER_DEPTH-1] <= order_lane_q;
    end
  end

  assign next_valid = order_used[0];
  assign next_lane = order_entry[0];

  // Stream the current primitive
  assign lane_head_valid = head_valid[current_lane];
  assign lane_boundary_valid = boundary_valid[current_lane];
  assign lane_boundary_count = boundary_count[current_lane];

  assign end_visible = current_valid & ~current_end_known & lane_boundary_valid;

  // Compare the sent count with every possible end in parallel, then select
  for (genvar lane = 0; lane < 4; lane++) begin : g_compare
    assign boundary_exhausted[lane] = boundary_count[lane] == current_sent;
    assign boundary_last[lane] = boundary_count[lane] == current_sent_next;
  end

  assign current_sent_next = current_sent + 6'd1;
  assign exhausted = current_end_known ? (current_count == current_sent) : (lane_boundary_valid & boundary_exhausted[current_lane]);
  assign last_beat = current_end_known ? (current_count == current_sent_next) : (lane_boundary_valid & boundary_last[current_lane]);
  assign first_of_vertex = vertex_index == 2'd0;
  assign last_of_vertex = vertex_index == beats_per_vertex_minus1;

  // Start a vertex only with a free assembly buffer, counting the one that the beat in the merge register takes
  assign merge_first = merge_beat & (merge_index == 2'd0);
  assign vertex_space = space_two | (space_one & ~merge_first) | space_release;

  assign take_beat = current_valid & lane_head_valid & ~exhausted & queue_room & (~first_of_vertex | vertex_space);

  // Send the end on its own when it arrives after the last beat
  assign send_token = current_valid & exhausted & (current_sent != 6'd0) & queue_room;
  assign done = (take_beat & last_beat) | send_token | (current_valid & exhausted & (current_sent == 6'd0));

  // Retire marker-only primitives behind the current one, one a cycle
  assign next_visible = boundary_valid[next_lane] & ~(current_valid & ~current_end_known & (next_lane == current_lane));
  assign next_marker = next_valid & next_visible & (boundary_count[next_lane] == 6'd0);
  assign retire = next_marker;
  assign load = next_valid & ~next_marker & (~current_valid | done);
  assign order_pop = retire | load;

  always_comb begin
    head_pop = '0;
    boundary_pop = '0;
    head_pop[current_lane] = take_beat;
    if (end_visible) begin
      boundary_pop[current_lane] = 1'b1;
    end
    if (retire) begin
      boundary_pop[next_lane] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      current_valid <= 1'b0;
    end else if (load) begin
      current_valid <= 1'b1;
    end else if (done) begin
      current_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || load) begin
      current_sent <= '0;
      current_end_known <= 1'b0;
      vertex_index <= '0;
    end else begin
      if (end_visible) begin
        current_end_known <= 1'b1;
      end
      if (take_beat) begin
        current_sent <= current_sent_next;
        vertex_index <= last_of_vertex ? 2'd0 : vertex_index + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      current_lane <= next_lane;
    end
    if (end_visible) begin
      current_count <= lane_boundary_count;
    end
  end

  // Merge output register
  always_ff @(posedge clk) begin
    if (reset) begin
      merge_beat <= 1'b0;
      merge_token <= 1'b0;
    end else begin
      merge_beat <= take_beat;
      merge_token <= send_token;
    end
  end

  always_ff @(posedge clk) begin
    merge_data <= head_data[current_lane];
    merge_cut <= head_cut[current_lane];
    merge_index <= vertex_index;
    merge_last_of_vertex <= last_of_vertex;
    merge_end <= last_beat | send_token;
  end

  // Return one order credit per entry that leaves the buffer
  always_ff @(posedge clk) begin
    if (reset) begin
      order_ready <= 1'b0;
    end else begin
      order_ready <= order_pop;
    end
  end

  assign idle = ~merge_beat & ~merge_token & ~(current_valid & (current_sent != 6'd0));

endmodule
