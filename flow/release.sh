#!/usr/bin/env bash
# Release runs from a clean checkout, after bash .ci/run has made build/venv. Stops at the first failure.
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
[ -x build/venv/bin/python ] || { echo "release: no build/venv, run bash .ci/run first"; exit 1; }
python=$PWD/build/venv/bin/python
export PATH="$PWD/build/venv/bin:$PATH"
"$python" -c 'import matplotlib' 2> /dev/null \
  || "$python" -m pip install --quiet --no-cache-dir --disable-pip-version-check matplotlib==3.11.2 \
  || { echo "release: matplotlib could not be installed"; exit 1; }

mkdir -p build/release
echo "release of $(git rev-parse HEAD)" | tee build/release/steps.txt
began=$(date +%s)

step() {
  local name=$1
  shift
  local started=$(date +%s)
  echo "== $name"
  if ! "$@"; then
    echo "release: FAIL at $name after $(($(date +%s) - started)) s" | tee -a build/release/steps.txt
    exit 1
  fi
  echo "$name: $(($(date +%s) - started)) s" | tee -a build/release/steps.txt
}

step "make ci" make -j8 --output-sync=target ci PYTHON="$python"
step "make model" make model PYTHON="$python"
step "make stats" make stats PYTHON="$python"
step "make ooc" make ooc PYTHON="$python"
step "make pnr" make pnr SEED="1 2 3 4" PYTHON="$python"
step "coverage" bash tb/coverage/run.sh
step "gate smoke test" bash tb/gate/run.sh
step "four-state run" bash tb/top/xcheck.sh
step "top-level cases" bash tb/top/run.sh --all
step "make rates" make rates
step "ecppack seed 1" ecppack --compress build/pnr/seed1/ddor_top.config build/release/ddor_top.bit

echo "release: every step passed in $(($(date +%s) - began)) s" | tee -a build/release/steps.txt
