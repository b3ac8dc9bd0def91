# The victim buffer's clock pins leave their net, so the macro is on no clock tree.
s/ ( u_victim_buffer\.u_data_ram\.u_macro A_CLK )//
s/ ( u_victim_buffer\.u_data_ram\.u_macro A_BIST_CLK )//
