// Four-state pin monitors

`timescale 1ns/1ps

// Count every change to an unknown or floating value while the window is open
module known_monitor #(
    parameter int WIDTH = 1
) (
    input  logic             window,
    input  wire  [WIDTH-1:0] value
);
    string name = "pin";
    int    violations = 0;

    task automatic flag();
        violations++;
        if (violations <= 3)
            $display("  %s is %b at %0.3f ns", name, value, $realtime);
    endtask

    // Reduce with XOR, because Icarus 13 gets $isunknown of a concatenation wrong
    always @(value or posedge window)
        if (window === 1'b1 && (^value) === 1'bx)
            flag();
endmodule

// Check that a forwarded clock keeps its period while the window is open
module clock_monitor #(
    parameter real PERIOD = 8.0
) (
    input  logic window,
    input  wire  clock
);
    string   name = "clock";
    int      violations = 0;
    int      edges = 0;
    realtime opened = -1.0;
    realtime last = -1.0;

    always @(posedge window)
        opened = $realtime;

    always @(posedge clock) begin
        if (window === 1'b1) begin
            if (clock !== 1'b1 || (last >= opened && ($realtime - last > PERIOD + 0.002
                                                     || $realtime - last < PERIOD - 0.002))) begin
                violations++;
                if (violations <= 3)
                    $display("  %s edge at %0.3f ns, %0.3f ns after the last", name, $realtime,
                             $realtime - last);
            end
            edges++;
        end
        last = $realtime;
    end

    // Fail a clock that stopped, since a stuck pin raises no edge to check
    function automatic int missing_edges();
        int expected;
        if (opened < 0.0)
            return 1;
        expected = int'(($realtime - opened) / PERIOD) - 1;
        return (edges < expected) ? expected - edges : 0;
    endfunction
endmodule

// Power-up rule of one SDRAM channel, judged at the device's own clock edges
module sdram_power_up_monitor #(
    parameter real WAIT_NS = 100000.0
) (
    input  logic        locked,
    input  wire         clk,
    input  wire         cke,
    input  wire         ras_n,
    input  wire         cas_n,
    input  wire         we_n,
    input  wire  [1:0]  ba,
    input  wire  [12:0] a,
    input  wire  [3:0]  dqm,
    input  wire  [31:0] dq
);
    localparam logic [2:0] LOAD_MODE = 3'b000;
    localparam logic [2:0] REFRESH   = 3'b001;
    localparam logic [2:0] PRECHARGE = 3'b010;
    localparam logic [2:0] NOP       = 3'b111;
    localparam logic [12:0] MODE     = 13'h033;

    // Steps of the initialization
    localparam int WAITING         = 0;
    localparam int PRECHARGED      = 1;
    localparam int REFRESHED_ONCE  = 2;
    localparam int REFRESHED_TWICE = 3;
    localparam int DONE            = 4;

    string      name = "sdram";
    int         violations = 0;
    int         step = WAITING;
    realtime    lock_time = -1.0;
    realtime    first_command = -1.0;
    realtime    done_time = -1.0;
    logic [2:0] command;

    task automatic flag(input string message);
        violations++;
        if (violations <= 3)
            $display("  %s at %0.3f ns: %s", name, $realtime, message);
    endtask

    always @(posedge locked)
        lock_time = $realtime;

    always @(posedge clk) begin
        command = {ras_n, cas_n, we_n};
        if (step != DONE) begin
            if (dq !== 32'hzzzz_zzzz)
                flag($sformatf("DQ is %h during initialization", dq));

            // Take CKE low only before the first command, and a NOP whatever CKE shows
            if (cke === 1'b0 && step != WAITING) begin
                flag("CKE low during initialization");
            end else if (cke !== 1'b0 && command !== NOP) begin
                if (cke !== 1'b1 || (^command) === 1'bx) begin
                    flag($sformatf("CKE %b, command %b", cke, command));
                end else if (step == WAITING) begin
                    first_command = $realtime;
                    if (command != PRECHARGE || a[10] !== 1'b1)
                        flag($sformatf("first command %b is not a precharge of all banks", command));
                    else if (lock_time < 0.0 || $realtime - lock_time < WAIT_NS)
                        flag($sformatf("first command %0.3f ns after PLL lock, %0.1f ns required",
                                       lock_time < 0.0 ? 0.0 : $realtime - lock_time, WAIT_NS));
                    step = PRECHARGED;
                end else if ((step == PRECHARGED || step == REFRESHED_ONCE) && command == REFRESH) begin
                    step++;
                end else if (step == REFRESHED_TWICE && command == LOAD_MODE) begin
                    if (ba !== 2'b00 || a !== MODE)
                        flag($sformatf("mode register written with bank %b, value %h", ba, a));
                    step = DONE;
                    done_time = $realtime;
                end else begin
                    flag($sformatf("command %b in initialization step %0d", command, step));
                end
            end
        end
    end
endmodule
