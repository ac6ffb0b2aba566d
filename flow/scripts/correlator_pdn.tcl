# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# TopMetal1 straps are the block's supply pins; the top reaches them from TopMetal2.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SURFACE MACROS
# The macros' supply pins are upright Metal4 bars, crossed here by Metal5 straps.
set masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ni $masters} {
    lappend masters [$master getName]
  }
}
define_pdn_grid -name surface -voltage_domains CORE -macro -cells $masters -grid_over_boundary
add_pdn_stripe -grid surface -layer Metal5 -width 2.2 -pitch 15.0 -offset 5.0
add_pdn_connect -grid surface -layers {Metal4 Metal5}
add_pdn_connect -grid surface -layers {Metal5 TopMetal1}
