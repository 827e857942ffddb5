# Share of SLVT cells among the logic cells of one level

source [file join [file dirname [info script]] record.tcl]

set key $::env(CHECK_KEY)
set limit 28.0
require_file $key $limit $::env(CHECK_DB) "database"
read_db $::env(CHECK_DB)

set cells 0
set slvt 0
set flavours [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [physical_only $master]} continue
  if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
    write_record $key "" $limit 0 reason "cannot run: no threshold flavour in [$master getName]"
    exit 1
  }
  dict incr flavours $flavour
  incr cells
  if {$flavour eq "SL"} {
    incr slvt
  }
}
if {$cells == 0} {
  write_record $key "" $limit 0 reason "cannot run: no logic cells in $::env(CHECK_DB)"
  exit 1
}
set share [expr {100.0 * $slvt / $cells}]
set pass [expr {$share <= $limit}]
write_record $key [format %.2f $share] $limit $pass unit "%" database $::env(CHECK_DB) \
  cells $cells slvt_cells $slvt flavours $flavours
exit [expr {!$pass}]
