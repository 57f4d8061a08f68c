#!/bin/sh
# runs every bench run on a build of the top with another lane count; the bench itself never
# overrides parameters, so the top is copied with its default changed
set -eu
lanes=${1:?lane count}
build=${BUILD_DIR:-build}/bench_lanes$lanes
mkdir -p "$build"
sed "s/parameter int LANES = 4/parameter int LANES = $lanes/" rtl/serpens_cpb.sv > "$build/serpens_cpb.sv"
grep -q "LANES = $lanes" "$build/serpens_cpb.sv"
{
  ls rtl/*.sv | grep -v '/serpens_cpb.sv$'
  echo "$build/serpens_cpb.sv"
  ls tb/models/*.sv
  echo tb/serpens_cpb_tb.sv
} > "$build/files.f"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --assert --timescale 1ns/1ps \
  -j "${THREADS:-4}" --top-module serpens_cpb_tb -f "$build/files.f" -o vsim --Mdir "$build/obj" > "$build/build.log" 2>&1

status=0
python3 -c 'import json; [print(run) for run in json.load(open("design.json"))["bench"]["plusargs"]]' > "$build/runs.txt"
while read -r run; do
  # shellcheck disable=SC2086
  "$build/obj/vsim" $run +period_ns=0.889 > "$build/run.log" 2>&1 || true
  # the simulator's own closing lines start with a dash
  if [ "$(grep -v '^- ' "$build/run.log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$build/run.log"; then
    echo "lanes $lanes: PASS $run $(grep -h '^FIGURE' "$build/run.log" || true)"
  else
    echo "lanes $lanes: FAIL $run"
    status=1
  fi
done < "$build/runs.txt"
exit $status
