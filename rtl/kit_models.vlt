// ---------------------------------------------------------------------------
// kit_models.vlt : lint waivers for the PDK simulation models
// ---------------------------------------------------------------------------

`verilator_config

// The SRAM and standard-cell models are read as the PDK ships them.
lint_off -file "*/libs.ref/sg13g2_*/verilog/*"
lint_off -rule UNUSEDSIGNAL -file "*/libs.ref/sg13g2_*/verilog/*" -match "*"
lint_off -rule MULTIDRIVEN  -file "*/libs.ref/sg13g2_*/verilog/*" -match "*"
lint_off -rule SPECIFYIGN   -file "*/libs.ref/sg13g2_*/verilog/*" -match "*"
