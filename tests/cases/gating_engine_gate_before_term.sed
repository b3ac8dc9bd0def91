s/\.enable((|queue_busy) || engine_busy || engine_busy_before || !rst_n),/.enable((|queue_busy) || engine_busy || !rst_n),/
