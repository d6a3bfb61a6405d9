#!/bin/bash
set -u
cd "$(dirname "$0")/.."

usage="usage: check_skew.sh [-s SPEF_FOLDER] [-c 'slow fast' | -c 'slow=SS fast=FF'] [-l LIMIT_PS] [DATABASE]"
# A corner given as NAME=FILE reads FILE.spef from the SPEF folder, as
# sign-off names its parasitics by process corner (SS, FF, TT).
spef_folder=
corners="slow fast"
limit_ps=80
while getopts "s:c:l:h" option; do
  case $option in
    s) spef_folder=$OPTARG ;;
    c) corners=$OPTARG ;;
    l) limit_ps=$OPTARG ;;
    *) echo "$usage" >&2; exit 2 ;;
  esac
done
shift $((OPTIND - 1))

export SKEW_ODB=${1:-build/flow/results/asap7/aachen_ldc/base/6_final.odb}
export SKEW_SDC=flow/constraints/func.sdc
export SKEW_MACRO_LIB=build/flow/lib/fakeram_256x128.lib
export SKEW_LIMIT_PS=$limit_ps
export SKEW_MAX_FANOUT=100
export PLATFORM_DIR=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
work=${SKEW_WORK:-build/owncheck/skew}
mkdir -p $work

passed=0
failed=0
for item in $corners; do
  corner=${item%%=*}
  spef_name=${item#*=}
  export SKEW_CORNER=$corner
  export SKEW_SPEF=
  export SKEW_DUMP=$work/$corner.arrivals
  log=$work/$corner.log
  if [ -n "$spef_folder" ]; then
    SKEW_SPEF=$spef_folder/$spef_name.spef
  fi

  # Each corner in its own session, so that no latency mixes corners.
  if [ ! -s "$SKEW_ODB" ]; then
    echo "FAIL  $corner: no database at $SKEW_ODB"
    failed=$((failed + 1))
    continue
  fi
  if [ -n "$SKEW_SPEF" ] && [ ! -s "$SKEW_SPEF" ]; then
    echo "FAIL  $corner: no parasitics at $SKEW_SPEF"
    failed=$((failed + 1))
    continue
  fi
  timeout 1800 openroad -no_splash -no_init -exit scripts/check_skew.tcl > $log 2>&1
  status=$?
  grep -E '^(PASS|FAIL|corner) ' $log
  counts=$(sed -n 's/^check_skew: \([0-9]*\) passed, \([0-9]*\) failed$/\1 \2/p' $log)
  if [ -z "$counts" ]; then
    echo "FAIL  $corner: openroad ended with status $status and no result (see $log)"
    grep -E '^\[ERROR|^Error' $log | head -5
    failed=$((failed + 1))
    continue
  fi
  read corner_passed corner_failed <<< "$counts"
  passed=$((passed + corner_passed))
  failed=$((failed + corner_failed))
  if [ $status -ne 0 ] && [ $corner_failed -eq 0 ]; then
    echo "FAIL  $corner: openroad ended with status $status (see $log)"
    failed=$((failed + 1))
  fi
done

echo "check_skew: $passed passed, $failed failed"
[ $failed -eq 0 ]
