include = ["signoff/cobourg_ldpc_fast.limits.toml", "signoff/cobourg_ldpc.common.toml"]
name = "cobourg_ldpc_fast"

# The 1.15 GHz grade of the base revision: the same RTL, footprint and pins, laid out again at 869 ps. Its
# design description is design.json with that clock period, written by make fast-design.
design = "$fast/design.json"

# At 145,000 cells in synthesis, 166,839 placed (run signoff-10), and 24 SRAMs every tool gets twice the
# usual time.
patience = 2

# The grade's build folder; make passes its own with -D build=FOLDER.
[vars]
fast = "build/fast"
build = "build/fast/flow"
base = "build/flow"

[files]
synth = "$build/synth/cobourg_ldpc.v"
def = "$build/layout/results/asap7/cobourg_ldpc/base/6_final.def"
gds = "$build/layout/results/asap7/cobourg_ldpc/base/6_final.gds"

# The grade keeps the 1.06 GHz base's outline, pins and pin order, so that the parent's floorplan and pin
# plan serve both. Its routed layout is the start of the comparison.
[frozen]
start = "$base/layout/results/asap7/cobourg_ldpc/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the 1.15 GHz grade is the same RTL laid out again on the footprint of the 1.06 GHz base"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "869" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_PERIOD = "869" }

# First copies taken around a tag's release, and resets whose synchronizers release a cycle apart.
[[extra_bench]]
top = "release_race_tb"
files = ["tb/release_race_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=region_release", "+test=reset_release +seed=1"]
