# Verilator build and verdict helpers for the test blocks' run.sh, sourced after sim_jobs is set

if ! command -v verilator > /dev/null; then
  echo "verilator not found"
  echo "0 passed, 1 failed"
  exit 1
fi

passed=0
failed=0

verilate() {
  local top=$1 dir=$2
  shift 2
  verilator --binary --timing -j "$sim_jobs" -Wno-fatal -Wno-lint -Wno-style --unroll-count 4 \
    -CFLAGS -O1 --top-module "$top" -Mdir "$dir" "$@" > "$dir.log" 2>&1
}

# A run passes only if it exits cleanly and its last line, Verilator's own
# closing report aside, is BENCH PASS
record() {
  local name=$1 log=$2 status=$3
  local last
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ]; then
    passed=$((passed + 1))
    echo "pass  $name: $(grep -h 'passed,' "$log" | tail -n 1)"
  else
    failed=$((failed + 1))
    echo "FAIL  $name (log $log)"
    grep -h 'ERROR\|passed,\|watchdog' "$log" | head -n 8 | sed 's/^/      /'
  fi
}
