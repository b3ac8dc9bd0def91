s/\.enable((|queue_busy) || engine_busy || engine_busy_before || !rst_n),/.enable(engine_busy || engine_busy_before || !rst_n),/
