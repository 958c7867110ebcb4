// Beat and boundary credits per partition and lane
module gso_credit (
  input  logic                                                core_clk,
  input  logic                                                core_reset,
  input  logic                                                reserve_valid,
  input  logic [1:0]                                          reserve_lane,
  input  logic [gso_pkg::LANES-1:0]                           primitive_end,
  input  logic [gso_pkg::LANES-1:0][gso_pkg::STREAMS-1:0][5:0] unused_beats,
  input  logic [gso_pkg::STREAMS-1:0][gso_pkg::LANES-1:0]     beat_return,
  input  logic [gso_pkg::STREAMS-1:0][gso_pkg::LANES-1:0]     boundary_return,
  output logic [gso_pkg::LANES-1:0]                           lane_room
);

  import gso_pkg::*;

  localparam logic [7:0] BEAT_START = 8'(QUEUE_BEATS);
  localparam logic [6:0] BOUNDARY_START = 7'(BOUNDARY_DEPTH);
  localparam logic [7:0] RESERVE_BEATS = 8'(MAX_PRIMITIVE_BEATS);

  logic [STREAMS-1:0][LANES-1:0] beat_return_held;
  logic [STREAMS-1:0][LANES-1:0] boundary_return_held;

  // Register the returns from the partitions
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      beat_return_held <= '0;
      boundary_return_held <= '0;
    end else begin
      beat_return_held <= beat_return;
      boundary_return_held <= boundary_return;
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane

    logic                     pending;
    logic [STREAMS-1:0]       room;

    // A reservation still on its way into the counters needs room of its own
    assign pending = reserve_valid && reserve_lane == 2'(l);

    for (genvar p = 0; p < STREAMS; p++) begin : g_stream

      logic [7:0] beats;
      logic [6:0] boundaries;
      logic [7:0] returned;
      logic [7:0] reserved;

      // Return the unused room at the primitive's end and take it at a reservation
      assign returned = primitive_end[l] ? {2'b0, unused_beats[l][p]} : 8'd0;
      assign reserved = pending ? RESERVE_BEATS : 8'd0;

      always_ff @(posedge core_clk) begin
        if (core_reset) begin
          beats <= BEAT_START;
          boundaries <= BOUNDARY_START;
        end else begin
          beats <= beats + returned - reserved + {7'b0, beat_return_held[p][l]};
          boundaries <= boundaries - {6'b0, pending} + {6'b0, boundary_return_held[p][l]};
        end
      end

      assign room[p] = pending ? (beats >= 2 * RESERVE_BEATS && boundaries >= 7'd2)
                               : (beats >= RESERVE_BEATS && boundaries >= 7'd1);

    end

    assign lane_room[l] = &room;

  end

endmodule
