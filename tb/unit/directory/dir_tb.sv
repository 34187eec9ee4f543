// Directory unit testbench

`timescale 1ns/1ps

module dir_tb;

    import rnic_pkg::*;
    import dir_pkg::*;

    localparam real    CORE_PERIOD = 1000.0 / 93.75;
    localparam longint NEVER       = 64'h7fff_ffff_ffff_ffff;
    localparam int     TABLE_BASE  = 28'h010_0000;
    localparam int     LIST_AREA   = 28'h200_0000;
    localparam int     SPARE_AREA  = 28'h600_0000;

    string       test_name;
    int          errors = 0;
    longint      cycle = 0;
    int unsigned random_state = 32'h1234_5678;

    // Clock and reset
    logic clk = 1'b0;
    logic rst = 1'b1;

    always #(CORE_PERIOD / 2.0) clk = ~clk;

    // Device under test
    logic                  ready;
    logic [27:6]           region_table_base = 22'(TABLE_BASE >> 6);
    logic [3:0]            request_valid = '0;
    logic [3:0]            request_ready;
    dir_request_t [3:0]    request = '0;
    logic [3:0]            response_valid;
    dir_response_t [3:0]   response;
    logic [3:0]            release_valid = '0;
    logic [3:0]            release_ready;
    dir_release_t [3:0]    release_entry = '0;
    logic                  invalidate_valid = 1'b0;
    logic                  invalidate_ready;
    logic [11:0]           invalidate_region = '0;
    logic [15:0]           invalidate_first_page = '0;
    logic [16:0]           invalidate_page_count = '0;
    logic                  invalidate_done;
    logic [3:0]            port_lost = '0;
    logic [2:0]            walk_request_valid;
    logic [2:0]            walk_request_ready = '0;
    chan_request_t [2:0]   walk_request;
    logic [2:0]            walk_response_valid = '0;
    logic [2:0]            walk_response_ready;
    chan_response_t [2:0]  walk_response = '0;
    logic [2:0]            walk_data_valid = '0;
    logic [2:0]            walk_data_ready;
    logic [2:0][63:0]      walk_data = '0;
    logic [2:0]            walk_data_error = '0;
    logic                  event_valid;
    logic                  event_ready = 1'b1;
    event_t                event_entry;
    logic [6:0]            uses_outstanding;

    dir_top dut (
        .clk, .rst, .ready, .region_table_base,
        .request_valid, .request_ready, .request, .response_valid, .response,
        .release_valid, .release_ready, .release_entry,
        .invalidate_valid, .invalidate_ready, .invalidate_region, .invalidate_first_page,
        .invalidate_page_count, .invalidate_done, .port_lost,
        .walk_request_valid, .walk_request_ready, .walk_request,
        .walk_response_valid, .walk_response_ready, .walk_response,
        .walk_data_valid, .walk_data_ready, .walk_data, .walk_data_error,
        .event_valid, .event_ready, .event_entry,
        .uses_outstanding
    );

    // SDRAM contents, one 32-bit word per entry
    logic [31:0] memory [int];

    // Region table
    typedef struct {
        logic        valid;
        logic [2:0]  rights;
        logic [7:0]  pd;
        logic [19:0] key_tag;
        int          length;
        int          list_base;
    } region_t;

    int tracked [int];

    // Frame numbers spread over all bits and never repeat within a test
    int frame_counter = 1;

    // Scoreboard: what the table said, and until when the directory may still say it
    typedef struct packed {
        logic        region_valid;
        logic [2:0]  rights;
        logic [7:0]  pd;
        logic [19:0] key_tag;
        logic [27:0] length;
        logic        page_valid;
        logic [15:0] frame;
    } translation_t;

    typedef struct {
        translation_t value;
        longint       start;
        longint       retire;
        int           closing;
        bit           superseded;
    } version_t;

    version_t versions [int][$];

    // Requests
    typedef struct {
        dir_op_t     op;
        int          region;
        logic [19:0] key_tag;
        logic [7:0]  pd;
        logic [2:0]  rights;
        int          offset;
        int          length;
    } access_t;

    typedef struct {
        access_t       access;
        dir_response_t response;
        longint        issued;
        longint        answered;
    } result_t;

    // Channel errors seen per chunk, for judging DIR_ERROR
    longint error_time [int];

    // Statistics
    int lookups = 0;
    int prefetches = 0;
    int grants_total = 0;
    int denials = 0;
    int channel_errors = 0;
    int misses = 0;
    int prefetch_hits = 0;
    int releases_total = 0;
    longint longest_lookup = 0;
    int denial_codes [int];

    // Use counts held by the ports
    typedef struct {
        int         id;
        int         port;
        logic [9:0] slot;
        logic       parity;
        int         region;
        int         page;
        longint     granted;
        longint     due;
    } count_t;

    count_t counts [$];
    longint release_time [int];
    int     count_id = 0;
    bit     hold_releases [4] = '{0, 0, 0, 0};
    int     release_delay_min [4] = '{0, 0, 0, 0};
    int     release_delay_max [4] = '{200, 200, 200, 200};
    int     release_presented [4] = '{-1, -1, -1, -1};
    longint hold_longest = 0;

    // Answers of a lost port
    bit lost_allowed [4] = '{0, 0, 0, 0};
    int lost_answers = 0;

    // Port drivers. Queues are kept in associative arrays, because Verilator 5.046 miscounts the
    // elements of queues held in a fixed-size array.
    access_t port_queue [int][$];
    result_t results [int][$];
    access_t port_current [4];
    bit      port_waiting [4] = '{0, 0, 0, 0};
    longint  port_issued [4];
    longint  port_idle_until [4] = '{0, 0, 0, 0};
    int      request_limit = 30000;
    bit      port_late [4] = '{0, 0, 0, 0};

    // Random traffic
    bit      traffic [4] = '{0, 0, 0, 0};
    int      traffic_regions [$];
    int      traffic_gap = 8;
    int      traffic_prefetch_percent = 30;
    int      traffic_bad_percent = 4;
    int      traffic_beyond_percent = 3;
    bit      traffic_repeat [4] = '{0, 0, 0, 0};
    access_t traffic_fixed [4];

    // Host invalidation driver
    typedef struct {
        int region;
        int first;
        int count;
    } command_t;

    command_t commands [$];
    command_t command_current;
    command_t command_offered;
    bit       command_running = 1'b0;
    bit       command_waiting = 1'b0;
    int       command_id = 0;
    longint   command_accepted;
    int       command_holders [$];
    int       commands_done = 0;
    int       command_limit = 60000;

    // Channel models: reads answered after a random delay, in any order except per chunk
    typedef struct {
        logic [21:0]  chunk;
        logic [7:0]   tag;
        logic [511:0] data;
        longint       due;
    } read_t;

    read_t  channel_reads [int][$];
    read_t  respond_read [3];
    int     respond_state [3] = '{0, 0, 0};
    int     respond_beat [3];
    bit     respond_error [3];
    int     respond_cut [3];
    bit     hold_chunk [int];
    bit     hold_everything = 1'b0;
    int     error_next [int];
    int     cut_next [int];
    int     reads_of [int];
    int     reads_total = 0;
    bit     tag_busy [int];
    int     latency_min = 4;
    int     latency_max = 40;
    int     request_ready_percent = 80;
    int     beat_gap_percent = 15;
    int     error_percent = 0;
    int     cut_percent = 0;
    int     cuts_sent = 0;
    bit     trace = 1'b0;

    // Monitors
    bit  check_refusal = 1'b0;
    bit  expect_no_uses = 1'b0;
    bit  event_seen = 1'b0;
    bit  quiet_seen = 1'b0;
    int  lookups_in_flight;

    bit clear_models = 1'b0;

    result_t results_scratch;

    // Checks and test steps, kept out of line so the simulator compiles them once
    class bench;

        // Reporting
        static function void error(string message);
            errors++;
            if (errors <= 40)
                $display("%0d: ERROR %s", cycle, message);
            else if (errors == 41)
                $display("%0d: further errors not shown", cycle);
        endfunction

        static function void note(string message);
            $display("%0d: %s", cycle, message);
        endfunction

        static function int unsigned random_word();
            random_state ^= random_state << 13;
            random_state ^= random_state >> 17;
            random_state ^= random_state << 5;
            return random_state;
        endfunction

        static function int random_range(int low, int high);
            return low + int'(random_word() % 32'(high - low + 1));
        endfunction

        static function bit chance(int percent);
            return int'(random_word() % 100) < percent;
        endfunction

        static function logic [31:0] read_word(int address);
            return memory.exists(address >> 2) ? memory[address >> 2] : 32'd0;
        endfunction

        static function void write_word(int address, logic [31:0] data);
            memory[address >> 2] = data;
        endfunction

        static function int descriptor_address(int region);
            return TABLE_BASE + 16 * region;
        endfunction

        static function int descriptor_chunk(int region);
            return descriptor_address(region) >> 6;
        endfunction

        static function region_t region_now(int region);
            region_t     value;
            logic [31:0] word0;
            word0 = read_word(descriptor_address(region));
            value.valid = word0[31];
            value.rights = word0[30:28];
            value.pd = word0[27:20];
            value.key_tag = word0[19:0];
            value.length = int'(read_word(descriptor_address(region) + 4) & 32'h0fff_ffff);
            value.list_base = int'(read_word(descriptor_address(region) + 8) & 32'h0fff_ffc0);
            return value;
        endfunction

        static function int list_chunk(int region, int group);
            return (region_now(region).list_base >> 6) + group;
        endfunction

        static function void track(int region, int pages);
            if (!tracked.exists(region) || tracked[region] < pages)
                tracked[region] = pages;
        endfunction

        static function void write_region(int region, region_t value);
            write_word(descriptor_address(region), {value.valid, value.rights, value.pd, value.key_tag});
            write_word(descriptor_address(region) + 4, {4'd0, 28'(value.length)});
            write_word(descriptor_address(region) + 8, {4'd0, 28'(value.list_base)});
            write_word(descriptor_address(region) + 12, 32'd0);
            track(region, ((value.length + 65535) >> 16) * 16 + 16);
        endfunction

        static function void write_page(int region, int page, logic valid, int frame);
            write_word(region_now(region).list_base + 4 * page, {valid, 15'd0, 16'(frame)});
            track(region, (page / 16) * 16 + 16);
        endfunction

        static function int frame_of(int region, int page);
            return int'(read_word(region_now(region).list_base + 4 * page) & 32'hffff);
        endfunction

        static function int fresh_frame();
            frame_counter++;
            return (frame_counter * 7919 + 4321) % FRAME_LIMIT;
        endfunction

        // Region with every page mapped, read and write allowed
        static function void setup_region(int region, int pages, int length = -1, logic [2:0] rights = 3'b011);
            region_t value;
            value.valid = 1'b1;
            value.rights = rights;
            value.pd = 8'(region * 37 + 5);
            value.key_tag = 20'(region * 40503 + 17);
            value.length = (length < 0) ? pages * 4096 : length;
            value.list_base = LIST_AREA + region * 4096;
            write_region(region, value);
            for (int page = 0; page < pages; page++)
                write_page(region, page, 1'b1, fresh_frame());
        endfunction

        static function int page_key(int region, int page);
            return region * 65536 + page;
        endfunction

        static function translation_t translation_now(int region, int page);
            translation_t value;
            region_t      descriptor;
            logic [31:0]  entry;
            descriptor = region_now(region);
            entry = read_word(descriptor.list_base + 4 * page);
            value.region_valid = descriptor.valid;
            value.rights = descriptor.rights;
            value.pd = descriptor.pd;
            value.key_tag = descriptor.key_tag;
            value.length = 28'(descriptor.length);
            value.page_valid = entry[31];
            value.frame = entry[15:0];
            return value;
        endfunction

        // Record the table as it now stands. Earlier contents stay valid until an invalidation retires them.
        static function void publish(int region, bit retire_at_once = 1'b0);
            for (int page = 0; page < tracked[region]; page++) begin
                int           key;
                translation_t value;
                int           last;
                key = page_key(region, page);
                value = translation_now(region, page);
                if (!versions.exists(key) || versions[key].size() == 0) begin
                    versions[key].push_back('{value: value, start: 0, retire: NEVER, closing: -1, superseded: 1'b0});
                end else begin
                    last = versions[key].size() - 1;
                    if (versions[key][last].value != value) begin
                        versions[key][last].superseded = 1'b1;
                        if (retire_at_once)
                            versions[key][last].retire = cycle;
                        versions[key].push_back('{value: value, start: cycle, retire: NEVER, closing: -1,
                                                  superseded: 1'b0});
                    end
                end
            end
        endfunction

        static function access_t make_access(dir_op_t op, int region, int offset, int length = 64,
                                               bit write = 1'b0);
            access_t access;
            region_t descriptor;
            descriptor = region_now(region);
            access.op = op;
            access.region = region;
            access.key_tag = descriptor.key_tag;
            access.pd = descriptor.pd;
            access.rights = write ? 3'b010 : 3'b001;
            access.offset = offset;
            access.length = length;
            return access;
        endfunction

        static function bit grants(translation_t value, access_t access);
            return value.region_valid && value.key_tag == access.key_tag && value.pd == access.pd
                   && (value.rights & access.rights) == access.rights
                   && longint'(access.offset) + longint'(access.length) <= longint'(value.length)
                   && value.page_valid && value.frame < 16'(FRAME_LIMIT);
        endfunction

        static function string describe(access_t access);
            string name;
            name = (access.op == DIR_LOOKUP) ? string'("LOOKUP") : string'("PREFETCH");
            return $sformatf("%s region 0x%03h offset 0x%07h length %0d", name, access.region, access.offset,
                             access.length);
        endfunction

        static function bit error_since(access_t access, longint since);
            int chunk;
            chunk = descriptor_chunk(access.region);
            if (error_time.exists(chunk) && error_time[chunk] >= since)
                return 1'b1;
            chunk = list_chunk(access.region, access.offset >> 16);
            return error_time.exists(chunk) && error_time[chunk] >= since;
        endfunction

        static function void check_result(int port, result_t result);
            int          key;
            bit          frame_ok;
            bit          hit_ok;
            bit          deny_ok;
            int          expected;
            dir_status_t status;
            access_t     access;
            access = result.access;
            key = page_key(access.region, access.offset >> 12);
            status = result.response.status;
            frame_ok = 1'b0;
            hit_ok = 1'b0;
            deny_ok = 1'b0;
            expected = -1;

            // Outcomes allowed by any table contents still valid at the answer
            if (!versions.exists(key) || versions[key].size() == 0) begin
                translation_t value;
                value = translation_now(access.region, access.offset >> 12);
                if (grants(value, access)) begin
                    hit_ok = 1'b1;
                    expected = int'(value.frame);
                    frame_ok = value.frame == result.response.frame;
                end else
                    deny_ok = 1'b1;
            end else begin
                for (int index = 0; index < versions[key].size(); index++) begin
                    version_t version;
                    version = versions[key][index];
                    if (version.start <= result.answered && result.answered < version.retire) begin
                        if (grants(version.value, access)) begin
                            hit_ok = 1'b1;
                            expected = int'(version.value.frame);
                            if (version.value.frame == result.response.frame)
                                frame_ok = 1'b1;
                        end else
                            deny_ok = 1'b1;
                    end
                end
            end

            if (access.op == DIR_LOOKUP) begin
                lookups++;
                if (result.answered - result.issued > longest_lookup)
                    longest_lookup = result.answered - result.issued;
            end else
                prefetches++;

            // A prefetch never waits for a walk
            if (access.op == DIR_PREFETCH && result.answered - result.issued > 1000)
                error($sformatf("port %0d %s answered after %0d cycles", port, describe(access),
                                result.answered - result.issued));

            case (status)
                DIR_HIT: begin
                    if (access.op == DIR_LOOKUP) begin
                        grants_total++;
                        if (!frame_ok)
                            error($sformatf("port %0d %s granted frame 0x%04h, table allows %s",
                                            port, describe(access), result.response.frame,
                                            hit_ok ? $sformatf("0x%04h", expected) : string'("only a denial")));
                        if (result.response.slot[9:2] != set_of(12'(access.region), 12'(access.offset >> 16)))
                            error($sformatf("port %0d %s granted slot %0d outside set %0d", port, describe(access),
                                            result.response.slot,
                                            set_of(12'(access.region), 12'(access.offset >> 16))));
                    end else begin
                        prefetch_hits++;
                        if (!hit_ok)
                            error($sformatf("port %0d %s answered hit, table allows only a denial",
                                            port, describe(access)));
                    end
                end
                DIR_DENY_KEY, DIR_DENY_RIGHTS, DIR_DENY_BOUNDS, DIR_DENY_MAP: begin
                    denials++;
                    denial_codes[int'(status)] = denial_codes.exists(int'(status)) ? denial_codes[int'(status)] + 1 : 1;
                    if (!deny_ok)
                        error($sformatf("port %0d %s denied (%s), table grants frame 0x%04h",
                                        port, describe(access), status.name(), expected));
                end
                DIR_ERROR: begin
                    channel_errors++;
                    if (access.op != DIR_LOOKUP || !error_since(access, result.issued))
                        error($sformatf("port %0d %s answered DIR_ERROR without a channel error",
                                        port, describe(access)));
                end
                DIR_LOST: begin
                    lost_answers++;
                    if (access.op != DIR_LOOKUP || !lost_allowed[port])
                        error($sformatf("port %0d %s answered DIR_LOST without a port loss", port, describe(access)));
                end
                DIR_MISS: begin
                    misses++;
                    if (access.op == DIR_LOOKUP)
                        error($sformatf("port %0d %s answered DIR_MISS", port, describe(access)));
                end
                default:
                    error($sformatf("port %0d %s answered status %0d", port, describe(access), status));
            endcase
        endfunction

        // Release every held count of a port whose page lies in the given region (-1 for any)
        static function void release_now(int port, int region = -1, int page = -1);
            foreach (counts[index])
                if (counts[index].port == port && (region < 0 || counts[index].region == region)
                        && (page < 0 || counts[index].page == page) && counts[index].due == NEVER)
                    counts[index].due = cycle;
        endfunction

        static function access_t random_access();
            access_t access;
            region_t descriptor;
            int      region;
            int      pages;
            int      page;
            int      byte_offset;
            region = traffic_regions[random_range(0, traffic_regions.size() - 1)];
            descriptor = region_now(region);
            pages = (descriptor.length + 4095) / 4096;
            if (pages == 0 || chance(traffic_beyond_percent))
                page = random_range(0, tracked[region] - 1);
            else
                page = random_range(0, pages - 1);
            byte_offset = random_range(0, 4095);
            access = make_access(chance(traffic_prefetch_percent) ? DIR_PREFETCH : DIR_LOOKUP, region,
                                 page * 4096 + byte_offset,
                                 random_range(1, 4096 - byte_offset > 1024 ? 1024 : 4096 - byte_offset),
                                 descriptor.rights[RIGHT_WRITE] && (!descriptor.rights[RIGHT_READ] || chance(50)));
            if (chance(traffic_bad_percent))
                access.rights = 3'b100;
            if (chance(traffic_bad_percent))
                access.key_tag ^= 20'(1 << random_range(0, 19));
            if (chance(traffic_bad_percent))
                access.pd ^= 8'(1 << random_range(0, 7));
            return access;
        endfunction

        static function dir_request_t request_of(access_t access);
            dir_request_t value;
            value.op = access.op;
            value.region = 12'(access.region);
            value.key_tag = access.key_tag;
            value.pd = access.pd;
            value.rights = access.rights;
            value.offset = 28'(access.offset);
            value.length = 11'(access.length);
            return value;
        endfunction

        static function bit covers(command_t command, int region, int page);
            return region == command.region
                   && (command.count == 0 || (page >= command.first && page < command.first + command.count));
        endfunction

        static function bit covers_group(command_t command, int region, int group);
            return region == command.region
                   && (command.count == 0
                       || (group * 16 + 15 >= command.first && group * 16 < command.first + command.count));
        endfunction

        static function int reads_seen(int chunk);
            return reads_of.exists(chunk) ? reads_of[chunk] : 0;
        endfunction

        static function int reads_waiting();
            int total;
            total = 0;
            for (int channel = 0; channel < 3; channel++)
                total += channel_reads[channel].size() + (respond_state[channel] != 0 ? 1 : 0);
            return total;
        endfunction

        static function logic [511:0] snapshot(logic [21:0] chunk);
            logic [511:0] data;
            for (int word = 0; word < 16; word++)
                data[32 * word +: 32] = read_word(int'({chunk, 6'd0}) + 4 * word);
            return data;
        endfunction

        static function int choose_read(int channel);
            int eligible [$];
            for (int index = 0; index < channel_reads[channel].size(); index++) begin
                read_t candidate;
                bit    blocked;
                candidate = channel_reads[channel][index];
                blocked = candidate.due > cycle || hold_everything || hold_chunk.exists(int'(candidate.chunk));
                for (int older = 0; older < index; older++)
                    if (channel_reads[channel][older].chunk == candidate.chunk)
                        blocked = 1'b1;
                if (!blocked)
                    eligible.push_back(index);
            end
            if (eligible.size() == 0)
                return -1;
            return eligible[random_range(0, eligible.size() - 1)];
        endfunction

        // Test sequencing, run on the falling edge to stay clear of the models
        static task cycles(int count);
            repeat (count) @(negedge clk);
        endtask

        static task wait_ready(int limit = 2000);
            longint start;
            start = cycle;
            while (!ready && cycle - start < limit)
                cycles(1);
            if (!ready)
                error($sformatf("directory not ready %0d cycles after reset", limit));
        endtask

        static task power_up();
            rst = 1'b1;
            cycles(8);
            rst = 1'b0;
            wait_ready();
            cycles(4);
        endtask

        static task send(int port, access_t access);
            port_queue[port].push_back(access);
        endtask

        static task receive(int port, output result_t result, input int limit = 30000);
            longint start;
            start = cycle;
            while (results[port].size() == 0 && cycle - start < limit)
                cycles(1);
            if (results[port].size() == 0) begin
                error($sformatf("port %0d: no answer within %0d cycles", port, limit));
                result.response.status = DIR_MISS;
                result.response.frame = '0;
            end else
                result = results[port].pop_front();
        endtask

        static task access_once(int port, access_t access, output result_t result, input int limit = 30000);
            send(port, access);
            receive(port, result, limit);
        endtask

        static task expect_hit(int port, access_t access, int frame = -1);
            result_t result;
            access_once(port, access, result);
            if (result.response.status != DIR_HIT)
                error($sformatf("port %0d %s answered %s, expected a hit", port, describe(access),
                                result.response.status.name()));
            else if (frame >= 0 && access.op == DIR_LOOKUP && int'(result.response.frame) != frame)
                error($sformatf("port %0d %s granted frame 0x%04h, expected 0x%04h", port, describe(access),
                                result.response.frame, frame));
        endtask

        static function bit granted_frame(result_t result, int frame);
            return result.response.status == DIR_HIT && int'(result.response.frame) == frame;
        endfunction

        static function bit is_denial(dir_status_t status);
            return status inside {DIR_DENY_KEY, DIR_DENY_RIGHTS, DIR_DENY_BOUNDS, DIR_DENY_MAP};
        endfunction

        static task expect_denial(int port, access_t access);
            result_t result;
            access_once(port, access, result);
            if (!is_denial(result.response.status))
                error($sformatf("port %0d %s answered %s, expected a denial", port, describe(access),
                                result.response.status.name()));
        endtask

        static task expect_status(int port, access_t access, dir_status_t status);
            result_t result;
            access_once(port, access, result);
            if (result.response.status != status)
                error($sformatf("port %0d %s answered %s, expected %s", port, describe(access),
                                result.response.status.name(), status.name()));
        endtask

        static task invalidate(int region, int first, int count);
            commands.push_back('{region: region, first: first, count: count});
        endtask

        static task wait_commands(int limit = 60000);
            longint start;
            start = cycle;
            while ((commands.size() > 0 || command_waiting || command_running) && cycle - start < limit)
                cycles(1);
            if (commands.size() > 0 || command_waiting || command_running)
                error($sformatf("invalidations still running after %0d cycles", limit));
        endtask

        static task wait_reads(int chunk, int count, int limit = 5000);
            longint start;
            start = cycle;
            while (reads_seen(chunk) < count && cycle - start < limit)
                cycles(1);
            if (reads_seen(chunk) < count)
                error($sformatf("chunk 0x%06h read %0d times, expected %0d", chunk, reads_seen(chunk), count));
        endtask

        // Let the traffic stop, return every count and compare the directory's total
        static task drain(int limit = 100000);
            longint start;
            for (int port = 0; port < 4; port++) begin
                traffic[port] = 1'b0;
                hold_releases[port] = 1'b0;
                release_now(port);
            end
            hold_everything = 1'b0;
            hold_chunk.delete();
            start = cycle;
            while ((counts.size() > 0 || port_waiting[0] || port_waiting[1] || port_waiting[2] || port_waiting[3]
                    || port_queue[0].size() > 0 || port_queue[1].size() > 0 || port_queue[2].size() > 0
                    || port_queue[3].size() > 0 || commands.size() > 0 || command_waiting || command_running)
                   && cycle - start < limit)
                cycles(1);
            if (counts.size() > 0)
                error($sformatf("%0d counts still held after %0d cycles", counts.size(), limit));
            cycles(100);
            for (int port = 0; port < 4; port++)
                results[port].delete();
            if (uses_outstanding != 0)
                error($sformatf("uses_outstanding %0d after every count was released", uses_outstanding));
        endtask

        // Let the counts that are not held come back, then compare the directory's total
        static task expect_uses(int expected);
            longint start;
            bit     scheduled;
            start = cycle;
            do begin
                scheduled = 1'b0;
                foreach (counts[index])
                    if (counts[index].due != NEVER)
                        scheduled = 1'b1;
                for (int port = 0; port < 4; port++)
                    if (port_waiting[port] || port_queue[port].size() > 0)
                        scheduled = 1'b1;
                if (scheduled)
                    cycles(1);
            end while (scheduled && cycle - start < 20000);
            cycles(60);
            if (int'(uses_outstanding) != expected)
                error($sformatf("uses_outstanding %0d, expected %0d", uses_outstanding, expected));
        endtask

        static task summary();
            string codes;
            codes = "";
            foreach (denial_codes[code]) begin
                dir_status_t status;
                status = dir_status_t'(code);
                codes = {codes, $sformatf(", %s %0d", status.name(), denial_codes[code])};
            end
            note({$sformatf("%0d lookups (%0d granted, %0d channel errors, longest %0d cycles), ",
                            lookups, grants_total, channel_errors, longest_lookup),
                  $sformatf("%0d prefetches (%0d hits, %0d misses), %0d denials%s, ",
                            prefetches, prefetch_hits, misses, denials,
                            codes.len() > 0 ? {" (", codes.substr(2, codes.len() - 1), ")"} : string'("")),
                  $sformatf("%0d releases, %0d table reads, %0d invalidations",
                            releases_total, reads_total, commands_done)});
        endtask

        static task report();
            summary();
            if (errors == 0)
                $display("PASS %s", test_name);
            else
                $display("FAIL %s (%0d errors)", test_name, errors);
        endtask

        `include "dir_tests.svh"

    endclass

    task automatic port_step(int port);
        // Take the answer
        if (response_valid[port]) begin
            if (!port_waiting[port]) begin
                bench::error($sformatf("port %0d answered with no request outstanding", port));
            end else begin
                result_t result;
                result.access = port_current[port];
                result.response = response[port];
                result.issued = port_issued[port];
                result.answered = cycle;
                bench::check_result(port, result);
                if (result.access.op == DIR_LOOKUP && result.response.status == DIR_HIT) begin
                    count_t count;
                    count.id = count_id++;
                    count.port = port;
                    count.slot = result.response.slot;
                    count.parity = result.response.parity;
                    count.region = result.access.region;
                    count.page = result.access.offset >> 12;
                    count.granted = cycle;
                    count.due = hold_releases[port]
                                ? NEVER
                                : cycle + longint'(bench::random_range(release_delay_min[port],
                                                                       release_delay_max[port]));
                    counts.push_back(count);
                end
                results[port].push_back(result);
                port_waiting[port] = 1'b0;
                port_late[port] = 1'b0;
                port_idle_until[port] = cycle + longint'(bench::random_range(0, traffic_gap));
            end
        end

        // Hand over the request
        if (request_valid[port] && request_ready[port]) begin
            if (!ready)
                bench::error($sformatf("port %0d request accepted while the directory is not ready", port));
            port_waiting[port] = 1'b1;
            port_issued[port] = cycle;
            request_valid[port] <= 1'b0;
        end else if (!request_valid[port] && !port_waiting[port]) begin
            if (port_queue[port].size() > 0) begin
                port_current[port] = port_queue[port].pop_front();
                request[port] <= bench::request_of(port_current[port]);
                request_valid[port] <= 1'b1;
            end else if (traffic[port] && cycle >= port_idle_until[port] && !rst) begin
                port_current[port] = traffic_repeat[port] ? traffic_fixed[port] : bench::random_access();
                request[port] <= bench::request_of(port_current[port]);
                request_valid[port] <= 1'b1;
            end
        end

        if (port_waiting[port] && !port_late[port] && cycle - port_issued[port] > longint'(request_limit)) begin
            port_late[port] = 1'b1;
            bench::error($sformatf("port %0d %s unanswered after %0d cycles", port, bench::describe(port_current[port]),
                            request_limit));
        end
    endtask

    task automatic release_step(int port);
        if (release_valid[port] && release_ready[port]) begin
            if (!ready)
                bench::error($sformatf("port %0d release accepted while the directory is not ready", port));
            for (int index = 0; index < counts.size(); index++)
                if (counts[index].id == release_presented[port]) begin
                    if (cycle - counts[index].granted > hold_longest)
                        hold_longest = cycle - counts[index].granted;
                    counts.delete(index);
                    break;
                end
            release_time[release_presented[port]] = cycle;
            releases_total++;
            release_presented[port] = -1;
            release_valid[port] <= 1'b0;
        end
        if (release_presented[port] < 0) begin
            foreach (counts[index])
                if (counts[index].port == port && counts[index].due <= cycle) begin
                    release_presented[port] = counts[index].id;
                    release_entry[port] <= '{slot: counts[index].slot, parity: counts[index].parity};
                    release_valid[port] <= 1'b1;
                    break;
                end
        end
    endtask

    task automatic command_step();
        if (invalidate_done) begin
            if (!command_running) begin
                bench::error("invalidate_done with no command running");
            end else begin
                // Every count held when the command was taken on a covered group must be back
                foreach (command_holders[index]) begin
                    int id;
                    id = command_holders[index];
                    if (!release_time.exists(id) || release_time[id] >= cycle)
                        bench::error($sformatf("INVALIDATE region 0x%03h pages %0d+%0d done while count %0d was held",
                                               command_current.region, command_current.first, command_current.count,
                                               id));
                end
                foreach (versions[key])
                    for (int index = 0; index < versions[key].size(); index++)
                        if (versions[key][index].closing == command_id)
                            versions[key][index].retire = cycle;
                commands_done++;
                command_running = 1'b0;
            end
        end

        // The next command waits at the interface while one runs
        if (invalidate_valid && invalidate_ready) begin
            if (!ready)
                bench::error("INVALIDATE accepted while the directory is not ready");
            if (command_running)
                bench::error("INVALIDATE accepted while the previous one was still running");
            command_current = command_offered;
            command_id++;
            command_accepted = cycle;
            command_running = 1'b1;
            command_waiting = 1'b0;
            invalidate_valid <= 1'b0;
            command_holders.delete();
            foreach (counts[index])
                if (bench::covers_group(command_current, counts[index].region, counts[index].page >> 4))
                    command_holders.push_back(counts[index].id);
            for (int page = 0; page < tracked[command_current.region]; page++)
                if (bench::covers(command_current, command_current.region, page)) begin
                    int key;
                    key = bench::page_key(command_current.region, page);
                    if (versions.exists(key))
                        for (int index = 0; index < versions[key].size(); index++)
                            if (versions[key][index].superseded && versions[key][index].retire == NEVER
                                    && versions[key][index].closing < 0)
                                versions[key][index].closing = command_id;
                end
        end else if (!command_waiting && commands.size() > 0) begin
            command_offered = commands.pop_front();
            invalidate_region <= 12'(command_offered.region);
            invalidate_first_page <= 16'(command_offered.first);
            invalidate_page_count <= 17'(command_offered.count);
            invalidate_valid <= 1'b1;
            command_waiting = 1'b1;
        end

        // Give a lost command up so that the test can go on
        if (command_running && cycle - command_accepted > longint'(command_limit)) begin
            bench::error($sformatf("INVALIDATE region 0x%03h pages %0d+%0d not complete after %0d cycles",
                                   command_current.region, command_current.first, command_current.count,
                                   command_limit));
            command_running = 1'b0;
        end
    endtask

    // Beats from the cut on carry the error flag and no valid data, as after a channel reset
    task automatic present_beat(int channel);
        bit cut;
        cut = respond_beat[channel] >= respond_cut[channel];
        if (bench::chance(beat_gap_percent)) begin
            walk_data_valid[channel] <= 1'b0;
        end else begin
            walk_data_valid[channel] <= 1'b1;
            walk_data[channel] <= respond_read[channel].data[64 * respond_beat[channel] +: 64] ^ {64{cut}};
            walk_data_error[channel] <= cut;
        end
    endtask

    task automatic channel_step(int channel);
        // Take a read request
        if (walk_request_valid[channel] && walk_request_ready[channel]) begin
            chan_request_t taken;
            read_t         read;
            taken = walk_request[channel];
            if (!ready)
                bench::error($sformatf("channel %0d read issued while the directory is not ready", channel));
            if (channel_of({taken.chunk, 6'd0}) != 2'(channel))
                bench::error($sformatf("chunk 0x%06h read on channel %0d, belongs to channel %0d", taken.chunk, channel,
                                channel_of({taken.chunk, 6'd0})));
            if (taken.write || taken.lock || taken.byte_mask != '1 || taken.requester != 3'(REQUESTER_WALKER))
                bench::error($sformatf("walker request to chunk 0x%06h is not a plain 64-byte read by requester 4",
                                taken.chunk));
            if (tag_busy.exists(int'(taken.tag)))
                bench::error($sformatf("walker reused tag 0x%02h while it was outstanding", taken.tag));
            tag_busy[int'(taken.tag)] = 1'b1;
            read.chunk = taken.chunk;
            read.tag = taken.tag;
            read.data = bench::snapshot(taken.chunk);
            read.due = cycle + longint'(bench::random_range(latency_min, latency_max));
            channel_reads[channel].push_back(read);
            if (trace)
                bench::note($sformatf("channel %0d read chunk 0x%06h tag 0x%02h", channel, taken.chunk, taken.tag));
            reads_of[int'(taken.chunk)] = bench::reads_seen(int'(taken.chunk)) + 1;
            reads_total++;
        end
        walk_request_ready[channel] <= bench::chance(request_ready_percent);

        // Answer one read at a time
        case (respond_state[channel])
            0: begin
                int pick;
                pick = bench::choose_read(channel);
                if (pick >= 0) begin
                    int chunk;
                    respond_read[channel] = channel_reads[channel][pick];
                    channel_reads[channel].delete(pick);
                    chunk = int'(respond_read[channel].chunk);
                    respond_error[channel] = bench::chance(error_percent);
                    if (error_next.exists(chunk) && error_next[chunk] > 0) begin
                        respond_error[channel] = 1'b1;
                        error_next[chunk]--;
                    end
                    respond_cut[channel] = 8;
                    if (!respond_error[channel] && ((cut_percent > 0 && bench::chance(cut_percent))
                                                    || (cut_next.exists(chunk) && cut_next[chunk] > 0))) begin
                        if (cut_next.exists(chunk) && cut_next[chunk] > 0)
                            cut_next[chunk]--;
                        respond_cut[channel] = bench::random_range(1, 7);
                        cuts_sent++;
                    end
                    if (respond_error[channel] || respond_cut[channel] < 8)
                        error_time[chunk] = cycle;
                    if (trace)
                        bench::note($sformatf("channel %0d answers chunk 0x%06h tag 0x%02h%s", channel, chunk,
                                              respond_read[channel].tag,
                                              respond_error[channel] ? string'(" with an error")
                                              : respond_cut[channel] < 8
                                              ? $sformatf(" cut at beat %0d", respond_cut[channel])
                                              : string'("")));
                    walk_response[channel] <= '{requester: 3'(REQUESTER_WALKER), tag: respond_read[channel].tag,
                                                write: 1'b0, error: respond_error[channel]};
                    walk_response_valid[channel] <= 1'b1;
                    respond_beat[channel] = 0;
                    // Data may already wait beside its header
                    if (!respond_error[channel] && bench::chance(50))
                        present_beat(channel);
                    respond_state[channel] = 1;
                end
            end
            1: begin
                if (walk_data_valid[channel] && walk_data_ready[channel])
                    bench::error($sformatf("channel %0d data taken before its header", channel));
                if (walk_response_valid[channel] && walk_response_ready[channel]) begin
                    walk_response_valid[channel] <= 1'b0;
                    tag_busy.delete(int'(respond_read[channel].tag));
                    // Send no data after an error header, as the walker and the movers expect
                    if (respond_error[channel]) begin
                        respond_state[channel] = 0;
                    end else begin
                        respond_state[channel] = 2;
                        if (!walk_data_valid[channel])
                            present_beat(channel);
                    end
                end
            end
            2: begin
                if (walk_data_valid[channel] && walk_data_ready[channel]) begin
                    respond_beat[channel]++;
                    if (respond_beat[channel] == 8) begin
                        walk_data_valid[channel] <= 1'b0;
                        respond_state[channel] = 0;
                    end else
                        present_beat(channel);
                end else if (!walk_data_valid[channel])
                    present_beat(channel);
            end
            default: respond_state[channel] = 0;
        endcase
    endtask

    task automatic monitor_step();
        if (event_valid && !event_seen) begin
            event_seen = 1'b1;
            bench::error($sformatf("event 0x%02h posted with no frame error injected", event_entry.word0[7:0]));
        end

        lookups_in_flight = 0;
        for (int port = 0; port < 4; port++)
            if (port_waiting[port] && port_current[port].op == DIR_LOOKUP)
                lookups_in_flight++;
        // A count shows in the total before its grant arrives and stays until its release is processed
        if (int'(uses_outstanding) < counts.size())
            bench::error($sformatf("uses_outstanding %0d below the %0d counts held", uses_outstanding, counts.size()));
        if (int'(uses_outstanding) > counts.size() + lookups_in_flight + 17)
            bench::error({$sformatf("uses_outstanding %0d above the %0d counts held, ", uses_outstanding, counts.size()),
                          $sformatf("%0d lookups in flight and 17 queued releases", lookups_in_flight)});
        if (expect_no_uses && uses_outstanding != 0)
            bench::error($sformatf("uses_outstanding %0d with only prefetches running", uses_outstanding));

        // Nothing is served while the directory is in reset or sweeping
        if (rst || !ready) begin
            if (|response_valid || |walk_request_valid || invalidate_done)
                bench::error("directory output active while not ready");
            if (check_refusal && (|request_ready || |release_ready || invalidate_ready) && !quiet_seen) begin
                quiet_seen = 1'b1;
                bench::error($sformatf("interface ready while the directory is not (request %4b, release %4b, %s)",
                                       request_ready, release_ready,
                                       $sformatf("invalidate %b, rst %b", invalidate_ready, rst)));
            end
        end
    endtask

    task automatic clear_all();
        for (int port = 0; port < 4; port++) begin
            port_waiting[port] = 1'b0;
            port_late[port] = 1'b0;
            release_presented[port] = -1;
        end
        request_valid <= '0;
        release_valid <= '0;
        invalidate_valid <= 1'b0;
        walk_response_valid <= '0;
        walk_data_valid <= '0;
        counts.delete();
        commands.delete();
        command_running = 1'b0;
        command_waiting = 1'b0;
        for (int channel = 0; channel < 3; channel++) begin
            channel_reads[channel].delete();
            respond_state[channel] = 0;
        end
        tag_busy.delete();
        // The directory forgets everything, so no earlier table contents may come back
        foreach (versions[key])
            for (int index = 0; index < versions[key].size(); index++)
                if (versions[key][index].superseded && versions[key][index].retire == NEVER)
                    versions[key][index].retire = cycle;
    endtask

    // Sample every model at the rising edge and drive just after it
    always @(posedge clk) begin
        cycle++;
        if (clear_models) begin
            clear_models = 1'b0;
            clear_all();
        end else begin
            monitor_step();
            for (int channel = 0; channel < 3; channel++)
                channel_step(channel);
            for (int port = 0; port < 4; port++) begin
                port_step(port);
                release_step(port);
            end
            command_step();
        end
    end

    initial begin
        int seed;
        if (!$value$plusargs("TEST=%s", test_name))
            test_name = "hit_miss";
        trace = $test$plusargs("TRACE");
        if ($value$plusargs("SEED=%d", seed))
            random_state = 32'(seed) ^ 32'h9e37_79b9;
        bench::note($sformatf("test %s", test_name));
        bench::run_test(test_name);
        bench::report();
        $finish;
    end

    // Stop a test that hangs
    initial begin
        longint limit;
        if (!$value$plusargs("CYCLES=%d", limit))
            limit = 2_000_000;
        while (cycle < limit)
            bench::cycles(1000);
        bench::error($sformatf("test still running after %0d cycles", limit));
        bench::report();
        $finish;
    end

endmodule
