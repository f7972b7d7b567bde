// Constants shared by the Castle-ELP units.
package castle_elp_pkg;

  // CONTAINER TYPES
  localparam logic [3:0] TYPE_IDLE     = 4'd0;
  localparam logic [3:0] TYPE_ETHERNET = 4'd1;
  localparam logic [3:0] TYPE_VIDEO    = 4'd2;

  // REVERSE MESSAGE TYPES
  localparam logic [3:0] MSG_ACK       = 4'd1;
  localparam logic [3:0] MSG_NACK      = 4'd2;
  localparam logic [3:0] MSG_CONFIG    = 4'd3;
  localparam logic [3:0] MSG_CONTAINER = 4'd4;

  // SIZES
  localparam int PAGES             = 64;
  localparam int PAGE_BYTES        = 64;
  localparam int MAX_FRAME_BYTES   = 1536;
  localparam int PAYLOAD_BYTES     = 112;
  localparam int SLOT_CYCLES       = 16;
  localparam int WINDOW_CONTAINERS = 64;
  localparam int GCL_ENTRIES       = 32;
  localparam int REPLAY_TIMEOUT    = 1024;
  localparam int ADMISSION_LEAD    = 32;

endpackage
