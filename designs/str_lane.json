{
  "top": "str_lane",
  "files": [
    "rtl/sync_bits.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_1p_256x48.sv",
    "rtl/sram_1p_256x64.sv",
    "rtl/twiddle_rom.sv",
    "rtl/afe_capture.sv",
    "rtl/cdc_fifo.sv",
    "rtl/lane_framer.sv",
    "rtl/lag_correlator.sv",
    "rtl/window_search.sv",
    "rtl/delay_line.sv",
    "rtl/lane_regs.sv",
    "rtl/tap_store.sv",
    "rtl/tone_equalizer.sv",
    "rtl/realign.sv",
    "rtl/str_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 7.5, "target_ns": 7.5},
    {"port": "clk_smp", "period_ns": 8.0, "target_ns": 8.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_smp_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "str_lane_tb",
    "files": ["model/str_model_pkg.sv", "tb/str_lane_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=model",
      "+test=regs +seed=1 +verilator+rand+reset+2 +verilator+seed+1",
      "+test=lock +seed=1",
      "+test=acquire +seed=1",
      "+test=acquire +seed=2",
      "+test=search +seed=3",
      "+test=late +seed=4",
      "+test=epoch +seed=5",
      "+test=stall +seed=6 +verilator+rand+reset+2 +verilator+seed+6",
      "+test=fifo_reset +seed=7",
      "+test=resets +seed=8 +verilator+rand+reset+2 +verilator+seed+8",
      "+test=saturate +seed=9 +verilator+rand+reset+2 +verilator+seed+9"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/str_model_pkg.sv",
  "macros": ["RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/str_lane/setup.tcl", "sdc": ["constraints/str_lane.func.sdc"]},
  "goal": {"figure": "bench_tone_latency_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
