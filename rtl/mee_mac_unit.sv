// Shared GF(2^64) hash unit for the read and write paths.
// Each path streams the eight ciphertext words of a line, and the unit runs
// the Horner step a = (a ^ word) * H on one two-stage multiplier. The loop
// through the multiplier takes two cycles, so the read chain issues in even
// cycles and the write chain in odd ones, and both run at full rate together.
module mee_mac_unit (
    input  logic        clk,
    input  logic        reset,

    // hash key from the round-key bus
    input  logic        rk_valid,
    input  logic [5:0]  rk_addr,
    input  logic [31:0] rk_data,

    // read chain
    input  logic        rmac_valid,
    input  logic        rmac_last,
    input  logic [63:0] rmac_word,
    output logic        rmac_ready,
    output logic        rmac_hash_valid,
    output logic [63:0] rmac_hash,

    // write chain
    input  logic        wmac_valid,
    input  logic        wmac_last,
    input  logic [63:0] wmac_word,
    output logic        wmac_ready,
    output logic        wmac_hash_valid,
    output logic [63:0] wmac_hash
);

    localparam logic [5:0] HASH_LOW_WORD = 6'd44;
    localparam logic [5:0] HASH_HIGH_WORD = 6'd45;

    logic [63:0] hash_key;
    logic        write_turn;
    logic        read_take;
    logic        write_take;
    logic        read_running;
    logic        write_running;
    logic        read_ending;
    logic        write_ending;
    logic [63:0] read_operand;
    logic [63:0] write_operand;
    logic [63:0] operand;
    logic [63:0] product;

    // Hash key
    always_ff @(posedge clk) begin
        if (reset) begin
            hash_key <= '0;
        end else if (rk_valid && rk_addr == HASH_LOW_WORD) begin
            hash_key[31:0] <= rk_data;
        end else if (rk_valid && rk_addr == HASH_HIGH_WORD) begin
            hash_key[63:32] <= rk_data;
        end
    end

    // Issue slots
    always_ff @(posedge clk) begin
        if (reset) begin
            write_turn <= 1'b0;
        end else begin
            write_turn <= ~write_turn;
        end
    end

    assign rmac_ready = ~write_turn;
    assign wmac_ready = write_turn;
    assign read_take = rmac_valid & ~write_turn;
    assign write_take = wmac_valid & write_turn;

    // Chain state
    // A chain that has taken a word other than its last must offer the next
    // word in its very next slot, because the multiplier holds its product for
    // that one slot only.
    always_ff @(posedge clk) begin
        if (reset) begin
            read_running <= 1'b0;
            read_ending <= 1'b0;
        end else if (!write_turn) begin
            read_running <= read_take & ~rmac_last;
            read_ending <= read_take & rmac_last;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            write_running <= 1'b0;
            write_ending <= 1'b0;
        end else if (write_turn) begin
            write_running <= write_take & ~wmac_last;
            write_ending <= write_take & wmac_last;
        end
    end

    // Horner step
    assign read_operand = read_running ? (product ^ rmac_word) : rmac_word;
    assign write_operand = write_running ? (product ^ wmac_word) : wmac_word;

    // The operand is a partial sum that gives H away with the line, so reset
    // loads the write chain's word, which the write path clears in reset.
    always_ff @(posedge clk) begin
        if (read_take) begin
            operand <= read_operand;
        end else if (write_take || reset) begin
            operand <= write_operand;
        end
    end

    mee_gf64_mult u_mult (
        .clk     (clk),
        .operand (operand),
        .key     (hash_key),
        .product (product)
    );

    // Results, two cycles after the last word
    assign rmac_hash_valid = read_ending & ~write_turn;
    assign rmac_hash = product;
    assign wmac_hash_valid = write_ending & write_turn;
    assign wmac_hash = product;

endmodule
