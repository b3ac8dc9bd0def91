s/data_read\[j\]\[w\] <= (data_enable\[j\]\[w\] \&\& !data_write\[j\]\[w\]) ||/data_read[j][w] <= data_enable[j][w] ||/
