include = "signoff/tektite_cem.limits.toml"
design = "designs/tektite_cem.json"

# The layout that the checks read. Another folder or stage, such as
# -D stage=6_place, serves the crossings before routing.
[vars]
layout = "build/layout/tektite_cem"
stage = "final"

[files]
synth = "build/synth/tektite_cem/synth.v"
def = "$layout/$stage.def"
gds = "build/layout/tektite_cem/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tektite_cem.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tektite_cem.shift.sdc"]

# Budgets that the specification leaves to the implementation: the scan
# ports in functional mode, and every port in scan shift at 25 MHz.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# The forwarded AXI clock is timed as data of the core registers' clock,
# and may lead it by up to its least output delay.
[[timing.port]]
name = "axi_clk_out"
modes = ["shift"]
output_ns = [1.5, 10.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "cem_partition"
lef = "build/layout/cem_partition/cem_partition.lef"
gds = "build/layout/cem_partition/cem_partition.gds"
lib = { slow = "build/layout/cem_partition/cem_partition_slow.lib", typical = "build/layout/cem_partition/cem_partition_typ.lib", fast = "build/layout/cem_partition/cem_partition_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the layout flow after the floorplan, and the inferred clock gates are opened by test_mode there"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "AXI4-Lite carries byte addresses and every register is 32 bits wide, so the interface ignores address bits [1:0]"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_drive_fifo.wr_gray", "u_drive_fifo.rd_gray", "u_probe_fifo.wr_gray", "u_probe_fifo.rd_gray"]
reason = "Gray-coded FIFO pointers, each into a two-flop synchronizer of the other side"

[[crossing]]
scheme = "synchroniser"
from = ["u_drive_fifo.u_wr_flush.flush", "u_drive_fifo.u_rd_flush.flush", "u_probe_fifo.u_wr_flush.flush", "u_probe_fifo.u_rd_flush.flush"]
reason = "FIFO flush flags, each into a two-flop synchronizer of the other side"

[[crossing]]
scheme = "reset"
from = ["u_drive_fifo.u_wr_flush.late", "u_drive_fifo.u_rd_flush.late", "u_probe_fifo.u_wr_flush.late", "u_probe_fifo.u_rd_flush.late"]
to = ["u_drive_fifo.u_rd_flush.late_*", "u_drive_fifo.u_wr_flush.late_*", "u_probe_fifo.u_rd_flush.late_*", "u_probe_fifo.u_wr_flush.late_*"]
modes = ["func"]
reason = "FIFO late flush flags, each setting a two-flop pair of the other side without a clock and released through it"

[[crossing]]
scheme = "qualified"
from = ["u_drive_fifo.memory", "u_probe_fifo.memory"]
reason = "FIFO words, read only at entries that the synchronized write pointer shows written"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "conv_rst_n", "axi_rst_n"]
to = ["u_core_reset_sync.*", "u_conv_reset_sync.*", "u_axi_reset_sync.*"]
modes = ["func"]
reason = "reset ports, asserted asynchronously and released through a two-flop synchronizer in their own domain"

[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n", "conv_rst_n", "axi_rst_n"]
to = ["u_core_hold_sync.meta", "u_conv_hold_sync.meta", "u_axi_hold_sync.meta"]
reason = "reset levels sampled by two-flop synchronizers for the FIFO flushes and the divider"

# With the kit's extra DRC rules the drc check takes two to four times as
# long (9 to 11 minutes on four cores), and a release of over 10,000 cells
# leaves them out too. make drc-extra runs them apart, and they passed at
# both levels on the filled layouts. The density rules (make drc-density)
# fail only on TopMetal2, which is left to the chip. The top's Metal4 over
# the keep-out passes since its fill went to 0.45 um (Run 027: Metal4 fill
# at the top).
[decks]
extra_rules = false
