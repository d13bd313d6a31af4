{
  "top": "mee_channel",
  "files": [
    "rtl/mee_channel.sv",
    "rtl/mee_aes_round.sv",
    "rtl/mee_aes_sbox.sv",
    "rtl/mee_clock_mux.sv",
    "rtl/mee_counter_cache.sv",
    "rtl/mee_counter_stage.sv",
    "rtl/mee_datapath.sv",
    "rtl/mee_event_queue.sv",
    "rtl/mee_gf64_mult.sv",
    "rtl/mee_mac_unit.sv",
    "rtl/mee_pad_engine.sv",
    "rtl/mee_pad_fifo.sv",
    "rtl/mee_pad_scheduler.sv",
    "rtl/mee_read_path.sv",
    "rtl/mee_request_intake.sv",
    "rtl/mee_reset_sync.sv",
    "rtl/mee_ring_node.sv",
    "rtl/mee_round_key_file.sv",
    "rtl/mee_sram_counter.sv",
    "rtl/mee_sram_pad.sv",
    "rtl/mee_sram_tag.sv",
    "rtl/mee_sync.sv",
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
      "port": "shift_clk0",
      "period_ns": null,
      "target_ns": 10.0
    },
    {
      "port": "shift_clk1",
      "period_ns": null,
      "target_ns": 10.0
    },
    {
      "port": "shift_clk2",
      "period_ns": null,
      "target_ns": 10.0
    },
    {
      "port": "shift_clk3",
      "period_ns": null,
      "target_ns": 10.0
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
    "top": "mee_channel_tb",
    "files": [
      "tb/mee_tb_pkg.sv",
      "tb/mee_tb_env_pkg.sv",
      "tb/mee_channel_if.sv",
      "tb/mee_ring_if.sv",
      "tb/mee_channel_tb.sv"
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
      "+test=burst +seed=2",
      "+test=miss +seed=3",
      "+test=correct +seed=4",
      "+test=overflow +seed=5",
      "+test=keys +seed=6",
      "+test=hazard +seed=7",
      "+test=reset +seed=8",
      "+test=reset_min +seed=9",
      "+test=ring +seed=10",
      "+test=random +seed=11",
      "+test=write_stream +seed=12"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/mee_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mee_channel.cfg.tcl",
    "sdc": [
      "sdc/mee_channel.func.sdc"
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
