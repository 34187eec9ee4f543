// Directory tests

        // Look every listed page up once, spread over the ports, and compare the frames
        static task lookup_pages(int region, int first, int count, bit write = 1'b0);
            result_t result;
            for (int page = first; page < first + count; page++) begin
                int byte_offset;
                byte_offset = random_range(0, 4095);
                send(page % 4, make_access(DIR_LOOKUP, region, page * 4096 + byte_offset,
                                           random_range(1, 4096 - byte_offset > 1024 ? 1024 : 4096 - byte_offset),
                                           write));
            end
            for (int page = first; page < first + count; page++) begin
                receive(page % 4, result);
                if (!granted_frame(result, frame_of(region, page)))
                    error($sformatf("region 0x%03h page %0d answered %s frame 0x%04h, expected frame 0x%04h",
                                    region, page, result.response.status.name(), result.response.frame,
                                    frame_of(region, page)));
            end
        endtask

        static task run_traffic(int length);
            for (int port = 0; port < 4; port++)
                traffic[port] = 1'b1;
            cycles(length);
            for (int port = 0; port < 4; port++)
                traffic[port] = 1'b0;
        endtask

        static function bit reserved_in(logic [7:0] set, int way);
            for (int entry = 0; entry < 8; entry++)
                if (dut.sequencer.reserve_valid[entry] && dut.sequencer.reserve_set[entry] == set
                        && int'(dut.sequencer.reserve_way[entry]) == way)
                    return 1'b1;
            return 1'b0;
        endfunction

        static task expect_unanswered(int port, string what);
            if (results[port].size() != 0)
                error($sformatf("port %0d: %s was answered (%s)", port, what,
                                results[port][0].response.status.name()));
        endtask

        static task expect_pending(int done_before, string what);
            if (commands_done != done_before)
                error($sformatf("invalidation completed while %s", what));
        endtask

        static task remap(int region, int page);
            write_page(region, page, 1'b1, fresh_frame());
        endtask

        // Hits and misses
        static task test_hit_miss();
            int region;
            int other;
            int reads_before;
            region = 12'h021;
            other = 12'h0a5;
            power_up();
            setup_region(region, 64);
            setup_region(other, 24, 24 * 4096 - 100, 3'b001);
            publish(region);
            publish(other);

            note("first lookup misses and walks");
            expect_hit(0, make_access(DIR_LOOKUP, region, 3 * 4096 + 100, 200), frame_of(region, 3));
            if (reads_seen(descriptor_chunk(region)) != 1 || reads_seen(list_chunk(region, 0)) != 1)
                error($sformatf("miss read the descriptor %0d and the page list %0d times, expected once each",
                                reads_seen(descriptor_chunk(region)), reads_seen(list_chunk(region, 0))));

            note("pages of the cached group hit without a walk");
            reads_before = reads_total;
            expect_hit(1, make_access(DIR_LOOKUP, region, 3 * 4096 + 4000, 96, 1'b1), frame_of(region, 3));
            expect_hit(2, make_access(DIR_LOOKUP, region, 9 * 4096, 1024), frame_of(region, 9));
            expect_hit(3, make_access(DIR_PREFETCH, region, 15 * 4096 + 4095, 1));
            if (reads_total != reads_before)
                error($sformatf("%0d table reads for hits", reads_total - reads_before));

            note("next group reads only its page list");
            expect_hit(3, make_access(DIR_LOOKUP, region, 20 * 4096 + 8, 64), frame_of(region, 20));
            if (reads_seen(descriptor_chunk(region)) != 1 || reads_seen(list_chunk(region, 1)) != 1)
                error("second group did not reuse the cached descriptor");

            note("every page from every port, twice");
            for (int round = 0; round < 2; round++) begin
                lookup_pages(region, 0, 64, round == 1);
                lookup_pages(other, 0, 23);
            end

            note("prefetch then lookup, random traffic");
            traffic_regions = '{region, other};
            run_traffic(20000);
            drain();
        endtask

        // Access checks, on a miss and on a hit
        static task test_denials();
            int      region;
            int      fresh;
            int      invalid;
            int      empty;
            int      exact;
            access_t access;
            region = 12'h033;
            fresh = 12'h037;
            invalid = 12'h034;
            empty = 12'h035;
            exact = 12'h036;
            power_up();
            setup_region(region, 32, 32'h1_8800, 3'b001);
            write_page(region, 4, 1'b0, fresh_frame());
            write_page(region, 5, 1'b1, FRAME_LIMIT);
            write_page(region, 6, 1'b1, FRAME_LIMIT - 1);
            write_page(region, 7, 1'b1, 16'hffff);
            setup_region(fresh, 32, 32'h1_8800, 3'b001);
            setup_region(invalid, 16);
            write_region(invalid, '{valid: 1'b0, rights: 3'b011, pd: 8'h11, key_tag: 20'h12345, length: 65536,
                                    list_base: LIST_AREA + invalid * 4096});
            setup_region(empty, 16, 0);
            setup_region(exact, 32);
            for (int index = 0; index < 4; index++)
                hold_releases[index] = 1'b1;
            foreach (tracked[known])
                publish(known);

            note("wrong key on a miss, then the right one");
            access = make_access(DIR_LOOKUP, region, 32'h100, 64);
            access.key_tag ^= 20'h00400;
            expect_denial(0, access);
            expect_hit(0, make_access(DIR_LOOKUP, region, 32'h100, 64), frame_of(region, 0));

            note("key, domain and rights on a hit");
            access = make_access(DIR_LOOKUP, region, 32'h2000, 8);
            access.key_tag ^= 20'h80000;
            expect_denial(1, access);
            access = make_access(DIR_LOOKUP, region, 32'h2000, 8);
            access.pd ^= 8'h01;
            expect_denial(1, access);
            expect_denial(2, make_access(DIR_LOOKUP, region, 32'h2000, 8, 1'b1));
            access = make_access(DIR_LOOKUP, region, 32'h2000, 8);
            access.rights = 3'b100;
            expect_denial(2, access);
            access.rights = 3'b101;
            expect_denial(2, access);
            expect_hit(3, make_access(DIR_LOOKUP, region, 32'h2000, 8), frame_of(region, 2));
            access = make_access(DIR_PREFETCH, region, 32'h2000, 8);
            access.key_tag ^= 20'h00001;
            access_once(3, access, results_scratch);
            expect_uses(2);

            note("unmapped page and the frame limit");
            expect_denial(0, make_access(DIR_LOOKUP, region, 4 * 4096, 16));
            expect_denial(1, make_access(DIR_LOOKUP, region, 5 * 4096, 16));
            expect_hit(2, make_access(DIR_LOOKUP, region, 6 * 4096, 16), FRAME_LIMIT - 1);
            expect_denial(3, make_access(DIR_LOOKUP, region, 7 * 4096, 16));

            note("region ending inside its last page, group first reached past the end");
            expect_denial(0, make_access(DIR_LOOKUP, region, 32'h1_8700, 32'h200));
            expect_hit(1, make_access(DIR_LOOKUP, region, 32'h1_8000, 32'h400), frame_of(region, 24));
            expect_hit(1, make_access(DIR_LOOKUP, region, 32'h1_8400, 32'h400), frame_of(region, 24));

            note("past the end on a hit");
            expect_denial(2, make_access(DIR_LOOKUP, region, 32'h1_8401, 32'h400));
            expect_hit(2, make_access(DIR_LOOKUP, region, 32'h1_87ff, 1), frame_of(region, 24));
            expect_denial(3, make_access(DIR_LOOKUP, region, 32'h1_8800, 1));
            expect_denial(3, make_access(DIR_LOOKUP, region, 32'h1_8fff, 1));
            expect_denial(0, make_access(DIR_LOOKUP, region, 32'h1_9000, 4));
            expect_denial(0, make_access(DIR_LOOKUP, region, 32'h1_f000, 64));
            expect_denial(1, make_access(DIR_LOOKUP, region, 32'h2_0000, 64));
            if (reads_seen(list_chunk(region, 2)) != 0)
                error("walk read the page list of a group that lies past the region end");
            access_once(2, make_access(DIR_PREFETCH, region, 32'h1_8800, 1), results_scratch);
            if (results_scratch.response.status == DIR_HIT)
                error("prefetch past the region end answered a hit");

            note("region ending inside its last page, group first reached at the end");
            expect_hit(2, make_access(DIR_LOOKUP, fresh, 32'h1_87ff, 1), frame_of(fresh, 24));
            expect_denial(3, make_access(DIR_LOOKUP, fresh, 32'h1_8800, 1));

            note("invalid region, empty region, region ending on a group boundary");
            expect_denial(0, make_access(DIR_LOOKUP, invalid, 0, 64));
            if (reads_seen(list_chunk(invalid, 0)) != 0)
                error("walk read the page list of an invalid region");
            expect_denial(1, make_access(DIR_LOOKUP, empty, 0, 1));
            expect_hit(2, make_access(DIR_LOOKUP, exact, 32'h1_ffff, 1), frame_of(exact, 31));
            expect_hit(3, make_access(DIR_LOOKUP, exact, 32'h1_fc00, 32'h400), frame_of(exact, 31));
            expect_denial(0, make_access(DIR_LOOKUP, exact, 32'h2_0000, 1));

            note("denials took no count");
            expect_uses(counts.size());
            if (counts.size() != 9)
                error($sformatf("%0d counts held, expected 9", counts.size()));
            drain();
        endtask

        // PREFETCH answers at once and takes no count
        static task test_prefetch_no_count();
            int region;
            int other;
            int done;
            region = 12'h044;
            other = 12'h144;
            power_up();
            setup_region(region, 48);
            setup_region(other, 32);
            publish(region);
            publish(other);

            note("prefetch misses and starts a walk");
            expect_status(0, make_access(DIR_PREFETCH, region, 0, 64), DIR_MISS);
            wait_reads(list_chunk(region, 0), 1);
            cycles(300);
            expect_uses(0);
            expect_status(1, make_access(DIR_PREFETCH, region, 4096, 64), DIR_HIT);
            expect_uses(0);

            note("lookup after the prefetch hits without a walk");
            hold_releases[2] = 1'b1;
            expect_hit(2, make_access(DIR_LOOKUP, region, 4096 + 17, 64), frame_of(region, 1));
            if (reads_total != 2)
                error($sformatf("%0d table reads, expected 2", reads_total));
            expect_uses(1);
            release_now(2);
            hold_releases[2] = 1'b0;
            expect_uses(0);

            note("lookup joins the walk that a prefetch started");
            hold_chunk[list_chunk(region, 1)] = 1'b1;
            expect_status(0, make_access(DIR_PREFETCH, region, 16 * 4096, 64), DIR_MISS);
            wait_reads(list_chunk(region, 1), 1);
            send(1, make_access(DIR_LOOKUP, region, 17 * 4096, 64));
            cycles(500);
            expect_unanswered(1, "lookup behind a held walk");
            if (reads_seen(list_chunk(region, 1)) != 1)
                error("lookup started a second walk of the group instead of sharing the first");
            hold_chunk.delete();
            receive(1, results_scratch);
            if (!granted_frame(results_scratch, frame_of(region, 17)))
                error("lookup that joined the walk was not granted its frame");
            if (reads_seen(list_chunk(region, 1)) != 1)
                error("group walked twice");

            note("prefetch-only traffic never shows a count");
            expect_uses(0);
            expect_no_uses = 1'b1;
            traffic_regions = '{region, other};
            traffic_prefetch_percent = 100;
            for (int port = 0; port < 4; port++)
                traffic[port] = 1'b1;
            cycles(8000);
            remap(region, 3);
            publish(region);
            done = commands_done;
            invalidate(region, 3, 1);
            wait_commands(3000);
            cycles(8000);
            for (int port = 0; port < 4; port++)
                traffic[port] = 1'b0;
            cycles(200);
            expect_no_uses = 1'b0;
            drain();
        endtask

        // Four walk entries stay free for lookups
        static task test_prefetch_walk_limit();
            result_t result;
            power_up();
            for (int index = 0; index < 10; index++) begin
                setup_region(12'h050 + index, 16);
                publish(12'h050 + index);
            end
            for (int index = 0; index < 4; index++) begin
                setup_region(12'h060 + index, 16);
                publish(12'h060 + index);
            end
            hold_everything = 1'b1;

            note("ten prefetches of uncached groups");
            for (int index = 0; index < 10; index++) begin
                expect_status(index % 4, make_access(DIR_PREFETCH, 12'h050 + index, 4096 * index, 64), DIR_MISS);
            end
            cycles(300);
            if (reads_waiting() != 4)
                error($sformatf("%0d walks running for prefetches, expected 4", reads_waiting()));

            note("four lookups still get walks");
            for (int port = 0; port < 4; port++)
                send(port, make_access(DIR_LOOKUP, 12'h060 + port, 4096 * port, 64));
            cycles(300);
            if (reads_waiting() != 8)
                error($sformatf("%0d walks running with four lookups waiting, expected 8", reads_waiting()));
            for (int port = 0; port < 4; port++)
                expect_unanswered(port, "lookup behind a held walk");
            hold_everything = 1'b0;
            for (int port = 0; port < 4; port++) begin
                receive(port, result);
                if (!granted_frame(result, frame_of(12'h060 + port, port)))
                    error($sformatf("port %0d lookup answered %s", port, result.response.status.name()));
            end
            for (int index = 0; index < 10; index++)
                expect_hit(index % 4, make_access(DIR_LOOKUP, 12'h050 + index, 4096 * index, 64),
                           frame_of(12'h050 + index, index));
            drain();
        endtask

        // Random traffic, every count returned
        static task test_release_balance();
            power_up();
            setup_region(12'h011, 64);
            setup_region(12'h111, 32);
            setup_region(12'h0f0, 10, 10 * 4096 - 1000, 3'b001);
            setup_region(12'h0f1, 48, -1, 3'b010);
            setup_region(12'h2f0, 16);
            foreach (tracked[known])
                publish(known);
            traffic_regions = '{12'h011, 12'h111, 12'h0f0, 12'h0f1, 12'h2f0};
            latency_min = 2;
            latency_max = 80;
            request_ready_percent = 70;
            beat_gap_percent = 30;
            for (int port = 0; port < 4; port++) begin
                release_delay_min[port] = 0;
                release_delay_max[port] = 400;
            end
            note("random traffic on four ports");
            for (int step = 0; step < 4; step++) begin
                run_traffic(50000);
                note($sformatf("%0d lookups, %0d releases, %0d counts held", lookups, releases_total, counts.size()));
            end
            drain();
        endtask

        // INVALIDATE waits for the generation it closed, and only for it
        static task test_invalidate_drain();
            int region;
            int big;
            int done;
            region = 12'h0c3;
            big = 12'h0c7;
            power_up();
            setup_region(region, 32);
            setup_region(big, 320);
            publish(region);
            publish(big);
            for (int port = 0; port < 4; port++)
                hold_releases[port] = 1'b1;

            note("four counts on group 0, one on group 1");
            for (int port = 0; port < 4; port++)
                expect_hit(port, make_access(DIR_LOOKUP, region, port * 4096, 64), frame_of(region, port));
            expect_hit(0, make_access(DIR_LOOKUP, region, 20 * 4096, 64), frame_of(region, 20));
            expect_uses(5);

            note("remap page 2 and invalidate it");
            remap(region, 2);
            publish(region);
            done = commands_done;
            invalidate(region, 2, 1);
            cycles(2000);
            expect_pending(done, "four counts of the closed generation were held");

            note("a count taken after the invalidation does not hold it");
            expect_hit(1, make_access(DIR_LOOKUP, region, 5 * 4096, 64), frame_of(region, 5));
            release_now(0, region, 0);
            cycles(500);
            expect_pending(done, "three counts of the closed generation were held");
            release_now(1, region, 1);
            release_now(2, region, 2);
            cycles(500);
            expect_pending(done, "one count of the closed generation was held");
            release_now(3, region, 3);
            wait_commands(2000);
            expect_hit(2, make_access(DIR_LOOKUP, region, 2 * 4096, 64), frame_of(region, 2));
            expect_uses(3);

            note("whole region");
            expect_hit(3, make_access(DIR_LOOKUP, region, 30 * 4096, 64), frame_of(region, 30));
            remap(region, 30);
            publish(region);
            done = commands_done;
            invalidate(region, 0, 0);
            cycles(4000);
            expect_pending(done, "counts on the region were held");
            for (int port = 0; port < 3; port++)
                release_now(port, region);
            cycles(1000);
            expect_pending(done, "a count on the region was held");
            release_now(3, region, 30);
            wait_commands(4000);
            expect_hit(3, make_access(DIR_LOOKUP, region, 30 * 4096, 64), frame_of(region, 30));

            note("range over more than sixteen groups");
            expect_hit(0, make_access(DIR_LOOKUP, big, 300 * 4096, 64), frame_of(big, 300));
            expect_hit(1, make_access(DIR_LOOKUP, big, 4 * 4096, 64), frame_of(big, 4));
            remap(big, 300);
            remap(big, 40);
            publish(big);
            done = commands_done;
            invalidate(big, 10, 300);
            cycles(4000);
            expect_pending(done, "counts on the range were held");
            release_now(0, big, 300);
            cycles(1000);
            expect_pending(done, "a count on group 0, which the range reaches, was held");
            release_now(1, big, 4);
            wait_commands(4000);
            expect_hit(0, make_access(DIR_LOOKUP, big, 300 * 4096, 64), frame_of(big, 300));
            expect_hit(2, make_access(DIR_LOOKUP, big, 40 * 4096, 64), frame_of(big, 40));

            note("range over two groups");
            expect_hit(2, make_access(DIR_LOOKUP, big, 33 * 4096, 64), frame_of(big, 33));
            for (int page = 30; page < 34; page++)
                remap(big, page);
            publish(big);
            done = commands_done;
            invalidate(big, 30, 4);
            cycles(2000);
            expect_pending(done, "counts on the range were held");
            release_now(2, big);
            wait_commands(2000);
            lookup_pages(big, 28, 8);

            note("two invalidations of one slot back to back");
            expect_hit(0, make_access(DIR_LOOKUP, region, 1 * 4096, 64), frame_of(region, 1));
            remap(region, 1);
            publish(region);
            done = commands_done;
            invalidate(region, 1, 1);
            cycles(500);
            expect_hit(1, make_access(DIR_LOOKUP, region, 2 * 4096, 64), frame_of(region, 2));
            remap(region, 2);
            publish(region);
            invalidate(region, 2, 1);
            cycles(1500);
            expect_pending(done, "the first command's count was held");
            release_now(0, region);
            cycles(1500);
            expect_pending(done + 1, "the second command's count was held");
            release_now(1, region);
            wait_commands(3000);
            lookup_pages(region, 0, 4);
            drain();
        endtask

        // Table changes and invalidations under random traffic
        static task test_invalidate_random();
            int regions [5];
            regions = '{12'h0d0, 12'h0d1, 12'h1d0, 12'h0d8, 12'h2d1};
            power_up();
            setup_region(regions[0], 48);
            setup_region(regions[1], 32, 32 * 4096 - 300);
            setup_region(regions[2], 16);
            setup_region(regions[3], 288);
            setup_region(regions[4], 24, -1, 3'b001);
            foreach (regions[index])
                publish(regions[index]);
            traffic_regions = '{regions[0], regions[1], regions[2], regions[3], regions[4]};
            traffic_prefetch_percent = 25;
            for (int port = 0; port < 4; port++) begin
                release_delay_min[port] = 0;
                release_delay_max[port] = 600;
                traffic[port] = 1'b1;
            end
            latency_max = 120;

            for (int step = 0; step < 150; step++) begin
                int      region;
                int      pages;
                int      first;
                int      count;
                int      form;
                region_t descriptor;
                cycles(random_range(300, 3000));
                region = regions[random_range(0, 4)];
                descriptor = region_now(region);
                pages = (descriptor.length + 4095) / 4096;
                form = random_range(0, 5);
                case (form)
                    0: begin
                        first = random_range(0, pages - 1);
                        count = 1;
                    end
                    1: begin
                        first = random_range(0, pages - 1);
                        count = random_range(1, 16 - first % 16);
                    end
                    2: begin
                        first = random_range(0, pages - 1);
                        count = random_range(1, 40);
                    end
                    3: begin
                        first = 0;
                        count = 0;
                    end
                    4: begin
                        first = random_range(0, pages / 2);
                        count = random_range(260, 400);
                    end
                    default: begin
                        first = 0;
                        count = 0;
                        descriptor.key_tag = 20'(random_word());
                        write_region(region, descriptor);
                    end
                endcase
                for (int page = first; page < (count == 0 ? pages : first + count) && page < pages; page++)
                    if (chance(60))
                        write_page(region, page, chance(85), fresh_frame());
                publish(region);
                note($sformatf("invalidate region 0x%03h pages %0d+%0d%s", region, first, count,
                               form == 5 ? string'(" with a new key tag") : string'("")));
                invalidate(region, first, count);
                wait_commands(40000);
            end
            for (int port = 0; port < 4; port++)
                traffic[port] = 1'b0;
            drain();
        endtask

        // R2: a walk in flight when the invalidation starts is stale
        static task test_stale_walk();
            int region;
            int revoked;
            int joined;
            int old_key;
            access_t access;
            region_t descriptor;
            region = 12'h0e1;
            revoked = 12'h0e5;
            joined = 12'h0e9;
            power_up();
            setup_region(region, 32);
            setup_region(revoked, 16);
            setup_region(joined, 16);
            publish(region);
            publish(revoked);
            publish(joined);

            note("page-list read of an uncached group held across an invalidation");
            expect_hit(0, make_access(DIR_LOOKUP, region, 0, 64), frame_of(region, 0));
            hold_chunk[list_chunk(region, 1)] = 1'b1;
            send(1, make_access(DIR_LOOKUP, region, 17 * 4096, 64));
            wait_reads(list_chunk(region, 1), 1);
            remap(region, 17);
            publish(region);
            invalidate(region, 17, 1);
            wait_commands(3000);
            hold_chunk.delete();
            receive(1, results_scratch);
            if (!granted_frame(results_scratch, frame_of(region, 17)))
                error($sformatf("lookup after the invalidation answered %s frame 0x%04h, expected frame 0x%04h",
                                results_scratch.response.status.name(), results_scratch.response.frame,
                                frame_of(region, 17)));
            if (reads_seen(list_chunk(region, 1)) != 2)
                error($sformatf("group 1 read %0d times, expected a second walk", reads_seen(list_chunk(region, 1))));
            expect_hit(2, make_access(DIR_LOOKUP, region, 17 * 4096 + 100, 64), frame_of(region, 17));

            note("descriptor read held across a revoke");
            hold_chunk[descriptor_chunk(revoked)] = 1'b1;
            access = make_access(DIR_LOOKUP, revoked, 3 * 4096, 64);
            send(0, access);
            wait_reads(descriptor_chunk(revoked), 1);
            descriptor = region_now(revoked);
            descriptor.key_tag ^= 20'h0f0f0;
            descriptor.list_base = SPARE_AREA + revoked * 4096;
            write_region(revoked, descriptor);
            for (int page = 0; page < 16; page++)
                remap(revoked, page);
            publish(revoked);
            invalidate(revoked, 0, 0);
            wait_commands(5000);
            hold_chunk.delete();
            receive(0, results_scratch);
            if (!is_denial(results_scratch.response.status))
                error($sformatf("lookup with the revoked key answered %s", results_scratch.response.status.name()));
            expect_hit(1, make_access(DIR_LOOKUP, revoked, 3 * 4096, 64), frame_of(revoked, 3));

            note("prefetch starts the walk, a lookup joins, then the invalidation");
            hold_chunk[list_chunk(joined, 0)] = 1'b1;
            expect_status(3, make_access(DIR_PREFETCH, joined, 5 * 4096, 64), DIR_MISS);
            wait_reads(list_chunk(joined, 0), 1);
            send(2, make_access(DIR_LOOKUP, joined, 5 * 4096, 64));
            cycles(200);
            remap(joined, 5);
            publish(joined);
            invalidate(joined, 5, 1);
            wait_commands(3000);
            hold_chunk.delete();
            receive(2, results_scratch);
            if (!granted_frame(results_scratch, frame_of(joined, 5)))
                error($sformatf("joined lookup answered %s frame 0x%04h, expected frame 0x%04h",
                                results_scratch.response.status.name(), results_scratch.response.frame,
                                frame_of(joined, 5)));
            drain();
        endtask

        // R3: a refetch begun reads_before an invalidation never sets a bit it cleared
        static task test_refetch_cleared_bit();
            int region;
            int list;
            int reads_before;
            region = 12'h0f5;
            power_up();
            setup_region(region, 16);
            write_page(region, 7, 1'b0, 0);
            publish(region);
            list = list_chunk(region, 0);

            for (int variant = 0; variant < 2; variant++) begin
                note($sformatf("group cached with page 7 unmapped, page 3 %s",
                               variant == 0 ? string'("remapped") : string'("unmapped")));
                expect_hit(0, make_access(DIR_LOOKUP, region, 3 * 4096, 64), frame_of(region, 3));
                remap(region, 7);
                publish(region);
                invalidate(region, 7, 1);
                wait_commands(3000);

                note("refetch of the group held in the channel");
                hold_chunk[list] = 1'b1;
                reads_before = reads_seen(list);
                expect_status(1, make_access(DIR_PREFETCH, region, 7 * 4096, 64), DIR_MISS);
                wait_reads(list, reads_before + 1);

                note("invalidate page 3 while the refetch is in flight");
                if (variant == 0)
                    remap(region, 3);
                else
                    write_page(region, 3, 1'b0, 0);
                publish(region);
                invalidate(region, 3, 1);
                wait_commands(3000);
                hold_chunk.delete();
                cycles(400);

                note("page 3 stays unmapped until a new walk");
                reads_before = reads_seen(list);
                if (variant == 0)
                    expect_hit(2, make_access(DIR_LOOKUP, region, 3 * 4096, 64), frame_of(region, 3));
                else
                    expect_denial(2, make_access(DIR_LOOKUP, region, 3 * 4096, 64));
                if (reads_seen(list) != reads_before + 1)
                    error("page 3 was answered without reading the new page list");
                expect_hit(3, make_access(DIR_LOOKUP, region, 7 * 4096, 64), frame_of(region, 7));

                write_page(region, 7, 1'b0, 0);
                remap(region, 3);
                publish(region);
                invalidate(region, 0, 16);
                wait_commands(3000);
            end
            drain();
        endtask

        // R4: a revoked region's cached descriptor is dropped
        static task test_revoke_reuse();
            int      region;
            int      neighbour;
            int      reads_before;
            int      done;
            access_t old_access;
            region_t descriptor;
            region = 12'h107;
            neighbour = 12'h207;
            power_up();
            setup_region(region, 48);
            setup_region(neighbour, 16);
            publish(region);
            publish(neighbour);

            note("descriptor cached by the first walk");
            expect_hit(0, make_access(DIR_LOOKUP, region, 4096, 64), frame_of(region, 1));
            expect_hit(1, make_access(DIR_LOOKUP, region, 17 * 4096, 64), frame_of(region, 17));
            if (reads_seen(descriptor_chunk(region)) != 1)
                error($sformatf("descriptor read %0d times, expected once", reads_seen(descriptor_chunk(region))));
            hold_releases[3] = 1'b1;
            expect_hit(3, make_access(DIR_LOOKUP, region, 2 * 4096, 64), frame_of(region, 2));
            old_access = make_access(DIR_LOOKUP, region, 40 * 4096, 64);

            note("revoke with a new key tag and give the frames to another region");
            descriptor = region_now(region);
            descriptor.key_tag ^= 20'h5a5a5;
            descriptor.list_base = SPARE_AREA + region * 4096;
            write_region(region, descriptor);
            for (int page = 0; page < 48; page++)
                remap(region, page);
            for (int page = 0; page < 16; page++)
                write_page(neighbour, page, 1'b1, int'(read_word(LIST_AREA + region * 4096 + 4 * page) & 32'hffff));
            publish(region);
            publish(neighbour);
            done = commands_done;
            invalidate(neighbour, 0, 0);
            invalidate(region, 0, 0);
            cycles(5000);
            expect_pending(done + 1, "a count on the revoked region was held");
            release_now(3);
            wait_commands(5000);

            note("old key on a group never cached reads the descriptor again");
            reads_before = reads_seen(descriptor_chunk(region));
            expect_denial(0, old_access);
            if (reads_seen(descriptor_chunk(region)) != reads_before + 1)
                error("walk after the revoke used the cached descriptor");
            old_access.offset = 4096;
            expect_denial(1, old_access);
            old_access.offset = 17 * 4096;
            expect_denial(2, old_access);

            note("new key gets the new frames");
            lookup_pages(region, 0, 48);
            lookup_pages(neighbour, 0, 16);
            drain();
        endtask

        // R1: a fill never evicts a way that holds counts
        static task test_set_conflict();
            int groups [5];
            int done;
            int reads_before;
            groups = '{12'h010, 12'h110, 12'h210, 12'h310, 12'h410};
            power_up();
            foreach (groups[index]) begin
                setup_region(groups[index], 16);
                publish(groups[index]);
            end
            hold_releases[0] = 1'b1;

            note("four groups of set 0x10 hold counts");
            for (int index = 0; index < 4; index++)
                expect_hit(0, make_access(DIR_LOOKUP, groups[index], 0, 64), frame_of(groups[index], 0));
            expect_uses(4);

            note("fifth group waits for a way");
            send(1, make_access(DIR_LOOKUP, groups[4], 0, 64));
            wait_reads(list_chunk(groups[4], 0), 1);
            expect_status(2, make_access(DIR_PREFETCH, groups[4], 4096, 64), DIR_MISS);
            cycles(3000);
            expect_unanswered(1, "lookup of a fifth group while every way held a count");

            note("invalidate a page of the first group while its count is held");
            remap(groups[0], 1);
            publish(groups[0]);
            done = commands_done;
            invalidate(groups[0], 1, 1);
            cycles(2000);
            expect_pending(done, "the count on its group was held");

            note("the counted groups are still cached");
            reads_before = reads_total;
            for (int index = 1; index < 4; index++)
                expect_hit(3, make_access(DIR_LOOKUP, groups[index], 2 * 4096, 64), frame_of(groups[index], 2));
            if (reads_total != reads_before)
                error("a group that held a count was walked again");
            cycles(500);
            expect_unanswered(1, "lookup of a fifth group while every way held a count");

            note("release the first group's count");
            release_now(0, groups[0]);
            receive(1, results_scratch, 5000);
            if (!granted_frame(results_scratch, frame_of(groups[4], 0)))
                error($sformatf("fifth group answered %s after the release", results_scratch.response.status.name()));
            wait_commands(5000);
            expect_hit(2, make_access(DIR_LOOKUP, groups[0], 4096, 64), frame_of(groups[0], 1));
            expect_uses(3);
            drain();
        endtask

        // Lookups woken by their walk race other fills of the same set
        static task test_set_thrash();
            int regions [6];
            regions = '{12'h055, 12'h155, 12'h255, 12'h355, 12'h455, 12'h555};
            power_up();
            foreach (regions[index]) begin
                setup_region(regions[index], 16);
                publish(regions[index]);
            end
            traffic_regions = '{regions[0], regions[1], regions[2], regions[3], regions[4], regions[5]};
            traffic_prefetch_percent = 20;
            traffic_bad_percent = 0;
            traffic_beyond_percent = 0;
            traffic_gap = 2;
            request_limit = 20000;
            latency_min = 2;
            latency_max = 30;
            for (int port = 0; port < 4; port++) begin
                release_delay_min[port] = 0;
                release_delay_max[port] = 40;
            end
            note("six groups of set 0x55 from four ports");
            for (int step = 0; step < 3; step++) begin
                run_traffic(20000);
                note($sformatf("%0d lookups, longest %0d cycles", lookups, longest_lookup));
            end
            drain();
        endtask

        // R5 shape: four ports hold counts in a full set and look up another group of it
        static task test_full_set_four_ports();
            int held [4];
            int wanted [4];
            int order [4];
            result_t result;
            held = '{12'h020, 12'h120, 12'h220, 12'h320};
            wanted = '{12'h420, 12'h520, 12'h620, 12'h720};
            power_up();
            for (int index = 0; index < 4; index++) begin
                setup_region(held[index], 16);
                setup_region(wanted[index], 16);
                publish(held[index]);
                publish(wanted[index]);
            end

            for (int round = 0; round < 12; round++) begin
                note($sformatf("round %0d: every port holds a count in set 0x20", round));
                for (int port = 0; port < 4; port++) begin
                    hold_releases[port] = 1'b1;
                    send(port, make_access(DIR_LOOKUP, held[port], random_range(0, 15) * 4096, 64));
                end
                for (int port = 0; port < 4; port++) begin
                    receive(port, result);
                    if (result.response.status != DIR_HIT)
                        error($sformatf("port %0d held group answered %s", port, result.response.status.name()));
                end
                for (int port = 0; port < 4; port++)
                    send(port, make_access(DIR_LOOKUP, wanted[port], random_range(0, 15) * 4096, 64));
                cycles(random_range(200, 1500));
                for (int port = 0; port < 4; port++)
                    expect_unanswered(port, "lookup into a set whose ways all hold counts");

                note("counts come back one by one");
                order = '{0, 1, 2, 3};
                for (int index = 3; index > 0; index--) begin
                    int other;
                    int swap;
                    other = random_range(0, index);
                    swap = order[index];
                    order[index] = order[other];
                    order[other] = swap;
                end
                foreach (order[index]) begin
                    cycles(random_range(20, 800));
                    release_now(order[index], held[order[index]]);
                end
                for (int port = 0; port < 4; port++) begin
                    receive(port, result, 20000);
                    if (result.response.status != DIR_HIT)
                        error($sformatf("port %0d lookup answered %s", port, result.response.status.name()));
                    hold_releases[port] = 1'b0;
                    release_now(port);
                end
                expect_uses(0);
            end
            drain();
        endtask

        // Case 5: a kept fill is offered again when an invalidation stops being pending
        static task test_kept_fill_pending();
            int groups [5];
            int done;
            groups = '{12'h0a0, 12'h1a0, 12'h2a0, 12'h3a0, 12'h4a0};
            power_up();
            foreach (groups[index]) begin
                setup_region(groups[index], 16);
                publish(groups[index]);
            end
            hold_releases[0] = 1'b1;

            note("set 0xa0 full of counted groups, a fifth group kept");
            for (int index = 0; index < 4; index++)
                expect_hit(0, make_access(DIR_LOOKUP, groups[index], 0, 64), frame_of(groups[index], 0));
            send(1, make_access(DIR_LOOKUP, groups[4], 0, 64));
            wait_reads(list_chunk(groups[4], 0), 1);
            cycles(1000);
            expect_unanswered(1, "kept fill");

            note("invalidate the fourth group, its count closes a generation");
            remap(groups[3], 0);
            publish(groups[3]);
            done = commands_done;
            invalidate(groups[3], 0, 1);
            cycles(1500);
            expect_pending(done, "the closed generation still had a count");
            expect_unanswered(1, "kept fill while every way was counted or pending");

            note("the count drains, the pending flag clears, the fill goes in");
            release_now(0, groups[3]);
            receive(1, results_scratch, 3000);
            if (!granted_frame(results_scratch, frame_of(groups[4], 0)))
                error($sformatf("kept fill not retried (%s)", results_scratch.response.status.name()));
            wait_commands(3000);
            expect_hit(2, make_access(DIR_LOOKUP, groups[3], 0, 64), frame_of(groups[3], 0));
            expect_uses(3);
            drain();
        endtask

        // Case 2: a walk of a neighbouring group must not cache the old descriptor
        static task test_neighbour_nocache();
            int      region;
            int      reads_before;
            region_t descriptor;
            region = 12'h0b5;
            power_up();
            setup_region(region, 48);
            publish(region);

            note("walk of group 0 holds its descriptor read");
            hold_chunk[descriptor_chunk(region)] = 1'b1;
            send(0, make_access(DIR_LOOKUP, region, 2 * 4096, 64));
            wait_reads(descriptor_chunk(region), 1);

            note("shrink the region to group 0 and invalidate groups 1 and 2");
            descriptor = region_now(region);
            descriptor.length = 65536;
            write_region(region, descriptor);
            publish(region);
            invalidate(region, 16, 32);
            wait_commands(3000);
            hold_chunk.delete();
            receive(0, results_scratch);
            if (!granted_frame(results_scratch, frame_of(region, 2)))
                error($sformatf("group 0 lookup answered %s", results_scratch.response.status.name()));
            cycles(200);

            note("walks of the cut groups read the new descriptor");
            reads_before = reads_seen(descriptor_chunk(region));
            expect_denial(1, make_access(DIR_LOOKUP, region, 40 * 4096, 64));
            if (reads_seen(descriptor_chunk(region)) != reads_before + 1)
                error("descriptor fetched reads_before the invalidation was cached and reused");
            expect_denial(2, make_access(DIR_LOOKUP, region, 20 * 4096, 64));
            expect_hit(3, make_access(DIR_LOOKUP, region, 5 * 4096, 64), frame_of(region, 5));
            drain();
        endtask

        // SDRAM channel errors become DIR_ERROR
        static task test_channel_error();
            int region;
            int other;
            region = 12'h0c9;
            other = 12'h1c9;
            power_up();
            setup_region(region, 32);
            setup_region(other, 16);
            publish(region);
            publish(other);

            note("error on the descriptor read");
            error_next[descriptor_chunk(region)] = 1;
            expect_status(0, make_access(DIR_LOOKUP, region, 4096, 64), DIR_ERROR);
            expect_hit(0, make_access(DIR_LOOKUP, region, 4096, 64), frame_of(region, 1));
            if (reads_seen(descriptor_chunk(region)) != 2)
                error("descriptor of a failed walk was cached");

            note("error on a page-list read shared by two lookups");
            hold_chunk[list_chunk(region, 1)] = 1'b1;
            send(1, make_access(DIR_LOOKUP, region, 17 * 4096, 64));
            send(2, make_access(DIR_LOOKUP, region, 18 * 4096, 64));
            wait_reads(list_chunk(region, 1), 1);
            cycles(200);
            error_next[list_chunk(region, 1)] = 1;
            hold_chunk.delete();
            for (int port = 1; port < 3; port++) begin
                receive(port, results_scratch);
                if (results_scratch.response.status != DIR_ERROR)
                    error($sformatf("port %0d answered %s, expected DIR_ERROR", port,
                                    results_scratch.response.status.name()));
            end
            expect_hit(3, make_access(DIR_LOOKUP, region, 17 * 4096, 64), frame_of(region, 17));

            note("prefetch of a failing walk");
            error_next[list_chunk(other, 0)] = 1;
            expect_status(0, make_access(DIR_PREFETCH, other, 0, 64), DIR_MISS);
            cycles(300);
            expect_hit(1, make_access(DIR_LOOKUP, other, 0, 64), frame_of(other, 0));

            note("random channel errors under traffic");
            error_percent = 5;
            traffic_regions = '{region, other};
            run_traffic(30000);
            error_percent = 0;
            drain();
            if (channel_errors == 0)
                error("no DIR_ERROR seen under random channel errors");
        endtask

        // Reads cut short by a channel reset become DIR_ERROR, with nothing of them cached
        static task test_channel_cut();
            int region;
            int other;
            region = 12'h0c9;
            other = 12'h1c9;
            power_up();
            setup_region(region, 32);
            setup_region(other, 16);
            publish(region);
            publish(other);

            note("descriptor read cut after its first beat");
            cut_next[descriptor_chunk(region)] = 1;
            expect_status(0, make_access(DIR_LOOKUP, region, 4096, 64), DIR_ERROR);
            expect_hit(0, make_access(DIR_LOOKUP, region, 4096, 64), frame_of(region, 1));
            if (reads_seen(descriptor_chunk(region)) != 2)
                error("descriptor of a cut read was cached");

            note("page-list read cut while two lookups wait on it");
            hold_chunk[list_chunk(region, 1)] = 1'b1;
            send(1, make_access(DIR_LOOKUP, region, 17 * 4096, 64));
            send(2, make_access(DIR_LOOKUP, region, 18 * 4096, 64));
            wait_reads(list_chunk(region, 1), 1);
            cycles(200);
            cut_next[list_chunk(region, 1)] = 1;
            hold_chunk.delete();
            for (int port = 1; port < 3; port++) begin
                receive(port, results_scratch);
                if (results_scratch.response.status != DIR_ERROR)
                    error($sformatf("port %0d answered %s, expected DIR_ERROR", port,
                                    results_scratch.response.status.name()));
            end
            expect_hit(3, make_access(DIR_LOOKUP, region, 17 * 4096, 64), frame_of(region, 17));

            note("prefetch of a walk whose page list is cut");
            cut_next[list_chunk(other, 0)] = 1;
            expect_status(0, make_access(DIR_PREFETCH, other, 0, 64), DIR_MISS);
            cycles(300);
            expect_hit(1, make_access(DIR_LOOKUP, other, 0, 64), frame_of(other, 0));

            // Invalidate whole regions now and then, so that walks keep running
            note("random cuts and header errors under traffic");
            cut_percent = 10;
            error_percent = 2;
            traffic_regions = '{region, other};
            for (int port = 0; port < 4; port++)
                traffic[port] = 1'b1;
            for (int step = 0; step < 24; step++) begin
                cycles(random_range(500, 2000));
                invalidate((step % 2 == 0) ? region : other, 0, 0);
                wait_commands(40000);
            end
            for (int port = 0; port < 4; port++)
                traffic[port] = 1'b0;
            cut_percent = 0;
            error_percent = 0;
            drain();
            note($sformatf("%0d reads cut, %0d DIR_ERROR answers", cuts_sent, channel_errors));
            if (channel_errors == 0)
                error("no DIR_ERROR seen under random cuts");
        endtask

        // Scrubber visits sets 0 to 3 while they carry traffic
        static task test_scrub_traffic();
            int regions [4];
            regions = '{12'h100, 12'h200, 12'h002, 12'h303};
            power_up();
            foreach (regions[index]) begin
                setup_region(regions[index], 64);
                publish(regions[index]);
            end
            traffic_regions = '{regions[0], regions[1], regions[2], regions[3]};
            for (int port = 0; port < 4; port++) begin
                release_delay_min[port] = 0;
                release_delay_max[port] = 300;
            end

            // The scrubber checks one frame word every 1,024 cycles, 64 words a set
            note("traffic in sets 0 to 3 for 270,000 cycles");
            for (int port = 0; port < 4; port++)
                traffic[port] = 1'b1;
            for (int step = 0; step < 9; step++) begin
                cycles(30000);
                note($sformatf("%0d lookups so far", lookups));
            end
            for (int port = 0; port < 4; port++)
                traffic[port] = 1'b0;
            drain();
            foreach (regions[index])
                lookup_pages(regions[index], 0, 64);
            drain();
        endtask

        // Core reset in mid-traffic, then an access in the first cycle after it
        static task test_reset_mid_traffic();
            int      region;
            int      other;
            int      reads_before;
            longint  reset_end;
            access_t old_access;
            region_t descriptor;
            region = 12'h071;
            other = 12'h172;
            power_up();
            setup_region(region, 32);
            setup_region(other, 16);
            publish(region);
            publish(other);

            for (int round = 0; round < 2; round++) begin
                note($sformatf("round %0d: traffic with a held count, a pending invalidation and held reads", round));
                hold_releases[0] = 1'b1;
                expect_hit(0, make_access(DIR_LOOKUP, region, 4096, 64), frame_of(region, 1));
                expect_hit(0, make_access(DIR_LOOKUP, other, 0, 64), frame_of(other, 0));
                remap(region, 1);
                publish(region);
                invalidate(region, 1, 1);
                hold_chunk[list_chunk(region, 1)] = 1'b1;
                traffic_regions = '{region, other};
                for (int port = 1; port < 4; port++)
                    traffic[port] = 1'b1;
                cycles(random_range(1000, 3000));
                if (round == 1)
                    hold_everything = 1'b1;
                cycles(random_range(10, 200));

                note("core reset");
                for (int port = 0; port < 4; port++)
                    traffic[port] = 1'b0;
                old_access = make_access(DIR_LOOKUP, region, 4096, 64);
                check_refusal = 1'b1;
                quiet_seen = 1'b0;
                #(CORE_PERIOD / 4.0);
                rst = 1'b1;
                clear_models = 1'b1;
                cycles(3);
                hold_chunk.delete();
                hold_everything = 1'b0;
                for (int port = 0; port < 4; port++) begin
                    hold_releases[port] = 1'b0;
                    results[port].delete();
                    port_queue[port].delete();
                end

                note("table changed without an invalidation while in reset");
                descriptor = region_now(region);
                descriptor.key_tag ^= 20'h00ff0;
                descriptor.list_base = (round == 0 ? SPARE_AREA : LIST_AREA) + region * 4096;
                write_region(region, descriptor);
                for (int page = 0; page < 32; page++)
                    remap(region, page);
                remap(other, 0);
                publish(region, 1'b1);
                publish(other, 1'b1);
                reads_before = reads_seen(descriptor_chunk(region));
                send(0, make_access(DIR_LOOKUP, region, 4096, 64));
                send(1, old_access);
                send(2, make_access(DIR_LOOKUP, other, 0, 64));
                send(3, make_access(DIR_PREFETCH, region, 20 * 4096, 64));
                invalidate(other, 0, 0);
                cycles(17);
                rst = 1'b0;
                reset_end = cycle;

                note("requests wait from the first cycle after the reset");
                wait_ready(1000);
                note($sformatf("ready %0d cycles after the reset ended", cycle - reset_end));
                if (cycle - reset_end > 520)
                    error($sformatf("sweep took %0d cycles, the specification gives 512", cycle - reset_end));
                receive(0, results_scratch, 3000);
                if (!granted_frame(results_scratch, frame_of(region, 1)))
                    error($sformatf("first lookup after reset answered %s frame 0x%04h, expected frame 0x%04h",
                                    results_scratch.response.status.name(), results_scratch.response.frame,
                                    frame_of(region, 1)));
                receive(1, results_scratch, 3000);
                if (!is_denial(results_scratch.response.status))
                    error($sformatf("lookup with the key from reads_before the reset answered %s",
                                    results_scratch.response.status.name()));
                receive(2, results_scratch, 3000);
                if (!granted_frame(results_scratch, frame_of(other, 0)))
                    error($sformatf("lookup of the other region after reset answered %s frame 0x%04h",
                                    results_scratch.response.status.name(), results_scratch.response.frame));
                receive(3, results_scratch, 3000);
                wait_commands(5000);
                if (reads_seen(descriptor_chunk(region)) == reads_before)
                    error("no descriptor read after the reset");
                check_refusal = 1'b0;

                note("traffic after the reset");
                run_traffic(5000);
                drain();
            end
        endtask

        // Sequencer rate with every port issuing LOOKUP and RELEASE pairs on hits
        static task test_throughput();
            int     grants_before;
            int     releases_before;
            longint start;
            int     operations;
            real    rate;
            power_up();
            for (int port = 0; port < 4; port++) begin
                setup_region(12'h0e0 + port, 16);
                publish(12'h0e0 + port);
                release_delay_min[port] = 0;
                release_delay_max[port] = 0;
            end
            lookup_pages(12'h0e0, 0, 1);
            lookup_pages(12'h0e1, 1, 1);
            lookup_pages(12'h0e2, 2, 1);
            lookup_pages(12'h0e3, 3, 1);
            drain();
            traffic_gap = 0;
            for (int port = 0; port < 4; port++) begin
                traffic_fixed[port] = make_access(DIR_LOOKUP, 12'h0e0 + port, port * 4096, 1024);
                traffic_repeat[port] = 1'b1;
                traffic[port] = 1'b1;
            end
            cycles(2000);
            grants_before = grants_total;
            releases_before = releases_total;
            start = cycle;
            cycles(40000);
            operations = (grants_total - grants_before) + (releases_total - releases_before);
            rate = real'(operations) / real'(cycle - start);
            note({$sformatf("throughput: %0d LOOKUP and %0d RELEASE operations in %0d cycles, ",
                            grants_total - grants_before, releases_total - releases_before, cycle - start),
                  $sformatf("%.3f operations a cycle (%.2f cycles each)", rate, 1.0 / rate)});
            if (rate < 0.19)
                error($sformatf("sequencer rate %.3f operations a cycle, the specification gives 0.2", rate));
            drain();
        endtask

        // Model finding M2: two ports thrash a set with fills while a third port's LOOKUP waits on its walk. The
        // fill that places the group must answer the LOOKUP, within 39 cycles of its first offer, and the group
        // must be walked once.
        static task test_woken_lookup_keeps_way();
            int          held [3];
            int          thrash [6];
            int          wanted;
            logic [15:0] wanted_tag;
            int          measured;
            int          hits;
            longint      longest_wait;
            longint      longest_walk;
            longint      longest_answer;
            held = '{12'h066, 12'h166, 12'h266};
            thrash = '{12'h466, 12'h566, 12'h666, 12'h766, 12'h866, 12'h966};
            wanted = 12'h366;
            wanted_tag = tag_of(12'(wanted), 12'd0);
            power_up();
            foreach (held[index]) begin
                setup_region(held[index], 16);
                publish(held[index]);
            end
            foreach (thrash[index]) begin
                setup_region(thrash[index], 16);
                publish(thrash[index]);
            end
            setup_region(wanted, 16);
            publish(wanted);
            latency_min = 2;
            latency_max = 30;

            note("port 3 holds counts on three groups of set 0x66, so one way is left to replace");
            hold_releases[3] = 1'b1;
            foreach (held[index])
                expect_hit(3, make_access(DIR_LOOKUP, held[index], 0, 64), frame_of(held[index], 0));

            // Port 3's steady hits move the round-robin choice past port 0, so that a fill can be chosen ahead of
            // a woken LOOKUP on the design without the fix
            note("port 3 keeps looking its first group up, ports 1 and 2 prefetch six other groups of the set");
            hold_releases[3] = 1'b0;
            release_delay_min[3] = 0;
            release_delay_max[3] = 20;
            traffic_repeat[3] = 1'b1;
            traffic_fixed[3] = make_access(DIR_LOOKUP, held[0], 4096, 64);
            traffic[3] = 1'b1;
            traffic_regions = '{thrash[0], thrash[1], thrash[2], thrash[3], thrash[4], thrash[5]};
            traffic_prefetch_percent = 100;
            traffic_bad_percent = 0;
            traffic_beyond_percent = 0;
            traffic_gap = 2;
            traffic[1] = 1'b1;
            traffic[2] = 1'b1;
            hold_releases[0] = 1'b1;
            cycles(500);

            note("port 0 looks a seventh group up and holds each count for a while");
            measured = 0;
            hits = 0;
            longest_wait = 0;
            longest_walk = 0;
            longest_answer = 0;
            for (int trial = 0; trial < 48 && measured < 16; trial++) begin
                result_t result;
                longint  offered;
                longint  start;
                int      reads_before;
                int      page;
                page = random_range(0, 15);
                reads_before = reads_seen(list_chunk(wanted, 0));
                send(0, make_access(DIR_LOOKUP, wanted, page * 4096 + 64, 64));

                // Watch for the first offer of the group's fill
                offered = -1;
                start = cycle;
                while (results[0].size() == 0 && cycle - start < 8000) begin
                    if (offered < 0 && dut.walker.fill_valid && dut.walker.fill.tag == wanted_tag)
                        offered = cycle;
                    cycles(1);
                end
                if (results[0].size() == 0) begin
                    error($sformatf("trial %0d: port 0 lookup unanswered after 8000 cycles, %0d page-list reads",
                                    trial, reads_seen(list_chunk(wanted, 0)) - reads_before));
                    break;
                end
                result = results[0].pop_front();
                if (!granted_frame(result, frame_of(wanted, page)))
                    error($sformatf("trial %0d: port 0 answered %s frame 0x%04h, expected frame 0x%04h", trial,
                                    result.response.status.name(), result.response.frame, frame_of(wanted, page)));

                // Judge only the lookups that missed
                if (offered < 0) begin
                    hits++;
                end else begin
                    measured++;
                    if (result.answered - offered > 39)
                        error($sformatf("trial %0d: answered %0d cycles after the fill's first offer, bound 39",
                                        trial, result.answered - offered));
                    if (reads_seen(list_chunk(wanted, 0)) - reads_before != 1)
                        error($sformatf("trial %0d: group walked %0d times for one lookup", trial,
                                        reads_seen(list_chunk(wanted, 0)) - reads_before));
                    if (result.answered - result.issued > longest_wait)
                        longest_wait = result.answered - result.issued;
                    if (offered - result.issued > longest_walk)
                        longest_walk = offered - result.issued;
                    if (result.answered - offered > longest_answer)
                        longest_answer = result.answered - offered;
                end

                // Hold the count for a transfer, then give it back
                cycles(random_range(50, 300));
                release_now(0);
                cycles(random_range(20, 200));
            end

            note($sformatf("%0d missed lookups measured, %0d hits, longest wait %0d cycles, longest walk %0d cycles, %s",
                           measured, hits, longest_wait, longest_walk,
                           $sformatf("longest answer after the offer %0d cycles", longest_answer)));
            if (measured < 16)
                error($sformatf("only %0d of the lookups missed, 16 needed", measured));
            drain();
        endtask

        // V2: LOOKUPs that reach a group after its walk has checked its waiters
        static task test_late_lookups();
            int      resident [4];
            int      outside;
            int      short_region;
            int      list;
            int      reads_before;
            int      victim;
            access_t access;
            result_t first;
            result_t second;
            int      walked;
            int      hits_after;
            walked = 0;
            hits_after = 0;
            resident = '{12'h047, 12'h147, 12'h247, 12'h347};
            outside = 12'h447;
            short_region = 12'h058;
            power_up();
            foreach (resident[index]) begin
                setup_region(resident[index], 16);
                publish(resident[index]);
            end
            setup_region(outside, 16);
            write_page(outside, 6, 1'b0, 0);
            publish(outside);
            setup_region(short_region, 3);
            publish(short_region);
            hold_releases[0] = 1'b1;

            note("set 0x47 full of counted groups, a fifth group's fill kept with port 1 waiting");
            foreach (resident[index])
                expect_hit(0, make_access(DIR_LOOKUP, resident[index], 0, 64), frame_of(resident[index], 0));
            list = list_chunk(outside, 0);
            send(1, make_access(DIR_LOOKUP, outside, 2 * 4096, 64));
            wait_reads(list, 1);
            cycles(500);
            expect_unanswered(1, "lookup whose fill had no way");

            note("a wrong key, missing rights and an unmapped page are denied while the fill is kept");
            access = make_access(DIR_LOOKUP, outside, 3 * 4096, 64, 1'b1);
            access.key_tag ^= 20'h00010;
            expect_denial(2, access);
            access = make_access(DIR_LOOKUP, outside, 4 * 4096, 64);
            access.rights = 3'b100;
            expect_denial(3, access);
            expect_denial(2, make_access(DIR_LOOKUP, outside, 6 * 4096, 64));
            cycles(300);
            expect_unanswered(1, "lookup whose fill had no way");
            if (uses_outstanding != 7'd4)
                error($sformatf("uses_outstanding %0d after the denials, expected the 4 held", uses_outstanding));

            note("a way frees, and the kept fill answers port 1 alone");
            release_now(0, resident[0]);
            receive(1, first, 3000);
            if (!granted_frame(first, frame_of(outside, 2)))
                error($sformatf("kept lookup answered %s frame 0x%04h", first.response.status.name(),
                                first.response.frame));
            expect_hit(0, make_access(DIR_LOOKUP, outside, 0, 64), frame_of(outside, 0));
            resident[0] = outside;
            outside = 12'h047;
            expect_uses(4);

            // Each round frees one way and looks the kept group up from a second port at a later cycle, so that
            // the second LOOKUP misses just before the FILL, runs in the cycles around it, or hits after it
            note("a second lookup of the kept group at every offset around the fill");
            for (int offset = 0; offset < 64; offset += 2) begin
                victim = offset % 8 / 2;
                list = list_chunk(outside, 0);
                reads_before = reads_seen(list);
                send(1, make_access(DIR_LOOKUP, outside, 9 * 4096, 64));
                wait_reads(list, reads_before + 1);
                cycles(300);
                expect_unanswered(1, "lookup whose fill had no way");
                release_now(0, resident[victim]);
                cycles(offset);
                send(2, make_access(DIR_LOOKUP, outside, 10 * 4096 + 128, 64));
                receive(1, first, 3000);
                receive(2, second, 3000);
                if (reads_seen(list) > reads_before + 1)
                    walked++;
                else
                    hits_after++;
                if (!granted_frame(first, frame_of(outside, 9)))
                    error($sformatf("offset %0d: kept lookup answered %s frame 0x%04h", offset,
                                    first.response.status.name(), first.response.frame));
                if (!granted_frame(second, frame_of(outside, 10)))
                    error($sformatf("offset %0d: second lookup answered %s frame 0x%04h", offset,
                                    second.response.status.name(), second.response.frame));
                if (first.response.slot != second.response.slot)
                    error($sformatf("offset %0d: the two lookups of one group got slots %0d and %0d", offset,
                                    first.response.slot, second.response.slot));
                expect_hit(0, make_access(DIR_LOOKUP, outside, 0, 64), frame_of(outside, 0));
                begin
                    int swap;
                    swap = resident[victim];
                    resident[victim] = outside;
                    outside = swap;
                end
                expect_uses(4);
            end
            note($sformatf("%0d second lookups walked again, %0d hit the placed group", walked, hits_after));
            if (walked == 0 || hits_after == 0)
                error("the second lookups did not fall on both sides of the fill");

            // The region ends in group 0, so a walk of group 1 installs nothing and denies its waiters
            note("lookups beyond the region end join a walk without a fill at every offset");
            for (int offset = -6; offset < 40; offset += 2) begin
                invalidate(short_region, 0, 0);
                wait_commands(3000);
                hold_chunk[descriptor_chunk(short_region)] = 1'b1;
                reads_before = reads_seen(descriptor_chunk(short_region));
                send(0, make_access(DIR_LOOKUP, short_region, 65536 + 4096, 64));
                wait_reads(descriptor_chunk(short_region), reads_before + 1);
                if (offset < 0) begin
                    send(1, make_access(DIR_LOOKUP, short_region, 65536 + 2 * 4096, 64));
                    cycles(-offset);
                    hold_chunk.delete();
                end else begin
                    hold_chunk.delete();
                    cycles(offset);
                    send(1, make_access(DIR_LOOKUP, short_region, 65536 + 2 * 4096, 64));
                end
                receive(0, first, 3000);
                receive(1, second, 3000);
                if (!is_denial(first.response.status) || !is_denial(second.response.status))
                    error($sformatf("offset %0d: lookups beyond the region end answered %s and %s", offset,
                                    first.response.status.name(), second.response.status.name()));
            end
            drain();
        endtask

        // V4: a fill that finds no way and has no waiter left is dropped and frees its walk entry
        static task test_kept_fill_no_waiter();
            int      held [4];
            int      prefetched [4];
            int      partial [4];
            int      other;
            result_t result;
            held = '{12'h069, 12'h169, 12'h269, 12'h369};
            prefetched = '{12'h469, 12'h569, 12'h669, 12'h769};
            partial = '{12'h869, 12'h969, 12'ha69, 12'hb69};
            other = 12'h07a;
            power_up();
            for (int index = 0; index < 4; index++) begin
                setup_region(held[index], 16);
                setup_region(prefetched[index], 16);
                setup_region(partial[index], 16);
                write_page(partial[index], 5, 1'b0, 0);
                publish(held[index]);
                publish(prefetched[index]);
                publish(partial[index]);
            end
            setup_region(other, 16);
            publish(other);
            hold_releases[0] = 1'b1;

            note("set 0x69 full of counted groups");
            foreach (held[index])
                expect_hit(0, make_access(DIR_LOOKUP, held[index], 0, 64), frame_of(held[index], 0));

            note("four prefetches of the set walk, and their fills find no way");
            foreach (prefetched[index])
                expect_status(1, make_access(DIR_PREFETCH, prefetched[index], 0, 64), DIR_MISS);
            foreach (prefetched[index])
                wait_reads(list_chunk(prefetched[index], 0), 1);
            cycles(300);

            note("four lookups of an unmapped page are denied, and their walks' fills find no way");
            foreach (partial[index])
                expect_denial(2, make_access(DIR_LOOKUP, partial[index], 5 * 4096, 64));
            cycles(300);
            if (dut.walker.free_count != 4'd8)
                error($sformatf("%0d walk entries free with no request waiting, expected 8", dut.walker.free_count));

            note("a lookup in another set still gets a walk entry");
            send(3, make_access(DIR_LOOKUP, other, 4096, 64));
            receive(3, result, 3000);
            if (!granted_frame(result, frame_of(other, 1)))
                error($sformatf("lookup in another set answered %s", result.response.status.name()));
            expect_uses(4);
            drain();
        endtask

        // V7: an invalidation drops a kept fill that it makes stale, and the waiting LOOKUP walks again without
        // waiting for a release in the set
        static task test_stale_kept_fill_dropped();
            int      groups [5];
            int      list;
            result_t result;
            groups = '{12'h07b, 12'h17b, 12'h27b, 12'h37b, 12'h47b};
            power_up();
            foreach (groups[index]) begin
                setup_region(groups[index], 16);
                publish(groups[index]);
            end
            hold_releases[0] = 1'b1;

            note("set 0x7b full of counted groups, the fifth group's fill kept");
            for (int index = 0; index < 4; index++)
                expect_hit(0, make_access(DIR_LOOKUP, groups[index], 0, 64), frame_of(groups[index], 0));
            list = list_chunk(groups[4], 0);
            send(1, make_access(DIR_LOOKUP, groups[4], 2 * 4096, 64));
            wait_reads(list, 1);
            cycles(500);
            expect_unanswered(1, "lookup whose fill had no way");

            note("remap the wanted page and invalidate it, the lookup walks again at once");
            remap(groups[4], 2);
            publish(groups[4]);
            invalidate(groups[4], 2, 1);
            wait_commands(3000);
            wait_reads(list, 2, 1000);
            cycles(300);
            expect_unanswered(1, "lookup whose new fill had no way");
            if (dut.walker.free_count != 4'd7)
                error($sformatf("%0d walk entries free with one kept fill, expected 7", dut.walker.free_count));

            note("a way frees and the new fill answers with the new frame");
            release_now(0, groups[0]);
            receive(1, result, 3000);
            if (!granted_frame(result, frame_of(groups[4], 2)))
                error($sformatf("lookup answered %s frame 0x%04h, expected the new frame 0x%04h",
                                result.response.status.name(), result.response.frame, frame_of(groups[4], 2)));
            drain();
        endtask

        // An invalidation whose first operation falls between a fill's offer and its FILL drops the fill
        static task test_fill_stale_at_fill();
            int      region;
            int      page;
            int      list;
            int      placed;
            int      dropped;
            result_t result;
            region = 12'h08c;
            placed = 0;
            dropped = 0;
            power_up();
            setup_region(region, 16 * 40);
            publish(region);
            latency_min = 2;
            latency_max = 2;

            note("cache the descriptor");
            expect_hit(0, make_access(DIR_LOOKUP, region, 0, 64), frame_of(region, 0));

            // The page-list data is let go and the invalidation pushed some cycles later, so that its first
            // operation sweeps from before the walk's offer to after its FILL
            note("invalidate the page that a waiting lookup walks for, at every offset around its fill");
            for (int group = 1; group < 40; group++) begin
                page = group * 16 + group % 16;
                list = list_chunk(region, group);
                hold_chunk[list] = 1'b1;
                send(1, make_access(DIR_LOOKUP, region, page * 4096, 64));
                wait_reads(list, 1);
                cycles(20);
                hold_chunk.delete();
                cycles(group);
                remap(region, page);
                publish(region);
                invalidate(region, page, 1);
                receive(1, result, 3000);
                if (granted_frame(result, frame_of(region, page)))
                    dropped++;
                else
                    placed++;
                wait_commands(3000);
                expect_hit(2, make_access(DIR_LOOKUP, region, page * 4096, 64), frame_of(region, page));
            end
            note($sformatf("%0d fills placed ahead of the invalidation, %0d dropped as stale", placed, dropped));
            if (placed == 0 || dropped == 0)
                error("the invalidation did not fall on both sides of the fill");
            drain();
        endtask

        // V6: a kept fill is offered again only when a way of its set can take it, so releases that leave every
        // way counted cost no FILL operation
        static task test_kept_fill_reoffer();
            int      groups [5];
            int      offers;
            int      repeated;
            set_t    contents;
            result_t result;
            groups = '{12'h09d, 12'h19d, 12'h29d, 12'h39d, 12'h49d};
            power_up();
            foreach (groups[index]) begin
                setup_region(groups[index], 16);
                publish(groups[index]);
            end
            hold_releases[0] = 1'b1;

            note("set 0x9d full of counted groups, the fifth group's fill kept");
            for (int index = 0; index < 4; index++)
                expect_hit(0, make_access(DIR_LOOKUP, groups[index], 0, 64), frame_of(groups[index], 0));
            send(1, make_access(DIR_LOOKUP, groups[4], 2 * 4096, 64));
            wait_reads(list_chunk(groups[4], 0), 1);
            cycles(500);
            expect_unanswered(1, "lookup whose fill had no way");

            // Take a group outside the way that the kept fill has reserved, since a hit there takes no count
            note("port 3 looks a group of an unreserved way up and releases it again and again");
            repeated = -1;
            contents = dut.sequencer.metadata.memory[8'h9d];
            for (int index = 3; index >= 0; index--)
                for (int way = 0; way < 4; way++)
                    if (contents[way].valid && contents[way].tag == tag_of(12'(groups[index]), 12'd0)
                            && !reserved_in(8'h9d, way))
                        repeated = index;
            if (repeated < 0) begin
                error("no group of set 0x9d lies outside the reserved way");
                repeated = 0;
            end
            release_delay_min[3] = 0;
            release_delay_max[3] = 10;
            traffic_repeat[3] = 1'b1;
            traffic_fixed[3] = make_access(DIR_LOOKUP, groups[repeated], 4096, 64);
            traffic_gap = 4;
            traffic[3] = 1'b1;
            offers = 0;
            for (int step = 0; step < 4000; step++) begin
                if (dut.sequencer.fill_taken)
                    offers++;
                cycles(1);
            end
            traffic[3] = 1'b0;
            note($sformatf("%0d releases in the set, %0d FILL operations", releases_total, offers));
            if (offers != 0)
                error($sformatf("kept fill offered %0d times while every way held a count", offers));
            expect_unanswered(1, "lookup whose fill had no way");

            note("a way frees and the fill goes in");
            cycles(100);
            release_now(0, groups[repeated == 1 ? 2 : 1]);
            receive(1, result, 3000);
            if (!granted_frame(result, frame_of(groups[4], 2)))
                error($sformatf("kept lookup answered %s", result.response.status.name()));
            drain();
        endtask

        // V1: ports 0 to 2 keep counts on all four ways of a set with overlapping holds, and port 3's LOOKUP misses
        // in that set. Its kept fill reserves a way, whose counts then only fall, so the LOOKUP is answered within
        // the bound however long the traffic lasts.
        static task test_kept_fill_busy_set();
            int      cached [4];
            int      wanted;
            longint  issued;
            longint  offered;
            longint  kept;
            longint  waited;
            longint  stated;
            longint  measured;
            set_t    contents;
            result_t result;
            cached = '{12'h0a5, 12'h1a5, 12'h2a5, 12'h3a5};
            wanted = 12'h4a5;
            power_up();
            foreach (cached[index]) begin
                setup_region(cached[index], 16);
                publish(cached[index]);
            end
            setup_region(wanted, 16);
            publish(wanted);

            note("cache the four groups of set 0xa5");
            foreach (cached[index])
                expect_hit(0, make_access(DIR_LOOKUP, cached[index], 0, 64), frame_of(cached[index], 0));
            cycles(300);

            note("ports 0 to 2 look the four groups up and hold each count for 300 to 400 cycles");
            traffic_regions.delete();
            foreach (cached[index])
                traffic_regions.push_back(cached[index]);
            traffic_prefetch_percent = 0;
            traffic_bad_percent = 0;
            traffic_beyond_percent = 0;
            traffic_gap = 8;
            for (int port = 0; port < 3; port++) begin
                release_delay_min[port] = 300;
                release_delay_max[port] = 400;
                traffic[port] = 1'b1;
            end
            cycles(2000);
            contents = dut.sequencer.metadata.memory[8'ha5];
            for (int way = 0; way < 4; way++)
                if (contents[way].count0 == '0 && contents[way].count1 == '0)
                    error($sformatf("way %0d of set 0xa5 holds no count under the traffic", way));

            note("port 3 looks a fifth group of the set up");
            send(3, make_access(DIR_LOOKUP, wanted, 3 * 4096, 64));
            issued = cycle;
            offered = -1;
            kept = -1;
            while (results[3].size() == 0 && cycle - issued < 20000) begin
                if (offered < 0 && dut.fill_valid)
                    offered = cycle;
                if (kept < 0 && dut.fill_kept)
                    kept = cycle;
                cycles(1);
            end
            if (results[3].size() == 0) begin
                error("port 3 lookup unanswered after 20,000 cycles of traffic in its set");
            end else begin
                result = results[3].pop_front();
                waited = result.answered - result.issued;
                if (offered < 0)
                    offered = issued;
                // Stated bound: the walk to its first offer, the longest hold of a count and 430 cycles
                stated = (offered - result.issued) + 4590 + 430;
                // The same with the longest hold this bench made, four RELEASE operations of its port included
                measured = (offered - result.issued) + hold_longest + 4 * 38 + 430;
                note($sformatf("port 3 answered after %0d cycles, first offer at %0d, kept at %0d, longest hold %0d",
                               waited, offered - result.issued, kept < 0 ? -1 : kept - result.issued, hold_longest));
                note($sformatf("bound with the stated hold %0d cycles, with the bench's longest hold %0d cycles",
                               stated, measured));
                if (!granted_frame(result, frame_of(wanted, 3)))
                    error($sformatf("port 3 lookup answered %s frame 0x%04h, expected frame 0x%04h",
                                    result.response.status.name(), result.response.frame, frame_of(wanted, 3)));
                if (kept < 0)
                    error("the fifth group's fill was never kept, so the set did not stay busy");
                if (waited > stated)
                    error($sformatf("port 3 waited %0d cycles, beyond the stated bound of %0d", waited, stated));
                if (waited > measured)
                    error($sformatf("port 3 waited %0d cycles, beyond %0d with the bench's holds", waited, measured));
            end

            note("the traffic goes on, and every port is still answered");
            cycles(3000);
            drain();
        endtask

        // V5: a port lost while its LOOKUP waits on a walk gets DIR_LOST at once and takes no count. A fill for
        // another port that waits on the same walk still answers that port.
        static task test_port_loss_waiter();
            int      held [4];
            int      wanted;
            int      other;
            int      sixth;
            int      blocked;
            int      list;
            longint  lost_at;
            set_t    contents;
            result_t result;
            held = '{12'h0b6, 12'h1b6, 12'h2b6, 12'h3b6};
            wanted = 12'h4b6;
            sixth = 12'h5b6;
            other = 12'h0c7;
            power_up();
            foreach (held[index]) begin
                setup_region(held[index], 16);
                publish(held[index]);
            end
            setup_region(wanted, 16);
            publish(wanted);
            setup_region(other, 32);
            publish(other);
            setup_region(sixth, 16);
            publish(sixth);
            hold_releases[0] = 1'b1;
            hold_releases[2] = 1'b1;

            note("set 0xb6 full of counted groups");
            foreach (held[index])
                expect_hit(0, make_access(DIR_LOOKUP, held[index], 0, 64), frame_of(held[index], 0));

            note("ports 1 and 2 wait on one walk of a fifth group, whose fill is kept");
            list = list_chunk(wanted, 0);
            hold_chunk[list] = 1'b1;
            send(1, make_access(DIR_LOOKUP, wanted, 2 * 4096, 64));
            send(2, make_access(DIR_LOOKUP, wanted, 5 * 4096, 64));
            cycles(100);
            hold_chunk.delete();
            wait_reads(list, 1);
            cycles(500);
            expect_unanswered(1, "lookup whose fill had no way");
            expect_unanswered(2, "lookup whose fill had no way");
            if (reads_seen(list) != 1)
                error($sformatf("page list read %0d times, expected one walk for both ports", reads_seen(list)));
            if (uses_outstanding != 7'd4)
                error($sformatf("uses_outstanding %0d before the loss, expected 4", uses_outstanding));

            note("port 1 is lost for 16 cycles");
            lost_allowed[1] = 1'b1;
            port_lost[1] = 1'b1;
            lost_at = cycle;
            cycles(16);
            port_lost[1] = 1'b0;
            receive(1, result, 50);
            if (result.response.status != DIR_LOST)
                error($sformatf("lost port's lookup answered %s, expected DIR_LOST", result.response.status.name()));
            else if (result.answered - lost_at > 8)
                error($sformatf("lost port's lookup answered %0d cycles after the loss", result.answered - lost_at));
            else
                note($sformatf("lost port's lookup answered DIR_LOST %0d cycles after the loss", result.answered - lost_at));
            expect_unanswered(2, "other port's lookup on the kept fill");
            cycles(60);
            if (uses_outstanding != 7'd4)
                error($sformatf("uses_outstanding %0d after the loss, expected 4", uses_outstanding));

            note("a way frees and the fill answers port 2 alone");
            release_now(0, held[0]);
            receive(2, result, 3000);
            if (!granted_frame(result, frame_of(wanted, 5)))
                error($sformatf("port 2 lookup answered %s, expected frame 0x%04h", result.response.status.name(),
                                frame_of(wanted, 5)));
            cycles(100);
            expect_unanswered(1, "lost port after the fill");
            expect_uses(4);

            note("port 1 is lost between its miss and its park, and the loss is held until it parks");
            list = list_chunk(other, 1);
            hold_chunk[list] = 1'b1;
            send(1, make_access(DIR_LOOKUP, other, 16 * 4096 + 4096, 64));
            while (!port_waiting[1])
                cycles(1);
            port_lost[1] = 1'b1;
            lost_at = cycle;
            cycles(2);
            port_lost[1] = 1'b0;
            receive(1, result, 200);
            if (result.response.status != DIR_LOST)
                error($sformatf("lost port's lookup answered %s, expected DIR_LOST", result.response.status.name()));
            else if (result.answered - lost_at > 48)
                error($sformatf("lost port's lookup answered %0d cycles after the loss", result.answered - lost_at));
            else
                note($sformatf("lost port's lookup answered DIR_LOST %0d cycles after the loss", result.answered - lost_at));
            hold_chunk.delete();
            cycles(300);
            lost_allowed[1] = 1'b0;

            note("port 1 looks both groups up again after the loss");
            expect_hit(1, make_access(DIR_LOOKUP, other, 16 * 4096 + 4096, 64), frame_of(other, 17));
            expect_hit(1, make_access(DIR_LOOKUP, wanted, 2 * 4096, 64), frame_of(wanted, 2));

            note("port 3's fill of a sixth group is kept and reserves a way, and port 1 asks for that way's group");
            send(3, make_access(DIR_LOOKUP, sixth, 4096, 64));
            wait_reads(list_chunk(sixth, 0), 1);
            cycles(500);
            expect_unanswered(3, "lookup whose fill had no way");
            blocked = -1;
            contents = dut.sequencer.metadata.memory[8'hb6];
            for (int way = 0; way < 4; way++)
                if (reserved_in(8'hb6, way))
                    for (int index = 0; index < 4; index++)
                        if (contents[way].tag == tag_of(12'(held[index]), 12'd0))
                            blocked = held[index];
            if (contents[0].tag == tag_of(12'(wanted), 12'd0) && reserved_in(8'hb6, 0)
                    || contents[1].tag == tag_of(12'(wanted), 12'd0) && reserved_in(8'hb6, 1)
                    || contents[2].tag == tag_of(12'(wanted), 12'd0) && reserved_in(8'hb6, 2)
                    || contents[3].tag == tag_of(12'(wanted), 12'd0) && reserved_in(8'hb6, 3))
                blocked = wanted;
            if (blocked < 0) begin
                error("no way of set 0xb6 is reserved for the kept fill");
            end else begin
                send(1, make_access(DIR_LOOKUP, blocked, 7 * 4096, 64));
                cycles(300);
                expect_unanswered(1, "lookup that hits the reserved way");

                note("port 1 is lost while its lookup keeps asking for the reserved way");
                lost_allowed[1] = 1'b1;
                port_lost[1] = 1'b1;
                lost_at = cycle;
                cycles(16);
                port_lost[1] = 1'b0;
                receive(1, result, 100);
                if (result.response.status != DIR_LOST)
                    error($sformatf("lost port's lookup answered %s, expected DIR_LOST",
                                    result.response.status.name()));
                else if (result.answered - lost_at > 48)
                    error($sformatf("lost port's lookup answered %0d cycles after the loss",
                                    result.answered - lost_at));
                else
                    note($sformatf("lost port's lookup answered DIR_LOST %0d cycles after the loss",
                                   result.answered - lost_at));
                lost_allowed[1] = 1'b0;
            end
            drain();
        endtask

        // Random port losses while six groups of one set, two of them invalidated now and then, keep fills kept
        // and ways reserved. Every count must come back and no answer may go to a port without a request.
        static task test_port_loss_random();
            int regions [6];
            int losses;
            regions = '{12'h0d4, 12'h1d4, 12'h2d4, 12'h3d4, 12'h4d4, 12'h5d4};
            power_up();
            foreach (regions[index]) begin
                setup_region(regions[index], 16);
                publish(regions[index]);
            end
            traffic_regions = '{regions[0], regions[1], regions[2], regions[3], regions[4], regions[5]};
            traffic_prefetch_percent = 10;
            traffic_bad_percent = 2;
            traffic_beyond_percent = 0;
            traffic_gap = 4;
            latency_min = 2;
            latency_max = 60;
            for (int port = 0; port < 4; port++) begin
                release_delay_min[port] = 20;
                release_delay_max[port] = 400;
                lost_allowed[port] = 1'b1;
            end
            losses = 0;

            note("six groups of set 0xd4 from four ports, with a port lost every 150 to 600 cycles");
            for (int port = 0; port < 4; port++)
                traffic[port] = 1'b1;
            for (int round = 0; round < 80; round++) begin
                int port;
                cycles(random_range(150, 600));
                port = random_range(0, 3);
                port_lost[port] = 1'b1;
                cycles(random_range(1, 40));
                port_lost[port] = 1'b0;
                losses++;
                if (round % 20 == 10)
                    invalidate(regions[random_range(0, 5)], random_range(0, 15), random_range(1, 4));
            end
            note($sformatf("%0d losses, %0d lookups answered DIR_LOST, longest lookup %0d cycles", losses,
                           lost_answers, longest_lookup));
            if (lost_answers == 0)
                error("no lookup was waiting at any of the losses");
            drain();
        endtask

        // Two kept fills in the busy set: ports 0 and 1 keep every way counted, port 2 misses first and port 3
        // later. The older fill reserves a way first, and the younger one takes the reservation after it.
        static task test_kept_fills_busy_set();
            int      cached [4];
            int      wanted [2];
            longint  issued [2];
            longint  offered;
            int      keeps;
            int      most_reserved;
            longint  waited;
            longint  measured;
            result_t result;
            cached = '{12'h0e3, 12'h1e3, 12'h2e3, 12'h3e3};
            wanted = '{12'h4e3, 12'h5e3};
            power_up();
            foreach (cached[index]) begin
                setup_region(cached[index], 16);
                publish(cached[index]);
            end
            foreach (wanted[index]) begin
                setup_region(wanted[index], 16);
                publish(wanted[index]);
            end

            note("cache the four groups of set 0xe3");
            foreach (cached[index])
                expect_hit(0, make_access(DIR_LOOKUP, cached[index], 0, 64), frame_of(cached[index], 0));
            cycles(300);

            note("ports 0 and 1 look the four groups up and hold each count for 300 to 400 cycles");
            traffic_regions.delete();
            foreach (cached[index])
                traffic_regions.push_back(cached[index]);
            traffic_prefetch_percent = 0;
            traffic_bad_percent = 0;
            traffic_beyond_percent = 0;
            traffic_gap = 4;
            for (int port = 0; port < 2; port++) begin
                release_delay_min[port] = 300;
                release_delay_max[port] = 400;
                traffic[port] = 1'b1;
            end
            cycles(2000);

            note("port 2 looks a fifth group of the set up, and port 3 a sixth 100 cycles later");
            send(2, make_access(DIR_LOOKUP, wanted[0], 4 * 4096, 64));
            issued[0] = cycle;
            offered = -1;
            cycles(100);
            send(3, make_access(DIR_LOOKUP, wanted[1], 6 * 4096, 64));
            issued[1] = cycle;
            keeps = 0;
            most_reserved = 0;
            while ((results[2].size() == 0 || results[3].size() == 0) && cycle - issued[0] < 20000) begin
                if (offered < 0 && dut.fill_valid)
                    offered = cycle;
                if (dut.fill_kept)
                    keeps++;
                if ($countones(dut.sequencer.reserve_valid) > most_reserved)
                    most_reserved = $countones(dut.sequencer.reserve_valid);
                cycles(1);
            end
            note($sformatf("%0d FILL operations kept a fill, at most %0d reservations at once", keeps, most_reserved));
            if (keeps < 2)
                error("the two fills were not both kept, so the set did not stay busy");
            if (most_reserved > 1)
                error("two ways of one set were reserved at once");
            if (offered < 0)
                offered = issued[0];
            for (int index = 0; index < 2; index++) begin
                if (results[2 + index].size() == 0) begin
                    error($sformatf("port %0d lookup unanswered after 20,000 cycles of traffic", 2 + index));
                    continue;
                end
                result = results[2 + index].pop_front();
                waited = result.answered - issued[0];
                // The older fill waits one drain, the younger one drain more and its hand-over
                measured = (offered - issued[0]) + (index + 1) * (hold_longest + 4 * 38) + 430 + index * 780;
                note($sformatf("port %0d answered %0d cycles after port 2's request, bound with the bench's holds %0d",
                               2 + index, waited, measured));
                if (!granted_frame(result, frame_of(wanted[index], index == 0 ? 4 : 6)))
                    error($sformatf("port %0d lookup answered %s", 2 + index, result.response.status.name()));
                if (waited > measured)
                    error($sformatf("port %0d waited %0d cycles, beyond %0d", 2 + index, waited, measured));
            end
            drain();
        endtask

        static task run_test(string name);
            if (name == "hit_miss") test_hit_miss();
            else if (name == "denials") test_denials();
            else if (name == "prefetch_no_count") test_prefetch_no_count();
            else if (name == "prefetch_walk_limit") test_prefetch_walk_limit();
            else if (name == "release_balance") test_release_balance();
            else if (name == "invalidate_drain") test_invalidate_drain();
            else if (name == "invalidate_random") test_invalidate_random();
            else if (name == "stale_walk") test_stale_walk();
            else if (name == "refetch_cleared_bit") test_refetch_cleared_bit();
            else if (name == "revoke_reuse") test_revoke_reuse();
            else if (name == "set_conflict") test_set_conflict();
            else if (name == "set_thrash") test_set_thrash();
            else if (name == "full_set_four_ports") test_full_set_four_ports();
            else if (name == "kept_fill_pending") test_kept_fill_pending();
            else if (name == "neighbour_nocache") test_neighbour_nocache();
            else if (name == "channel_error") test_channel_error();
            else if (name == "channel_cut") test_channel_cut();
            else if (name == "scrub_traffic") test_scrub_traffic();
            else if (name == "reset_mid_traffic") test_reset_mid_traffic();
            else if (name == "throughput") test_throughput();
            else if (name == "wake_before_park") test_wake_before_park();
            else if (name == "kept_fill_marked_stale") test_kept_fill_marked_stale();
            else if (name == "second_invalidation_waits") test_second_invalidation_waits();
            else if (name == "back_to_back_same_set") test_back_to_back_same_set();
            else if (name == "woken_lookup_keeps_way") test_woken_lookup_keeps_way();
            else if (name == "late_lookups") test_late_lookups();
            else if (name == "kept_fill_no_waiter") test_kept_fill_no_waiter();
            else if (name == "stale_kept_fill_dropped") test_stale_kept_fill_dropped();
            else if (name == "fill_stale_at_fill") test_fill_stale_at_fill();
            else if (name == "kept_fill_reoffer") test_kept_fill_reoffer();
            else if (name == "kept_fill_busy_set") test_kept_fill_busy_set();
            else if (name == "port_loss_waiter") test_port_loss_waiter();
            else if (name == "port_loss_random") test_port_loss_random();
            else if (name == "kept_fills_busy_set") test_kept_fills_busy_set();
            else error($sformatf("no test named %s", name));
        endtask

        // M1: a walk that ends around the time its LOOKUP misses still wakes the LOOKUP
        static task test_wake_before_park();
            int      region;
            int      group;
            int      list;
            int      extra_walks;
            longint  start;
            result_t result;
            region = 12'h0d3;
            power_up();
            setup_region(region, 16 * 64);
            publish(region);

            // Answer every read in the cycle after it is taken
            latency_min = 0;
            latency_max = 0;
            request_ready_percent = 100;
            beat_gap_percent = 0;
            request_limit = 5000;

            note("cache the descriptor, so a walk reads only its page list");
            expect_hit(0, make_access(DIR_LOOKUP, region, 0, 64), frame_of(region, 0));

            note("lookups that start their own walk on the fastest channel");
            for (group = 1; group < 9; group++) begin
                start = cycle;
                expect_hit(group % 4, make_access(DIR_LOOKUP, region, group * 65536 + (group % 16) * 4096, 64),
                           frame_of(region, group * 16 + group % 16));
                if (cycle - start > 400)
                    error($sformatf("group %0d lookup took %0d cycles with an unloaded channel", group, cycle - start));
            end

            note("four ports miss on one group in consecutive cycles");
            for (group = 9; group < 17; group++) begin
                for (int port = 0; port < 4; port++) begin
                    send(port, make_access(DIR_LOOKUP, region, group * 65536 + port * 4096 + 8, 64));
                    cycles(group % 3);
                end
                for (int port = 0; port < 4; port++) begin
                    receive(port, result, 2000);
                    if (!granted_frame(result, frame_of(region, group * 16 + port)))
                        error($sformatf("group %0d port %0d lookup answered %s frame 0x%04h, expected frame 0x%04h",
                                        group, port, result.response.status.name(), result.response.frame,
                                        frame_of(region, group * 16 + port)));
                end
            end

            // Release the held page-list read from 30 cycles before the lookup is taken to 16 after, so
            // that the walk's outcome sweeps across the cycle in which the lookup parks
            note("a prefetch's walk ends at every offset around a lookup that joins it");
            extra_walks = 0;
            for (int offset = -30; offset <= 16; offset++) begin
                group = 17 + offset + 30;
                list = list_chunk(region, group);
                hold_chunk[list] = 1'b1;
                expect_status(0, make_access(DIR_PREFETCH, region, group * 65536, 64), DIR_MISS);
                wait_reads(list, 1);
                if (offset < 0) begin
                    hold_chunk.delete(list);
                    cycles(-offset);
                    send(1, make_access(DIR_LOOKUP, region, group * 65536 + 5 * 4096, 64));
                end else begin
                    send(1, make_access(DIR_LOOKUP, region, group * 65536 + 5 * 4096, 64));
                    start = cycle;
                    while (!port_waiting[1] && cycle - start < 200)
                        cycles(1);
                    cycles(offset);
                    hold_chunk.delete(list);
                end
                receive(1, result, 2000);
                if (!granted_frame(result, frame_of(region, group * 16 + 5)))
                    error($sformatf("offset %0d: lookup answered %s frame 0x%04h, expected frame 0x%04h", offset,
                                    result.response.status.name(), result.response.frame,
                                    frame_of(region, group * 16 + 5)));
                if (reads_seen(list) > 2)
                    error($sformatf("offset %0d: group read %0d times", offset, reads_seen(list)));
                else if (reads_seen(list) == 2)
                    extra_walks++;
            end
            note($sformatf("%0d of 47 lookups walked the group a second time", extra_walks));
            drain();
        endtask

        // M3: a kept fill is stale once an invalidation covers its group, and its lookup walks again
        static task test_kept_fill_marked_stale();
            int groups [5];
            int list;
            int done;
            groups = '{12'h0b3, 12'h1b3, 12'h2b3, 12'h3b3, 12'h4b3};
            power_up();
            foreach (groups[index]) begin
                setup_region(groups[index], 16);
                publish(groups[index]);
            end
            hold_releases[0] = 1'b1;

            note("set 0xb3 full of counted groups, the fifth group's fill kept");
            for (int index = 0; index < 4; index++)
                expect_hit(0, make_access(DIR_LOOKUP, groups[index], 0, 64), frame_of(groups[index], 0));
            list = list_chunk(groups[4], 0);
            send(1, make_access(DIR_LOOKUP, groups[4], 2 * 4096, 64));
            wait_reads(list, 1);
            cycles(1000);
            expect_unanswered(1, "lookup whose fill had no way");

            note("remap the wanted page and invalidate it while the fill is kept");
            remap(groups[4], 2);
            publish(groups[4]);
            done = commands_done;
            invalidate(groups[4], 2, 1);
            wait_commands(3000);
            if (commands_done != done + 1)
                error("invalidation of an uncached group did not complete");
            cycles(200);
            expect_unanswered(1, "lookup whose fill had no way");

            note("a way frees, the stale fill is dropped and the lookup walks again");
            release_now(0, groups[0]);
            receive(1, results_scratch, 5000);
            if (!granted_frame(results_scratch, frame_of(groups[4], 2)))
                error($sformatf("lookup after the invalidation answered %s frame 0x%04h, expected the new frame 0x%04h",
                                results_scratch.response.status.name(), results_scratch.response.frame,
                                frame_of(groups[4], 2)));
            if (reads_seen(list) != 2)
                error($sformatf("page list read %0d times, expected a second walk after the stale fill",
                                reads_seen(list)));
            expect_uses(3);

            note("again with the invalidation on another page of the kept group");
            expect_hit(0, make_access(DIR_LOOKUP, groups[4], 0, 64), frame_of(groups[4], 0));
            list = list_chunk(groups[0], 0);
            send(2, make_access(DIR_LOOKUP, groups[0], 5 * 4096, 64));
            wait_reads(list, 2);
            cycles(1000);
            expect_unanswered(2, "lookup whose fill had no way");
            remap(groups[0], 9);
            publish(groups[0]);
            done = commands_done;
            invalidate(groups[0], 9, 1);
            wait_commands(3000);
            release_now(0, groups[1]);
            receive(2, results_scratch, 5000);
            if (!granted_frame(results_scratch, frame_of(groups[0], 5)))
                error($sformatf("lookup of page 5 answered %s", results_scratch.response.status.name()));
            if (reads_seen(list) != 3)
                error($sformatf("page list read %0d times, expected a new walk after the stale fill", reads_seen(list)));
            expect_hit(3, make_access(DIR_LOOKUP, groups[0], 9 * 4096, 64), frame_of(groups[0], 9));
            drain();
        endtask

        // M4: a second invalidation of a slot starts only once the first has drained
        static task test_second_invalidation_waits();
            int      region;
            int      done;
            result_t first;
            result_t second;
            result_t third;
            region = 12'h0e7;
            power_up();
            setup_region(region, 32);
            publish(region);
            for (int port = 0; port < 3; port++)
                hold_releases[port] = 1'b1;

            note("count A on page 1, then invalidate page 1");
            access_once(0, make_access(DIR_LOOKUP, region, 1 * 4096, 64), first);
            if (!granted_frame(first, frame_of(region, 1)))
                error($sformatf("count A lookup answered %s", first.response.status.name()));
            remap(region, 1);
            publish(region);
            done = commands_done;
            invalidate(region, 1, 1);
            cycles(1000);
            expect_pending(done, "count A of the closed generation was held");

            note("count B on page 3 of the same slot, in the new generation");
            access_once(1, make_access(DIR_LOOKUP, region, 3 * 4096, 64), second);
            if (!granted_frame(second, frame_of(region, 3)))
                error($sformatf("count B lookup answered %s", second.response.status.name()));
            if (second.response.slot != first.response.slot)
                error($sformatf("pages 1 and 3 of one group granted slots %0d and %0d", first.response.slot,
                                second.response.slot));
            if (second.response.parity == first.response.parity)
                error("count B was taken in the generation parity that the invalidation closed");

            note("second invalidation of the slot waits behind the first");
            remap(region, 3);
            publish(region);
            invalidate(region, 3, 1);
            cycles(1500);
            expect_pending(done, "count A was held and the second command had not started");
            release_now(1, region);
            cycles(1500);
            expect_pending(done, "count A was held after count B was released");

            note("count C in the current generation, then count A drains");
            access_once(2, make_access(DIR_LOOKUP, region, 5 * 4096, 64), third);
            if (!granted_frame(third, frame_of(region, 5)))
                error($sformatf("count C lookup answered %s", third.response.status.name()));
            if (third.response.parity != second.response.parity)
                error("count C was taken in another generation than count B with no command run between");
            release_now(0, region);
            wait_count(done + 1, 3000);
            expect_hit(3, make_access(DIR_LOOKUP, region, 1 * 4096, 64), frame_of(region, 1));
            cycles(1500);
            expect_pending(done + 1, "count C of the generation the second command closed was held");

            note("count C drains and the second command completes");
            release_now(2, region);
            wait_commands(3000);
            expect_hit(3, make_access(DIR_LOOKUP, region, 3 * 4096, 64), frame_of(region, 3));
            expect_uses(0);
            drain();
        endtask

        // M5: operations on one set in consecutive sequencer slots keep every count
        static task test_back_to_back_same_set();
            int      regions [4];
            int      slots [4];
            int      order [4];
            int      done;
            result_t result;
            regions = '{12'h03c, 12'h13c, 12'h23c, 12'h33c};
            power_up();
            foreach (regions[index]) begin
                setup_region(regions[index], 16);
                publish(regions[index]);
            end
            for (int port = 0; port < 4; port++)
                hold_releases[port] = 1'b1;

            note("four ports miss on four groups of set 0x3c at once");
            for (int port = 0; port < 4; port++)
                send(port, make_access(DIR_LOOKUP, regions[port], port * 4096, 64));
            for (int port = 0; port < 4; port++) begin
                receive(port, result);
                slots[port] = int'(result.response.slot);
                if (!granted_frame(result, frame_of(regions[port], port)))
                    error($sformatf("port %0d lookup answered %s", port, result.response.status.name()));
                for (int other = 0; other < port; other++)
                    if (slots[other] == slots[port])
                        error($sformatf("groups of ports %0d and %0d filled into one slot %0d", other, port,
                                        slots[port]));
            end
            expect_uses(4);
            note($sformatf("groups filled into slots %0d, %0d, %0d and %0d", slots[0], slots[1], slots[2], slots[3]));
            for (int port = 0; port < 4; port++)
                release_now(port);
            expect_uses(0);

            for (int round = 0; round < 4; round++) begin
                note($sformatf("round %0d: four lookups of one page in consecutive cycles", round));
                for (int port = 0; port < 4; port++)
                    send(port, make_access(DIR_LOOKUP, regions[round], round * 4096, 64));
                for (int port = 0; port < 4; port++) begin
                    receive(port, result);
                    if (!granted_frame(result, frame_of(regions[round], round)) || int'(result.response.slot) != slots[round])
                        error($sformatf("port %0d lookup answered %s slot %0d, expected slot %0d", port,
                                        result.response.status.name(), result.response.slot, slots[round]));
                end
                expect_uses(4);

                // Each count must hold the invalidation, so none of the four increments was lost
                remap(regions[round], round);
                publish(regions[round]);
                done = commands_done;
                invalidate(regions[round], round, 1);
                order = '{0, 1, 2, 3};
                for (int index = 3; index > 0; index--) begin
                    int other;
                    int swap;
                    other = random_range(0, index);
                    swap = order[index];
                    order[index] = order[other];
                    order[other] = swap;
                end
                for (int index = 0; index < 3; index++) begin
                    cycles(800);
                    expect_pending(done, $sformatf("%0d of the four counts were held", 4 - index));
                    release_now(order[index], regions[round]);
                end
                cycles(800);
                expect_pending(done, "one of the four counts was held");
                release_now(order[3], regions[round]);
                wait_commands(2000);

                note("four releases in consecutive cycles, then an invalidation of the slot");
                for (int port = 0; port < 4; port++)
                    send(port, make_access(DIR_LOOKUP, regions[round], round * 4096 + 512, 64));
                for (int port = 0; port < 4; port++) begin
                    receive(port, result);
                    if (!granted_frame(result, frame_of(regions[round], round)) || int'(result.response.slot) != slots[round])
                        error($sformatf("port %0d lookup after the walk answered %s slot %0d, expected slot %0d", port,
                                        result.response.status.name(), result.response.slot, slots[round]));
                end
                expect_uses(4);
                for (int port = 0; port < 4; port++)
                    release_now(port);
                expect_uses(0);
                remap(regions[round], (round + 8) % 16);
                publish(regions[round]);
                invalidate(regions[round], (round + 8) % 16, 1);
                wait_count(done + 2, 2000);
            end

            note("random lookups and releases on the four groups of the set");
            for (int port = 0; port < 4; port++) begin
                hold_releases[port] = 1'b0;
                release_delay_min[port] = 0;
                release_delay_max[port] = 3;
            end
            traffic_regions = '{regions[0], regions[1], regions[2], regions[3]};
            traffic_prefetch_percent = 10;
            traffic_bad_percent = 0;
            traffic_beyond_percent = 0;
            traffic_gap = 0;
            run_traffic(40000);
            drain();

            note("every group of the set invalidates at once, so no count was left behind");
            done = commands_done;
            foreach (regions[index]) begin
                remap(regions[index], 15);
                publish(regions[index]);
                invalidate(regions[index], 0, 16);
            end
            wait_commands(4000);
            if (commands_done != done + 4)
                error($sformatf("%0d of 4 invalidations completed", commands_done - done));
            expect_uses(0);
            drain();
        endtask

        // Wait until the host driver has seen the given number of invalidations complete
        static task wait_count(int count, int limit);
            longint start;
            start = cycle;
            while (commands_done < count && cycle - start < limit)
                cycles(1);
            if (commands_done < count)
                error($sformatf("%0d invalidations complete after %0d cycles, expected %0d", commands_done, limit,
                                count));
        endtask
