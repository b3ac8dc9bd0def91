# Macro pins of the derivative whose nets take an antenna diode on the routed design
# Sign-off's antenna check read this pin's Metal2 at a ratio of 236.99 against 200 on signoff-9's first layout.
g_pipe[2].u_pipe.g_bank[0].g_way[1].u_data_ram.u_macro/A_BIST_ADDR[2]
