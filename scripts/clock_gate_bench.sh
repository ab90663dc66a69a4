#!/usr/bin/env bash
set -euo pipefail

# A level's clock gates and macro enables while it is idle. The bench probes every gate's output, so it runs on the
# RTL with the project's own cell models rather than under the sign-off's benches, which may not reach inside.
usage="usage: clock_gate_bench.sh lane|top WORK"
level=${1:?$usage}
work=${2:?$usage}
python=${PYTHON:-python3}
case "$level" in
  lane) bench=clock_gate_tb ;;
  top) bench=top_clock_gate_tb ;;
  *) echo "clock_gate_bench: FAIL: no level $level"; exit 1 ;;
esac
rm -rf "$work"
mkdir -p "$work"

"$python" scripts/cell_models.py "$work/asap7_cells.v" --registers behavioural
rtl=$("$python" -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "designs/d2c_$level.json")
verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --Mdir "$work/obj" --top-module "$bench" -o bench -Itb -Irtl \
  tb/d2c_tb_pkg.sv tb/d2c_gate_log.sv "$work/asap7_cells.v" tb/models/fakeram_256x64.v $rtl tb/d2c_tb_source.sv \
  tb/d2c_tb_ring.sv "tb/$bench.sv" >"$work/build.log" 2>&1 \
  || { tail -20 "$work/build.log"; echo "clock_gate_bench: FAIL: build"; exit 1; }

if ! "$work/obj/bench" | tee "$work/bench.log"; then
  echo "clock_gate_bench: FAIL: the bench stopped with an error"
  exit 1
fi
if ! grep -q "^BENCH PASS" "$work/bench.log"; then
  echo "clock_gate_bench: FAIL: no BENCH PASS in $work/bench.log"
  exit 1
fi
echo "clock_gate_bench: PASS: $level"
