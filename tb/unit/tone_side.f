-DFUNCTIONAL
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
../../rtl/sram_1p_256x64.sv
../../rtl/twiddle_rom.sv
../../rtl/tap_store.sv
../../rtl/realign.sv
../../rtl/lane_regs.sv
../../rtl/tone_equalizer.sv
tone_side_tb.sv
