// Dispatch order: reservation, order memory and order send
module gso_order (
  input  logic                                   core_clk,
  input  logic                                   core_reset,
  input  logic                                   core_reset_early,
  input  logic                                   test_mode,
  input  logic                                   order_valid,
  input  logic [1:0]                             order_lane,
  output logic                                   order_ready,
  input  logic [gso_pkg::LANES-1:0]              lane_room,
  input  logic                                   config_ok,
  output logic                                   reserve_valid,
  output logic [1:0]                             reserve_lane,
  output logic [gso_pkg::STREAMS-1:0]            stream_order_valid,
  output logic [gso_pkg::STREAMS-1:0][1:0]       stream_order_lane,
  input  logic [gso_pkg::STREAMS-1:0]            stream_order_ready
);

  import gso_pkg::*;

  localparam logic [3:0] ORDER_CREDITS = 4'(ORDER_BUFFER_DEPTH);

  logic                  taken;
  logic                  reserve;
  logic [1:0]            held;
  logic [1:0][1:0]       slot_lane;
  logic [8:0]            write_pointer;
  logic [8:0]            write_pointer_next;
  logic [63:0]           write_data;
  logic [63:0]           write_mask;
  logic [STREAMS-1:0]    copy_full;

  // Reserve in API order. Reserve only while every partition has its configuration
  // applied, but let the lanes start what was reserved before, because a later
  // primitive may already wait in a partition behind an earlier one not yet started.
  assign taken = order_valid & order_ready;
  assign reserve = (held != 2'd0) & lane_room[slot_lane[0]] & config_ok & ~(|copy_full) & ~core_reset;

  // Hold two entries at the port
  always_ff @(posedge core_clk) begin
    if (reserve) begin
      slot_lane[0] <= (held == 2'd2) ? slot_lane[1] : order_lane;
    end else if (held == 2'd0) begin
      slot_lane[0] <= order_lane;
    end
    if (held != 2'd2 || reserve) begin
      slot_lane[1] <= order_lane;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      held <= '0;
    end else begin
      held <= held + {1'b0, taken} - {1'b0, reserve};
    end
  end

  // Lower the ready while both entries are held. It rises on the edge that clears
  // the buffer, because its first possible transfer comes a cycle later, and a
  // reset of one cycle must not leave it computed from the held entries.
  always_ff @(posedge core_clk) begin
    if (core_reset_early) begin
      order_ready <= 1'b0;
    end else if (core_reset) begin
      order_ready <= 1'b1;
    end else begin
      case (held)
        2'd0: order_ready <= 1'b1;
        2'd1: order_ready <= ~taken | reserve;
        default: order_ready <= reserve;
      endcase
    end
  end

  // Register the reservation
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      reserve_valid <= 1'b0;
    end else begin
      reserve_valid <= reserve;
    end
    reserve_lane <= slot_lane[0];
  end

  // Write the entry into every copy
  assign write_pointer_next = write_pointer + 9'd1;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      write_pointer <= '0;
    end else if (reserve_valid) begin
      write_pointer <= write_pointer_next;
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_entry
    assign write_data[16*i+15:16*i] = {14'b0, reserve_lane};
    assign write_mask[16*i+15:16*i] = {16{write_pointer[1:0] == 2'(i)}};
  end

  for (genvar k = 0; k < STREAMS; k++) begin : u_copy

    logic [8:0]      fetch_pointer;
    logic [8:0]      in_flight;
    logic            caught_up;
    logic            read_busy;
    logic            bypass;
    logic            issue;
    logic            same_word;
    logic [2:0]      issue_count;
    logic            first_pending;
    logic [1:0]      first_offset;
    logic [2:0]      first_count;
    logic            second_pending;
    logic [1:0]      second_offset;
    logic [2:0]      second_count;
    logic [63:0]     read_data;
    logic [3:0][1:0] word_lane;
    logic [7:0][1:0] staged;
    logic [2:0]      staged_head;
    logic [3:0]      staged_fill;
    logic [2:0]      staged_tail;
    logic            send_staged;
    logic            send_bypass;
    logic            push_bypass;
    logic [3:0]      credits;
    logic            returned;

    gso_ram_64x64 u_ram (
      .clk(core_clk),
      .test_mode(test_mode),
      .write_enable(reserve_valid),
      .write_address(write_pointer[7:2]),
      .write_data(write_data),
      .write_mask(write_mask),
      .read_enable(issue),
      .read_address(fetch_pointer[7:2]),
      .read_data(read_data)
    );

    // Decide between the empty bypass and a memory read
    assign caught_up = fetch_pointer == write_pointer;
    assign read_busy = first_pending | second_pending;
    assign bypass = reserve_valid & caught_up & ~read_busy & (staged_fill != 4'd8);

    // Never read the word that is being written in this cycle
    assign issue = ~caught_up & ~read_busy & (staged_fill <= 4'd4)
                 & ~(reserve_valid && write_pointer[7:2] == fetch_pointer[7:2]);
    assign same_word = write_pointer[8:2] == fetch_pointer[8:2];
    assign issue_count = same_word ? {1'b0, write_pointer[1:0] - fetch_pointer[1:0]}
                                   : 3'd4 - {1'b0, fetch_pointer[1:0]};

    // A read takes the rest of the word, up to the write pointer
    always_ff @(posedge core_clk) begin
      if (core_reset) begin
        fetch_pointer <= '0;
        first_pending <= 1'b0;
        second_pending <= 1'b0;
      end else begin
        if (bypass) begin
          fetch_pointer <= write_pointer_next;
        end else if (issue) begin
          fetch_pointer <= same_word ? write_pointer : {fetch_pointer[8:2] + 7'd1, 2'b00};
        end
        first_pending <= issue;
        second_pending <= first_pending;
      end
    end

    // Register the read word before use
    always_ff @(posedge core_clk) begin
      first_offset <= fetch_pointer[1:0];
      first_count <= issue_count;
      second_offset <= first_offset;
      second_count <= first_count;
      for (int i = 0; i < 4; i++) begin
        word_lane[i] <= read_data[16*i+:2];
      end
    end

    // Staging buffer ahead of the partition
    assign staged_tail = staged_head + staged_fill[2:0];
    assign send_staged = (staged_fill != 4'd0) & (credits != 4'd0);
    assign send_bypass = bypass & (staged_fill == 4'd0) & (credits != 4'd0);
    assign push_bypass = bypass & ~send_bypass;

    always_ff @(posedge core_clk) begin
      for (int s = 0; s < 8; s++) begin
        if (second_pending && 3'(s - staged_tail) < second_count) begin
          staged[s] <= word_lane[2'(second_offset + 2'(s - staged_tail))];
        end else if (push_bypass && 3'(s) == staged_tail) begin
          staged[s] <= reserve_lane;
        end
      end
    end

    always_ff @(posedge core_clk) begin
      if (core_reset) begin
        staged_head <= '0;
        staged_fill <= '0;
      end else begin
        staged_head <= staged_head + {2'b0, send_staged};
        staged_fill <= staged_fill + (second_pending ? {1'b0, second_count} : 4'd0)
                     + {3'b0, push_bypass} - {3'b0, send_staged};
      end
    end

    // Send against the order credits
    always_ff @(posedge core_clk) begin
      if (core_reset) begin
        stream_order_valid[k] <= 1'b0;
        returned <= 1'b0;
        credits <= ORDER_CREDITS;
        in_flight <= '0;
      end else begin
        stream_order_valid[k] <= send_staged | send_bypass;
        returned <= stream_order_ready[k];
        credits <= credits - {3'b0, send_staged | send_bypass} + {3'b0, returned};
        in_flight <= in_flight + {8'b0, reserve_valid} - {8'b0, returned};
      end
      stream_order_lane[k] <= send_staged ? staged[staged_head] : reserve_lane;
    end

    assign copy_full[k] = in_flight[8] | (reserve_valid && in_flight == 9'd255);

  end

endmodule
