#!/usr/bin/env bash
# usage: tb/sdram/plant_rtl.sh NAME FILE SED_EXPRESSION MESSAGE COMMAND
# runs COMMAND with PLANTED_RTL set to a copy of rtl/ whose FILE is edited by SED_EXPRESSION and
# PLANTED_BUILD to a folder for its outputs; passes only when COMMAND fails with a FAIL line and
# prints MESSAGE
set -uo pipefail
cd "$(dirname "$0")/../.."
name=$1
file=$2
expression=$3
message=$4
command=$5

work=$PWD/build/planted_rtl/$name
rm -rf "$work"
mkdir -p "$work"
cp -r rtl "$work/rtl"
sed -i -e "$expression" "$work/rtl/$file"
if cmp -s "rtl/$file" "$work/rtl/$file"; then
  echo "FAIL planted $name: the edit does not apply to rtl/$file"
  exit 1
fi
diff "rtl/$file" "$work/rtl/$file"

PLANTED_RTL=$work/rtl PLANTED_BUILD=$work sh -c "$command" >"$work/run.log" 2>&1
status=$?
tail -n 3 "$work/run.log"
if [ "$status" -eq 0 ] || [ "$status" -ge 128 ] || ! grep -q "FAIL" "$work/run.log"; then
  echo "FAIL planted $name: exit status $status, the run should have failed with a FAIL line"
  exit 1
fi
if ! grep -qF "$message" "$work/run.log"; then
  echo "FAIL planted $name: the run failed without printing \"$message\" (log in $work/run.log)"
  exit 1
fi
grep -m 1 -F "$message" "$work/run.log"
echo "PASS planted $name caught by: $message"
