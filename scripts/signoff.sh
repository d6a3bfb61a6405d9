#!/bin/bash
# Runs the sign-off command and every own check on the final results, even
# after a failure, and closes with one count line.
cd "$(dirname "$0")/.."
results=build/flow/results/asap7/aachen_ldc/base
out=build/signoff/full
logs=build/signoff/own
STEP_LOGS=$logs
source scripts/steps.sh

# FEED POINTS
# The committed feed points must be those of the grid just built.
step bumps bash -c "openroad -no_splash -python -exit scripts/bump_sources.py --odb $results/6_final.odb \
  --floorplan build/flow/floorplan.json --out $logs/bumps.toml && diff <(tail -n +2 $logs/bumps.toml) <(tail -n +2 signoff/bumps.toml)"

# SIGN-OFF
# OPEN exits 0 like PASS, so the verdict line is printed as well.
step signoff signoff run signoff/aachen_ldc.toml --out $out "$@"
grep -h '^SIGNOFF' $logs/signoff.log

# IR MAPS
# The hand-off's drop maps, from the sign-off IR tables just written.
step ir_maps make --no-print-directory ir-maps

# OWN CHECKS
step floorplan env LDC_ODB=$results/6_final.odb LDC_FLOORPLAN=build/flow/floorplan.json \
  openroad -no_splash -python -exit scripts/check_floorplan.py
step vt_mix python3 scripts/check_vt_mix.py $results/6_final.v
step skew bash scripts/check_skew.sh -s $out/parasitics -c "slow=SS fast=FF typical=TT" $results/6_final.odb
step clock_ir python3 scripts/check_clock_ir.py --odb $results/6_final.odb --tables $out/ir --supply 0.7
step idle_power bash scripts/check_idle_power.sh -d $results/6_final.odb -n $results/6_final.v \
  -s $out/parasitics/TT.spef
step scan_shift bash scripts/scan_shift.sh $results/6_final.v
step xcheck bash scripts/xcheck.sh $results/6_final.v

echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
