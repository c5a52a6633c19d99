`verilator_config

// Bits 1:0 of the byte address select no register.
lint_off -rule UNUSEDSIGNAL -file "*rtl/fme_regs.sv" -match "*'request_addr'*"

// Write data bits outside the named fields are dropped.
lint_off -rule UNUSEDSIGNAL -file "*rtl/fme_regs.sv" -match "*'request_wdata'*"

// A transfer is taken in its setup cycle, and every setup cycle is followed by
// an access cycle, so the front end never needs apb_enable.
lint_off -rule UNUSEDSIGNAL -file "*rtl/fme_apb.sv" -match "*'apb_enable'*"
