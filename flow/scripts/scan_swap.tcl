# SCAN FLOPS
# Each flop is rebuilt as its scan twin with the same name and nets. Until the chains are stitched,
# SCD takes the flop's own D, so shift mode changes nothing.
set block [ord::get_db_block]
set db [ord::get_db]
set twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} {
  error "no scan_en port in [$block getName]"
}
set enable [$enable_port getNet]

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $twins $master_name]} {
    continue
  }
  set name [$inst getName]
  set twin [odb::dbInst_create $block [$db findMaster [dict get $twins $master_name]] "${name}__scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$twin findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  [$twin findITerm SCD] connect [[$inst findITerm D] getNet]
  [$twin findITerm SCE] connect $enable
  odb::dbInst_destroy $inst
  $twin rename $name
  incr swapped
}
puts "scan swap: $swapped flops"
