# modes

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# memories

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# scan

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow replaces flops with scan flops and stitches the eight chains after placement, so the RTL has the scan ports only as unread inputs and outputs tied low. In functional mode scan_en and test_mode are held at 0."

# clock-domain crossings

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ring_n"]
modes = ["func"]
reason = "both resets are asserted asynchronously and released through a two-flop reset synchronizer in their own domain"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_ring_n"]
modes = ["shift"]
reason = "in scan shift test_mode bypasses the reset synchronizers, so each reset port drives its domain's flops directly and is timed as an input of the shift clocks"

[[crossing]]
scheme = "synchroniser"
from = ["ring_running_reg", "file_req_reg", "stat_ack_reg"]
reason = "ring-side handshake levels into the core, through the two-flop synchronizer u_cfg.u_sync. ring_running and the first file_req rise on one clk_ring edge and are judged apart, because the core holds a file that it captures up to two cycles before ring_running arrives"

[[crossing]]
scheme = "synchroniser"
from = ["file_want_reg", "file_ack_reg", "stat_req_reg"]
reason = "core-side handshake levels into the ring, through the two-flop synchronizers u_ring.u_file_sync and u_ring.u_stat_req_sync"

[[crossing]]
scheme = "qualified"
from = ["file_start_seq[*]_reg", "file_timeout_base[*]_reg", "file_retry_base[*]_reg", "file_link_delay[*]_reg", "file_decay_interval[*]_reg", "file_mirror_valid_reg", "file_mirror_seq[*]_reg", "file_holdoff_reg"]
reason = "the configuration word is held in flops without reset while file_req is high, and the core loads it only on the synchronized request"

# structure

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between the clk_core and clk_ring flops (chain 0 starts and ends on clk_core flops, with the clk_ring flops between). Each holds the last bit of the launching clock through that clock's high phase, so that shift has no hold race between the two trees."

[[allow]]
what = "unread_input"
names = ["ack*_data[45]", "ack*_data[46]", "ack*_data[47]"]
reason = "bits 3 to 1 of each ack word's status field are reserved and ignored"
