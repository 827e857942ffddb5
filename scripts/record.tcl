# Check records in build/checks, read by scripts/check_record.py

proc json_value {value} {
  if {$value eq ""} {
    return null
  }
  if {[string is double -strict $value] || $value in {true false null} || [string index $value 0] eq "\["} {
    return $value
  }
  return "\"[string map {\\ \\\\ \" \\\"} $value]\""
}

# write_record KEY VALUE LIMIT PASS ?NAME VALUE ...?
proc write_record {key value limit pass args} {
  set fields [list "\"key\": [json_value $key]" "\"value\": [json_value $value]" \
    "\"limit\": [json_value $limit]" "\"pass\": [expr {$pass ? "true" : "false"}]"]
  foreach {name extra} $args {
    lappend fields "\"$name\": [json_value $extra]"
  }
  set channel [open $::env(CHECK_RECORD) w]
  puts $channel "{[join $fields {, }]}"
  close $channel
  puts [format "%s %s: %s (limit %s)" [expr {$pass ? "PASS" : "FAIL"}] $key $value $limit]
}

# A missing input ends the check as one that cannot run
proc require_file {key limit path what} {
  if {![file exists $path]} {
    write_record $key "" $limit 0 reason "cannot run: no $what ($path)"
    exit 1
  }
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

# Cells that carry no logic: fill, decap, taps and end caps
proc physical_only {master} {
  return [expr {[$master isFiller] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}}]
}
