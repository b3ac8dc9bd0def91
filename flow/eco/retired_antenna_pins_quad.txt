# Retired: the derivative's list of macro pins whose nets took an antenna diode, run at commit eedacc9.
# To run it, name it antenna_pins_quad.txt. Sign-off read this pin's Metal2 at a ratio of 236.99 against
# 200 with the diode and without it, since the kit's LEF gives the pin's gate on Metal3 and the router
# joined the diode there (runs/signoff-9.rst), so the layout does without it.
g_pipe[2].u_pipe.g_bank[0].g_way[1].u_data_ram.u_macro/A_BIST_ADDR[2]
