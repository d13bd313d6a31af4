// Pad FIFO and staging registers.
// Each path (read or write) keeps its lines in job order in eight slots of
// eight SRAM entries, entry j of a slot holding pad j of that line. The oldest
// line of a path owns the path's staging registers, so its pads go straight
// there. A younger line's pads are written to their entries, one pad per
// cycle, and read back once the line reaches the staging registers.
module mee_pad_fifo #(
    parameter int SOURCES = 2
) (
    input  logic                      clk,
    input  logic                      sram_clk,
    input  logic                      reset,

    // slot allocation
    input  logic                      alloc_valid,
    input  logic                      alloc_write,
    output logic [2:0]                alloc_slot,
    output logic                      room,
    output logic                      idle,

    // data pads, all of one line
    input  logic [SOURCES-1:0]        data_valid,
    input  logic [SOURCES-1:0]        data_second,
    input  logic                      data_write,
    input  logic [2:0]                data_slot,
    input  logic [SOURCES-1:0][127:0] data_pad,
    output logic [SOURCES-1:0]        data_accept,

    // MAC pads
    input  logic [SOURCES-1:0]        mac_valid,
    input  logic [SOURCES-1:0]        mac_write,
    input  logic [SOURCES-1:0][2:0]   mac_slot,
    input  logic [SOURCES-1:0][127:0] mac_pad,
    output logic [SOURCES-1:0]        mac_accept,

    // read path
    output logic                      rpad_data_valid,
    output logic [511:0]              rpad_data,
    output logic                      rpad_mac_valid,
    output logic [127:0]              rpad_mac,
    input  logic                      rpad_done,

    // write path
    output logic                      wpad_data_valid,
    output logic [511:0]              wpad_data,
    output logic                      wpad_mac_valid,
    output logic [127:0]              wpad_mac,
    input  logic                      wpad_done
);

    localparam int MAC_PAD = 4;

    // Path state, index 0 read and 1 write
    logic [1:0][2:0]        alloc_pointer;
    logic [1:0][2:0]        stage_pointer;
    logic [1:0][3:0]        line_count;
    logic [1:0][7:0][4:0]   in_sram;
    logic [1:0][4:0]        present;
    logic [1:0][4:0][127:0] staged;
    logic [1:0]             path_alloc;
    logic [1:0]             path_done;

    assign path_alloc[0] = alloc_valid & ~alloc_write;
    assign path_alloc[1] = alloc_valid & alloc_write;
    assign path_done[0] = rpad_done & rpad_mac_valid;
    assign path_done[1] = wpad_done & wpad_mac_valid;

    assign alloc_slot = alloc_pointer[alloc_write];
    assign room = ~line_count[0][3] & ~line_count[1][3];
    assign idle = (line_count[0] == '0) & (line_count[1] == '0);

    for (genvar p = 0; p < 2; p++) begin : g_path
        always_ff @(posedge clk) begin
            if (reset) begin
                alloc_pointer[p] <= '0;
                stage_pointer[p] <= '0;
                line_count[p] <= '0;
            end else begin
                if (path_alloc[p]) begin
                    alloc_pointer[p] <= alloc_pointer[p] + 3'd1;
                end
                if (path_done[p]) begin
                    stage_pointer[p] <= stage_pointer[p] + 3'd1;
                end
                line_count[p] <= line_count[p] + {3'd0, path_alloc[p]} - {3'd0, path_done[p]};
            end
        end
    end

    // Straight or through the SRAM
    logic                      data_straight;
    logic [SOURCES-1:0]        mac_straight;
    logic [SOURCES-1:0]        data_grant;
    logic [SOURCES-1:0]        mac_grant;
    logic                      write_enable;
    logic [6:0]                write_address;
    logic [127:0]              write_pad;

    assign data_straight = data_slot == stage_pointer[data_write];

    for (genvar u = 0; u < SOURCES; u++) begin : g_mac_straight
        assign mac_straight[u] = mac_slot[u] == stage_pointer[mac_write[u]];
    end

    // SRAM write port: data pads first, then MAC pads, lowest source first
    always_comb begin
        data_grant = '0;
        mac_grant = '0;
        write_enable = 1'b0;
        for (int u = 0; u < SOURCES; u++) begin
            if (data_valid[u] && !data_straight && !write_enable) begin
                data_grant[u] = 1'b1;
                write_enable = 1'b1;
            end
        end
        for (int u = 0; u < SOURCES; u++) begin
            if (mac_valid[u] && !mac_straight[u] && !write_enable) begin
                mac_grant[u] = 1'b1;
                write_enable = 1'b1;
            end
        end
    end

    assign data_accept = data_grant | (data_valid & {SOURCES{data_straight}});
    assign mac_accept = mac_grant | (mac_valid & mac_straight);

    always_comb begin
        write_address = '0;
        write_pad = '0;
        for (int u = 0; u < SOURCES; u++) begin
            if (data_grant[u]) begin
                write_address = {data_write, data_slot, data_second[u] ? 3'(SOURCES + u) : 3'(u)};
            end
            if (mac_grant[u]) begin
                write_address = {mac_write[u], mac_slot[u], 3'(MAC_PAD)};
            end
            write_pad = write_pad | ({128{data_grant[u]}} & data_pad[u]) | ({128{mac_grant[u]}} & mac_pad[u]);
        end
    end

    // SRAM read port: the staging line's pads in pad order, read path first
    logic [1:0][4:0] waiting;
    logic [4:0]      read_waiting;
    logic            read_enable;
    logic            read_path;
    logic [2:0]      read_pad;
    logic [6:0]      read_address;
    logic            fetch_valid;
    logic            fetch_path;
    logic [2:0]      fetch_pad;
    logic [127:0]    fetch_data;

    assign waiting[0] = in_sram[0][stage_pointer[0]];
    assign waiting[1] = in_sram[1][stage_pointer[1]];
    assign read_enable = (waiting[0] != '0) | (waiting[1] != '0);
    assign read_path = waiting[0] == '0;
    assign read_waiting = read_path ? waiting[1] : waiting[0];

    always_comb begin
        read_pad = '0;
        for (int j = 4; j >= 0; j--) begin
            if (read_waiting[j]) begin
                read_pad = 3'(j);
            end
        end
    end

    assign read_address = {read_path, stage_pointer[read_path], read_pad};

    always_ff @(posedge clk) begin
        if (reset) begin
            fetch_valid <= 1'b0;
        end else begin
            fetch_valid <= read_enable;
        end
    end

    always_ff @(posedge clk) begin
        if (read_enable) begin
            fetch_path <= read_path;
            fetch_pad <= read_pad;
        end
    end

    // Entry bookkeeping
    for (genvar p = 0; p < 2; p++) begin : g_entry_path
        for (genvar s = 0; s < 8; s++) begin : g_entry_slot
            for (genvar j = 0; j < 5; j++) begin : g_entry_pad
                always_ff @(posedge clk) begin
                    if (reset) begin
                        in_sram[p][s][j] <= 1'b0;
                    end else if (write_enable && write_address == {1'(p), 3'(s), 3'(j)}) begin
                        in_sram[p][s][j] <= 1'b1;
                    end else if (read_enable && read_address == {1'(p), 3'(s), 3'(j)}) begin
                        in_sram[p][s][j] <= 1'b0;
                    end
                end
            end
        end
    end

    // Wipe in reset
    // The entries keep their pads after the line has gone, so a reset writes
    // zeros into one entry a cycle. The grants are clear from the first cycle
    // of reset, which makes write_pad zero from then on, so it takes 129 cycles
    // to reach every entry, and only test entry holds the reset that long. The
    // read port runs in reset as well, at entry 64 (write path, slot 0, pad 0),
    // so that the macro's output register ends up holding a wiped entry.
    logic [6:0] wipe_address;
    logic       sram_write;
    logic [6:0] sram_write_address;
    logic       sram_read;

    always_ff @(posedge clk) begin
        if (reset) begin
            wipe_address <= wipe_address + 7'd1;
        end else begin
            wipe_address <= '0;
        end
    end

    assign sram_write = write_enable | reset;
    assign sram_write_address = reset ? wipe_address : write_address;
    assign sram_read = read_enable | reset;

    // SRAM k holds bits 64k+63 to 64k of every pad
    for (genvar k = 0; k < 2; k++) begin : g_sram
        mee_sram_pad u_sram_pad (
            .clk           (sram_clk),
            .read_enable   (sram_read),
            .read_address  (read_address),
            .read_data     (fetch_data[64 * k +: 64]),
            .write_enable  (sram_write),
            .write_address (sram_write_address),
            .write_data    (write_pad[64 * k +: 64])
        );
    end

    // Staging registers
    for (genvar p = 0; p < 2; p++) begin : g_stage_path
        for (genvar j = 0; j < 5; j++) begin : g_stage_pad
            logic         from_fetch;
            logic [127:0] straight_pad;
            logic         straight_valid;

            assign from_fetch = fetch_valid & (fetch_path == 1'(p)) & (fetch_pad == 3'(j));

            always_comb begin
                straight_valid = 1'b0;
                straight_pad = '0;
                for (int u = 0; u < SOURCES; u++) begin
                    if (j == MAC_PAD) begin
                        if (mac_valid[u] && mac_straight[u] && mac_write[u] == 1'(p)) begin
                            straight_valid = 1'b1;
                        end
                        straight_pad = straight_pad | ({128{mac_valid[u] && mac_straight[u] && mac_write[u] == 1'(p)}} & mac_pad[u]);
                    end else if (j == u || j == SOURCES + u) begin
                        if (data_valid[u] && data_straight && data_write == 1'(p) && data_second[u] == (j != u)) begin
                            straight_valid = 1'b1;
                        end
                        straight_pad = straight_pad | ({128{data_second[u] == (j != u)}} & data_pad[u]);
                    end
                end
            end

            always_ff @(posedge clk) begin
                if (reset) begin
                    staged[p][j] <= '0;
                end else if (straight_valid) begin
                    staged[p][j] <= straight_pad;
                end else if (from_fetch) begin
                    staged[p][j] <= fetch_data;
                end
            end

            always_ff @(posedge clk) begin
                if (reset) begin
                    present[p][j] <= 1'b0;
                end else if (path_done[p]) begin
                    present[p][j] <= 1'b0;
                end else if (straight_valid || from_fetch) begin
                    present[p][j] <= 1'b1;
                end
            end
        end
    end

    // Staged lines
    assign rpad_data_valid = &present[0][3:0];
    assign rpad_mac_valid = &present[0];
    assign rpad_data = {staged[0][3], staged[0][2], staged[0][1], staged[0][0]};
    assign rpad_mac = staged[0][MAC_PAD];

    assign wpad_data_valid = &present[1][3:0];
    assign wpad_mac_valid = &present[1];
    assign wpad_data = {staged[1][3], staged[1][2], staged[1][1], staged[1][0]};
    assign wpad_mac = staged[1][MAC_PAD];

endmodule
