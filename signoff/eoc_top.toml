include = "signoff/eoc_top.limits.toml"
design = "designs/eoc_top.json"

[vars]
partition_views = "build/flow/handoff/eoc_partition"

[files]
synth = "build/flow/eoc_top/results/ihp-sg13g2/eoc_top/base/1_2_yosys.v"
odb = "build/flow/eoc_top/results/ihp-sg13g2/eoc_top/base/6_final.odb"
gds = "build/flow/eoc_top/results/ihp-sg13g2/eoc_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/eoc_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/eoc_top.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# The partition's views. CI's early run points them at a folder without
# views, so the block counts by its RTL ports alone there.
[[macro]]
name = "eoc_partition"
lef = "$partition_views/eoc_partition.lef"
gds = "$partition_views/eoc_partition.gds"
lib = { slow = "$partition_views/eoc_partition_slow.lib", typical = "$partition_views/eoc_partition_typ.lib", fast = "$partition_views/eoc_partition_fast.lib" }

# SCAN
# The chains are stitched after placement. The RTL declares the scan ports
# with scan_out tied low, so functional mode holds scan_enable at 0.
[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["m_axis_tkeep[0]", "m_axis_tkeep[1]", "m_axis_tkeep[2]", "m_axis_tkeep[3]"]
reason = "the earlier word of every beat carries data, so its four keep bits are tied high"

[[allow]]
what = "unread_input"
names = ["s_axil_wstrb*", "s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "the registers are written whole and addressed by word, so the strobes and byte address bits 1:0 are ignored"

# RESETS
# Both reset pins enter two-flop synchronizers on clk_core. Scan mode
# bypasses them, so the scheme holds in func mode only.
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_clock_reset.u_core_reset_sync.first_q"]
modes = ["func"]
reason = "asynchronous assertion, release through the core reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_cfg_n"]
to = ["u_clock_reset.u_cfg_reset_sync.first_q"]
modes = ["func"]
reason = "asynchronous assertion, release through the configuration reset synchronizer"

# PORT BUDGETS
# The locked limits leave these ports open. cfg_phase is sampled by the
# AXI4-Lite master on clk_core, like the stream.
[[timing.port]]
name = ["cfg_phase"]
modes = ["func"]
output_ns = [0.0, 2.9]

[[timing.port]]
name = ["scan_enable", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 1.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 2.0]

# In shift mode every port only needs a bound; 10 ns of the 50 ns period is
# kept for the tester.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# HAND-OFF VIEWS
# The small text views are committed under views/ by make views.
[[rebuilt]]
committed = "views/eoc_top.lef"
built = "build/flow/handoff/eoc_top/eoc_top.lef"

[[rebuilt]]
committed = "views/eoc_top_*.lib"
built = "build/flow/handoff/eoc_top/eoc_top_*.lib"

[[rebuilt]]
committed = "views/eoc_top.*.sdc"
built = "build/flow/handoff/eoc_top/eoc_top.*.sdc"

[[rebuilt]]
committed = "views/eoc_top_pins.tsv"
built = "build/flow/handoff/eoc_top/eoc_top_pins.tsv"

[[rebuilt]]
committed = "views/eoc_top_budgets.txt"
built = "build/flow/handoff/eoc_top/eoc_top_budgets.txt"

# POWER TARGET
# Release 1.1's clock gating: the top with its four copies at the workload,
# 25% below release 1.0's 233.6 mW (Specification, Power).
[[goal]]
figure = "power_mw"
max = 175.2
