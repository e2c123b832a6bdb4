{
  "top": "clt_way",
  "files": [
    "rtl/clt_pkg.sv",
    "rtl/common/clt_sync.sv",
    "rtl/common/clt_reset_sync.sv",
    "rtl/common/clt_clock_gate.sv",
    "rtl/common/clt_sram_256x128.sv",
    "rtl/way/clt_secded_decode.sv",
    "rtl/way/clt_way.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.888,
      "target_ns": 0.888
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [],
  "bench": {
    "top": "clt_tb",
    "files": [
      "rtl/common/clt_revision_bit.sv",
      "model/cells/TIEHIx1_ASAP7_75t_R.sv",
      "model/cells/TIELOx1_ASAP7_75t_R.sv",
      "rtl/front/clt_front_hash.sv",
      "rtl/front/clt_front.sv",
      "rtl/common/clt_revision_bit.sv",
      "model/cells/TIEHIx1_ASAP7_75t_R.sv",
      "model/cells/TIELOx1_ASAP7_75t_R.sv",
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
      "rtl/procmon.sv",
      "tb/procmon_stim_pkg.sv",
      "model/clt_model_pkg.sv",
      "tb/clt_tb_if.sv",
      "tb/clt_bench_pkg.sv",
      "tb/clt_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_way0",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=backpressure +seed=1",
      "+test=commands +seed=1",
      "+test=stash +seed=1",
      "+test=ecc +seed=1",
      "+test=parse +seed=1",
      "+test=core_reset,ready_update +seed=1",
      "+test=apb,ready_apb +seed=1",
      "+test=resets +seed=1 +verilator+rand+reset+2 +verilator+seed+7",
      "+test=counter_reset +seed=1",
      "+test=review +seed=1",
      "+test=inject_reset +seed=1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/clt_model_pkg.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/clt_way.tcl",
    "sdc": [
      "constraints/clt_way/func.sdc"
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
