// Self-checking testbench of the top level with its eight channels
module mee_top_tb;

    import mee_tb_pkg::*;
    import mee_tb_env_pkg::*;

    localparam int CHANNELS = 8;

    // Reset timing, in edges of the domain's clock from a reset falling to quiet
    // ports. At power-up both resets are low from time zero, so the asynchronous
    // resets of the synchronizers and reset stages see no falling edge and take
    // it at the first clock edge instead. Every channel is in reset after that
    // edge, and its registers are cleared at the next one.
    localparam int RESET_QUIET_EDGES = 1;
    localparam int POWER_UP_REACH_EDGES = 1;
    localparam int POWER_UP_QUIET_EDGES = POWER_UP_REACH_EDGES + 1;

    // Clocks, resets and test inputs
    real clk_period = 1.0;
    real ring_period = 10.03;
    real test_period = 2.5;
    logic clk = 1'b0;
    logic ring_clk = 1'b0;
    logic test_clk = 1'b0;
    bit clocks_on = 1'b1;
    bit core_clock_on = 1'b1;
    logic rst_n = 1'b0;
    logic ring_rst_n = 1'b0;
    logic test_mode = 1'b0;
    logic scan_en = 1'b0;
    logic shift_run = 1'b0;
    logic [131:0] scan_in = '0;
    logic [131:0] scan_out;

    // North ports, channel 0 in the low bits
    logic [7:0]    req_valid;
    logic [7:0]    req_ready;
    logic [15:0]   req_op;
    logic [271:0]  req_addr;
    logic [47:0]   req_id;
    logic [7:0]    ctr_valid;
    logic [7:0]    ctr_ready;
    logic [7:0]    ctr_op;
    logic [223:0]  ctr_page;
    logic [7:0]    rd_valid;
    logic [47:0]   rd_id;
    logic [2559:0] rd_data;
    logic [7:0]    pt_valid;
    logic [47:0]   pt_id;
    logic [15:0]   pt_status;
    logic [2047:0] pt_data;
    logic [7:0]    wr_valid;
    logic [7:0]    wr_ready;
    logic [7:0]    wr_fill;
    logic [7:0]    wr_poison;
    logic [2047:0] wr_data;
    logic [7:0]    ct_valid;
    logic [47:0]   ct_id;
    logic [15:0]   ct_status;
    logic [2559:0] ct_data;

    mee_channel_if bus [CHANNELS] (.clk(clk));
    mee_ring_if ring (.ring_clk(ring_clk));

    channel_agent agents [CHANNELS];
    ring_host host;

    for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
        assign req_valid[c] = bus[c].req_valid;
        assign bus[c].req_ready = req_ready[c];
        assign req_op[2 * c +: 2] = bus[c].req_op;
        assign req_addr[34 * c +: 34] = bus[c].req_addr;
        assign req_id[6 * c +: 6] = bus[c].req_id;
        assign bus[c].ctr_valid = ctr_valid[c];
        assign ctr_ready[c] = bus[c].ctr_ready;
        assign bus[c].ctr_op = ctr_op[c];
        assign bus[c].ctr_page = ctr_page[28 * c +: 28];
        assign rd_valid[c] = bus[c].rd_valid;
        assign rd_id[6 * c +: 6] = bus[c].rd_id;
        assign rd_data[320 * c +: 320] = bus[c].rd_data;
        assign bus[c].pt_valid = pt_valid[c];
        assign bus[c].pt_id = pt_id[6 * c +: 6];
        assign bus[c].pt_status = pt_status[2 * c +: 2];
        assign bus[c].pt_data = pt_data[256 * c +: 256];
        assign wr_valid[c] = bus[c].wr_valid;
        assign bus[c].wr_ready = wr_ready[c];
        assign wr_fill[c] = bus[c].wr_fill;
        assign wr_poison[c] = bus[c].wr_poison;
        assign wr_data[256 * c +: 256] = bus[c].wr_data;
        assign bus[c].ct_valid = ct_valid[c];
        assign bus[c].ct_id = ct_id[6 * c +: 6];
        assign bus[c].ct_status = ct_status[2 * c +: 2];
        assign bus[c].ct_data = ct_data[320 * c +: 320];
        assign bus[c].rk_hold = 1'b0;
        assign bus[c].rk_idle = 1'b0;
        assign bus[c].evt_valid = 1'b0;
        assign bus[c].evt_code = 4'h0;
        assign bus[c].evt_addr = 34'h0;

        initial begin
            agents[c] = new($sformatf("channel %0d", c), 3'(c), 0);
            bus[c].agent = agents[c];
            agents[c].release_edges = 6;
            agents[c].assert_edges = RESET_QUIET_EDGES;
            agents[c].write_ready_slack = 2;
            agents[c].noise = 0;
        end
    end

    mee_top dut (
        .req_valid      (req_valid),
        .req_ready      (req_ready),
        .req_op         (req_op),
        .req_addr       (req_addr),
        .req_id         (req_id),
        .ctr_valid      (ctr_valid),
        .ctr_ready      (ctr_ready),
        .ctr_op         (ctr_op),
        .ctr_page       (ctr_page),
        .rd_valid       (rd_valid),
        .rd_id          (rd_id),
        .rd_data        (rd_data),
        .pt_valid       (pt_valid),
        .pt_id          (pt_id),
        .pt_status      (pt_status),
        .pt_data        (pt_data),
        .wr_valid       (wr_valid),
        .wr_ready       (wr_ready),
        .wr_fill        (wr_fill),
        .wr_poison      (wr_poison),
        .wr_data        (wr_data),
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
        .ring_in_valid  (ring.in_valid),
        .ring_in_data   (ring.in_data),
        .ring_out_valid (ring.out_valid),
        .ring_out_data  (ring.out_data)
    );

    // Top registers
    localparam logic [7:0] REG_ID = 8'h00;
    localparam logic [7:0] REG_STATUS = 8'h01;
    localparam logic [7:0] REG_LOAD = 8'h02;
    localparam logic [7:0] REG_KEY = 8'h04;
    localparam logic [7:0] REG_HASH = 8'h08;
    localparam logic [7:0] REG_EVENT_HEAD = 8'h10;
    localparam logic [7:0] REG_EVENT_ADDR = 8'h11;
    localparam logic [7:0] REG_EVENT_POP = 8'h12;
    localparam logic [7:0] REG_COUNTERS = 8'h20;
    localparam logic [7:0] REG_CLEAR = 8'h60;
    localparam logic [31:0] ID_VALUE = 32'h4d454501;

    // Frames of the test-mode shift, more than the longest chain holds flops
    localparam int SHIFT_FRAMES = 1500;

    bit traffic_on = 1'b0;
    int traffic_gap = 20;
    logic [27:0] traffic_base [CHANNELS];

    typedef struct {
        logic [2:0]  channel;
        logic [3:0]  code;
        logic [33:0] addr;
    } logged_t;

    logged_t logged[$];

    bit ready_watch = 0;

    task automatic cycles(int count);
        repeat (count) begin
            @(posedge clk);
        end
    endtask

    task automatic ring_cycles(int count);
        repeat (count) begin
            @(posedge ring_clk);
        end
    endtask

    function automatic logic [33:0] line_of(logic [27:0] page, int line);
        return {page, 6'(line)};
    endfunction

    function automatic logic [127:0] random_key();
        return {$urandom, $urandom, $urandom, $urandom};
    endfunction

    function automatic bit all_idle();
        for (int c = 0; c < CHANNELS; c++) begin
            if (!agents[c].idle()) begin
                return 0;
            end
        end
        return 1;
    endfunction

    task automatic wait_all_idle(int limit);
        for (int c = 0; c < CHANNELS; c++) begin
            agents[c].wait_idle(limit);
        end
    endtask

    function automatic bit channels_alike();
        for (int c = 0; c < CHANNELS; c++) begin
            if (agents[c].accept_disabled) begin
                return 0;
            end
        end
        return all_idle();
    endfunction

    // Every channel sees the key bus through two stages, so idle channels drop and raise
    // req_ready in the same cycles
    task automatic watch_ready_together();
        while (ready_watch) begin
            @(negedge clk);
            if (ready_watch && req_ready !== 8'h00 && req_ready !== 8'hff) begin
                fail($sformatf("req_ready of the idle channels is %b during a key load", req_ready));
                break;
            end
        end
    endtask

    // Random reads and writes in every channel, with no read of a line in flight
    task automatic traffic_loop();
        forever begin
            @(posedge clk);
            if (traffic_on) begin
                for (int c = 0; c < CHANNELS; c++) begin
                    if (agents[c].pending_q.size() < 2 && agents[c].phase == PHASE_RUN) begin
                        logic [33:0] addr = line_of(traffic_base[c] + 28'($urandom_range(7)), $urandom_range(63));
                        int start = agents[c].cycle + $urandom_range(traffic_gap);
                        if (!agents[c].line_busy(addr)) begin
                            if ($urandom_range(1)) begin
                                void'(agents[c].push(OP_READ, addr, '0, 0, start));
                            end else begin
                                void'(agents[c].push(OP_WRITE, addr, random_line(), 0, start));
                            end
                        end
                    end
                end
            end
        end
    endtask

    task automatic read_register(logic [3:0] node, logic [7:0] addr, logic [31:0] value, logic [31:0] mask,
                                 output logic [31:0] result);
        host.read(node, addr, value, mask, result);
    endtask

    // Key load through the ring; in mid-traffic no request is offered around the load's start
    task automatic load_keys(logic [127:0] key, logic [63:0] hash);
        logic [31:0] value;
        int polls = 0;
        bit traffic = traffic_on;
        for (int i = 0; i < 4; i++) begin
            host.write(4'd0, REG_KEY + 8'(i), key[32 * i +: 32]);
        end
        host.write(4'd0, REG_HASH, hash[31:0]);
        host.write(4'd0, REG_HASH + 8'd1, hash[63:32]);

        traffic_on = 0;
        for (int c = 0; c < CHANNELS; c++) begin
            agents[c].pause_until = 32'h7fffffff;
        end
        for (int c = 0; c < CHANNELS; c++) begin
            for (int i = 0; agents[c].offer_valid && agents[c].keys_valid && !agents[c].accept_disabled
                            && agents[c].phase == PHASE_RUN; i++) begin
                if (i == 5000) begin
                    fail($sformatf("channel %0d does not take its offer ahead of a key load", c));
                    break;
                end
                @(posedge clk);
            end
        end
        for (int c = 0; c < CHANNELS; c++) begin
            agents[c].set_keys(key, hash);
        end
        if (channels_alike()) begin
            ready_watch = 1;
            fork
                watch_ready_together();
            join_none
        end
        host.write(4'd0, REG_LOAD, 32'h1);
        cycles(100);
        ready_watch = 0;
        for (int c = 0; c < CHANNELS; c++) begin
            agents[c].pause_until = 0;
        end
        traffic_on = traffic;

        // Busy until the words have gone out
        do begin
            read_register(4'd0, REG_STATUS, 32'h0, 32'h0, value);
            polls++;
            if (polls > 40) begin
                fail("key load does not finish");
                break;
            end
        end while (value[1:0] != 2'b01);
    endtask

    task automatic warm_pages(int count);
        for (int c = 0; c < CHANNELS; c++) begin
            for (int p = 0; p < count; p++) begin
                void'(agents[c].push(OP_READ, line_of(traffic_base[c] + 28'(p), 0)));
            end
        end
        wait_all_idle(300 * count);
    endtask

    task automatic core_reset(int length);
        #(clk_period * ($urandom_range(90, 10) / 100.0));
        rst_n = 1'b0;
        traffic_on = 0;
        for (int c = 0; c < CHANNELS; c++) begin
            agents[c].reset_assert();
            agents[c].quiet_checks = 1;
        end
        for (int n = 0; n < 9; n++) begin
            host.forget(4'(n));
        end
        #(clk_period * length);
        rst_n = 1'b1;
        for (int c = 0; c < CHANNELS; c++) begin
            agents[c].reset_release();
        end
    endtask

    task automatic ring_reset(int length, logic [3:0] first_node);
        #(ring_period * ($urandom_range(90, 10) / 100.0));
        ring_rst_n = 1'b0;
        host.reset_assert();
        #(ring_period * length);
        void'(host.post_read(first_node, first_node == 0 ? REG_ID : 8'h01,
                             first_node == 0 ? ID_VALUE : 32'h1, 32'hffffffff));
        ring_rst_n = 1'b1;
        host.reset_release();
    endtask

    // A core reset clears the keys, the event log and the counters
    task automatic check_cleared(logic [31:0] status_mask);
        logic [31:0] value;
        read_register(4'd0, REG_STATUS, 32'h0, status_mask, value);
        read_register(4'd0, REG_EVENT_HEAD, 32'h0, 32'hffffffff, value);
        read_register(4'd0, REG_COUNTERS + 8'($urandom_range(47)), 32'h0, 32'hffffffff, value);
    endtask

    function automatic logic [31:0] channel_status(int c, bit keys_valid);
        return {25'h0, 3'(c), 1'b1, 1'b0, 1'b1, keys_valid};
    endfunction

    // Runs

    task automatic run_workload();
        int start;
        real worst = 0.0;
        warm_pages(16);
        start = agents[0].cycle + 10;
        $display("FIGURE workload_start_ns %0d", $rtoi($realtime));
        for (int c = 0; c < CHANNELS; c++) begin
            logic [33:0] written [$];
            agents[c].read_delay_min = 34;
            agents[c].read_delay_max = 40;
            for (int i = 0; i < 170; i++) begin
                logic [33:0] addr;
                bit read = ($urandom_range(1) == 1);
                bit recent;
                do begin
                    addr = line_of(traffic_base[c] + 28'($urandom_range(15)), $urandom_range(63));
                    recent = 0;
                    foreach (written[k]) begin
                        if (written[k] == addr) begin
                            recent = 1;
                        end
                    end
                end while (recent);
                if (read) begin
                    void'(agents[c].push(OP_READ, addr, '0, 0, start + 25 * i, i >= 10));
                end else begin
                    void'(agents[c].push(OP_WRITE, addr, random_line(), 0, start + 25 * i, i >= 10));
                end
                written.push_back(addr);
                if (written.size() > 8) begin
                    void'(written.pop_front());
                end
            end
        end
        wait_all_idle(160 * 60);
        $display("FIGURE workload_end_ns %0d", $rtoi($realtime));
        for (int c = 0; c < CHANNELS; c++) begin
            if (agents[c].measured_count != 160) begin
                fail($sformatf("channel %0d completed %0d of 160 lines", c, agents[c].measured_count));
            end else begin
                real line_cycles = real'(agents[c].measured_last - agents[c].measured_first) / 159.0;
                if (line_cycles > worst) begin
                    worst = line_cycles;
                end
            end
        end
        $display("FIGURE line_cycles %0.2f", worst);

        // Judged as printed, since sign-off reads the same two decimals
        if ($rtoi(worst * 100.0 + 0.5) > 2500) begin
            fail($sformatf("the slowest channel accepts one line per %0.2f cycles, over 25", worst));
        end
    endtask

    // Key loads in mid-traffic, a repeated load, and a load request while one is busy
    task automatic run_keys();
        logic [127:0] key;
        logic [63:0] hash;
        logic [31:0] value;
        int slow = $urandom_range(CHANNELS - 1);
        traffic_on = 1;
        cycles(300);
        key = random_key();
        hash = random64();
        load_keys(key, hash);
        cycles(400);
        traffic_on = 0;
        wait_all_idle(3000);

        // Lines written now stay readable through a load without new key writes
        for (int c = 0; c < CHANNELS; c++) begin
            for (int n = 0; n < 4; n++) begin
                void'(agents[c].push(OP_WRITE, line_of(traffic_base[c] + 28'd1, n), random_line()));
            end
        end
        wait_all_idle(3000);

        // A slow read keeps the load busy while a second load request arrives
        agents[slow].read_delay_min = 700;
        agents[slow].read_delay_max = 700;
        begin
            int accepted_before = agents[slow].accepted;
            void'(agents[slow].push(OP_READ, line_of(traffic_base[slow] + 28'd1, 0)));
            for (int i = 0; agents[slow].accepted == accepted_before; i++) begin
                if (i == 5000) begin
                    fail("the slow read is not accepted");
                    break;
                end
                @(posedge clk);
            end
        end
        cycles(5);
        host.write(4'd0, REG_LOAD, 32'h1);
        read_register(4'd0, REG_STATUS, 32'h2, 32'hfffffffe, value);
        host.write(4'd0, REG_LOAD, 32'h1);
        wait_all_idle(3000);
        agents[slow].read_delay_min = 34;
        agents[slow].read_delay_max = 40;
        for (int i = 0; i < 300 && req_ready !== 8'hff; i++) begin
            @(posedge clk);
        end
        for (int i = 0; i < 300; i++) begin
            @(posedge clk);
            if (req_ready !== 8'hff) begin
                fail("a key-load request made while a load was busy was not ignored");
                break;
            end
        end
        read_register(4'd0, REG_STATUS, 32'h1, 32'hffffffff, value);
        for (int c = 0; c < CHANNELS; c++) begin
            for (int n = 0; n < 4; n++) begin
                void'(agents[c].push(OP_READ, line_of(traffic_base[c] + 28'd1, n)));
            end
        end
        traffic_on = 1;
        cycles(500);
        traffic_on = 0;
        wait_all_idle(3000);
    endtask

    // Every counter against the events that the channels raised
    task automatic check_counters();
        logic [31:0] value;
        for (int c = 0; c < CHANNELS; c++) begin
            int counts [6];
            counts[0] = agents[c].event_count[EVT_READ_HIT] + agents[c].event_count[EVT_READ_MISS];
            counts[1] = agents[c].event_count[EVT_WRITE_HIT] + agents[c].event_count[EVT_WRITE_MISS];
            counts[2] = agents[c].event_count[EVT_READ_HIT] + agents[c].event_count[EVT_WRITE_HIT];
            counts[3] = agents[c].event_count[EVT_READ_MISS] + agents[c].event_count[EVT_WRITE_MISS];
            counts[4] = agents[c].event_count[EVT_CORRECTED];
            counts[5] = agents[c].event_count[EVT_POISON];
            for (int k = 0; k < 6; k++) begin
                void'(host.post_read(4'd0, REG_COUNTERS + 8'(8 * c + k), 32'(counts[k]), 32'hffffffff));
            end
        end
        read_register(4'd0, REG_ID, ID_VALUE, 32'hffffffff, value);
    endtask

    task automatic clear_counts();
        for (int c = 0; c < CHANNELS; c++) begin
            for (int k = 0; k < 16; k++) begin
                agents[c].event_count[k] = 0;
            end
            agents[c].log_events.delete();
        end
    endtask

    // Error events into the log, one at a time, and the counters
    task automatic run_events();
        logic [31:0] value;
        bit overflow;
        traffic_on = 1;
        cycles(200);
        traffic_on = 0;
        wait_all_idle(3000);
        host.write(4'd0, REG_CLEAR, $urandom);
        clear_counts();
        for (int c = 0; c < CHANNELS; c++) begin
            logic [511:0] block = '0;
            block[63:0] = random64();
            for (int n = 0; n < 64; n++) begin
                block = set_minor(block, 6'(n), 7'd127);
            end
            agents[c].dram_counter[traffic_base[c] + 28'h40] = block;
        end

        // Twenty events, so the last four overflow the log
        for (int c = 0; c < CHANNELS; c++) begin
            agents[c].log_events.delete();
        end
        for (int i = 0; i < 20; i++) begin
            int c = $urandom_range(CHANNELS - 1);
            int kind = $urandom_range(3);
            logic [33:0] addr = line_of(traffic_base[c] + 28'($urandom_range(3)), $urandom_range(63));
            burst_t mask = '0;
            traffic_on = ($urandom_range(1) == 1);
            case (kind)
                0: begin
                    mask[320 + 32 * $urandom_range(8) +: 32] = $urandom | 32'h4;
                    agents[c].fault_next = mask;
                    agents[c].fault_next_valid = 1;
                    void'(agents[c].push(OP_READ, addr));
                end
                1: begin
                    mask[32 * $urandom_range(3) +: 32] = $urandom | 32'h4;
                    mask[320 + 32 * $urandom_range(7, 4) +: 32] = $urandom | 32'h4;
                    agents[c].fault_next = mask;
                    agents[c].fault_next_valid = 1;
                    void'(agents[c].push(OP_READ, addr));
                end
                2: begin
                    addr = line_of(traffic_base[c] + 28'h40, $urandom_range(63));
                    void'(agents[c].push(OP_WRITE, addr, random_line()));
                end
                default: begin
                    void'(agents[c].push(OP_BAD, addr));
                end
            endcase
            traffic_on = 0;
            wait_all_idle(3000);
            cycles(20);
            while (agents[c].log_events.size() > 0) begin
                log_event_t event_entry = agents[c].log_events.pop_front();
                logged.push_back('{3'(c), event_entry.code, event_entry.addr});
            end
        end
        if (logged.size() != 20) begin
            fail($sformatf("%0d error events predicted, expected 20", logged.size()));
        end

        // Read the log head by head; the first pop clears overflow
        overflow = 1;
        for (int i = 0; i < 17; i++) begin
            logic [31:0] head = 32'h0;
            logic [31:0] addr_word = 32'h0;
            if (i < 16 && i < logged.size()) begin
                head = {1'b1, overflow, logged[i].channel, logged[i].code, 21'h0, logged[i].addr[33:32]};
                addr_word = logged[i].addr[31:0];
            end
            void'(host.post_read(4'd0, REG_EVENT_HEAD, head, 32'hffffffff));
            void'(host.post_read(4'd0, REG_EVENT_ADDR, addr_word, 32'hffffffff));
            host.write(4'd0, REG_EVENT_POP, $urandom);
            overflow = 0;
        end
        read_register(4'd0, REG_EVENT_ADDR, 32'h0, 32'hffffffff, value);

        check_counters();

        // Clear
        host.write(4'd0, REG_CLEAR, $urandom);
        for (int c = 0; c < CHANNELS; c++) begin
            void'(host.post_read(4'd0, REG_COUNTERS + 8'(8 * c + $urandom_range(5)), 32'h0, 32'hffffffff));
        end
        read_register(4'd0, REG_ID, ID_VALUE, 32'hffffffff, value);
    endtask

    // Every counter kind in every channel, writes next to the clear and pop addresses,
    // reads of the write-only registers, and overflow around pops
    task automatic run_registers();
        logic [31:0] value;
        logic [7:0] neighbours [$];
        logic [33:0] bad_lines [$];
        bit logged_seen [CHANNELS][2];
        int packet;
        int c;

        host.write(4'd0, REG_CLEAR, $urandom);
        clear_counts();

        // Hits and misses of reads and writes, a different mix in each channel
        for (int n = 0; n < CHANNELS; n++) begin
            for (int i = 0; i < 2 + n % 3; i++) begin
                void'(agents[n].push(OP_READ, line_of(traffic_base[n] + 28'($urandom_range(3)), $urandom_range(31))));
            end
            for (int i = 0; i < 1 + (n + 1) % 3; i++) begin
                void'(agents[n].push(OP_WRITE, line_of(traffic_base[n] + 28'($urandom_range(3)), $urandom_range(63, 32)),
                                     random_line()));
            end
            void'(agents[n].push(OP_READ, line_of(traffic_base[n] + 28'h200, $urandom_range(63))));
            for (int i = 0; i < 1 + n % 2; i++) begin
                void'(agents[n].push(OP_WRITE, line_of(traffic_base[n] + 28'h201 + 28'(i), $urandom_range(63)),
                                     random_line()));
            end
        end
        wait_all_idle(5000);

        // A correction and then two poisons in every channel. The log takes the first
        // sixteen and drops the last eight, which sets overflow.
        for (int step = 0; step < 3; step++) begin
            for (int n = 0; n < CHANNELS; n++) begin
                burst_t mask = '0;
                if (step == 0) begin
                    mask[320 + 32 * $urandom_range(8) +: 32] = $urandom | 32'h4;
                end else begin
                    mask[32 * $urandom_range(3) +: 32] = $urandom | 32'h4;
                    mask[320 + 32 * $urandom_range(7, 4) +: 32] = $urandom | 32'h4;
                end
                agents[n].fault_next = mask;
                agents[n].fault_next_valid = 1;
                void'(agents[n].push(OP_READ, line_of(traffic_base[n] + 28'($urandom_range(3)), $urandom_range(31))));
            end
            wait_all_idle(3000);
            cycles(20);
        end
        check_counters();

        // Writes next to the clear and pop addresses change nothing. 0x02 is left out,
        // since it starts a key load.
        for (int b = 0; b < 8; b++) begin
            neighbours.push_back(REG_CLEAR ^ 8'(1 << b));
            if ((REG_EVENT_POP ^ 8'(1 << b)) != REG_LOAD) begin
                neighbours.push_back(REG_EVENT_POP ^ 8'(1 << b));
            end
        end
        foreach (neighbours[i]) begin
            packet = host.post_write(4'd0, neighbours[i], $urandom);
        end
        host.wait_packet(packet);

        // Reads of the write-only pop and clear registers return 0 and neither pop nor clear
        read_register(4'd0, REG_EVENT_POP, 32'h0, 32'hffffffff, value);
        read_register(4'd0, REG_CLEAR, 32'h0, 32'hffffffff, value);
        check_counters();

        // Corrections come first and poisons next, with the channels in any order. The
        // first pop clears overflow.
        for (int i = 0; i < 16; i++) begin
            logic [31:0] head;
            logic [31:0] addr_word;
            bit found = 0;
            read_register(4'd0, REG_EVENT_HEAD, {1'b1, 1'(i == 0), 30'h0}, 32'hc0000000, head);
            read_register(4'd0, REG_EVENT_ADDR, 32'h0, 32'h0, addr_word);
            for (int n = 0; n < CHANNELS; n++) begin
                log_event_t entry = agents[n].log_events[i / 8];
                if (!found && !logged_seen[n][i / 8] && head[29:27] == 3'(n) && head[26:23] == entry.code
                    && {head[1:0], addr_word} == entry.addr) begin
                    logged_seen[n][i / 8] = 1;
                    found = 1;
                end
            end
            if (!found) begin
                fail($sformatf("log entry %0d (%h %h) is not a predicted event", i, head, addr_word));
            end
            host.write(4'd0, REG_EVENT_POP, $urandom);
        end
        read_register(4'd0, REG_EVENT_HEAD, 32'h0, 32'hffffffff, value);
        read_register(4'd0, REG_EVENT_ADDR, 32'h0, 32'hffffffff, value);

        // Overflow is set again after a pop with no transfer since. Seventeen bad requests
        // in one channel fill the empty log and lose the last.
        c = $urandom_range(CHANNELS - 1);
        host.write(4'd0, REG_EVENT_POP, $urandom);
        for (int i = 0; i < 17; i++) begin
            logic [33:0] addr = line_of(traffic_base[c] + 28'($urandom_range(3)), $urandom_range(63));
            bad_lines.push_back(addr);
            void'(agents[c].push(OP_BAD, addr));
        end
        wait_all_idle(3000);
        cycles(20);
        for (int i = 0; i < 17; i++) begin
            logic [31:0] head = 32'h0;
            logic [31:0] addr_word = 32'h0;
            if (i < 16) begin
                head = {1'b1, 1'(i == 0), 3'(c), EVT_BAD_OP, 21'h0, bad_lines[i][33:32]};
                addr_word = bad_lines[i][31:0];
            end
            void'(host.post_read(4'd0, REG_EVENT_HEAD, head, 32'hffffffff));
            void'(host.post_read(4'd0, REG_EVENT_ADDR, addr_word, 32'hffffffff));
            host.write(4'd0, REG_EVENT_POP, $urandom);
        end
        read_register(4'd0, REG_ID, ID_VALUE, 32'hffffffff, value);

        // Clear at its own address
        host.write(4'd0, REG_CLEAR, $urandom);
        clear_counts();
        check_counters();
    endtask

    // The same line in two channels, channel registers, and one channel stopped
    task automatic run_channels();
        logic [31:0] value;
        for (int pair = 0; pair < 4; pair++) begin
            int first = $urandom_range(CHANNELS - 1);
            int second = (first + 1 + $urandom_range(CHANNELS - 2)) % CHANNELS;
            logic [27:0] page = 28'h0abc000 + 28'(pair);
            logic [511:0] block = '0;
            logic [511:0] plain = random_line();
            logic [33:0] addr = line_of(page, $urandom_range(63));
            block[63:0] = random64();
            for (int n = 0; n < 64; n++) begin
                block = set_minor(block, 6'(n), 7'($urandom_range(100)));
            end
            agents[first].dram_counter[page] = block;
            agents[second].dram_counter[page] = block;
            void'(agents[first].push(OP_WRITE, addr, plain));
            void'(agents[second].push(OP_WRITE, addr, plain));
            wait_all_idle(2000);
            if (agents[first].last_cipher[addr] === agents[second].last_cipher[addr]) begin
                fail($sformatf("line %h has the same ciphertext in channels %0d and %0d", addr, first, second));
            end
        end

        // Registers of every node
        read_register(4'd0, REG_ID, ID_VALUE, 32'hffffffff, value);
        read_register(4'd0, 8'h03, 32'h0, 32'hffffffff, value);
        read_register(4'd0, REG_KEY + 8'($urandom_range(5)), 32'h0, 32'hffffffff, value);
        for (int c = 0; c < CHANNELS; c++) begin
            read_register(4'(c + 1), 8'h00, channel_status(c, 1), 32'hffffffff, value);
        end
        for (int n = 9; n < 16; n++) begin
            void'(host.post_read(4'(n), 8'h00, 32'h0, 32'h0));
            void'(host.post_write(4'(n), 8'h01, 32'h0));
        end

        // One channel stopped by its accept enable while the others go on
        for (int i = 0; i < 2; i++) begin
            int c = $urandom_range(CHANNELS - 1);
            traffic_on = 1;
            host.write(4'(c + 1), 8'h01, 32'h0);
            ring_cycles(3);
            cycles(8);
            agents[c].accept_disabled = 1;
            cycles(400);
            read_register(4'(c + 1), 8'h01, 32'h0, 32'hffffffff, value);
            agents[c].accept_disabled = 0;
            host.write(4'(c + 1), 8'h01, 32'h1);
            cycles(300);
        end
        traffic_on = 0;
        wait_all_idle(3000);

        // One channel writes six pages of one set with ctr_ready stalls, so dirty blocks are
        // written back, then a rekey, a poisoned write read back, a fault that matches after
        // two rebuilds, and a read of an unknown channel register
        begin
            int c = $urandom_range(CHANNELS - 1);
            logic [27:0] page = traffic_base[c] + 28'h40;
            burst_t mask = '0;
            bit found = 0;
            agents[c].ctr_ready_pct = 60;
            for (int k = 0; k < 6; k++) begin
                void'(agents[c].push(OP_WRITE, line_of(page + 28'(64 * k), k), random_line()));
            end
            void'(agents[c].push(OP_REKEY, line_of(page, 9)));
            void'(agents[c].push(OP_WRITE, line_of(page + 28'h40, 12), random_line(), 1));
            void'(agents[c].push(OP_READ, line_of(page + 28'h40, 12)));
            wait_all_idle(5000);
            agents[c].ctr_ready_pct = 100;

            for (int load = 0; load < 8 && !found; load++) begin
                if (load > 0) begin
                    load_keys(random_key(), random64());
                end
                found = double_match_any(agents[c].hash_key, mask);
            end
            if (!found) begin
                fail("no pair of devices has a fault that matches after both rebuilds");
            end
            void'(agents[c].push(OP_WRITE, line_of(page, 13), random_line()));
            wait_all_idle(2000);
            agents[c].fault_next = mask;
            agents[c].fault_next_valid = 1;
            void'(agents[c].push(OP_READ, line_of(page, 13)));
            wait_all_idle(2000);
            read_register(4'(c + 1), 8'(2 + $urandom_range(253)), 32'h0, 32'hffffffff, value);
        end

        // One channel writes six pages of another set twice over, with ctr_ready stalls and
        // fill beats in 30% of the free cycles from each miss's acceptance to its fetch
        // handshake, so some fall while a dirty victim waits to be written back; each must
        // be ignored
        begin
            int c = $urandom_range(CHANNELS - 1);
            agents[c].ctr_ready_pct = 60;
            agents[c].stray_fill_miss_pct = 30;
            for (int k = 0; k < 12; k++) begin
                logic [27:0] page = traffic_base[c] + 28'd12 + 28'(64 * (k % 6 + 1));
                void'(agents[c].push(OP_WRITE, line_of(page, $urandom_range(63)), random_line()));
            end
            void'(agents[c].push(OP_READ, line_of(traffic_base[c] + 28'd12 + 28'h40, 0)));
            wait_all_idle(8000);
            agents[c].stray_fill_miss_pct = 0;
            agents[c].ctr_ready_pct = 100;
        end
    endtask

    // Each reset alone in mid-traffic, both at their minimum length, and a core reset
    // in each cycle of the key-load write's crossing
    task automatic run_reset();
        logic [31:0] value;
        for (int i = 0; i < 3; i++) begin
            int stopped = $urandom_range(CHANNELS - 1);
            traffic_on = 1;
            cycles($urandom_range(500, 200));
            case (i)
                0: begin
                    fork
                        core_reset($urandom_range(12, 4));
                        read_register(4'(stopped + 1), 8'h01, 32'h1, 32'hffffffff, value);
                    join
                    check_cleared(32'hffffffff);
                    load_keys(random_key(), random64());
                end
                1: begin
                    host.write(4'(stopped + 1), 8'h01, 32'h0);
                    ring_cycles(3);
                    cycles(8);
                    agents[stopped].accept_disabled = 1;
                    cycles(200);
                    agents[stopped].accept_disabled = 0;
                    ring_reset($urandom_range(8, 4), 4'(stopped + 1));
                    ring_cycles(3);
                    read_register(4'(stopped + 1), 8'h01, 32'h1, 32'hffffffff, value);
                end
                default: begin
                    fork
                        core_reset(4);
                        ring_reset(4, 4'd0);
                    join
                    check_cleared(32'hffffffff);
                    load_keys(random_key(), random64());
                end
            endcase
            traffic_on = 1;
            cycles(300);
        end

        for (int offset = 0; offset < 24; offset += 3) begin
            int packet;
            traffic_on = 0;
            wait_all_idle(3000);
            packet = host.post_write(4'd0, REG_LOAD, 32'h1);
            while (!host.last_byte.exists(packet) || host.last_byte[packet] < 5) begin
                @(posedge clk);
            end
            cycles(offset);
            core_reset(4);
            host.wait_packet(packet);

            // The load may have crossed before the reset or be dropped; either way it has ended
            check_cleared(32'hfffffffc);
            load_keys(random_key(), random64());
            traffic_on = 1;
            cycles(150);
        end
        traffic_on = 0;
        wait_all_idle(3000);

        // A read posted during a long core reset, with the ring's read request level high
        // from an odd number of reads. It returns 0 or the register's value, never the
        // value posted before the reset.
        begin
            int packet;
            logic [31:0] answer;
            while (host.busy()) begin
                @(posedge ring_clk);
            end
            if (host.read_packets[0] % 2 == 1) begin
                void'(host.post_read(4'd0, REG_ID, ID_VALUE, 32'hffffffff));
            end
            host.wait_packet(host.post_read(4'd0, REG_STATUS, 32'h1, 32'hffffffff));
            fork
                core_reset(100);
                begin
                    ring_cycles(4);
                    packet = host.post_read(4'd0, REG_ID, 32'h0, 32'h0);
                end
            join
            host.wait_packet(packet);
            packet = host.post_read(4'd0, REG_ID, ID_VALUE, 32'hffffffff);
            host.wait_packet(packet);
            answer = host.returned.exists(packet) ? host.returned[packet] : 32'h0;
            if (answer !== 32'h0 && answer !== ID_VALUE) begin
                fail($sformatf("a read posted in a core reset returned %h", answer));
            end
            check_cleared(32'hffffffff);
            load_keys(random_key(), random64());
            traffic_on = 1;
            cycles(200);
            traffic_on = 0;
            wait_all_idle(3000);
        end

        // A minimum-length core reset in the cycle in which one channel sends the second
        // ciphertext beat of a write, and one and two cycles later. After it every channel
        // writes a line and reads it back, and both must be answered.
        for (int offset = 0; offset < 3; offset++) begin
            int c = $urandom_range(CHANNELS - 1);
            int waited = 0;
            wait_all_idle(3000);
            void'(agents[c].push(OP_WRITE, line_of(traffic_base[c] + 28'd13, offset), random_line()));
            do begin
                @(agents[c].sampled);
                waited++;
                if (waited > 2000) begin
                    fail($sformatf("no ciphertext beat of a write on channel %0d's ct_", c));
                    break;
                end
            end while (!(agents[c].ct_second && agents[c].ct_q.size() > 0 && agents[c].ct_q[0].kind == CT_DATA));
            cycles(offset);
            core_reset(4);
            check_cleared(32'hffffffff);
            load_keys(random_key(), random64());
            for (int k = 0; k < CHANNELS; k++) begin
                logic [33:0] addr = line_of(traffic_base[k] + 28'd13, 8 + offset);
                void'(agents[k].push(OP_WRITE, addr, random_line()));
                void'(agents[k].push(OP_READ, addr));
            end
            wait_all_idle(3000);
        end
    endtask

    // Test entry clears the keys; after a shift and both resets, traffic waits for a new key load
    task automatic run_test_mode();
        logic [31:0] value;
        ring_host::ring_byte_t in_flight [$];
        int kept = 0;
        traffic_on = 1;
        cycles(300);
        traffic_on = 0;
        wait_all_idle(3000);
        for (int c = 0; c < CHANNELS; c++) begin
            agents[c].quiet_checks = 0;
            agents[c].reset_assert();
        end
        for (int n = 0; n < 9; n++) begin
            host.forget(4'(n));
        end
        @(negedge clk);
        test_mode = 1'b1;

        // Entry holds the core reset for 256 cycles. The internal test mode then holds the
        // synchronizers released, 258 edges after test_mode rises or 259 after a metastable
        // first sample, and wr_ready follows the core domain out of reset.
        for (int edges = 1; edges <= 280; edges++) begin
            @(negedge clk);
            if (req_ready !== 8'h00 || ctr_valid !== 8'h00 || pt_valid !== 8'h00 || ct_valid !== 8'h00) begin
                fail($sformatf("req_ready or a valid high %0d clk edges into test mode", edges));
            end
            if (edges <= 257 && wr_ready !== 8'h00) begin
                fail($sformatf("wr_ready %b after %0d clk edges of test entry", wr_ready, edges));
            end
            if (edges >= 259 && wr_ready !== 8'hff) begin
                fail($sformatf("wr_ready %b %0d clk edges after test_mode rose", wr_ready, edges));
            end
        end

        // The clocks stop with bytes in every ring stage. The shift is longer than any chain
        // and loads every register from random chain inputs, the ring's included, so the
        // ring output is not judged right after it.
        repeat (10) @(posedge test_clk);
        host.gap_pct = 0;
        for (int i = 0; i < 4; i++) begin
            void'(host.post_write(4'd15, 8'h00, $urandom));
        end
        ring_cycles(14);
        #(1.0);
        if (ring.out_valid !== 1'b1) begin
            fail("no ring byte at ring_out as the clocks stop");
        end
        host.paused = 1;
        host.gap_pct = 20;
        in_flight = host.line;
        if (in_flight.size() != 9) begin
            fail($sformatf("the ring host tracks %0d bytes in flight, not 9", in_flight.size()));
        end
        clocks_on = 0;
        #(20.0);
        scan_en = 1'b1;
        #(10.0);
        shift_run = 1'b1;

        // Chain inputs change away from the test_clk rising edges that make the phases
        repeat (4 * SHIFT_FRAMES) begin
            @(negedge test_clk);
            #(0.2);
            scan_in = {4'($urandom), $urandom, $urandom, $urandom, $urandom};
        end
        shift_run = 1'b0;
        #(30.0);
        scan_en = 1'b0;
        scan_in = '0;
        #(10.0);

        // Capture. Each ring_clk edge moves every byte one node on and no node makes one,
        // so with ring_in_valid low the ring output is empty from the ninth edge. The first
        // nine bytes out are chain data. Chain inputs are random, so they match the bytes
        // that were in flight only if the ring kept them through the shift.
        clocks_on = 1;
        for (int edges = 0; edges <= 12; edges++) begin
            if (edges > 0) begin
                @(posedge ring_clk);
                #(1.0);
            end
            if (edges < in_flight.size() && ring.out_valid === in_flight[edges].valid
                && (!ring.out_valid || ring.out_data === in_flight[edges].data)) begin
                kept++;
            end
            if (edges >= 9 && ring.out_valid !== 1'b0) begin
                fail($sformatf("ring_out_valid high %0d ring_clk edges into capture after a shift", edges));
            end
        end
        if (kept == in_flight.size()) begin
            fail($sformatf("the %0d bytes in the ring came through a shift of %0d frames", kept, SHIFT_FRAMES));
        end

        // Leaving test mode brings no byte out either
        @(negedge clk);
        test_mode = 1'b0;
        for (int edges = 1; edges <= 4; edges++) begin
            @(posedge ring_clk);
            #(1.0);
            if (ring.out_valid !== 1'b0) begin
                fail($sformatf("ring_out_valid high %0d ring_clk edges after test_mode fell", edges));
            end
        end

        // Both resets after test mode, since the ring framing is random after a shift
        host.reset_assert();
        host.paused = 0;
        ring_rst_n = 1'b0;
        core_reset(6);
        #(ring_period * 4.0);
        void'(host.post_read(4'd0, REG_ID, ID_VALUE, 32'hffffffff));
        ring_rst_n = 1'b1;
        host.reset_release();
        check_cleared(32'hffffffff);
        for (int c = 0; c < CHANNELS; c++) begin
            void'(agents[c].push(OP_READ, line_of(traffic_base[c], 1)));
        end
        cycles(400);
        read_register(4'd0, REG_STATUS, 32'h0, 32'hffffffff, value);
        load_keys(random_key(), random64());
        traffic_on = 1;
        cycles(400);
        traffic_on = 0;
        wait_all_idle(3000);
    endtask

    // Test entry in mid-traffic, just after plaintext has left and with a data-key word
    // written for a later load. Once the internal test mode is up, the plaintext port
    // must be clear in every channel.
    task automatic run_entry_wipe();
        logic [2047:0] plaintext;
        traffic_gap = 4;
        traffic_on = 1;
        cycles(400);
        host.write(4'd0, REG_KEY + 8'($urandom_range(3)), $urandom);
        while (pt_valid == 8'h00) begin
            @(negedge clk);
        end
        cycles($urandom_range(3));
        @(negedge clk);
        traffic_on = 0;
        traffic_gap = 20;
        for (int c = 0; c < CHANNELS; c++) begin
            agents[c].quiet_checks = 0;
            agents[c].reset_assert();
        end
        for (int n = 0; n < 9; n++) begin
            host.forget(4'(n));
        end
        test_mode = 1'b1;
        for (int edges = 1; edges <= 270; edges++) begin
            @(negedge clk);
            if (req_ready !== 8'h00 || ctr_valid !== 8'h00 || pt_valid !== 8'h00 || ct_valid !== 8'h00) begin
                fail($sformatf("req_ready or a valid high %0d clk edges into test mode", edges));
            end
        end
        if (wr_ready !== 8'hff) begin
            fail($sformatf("wr_ready %b 270 clk edges after test_mode rose", wr_ready));
        end
        plaintext = pt_data;
        for (int c = 0; c < CHANNELS; c++) begin
            if (plaintext[256 * c +: 256] !== '0) begin
                fail($sformatf("channel %0d keeps plaintext %h on pt_data in test mode", c, plaintext[256 * c +: 256]));
            end
        end

        // Leave test mode without a shift, then both resets and a new key load
        @(negedge clk);
        test_mode = 1'b0;
        host.reset_assert();
        ring_rst_n = 1'b0;
        core_reset(6);
        #(ring_period * 4.0);
        void'(host.post_read(4'd0, REG_ID, ID_VALUE, 32'hffffffff));
        ring_rst_n = 1'b1;
        host.reset_release();
        check_cleared(32'hffffffff);
        load_keys(random_key(), random64());
        traffic_on = 1;
        cycles(400);
        traffic_on = 0;
        wait_all_idle(3000);
    endtask

    // scan_en high and low again with the functional clocks stopped and shift_run low
    task automatic scan_enable_pulse(int frames);
        clocks_on = 0;
        #(20.0);
        scan_en = 1'b1;
        #(test_period * 4.0 * frames);
        scan_en = 1'b0;
        #(10.0);
        clocks_on = 1;
    endtask

    // No frame runs while shift_run is low, so a scan_en pulse in capture mode clocks no
    // register. Traffic, ring packets and a register write held in its crossing go on after it.
    task automatic run_scan_pause();
        logic [31:0] value;
        int packet;
        traffic_on = 0;
        wait_all_idle(3000);
        while (host.busy()) begin
            @(posedge ring_clk);
        end
        ring_cycles(12);

        // Test entry clears the keys, the counters and the log
        for (int c = 0; c < CHANNELS; c++) begin
            agents[c].quiet_checks = 0;
            agents[c].reset_assert();
        end
        for (int n = 0; n < 9; n++) begin
            host.forget(4'(n));
        end
        clear_counts();
        @(negedge clk);
        test_mode = 1'b1;
        cycles(280);
        for (int c = 0; c < CHANNELS; c++) begin
            agents[c].reset_release();
        end
        check_cleared(32'hffffffff);
        load_keys(random_key(), random64());

        // Pause in mid-traffic with register reads on the ring
        traffic_on = 1;
        cycles(300);
        void'(host.post_read(4'd0, REG_ID, ID_VALUE, 32'hffffffff));
        void'(host.post_read(4'd0, REG_STATUS, 32'h1, 32'hffffffff));
        ring_cycles($urandom_range(10, 1));
        scan_enable_pulse($urandom_range(16, 8));
        cycles(300);
        traffic_on = 0;
        wait_all_idle(3000);
        check_counters();

        // Pause right after the ring head takes the last byte of a counter clear, before
        // the core domain has seen it
        packet = host.post_write(4'd0, REG_CLEAR, $urandom);
        while (!host.last_byte.exists(packet) || host.last_byte[packet] < 5) begin
            @(host.sampled);
        end
        scan_enable_pulse($urandom_range(16, 8));
        host.wait_packet(packet);
        cycles(10);

        // Every counter cleared, keys still valid
        clear_counts();
        check_counters();
        read_register(4'd0, REG_STATUS, 32'h1, 32'hffffffff, value);
    endtask

    // With clk stopped and ring_clk running, the top holds the first write to node 0 and
    // drops the next one, in either order
    task automatic run_clock_stop();
        logic [31:0] value;
        int c = $urandom_range(CHANNELS - 1);
        logic [33:0] second = line_of(traffic_base[c], 2);
        logic [31:0] second_head = {1'b1, 1'b0, 3'(c), EVT_BAD_OP, 21'h0, second[33:32]};

        // Counts in every channel and two events of one channel in the log
        host.write(4'd0, REG_CLEAR, $urandom);
        clear_counts();
        traffic_on = 1;
        cycles(300);
        traffic_on = 0;
        wait_all_idle(3000);
        void'(agents[c].push(OP_BAD, line_of(traffic_base[c], 1)));
        void'(agents[c].push(OP_BAD, second));
        wait_all_idle(3000);
        cycles(20);
        while (host.busy()) begin
            @(posedge ring_clk);
        end

        // A pop and then a clear while clk is stopped low
        core_clock_on = 0;
        #(5.0);
        void'(host.post_write(4'd0, REG_EVENT_POP, $urandom));
        host.wait_packet(host.post_write(4'd0, REG_CLEAR, $urandom));
        ring_cycles($urandom_range(8, 2));
        core_clock_on = 1;
        cycles(20);

        // Pop performed, clear dropped
        read_register(4'd0, REG_EVENT_HEAD, second_head, 32'hffffffff, value);
        read_register(4'd0, REG_EVENT_ADDR, second[31:0], 32'hffffffff, value);
        check_counters();

        // A clear and then a pop while clk is stopped low. The clear is performed and the pop
        // dropped, so the counters read zero and the second event stays at the head.
        while (host.busy()) begin
            @(posedge ring_clk);
        end
        core_clock_on = 0;
        #(5.0);
        void'(host.post_write(4'd0, REG_CLEAR, $urandom));
        host.wait_packet(host.post_write(4'd0, REG_EVENT_POP, $urandom));
        ring_cycles($urandom_range(8, 2));
        core_clock_on = 1;
        cycles(20);
        clear_counts();
        check_counters();
        read_register(4'd0, REG_EVENT_HEAD, second_head, 32'hffffffff, value);
        read_register(4'd0, REG_EVENT_ADDR, second[31:0], 32'hffffffff, value);

        // With clk running, a pop and a clear back to back are both performed
        traffic_on = 1;
        cycles(200);
        traffic_on = 0;
        wait_all_idle(3000);
        host.gap_pct = 0;
        void'(host.post_write(4'd0, REG_EVENT_POP, $urandom));
        host.wait_packet(host.post_write(4'd0, REG_CLEAR, $urandom));
        host.gap_pct = 20;
        cycles(10);
        clear_counts();
        read_register(4'd0, REG_EVENT_HEAD, 32'h0, 32'hffffffff, value);
        check_counters();
    endtask

    // Ring reset with clk stopped low, leaving clk stopped 6 to 10 ring_clk cycles after release
    task automatic ring_reset_clock_stopped();
        core_clock_on = 0;
        #(5.0);
        #(ring_period * ($urandom_range(90, 10) / 100.0));
        ring_rst_n = 1'b0;
        host.reset_assert();
        #(ring_period * $urandom_range(8, 4));
        ring_rst_n = 1'b1;
        host.reset_release();
        ring_cycles($urandom_range(10, 6));
    endtask

    // Ring resets while clk is stopped, after an odd and an even number of node-0 writes.
    // Neither repeats the last write (an event pop, then a counter clear). A read posted
    // after clk has run three edges since the reset, with clk stopped again, is fetched.
    task automatic run_ring_reset_stop();
        logic [31:0] value;
        int c = $urandom_range(CHANNELS - 1);
        logic [33:0] lines [6];

        // Six events in the log, then a pop as the first or second write since a ring reset
        read_register(4'd0, REG_EVENT_HEAD, 32'h0, 32'hffffffff, value);
        for (int writes = 1; writes <= 2; writes++) begin
            ring_reset($urandom_range(8, 4), 4'd0);
            for (int i = 0; i < 6; i++) begin
                lines[i] = line_of(traffic_base[c], 8 * writes + i);
                void'(agents[c].push(OP_BAD, lines[i]));
            end
            wait_all_idle(3000);
            cycles(20);
            if (writes == 2) begin
                host.write(4'd0, REG_ID, $urandom);
            end
            host.write(4'd0, REG_EVENT_POP, $urandom);
            ring_cycles(4);

            ring_reset_clock_stopped();
            core_clock_on = 1;
            cycles(20);

            // Five entries left
            for (int i = 1; i < 6; i++) begin
                void'(host.post_read(4'd0, REG_EVENT_HEAD, {1'b1, 1'b0, 3'(c), EVT_BAD_OP, 21'h0, lines[i][33:32]},
                                     32'hffffffff));
                void'(host.post_read(4'd0, REG_EVENT_ADDR, lines[i][31:0], 32'hffffffff));
                host.write(4'd0, REG_EVENT_POP, $urandom);
            end
            read_register(4'd0, REG_EVENT_HEAD, 32'h0, 32'hffffffff, value);
        end

        // A counter clear as the only write since a ring reset, then traffic
        ring_reset($urandom_range(8, 4), 4'd0);
        host.write(4'd0, REG_CLEAR, $urandom);
        clear_counts();
        traffic_on = 1;
        cycles(300);
        traffic_on = 0;
        wait_all_idle(3000);
        cycles(20);
        ring_reset_clock_stopped();
        core_clock_on = 1;
        cycles(20);
        check_counters();

        // An odd number of node-0 reads since a ring reset. Three clk edges end the core
        // side's view of the next ring reset, so a read posted after them is fetched once
        // clk runs again.
        ring_reset($urandom_range(8, 4), 4'd0);
        while (host.busy()) begin
            @(posedge ring_clk);
        end
        if (host.read_packets[0] % 2 == 0) begin
            void'(host.post_read(4'd0, REG_ID, ID_VALUE, 32'hffffffff));
        end
        while (host.busy()) begin
            @(posedge ring_clk);
        end
        ring_cycles(6);
        ring_reset_clock_stopped();
        core_clock_on = 1;
        repeat (3) begin
            @(posedge clk);
        end
        core_clock_on = 0;
        ring_cycles(3);
        host.wait_packet(host.post_read(4'd0, REG_ID, ID_VALUE, 32'hffffffff));
        ring_cycles($urandom_range(6, 2));
        core_clock_on = 1;
        ring_cycles(6);
        read_register(4'd0, REG_ID, ID_VALUE, 32'hffffffff, value);
    endtask

    // An event offered in each of 24 cycles around a pop of a full log. Whether it is dropped
    // before the pop, logged with it or logged after it, overflow must read 0 afterwards.
    task automatic run_log_pop();
        logic [31:0] value;
        int c = $urandom_range(CHANNELS - 1);
        int d = (c + 1 + $urandom_range(CHANNELS - 2)) % CHANNELS;

        // Sixteen events fill the log
        for (int i = 0; i < 16; i++) begin
            void'(agents[c].push(OP_BAD, line_of(traffic_base[c], i)));
        end
        wait_all_idle(3000);
        cycles(20);

        // No gaps between ring bytes, so the pop crosses at a fixed time after its fifth byte
        host.gap_pct = 0;
        for (int offset = 0; offset < 24; offset++) begin
            int packet;

            // The last try left 15 or 16 entries, so two more events fill the log and set overflow
            for (int i = 0; i < 2; i++) begin
                void'(agents[c].push(OP_BAD, line_of(traffic_base[c], 16 + 2 * offset + i)));
            end
            wait_all_idle(3000);
            cycles(20);
            read_register(4'd0, REG_EVENT_HEAD, 32'hc0000000, 32'hc0000000, value);

            // Pop, and an event from another channel offset cycles after the pop's fifth byte
            packet = host.post_write(4'd0, REG_EVENT_POP, $urandom);
            while (!host.last_byte.exists(packet) || host.last_byte[packet] < 4) begin
                @(host.sampled);
            end
            void'(agents[d].push(OP_BAD, line_of(traffic_base[d], offset), '0, 0, agents[d].cycle + offset));
            host.wait_packet(packet);
            wait_all_idle(3000);
            cycles(20);
            read_register(4'd0, REG_EVENT_HEAD, 32'h80000000, 32'hc0000000, value);
        end
        host.gap_pct = 20;
    endtask

    // Power-up, the run, and the verdict
    initial begin
        string test = "workload";
        int seed = 1;
        real value;

        void'($value$plusargs("test=%s", test));
        void'($value$plusargs("seed=%d", seed));
        if ($value$plusargs("period_ns=%f", value)) begin
            clk_period = value;
        end
        void'($urandom(seed));

        if (check_vectors() != 0) begin
            fail("reference functions disagree with the model's vectors");
        end

        #(0.01);
        host = new(9);
        ring.host = host;
        host.release_edges = 5;
        for (int n = 0; n < 9; n++) begin
            host.node_present[n] = 1;
        end
        for (int c = 0; c < CHANNELS; c++) begin
            traffic_base[c] = (28'($urandom) & ~28'h7f) | 28'(16 * c);
        end

        fork
            forever begin
                #(clk_period / 2.0);
                clk = (clocks_on && core_clock_on) ? ~clk : 1'b0;
            end
            begin
                #(ring_period * $urandom_range(99) / 100.0);
                forever begin
                    #(ring_period / 2.0);
                    ring_clk = clocks_on ? ~ring_clk : 1'b0;
                end
            end
            forever begin
                #(test_period / 2.0);
                test_clk = ~test_clk;
            end
            traffic_loop();
        join_none

        // Both resets at their minimum length from power-up
        for (int c = 0; c < CHANNELS; c++) begin
            agents[c].reset_assert();
            agents[c].assert_edges = POWER_UP_QUIET_EDGES;
        end
        host.reset_assert();
        host.assert_edges = POWER_UP_QUIET_EDGES;
        fork
            begin
                #(clk_period * 4.0 + 0.1);
                rst_n = 1'b1;
                for (int c = 0; c < CHANNELS; c++) begin
                    agents[c].reset_release();
                    agents[c].assert_edges = RESET_QUIET_EDGES;
                end
            end
            begin
                #(ring_period * 4.0 + 0.1);
                void'(host.post_read(4'd0, REG_ID, ID_VALUE, 32'hffffffff));
                ring_rst_n = 1'b1;
                host.reset_release();
                host.assert_edges = RESET_QUIET_EDGES;
            end
        join
        load_keys(random_key(), random64());
        warm_pages(4);

        // A run whose power-up failed stops here, since its channels may never accept
        if (errors == 0) begin
            case (test)
                "workload": run_workload();
                "keys": run_keys();
                "events": run_events();
                "registers": run_registers();
                "channels": run_channels();
                "reset": run_reset();
                "test_mode": run_test_mode();
                "entry_wipe": run_entry_wipe();
                "scan_pause": run_scan_pause();
                "clock_stop": run_clock_stop();
                "log_pop": run_log_pop();
                "ring_reset_stop": run_ring_reset_stop();
                default: fail($sformatf("unknown test %s", test));
            endcase

            traffic_on = 0;
            wait_all_idle(5000);
            while (host.busy()) begin
                @(posedge ring_clk);
            end
            ring_cycles(12);
            cycles(100);
            for (int c = 0; c < CHANNELS; c++) begin
                agents[c].final_check();
            end
        end
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors", errors);
        end
        $finish;
    end

    // Channel assertions run on random state until the power-up reset reaches
    // them, so they are switched on only once every channel is in reset.
    initial begin
        $assertoff;
        repeat (POWER_UP_REACH_EDGES) begin
            @(posedge clk);
        end
        @(negedge clk);
        $asserton;
    end

    // Watchdog, about four times the longest run
    initial begin
        #(150000.0);
        fail("watchdog expired");
        $finish;
    end

endmodule
