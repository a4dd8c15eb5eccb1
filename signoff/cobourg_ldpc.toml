include = ["signoff/cobourg_ldpc.limits.toml", "signoff/cobourg_ldpc.common.toml"]
design = "design.json"

# At 145,000 cells in synthesis, 166,742 placed (run signoff-9), and 24 SRAMs every tool gets twice the
# usual time.
patience = 2

# The flow's build folder; make passes its own with -D build=FOLDER.
[vars]
build = "build/flow"

[files]
synth = "$build/synth/cobourg_ldpc.v"
def = "$build/layout/results/asap7/cobourg_ldpc/base/6_final.def"
gds = "$build/layout/results/asap7/cobourg_ldpc/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# First copies taken around a tag's release, and resets whose synchronizers release a cycle apart.
[[extra_bench]]
top = "release_race_tb"
files = ["tb/release_race_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=region_release", "+test=reset_release +seed=1"]
