{
  "top": "csm_tile",
  "files": [
    "rtl/csm_tile.v",
    "rtl/csm_tile_pixel.v",
    "rtl/csm_tile_decision.v",
    "rtl/csm_tile_lane.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "csm_strip_tb",
    "files": [
      "rtl/csm_strip.v",
      "rtl/csm_clock_gen.v",
      "rtl/csm_clock_gate.v",
      "rtl/csm_clock_mux.v",
      "rtl/csm_pll.v",
      "rtl/csm_reset_gen.v",
      "rtl/csm_reset_sync.v",
      "rtl/csm_registers.v",
      "rtl/csm_settings.v",
      "rtl/csm_frame_control.v",
      "rtl/csm_event_queue.v",
      "rtl/csm_counter.v",
      "rtl/csm_bank.v",
      "rtl/csm_sram.v",
      "rtl/csm_drop_counters.v",
      "rtl/csm_readout.v",
      "tb/csm_model.sv",
      "tb/csm_strip_tb.sv"
    ],
    "inc": [
      "rtl"
    ],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_tile0",
    "plusargs": [
      "+period_ns=50 +test=workload +seed=1",
      "+period_ns=50 +test=formation +seed=2",
      "+period_ns=50 +test=settings,mask +seed=3",
      "+period_ns=50 +test=readystall +seed=5",
      "+period_ns=50 +test=queue +seed=6",
      "+period_ns=50 +test=corereset,maskreset +seed=8",
      "+period_ns=50 +test=minreset +seed=10"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/csm_model.sv",
  "macros": [],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/csm_tile/config.mk",
    "sdc": [
      "constraints/csm_tile.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
