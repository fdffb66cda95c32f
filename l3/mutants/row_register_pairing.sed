# aoa_jacobi.sv
# a row register pairs the two entries of one lane in place of one row of both lanes
s/row_x_q\[n\] <= ctl.row_sel\[n\] ? entry\[1\] : entry\[0\];/row_x_q[n] <= ctl.row_sel[n] ? entry[2] : entry[0];/
s/row_y_q\[n\] <= ctl.row_sel\[n\] ? entry\[3\] : entry\[2\];/row_y_q[n] <= ctl.row_sel[n] ? entry[3] : entry[1];/
