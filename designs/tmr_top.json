{
  "top": "tmr_top",
  "files": [
    "rtl/tmr_pkg.sv",
    "rtl/tmr_sram_1rw_256x128.sv",
    "rtl/tmr_sram_1rw_256x64.sv",
    "rtl/tmr_sram_2p_128x64.sv",
    "rtl/tmr_clock_gate.sv",
    "rtl/tmr_sync.sv",
    "rtl/tmr_reset_sync.sv",
    "rtl/tmr_mbist.sv",
    "rtl/tmr_sched_node.sv",
    "rtl/tmr_scheduler.sv",
    "rtl/tmr_insert.sv",
    "rtl/tmr_calendar.sv",
    "rtl/tmr_walker.sv",
    "rtl/tmr_slice_ctrl.sv",
    "rtl/tmr_slice.sv",
    "rtl/tmr_time.sv",
    "rtl/tmr_tap.sv",
    "rtl/tmr_ingress.sv",
    "rtl/tmr_config.sv",
    "rtl/tmr_ack.sv",
    "rtl/tmr_merge.sv",
    "rtl/tmr_expiry_fifo.sv",
    "rtl/tmr_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "time_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "tck",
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
      "port": "time_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tmr_tb",
    "files": [
      "model/tmr_model_pkg.sv",
      "tb/tmr_tap_driver.sv",
      "tb/tmr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=idle +sram_quiet_after_ns=10000",
      "+test=partial +seed=2 +then=wrap",
      "+test=resets +seed=3 +verilator+rand+reset+2",
      "+test=time +seed=4 +then=floor",
      "+test=capacity +seed=5",
      "+test=cancel +seed=6",
      "+test=range +seed=7",
      "+test=walk +seed=8",
      "+test=fairness +seed=9 +then=labels",
      "+test=bist_isolated +fault_in=u_slice0.g_leaf[0],u_slice2.g_pool[2] +coupling_in=u_config.u_table +fault_after_ns=6000",
      "+test=bist_fault +sram_fault"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tmr_model_pkg.sv",
  "macros": [
    "tmr_slice",
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/tmr_top/func.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
