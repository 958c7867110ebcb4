// Shared constants
package gso_pkg;

  // Sizes
  localparam int LANES = 4;
  localparam int STREAMS = 4;
  localparam int BEAT_BITS = 128;
  localparam int MAX_PRIMITIVE_BEATS = 36;
  localparam int ORDER_DEPTH = 256;
  localparam int QUEUE_BEATS = 128;
  localparam int BOUNDARY_DEPTH = 64;
  localparam int ORDER_BUFFER_DEPTH = 8;
  localparam int OUTPUT_STAGE_DEPTH = 6;

  // Ring word fields
  localparam int RING_BITS = 44;
  localparam int RING_WRITE = 43;
  localparam int RING_HOP_MSB = 42;
  localparam int RING_HOP_LSB = 40;
  localparam int RING_ADDR_MSB = 39;
  localparam int RING_ADDR_LSB = 32;

  // Register addresses
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_SCRATCH = 8'h01;
  localparam logic [7:0] REG_TOP_STATUS = 8'h02;
  localparam logic [7:0] REG_CONFIG = 8'h02;
  localparam logic [7:0] REG_STREAM_STATUS = 8'h03;

  // Register values
  localparam logic [31:0] TOP_ID = 32'h47534F54;
  localparam logic [31:0] STREAM_ID = 32'h47534F53;
  localparam logic [31:0] CONFIG_RESET = 32'hFFFF000E;

  // Topologies
  localparam logic [1:0] TOPOLOGY_POINT_LIST = 2'd0;
  localparam logic [1:0] TOPOLOGY_LINE_STRIP = 2'd1;
  localparam logic [1:0] TOPOLOGY_TRIANGLE_STRIP = 2'd2;

  // Scan chains
  localparam int STREAM_CHAINS = 2;
  localparam int TOP_CHAINS = 2 + STREAMS * STREAM_CHAINS;

endpackage
