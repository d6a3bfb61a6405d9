#!/bin/bash
set -u
cd "$(dirname "$0")/.."

results=build/flow/results/asap7/aachen_ldc/base
usage="usage: check_idle_power.sh [-d DATABASE] [-n NETLIST | -w] [-s SPEF] [-c CORNER] [-l LIMIT_PCT]"
database=$results/6_final.odb
netlist=$results/6_final.v
write_netlist=0
spef=
corner=typical
limit_pct=15
while getopts "d:n:ws:c:l:h" option; do
  case $option in
    d) database=$OPTARG ;;
    n) netlist=$OPTARG ;;
    w) write_netlist=1 ;;
    s) spef=$OPTARG ;;
    c) corner=$OPTARG ;;
    l) limit_pct=$OPTARG ;;
    *) echo "$usage" >&2; exit 2 ;;
  esac
done

work=build/owncheck/idle_power
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
scope=idle_power_window/bench/dut
runs="idle fisheye"
passed=0
failed=0
mkdir -p $work

item() {
  if [ "$1" -eq 0 ]; then
    echo "PASS  $2"
    passed=$((passed + 1))
  else
    echo "FAIL  $2"
    failed=$((failed + 1))
  fi
}

finish() {
  echo "check_idle_power: $passed passed, $failed failed"
  [ $failed -eq 0 ]
  exit
}

took() {
  echo "      $1 took $((SECONDS - step_start)) s"
  step_start=$SECONDS
}

# INPUTS
step_start=$SECONDS
[ -s "$database" ] || { item 1 "no database at $database"; finish; }
[ -z "$spef" ] || [ -s "$spef" ] || { item 1 "no parasitics at $spef"; finish; }
if [ $write_netlist -eq 1 ]; then
  netlist=$work/netlist.v
  ODB=$database NETLIST=$netlist openroad -no_splash -no_init -exit scripts/idle_power_netlist.tcl \
    > $work/netlist.log 2>&1 || { item 1 "could not write a netlist from $database (see $work/netlist.log)"; finish; }
  took "netlist"
fi
[ -s "$netlist" ] || { item 1 "no netlist at $netlist"; finish; }
echo "database $database, netlist $netlist, corner $corner, parasitics ${spef:-estimated from placement}"

# CELL MODELS
# The kit's Liberty functions as Yosys reads them, with the clock gates
# written by hand. The macros use the bench's model.
libraries=$(echo $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_{LVT,RVT,SLVT}_TT_nldm_2*.lib.gz \
  $platform/lib/NLDM/asap7sc7p5t_SEQ_{LVT,RVT,SLVT}_TT_nldm_220123.lib)
yosys -q -l $work/cells.log -p "read_liberty -ignore_miss_func $libraries; write_verilog -noattr $work/cells.v" \
  || { item 1 "cell models could not be written (see $work/cells.log)"; finish; }

# GATE-LEVEL BUILD
# Every cell is traced, because OpenSTA takes activity from the cells' pins
# and not from the nets between them. Verilator leaves out names with a
# leading underscore, which keeps the cells' internal signals out of the SAIF
# and costs only the few top-level cells so named. The bench and the flat
# netlist become hundreds of MB of C++, which compile several times faster
# without optimization, so the build stays at -O0. The build is reused while
# its sources and options are unchanged.
bench_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
bench_models=$(echo $bench_files | tr ' ' '\n' | grep -v '^tb/ldc_tb_pkg.sv$')
sources="tb/ldc_tb_pkg.sv tb/fakeram_256x128.sv tests/xcheck/asap7_icg.v $work/cells.v $netlist $bench_models
  scripts/idle_power_window.sv"
verilate() {
  verilator --binary --timing --trace-saif --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    --top-module idle_power_window -Mdir $work/gate -o gate -j 4 --output-split 20000 \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" $sources > $work/gate.log 2>&1
}
build_hash=$( (declare -f verilate; echo $sources; cat $sources) | sha256sum | cut -d' ' -f1)
if [ -x $work/gate/gate ] && [ "$(cat $work/gate.sha256 2>/dev/null)" = "$build_hash" ]; then
  echo "      gate-level build reused"
else
  rm -f $work/gate.sha256
  verilate || { item 1 "gate-level bench does not build (see $work/gate.log)"; finish; }
  echo $build_hash > $work/gate.sha256
fi
took "cell models and gate-level build"

