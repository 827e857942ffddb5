# Pins along one edge

# Every signal pin goes on one edge. The layers across that edge carry them,
# and the other direction's layers are named only because the command needs both.
proc place_pins_on_edge {edge across_layers along_layers} {
  set names {}
  foreach term [[block] getBTerms] {
    if {[$term getSigType] ni {POWER GROUND}} {
      lappend names [$term getName]
    }
  }
  set_io_pin_constraint -region $edge:* -pin_names $names
  if {$edge in {top bottom}} {
    place_pins -ver_layers $across_layers -hor_layers $along_layers
  } else {
    place_pins -hor_layers $across_layers -ver_layers $along_layers
  }
}

# A buffer on every input that meets logic. Sign-off wants a buffer at each
# switching port, and an input that feeds only buffers or flops has one.
# The buffers are dont_touch, because repair would otherwise remove them.
proc buffer_inputs_into_logic {buffer_cell accepted_masters} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set buffered {}
  foreach term [[block] getBTerms] {
    if {[$term getIoType] ne "INPUT" || [$term getSigType] in {POWER GROUND CLOCK}} continue
    set net [$term getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} continue
    set into_logic 0
    foreach iterm [$net getITerms] {
      if {![matches_any [[[$iterm getInst] getMaster] getName] $accepted_masters]} {
        set into_logic 1
      }
    }
    if {!$into_logic} continue
    set name [$term getName]
    if {$name in $clock_ports} continue
    set buffer [insert_buffer -buffer_cell $buffer_cell -net [get_nets -of_objects [get_ports $name]] \
      -buffer_name input_buffer -net_name input_buffer_net]
    set_dont_touch $buffer
    lappend buffered $name
  }
  return $buffered
}
