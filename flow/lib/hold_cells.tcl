# Hold cells that a later step made surplus

# Least hold slack through an instance's output that would be left without the
# instance's own delay, over both corners, in ps
proc hold_room {name} {
  set room ""
  foreach corner {slow fast} {
    set path [find_timing_paths -through [get_pins $name/Y] -path_delay min -corner $corner]
    if {[llength $path] == 0} {
      return ""
    }
    set arrival_a ""
    set arrival_y ""
    foreach point [get_property $path points] {
      set pin [get_full_name [get_property $point pin]]
      if {$pin eq "$name/A"} {
        set arrival_a [get_property $point arrival]
      } elseif {$pin eq "$name/Y"} {
        set arrival_y [get_property $point arrival]
      }
    }
    if {$arrival_a eq "" || $arrival_y eq ""} {
      return ""
    }
    set left [expr {[get_property $path slack] - ($arrival_y - $arrival_a)}]
    if {$room eq "" || $left < $room} {
      set room $left
    }
  }
  return $room
}

# Removes, one at a time, the hold repair's cell on a setup path with less than
# setup_target ps that leaves the most hold slack, while at least hold_margin ps
# stay at both corners. A removed cell's net has no parasitics until it is
# routed again, which only makes the hold slack of later choices look smaller.
# Returns the names of the nets that need routing again.
proc remove_surplus_hold_cells {setup_target hold_margin} {
  set nets {}
  while {1} {
    set best ""
    set best_room 0
    set looked {}
    foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
                    -slack_max $setup_target] {
      foreach point [get_property $path points] {
        if {![regexp {^(hold\d+)/Y$} [get_full_name [get_property $point pin]] -> name]} continue
        if {$name in $looked} continue
        lappend looked $name
        set room [hold_room $name]
        if {$room ne "" && $room >= $hold_margin && $room > $best_room} {
          set best $name
          set best_room $room
        }
      }
    }
    if {$best eq ""} {
      break
    }
    set inst [[block] findInst $best]
    set in_net [[$inst findITerm A] getNet]
    set out_net [[$inst findITerm Y] getNet]
    lappend nets [$in_net getName] [$out_net getName]
    puts [format "hold cell %s (%s) removed, %.1f ps of hold left, setup %.1f ps" $best \
      [[$inst getMaster] getName] $best_room [get_property [get_pins $best/Y] slack_max]]
    $inst setDoNotTouch 0
    remove_buffers $best
    if {[[block] findInst $best] ne "NULL"} {
      error "$best was not removed"
    }
  }
  return [lsort -unique $nets]
}
