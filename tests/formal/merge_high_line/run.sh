#!/usr/bin/env bash
set -euo pipefail

HERE=$(cd "$(dirname "$0")" && pwd)
ROOT=$(cd "$HERE/../../.." && pwd)
BUILD=$ROOT/build/formal/merge_high_line
export TMPDIR=/tmp

task=equiv
case "${1:-}" in
  "") ;;
  --bad) task=bad ;;
  *) echo "usage: $0 [--bad]" >&2; exit 2 ;;
esac

# MUTATED COPIES
# The load condition must appear exactly once, so a change to the RTL stops the
# run here instead of proving an unmutated copy.
mutate() {
  local value=$1
  local dir=$BUILD/stuck_at_$value
  mkdir -p "$dir"
  python3 - "$ROOT/rtl/smw_merge.sv" "$dir/smw_merge_mut.sv" "$value" <<'PY'
import sys
source, target, value = sys.argv[1:]
text = open(source).read()
edits = [("module smw_merge #(", "module smw_merge_mut #("),
         ("if (act_vec && !half_q) begin", "if (1'b%s && !half_q) begin" % value)]
for old, new in edits:
    count = text.count(old)
    if count != 1:
        sys.exit("run.sh: '%s' found %d times in %s, expected once" % (old, count, source))
    text = text.replace(old, new)
open(target, "w").write(text)
PY
}

mutate 1
mutate 0

# PROOF
status=0
(cd "$HERE" && sby -f -j 2 -d "$BUILD/$task" merge_high_line.sby "$task") || status=$?
log=$BUILD/$task/logfile.txt

if [[ $status -eq 0 ]] && grep -q "DONE (PASS" "$log"; then
  echo "merge_high_line $task: PASS"
  exit 0
fi

grep -E "Assert failed|failed assertion|counterexample|Status:|DONE" "$log" || true
echo "merge_high_line $task: not proved (sby exit $status), see $log" >&2
exit 1
