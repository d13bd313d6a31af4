// Self-checking testbench of one channel partition
module mee_channel_tb;

    import mee_tb_pkg::*;
    import mee_tb_env_pkg::*;

    // Clocks, resets and the south-edge inputs
    real clk_period = 1.0;
    real ring_period = 10.03;
    logic clk = 1'b0;
    logic ring_clk = 1'b0;
    logic rst_n = 1'b0;
    logic ring_rst_n = 1'b0;
    bit clocks_on = 1'b1;
    logic test_mode = 1'b0;
    logic scan_en = 1'b0;
    logic [2:0] chan_id = 3'd0;
    logic rk_valid = 1'b0;
    logic [5:0] rk_addr = 6'd0;
    logic [31:0] rk_data = 32'h0;
    logic rk_hold = 1'b0;
    logic rk_idle;
    logic [15:0] scan_in = 16'h0;
    logic [15:0] scan_out;

    mee_channel_if bus (.clk(clk));
    mee_ring_if ring (.ring_clk(ring_clk));

    assign bus.rk_hold = rk_hold;
    assign bus.rk_idle = rk_idle;

    mee_channel dut (
        .req_valid      (bus.req_valid),
        .req_ready      (bus.req_ready),
        .req_op         (bus.req_op),
        .req_addr       (bus.req_addr),
        .req_id         (bus.req_id),
        .ctr_valid      (bus.ctr_valid),
        .ctr_ready      (bus.ctr_ready),
        .ctr_op         (bus.ctr_op),
        .ctr_page       (bus.ctr_page),
        .rd_valid       (bus.rd_valid),
        .rd_id          (bus.rd_id),
        .rd_data        (bus.rd_data),
        .pt_valid       (bus.pt_valid),
        .pt_id          (bus.pt_id),
        .pt_status      (bus.pt_status),
        .pt_data        (bus.pt_data),
        .wr_valid       (bus.wr_valid),
        .wr_ready       (bus.wr_ready),
        .wr_fill        (bus.wr_fill),
        .wr_poison      (bus.wr_poison),
        .wr_data        (bus.wr_data),
        .ct_valid       (bus.ct_valid),
        .ct_id          (bus.ct_id),
        .ct_status      (bus.ct_status),
        .ct_data        (bus.ct_data),
        .clk            (clk),
        .ring_clk       (ring_clk),
        .shift_clk0     (1'b0),
        .shift_clk1     (1'b0),
        .shift_clk2     (1'b0),
        .shift_clk3     (1'b0),
        .rst_n          (rst_n),
        .ring_rst_n     (ring_rst_n),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out),
        .chan_id        (chan_id),
        .ring_in_valid  (ring.in_valid),
        .ring_in_data   (ring.in_data),
        .ring_out_valid (ring.out_valid),
        .ring_out_data  (ring.out_data),
        .rk_valid       (rk_valid),
        .rk_addr        (rk_addr),
        .rk_data        (rk_data),
        .rk_hold        (rk_hold),
        .rk_idle        (rk_idle),
        .evt_valid      (bus.evt_valid),
        .evt_code       (bus.evt_code),
        .evt_addr       (bus.evt_addr)
    );

    channel_agent agent;
    ring_host host;
    logic [3:0] node;
    bit accept_enable = 1'b1;
    bit traffic_on = 1'b0;
    int traffic_read_pct = 50;
    int traffic_gap = 4;
    logic [27:0] traffic_base = 28'h0;
    int traffic_pages = 8;

    // Core cycles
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

    // Key load on the rk_ port: hold, wait for the drain, then the words in order.
    // A word left out right after a core reset keeps its reset value of zero.
    task automatic load_keys(logic [127:0] key, logic [63:0] hash, int words = 46, int skipped = -1);
        round_keys_t keys = aes_expand(key);
        int waited = 0;
        @(negedge clk);
        rk_hold = 1'b1;
        do begin
            @(posedge clk);
            waited++;
            if (waited > 3000) begin
                fail("rk_idle does not rise after rk_hold");
                break;
            end
        end while (rk_idle !== 1'b1);
        for (int n = 0; n < words; n++) begin
            @(negedge clk);
            rk_valid = (n != skipped);
            rk_addr = 6'(n);
            rk_data = key_word(keys, hash, n);
            agent.keys_valid = 0;
        end
        @(negedge clk);
        rk_valid = 1'b0;
        rk_addr = 6'($urandom);
        rk_data = $urandom;
        rk_hold = 1'b0;
        if (skipped == 44) begin
            hash[31:0] = 32'h0;
        end else if (skipped >= 0) begin
            keys[skipped / 4][127 - 32 * (skipped % 4) -: 32] = 32'h0;
        end
        if (words == 46) begin
            agent.set_round_keys(keys, hash);
        end
    endtask

    function automatic logic [127:0] random_key();
        return {$urandom, $urandom, $urandom, $urandom};
    endfunction

    // Status register of the channel node, exact only when the channel is quiet
    function automatic logic [31:0] status_value(bit keys_valid, bit tags_ready, bit miss, bit idle);
        return {25'h0, chan_id, idle, miss, tags_ready, keys_valid};
    endfunction

    task automatic read_register(logic [7:0] addr, logic [31:0] value, logic [31:0] mask,
                                 output logic [31:0] result);
        host.read(node, addr, value, mask, result);
    endtask

    // The accept-enable change is taken once its crossing has settled
    task automatic write_accept_enable(bit enable);
        if (enable) begin
            agent.accept_disabled = 0;
        end
        host.write(node, 8'h01, {31'($urandom) << 1, enable});
        if (!enable) begin
            ring_cycles(3);
            cycles(8);
            agent.accept_disabled = 1;
        end
        accept_enable = enable;
    endtask

    // Random reads and writes among a few warm pages, with no read of a line in flight
    task automatic traffic_loop();
        forever begin
            @(posedge clk);
            if (traffic_on && agent.pending_q.size() < 2) begin
                logic [33:0] addr = line_of(traffic_base + 28'($urandom_range(traffic_pages - 1)), $urandom_range(63));
                bit read = ($urandom_range(99) < traffic_read_pct);
                if (!agent.line_busy(addr)) begin
                    if (read) begin
                        void'(agent.push(OP_READ, addr, '0, 0, agent.cycle + $urandom_range(traffic_gap)));
                    end else begin
                        void'(agent.push(OP_WRITE, addr, random_line(), 0, agent.cycle + $urandom_range(traffic_gap)));
                    end
                end
            end
        end
    endtask

    task automatic warm_pages(logic [27:0] base, int count);
        for (int p = 0; p < count; p++) begin
            void'(agent.push(OP_READ, line_of(base + 28'(p), 0)));
        end
        agent.wait_idle(200 * count);
    endtask

    // Core reset of a given length in core cycles, asserted at a random point of a cycle.
    // The reset clears the last plaintext beat from pt_data.
    task automatic core_reset(int length);
        #(clk_period * ($urandom_range(90, 10) / 100.0));
        rst_n = 1'b0;
        agent.reset_assert();
        host.forget(node);
        traffic_on = 0;
        #(clk_period * length);
        if (bus.pt_data !== '0) begin
            fail($sformatf("pt_data holds %h after %0d cycles of core reset", bus.pt_data, length));
        end
        rst_n = 1'b1;
        agent.reset_release();
    endtask

    task automatic ring_reset(int length);
        #(ring_period * ($urandom_range(90, 10) / 100.0));
        ring_rst_n = 1'b0;
        host.reset_assert();
        agent.accept_disabled = 0;
        #(ring_period * length);
        void'(host.post_read(node, 8'h01, 32'h1, 32'hffffffff));
        ring_rst_n = 1'b1;
        host.reset_release();
        accept_enable = 1'b1;
    endtask

    // Garbage on rk_ while the core domain is in reset must be ignored
    task automatic key_noise_in_reset();
        forever begin
            @(negedge clk);
            if (rst_n === 1'b1 && agent.phase == PHASE_RUN) begin
                break;
            end
            rk_valid = 1'($urandom);
            rk_addr = 6'($urandom_range(45));
            rk_data = $urandom;
        end
        rk_valid = 1'b0;
    endtask

    // After a core reset: hold from the first cycle out of reset, then fresh keys
    task automatic recover_core(bit check_idle_status);
        logic [31:0] value;
        fork
            key_noise_in_reset();
        join_none
        while (agent.phase != PHASE_RUN) begin
            @(posedge clk);
        end
        @(negedge clk);
        rk_valid = 1'b0;
        rk_hold = 1'b1;
        if (check_idle_status) begin
            read_register(8'h00, status_value(0, 0, 0, 1), 32'hfffffff5, value);
        end
        load_keys(random_key(), random64(), 46, $urandom_range(2) == 0 ? -1 : $urandom_range(1) ? 0 : $urandom_range(44));
    endtask

    // Runs

    task automatic run_workload();
        logic [27:0] base = 28'($urandom) & ~28'h3f;
        int start;
        logic [33:0] written [$];
        real line_cycles;
        agent.read_delay_min = 34;
        agent.read_delay_max = 40;
        warm_pages(base, 32);
        start = agent.cycle + 10;
        $display("FIGURE workload_start_ns %0d", $rtoi($realtime));
        // The first ten lines settle the schedule and are left out of the figure
        for (int i = 0; i < 410; i++) begin
            logic [33:0] addr;
            bit read = ($urandom_range(1) == 1);
            bit recent;
            do begin
                addr = line_of(base + 28'($urandom_range(31)), $urandom_range(63));
                recent = 0;
                foreach (written[k]) begin
                    if (written[k] == addr) begin
                        recent = 1;
                    end
                end
            end while (recent);
            if (read) begin
                void'(agent.push(OP_READ, addr, '0, 0, start + 25 * i, i >= 10));
            end else begin
                void'(agent.push(OP_WRITE, addr, random_line(), 0, start + 25 * i, i >= 10));
            end
            written.push_back(addr);
            if (written.size() > 8) begin
                void'(written.pop_front());
            end
        end
        agent.wait_idle(400 * 60);
        $display("FIGURE workload_end_ns %0d", $rtoi($realtime));
        if (agent.measured_count != 400) begin
            fail($sformatf("workload completed %0d of 400 lines", agent.measured_count));
        end else begin
            line_cycles = real'(agent.measured_last - agent.measured_first) / 399.0;
            $display("FIGURE line_cycles %0.2f", line_cycles);

            // Judged as printed, since sign-off reads the same two decimals
            if ($rtoi(line_cycles * 100.0 + 0.5) > 2500) begin
                fail($sformatf("workload accepts one line per %0.2f cycles, over 25", line_cycles));
            end
        end
    endtask

    task automatic run_burst();
        logic [27:0] base = 28'($urandom) & ~28'h3f;
        warm_pages(base, 16);
        agent.read_delay_min = 1;
        agent.read_delay_max = 60;
        agent.write_delay_min = 1;
        agent.write_delay_max = 8;
        agent.fill_delay_min = 0;
        agent.fill_delay_max = 20;
        agent.ctr_ready_pct = 70;
        for (int i = 0; i < 300; i++) begin
            logic [27:0] page = ($urandom_range(9) == 0) ? base + 28'h40 + 28'($urandom_range(40))
                                                          : base + 28'($urandom_range(15));
            logic [33:0] addr = line_of(page, $urandom_range(63));
            if ($urandom_range(1)) begin
                void'(agent.push(OP_READ, addr));
            end else begin
                void'(agent.push(OP_WRITE, addr, random_line(), 1'($urandom_range(15) == 0)));
            end
        end
        agent.wait_idle(300 * 80);

        // Late read data, so the pads of several lines wait together
        agent.read_delay_min = 90;
        agent.read_delay_max = 160;
        agent.ctr_ready_pct = 100;
        for (int i = 0; i < 120; i++) begin
            logic [33:0] addr = line_of(base + 28'($urandom_range(15)), $urandom_range(63));
            if ($urandom_range(3) != 0) begin
                void'(agent.push(OP_READ, addr));
            end else begin
                void'(agent.push(OP_WRITE, addr, random_line()));
            end
        end
        agent.wait_idle(120 * 80);
    endtask

    task automatic run_miss();
        logic [27:0] base = (28'($urandom) & ~28'h3f) | 28'($urandom_range(63));
        logic [27:0] pages [8];
        for (int k = 0; k < 6; k++) begin
            pages[k] = base + 28'(64 * k);
        end
        pages[6] = base + 28'd1;
        pages[7] = base + 28'd65;

        // Fill one set in order, dirty two ways, then evict
        for (int k = 0; k < 4; k++) begin
            void'(agent.push(OP_READ, line_of(pages[k], k)));
        end
        void'(agent.push(OP_WRITE, line_of(pages[1], 9), random_line()));
        void'(agent.push(OP_WRITE, line_of(pages[3], 9), random_line()));
        void'(agent.push(OP_READ, line_of(pages[0], 1)));
        void'(agent.push(OP_READ, line_of(pages[4], 2)));
        void'(agent.push(OP_READ, line_of(pages[5], 2)));
        void'(agent.push(OP_READ, line_of(pages[1], 9)));
        void'(agent.push(OP_READ, line_of(pages[3], 9)));
        agent.wait_idle(3000);

        // Back-to-back offers across six pages of one set, with slow write data and stalls
        agent.fill_delay_min = 0;
        agent.fill_delay_max = 40;
        agent.write_delay_min = 1;
        agent.write_delay_max = 30;
        agent.read_delay_min = 1;
        agent.read_delay_max = 50;
        agent.ctr_ready_pct = 60;
        for (int i = 0; i < 250; i++) begin
            logic [33:0] addr = line_of(pages[$urandom_range(7)], $urandom_range(63));
            if ($urandom_range(1)) begin
                void'(agent.push(OP_READ, addr));
            end else begin
                void'(agent.push(OP_WRITE, addr, random_line()));
            end
        end
        agent.wait_idle(250 * 150);

        // The same pages with fill beats in 30% of the free cycles from each miss's
        // acceptance to its fetch handshake, so some fall while a dirty victim waits to be
        // written back; each must be ignored
        agent.stray_fill_miss_pct = 30;
        for (int i = 0; i < 80; i++) begin
            logic [33:0] addr = line_of(pages[$urandom_range(5)], $urandom_range(63));
            if ($urandom_range(3) == 0) begin
                void'(agent.push(OP_READ, addr));
            end else begin
                void'(agent.push(OP_WRITE, addr, random_line()));
            end
        end
        agent.wait_idle(80 * 150);
        agent.stray_fill_miss_pct = 0;
    endtask

    task automatic run_correct();
        logic [27:0] base = 28'($urandom) & ~28'h3f;
        int line = 0;
        warm_pages(base, 4);

        // One bad device in beat 0, beat 1 or both
        for (int device = 0; device < 10; device++) begin
            for (int beats = 1; beats < 4; beats++) begin
                logic [33:0] addr = line_of(base + 28'(line % 4), line / 4);
                burst_t mask = '0;
                line++;
                void'(agent.push(OP_WRITE, addr, random_line()));
                agent.wait_idle(500);
                for (int b = 0; b < 2; b++) begin
                    if (beats[b]) begin
                        mask[320 * b + 32 * device +: 32] = $urandom | (32'h1 << $urandom_range(31));
                    end
                end
                agent.fault_next = mask;
                agent.fault_next_valid = 1;
                void'(agent.push(OP_READ, addr));
                agent.wait_idle(500);
            end
        end

        // Two bad devices
        for (int i = 0; i < 6; i++) begin
            logic [33:0] addr = line_of(base + 28'(line % 4), line / 4);
            int first = $urandom_range(9);
            int second = (first + 1 + $urandom_range(8)) % 10;
            burst_t mask = '0;
            line++;
            mask[32 * first +: 32] = $urandom | 32'h1;
            mask[320 + 32 * second +: 32] = $urandom | 32'h1;
            agent.fault_next = mask;
            agent.fault_next_valid = 1;
            void'(agent.push(OP_READ, addr));
            agent.wait_idle(500);
        end

        // A poisoned line stays poisoned with device 8 inverted or another device bad
        for (int i = 0; i < 3; i++) begin
            logic [33:0] addr = line_of(base + 28'(line % 4), line / 4);
            burst_t mask = '0;
            line++;
            void'(agent.push(OP_WRITE, addr, random_line(), 1));
            agent.wait_idle(500);
            void'(agent.push(OP_READ, addr));
            agent.wait_idle(500);
            mask[287:256] = 32'hffffffff;
            mask[607:576] = 32'hffffffff;
            agent.dram_line[addr] ^= mask;
            void'(agent.push(OP_READ, addr));
            agent.wait_idle(500);
            mask = '0;
            mask[32 * $urandom_range(7) +: 32] = $urandom | 32'h10;
            agent.fault_next = mask;
            agent.fault_next_valid = 1;
            void'(agent.push(OP_READ, addr));
            agent.wait_idle(500);
        end

        // Faults among back-to-back traffic
        agent.fault_pct = 25;
        agent.read_delay_min = 1;
        agent.read_delay_max = 45;
        for (int i = 0; i < 200; i++) begin
            logic [33:0] addr = line_of(base + 28'($urandom_range(3)), $urandom_range(63));
            if ($urandom_range(2) != 0) begin
                void'(agent.push(OP_READ, addr));
            end else begin
                void'(agent.push(OP_WRITE, addr, random_line(), 1'($urandom_range(7) == 0)));
            end
        end
        agent.wait_idle(200 * 100);
        agent.fault_pct = 0;

        // Two rebuilt devices that both match give poison. New keys are loaded if no pair
        // of devices has such a fault under the current H.
        for (int i = 0; i < 4; i++) begin
            logic [33:0] addr = line_of(base + 28'(line % 4), line / 4);
            burst_t mask = '0;
            bit found = 0;
            line++;
            for (int load = 0; load < 8 && !found; load++) begin
                if (load > 0) begin
                    load_keys(random_key(), random64());
                end
                found = double_match_any(agent.hash_key, mask);
            end
            if (!found) begin
                fail("no pair of devices has a fault that matches after both rebuilds");
            end
            void'(agent.push(OP_WRITE, addr, random_line()));
            agent.wait_idle(500);
            agent.fault_next = mask;
            agent.fault_next_valid = 1;
            void'(agent.push(OP_READ, addr));
            agent.wait_idle(500);
        end
    endtask

    // Controller re-encryption of a page: read every line, rekey, write every line back
    task automatic reencrypt(logic [27:0] page);
        int tags [64];
        for (int n = 0; n < 64; n++) begin
            tags[n] = agent.push(OP_READ, line_of(page, n));
        end
        agent.wait_idle(64 * 80);
        void'(agent.push(OP_REKEY, line_of(page, $urandom_range(63))));
        for (int n = 0; n < 64; n++) begin
            read_result_t result = agent.read_result[tags[n]];
            void'(agent.push(OP_WRITE, line_of(page, n), result.data, result.status == PT_POISON));
        end
        agent.wait_idle(64 * 80);
    endtask

    task automatic run_overflow();
        logic [27:0] page = (28'($urandom) & ~28'h3f) | 28'd5;
        logic [27:0] cold = page + 28'h40;
        logic [27:0] fresh = page + 28'h80;
        logic [27:0] crowd = page + 28'd1;
        logic [511:0] block = '0;
        logic [511:0] data_first = random_line();
        int tag;

        block[63:0] = random64();
        for (int n = 0; n < 64; n++) begin
            block = set_minor(block, 6'(n), 7'($urandom_range(127, 110)));
        end
        block = set_minor(block, 6'd0, 7'd126);
        block = set_minor(block, 6'd1, 7'd127);
        block = set_minor(block, 6'd5, 7'd90);
        agent.dram_counter[page] = block;
        agent.dram_counter[cold] = set_minor(block, 6'd3, 7'd127);

        // A refused write on a miss
        void'(agent.push(OP_WRITE, line_of(cold, 3), random_line()));
        agent.wait_idle(500);

        // 126 to 127 is taken, the next write is refused and changes nothing
        void'(agent.push(OP_WRITE, line_of(page, 0), data_first));
        void'(agent.push(OP_WRITE, line_of(page, 0), random_line()));
        void'(agent.push(OP_WRITE, line_of(page, 1), random_line()));
        void'(agent.push(OP_WRITE, line_of(page, 5), random_line(), 1));
        tag = agent.push(OP_READ, line_of(page, 0));
        agent.wait_idle(1000);
        if (agent.read_result[tag].data !== data_first) begin
            fail("a refused write changed its line");
        end

        // Reads in flight keep the old counters across a rekey
        agent.read_delay_min = 60;
        agent.read_delay_max = 80;
        for (int n = 8; n < 12; n++) begin
            void'(agent.push(OP_READ, line_of(page, n)));
        end
        agent.wait_idle(1000);
        agent.read_delay_min = 34;
        agent.read_delay_max = 45;

        // Re-encryption with the poisoned line written back as poison
        reencrypt(page);
        for (int n = 0; n < 64; n++) begin
            void'(agent.push(OP_READ, line_of(page, n)));
        end
        agent.wait_idle(64 * 80);

        // A rekey that misses
        void'(agent.push(OP_REKEY, line_of(fresh, 7)));
        void'(agent.push(OP_WRITE, line_of(fresh, 7), random_line()));
        void'(agent.push(OP_READ, line_of(fresh, 7)));
        void'(agent.push(OP_READ, line_of(fresh, 8)));
        agent.wait_idle(1000);

        // Four refused writes behind a write that waits for its pads. The
        // fourth must wait for a free write-buffer slot, and the waiting
        // write's beats must carry its own data.
        block = agent.counter_block(crowd);
        block = set_minor(block, 6'd5, 7'd127);
        block = set_minor(block, 6'd9, 7'd20);
        block = set_minor(block, 6'd10, 7'd30);
        agent.dram_counter[crowd] = block;
        agent.write_delay_min = 1;
        agent.write_delay_max = 1;
        void'(agent.push(OP_WRITE, line_of(crowd, 10), random_line()));
        void'(agent.push(OP_WRITE, line_of(crowd, 9), random_line()));
        for (int n = 0; n < 4; n++) begin
            void'(agent.push(OP_WRITE, line_of(crowd, 5), random_line()));
        end
        agent.wait_idle(1000);
        agent.write_delay_min = 1;
        agent.write_delay_max = 3;
    endtask

    // Counter-hit writes back to back to one page, each with its data in the
    // two cycles after acceptance, must be taken one every 25 cycles
    task automatic run_write_stream();
        logic [27:0] page = 28'($urandom) & ~28'h3f;
        logic [511:0] block = '0;
        real line_cycles;

        block[63:0] = random64();
        for (int n = 0; n < 64; n++) begin
            block = set_minor(block, 6'(n), 7'($urandom_range(39)));
        end
        agent.dram_counter[page] = block;
        warm_pages(page, 1);
        agent.write_delay_min = 1;
        agent.write_delay_max = 1;
        agent.measured_count = 0;
        agent.measured_first = -1;
        agent.measured_last = -1;

        // The first ten lines settle the schedule and are left out of the figure
        for (int i = 0; i < 250; i++) begin
            void'(agent.push(OP_WRITE, line_of(page, i % 40), random_line(), 0, 0, i >= 10));
        end
        agent.wait_idle(250 * 60);
        if (agent.measured_count != 240) begin
            fail($sformatf("write stream completed %0d of 240 lines", agent.measured_count));
        end else begin
            line_cycles = real'(agent.measured_last - agent.measured_first) / 239.0;
            $display("FIGURE write_line_cycles %0.2f", line_cycles);
            if ($rtoi(line_cycles * 100.0 + 0.5) > 2500) begin
                fail($sformatf("counter-hit writes are accepted one per %0.2f cycles, over 25", line_cycles));
            end
        end
    endtask

    // A key load raised on an idle channel while a request is offered, with req_valid rising
    // offset cycles after rk_hold (cycle 0 is the first cycle of rk_hold). A request taken
    // before or with the hold keeps rk_idle low until its last pt_ or ct_ beat has left.
    task automatic drain_point(logic [1:0] op, logic [33:0] addr, int offset,
                               logic [127:0] key, logic [63:0] hash);
        string kind = (op == OP_READ) ? "read" : "write";
        int hold_cycle;
        bit accepted = 0;
        int taken = 0;
        logic [5:0] id = 6'd0;
        int beats = 0;
        bit finished = 0;
        int drained_at = -1;
        int high_count = 0;
        bit early = 0;

        agent.wait_idle(3000);
        @(negedge clk);
        hold_cycle = agent.cycle + 3;
        void'(agent.push(op, addr, random_line(), 0, hold_cycle + offset));

        forever begin
            int n;

            if (agent.cycle + 1 == hold_cycle) begin
                @(negedge clk);
                rk_hold = 1'b1;
            end
            @(agent.sampled);
            n = agent.cycle - hold_cycle;
            if (n > 3000) begin
                fail($sformatf("the %s taken in cycle %0d of rk_hold has not finished", kind, taken));
                break;
            end

            // Idle answer against the work taken so far
            if (agent.rk_idle === 1'b1 && !early) begin
                if (n <= 0) begin
                    fail($sformatf("rk_idle high in cycle %0d of rk_hold", n));
                    early = 1;
                end else if (accepted && !finished) begin
                    fail($sformatf("rk_idle high in cycle %0d of rk_hold, before the %s taken in cycle %0d has left on %s",
                                   n, kind, taken, op == OP_READ ? "pt_" : "ct_"));
                    early = 1;
                end
            end

            // Acceptance, only before or with the hold
            if (agent.drv_req_valid && agent.req_ready === 1'b1) begin
                if (n >= 1) begin
                    fail($sformatf("%s taken in cycle %0d of rk_hold", kind, n));
                end
                accepted = 1;
                taken = n;
                id = agent.req_id;
            end
            if (n == offset && offset <= 0 && !accepted) begin
                fail($sformatf("the %s offered in cycle %0d of rk_hold was not taken on an idle channel", kind, n));
            end

            // The request's own answer beats
            if (accepted && !finished) begin
                if (op == OP_READ && agent.pt_valid === 1'b1 && agent.pt_id === id) begin
                    beats++;
                end
                if (op == OP_WRITE && agent.ct_valid === 1'b1 && agent.ct_id === id) begin
                    if (agent.ct_status === CT_REFUSED) begin
                        beats += 2;
                    end else if (agent.ct_status === CT_DATA) begin
                        beats++;
                    end
                end
                finished = (beats >= 2);
                continue;
            end

            // Drained: rk_idle rises within 40 cycles and stays high under the hold
            if (n < 1) begin
                continue;
            end
            if (drained_at < 0) begin
                drained_at = n;
            end
            if (agent.rk_idle === 1'b1) begin
                high_count++;
            end else if (high_count > 0) begin
                fail($sformatf("rk_idle fell in cycle %0d of rk_hold", n));
                break;
            end else if (n - drained_at > 40) begin
                fail($sformatf("rk_idle not high %0d cycles after the channel drained", n - drained_at));
                break;
            end
            if (high_count == 4) begin
                break;
            end
        end
        load_keys(key, hash);
    endtask

    task automatic run_keys();
        logic [27:0] base = 28'($urandom) & ~28'h3f;
        logic [31:0] value;
        logic [127:0] key;
        logic [63:0] hash;
        traffic_base = base;
        traffic_pages = 8;
        traffic_gap = 6;
        warm_pages(base, 8);
        agent.read_delay_min = 34;
        agent.read_delay_max = 70;
        traffic_on = 1;

        // Loads in mid-traffic, with requests waiting when the hold drops
        for (int i = 0; i < 3; i++) begin
            cycles($urandom_range(300, 100));
            load_keys(random_key(), random64());
        end

        // A broken load leaves the keys invalid until a whole one
        cycles(200);
        load_keys(random_key(), random64(), $urandom_range(45, 1));
        cycles(100);
        read_register(8'h00, status_value(0, 1, 0, 1), 32'hfffffff1, value);
        cycles(200);
        key = random_key();
        hash = random64();
        load_keys(key, hash);
        cycles(400);

        // The same key again keeps the lines readable
        load_keys(key, hash);
        traffic_read_pct = 90;
        cycles(600);
        traffic_on = 0;
        agent.wait_idle(3000);
        read_register(8'h00, status_value(1, 1, 0, 1), 32'hffffffff, value);

        // Loads raised as a request is offered, on warm pages and on misses
        agent.read_delay_min = 1;
        agent.read_delay_max = 60;
        agent.write_delay_min = 1;
        agent.write_delay_max = 12;
        for (int i = 0; i < 24; i++) begin
            logic [1:0] op = (i % 2 == 0) ? OP_READ : OP_WRITE;
            int offset = (i / 2) % 3 - 1;
            logic [27:0] page = ((i / 6) % 2 == 1) ? base + 28'(16 + i) : base + 28'($urandom_range(7));
            drain_point(op, line_of(page, $urandom_range(63)), offset, key, hash);
        end
        agent.wait_idle(3000);
        agent.read_delay_min = 34;
        agent.read_delay_max = 70;
        agent.write_delay_min = 1;
        agent.write_delay_max = 3;

        // Reset clears every word, so a word left out of the next load stays zero
        for (int word = 0; word < 45; word++) begin
            core_reset(4);
            fork
                key_noise_in_reset();
            join_none
            while (agent.phase != PHASE_RUN) begin
                @(posedge clk);
            end
            load_keys(random_key(), random64(), 46, word);
            void'(agent.push(OP_WRITE, line_of(base + 28'h40, word), random_line()));
            agent.wait_idle(1000);
        end
    endtask

    task automatic run_hazard();
        logic [27:0] base = 28'($urandom) & ~28'h3f;
        warm_pages(base, 4);
        for (int i = 0; i < 40; i++) begin
            logic [33:0] addr = line_of(base + 28'($urandom_range(3)), $urandom_range(63));
            logic [33:0] other = {addr[33:6], addr[5:0] + 6'd1};
            agent.write_delay_min = $urandom_range(20, 1);
            agent.write_delay_max = agent.write_delay_min + $urandom_range(20);
            case (i % 4)
                0: begin
                    void'(agent.push(OP_WRITE, addr, random_line()));
                    void'(agent.push(OP_READ, addr));
                end
                1: begin
                    void'(agent.push(OP_WRITE, addr, random_line()));
                    void'(agent.push(OP_WRITE, addr, random_line()));
                    void'(agent.push(OP_READ, addr));
                end
                2: begin
                    void'(agent.push(OP_WRITE, addr, random_line()));
                    void'(agent.push(OP_READ, other));
                    void'(agent.push(OP_READ, addr));
                end
                default: begin
                    void'(agent.push(OP_WRITE, other, random_line()));
                    void'(agent.push(OP_WRITE, addr, random_line()));
                    void'(agent.push(OP_READ, addr));
                    void'(agent.push(OP_READ, other));
                end
            endcase
            agent.wait_idle(1000);
        end
    endtask

    // Resets of random length in mid-traffic, and an access in the first cycle after each
    task automatic run_reset();
        logic [27:0] base = 28'($urandom) & ~28'h3f;
        logic [31:0] value;
        traffic_base = base;
        traffic_pages = 6;
        traffic_gap = 3;
        agent.read_delay_min = 20;
        agent.read_delay_max = 60;
        for (int i = 0; i < 9; i++) begin
            int kind = i % 3;
            traffic_on = 1;
            fork
                begin
                    for (int k = 0; k < 3; k++) begin
                        read_register(8'h01, {31'h0, accept_enable}, 32'hffffffff, value);
                    end
                end
                cycles($urandom_range(700, 200));
            join
            if (kind == 1 && i > 3) begin
                write_accept_enable(0);
                cycles(50);
            end

            // The ring keeps working through a core reset; traffic goes on through a ring reset
            case (kind)
                0: begin
                    fork
                        core_reset($urandom_range(20, 4));
                        read_register(8'h01, 32'h1, 32'hffffffff, value);
                    join
                    recover_core(1);
                end
                1: begin
                    ring_reset($urandom_range(8, 4));
                    agent.accept_disabled = 0;
                end
                default: begin
                    fork
                        core_reset($urandom_range(20, 4));
                        ring_reset($urandom_range(8, 4));
                    join
                    agent.accept_disabled = 0;
                    recover_core(0);
                end
            endcase
            traffic_on = 1;
            cycles(300);
        end
        traffic_on = 0;
        agent.wait_idle(4000);

        // Through test mode with every clock stopped low, then both resets and fresh keys
        while (host.busy()) begin
            @(posedge ring_clk);
        end
        ring_cycles(8);
        clocks_on = 0;
        #(30.0);
        test_mode = 1'b1;
        #(10.0);
        scan_en = 1'b1;
        #(100.0);
        scan_en = 1'b0;
        #(10.0);
        test_mode = 1'b0;
        #(30.0);
        clocks_on = 1;
        cycles(10);
        fork
            core_reset(4);
            ring_reset(4);
        join
        recover_core(0);
        traffic_on = 1;
        cycles(300);
        traffic_on = 0;
        agent.wait_idle(4000);
    endtask

    // Minimum-length resets, alone and together, in each cycle of a ring transfer
    task automatic sweep_point(int kind, bit write_transfer, int offset);
        int packet;
        logic [31:0] value;
        bit both = (kind == 2);

        // Accept enable set and a few requests in flight, then the transfer
        agent.wait_idle(2000);
        for (int i = $urandom_range(3); i > 0; i--) begin
            logic [33:0] addr = line_of(28'h1234 + 28'($urandom_range(1)), $urandom_range(63));
            if (!agent.line_busy(addr)) begin
                void'(agent.push($urandom_range(1) ? OP_READ : OP_WRITE, addr, random_line()));
            end
        end
        if (write_transfer) begin
            packet = host.post_write(node, 8'h01, 32'h0);
        end else begin
            packet = host.post_read(node, 8'h00, 32'h0, 32'h0);
        end
        while (!host.last_byte.exists(packet) || host.last_byte[packet] < (write_transfer ? 5 : 1)) begin
            @(posedge clk);
        end

        // Core reset in core cycles from the transfer byte, ring reset in ring cycles
        if (kind == 0) begin
            cycles(offset);
            core_reset(4);
        end else begin
            ring_cycles(offset);
            if (both) begin
                fork
                    core_reset(4);
                    ring_reset(4);
                join
            end else begin
                ring_reset(4);
            end
        end
        host.wait_packet(packet);

        // The write either took effect or was dropped; after a ring reset it is undone
        if (kind != 0) begin
            ring_cycles(3);
            read_register(8'h01, 32'h1, 32'hffffffff, value);
        end else begin
            read_register(8'h01, 32'h0, 32'h0, value);
            if (write_transfer && value[0] == 1'b0) begin
                agent.accept_disabled = 1;
            end else if (value !== 32'h1) begin
                fail($sformatf("accept enable reads %h after a reset in a ring transfer", value));
            end
        end
        if (kind != 1) begin
            recover_core(0);
        end
        if (agent.accept_disabled) begin
            void'(agent.push(OP_READ, line_of(28'h1234, 3)));
            cycles(200);
            write_accept_enable(1);
        end
        void'(agent.push(OP_WRITE, line_of(28'h1234, 4), random_line()));
        void'(agent.push(OP_READ, line_of(28'h1234, 4)));
        agent.wait_idle(2000);
    endtask

    // Minimum-length core reset in the cycle in which the second ciphertext beat of a
    // write is on ct_, or a given number of cycles later; a write and a read of the same
    // line after it must both be answered
    task automatic write_beat_point(int offset);
        int waited = 0;
        agent.wait_idle(2000);
        void'(agent.push(OP_WRITE, line_of(28'h1234, 8 + offset), random_line()));
        do begin
            @(agent.sampled);
            waited++;
            if (waited > 2000) begin
                fail("no ciphertext beat of a write on ct_");
                break;
            end
        end while (!(agent.ct_second && agent.ct_q.size() > 0 && agent.ct_q[0].kind == CT_DATA));
        cycles(offset);
        core_reset(4);
        recover_core(0);
        void'(agent.push(OP_WRITE, line_of(28'h1234, 4), random_line()));
        void'(agent.push(OP_READ, line_of(28'h1234, 4)));
        agent.wait_idle(2000);
    endtask

    task automatic run_reset_min();
        for (int offset = 0; offset < 48; offset++) begin
            sweep_point(0, 1, offset);
        end
        for (int offset = 0; offset < 48; offset += 2) begin
            sweep_point(0, 0, offset);
        end
        for (int offset = 0; offset < 4; offset++) begin
            sweep_point(1, 1, offset);
            sweep_point(2, 1, offset);
        end
        for (int offset = 0; offset < 3; offset++) begin
            write_beat_point(offset);
        end
    endtask

    task automatic run_ring();
        logic [31:0] value;
        logic [27:0] base = 28'($urandom) & ~28'h3f;
        host.gap_pct = 40;

        // Identification of the node, unknown addresses, other nodes
        read_register(8'h00, status_value(1, 1, 0, 1), 32'hffffffff, value);
        read_register(8'h01, 32'h1, 32'hffffffff, value);
        read_register(8'(2 + $urandom_range(253)), 32'h0, 32'hffffffff, value);
        host.write(node, 8'h02, $urandom);
        host.write(node, 8'h7f, $urandom);
        for (int n = 0; n < 16; n++) begin
            if (4'(n) != node) begin
                void'(host.post_write(4'(n), 8'h01, 32'h0));
                void'(host.post_read(4'(n), 8'h00, $urandom, 32'h0));
            end
        end
        read_register(8'h01, 32'h1, 32'hffffffff, value);
        read_register(8'h00, status_value(1, 1, 0, 1), 32'hffffffff, value);

        // Accept enable stops and restarts traffic
        warm_pages(base, 2);
        write_accept_enable(0);
        for (int i = 0; i < 4; i++) begin
            void'(agent.push(OP_WRITE, line_of(base, i), random_line()));
        end
        cycles(300);
        read_register(8'h01, 32'h0, 32'hffffffff, value);
        host.write(node, 8'h01, 32'hfffffffe);
        read_register(8'h01, 32'h0, 32'hffffffff, value);
        write_accept_enable(1);
        agent.wait_idle(2000);
        read_register(8'h01, 32'h1, 32'hffffffff, value);

        // Miss outstanding and not idle while a fill is late
        agent.fill_delay_min = 600;
        agent.fill_delay_max = 600;
        void'(agent.push(OP_READ, line_of(base + 28'h40, 1)));
        cycles(60);
        read_register(8'h00, status_value(1, 1, 1, 0), 32'hffffffff, value);
        agent.wait_idle(2000);
        agent.fill_delay_min = 4;
        agent.fill_delay_max = 30;
        read_register(8'h00, status_value(1, 1, 0, 1), 32'hffffffff, value);

        // Keys invalid after a broken load, tags not ready right after a core reset
        load_keys(random_key(), random64(), 20);
        cycles(20);
        read_register(8'h00, status_value(0, 1, 0, 1), 32'hffffffff, value);
        core_reset(6);
        fork
            key_noise_in_reset();
        join_none
        while (agent.phase != PHASE_RUN) begin
            @(posedge clk);
        end
        void'(host.post_read(node, 8'h00, status_value(0, 0, 0, 1), 32'hfffffff9));
        cycles(300);
        read_register(8'h00, status_value(0, 1, 0, 1), 32'hffffffff, value);
        load_keys(random_key(), random64());
        read_register(8'h00, status_value(1, 1, 0, 1), 32'hffffffff, value);
    endtask

    task automatic run_random();
        logic [27:0] base = (28'($urandom) & ~28'h3f) | 28'($urandom_range(63));
        logic [27:0] pages [12];
        for (int k = 0; k < 12; k++) begin
            pages[k] = base + 28'(64 * (k % 6)) + 28'(k / 6);
            if (k % 3 == 0) begin
                logic [511:0] block = '0;
                block[63:0] = random64();
                for (int n = 0; n < 64; n++) begin
                    block = set_minor(block, 6'(n), 7'($urandom_range(127, 122)));
                end
                agent.dram_counter[pages[k]] = block;
            end
        end
        agent.fault_pct = 8;
        agent.read_delay_min = 1;
        agent.read_delay_max = 70;
        agent.write_delay_min = 1;
        agent.write_delay_max = 25;
        agent.fill_delay_min = 0;
        agent.fill_delay_max = 50;
        agent.ctr_ready_pct = 75;
        agent.stray_fill_pct = 3;
        host.gap_pct = 30;
        for (int round = 0; round < 2; round++) begin
            for (int i = 0; i < 300; i++) begin
                logic [33:0] addr = line_of(pages[$urandom_range(11)], $urandom_range(63));
                int choice = $urandom_range(99);
                int gap = ($urandom_range(3) == 0) ? $urandom_range(40) : 0;
                if (choice < 42) begin
                    void'(agent.push(OP_READ, addr, '0, 0, agent.cycle + gap));
                end else if (choice < 88) begin
                    void'(agent.push(OP_WRITE, addr, random_line(), 1'($urandom_range(9) == 0), agent.cycle + gap));
                end else if (choice < 94) begin
                    void'(agent.push(OP_REKEY, addr));
                end else begin
                    void'(agent.push(OP_BAD, addr));
                end
            end
            fork
                agent.wait_idle(300 * 150);
                begin
                    logic [31:0] value;
                    for (int k = 0; k < 10; k++) begin
                        read_register(8'h00, status_value(1, 1, 0, 0), 32'hfffffff1, value);
                        read_register(8'h01, 32'h1, 32'hffffffff, value);
                    end
                end
            join
            load_keys(random_key(), random64());
        end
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
        chan_id = 3'($urandom);
        node = 4'(chan_id) + 4'd1;

        if (check_vectors() != 0) begin
            fail("reference functions disagree with the model's vectors");
        end

        agent = new("channel", chan_id, 1);
        bus.agent = agent;
        host = new(1);
        ring.host = host;
        host.node_present[node] = 1;
        agent.release_edges = 2;
        host.release_edges = 5;

        fork
            forever begin
                #(clk_period / 2.0);
                clk = clocks_on ? ~clk : 1'b0;
            end
            begin
                #(ring_period * $urandom_range(99) / 100.0);
                forever begin
                    #(ring_period / 2.0);
                    ring_clk = clocks_on ? ~ring_clk : 1'b0;
                end
            end
            traffic_loop();
        join_none

        // Both resets at their minimum length from power-up
        agent.reset_assert();
        host.reset_assert();
        fork
            begin
                #(clk_period * 4.0 + 0.1);
                rst_n = 1'b1;
                agent.reset_release();
            end
            begin
                #(ring_period * 4.0 + 0.1);
                ring_rst_n = 1'b1;
                host.reset_release();
            end
            key_noise_in_reset();
        join
        while (host.phase != PHASE_RUN) begin
            @(posedge ring_clk);
        end
        load_keys(random_key(), random64());

        case (test)
            "workload": run_workload();
            "burst": run_burst();
            "miss": run_miss();
            "correct": run_correct();
            "overflow": run_overflow();
            "keys": run_keys();
            "hazard": run_hazard();
            "reset": run_reset();
            "reset_min": run_reset_min();
            "ring": run_ring();
            "random": run_random();
            "write_stream": run_write_stream();
            default: fail($sformatf("unknown test %s", test));
        endcase

        traffic_on = 0;
        agent.wait_idle(5000);
        while (host.busy()) begin
            @(posedge ring_clk);
        end
        ring_cycles(4);
        cycles(100);
        agent.final_check();
        if (agent.event_count[EVT_READ_HIT] > 0) begin
            $display("FIGURE pad_latency_cycles %0d", agent.read_hit_latency_max);
        end
        $display("lines %0d accepted, %0d completed", agent.accepted, agent.completed);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors", errors);
        end
        $finish;
    end

    // Watchdog
    initial begin
        #(2000000.0);
        fail("watchdog expired");
        $finish;
    end

endmodule
