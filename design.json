{
  "top": "bcr",
  "files": [
    "rtl/bcr_sync.sv",
    "rtl/bcr_reset_sync.sv",
    "rtl/bcr_clock_mux.sv",
    "rtl/bcr_clock_gate.sv",
    "rtl/bcr_bank.sv",
    "rtl/bcr_clocks.sv",
    "rtl/bcr_replica.sv",
    "rtl/bcr_adc.sv",
    "rtl/bcr_ec_lane.sv",
    "rtl/bcr_ec.sv",
    "rtl/bcr_timing.sv",
    "rtl/bcr_eq.sv",
    "rtl/bcr_crc16.sv",
    "rtl/bcr_dec8b10b.sv",
    "rtl/bcr_frame_fifo.sv",
    "rtl/bcr_framer.sv",
    "rtl/bcr_reg_port.sv",
    "rtl/bcr_regs.sv",
    "rtl/bcr.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 12.5, "target_ns": 12.5},
    {"port": "clk_reg", "period_ns": 40, "target_ns": 40}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_reg_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "bcr_tb",
    "files": ["tb/bcr_tb_pkg.sv", "tb/bcr_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "plusargs": [
      "+test=workload",
      "+test=impulse",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=latency",
      "+test=ppm",
      "+test=idle",
      "+test=collisions",
      "+test=latency_sweep",
      "+test=tracking",
      "+test=frame_port",
      "+test=front_end"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bcr_model.py",
  "macros": ["sky130_sram_1kbyte_1rw1r_32x256_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/bcr_func.sdc"]},
  "goal": {"figure": "bench_cycles_per_sample", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