# WINDOWS
# A first, whole run must pass and gives the window. The idle window is the
# bench's own, and the full-load window runs from the first read burst to the
# last stream beat. The fisheye run stops after its first frame, the 128 x 96
# window at the rated rate, because its three full-height stripes take far
# longer at gate level than the time-out allows. Power is still reported after
# a failed run, but the check then fails.
declare -A from_ns=() to_ns=() power=() plusargs=([idle]="" [fisheye]="+frames=1")
for run in $runs; do
  log=$work/gate_$run.log
  timeout 3600 $work/gate/gate +test=$run ${plusargs[$run]} +period_ns=1 > $log 2>&1
  grep -q '^BENCH PASS$' $log
  item $? "gate-level $run run passes the bench (see $log)"
  if [ $run = idle ]; then
    start=$(sed -n 's/^FIGURE idle_start_ns //p' $log)
    end=$(sed -n 's/^FIGURE idle_end_ns //p' $log)
  else
    read start end < <(sed -n 's/^WINDOW marks first_burst_ns \([0-9.-]*\) last_beat_ns \([0-9.-]*\)$/\1 \2/p' $log)
  fi
  if [ -z "$start" ] || [ -z "$end" ] || ! awk -v a="$start" -v b="$end" 'BEGIN { exit !(a > 0 && b > a) }'; then
    item 1 "$run: no window in $log"
    continue
  fi
  took "$run run"

  # Both ends sit a quarter period after a rising edge, where no input moves.
  from_ns[$run]=$(awk -v t="$start" 'BEGIN { printf "%.3f", t + 0.25 }')
  to_ns[$run]=$(awk -v t="$end" 'BEGIN { printf "%.3f", t + 0.25 }')
  log=$work/gate_${run}_window.log
  saif=$work/gate_$run.saif
  rm -f $saif
  timeout 3600 $work/gate/gate +test=$run ${plusargs[$run]} +period_ns=1 +window_from_ns=${from_ns[$run]} \
    +window_to_ns=${to_ns[$run]} +saif=$saif > $log 2>&1
  status=$?
  close=$(grep '^WINDOW close' $log)
  if [ $status -ne 0 ] || [ ! -s $saif ] || [ -z "$close" ]; then
    item 1 "$run: window run ended with status $status and ${close:-no window} (see $log)"
    continue
  fi
  echo "      $run: window ${from_ns[$run]} to ${to_ns[$run]} ns, ${close#WINDOW close * }"
  took "$run window run"

  # SAIF FOR OPENSTA
  # Verilator counts the SAIF duration from time 0, however late the dump
  # starts, so the duration and the low times are cut back to the window.
  # OpenSTA's reader allows no '/' in a name, but it takes the quoted name of
  # an INSTANCE as the instance name, so every cell below the scope is written
  # quoted, with its brackets escaped as in the database. The flat top level's
  # net records are pins only where they name a port, so those that cannot
  # be read are dropped.
  python3 - $saif $work/power_$run.saif $scope ${from_ns[$run]} ${to_ns[$run]} <<'EOF_PY'
import re, sys
source, target, scope, start, end = sys.argv[1], sys.argv[2], sys.argv[3].split("/"), float(sys.argv[4]), float(sys.argv[5])
record = re.compile(r"\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\) \(TB (\d+)\) \(TC (\d+)\)\)")
readable = re.compile(r"[A-Za-z_][A-Za-z0-9_$\[\]\\.]*")
header = re.compile(r'//.*|\(SAIFILE|\((SAIFVERSION|DIRECTION|PROGRAM_NAME) "[^"]*"\)|\(DIVIDER / \)')

def fail(message):
    sys.exit(f"{source} line {number}: {message}")

