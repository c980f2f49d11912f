# ----------------------------------------------------------------
# status_hold.sby : proof of the status unit's held record
# ----------------------------------------------------------------

[options]
mode prove

[engines]
abc pdr

[script]
read_slang clock_gate_pass.sv txe_status.sv status_hold.sv --top status_hold
prep -flatten -top status_hold

# paths from the repository root, where make runs
[files]
scripts/formal/clock_gate_pass.sv
rtl/txe_status.sv
scripts/formal/status_hold.sv
