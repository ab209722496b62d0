# Stevia-JTE top level
include = "signoff/jte_top.limits.toml"
# The top reads four lanes flat, and its decks take several times a lane's time.
patience = 3
design = "designs/jte_top.json"

[files]
synth = "build/jte_top/1_synth.v"
odb = "build/jte_top/final.odb"
gds = "build/jte_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/jte_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/jte_top_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# Each lane partition, hardened on its own
[[macro]]
name = "jte_lane"
lef = "build/jte_lane/jte_lane.lef"
gds = "build/jte_lane/final.gds"
lib = { slow = "build/jte_lane/jte_lane_slow_1p08V_125C.lib", typical = "build/jte_lane/jte_lane_typ_1p20V_25C.lib", fast = "build/jte_lane/jte_lane_fast_1p32V_m40C.lib" }

# The lane's SRAMs lie inside each partition
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["request", "acknowledge", "core_ready"]
reason = "four-phase handshake flags between the ring node and the core"

[[crossing]]
scheme = "qualified"
from = ["request_address", "request_write", "request_data", "request_dropped"]
reason = "request held unchanged from before the request flag rises until the acknowledge returns"

[[crossing]]
scheme = "qualified"
from = ["reply_data", "reply_status", "reply_clear_dropped"]
reason = "reply held unchanged while the acknowledge is high"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "lane_rst_n*"]
to = ["u_lane*"]
modes = ["func"]
reason = "each lane partition synchronizes the raw core and lane resets at its own level"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "raw core and ring resets, released through the top's own reset synchronizers"

[[crossing]]
scheme = "static"
from = ["u_lane*.res_pp[19]", "u_lane*.res_pp[20]", "u_lane*.res_pp[21]", "u_lane*.res_pp[22]",
        "u_lane*.res_pp[23]", "u_lane*.res_band"]
reason = "constant 0 in the hardened lane, which uses 19 bits of res_pp and has one band, so the lane's views give these pins no clock"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops and are stitched into chains after synthesis"

# Coverage: code that no input reaches
[[coverage.exclude]]
module = "jte_rx_framer"
text = ["default: begin"]
reason = "the alignment state holds one of three codes, and no transition leads to the fourth"

[[coverage.exclude]]
module = "jte_mask_check"
text = ["default: state <= PICK;"]
reason = "the checker state holds one of five codes, and no transition leads to the other three"

[[coverage.exclude]]
module = "jte_mask_check"
text = ["end else if (res_valid[n] && !push) begin"]
reason = "with BANDS = 1 a lane emits at most one result per 128-cycle schedule, and the checker takes a result from the queues every 5 cycles, so no two-entry queue is ever full"

[[coverage.exclude]]
module = "jte_register_bus"
text = ["default: ;"]
reason = "a bad address and a capture write finish in ISSUE, so only top, mask, capture-read and lane accesses reach WAIT"

[[coverage.exclude]]
module = "jte_register_bus"
text = ["default: state <= IDLE;"]
reason = "the executor state holds one of five codes, and no transition leads to the other three"

[[coverage.exclude]]
module = "jte_ring_node"
text = ["default: service <= IDLE;"]
reason = "the service state holds one of six codes, and no transition leads to the other two"

[[coverage.exclude]]
module = "jte_tie"
text = ["slope_difference[31]"]
reason = "the unwrapped phase moves -64 to +63 steps per running cycle, so two samples 128 cycles apart differ by at most 8,192 steps and sat16 never acts"

[[coverage.exclude]]
module = "jte_tie"
text = ["acquire_difference[31]"]
reason = "an acquisition spans 512 ticks of at most 8,192 steps each, at most 4,194,304 steps, so sat24 never acts"
