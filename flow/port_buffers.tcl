# PORT BUFFERS
# Every input port drives a buffer alone, including those that scan stitching or repair left bare, and
# the buffers are held, since later repairs remove buffers that they did not insert.
proc buffer_bare_inputs {} {
  set count 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] != "INPUT" || $net == "NULL" || [$net getSigType] == "CLOCK"} {
      continue
    }
    set bare 0
    foreach iterm [$net getITerms] {
      if {![string match "sg13g2_buf_*" [[[$iterm getInst] getMaster] getName]] || [llength [$net getITerms]] > 1} {
        set bare 1
      }
    }
    if {$bare} {
      set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] -buffer_name port_buffer -net_name port_net]
      incr count
    }
    foreach iterm [[$bterm getNet] getITerms] {
      set_dont_touch [[$iterm getInst] getName]
    }
  }
  puts "port buffers: $count inputs buffered"
}
