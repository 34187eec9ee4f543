// Host port types and register offsets

package host_pkg;

  // Request kinds carried from the bus to the core side
  localparam logic [1:0] KIND_READ   = 2'd0;
  localparam logic [1:0] KIND_WRITE  = 2'd1;
  localparam logic [1:0] KIND_MARKER = 2'd2;

  typedef struct packed {
    logic [1:0]  kind;
    logic [27:2] address;
    logic [3:0]  lanes;
    logic [31:0] data;
  } host_request_t;

  typedef struct packed {
    logic        marker;
    logic [31:0] data;
  } host_response_t;

  localparam int REQUEST_BITS  = $bits(host_request_t);
  localparam int RESPONSE_BITS = $bits(host_response_t);

  // Register byte offsets from 0xC00_0000
  localparam logic [11:0] REG_ID                = 12'h000;
  localparam logic [11:0] REG_CONTROL           = 12'h004;
  localparam logic [11:0] REG_STATUS            = 12'h008;
  localparam logic [11:0] REG_IRQ_ENABLE        = 12'h00C;
  localparam logic [11:0] REG_REGION_TABLE_BASE = 12'h010;
  localparam logic [11:0] REG_UDP_PORT          = 12'h014;
  localparam logic [11:0] REG_HOST_ERROR        = 12'h018;
  localparam logic [11:0] REG_MDIO              = 12'h01C;
  localparam logic [11:0] REG_PORT              = 12'h020;
  localparam logic [11:0] REG_QPC_STAGE         = 12'h060;
  localparam logic [11:0] REG_COMMAND           = 12'h100;
  localparam logic [11:0] REG_COMMAND_FREE      = 12'h110;
  localparam logic [11:0] REG_COMPLETION        = 12'h200;
  localparam logic [11:0] REG_COMPLETION_COUNT  = 12'h210;
  localparam logic [11:0] REG_EVENT             = 12'h300;
  localparam logic [11:0] REG_EVENT_COUNT       = 12'h310;
  localparam logic [11:0] REG_STATISTICS        = 12'h400;
  localparam logic [11:0] REG_SNAPSHOT          = 12'h4FC;
  localparam logic [11:0] REG_WINDOW_END        = 12'h500;

  // Commands and their completion status
  localparam logic [7:0] COMMAND_QP_WRITE   = 8'h01;
  localparam logic [7:0] COMMAND_INVALIDATE = 8'h02;
  localparam logic [7:0] COMMAND_NOP        = 8'h03;
  localparam logic [7:0] COMMAND_QP_READ    = 8'h04;

  localparam logic [7:0] STATUS_DONE         = 8'h00;
  localparam logic [7:0] STATUS_UNKNOWN      = 8'h01;
  localparam logic [7:0] STATUS_BAD_ARGUMENT = 8'h02;

  // HOST_ERROR bits
  localparam int ERROR_CORE_NOT_READY  = 0;
  localparam int ERROR_SDRAM           = 1;
  localparam int ERROR_LANES           = 2;
  localparam int ERROR_EVENT_DROPPED   = 3;
  localparam int ERROR_COMMAND_DROPPED = 4;

  // Channel of a byte address, equal to channel_of in the shared package. Each nibble of the
  // chunk index is reduced mod 3 and the residues are added in a tree (16 = 1 mod 3), with
  // every step a table that maps to LUTs instead of an adder chain.
  function automatic logic [1:0] nibble_residue(input logic [3:0] nibble);
    case (nibble)
      4'd0, 4'd3, 4'd6, 4'd9, 4'd12, 4'd15: return 2'd0;
      4'd1, 4'd4, 4'd7, 4'd10, 4'd13:       return 2'd1;
      default:                              return 2'd2;
    endcase
  endfunction

  function automatic logic [1:0] residue_add(input logic [1:0] left, input logic [1:0] right);
    case ({left, right})
      4'b00_00, 4'b01_10, 4'b10_01: return 2'd0;
      4'b00_01, 4'b01_00, 4'b10_10: return 2'd1;
      4'b00_10, 4'b10_00, 4'b01_01: return 2'd2;
      default:                      return 2'd0;
    endcase
  endfunction

  function automatic logic [1:0] channel_tree(input logic [27:2] address);
    logic [1:0] nibble [5];
    for (int index = 0; index < 5; index++)
      nibble[index] = nibble_residue(address[6 + 4*index +: 4]);
    return residue_add(residue_add(residue_add(nibble[0], nibble[1]), residue_add(nibble[2], nibble[3])),
                       residue_add(nibble[4], address[27:26]));
  endfunction

  // ID register, image 0x01 golden or 0x02 field, revision 0
  function automatic logic [31:0] device_id(input logic atomics);
    return {16'hCA7A, atomics ? 8'h02 : 8'h01, 8'h00};
  endfunction

endpackage
