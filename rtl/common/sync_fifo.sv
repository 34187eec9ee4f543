// Single-clock FIFO

module sync_fifo #(
    parameter int WIDTH      = 64,
    parameter int DEPTH_LOG2 = 4
) (
    input  logic                clk,
    input  logic                rst,
    input  logic                write_valid,
    output logic                write_ready,
    input  logic [WIDTH-1:0]    write_data,
    output logic                read_valid,
    input  logic                read_ready,
    output logic [WIDTH-1:0]    read_data,
    output logic [DEPTH_LOG2:0] level
);

    logic [WIDTH-1:0]      memory [2**DEPTH_LOG2];
    logic [DEPTH_LOG2:0]   write_pointer;
    logic [DEPTH_LOG2:0]   read_pointer;
    logic                  write_fire;
    logic                  read_fire;

    // Full and empty from pointer compares, so neither waits on the level's carry chain
    assign level       = write_pointer - read_pointer;
    assign write_ready = !rst && (write_pointer != {~read_pointer[DEPTH_LOG2], read_pointer[DEPTH_LOG2-1:0]});
    assign read_valid  = !rst && (write_pointer != read_pointer);
    assign write_fire  = write_valid && write_ready;
    assign read_fire   = read_valid && read_ready;
    assign read_data   = memory[read_pointer[DEPTH_LOG2-1:0]];

    always_ff @(posedge clk) begin
        if (write_fire)
            memory[write_pointer[DEPTH_LOG2-1:0]] <= write_data;
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            write_pointer <= '0;
            read_pointer  <= '0;
        end else begin
            if (write_fire)
                write_pointer <= write_pointer + 1'b1;
            if (read_fire)
                read_pointer <= read_pointer + 1'b1;
        end
    end

endmodule
