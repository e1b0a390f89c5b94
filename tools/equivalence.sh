#!/bin/sh
# ============================================================================
# equivalence.sh : equivalence of a level's last netlist with its RTL
# ============================================================================

set -eu
level=$1
file_list=$2
netlist=$3
stages=$4
folder=$5
boxes=${6:-}
clocks=${7:-clk}

# eqcheck refuses paths through links and inputs in its own folder, so it
# runs in the real folder with its inputs one level below.
mkdir -p "$folder"
work=$(realpath "$folder")
rm -rf "$work/in"
mkdir -p "$work/in"

libraries=$(echo 'source flow/lib/kit.tcl; puts [join [kit_liberty_files] " "]' | tclsh)
sources=$(sed -e 's|//.*||' -e '/^[[:space:]]*+/d' -e '/^[[:space:]]*$/d' "$file_list")

# ----------------------------------------------------------------------------
# Reference and netlist without the scan outputs
# ----------------------------------------------------------------------------

lib_flags=""
for library in $libraries; do
    lib_flags="$lib_flags --lib $library"
done
for box in $boxes; do
    lib_flags="$lib_flags --blackbox $box"
done
gatesyn ref --top "$level" $lib_flags --remove-port scan_out --threads "$FLOW_THREADS" \
    --findings "$work/in/reference.findings" -o "$work/in/reference.v" $sources

python3 - "$netlist" "$work/in/netlist.v" scan_out <<'PYTHON'
import re, sys
source, target, removed = sys.argv[1], sys.argv[2], sys.argv[3:]
text = open(source).read()
head, body = text.split(");", 1)
opening = head.index("(") + 1
ports = [port.strip() for port in head[opening:].split(",")]
head = head[:opening] + ",\n    ".join(port for port in ports if port not in removed)
for port in removed:
    body = re.sub(r"^(\s*)output(\s+\[\d+:\d+\])?\s+%s;" % re.escape(port), r"\1wire\2 %s;" % port, body, flags=re.M)
open(target, "w").write(head + ");" + body)
PYTHON

# A netlist that no synthesis run of its RTL made (a metal change) is
# checked without hints, because hints of another run mislead the search.
if [ "$stages" != "-" ]; then
    cp -r "$stages" "$work/in/stages"
fi

# ----------------------------------------------------------------------------
# Job
# ----------------------------------------------------------------------------

cd "$work"
{
    echo "input_paths:"
    echo "  - ['in/reference.v', 'in/reference.v.boxes']"
    echo "  - ['in/netlist.v', 'in/reference.v.boxes']"
    echo "verilog_design1_top: '$level'"
    echo "verilog_design2_top: '$level'"
    echo "liberty_files: [$(echo $libraries | sed -e "s/\([^ ]*\)/'\1'/g" -e 's/ /, /g')]"
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: [$(echo $clocks | sed -e "s/\([^ ]*\)/'\1'/g" -e 's/ /, /g')]"
    # With a second clock the control rule is dropped, so glitches on
    # clocks and resets are left to the simulator.
    if [ "$(echo $clocks | wc -w)" -gt 1 ]; then echo "control_rule: off"; fi
    echo "constants: {scan_en: 0}"
    if [ "$stages" != "-" ]; then echo "hints: ['in/stages']"; fi
    echo "threads: $FLOW_THREADS"
    echo "budget_wall_s: 1800"
    echo "report_json: 'report.json'"
    echo "log_file: 'eqcheck.log'"
} > job.yaml

eqcheck --config job.yaml
