// Counter without any unit of the adapter
module floorplan_counter (
    input  wire       clk,
    output reg  [7:0] count
);
    always @(posedge clk)
        count <= count + 8'd1;
endmodule
