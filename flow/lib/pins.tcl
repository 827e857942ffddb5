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
