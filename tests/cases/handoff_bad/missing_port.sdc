# ----------------------------------------------------------------
# missing_port.sdc : budget on a port that the block lacks
# ----------------------------------------------------------------

# tx_parity is no port of txe, so the read-back must report an unmatched
# object and fail
set_output_delay 5.1 -clock [get_clocks clk_tx] -max [get_ports tx_parity]
