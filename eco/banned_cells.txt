# banned_cells.txt : cells that the kit update bans
# drive-1 inverter and buffer
sg13g2_inv_1
sg13g2_buf_1
# delay gates
sg13g2_dlygate4sd1_1
sg13g2_dlygate4sd2_1
sg13g2_dlygate4sd3_1
# four-input AND-OR-invert
sg13g2_a22oi_1
