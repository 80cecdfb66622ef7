{
  "top": "str_top",
  "files": [
    "build/eco2/src/rtl/sram_1p_256x48.sv",
    "build/eco2/src/rtl/sram_1p_256x64.sv",
    "build/eco2/src/rtl/sram_2p_256x32.sv",
    "build/eco2/src/rtl/clock_gate.sv",
    "build/eco2/src/rtl/reset_sync.sv",
    "build/eco2/src/rtl/sync_bits.sv",
    "build/eco2/src/rtl/twiddle_rom.sv",
    "build/eco2/src/rtl/afe_capture.sv",
    "build/eco2/src/rtl/cdc_fifo.sv",
    "build/eco2/src/rtl/lane_framer.sv",
    "build/eco2/src/rtl/delay_line.sv",
    "build/eco2/src/rtl/lag_correlator.sv",
    "build/eco2/src/rtl/window_search.sv",
    "build/eco2/src/rtl/realign.sv",
    "build/eco2/src/rtl/tap_store.sv",
    "build/eco2/src/rtl/tone_equalizer.sv",
    "build/eco2/src/rtl/lane_regs.sv",
    "build/eco2/src/rtl/str_lane.sv",
    "build/eco2/src/rtl/pkt_decoder.sv",
    "build/eco2/src/rtl/fft_arbiter.sv",
    "build/eco2/src/rtl/tone_reorder.sv",
    "build/eco2/src/rtl/tone_merge.sv",
    "build/eco2/src/rtl/str_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 7.5, "target_ns": 7.5},
    {"port": "clk_smp", "period_ns": 8.0, "target_ns": 8.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_smp_n", "active": "low", "sync": false}],
  "bench": {
    "top": "str_top_tb",
    "files": ["build/eco2/src/model/str_model_pkg.sv", "build/eco2/src/tb/str_top_tb.sv"],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 10,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=fft_drops +seed=2",
      "+test=lane_disable +seed=3",
      "+test=core_reset +seed=4",
      "+test=smp_reset +seed=5",
      "+test=reset_random +seed=6 +verilator+rand+reset+2 +verilator+seed+6",
      "+test=registers +seed=7",
      "+test=overrun +seed=8",
      "+test=reset_random +seed=9 +verilator+rand+reset+2 +verilator+seed+2",
      "+test=reset_random +seed=10 +verilator+rand+reset+2 +verilator+seed+8",
      "+test=search +seed=11",
      "+test=fft_stalls +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco2/src/model/str_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "str_lane"
  ],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/str_top/setup.tcl", "sdc": ["constraints/str_top.func.sdc"]},
  "goal": {"figure": "bench_sustained_msps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
