// Records passed between the units of the partition
package tso_port_pkg;

  // header geometry of a queue
  typedef struct packed {
    logic [7:0] header_length;
    logic [6:0] l3_offset;
    logic [6:0] l4_offset;
    logic       ipv6;
    logic       udp;
  } geometry_t;

  // queue context entry, one RAM word
  typedef struct packed {
    logic [66:0] spare;
    logic [10:0] first_dropped;
    logic [10:0] dropped;
    logic [10:0] index;
    logic [16:0] offset;
    logic [15:0] cookie;
    logic [63:0] address;
    logic [16:0] length;
    logic [13:0] mss;
    logic [3:0]  weight;
    geometry_t   geometry;
  } context_t;

  // segment as seen by the header unit and the report
  typedef struct packed {
    logic [5:0]  queue;
    logic [9:0]  index;
    logic [15:0] offset;
    logic [12:0] payload;
    logic        last;
    geometry_t   geometry;
  } segment_t;

  // segment as seen by the aligner
  typedef struct packed {
    segment_t   segment;
    logic [3:0] rotate;
    logic [3:0] tail_lanes;
    logic [1:0] skip;
    logic [9:0] words_in;
    logic [9:0] words_out;
    logic       emit_first;
    logic       shared;
    logic       keep_last;
  } align_t;

  // frame layout handed from the header unit to the output
  typedef struct packed {
    logic [3:0]  header_lanes;
    logic [9:0]  words;
    logic [3:0]  end_lanes;
    logic        send_last;
    logic [5:0]  queue;
    logic [10:0] count;
  } frame_t;

  // queue context operations
  typedef enum logic [2:0] {
    OP_SEND  = 3'd0,
    OP_SETUP = 3'd1,
    OP_GRANT = 3'd2,
    OP_DROP  = 3'd3,
    OP_READ  = 3'd4
  } context_op_t;

endpackage
