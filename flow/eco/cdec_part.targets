# Registers and ports whose logic the late-error fix changes (review row 27)
top cdec_part
register u_col_if.row_error
new_register u_col_if.row_first_q
new_register u_col_if.row_first_checked
new_register u_col_if.res_error
port res_error
