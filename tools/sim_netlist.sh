#!/usr/bin/env bash
# ============================================================================
# sim_netlist.sh -- poppy four-state run on RTL or netlists
# ============================================================================
# sim_netlist.sh -o DIR -t TOP [-n NETLIST].. [-D DEFINE].. FILE.. [+PLUSARG]..
set -euo pipefail

out_dir=
top=
netlists=()
defines=()
while getopts "o:t:n:D:" option; do
  case $option in
    o) out_dir=$OPTARG ;;
    t) top=$OPTARG ;;
    n) netlists+=("$OPTARG") ;;
    D) defines+=("+define+$OPTARG") ;;
    *) echo "sim_netlist: unknown option"; exit 2 ;;
  esac
done
shift $((OPTIND - 1))
if [[ -z $out_dir || -z $top ]]; then
  echo "sim_netlist: -o DIR and -t TOP are required"
  exit 2
fi
mkdir -p "$out_dir"

# Netlists and cell models
gates=()
if (( ${#netlists[@]} )); then
  models=${SIM_CELLS_DIR:-$FLOW_HOME/platforms/asap7/verilog/stdcell}
  for group in AO OA SIMPLE INVBUF SEQ; do
    file=$(ls "$models"/asap7sc7p5t_${group}_RVT_*.v 2>/dev/null | head -1)
    if [[ -z $file ]]; then
      echo "sim_netlist: no $group cell models in $models"
      exit 2
    fi
    gates+=(-v "$file")
  done
  gates+=(-v "$models/empty.v")

  # The kit has RVT models only. LVT and SLVT cells share their function,
  # so each netlist is copied with its cells renamed to RVT.
  for index in "${!netlists[@]}"; do
    netlist=${netlists[$index]}
    [[ -s $netlist ]] || { echo "sim_netlist: no netlist $netlist"; exit 2; }
    copy=$out_dir/netlist${index}_rvt.v
    sed -E 's/(_ASAP7_75t)_(SL|L)\b/\1_R/g' "$netlist" > "$copy"
    gates+=("$copy")
  done
  gates+=(-nospecify)
fi

exec poppy sim --top "$top" --timescale 1ns/1ps --threads 1 --build-threads "${THREADS:-4}" \
  --cache "$out_dir/cache" "${defines[@]}" "${gates[@]}" "$@"
