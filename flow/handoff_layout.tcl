read_db $::env(STAGE).odb

# ABSTRACT
# Every routing layer that the block uses is closed over the whole die, so the top routes across the
# block only on TopMetal2, which the block leaves free.
write_abstract_lef -bloat_occupied_layers $::env(LEF)

# NETLISTS
# Fill cells have no signal pins and are left out of the timing netlist. Antenna diodes stay, since
# the SPEF names their pins. The LVS netlist keeps every instance.
write_verilog -remove_cells $::env(FILL_CELLS) $::env(NETLIST)
write_verilog -include_pwr_gnd $::env(PG_NETLIST)
