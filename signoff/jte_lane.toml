# Stevia-JTE lane partition
include = "signoff/jte_lane.limits.toml"
design = "designs/jte_lane.json"

[files]
synth = "build/jte_lane/1_synth.v"
odb = "build/jte_lane/final.odb"
gds = "build/jte_lane/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/jte_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/jte_lane_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# The capture buffers of the top, which the bench builds around the lane
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# Partition port budgets
# The SerDes pins keep the block's budget, from the lane clock pin. Every north-edge port starts
# with 70% of the period outside the partition, which leaves the top its port register and wire.
[[timing.port]]
name = ["serdes*"]
modes = ["func"]
input_ns = [1.0, 4.8]
against = "pin"
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 70.0]
output_pct = [0.0, 70.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 10

# Crossings
# The elastic buffer's words cross inside its two-port SRAM, where no check sees them. The read
# side reads only below the synchronized write pointer, so the pointer entries cover them.
[[crossing]]
scheme = "synchroniser"
from = ["u_rx.wptr_gray", "u_rx.words_gray", "u_rx.phase_gray"]
reason = "Gray write pointer, word counter and interpolator phase, each moving one step per lane cycle"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx.rptr_gray"]
reason = "Gray read pointer, moving one step per read"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx.overflow_toggle"]
reason = "toggle that changes once per dropped word"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "lane_rst_n", "u_rx.restarting", "u_rx.lane_up_stage2", "u_lane_reset.stage2"]
modes = ["func"]
reason = "raw resets and restart requests, released through a reset synchronizer in each domain"

# Constant outputs
[[allow]]
what = "constant_output"
names = ["res_pp[19]", "res_pp[20]", "res_pp[21]", "res_pp[22]", "res_pp[23]", "res_band[0]", "res_band[1]"]
reason = "res_pp carries 19 bits of peak-to-peak, and with one band (BANDS = 1) the band index is always 0"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops and are stitched into chains after synthesis"
