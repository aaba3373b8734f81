#!/usr/bin/env bash
# Murphi runs of the remote ring, the sram controller pipeline and its request queues.
# Each run must end as listed within five minutes. The runs marked "fail" take
# out one safeguard and must stop on the named assertion.
set -u

here=$(cd "$(dirname "$0")" && pwd)
out=${MURPHI_OUT:-$here/../build/sram/formal}
limit=${MURPHI_LIMIT:-300}
mkdir -p "$out"

# rumur comes from Debian's packages; install it when it is missing, as root or through sudo -n
if ! command -v rumur >/dev/null; then
  command -v apt-get >/dev/null || { echo "rumur not found, and no apt-get to install it"; exit 1; }
  as_root=()
  [ "$(id -u)" -eq 0 ] || as_root=(sudo -n)
  "${as_root[@]}" apt-get update -q < /dev/null \
    && "${as_root[@]}" apt-get install -y -q --no-install-recommends --no-remove rumur < /dev/null \
    || { echo "rumur not found and could not be installed (apt-get install rumur)"; exit 1; }
  command -v rumur >/dev/null || { echo "rumur not found after installing it"; exit 1; }
fi

# an argument keeps only the runs whose names begin with it, for example "pipe"
only=${1:-}
passed=0
failed=0

# run NAME MODEL EXPECT [SED...]: EXPECT is "pass" or the text of the assertion that must fire
run() {
  local name=$1 model=$2 expect=$3
  shift 3
  if [ -n "$only" ] && [ "${name#$only}" = "$name" ]; then
    return
  fi
  local src=$out/$name.m
  cp "$here/$model" "$src"
  for edit in "$@"; do
    sed -i "$edit" "$src"
  done

  if ! rumur --deadlock-detection stuck --output "$out/$name.c" "$src" >"$out/$name.gen.log" 2>&1 \
     || ! cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread >>"$out/$name.gen.log" 2>&1; then
    echo "FAIL $name: does not build, see $out/$name.gen.log"
    failed=$((failed + 1))
    return
  fi

  local start=$SECONDS
  timeout "$limit" "$out/$name" >"$out/$name.log" 2>&1
  local status=$? seconds=$((SECONDS - start))
  local states
  states=$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' "$out/$name.log" | tail -1)

  if [ $status -eq 124 ]; then
    echo "FAIL $name: no result within ${limit} s"
    failed=$((failed + 1))
  elif [ "$expect" = pass ]; then
    if [ $status -eq 0 ] && grep -q 'No error found' "$out/$name.log"; then
      echo "ok   $name: ${states:-?} in ${seconds} s"
      passed=$((passed + 1))
    else
      echo "FAIL $name: $(grep -m1 -E 'failed|violated|error' "$out/$name.log")"
      failed=$((failed + 1))
    fi
  else
    if [ $status -ne 0 ] && grep -q "$expect" "$out/$name.log"; then
      echo "ok   $name: stops on \"$expect\" in ${seconds} s"
      passed=$((passed + 1))
    else
      echo "FAIL $name: expected \"$expect\", got status $status"
      failed=$((failed + 1))
    fi
  fi
}

ring=remote_ring.m
run ring              $ring pass
run ring_no_table     $ring "stale or foreign word taken as data" \
  's/USE_TABLE  : true;/USE_TABLE  : false;/'
run ring_tag_wrap     $ring "stale or foreign word taken as data" \
  's/USE_TABLE  : true;/USE_TABLE  : false;/' 's/CLEARED    : false;/CLEARED    : true;/'
run ring_unpaced      $ring "slot overwritten while the feeder reads it" \
  's/PACED      : true;/PACED      : false;/' 's/GUARD      : true;/GUARD      : false;/'
run ring_no_guard     $ring "slot overwritten while the feeder reads it" \
  's/GUARD      : true;/GUARD      : false;/'

pipe=sram_pipeline.m
# The reset run keeps the return path two stages short, because with the full path it does not
# finish within the limit. A reset clears every stage alike, and the other runs check the full length.
run pipe_reset        $pipe pass \
  's/SLOW_PROC  : true;/SLOW_PROC  : false;/' 's/RETURN_STAGES : [0-9]*;/RETURN_STAGES : 4;/'
# the waiting bounds do not depend on data, so these runs carry one value
run pipe_wait_lw      $pipe pass \
  's/RESETS     : true;/RESETS     : false;/' 's/WATCHED    : -1;/WATCHED    : 0;/' \
  's/HEAD_BOUND : [0-9]*;/HEAD_BOUND : 6;/' 's/VALUES     : 2;/VALUES     : 1;/'
run pipe_wait_lr      $pipe pass \
  's/RESETS     : true;/RESETS     : false;/' 's/WATCHED    : -1;/WATCHED    : 2;/' \
  's/HEAD_BOUND : [0-9]*;/HEAD_BOUND : 16;/' 's/VALUES     : 2;/VALUES     : 1;/'
run pipe_no_turnaround $pipe "write command in the cycle after a read" \
  's/TURNAROUND : true;/TURNAROUND : false;/'
# the credit matters only when the proc side stops taking read words
run pipe_proc_stops   $pipe pass \
  's/PROC_STOPS : false;/PROC_STOPS : true;/' 's/RESETS     : true;/RESETS     : false;/' \
  's/VALUES     : 2;/VALUES     : 1;/'
run pipe_no_credit    $pipe "return queue overflow" \
  's/CREDIT     : true;/CREDIT     : false;/' 's/PROC_STOPS : false;/PROC_STOPS : true;/' \
  's/RESETS     : true;/RESETS     : false;/' 's/VALUES     : 2;/VALUES     : 1;/'
run pipe_stray_return $pipe "read word with no read outstanding" \
  's/RESET_RETURNS : true;/RESET_RETURNS : false;/'

queue=request_queue.m
run queue             $queue pass
run queue_two         $queue pass 's/DEPTH      : 16;/DEPTH      : 2;/'
run queue_no_slack    $queue "request queue overflow" 's/SLACK      : 1;/SLACK      : 0;/'

if [ $((passed + failed)) -eq 0 ]; then
  echo "FAIL no run matches \"$only\""
  failed=1
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
