// Stream-output reference model
package gso_model;

  localparam int LANES = 4;
  localparam int STREAMS = 4;
  localparam int NODES = 5;
  localparam int MAX_PRIMITIVE_BEATS = 36;
  localparam int ORDER_DEPTH = 256;
  localparam int BOUNDARY_DEPTH = 64;
  localparam logic [31:0] CONFIG_RESET = 32'hFFFF000E;
  localparam logic [31:0] TOP_ID = 32'h47534F54;
  localparam logic [31:0] STREAM_ID = 32'h47534F53;

  typedef logic [31:0] dword_queue_t[$];

  typedef struct packed {
    logic [127:0] data;
    logic [1:0] stream;
    logic cut;
    logic eop;
    logic empty;
  } lane_beat_t;

  // Configuration fields
  function automatic int config_topology(logic [31:0] value);
    return int'(value[1:0]);
  endfunction

  function automatic int config_beats_per_vertex(logic [31:0] value);
    return int'(value[3:2]) + 1;
  endfunction

  function automatic logic [15:0] config_mask(logic [31:0] value);
    return value[31:16];
  endfunction

  function automatic logic [31:0] make_config(int topology, int beats_per_vertex, logic [15:0] mask);
    logic [31:0] value;
    value = '0;
    value[1:0] = 2'(topology);
    value[3:2] = 2'(beats_per_vertex - 1);
    value[31:16] = mask;
    return value;
  endfunction

  // Number of dwords that one output vertex carries
  function automatic int vertex_dwords(logic [31:0] value);
    int count;
    logic [15:0] mask;
    count = 0;
    mask = config_mask(value);
    for (int i = 0; i < 4 * config_beats_per_vertex(value); i++)
      if (mask[i])
        count++;
    return count;
  endfunction

  // One input primitive as its producer sends it
  class input_primitive;
    int api_index;
    int lane;
    lane_beat_t beats[$];
    bit accepted;

    // Leading configurations of each stream that can apply to this primitive, 0 for all
    int config_count[STREAMS];

    function new(int api_index, int lane);
      this.api_index = api_index;
      this.lane = lane;
      accepted = 0;
      for (int k = 0; k < STREAMS; k++)
        config_count[k] = 0;
    endfunction

    // Index of the beat that ends the primitive at the lane
    function int end_index();
      for (int i = 0; i < beats.size(); i++) begin
        if (beats[i].eop || beats[i].empty)
          return (i < MAX_PRIMITIVE_BEATS) ? i : MAX_PRIMITIVE_BEATS - 1;
        if (i == MAX_PRIMITIVE_BEATS - 1)
          return i;
      end
      return beats.size() - 1;
    endfunction

    // Longer than the lane keeps, so the top counts it
    function bit truncated();
      for (int i = 0; i < beats.size(); i++)
        if (beats[i].eop || beats[i].empty)
          return i >= MAX_PRIMITIVE_BEATS;
      return beats.size() > MAX_PRIMITIVE_BEATS;
    endfunction

    // Output dwords of this primitive on one stream
    function dword_queue_t stream_output(logic [31:0] value, int stream);
      bit discarded;
      bit open_end;
      return assemble(value, stream, discarded, open_end);
    endfunction

    // Leftover beats of the stream at the end: an incomplete vertex (discarded), or
    // any beats after the last output point, line or triangle (open end)
    function bit stream_leftover(logic [31:0] value, int stream, bit open_end_wanted);
      bit discarded;
      bit open_end;
      dword_queue_t unused;
      unused = assemble(value, stream, discarded, open_end);
      return open_end_wanted ? open_end : discarded;
    endfunction

    function dword_queue_t assemble(logic [31:0] value, int stream, output bit discarded, output bit open_end);
      dword_queue_t result;
      int topology;
      int beats_per_vertex;
      logic [15:0] mask;
      logic [511:0] vertex;
      logic [511:0] older;
      logic [511:0] newer;
      int filled;
      int strip_index;
      int last;
      bit emitted;

      topology = config_topology(value);
      beats_per_vertex = config_beats_per_vertex(value);
      mask = config_mask(value);
      vertex = '0;
      older = '0;
      newer = '0;
      filled = 0;
      strip_index = 0;
      last = end_index();
      emitted = 1;

      for (int i = 0; i <= last; i++) begin
        if (beats[i].empty)
          break;
        if (beats[i].stream != 2'(stream))
          continue;
        vertex[128 * filled +: 128] = beats[i].data;
        filled++;
        if (filled < beats_per_vertex)
          continue;

        // Expand the strip into list vertices
        emitted = (topology == 1) ? (strip_index >= 1) : (topology == 2) ? (strip_index >= 2) : 1;
        case (topology)
          1: begin
            if (strip_index >= 1) begin
              pack(result, newer, mask, beats_per_vertex);
              pack(result, vertex, mask, beats_per_vertex);
            end
          end
          2: begin
            if (strip_index >= 2) begin
              if (strip_index % 2 == 0) begin
                pack(result, older, mask, beats_per_vertex);
                pack(result, newer, mask, beats_per_vertex);
              end else begin
                pack(result, newer, mask, beats_per_vertex);
                pack(result, older, mask, beats_per_vertex);
              end
              pack(result, vertex, mask, beats_per_vertex);
            end
          end
          default: pack(result, vertex, mask, beats_per_vertex);
        endcase

        // Advance the strip, or restart it after a cut
        older = newer;
        newer = vertex;
        strip_index++;
        if (beats[i].cut)
          strip_index = 0;
        filled = 0;
        vertex = '0;
      end
      discarded = (filled != 0);
      open_end = discarded || !emitted;
      return result;
    endfunction

    // Append the declared components of one vertex
    function void pack(ref dword_queue_t result, input logic [511:0] vertex, input logic [15:0] mask,
                       input int beats_per_vertex);
      for (int i = 0; i < 4 * beats_per_vertex; i++)
        if (mask[i])
          result.push_back(vertex[32 * i +: 32]);
    endfunction
  endclass

  // Expected output of one primitive on one stream, one entry per configuration
  class expected_primitive;
    int api_index;
    int lane;
    dword_queue_t outputs[$];

    function new(int api_index, int lane);
      this.api_index = api_index;
      this.lane = lane;
    endfunction
  endclass

  // Registers of the five ring nodes, as the ring side holds them
  class ring_registers;
    logic [31:0] scratch[NODES];
    logic [31:0] configuration[STREAMS];

    function new();
      reset();
    endfunction

    function void reset();
      for (int i = 0; i < NODES; i++)
        scratch[i] = '0;
      for (int i = 0; i < STREAMS; i++)
        configuration[i] = CONFIG_RESET;
    endfunction

    // Word that leaves ring_out for a word taken at ring_in; unknown marks STATUS reads
    function logic [43:0] transfer(logic [43:0] word, output bit unknown);
      logic write;
      logic [2:0] hop;
      logic [7:0] address;
      logic [31:0] data;
      int node;

      write = word[43];
      hop = word[42:40];
      address = word[39:32];
      data = word[31:0];
      unknown = 0;
      node = int'(hop);
      if (node < NODES) begin
        if (write) begin
          if (address == 8'h01)
            scratch[node] = data;
          else if (node > 0 && address == 8'h02)
            configuration[node - 1] = data;
        end else begin
          case (address)
            8'h00: data = (node == 0) ? TOP_ID : STREAM_ID;
            8'h01: data = scratch[node];
            8'h02: begin
              if (node == 0)
                unknown = 1;
              else
                data = configuration[node - 1];
            end
            8'h03: begin
              if (node == 0)
                data = '0;
              else
                unknown = 1;
            end
            default: data = '0;
          endcase
        end
      end
      hop = hop - 3'd5;
      return {write, hop, address, data};
    endfunction
  endclass

endpackage
