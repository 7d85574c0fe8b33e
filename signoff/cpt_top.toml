include = "signoff/cpt_top.limits.toml"
design = "design.json"

[files]
synth = "build/cpt_top/synth.v"
odb = "build/cpt_top/final.odb"
gds = "build/cpt_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cpt_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cpt_top.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "beam_cluster"
lef = "build/beam_cluster/abstract/beam_cluster.lef"
gds = "build/beam_cluster/final.gds"
lib = { slow = "build/beam_cluster/abstract/beam_cluster_slow_1p08V_125C.lib", typical = "build/beam_cluster/abstract/beam_cluster_typ_1p20V_25C.lib", fast = "build/beam_cluster/abstract/beam_cluster_fast_1p32V_m40C.lib" }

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
reason = "the top's own chains are stitched after global placement; the RTL ties their scan_out bits low"

# The clusters are hardened, so their own sign-off judges the synchroniser behind rst_n
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_cluster*.rst_n"]
modes = ["func"]
reason = "the core reset enters each cluster unsynchronised and is released there by the cluster's own two-stage synchroniser"

[[crossing]]
scheme = "reset"
from = ["rst_adc_n", "rst_host_n", "rst_core_n"]
modes = ["func"]
reason = "asynchronous resets, each released by its own synchroniser in every domain that it clears"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_adc_n", "rst_host_n"]
modes = ["shift"]
reason = "the reset synchronisers are bypassed in test mode and the resets are static during shift"

[[crossing]]
scheme = "synchroniser"
from = ["u_adc_fifo.u_write_pointer.gray", "u_adc_fifo.u_read_pointer.gray"]
reason = "sample FIFO Gray pointers, two-stage synchronisers each way. Synthesis merges each pointer's top Gray bit with the equal top bit of its binary count, so those flops drive the binary net"

[[crossing]]
scheme = "qualified"
from = ["u_adc_fifo*storage*"]
reason = "sample FIFO words, read through the mux only once the synchronised write pointer has passed them"

[[crossing]]
scheme = "synchroniser"
from = ["u_adc_fifo.overflow_toggle"]
reason = "sample FIFO overflow flag, toggled in clk_adc for each dropped sample and turned into a one-cycle event in clk_core after two stages. It changes at most once per 31.25 ns clk_adc cycle, which spans four clk_core cycles"

[[crossing]]
scheme = "synchroniser"
from = ["u_host_in_fifo.u_write_pointer.gray", "u_host_in_fifo.u_read_pointer.gray"]
reason = "host inbound FIFO Gray pointers, two-stage synchronisers each way, top bits merged with the binary counts as in the sample FIFO"

[[crossing]]
scheme = "qualified"
from = ["u_host_in_fifo*storage*"]
reason = "host inbound FIFO words, read only once the synchronised write pointer has passed them"

[[crossing]]
scheme = "synchroniser"
from = ["*write_gray*", "*rptr_gray*", "*read_gray*"]
reason = "measurement FIFO Gray pointers between clk_core and clk_host"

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
