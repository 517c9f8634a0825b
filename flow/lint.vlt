`verilator_config

// The core reset copies and core_power_on_rst are asserted asynchronously and
// released on core_clk, so a flop may take them either way.
lint_off -rule SYNCASYNCNET -file "*rtl/ddos_top.sv"
lint_off -rule SYNCASYNCNET -file "*rtl/reset_copy.sv"

// PLL A lock only feeds the power-on reset inside clock_reset.
lint_off -rule UNUSEDSIGNAL -file "*rtl/ddos_top.sv" -match "*pll_a_locked*"

