// Top level with stand-in channels: register ring through all nine nodes, key
// load, event log and counters, test entry and shift clocks.
`timescale 1ns / 1ps

module top_tb;

    import channel_stub_pkg::*;

    localparam int CHANNELS = 8;

    typedef struct packed {
        logic [3:0]  code;
        logic [33:0] addr;
    } logged_t;

    // Clocks
    logic clk = 1'b0;
    logic ring_clk = 1'b0;
    logic test_clk = 1'b0;

    initial forever #0.5 clk = ~clk;
    initial begin
        #2.3;
        forever #4.9865 ring_clk = ~ring_clk;
    end
    initial begin
        #0.7;
        forever #1.25 test_clk = ~test_clk;
    end

    // Ports
    logic         rst_n = 1'b0;
    logic         ring_rst_n = 1'b0;
    logic         test_mode = 1'b0;
    logic         scan_en = 1'b0;
    logic         shift_run = 1'b0;
    logic [131:0] scan_in = '0;
    logic [131:0] scan_out;
    logic         ring_in_valid = 1'b0;
    logic [7:0]   ring_in_data = '0;
    logic         ring_out_valid;
    logic [7:0]   ring_out_data;

    logic [7:0]    req_ready;
    logic [7:0]    ctr_valid;
    logic [7:0]    ctr_op;
    logic [223:0]  ctr_page;
    logic [7:0]    pt_valid;
    logic [47:0]   pt_id;
    logic [15:0]   pt_status;
    logic [2047:0] pt_data;
    logic [7:0]    wr_ready;
    logic [7:0]    ct_valid;
    logic [47:0]   ct_id;
    logic [15:0]   ct_status;
    logic [2559:0] ct_data;

    mee_top dut (
        .req_valid      ('0),
        .req_ready      (req_ready),
        .req_op         ('0),
        .req_addr       ('0),
        .req_id         ('0),
        .ctr_valid      (ctr_valid),
        .ctr_ready      ('0),
        .ctr_op         (ctr_op),
        .ctr_page       (ctr_page),
        .rd_valid       ('0),
        .rd_id          ('0),
        .rd_data        ('0),
        .pt_valid       (pt_valid),
        .pt_id          (pt_id),
        .pt_status      (pt_status),
        .pt_data        (pt_data),
        .wr_valid       ('0),
        .wr_ready       (wr_ready),
        .wr_fill        ('0),
        .wr_poison      ('0),
        .wr_data        ('0),
        .ct_valid       (ct_valid),
        .ct_id          (ct_id),
        .ct_status      (ct_status),
        .ct_data        (ct_data),
        .clk            (clk),
        .ring_clk       (ring_clk),
        .test_clk       (test_clk),
        .rst_n          (rst_n),
        .ring_rst_n     (ring_rst_n),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .shift_run      (shift_run),
        .scan_in        (scan_in),
        .scan_out       (scan_out),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data)
    );

    int errors = 0;
    int checks = 0;

    task automatic fail(string message);
        errors++;
        $display("%0t ERROR %s", $realtime, message);
    endtask

    task automatic expect_equal(string what, logic [31:0] value, logic [31:0] expected);
        checks++;
        if (value !== expected) begin
            fail($sformatf("%s is %h, expected %h", what, value, expected));
        end
    endtask

    // Host side of the ring: one packet at a time
    task automatic transact(bit write, int node, logic [7:0] address, logic [31:0] data,
                            output logic [31:0] returned);
        logic [7:0] bytes [6];
        logic [7:0] header;
        int count = 0;
        int timeout = 0;
        header = {write, 3'b000, 4'(node)};
        bytes = '{header, address, data[7:0], data[15:8], data[23:16], data[31:24]};
        // Bytes come back nine ring_clk cycles after they enter, so the
        // whole packet is sent before the first one returns.
        for (int index = 0; index < 6; index++) begin
            @(negedge ring_clk);
            ring_in_valid = 1'b1;
            ring_in_data = bytes[index];
        end
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
        while (count < 6 && timeout < 100) begin
            @(posedge ring_clk);
            timeout++;
            if (ring_out_valid) begin
                if (count < 2 && ring_out_data !== bytes[count]) begin
                    fail($sformatf("byte %0d came back as %h", count, ring_out_data));
                end
                if (count >= 2) returned[8 * (count - 2) +: 8] = ring_out_data;
                count++;
            end
        end
        if (count < 6) fail("packet lost in the ring");
    endtask

    task automatic reg_write(int node, logic [7:0] address, logic [31:0] data);
        logic [31:0] unused;
        transact(1'b1, node, address, data, unused);
    endtask

    // Posted read: the second packet returns what the first fetched
    task automatic reg_read(int node, logic [7:0] address, output logic [31:0] value);
        transact(1'b0, node, address, 32'h0, value);
        transact(1'b0, node, address, 32'h0, value);
    endtask

    task automatic check_register(int node, logic [7:0] address, logic [31:0] expected);
        logic [31:0] value;
        reg_read(node, address, value);
        expect_equal($sformatf("node %0d register %h", node, address), value, expected);
    endtask

    // Channel events from the stand-ins, one cycle each
    logged_t sent [CHANNELS][$];
    int      counts [CHANNELS][6];

    // At most twelve error events, so that the sixteen-entry log keeps them all
    task automatic send_events(int cycles, int percent);
        int error_events = 0;
        repeat (cycles) begin
            @(negedge clk);
            for (int c = 0; c < CHANNELS; c++) begin
                logic [3:0] code = 4'($urandom_range(15, 0));
                logic [33:0] addr = {$urandom, 2'($urandom)};
                if ((code == 5 || code == 6 || code == 7 || code == 10) && error_events == 12) code = 4'd1;
                evt_valid[c] = $urandom_range(99, 0) < percent;
                evt_code[c] = code;
                evt_addr[c] = addr;
                if (evt_valid[c]) begin
                    if (code >= 1 && code <= 4) counts[c][(code - 1) / 2]++;
                    if (code == 1 || code == 3) counts[c][2]++;
                    if (code == 2 || code == 4) counts[c][3]++;
                    if (code == 5) counts[c][4]++;
                    if (code == 6) counts[c][5]++;
                    if (code == 5 || code == 6 || code == 7 || code == 10) begin
                        sent[c].push_back('{code, addr});
                        error_events++;
                    end
                end
            end
        end
        @(negedge clk);
        evt_valid = '0;
    endtask

    task automatic check_counters();
        for (int c = 0; c < CHANNELS; c++) begin
            for (int kind = 0; kind < 6; kind++) begin
                check_register(0, 8'h20 + 8'(8 * c + kind), 32'(counts[c][kind]));
            end
        end
    endtask

    task automatic check_log();
        logic [31:0] head;
        logic [31:0] head_address;
        int total = 0;
        int logged = 0;
        for (int c = 0; c < CHANNELS; c++) total += sent[c].size();
        forever begin
            reg_read(0, 8'h10, head);
            if (!head[31]) break;
            reg_read(0, 8'h11, head_address);
            checks++;
            if (sent[head[29:27]].size() == 0) begin
                fail($sformatf("logged event %h %h was not sent", head, head_address));
            end else begin
                logged_t oldest = sent[head[29:27]].pop_front();
                if (oldest.code !== head[26:23] || oldest.addr !== {head[1:0], head_address}) begin
                    fail($sformatf("logged %h %h, expected %h %h", head, head_address, oldest.code,
                                   oldest.addr));
                end
            end
            reg_write(0, 8'h12, 32'h0);
            logged++;
        end
        expect_equal("events logged", logged, total);
        $display("%0d events logged", logged);
        expect_equal("empty log head", head, 32'h0);
    endtask

    // Two key-load write packets back to back
    task automatic send_load_pair();
        logic [7:0] bytes [6] = '{8'h80, 8'h02, 8'h01, 8'h00, 8'h00, 8'h00};
        repeat (2) begin
            for (int index = 0; index < 6; index++) begin
                @(negedge ring_clk);
                ring_in_valid = 1'b1;
                ring_in_data = bytes[index];
            end
        end
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
        repeat (20) @(negedge ring_clk);
    endtask

    // Loads seen at the key unit, and those that start within the round trip
    // of the idle answer after the previous one ended
    int   loads = 0;
    int   close_loads = 0;
    int   hold_low_cycles = 1000;
    logic hold_before = 1'b0;

    always @(posedge clk) begin
        if (dut.rk_hold && !hold_before) begin
            loads++;
            if (hold_low_cycles <= dut.IDLE_LATENCY) close_loads++;
        end
        hold_low_cycles = dut.rk_hold ? 0 : hold_low_cycles + 1;
        hold_before = dut.rk_hold;
    end

    // Probes into the stand-in channels
    int          probe_key_count [CHANNELS];
    logic [31:0] probe_key_words [CHANNELS][4];
    logic        probe_accept [CHANNELS];
    logic        probe_test_mode [CHANNELS];
    logic        probe_reset [CHANNELS];
    int          probe_edges [CHANNELS][4];

    for (genvar c = 0; c < CHANNELS; c++) begin : g_probe
        always @* begin
            probe_key_count[c] = dut.g_channel[c].u_channel.key_word_count;
            probe_key_words[c][0] = dut.g_channel[c].u_channel.key_words[0];
            probe_key_words[c][1] = dut.g_channel[c].u_channel.key_words[3];
            probe_key_words[c][2] = dut.g_channel[c].u_channel.key_words[44];
            probe_key_words[c][3] = dut.g_channel[c].u_channel.key_words[45];
            probe_accept[c] = dut.g_channel[c].u_channel.accept_enable;
            probe_test_mode[c] = dut.g_channel[c].u_channel.test_mode;
            probe_reset[c] = dut.g_channel[c].u_channel.core_reset;
            for (int group = 0; group < 4; group++) begin
                probe_edges[c][group] = dut.g_channel[c].u_channel.shift_edges[group];
            end
        end
    end

    // Test entry: core reset seen by every channel before test mode
    int channel_reset_cycles;

    always @(posedge clk) begin
        if (test_mode && !dut.test_mode_internal && dut.g_channel[0].u_channel.core_reset) begin
            channel_reset_cycles++;
        end
    end

    initial begin
        logic [127:0] data_key;
        logic [63:0]  hash_key;
        logic [31:0]  value;

        for (int c = 0; c < CHANNELS; c++) begin
            evt_code[c] = '0;
            evt_addr[c] = '0;
        end

        // Power-up with both resets at their minimum length
        repeat (4) @(negedge ring_clk);
        rst_n = 1'b1;
        ring_rst_n = 1'b1;
        repeat (6) @(negedge ring_clk);

        // Registers of the top and of each channel
        check_register(0, 8'h00, 32'h4D45_4501);
        check_register(0, 8'h01, 32'h0);
        check_register(0, 8'h7F, 32'h0);
        status_keys = 8'h5A;
        status_tags = 8'hC3;
        status_miss = 8'h0F;
        status_idle = 8'hF0;
        for (int c = 0; c < CHANNELS; c++) begin
            check_register(c + 1, 8'h00, {25'b0, 3'(c), status_idle[c], status_miss[c], status_tags[c],
                                          status_keys[c]});
            check_register(c + 1, 8'h01, 32'h1);
        end
        reg_write(3, 8'h01, 32'h0);
        check_register(3, 8'h01, 32'h0);
        expect_equal("accept enable of channel 2", probe_accept[2], 1'b0);
        expect_equal("accept enable of channel 3", probe_accept[3], 1'b1);
        reg_write(3, 8'h01, 32'h1);
        check_register(3, 8'h01, 32'h1);

        // Key load waits until every channel is idle
        data_key = {$urandom, $urandom, $urandom, $urandom};
        hash_key = {$urandom, $urandom};
        for (int word = 0; word < 4; word++) reg_write(0, 8'h04 + 8'(word), data_key[32 * word +: 32]);
        for (int word = 0; word < 2; word++) reg_write(0, 8'h08 + 8'(word), hash_key[32 * word +: 32]);
        // Only channel 5 is still busy, and no channel gets a word until it is done.
        status_idle = 8'hDF;
        reg_write(0, 8'h02, 32'h1);
        check_register(0, 8'h01, 32'h2);
        repeat (200) @(negedge clk);
        for (int c = 0; c < CHANNELS; c++) begin
            expect_equal("key words while channel 5 is busy", probe_key_count[c], 0);
        end
        check_register(0, 8'h01, 32'h2);
        status_idle = 8'hFF;
        repeat (100) @(negedge clk);
        check_register(0, 8'h01, 32'h1);
        for (int c = 0; c < CHANNELS; c++) begin
            expect_equal("key words", probe_key_count[c], 46);
            expect_equal("round key 0 word 0", probe_key_words[c][0], data_key[127:96]);
            expect_equal("round key 0 word 3", probe_key_words[c][1], data_key[31:0]);
            expect_equal("H low", probe_key_words[c][2], hash_key[31:0]);
            expect_equal("H high", probe_key_words[c][3], hash_key[63:32]);
        end

        // Two loads as close as the ring allows, under traffic. The second
        // load write follows the first packet directly and reaches the key
        // unit about 60 cycles after it, so with the channels' work varied
        // from run to run it lands during the first load (and is ignored) or
        // in the first cycles after it, while the idle answers from the first
        // load are still on their way back.
        status_keys = '1;
        traffic = 1'b1;
        close_loads = 0;
        for (int work = 0; work < 12; work++) begin
            automatic int loads_before = loads;
            automatic int words_before [CHANNELS];
            for (int c = 0; c < CHANNELS; c++) words_before[c] = probe_key_count[c];
            work_cycles = work;
            send_load_pair();
            repeat (300) @(negedge clk);
            checks++;
            if (loads - loads_before < 1 || loads - loads_before > 2) begin
                fail($sformatf("%0d loads from two load writes", loads - loads_before));
            end
            for (int c = 0; c < CHANNELS; c++) begin
                expect_equal("key words of close loads", probe_key_count[c] - words_before[c],
                             46 * (loads - loads_before));
            end
        end
        traffic = 1'b0;
        status_keys = 8'h5A;
        $display("%0d of the second loads started within %0d cycles of the first one's end", close_loads,
                 dut.IDLE_LATENCY);
        checks++;
        if (close_loads == 0) fail("no load started while the previous one's idle answers were in flight");
        expect_equal("key words at a busy channel", key_errors, 0);
        check_register(0, 8'h01, 32'h1);
        for (int c = 0; c < CHANNELS; c++) begin
            expect_equal("requests taken between loads", 32'(accepted[c] > 0), 1);
        end

        // Events into the counters and the log
        send_events(2000, 5);
        check_counters();
        check_log();
        reg_write(0, 8'h60, 32'h0);
        for (int c = 0; c < CHANNELS; c++) begin
            for (int kind = 0; kind < 6; kind++) counts[c][kind] = 0;
        end
        check_counters();

        // Test entry: every channel's core reset is held before test mode
        channel_reset_cycles = 0;
        @(negedge clk);
        test_mode = 1'b1;
        repeat (264) @(negedge clk);
        checks++;
        if (channel_reset_cycles < 256) fail($sformatf("channel reset held %0d cycles", channel_reset_cycles));
        expect_equal("internal test mode", dut.test_mode_internal, 1'b1);
        for (int c = 0; c < CHANNELS; c++) begin
            expect_equal("channel test mode", probe_test_mode[c], 1'b1);
            expect_equal("channel reset in test mode", probe_reset[c], 1'b0);
        end

        // Shift: every group of every level gets the same whole frames
        scan_en = 1'b1;
        #10.0;
        shift_run = 1'b1;
        #400.0;
        shift_run = 1'b0;
        #30.0;
        for (int c = 0; c < CHANNELS; c++) begin
            for (int group = 0; group < 4; group++) begin
                expect_equal("shift edges", probe_edges[c][group],
                             probe_edges[0][0]);
            end
        end
        checks++;
        if (probe_edges[0][0] < 35) fail("too few shift frames");
        $display("%0d shift frames", probe_edges[0][0]);
        expect_equal("scan_out", 32'(scan_out != '0), 32'h0);
        scan_en = 1'b0;
        #20.0;
        test_mode = 1'b0;
        repeat (4) @(negedge clk);

        // Keys were cleared by the entry; the host resets and loads again
        check_register(0, 8'h01, 32'h0);
        rst_n = 1'b0;
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        check_register(0, 8'h01, 32'h0);
        reg_write(0, 8'h02, 32'h1);
        repeat (100) @(negedge clk);
        check_register(0, 8'h01, 32'h1);

        // Ring reset alone: the channels' accept enables return to 1
        reg_write(5, 8'h01, 32'h0);
        check_register(5, 8'h01, 32'h0);
        // Bytes offered in the four cycles after release are ignored by
        // every node, and the next one starts a packet.
        @(negedge ring_clk);
        ring_rst_n = 1'b0;
        repeat (4) @(negedge ring_clk);
        ring_rst_n = 1'b1;
        ring_in_valid = 1'b1;
        ring_in_data = 8'h80;
        repeat (3) begin
            @(negedge ring_clk);
            ring_in_data = 8'h80;
        end
        check_register(5, 8'h01, 32'h1);
        check_register(0, 8'h01, 32'h1);

        $display("top_tb: %0d checks", checks);
        if (errors == 0) begin
            $display("PASS");
        end else begin
            $display("FAIL: %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #1ms;
        $display("FAIL: watchdog");
        $finish;
    end

endmodule
