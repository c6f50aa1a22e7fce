`verilator_config
// the shared package carries constants and hash bits that this unit does not use
lint_off -rule UNUSEDPARAM -file "*/flatey_pkg.sv"
lint_off -rule UNUSEDSIGNAL -file "*/flatey_pkg.sv" -match "*crc*"
