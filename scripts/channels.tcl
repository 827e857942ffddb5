# Channels between neighbouring slices of one row at the top

source [file join [file dirname [info script]] record.tcl]

set key $::env(CHECK_KEY)
set limit 12.0
require_file $key $limit $::env(CHECK_DB) "top database"
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set rows [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "hac_slice"} continue
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
}
set slices [llength [concat {*}[dict values $rows]]]
if {$slices != 8} {
  write_record $key "" $limit 0 reason "cannot run: $slices slices in $::env(CHECK_DB), not 8"
  exit 1
}

set widest ""
set channels {}
dict for {y members} $rows {
  set members [lsort -integer -index 0 $members]
  foreach left [lrange $members 0 end-1] right [lrange $members 1 end] {
    set width [expr {[um [lindex $right 0]] - [um [lindex $left 1]]}]
    lappend channels [string map {\\ ""} [format "%s to %s %.3f" [lindex $left 2] [lindex $right 2] $width]]
    puts [lindex $channels end]
    if {$widest eq "" || $width > $widest} {
      set widest $width
    }
  }
}
if {[llength $channels] != 6} {
  write_record $key "" $limit 0 reason "cannot run: [llength $channels] channels in [dict size $rows] rows, not 6 in 2"
  exit 1
}
set pass [expr {$widest <= $limit}]
write_record $key [format %.3f $widest] $limit $pass unit um database $::env(CHECK_DB) channels [join $channels {; }]
exit [expr {!$pass}]
