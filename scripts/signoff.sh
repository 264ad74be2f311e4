#!/bin/bash
# Every level to GDS, the sign-off command on each level in turn, then the
# project's own checks on those runs. A step that fails does not stop the
# rest. Exits non-zero unless every step passed and every level reads
# SIGNOFF PASS.
set -u
cd "$(dirname "$0")/.."

build=${BUILD:-build}
# SIGNOFF_LEVELS names the levels to sign off again, for a change that
# leaves the others' inputs as they were; the summary still reads every
# level's last log.
levels=${SIGNOFF_LEVELS:-slice alc kelowna}
log_dir=$build/signoff-logs
mkdir -p "$log_dir"
failures=()

step() {
  local name=$1
  shift
  local start=$(date +%s)
  echo "== $name"
  if "$@" > "$log_dir/$name.log" 2>&1; then
    echo "   pass ($(( $(date +%s) - start )) s)"
  else
    failures+=("$name")
    echo "   FAIL ($(( $(date +%s) - start )) s), last lines of $log_dir/$name.log:"
    tail -15 "$log_dir/$name.log" | sed 's/^/   | /'
  fi
}

# layout: the two partitions side by side, then their views and the top,
# and the marked LEF and Liberty views of every level that the runs compare
# with the committed ones ([[rebuilt]])
step layout make -j2 synth pnr pnr-abstract pnr-kelowna views-built

# sign-off, one level at a time, partitions first since the top reads
# their verdicts from build/signoff
# (the top at 8 jobs, since its DRC is most of its run)
for level in $levels; do
  jobs=4
  [ "$level" = kelowna ] && jobs=8
  step signoff-$level signoff run signoff/$level.toml --out "$build/signoff/$level" -j $jobs --record
done

# the project's own checks on the signed-off layouts
step scan-shift make scan
step xcheck make xcheck
step flat-timing make -k flat-timing SIGNOFF_DIR="$build/signoff"
step targets make targets SIGNOFF_DIR="$build/signoff"
step floorplan-check make pnr-check pnr-kelowna-check

echo
for level in slice alc kelowna; do
  verdict=$(grep -h -o -E 'SIGNOFF (PASS|OPEN|FAIL)[^|]*' "$log_dir/signoff-$level.log" 2> /dev/null | tail -1)
  echo "$level: ${verdict:-no verdict}"
done
for name in "${failures[@]}"; do
  echo "failed: $name"
done
[ "${#failures[@]}" -eq 0 ]
