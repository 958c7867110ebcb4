// Lane input register and primitive tracking
module gso_lane_in (
  input  logic                                core_clk,
  input  logic                                core_reset,
  input  logic                                core_reset_early,
  input  logic                                lane_valid,
  output logic                                lane_ready,
  input  logic [gso_pkg::BEAT_BITS-1:0]       lane_data,
  input  logic [1:0]                          lane_stream,
  input  logic                                lane_cut,
  input  logic                                lane_eop,
  input  logic                                lane_empty,
  input  logic                                reserve,
  output logic                                beat_valid,
  output logic [gso_pkg::BEAT_BITS-1:0]       beat_data,
  output logic [1:0]                          beat_stream,
  output logic                                beat_cut,
  output logic                                beat_eop,
  output logic                                beat_empty,
  output logic                                beat_end,
  output logic                                primitive_end,
  output logic [gso_pkg::STREAMS-1:0][5:0]    unused_beats,
  output logic                                truncated
);

  import gso_pkg::*;

  logic       take;
  logic       end_pin;
  logic       open;
  logic       discard;
  logic       starting;
  logic       last_allowed;
  logic [5:0] count;
  logic [1:0] reservations;
  logic [2:0] available;
  logic       start_after_end;
  logic       start_idle;
  logic       beat_taken;
  logic       beat_discarded;
  logic       beat_truncating;
  logic       lane_eop_held;
  logic [STREAMS-1:0][5:0] sent;

  // Decode the state ahead of the pins, so that only a few gates follow them
  assign take = lane_valid & lane_ready;
  assign end_pin = lane_eop | lane_empty;
  assign starting = ~open & ~discard;
  assign last_allowed = open && count == 6'(MAX_PRIMITIVE_BEATS - 1);
  assign available = {1'b0, reservations} + {2'b0, reserve};
  assign start_after_end = starting ? available >= 3'd2 : available >= 3'd1;
  assign start_idle = open | discard | (available >= 3'd1);

  // Capture the beat
  always_ff @(posedge core_clk) begin
    beat_data <= lane_data;
    beat_stream <= lane_stream;
    beat_cut <= lane_cut;
    lane_eop_held <= lane_eop;
    beat_empty <= lane_empty;
    beat_discarded <= discard;
    beat_truncating <= last_allowed;
  end

  // Track the open primitive
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      beat_taken <= 1'b0;
      open <= 1'b0;
      discard <= 1'b0;
      count <= '0;
      reservations <= '0;
    end else begin
      beat_taken <= take;
      if (take) begin
        open <= ~discard & ~end_pin & ~last_allowed;
        discard <= ~end_pin & (discard | last_allowed);
        count <= starting ? 6'd1 : count + 6'd1;
      end
      reservations <= available[1:0] - {1'b0, take & starting};
    end
  end

  // Hold the ready low through both reset stages. A reset of one cycle leaves the
  // early stage before the state is cleared, and the state before the reset must
  // not decide the first ready after it.
  always_ff @(posedge core_clk) begin
    if (core_reset_early || core_reset) begin
      lane_ready <= 1'b0;
    end else if (take) begin
      lane_ready <= ~end_pin | start_after_end;
    end else begin
      lane_ready <= start_idle;
    end
  end

  // Qualify the registered beat
  assign beat_valid = beat_taken & ~beat_discarded;
  assign beat_eop = lane_eop_held | beat_truncating;
  assign beat_end = lane_eop_held | beat_empty | beat_truncating;

  // Count the beats sent to each partition and return the unused room at the end
  for (genvar p = 0; p < STREAMS; p++) begin : g_sent

    logic for_stream;
    logic [5:0] total;

    assign for_stream = beat_valid & ~beat_empty & (beat_stream == 2'(p));
    assign total = sent[p] + {5'b0, for_stream};

    always_ff @(posedge core_clk) begin
      if (core_reset) begin
        sent[p] <= '0;
      end else if (beat_valid && beat_end) begin
        sent[p] <= '0;
      end else begin
        sent[p] <= total;
      end
    end

    always_ff @(posedge core_clk) begin
      unused_beats[p] <= 6'(MAX_PRIMITIVE_BEATS) - total;
    end

  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      primitive_end <= 1'b0;
      truncated <= 1'b0;
    end else begin
      primitive_end <= beat_valid & beat_end;
      truncated <= beat_valid & beat_truncating & ~lane_eop_held & ~beat_empty;
    end
  end

endmodule
