// Host port tests, included in the testbench module

    // Reset values of every register
    task automatic test_reset_values();
        begin_test("reset_values");
        port_link_up = 4'b0101;
        port_open    = 4'b0011;
        tx_ready     = 1'b1;
        host.idle(8);
        expect_register(REG_ID, 32'hCA7A_0100, "ID");
        expect_register(REG_CONTROL, 32'd0, "CONTROL");
        expect_register(REG_STATUS, 32'h0117_0351, "STATUS");
        expect_register(REG_IRQ_ENABLE, 32'd0, "IRQ_ENABLE");
        expect_register(REG_HOST_ERROR, 32'd0, "HOST_ERROR");
        expect_register(REG_MDIO, 32'd0, "MDIO");
        expect_register(REG_REGION_TABLE_BASE, 32'd0, "REGION_TABLE_BASE");
        expect_register(REG_UDP_PORT, 32'd4792, "UDP_PORT");
        for (int word = 0; word < 16; word++)
            expect_register(REG_PORT + 12'(4 * word), 32'd0, "port address");
        for (int word = 0; word < 8; word++)
            expect_register(REG_QPC_STAGE + 12'(4 * word), 32'd0, "QPC_STAGE");
        for (int word = 0; word < 4; word++)
            expect_register(REG_COMMAND + 12'(4 * word), 32'd0, "COMMAND");
        expect_register(REG_COMMAND_FREE, 32'd128, "COMMAND_FREE");
        for (int word = 0; word < 4; word++)
            expect_register(REG_COMPLETION + 12'(4 * word), 32'd0, "COMPLETION");
        expect_register(REG_COMPLETION_COUNT, 32'd0, "COMPLETION_COUNT");
        expect_register(REG_EVENT, 32'd0, "EVENT0");
        expect_register(REG_EVENT + 12'd4, 32'd0, "EVENT1");
        expect_register(REG_EVENT_COUNT, 32'd0, "EVENT_COUNT");
        for (int word = 0; word < 64; word++)
            expect_register(REG_STATISTICS + 12'(4 * word), 32'd0, "STATISTICS");
        expect_register(12'h500, 32'd0, "past the window");
        expect_register(12'hFFC, 32'd0, "past the window");
        check(udp_port == 16'd4792 && region_table_base == '0 && port_mac == '0 && port_ipv4 == '0,
              "settings outputs not at reset values");
        check(!phy_reset && host_irq_n, "PHY reset or interrupt asserted after reset");
        end_test("reset_values");
    endtask

    // Every read-write register, byte lanes, the window and the status inputs
    task automatic test_registers();
        logic [31:0] value;
        logic [31:0] stage_masks [8] = '{32'h0000_FF73, 32'h00FF_FFFF, 32'h00FF_FFFF, 32'hFFFF_FFFF,
                                         32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h00FF_FFFF, 32'h0000_0007};
        begin_test("registers");

        host.register_write(REG_REGION_TABLE_BASE, 32'hFFFF_FFFF);
        expect_register(REG_REGION_TABLE_BASE, 32'h0FFF_FFC0, "REGION_TABLE_BASE");
        check(region_table_base == 22'h3F_FFFF, "region_table_base output");
        host.register_write(REG_REGION_TABLE_BASE, 32'h0123_4567);
        expect_register(REG_REGION_TABLE_BASE, 32'h0123_4540, "REGION_TABLE_BASE");

        host.register_write(REG_UDP_PORT, 32'hABCD_1234);
        expect_register(REG_UDP_PORT, 32'h0000_1234, "UDP_PORT");
        check(udp_port == 16'h1234, "udp_port output");

        for (int port = 0; port < 4; port++) begin
            logic [47:0] mac;
            logic [31:0] ip;
            mac = {16'(port + 2), 32'($urandom)};
            ip  = $urandom;
            host.register_write(REG_PORT + 12'(16 * port), mac[31:0]);
            host.register_write(REG_PORT + 12'(16 * port + 4), {16'hFFFF, mac[47:32]});
            host.register_write(REG_PORT + 12'(16 * port + 8), ip);
            host.register_write(REG_PORT + 12'(16 * port + 12), 32'hFFFF_FFFF);
            expect_register(REG_PORT + 12'(16 * port), mac[31:0], "MAC_LOW");
            expect_register(REG_PORT + 12'(16 * port + 4), {16'd0, mac[47:32]}, "MAC_HIGH");
            expect_register(REG_PORT + 12'(16 * port + 8), ip, "IPV4");
            expect_register(REG_PORT + 12'(16 * port + 12), 32'd0, "reserved");
            check(port_mac[port] == mac && port_ipv4[port] == ip, $sformatf("port %0d address outputs", port));
        end

        for (int word = 0; word < 8; word++) begin
            host.register_write(REG_QPC_STAGE + 12'(4 * word), 32'hFFFF_FFFF);
            expect_register(REG_QPC_STAGE + 12'(4 * word), stage_masks[word], "QPC_STAGE");
            host.register_write(REG_QPC_STAGE + 12'(4 * word), 32'h0);
        end

        host.register_write(REG_IRQ_ENABLE, 32'hFFFF_FFF8);
        expect_register(REG_IRQ_ENABLE, 32'd0, "IRQ_ENABLE");
        host.register_write(REG_IRQ_ENABLE, 32'h0000_0005);
        expect_register(REG_IRQ_ENABLE, 32'd5, "IRQ_ENABLE");
        host.register_write(REG_IRQ_ENABLE, 32'h0);

        // A write with a lane disabled changes nothing and is flagged
        host.register_write(REG_UDP_PORT, 32'h0000_5555, 4'b1110);
        expect_register(REG_UDP_PORT, 32'h0000_1234, "UDP_PORT after a partial write");
        host.register_write(REG_IRQ_ENABLE, 32'h7, 4'b0111);
        expect_register(REG_IRQ_ENABLE, 32'd0, "IRQ_ENABLE after a partial write");
        expect_register(REG_HOST_ERROR, 32'h0000_0004, "HOST_ERROR lanes bit");
        host.register_write(REG_HOST_ERROR, 32'h0000_0004);
        expect_register(REG_HOST_ERROR, 32'd0, "HOST_ERROR after clearing");

        // Past the window and write-only words
        host.register_write(12'h500, 32'hFFFF_FFFF);
        host.register_write(12'hA04, 32'hFFFF_FFFF);
        expect_register(12'h500, 32'd0, "past the window");
        host.register_write(REG_COMMAND, 32'hDEAD_BEEF);
        expect_register(REG_COMMAND, 32'd0, "COMMAND0 reads as zero");

        // CONTROL pulses and the PHY reset level
        port_reset_pulses = 0;
        channel_reset_pulses = 0;
        tx_reset_pulses = 0;
        host.register_write(REG_CONTROL, 32'h0115_0A00);
        host.idle(4);
        check(port_reset_pulses == 1 && channel_reset_pulses == 1 && tx_reset_pulses == 1,
              $sformatf("CONTROL pulses seen %0d %0d %0d", port_reset_pulses, channel_reset_pulses, tx_reset_pulses));
        check(phy_reset, "PHY reset not held");
        expect_register(REG_CONTROL, 32'h0100_0000, "CONTROL");
        host.register_write(REG_CONTROL, 32'h0);
        check(!phy_reset, "PHY reset not released");

        // STATUS follows its inputs
        port_link_up = 4'b1010;
        port_open = 4'b1100;
        tx_ready = 1'b0;
        channel_ready = 3'b101;
        host.idle(6);
        expect_register(REG_STATUS, 32'h0105_0CA1, "STATUS");
        channel_ready = 3'b111;
        tx_ready = 1'b1;
        end_test("registers");
    endtask

    // Statistics window and snapshot, with the MAC crossings fast, slow and never answering
    task automatic test_statistics();
        int          earlier;
        int          start;
        int          latest;
        int          settings [4] = '{1, 6, 10, -1};
        logic [25:0] crossed;
        logic [31:0] value;
        logic [31:0] first [64];
        begin_test("statistics");
        foreach (settings[setting]) begin
            busy_cycles = settings[setting];
            earlier = snapshots;
            start = core_cycle;
            host.register_write(REG_SNAPSHOT, 32'h1);
            host.idle(70);
            check(snapshots == earlier + 1, "no snapshot request");
            crossed = crossed_cycle;
            latest = 0;

            // Check the source and the age of every counter
            for (int index = 0; index < 64; index++) begin
                host.register_read(REG_STATISTICS + 12'(4 * index), value);
                first[index] = value;
                if (value[31:26] != 6'(index))
                    check(1'b0, $sformatf("statistics word %0d holds counter %0d", index, value[31:26]));
                else if (crossing_counter(value[29:26]))
                    check(value[25:0] == crossed, $sformatf("counter %0d copied from cycle %0d, crossing ended in %0d",
                                                            index, value[25:0], crossed));
                else begin
                    check(int'(value[25:0]) >= start && int'(value[25:0]) - start <= 93,
                          $sformatf("counter %0d copied %0d cycles after the write, busy %0d", index,
                                    int'(value[25:0]) - start, busy_cycles));
                    if (int'(value[25:0]) - start > latest)
                        latest = int'(value[25:0]) - start;
                end
            end
            $display("%t   longest copy %0d core periods after the write, crossing busy %0d", $realtime, latest,
                     busy_cycles);

            // Check that the snapshot holds still
            host.idle(20);
            for (int index = 0; index < 64; index++)
                expect_register(REG_STATISTICS + 12'(4 * index), first[index], "statistics held");
        end
        busy_cycles = 6;
        earlier = snapshots;
        host.register_write(REG_SNAPSHOT, 32'h0);
        host.idle(70);
        check(snapshots == earlier, "snapshot taken without bit 0");
        end_test("statistics");
    endtask

    // Random word traffic against a model of the SDRAM
    task automatic sdram_traffic(input int operations, input string name);
        logic [31:0] expected [logic [27:0]];
        logic [27:0] pool [24];
        begin_test(name);
        host.idle(100);
        for (int index = 0; index < 24; index++)
            pool[index] = {2'(index % 3), (index < 12) ? 20'(index * 5) : 20'($urandom), 4'($urandom), 2'b00};
        for (int operation = 0; operation < operations; operation++) begin
            logic [27:0] address;
            address = pool[$urandom_range(23)] ^ {22'd0, 4'($urandom), 2'b00};
            if ($urandom_range(1)) begin
                logic [31:0] value;
                logic [3:0]  lanes_n;
                logic [31:0] old;
                value   = $urandom;
                lanes_n = ($urandom_range(3) == 0) ? 4'($urandom) : 4'h0;
                old     = expected.exists(address) ? expected[address] : sdram_peek(address);
                host.sdram_write(address, value, lanes_n);
                expected[address] = (old & ~lane_mask(lanes_n)) | (value & lane_mask(lanes_n));
            end else begin
                logic [31:0] value;
                host.sdram_read(address, value);
                if (!expected.exists(address))
                    expected[address] = sdram_peek(address);
                check(value === expected[address],
                      $sformatf("SDRAM read %h returned %h, expected %h", address, value, expected[address]));
            end
        end
        host.idle(200);
        foreach (expected[address])
            check(sdram_peek(address) === expected[address],
                  $sformatf("SDRAM word %h holds %h, expected %h", address, sdram_peek(address), expected[address]));
        check(g_channel[0].model.wrong_channel + g_channel[1].model.wrong_channel
              + g_channel[2].model.wrong_channel == 0, "a chunk went to the wrong channel");
        end_test(name);
    endtask

    // Posted writes to one chunk become one chunk write
    task automatic test_merging();
        int earlier;
        logic [31:0] value;
        begin_test("write_merging");

        earlier = channel_writes();
        for (int word = 0; word < 16; word++)
            host.sdram_write(28'h012_3440 + 28'(4 * word), 32'h1000_0000 + 32'(word));
        host.idle(100);
        check(channel_writes() == earlier + 1, $sformatf("16 words of one chunk took %0d chunk writes",
                                                         channel_writes() - earlier));
        check(g_channel[channel_of(28'h012_3440)].model.write_mask_log[$] == 64'hFFFF_FFFF_FFFF_FFFF,
              "merged chunk mask not full");
        for (int word = 0; word < 16; word++)
            check(sdram_peek(28'h012_3440 + 28'(4 * word)) == 32'h1000_0000 + 32'(word), "merged data");

        // Alternating chunks cost one chunk write each
        earlier = channel_writes();
        for (int index = 0; index < 8; index++)
            host.sdram_write((index % 2 == 0) ? 28'h020_0000 : 28'h020_0040, 32'(index));
        host.idle(100);
        check(channel_writes() == earlier + 8, $sformatf("alternating writes took %0d chunk writes",
                                                         channel_writes() - earlier));

        // A lone write leaves after the idle timeout, with only its own lanes
        earlier = channel_writes();
        host.sdram_write(28'h030_0008, 32'hAABB_CCDD, 4'b1010);
        host.idle(30);
        check(channel_writes() == earlier + 1, "lone write not flushed by the timeout");
        check(g_channel[channel_of(28'h030_0008)].model.write_mask_log[$] == 64'h0000_0000_0000_0500,
              $sformatf("partial mask %h", g_channel[channel_of(28'h030_0008)].model.write_mask_log[$]));

        // A read of the open chunk sees the posted write
        host.sdram_write(28'h040_0010, 32'h5A5A_0001);
        host.sdram_read(28'h040_0010, value);
        check(value == 32'h5A5A_0001, $sformatf("read after write returned %h", value));
        end_test("write_merging");
    endtask

    // A command waits for every earlier posted write
    task automatic test_fence();
        logic [31:0] count;
        completion_t entry;
        logic present;
        int open_before;
        begin_test("fence");
        open_before = writes_open_at_command;
        hold_channels(1'b1, 1'b0);
        for (int index = 0; index < 12; index++)
            host.sdram_write(28'h050_0000 + 28'(index * 64) + 28'(4 * index), 32'hF00D_0000 + 32'(index));
        host.command_push({8'h11, 16'd0, COMMAND_NOP}, 32'd0, 32'd0);
        host.register_write(REG_QPC_STAGE, 32'h0000_0001);
        host.command_push({8'h12, 6'd0, 10'h155, COMMAND_QP_WRITE}, 32'd0, 32'd0);
        host.idle(1500);
        host.register_read(REG_COMPLETION_COUNT, count);
        check(count == 0, $sformatf("%0d commands completed before their writes were acknowledged", count));
        check(qp_writes == 0, "QP_WRITE left before the writes were acknowledged");
        hold_channels(1'b0, 1'b0);
        host.idle(600);
        host.register_read(REG_COMPLETION_COUNT, count);
        check(count == 2, $sformatf("%0d completions after the acknowledgments", count));
        host.completion_pop(entry, present);
        check(present && entry.word0 == 32'h0011_0001, $sformatf("NOP completion %h", entry.word0));
        host.completion_pop(entry, present);
        check(present && entry.word0 == 32'h0012_0001 && entry.word1 == 32'h155,
              $sformatf("QP_WRITE completion %h %h", entry.word0, entry.word1));
        check(writes_open_at_command == open_before, "a command was issued with host writes unacknowledged");
        qp_writes = 0;
        end_test("fence");
    endtask

    task automatic wait_completion(output completion_t entry);
        logic present;
        logic [31:0] count;
        count = 0;
        for (int attempt = 0; attempt < 400 && count == 0; attempt++)
            host.register_read(REG_COMPLETION_COUNT, count);
        host.completion_pop(entry, present);
        check(present, "no completion arrived");
    endtask

    // Context commands
    task automatic test_qp_commands();
        completion_t entry;
        logic [31:0] value;
        begin_test("qp_commands");
        qp_writes = 0;
        host.register_write(REG_QPC_STAGE + 12'd0, 32'h0000_A531);
        host.register_write(REG_QPC_STAGE + 12'd4, 32'h0012_3456);
        host.register_write(REG_QPC_STAGE + 12'd8, 32'h00AB_CDEF);
        host.register_write(REG_QPC_STAGE + 12'd12, 32'hC0A8_0102);
        host.register_write(REG_QPC_STAGE + 12'd16, 32'h3344_5566);
        host.register_write(REG_QPC_STAGE + 12'd20, 32'h12B7_1122);
        host.command_push({8'h33, 6'd0, 10'h2A5, COMMAND_QP_WRITE}, 32'd0, 32'd0);
        wait_completion(entry);
        check(entry.word0 == 32'h0033_0001 && entry.word1 == 32'h2A5 && entry.word2 == 0 && entry.word3 == 0,
              $sformatf("QP_WRITE completion %h %h %h %h", entry.word0, entry.word1, entry.word2, entry.word3));
        check(qp_writes == 1 && last_qp_written == 10'h2A5, $sformatf("QP_WRITE reached %h", last_qp_written));
        check(last_qp_config.state == 2'd1 && last_qp_config.read_credit == 3'd3 && last_qp_config.pd == 8'hA5
              && last_qp_config.expected_psn == 24'h12_3456 && last_qp_config.remote_qpn == 24'hAB_CDEF
              && last_qp_config.remote_ip == 32'hC0A8_0102 && last_qp_config.remote_mac == 48'h1122_3344_5566
              && last_qp_config.remote_udp_port == 16'h12B7, "QP_WRITE context fields");

        // Arguments that are refused change nothing
        host.register_write(REG_QPC_STAGE + 12'd0, 32'h0000_0003);
        host.command_push({8'h34, 6'd0, 10'h001, COMMAND_QP_WRITE}, 32'd0, 32'd0);
        wait_completion(entry);
        check(entry.word0 == 32'h0034_0201 && entry.word1 == 32'h001, $sformatf("bad state completion %h", entry.word0));
        host.register_write(REG_QPC_STAGE + 12'd0, 32'h0000_0051);
        host.command_push({8'h35, 6'd0, 10'h002, COMMAND_QP_WRITE}, 32'd0, 32'd0);
        wait_completion(entry);
        check(entry.word0 == 32'h0035_0201, $sformatf("bad credit completion %h", entry.word0));
        check(qp_writes == 1, "a refused QP_WRITE reached a port");

        // QP_READ fills all eight staging words
        host.command_push({8'h36, 6'd0, 10'h1B3, COMMAND_QP_READ}, 32'd0, 32'd0);
        wait_completion(entry);
        check(entry.word0 == 32'h0036_0001 && entry.word1 == 32'h1B3, $sformatf("QP_READ completion %h", entry.word0));
        expect_register(REG_QPC_STAGE + 12'd0, 32'h0000_5C31, "QP_READ word 0");
        expect_register(REG_QPC_STAGE + 12'd4, {8'd0, 14'h2AB, 10'h1B3}, "QP_READ word 1");
        expect_register(REG_QPC_STAGE + 12'd8, 32'h0000_0123 + 32'h1B3, "QP_READ word 2");
        expect_register(REG_QPC_STAGE + 12'd12, 32'h0A00_01B3, "QP_READ word 3");
        expect_register(REG_QPC_STAGE + 12'd16, 32'hDEAD_01B3, "QP_READ word 4");
        expect_register(REG_QPC_STAGE + 12'd20, {16'd4792, 16'h0200}, "QP_READ word 5");
        expect_register(REG_QPC_STAGE + 12'd24, 32'h00AB_C1B3, "QP_READ word 6");
        expect_register(REG_QPC_STAGE + 12'd28, 32'h0000_0002, "QP_READ word 7");

        // Unknown opcode and NOP
        host.command_push({8'h37, 16'h0FFF, 8'h7E}, 32'd0, 32'd0);
        wait_completion(entry);
        check(entry.word0 == 32'h0037_0101 && entry.word1 == 0, $sformatf("unknown opcode completion %h", entry.word0));
        host.command_push({8'h38, 16'd0, COMMAND_NOP}, 32'd0, 32'd0);
        wait_completion(entry);
        check(entry.word0 == 32'h0038_0001, $sformatf("NOP completion %h", entry.word0));
        host.register_read(REG_COMMAND_FREE, value);
        check(value == 128, $sformatf("COMMAND_FREE %0d after the queue drained", value));
        end_test("qp_commands");
    endtask

    // Invalidation handshake
    task automatic test_invalidate();
        completion_t entry;
        logic [31:0] count;
        begin_test("invalidate");
        invalidations = 0;
        overlapping_invalidations = 0;
        invalidate_delay = 600;
        host.command_push({8'h44, 4'd0, 12'h123, COMMAND_INVALIDATE}, 32'd5, 32'd10);
        host.idle(150);
        host.register_read(REG_COMPLETION_COUNT, count);
        check(invalidations == 1 && count == 0, "INVALIDATE completed before the directory answered");
        check(last_region == 12'h123 && last_first_page == 16'd5 && last_page_count == 17'd10,
              "INVALIDATE fields");
        wait_completion(entry);
        check(entry.word0 == 32'h0044_0001 && entry.word1 == 32'h123, $sformatf("INVALIDATE completion %h", entry.word0));

        host.command_push({8'h45, 4'd0, 12'h001, COMMAND_INVALIDATE}, 32'h0000_FFFF, 32'd2);
        wait_completion(entry);
        check(entry.word0 == 32'h0045_0201 && invalidations == 1, "an out-of-range INVALIDATE was issued");
        host.command_push({8'h46, 4'd0, 12'h002, COMMAND_INVALIDATE}, 32'h0000_FFFF, 32'd1);
        wait_completion(entry);
        check(entry.word0 == 32'h0046_0001 && invalidations == 2, "INVALIDATE of the last page refused");

        // Back to back, the second waits for the first
        invalidate_delay = 300;
        host.command_push({8'h47, 4'd0, 12'h010, COMMAND_INVALIDATE}, 32'd0, 32'd0);
        host.command_push({8'h48, 4'd0, 12'h011, COMMAND_INVALIDATE}, 32'd0, 32'd0);
        wait_completion(entry);
        check(entry.word0 == 32'h0047_0001, "first of two invalidations");
        wait_completion(entry);
        check(entry.word0 == 32'h0048_0001, "second of two invalidations");
        check(overlapping_invalidations == 0, "two invalidations overlapped");
        invalidate_delay = 200;
        end_test("invalidate");
    endtask

    // Completion queue filled to its depth by four ports, none lost
    task automatic test_completion_full();
        logic [31:0] count;
        int received [4];
        completion_t entry;
        logic present;
        begin_test("completion_full");
        for (int port = 0; port < 4; port++) begin
            received[port] = 0;
            for (int index = 0; index < 150; index++) begin
                completion_t item;
                item.word0 = {8'd0, 8'(port), 8'd0, COMPLETION_WRITE_NOTIFY};
                item.word1 = 32'(port * 256 + index % 256);
                item.word2 = {8'(port), 24'(index)};
                item.word3 = 32'(index * 3 + port);
                notify_queue[port].push_back(item);
            end
        end
        host.idle(700);
        host.register_read(REG_COMPLETION_COUNT, count);
        check(count == 512, $sformatf("queue holds %0d, expected 512", count));
        check(notify_queue[0].size() + notify_queue[1].size() + notify_queue[2].size()
              + notify_queue[3].size() == 600 - 512, "entries taken beyond the depth");
        check(!notify_space, "space reported with a full queue");

        // A command now waits for room, then completes in turn
        host.command_push({8'h5A, 16'd0, COMMAND_NOP}, 32'd0, 32'd0);
        for (int index = 0; index < 601; index++) begin
            host.completion_pop(entry, present);
            if (!present) begin
                host.idle(20);
                index--;
                continue;
            end
            if (entry.word0[7:0] == COMPLETION_COMMAND) begin
                check(entry.word0 == 32'h005A_0001, "command completion");
                continue;
            end
            begin
                int port;
                port = int'(entry.word0[23:16]);
                check(port < 4 && entry.word2 == {8'(port), 24'(received[port])}
                      && entry.word3 == 32'(received[port] * 3 + port)
                      && entry.word1 == 32'(port * 256 + received[port] % 256),
                      $sformatf("port %0d entry %0d out of order or changed", port, received[port]));
                if (port < 4)
                    received[port]++;
            end
        end
        for (int port = 0; port < 4; port++)
            check(received[port] == 150, $sformatf("port %0d delivered %0d of 150", port, received[port]));
        host.register_read(REG_COMPLETION_COUNT, count);
        check(count == 0, "queue not empty at the end");
        end_test("completion_full");
    endtask

    // Event queue holds every queue-pair error, other events keep the reserve
    task automatic test_event_full();
        logic [31:0] count;
        logic [31:0] value;
        int received [8];
        event_t entry;
        logic present;
        begin_test("event_full");
        for (int source = 0; source < 4; source++)
            for (int index = 0; index < 272; index++) begin
                event_t item;
                item.word0 = {16'd0, SYN_NAK_ACCESS, EVENT_QP_ERROR};
                item.word1 = 32'(source * 256 + index % 256);
                event_queue[source].push_back(item);
            end
        host.idle(1100);
        host.register_read(REG_EVENT_COUNT, count);
        check(count == 1088, $sformatf("event queue holds %0d after 1,088 QP errors", count));

        // One more QP error waits, a channel error is dropped and flagged
        begin
            event_t item;
            item.word0 = {16'd0, SYN_NAK_OPERATE, EVENT_QP_ERROR};
            item.word1 = 32'h3FF;
            event_queue[3].push_back(item);
            item.word0 = {16'd0, 8'h01, EVENT_CHANNEL_ERROR};
            item.word1 = 32'd2;
            event_queue[6].push_back(item);
        end
        host.idle(40);
        check(event_queue[3].size() == 1, "a QP error was taken into a full queue");
        check(event_queue[6].size() == 0, "a channel error was held instead of dropped");
        host.register_read(REG_HOST_ERROR, value);
        check(value[ERROR_EVENT_DROPPED], "dropped event not flagged");
        host.register_write(REG_HOST_ERROR, 32'h1F);

        // Drain and check the order of each source
        for (int source = 0; source < 8; source++)
            received[source] = 0;
        for (int index = 0; index < 1089; index++) begin
            host.event_pop(entry, present);
            if (!present) begin
                host.idle(10);
                index--;
                continue;
            end
            begin
                int source;
                source = int'(entry.word1[9:8]);
                if (entry.word1 == 32'h3FF && entry.word0[15:8] == SYN_NAK_OPERATE) begin
                    check(received[3] == 272, "late QP error overtook earlier ones");
                end else begin
                    check(entry.word0 == {16'd0, SYN_NAK_ACCESS, EVENT_QP_ERROR}
                          && entry.word1[7:0] == 8'(received[source] % 256),
                          $sformatf("source %0d event %0d out of order or changed", source, received[source]));
                    received[source]++;
                end
            end
            // Once there is room, a channel error is kept however many QP errors are queued
            if (index == 64 || index == 65) begin
                event_t item;
                item.word0 = {16'd0, 8'h01, EVENT_CHANNEL_ERROR};
                item.word1 = 32'(index);
                event_queue[5].push_back(item);
                host.idle(30);
                host.register_read(REG_EVENT_COUNT, count);
                check(count == 1025, $sformatf("event count %0d after pop %0d", count, index));
            end
        end
        host.register_read(REG_EVENT_COUNT, count);
        check(count == 2, $sformatf("%0d events left, expected the two kept channel errors", count));
        for (int index = 64; index < 66; index++) begin
            host.event_pop(entry, present);
            check(present && entry.word0[7:0] == EVENT_CHANNEL_ERROR && entry.word1 == 32'(index),
                  $sformatf("channel error %0d kept beside 1,024 QP errors", index));
        end
        host.register_read(REG_EVENT_COUNT, count);
        check(count == 0, "event queue not empty at the end");
        end_test("event_full");
    endtask

    // Post channel errors spread over the three channel sources
    task automatic post_channel_errors(input int total, input int first);
        for (int index = first; index < first + total; index++) begin
            event_t item;
            item.word0 = {16'd0, 8'h01, EVENT_CHANNEL_ERROR};
            item.word1 = 32'(index % 3);
            event_queue[4 + index % 3].push_back(item);
        end
    endtask

    function automatic int events_waiting(input int first_source, input int last_source);
        int total = 0;
        for (int source = first_source; source <= last_source; source++)
            total += event_queue[source].size();
        return total;
    endfunction

    // Pop until the queue reads empty, and count the entries of each type
    task automatic pop_all_events(output int qp_errors, output int channel_events, output int others,
                                  output bit [1023:0] qp_seen, output int qp_repeated);
        logic [31:0] count;
        event_t      entry;
        logic        present;
        qp_errors      = 0;
        channel_events = 0;
        others         = 0;
        qp_seen        = '0;
        qp_repeated    = 0;
        host.register_read(REG_EVENT_COUNT, count);
        while (count != 0) begin
            for (int index = 0; index < int'(count); index++) begin
                host.event_pop(entry, present);
                if (!present)
                    break;
                if (entry.word0[7:0] == EVENT_QP_ERROR) begin
                    qp_errors++;
                    if (qp_seen[entry.word1[9:0]])
                        qp_repeated++;
                    qp_seen[entry.word1[9:0]] = 1'b1;
                end else if (entry.word0[7:0] == EVENT_CHANNEL_ERROR) begin
                    channel_events++;
                end else begin
                    others++;
                end
            end
            host.idle(10);
            host.register_read(REG_EVENT_COUNT, count);
        end
    endtask

    // At most 64 events other than queue-pair errors are queued, and a further one is dropped and
    // flagged in HOST_ERROR bit 3
    task automatic test_event_other_cap();
        logic [31:0] count;
        logic [31:0] value;
        int          qp_errors;
        int          channel_events;
        int          others;
        bit [1023:0] qp_seen;
        int          qp_repeated;
        event_t      entry;
        logic        present;
        begin_test("event_other_cap");
        host.register_write(REG_HOST_ERROR, 32'h1F);
        expect_register(REG_EVENT_COUNT, 32'd0, "EVENT_COUNT before the channel errors");

        // 66 channel errors with none popped
        post_channel_errors(66, 0);
        host.idle(300);
        check(events_waiting(4, 6) == 0, $sformatf("%0d channel errors neither queued nor dropped",
                                                   events_waiting(4, 6)));
        host.register_read(REG_EVENT_COUNT, count);
        check(count == 64, $sformatf("EVENT_COUNT %0d after 66 channel errors with none popped, expected 64", count));
        host.register_read(REG_HOST_ERROR, value);
        check(value[ERROR_EVENT_DROPPED], $sformatf("HOST_ERROR %h after 66 channel errors, bit 3 not set", value));
        host.register_write(REG_HOST_ERROR, 32'h1F);

        // Room for one more after a pop, and only one
        host.event_pop(entry, present);
        check(present && entry.word0[7:0] == EVENT_CHANNEL_ERROR, "head entry is not a channel error");
        post_channel_errors(2, 66);
        host.idle(60);
        host.register_read(REG_EVENT_COUNT, count);
        check(count == 64, $sformatf("EVENT_COUNT %0d after a pop and two more channel errors, expected 64", count));
        host.register_read(REG_HOST_ERROR, value);
        check(value[ERROR_EVENT_DROPPED], $sformatf("HOST_ERROR %h after a channel error found 64 queued", value));
        host.register_write(REG_HOST_ERROR, 32'h1F);

        pop_all_events(qp_errors, channel_events, others, qp_seen, qp_repeated);
        check(channel_events == 64 && qp_errors == 0 && others == 0,
              $sformatf("popped %0d channel errors after the first, expected 64, and %0d other entries",
                        channel_events, qp_errors + others));
        end_test("event_other_cap");
    endtask

    // Other events cannot take the entries of queue-pair errors. With 70 channel errors posted
    // and none popped, all 1,024 queue-pair errors of a loss of every port enter the queue without
    // waiting for the host.
    task automatic test_event_qp_room();
        logic [31:0] count;
        logic [31:0] value;
        int          qp_errors;
        int          channel_events;
        int          others;
        bit [1023:0] qp_seen;
        int          qp_repeated;
        int          waited;
        logic [31:0] queued;
        begin_test("event_qp_room");
        host.register_write(REG_HOST_ERROR, 32'h1F);
        expect_register(REG_EVENT_COUNT, 32'd0, "EVENT_COUNT before the channel errors");
        post_channel_errors(70, 0);
        host.idle(300);
        host.register_read(REG_EVENT_COUNT, queued);
        $display("%t   %0d entries queued after 70 channel errors", $realtime, queued);

        // One error for every queue pair of the four ports
        for (int qp = 0; qp < 256; qp++)
            for (int port = 0; port < 4; port++) begin
                event_t item;
                item.word0 = {16'd0, SYN_NAK_ACCESS, EVENT_QP_ERROR};
                item.word1 = 32'(port * 256 + qp);
                event_queue[port].push_back(item);
            end

        // Wait for the queue-pair errors, without popping, up to the 100 us of a loss sequence
        waited = 0;
        while (events_waiting(0, 3) != 0 && waited < 6600) begin
            host.idle(100);
            waited += 100;
        end
        check(events_waiting(0, 3) == 0,
              $sformatf("%0d of 1,024 queue-pair errors still wait to enter the queue %0d periods later, behind %0d other events and with none popped",
                        events_waiting(0, 3), waited, queued));
        host.register_read(REG_EVENT_COUNT, count);
        check(count == 1088, $sformatf("EVENT_COUNT %0d with 1,024 queue-pair errors posted, expected 1,088", count));
        host.register_read(REG_HOST_ERROR, value);
        check(value[ERROR_EVENT_DROPPED], $sformatf("HOST_ERROR %h after 70 channel errors, bit 3 not set", value));
        host.register_write(REG_HOST_ERROR, 32'h1F);

        // Every queue pair once, and 64 channel errors
        pop_all_events(qp_errors, channel_events, others, qp_seen, qp_repeated);
        check(qp_errors == 1024 && qp_seen == '1 && qp_repeated == 0,
              $sformatf("popped %0d queue-pair errors for %0d queue pairs", qp_errors, $countones(qp_seen)));
        check(channel_events == 64 && others == 0,
              $sformatf("popped %0d channel errors, expected 64, and %0d other entries", channel_events, others));
        end_test("event_qp_room");
    endtask

    // Interrupt follows the enabled conditions
    task automatic test_interrupt();
        logic seen;
        completion_t entry;
        logic present;
        begin_test("interrupt");
        host.register_write(REG_IRQ_ENABLE, 32'd0);
        host.command_push({8'h61, 16'd0, COMMAND_NOP}, 32'd0, 32'd0);
        host.wait_interrupt(300, seen);
        check(!seen, "interrupt while disabled");
        host.register_write(REG_IRQ_ENABLE, 32'd1);
        host.wait_interrupt(20, seen);
        check(seen, "no interrupt for a pending completion");
        host.completion_pop(entry, present);
        host.idle(8);
        check(host_irq_n === 1'b1, "interrupt held after the last completion was popped");

        begin
            event_t item;
            item.word0 = {16'd0, 8'h00, EVENT_PORT_UP};
            item.word1 = 32'd1;
            event_queue[0].push_back(item);
        end
        host.wait_interrupt(300, seen);
        check(!seen, "event interrupt while disabled");
        host.register_write(REG_IRQ_ENABLE, 32'd2);
        host.wait_interrupt(20, seen);
        check(seen, "no interrupt for a pending event");
        host.register_write(REG_IRQ_ENABLE, 32'd0);
        begin
            event_t entry_event;
            host.event_pop(entry_event, present);
            check(present && entry_event.word0 == 32'h0000_0003 && entry_event.word1 == 32'd1, "port up event");
        end

        host.register_write(REG_IRQ_ENABLE, 32'd4);
        host.register_write(REG_UDP_PORT, 32'd1, 4'b1000);
        host.wait_interrupt(20, seen);
        check(seen, "no interrupt for HOST_ERROR");
        host.register_write(REG_HOST_ERROR, 32'h1F);
        host.idle(4);
        check(host_irq_n === 1'b1, "interrupt held after HOST_ERROR was cleared");
        host.register_write(REG_IRQ_ENABLE, 32'd0);
        end_test("interrupt");
    endtask

    // HRST_n during an outstanding SDRAM read, then a register read at once
    task automatic release_reads_later(input int periods);
        fork
            begin
                host.idle(periods);
                hold_channels(1'b0, 1'b0);
            end
        join_none
    endtask

    task automatic test_host_reset();
        logic [31:0] value;
        logic [31:0] stale;
        begin_test("host_reset");
        host.register_write(REG_UDP_PORT, 32'h0000_7777);
        host.sdram_write(28'h060_0100, 32'h5717_E000);
        host.sdram_write(28'h060_0104, 32'h1234_5678);
        host.idle(80);

        // The host resets while its read waits, and reads a register in the first cycle after
        hold_channels(1'b0, 1'b1);
        fork
            host.sdram_read(28'h060_0100, stale);
        join_none
        host.idle(60);
        host_rst_n = 1'b0;
        host.bus_reset();
        host.idle(3);
        release_reads_later(200);
        host_rst_n = 1'b1;
        @(negedge host_rst);
        host.register_read(REG_UDP_PORT, value);
        check(value == 32'h0000_7777, $sformatf("first read after HRST_n returned %h", value));
        check(host.last_periods > 100, "first read after HRST_n did not wait for the earlier read");
        host.register_read(REG_ID, value);
        check(value == 32'hCA7A_0100, $sformatf("ID after HRST_n returned %h", value));
        host.sdram_read(28'h060_0104, value);
        check(value == 32'h1234_5678, $sformatf("SDRAM read after HRST_n returned %h", value));

        // Again with a host register read first, then a posted write, both in the first cycles
        hold_channels(1'b0, 1'b1);
        fork
            host.sdram_read(28'h060_0100, stale);
        join_none
        host.idle(40);
        host_rst_n = 1'b0;
        host.bus_reset();
        release_reads_later(200);
        host_rst_n = 1'b1;
        @(negedge host_rst);
        host.register_read(REG_ID, value);
        check(value == 32'hCA7A_0100 && host.last_periods == 4, "ID not served at once after HRST_n");
        host.sdram_write(28'h060_0108, 32'hC0FF_EE00);
        host.register_read(REG_UDP_PORT, value);
        check(value == 32'h0000_7777, $sformatf("register read after the second HRST_n returned %h", value));
        host.sdram_read(28'h060_0108, value);
        check(value == 32'hC0FF_EE00, "write posted after HRST_n lost");

        // A write posted just earlier HRST_n still takes effect
        host.sdram_write(28'h060_0140, 32'hFACE_0001);
        host_rst_n = 1'b0;
        host.idle(4);
        host_rst_n = 1'b1;
        @(negedge host_rst);
        host.sdram_read(28'h060_0140, value);
        check(value == 32'hFACE_0001, "write posted before HRST_n lost");
        host.register_write(REG_UDP_PORT, 32'd4792);
        end_test("host_reset");
    endtask

    // A posted SDRAM write cut by HRST_n at each point of the periods after its first edge. The
    // write may or may not take effect, so the word must hold its old value or the written one.
    task automatic test_host_reset_cut_write();
        logic [27:0] address;
        logic [31:0] old_value;
        logic [31:0] new_value;
        logic [31:0] value;
        real         period;
        real         offset;
        int          steps;
        int          written;
        int          kept;
        logic [31:0] stored;
        int          zero_bytes;
        begin_test("host_reset_cut_write");
        written = 0;
        kept    = 0;
        steps   = 22;
        for (int step = 0; step < steps; step++) begin
            period = 2.0 * host_half;

            // Ten points in the period after the first edge, then four in each of the next three
            offset = (step < 10) ? period * (step + 0.5) / 10.0 : period * (1.0 + (step - 10 + 0.5) / 4.0);
            address   = 28'h300_0008 + 28'(64 * step);
            old_value = 32'h4545_4545 + 32'(step * 32'h0101_0101);
            new_value = 32'hA1B2_C3D4 ^ {4{8'(step)}};
            prepare_word(address, old_value);

            // Take HRST_n low at the offset from the edge that samples the cycle, for three periods
            fork
                host.sdram_write(address, new_value);
                begin
                    wait (host_cs_n === 1'b0);
                    @(posedge host_clk);
                    #(offset);
                    host_rst_n = 1'b0;
                    fork
                        host.bus_reset();
                        #(3.0 * period);
                    join
                    host_rst_n = 1'b1;
                end
            join
            @(negedge host_rst);

            // Read the word back through the bus once the port is ready again
            host.sdram_read(address, value);
            stored = sdram_peek(address);
            zero_bytes = 0;
            for (int lane = 0; lane < 4; lane++)
                if (stored[8*lane +: 8] == 8'd0)
                    zero_bytes++;
            check((value === old_value || value === new_value) && stored === value,
                  $sformatf("HRST_n low %0.1f ns after the first edge of a posted write: %h reads %h and holds %h with %0d zero bytes, written %h over %h",
                            offset, address, value, stored, zero_bytes, new_value, old_value));
            if (value === new_value)
                written++;
            else if (value === old_value)
                kept++;
        end
        $display("%t   %0d cut writes took effect and %0d did not", $realtime, written, kept);
        host.register_write(REG_HOST_ERROR, 32'h1F);
        end_test("host_reset_cut_write");
    endtask

    // Cycles begun during a reset and held past its end
    int unsigned host_edges = 0;

    always @(posedge host_clk)
        host_edges++;

    // Run one cycle that starts in reset, and count the HCLK edges from the release to the cycle end
    task automatic cycle_across_reset(input bit global, input logic write, input logic [27:0] address,
                                      input logic [31:0] data, output logic [31:0] read_data,
                                      output int unsigned edges);
        int unsigned released;
        @(negedge host_clk);
        if (global)
            global_reset = 1'b1;
        else
            host_rst_n = 1'b0;
        host.idle(4);
        fork
            host.bus_cycle(write, address, data, 4'h0, read_data);
            begin
                host.idle(6);
                @(negedge host_clk);
                if (global)
                    global_reset = 1'b0;
                else
                    host_rst_n = 1'b1;
                released = host_edges;
            end
        join
        edges = host_edges - released;
    endtask

    // The bus takes a held cycle as one that starts on the fourth edge after the release, so it ends on the eighth
    task automatic test_reset_held_cycle();
        logic [31:0] value;
        int unsigned edges;
        int          pulses;
        int          earlier;
        begin_test("reset_held_cycle");

        // Read ID across HRST_n
        cycle_across_reset(1'b0, 1'b0, BASE | 28'(REG_ID), 32'd0, value, edges);
        check(value == 32'hCA7A_0100, $sformatf("ID held across HRST_n returned %h", value));
        check(edges == 8, $sformatf("ID read held across HRST_n ended %0d edges after the release", edges));

        // Write CONTROL across HRST_n, which must give one pulse
        pulses = tx_reset_pulses;
        cycle_across_reset(1'b0, 1'b1, BASE | 28'(REG_CONTROL), 32'h0010_0000, value, edges);
        host.idle(4);
        check(tx_reset_pulses == pulses + 1, $sformatf("CONTROL write held across HRST_n gave %0d pulses",
                                                       tx_reset_pulses - pulses));
        check(edges == 8, $sformatf("CONTROL write held across HRST_n ended %0d edges after the release", edges));

        // Post an SDRAM write across HRST_n, held until the link is back
        earlier = channel_writes();
        cycle_across_reset(1'b0, 1'b1, 28'h090_0040, 32'h4E1D_0001, value, edges);
        check(edges > 8, $sformatf("SDRAM write held across HRST_n ended %0d edges after the release", edges));
        host.idle(60);
        check(channel_writes() == earlier + 1, $sformatf("SDRAM write held across HRST_n took %0d chunk writes",
                                                         channel_writes() - earlier));
        check(sdram_peek(28'h090_0040) == 32'h4E1D_0001,
              $sformatf("SDRAM write held across HRST_n stored %h", sdram_peek(28'h090_0040)));

        // Read a core register across the global reset, refused while the core is down
        core_ready = 1'b0;
        cycle_across_reset(1'b1, 1'b0, BASE | 28'(REG_UDP_PORT), 32'd0, value, edges);
        check(value == 32'hFFFF_FFFF, $sformatf("core read held across the global reset returned %h", value));
        check(edges == 8, $sformatf("core read held across the global reset ended %0d edges after the release",
                                    edges));
        repeat (20) @(posedge clk_core);
        core_ready = 1'b1;
        expect_host_error(32'h0000_0001, "HOST_ERROR after a refusal held across the global reset");
        expect_register(REG_UDP_PORT, 32'd4792, "UDP_PORT after the global reset");
        end_test("reset_held_cycle");
    endtask

    // CORE_RESET: refused accesses while the core is down, host registers still served
    task automatic test_core_reset();
        logic [31:0] value;
        begin_test("core_reset");
        sweep_cycles = 800;
        host.register_write(REG_UDP_PORT, 32'h0000_2222);
        host.sdram_write(28'h070_0000, 32'h0BAD_F00D);
        host.register_write(REG_CONTROL, 32'h0000_0001);
        host.idle(12);
        host.register_read(REG_UDP_PORT, value);
        check(value == 32'hFFFF_FFFF && host.last_periods == 4, $sformatf("core read during reset %h in %0d periods",
                                                                            value, host.last_periods));
        host.sdram_write(28'h070_0004, 32'h1111_1111);
        check(host.last_periods == 4, "refused write held the bus");
        host.register_read(REG_HOST_ERROR, value);
        check(value[ERROR_CORE_NOT_READY], "refusal not flagged");
        host.register_read(REG_ID, value);
        check(value == 32'hCA7A_0100, "ID not served during core reset");
        host.register_read(REG_STATUS, value);
        check(!value[0], "STATUS shows the core ready during its reset");
        host.register_write(REG_HOST_ERROR, 32'h1F);

        // Wait for ready, then access at once
        value = 0;
        while (!value[0])
            host.register_read(REG_STATUS, value);
        host.register_read(REG_UDP_PORT, value);
        check(value == 32'd4792, $sformatf("UDP_PORT after core reset %h", value));
        host.sdram_read(28'h070_0004, value);
        check(value == 32'd0, "write refused during core reset reached the SDRAM");
        host.sdram_write(28'h070_0008, 32'h600D_600D);
        host.sdram_read(28'h070_0008, value);
        check(value == 32'h600D_600D, "SDRAM access after core reset");
        expect_register(REG_COMMAND_FREE, 32'd128, "COMMAND_FREE after core reset");
        for (int word = 0; word < 64; word += 9)
            expect_register(REG_STATISTICS + 12'(4 * word), 32'd0, "STATISTICS after core reset");
        sweep_cycles = 400;
        end_test("core_reset");
    endtask

    // Cycle lengths
    task automatic test_latency();
        logic [31:0] value;
        int longest;
        realtime start;
        begin_test("latency");
        host.register_read(REG_ID, value);
        check(host.last_periods == 4, $sformatf("host register read took %0d periods", host.last_periods));
        host.register_write(REG_IRQ_ENABLE, 32'd0);
        check(host.last_periods == 4, $sformatf("host register write took %0d periods", host.last_periods));
        host.register_write(REG_UDP_PORT, 32'd4792);
        check(host.last_periods == 4, $sformatf("posted write took %0d periods", host.last_periods));
        longest = 0;
        for (int index = 0; index < 40; index++) begin
            host.idle($urandom_range(5));
            host.register_read(REG_UDP_PORT, value);
            if (host.last_periods > longest)
                longest = host.last_periods;
        end
        check(longest <= 24, $sformatf("core register read took %0d periods", longest));
        $display("%t   longest core register read %0d periods", $realtime, longest);

        // Back-to-back posted writes start every five periods
        start = $realtime;
        for (int index = 0; index < 8; index++)
            host.register_write(REG_QPC_STAGE + 12'd4, 32'(index));
        check(($realtime - start) < 5.2 * 8 * 2 * host_half + 4 * host_half,
              $sformatf("eight posted writes took %0.1f ns", $realtime - start));
        end_test("latency");
    endtask

    // Clock drift across a wide range while traffic runs
    task automatic test_clock_drift();
        drift_step = 0.0004;
        host_half = 7.2;
        sdram_traffic(300, "clock_drift_fast");
        host_half = 8.1;
        sdram_traffic(300, "clock_drift_slow");
        host_half = 7.576;
        drift_step = 0.00002;
        drift = 0.0;
    endtask

    // Management frames
    task automatic test_mdio();
        logic [31:0] value;
        begin_test("mdio");
        mdio_bits = 0;
        host.register_write(REG_MDIO, {5'd0, 1'b1, 5'd5, 5'h11, 16'hBEEF});
        host.register_read(REG_MDIO, value);
        check(value[31], "MDIO not busy after a write");
        while (value[31])
            host.register_read(REG_MDIO, value);
        check(mdio_bits == 64, $sformatf("write frame had %0d MDC periods", mdio_bits));
        check(mdio_frame == {32'hFFFF_FFFF, 2'b01, 2'b01, 5'd5, 5'h11, 2'b10, 16'hBEEF},
              $sformatf("write frame %h", mdio_frame));
        check(mdc_period > 28 * 2 * host_half * 0.98 && mdc_period < 28 * 2 * host_half * 1.02,
              $sformatf("MDC period %0.1f ns", mdc_period));

        mdio_bits = 0;
        host.register_write(REG_MDIO, {5'd0, 1'b0, 5'd7, 5'h02, 16'h0000});
        value = 32'h8000_0000;
        while (value[31])
            host.register_read(REG_MDIO, value);
        check(value == {16'd0, phy_answer}, $sformatf("read frame returned %h", value));
        check(mdio_frame[63:18] == {32'hFFFF_FFFF, 2'b01, 2'b10, 5'd7, 5'h02}, "read frame header");
        end_test("mdio");
    endtask

    // CONTROL waits until earlier posted writes have reached their channels
    task automatic test_control_order();
        int earlier;
        int seen;
        begin_test("control_order");
        set_channels(2, 40, 15);
        earlier = channel_writes();
        for (int index = 0; index < 6; index++)
            host.sdram_write(28'h080_0000 + 28'(index * 64), 32'(index));
        seen = -1;
        fork
            begin
                @(posedge tx_reset_request);
                seen = channel_writes() - earlier;
            end
        join_none
        host.register_write(REG_CONTROL, 32'h0010_0000);
        host.idle(4);
        check(seen == 6, $sformatf("CONTROL acted with %0d of 6 writes issued", seen));
        set_channels(2, 40, 70);
        end_test("control_order");
    endtask

    // The decode stage's channel function against the shared one
    task automatic test_channel_map();
        begin_test("channel_map");
        for (int index = 0; index < 200000; index++) begin
            logic [27:0] address;
            address = {2'($urandom_range(2)), 26'($urandom)};
            check(channel_tree(address[27:2]) == channel_of(address),
                  $sformatf("channel of %h is %0d, expected %0d", address, channel_tree(address[27:2]),
                            channel_of(address)));
        end
        end_test("channel_map");
    endtask

    // SDRAM read left running while its channel changes
    logic [31:0] background_value;
    int unsigned background_periods;
    bit          background_done = 1'b0;

    task automatic start_sdram_read(input logic [27:0] address);
        background_done = 1'b0;
        fork
            begin
                host.sdram_read(address, background_value);
                background_periods = host.last_periods;
                background_done    = 1'b1;
            end
        join_none
    endtask

    // Give up a cycle that never ends, so that the next test starts on a quiet bus
    task automatic finish_sdram_read(output logic [31:0] value, output int unsigned periods);
        for (int period = 0; period < 800 && !background_done; period++)
            host.idle(1);
        if (!background_done) begin
            check(1'b0, "SDRAM read cycle not ended after 800 periods");
            host.bus_reset();
            wait (background_done);
        end
        value   = background_value;
        periods = background_periods;
    endtask

    task automatic wait_channel_taken(input int channel, input int count, output bit seen);
        seen = 1'b0;
        for (int cycle = 0; cycle < 3000 && !seen; cycle++) begin
            @(posedge clk_core);
            seen = (channel_taken(channel) >= count);
        end
    endtask

    // Read HOST_ERROR once the flag has crossed, then clear it
    task automatic expect_host_error(input logic [31:0] expected, input string name);
        host.idle(4);
        expect_register(REG_HOST_ERROR, expected, name);
        host.register_write(REG_HOST_ERROR, 32'h1F);
        expect_register(REG_HOST_ERROR, 32'd0, "HOST_ERROR after clearing");
    endtask

    // Store a word through the bus and see it in the SDRAM
    task automatic prepare_word(input logic [27:0] address, input logic [31:0] value);
        logic [31:0] read_back;
        host.register_write(REG_HOST_ERROR, 32'h1F);
        host.sdram_write(address, value);
        host.sdram_read(address, read_back);
        check(read_back === value && sdram_peek(address) === value,
              $sformatf("setup word at %h read %h", address, read_back));
        expect_register(REG_HOST_ERROR, 32'd0, "HOST_ERROR before the channel reset");
    endtask

    // Serve the first access after the channel is ready again
    task automatic expect_served(input logic [27:0] address, input logic [31:0] expected, input string name);
        logic [31:0] value;
        host.sdram_read(address, value);
        check(value === expected, $sformatf("%s: read %h returned %h, expected %h", name, address, value, expected));
        host.idle(4);
        expect_register(REG_HOST_ERROR, 32'd0, $sformatf("HOST_ERROR after %s", name));
    endtask

    // SDRAM read of a channel in reset
    task automatic test_channel_not_ready_read();
        logic [27:0] address;
        logic [27:0] neighbour;
        logic [31:0] value;
        int          channel;
        int          taken;
        begin_test("channel_not_ready_read");
        address   = 28'h0B0_0040;
        neighbour = address + 28'h40;
        channel   = int'(channel_of(address));
        prepare_word(address, 32'h5EED_0001);
        prepare_word(neighbour, 32'h5EED_0002);

        set_channel_down(channel, 1'b1);
        host.idle(2);
        taken = channel_taken(channel);
        host.sdram_read(address, value);
        check(value === 32'hFFFF_FFFF, $sformatf("read of a channel in reset returned %h", value));
        check(host.last_periods <= 660, $sformatf("refused read took %0d periods", host.last_periods));
        check(channel_taken(channel) == taken, "refused read reached its channel");
        expect_host_error(32'h0000_0002, "HOST_ERROR after a read of a channel in reset");

        // Check that another channel is still served
        check(channel_of(neighbour) != channel_of(address), "neighbour chunk on the same channel");
        expect_served(neighbour, 32'h5EED_0002, "read of a ready channel");

        set_channel_down(channel, 1'b0);
        expect_served(address, 32'h5EED_0001, "first read after the channel reset");
        end_test("channel_not_ready_read");
    endtask

    // SDRAM write to a channel in reset, posted and then discarded
    task automatic test_channel_not_ready_write();
        logic [27:0] address;
        int          channel;
        int          taken;
        begin_test("channel_not_ready_write");
        address = 28'h0B0_1084;
        channel = int'(channel_of(address));
        prepare_word(address, 32'h0000_1111);

        set_channel_down(channel, 1'b1);
        host.idle(2);
        taken = channel_taken(channel);
        host.sdram_write(address, 32'h2222_2222);
        check(host.last_periods == 4, $sformatf("write to a channel in reset took %0d periods", host.last_periods));

        // Wait past the merge timeout, which sends the chunk to its channel
        host.idle(100);
        check(channel_taken(channel) == taken, "refused write reached its channel");
        check(sdram_peek(address) === 32'h0000_1111, "refused write changed the SDRAM");
        expect_host_error(32'h0000_0002, "HOST_ERROR after a write to a channel in reset");

        set_channel_down(channel, 1'b0);
        expect_served(address, 32'h0000_1111, "first read after the channel reset");
        host.sdram_write(address, 32'h3333_3333);
        expect_served(address, 32'h3333_3333, "write after the channel reset");
        end_test("channel_not_ready_write");
    endtask

    // SDRAM read presented to its channel and not yet taken when the channel resets. The port keeps
    // offering it, and the channel takes it and answers with an error.
    task automatic test_channel_down_read_waiting();
        logic [27:0] address;
        logic [31:0] value;
        int unsigned periods;
        int          channel;
        int          taken;
        int          errors_before;
        bit          presented;
        begin_test("channel_down_read_waiting");
        address = 28'h0B0_2108;
        channel = int'(channel_of(address));
        prepare_word(address, 32'h0DD5_0003);

        // Keep the request waiting at the channel
        set_channel_service(channel, 0, 1'b0, 1'b0);
        taken = channel_taken(channel);
        errors_before = channel_errors(channel);
        start_sdram_read(address);
        presented = 1'b0;
        for (int cycle = 0; cycle < 3000 && !presented; cycle++) begin
            @(posedge clk_core);
            presented = channel_request_valid[channel];
        end
        check(presented, "read never presented to its channel");
        repeat (20) @(posedge clk_core);
        check(!background_done && channel_taken(channel) == taken, "read not waiting at its channel");

        set_channel_down(channel, 1'b1);
        finish_sdram_read(value, periods);
        check(value === 32'hFFFF_FFFF, $sformatf("read waiting at a channel reset returned %h", value));
        check(periods <= 660, $sformatf("read waiting at a channel reset took %0d periods", periods));
        check(channel_taken(channel) == taken + 1 && channel_errors(channel) == errors_before + 1,
              "read waiting at a channel reset not taken and failed by the channel");
        check(channel_withdrawn() == 0, $sformatf("%0d requests withdrawn", channel_withdrawn()));
        expect_host_error(32'h0000_0002, "HOST_ERROR after a read waiting at a channel reset");

        set_channel_service(channel, 70, 1'b0, 1'b0);
        set_channel_down(channel, 1'b0);
        expect_served(address, 32'h0DD5_0003, "first read after the channel reset");
        end_test("channel_down_read_waiting");
    endtask

    // SDRAM read taken by its channel and not yet answered when the channel resets
    task automatic test_channel_down_read_outstanding();
        logic [27:0] address;
        logic [31:0] value;
        int unsigned periods;
        int          channel;
        int          taken;
        int          errors_before;
        bit          seen;
        begin_test("channel_down_read_outstanding");
        address = 28'h0B0_318C;
        channel = int'(channel_of(address));
        prepare_word(address, 32'h0DD5_0004);

        // Hold the answer in the channel
        set_channel_service(channel, 70, 1'b1, 1'b0);
        taken = channel_taken(channel);
        errors_before = channel_errors(channel);
        start_sdram_read(address);
        wait_channel_taken(channel, taken + 1, seen);
        check(seen, "read never taken by its channel");
        repeat (20) @(posedge clk_core);
        check(!background_done, "held read answered");

        set_channel_down(channel, 1'b1);
        finish_sdram_read(value, periods);
        check(value === 32'hFFFF_FFFF, $sformatf("outstanding read returned %h after a channel reset", value));
        check(periods <= 660, $sformatf("outstanding read took %0d periods", periods));
        check(channel_errors(channel) == errors_before + 1,
              $sformatf("channel returned %0d errors", channel_errors(channel) - errors_before));
        expect_host_error(32'h0000_0002, "HOST_ERROR after a read outstanding at a channel reset");

        set_channel_service(channel, 70, 1'b0, 1'b0);
        set_channel_down(channel, 1'b0);
        expect_served(address, 32'h0DD5_0004, "first read after the channel reset");
        end_test("channel_down_read_outstanding");
    endtask

    // Posted write taken by its channel and not yet acknowledged when the channel resets
    task automatic test_channel_down_write();
        logic [27:0] address;
        completion_t entry;
        int          channel;
        int          taken;
        int          errors_before;
        bit          seen;
        begin_test("channel_down_write");
        address = 28'h0B0_4210;
        channel = int'(channel_of(address));
        prepare_word(address, 32'h0DD5_0005);

        set_channel_service(channel, 70, 1'b0, 1'b1);
        taken = channel_taken(channel);
        errors_before = channel_errors(channel);
        host.sdram_write(address, 32'h0DD5_0006);
        wait_channel_taken(channel, taken + 1, seen);
        check(seen, "write never taken by its channel");

        // Let the eight beats go out, so that the channel and not the port ends the write
        repeat (60) @(posedge clk_core);
        set_channel_down(channel, 1'b1);
        host.idle(20);
        check(channel_errors(channel) == errors_before + 1, "channel did not return the write as an error");
        expect_host_error(32'h0000_0002, "HOST_ERROR after a write outstanding at a channel reset");

        // Check that the failed write does not hold the command fence
        host.command_push({8'h71, 16'd0, COMMAND_NOP}, 32'd0, 32'd0);
        wait_completion(entry);
        check(entry.word0 == 32'h0071_0001, $sformatf("NOP completion %h after a failed write", entry.word0));

        set_channel_service(channel, 70, 1'b0, 1'b0);
        set_channel_down(channel, 1'b0);
        host.sdram_write(address, 32'h0DD5_0007);
        expect_served(address, 32'h0DD5_0007, "first write after the channel reset");
        end_test("channel_down_write");
    endtask

    // SDRAM reads cut short by a channel reset after some good beats
    task automatic test_channel_cut_read();
        logic [27:0] early;
        logic [27:0] late;
        logic [31:0] value;
        int          channel;
        int          errors_before;
        begin_test("channel_cut_read");
        early   = 28'h0B0_5204;
        late    = 28'h0B0_523C;
        channel = int'(channel_of(early));
        prepare_word(early, 32'h0DD5_0008);
        prepare_word(late, 32'h0DD5_0009);

        // Cut after the beat that holds the word
        errors_before = channel_errors(channel);
        set_channel_cut(channel, 1, 3);
        host.sdram_read(early, value);
        check(value === 32'hFFFF_FFFF, $sformatf("read cut after the beat of its word returned %h", value));
        check(channel_errors(channel) == errors_before + 1, "channel did not cut the read");
        expect_host_error(32'h0000_0002, "HOST_ERROR after a read cut after its word");

        // Cut before the beat that holds the word
        set_channel_cut(channel, 1, 1);
        host.sdram_read(late, value);
        check(value === 32'hFFFF_FFFF, $sformatf("read cut before the beat of its word returned %h", value));
        check(channel_errors(channel) == errors_before + 2, "channel did not cut the second read");
        expect_host_error(32'h0000_0002, "HOST_ERROR after a read cut before its word");

        // Cut in the last beat, then read again at once
        set_channel_cut(channel, 1, 7);
        host.sdram_read(early, value);
        check(value === 32'hFFFF_FFFF, $sformatf("read cut in its last beat returned %h", value));
        host.sdram_read(late, value);
        check(value === 32'h0DD5_0009, $sformatf("read after a cut read returned %h", value));
        expect_host_error(32'h0000_0002, "HOST_ERROR after a read cut in its last beat");

        expect_served(early, 32'h0DD5_0008, "first read after the cut reads");
        expect_served(late, 32'h0DD5_0009, "second read after the cut reads");
        end_test("channel_cut_read");
    endtask

    // Reset a channel as the fabric does: ready falls first, the core side fails requests a few
    // cycles later, and ready returns after the initialization
    task automatic set_model_down(input int channel, input bit down);
        @(negedge clk_core);
        case (channel)
            0:       g_channel[0].model.down = down;
            1:       g_channel[1].model.down = down;
            default: g_channel[2].model.down = down;
        endcase
    endtask

    task automatic pulse_channel_reset(input int channel, input int delay);
        repeat (delay) @(posedge clk_core);
        @(negedge clk_core);
        channel_ready[channel] = 1'b0;
        repeat (4) @(posedge clk_core);
        set_model_down(channel, 1'b1);
        repeat (30) @(posedge clk_core);
        set_model_down(channel, 1'b0);
        repeat (6) @(posedge clk_core);
        @(negedge clk_core);
        channel_ready[channel] = 1'b1;
    endtask

    // Read HOST_ERROR, clear it, and give back whether bit 1 was set
    task automatic take_sdram_error(output bit failed);
        logic [31:0] value;
        host.idle(4);
        host.register_read(REG_HOST_ERROR, value);
        check((value & ~32'h2) == 32'd0, $sformatf("HOST_ERROR read %h", value));
        failed = value[1];
        host.register_write(REG_HOST_ERROR, 32'h1F);
    endtask

    // One host write and one host read with a channel reset raised at every offset across them.
    // Each access is answered once, either served or refused with HOST_ERROR bit 1, and no request
    // is withdrawn or left without its beats.
    task automatic test_channel_reset_offsets();
        logic [27:0] address;
        logic [31:0] value;
        logic [31:0] stored;
        completion_t entry;
        int          channel;
        int          errors_before;
        int          taken_before;
        int          served_writes;
        int          refused_writes;
        int          served_reads;
        int          refused_reads;
        bit          failed;
        begin_test("channel_reset_offsets");
        address = 28'h0B0_6318;
        channel = int'(channel_of(address));
        served_writes = 0;
        refused_writes = 0;
        served_reads = 0;
        refused_reads = 0;

        for (int offset = 0; offset < 72; offset++) begin
            // Write across the merge timeout and the chunk flush
            prepare_word(address, 32'h0FF5_0000 + offset);
            errors_before = channel_errors(channel);
            taken_before = channel_taken(channel);
            fork
                host.sdram_write(address, 32'h5E7_0000 + offset);
                pulse_channel_reset(channel, offset);
            join
            check(host.last_periods == 4, $sformatf("offset %0d: write took %0d periods", offset, host.last_periods));
            host.idle(60);
            take_sdram_error(failed);
            stored = sdram_peek(address);
            check(stored === (failed ? 32'h0FF5_0000 + offset : 32'h5E7_0000 + offset),
                  $sformatf("offset %0d: SDRAM holds %h after a write with HOST_ERROR bit 1 %0d", offset, stored, failed));
            check(channel_errors(channel) - errors_before == int'(failed && channel_taken(channel) != taken_before),
                  $sformatf("offset %0d: %0d channel errors for one write", offset, channel_errors(channel) - errors_before));
            if (failed)
                refused_writes++;
            else
                served_writes++;

            // Read with the reset in the same place
            errors_before = channel_errors(channel);
            fork
                host.sdram_read(address, value);
                pulse_channel_reset(channel, offset);
            join
            check(host.last_periods <= 660, $sformatf("offset %0d: read took %0d periods", offset, host.last_periods));
            take_sdram_error(failed);
            check(value === (failed ? 32'hFFFF_FFFF : sdram_peek(address)),
                  $sformatf("offset %0d: read returned %h with HOST_ERROR bit 1 %0d", offset, value, failed));
            if (failed)
                refused_reads++;
            else
                served_reads++;
            check(channel_withdrawn() == 0, $sformatf("offset %0d: %0d requests withdrawn", offset, channel_withdrawn()));
            check(channel_beats_owed() == 0, $sformatf("offset %0d: a failed write still owes %0d beats", offset,
                                                       channel_beats_owed()));
        end

        // Every write has been answered, so the fence lets a command through
        host.command_push({8'h72, 16'd0, COMMAND_NOP}, 32'd0, 32'd0);
        wait_completion(entry);
        check(entry.word0 == 32'h0072_0001, $sformatf("NOP completion %h after the offsets", entry.word0));
        check(served_writes != 0 && refused_writes != 0 && served_reads != 0 && refused_reads != 0,
              $sformatf("offsets gave %0d served and %0d refused writes, %0d served and %0d refused reads",
                        served_writes, refused_writes, served_reads, refused_reads));
        $display("%t   %0d served and %0d refused writes, %0d served and %0d refused reads", $realtime,
                 served_writes, refused_writes, served_reads, refused_reads);
        expect_served(address, sdram_peek(address), "read after the offsets");
        end_test("channel_reset_offsets");
    endtask

    task automatic run_tests(input string only);
        if (only == "" || only == "channel_map")   test_channel_map();
        if (only == "" || only == "reset_values")  test_reset_values();
        if (only == "" || only == "registers")     test_registers();
        if (only == "" || only == "statistics")    test_statistics();
        if (only == "" || only == "sdram")         sdram_traffic(500, "sdram");
        if (only == "" || only == "write_merging") test_merging();
        if (only == "" || only == "fence")         test_fence();
        if (only == "" || only == "qp_commands")   test_qp_commands();
        if (only == "" || only == "invalidate")    test_invalidate();
        if (only == "" || only == "completion_full") test_completion_full();
        if (only == "" || only == "event_full")    test_event_full();
        if (only == "" || only == "event_other_cap") test_event_other_cap();
        if (only == "" || only == "event_qp_room") test_event_qp_room();
        if (only == "" || only == "interrupt")     test_interrupt();
        if (only == "" || only == "host_reset")    test_host_reset();
        if (only == "" || only == "host_reset_cut_write") test_host_reset_cut_write();
        if (only == "" || only == "reset_held_cycle") test_reset_held_cycle();
        if (only == "" || only == "core_reset")    test_core_reset();
        if (only == "" || only == "latency")       test_latency();
        if (only == "" || only == "clock_drift")   test_clock_drift();
        if (only == "" || only == "mdio")          test_mdio();
        if (only == "" || only == "control_order") test_control_order();
        if (only == "" || only == "channel_not_ready_read")  test_channel_not_ready_read();
        if (only == "" || only == "channel_not_ready_write") test_channel_not_ready_write();
        if (only == "" || only == "channel_down_read_waiting") test_channel_down_read_waiting();
        if (only == "" || only == "channel_down_read_outstanding") test_channel_down_read_outstanding();
        if (only == "" || only == "channel_down_write") test_channel_down_write();
        if (only == "" || only == "channel_cut_read") test_channel_cut_read();
        if (only == "" || only == "channel_reset_offsets") test_channel_reset_offsets();
        if (only == "bus")                         run_bus_tests();
    endtask

    // The bus-facing tests, for the build with the registers in the top level's primitives
    task automatic run_bus_tests();
        test_reset_values();
        test_registers();
        sdram_traffic(200, "sdram");
        test_interrupt();
        test_host_reset();
        test_reset_held_cycle();
        test_core_reset();
        test_latency();
        test_control_order();
    endtask
