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

for case in slvt:slvt_share pin:pins:sides spare:spares:count; do
  name=${case%%:*}
  item=${case#*:}
  if python3 scripts/check_floorplan.py --def "$work/$name.def" "$@" > "$work/$name.log" 2>&1; then
    echo "selftest $name: the check passed a spoilt DEF"
    status=1
  elif grep -q "^FAIL  $item " "$work/$name.log"; then
    echo "selftest $name: failed on $item as it should"
  else
    echo "selftest $name: failed, but not on $item"
    tail -5 "$work/$name.log"
    status=1
  fi
done
exit $status
