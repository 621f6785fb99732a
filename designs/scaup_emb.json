{
  "top": "scaup_emb",
  "files": [
    "rtl/common/emb_pkg.sv",
    "rtl/common/emb_clock_gate.sv",
    "rtl/common/emb_ram_256x128.sv",
    "rtl/common/emb_ram_256x32.sv",
    "rtl/common/emb_sync.sv",
    "rtl/slice/emb_bist_collar.sv",
    "rtl/slice/emb_bucket.sv",
    "rtl/slice/emb_cache.sv",
    "rtl/slice/emb_fill.sv",
    "rtl/slice/emb_fp32_add.sv",
    "rtl/slice/emb_hash.sv",
    "rtl/slice/emb_lookup_in.sv",
    "rtl/slice/emb_miss_queue.sv",
    "rtl/slice/emb_pool.sv",
    "rtl/slice/emb_pooled_out.sv",
    "rtl/slice/emb_release.sv",
    "rtl/slice/emb_row_buffer.sv",
    "rtl/slice/emb_slice.sv",
    "rtl/slice/emb_slice_regs.sv",
    "rtl/slice/emb_slot_table.sv",
    "rtl/slice/emb_waiter.sv",
    "rtl/slice/emb_xbar_source.sv",
    "rtl/top/emb_bist_controller.sv",
    "rtl/top/emb_cfg_decoder.sv",
    "rtl/top/emb_hub.sv",
    "rtl/top/emb_lookup_port.sv",
    "rtl/top/emb_pooled_port.sv",
    "rtl/top/emb_request_arbiter.sv",
    "rtl/top/emb_reset_ctrl.sv",
    "rtl/top/emb_row_distributor.sv",
    "rtl/top/emb_sync_clear.sv",
    "rtl/top/emb_tap.sv",
    "rtl/top/emb_tap_bist_sync.sv",
    "rtl/top/emb_west_port.sv",
    "rtl/top/scaup_emb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "tck",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "scaup_emb_tb",
    "files": [
      "tb/emb_tb_pkg.sv",
      "tb/models/fakeram_256x128.sv",
      "tb/models/fakeram7_256x32.sv",
      "tb/emb_engine_model.sv",
      "tb/emb_tap_driver.sv",
      "tb/scaup_emb_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases/pool_fixed_order.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=core_reset",
      "+test=tap_reset",
      "+test=bist +bist_fault=g_slice[5].u_slice.u_bank1_ram",
      "+test=bist_busy",
      "+test=config",
      "+test=credits",
      "+test=directed",
      "+test=random +seed=1",
      "+test=bist_crossing +bist_fault=g_slice[2].u_slice.u_waiter_ram",
      "+test=power_up +verilator+rand+reset+2 +verilator+seed+3"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/emb_ref.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "emb_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/scaup_emb/config.mk",
    "sdc": [
      "constraints/scaup_emb/func.sdc"
    ]
  },
  "goal": {
    "figure": "pool_rate_ratio",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
