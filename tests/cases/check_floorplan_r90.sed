/u_victim_buffer\.u_data_ram\.u_macro RM_IHPSG13_1P_64x64_c2_bm_bist/ s/) N ;$/) E ;/
