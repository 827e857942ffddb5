# Libraries and abstracts of the platform

# The slow corner alone, or with -corners the slow and the fast one. The
# register files have one typical view, which serves both.
proc read_libraries {args} {
  if {"-lef" in $args} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEF_FILES) $::env(MACRO_LEF_FILES)] {
      read_lef $lef
    }
  }
  if {"-corners" in $args} {
    define_corners slow fast
    foreach lib [concat $::env(SLOW_LIB_FILES) $::env(MACRO_LIB_FILES)] {
      read_liberty -corner slow $lib
    }
    foreach lib [concat $::env(FAST_LIB_FILES) $::env(MACRO_LIB_FILES)] {
      read_liberty -corner fast $lib
    }
    return
  }
  foreach lib [concat $::env(SLOW_LIB_FILES) $::env(MACRO_LIB_FILES)] {
    read_liberty $lib
  }
}

proc block {} {
  return [ord::get_db_block]
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

proc dbu {microns} {
  return [ord::microns_to_dbu $microns]
}

# Instances whose master name matches a pattern
proc instances_of {pattern} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}
