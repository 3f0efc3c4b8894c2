# expect_fail NAME PATTERN ARGS...: crossings.py with ARGS must fail and print PATTERN; sets status=1 otherwise
expect_fail() {
  local name=$1 pattern=$2
  shift 2
  if python3 fpga/flow/crossings.py "$@" > "$out/$name.txt" 2>&1; then
    echo "FAIL planted fault '$name' passed"
    status=1
  elif grep -q -- "$pattern" "$out/$name.txt"; then
    echo "PASS planted fault '$name' caught: $(grep -m1 -- "$pattern" "$out/$name.txt" | sed 's/  */ /g')"
  else
    echo "FAIL planted fault '$name' failed without '$pattern'"
    cat "$out/$name.txt"
    status=1
  fi
}
