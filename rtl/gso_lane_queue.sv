// Lane queue
module gso_lane_queue (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_mode,
  input  logic [1:0]   beats_per_vertex_minus1,
  input  logic         in_valid,
  input  logic         in_marker,
  input  logic         in_cut,
  input  logic         in_eop,
  input  logic [127:0] in_data,
  output logic         head_valid,
  output logic [127:0] head_data,
  output logic         head_cut,
  input  logic         head_pop,
  output logic         boundary_valid,
  output logic [5:0]   boundary_count,
  input  logic         boundary_pop,
  output logic         credit,
  output logic         boundary_credit,
  output logic         idle
);

  localparam int SLOTS = 4;
  localparam int BOUNDARY_DEPTH = gso_pkg::BOUNDARY_DEPTH;

  logic         reset_held;
  logic         capture_blocked;
  logic         in_valid_q;
  logic         in_marker_q;
  logic         in_cut_q;
  logic         in_eop_q;
  logic [127:0] in_data_q;
  logic         beat;
  logic         marker;
  logic         primitive_end;
  logic [1:0]   vertex_beat;
  logic         last_of_vertex;
  logic         beat_cut;
  logic [5:0]   primitive_beats;
  logic [5:0]   end_count;

  logic [5:0]                boundary_entry [BOUNDARY_DEPTH];
  logic [BOUNDARY_DEPTH-1:0] boundary_used;
  logic [BOUNDARY_DEPTH-1:0] boundary_shifted;
  logic [BOUNDARY_DEPTH-1:0] boundary_below;
  logic [BOUNDARY_DEPTH-1:0] boundary_write;

  logic [6:0]   write_pointer;
  logic [6:0]   fetch_pointer;
  logic [1:0]   read_pointer;
  logic [1:0]   read_pointer_next;
  logic [2:0]   slots_used;
  logic [2:0]   slots_filled;
  logic [2:0]   slots_used_d;
  logic         slot_room;
  logic [7:0]   memory_count;
  logic [7:0]   memory_count_d;
  logic         memory_pending;
  logic         bypass;
  logic         read_issue;
  logic         memory_write;
  logic [127:0] cut_flags;
  logic         read1_valid;
  logic [1:0]   read1_slot;
  logic         read1_cut;
  logic         read2_valid;
  logic [1:0]   read2_slot;
  logic         read2_cut;
  logic [63:0]  read_data_low;
  logic [63:0]  read_data_high;
  logic [127:0] read_data_q;

  logic [SLOTS-1:0] slot_valid;
  logic [SLOTS-1:0] slot_held;
  logic [SLOTS-1:0] slot_from_input;
  logic [SLOTS-1:0] slot_from_memory;
  logic [SLOTS-1:0] slot_pop;
  logic [SLOTS-1:0] slot_clock;
  logic [SLOTS-1:0] slot_cut;
  logic [127:0]     slot_data [SLOTS];

  // Capture the pins without logic in front
  always_ff @(posedge clk) begin
    in_valid_q <= in_valid;
    in_marker_q <= in_marker;
    in_cut_q <= in_cut;
    in_eop_q <= in_eop;
    in_data_q <= in_data;
  end

  // Ignore the capture of the reset's last edge too, since the top's credits no longer count it
  always_ff @(posedge clk) begin
    reset_held <= reset;
  end

  assign capture_blocked = reset | reset_held;
  assign beat = in_valid_q & ~capture_blocked;
  assign marker = in_marker_q & ~capture_blocked;
  assign primitive_end = marker | (beat & in_eop_q);

  // Track the beat within the vertex
  assign last_of_vertex = vertex_beat == beats_per_vertex_minus1;
  assign beat_cut = in_cut_q & last_of_vertex;

  always_ff @(posedge clk) begin
    if (reset || primitive_end) begin
      vertex_beat <= '0;
    end else if (beat) begin
      vertex_beat <= last_of_vertex ? 2'd0 : vertex_beat + 2'd1;
    end
  end

  // Count the beats of the open primitive
  assign end_count = primitive_beats + {5'd0, beat};

  always_ff @(posedge clk) begin
    if (reset || primitive_end) begin
      primitive_beats <= '0;
    end else if (beat) begin
      primitive_beats <= primitive_beats + 6'd1;
    end
  end

  // Boundary FIFO, head in entry 0
  assign boundary_shifted = boundary_pop ? (boundary_used >> 1) : boundary_used;
  assign boundary_below = {boundary_shifted[BOUNDARY_DEPTH-2:0], 1'b1};
  assign boundary_write = {BOUNDARY_DEPTH{primitive_end}} & ~boundary_shifted & boundary_below;

  always_ff @(posedge clk) begin
    if (reset) begin
      boundary_used <= '0;
    end else begin
      boundary_used <= boundary_shifted | boundary_write;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < BOUNDARY_DEPTH - 1; i++) begin
      if (boundary_write[i]) begin
        boundary_entry[i] <= end_count;
      end else if (boundary_pop) begin
        boundary_entry[i] <= boundary_entry[i + 1];
      end
    end
    if (boundary_write[BOUNDARY_DEPTH-1]) begin
      boundary_entry[BOUNDARY_DEPTH-1] <= end_count;
    end
  end

  assign boundary_valid = boundary_used[0];
  assign boundary_count = boundary_entry[0];

  // Choose between the head slots and the memory
  assign bypass = beat & ~memory_pending & slot_room;
  assign read_issue = memory_pending & slot_room & ~reset;
  assign memory_write = beat & ~bypass;

  // Keep the occupancy flags in registers, and let the pop from the merge select only at the end,
  // because it arrives late in the cycle
  assign slots_filled = slots_used + 3'(bypass | read_issue);
  assign slots_used_d = head_pop ? slots_filled - 3'd1 : slots_filled;
  assign memory_count_d = memory_count + 8'(memory_write) - 8'(read_issue);

  always_ff @(posedge clk) begin
    if (reset) begin
      slots_used <= '0;
      slot_room <= 1'b1;
      memory_count <= '0;
      memory_pending <= 1'b0;
    end else begin
      slots_used <= slots_used_d;
      slot_room <= head_pop | (slots_filled != 3'(SLOTS));
      memory_count <= memory_count_d;
      memory_pending <= memory_count_d != 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      fetch_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (beat) begin
        write_pointer <= write_pointer + 7'd1;
      end
      if (bypass || read_issue) begin
        fetch_pointer <= fetch_pointer + 7'd1;
      end
      if (head_pop) begin
        read_pointer <= read_pointer_next;
      end
    end
  end

  // Queue memory, low and high halves of the beat
  gso_ram_128x64 u_lo (
    .clk(clk),
    .test_mode(test_mode),
    .write_enable(memory_write),
    .write_address(write_pointer),
    .write_data(in_data_q[63:0]),
    .read_enable(read_issue),
    .read_address(fetch_pointer),
    .read_data(read_data_low)
  );

  gso_ram_128x64 u_hi (
    .clk(clk),
    .test_mode(test_mode),
    .write_enable(memory_write),
    .write_address(write_pointer),
    .write_data(in_data_q[127:64]),
    .read_enable(read_issue),
    .read_address(fetch_pointer),
    .read_data(read_data_high)
  );

  // Keep the cut flags beside the memory
  always_ff @(posedge clk) begin
    if (memory_write) begin
      cut_flags[write_pointer] <= beat_cut;
    end
  end

  // Follow each read to its slot
  always_ff @(posedge clk) begin
    if (reset) begin
      read1_valid <= 1'b0;
      read2_valid <= 1'b0;
    end else begin
      read1_valid <= read_issue;
      read2_valid <= read1_valid;
    end
  end

  // Register the memory output before any logic, because its read data arrives late in the cycle
  always_ff @(posedge clk) begin
    read1_slot <= fetch_pointer[1:0];
    read1_cut <= cut_flags[fetch_pointer];
    read2_slot <= read1_slot;
    read2_cut <= read1_cut;
    read_data_q <= {read_data_high, read_data_low};
  end

  // Fill the head slots by position
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot

    assign slot_from_input[s] = bypass && fetch_pointer[1:0] == s;
    assign slot_from_memory[s] = read2_valid && read2_slot == s;
    assign slot_pop[s] = head_pop && read_pointer == s;

    gso_clock_gate u_gate (
      .clk(clk),
      .enable(slot_from_input[s] | slot_from_memory[s]),
      .test_enable(test_mode),
      .gated_clk(slot_clock[s])
    );

    logic [127:0] stored_data;
    logic         stored_cut;

    always_ff @(posedge slot_clock[s]) begin
      stored_data <= slot_from_input[s] ? in_data_q : read_data_q;
      stored_cut <= slot_from_input[s] ? beat_cut : read2_cut;
    end

    assign slot_data[s] = stored_data;
    assign slot_cut[s] = stored_cut;

  end

  assign read_pointer_next = read_pointer + 2'd1;
  assign slot_held = slot_valid | slot_from_input | slot_from_memory;

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_valid <= '0;
      head_valid <= 1'b0;
    end else begin
      slot_valid <= slot_held & ~slot_pop;
      head_valid <= head_pop ? slot_held[read_pointer_next] : slot_held[read_pointer];
    end
  end

  assign head_data = slot_data[read_pointer];
  assign head_cut = slot_cut[read_pointer];

  // Return one credit per freed slot and boundary entry
  always_ff @(posedge clk) begin
    if (reset) begin
      credit <= 1'b0;
      boundary_credit <= 1'b0;
    end else begin
      credit <= head_pop;
      boundary_credit <= boundary_pop;
    end
  end

  assign idle = ~beat & ~marker & (slots_used == 3'd0) & ~memory_pending & ~boundary_used[0] & (primitive_beats == 6'd0);

endmodule
