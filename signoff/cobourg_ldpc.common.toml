[[macro]]
name = "fakeram_256x128"
model = ["rtl/sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/sim/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan registers are swapped in after the floorplan and stitched into 16 chains after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "outside resets, asserted asynchronously and released through one reset synchronizer for each domain, with the stream ports' reset flops behind the core's"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, and both resets are held inactive while the chains shift"

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.req", "u_apb_regs.ack"]
reason = "request and acknowledge levels of the APB register handshake, each through sync_2ff"

[[crossing]]
scheme = "synchroniser"
from = ["u_rst_core.held"]
reason = "the core's reset state, read by the APB side through sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.req_index", "u_apb_regs.req_write", "u_apb_regs.req_pause"]
to = ["u_apb_regs.core_rdata", "u_apb_regs.pause"]
reason = "held by the APB side from the request until the synchronized acknowledge; the core samples them only while its synchronized request is up"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.core_rdata"]
to = ["u_apb_regs.prdata"]
reason = "held by the core from the acknowledge until the next request; the APB side samples it only after the synchronized acknowledge"

[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]", "pwdata"]
reason = "APB registers are whole words, so the byte-lane address bits are unread, and CTRL holds one bit, so the write data above bit 0 is unread"
