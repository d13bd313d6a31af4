// Read path: read buffer, MAC check, correction sequencer and plaintext out.
// Read data is buffered in read order and the head line is hashed as soon as
// its first beat is in. Once its MAC pad is staged the stored MAC is checked,
// and on a mismatch each device is rebuilt from the beat syndrome and the line
// hashed again. The line then leaves as two plaintext beats.
module mee_read_path (
    input  logic         clk,
    input  logic         reset,

    // line stream
    input  logic         line_valid,
    output logic         line_ready,
    input  logic [33:0]  line_addr,

    // read data
    input  logic         rd_valid,
    input  logic [5:0]   rd_id,
    input  logic [319:0] rd_data,

    // plaintext
    output logic         pt_valid,
    output logic [5:0]   pt_id,
    output logic [1:0]   pt_status,
    output logic [255:0] pt_data,

    // pads
    input  logic [511:0] rpad_data,
    input  logic         rpad_mac_valid,
    input  logic [127:0] rpad_mac,
    output logic         rpad_done,

    // MAC unit
    output logic         rmac_valid,
    output logic         rmac_last,
    output logic [63:0]  rmac_word,
    input  logic         rmac_ready,
    input  logic         rmac_hash_valid,
    input  logic [63:0]  rmac_hash,

    // credit, status and events
    output logic         rd_room,
    output logic         read_idle,
    output logic         rd_evt_valid,
    output logic [3:0]   rd_evt_code,
    output logic [33:0]  rd_evt_addr
);

    localparam logic [1:0] STATUS_OK = 2'd0;
    localparam logic [1:0] STATUS_CORRECTED = 2'd1;
    localparam logic [1:0] STATUS_POISON = 2'd2;
    localparam logic [3:0] EVENT_CORRECTED = 4'd5;
    localparam logic [3:0] EVENT_POISON = 4'd6;
    localparam logic [3:0] MAC_DEVICE = 4'd8;

    typedef enum logic [3:0] {
        HEAD_IDLE,
        HEAD_HASH,
        HEAD_VERIFY,
        HEAD_DECIDE,
        HEAD_RETRY_START,
        HEAD_RETRY,
        HEAD_RECHECK,
        HEAD_FINAL,
        HEAD_SECOND
    } head_state_t;

    // Read-data port register
    logic         beat_valid;
    logic [5:0]   beat_id;
    logic [319:0] beat_data;

    always_ff @(posedge clk) begin
        if (reset) begin
            beat_valid <= 1'b0;
        end else begin
            beat_valid <= rd_valid;
        end
    end

    always_ff @(posedge clk) begin
        beat_id <= rd_id;
        beat_data <= rd_data;
    end

    // Beat syndrome
    // The buffer keeps the XOR of all ten devices in place of the parity
    // device. Rebuilding device e from the other nine is then device e XOR
    // this syndrome.
    logic [31:0]  beat_device [10];
    logic [31:0]  beat_syndrome;
    logic [319:0] beat_stored;

    for (genvar d = 0; d < 10; d++) begin : g_beat_device
        assign beat_device[d] = beat_data[32 * d +: 32];
    end

    assign beat_syndrome = ((beat_device[0] ^ beat_device[1]) ^ (beat_device[2] ^ beat_device[3])) ^ ((beat_device[4] ^ beat_device[5]) ^ (beat_device[6] ^ beat_device[7])) ^ (beat_device[8] ^ beat_device[9]);
    assign beat_stored = {beat_syndrome, beat_data[287:0]};

    // Read buffer
    logic [639:0] buffer_line [4];
    logic [5:0]   buffer_id [4];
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

    for (genvar slot = 0; slot < 4; slot++) begin : g_buffer
        always_ff @(posedge clk) begin
            if (beat_valid && !fill_second && fill_pointer[1:0] == slot) begin
                buffer_line[slot][319:0] <= beat_stored;
                buffer_id[slot] <= beat_id;
            end
            if (beat_valid && fill_second && fill_pointer[1:0] == slot) begin
                buffer_line[slot][639:320] <= beat_stored;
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

    // Head line
    logic [639:0] head_line;
    logic         head_present;
    logic [511:0] head_text;
    logic [63:0]  head_mac;
    logic [63:0]  head_syndrome;

    assign head_line = buffer_line[head_pointer[1:0]];
    assign head_present = (head_pointer != fill_pointer) || fill_second;
    assign head_text = {head_line[575:320], head_line[255:0]};
    assign head_mac = {head_line[607:576], head_line[287:256]};
    assign head_syndrome = {head_line[639:608], head_line[319:288]};

    // Line addresses, for events
    logic [33:0] line_address [4];
    logic [2:0]  line_in_pointer;
    logic [2:0]  line_out_pointer;
    logic        line_full;
    logic [2:0]  line_count;
    logic        line_empty;

    assign line_full = (line_in_pointer[2] != line_out_pointer[2]) && (line_in_pointer[1:0] == line_out_pointer[1:0]);
    assign line_empty = line_in_pointer == line_out_pointer;
    assign line_ready = ~line_full;
    assign line_count = line_in_pointer - line_out_pointer;

    // The line taken in this cycle counts, as in the write path
    assign rd_room = ~line_full & ~(line_valid & line_count == 3'd3);

    always_ff @(posedge clk) begin
        if (reset) begin
            line_in_pointer <= '0;
        end else if (line_valid && !line_full) begin
            line_in_pointer <= line_in_pointer + 3'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (line_valid && !line_full) begin
            line_address[line_in_pointer[1:0]] <= line_addr;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            line_out_pointer <= '0;
        end else if (head_advance) begin
            line_out_pointer <= line_out_pointer + 3'd1;
        end
    end

    // Head sequencer
    head_state_t head_state;
    head_state_t head_next;
    logic [63:0] check;
    logic        check_zero;
    logic        check_syndrome;
    logic [2:0]  retry_device;
    logic [1:0]  match_count;
    logic [3:0]  fix_device;

    assign check_zero = check == '0;
    assign check_syndrome = check == head_syndrome;

    always_comb begin
        head_next = head_state;
        case (head_state)
            HEAD_IDLE: begin
                if (head_present) begin
                    head_next = HEAD_HASH;
                end
            end
            HEAD_HASH: begin
                if (rmac_hash_valid && rpad_mac_valid) begin
                    head_next = HEAD_DECIDE;
                end else if (rmac_hash_valid) begin
                    head_next = HEAD_VERIFY;
                end
            end
            HEAD_VERIFY: begin
                if (rpad_mac_valid) begin
                    head_next = HEAD_DECIDE;
                end
            end
            HEAD_DECIDE: begin
                if (check_zero) begin
                    head_next = HEAD_SECOND;
                end else begin
                    head_next = HEAD_RETRY_START;
                end
            end
            HEAD_RETRY_START: begin
                head_next = HEAD_RETRY;
            end
            HEAD_RETRY: begin
                if (rmac_hash_valid) begin
                    head_next = HEAD_RECHECK;
                end
            end
            HEAD_RECHECK: begin
                if (retry_device == 3'd7) begin
                    head_next = HEAD_FINAL;
                end else begin
                    head_next = HEAD_RETRY_START;
                end
            end
            HEAD_FINAL: begin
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

    assign head_advance = head_state == HEAD_SECOND;
    assign rpad_done = head_state == HEAD_SECOND;

    // MAC check value
    // The register takes the hash when it arrives and the MAC pad and stored
    // MAC whenever the pad is staged, so it ends as hash ^ M ^ T in either order.
    // Reset loads it from the multiplier, which gives zero once the hash key is
    // clear, because a hash or a difference of hashes gives H away.
    logic        check_load;
    logic [63:0] check_hash;
    logic [63:0] check_mask;

    assign check_load = rmac_hash_valid || (head_state == HEAD_VERIFY && rpad_mac_valid) || reset;
    assign check_hash = (rmac_hash_valid || reset) ? rmac_hash : check;
    assign check_mask = rpad_mac_valid ? (rpad_mac[63:0] ^ head_mac) : '0;

    always_ff @(posedge clk) begin
        if (check_load) begin
            check <= check_hash ^ check_mask;
        end
    end

    // Correction results
    // Device 8 (the MAC) is tried first, straight from the check value, since
    // rebuilding it leaves the hash unchanged. Devices 0 to 7 are hashed again.
    always_ff @(posedge clk) begin
        if (reset) begin
            retry_device <= '0;
        end else if (head_state == HEAD_RECHECK) begin
            retry_device <= retry_device + 3'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (head_state == HEAD_DECIDE) begin
            match_count <= {1'b0, check_syndrome};
            fix_device <= MAC_DEVICE;
        end else if (head_state == HEAD_RECHECK && check_zero) begin
            match_count <= (match_count == 2'd0) ? 2'd1 : 2'd2;
            fix_device <= {1'b0, retry_device};
        end
    end

    // Word stream to the MAC unit
    logic        rebuild;
    logic        stream_start;
    logic        stream_take;
    logic        stream_load;
    logic [2:0]  stream_index;
    logic [31:0] stream_syndrome;
    logic [63:0] stream_fix;
    logic [63:0] stream_word;

    assign rebuild = (head_state == HEAD_RETRY_START) || (head_state == HEAD_RETRY);
    assign stream_start = (head_state == HEAD_IDLE && head_present) || head_state == HEAD_RETRY_START;
    assign stream_take = rmac_valid && rmac_ready;
    assign stream_load = stream_start || (stream_take && !rmac_last);

    // Device e lies in word pair e / 2 of each beat, in half e % 2
    assign stream_syndrome = stream_index[2] ? head_syndrome[63:32] : head_syndrome[31:0];
    assign stream_fix = (rebuild && retry_device[2:1] == stream_index[1:0]) ? (retry_device[0] ? {stream_syndrome, 32'b0} : {32'b0, stream_syndrome}) : '0;
    assign stream_word = head_text[64 * stream_index +: 64] ^ stream_fix;

    always_ff @(posedge clk) begin
        if (reset) begin
            rmac_valid <= 1'b0;
            rmac_last <= 1'b0;
            stream_index <= '0;
        end else if (stream_load) begin
            rmac_valid <= 1'b1;
            rmac_last <= stream_index == 3'd7;
            stream_index <= stream_index + 3'd1;
        end else if (stream_take) begin
            rmac_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (stream_load) begin
            rmac_word <= stream_word;
        end
    end

    // Plaintext beats
    logic         send_first;
    logic         send_second;
    logic [1:0]   send_status;
    logic [1:0]   line_status;
    logic [255:0] send_text;
    logic [255:0] send_pad;
    logic [31:0]  send_syndrome;
    logic [255:0] send_fix;
    logic [255:0] send_plain;

    assign send_first = (head_state == HEAD_DECIDE && check_zero) || head_state == HEAD_FINAL;
    assign send_second = head_state == HEAD_SECOND;

    always_comb begin
        if (head_state == HEAD_FINAL) begin
            send_status = (match_count == 2'd1) ? STATUS_CORRECTED : STATUS_POISON;
        end else if (head_state == HEAD_SECOND) begin
            send_status = line_status;
        end else begin
            send_status = STATUS_OK;
        end
    end

    always_ff @(posedge clk) begin
        if (send_first) begin
            line_status <= send_status;
        end
    end

    assign send_text = send_second ? head_text[511:256] : head_text[255:0];
    assign send_pad = send_second ? rpad_data[511:256] : rpad_data[255:0];
    assign send_syndrome = send_second ? head_syndrome[63:32] : head_syndrome[31:0];

    for (genvar d = 0; d < 8; d++) begin : g_send_fix
        assign send_fix[32 * d +: 32] = (send_status == STATUS_CORRECTED && fix_device == d) ? send_syndrome : '0;
    end

    assign send_plain = send_text ^ send_fix ^ send_pad;

    always_ff @(posedge clk) begin
        if (reset) begin
            pt_valid <= 1'b0;
            pt_status <= STATUS_OK;
        end else begin
            pt_valid <= send_first || send_second;
            if (send_first || send_second) begin
                pt_status <= send_status;
            end
        end
    end

    // Reset clears the plaintext beat through the poison zeroing
    always_ff @(posedge clk) begin
        if (send_first || send_second) begin
            pt_id <= buffer_id[head_pointer[1:0]];
        end
        if (send_first || send_second || reset) begin
            pt_data <= (send_status == STATUS_POISON || reset) ? '0 : send_plain;
        end
    end

    // Events
    always_ff @(posedge clk) begin
        if (reset) begin
            rd_evt_valid <= 1'b0;
        end else begin
            rd_evt_valid <= head_state == HEAD_FINAL;
        end
    end

    always_ff @(posedge clk) begin
        if (head_state == HEAD_FINAL) begin
            rd_evt_code <= (match_count == 2'd1) ? EVENT_CORRECTED : EVENT_POISON;
            rd_evt_addr <= line_address[line_out_pointer[1:0]];
        end
    end

    assign read_idle = !beat_valid && head_pointer == fill_pointer && !fill_second && line_empty && !pt_valid;

endmodule
