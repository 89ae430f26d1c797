// ============================================================================
// lint.vlt : Verilator lint waivers
// ============================================================================
`verilator_config

// ---------------------------------------------------------------- simulation models
// The primitive models stand in for device cells and are not synthesised.
lint_off -file "*tb/prim/*"

// ---------------------------------------------------------------- SEC-DED ports
// The decoder's double-error output keeps the name used throughout the design.
lint_off -rule SYMRSVDWORD -file "*rtl/*"

// ---------------------------------------------------------------- power-up values
// Handshake flops of async_fifo take a halted value at configuration and are
// then written by their clock; the declaration value is that power-up state.
lint_off -rule PROCASSINIT -file "*rtl/common/async_fifo.v"

// ---------------------------------------------------------------- open outputs
// Unused outputs of primitives and FIFOs are left open on purpose.
lint_off -rule PINCONNECTEMPTY -file "*rtl/*"

// ---------------------------------------------------------------- sign-bit compares
// These differences are taken in full width and only their sign bit or a
// field of a wider word is read.
lint_off -rule UNUSEDSIGNAL -file "*rtl/link/link_core.v" -match "*'r2_flit'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/link/link_core.v" -match "*'ack_offset'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/link/link_core.v" -match "*'ack_to_new'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/link/link_core.v" -match "*'ack_to_send'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/link/link_core.v" -match "*'ts2_offset'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/link/link_core.v" -match "*'ts2_to_new'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/link/link_core.v" -match "*'replay_check'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/link/link_rx_phy.v" -match "*'frame_window'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/link/result_merge.v" -match "*'doubled'*"

// ---------------------------------------------------------------- core reset copies
// core_rst sets the reset copies asynchronously and is a synchronous reset
// of the link FIFO sides, which take it directly.
lint_off -rule SYNCASYNCNET -file "*rtl/mpo_top.v" -match "*'mpo_top.core_rst'*"

// ---------------------------------------------------------------- register pins
// reg_rst resets the pin flops of the register domain asynchronously, because
// its sources can stop reg_clk, and is a synchronous reset everywhere else.
lint_off -rule SYNCASYNCNET -file "*rtl/mpo_top.v" -match "*'mpo_top.reg_rst'*"
