s/data_read\[j\]\[w\] <= (data_enable\[j\]\[w\] \&\& !data_write\[j\]\[w\]) || (bist_data_enable\[j\] \&\& bist.read);/data_read[j][w] <= data_enable[j][w] \&\& !data_write[j][w];/
