# Registers whose logic the late-error fix changes (review row 27)
top cdec_top
new_register u_sequencer.close_count[*]
new_register u_sequencer.row_closed
register u_readout.state[*]
register u_readout.header[32]
register u_readout.header[33]
register u_readout.header[34]
register u_readout.header[35]
register g_branch[*].u_linebuf_ctrl.row_error
