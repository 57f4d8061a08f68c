#!/bin/sh
# the deep derivative's bench on copies of its patched sources, as written and with each of release
# 3.0's survivors 17, 20 and 110 planted where release 3.0's mutant draw puts it
set -eu
build=${1:-${BUILD_DIR:-build}/deep_survivor_checks}
threads=${THREADS:-4}

make eco-sources OUTLINE=deep VARIANT= GRADE= ECO= BUILD_DIR="$build" > /dev/null

for copy in as_written bank_gate_open count_bit_high stage_gate_open; do
  rm -rf "${build:?}/$copy"
  mkdir -p "$build/$copy"
  cp -r "$build/src/rtl" "$build/src/tb" "$build/$copy/"
done

plant() {
  file="$build/$1/rtl/$2"
  before=$(sha256sum < "$file")
  sed -i "s/$3/$4/" "$file"
  if [ "$(sha256sum < "$file")" = "$before" ]; then
    echo "deep_survivor_checks: '$3' was not found in $file" >&2
    exit 1
  fi
}

# survivor 17, the bank term of bank 3's clock enable stuck at 1
plant bank_gate_open cpb_gather.sv \
  'vb_clock_enable\[bank\] = coder_hold\[bank\] || bank_want\[bank\] || vb_write_req\[bank\];' \
  'vb_clock_enable[bank] = (bank == 3 || coder_hold[bank] || bank_want[bank]) || vb_write_req[bank];'

# survivor 20, bit 1 of the count in the third stage's register (held[106]) stuck at 1
plant count_bit_high cpb_bounds.sv \
  'assign info\[stage+1\] = held;' \
  'assign info[stage+1] = {held[$bits(held)-1:107], held[106] | (stage == 2), held[105:0]};'

# survivor 110, load[2] stuck at 1 in stage 2's gate enable of lane 0, axis x only
plant stage_gate_open cpb_quant_difference.sv \
  '^module cpb_quant_difference (' \
  'module cpb_quant_difference #(parameter bit HELD = 1'"'"'b0) ('
plant stage_gate_open cpb_quant_difference.sv \
  '\.enable(load\[stage\] | rst),' \
  '.enable(((HELD \&\& stage == 2) || load[stage]) | rst),'
plant stage_gate_open cpb_quant_vertex_coder.sv \
  'cpb_quant_difference u_difference (' \
  'cpb_quant_difference #(.HELD(lane == 0 \&\& axis == 0)) u_difference ('

# bench builds, with the options of the sign-off bench
python3 -c 'import json; [print(run) for run in json.load(open("design_deep.json"))["bench"]["plusargs"]]' \
  > "$build/runs.txt"
period=$(python3 -c 'import json; print(json.load(open("design_deep.json"))["clocks"][0]["period_ns"])')
for copy in as_written bank_gate_open count_bit_high stage_gate_open; do
  {
    echo tb/models/ICGx1_ASAP7_75t_L.sv
    echo tests/models/fakeram7_256x256.sv
    python3 -c 'import json, sys
design = json.load(open("design_deep.json"))
for name in design["files"] + design["bench"]["files"]:
    print(name.replace("build/deep/src", sys.argv[1]))' "$build/$copy"
  } > "$build/$copy/files.f"
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --x-initial unique --x-assign unique -j "$threads" --top-module serpens_cpb_tb \
    -f "$build/$copy/files.f" -o vsim --Mdir "$build/$copy/obj" > "$build/$copy/build.log" 2>&1
done

# runs
# the copy as written must pass every run, and each mutant must fail every run, first on an
# assertion in the file of the module that it changes
status=0
for copy in as_written bank_gate_open count_bit_high stage_gate_open; do
  case $copy in
    bank_gate_open) checks=cpb_sram_256x256 ;;
    count_bit_high) checks=cpb_bounds ;;
    stage_gate_open) checks=cpb_quant_difference ;;
    *) checks= ;;
  esac
  mkdir -p "$build/$copy/runs"
  number=0
  passed=0
  caught=0
  while read -r run; do
    number=$((number + 1))
    log="$build/$copy/runs/$number.log"
    # shellcheck disable=SC2086
    timeout 120 "$build/$copy/obj/vsim" +verilator+seed+1 $run +period_ns="$period" > "$log" 2>&1 || true
    if [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' "$log"; then
      echo "$copy: PASS $run"
      passed=$((passed + 1))
    else
      echo "$copy: FAIL $run"
      first=$(grep -m 1 'BENCH FAIL\|%Error' "$log" || echo "no error line in $log")
      echo "  $first"
      if echo "$first" | grep -q "$checks\\.sv:[0-9]*: Assertion failed"; then
        caught=$((caught + 1))
      fi
    fi
  done < "$build/runs.txt"
  if [ "$copy" = as_written ]; then
    echo "$copy: $passed of $number runs pass"
    [ "$passed" -eq "$number" ] || status=1
  else
    echo "$copy: $passed of $number runs pass, $caught fail first on an assertion in $checks.sv"
    [ "$caught" -eq "$number" ] || status=1
  fi
done
exit $status
