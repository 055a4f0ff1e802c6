`verilator_config

// Package constants that these modules leave unused
lint_off -rule UNUSEDPARAM -file "*dpd_pkg.sv"

// Clock gate cell model
lint_off -rule LATCH -file "*sg13g2_slgcp_1.v"

// Product and sum bits below the rounding point of the piece
lint_off -rule UNUSEDSIGNAL -file "*tap_term.sv" -match "*'product_i_low'?5:0?"
lint_off -rule UNUSEDSIGNAL -file "*tap_term.sv" -match "*'product_q_low'?5:0?"
lint_off -rule UNUSEDSIGNAL -file "*tap_term.sv" -match "*'sum_i'?1:0?"
lint_off -rule UNUSEDSIGNAL -file "*tap_term.sv" -match "*'sum_q'?1:0?"
