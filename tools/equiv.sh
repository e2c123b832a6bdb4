#!/bin/bash
# Usage: tools/equiv.sh LEVEL NETLIST WORK_DIR STAGES_DIR
set -euo pipefail

level=$1
netlist=$2
stages=$4
repo=$(pwd)

# eqcheck refuses paths through links and inputs in its own folder, so it
# runs in the real folder with its inputs one level down.
mkdir -p "$3"
work=$(realpath "$3")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"

# SETTINGS FROM THE FLOW
# Libraries get full paths, since the job runs in its own folder and the
# top's partition views lie under build/.
settings=$(tclsh <<TCL
cd $repo
source flow/kit.tcl
source flow/$level.tcl
puts [list [lmap library [concat [corner_libraries SS] \$macro_libraries \$level_libraries] {file normalize \$library}] \$top_module \$black_boxes]
puts [join [lsort -unique [concat {*}[lmap pattern \$rtl_files {glob \$pattern}]]]]
TCL
)
libraries=$(tclsh <<< "puts [join [lindex {$(sed -n 1p <<< "$settings")} 0]]")
top=$(tclsh <<< "puts [lindex {$(sed -n 1p <<< "$settings")} 1]")
boxes=$(tclsh <<< "puts [join [lindex {$(sed -n 1p <<< "$settings")} 2]]")
rtl=$(sed -n 2p <<< "$settings")

# REFERENCE
# The RTL drives scan_out low and the netlist drives it from the chains, so
# the port leaves both sides.
lib_args=()
for lib in $libraries; do
  lib_args+=(--lib "$lib")
done
box_args=()
for box in $boxes; do
  box_args+=(--blackbox "$box")
done
gatesyn ref --top "$top" "${lib_args[@]}" "${box_args[@]}" --remove-port scan_out \
  --findings "$work/in/findings.txt" -o "$work/in/ref.v" $rtl

# NETLIST
# scan_out becomes an inner wire; taps and endcaps have no logic.
python3 - "$netlist" "$work/in/net.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
ports = [p.strip() for p in header.group(1).split(",") if p.strip() != "scan_out"]
text = text[:header.start(1)] + ", ".join(ports) + text[header.end(1):]
text, count = re.subn(r"^(\s*)output(\s+(\[\d+:0\]\s+)?scan_out\s*;)", r"\1wire\2", text, flags=re.M)
if count != 1:
    sys.exit("equiv.sh: no single scan_out output in " + sys.argv[1])
open(sys.argv[2], "w").write(text)
PY
cp -r "$stages" "$work/in/stages"

# JOB
# The pulse rule is off. It flags the select of the SRAM read multiplexer,
# which is plain data, since boxes are compared only at their pins. The
# partitions have one clock and no asynchronous clear.
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  echo "liberty_files: [$(sed 's/ /, /g' <<< "$libraries")]"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: ['clk']"
  echo "constants: {scan_en: 0}"
  echo "control_rule: off"
  echo "ignored_cells: ['TAPCELL_ASAP7_75t_R', 'TAPCELL_ASAP7_75t_L']"
  echo "hints: ['in/stages']"
  echo "budget_wall_s: 900"
  echo "threads: ${THREADS:-4}"
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
} > "$work/job.yaml"

cd "$work"
eqcheck --config job.yaml
