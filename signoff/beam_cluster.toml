include = "signoff/beam_cluster.limits.toml"
design = "designs/beam_cluster.json"

[files]
synth = "build/beam_cluster/synth.v"
odb = "build/beam_cluster/final.odb"
gds = "build/beam_cluster/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/beam_cluster.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/beam_cluster.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# The cluster is tested where it stands in the top's bench, which holds the measurement FIFO
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Cluster budgets: 4.0 ns of the 7.2727 ns period on each side of the boundary
[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "epoch"
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "meas_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Every port is driven by a four-drive buffer and loads 10 fF, as in the SDC
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# Shift times every data port at 10 ns of the 40 ns scan period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL ties scan_out low"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous reset from the top, released by the cluster's own synchroniser"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "the reset synchroniser is bypassed in test mode and the reset is static during shift"

# CELL LIBRARY
# With no [[corner]], sign-off reads the flow scripts' copy of the cells' Liberty
# ($FLOW_HOME/platforms/ihp-sg13g2/lib, revision 0.1.3 of June 2025). The flow, the views and
# the own checks read the kit's own (libs.ref, revision 0.1.4 of November 2025), and so does
# sign-off here. On run bc-11 the two revisions put the cluster's worst setup path 0.238 ns
# apart at slow (+0.088 ns by the copy, -0.150 ns by the kit's).
[[corner]]
name = "slow_1p08V_125C"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"
