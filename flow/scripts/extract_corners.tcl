# CUT RESISTANCE
# The platform's RC settings leave the cut layers at a tenth of the
# technology LEF's resistance in the database. Sign-off extracts with the
# LEF's values, so they are read here and set for the extraction only.
set cut_resistance {}
set file [open $::env(TECH_LEF)]
set layer ""
set cut 0
while {[gets $file line] >= 0} {
  if {[regexp {^LAYER\s+(\S+)} $line -> layer]} {
    set cut 0
  } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
    set cut 1
  } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
    dict set cut_resistance $layer $ohms
    set cut 0
  }
}
close $file
if {[dict size $cut_resistance] == 0} {
  error "extract corners: no cut resistance in $::env(TECH_LEF)"
}

# CORNERS
# Extraction is nominal. The late corner takes its capacitance times 1.12
# and the early one times 0.88, as sign-off does, by the unit of each copy.
set extraction_scales {slow 1.12 typ 1.0 fast 0.88}
define_process_corner -ext_model_index 0 X

proc extract_corners {prefix} {
  set tech [ord::get_db_tech]
  set kept {}
  dict for {layer ohms} $::cut_resistance {
    set cut [$tech findLayer $layer]
    dict set kept $layer [$cut getResistance]
    $cut setResistance $ohms
  }
  extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
  dict for {layer ohms} $kept {
    [$tech findLayer $layer] setResistance $ohms
  }
  write_spef ${prefix}_nominal.spef

  set file [open ${prefix}_nominal.spef]
  set nominal [read $file]
  close $file
  if {![regexp -line {^\*C_UNIT 1 PF$} $nominal]} {
    error "extract corners: ${prefix}_nominal.spef does not count capacitance in 1 PF"
  }
  dict for {corner scale} $::extraction_scales {
    set file [open ${prefix}_$corner.spef w]
    puts -nonewline $file [regsub -line {^\*C_UNIT 1 PF$} $nominal "*C_UNIT $scale PF"]
    close $file
  }
  foreach corner {slow fast} {
    read_spef -corner $corner ${prefix}_$corner.spef
  }
}
