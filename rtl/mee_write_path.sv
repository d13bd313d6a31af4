// Write path: write buffer, encryption, MAC, parity and ciphertext out.
// Write data is buffered in write order. Lines, refused lines and counter
// writebacks leave on ct_ in the order they reached the path. A data line is
// encrypted with its staged pads, hashed, masked with its MAC pad once that is
// staged, and sent as two beats with the MAC and parity devices filled in.
module mee_write_path (
    input  logic         clk,
    input  logic         reset,

    // line stream
    input  logic         line_valid,
    output logic         line_ready,
    input  logic [1:0]   line_kind,
    input  logic [5:0]   line_id,

    // write data
    input  logic         wr_valid,
    input  logic         wr_fill,
    input  logic         wr_poison,
    input  logic [255:0] wr_data,

    // ciphertext
    output logic         ct_valid,
    output logic [5:0]   ct_id,
    output logic [1:0]   ct_status,
    output logic [319:0] ct_data,

    // pads
    input  logic         wpad_data_valid,
    input  logic [511:0] wpad_data,
    input  logic         wpad_mac_valid,
    input  logic [127:0] wpad_mac,
    output logic         wpad_done,

    // counter writeback
    input  logic         wb_valid,
    output logic         wb_ready,
    input  logic [511:0] wb_data,

    // MAC unit
    output logic         wmac_valid,
    output logic         wmac_last,
    output logic [63:0]  wmac_word,
    input  logic         wmac_ready,
    input  logic         wmac_hash_valid,
    input  logic [63:0]  wmac_hash,

    // credit and status
    output logic         wr_room,
    output logic         wr_sent,
    output logic         write_idle
);

    localparam logic [1:0] LINE_REFUSED = 2'd2;
    localparam logic [1:0] STATUS_DATA = 2'd0;
    localparam logic [1:0] STATUS_COUNTER = 2'd1;
    localparam logic [1:0] STATUS_REFUSED = 2'd2;

    typedef enum logic [2:0] {
        HEAD_IDLE,
        HEAD_HASH,
        HEAD_MASK,
        HEAD_FIRST,
        HEAD_SECOND,
        HEAD_COUNTER_SECOND
    } head_state_t;

    // Write-data port register
    logic         beat_valid;
    logic         beat_poison;
    logic [255:0] beat_data;

    always_ff @(posedge clk) begin
        if (reset) begin
            beat_valid <= 1'b0;
        end else begin
            beat_valid <= wr_valid & ~wr_fill;
        end
    end

    // Reset clears the port register, which can hold a write's plaintext
    always_ff @(posedge clk) begin
        beat_poison <= wr_poison & ~reset;
        beat_data <= reset ? '0 : wr_data;
    end

    // Write buffer
    logic [511:0] buffer_data [4];
    logic         buffer_poison [4];
    logic [2:0]   fill_pointer;
    logic         fill_second;
    logic [2:0]   head_pointer;
    logic         head_advance;

    always_ff @(posedge clk) begin
        if (reset) begin
            fill_pointer <= '0;
            fill_second <= 1'b0;
        end else if (beat_valid) begin
            fill_pointer <= fill_pointer + {2'b0, fill_second};
            fill_second <= ~fill_second;
        end
    end

    // Reset writes zeros into both halves of every slot through the fill port,
    // which costs one gate a data bit rather than one a buffer bit.
    logic [255:0] fill_data;

    assign fill_data = reset ? '0 : beat_data;

    for (genvar slot = 0; slot < 4; slot++) begin : g_buffer
        always_ff @(posedge clk) begin
            if (reset || (beat_valid && !fill_second && fill_pointer[1:0] == slot)) begin
                buffer_data[slot][255:0] <= fill_data;
                buffer_poison[slot] <= beat_poison;
            end
            if (reset || (beat_valid && fill_second && fill_pointer[1:0] == slot)) begin
                buffer_data[slot][511:256] <= fill_data;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            head_pointer <= '0;
        end else if (head_advance) begin
            head_pointer <= head_pointer + 3'd1;
        end
    end

    logic [511:0] head_data;
    logic         head_poison;
    logic         head_complete;

    assign head_data = buffer_data[head_pointer[1:0]];
    assign head_poison = buffer_poison[head_pointer[1:0]];
    assign head_complete = head_pointer != fill_pointer;

    // Line order
    // A line is held off while a writeback waits, so that a writeback always
    // leaves ahead of every line that the counter stage produced after it.
    logic        order_refused [4];
    logic [5:0]  order_id [4];
    logic [2:0]  order_in_pointer;
    logic [2:0]  order_out_pointer;
    logic        order_full;
    logic        order_empty;
    logic        order_take;
    logic [2:0]  order_count;
    logic        head_refused;
    logic [5:0]  head_id;

    assign order_full = (order_in_pointer[2] != order_out_pointer[2]) && (order_in_pointer[1:0] == order_out_pointer[1:0]);
    assign order_empty = order_in_pointer == order_out_pointer;
    assign line_ready = ~order_full & ~wb_valid;
    assign order_count = order_in_pointer - order_out_pointer;

    // The line taken in this cycle counts, because the counter stage reports
    // it done in the same cycle and the intake would otherwise accept a fifth.
    assign wr_room = ~order_full & ~(order_take & order_count == 3'd3);
    assign order_take = line_valid && line_ready;

    always_ff @(posedge clk) begin
        if (reset) begin
            order_in_pointer <= '0;
        end else if (order_take) begin
            order_in_pointer <= order_in_pointer + 3'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (order_take) begin
            order_refused[order_in_pointer[1:0]] <= line_kind == LINE_REFUSED;
            order_id[order_in_pointer[1:0]] <= line_id;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            order_out_pointer <= '0;
        end else if (head_advance) begin
            order_out_pointer <= order_out_pointer + 3'd1;
        end
    end

    assign head_refused = order_refused[order_out_pointer[1:0]];
    assign head_id = order_id[order_out_pointer[1:0]];

    // Head sequencer
    head_state_t head_state;
    head_state_t head_next;
    logic        line_waiting;
    logic        send_refused;
    logic        send_counter_first;
    logic        stream_start;

    assign line_waiting = !order_empty && head_complete;
    assign send_refused = head_state == HEAD_IDLE && line_waiting && head_refused;
    assign stream_start = head_state == HEAD_IDLE && line_waiting && !head_refused && wpad_data_valid;
    assign send_counter_first = head_state == HEAD_IDLE && order_empty && wb_valid;

    always_comb begin
        head_next = head_state;
        case (head_state)
            HEAD_IDLE: begin
                if (stream_start) begin
                    head_next = HEAD_HASH;
                end else if (send_counter_first) begin
                    head_next = HEAD_COUNTER_SECOND;
                end
            end
            HEAD_HASH: begin
                if (wmac_hash_valid && wpad_mac_valid) begin
                    head_next = HEAD_FIRST;
                end else if (wmac_hash_valid) begin
                    head_next = HEAD_MASK;
                end
            end
            HEAD_MASK: begin
                if (wpad_mac_valid) begin
                    head_next = HEAD_FIRST;
                end
            end
            HEAD_FIRST: begin
                head_next = HEAD_SECOND;
            end
            default: begin
                head_next = HEAD_IDLE;
            end
        endcase
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            head_state <= HEAD_IDLE;
        end else begin
            head_state <= head_next;
        end
    end

    // The staged pads are released with the first beat. The next line's pads
    // reach the staging registers no earlier than two cycles later, after the
    // second beat has been sent, and the one cycle saved keeps a stream of
    // writes within 25 cycles a line.
    assign head_advance = send_refused || head_state == HEAD_SECOND;
    assign wpad_done = head_state == HEAD_FIRST;
    assign wb_ready = head_state == HEAD_COUNTER_SECOND;

    // Ciphertext and stored MAC
    // The MAC register takes the hash and the selected half of the MAC pad in
    // whichever order they come. A poisoned line is masked with M[127:64].
    // Reset loads it from the multiplier, which gives zero once the hash key is
    // clear, because an unmasked hash gives H away.
    logic [511:0] cipher;
    logic [63:0]  mac_pad;
    logic [63:0]  mac_hash;
    logic [63:0]  mac_mask;
    logic [63:0]  stored_mac;
    logic         mac_load;

    assign cipher = head_data ^ wpad_data;
    assign mac_pad = head_poison ? wpad_mac[127:64] : wpad_mac[63:0];
    assign mac_hash = (wmac_hash_valid || reset) ? wmac_hash : stored_mac;
    assign mac_mask = wpad_mac_valid ? mac_pad : '0;
    assign mac_load = wmac_hash_valid || (head_state == HEAD_MASK && wpad_mac_valid) || reset;

    always_ff @(posedge clk) begin
        if (mac_load) begin
            stored_mac <= mac_hash ^ mac_mask;
        end
    end

    // Word stream to the MAC unit
    logic       stream_take;
    logic       stream_load;
    logic [2:0] stream_index;

    assign stream_take = wmac_valid && wmac_ready;
    assign stream_load = stream_start || (stream_take && !wmac_last);

    always_ff @(posedge clk) begin
        if (reset) begin
            wmac_valid <= 1'b0;
            wmac_last <= 1'b0;
            stream_index <= '0;
        end else if (stream_load) begin
            wmac_valid <= 1'b1;
            wmac_last <= stream_index == 3'd7;
            stream_index <= stream_index + 3'd1;
        end else if (stream_take) begin
            wmac_valid <= 1'b0;
        end
    end

    // In reset the buffer and the staged pads are zero, so this clears the word
    always_ff @(posedge clk) begin
        if (stream_load || reset) begin
            wmac_word <= cipher[64 * stream_index +: 64];
        end
    end

    // Ciphertext beats
    logic         second;
    logic         send_data;
    logic         send_counter;
    logic         send;
    logic [255:0] cipher_beat;
    logic [255:0] counter_beat;
    logic [255:0] body;
    logic [31:0]  body_device [8];
    logic [31:0]  mac_half;
    logic [31:0]  parity;

    assign second = head_state == HEAD_SECOND || head_state == HEAD_COUNTER_SECOND;
    assign send_data = head_state == HEAD_FIRST || head_state == HEAD_SECOND;
    assign send_counter = send_counter_first || head_state == HEAD_COUNTER_SECOND;
    assign send = send_data || send_counter || send_refused;

    assign cipher_beat = second ? cipher[511:256] : cipher[255:0];
    assign counter_beat = second ? wb_data[511:256] : wb_data[255:0];
    assign body = send_counter ? counter_beat : (send_data ? cipher_beat : '0);
    assign mac_half = !send_data ? '0 : (second ? stored_mac[63:32] : stored_mac[31:0]);

    for (genvar d = 0; d < 8; d++) begin : g_body_device
        assign body_device[d] = body[32 * d +: 32];
    end

    assign parity = ((body_device[0] ^ body_device[1]) ^ (body_device[2] ^ body_device[3])) ^ ((body_device[4] ^ body_device[5]) ^ (body_device[6] ^ body_device[7])) ^ mac_half;

    always_ff @(posedge clk) begin
        if (reset) begin
            ct_valid <= 1'b0;
            ct_status <= STATUS_DATA;
            wr_sent <= 1'b0;
        end else begin
            ct_valid <= send;
            wr_sent <= send_refused || head_state == HEAD_SECOND;
            if (send_counter) begin
                ct_status <= STATUS_COUNTER;
            end else if (send_refused) begin
                ct_status <= STATUS_REFUSED;
            end else if (send_data) begin
                ct_status <= STATUS_DATA;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (send) begin
            ct_id <= send_counter ? '0 : head_id;
            ct_data <= {parity, mac_half, body};
        end
    end

    assign write_idle = !beat_valid && head_pointer == fill_pointer && !fill_second && order_empty && head_state == HEAD_IDLE && !ct_valid;

endmodule
