// ECP5 block RAM model

// Yosys gives DP16KD only as a black box, so the netlist testbench brings this model. It covers
// the two ways Yosys maps RAM into the cell, 18 bits on both ports or 36 bits written through A
// and read through B, and stops the simulation on any other setting.
module DP16KD #(
    parameter DATA_WIDTH_A        = 18,
    parameter DATA_WIDTH_B        = 18,
    parameter REGMODE_A           = "NOREG",
    parameter REGMODE_B           = "NOREG",
    parameter RESETMODE           = "SYNC",
    parameter ASYNC_RESET_RELEASE = "SYNC",
    parameter CSDECODE_A          = "0b000",
    parameter CSDECODE_B          = "0b000",
    parameter WRITEMODE_A         = "NORMAL",
    parameter WRITEMODE_B         = "NORMAL",
    parameter CLKAMUX             = "CLKA",
    parameter CLKBMUX             = "CLKB",
    parameter GSR                 = "ENABLED",
    parameter [319:0] INITVAL_00 = 320'h0,
    parameter [319:0] INITVAL_01 = 320'h0,
    parameter [319:0] INITVAL_02 = 320'h0,
    parameter [319:0] INITVAL_03 = 320'h0,
    parameter [319:0] INITVAL_04 = 320'h0,
    parameter [319:0] INITVAL_05 = 320'h0,
    parameter [319:0] INITVAL_06 = 320'h0,
    parameter [319:0] INITVAL_07 = 320'h0,
    parameter [319:0] INITVAL_08 = 320'h0,
    parameter [319:0] INITVAL_09 = 320'h0,
    parameter [319:0] INITVAL_0A = 320'h0,
    parameter [319:0] INITVAL_0B = 320'h0,
    parameter [319:0] INITVAL_0C = 320'h0,
    parameter [319:0] INITVAL_0D = 320'h0,
    parameter [319:0] INITVAL_0E = 320'h0,
    parameter [319:0] INITVAL_0F = 320'h0,
    parameter [319:0] INITVAL_10 = 320'h0,
    parameter [319:0] INITVAL_11 = 320'h0,
    parameter [319:0] INITVAL_12 = 320'h0,
    parameter [319:0] INITVAL_13 = 320'h0,
    parameter [319:0] INITVAL_14 = 320'h0,
    parameter [319:0] INITVAL_15 = 320'h0,
    parameter [319:0] INITVAL_16 = 320'h0,
    parameter [319:0] INITVAL_17 = 320'h0,
    parameter [319:0] INITVAL_18 = 320'h0,
    parameter [319:0] INITVAL_19 = 320'h0,
    parameter [319:0] INITVAL_1A = 320'h0,
    parameter [319:0] INITVAL_1B = 320'h0,
    parameter [319:0] INITVAL_1C = 320'h0,
    parameter [319:0] INITVAL_1D = 320'h0,
    parameter [319:0] INITVAL_1E = 320'h0,
    parameter [319:0] INITVAL_1F = 320'h0,
    parameter [319:0] INITVAL_20 = 320'h0,
    parameter [319:0] INITVAL_21 = 320'h0,
    parameter [319:0] INITVAL_22 = 320'h0,
    parameter [319:0] INITVAL_23 = 320'h0,
    parameter [319:0] INITVAL_24 = 320'h0,
    parameter [319:0] INITVAL_25 = 320'h0,
    parameter [319:0] INITVAL_26 = 320'h0,
    parameter [319:0] INITVAL_27 = 320'h0,
    parameter [319:0] INITVAL_28 = 320'h0,
    parameter [319:0] INITVAL_29 = 320'h0,
    parameter [319:0] INITVAL_2A = 320'h0,
    parameter [319:0] INITVAL_2B = 320'h0,
    parameter [319:0] INITVAL_2C = 320'h0,
    parameter [319:0] INITVAL_2D = 320'h0,
    parameter [319:0] INITVAL_2E = 320'h0,
    parameter [319:0] INITVAL_2F = 320'h0,
    parameter [319:0] INITVAL_30 = 320'h0,
    parameter [319:0] INITVAL_31 = 320'h0,
    parameter [319:0] INITVAL_32 = 320'h0,
    parameter [319:0] INITVAL_33 = 320'h0,
    parameter [319:0] INITVAL_34 = 320'h0,
    parameter [319:0] INITVAL_35 = 320'h0,
    parameter [319:0] INITVAL_36 = 320'h0,
    parameter [319:0] INITVAL_37 = 320'h0,
    parameter [319:0] INITVAL_38 = 320'h0,
    parameter [319:0] INITVAL_39 = 320'h0,
    parameter [319:0] INITVAL_3A = 320'h0,
    parameter [319:0] INITVAL_3B = 320'h0,
    parameter [319:0] INITVAL_3C = 320'h0,
    parameter [319:0] INITVAL_3D = 320'h0,
    parameter [319:0] INITVAL_3E = 320'h0,
    parameter [319:0] INITVAL_3F = 320'h0,
    parameter INIT_DATA           = "STATIC"
) (
    input  wire DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
    input  wire ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
    input  wire CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
    output wire DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
    input  wire DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
    input  wire ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
    input  wire CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
    output wire DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

    localparam [20479:0] INITIAL = {
        INITVAL_3F, INITVAL_3E, INITVAL_3D, INITVAL_3C, INITVAL_3B, INITVAL_3A, INITVAL_39, INITVAL_38,
        INITVAL_37, INITVAL_36, INITVAL_35, INITVAL_34, INITVAL_33, INITVAL_32, INITVAL_31, INITVAL_30,
        INITVAL_2F, INITVAL_2E, INITVAL_2D, INITVAL_2C, INITVAL_2B, INITVAL_2A, INITVAL_29, INITVAL_28,
        INITVAL_27, INITVAL_26, INITVAL_25, INITVAL_24, INITVAL_23, INITVAL_22, INITVAL_21, INITVAL_20,
        INITVAL_1F, INITVAL_1E, INITVAL_1D, INITVAL_1C, INITVAL_1B, INITVAL_1A, INITVAL_19, INITVAL_18,
        INITVAL_17, INITVAL_16, INITVAL_15, INITVAL_14, INITVAL_13, INITVAL_12, INITVAL_11, INITVAL_10,
        INITVAL_0F, INITVAL_0E, INITVAL_0D, INITVAL_0C, INITVAL_0B, INITVAL_0A, INITVAL_09, INITVAL_08,
        INITVAL_07, INITVAL_06, INITVAL_05, INITVAL_04, INITVAL_03, INITVAL_02, INITVAL_01, INITVAL_00
    };

    wire [17:0] data_a    = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
    wire [17:0] data_b    = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
    wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
    wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
    wire [17:0] out_a;
    wire [17:0] out_b;

    assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = out_a;
    assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = out_b;

    // Every mode keeps its words in rows of 18 bits, and a 36-bit word takes two rows
    reg [17:0] memory [0:1023];
    integer    row;

    // Refuse settings outside the model and load the contents
    initial begin
        if (!((DATA_WIDTH_A == 18 && DATA_WIDTH_B == 18) || (DATA_WIDTH_A == 36 && DATA_WIDTH_B == 36))
            || REGMODE_A != "NOREG" || REGMODE_B != "NOREG" || CSDECODE_A != "0b000" || CSDECODE_B != "0b000"
            || CLKAMUX != "CLKA" || CLKBMUX != "CLKB" || INIT_DATA != "STATIC"
            || !(RESETMODE == "SYNC" || (RESETMODE == "ASYNC" && ASYNC_RESET_RELEASE == "ASYNC")))
            $fatal(1, "ERROR DP16KD %m: a setting outside the model, widths %0d and %0d", DATA_WIDTH_A, DATA_WIDTH_B);
        for (row = 0; row < 1024; row = row + 1)
            memory[row] = INITIAL[320 * (row / 16) + 20 * (row % 16) +: 18];
    end

    generate
        if (DATA_WIDTH_A == 36) begin : wide
            reg  [35:0] read_word = 36'd0;
            wire [35:0] write_word = {data_b, data_a};
            wire [9:0]  write_row  = {address_a[13:5], 1'b0};
            wire [9:0]  read_row   = {address_b[13:5], 1'b0};

            assign out_a = read_word[17:0];
            assign out_b = read_word[35:18];

            // Write the four 9-bit bytes that ADA[3:0] enable
            always @(posedge CLKA) begin
                if (CEA && WEA) begin
                    if (address_a[0]) memory[write_row][8:0]      <= write_word[8:0];
                    if (address_a[1]) memory[write_row][17:9]     <= write_word[17:9];
                    if (address_a[2]) memory[write_row + 1][8:0]  <= write_word[26:18];
                    if (address_a[3]) memory[write_row + 1][17:9] <= write_word[35:27];
                end
            end

            // Read through port B
            if (RESETMODE == "ASYNC") begin : asynchronous
                always @(posedge CLKB or posedge RSTB) begin
                    if (RSTB)
                        read_word <= 36'd0;
                    else if (CEB)
                        read_word <= {memory[read_row + 1], memory[read_row]};
                end
            end else begin : synchronous
                always @(posedge CLKB) begin
                    if (RSTB)
                        read_word <= 36'd0;
                    else if (CEB)
                        read_word <= {memory[read_row + 1], memory[read_row]};
                end
            end
        end else begin : narrow
            reg  [17:0] read_a = 18'd0;
            reg  [17:0] read_b = 18'd0;
            wire [9:0]  row_a  = address_a[13:4];
            wire [9:0]  row_b  = address_b[13:4];
            wire [17:0] merged_a = {address_a[1] ? data_a[17:9] : memory[row_a][17:9],
                                    address_a[0] ? data_a[8:0] : memory[row_a][8:0]};
            wire [17:0] merged_b = {address_b[1] ? data_b[17:9] : memory[row_b][17:9],
                                    address_b[0] ? data_b[8:0] : memory[row_b][8:0]};

            assign out_a = read_a;
            assign out_b = read_b;

            // A synchronous reset clears the output whatever CE is, and blocks the write of its port
            if (RESETMODE == "ASYNC") begin : asynchronous
                always @(posedge CLKA or posedge RSTA) begin
                    if (RSTA)
                        read_a <= 18'd0;
                    else if (CEA)
                        read_a <= !WEA || WRITEMODE_A == "READBEFOREWRITE" ? memory[row_a]
                                : WRITEMODE_A == "WRITETHROUGH" ? merged_a : read_a;
                end

                always @(posedge CLKB or posedge RSTB) begin
                    if (RSTB)
                        read_b <= 18'd0;
                    else if (CEB)
                        read_b <= !WEB || WRITEMODE_B == "READBEFOREWRITE" ? memory[row_b]
                                : WRITEMODE_B == "WRITETHROUGH" ? merged_b : read_b;
                end
            end else begin : synchronous
                always @(posedge CLKA) begin
                    if (RSTA)
                        read_a <= 18'd0;
                    else if (CEA)
                        read_a <= !WEA || WRITEMODE_A == "READBEFOREWRITE" ? memory[row_a]
                                : WRITEMODE_A == "WRITETHROUGH" ? merged_a : read_a;
                end

                always @(posedge CLKB) begin
                    if (RSTB)
                        read_b <= 18'd0;
                    else if (CEB)
                        read_b <= !WEB || WRITEMODE_B == "READBEFOREWRITE" ? memory[row_b]
                                : WRITEMODE_B == "WRITETHROUGH" ? merged_b : read_b;
                end
            end

            // Write the two 9-bit bytes that AD[1:0] enable
            always @(posedge CLKA) begin
                if (CEA && WEA && !(RESETMODE == "SYNC" && RSTA)) begin
                    if (address_a[0]) memory[row_a][8:0]  <= data_a[8:0];
                    if (address_a[1]) memory[row_a][17:9] <= data_a[17:9];
                end
            end

            always @(posedge CLKB) begin
                if (CEB && WEB && !(RESETMODE == "SYNC" && RSTB)) begin
                    if (address_b[0]) memory[row_b][8:0]  <= data_b[8:0];
                    if (address_b[1]) memory[row_b][17:9] <= data_b[17:9];
                end
            end
        end
    endgenerate

endmodule
