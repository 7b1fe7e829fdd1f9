{
  "top": "bcr",
  "files": [
    "build/eco1/src/rtl/bcr_sync.sv",
    "build/eco1/src/rtl/bcr_reset_sync.sv",
    "build/eco1/src/rtl/bcr_clock_mux.sv",
    "build/eco1/src/rtl/bcr_clock_gate.sv",
    "build/eco1/src/rtl/bcr_bank.sv",
    "build/eco1/src/rtl/bcr_clocks.sv",
    "build/eco1/src/rtl/bcr_replica.sv",
    "build/eco1/src/rtl/bcr_adc.sv",
    "build/eco1/src/rtl/bcr_ec_lane.sv",
    "build/eco1/src/rtl/bcr_ec.sv",
    "build/eco1/src/rtl/bcr_timing.sv",
    "build/eco1/src/rtl/bcr_eq.sv",
    "build/eco1/src/rtl/bcr_crc16.sv",
    "build/eco1/src/rtl/bcr_dec8b10b.sv",
    "build/eco1/src/rtl/bcr_frame_fifo.sv",
    "build/eco1/src/rtl/bcr_framer.sv",
    "build/eco1/src/rtl/bcr_reg_port.sv",
    "build/eco1/src/rtl/bcr_regs.sv",
    "build/eco1/src/rtl/bcr.sv"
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
    "files": ["build/eco1/src/tb/bcr_tb_pkg.sv", "build/eco1/src/tb/bcr_tb.sv"],
    "inc": [],
    "defines": {"CASE_DIR": "\"build/eco1/src/tests/cases\""},
    "data": ["build/eco1/src/tests/cases"],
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
  "model": "build/eco1/src/model/bcr_model.py",
  "macros": ["sky130_sram_1kbyte_1rw1r_32x256_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/bcr_func.sdc"]},
  "goal": {"figure": "bench_cycles_per_sample", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
