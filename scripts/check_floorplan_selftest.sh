#!/bin/bash
set -u
def=$1
shift
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
status=0

# EVERY LOGIC CELL THAT HAS AN SLVT TWIN MADE SLVT
python3 - "$def" "$work/slvt.def" <<'PY'
import glob, os, re, sys
lefs = glob.glob(os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef/*.lef"))
known = {line.split()[1] for path in lefs for line in open(path) if line.startswith("MACRO ")}
def twin(match):
    name = match.group(1) + "_SL"
    return (name if name in known and not name.startswith("TAPCELL") else match.group(0)) + " "
open(sys.argv[2], "w").write(re.sub(r"(\w+_ASAP7_75t)_(?:R|L) ", twin, open(sys.argv[1]).read()))
PY
[ $? -eq 0 ] || exit 1

# ONE SOUTH PIN MOVED TO THE NORTH EDGE
python3 - "$def" "$work/pin.def" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
top = re.search(r"DIEAREA \( \S+ \S+ \) \( \S+ (\S+) \)", text).group(1)
start = text.index("\nPINS")
pin = re.compile(r"(- s_llr_tdata\[0\] \+ NET .*?\+ (?:PLACED|FIXED) \( -?\d+ )(-?\d+)( \) )", re.S)
patched, count = pin.subn(lambda m: m.group(1) + top + m.group(3), text[start:], count=1)
if count != 1:
    sys.exit("selftest: s_llr_tdata[0] not found in the PINS section")
open(sys.argv[2], "w").write(text[:start] + patched)
PY
[ $? -eq 0 ] || exit 1

# ONE SPARE CLUSTER REMOVED
python3 - "$def" "$work/spare.def" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
first = re.search(r"^\s*- (spare_(?!grant_)\w+?_\d+)_\d+ ", text, re.M)
if not first:
    sys.exit("selftest: the DEF has no regional spare cluster")
cluster = re.escape(first.group(1))
start, end = text.index("\nCOMPONENTS"), text.index("\nEND COMPONENTS")
components, count = re.subn(rf"^\s*- {cluster}_\d+ .*?;\n", "", text[start:end], flags=re.M | re.S)
rest = re.sub(rf" \( {cluster}_\d+ \w+ \)", "", text[end:])
open(sys.argv[2], "w").write(text[:start] + components + rest)
print(f"selftest spare: {first.group(1)} and its {count} cells removed")
PY
[ $? -eq 0 ] || exit 1

# NINE MORE INPUTS ON ONE SPARE TIE NET
python3 - "$def" "$work/tie.def" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
start, end = text.index("\nNETS"), text.index("\nEND NETS")
section = text[start:end]
first = re.search(r"^\s*- (spare_(\w+?_\d+)_low0) (.*?);", section, re.M | re.S)
if not first:
    sys.exit("selftest: the DEF has no spare tie net")
second = re.search(rf"^\s*- (spare_{first.group(2)}_low1) (.*?);", section, re.M | re.S)
loads = [load for load in re.findall(r"\( (spare_\S+ \w+) \)", second.group(2)) if not re.match(r"\S+ [HL]$", load)]
moved = re.sub(r" \( spare_\S+ (?!H |L )\w+ \)", "", second.group(0))
section = section.replace(second.group(0), moved)
section = section.replace(first.group(0), first.group(0).replace(first.group(1), first.group(1) + "".join(f" ( {load} )" for load in loads), 1))
open(sys.argv[2], "w").write(text[:start] + section + text[end:])
print(f"selftest tie: the {len(loads)} inputs of {second.group(1)} moved onto {first.group(1)}")
PY
[ $? -eq 0 ] || exit 1

# ONE REGIONAL CLUSTER MOVED INTO THE SPINE
python3 - "$def" "$work/spine.def" <<'PY'
import glob, os, re, sys
text = open(sys.argv[1]).read()
unit = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
heights = {}
for path in glob.glob(os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef/fakeram_*.lef")):
    macro = None
    for line in open(path):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:1] == ["SIZE"] and macro:
            heights[macro] = float(words[3])
macros = re.findall(r"^\s*- g_bank\\?\[\d\\?\]\.u_(comb|app)_ram\.u_macro (\S+) \+ \w+ \( (\d+) (\d+) \)", text, re.M)
if not macros:
    sys.exit("selftest: no bank macros in the DEF")
bottom = max(int(y) / unit + heights[master] for kind, master, x, y in macros if kind == "app")
top = min(int(y) / unit for kind, master, x, y in macros if kind == "comb")
xs = [int(x) / unit for kind, master, x, y in macros]
target = ((min(xs) + max(xs)) / 2, (bottom + top) / 2)
first = re.search(r"^\s*- (spare_(?!grant_)\w+?_\d+)_\d+ ", text, re.M)
if not first:
    sys.exit("selftest: the DEF has no regional spare cluster")
cluster = re.escape(first.group(1))
places = re.findall(rf"^\s*- {cluster}_\d+ \S+ \+ PLACED \( (\d+) (\d+) \)", text, re.M)
shift_x = round(target[0] * unit - sum(int(x) for x, y in places) / len(places))
shift_y = round(target[1] * unit - sum(int(y) for x, y in places) / len(places))
moved = re.sub(rf"^(\s*- {cluster}_\d+ \S+ \+ PLACED \( )(\d+) (\d+)( \))",
               lambda m: f"{m.group(1)}{int(m.group(2)) + shift_x} {int(m.group(3)) + shift_y}{m.group(4)}", text, flags=re.M)
open(sys.argv[2], "w").write(moved)
print(f"selftest spine: {first.group(1)} moved to ({target[0]:.1f}, {target[1]:.1f}) um")
PY
[ $? -eq 0 ] || exit 1

# THE APB CLUSTER'S FIRST FLOP MOVED ONTO CLK
python3 - "$def" "$work/clock.def" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
start, end = text.index("\nNETS"), text.index("\nEND NETS")
section = text[start:end]
flop = re.search(r"\( (spare_apb_\d+_\d+) CLK \)", section)
clock = re.search(r"^\s*- (\S+)( \( PIN clk \))", section, re.M)
if not flop or not clock:
    sys.exit("selftest: no APB spare flop or no clk net in the DEF")
section = section.replace(flop.group(0), "", 1)
section = section.replace(clock.group(0), clock.group(0) + f" ( {flop.group(1)} CLK )", 1)
open(sys.argv[2], "w").write(text[:start] + section + text[end:])
print(f"selftest clock: {flop.group(1)} clocked from clk")
PY
[ $? -eq 0 ] || exit 1

for case in slvt:slvt_share pin:pins:sides spare:spares:count tie:spares:ties spine:spares:places \
            clock:spares:registers; do
  name=${case%%:*}
  item=${case#*:}
  if python3 scripts/check_floorplan.py --def "$work/$name.def" "$@" > "$work/$name.log" 2>&1; then
    echo "selftest $name: the check passed a spoilt DEF"
    status=1
  elif grep -q "^FAIL  $item " "$work/$name.log"; then
    echo "selftest $name: failed on $item as it should"
    grep "^FAIL  $item " "$work/$name.log" | cut -c1-240
  else
    echo "selftest $name: failed, but not on $item"
    tail -5 "$work/$name.log"
    status=1
  fi
done
exit $status
