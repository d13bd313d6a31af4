// Counter cache: 4 ways of 64 sets of 512-bit counter blocks with tree PLRU.
// It serves one request at a time. A lookup reads the tag word, compares, reads
// the block and selects the line's minor, then presents the job and the line
// and writes the updated block and tag word back in the same cycle, before the
// next request can start. A miss writes back a dirty victim, fetches the page's
// block, installs the fill and looks up again.
module mee_counter_cache (
    input  logic         clk,
    input  logic         sram_clk,
    input  logic         reset,

    // request from the intake
    input  logic         request_start,
    input  logic [1:0]   request_op,
    input  logic [33:0]  request_addr,
    input  logic [5:0]   request_id,
    output logic         request_done,

    // counter channel
    output logic         ctr_valid,
    input  logic         ctr_ready,
    output logic         ctr_op,
    output logic [27:0]  ctr_page,

    // fills on the write-data port
    input  logic         wr_valid,
    input  logic         wr_fill,
    input  logic [255:0] wr_data,

    // job stream to the pad engine
    output logic         job_valid,
    input  logic         job_ready,
    output logic         job_write,
    output logic         job_miss,
    output logic [33:0]  job_addr,
    output logic [63:0]  job_major,
    output logic [6:0]   job_minor,

    // line stream to the read and write paths
    output logic         line_valid,
    input  logic         line_ready,
    output logic [1:0]   line_kind,
    output logic [5:0]   line_id,
    output logic [33:0]  line_addr,

    // counter writeback to the write path
    output logic         wb_valid,
    input  logic         wb_ready,
    output logic [511:0] wb_data,

    // status
    output logic         tags_ready,
    output logic         miss_outstanding,

    // events
    output logic         ctr_evt_valid,
    output logic [3:0]   ctr_evt_code,
    output logic [33:0]  ctr_evt_addr
);

    localparam logic [1:0] OP_WRITE = 2'd1;
    localparam logic [1:0] OP_BAD = 2'd2;
    localparam logic [1:0] OP_REKEY = 2'd3;

    localparam logic [1:0] LINE_READ = 2'd0;
    localparam logic [1:0] LINE_WRITE = 2'd1;
    localparam logic [1:0] LINE_REFUSED = 2'd2;

    localparam logic [3:0] EVT_REFUSED = 4'd7;
    localparam logic [3:0] EVT_REKEY = 4'd8;
    localparam logic [3:0] EVT_WRITEBACK = 4'd9;
    localparam logic [3:0] EVT_BAD_OP = 4'd10;

    localparam logic CTR_FETCH = 1'b0;
    localparam logic CTR_WRITEBACK = 1'b1;

    // Tag word: way w holds its tag in bits 64w+21..64w, valid in 64w+22 and
    // dirty in 64w+23. The set's PLRU bits r0, r1 and r2 sit in bits 24, 25
    // and 26 of way 0. Every other bit is written as zero.
    localparam int TAG_BITS = 22;
    localparam int VALID_BIT = 22;
    localparam int DIRTY_BIT = 23;
    localparam int PLRU_BIT = 24;

    typedef enum logic [3:0] {
        STATE_INVALIDATE,
        STATE_IDLE,
        STATE_TAG_WAIT,
        STATE_COMPARE,
        STATE_DATA_READ,
        STATE_DATA_WAIT,
        STATE_UPDATE,
        STATE_PRESENT,
        STATE_WB_REQUEST,
        STATE_WB_DATA,
        STATE_FETCH,
        STATE_FILL,
        STATE_INSTALL,
        STATE_RELOOKUP
    } state_t;

    state_t state;

    // Request fields
    logic [5:0]          request_set;
    logic [TAG_BITS-1:0] request_tag;
    logic [27:0]         request_page;
    logic [63:0]         line_select;
    logic                op_write;
    logic                op_rekey;

    assign request_set = request_addr[11:6];
    assign request_tag = request_addr[33:12];
    assign request_page = request_addr[33:6];
    assign op_write = request_op == OP_WRITE;
    assign op_rekey = request_op == OP_REKEY;

    always_comb begin
        line_select = '0;
        line_select[request_addr[5:0]] = 1'b1;
    end

    // Tag invalidation after reset
    logic [5:0] invalidate_set;

    always_ff @(posedge clk) begin
        if (reset) begin
            invalidate_set <= '0;
        end else if (state == STATE_INVALIDATE) begin
            invalidate_set <= invalidate_set + 6'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            tags_ready <= 1'b0;
        end else if (state == STATE_INVALIDATE && invalidate_set == 6'd63) begin
            tags_ready <= 1'b1;
        end
    end

    // Tag SRAM
    logic         tag_read;
    logic         tag_write;
    logic [5:0]   tag_address;
    logic [255:0] tag_write_word;
    logic [255:0] tag_read_word;
    logic         bad_op_start;

    assign bad_op_start = (state == STATE_IDLE) & request_start & (request_op == OP_BAD);
    assign tag_read = ((state == STATE_IDLE) & request_start & ~(request_op == OP_BAD))
                    | (state == STATE_RELOOKUP);
    assign tag_write = (state == STATE_INVALIDATE)
                     | (state == STATE_UPDATE)
                     | (state == STATE_INSTALL);
    assign tag_address = (state == STATE_INVALIDATE) ? invalidate_set : request_set;

    mee_sram_tag u_sram_tag (
        .clk          (sram_clk),
        .enable       (tag_read | tag_write),
        .write_enable (tag_write),
        .address      (tag_address),
        .write_data   (tag_write_word),
        .read_data    (tag_read_word)
    );

    // Tag word register
    logic [TAG_BITS-1:0] way_tag [4];
    logic [3:0]          way_valid;
    logic [3:0]          way_dirty;
    logic [2:0]          plru;

    always_ff @(posedge clk) begin
        if (state == STATE_TAG_WAIT) begin
            for (int index = 0; index < 4; index++) begin
                way_tag[index] <= tag_read_word[64*index +: TAG_BITS];
                way_valid[index] <= tag_read_word[64*index + VALID_BIT];
                way_dirty[index] <= tag_read_word[64*index + DIRTY_BIT];
            end
            plru <= tag_read_word[PLRU_BIT +: 3];
        end
    end

    // Compare and victim choice
    logic [3:0] way_hit;
    logic       hit;
    logic [1:0] hit_way;
    logic [1:0] victim_way;

    always_comb begin
        for (int index = 0; index < 4; index++) begin
            way_hit[index] = way_valid[index] & (way_tag[index] == request_tag);
        end
    end

    assign hit = |way_hit;
    assign hit_way = {way_hit[3] | way_hit[2], way_hit[3] | way_hit[1]};

    always_comb begin
        if (!way_valid[0]) begin
            victim_way = 2'd0;
        end else if (!way_valid[1]) begin
            victim_way = 2'd1;
        end else if (!way_valid[2]) begin
            victim_way = 2'd2;
        end else if (!way_valid[3]) begin
            victim_way = 2'd3;
        end else if (!plru[0]) begin
            victim_way = {1'b0, plru[1]};
        end else begin
            victim_way = {1'b1, plru[2]};
        end
    end

    logic [1:0] way;
    logic       hit_found;
    logic       victim_dirty;

    always_ff @(posedge clk) begin
        if (state == STATE_COMPARE) begin
            hit_found <= hit;
            way <= hit ? hit_way : victim_way;
            victim_dirty <= ~hit & way_dirty[victim_way];
        end
    end

    // Miss flags
    always_ff @(posedge clk) begin
        if (request_start) begin
            job_miss <= 1'b0;
        end else if (state == STATE_COMPARE && !hit) begin
            job_miss <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            miss_outstanding <= 1'b0;
        end else if (state == STATE_COMPARE && !hit) begin
            miss_outstanding <= 1'b1;
        end else if (state == STATE_INSTALL) begin
            miss_outstanding <= 1'b0;
        end
    end

    // Data SRAMs, SRAM k holding bits 128k+127..128k of the block at {way, set}
    logic         data_read;
    logic         data_write;
    logic [511:0] data_write_block;
    logic [511:0] data_read_block;
    logic         counter_changed;
    logic         refused;

    assign counter_changed = op_rekey | (op_write & ~refused);
    assign data_read = (state == STATE_DATA_READ) & (hit_found | victim_dirty);
    assign data_write = ((state == STATE_UPDATE) & counter_changed) | (state == STATE_INSTALL);

    for (genvar bank = 0; bank < 4; bank++) begin : g_data_sram
        mee_sram_counter u_sram_counter (
            .clk          (sram_clk),
            .enable       (data_read | data_write),
            .write_enable (data_write),
            .address      ({way, request_set}),
            .write_data   (data_write_block[128*bank +: 128]),
            .read_data    (data_read_block[128*bank +: 128])
        );
    end

    // Minor select and increment on the SRAM output
    logic [6:0] minor_selected;
    logic       refused_next;
    logic [6:0] minor_next;

    always_comb begin
        minor_selected = '0;
        for (int line = 0; line < 64; line++) begin
            minor_selected |= {7{line_select[line]}} & data_read_block[64 + 7*line +: 7];
        end
    end

    assign refused_next = op_write & (&minor_selected);
    assign minor_next = (op_write & ~refused_next) ? minor_selected + 7'd1 : minor_selected;

    // Block register: SRAM output on a lookup or victim read, else the fill
    logic [511:0] block;
    logic         fill_second;
    logic         fill_window;
    logic         ctr_taken;

    // The fill's enable is built from two kept nets, the write-data port's
    // valid and fill bits and the part that comes from registers alone, so
    // that the port's late bits meet the rest in one gate ahead of the
    // enable's fanout to 256 registers. Left to itself, synthesis put the
    // valid bit first in a chain of NAND2, OR3, NOR2 and AND2 ahead of that
    // fanout: 306 ps at SS from the port to these registers with no wire,
    // where the port's budget leaves about 350 ps with the wires.
    (* keep *) logic fill_take;
    (* keep *) logic fill_low_armed;
    (* keep *) logic fill_high_armed;
    assign fill_take = wr_valid & wr_fill;
    assign fill_low_armed = fill_window & ~fill_second;
    assign fill_high_armed = fill_window & fill_second;

    always_ff @(posedge clk) begin
        if (state == STATE_DATA_WAIT) begin
            block <= data_read_block;
        end else if (fill_take && fill_low_armed) begin
            block[255:0] <= wr_data;
        end else if (fill_take && fill_high_armed) begin
            block[511:256] <= wr_data;
        end
    end

    // A fill may start in the cycle after the fetch handshake
    assign fill_window = (state == STATE_FILL) | ((state == STATE_FETCH) & ctr_taken);

    always_ff @(posedge clk) begin
        if (state == STATE_FETCH && !ctr_taken) begin
            fill_second <= 1'b0;
        end else if (fill_window && wr_valid && wr_fill) begin
            fill_second <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (state == STATE_DATA_WAIT) begin
            job_minor <= minor_next;
            refused <= refused_next;
        end
    end

    // Updated block: the new minor in its field, or a rekey's major + 1
    logic [511:0] written_block;

    always_comb begin
        written_block = block;
        for (int line = 0; line < 64; line++) begin
            if (line_select[line]) begin
                written_block[64 + 7*line +: 7] = job_minor;
            end
        end
    end

    always_comb begin
        if (state == STATE_INSTALL) begin
            data_write_block = block;
        end else if (op_rekey) begin
            data_write_block = {448'd0, block[63:0] + 64'd1};
        end else begin
            data_write_block = written_block;
        end
    end

    // Tag word write: PLRU on every hit and install, dirty on a counter change
    logic [2:0]          plru_touched;
    logic [TAG_BITS-1:0] next_tag [4];
    logic [3:0]          next_valid;
    logic [3:0]          next_dirty;

    always_comb begin
        plru_touched = plru;
        if (!way[1]) begin
            plru_touched[0] = 1'b1;
            plru_touched[1] = ~way[0];
        end else begin
            plru_touched[0] = 1'b0;
            plru_touched[2] = ~way[0];
        end
    end

    always_comb begin
        for (int index = 0; index < 4; index++) begin
            next_tag[index] = way_tag[index];
        end
        next_valid = way_valid;
        next_dirty = way_dirty;
        if (state == STATE_INSTALL) begin
            next_tag[way] = request_tag;
            next_valid[way] = 1'b1;
            next_dirty[way] = 1'b0;
        end else if (counter_changed) begin
            next_dirty[way] = 1'b1;
        end
    end

    always_comb begin
        tag_write_word = '0;
        if (state != STATE_INVALIDATE) begin
            for (int index = 0; index < 4; index++) begin
                tag_write_word[64*index +: TAG_BITS] = next_tag[index];
                tag_write_word[64*index + VALID_BIT] = next_valid[index];
                tag_write_word[64*index + DIRTY_BIT] = next_dirty[index];
            end
            tag_write_word[PLRU_BIT +: 3] = plru_touched;
        end
    end

    // Handshakes
    logic job_done;
    logic line_done;
    logic presented;

    assign job_done = ~job_valid | job_ready;
    assign line_done = ~line_valid | line_ready;
    assign presented = (state == STATE_UPDATE) | (state == STATE_PRESENT);
    assign request_done = (presented & job_done & line_done) | bad_op_start;

    always_ff @(posedge clk) begin
        if (reset) begin
            job_valid <= 1'b0;
            line_valid <= 1'b0;
        end else if (state == STATE_DATA_WAIT && hit_found) begin
            job_valid <= ~op_rekey & ~refused_next;
            line_valid <= ~op_rekey;
        end else begin
            job_valid <= job_valid & ~job_ready;
            line_valid <= line_valid & ~line_ready;
        end
    end

    assign job_write = op_write;
    assign job_addr = request_addr;
    assign job_major = block[63:0];

    assign line_kind = refused ? LINE_REFUSED : (op_write ? LINE_WRITE : LINE_READ);
    assign line_id = request_id;
    assign line_addr = request_addr;

    // Counter channel and writeback
    // The handshake is registered at the pin, so ctr_ready reaches only
    // ctr_valid and this flop; the rest of the stage follows a cycle later.
    always_ff @(posedge clk) begin
        if (reset) begin
            ctr_taken <= 1'b0;
        end else begin
            ctr_taken <= ctr_valid & ctr_ready;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            ctr_valid <= 1'b0;
        end else if (state == STATE_DATA_READ && !hit_found && !victim_dirty) begin
            ctr_valid <= 1'b1;
        end else if (state == STATE_DATA_WAIT && !hit_found) begin
            ctr_valid <= 1'b1;
        end else if (state == STATE_WB_DATA && wb_ready) begin
            ctr_valid <= 1'b1;
        end else if (ctr_ready) begin
            ctr_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (state == STATE_DATA_WAIT && !hit_found) begin
            ctr_op <= CTR_WRITEBACK;
            ctr_page <= {way_tag[way], request_set};
        end else if (state == STATE_DATA_READ || state == STATE_WB_DATA) begin
            ctr_op <= CTR_FETCH;
            ctr_page <= request_page;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            wb_valid <= 1'b0;
        end else if (state == STATE_WB_REQUEST && ctr_taken) begin
            wb_valid <= 1'b1;
        end else if (wb_ready) begin
            wb_valid <= 1'b0;
        end
    end

    assign wb_data = block;

    // Events
    always_comb begin
        ctr_evt_valid = 1'b0;
        ctr_evt_code = EVT_REFUSED;
        ctr_evt_addr = request_addr;
        if (bad_op_start) begin
            ctr_evt_valid = 1'b1;
            ctr_evt_code = EVT_BAD_OP;
        end else if (state == STATE_UPDATE && op_rekey) begin
            ctr_evt_valid = 1'b1;
            ctr_evt_code = EVT_REKEY;
        end else if (state == STATE_UPDATE && refused) begin
            ctr_evt_valid = 1'b1;
        end else if (state == STATE_WB_REQUEST && ctr_taken) begin
            ctr_evt_valid = 1'b1;
            ctr_evt_code = EVT_WRITEBACK;
            ctr_evt_addr = {ctr_page, 6'd0};
        end
    end

    // State
    always_ff @(posedge clk) begin
        if (reset) begin
            state <= STATE_INVALIDATE;
        end else begin
            case (state)
                STATE_INVALIDATE: begin
                    if (invalidate_set == 6'd63) begin
                        state <= STATE_IDLE;
                    end
                end
                STATE_IDLE: begin
                    if (tag_read) begin
                        state <= STATE_TAG_WAIT;
                    end
                end
                STATE_TAG_WAIT: begin
                    state <= STATE_COMPARE;
                end
                STATE_COMPARE: begin
                    state <= STATE_DATA_READ;
                end
                STATE_DATA_READ: begin
                    if (data_read) begin
                        state <= STATE_DATA_WAIT;
                    end else begin
                        state <= STATE_FETCH;
                    end
                end
                STATE_DATA_WAIT: begin
                    if (hit_found) begin
                        state <= STATE_UPDATE;
                    end else begin
                        state <= STATE_WB_REQUEST;
                    end
                end
                STATE_UPDATE, STATE_PRESENT: begin
                    if (request_done) begin
                        state <= STATE_IDLE;
                    end else begin
                        state <= STATE_PRESENT;
                    end
                end
                STATE_WB_REQUEST: begin
                    if (ctr_taken) begin
                        state <= STATE_WB_DATA;
                    end
                end
                STATE_WB_DATA: begin
                    if (wb_ready) begin
                        state <= STATE_FETCH;
                    end
                end
                STATE_FETCH: begin
                    if (ctr_taken) begin
                        state <= STATE_FILL;
                    end
                end
                STATE_FILL: begin
                    if (wr_valid && wr_fill && fill_second) begin
                        state <= STATE_INSTALL;
                    end
                end
                STATE_INSTALL: begin
                    state <= STATE_RELOOKUP;
                end
                default: begin
                    // STATE_RELOOKUP
                    state <= STATE_TAG_WAIT;
                end
            endcase
        end
    end

endmodule
