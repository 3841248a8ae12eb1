{
  "top": "tsavorite_rge",
  "files": [
    "rtl/rge_pkg.sv",
    "rtl/rge_sync.sv",
    "rtl/rge_async_fifo.sv",
    "rtl/rge_multiplier.sv",
    "rtl/rge_sine_table.sv",
    "rtl/rge_channel.sv",
    "rtl/rge_clock_gate.sv",
    "rtl/rge_reset_sync.sv",
    "rtl/rge_clock_monitor.sv",
    "rtl/rge_clock_mux.sv",
    "rtl/rge_restart_seq.sv",
    "rtl/rge_clock_reset.sv",
    "rtl/rge_core_regs.sv",
    "rtl/rge_epoch_time.sv",
    "rtl/rge_pkt_egress.sv",
    "rtl/rge_pkt_ingress.sv",
    "rtl/rge_range_resolve.sv",
    "rtl/rge_record_build.sv",
    "rtl/rge_reset_cmd.sv",
    "rtl/rge_regs.sv",
    "rtl/rge_ring_node.sv",
    "rtl/rge_sample_dispatch.sv",
    "rtl/rge_sram_hist256.sv",
    "rtl/rge_sram_hist512.sv",
    "rtl/rge_track_loop.sv",
    "rtl/tsavorite_rge.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "clk_pkt",
      "period_ns": 16,
      "target_ns": 16
    },
    {
      "port": "clk_ts",
      "period_ns": 25,
      "target_ns": 25
    },
    {
      "port": "clk_ring",
      "period_ns": 40,
      "target_ns": 40
    },
    {
      "port": "scan_clk",
      "period_ns": 50,
      "target_ns": 50
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "tsavorite_rge_tb",
    "files": [
      "tb/rge_tb_pkg.sv",
      "tb/rge_tb_clock.sv",
      "tb/rge_tb_station.sv",
      "tb/rge_tb_ring.sv",
      "tb/rge_tb_source.sv",
      "tb/rge_tb_sink.sv",
      "tb/tsavorite_rge_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=workload +seed=2 +burst=2",
      "+test=workload +seed=3 +burst=2 +size=3",
      "+test=ring +seed=1",
      "+test=stop_restart +seed=1",
      "+test=stop_restart +seed=2",
      "+test=stop_restart +seed=3",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=disable_midtraffic +seed=1",
      "+test=malformed +seed=1",
      "+test=link_cases +seed=1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/rge_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/tsavorite_rge_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
