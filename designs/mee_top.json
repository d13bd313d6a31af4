{
  "top": "mee_top",
  "files": [
    "rtl/mee_top.sv",
    "rtl/mee_aes_round.sv",
    "rtl/mee_aes_sbox.sv",
    "rtl/mee_channel.sv",
    "rtl/mee_channel_counters.sv",
    "rtl/mee_clock_gate.sv",
    "rtl/mee_clock_mux.sv",
    "rtl/mee_counter_cache.sv",
    "rtl/mee_counter_stage.sv",
    "rtl/mee_datapath.sv",
    "rtl/mee_event_log.sv",
    "rtl/mee_event_queue.sv",
    "rtl/mee_event_stage.sv",
    "rtl/mee_gf64_mult.sv",
    "rtl/mee_key_bus_stage.sv",
    "rtl/mee_key_expand.sv",
    "rtl/mee_key_unit.sv",
    "rtl/mee_mac_unit.sv",
    "rtl/mee_pad_engine.sv",
    "rtl/mee_pad_fifo.sv",
    "rtl/mee_pad_scheduler.sv",
    "rtl/mee_read_path.sv",
    "rtl/mee_request_intake.sv",
    "rtl/mee_reset_stage.sv",
    "rtl/mee_reset_sync.sv",
    "rtl/mee_ring_head.sv",
    "rtl/mee_ring_node.sv",
    "rtl/mee_round_key_file.sv",
    "rtl/mee_shift_phase_gen.sv",
    "rtl/mee_sram_counter.sv",
    "rtl/mee_sram_pad.sv",
    "rtl/mee_sram_tag.sv",
    "rtl/mee_sync.sv",
    "rtl/mee_test_entry.sv",
    "rtl/mee_write_path.sv",
    "sram/fakeram7_64x256.sv",
    "sram/fakeram_256x128.sv",
    "sram/fakeregfile_128x64.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "test_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mee_top_tb",
    "files": [
      "tb/mee_tb_pkg.sv",
      "tb/mee_tb_env_pkg.sv",
      "tb/mee_channel_if.sv",
      "tb/mee_ring_if.sv",
      "tb/mee_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/aes_vectors.hex",
      "tests/cases/rk_words.hex",
      "tests/cases/line_vectors.hex"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=keys +seed=2",
      "+test=events +seed=3",
      "+test=channels +seed=4",
      "+test=reset +seed=5",
      "+test=test_mode +seed=6",
      "+test=registers +seed=7",
      "+test=scan_pause +seed=8",
      "+test=clock_stop +seed=9",
      "+test=log_pop +seed=10",
      "+test=ring_reset_stop +seed=11",
      "+test=entry_wipe +seed=12"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/mee_model.py",
  "macros": [
    "mee_channel",
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mee_top.cfg.tcl",
    "sdc": [
      "sdc/mee_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A Survey on the Secure Non-Volatile Memory Technology"
    ]
  }
}
