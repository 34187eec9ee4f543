`verilator_config
// Packages hold constants and helpers that not every module uses
lint_off -rule UNUSEDPARAM -file "*/rnic_pkg.sv"
lint_off -rule UNUSEDSIGNAL -file "*/rnic_pkg.sv"
// The builder takes the image parameter ahead of its atomic responses
lint_off -rule UNUSEDPARAM -file "*/net_tx.sv" -match "*ATOMICS*"
