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

# Chain i runs from port scan_in[i] through slice i, as the RTL connects them, and
# from the slice's scan output through a share of the top's flops to port
# scan_out[i]. The slices' scan inputs thus keep their RTL drivers, which the
# equivalence check compares. The flops are cut by x into four equal groups, one
# for each column of slices, and each group by y into a south half for the even
# slice and a north half for the odd one. Within a chain each flop is followed by
# the nearest one not yet taken, from the slice's pin onwards.
proc stitch_scan_chains {} {
  set slice_outputs {}
  foreach slice [instances_of hac_slice] {
    regexp {(\d+)[^0-9]*$} [$slice getName] -> index
    dict set slice_outputs $index [$slice findITerm scan_out]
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

  dict for {index output} $slice_outputs {
    set port [[block] findBTerm "scan_out\[$index\]"]
    set port_net [$port getNet]
    set box [$output getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set left [dict get $members $index]

    # Synthesis may have buffered the slice's output on its way to the port. These
    # buffers go, and the slice's own net starts the chain.
    set previous [$output getNet]
    set net $previous
    while {$net ne $port_net} {
      set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      set kind [[[[lindex $loads 0] getInst] getMaster] getName]
      if {[llength $loads] != 1 || ![string match BUF* $kind]} {
        error "scan_out\[$index\] is not a buffered copy of [[$output getInst] getName]/scan_out"
      }
      set buffer [[lindex $loads 0] getInst]
      set next [[$buffer findITerm Y] getNet]
      odb::dbInst_destroy $buffer
      if {$net ne $previous} {
        odb::dbNet_destroy $net
      }
      set net $next
    }
    if {$previous eq $port_net} {
      $output disconnect
      set previous [odb::dbNet_create [block] "scan_slice_out_$index"]
      $output connect $previous
    }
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
    # The port gets a buffer of its own, because the last flop's output also
    # drives working logic
    set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] scan_out_buffer_$index]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $port_net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "Scan chain $index: [[$output getInst] getName], then $length top flops"
  }
}
