#!/bin/bash
# Runs every check of a landing in order and keeps going after a failure, so
# that one report shows all of them. Exits non-zero if any step failed.
set -u
cd "$(dirname "$0")/.."

log_dir=${BUILD:-build}/ci
mkdir -p "$log_dir"
passed=0
failed=0
listed=0
failures=()

step() {
  local name=$1
  shift
  local start=$(date +%s)
  echo "== $name"
  if "$@" > "$log_dir/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "   pass ($(( $(date +%s) - start )) s)"
  elif grep -q "^$name[[:space:]]" signoff/pending 2>/dev/null; then
    # a known miss of one of the project's own checks, listed with its figure
    listed=$((listed + 1))
    echo "   listed miss ($(( $(date +%s) - start )) s): $(grep "^$name[[:space:]]" signoff/pending | head -1)"
    tail -5 "$log_dir/$name.log" | sed 's/^/   | /'
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "   FAIL ($(( $(date +%s) - start )) s), last lines of $log_dir/$name.log:"
    tail -25 "$log_dir/$name.log" | sed 's/^/   | /'
  fi
}

# tools that the checks need
step tools bash -c 'for tool in signoff verilator openroad python3 make; do command -v $tool || { echo "missing: $tool"; exit 1; }; done; make -s tools-check'

# sources
step lint make lanes
step lanes2 make lanes2
step pairs-lanes make pairs-lanes
step regreset-lanes make regreset-lanes
step regtime-lanes make regtime-lanes
step bench make bench
step coverage make coverage
step mutants make mutants
step mutant-check make mutant-check
step mutant-check-faults make mutant-check-bad
step targets-latency make targets-latency

# layout at full size, as far as each level goes
step synth make -j3 synth
step reset-check make reset-check
step reset-check-bad make reset-check-bad
step route-slice make pnr-slice
step route-alc make pnr-alc
step views make -j2 pnr-abstract
# The top's final stage keeps a layout with findings, because some follow
# from the partitions' views, so its verdict is read here.
step place-kelowna make pnr-kelowna-placed
step route-kelowna bash -c 'make pnr-kelowna && tail -1 build/pnr/kelowna/reports/final_judge.txt && tail -1 build/pnr/kelowna/reports/final_judge.txt | grep -q " 0 not on the pending list"'

# gaps at short edges on M1 to M3 over each whole die, which the sign-off's
# DRC deck does not report, and drawn layouts that the check must refuse
step short-edges make short-edges
step short-edges-faults make short-edges-faults

# each routed netlist against the RTL, and a netlist with one gate changed
step equiv-slice make equiv-slice
step equiv-alc make equiv-alc
step equiv-kelowna make equiv-kelowna
step equiv-faults make equiv-faults

# constraints and taps of each placed level, one sign-off run at a time
step early-slice make pnr-slice-early
step early-alc make pnr-alc-early
step early-kelowna make pnr-kelowna-early

# floorplan and scan targets, and the checks' own bad inputs
step floorplan-check make pnr-check pnr-kelowna-check
step floorplan-check-faults make test-floorplan
step scan-shift make scan
step scan-shift-faults make scan-faults
step xcheck make xcheck
step xcheck-faults make xcheck-faults
step targets-check-faults make test-targets
step handoff-check-faults make handoff-check-bad
step targets-slvt make targets-slvt
step targets-utilization make targets-utilization

echo
for name in "${failures[@]}"; do
  echo "failed: $name"
done
[ "$listed" -eq 0 ] || echo "$listed listed in signoff/pending"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
