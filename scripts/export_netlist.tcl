# Netlist, and parasitics if asked, of a routed or placed database for the own checks

read_db $::env(CHECK_DB)

# Fill, decap and taps carry no logic and have no simulation model
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master isFiller] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(CHECK_NETLIST)

if {[info exists ::env(CHECK_SPEF)]} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(CHECK_SPEF)
}
