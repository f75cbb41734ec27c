#!/usr/bin/env bash
# ==============================================================================
# equiv.sh : equivalence of a netlist with the RTL
# ==============================================================================
# Usage: equiv.sh NETLIST WORK_FOLDER, with TOP, RTL_FILES, RTL_DEFINES,
# CLOCK_PORTS, HOLD_LOW_PORTS, the slow Liberty files and BUILD in the environment.
set -euo pipefail

netlist=$1
work=$2
tools_dir=$(cd "$(dirname "$0")" && pwd)

# The checker refuses paths through links and inputs in its own folder, so it
# runs in the real folder with the inputs one level below.
mkdir -p "$work/in"
work=$(realpath "$work")
rm -rf "$work/in"/* "$work/report.json" "$work/equiv.log"

libs="$STD_LIB_SLOW $IO_LIB_SLOW $SRAM_LIBS_SLOW"
lib_flags=""
for lib in $libs; do
  lib_flags="$lib_flags --lib $lib"
done

# ------------------------------------------------------------------------------
# Reference and netlist without the scan outputs
# ------------------------------------------------------------------------------
# The RTL ties scan_out low and the stitched netlist drives the chain ends, so
# the port is left out of both and scan_en is held at 0.
define_flags=""
for define in ${RTL_DEFINES:-}; do
  define_flags="$define_flags -D $define"
done

$SYNTH ref --top "$TOP" $lib_flags $define_flags --remove-port scan_out \
  -o "$work/in/ref.v" --findings "$work/in/findings.txt" $RTL_FILES > "$work/ref.log" 2>&1 \
  || { tail -20 "$work/ref.log"; exit 1; }

python3 - "$work/in/ref.v" "$netlist" "$work/in/netlist.v" "$TOP" <<'PYTHON'
import re, sys
reference, source, target, top = sys.argv[1:5]

# Pads become plain wires in both designs, so that the held ports reach the
# logic behind them. The checker would else compare pads as boxes at their pins.
pad = re.compile(r"^\s*(sg13g2_IOPad(\w+))\s+(\S+)\s*\((.*?)\);", re.S | re.M)
pin = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,|$)", re.S)

def open_pads(text):
    def replace(match):
        kind = match.group(2)
        # Escaped names keep the space that ends them.
        pins = {name: value + " " if value.startswith("\\") else value
                for name, value in pin.findall(match.group(4).strip())}
        if kind == "In":
            target, value = pins.get("p2c", ""), pins.get("pad", "")
        elif kind.startswith("Out"):
            target, value = pins.get("pad", ""), pins.get("c2p", "")
        elif kind in ("Vdd", "Vss", "IOVdd", "IOVss"):
            return ""
        else:
            sys.exit("equiv: no rule for pad %s" % match.group(1))
        # A pad whose core pin is left open carries nothing.
        if not target.strip() or not value.strip():
            return ""
        return "  assign %s = %s;" % (target, value)
    return pad.sub(replace, text)

text = open_pads(open(reference).read())
open(reference, "w").write(text)

text = open(source).read()
header = re.search(r"module\s+%s\s*\((.*?)\);" % re.escape(top), text, re.S)
if not header:
    sys.exit("equiv: no module %s in %s" % (top, source))
ports = [p.strip() for p in header.group(1).split(",") if p.strip() != "scan_out"]
text = text[:header.start(1)] + ", ".join(ports) + text[header.end(1):]
text, count = re.subn(r"\boutput\s+(\[\d+:\d+\]\s+)?scan_out\s*;", r"wire \1scan_out;", text, count=1)
if count != 1:
    sys.exit("equiv: no scan_out declaration in %s" % source)
open(target, "w").write(open_pads(text))
PYTHON

cp -r "$BUILD/synth/stages" "$work/in/stages"

# ------------------------------------------------------------------------------
# Job
# ------------------------------------------------------------------------------
quoted_libs=$(for lib in $libs; do printf "'%s', " "$lib"; done | sed 's/, $//')
clocks=$(echo $CLOCK_PORTS | sed 's/ /, /g')
constants=$(for port in $HOLD_LOW_PORTS; do printf "%s: 0, " "$port"; done | sed 's/, $//')
sed -e "s|@TOP@|$TOP|g" \
    -e "s|@LIBS@|$quoted_libs|" \
    -e "s|@CLOCKS@|$clocks|" \
    -e "s|@CONSTANTS@|$constants|" \
    -e "s|@THREADS@|$EQUIV_THREADS|" \
    -e "s|@WALL@|$EQUIV_WALL_S|" \
    "$tools_dir/equiv.yaml.in" > "$work/job.yaml"

cd "$work"
start=$(date +%s)
status=0
$EQUIV --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
echo "equiv: exit $status after $(( $(date +%s) - start )) s"
exit $status
