#!/bin/bash
# eqcheck of a layout netlist against the RTL: tools/equiv.sh FILE_LIST NETLIST STAGES WORK_DIR
set -euo pipefail

file_list=$1
netlist=$2
stages=$3
work=$4
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM

# eqcheck refuses links and inputs in its working folder, so the inputs
# go one folder below a real path.
mkdir -p "$work/in"
work=$(realpath "$work")
libs=()
for group in SIMPLE AO OA INVBUF; do
  for vt in LVT SLVT; do
    libs+=("$(ls $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz | head -1)")
  done
done
libs+=("$lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib")
for macro in fakeram_256x64 fakeram_256x128 fakeregfile_64x64 fakeram7_128x64 fakeram7_256x32; do
  libs+=("$lib_dir/$macro.lib")
done
for lib in "${libs[@]}"; do
  gunzip -c -f "$lib" > "$work/in/$(basename "${lib%.gz}")"
done

# The reference has no scan_out, and the netlist copy turns it into a wire,
# because scan_out only exists once the chains are stitched.
lib_args=()
for lib in "${libs[@]}"; do lib_args+=(--lib "$lib"); done
gatesyn ref --top acq "${lib_args[@]}" \
  --remove-port scan_out --findings "$work/in/findings.txt" \
  -o "$work/in/ref.v" $(cat "$file_list")
python3 - "$netlist" "$work/in/net.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
start = text.index("module acq")
end = text.index(");", start)
ports = [p.strip() for p in text[text.index("(", start) + 1:end].split(",")]
header = "module acq (" + ",\n    ".join(p for p in ports if p != "scan_out")
text = text[:start] + header + text[end:]
text, count = re.subn(r"\boutput (\[15:0\] scan_out;)", r"wire \1", text)
if count != 1:
    sys.exit("scan_out declaration not found")
open(sys.argv[2], "w").write(text)
PY
rm -rf "$work/in/stages"
cp -r "$stages" "$work/in/stages"

lib_list=$(cd "$work" && ls in/*.lib | sed 's/.*/"&"/' | paste -sd, -)
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: acq
verilog_design2_top: acq
liberty_files: [$lib_list]
mode: replace
coarse_cells: true
clock: [clk_core, clk_cfg, clk_cap]
control_rule: off
constants: {scan_en: 0, scan_mode: 0}
reset: {rst_core_n: 0, rst_cfg_n: 0, rst_cap_n: 0}
reset_cycles: 8
hints: ['in/stages']
threads: 8
budget_wall_s: 3600
report_json: report.json
log_file: eqcheck.log
JOB
cd "$work"
eqcheck --config job.yaml
