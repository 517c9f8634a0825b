`verilator_config
lint_off -rule MODDUP -file "*/ecp5/cells_sim.v"
lint_off -rule MODDUP -file "*/ecp5/common_sim.vh"
lint_off -rule SPECIFYIGN -file "*/ecp5/*"
