{
  "top": "teak_ct",
  "files": [
    "rtl/teak_clock_gate.sv",
    "rtl/teak_clock_mux.sv",
    "rtl/teak_sync.sv",
    "rtl/teak_clocks.sv",
    "rtl/teak_ingress.sv",
    "rtl/teak_splitter.sv",
    "rtl/teak_link_tx.sv",
    "rtl/teak_link_rx.sv",
    "rtl/teak_bank_writer.sv",
    "rtl/teak_sram_512x32.sv",
    "rtl/teak_credit_deadline.sv",
    "rtl/teak_scheduler.sv",
    "rtl/teak_packer.sv",
    "rtl/teak_config.sv",
    "rtl/teak_idle.sv",
    "rtl/teak_ct.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_root", "period_ns": 13.333, "target_ns": 13.333},
    {"port": "scan_clk", "period_ns": null, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "teak_ct_tb",
    "files": ["tb/teak_tb_pkg.sv", "tb/teak_link_model.sv", "tb/teak_bf_monitor.sv",
              "tb/teak_ct_tb.sv"],
    "inc": [],
    "data": ["tests/cases/workload_bf.hex", "tests/cases/workload_tx.hex"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=dead_neighbour",
      "+test=wake_idle",
      "+test=late_sources+hold_limit_live",
      "+test=reset_phases",
      "+test=reset_skew+status_settled",
      "+test=config_regs+config_reads+frame_next_after_read+response_latency",
      "+test=round_trip +rt=16",
      "+test=round_trip +rt=24",
      "+test=reset_traffic +seed=7",
      "+test=resync+frame_next_header_race",
      "+test=silent_neighbour+column_stall+column_stall_rotated+column_stall_link0 +seed=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/teak_ct.py",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/teak_ct_func.sdc"]},
  "goal": {"figure": "bench_out_words_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
