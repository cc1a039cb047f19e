include = "signoff/tektite_cem.limits.toml"
design = "designs/tektite_cem.json"

# The layout and macros of tektite_cem.toml, which this file must follow. That file can't be included, because its
# decks.extra_rules can't be overridden by an including file.
[files]
def = "build/layout/tektite_cem/final.def"
gds = "build/layout/tektite_cem/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "cem_partition"
lef = "build/layout/cem_partition/cem_partition.lef"
gds = "build/layout/cem_partition/cem_partition.gds"
lib = { slow = "build/layout/cem_partition/cem_partition_slow.lib", typical = "build/layout/cem_partition/cem_partition_typ.lib", fast = "build/layout/cem_partition/cem_partition_fast.lib" }

[decks]
extra_rules = true
