include = ["signoff/cobourg_ldpc.limits.toml", "signoff/cobourg_ldpc.common.toml"]
name = "cobourg_ldpc_eco"

# The ECO revision's sources are the base's with eco/rtl.patch and eco/tb.patch applied by make eco-rtl.
design = "$eco/design.json"

# At 145,000 cells in synthesis, 166,759 placed (run signoff-9), and 24 SRAMs every tool gets twice the
# usual time.
patience = 2

# The base's build folder; make passes its own with -D build=FOLDER. The metal-only ECO stage writes the
# variant eco_metal of the base's layout folder, and the patched RTL is synthesized under build/eco/flow.
[vars]
eco = "build/eco"
build = "build/flow"

[files]
synth = "$eco/flow/synth/cobourg_ldpc.v"
def = "$build/layout/results/asap7/cobourg_ldpc/eco_metal/6_final.def"
gds = "$build/layout/results/asap7/cobourg_ldpc/eco_metal/6_final.gds"

# The ECO is wired on the base's spare cells and changes the metal layers alone. Every cell, fill
# included, stays as it is in the base's routed layout.
[frozen]
start = "$build/layout/results/asap7/cobourg_ldpc/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]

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

# First copies taken around a tag's release, and resets whose synchronizers release a cycle apart.
[[extra_bench]]
top = "release_race_tb"
files = ["tb/release_race_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=region_release", "+test=reset_release +seed=1"]
