# Parasitics of the loaded layout for the timer: extracted, estimated from placement, or read from a SPEF.

# Extraction writes a SPEF that is read back, because the timer does not see the extractor's own results.
proc load_parasitics {mode corner rules set_rc spef_out} {
  set routed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      incr routed
    }
  }
  puts "parasitics: $routed routed nets"
  if {$mode eq "extract"} {
    if {$routed == 0} {
      error "the layout has no routed wires, so nothing can be extracted"
    }
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $rules
    write_spef $spef_out
    read_spef $spef_out
  } elseif {$mode eq "placement"} {
    # Development runs on a layout before routing.
    source $set_rc
    estimate_parasitics -placement
    return
  } elseif {[file exists $mode]} {
    read_spef $mode
  } else {
    error "parasitics are neither extract, placement nor a SPEF file: $mode"
  }

  # ANNOTATION
  sta::redirect_string_begin
  report_parasitic_annotation
  set text [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
    error "the annotation report was not understood: $text"
  }
  set drivers [expr {[llength [get_pins -quiet -hierarchical -filter "direction == output"]] + [llength [all_inputs]]}]
  puts "parasitics: $unannotated of $drivers drivers without parasitics"
  if {$drivers == 0 || $unannotated > 0.01 * $drivers} {
    error "$unannotated of $drivers drivers have no parasitics"
  }
}
