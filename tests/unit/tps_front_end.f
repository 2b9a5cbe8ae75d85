-DFUNCTIONAL
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
rtl/tps_pkg.sv
rtl/tps_sram_2p_256x32.sv
rtl/tps_stream_in.sv
rtl/tps_front_end.sv
tests/unit/tps_front_end_tb.sv
