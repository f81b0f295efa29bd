# swap_table.txt : replacement of each banned cell
# banned                replacement        inputs tied low
sg13g2_inv_1            sg13g2_inv_2
sg13g2_buf_1            sg13g2_buf_2
sg13g2_dlygate4sd1_1    sg13g2_buf_2
sg13g2_dlygate4sd2_1    sg13g2_buf_2
sg13g2_dlygate4sd3_1    sg13g2_buf_2
sg13g2_a22oi_1          sg13g2_a221oi_1    C1
