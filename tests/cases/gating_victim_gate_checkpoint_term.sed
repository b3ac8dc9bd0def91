s/victim_gate_enable <= victim_busy | (|engine_busy) | ckpt_busy | bist_active;/victim_gate_enable <= victim_busy | (|engine_busy) | bist_active;/
