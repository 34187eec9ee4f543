// Directory types, SECDED and RAM

package dir_pkg;

    // One way of a set, 99 bits, valid in bit 0
    typedef struct packed {
        logic [15:0] end_mark;
        logic        pending;
        logic [6:0]  count1;
        logic [6:0]  count0;
        logic [3:0]  generation;
        logic [15:0] bitmap;
        logic [7:0]  pd;
        logic [2:0]  rights;
        logic [19:0] key_tag;
        logic [15:0] tag;
        logic        valid;
    } way_t;

    typedef way_t [3:0] set_t;

    // Translation of one page group, as a walk offers it, frames already encoded
    typedef struct packed {
        logic [7:0]        set;
        logic [15:0]       tag;
        logic [19:0]       key_tag;
        logic [2:0]        rights;
        logic [7:0]        pd;
        logic [15:0]       bitmap;
        logic [15:0]       end_mark;
        logic [15:0][21:0] frames;
        logic [2:0]        walk;
        logic [3:0]        waiters;
        logic [3:0][15:0]  waiter_frames;
    } fill_t;

    // Region descriptor, checks first and page-list base last
    typedef struct packed {
        logic        valid;
        logic [2:0]  rights;
        logic [7:0]  pd;
        logic [19:0] key_tag;
        logic [27:0] length;
    } region_info_t;

    typedef struct packed {
        region_info_t info;
        logic [21:0]  list_base;
    } descriptor_t;

    // Walk outcomes for a waiting request
    typedef enum logic [1:0] {
        WALK_DONE   = 2'd0,
        WALK_DENIED = 2'd1,
        WALK_ERROR  = 2'd2
    } walk_outcome_t;

    function automatic logic [7:0] set_of(input logic [11:0] region, input logic [11:0] group);
        return group[7:0] ^ region[7:0];
    endfunction

    function automatic logic [15:0] tag_of(input logic [11:0] region, input logic [11:0] group);
        return {region, group[11:8]};
    endfunction

    function automatic logic [11:0] group_of(input logic [15:0] tag, input logic [7:0] set);
        return {tag[3:0], set ^ tag[11:4]};
    endfunction

    // Hamming positions of the 16 data bits
    function automatic logic [4:0] data_position(input int index);
        case (index)
            0: return 5'd3;   1: return 5'd5;   2: return 5'd6;   3: return 5'd7;
            4: return 5'd9;   5: return 5'd10;  6: return 5'd11;  7: return 5'd12;
            8: return 5'd13;  9: return 5'd14;  10: return 5'd15; 11: return 5'd17;
            12: return 5'd18; 13: return 5'd19; 14: return 5'd20; default: return 5'd21;
        endcase
    endfunction

    function automatic logic [4:0] check_bits(input logic [15:0] data);
        logic [4:0] check;
        logic [4:0] position;
        check = '0;
        for (int index = 0; index < 16; index++) begin
            position = data_position(index);
            for (int bit_index = 0; bit_index < 5; bit_index++)
                if (position[bit_index])
                    check[bit_index] = check[bit_index] ^ data[index];
        end
        return check;
    endfunction

    function automatic logic [21:0] secded_encode(input logic [15:0] data);
        logic [4:0] check;
        check = check_bits(data);
        return {^{data, check}, check, data};
    endfunction

    // Decode: corrected data, single error, uncorrectable error
    typedef struct packed {
        logic [15:0] data;
        logic        single;
        logic        uncorrectable;
    } decoded_t;

    function automatic decoded_t secded_decode(input logic [21:0] word);
        decoded_t result;
        logic [15:0] data;
        logic [4:0] syndrome;
        logic       parity_error;
        syndrome = word[20:16] ^ check_bits(word[15:0]);
        parity_error = ^word;
        data = word[15:0];
        result.single = 1'b0;
        result.uncorrectable = 1'b0;
        if (parity_error) begin
            // Syndrome above 21
            if (syndrome[4] && (syndrome[3] || (syndrome[2] && syndrome[1]))) begin
                result.uncorrectable = 1'b1;
            end else begin
                result.single = 1'b1;
                for (int index = 0; index < 16; index++)
                    if (syndrome == data_position(index))
                        data[index] = ~word[index];
            end
        end else if (syndrome != 5'd0) begin
            result.uncorrectable = 1'b1;
        end
        result.data = data;
        return result;
    endfunction

endpackage

// Simple dual-port RAM with registered read, lane write enables and a read that can return zero. Its users
// never read an address in the cycle that writes it, so the memory carries no_rw_check and synthesis adds
// no collision logic.
module dir_ram #(
    parameter int WIDTH      = 64,
    parameter int DEPTH_LOG2 = 8,
    parameter int LANES      = 1
) (
    input  logic                  clk,
    input  logic [LANES-1:0]      write_enable,
    input  logic [DEPTH_LOG2-1:0] write_address,
    input  logic [WIDTH-1:0]      write_data,
    input  logic                  read_enable,
    input  logic                  read_clear,
    input  logic [DEPTH_LOG2-1:0] read_address,
    output logic [WIDTH-1:0]      read_data
);

    localparam int LANE = WIDTH / LANES;

    (* no_rw_check *) logic [WIDTH-1:0] memory [2**DEPTH_LOG2];

    always_ff @(posedge clk) begin
        for (int lane = 0; lane < LANES; lane++)
            if (write_enable[lane])
                memory[write_address][LANE*lane +: LANE] <= write_data[LANE*lane +: LANE];
    end

    always_ff @(posedge clk) begin
        if (read_enable)
            read_data <= read_clear ? '0 : memory[read_address];
    end

endmodule
