#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

source=${LOCK_SOURCE:-build/denc_top_config_lock/src}
scratch=${1:-build/lock_mutants}
target=rtl/top_register_file.v

if [ ! -f "$source/applied" ]; then
  echo "error: $source holds no patched copy, run make cl-source first"
  exit 2
fi

# SCRATCH COPY
rm -rf "$scratch"
mkdir -p "$scratch/logs"
cp -r "$source/rtl" "$source/sim" "$source/tb" "$source/tests" "$scratch/"
cp "$scratch/$target" "$scratch/original.v"

# The arguments are pairs of old and new text. Each old text must occur exactly once, so that
# an edit which no longer matches the RTL stops the script instead of leaving an unmutated copy
# to pass.
edit() {
  python3 - "$scratch/$target" "$@" <<'PYTHON'
import sys

path, pairs = sys.argv[1], sys.argv[2:]
with open(path) as handle:
    text = handle.read()
for old, new in zip(pairs[::2], pairs[1::2]):
    if text.count(old) != 1:
        sys.exit(f"{old!r} occurs {text.count(old)} times in {path}")
    text = text.replace(old, new)
with open(path, "w") as handle:
    handle.write(text)
PYTHON
}

bench() {
  local name=$1
  "$scratch/tb/run_bench.sh" > "$scratch/logs/$name.log" 2>&1 && status=0 || status=$?
  mkdir -p "$scratch/logs/$name"
  cp "$scratch"/build/bench/*.log "$scratch/logs/$name/" 2>/dev/null || true
  if grep -q '^build failed' "$scratch/logs/$name.log"; then
    echo "error: $name does not build, see $scratch/logs/$name.log"
    exit 2
  fi
  failing=$(awk '$2 == "FAIL" { print $1 }' "$scratch/logs/$name.log" | tr '\n' ' ')
  return $status
}

# BASELINE
cp "$scratch/original.v" "$scratch/$target"
if ! bench baseline; then
  echo "error: the unmutated copy fails ($failing), see $scratch/logs/baseline.log"
  exit 2
fi
echo "baseline passes"

# MUTANTS
survivors=0
count=0

mutant() {
  local name=$1
  shift
  cp "$scratch/original.v" "$scratch/$target"
  edit "$@" || { echo "error: mutant $name does not apply"; exit 2; }
  count=$((count + 1))
  if bench "$name"; then
    survivors=$((survivors + 1))
    printf '%-28s SURVIVES\n' "$name"
  else
    printf '%-28s caught by %s\n' "$name" "$failing"
  fi
}

mutant never_set \
  "lock <= !apb_reset;" "lock <= 1'b0;"
mutant set_by_bit_1 \
  "write & select_lock & apb_pwdata[0]" "write & select_lock & apb_pwdata[1]"
mutant set_by_any_write \
  "write & select_lock & apb_pwdata[0]" "write & select_lock"
mutant cleared_by_write_of_0 \
  "write & select_lock & apb_pwdata[0]" "write & select_lock" \
  "lock <= !apb_reset;" "lock <= !apb_reset & apb_pwdata[0];"
mutant no_refusal_chan \
  "(select_staged & lock)" "(((|select_coef) | (|select_weight)) & lock)"
mutant no_refusal_coef \
  "(select_staged & lock)" "(((|select_chan) | (|select_weight)) & lock)"
mutant no_refusal_weight \
  "(select_staged & lock)" "(((|select_chan) | (|select_coef)) & lock)"
mutant refusal_only_pending \
  "(select_staged & lock)" "(select_staged & lock & pending)"
mutant refused_mute \
  "(select_staged & lock)" "((select_staged | select_mute) & lock)"
mutant refused_commit \
  "(select_staged & lock)" "((select_staged | select_commit) & lock)"
mutant refused_lock_pending \
  "((select_staged | select_commit) & pending)" "((select_staged | select_commit | select_lock) & pending)"
mutant refused_reads \
  "wire error = !mapped | (apb_pwrite & write_refused);" \
  "wire error = !mapped | (apb_pwrite & write_refused) | (select_staged & lock);"
mutant refused_write_taken \
  "wire write = complete & apb_pwrite & !error;" \
  "wire write = complete & apb_pwrite & !(error & !(select_staged & lock));"
mutant read_bit_0_missing \
  "read_data = {31'd0, lock};" "read_data = 32'd0;"
mutant lock_unmapped \
  "select_status | select_lock | select_staged" "select_status | select_staged"
mutant reset_term_missing \
  "(apb_reset | (write & select_lock & apb_pwdata[0]))" "(write & select_lock & apb_pwdata[0])"
mutant set_by_reset \
  "lock <= !apb_reset;" "lock <= 1'b1;"

# VERDICT
cp "$scratch/original.v" "$scratch/$target"
echo "$((count - survivors)) of $count mutants caught"
if [ "$survivors" -ne 0 ]; then
  echo FAIL
  exit 1
fi
echo PASS
