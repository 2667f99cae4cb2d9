#!/usr/bin/env bash
# ============================================================================
# equiv_tile.sh -- eqcheck of a tile netlist against the RTL
# ============================================================================
# equiv_tile.sh OUT_DIR NETLIST STAGES_DIR "VT .." RTL_FILES..
set -euo pipefail

out_dir=$1
netlist=$2
stages=$3
vt_list=$4
shift 4
rtl_files=("$@")

lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
root=$PWD

# eqcheck refuses paths through links and inputs in its own folder, so it
# runs in the real folder with its inputs one level down.
mkdir -p "$out_dir"
work=$(realpath "$out_dir")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"

# Libraries
libs=()
for vt in $vt_list; do
  for group in AO_${vt}_SS_nldm_211120 INVBUF_${vt}_SS_nldm_220122 OA_${vt}_SS_nldm_211120 \
               SEQ_${vt}_SS_nldm_220123 SIMPLE_${vt}_SS_nldm_211120; do
    file=$lib_dir/asap7sc7p5t_${group}.lib
    if [[ -f $file.gz ]]; then
      gunzip -c "$file.gz" > "$work/in/$(basename "$file")"
    else
      cp "$file" "$work/in/"
    fi
    libs+=("in/$(basename "$file")")
  done
done

# Reference without the scan outputs, which only the layout drives
ref_libs=()
for lib in "${libs[@]}"; do ref_libs+=(--lib "$work/$lib"); done
(cd "$root" && $SYNTH ref --top gemm_tile "${ref_libs[@]}" --remove-port scan_out \
   --findings "$work/in/findings.txt" -o "$work/in/ref.v" "${rtl_files[@]}")

# Netlist copy without the scan outputs
python3 "$root/scripts/strip_ports.py" "$root/$netlist" "$work/in/net.v" --port scan_out
cp -r "$root/$stages" "$work/in/stages"

# Job
lib_list=$(printf "'%s', " "${libs[@]}")
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'gemm_tile'
verilog_design2_top: 'gemm_tile'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
ignored_cells: ['TAPCELL_ASAP7_75t_R']
hints: ['in/stages']
threads: $THREADS
budget_wall_s: 900
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

cd "$work"
$EQUIV --config job.yaml
