// Unit bench of mee_read_path with the MAC unit
`timescale 1ns / 1ps

module tb_read_path;

    `include "datapath_reference.svh"

    localparam int WATCHDOG_CYCLES = 200000;

    // Port register, hash from the first beat (at most 17 cycles with the
    // slot wait), check and plaintext register
    localparam int READ_LATENCY_MAX = 21;

    typedef enum int {CLEAN, ONE_DEVICE, TWO_DEVICES, TAMPER, POISONED} damage_t;

    typedef struct {
        int           serial;
        logic [5:0]   id;
        logic [33:0]  addr;
        logic [511:0] pads;
        logic [127:0] mac_pad;
        logic [319:0] beat0;
        logic [319:0] beat1;
        logic [1:0]   status;
        logic [511:0] plain;
        int           line_delay;
        int           data_delay;
        int           pad_delay;
        int           mac_delay;
        int           accept_cycle;
        int           transfer_cycle;
    } read_t;

    logic         clk = 1'b0;
    logic         reset = 1'b1;
    logic         line_valid = 1'b0;
    logic         line_ready;
    logic [33:0]  line_addr;
    logic         rd_valid = 1'b0;
    logic [5:0]   rd_id;
    logic [319:0] rd_data;
    logic         pt_valid;
    logic [5:0]   pt_id;
    logic [1:0]   pt_status;
    logic [255:0] pt_data;
    logic [511:0] rpad_data;
    logic         rpad_mac_valid = 1'b0;
    logic [127:0] rpad_mac;
    logic         rpad_done;
    logic         rmac_valid;
    logic         rmac_last;
    logic [63:0]  rmac_word;
    logic         rmac_ready;
    logic         rmac_hash_valid;
    logic [63:0]  rmac_hash;
    logic         rd_room;
    logic         read_idle;
    logic         rd_evt_valid;
    logic [3:0]   rd_evt_code;
    logic [33:0]  rd_evt_addr;
    logic         rk_valid = 1'b0;
    logic [5:0]   rk_addr;
    logic [31:0]  rk_data;

    always #0.5 clk = ~clk;

    mee_read_path dut (
        .clk             (clk),
        .reset           (reset),
        .line_valid      (line_valid),
        .line_ready      (line_ready),
        .line_addr       (line_addr),
        .rd_valid        (rd_valid),
        .rd_id           (rd_id),
        .rd_data         (rd_data),
        .pt_valid        (pt_valid),
        .pt_id           (pt_id),
        .pt_status       (pt_status),
        .pt_data         (pt_data),
        .rpad_data       (rpad_data),
        .rpad_mac_valid  (rpad_mac_valid),
        .rpad_mac        (rpad_mac),
        .rpad_done       (rpad_done),
        .rmac_valid      (rmac_valid),
        .rmac_last       (rmac_last),
        .rmac_word       (rmac_word),
        .rmac_ready      (rmac_ready),
        .rmac_hash_valid (rmac_hash_valid),
        .rmac_hash       (rmac_hash),
        .rd_room         (rd_room),
        .read_idle       (read_idle),
        .rd_evt_valid    (rd_evt_valid),
        .rd_evt_code     (rd_evt_code),
        .rd_evt_addr     (rd_evt_addr)
    );

    // The write chain stays idle in this bench
    mee_mac_unit u_mac_unit (
        .clk             (clk),
        .reset           (reset),
        .rk_valid        (rk_valid),
        .rk_addr         (rk_addr),
        .rk_data         (rk_data),
        .rmac_valid      (rmac_valid),
        .rmac_last       (rmac_last),
        .rmac_word       (rmac_word),
        .rmac_ready      (rmac_ready),
        .rmac_hash_valid (rmac_hash_valid),
        .rmac_hash       (rmac_hash),
        .wmac_valid      (1'b0),
        .wmac_last       (1'b0),
        .wmac_word       (64'd0),
        .wmac_ready      (),
        .wmac_hash_valid (),
        .wmac_hash       ()
    );

    // Bench state
    read_t       plan [$];
    read_t       data_queue [$];
    read_t       pad_queue [$];
    read_t       expect_queue [$];
    logic [37:0] event_queue [$];
    int          beat1_at [int];
    int          mac_at [int];
    logic [63:0] hash_key = '0;
    bit          reset_request = 1'b1;
    bit          corrupt;
    int          cycle = 0;
    int          errors = 0;
    int          serial = 0;
    int          transferred = 0;
    int          completed = 0;
    int          beats_sent = 0;
    int          room_low_cycles = 0;
    int          latency_max = 0;
    int          latency_min = 1000;
    bit          measure_latency = 0;
    int          status_seen [3] = '{0, 0, 0};

    read_t       line_current;
    bit          line_pending = 0;
    bit          line_offered = 0;
    int          line_wait = 0;
    read_t       data_current;
    bit          data_second = 0;
    read_t       pad_current;
    int          pad_state = 0;
    int          pad_wait = 0;
    bit          pt_second = 0;
    int          pt_first_at = 0;

    task automatic error(string message);
        $display("ERROR cycle %0d: %s", cycle, message);
        errors++;
    endtask

    // Transactions
    function automatic read_t make_read(damage_t damage, int timing);
        read_t r;
        logic [511:0] text;
        logic [63:0]  mac;
        logic [31:0]  flip;
        int           device;
        int           other;
        int           beat_mask;

        r.serial = serial;
        serial++;
        r.id = $urandom();
        r.addr = {$urandom(), $urandom()};
        r.pads = random512();
        r.mac_pad = {random64(), random64()};
        text = random512();
        mac = line_hash(text, hash_key) ^ ((damage == POISONED) ? r.mac_pad[127:64] : r.mac_pad[63:0]);
        r.beat0 = make_beat(text, mac, 0);
        r.beat1 = make_beat(text, mac, 1);

        // Damage on the way from memory
        flip = $urandom() | 32'd1;
        device = $urandom_range(9);
        other = (device + 1 + $urandom_range(7)) % 9;
        beat_mask = $urandom_range(1, 3);
        case (damage)
            ONE_DEVICE: begin
                if (beat_mask[0]) r.beat0[32 * device +: 32] ^= flip;
                if (beat_mask[1]) r.beat1[32 * device +: 32] ^= flip;
            end
            TWO_DEVICES: begin
                device = device % 9;
                other = (device + 1 + $urandom_range(7)) % 9;
                r.beat0[32 * device +: 32] ^= flip;
                r.beat1[32 * other +: 32] ^= $urandom() | 32'd1;
                r.beat0[32 * other +: 32] ^= $urandom();
            end
            TAMPER: begin
                device = device % 8;
                r.beat1[32 * device +: 32] ^= flip;
                r.beat1[32 * 9 +: 32] ^= flip;
            end
            default: begin
            end
        endcase

        check_line(r.beat0, r.beat1, r.mac_pad[63:0], hash_key, r.status, text);
        r.plain = (r.status == STATUS_POISON) ? '0 : (text ^ r.pads);

        // Timing: 0 random, 1 data long after the pads, 2 data at once and pads late
        case (timing)
            1: begin
                r.line_delay = 0;
                r.data_delay = 60 + $urandom_range(3);
                r.pad_delay = $urandom_range(3);
                r.mac_delay = $urandom_range(3);
            end
            2: begin
                r.line_delay = 0;
                r.data_delay = 0;
                r.pad_delay = 40;
                r.mac_delay = 4;
            end
            default: begin
                r.line_delay = $urandom_range(6);
                r.data_delay = $urandom_range(40);
                r.pad_delay = $urandom_range(30);
                r.mac_delay = $urandom_range(12);
            end
        endcase
        return r;
    endfunction

    // Outputs of the cycle that just ended
    task automatic check_outputs();
        read_t expected;
        logic [255:0] want;

        if (rpad_done && !rpad_mac_valid) begin
            error("rpad_done without staged pads");
        end

        if (pt_valid) begin
            if (expect_queue.size() == 0) begin
                error("plaintext beat with no read outstanding");
            end else begin
                expected = expect_queue[0];
                want = pt_second ? expected.plain[511:256] : expected.plain[255:0];
                if (corrupt && expected.serial == 3) begin
                    want[0] = ~want[0];
                end
                if (pt_id !== expected.id || pt_status !== expected.status || pt_data !== want) begin
                    error($sformatf("read %0d beat %0d: id %h status %0d data %h, expected id %h status %0d data %h", expected.serial, pt_second, pt_id, pt_status, pt_data, expected.id, expected.status, want));
                end
                if (!pt_second) begin
                    pt_first_at = cycle;
                    if (measure_latency && mac_at.exists(expected.serial) && beat1_at.exists(expected.serial) && mac_at[expected.serial] <= beat1_at[expected.serial]) begin
                        latency_max = (cycle - beat1_at[expected.serial] > latency_max) ? cycle - beat1_at[expected.serial] : latency_max;
                        latency_min = (cycle - beat1_at[expected.serial] < latency_min) ? cycle - beat1_at[expected.serial] : latency_min;
                    end
                end else begin
                    void'(expect_queue.pop_front());
                    status_seen[expected.status]++;
                    completed++;
                end
                pt_second = ~pt_second;
            end
        end else if (pt_second) begin
            error("second plaintext beat missing");
            pt_second = 0;
        end

        if (rd_evt_valid) begin
            if (event_queue.size() == 0) begin
                error("unexpected event");
            end else if ({rd_evt_code, rd_evt_addr} !== event_queue[0]) begin
                error($sformatf("event %0d %h, expected %0d %h", rd_evt_code, rd_evt_addr, event_queue[0][37:34], event_queue[0][33:0]));
                void'(event_queue.pop_front());
            end else begin
                void'(event_queue.pop_front());
            end
        end

        // Credit counts lines from their transfer until their last beat, and
        // a fourth line in transfer now
        if (rd_room !== ((transferred - completed < 4) && !(line_valid && line_ready && transferred - completed == 3))) begin
            error($sformatf("rd_room %b with %0d lines held", rd_room, transferred - completed));
        end
        if (!rd_room) begin
            room_low_cycles++;
        end
        if (line_ready !== (transferred - completed < 4)) begin
            error("line_ready wrong");
        end
        if (read_idle && (transferred - completed > 0 || (beats_sent + 1) / 2 > completed)) begin
            error("read_idle with work inside");
        end
    endtask

    // Inputs for the next cycle
    task automatic drive_inputs();
        bit transfer;

        // Line stream, one line between acceptance and transfer
        transfer = line_valid && line_ready;
        if (transfer) begin
            line_current.transfer_cycle = cycle;
            pad_queue.push_back(line_current);
            transferred++;
            line_offered = 0;
            line_valid <= 1'b0;
        end
        if (!transfer && !line_pending && !line_offered && plan.size() > 0 && rd_room) begin
            line_current = plan.pop_front();
            line_current.accept_cycle = cycle;
            data_queue.push_back(line_current);
            expect_queue.push_back(line_current);
            if (line_current.status != STATUS_OK) begin
                event_queue.push_back({(line_current.status == STATUS_CORRECTED) ? 4'd5 : 4'd6, line_current.addr});
            end
            line_pending = 1;
            line_wait = line_current.line_delay;
        end
        if (line_pending && line_wait == 0) begin
            line_valid <= 1'b1;
            line_addr <= line_current.addr;
            line_pending = 0;
            line_offered = 1;
        end else if (line_pending) begin
            line_wait--;
        end

        // Read data, two consecutive beats in read order
        if (rd_valid) begin
            beats_sent++;
        end
        if (data_second) begin
            rd_valid <= 1'b1;
            rd_data <= data_current.beat1;
            beat1_at[data_current.serial] = cycle + 1;
            data_second = 0;
        end else if (data_queue.size() > 0 && cycle >= data_queue[0].accept_cycle + data_queue[0].data_delay) begin
            data_current = data_queue.pop_front();
            rd_valid <= 1'b1;
            rd_id <= data_current.id;
            rd_data <= data_current.beat0;
            data_second = 1;
        end else begin
            rd_valid <= 1'b0;
            rd_id <= $urandom();
            rd_data <= {random512(), random512()};
        end

        // Pads, one line staged at a time in line order
        if (pad_state == 2 && rpad_done) begin
            rpad_mac_valid <= 1'b0;
            rpad_mac <= {random64(), random64()};
            rpad_data <= random512();
            pad_state = 0;
        end
        if (pad_state == 1) begin
            pad_wait--;
        end
        if (pad_state == 0 && pad_queue.size() > 0 && cycle >= pad_queue[0].transfer_cycle + pad_queue[0].pad_delay) begin
            pad_current = pad_queue.pop_front();
            rpad_data <= pad_current.pads;
            pad_wait = pad_current.mac_delay;
            pad_state = 1;
        end
        if (pad_state == 1 && pad_wait == 0) begin
            rpad_mac_valid <= 1'b1;
            rpad_mac <= pad_current.mac_pad;
            mac_at[pad_current.serial] = cycle + 1;
            pad_state = 2;
        end
    endtask

    task automatic clear_bench();
        plan.delete();
        data_queue.delete();
        pad_queue.delete();
        expect_queue.delete();
        event_queue.delete();
        transferred = 0;
        completed = 0;
        beats_sent = 0;
        line_pending = 0;
        line_offered = 0;
        data_second = 0;
        pad_state = 0;
        pt_second = 0;
        line_valid <= 1'b0;
        rd_valid <= 1'b0;
        rpad_mac_valid <= 1'b0;
    endtask

    always @(posedge clk) begin
        cycle <= cycle + 1;
        reset <= reset_request;
        if (reset_request) begin
            clear_bench();
        end else begin
            if (reset) begin
                // first cycle out of reset: everything empty
                if (pt_valid || rd_evt_valid || rmac_valid || !rd_room || !read_idle) begin
                    error("outputs not idle after reset");
                end
            end else begin
                check_outputs();
            end
            drive_inputs();
        end
        if (cycle == WATCHDOG_CYCLES) begin
            $display("BENCH FAIL: watchdog");
            $finish;
        end
    end

    task automatic load_key(logic [63:0] value);
        @(posedge clk);
        rk_valid <= 1'b1;
        rk_addr <= 6'd44;
        rk_data <= value[31:0];
        @(posedge clk);
        rk_addr <= 6'd45;
        rk_data <= value[63:32];
        @(posedge clk);
        rk_valid <= 1'b0;
        hash_key = value;
    endtask

    task automatic drain();
        while (plan.size() > 0 || expect_queue.size() > 0 || line_pending || line_offered) begin
            @(posedge clk);
        end
        repeat (3) @(posedge clk);
        if (!read_idle) begin
            error("read_idle low after the last plaintext beat");
        end
    endtask

    task automatic queue_reads(int count, damage_t damage, int timing);
        for (int n = 0; n < count; n++) begin
            plan.push_back(make_read(damage, timing));
        end
    endtask

    initial begin
        corrupt = $test$plusargs("corrupt");
        repeat (4) @(posedge clk);
        reset_request = 0;
        load_key(random64());

        // Clean lines with random timing
        queue_reads(40, CLEAN, 0);
        drain();

        // Every kind of damage, mixed
        for (int n = 0; n < 200; n++) begin
            damage_t damage;
            damage = damage_t'($urandom_range(4));
            plan.push_back(make_read(damage, 0));
        end
        drain();

        // Every device alone, in each beat and in both
        for (int device = 0; device < 10; device++) begin
            for (int beats = 1; beats < 4; beats++) begin
                read_t r;
                r = make_read(CLEAN, 0);
                if (beats[0]) r.beat0[32 * device +: 32] ^= 32'h0000_0100;
                if (beats[1]) r.beat1[32 * device +: 32] ^= 32'h8000_0001;
                check_line(r.beat0, r.beat1, r.mac_pad[63:0], hash_key, r.status, r.plain);
                r.plain = (r.status == STATUS_POISON) ? '0 : (r.plain ^ r.pads);
                if (r.status != ((device == 9) ? STATUS_OK : STATUS_CORRECTED)) begin
                    error($sformatf("reference gives status %0d for device %0d", r.status, device));
                end
                plan.push_back(r);
            end
        end
        drain();

        // Latency with the MAC pad staged before the data, one read at a time
        latency_max = 0;
        measure_latency = 1;
        for (int n = 0; n < 8; n++) begin
            queue_reads(1, CLEAN, 1);
            drain();
        end
        measure_latency = 0;
        $display("FIGURE read_latency_cycles %0d", latency_max);
        $display("FIGURE read_latency_min_cycles %0d", latency_min);
        if (latency_max > READ_LATENCY_MAX) begin
            error($sformatf("read latency %0d over %0d cycles", latency_max, READ_LATENCY_MAX));
        end

        // Data at once and pads late: the buffer fills and the credit drops
        room_low_cycles = 0;
        queue_reads(12, CLEAN, 2);
        drain();
        if (room_low_cycles == 0) begin
            error("rd_room never fell with four lines held");
        end

        // With H = 1 an error in device 0 also matches devices 2, 4 and 6
        load_key(64'd1);
        for (int n = 0; n < 4; n++) begin
            read_t r;
            r = make_read(CLEAN, 0);
            r.beat0[0 +: 32] ^= $urandom() | 32'd1;
            check_line(r.beat0, r.beat1, r.mac_pad[63:0], hash_key, r.status, r.plain);
            r.plain = '0;
            if (r.status != STATUS_POISON) begin
                error("reference does not see several matches");
            end
            plan.push_back(r);
        end
        queue_reads(20, ONE_DEVICE, 0);
        drain();

        // Reset in mid-traffic, then a line and its data in the first cycle after
        load_key(random64());
        queue_reads(30, ONE_DEVICE, 0);
        repeat (150) @(posedge clk);
        reset_request = 1;
        repeat (4) @(posedge clk);
        @(negedge clk);
        hash_key = '0;
        begin
            read_t r;
            r = make_read(ONE_DEVICE, 0);
            r.line_delay = 0;
            r.data_delay = 0;
            plan.push_back(r);
        end
        queue_reads(10, TWO_DEVICES, 0);
        reset_request = 0;
        drain();

        $display("FIGURE reads_ok %0d corrected %0d poison %0d", status_seen[0], status_seen[1], status_seen[2]);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors", errors);
        end
        $finish;
    end

endmodule
