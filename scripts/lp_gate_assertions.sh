#!/bin/sh
# release 3.0's bench on copies of its patched sources whose SRAM wrapper carries the clock activity
# checks of the deep derivative's wrapper, as released and with survivor 17 of its mutant draw
set -eu
build=${1:-${BUILD_DIR:-build}/lp_gate_assertions}
threads=${THREADS:-4}

# release 3.0's patched sources
make eco-sources OUTLINE=compact VARIANT=lp GRADE= ECO= BUILD_DIR="$build" > /dev/null

# the checks, as the deep wrapper's patch adds them
# they read neither the address nor the data, so the 6-bit address needs no change
sed -n '/^+  \/\/ clock activity checks$/,/^+endmodule$/p' eco/deep/cpb_sram_256x256.patch \
  | sed -e 's/^+//' -e '$d' > "$build/checks.sv"
grep -q '^    assert' "$build/checks.sv"

for copy in released gate_open; do
  rm -rf "${build:?}/$copy"
  mkdir -p "$build/$copy"
  cp -r "$build/src/rtl" "$build/src/tb" "$build/$copy/"
  wrapper="$build/$copy/rtl/cpb_sram_64x256.sv"
  sed '$d' "$build/src/rtl/cpb_sram_64x256.sv" > "$wrapper"
  cat "$build/checks.sv" >> "$wrapper"
  echo endmodule >> "$wrapper"
done

# survivor 17
# the draw holds the bank term of bank 3's clock enable at 1 and leaves the chip enable as it is
gather="$build/gate_open/rtl/cpb_gather.sv"
enable='vb_clock_enable\[bank\] = coder_hold\[bank\] || bank_want\[bank\] || vb_write_req\[bank\];'
held='vb_clock_enable[bank] = (bank == 3 || coder_hold[bank] || bank_want[bank]) || vb_write_req[bank];'
sed -i "s/$enable/$held/" "$gather"
if cmp -s "$gather" "$build/src/rtl/cpb_gather.sv"; then
  echo "lp_gate_assertions: the clock enable was not found in $gather" >&2
  exit 1
fi

# bench builds, with the options of the sign-off bench
python3 -c 'import json; [print(run) for run in json.load(open("design_compact_lp.json"))["bench"]["plusargs"]]' \
  > "$build/runs.txt"
period=$(python3 -c 'import json; print(json.load(open("design_compact_lp.json"))["clocks"][0]["period_ns"])')
for copy in released gate_open; do
  {
    ls tb/models/*.sv
    ls "$build/$copy"/rtl/*.sv
    echo "$build/$copy/tb/serpens_cpb_tb.sv"
  } > "$build/$copy/files.f"
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --x-initial unique --x-assign unique -j "$threads" --top-module serpens_cpb_tb \
    -f "$build/$copy/files.f" -o vsim --Mdir "$build/$copy/obj" > "$build/$copy/build.log" 2>&1
done

# runs
# the released copy must pass every run, and the mutant must fail every run, first on the wrapper's
# checks
status=0
for copy in released gate_open; do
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
      if echo "$first" | grep -q 'cpb_sram_64x256\.sv:[0-9]*: Assertion failed'; then
        caught=$((caught + 1))
      fi
    fi
  done < "$build/runs.txt"
  echo "$copy: $passed of $number runs pass, $caught fail on the wrapper's checks"
  if [ "$copy" = released ] && [ "$passed" -ne "$number" ]; then
    status=1
  fi
  if [ "$copy" = gate_open ] && [ "$caught" -ne "$number" ]; then
    status=1
  fi
done
exit $status
