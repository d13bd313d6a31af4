// Unit bench of mee_write_path with the MAC unit
`timescale 1ns / 1ps

module tb_write_path;

    `include "datapath_reference.svh"

    localparam int WATCHDOG_CYCLES = 200000;
    localparam logic [1:0] STATUS_DATA = 2'd0;
    localparam logic [1:0] STATUS_COUNTER = 2'd1;
    localparam logic [1:0] STATUS_REFUSED = 2'd2;

    typedef enum int {WRITE, REFUSED, WRITEBACK} item_kind_t;

    typedef struct {
        int           serial;
        item_kind_t   kind;
        logic [5:0]   id;
        logic         poison;
        logic [511:0] plain;
        logic [511:0] pads;
        logic [127:0] mac_pad;
        logic [511:0] block;
        logic [319:0] beat0;
        logic [319:0] beat1;
        int           line_delay;
        int           data_delay;
        int           pad_delay;
        int           mac_delay;
        int           accept_cycle;
        int           transfer_cycle;
    } item_t;

    typedef struct {
        int           serial;
        logic [5:0]   id;
        logic [1:0]   status;
        logic [319:0] data;
        bit           first;
        bit           last;
        bit           sent;
    } beat_t;

    logic         clk = 1'b0;
    logic         reset = 1'b1;
    logic         line_valid = 1'b0;
    logic         line_ready;
    logic [1:0]   line_kind;
    logic [5:0]   line_id;
    logic         wr_valid = 1'b0;
    logic         wr_fill;
    logic         wr_poison;
    logic [255:0] wr_data;
    logic         ct_valid;
    logic [5:0]   ct_id;
    logic [1:0]   ct_status;
    logic [319:0] ct_data;
    logic         wpad_data_valid = 1'b0;
    logic [511:0] wpad_data;
    logic         wpad_mac_valid = 1'b0;
    logic [127:0] wpad_mac;
    logic         wpad_done;
    logic         wb_valid = 1'b0;
    logic         wb_ready;
    logic [511:0] wb_data;
    logic         wmac_valid;
    logic         wmac_last;
    logic [63:0]  wmac_word;
    logic         wmac_ready;
    logic         wmac_hash_valid;
    logic [63:0]  wmac_hash;
    logic         wr_room;
    logic         wr_sent;
    logic         write_idle;
    logic         rk_valid = 1'b0;
    logic [5:0]   rk_addr;
    logic [31:0]  rk_data;

    always #0.5 clk = ~clk;

    mee_write_path dut (
        .clk             (clk),
        .reset           (reset),
        .line_valid      (line_valid),
        .line_ready      (line_ready),
        .line_kind       (line_kind),
        .line_id         (line_id),
        .wr_valid        (wr_valid),
        .wr_fill         (wr_fill),
        .wr_poison       (wr_poison),
        .wr_data         (wr_data),
        .ct_valid        (ct_valid),
        .ct_id           (ct_id),
        .ct_status       (ct_status),
        .ct_data         (ct_data),
        .wpad_data_valid (wpad_data_valid),
        .wpad_data       (wpad_data),
        .wpad_mac_valid  (wpad_mac_valid),
        .wpad_mac        (wpad_mac),
        .wpad_done       (wpad_done),
        .wb_valid        (wb_valid),
        .wb_ready        (wb_ready),
        .wb_data         (wb_data),
        .wmac_valid      (wmac_valid),
        .wmac_last       (wmac_last),
        .wmac_word       (wmac_word),
        .wmac_ready      (wmac_ready),
        .wmac_hash_valid (wmac_hash_valid),
        .wmac_hash       (wmac_hash),
        .wr_room         (wr_room),
        .wr_sent         (wr_sent),
        .write_idle      (write_idle)
    );

    // The read chain stays idle in this bench
    mee_mac_unit u_mac_unit (
        .clk             (clk),
        .reset           (reset),
        .rk_valid        (rk_valid),
        .rk_addr         (rk_addr),
        .rk_data         (rk_data),
        .rmac_valid      (1'b0),
        .rmac_last       (1'b0),
        .rmac_word       (64'd0),
        .rmac_ready      (),
        .rmac_hash_valid (),
        .rmac_hash       (),
        .wmac_valid      (wmac_valid),
        .wmac_last       (wmac_last),
        .wmac_word       (wmac_word),
        .wmac_ready      (wmac_ready),
        .wmac_hash_valid (wmac_hash_valid),
        .wmac_hash       (wmac_hash)
    );

    // Bench state
    item_t       plan [$];
    item_t       data_queue [$];
    item_t       pad_queue [$];
    beat_t       expect_queue [$];
    int          mac_at [int];
    int          pads_at [int];
    logic [63:0] hash_key = '0;
    bit          reset_request = 1'b1;
    bit          corrupt;
    int          cycle = 0;
    int          errors = 0;
    int          serial = 0;
    int          transferred = 0;
    int          sent = 0;
    int          beats_taken = 0;
    int          fill_rate = 0;
    int          room_low_cycles = 0;
    int          kind_seen [3] = '{0, 0, 0};
    bit          measure = 0;
    int          mac_latency_max = 0;
    int          pad_latency_max = 0;
    int          line_interval_max = 0;
    int          previous_first_at = -1;

    item_t       line_current;
    bit          line_pending = 0;
    bit          line_offered = 0;
    int          line_wait = 0;
    bit          writeback_pending = 0;
    item_t       data_current;
    bit          data_second = 0;
    bit          fill_second = 0;
    item_t       pad_current;
    int          pad_state = 0;
    int          pad_wait = 0;
    bit          ct_second = 0;

    task automatic error(string message);
        $display("ERROR cycle %0d: %s", cycle, message);
        errors++;
    endtask

    // Items
    function automatic item_t make_item(item_kind_t kind, int timing);
        item_t item;
        logic [511:0] text;
        logic [63:0]  mac;

        item.serial = serial;
        serial++;
        item.kind = kind;
        item.id = $urandom();
        item.poison = ($urandom_range(3) == 0);
        item.plain = random512();
        item.pads = random512();
        item.mac_pad = {random64(), random64()};
        item.block = random512();
        if (kind == WRITEBACK) begin
            item.beat0 = make_beat(item.block, 64'd0, 0);
            item.beat1 = make_beat(item.block, 64'd0, 1);
        end else begin
            text = item.plain ^ item.pads;
            mac = line_hash(text, hash_key) ^ (item.poison ? item.mac_pad[127:64] : item.mac_pad[63:0]);
            item.beat0 = make_beat(text, mac, 0);
            item.beat1 = make_beat(text, mac, 1);
        end

        // Timing: 0 random, 1 MAC pad long after the data pads, 2 all at once
        case (timing)
            1: begin
                item.line_delay = 0;
                item.data_delay = 0;
                item.pad_delay = 2;
                item.mac_delay = 40;
            end
            2: begin
                item.line_delay = 0;
                item.data_delay = 0;
                item.pad_delay = 0;
                item.mac_delay = 0;
            end
            default: begin
                item.line_delay = $urandom_range(6);
                item.data_delay = $urandom_range(3);
                item.pad_delay = $urandom_range(30);
                item.mac_delay = $urandom_range(30);
            end
        endcase
        return item;
    endfunction

    function automatic void expect_item(item_t item);
        beat_t beat;
        beat.serial = item.serial;
        beat.sent = item.kind != WRITEBACK;
        case (item.kind)
            WRITE: begin
                beat.id = item.id;
                beat.status = STATUS_DATA;
            end
            REFUSED: begin
                beat.id = item.id;
                beat.status = STATUS_REFUSED;
            end
            default: begin
                beat.id = '0;
                beat.status = STATUS_COUNTER;
            end
        endcase
        beat.first = 1;
        beat.last = item.kind == REFUSED;
        beat.data = (item.kind == REFUSED) ? '0 : item.beat0;
        expect_queue.push_back(beat);
        if (item.kind != REFUSED) begin
            beat.first = 0;
            beat.last = 1;
            beat.data = item.beat1;
            expect_queue.push_back(beat);
        end
    endfunction

    // Outputs of the cycle that just ended
    task automatic check_outputs();
        beat_t expected;
        logic [319:0] want;

        if (wpad_done && !(wpad_data_valid && wpad_mac_valid)) begin
            error("wpad_done without staged pads");
        end
        if (wb_ready && !wb_valid) begin
            error("wb_ready without a writeback");
        end

        if (ct_valid) begin
            if (expect_queue.size() == 0) begin
                error("ciphertext beat with nothing outstanding");
            end else begin
                expected = expect_queue.pop_front();
                want = expected.data;
                if (corrupt && expected.serial == 5) begin
                    want[300] = ~want[300];
                end
                if (ct_id !== expected.id || ct_status !== expected.status || ct_data !== want) begin
                    error($sformatf("item %0d: id %h status %0d data %h, expected id %h status %0d data %h", expected.serial, ct_id, ct_status, ct_data, expected.id, expected.status, want));
                end
                if (ct_second == expected.first) begin
                    error("the two beats of a line are split");
                end
                ct_second = !expected.last;
                if (wr_sent !== (expected.last && expected.sent)) begin
                    error($sformatf("wr_sent %b on item %0d", wr_sent, expected.serial));
                end
                if (expected.last && expected.sent) begin
                    sent++;
                end
                if (expected.last) begin
                    kind_seen[expected.status]++;
                end

                // Latency and rate of data lines
                if (measure && expected.first && expected.status == STATUS_DATA) begin
                    if (cycle - mac_at[expected.serial] > mac_latency_max) begin
                        mac_latency_max = cycle - mac_at[expected.serial];
                    end
                    if (cycle - pads_at[expected.serial] > pad_latency_max) begin
                        pad_latency_max = cycle - pads_at[expected.serial];
                    end
                    if (previous_first_at >= 0 && cycle - previous_first_at > line_interval_max) begin
                        line_interval_max = cycle - previous_first_at;
                    end
                    previous_first_at = cycle;
                end
            end
        end else begin
            if (ct_second) begin
                error("second ciphertext beat missing");
                ct_second = 0;
            end
            if (wr_sent) begin
                error("wr_sent without a beat");
            end
        end

        // Credit counts lines from their transfer until their last beat, and
        // a fourth line in transfer now
        if (wr_room !== ((transferred - sent < 4) && !(line_valid && line_ready && transferred - sent == 3))) begin
            error($sformatf("wr_room %b with %0d lines held", wr_room, transferred - sent));
        end
        if (!wr_room) begin
            room_low_cycles++;
        end
        if (line_ready !== ((transferred - sent < 4) && !wb_valid)) begin
            error("line_ready wrong");
        end
        if (write_idle && (transferred - sent > 0 || (beats_taken + 1) / 2 > sent)) begin
            error("write_idle with work inside");
        end
    endtask

    // Inputs for the next cycle
    task automatic drive_inputs();
        bit transfer;

        // Counter stage: one line between acceptance and transfer, and one
        // writeback at a time, which does not wait to be taken
        if (wb_valid && wb_ready) begin
            wb_valid <= 1'b0;
            writeback_pending = 0;
        end
        transfer = line_valid && line_ready;
        if (transfer) begin
            line_current.transfer_cycle = cycle;
            if (line_current.kind == WRITE) begin
                pad_queue.push_back(line_current);
            end
            transferred++;
            line_offered = 0;
            line_valid <= 1'b0;
        end
        if (!transfer && !line_pending && !line_offered && plan.size() > 0) begin
            if (plan[0].kind == WRITEBACK && !writeback_pending) begin
                line_current = plan.pop_front();
                expect_item(line_current);
                wb_valid <= 1'b1;
                wb_data <= line_current.block;
                writeback_pending = 1;
            end else if (plan[0].kind != WRITEBACK && wr_room) begin
                line_current = plan.pop_front();
                line_current.accept_cycle = cycle;
                data_queue.push_back(line_current);
                expect_item(line_current);
                line_pending = 1;
                line_wait = line_current.line_delay;
            end
        end
        if (line_pending && line_wait == 0) begin
            line_valid <= 1'b1;
            line_kind <= (line_current.kind == REFUSED) ? 2'd2 : 2'd1;
            line_id <= line_current.id;
            line_pending = 0;
            line_offered = 1;
        end else if (line_pending) begin
            line_wait--;
        end

        // Write data in write order, with fills between lines
        if (wr_valid && !wr_fill) begin
            beats_taken++;
        end
        wr_poison <= $urandom();
        wr_data <= {random512()};
        if (data_second) begin
            wr_valid <= 1'b1;
            wr_fill <= 1'b0;
            wr_data <= data_current.plain[511:256];
            data_second = 0;
        end else if (fill_second) begin
            wr_valid <= 1'b1;
            wr_fill <= 1'b1;
            fill_second = 0;
        end else if (data_queue.size() > 0 && cycle >= data_queue[0].accept_cycle + data_queue[0].data_delay) begin
            data_current = data_queue.pop_front();
            wr_valid <= 1'b1;
            wr_fill <= 1'b0;
            wr_poison <= data_current.poison;
            wr_data <= data_current.plain[255:0];
            data_second = 1;
        end else if ($urandom_range(99) < fill_rate) begin
            wr_valid <= 1'b1;
            wr_fill <= 1'b1;
            fill_second = 1;
        end else begin
            wr_valid <= $urandom();
            wr_fill <= 1'b1;
        end

        // Pads, one line staged at a time in line order. As in the pad FIFO,
        // released pads keep their values for one cycle, and the next line's
        // pads come two cycles after the release at the earliest.
        if (pad_state == 3) begin
            wpad_mac <= {random64(), random64()};
            wpad_data <= random512();
            pad_state = 0;
        end
        if (pad_state == 2 && wpad_done) begin
            wpad_data_valid <= 1'b0;
            wpad_mac_valid <= 1'b0;
            pad_state = 3;
        end
        if (pad_state == 1) begin
            pad_wait--;
        end
        if (pad_state == 0 && pad_queue.size() > 0 && cycle >= pad_queue[0].transfer_cycle + pad_queue[0].pad_delay) begin
            pad_current = pad_queue.pop_front();
            wpad_data_valid <= 1'b1;
            wpad_data <= pad_current.pads;
            pads_at[pad_current.serial] = cycle + 1;
            pad_wait = pad_current.mac_delay;
            pad_state = 1;
        end
        if (pad_state == 1 && pad_wait == 0) begin
            wpad_mac_valid <= 1'b1;
            wpad_mac <= pad_current.mac_pad;
            mac_at[pad_current.serial] = cycle + 1;
            pad_state = 2;
        end
    endtask

    task automatic clear_bench();
        plan.delete();
        data_queue.delete();
        pad_queue.delete();
        expect_queue.delete();
        transferred = 0;
        sent = 0;
        beats_taken = 0;
        line_pending = 0;
        line_offered = 0;
        writeback_pending = 0;
        data_second = 0;
        fill_second = 0;
        pad_state = 0;
        ct_second = 0;
        line_valid <= 1'b0;
        wr_valid <= 1'b0;
        wb_valid <= 1'b0;
        wpad_data_valid <= 1'b0;
        wpad_mac_valid <= 1'b0;
    endtask

    always @(posedge clk) begin
        cycle <= cycle + 1;
        reset <= reset_request;
        if (reset_request) begin
            clear_bench();
        end else begin
            if (reset) begin
                if (ct_valid || wr_sent || wmac_valid || wb_ready || !wr_room || !write_idle) begin
                    error("outputs not idle in reset");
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
        while (plan.size() > 0 || expect_queue.size() > 0 || line_pending || line_offered || writeback_pending) begin
            @(posedge clk);
        end
        repeat (3) @(posedge clk);
        if (!write_idle) begin
            error("write_idle low after the last ciphertext beat");
        end
    endtask

    task automatic queue_items(int count, int timing);
        for (int n = 0; n < count; n++) begin
            int choice;
            choice = $urandom_range(9);
            plan.push_back(make_item((choice < 6) ? WRITE : (choice < 8) ? REFUSED : WRITEBACK, timing));
        end
    endtask

    initial begin
        corrupt = $test$plusargs("corrupt");
        repeat (4) @(posedge clk);
        reset_request = 0;
        load_key(random64());

        // Writes, refusals and writebacks mixed, with fills on wr_
        fill_rate = 10;
        queue_items(300, 0);
        drain();

        // Hash done first: MAC pad staged to the first beat
        measure = 1;
        for (int n = 0; n < 6; n++) begin
            plan.push_back(make_item(WRITE, 1));
            drain();
        end
        measure = 0;
        $display("FIGURE write_mac_pad_to_ct_cycles %0d", mac_latency_max);

        // Pads all staged at once, back to back
        fill_rate = 0;
        pad_latency_max = 0;
        line_interval_max = 0;
        previous_first_at = -1;
        measure = 1;
        for (int n = 0; n < 12; n++) begin
            plan.push_back(make_item(WRITE, 2));
        end
        drain();
        measure = 0;
        $display("FIGURE write_pads_to_ct_cycles %0d", pad_latency_max);
        $display("FIGURE write_cycles_per_line %0d", line_interval_max);
        if (room_low_cycles == 0) begin
            error("wr_room never fell with four lines held");
        end

        // A writeback offered behind lines, with the next line already waiting
        for (int n = 0; n < 20; n++) begin
            plan.push_back(make_item(WRITE, 0));
            plan.push_back(make_item(WRITEBACK, 0));
            plan.push_back(make_item(REFUSED, 0));
        end
        drain();

        // Reset in mid-traffic, then a line and its data in the first cycle after
        fill_rate = 10;
        queue_items(40, 0);
        repeat (120) @(posedge clk);
        reset_request = 1;
        repeat (4) @(posedge clk);
        @(negedge clk);
        hash_key = '0;
        begin
            item_t item;
            item = make_item(WRITE, 0);
            item.line_delay = 0;
            item.data_delay = 0;
            plan.push_back(item);
        end
        queue_items(20, 0);
        reset_request = 0;
        drain();

        $display("FIGURE ct_lines data %0d counter %0d refused %0d", kind_seen[0], kind_seen[1], kind_seen[2]);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors", errors);
        end
        $finish;
    end

endmodule
