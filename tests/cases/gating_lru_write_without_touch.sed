s/end else if (touch_valid \&\& touch_set\[5:3\] == 3'(g)) begin/end else if (1'b1) begin/
