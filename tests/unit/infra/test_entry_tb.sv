// Test entry: the core reset is held for at least 256 clk cycles after
// test_mode rises, then the internal test mode rises; it falls with test_mode.
`timescale 1ns / 1ps

module test_entry_tb;

    logic clk = 1'b0;
    logic clk_enable = 1'b1;
    logic test_mode = 1'b0;
    logic rst_n = 1'b1;
    logic reset_hold;
    logic test_mode_internal;
    logic core_reset;

    initial forever begin
        #0.5;
        if (clk_enable) clk = ~clk;
        else clk = 1'b0;
    end

    mee_test_entry dut (
        .clk                (clk),
        .test_mode          (test_mode),
        .reset_hold         (reset_hold),
        .test_mode_internal (test_mode_internal)
    );

    // The top's core reset synchronizer
    mee_reset_sync u_core_sync (
        .clk       (clk),
        .rst_n     (rst_n & ~reset_hold),
        .test_mode (test_mode_internal),
        .reset     (core_reset)
    );

    int  errors = 0;
    int  checks = 0;
    int  reset_cycles;
    int  hold_cycles;

    task automatic fail(string message);
        errors++;
        $display("%0t ERROR %s", $realtime, message);
    endtask

    // Counts the core-reset cycles seen before the internal test mode rises
    always @(posedge clk) begin
        if (test_mode && !test_mode_internal) begin
            hold_cycles++;
            if (core_reset) reset_cycles++;
        end
    end

    task automatic enter(int min_cycles, int max_cycles);
        reset_cycles = 0;
        hold_cycles = 0;
        #($urandom_range(999, 0) / 1000.0);
        test_mode = 1'b1;
        #0.001;
        checks++;
        if (!reset_hold || test_mode_internal) begin
            fail("test_mode does not hold the reset at once");
        end
        wait (test_mode_internal === 1'b1);
        checks++;
        if (reset_cycles < 256) begin
            fail($sformatf("core reset held for %0d cycles", reset_cycles));
        end
        if (hold_cycles < min_cycles || hold_cycles > max_cycles) begin
            fail($sformatf("internal test mode after %0d cycles", hold_cycles));
        end
        #0.001;
        if (reset_hold || core_reset) begin
            fail("reset still held in test mode");
        end
    endtask

    task automatic leave();
        #($urandom_range(999, 0) / 1000.0);
        test_mode = 1'b0;
        #0.001;
        checks++;
        if (test_mode_internal || reset_hold) begin
            fail("internal test mode does not fall with test_mode");
        end
    endtask

    initial begin
        // Power-up in functional mode with a reset
        rst_n = 1'b0;
        repeat (4) @(posedge clk);
        rst_n = 1'b1;
        repeat (10) @(posedge clk);
        checks++;
        if (test_mode_internal || reset_hold || core_reset) begin
            fail("test controls active in functional mode");
        end

        // Entries and exits at random offsets, with capture cycles between
        repeat (20) begin
            enter(256, 264);
            repeat ($urandom_range(50, 1)) @(posedge clk);
            leave();
            repeat ($urandom_range(10, 1)) @(posedge clk);
        end

        // A test_mode pulse shorter than the clear never reaches test mode
        repeat (10) begin
            test_mode = 1'b1;
            repeat ($urandom_range(250, 1)) begin
                @(posedge clk);
                checks++;
                if (test_mode_internal) fail("short test_mode pulse reached test mode");
            end
            test_mode = 1'b0;
            repeat (3) @(posedge clk);
        end

        // Clock stopped across an exit and a new entry: the clear restarts
        enter(256, 264);
        clk_enable = 1'b0;
        #20.0;
        leave();
        #20.0;
        test_mode = 1'b1;
        #20.0;
        checks++;
        if (test_mode_internal) fail("test mode without a clear");
        clk_enable = 1'b1;
        reset_cycles = 0;
        hold_cycles = 0;
        wait (test_mode_internal === 1'b1);
        if (reset_cycles < 256) fail($sformatf("core reset held for %0d cycles", reset_cycles));
        leave();

        $display("test_entry_tb: %0d checks", checks);
        if (errors == 0) begin
            $display("PASS");
        end else begin
            $display("FAIL: %0d errors", errors);
        end
        $finish;
    end

endmodule
