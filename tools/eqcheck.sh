#!/usr/bin/env bash
# ============================================================================
# eqcheck.sh : eqcheck of a synthesized netlist against the RTL
# ============================================================================

# eqcheck.sh TOP SYNTH_DIR OUT_DIR [BLACKBOX] -- RTL_FILES..
set -eu -o pipefail

top=$1
synth_dir=$(readlink -f "$2")
mkdir -p "$3"
out_dir=$(readlink -f "$3")
shift 3
boxes=()
while [ "$1" != "--" ]; do
  boxes+=(--blackbox "$1")
  shift
done
shift
sources=("$@")

cpus=${CPUS:-0-7}
threads=${THREADS:-8}
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM

# Liberty of the netlists, with the SLVT flops that the tile ECO may use
libs=("$lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib")
for vt in LVT SLVT; do
  libs+=("$lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
  libs+=("$lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz")
  for group in SIMPLE AO OA; do
    libs+=("$lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz")
  done
done
lib_args=()
for lib in "${libs[@]}"; do lib_args+=(--lib "$lib"); done

# Reference and netlist one folder below the job, as eqcheck asks
mkdir -p "$out_dir/in"
remove=()
if [ -n "${NETLIST:-}" ]; then remove=(--remove-port scan_out); fi
taskset -c "$cpus" gatesyn ref --top "$top" "${lib_args[@]}" "${boxes[@]}" "${remove[@]}" --threads "$threads" \
  -o "$out_dir/in/ref.v" --findings "$out_dir/in/findings.txt" "${sources[@]}" > "$out_dir/ref.log" 2>&1
# A placed netlist (NETLIST) has scan: its chain outputs are taken off the
# reference and off a copy of the netlist, and scan_en is held at 0.
netlist=${NETLIST:-$synth_dir/$top.v}
if [ -n "${NETLIST:-}" ]; then
  python3 - "$netlist" "$out_dir/in/net.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
head, rest = text.split(");", 1)
name, ports = head.split("(", 1)
ports = [port.strip() for port in ports.split(",") if port.strip() != "scan_out"]
text = name + "(" + ",\n    ".join(ports) + ");" + rest
text = re.sub(r"\boutput (\[\d+:0\] )?scan_out;", r"wire \1scan_out;", text, count=1)
open(sys.argv[2], "w").write(text)
PY
else
  cp "$netlist" "$out_dir/in/net.v"
fi

lib_list=$(printf "'%s', " "${libs[@]}")
cat > "$out_dir/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['ring_clk']
hints: ['$synth_dir/stages']
budget_wall_s: 900
report_json: 'report.json'
EOF
if [ -n "${NETLIST:-}" ]; then
  echo "constants: {scan_en: 0}" >> "$out_dir/job.yaml"
fi
if [ "$top" = ibis_top ]; then
  # Two clocks: the register-port crossing is left to the RTL checks.
  sed -i "s/^clock: .*/clock: ['ring_clk', 'reg_clk']\ncontrol_rule: off/" "$out_dir/job.yaml"
fi

cd "$out_dir"
taskset -c "$cpus" eqcheck --config job.yaml > eqcheck.log 2>&1 || { tail -5 eqcheck.log; exit 1; }
tail -1 eqcheck.log
