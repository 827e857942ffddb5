# Finishing a routed block

# Fill every row and join the new cells to the supplies
proc fill_rows {fill_cells} {
  filler_placement $fill_cells
  global_connect
}

# Legal placement and a clean rule check, or an error. Fill is placed after
# routing, so the router's own count no longer covers the decap cells' metal
# against the wires, and the check runs again here.
proc check_finished_layout {drc_report} {
  check_placement -verbose
  drt::check_drc -output_file $drc_report
  set markers 0
  set channel [open $drc_report r]
  while {[gets $channel line] >= 0} {
    if {[string match "violation type:*" $line]} {
      incr markers
    }
  }
  close $channel
  puts "final checks: $markers rule markers"
  if {$markers > 0} {
    error "final checks failed: $markers rule markers (see $drc_report)"
  }
}

# Netlist without the cells that have no logic
proc write_logic_netlist {file physical_cells} {
  set masters {}
  foreach pattern $physical_cells {
    foreach inst [instances_of $pattern] {
      lappend masters [[$inst getMaster] getName]
    }
  }
  write_verilog -remove_cells [lsort -unique $masters] $file
}

# One extraction serves every corner, because the platform has a single set
# of rules. The timer reads it back at once.
proc extract_block {rules spef} {
  extract_parasitics -ext_model_file $rules
  write_spef $spef
  read_spef $spef
}
