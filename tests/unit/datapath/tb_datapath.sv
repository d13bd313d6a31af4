// Loopback bench of mee_datapath: what the write path stores reads back
`timescale 1ns / 1ps

module tb_datapath;

    `include "datapath_reference.svh"

    localparam int WATCHDOG_CYCLES = 100000;
    localparam int LINES = 120;

    typedef struct {
        int           serial;
        bit           read;
        logic [5:0]   id;
        logic         poison;
        logic [511:0] plain;
        logic [511:0] pads;
        logic [127:0] mac_pad;
        logic [319:0] beat0;
        logic [319:0] beat1;
        logic [1:0]   status;
        int           transfer_cycle;
    } line_t;

    logic         clk = 1'b0;
    logic         reset = 1'b1;
    logic         read_line_valid = 1'b0;
    logic         read_line_ready;
    logic         write_line_valid = 1'b0;
    logic         write_line_ready;
    logic [1:0]   line_kind;
    logic [5:0]   line_id;
    logic [33:0]  line_addr;
    logic         rd_valid = 1'b0;
    logic [5:0]   rd_id;
    logic [319:0] rd_data;
    logic         pt_valid;
    logic [5:0]   pt_id;
    logic [1:0]   pt_status;
    logic [255:0] pt_data;
    logic         wr_valid = 1'b0;
    logic         wr_poison;
    logic [255:0] wr_data;
    logic         ct_valid;
    logic [5:0]   ct_id;
    logic [1:0]   ct_status;
    logic [319:0] ct_data;
    logic [511:0] rpad_data;
    logic         rpad_mac_valid = 1'b0;
    logic [127:0] rpad_mac;
    logic         rpad_done;
    logic         wpad_data_valid = 1'b0;
    logic [511:0] wpad_data;
    logic         wpad_mac_valid = 1'b0;
    logic [127:0] wpad_mac;
    logic         wpad_done;
    logic         wb_ready;
    logic         rk_valid = 1'b0;
    logic [5:0]   rk_addr;
    logic [31:0]  rk_data;
    logic         rd_room;
    logic         wr_room;
    logic         wr_sent;
    logic         read_idle;
    logic         write_idle;
    logic         rd_evt_valid;
    logic [3:0]   rd_evt_code;
    logic [33:0]  rd_evt_addr;

    always #0.5 clk = ~clk;

    mee_datapath dut (
        .clk_read         (clk),
        .clk_write        (clk),
        .reset            (reset),
        .read_line_valid  (read_line_valid),
        .read_line_ready  (read_line_ready),
        .write_line_valid (write_line_valid),
        .write_line_ready (write_line_ready),
        .line_kind        (line_kind),
        .line_id          (line_id),
        .line_addr        (line_addr),
        .rd_valid         (rd_valid),
        .rd_id            (rd_id),
        .rd_data          (rd_data),
        .pt_valid         (pt_valid),
        .pt_id            (pt_id),
        .pt_status        (pt_status),
        .pt_data          (pt_data),
        .wr_valid         (wr_valid),
        .wr_fill          (1'b0),
        .wr_poison        (wr_poison),
        .wr_data          (wr_data),
        .ct_valid         (ct_valid),
        .ct_id            (ct_id),
        .ct_status        (ct_status),
        .ct_data          (ct_data),
        .rpad_data        (rpad_data),
        .rpad_mac_valid   (rpad_mac_valid),
        .rpad_mac         (rpad_mac),
        .rpad_done        (rpad_done),
        .wpad_data_valid  (wpad_data_valid),
        .wpad_data        (wpad_data),
        .wpad_mac_valid   (wpad_mac_valid),
        .wpad_mac         (wpad_mac),
        .wpad_done        (wpad_done),
        .wb_valid         (1'b0),
        .wb_ready         (wb_ready),
        .wb_data          (512'd0),
        .rk_valid         (rk_valid),
        .rk_addr          (rk_addr),
        .rk_data          (rk_data),
        .rd_room          (rd_room),
        .wr_room          (wr_room),
        .wr_sent          (wr_sent),
        .read_idle        (read_idle),
        .write_idle       (write_idle),
        .rd_evt_valid     (rd_evt_valid),
        .rd_evt_code      (rd_evt_code),
        .rd_evt_addr      (rd_evt_addr)
    );

    // Bench state
    line_t       writes [$];
    line_t       stored [$];
    line_t       offer [$];
    line_t       write_data [$];
    line_t       read_data [$];
    line_t       write_pads [$];
    line_t       read_pads [$];
    line_t       write_expect [$];
    line_t       read_expect [$];
    logic [63:0] hash_key;
    bit          corrupt;
    int          cycle = 0;
    int          errors = 0;
    int          reads_done = 0;
    int          corrected = 0;
    int          poisoned = 0;
    int          both_busy_cycles = 0;

    line_t       line_current;
    bit          line_busy = 0;
    line_t       write_current;
    bit          write_second = 0;
    line_t       read_current;
    bit          read_second = 0;
    line_t       wpad_current;
    int          wpad_state = 0;
    line_t       rpad_current;
    int          rpad_state = 0;
    bit          ct_second = 0;
    logic [319:0] ct_first;
    bit          pt_second = 0;

    task automatic error(string message);
        $display("ERROR cycle %0d: %s", cycle, message);
        errors++;
    endtask

    logic [511:0] plain_of [int];

    function automatic logic [511:0] writes_plain(int number);
        return plain_of[number];
    endfunction

    task automatic check_outputs();
        line_t expected;
        logic [255:0] want;

        // Ciphertext becomes memory content, sometimes with a device damaged
        if (ct_valid) begin
            expected = write_expect[0];
            if (ct_status !== 2'd0 || ct_id !== expected.id) begin
                error("ciphertext status or id");
            end
            if (!ct_second) begin
                ct_first = ct_data;
            end else begin
                void'(write_expect.pop_front());
                expected.read = 1;
                expected.id = $urandom();
                expected.beat0 = ct_first;
                expected.beat1 = ct_data;
                if ($urandom_range(3) == 0) begin
                    expected.beat1[32 * $urandom_range(8) +: 32] ^= $urandom() | 32'd1;
                end
                check_line(expected.beat0, expected.beat1, expected.mac_pad[63:0], hash_key, expected.status, expected.plain);
                if (expected.status != STATUS_POISON && (expected.plain ^ expected.pads) !== writes_plain(expected.serial)) begin
                    error($sformatf("line %0d does not read back as written", expected.serial));
                end
                if (expected.status != STATUS_POISON && expected.poison) begin
                    error($sformatf("poisoned line %0d checks as good", expected.serial));
                end
                if (expected.status == STATUS_POISON && !expected.poison) begin
                    error($sformatf("line %0d checks as poison", expected.serial));
                end
                stored.push_back(expected);
            end
            ct_second = ~ct_second;
        end

        if (pt_valid) begin
            expected = read_expect[0];
            want = (expected.status == STATUS_POISON) ? '0 : writes_plain(expected.serial) >> (256 * pt_second);
            if (corrupt && expected.serial == 7) begin
                want[9] = ~want[9];
            end
            if (pt_id !== expected.id || pt_status !== expected.status || pt_data !== want) begin
                error($sformatf("line %0d beat %0d read back as id %h status %0d data %h, expected id %h status %0d data %h", expected.serial, pt_second, pt_id, pt_status, pt_data, expected.id, expected.status, want));
            end
            if (pt_second) begin
                void'(read_expect.pop_front());
                reads_done++;
                corrected += expected.status == STATUS_CORRECTED;
                poisoned += expected.status == STATUS_POISON;
            end
            pt_second = ~pt_second;
        end

        if (dut.u_read_path.rmac_valid && dut.u_write_path.wmac_valid) begin
            both_busy_cycles++;
        end
    endtask

    task automatic drive_inputs();
        bit transfer;

        // One line stream, reads of stored lines first
        transfer = (read_line_valid && read_line_ready) || (write_line_valid && write_line_ready);
        if (transfer) begin
            line_current.transfer_cycle = cycle;
            if (line_current.read) begin
                read_pads.push_back(line_current);
            end else begin
                write_pads.push_back(line_current);
            end
            read_line_valid <= 1'b0;
            write_line_valid <= 1'b0;
            line_busy = 0;
        end else if (!line_busy && stored.size() > 0 && rd_room) begin
            line_current = stored.pop_front();
            read_data.push_back(line_current);
            read_expect.push_back(line_current);
            read_line_valid <= 1'b1;
            line_kind <= 2'd0;
            line_addr <= $urandom();
            line_busy = 1;
        end else if (!line_busy && writes.size() > 0 && wr_room) begin
            line_current = writes.pop_front();
            write_data.push_back(line_current);
            write_expect.push_back(line_current);
            write_line_valid <= 1'b1;
            line_kind <= 2'd1;
            line_id <= line_current.id;
            line_busy = 1;
        end

        // Write data
        if (write_second) begin
            wr_valid <= 1'b1;
            wr_data <= write_current.plain[511:256];
            write_second = 0;
        end else if (write_data.size() > 0) begin
            write_current = write_data.pop_front();
            wr_valid <= 1'b1;
            wr_poison <= write_current.poison;
            wr_data <= write_current.plain[255:0];
            write_second = 1;
        end else begin
            wr_valid <= 1'b0;
        end

        // Read data
        if (read_second) begin
            rd_valid <= 1'b1;
            rd_data <= read_current.beat1;
            read_second = 0;
        end else if (read_data.size() > 0) begin
            read_current = read_data.pop_front();
            rd_valid <= 1'b1;
            rd_id <= read_current.id;
            rd_data <= read_current.beat0;
            read_second = 1;
        end else begin
            rd_valid <= 1'b0;
        end

        // Pads, each side in its own line order. As in the pad FIFO, the next
        // write line's pads come two cycles after a release at the earliest.
        if (wpad_state == 2) begin
            wpad_state = 0;
        end
        if (wpad_state == 1 && wpad_done) begin
            wpad_data_valid <= 1'b0;
            wpad_mac_valid <= 1'b0;
            wpad_state = 2;
        end
        if (wpad_state == 0 && write_pads.size() > 0 && cycle >= write_pads[0].transfer_cycle + 20) begin
            wpad_current = write_pads.pop_front();
            wpad_data_valid <= 1'b1;
            wpad_data <= wpad_current.pads;
            wpad_mac_valid <= 1'b1;
            wpad_mac <= wpad_current.mac_pad;
            wpad_state = 1;
        end
        if (rpad_state == 1 && rpad_done) begin
            rpad_mac_valid <= 1'b0;
            rpad_state = 0;
        end
        if (rpad_state == 0 && read_pads.size() > 0 && cycle >= read_pads[0].transfer_cycle + 20) begin
            rpad_current = read_pads.pop_front();
            rpad_data <= rpad_current.pads;
            rpad_mac_valid <= 1'b1;
            rpad_mac <= rpad_current.mac_pad;
            rpad_state = 1;
        end
    endtask

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (!reset) begin
            check_outputs();
            drive_inputs();
        end
        if (cycle == WATCHDOG_CYCLES) begin
            $display("BENCH FAIL: watchdog");
            $finish;
        end
    end

    initial begin
        corrupt = $test$plusargs("corrupt");
        hash_key = random64();
        for (int n = 0; n < LINES; n++) begin
            line_t line;
            line.serial = n;
            line.read = 0;
            line.id = $urandom();
            line.poison = ($urandom_range(4) == 0);
            line.plain = random512();
            line.pads = random512();
            line.mac_pad = {random64(), random64()};
            plain_of[n] = line.plain;
            writes.push_back(line);
        end

        repeat (4) @(posedge clk);
        reset <= 1'b0;
        @(posedge clk);
        rk_valid <= 1'b1;
        rk_addr <= 6'd44;
        rk_data <= hash_key[31:0];
        @(posedge clk);
        rk_addr <= 6'd45;
        rk_data <= hash_key[63:32];
        @(posedge clk);
        rk_valid <= 1'b0;

        while (reads_done < LINES) begin
            @(posedge clk);
        end
        repeat (3) @(posedge clk);
        if (!read_idle || !write_idle) begin
            error("not idle at the end");
        end
        if (both_busy_cycles == 0) begin
            error("reads and writes never shared the MAC unit");
        end

        $display("FIGURE loopback_lines %0d corrected %0d poison %0d", reads_done, corrected, poisoned);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors", errors);
        end
        $finish;
    end

endmodule
