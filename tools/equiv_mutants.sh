#!/usr/bin/env bash
# ============================================================================
# equiv_mutants.sh -- eqcheck proofs of surviving mutants
# ============================================================================
# equiv_mutants.sh OUT_DIR MUTANT [free]
set -euo pipefail

out_dir=$1
mutant=$2
test_mode=${3:-held}

root=$PWD
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM

# Mutant: the unit that holds it, its file and the change
if ! read -r name top target change < <(grep "^$mutant " "$root/tests/cases/survivors.txt"); then
  echo "equiv_mutants: no mutant $mutant in tests/cases/survivors.txt"
  exit 2
fi

# The amax mutant acts in both modes. The others act only through test_mode,
# which functional operation holds at 0.
constants=
held="test_mode free"
if [[ $mutant != amax_job_accept && $test_mode == held ]]; then
  constants="constants: {test_mode: 0}"
  held="test_mode held at 0"
fi

# eqcheck refuses paths through links and inputs in its own folder, so it
# runs in the real folder with its inputs one level down.
mkdir -p "$out_dir"
work=$(realpath "$out_dir")
rm -rf "$work/in" "$work/mutant" "$work"/*.json "$work"/*.log "$work"/*.out
mkdir -p "$work/in" "$work/mutant"

# ============================================================================
# Mutated copy of the RTL
# ============================================================================

original_files=()
mutant_files=()
# The RTL, and the proof wrappers that the project keeps with its test cases
for file in $(python3 -c "import json; print(' '.join(json.load(open('$root/design.json'))['files']))") \
            $(cd "$root" && ls tests/cases/*.sv); do
  original_files+=("$root/$file")
  if [[ $file == "$target" ]]; then
    sed "$change" "$root/$file" > "$work/mutant/$(basename "$file")"
    if cmp -s "$root/$file" "$work/mutant/$(basename "$file")"; then
      echo "equiv_mutants: the change of $mutant matches nothing in $file"
      exit 2
    fi
    diff "$root/$file" "$work/mutant/$(basename "$file")" > "$work/change.diff" || true
    mutant_files+=("$work/mutant/$(basename "$file")")
  else
    mutant_files+=("$root/$file")
  fi
done

# Libraries
libs=()
for group in AO_RVT_SS_nldm_211120 INVBUF_RVT_SS_nldm_220122 OA_RVT_SS_nldm_211120 \
             SEQ_RVT_SS_nldm_220123 SIMPLE_RVT_SS_nldm_211120; do
  file=$lib_dir/asap7sc7p5t_${group}.lib
  if [[ -f $file.gz ]]; then
    gunzip -c "$file.gz" > "$work/in/$(basename "$file")"
  else
    cp "$file" "$work/in/"
  fi
  libs+=("in/$(basename "$file")")
done
lib_flags=()
for lib in "${libs[@]}"; do lib_flags+=(--lib "$work/$lib"); done
lib_list=$(printf "'%s', " "${libs[@]}")

# ============================================================================
# Netlists and references of both
# ============================================================================

for design in mutant original; do
  if [[ $design == mutant ]]; then sources=("${mutant_files[@]}"); else sources=("${original_files[@]}"); fi
  $SYNTH --top "$top" "${lib_flags[@]}" --threads "$THREADS" --same-polarity --ignore-assertions \
    --dont-use 'SDF*' --stages "$work/in/stages_$design" -o "$work/in/net_$design.v" "${sources[@]}" \
    > "$work/synth_$design.log" 2>&1
  $SYNTH ref --top "$top" "${lib_flags[@]}" --ignore-assertions --findings "$work/in/findings_$design.txt" \
    -o "$work/in/ref_$design.v" "${sources[@]}" > "$work/ref_$design.log" 2>&1
done

# ============================================================================
# Jobs
# ============================================================================

# The mutant's netlist against its own RTL, then against the unchanged RTL,
# and the unchanged netlist against the mutant's RTL. Registers without a
# reset may power up as the golden needs, as in the flow's own proofs.
write_job() {
  local job=$1 golden=$2 candidate=$3
  cat > "$work/$job.yaml" <<JOB
input_paths:
  - ['in/ref_$golden.v', 'in/ref_$golden.v.boxes']
  - ['in/net_$candidate.v', 'in/ref_$golden.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
hints: ['in/stages_$candidate']
threads: $THREADS
budget_wall_s: 900
report_json: '$job.json'
log_file: '$job.log'
trace_vcd: '$job.vcd'
$constants
JOB
}

write_job synthesis mutant mutant
write_job claim original mutant
write_job reverse mutant original

cd "$work"
status=0
for job in synthesis claim reverse; do
  set +e
  $EQUIV --config "$job.yaml" > "$job.out" 2>&1
  code=$?
  set -e
  echo "$mutant $job ($held): exit $code"
  grep -m1 'Verdict' "$job.out" | sed 's/^.*Verdict/  Verdict/' || tail -3 "$job.out"
  grep -m1 'Found difference for PO' "$job.out" | sed 's/^.*Found/  Found/' || true
  [[ $code -eq 0 ]] || status=1
done
exit $status
