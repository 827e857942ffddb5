# Scan flops and chains of the top level

# Every flop becomes the scan flop of its size, under its own name. The masters
# differ in pin count, so each flop is made anew and takes over the old nets.
proc replace_scan_flops {} {
  set scan_enable [[block] findNet scan_en]
  set count 0
  foreach inst [instances_of DFFHQNx*_ASAP7_75t_*] {
    set name [$inst getName]
    set orient [$inst getOrient]
    regsub {^DFFHQN} [[$inst getMaster] getName] SDFH scan_master
    set nets [dict create]
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create [block] [[ord::get_db] findMaster $scan_master] $name]
    dict for {pin net} $nets {
      [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $scan_enable
    incr count
  }
  puts "Scan flops: $count"
}

# Chain i runs from port scan_in[i] through a share of the top's flops and then into
# slice i. The flops are cut by x into four equal groups, one for each column of
# slices, and each group by y into a south half for the even slice and a north half
# for the odd one. Within a chain each flop is followed by the nearest one not yet
# taken, from the port onwards.
proc stitch_scan_chains {} {
  set slice_inputs {}
  foreach slice [instances_of hac_slice] {
    regexp {(\d+)[^0-9]*$} [$slice getName] -> index
    dict set slice_inputs $index [$slice findITerm scan_in]
  }

  # Flops by column and row of slices
  set flops [lmap flop [instances_of SDFH*] {list {*}[$flop getLocation] $flop}]
  set flops [lsort -integer -index 0 $flops]
  set total [llength $flops]
  set members {}
  for {set column 0} {$column < 4} {incr column} {
    set first [expr {$column * $total / 4}]
    set last [expr {($column + 1) * $total / 4 - 1}]
    set group [lsort -integer -index 1 [lrange $flops $first $last]]
    set half [expr {[llength $group] / 2}]
    dict set members [expr {2 * $column}] [lmap entry [lrange $group 0 [expr {$half - 1}]] {lindex $entry 2}]
    dict set members [expr {2 * $column + 1}] [lmap entry [lrange $group $half end] {lindex $entry 2}]
  }

  dict for {index input} $slice_inputs {
    set port_net [[block] findNet "scan_in\[$index\]"]
    set port [[block] findBTerm "scan_in\[$index\]"]
    set box [$port getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set left [dict get $members $index]
    $input disconnect
    set previous $port_net
    set length 0
    while {[llength $left]} {
      set best -1
      set position 0
      foreach flop $left {
        lassign [$flop getLocation] fx fy
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$best < 0 || $distance < $best} {
          set best $distance
          set next $position
        }
        incr position
      }
      set flop [lindex $left $next]
      set left [lreplace $left $next $next]
      [$flop findITerm SI] connect $previous
      set previous [[$flop findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create [block] "scan_link_${index}_$length"]
        [$flop findITerm QN] connect $previous
      }
      lassign [$flop getLocation] x y
      incr length
    }
    $input connect $previous
    puts "Scan chain $index: $length top flops, then [[$input getInst] getName]"
  }
}
