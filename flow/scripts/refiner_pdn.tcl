# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

proc masters_matching {pattern} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match $pattern $name] && $name ni $masters} {
      lappend masters $name
    }
  }
  return $masters
}

# CORE GRID
# TopMetal2 straps run to the die edges and are the top's supply pins, so
# that the chip's own straps can meet them there.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_stripe -grid core -layer TopMetal2 -width 5.0 -pitch 75.6 -offset 20.0 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# STRIP MACROS
define_pdn_grid -name memories -voltage_domains CORE -macro -cells [masters_matching RM_IHPSG13_*] -grid_over_boundary
add_pdn_stripe -grid memories -layer Metal5 -width 2.2 -pitch 15.0 -offset 5.0
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}

# CORRELATORS
# No straps of the top's own: the instances' TopMetal1 pins only take vias up to the TopMetal2 straps.
define_pdn_grid -name correlators -voltage_domains CORE -macro -cells [masters_matching correlator]
add_pdn_connect -grid correlators -layers {TopMetal1 TopMetal2}
