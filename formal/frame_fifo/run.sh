#!/usr/bin/env bash
# Proof that the frame FIFO's registered free count never overstates the space, at four words and
# with both clocks free. The overstating run registers the count from the current write pointer and
# must fail.
set -u

here=$(cd "$(dirname "$0")" && pwd)
rtl=$here/../../rtl/eth
out=${FORMAL_OUT:-$here/../../build/formal/frame_fifo}
limit=${FORMAL_LIMIT:-600}
rm -rf "$out"
mkdir -p "$out"

command -v sby >/dev/null || { echo "frame_fifo: sby not found"; exit 1; }

# prove NAME EXPECT [SED]: EXPECT is PASS or FAIL, SED edits the FIFO source
prove() {
  local name=$1 expect=$2 edit=${3:-}
  local folder=$out/$name
  mkdir -p "$folder/src"
  cp "$here/harness.sv" "$here/free_count.sby" "$rtl/eth_sync.sv" "$rtl/eth_reset_join.sv" "$folder/src/"
  sed -e "$edit" "$rtl/eth_frame_fifo.sv" > "$folder/src/eth_frame_fifo.sv"
  if [ -n "$edit" ] && cmp -s "$rtl/eth_frame_fifo.sv" "$folder/src/eth_frame_fifo.sv"; then
    echo "frame_fifo: $name: the edit did not apply"
    return 1
  fi
  sed -i 's#^\.\./\.\./rtl/eth/##' "$folder/src/free_count.sby"

  (cd "$folder/src" && timeout "$limit" sby -f -d ../sby free_count.sby > ../sby.log 2>&1)
  local result
  result=$(sed -n 's/.*DONE (\([A-Z]*\),.*/\1/p' "$folder/sby.log" | tail -1)
  echo "frame_fifo: $name: ${result:-no result} (expected $expect)"
  [ "$result" = "$expect" ] || { tail -5 "$folder/sby.log"; return 1; }
  [ "$expect" = PASS ] || grep -m1 "failed assertion" "$folder/sby.log"
}

status=0
prove registered PASS || status=1
prove overstating FAIL 's/(wr_pointer_next - rd_pointer_next_seen)/(wr_pointer - rd_pointer_next_seen)/' || status=1
exit $status
