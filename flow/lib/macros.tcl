# Macro columns

# Stack the instances in one column from the core's south edge upwards.
# Each instance goes on the M4 track grid so that its pins line up with the
# tracks in either orientation.
proc place_macro_column {instances x orient} {
  set core [[block] getCoreArea]
  set y [microns [$core yMin]]
  foreach inst $instances {
    set height [microns [[$inst getMaster] getHeight]]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
    set y [expr {$y + $height}]
  }
}

# Macro instances of one master, sorted into columns by a regular expression
# whose first group is the column and whose second is the place in it.
proc macro_columns {master pattern} {
  set columns [dict create]
  foreach inst [instances_of $master] {
    if {![regexp $pattern [$inst getName] -> column row]} {
      error "macro [$inst getName] does not match $pattern"
    }
    dict set columns $column $row $inst
  }
  set result {}
  foreach column [lsort -integer [dict keys $columns]] {
    set rows [dict get $columns $column]
    lappend result [lmap row [lsort -integer [dict keys $rows]] {dict get $rows $row}]
  }
  return $result
}
