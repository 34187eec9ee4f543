// Shared types and constants

package rnic_pkg;

  // Sizes
  localparam int PORTS          = 4;
  localparam int CHANNELS       = 3;
  localparam int QPS_PER_PORT   = 256;
  localparam int READ_SLOTS     = 4;
  localparam int WRITE_SLOTS    = 4;
  localparam int MAX_PAYLOAD    = 1024;
  localparam int DIR_SETS       = 256;
  localparam int DIR_WAYS       = 4;
  localparam int DIR_SLOTS      = DIR_SETS * DIR_WAYS;
  localparam int PAGES_PER_SLOT = 16;
  localparam int FRAME_LIMIT    = 49152;

  // Opcodes
  localparam logic [7:0] OP_WRITE         = 8'h01;
  localparam logic [7:0] OP_WRITE_NOTIFY  = 8'h02;
  localparam logic [7:0] OP_READ_REQUEST  = 8'h03;
  localparam logic [7:0] OP_READ_RESPONSE = 8'h04;
  localparam logic [7:0] OP_ACK           = 8'h05;
  localparam logic [7:0] OP_NAK           = 8'h06;
  localparam logic [7:0] OP_CMP_SWAP      = 8'h07;
  localparam logic [7:0] OP_FETCH_ADD     = 8'h08;
  localparam logic [7:0] OP_ATOMIC_ACK    = 8'h09;

  // Header flags
  localparam int FLAG_ACK_REQ  = 0;
  localparam int FLAG_READ_EXT = 1;

  // Syndromes
  localparam logic [7:0] SYN_ACK          = 8'h00;
  localparam logic [7:0] SYN_NAK_SEQUENCE = 8'h01;
  localparam logic [7:0] SYN_NAK_INVALID  = 8'h02;
  localparam logic [7:0] SYN_NAK_ACCESS   = 8'h03;
  localparam logic [7:0] SYN_NAK_OPERATE  = 8'h04;

  // Rights bits
  localparam int RIGHT_READ   = 0;
  localparam int RIGHT_WRITE  = 1;
  localparam int RIGHT_ATOMIC = 2;

  // QP states
  localparam logic [1:0] QP_RESET = 2'd0;
  localparam logic [1:0] QP_READY = 2'd1;
  localparam logic [1:0] QP_ERROR = 2'd2;
  // Failed by a NAK still in the retire order. The requests committed ahead of it retire as in READY,
  // and everything else sees ERROR.
  localparam logic [1:0] QP_FAILING = 2'd3;

  // Channel requesters
  localparam int REQUESTER_WALKER = 4;
  localparam int REQUESTER_HOST   = 5;
  localparam int REQUESTERS       = 6;

  // Frame offsets
  localparam int OFFSET_TRANSPORT = 42;
  localparam int OFFSET_PAYLOAD   = 72;
  localparam int OFFSET_EXTENDED  = 96;

  // Core stream beat, frame byte 0 in data[7:0]
  typedef struct packed {
    logic [63:0] data;
    logic [7:0]  keep;
    logic        last;
    logic        error;
  } beat_t;

  // Parsed request header, handed to the transport at header time
  typedef struct packed {
    logic [7:0]  opcode;
    logic [7:0]  flags;
    logic [7:0]  qp;
    logic [23:0] psn;
    logic [31:0] key;
    logic [27:0] address;
    logic [10:0] length;
    logic [31:0] immediate;
    logic        extension;
    logic [31:0] extension_key;
    logic [27:0] extension_address;
    logic [10:0] extension_length;
    logic [47:0] source_mac;
    logic [31:0] source_ip;
    logic [15:0] source_udp_port;
    logic        malformed;
    logic        extension_malformed;
  } rx_header_t;

  // End-of-frame verdict from the parser
  typedef struct packed {
    logic good;
    logic fcs_error;
    logic crc_error;
    logic length_error;
    logic overrun;
  } rx_verdict_t;

  // Response the transport asks the frame builder to send
  typedef struct packed {
    logic [7:0]  opcode;
    logic [7:0]  flags;
    logic [47:0] destination_mac;
    logic [31:0] destination_ip;
    logic [15:0] destination_udp_port;
    logic [23:0] destination_qpn;
    logic [23:0] psn;
    logic [7:0]  syndrome;
    logic [23:0] acknowledged_psn;
    logic [10:0] length;
    logic [1:0]  read_slot;
  } tx_request_t;

  // Directory operations
  typedef enum logic [2:0] {
    DIR_PREFETCH   = 3'd0,
    DIR_LOOKUP     = 3'd1,
    DIR_RELEASE    = 3'd2,
    DIR_FILL       = 3'd3,
    DIR_INVALIDATE = 3'd4,
    DIR_SCRUB      = 3'd5
  } dir_op_t;

  typedef enum logic [2:0] {
    DIR_HIT         = 3'd0,
    DIR_DENY_KEY    = 3'd1,
    DIR_DENY_RIGHTS = 3'd2,
    DIR_DENY_BOUNDS = 3'd3,
    DIR_DENY_MAP    = 3'd4,
    DIR_ERROR       = 3'd5,
    DIR_MISS        = 3'd6,
    DIR_LOST        = 3'd7
  } dir_status_t;

  // Translation request from a transport (PREFETCH or LOOKUP)
  typedef struct packed {
    dir_op_t     op;
    logic [11:0] region;
    logic [19:0] key_tag;
    logic [7:0]  pd;
    logic [2:0]  rights;
    logic [27:0] offset;
    logic [10:0] length;
  } dir_request_t;

  typedef struct packed {
    dir_status_t status;
    logic [15:0] frame;
    logic [9:0]  slot;
    logic        parity;
  } dir_response_t;

  // Use-count release
  typedef struct packed {
    logic [9:0] slot;
    logic       parity;
  } dir_release_t;

  // Atomic kind of a mover command
  typedef enum logic [1:0] {
    ATOMIC_NONE      = 2'd0,
    ATOMIC_CMP_SWAP  = 2'd1,
    ATOMIC_FETCH_ADD = 2'd2,
    ATOMIC_REPLAY    = 2'd3
  } atomic_t;

  // Transfer handed to the mover once translated and counted
  typedef struct packed {
    logic        write;
    logic [1:0]  buffer_slot;
    logic [27:0] address;
    logic [10:0] length;
    logic [9:0]  dir_slot;
    logic        parity;
    logic [7:0]  qp;
    logic [23:0] psn;
    atomic_t     atomic;
    logic [1:0]  read_slot;
    logic [63:0] word;
  } mover_command_t;

  typedef struct packed {
    logic        write;
    logic [1:0]  buffer_slot;
    logic [9:0]  dir_slot;
    logic        parity;
    logic [7:0]  qp;
    logic [23:0] psn;
    logic        error;
    logic        atomic;
    logic [63:0] word;
  } mover_done_t;

  // Channel request, write data follows as eight 64-bit beats
  typedef struct packed {
    logic [21:0] chunk;
    logic        write;
    logic        lock;
    logic [63:0] byte_mask;
    logic [2:0]  requester;
    logic [7:0]  tag;
  } chan_request_t;

  // Channel response header, read data follows as eight 64-bit beats
  typedef struct packed {
    logic [2:0] requester;
    logic [7:0] tag;
    logic       write;
    logic       error;
  } chan_response_t;

  // Host-visible QP settings
  typedef struct packed {
    logic [1:0]  state;
    logic [2:0]  read_credit;
    logic [7:0]  pd;
    logic [23:0] expected_psn;
    logic [23:0] remote_qpn;
    logic [31:0] remote_ip;
    logic [47:0] remote_mac;
    logic [15:0] remote_udp_port;
  } qp_config_t;

  // Completion and event queue entries
  typedef struct packed {
    logic [31:0] word3;
    logic [31:0] word2;
    logic [31:0] word1;
    logic [31:0] word0;
  } completion_t;

  typedef struct packed {
    logic [31:0] word1;
    logic [31:0] word0;
  } event_t;

  localparam logic [7:0] COMPLETION_COMMAND      = 8'h01;
  localparam logic [7:0] COMPLETION_WRITE_NOTIFY = 8'h02;

  localparam logic [7:0] EVENT_QP_ERROR       = 8'h01;
  localparam logic [7:0] EVENT_PORT_DOWN      = 8'h02;
  localparam logic [7:0] EVENT_PORT_UP        = 8'h03;
  localparam logic [7:0] EVENT_CHANNEL_ERROR  = 8'h04;
  localparam logic [7:0] EVENT_SECDED_FIXED   = 8'h05;
  localparam logic [7:0] EVENT_SECDED_FATAL   = 8'h06;

  // Channel of a byte address
  function automatic logic [1:0] channel_of(input logic [27:0] address);
    logic [1:0] residue;
    logic [2:0] sum;
    residue = mod3_of_chunk(address[25:6]);
    sum = {1'b0, address[27:26]} + {1'b0, residue};
    return (sum >= 3'd3) ? 2'(sum - 3'd3) : sum[1:0];
  endfunction

  // Residue of a 20-bit chunk index modulo 3, from its base-4 digits
  function automatic logic [1:0] mod3_of_chunk(input logic [19:0] chunk);
    logic [5:0] total;
    total = '0;
    for (int digit = 0; digit < 10; digit++)
      total = total + {4'd0, chunk[2*digit +: 2]};
    // 4 = 1 mod 3, so the digit sum keeps the residue and stays below 31
    return 2'(total % 6'd3);
  endfunction

endpackage
