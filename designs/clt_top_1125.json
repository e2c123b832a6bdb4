{
  "top": "clt_top",
  "files": [
    "rtl/clt_pkg.sv",
    "rtl/common/clt_sync.sv",
    "rtl/common/clt_reset_sync.sv",
    "rtl/common/clt_clock_gate.sv",
    "rtl/common/clt_revision_bit.sv",
    "rtl/common/clt_sram_256x128.sv",
    "rtl/front/clt_front_hash.sv",
    "rtl/front/clt_front.sv",
    "rtl/way/clt_secded_decode.sv",
    "rtl/way/clt_way.sv",
    "rtl/top/clt_apb_regs.sv",
    "rtl/top/clt_cmd_fifo.sv",
    "rtl/top/clt_core_bridge.sv",
    "rtl/top/clt_core_reset.sv",
    "rtl/top/clt_counters.sv",
    "rtl/top/clt_ecc_encode.sv",
    "rtl/top/clt_inject_stage.sv",
    "rtl/top/clt_merge.sv",
    "rtl/top/clt_monitor_if.sv",
    "rtl/top/clt_request_reg.sv",
    "rtl/top/clt_result_fifo.sv",
    "rtl/top/clt_stash.sv",
    "rtl/top/clt_update_engine.sv",
    "rtl/top/clt_way_result_reg.sv",
    "rtl/top/clt_top.sv",
    "rtl/procmon.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.888,
      "target_ns": 0.888
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "clt_tb",
    "files": [
      "model/cells/TIEHIx1_ASAP7_75t_R.sv",
      "model/cells/TIELOx1_ASAP7_75t_R.sv",
      "tb/procmon_stim_pkg.sv",
      "model/clt_model_pkg.sv",
      "tb/clt_tb_if.sv",
      "tb/clt_bench_pkg.sv",
      "tb/clt_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=backpressure +seed=1",
      "+test=commands,bucket_collisions +seed=1",
      "+test=stash +seed=1",
      "+test=ecc,inject_window +seed=1",
      "+test=parse +seed=1",
      "+test=core_reset,ready_update +seed=1",
      "+test=apb,ready_apb +seed=1",
      "+test=power_up,resets +seed=1 +verilator+rand+reset+2 +verilator+seed+7",
      "+test=counter_reset +seed=1",
      "+test=review +seed=1",
      "+test=inject_reset,inject_both_resets,counter_clear,clear_events,clear_core_reset,clear_apb_reset +seed=1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/clt_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "procmon",
    "clt_way",
    "clt_front"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/clt_top/settings.tcl",
    "sdc": [
      "constraints/clt_top/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookups_per_clock",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
