include = "signoff/cem_partition.limits.toml"
design = "designs/cem_partition.json"

[files]
synth = "build/synth/cem_partition/synth.v"
def = "build/layout/cem_partition/final.def"
gds = "build/layout/cem_partition/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cem_partition.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cem_partition.shift.sdc"]

# Budgets of the partition ports, as derived in the specification (Port
# budgets), in both modes.
[[timing.port]]
name = "*"
input_ns = [-0.5, 2.2]
output_ns = [-0.6, 2.2]
driver = "sg13g2_buf_4"
load_ff = 10

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the layout flow after the floorplan, and the inferred clock gates are opened by test_mode there"

# With the kit's extra DRC rules the drc check takes two to four times as
# long (9 to 11 minutes on four cores), and a release of over 10,000 cells
# leaves them out too. make drc-extra runs them apart, and they passed at
# both levels on the filled layouts. The density rules (make drc-density)
# fail only on TopMetal2, which is left to the chip. The top's Metal4 over
# the keep-out passes since its fill went to 0.45 um (Run 027: Metal4 fill
# at the top).
[decks]
extra_rules = false
