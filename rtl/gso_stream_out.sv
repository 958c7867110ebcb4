// Stream output stage
module gso_stream_out (
  input  logic                          core_clk,
  input  logic                          core_reset,
  input  logic                          core_reset_early,
  input  logic                          test_mode,
  input  logic                          in_valid,
  input  logic [gso_pkg::BEAT_BITS-1:0] in_data,
  input  logic [3:0]                    in_keep,
  input  logic                          in_eop,
  output logic                          in_ready,
  output logic                          stream_valid,
  output logic [gso_pkg::BEAT_BITS-1:0] stream_data,
  output logic [3:0]                    stream_keep,
  output logic                          stream_eop,
  input  logic                          stream_ready
);

  import gso_pkg::*;

  // The head register is one of the stage's entries
  localparam int ENTRIES = OUTPUT_STAGE_DEPTH - 1;
  localparam int WIDTH = BEAT_BITS + 5;

  logic [WIDTH-1:0]              incoming;
  logic [ENTRIES-1:0][WIDTH-1:0] entry;
  logic [WIDTH-1:0]              next;
  logic [2:0]                    read_index;
  logic [2:0]                    write_index;
  logic [2:0]                    fill;
  logic                          fill_empty;
  logic                          pop;
  logic                          load;
  logic                          direct;

  assign incoming = {in_eop, in_keep, in_data};

  // Write every arriving beat at the tail. The tail moves on only when the beat
  // does not go straight into the head register.
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry

    logic             entry_clock;
    logic [WIDTH-1:0] stored;

    gso_clock_gate u_gate (
      .clk(core_clk),
      .enable(in_valid && write_index == 3'(e)),
      .test_enable(test_mode),
      .gated_clk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored <= incoming;
    end

    assign entry[e] = stored;

  end

  // Refill the head from the buffer, or straight from the partition
  assign fill_empty = fill == 3'd0;
  assign pop = stream_valid & stream_ready;
  assign load = pop | ~stream_valid;
  assign direct = in_valid & fill_empty & load;
  assign next = fill_empty ? incoming : entry[read_index];

  always_ff @(posedge core_clk) begin
    if (load) begin
      {stream_eop, stream_keep, stream_data} <= next;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      read_index <= '0;
      write_index <= '0;
      fill <= '0;
      in_ready <= 1'b0;
    end else begin
      if (load && !fill_empty) begin
        read_index <= (read_index == 3'(ENTRIES - 1)) ? 3'd0 : read_index + 3'd1;
      end
      if (in_valid && !direct) begin
        write_index <= (write_index == 3'(ENTRIES - 1)) ? 3'd0 : write_index + 3'd1;
      end
      fill <= fill + {2'b0, in_valid & ~direct} - {2'b0, load & ~fill_empty};
      in_ready <= pop;
    end
  end

  // Hold the valid low through both reset stages, so that a reset of one cycle
  // cannot send a beat from before it
  always_ff @(posedge core_clk) begin
    if (core_reset_early || core_reset) begin
      stream_valid <= 1'b0;
    end else begin
      stream_valid <= (stream_valid & ~pop) | ~fill_empty | in_valid;
    end
  end

endmodule
