s/memory_gate_enable <= memory_busy | (|engine_busy) | victim_draining;/memory_gate_enable <= memory_busy | (|engine_busy);/
