// Register ring node of the top (node 0), next to the host.
// The top's registers live in the core domain. A write packet is handed over
// at its last byte and appears there as a one-cycle pulse on reg_write. A read
// packet starts its fetch at its address byte and returns, in its data bytes,
// the value that the previous read packet fetched. Writes and reads cross on
// toggle handshakes of their own. The core side follows the ring side's level
// during either reset, so a reset drops a transfer in flight and never creates
// or repeats one.
module mee_ring_head (
    input  logic         ring_clk,
    input  logic         ring_reset,
    input  logic         clk,
    input  logic         core_reset,
    input  logic         ring_reset_core,

    // ring
    input  logic         ring_in_valid,
    input  logic [7:0]   ring_in_data,
    output logic         ring_out_valid,
    output logic [7:0]   ring_out_data,

    // register bus in the core domain
    output logic         reg_write,
    output logic [7:0]   reg_address,
    output logic [31:0]  reg_write_data,

    // read sources
    input  logic         keys_valid,
    input  logic         load_busy,
    input  logic [31:0]  event_head,
    input  logic [31:0]  event_head_address,
    input  logic [255:0] counter_read_data
);

    localparam logic [31:0] IDENTIFICATION = 32'h4D45_4501;

    // Ring side
    logic [2:0]  byte_index;
    logic        packet_write;
    logic        packet_hit;
    logic [7:0]  packet_address;
    logic [23:0] packet_data;
    logic        header_byte;
    logic        address_byte;
    logic        last_byte;
    logic        return_data;

    logic        write_request;
    logic [7:0]  write_address;
    logic [31:0] write_data;
    logic        write_ack_ring;
    logic        write_issue;

    logic        read_request;
    logic [7:0]  read_address;
    logic        read_ack_ring;
    logic        read_issue;
    logic        fetch_pending;
    logic        fetch_take;
    logic [31:0] posted;

    // Core side
    logic        write_request_core;
    logic        write_ack;
    logic        write_pending;
    logic        read_request_core;
    logic        read_ack;
    logic        read_pending;
    logic        read_fetch;
    logic [31:0] read_data;
    logic [31:0] read_value;
    logic        follow;
    logic        ring_reset_late;
    logic [2:0]  counter_channel;
    logic        counter_range;

    // Packet framing
    assign header_byte = ring_in_valid & (byte_index == 3'd0);
    assign address_byte = ring_in_valid & (byte_index == 3'd1);
    assign last_byte = ring_in_valid & (byte_index == 3'd5);

    always_ff @(posedge ring_clk) begin
        if (ring_reset) begin
            byte_index <= '0;
            packet_hit <= 1'b0;
        end else if (ring_in_valid) begin
            byte_index <= last_byte ? 3'd0 : byte_index + 3'd1;
            if (header_byte) begin
                packet_hit <= ring_in_data[3:0] == 4'd0;
            end
        end
    end

    always_ff @(posedge ring_clk) begin
        if (header_byte) begin
            packet_write <= ring_in_data[7];
        end
        if (address_byte) begin
            packet_address <= ring_in_data;
        end
        if (ring_in_valid && byte_index == 3'd2) begin
            packet_data[7:0] <= ring_in_data;
        end
        if (ring_in_valid && byte_index == 3'd3) begin
            packet_data[15:8] <= ring_in_data;
        end
        if (ring_in_valid && byte_index == 3'd4) begin
            packet_data[23:16] <= ring_in_data;
        end
        if (last_byte) begin
            packet_data <= '0;
        end
    end

    // Write request
    // A request that finds the previous one unanswered is dropped. With the
    // core clock running that never happens, because the answer takes about
    // three ring_clk cycles and packets are six bytes.
    assign write_issue = last_byte & packet_hit & packet_write & (write_request == write_ack_ring);

    always_ff @(posedge ring_clk) begin
        if (ring_reset) begin
            write_request <= 1'b0;
        end else if (write_issue) begin
            write_request <= ~write_request;
        end
    end

    // Data bytes can be a key word, so they are kept only until the core has taken them
    always_ff @(posedge ring_clk) begin
        if (write_issue) begin
            write_address <= packet_address;
            write_data <= {ring_in_data, packet_data};
        end else if (write_request == write_ack_ring) begin
            write_data <= '0;
        end
    end

    // Read request and posted value
    assign read_issue = address_byte & packet_hit & ~packet_write & (read_request == read_ack_ring);

    always_ff @(posedge ring_clk) begin
        if (ring_reset) begin
            read_request <= 1'b0;
        end else if (read_issue) begin
            read_request <= ~read_request;
        end
    end

    always_ff @(posedge ring_clk) begin
        if (read_issue) begin
            read_address <= ring_in_data;
        end
    end

    // The fetched value replaces the posted one only after this packet's data bytes have left.
    assign return_data = packet_hit & ~packet_write & (byte_index >= 3'd2);
    assign fetch_take = fetch_pending & (read_request == read_ack_ring) & ~return_data;

    always_ff @(posedge ring_clk) begin
        if (ring_reset) begin
            fetch_pending <= 1'b0;
            posted <= '0;
        end else begin
            if (read_issue) begin
                fetch_pending <= 1'b1;
            end else if (fetch_take) begin
                fetch_pending <= 1'b0;
            end
            if (fetch_take) begin
                posted <= read_data;
            end
        end
    end

    // Pass-through
    always_ff @(posedge ring_clk) begin
        if (ring_reset) begin
            ring_out_valid <= 1'b0;
        end else begin
            ring_out_valid <= ring_in_valid;
        end
    end

    always_ff @(posedge ring_clk) begin
        if (return_data) begin
            ring_out_data <= posted[8 * (byte_index - 3'd2) +: 8];
        end else begin
            ring_out_data <= ring_in_data;
        end
    end

    // Crossings
    mee_sync #(
        .WIDTH (2)
    ) u_request_sync (
        .clk      (clk),
        .data_in  ({read_request, write_request}),
        .data_out ({read_request_core, write_request_core})
    );

    mee_sync #(
        .WIDTH (2)
    ) u_ack_sync (
        .clk      (ring_clk),
        .data_in  ({read_ack, write_ack}),
        .data_out ({read_ack_ring, write_ack_ring})
    );

    // Core side handshake
    // We follow for one clk edge past the synchronized ring reset, because that
    // is released at the edge where the request synchronizer first shows a
    // level sampled after ring_rst_n rose. With clk stopped during the ring
    // reset, the level before that edge is still the one from before it.
    always_ff @(posedge clk) begin
        ring_reset_late <= ring_reset_core;
    end

    assign follow = core_reset | ring_reset_core | ring_reset_late;
    assign write_pending = write_request_core != write_ack;
    assign read_pending = (read_request_core != read_ack) & ~read_fetch;

    always_ff @(posedge clk) begin
        if (follow) begin
            write_ack <= write_request_core;
            read_ack <= read_request_core;
            reg_write <= 1'b0;
            read_fetch <= 1'b0;
        end else begin
            reg_write <= write_pending;
            if (write_pending) begin
                write_ack <= write_request_core;
            end
            read_fetch <= read_pending & ~write_pending;
            if (read_fetch) begin
                read_ack <= read_request_core;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!follow && write_pending) begin
            reg_address <= write_address;
        end else if (!follow && read_pending) begin
            reg_address <= read_address;
        end
    end

    always_ff @(posedge clk) begin
        if (core_reset) begin
            reg_write_data <= '0;
        end else if (!follow && write_pending) begin
            reg_write_data <= write_data;
        end
    end

    // Read mux
    assign counter_channel = {reg_address[6], reg_address[4:3]};
    assign counter_range = ~reg_address[7] & (reg_address[6] ^ reg_address[5]);

    always_comb begin
        read_value = '0;
        if (counter_range) begin
            read_value = counter_read_data[32 * counter_channel +: 32];
        end else if (reg_address == 8'h00) begin
            read_value = IDENTIFICATION;
        end else if (reg_address == 8'h01) begin
            read_value = {30'b0, load_busy, keys_valid};
        end else if (reg_address == 8'h10) begin
            read_value = event_head;
        end else if (reg_address == 8'h11) begin
            read_value = event_head_address;
        end
    end

    // A read dropped by a reset returns 0.
    always_ff @(posedge clk) begin
        if (follow && read_request_core != read_ack) begin
            read_data <= '0;
        end else if (read_fetch) begin
            read_data <= read_value;
        end
    end

endmodule
