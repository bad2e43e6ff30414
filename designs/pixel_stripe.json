{
  "top": "pixel_stripe",
  "files": [
    "rtl/trig_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sample_input.sv",
    "rtl/config_input.sv",
    "rtl/slot_pointer.sv",
    "rtl/lane_history.sv",
    "rtl/lane_boxcar.sv",
    "rtl/rate_loop.sv",
    "rtl/hit_vector.sv",
    "rtl/pixel_stripe.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 13.333, "target_ns": 13.333}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "trig_tb",
    "files": [
      "rtl/sync_cell.sv",
      "rtl/reset_sync.sv",
      "rtl/reg_port.sv",
      "rtl/reg_bank.sv",
      "rtl/ring_sram.sv",
      "rtl/stripe_buffer.sv",
      "rtl/track_matcher.sv",
      "rtl/match_select.sv",
      "rtl/read_pair.sv",
      "rtl/trigger_control.sv",
      "rtl/readout_stream.sv",
      "rtl/timebase.sv",
      "rtl/trig_top.sv",
      "model/sky130_sram_2kbyte_1rw1r_32x512_8.v",
      "model/trig_model.sv",
      "tb/trig_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_stripe0",
    "plusargs": ["+test=workload", "+test=classes", "+test=window", "+test=readout", "+test=registers", "+test=core_reset", "+test=port_reset", "+test=both_resets", "+test=invalid", "+test=rate", "+test=sweep", "+test=rate_reset"]
  },
  "spec": "doc/interface.rst",
  "model": "model/trig_model.sv",
  "macros": [],
  "platform": "sky130hd",
  "flow": {"config": "flow/pixel_stripe/config.mk", "sdc": ["constraints/pixel_stripe_func.sdc"]},
  "goal": {"figure": "bench_frame_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
