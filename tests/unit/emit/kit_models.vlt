`verilator_config
// Kit memory models are read as they are
lint_off -rule UNUSEDSIGNAL -file "*/sg13g2_sram/verilog/*"
lint_off -rule DECLFILENAME -file "*/sg13g2_sram/verilog/*"
lint_off -rule EOFNEWLINE -file "*/sg13g2_sram/verilog/*"
