include = "signoff/abraxas_acq.limits.toml"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["lane_data*", "tx_*", "res_*", "paddr", "psel", "penable", "pwrite", "pwdata", "prdata", "pready", "pslverr", "irq"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]"]
reason = "registers sit at word addresses, so the byte offset of paddr is ignored"

[[allow]]
what = "unread_input"
names = ["penable"]
reason = "the bridge starts an access on psel alone, so that an access whose setup phase fell inside the APB reset is still taken; pready comes two pclk cycles after psel at the earliest, which is always in the access phase"

[[crossing]]
scheme = "synchroniser"
from = ["g_lane_buffer[*].u_lane_buffer.lane_write_gray_q", "g_lane_buffer[*].u_lane_buffer.release_gray_q"]
reason = "Gray write and release pointers of the lane buffers, one bit changing at a time"

[[crossing]]
scheme = "synchroniser"
from = ["g_lane_buffer[*].u_lane_buffer.overflow_toggle_q"]
reason = "overflow toggle of each lane, which changes once per overflow"

[[crossing]]
scheme = "synchroniser"
from = ["g_lane_buffer[*].u_lane_buffer.settle_q", "u_core_reset_sync.u_sync.stage2_q"]
reason = "reset state of each lane into the core, and of the core into the APB side of the bridge"

[[crossing]]
scheme = "reset"
from = ["g_lane_reset[*].u_lane_reset_sync.u_sync.stage2_q"]
modes = ["func"]
reason = "each lane reset clears the core-side synchronizer of the lane's reset state at once, and its release passes both stages"

[[crossing]]
scheme = "qualified"
from = ["g_lane_buffer[*].u_lane_buffer.g_entry[*].storage_q"]
to = ["g_lane_buffer[*].u_lane_buffer.head_data_q"]
reason = "a lane word is taken only after the synchronized write pointer has passed it"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.req_q", "u_apb_bridge.ack_q"]
reason = "four-phase request and acknowledge of the APB bridge"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.held_addr_q", "u_apb_bridge.held_wdata_q", "u_apb_bridge.held_write_q"]
reason = "held request of the bridge, stable from before the request rises until the acknowledge returns"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.held_rdata_q", "u_apb_bridge.held_error_q"]
to = ["u_apb_bridge.prdata", "u_apb_bridge.pslverr"]
reason = "held reply of the bridge, stable from before the acknowledge rises until the next request"

[[crossing]]
scheme = "synchroniser"
from = ["u_regfile.irq"]
reason = "interrupt level of the core status into the pclk domain"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "lane_rst_n*", "presetn"]
modes = ["func"]
reason = "each reset asserts asynchronously and is released through the reset synchronizer of its domain"

[[retimed]]
registers = ["g_filter_lane[*].u_filter_lane.pair_q", "g_filter_lane[*].u_filter_lane.low_product_q", "g_filter_lane[*].u_filter_lane.high_product_q", "g_filter_lane[*].u_filter_lane.group_q"]
reason = "the sign-off reader takes these unpacked pipeline arrays of the filter lane as memories and renames their bits, so they find no partner by name; the equivalence check of the synthesized and final netlists against the RTL proves them (make equivalence)"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after placement; scan_en low selects the functional path"
