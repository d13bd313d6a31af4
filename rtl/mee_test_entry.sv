// Clears the secrets before test mode takes effect.
// When test_mode rises, the core reset is held for 256 clk cycles, and only then
// does the internal test mode rise. That is long enough for each channel to
// write zeros into every entry of its pad SRAMs. The counter runs on the raw
// clock and is kept clear by a synchronizer of test_mode, so it restarts on
// every entry.
// When test_mode falls, the internal test mode falls at once.
module mee_test_entry (
    input  logic clk,
    input  logic test_mode,
    output logic reset_hold,
    output logic test_mode_internal
);

    logic       entry_reset;
    logic [8:0] count;
    logic       cleared;

    mee_reset_sync u_entry_sync (
        .clk       (clk),
        .rst_n     (test_mode),
        .test_mode (1'b0),
        .reset     (entry_reset)
    );

    always_ff @(posedge clk) begin
        if (entry_reset) begin
            count <= '0;
        end else if (!cleared) begin
            count <= count + 9'd1;
        end
    end

    assign cleared = count[8];
    assign test_mode_internal = cleared & ~entry_reset;
    assign reset_hold = test_mode & ~test_mode_internal;

endmodule
