// ---------------------------------------------------------------------------
// kit_models.vlt : lint waivers for the PDK simulation models
// ---------------------------------------------------------------------------

`verilator_config

// The SRAM and cell models are the PDK's own and are not changed here.
lint_off -file "*/sg13g2_sram/verilog/*"
lint_off -rule UNUSEDSIGNAL -file "*/sg13g2_sram/verilog/*" -match "*"
lint_off -rule MULTIDRIVEN  -file "*/sg13g2_sram/verilog/*" -match "*"
lint_off -rule SPECIFYIGN   -file "*/sg13g2_sram/verilog/*" -match "*"
