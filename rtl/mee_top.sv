// Top level: eight channel partitions in a row and the logic that they share
module mee_top (
    // request
    input  logic [7:0]    req_valid,
    output logic [7:0]    req_ready,
    input  logic [15:0]   req_op,
    input  logic [271:0]  req_addr,
    input  logic [47:0]   req_id,

    // counter channel
    output logic [7:0]    ctr_valid,
    input  logic [7:0]    ctr_ready,
    output logic [7:0]    ctr_op,
    output logic [223:0]  ctr_page,

    // read data in
    input  logic [7:0]    rd_valid,
    input  logic [47:0]   rd_id,
    input  logic [2559:0] rd_data,

    // plaintext out
    output logic [7:0]    pt_valid,
    output logic [47:0]   pt_id,
    output logic [15:0]   pt_status,
    output logic [2047:0] pt_data,

    // write data in
    input  logic [7:0]    wr_valid,
    output logic [7:0]    wr_ready,
    input  logic [7:0]    wr_fill,
    input  logic [7:0]    wr_poison,
    input  logic [2047:0] wr_data,

    // ciphertext out
    output logic [7:0]    ct_valid,
    output logic [47:0]   ct_id,
    output logic [15:0]   ct_status,
    output logic [2559:0] ct_data,

    // clocks, resets and test
    input  logic          clk,
    input  logic          ring_clk,
    input  logic          test_clk,
    input  logic          rst_n,
    input  logic          ring_rst_n,
    input  logic          test_mode,
    input  logic          scan_en,
    input  logic          shift_run,
    input  logic [131:0]  scan_in,
    output logic [131:0]  scan_out,

    // host side of the register ring
    input  logic          ring_in_valid,
    input  logic [7:0]    ring_in_data,
    output logic          ring_out_valid,
    output logic [7:0]    ring_out_data
);

    localparam int CHANNELS = 8;

    // Test entry and shift phases
    logic       test_mode_internal;
    logic       reset_hold;
    logic       scan_shift;
    logic [3:0] shift_clk;

    mee_test_entry u_test_entry (
        .clk                (clk),
        .test_mode          (test_mode),
        .reset_hold         (reset_hold),
        .test_mode_internal (test_mode_internal)
    );

    assign scan_shift = scan_en & test_mode_internal;

    mee_shift_phase_gen u_shift_phase_gen (
        .test_clk  (test_clk),
        .test_mode (test_mode_internal),
        .scan_en   (scan_shift),
        .shift_run (shift_run),
        .shift_clk (shift_clk)
    );

    // Phase-group clocks
    logic [3:0] clk_group;
    logic       ring_clk_group;

    for (genvar group = 0; group < 4; group++) begin : g_clock_group
        mee_clock_mux u_clock_mux (
            .select_shift (scan_shift),
            .clk_func     (clk),
            .clk_shift    (shift_clk[group]),
            .clk_out      (clk_group[group])
        );
    end

    mee_clock_mux u_ring_clock_mux (
        .select_shift (scan_shift),
        .clk_func     (ring_clk),
        .clk_shift    (shift_clk[0]),
        .clk_out      (ring_clk_group)
    );

    // Reset synchronizers
    // The ring head leaves reset through two more stages, in the same ring_clk
    // edge as the channels' nodes behind their own synchronizers, so that early
    // bytes are ignored by every node alike. The ring reset is also taken into
    // the core domain, where the head's handshake follows the ring side while
    // the ring is in reset.
    logic core_rst_n;
    logic core_reset;
    logic ring_reset;
    logic ring_head_reset;
    logic ring_reset_core;
    logic channel_ring_rst_n;

    assign core_rst_n = rst_n & ~reset_hold;

    mee_reset_sync u_core_reset_sync (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .test_mode (test_mode_internal),
        .reset     (core_reset)
    );

    // The channels' ring reset leaves this synchronizer as a plain ring_clk
    // register, with no test-mode term from the core domain on its way, because
    // the channels and the head hold their own synchronizers released in test mode.
    mee_reset_sync u_ring_reset_sync (
        .clk       (ring_clk),
        .rst_n     (ring_rst_n),
        .test_mode (1'b0),
        .reset     (ring_reset)
    );

    assign channel_ring_rst_n = ~ring_reset;

    mee_reset_sync u_ring_head_reset_sync (
        .clk       (ring_clk),
        .rst_n     (channel_ring_rst_n),
        .test_mode (test_mode_internal),
        .reset     (ring_head_reset)
    );

    mee_reset_sync u_ring_reset_core_sync (
        .clk       (clk),
        .rst_n     (ring_rst_n),
        .test_mode (test_mode_internal),
        .reset     (ring_reset_core)
    );

    // Register bus and read sources
    logic         reg_write;
    logic [7:0]   reg_address;
    logic [31:0]  reg_write_data;
    logic         keys_valid;
    logic         load_busy;
    logic [31:0]  event_head;
    logic [31:0]  event_head_address;
    logic [255:0] counter_read_data;

    // Ring, with the top's node first and channel 7 last
    logic [CHANNELS:0] ring_link_valid;
    logic [7:0]        ring_link_data [CHANNELS+1];

    mee_ring_head u_ring_head (
        .ring_clk           (ring_clk_group),
        .ring_reset         (ring_head_reset),
        .clk                (clk_group[3]),
        .core_reset         (core_reset),
        .ring_reset_core    (ring_reset_core),
        .ring_in_valid      (ring_in_valid),
        .ring_in_data       (ring_in_data),
        .ring_out_valid     (ring_link_valid[0]),
        .ring_out_data      (ring_link_data[0]),
        .reg_write          (reg_write),
        .reg_address        (reg_address),
        .reg_write_data     (reg_write_data),
        .keys_valid         (keys_valid),
        .load_busy          (load_busy),
        .event_head         (event_head),
        .event_head_address (event_head_address),
        .counter_read_data  (counter_read_data)
    );

    assign ring_out_valid = ring_link_valid[CHANNELS];
    assign ring_out_data = ring_link_data[CHANNELS];

    // Key bus and events
    // The end channels are 1.2 mm from the key unit, so the key bus is
    // registered twice on its way out, at a stage for each half of the row
    // and again at each channel's pins, and the idle answers twice on their
    // way back, ANDed as they come. Each channel's events are registered once
    // on their way to the centre.
    localparam int GROUPS = 2;
    localparam int GROUP_SIZE = CHANNELS / GROUPS;
    // rk_hold to the answer: group and channel stage, the channel's own idle
    // register, channel and group stage again, and the key unit's input register
    localparam int IDLE_LATENCY = 6;

    logic                rk_valid;
    logic [5:0]          rk_addr;
    logic [31:0]         rk_data;
    logic                rk_hold;
    logic                rk_idle_all;

    logic [GROUPS-1:0]   group_rst_n;
    logic [GROUPS-1:0]   group_valid;
    logic [5:0]          group_addr [GROUPS];
    logic [31:0]         group_data [GROUPS];
    logic [GROUPS-1:0]   group_hold;
    logic [GROUPS-1:0]   group_idle;

    logic [CHANNELS-1:0] channel_rst_n;
    logic [CHANNELS-1:0] channel_valid;
    logic [5:0]          channel_addr [CHANNELS];
    logic [31:0]         channel_data [CHANNELS];
    logic [CHANNELS-1:0] channel_hold;
    logic [CHANNELS-1:0] channel_idle;
    logic [CHANNELS-1:0] rk_idle;

    assign rk_idle_all = &group_idle;

    mee_key_unit #(
        .IDLE_LATENCY (IDLE_LATENCY)
    ) u_key_unit (
        .clk            (clk_group[3]),
        .reset          (core_reset),
        .reg_write      (reg_write),
        .reg_address    (reg_address),
        .reg_write_data (reg_write_data),
        .keys_valid     (keys_valid),
        .load_busy      (load_busy),
        .rk_valid       (rk_valid),
        .rk_addr        (rk_addr),
        .rk_data        (rk_data),
        .rk_hold        (rk_hold),
        .rk_idle_all    (rk_idle_all)
    );

    // Each stage is reset from a reset stage next to it, so that no reset
    // path crosses more than one stage's distance in a cycle.
    for (genvar group = 0; group < GROUPS; group++) begin : g_group_stage
        mee_reset_stage u_reset_stage (
            .clk       (clk),
            .rst_n_in  (~core_reset),
            .rst_n_out (group_rst_n[group])
        );

        mee_key_bus_stage #(
            .CHANNELS (GROUP_SIZE)
        ) u_key_bus_stage (
            .clk          (clk_group[group]),
            .reset        (~group_rst_n[group]),
            .rk_valid_in  (rk_valid),
            .rk_addr_in   (rk_addr),
            .rk_data_in   (rk_data),
            .rk_hold_in   (rk_hold),
            .rk_valid_out (group_valid[group]),
            .rk_addr_out  (group_addr[group]),
            .rk_data_out  (group_data[group]),
            .rk_hold_out  (group_hold[group]),
            .rk_idle_in   (channel_idle[GROUP_SIZE * group +: GROUP_SIZE]),
            .rk_idle_out  (group_idle[group])
        );
    end

    // The channel's core reset comes from its own reset stage, which leaves it
    // two clk edges after the top's.
    for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_channel_stage
        mee_reset_stage u_reset_stage (
            .clk       (clk),
            .rst_n_in  (group_rst_n[channel / GROUP_SIZE]),
            .rst_n_out (channel_rst_n[channel])
        );

        mee_key_bus_stage #(
            .CHANNELS (1)
        ) u_key_bus_stage (
            .clk          (clk_group[channel % 4]),
            .reset        (~channel_rst_n[channel]),
            .rk_valid_in  (group_valid[channel / GROUP_SIZE]),
            .rk_addr_in   (group_addr[channel / GROUP_SIZE]),
            .rk_data_in   (group_data[channel / GROUP_SIZE]),
            .rk_hold_in   (group_hold[channel / GROUP_SIZE]),
            .rk_valid_out (channel_valid[channel]),
            .rk_addr_out  (channel_addr[channel]),
            .rk_data_out  (channel_data[channel]),
            .rk_hold_out  (channel_hold[channel]),
            .rk_idle_in   (rk_idle[channel]),
            .rk_idle_out  (channel_idle[channel])
        );
    end

    // Events
    logic [CHANNELS-1:0] evt_valid;
    logic [31:0]         evt_code;
    logic [271:0]        evt_addr;
    logic [CHANNELS-1:0] staged_valid;
    logic [31:0]         staged_code;
    logic [271:0]        staged_addr;

    for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_event_stage
        mee_event_stage u_event_stage (
            .clk           (clk_group[channel % 4]),
            .reset         (core_reset),
            .evt_valid_in  (evt_valid[channel]),
            .evt_code_in   (evt_code[4 * channel +: 4]),
            .evt_addr_in   (evt_addr[34 * channel +: 34]),
            .evt_valid_out (staged_valid[channel]),
            .evt_code_out  (staged_code[4 * channel +: 4]),
            .evt_addr_out  (staged_addr[34 * channel +: 34])
        );
    end

    // A second register stage at the die's centre, ahead of the log only: the
    // stages above stand beside their channels, up to 1.4 mm from the log,
    // and the log's capture logic does not fit in the same cycle as that
    // wire (finding R34). Every channel's events reach the log one cycle
    // later alike; the counters keep the first stage.
    logic [CHANNELS-1:0] log_valid;
    logic [31:0]         log_code;
    logic [271:0]        log_addr;

    for (genvar channel = 0; channel < CHANNELS; channel++) begin : u_event_log_stage
        mee_event_stage u_stage (
            .clk           (clk_group[3]),
            .reset         (core_reset),
            .evt_valid_in  (staged_valid[channel]),
            .evt_code_in   (staged_code[4 * channel +: 4]),
            .evt_addr_in   (staged_addr[34 * channel +: 34]),
            .evt_valid_out (log_valid[channel]),
            .evt_code_out  (log_code[4 * channel +: 4]),
            .evt_addr_out  (log_addr[34 * channel +: 34])
        );
    end

    mee_event_log u_event_log (
        .clk_capture        (clk_group[3]),
        .clk                (clk_group[2]),
        .reset              (core_reset),
        .evt_valid          (log_valid),
        .evt_code           (log_code),
        .evt_addr           (log_addr),
        .reg_write          (reg_write),
        .reg_address        (reg_address),
        .event_head         (event_head),
        .event_head_address (event_head_address)
    );

    // Channels 0 to 3 count on group 0 and channels 4 to 7 on group 1.
    for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_counters
        mee_channel_counters u_counters (
            .clk         (clk_group[channel / 4]),
            .reset       (core_reset),
            .evt_valid   (staged_valid[channel]),
            .evt_code    (staged_code[4 * channel +: 4]),
            .reg_write   (reg_write),
            .reg_address (reg_address),
            .read_select (reg_address[2:0]),
            .read_data   (counter_read_data[32 * channel +: 32])
        );
    end

    // Channels
    for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_channel
        mee_channel u_channel (
            .req_valid      (req_valid[channel]),
            .req_ready      (req_ready[channel]),
            .req_op         (req_op[2 * channel +: 2]),
            .req_addr       (req_addr[34 * channel +: 34]),
            .req_id         (req_id[6 * channel +: 6]),
            .ctr_valid      (ctr_valid[channel]),
            .ctr_ready      (ctr_ready[channel]),
            .ctr_op         (ctr_op[channel]),
            .ctr_page       (ctr_page[28 * channel +: 28]),
            .rd_valid       (rd_valid[channel]),
            .rd_id          (rd_id[6 * channel +: 6]),
            .rd_data        (rd_data[320 * channel +: 320]),
            .pt_valid       (pt_valid[channel]),
            .pt_id          (pt_id[6 * channel +: 6]),
            .pt_status      (pt_status[2 * channel +: 2]),
            .pt_data        (pt_data[256 * channel +: 256]),
            .wr_valid       (wr_valid[channel]),
            .wr_ready       (wr_ready[channel]),
            .wr_fill        (wr_fill[channel]),
            .wr_poison      (wr_poison[channel]),
            .wr_data        (wr_data[256 * channel +: 256]),
            .ct_valid       (ct_valid[channel]),
            .ct_id          (ct_id[6 * channel +: 6]),
            .ct_status      (ct_status[2 * channel +: 2]),
            .ct_data        (ct_data[320 * channel +: 320]),
            .clk            (clk),
            .ring_clk       (ring_clk),
            .shift_clk0     (shift_clk[0]),
            .shift_clk1     (shift_clk[1]),
            .shift_clk2     (shift_clk[2]),
            .shift_clk3     (shift_clk[3]),
            .rst_n          (channel_rst_n[channel]),
            .ring_rst_n     (channel_ring_rst_n),
            .test_mode      (test_mode_internal),
            .scan_en        (scan_shift),
            .scan_in        (scan_in[16 * channel +: 16]),
            .scan_out       (scan_out[16 * channel +: 16]),
            .chan_id        (3'(channel)),
            .ring_in_valid  (ring_link_valid[channel]),
            .ring_in_data   (ring_link_data[channel]),
            .ring_out_valid (ring_link_valid[channel + 1]),
            .ring_out_data  (ring_link_data[channel + 1]),
            .rk_valid       (channel_valid[channel]),
            .rk_addr        (channel_addr[channel]),
            .rk_data        (channel_data[channel]),
            .rk_hold        (channel_hold[channel]),
            .rk_idle        (rk_idle[channel]),
            .evt_valid      (evt_valid[channel]),
            .evt_code       (evt_code[4 * channel +: 4]),
            .evt_addr       (evt_addr[34 * channel +: 34])
        );
    end

    // The top's own chains are stitched after placement
    assign scan_out[131:128] = '0;

endmodule
