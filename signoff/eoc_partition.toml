include = "signoff/eoc_partition.limits.toml"
design = "designs/eoc_partition.json"

[files]
synth = "build/flow/eoc_partition/results/ihp-sg13g2/eoc_partition/base/1_2_yosys.v"
odb = "build/flow/eoc_partition/results/ihp-sg13g2/eoc_partition/base/6_final.odb"
gds = "build/flow/eoc_partition/results/ihp-sg13g2/eoc_partition/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/eoc_partition.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/eoc_partition.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# PORT BUDGETS
# The partition's budgets are its own. They come from the top's locked
# budgets and the relays under each copy (implementation note, Constraints).
[[timing.port]]
name = ["row_*"]
modes = ["func"]
input_ns = [0.0, 3.9]

[[timing.port]]
name = ["rec_ready", "cfg_select", "cfg_write", "cfg_address*", "cfg_wdata*"]
modes = ["func"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = ["rec_valid", "rec_data*", "rec_last", "cfg_rdata*"]
modes = ["func"]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["rst_core_n", "scan_enable"]
modes = ["func"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 4.6]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 30.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 10.0]

# In shift mode the functional ports only need a bound; 10 ns of the 50 ns
# period is kept for the tester.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "sg13g2_buf_4"
load_ff = 10.0

# The top's output FIFO macro, needed only by the bench, which tests this
# block where it stands in eoc_top.
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# SCAN
# The chains are stitched after placement. The RTL declares the scan ports
# with scan_out tied low, so functional mode holds scan_enable at 0.
[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch at the end of each scan chain, open while the clock is low"

# HAND-OFF VIEWS
# The small text views are committed under views/ by make views.
[[rebuilt]]
committed = "views/eoc_partition.lef"
built = "build/flow/handoff/eoc_partition/eoc_partition.lef"

[[rebuilt]]
committed = "views/eoc_partition_*.lib"
built = "build/flow/handoff/eoc_partition/eoc_partition_*.lib"

[[rebuilt]]
committed = "views/eoc_partition.*.sdc"
built = "build/flow/handoff/eoc_partition/eoc_partition.*.sdc"

[[rebuilt]]
committed = "views/eoc_partition_pins.tsv"
built = "build/flow/handoff/eoc_partition/eoc_partition_pins.tsv"

[[rebuilt]]
committed = "views/eoc_partition_budgets.txt"
built = "build/flow/handoff/eoc_partition/eoc_partition_budgets.txt"

# POWER TARGET
# Release 1.1's clock gating: at the workload, 25% below release 1.0's
# 44.8 mW (Specification, Power).
[[goal]]
figure = "power_mw"
max = 33.6