window = cut = None
stack = []              # (kind, kept) per open bracket
path = []
pending_net = False
cells = pins = top_nets = dropped = 0
with open(source) as lines, open(target, "w") as out:
    for number, line in enumerate(lines, 1):
        text = line.strip()
        kept = bool(stack) and stack[-1][1]

        # HEADER
        if header.fullmatch(text):
            if text == "(SAIFILE":
                stack.append(("file", True))
            out.write(line)
        elif match := re.fullmatch(r"\(TIMESCALE 1(ps|ns)\)", text):
            window = round((end - start) * (1000 if match.group(1) == "ps" else 1))
            out.write(line)
        elif match := re.fullmatch(r"\(DURATION (\d+)\)", text):
            if window is None:
                fail("DURATION before TIMESCALE")
            cut = int(match.group(1)) - window
            if cut < 0:
                fail(f"duration {match.group(1)} shorter than the window {window}")
            out.write(f"(DURATION {window})\n")

        # HIERARCHY
        elif match := re.fullmatch(r"\(INSTANCE (\S+)", text):
            if cut is None:
                fail("INSTANCE before DURATION")
            path.append(match.group(1))
            depth = len(path)
            if depth <= len(scope) and path == scope[:depth]:
                stack.append(("instance", True))
                out.write(f"(INSTANCE {match.group(1)}\n")
            elif depth == len(scope) + 1 and path[:-1] == scope:
                name = re.sub(r"([\[\]])", r"\\\1", match.group(1))
                quoted = name.replace("\\", "\\\\").replace('"', '\\"')
                stack.append(("instance", True))
                out.write(f'(INSTANCE "{quoted}" cell\n')
                cells += 1
            else:
                stack.append(("instance", False))
        elif text == "(NET":
            kept = kept and len(path) >= len(scope)
            stack.append(("net", kept))
            pending_net = kept
        elif text == ")":
            if not stack:
                fail("unbalanced bracket")
            kind, was_kept = stack.pop()
            if kind == "instance":
                path.pop()
            if was_kept and not (kind == "net" and pending_net):
                out.write(")\n")
            pending_net = False

        # ACTIVITY
        elif match := record.fullmatch(text):
            if not stack or stack[-1][0] != "net":
                fail("activity outside a NET group")
            name = match.group(1)
            t0, t1, tz, tx, tb, tc = map(int, match.groups()[1:])
            if t0 < cut or t0 + t1 + tz + tx != window + cut:
                fail(f"{name} does not cover the window")
            if not kept:
                continue
            if not readable.fullmatch(name):
                dropped += 1
                continue
            if len(path) == len(scope):
                top_nets += 1
            else:
                pins += 1
            if pending_net:
                out.write("(NET\n")
                pending_net = False
            out.write(f"({name} (T0 {t0 - cut}) (T1 {t1}) (TZ {tz}) (TX {tx}) (TB {tb}) (TC {tc}))\n")
        else:
            fail(f"cannot read '{text[:80]}'")
if stack:
    sys.exit(f"{source}: {len(stack)} brackets left open")
if cells == 0:
    sys.exit(f"{source}: no instance below {'/'.join(scope)}")
print(f"      {cells} instances with {pins} pin records, {top_nets} top-level records, {dropped} unreadable records dropped")
EOF_PY
  [ $? -eq 0 ] || { item 1 "$run: SAIF could not be rewritten for OpenSTA"; continue; }

  # POWER
  POWER_ODB=$database POWER_SAIF=$work/power_$run.saif POWER_SCOPE=$scope POWER_CORNER=$corner \
    POWER_SPEF=$spef POWER_SDC=flow/constraints/func.sdc POWER_MACRO_LIB=build/flow/lib/fakeram_256x128.lib \
    PLATFORM_DIR=$platform timeout 1800 openroad -no_splash -no_init -threads 4 -exit scripts/idle_power.tcl \
    > $work/power_$run.log 2>&1
  log=$work/power_$run.log
  annotated=
  register_pins=
  read annotated unannotated < <(awk '$1 == "saif" { a = $2 } $1 == "unannotated" { u = $2 }
    END { if (a != "" && u != "") print a, u }' $log)
  read register_annotated register_pins < <(sed -n 's/^ACTIVITY registers //p' $log)
  if [ -z "$annotated" ] || [ -z "$register_pins" ]; then
    item 1 "$run: no activity annotation report (see $log)"
    continue
  fi
  # Every register output and clock pin is simulated, so fewer than 90% of
  # them annotated means that the SAIF names miss the database.
  awk -v a=$register_annotated -v n=$register_pins 'BEGIN { exit !(n > 0 && a >= 0.9 * n) }'
  item $? "$run: SAIF annotates $register_annotated of $register_pins register output and clock pins (at least 90%),
      $annotated of $((annotated + unannotated)) pins in all"
  total=$(sed -n 's/^POWER total //p' $log)
  read macro_count macro_power < <(sed -n 's/^POWER macros //p' $log)
  if [ -z "$total" ] || [ -z "$macro_power" ]; then
    item 1 "$run: no power report (see $log)"
    continue
  fi
  power[$run]=$(awk -v t="$total" -v m="$macro_power" 'BEGIN { printf "%.6e", t - m }')
  echo "      $run: total $total W, $macro_count macros $macro_power W, standard cells ${power[$run]} W"
  took "$run power"
done
[ ${#power[@]} -eq 2 ] || finish

# IDLE AGAINST FULL LOAD
awk -v idle=${power[idle]} -v full=${power[fisheye]} -v limit=$limit_pct 'BEGIN {
  share = 100 * idle / full
  printf "%s  idle %.3f mW is %.2f%% of full load %.3f mW (at most %g%%)\n",
    (full > 0 && share <= limit) ? "PASS" : "FAIL", 1000 * idle, share, 1000 * full, limit
  exit !(full > 0 && share <= limit)
}'
item $? "idle against full load" > /dev/null
finish
