// Four-state run with planted driver faults

`timescale 1ns/1ps

module fourstate_fault_tb;

    fourstate_tb bench ();

    // Hold the transmit domain in reset for the whole run
    initial begin
        force bench.dut.tx_reset_request = 1'b1;
    end

    // Raise CKE of channel 0 briefly during the global reset
    initial begin
        #1000.0;
        $display("fourstate: fault, channel 0 CKE register high at %0.3f ns", $realtime);
        force bench.dut.g_channel[0].channel_unit.controller.cke = 1'b1;
        #40.0;
        release bench.dut.g_channel[0].channel_unit.controller.cke;
    end

    // Make the RAS# register of channel 1 unknown once its window is open
    initial begin
        wait (bench.sdram_window === 1'b1);
        #200.0;
        $display("fourstate: fault, channel 1 RAS# register unknown at %0.3f ns", $realtime);
        force bench.dut.g_channel[1].channel_unit.controller.ras_n = 1'bx;
        #40.0;
        release bench.dut.g_channel[1].channel_unit.controller.ras_n;
    end

    // Make the TX_CTL source of port 2 unknown
    initial begin
        #50000.0;
        $display("fourstate: fault, port 2 transmit enable unknown at %0.3f ns", $realtime);
        force bench.dut.g_port[2].mac.engine.transmitter.out_enable = 1'bx;
        #40.0;
        release bench.dut.g_port[2].mac.engine.transmitter.out_enable;
    end

    // Turn the HD drivers on outside a read
    initial begin
        #60000.0;
        $display("fourstate: fault, HD enabled outside a read at %0.3f ns", $realtime);
        force bench.dut.host.bus.g_output_registers.data_tristate = '0;
        #40.0;
        release bench.dut.host.bus.g_output_registers.data_tristate;
    end

    // Make the MDC register unknown
    initial begin
        #70000.0;
        $display("fourstate: fault, MDC register unknown at %0.3f ns", $realtime);
        force bench.dut.host.bus.management.mdc = 1'bx;
        #40.0;
        release bench.dut.host.bus.management.mdc;
    end

endmodule
