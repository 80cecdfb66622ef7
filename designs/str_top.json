{
  "top": "str_top",
  "files": [
    "rtl/sram_1p_256x48.sv",
    "rtl/sram_1p_256x64.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/sync_bits.sv",
    "rtl/twiddle_rom.sv",
    "rtl/afe_capture.sv",
    "rtl/cdc_fifo.sv",
    "rtl/lane_framer.sv",
    "rtl/delay_line.sv",
    "rtl/lag_correlator.sv",
    "rtl/window_search.sv",
    "rtl/realign.sv",
    "rtl/tap_store.sv",
    "rtl/tone_equalizer.sv",
    "rtl/lane_regs.sv",
    "rtl/str_lane.sv",
    "rtl/pkt_decoder.sv",
    "rtl/fft_arbiter.sv",
    "rtl/tone_reorder.sv",
    "rtl/tone_merge.sv",
    "rtl/str_top.sv"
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
    "files": ["model/str_model_pkg.sv", "tb/str_top_tb.sv"],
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
  "model": "model/str_model_pkg.sv",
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
