// Packet types and report codes of the host interface
package tso_pkg;

  // packet types
  localparam logic [3:0] PKT_SEND     = 4'd1;
  localparam logic [3:0] PKT_SETUP    = 4'd2;
  localparam logic [3:0] PKT_TEMPLATE = 4'd3;
  localparam logic [3:0] PKT_REGISTER = 4'd4;

  // report codes
  localparam logic [3:0] RPT_DONE       = 4'd0;
  localparam logic [3:0] RPT_BUSY       = 4'd1;
  localparam logic [3:0] RPT_BAD_MSS    = 4'd2;
  localparam logic [3:0] RPT_BAD_LENGTH = 4'd3;
  localparam logic [3:0] RPT_NO_SETUP   = 4'd4;
  localparam logic [3:0] RPT_BAD_QUEUE  = 4'd5;
  localparam logic [3:0] RPT_BAD_TYPE   = 4'd6;
  localparam logic [3:0] RPT_RESET      = 4'd7;

  // segment limits
  localparam int unsigned MSS_MIN        = 64;
  localparam int unsigned MSS_MAX        = 8064;
  localparam int unsigned SEGMENT_BYTES  = 8192;
  localparam int unsigned LENGTH_MAX     = 65536;
  localparam int unsigned TEMPLATE_BEATS = 8;

  // lane credit pool
  localparam int unsigned LANE_CREDITS = 12;

  // tags
  localparam int unsigned TAGS         = 128;
  localparam int unsigned TAGS_SHARED_CAP = 56;

endpackage
