s/\.enable(data_read\[j\]\[w\]),/.enable(data_enable[j][w] \&\& !data_write[j][w]),/
