#!/usr/bin/env bash
# prints the cells on the critical path of an out-of-context run; usage: tb/link/critical_path.sh TOP [SEED]
set -euo pipefail
cd "$(dirname "$0")/../.."
log=build/link/ooc/seed${2:-1}/$1.pnr.log
awk '/Critical path report for clock/{f=1} /Critical path report for cross/{f=0} f' "$log" \
  | grep -E "^Info: +(clk-to-q|logic|routing|setup)|Source|Sink" \
  | sed -E 's/^Info: +//' | awk '/Source/{print $1, substr($2,1,100)} !/Source|Sink/{t=$3} END{print "total", t}'
