include = "signoff/cobourg_ldpc.limits.toml"
name = "cobourg_ldpc_eco"

# The ECO revision's sources are the base's with eco/rtl.patch and eco/tb.patch applied by make eco-rtl.
design = "$eco/design.json"

# At 130,000 cells and 24 SRAMs every tool gets twice the usual time.
patience = 2

# The base's build folder; make passes its own with -D build=FOLDER. The ECO stage writes the variant eco
# of the base's layout folder, and the patched RTL is synthesized under build/eco/flow.
[vars]
eco = "build/eco"
build = "build/flow"

[files]
synth = "$eco/flow/synth/cobourg_ldpc.v"
def = "$build/layout/results/asap7/cobourg_ldpc/eco/6_final.def"
gds = "$build/layout/results/asap7/cobourg_ldpc/eco/6_final.gds"

# The ECO starts from the base's routed layout and adds cells only at the spine.
[frozen]
start = "$build/layout/results/asap7/cobourg_ldpc/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["u_bank_arbiter.refusals*"]
reason = "the two flops of the refusal count are new; each is clocked from the existing clock-tree leaf buffer nearest to it, so the tree gains two sinks and no cell"

# The ECO's cell budget from the specification's ECO rule: at most 300 cells added or moved.
[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 300

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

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
reason = "outside resets, asserted asynchronously and released through a reset synchronizer in each domain"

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

# Unit runs of the arbiter's refusal rule, which the top-level bench cannot see from the ports.
[[extra_bench]]
top = "bank_arbiter_tb"
files = ["$eco/tb/bank_arbiter_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=arbiter_directed", "+test=arbiter_random +seed=1", "+test=arbiter_random +seed=2"]

# The top-level bench with a probe bound into the arbiter, which counts the load's meetings with the combiner's
# read-modify-writes. The listed bench must also run on netlists, where the arbiter is gone, so it has no probe.
[[extra_bench]]
top = "cobourg_ldpc_tb"
files = ["$eco/tb/cobourg_ldpc_port_monitor.sv", "$eco/tb/cobourg_ldpc_tb.sv", "$eco/tb/rmw_win_probe.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=rmw_win"]
