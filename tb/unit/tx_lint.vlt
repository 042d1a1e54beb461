// ============================================================================
// tx_lint.vlt
// Lint waivers for the transmit units
// ============================================================================

`verilator_config

// The package serves every unit, and each unit uses only part of it
lint_off -rule UNUSEDPARAM -file "*/sar_pkg.sv"

// Reserved and opcode bits of the send descriptor are ignored by definition
lint_off -rule UNUSEDSIGNAL -file "*/sar_send_intake.sv" -match "*descriptor_in*"

// The spare bit of a send-table entry carries nothing
lint_off -rule UNUSEDSIGNAL -file "*/sar_retransmit.sv" -match "*'entry'*"
