#!/usr/bin/env bash
# Release runs from a clean checkout into an empty build folder. The CI stages run first (bash .ci/run,
# which also makes build/venv); the full-size steps that do not depend on each other then run side by
# side in six lanes, each lane's steps in order, and the run fails if any step fails.
# Lanes and their cores: place and route (four seeds, one core each), delay statistics
# (STATS_PROCESSES, default 8, about 23 process-hours in all, at a lower priority so the other lanes
# keep their cores), the rate bench (one), the unit timing
# (four seeds side by side), the Murphi models then the gate-level and four-state runs (one to four),
# and the top-level cases then coverage (TOP_JOBS, default 4).
set -uo pipefail
cd "$(dirname "$0")/.."

# yosys-abc hangs with a dumb terminal and a long TMPDIR
export TMPDIR=/tmp
export TERM=xterm

if [ -n "$(git status --porcelain)" ]; then
  git status --short | head -20
  echo "release: the checkout is not clean"
  exit 1
fi
if [ -n "$(ls -A build 2> /dev/null)" ]; then
  echo "release: build/ is not empty; a release run starts from an empty build folder"
  exit 1
fi

mkdir -p build/release
log=build/release/steps.txt
echo "release of $(git rev-parse HEAD), began $(date -u +%FT%TZ)" | tee "$log"
began=$(date +%s)

step() {
  local name=$1
  shift
  local started=$(date +%s) file=build/release/$(echo "$name" | tr ' ' '_').log
  echo "== $name (log $file)"
  if ! "$@" > "$file" 2>&1 < /dev/null; then
    echo "release: FAIL at $name after $(($(date +%s) - started)) s" | tee -a "$log"
    tail -20 "$file"
    return 1
  fi
  echo "$name: $(($(date +%s) - started)) s" | tee -a "$log"
}

step "ci" bash .ci/run || exit 1
python=$PWD/build/venv/bin/python
export PATH="$PWD/build/venv/bin:$PATH"
"$python" -c 'import matplotlib' 2> /dev/null \
  || "$python" -m pip install --quiet --no-cache-dir --disable-pip-version-check matplotlib==3.11.2 \
  || { echo "release: matplotlib could not be installed" | tee -a "$log"; exit 1; }

export TOP_JOBS=${TOP_JOBS:-4}
stats_processes=${STATS_PROCESSES:-8}

lane_pnr() {
  step "make pnr" make pnr PYTHON="$python" || return 1
  committed=$(sed -n 's/^COMMITTED_SEED=//p' flow/pnr.sh)
  step "bitstream of seed $committed" cp "build/pnr/seed$committed/ddor_top.bit" build/release/ddor_top.bit
}
lane_stats() {
  step "make stats" nice -n 10 make stats PYTHON="$python" STATS_PROCESSES="$stats_processes"
}
lane_rates() {
  step "make rates" make rates PYTHON="$python"
}
lane_ooc() {
  step "make ooc" make ooc PYTHON="$python"
}
lane_units() {
  step "make model" make model PYTHON="$python" || return 1
  step "gate smoke test" bash tb/gate/run.sh || return 1
  step "four-state run" bash tb/top/xcheck.sh
}
lane_top() {
  step "top-level cases" bash tb/top/run.sh --all || return 1
  step "coverage" bash tb/coverage/run.sh
}

pids=()
for lane in lane_pnr lane_stats lane_rates lane_ooc lane_units lane_top; do
  $lane &
  pids+=($!)
done
failed=0
for pid in "${pids[@]}"; do wait "$pid" || failed=$((failed + 1)); done

if [ $failed -gt 0 ]; then
  echo "release: $failed of ${#pids[@]} lanes failed after $(($(date +%s) - began)) s" | tee -a "$log"
  exit 1
fi
echo "release: every step passed in $(($(date +%s) - began)) s" | tee -a "$log"
