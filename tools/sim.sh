#!/usr/bin/env bash
# ============================================================================
# sim.sh -- poppy runs, lint and builds of RTL benches
# ============================================================================
# sim.sh run   [-j N] -t TOP [-s SEED] [-T UNIT/PREC] [-c DIR] FILE.. [+PLUSARG]..
# sim.sh lint  [-j N] -t TOP [-T UNIT/PREC] [-w] [-e] FILE..
# sim.sh build [-j N] -t TOP -o DIR -x EXE [-T UNIT/PREC] FILE..
set -euo pipefail

mode=${1:-}
shift || true
case $mode in
  run|lint|build) ;;
  *) echo "sim: mode must be run, lint or build"; exit 2 ;;
esac

threads=${THREADS:-4}
top=
seed=
timescale=
cache=
build_dir=
executable=
all_warnings=0
lint_errors=0
while getopts "j:t:s:T:c:o:x:we" option; do
  case $option in
    j) threads=$OPTARG ;;
    t) top=$OPTARG ;;
    s) seed=$OPTARG ;;
    T) timescale=$OPTARG ;;
    c) cache=$OPTARG ;;
    o) build_dir=$OPTARG ;;
    x) executable=$OPTARG ;;
    w) all_warnings=1 ;;
    e) lint_errors=1 ;;
    *) echo "sim: unknown option"; exit 2 ;;
  esac
done
shift $((OPTIND - 1))
if [[ -z $top ]]; then
  echo "sim: -t TOP is required"
  exit 2
fi

# Options shared by every mode
common=()
[[ -n $timescale ]] && common+=(--timescale "$timescale")

# ----------------------------------------------------------------------------
# Four-state run
# ----------------------------------------------------------------------------

if [[ $mode == run ]]; then
  options=(--top "$top" --threads 1 --build-threads "$threads")
  [[ -n $seed ]] && options+=(--seed "$seed")
  [[ -n $cache ]] && options+=(--cache "$cache")
  exec poppy sim "${options[@]}" "${common[@]}" "$@"
fi

# ----------------------------------------------------------------------------
# Lint
# ----------------------------------------------------------------------------

if [[ $mode == lint ]]; then
  options=(--lint-only --top "$top")
  (( all_warnings )) && options+=(-W all)
  (( lint_errors )) && options+=(--verilator-lints)
  exec poppy sim "${options[@]}" "${common[@]}" "$@"
fi

# ----------------------------------------------------------------------------
# Two-state build, as the sign-off command builds benches
# ----------------------------------------------------------------------------

if [[ -z $build_dir || -z $executable ]]; then
  echo "sim: build needs -o DIR and -x EXE"
  exit 2
fi
mkdir -p "$build_dir"

# The executable is named by its full path, because a relative name would
# land below the build folder.
exec poppy verilate --binary --timing --assert -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
  --top-module "$top" --Mdir "$build_dir" -o "$(realpath -m "$executable")" "${common[@]}" "$@"
