// The top bench's test entry, seen from inside the design
`timescale 1ns / 1ps

module entry_wipe_tb;

    localparam int CHANNELS = 8;

    mee_top_tb bench ();

    int places = 0;
    int held = 0;
    int left = 0;
    bit entered = 0;
    bit judged = 0;

    // Before entry a place only counts towards the scenario. Once the internal
    // test mode is up it must be zero.
    function automatic void look(string name, logic [511:0] value);
        if (!entered) begin
            places++;
            if (value != '0) begin
                held++;
            end
        end else if (value !== '0) begin
            left++;
            if (left <= 40) begin
                $display("%0t ERROR %s holds %h in test mode", $realtime, name, value);
            end
        end
    endfunction

    task automatic sweep_top();
        look("key unit data_key", 512'(bench.dut.u_key_unit.data_key));
        look("key unit hash_key", 512'(bench.dut.u_key_unit.hash_key));
        look("key unit schedule_key", 512'(bench.dut.u_key_unit.schedule_key));
        look("key unit rk_data", 512'(bench.dut.u_key_unit.rk_data));
        look("ring head packet_data", 512'(bench.dut.u_ring_head.packet_data));
        look("ring head write_data", 512'(bench.dut.u_ring_head.write_data));
        look("ring head reg_write_data", 512'(bench.dut.u_ring_head.reg_write_data));
    endtask

    for (genvar g = 0; g < 2; g++) begin : g_group
        task automatic sweep();
            look($sformatf("key bus group stage %0d rk_data_out", g), 512'(bench.dut.g_group_stage[g].u_key_bus_stage.rk_data_out));
        endtask
    end

    for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
        task automatic sweep();
            string where = $sformatf("channel %0d", c);

            look({where, " key bus stage rk_data_out"}, 512'(bench.dut.g_channel_stage[c].u_key_bus_stage.rk_data_out));

            // Write path
            for (int s = 0; s < 4; s++) begin
                look($sformatf("%s write buffer slot %0d", where, s), bench.dut.g_channel[c].u_channel.u_datapath.u_write_path.buffer_data[s]);
            end
            look({where, " write path beat_data"}, 512'(bench.dut.g_channel[c].u_channel.u_datapath.u_write_path.beat_data));
            look({where, " write path stored_mac"}, 512'(bench.dut.g_channel[c].u_channel.u_datapath.u_write_path.stored_mac));
            look({where, " write path wmac_word"}, 512'(bench.dut.g_channel[c].u_channel.u_datapath.u_write_path.wmac_word));

            // Read path
            look({where, " read path check"}, 512'(bench.dut.g_channel[c].u_channel.u_datapath.u_read_path.check));
            look({where, " read path pt_data"}, 512'(bench.dut.g_channel[c].u_channel.u_datapath.u_read_path.pt_data));

            // MAC unit
            look({where, " MAC hash_key"}, 512'(bench.dut.g_channel[c].u_channel.u_datapath.u_mac_unit.hash_key));
            look({where, " MAC operand"}, 512'(bench.dut.g_channel[c].u_channel.u_datapath.u_mac_unit.operand));
            look({where, " MAC partial_q"}, 512'(bench.dut.g_channel[c].u_channel.u_datapath.u_mac_unit.u_mult.partial_q));

            // Pad engine
            for (int r = 0; r < 11; r++) begin
                look($sformatf("%s round key %0d", where, r), 512'(bench.dut.g_channel[c].u_channel.u_pad_engine.u_round_key_file.round_keys[r]));
            end
            for (int u = 0; u < 2; u++) begin
                look($sformatf("%s park_state %0d", where, u), 512'(bench.dut.g_channel[c].u_channel.u_pad_engine.park_state[u]));
                look($sformatf("%s data_pad %0d", where, u), 512'(bench.dut.g_channel[c].u_channel.u_pad_engine.data_pad[u]));
            end
            look({where, " AES state 0"}, 512'(bench.dut.g_channel[c].u_channel.u_pad_engine.g_unit[0].u_round.state));
            look({where, " AES state 1"}, 512'(bench.dut.g_channel[c].u_channel.u_pad_engine.g_unit[1].u_round.state));

            // Pad FIFO: staging registers, both SRAMs and their output registers
            for (int p = 0; p < 2; p++) begin
                for (int j = 0; j < 5; j++) begin
                    look($sformatf("%s staged %0d %0d", where, p, j), 512'(bench.dut.g_channel[c].u_channel.u_pad_engine.u_pad_fifo.staged[p][j]));
                end
            end
            for (int e = 0; e < 128; e++) begin
                look($sformatf("%s pad SRAM 0 entry %0d", where, e), 512'(bench.dut.g_channel[c].u_channel.u_pad_engine.u_pad_fifo.g_sram[0].u_sram_pad.u_sram.memory[e]));
                look($sformatf("%s pad SRAM 1 entry %0d", where, e), 512'(bench.dut.g_channel[c].u_channel.u_pad_engine.u_pad_fifo.g_sram[1].u_sram_pad.u_sram.memory[e]));
            end
            look({where, " pad SRAM 0 output"}, 512'(bench.dut.g_channel[c].u_channel.u_pad_engine.u_pad_fifo.g_sram[0].u_sram_pad.u_sram.rdata_out));
            look({where, " pad SRAM 1 output"}, 512'(bench.dut.g_channel[c].u_channel.u_pad_engine.u_pad_fifo.g_sram[1].u_sram_pad.u_sram.rdata_out));
        endtask
    end

    task automatic sweep_all();
        sweep_top();
        g_group[0].sweep();
        g_group[1].sweep();
        g_channel[0].sweep();
        g_channel[1].sweep();
        g_channel[2].sweep();
        g_channel[3].sweep();
        g_channel[4].sweep();
        g_channel[5].sweep();
        g_channel[6].sweep();
        g_channel[7].sweep();
    endtask

    // Only the first entry of a run is judged
    initial begin
        @(posedge bench.test_mode);
        sweep_all();
        @(posedge bench.dut.test_mode_internal);
        #0.1;
        entered = 1;
        sweep_all();
        judged = 1;
    end

    final begin
        $display("entry_wipe: %0d places, %0d held a value as test_mode rose, %0d not zero in test mode", places, held, left);
        if (judged && left == 0) begin
            $display("ENTRY WIPE PASS");
        end else begin
            $display("ENTRY WIPE FAIL");
        end
    end

endmodule
