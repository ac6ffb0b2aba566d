include = "signoff/refiner.limits.toml"
name = "refiner_extra_rules"
# The extra rules run on one core; the run is stopped by hand after 5 hours.
patience = 30
design = "build/designs/refiner.json"

# The kit's extra DRC rules on the routed top, which the whole run and a
# release run of this size leave out. It is run alone, with --only drc and
# an output folder of its own, on the files of signoff/refiner.toml, with the
# correlators as black boxes that their own passing run judged.
[files]
synth = "build/refiner/synth.v"
def = "build/refiner/final.def"
gds = "build/refiner/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "correlator"
lef = "build/correlator/correlator.lef"
gds = "build/correlator/final.gds"
report = "build/signoff/correlator/report.json"
lib = { slow = "build/correlator/correlator_slow.lib", typical = "build/correlator/correlator_typ.lib", fast = "build/correlator/correlator_fast.lib" }

[decks]
extra_rules = true
