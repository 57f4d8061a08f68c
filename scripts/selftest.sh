#!/bin/sh
# each of the project's own layout checks must fail on a deliberately bad input
set -u
build=${BUILD_DIR:-build}/selftest
mkdir -p "$build"
status=0

expect_fail() {
  name=$1
  shift
  if "$@" > "$build/$name.log" 2>&1; then
    echo "selftest: FAIL $name passed a bad input"
    status=1
  else
    echo "selftest: PASS $name rejects its bad input"
  fi
}

expect_fail outline python3 scripts/check_outline.py tests/cases/checks/tall_die.def
expect_fail vt_mix python3 scripts/check_vt_mix.py tests/cases/checks/slvt_heavy.def
expect_fail path_classes python3 scripts/path_classes.py /dev/null

# the released sources' list with one file's hash changed
awk '!/^#/ && !done { $0 = (substr($0, 1, 1) == "0" ? "1" : "0") substr($0, 2); done = 1 } { print }' \
  tests/released_sources.txt > "$build/released_sources.txt"
expect_fail released_sources sh -c "grep -v '^#' $build/released_sources.txt | sed 's| build/| ${BUILD_DIR:-build}/|' | sha256sum --check --strict --quiet"

# the placement report's check_setup filter lets the spare flops' tied clocks pass, and no other pin
printf 'Warning: There are 2 unclocked register/latch pins.\n  spare_0_0_11/CLK\n  u_csr.g_counter[0].count[0]$_DFF_P_/CLK\n' \
  > "$build/check_setup.rpt"
printf 'source flow/check_setup.tcl\ncheck_setup_clean selftest %s\n' "$build/check_setup.rpt" > "$build/check_setup.tcl"
expect_fail check_setup tclsh "$build/check_setup.tcl"

# a placed design with the first bank turned the wrong way: the deep derivative, the design in
# work, with its own settings
placed=${BUILD_DIR:-build}/deep/place/serpens_cpb.def
if [ -f "$placed" ]; then
  export OUTLINE=deep
  sed -E '/- u_vb0\.u_ram /s/ FN ;/ N ;/' "$placed" > "$build/turned_bank.def"
  expect_fail floorplan python3 scripts/check_floorplan.py --def "$build/turned_bank.def" --settings flow/settings.tcl
  # ret_data[0] moved onto the place of ret_data[1]
  sed -E 's/FIXED \( 42 99228 \)/FIXED ( 42 99420 )/' "$placed" > "$build/swapped_pin.def"
  expect_fail pin_order python3 scripts/check_floorplan.py --def "$build/swapped_pin.def" --settings flow/settings.tcl
  # a spare flop renamed out of the spare cells is a plain flop off the chains
  sed -E 's/^( *- )spare_0_0_11 DFFHQN/\1kept_0_0_11 DFFHQN/' "$placed" > "$build/unnamed_spare.def"
  expect_fail spare_flop python3 scripts/check_floorplan.py --def "$build/unnamed_spare.def" --settings flow/settings.tcl
  # one site column more: the die 0.054 um wider and every row one site longer
  awk '/^DIEAREA/ { $7 = $7 + 54 } /^ROW / { $8 = $8 + 1 } { print }' "$placed" > "$build/wide_die.def"
  expect_fail outline_width python3 scripts/check_outline.py "$build/wide_die.def" --settings flow/settings.tcl
  # a spare cell left loose, and a layout without spare cells
  sed -E 's/^( *- spare_0_0_0 \S+ )\+ FIXED/\1+ PLACED/' "$placed" > "$build/loose_spare.def"
  expect_fail spare_loose python3 scripts/spare_cells.py "$build/loose_spare.def" --out "$build/spare_cells.tsv"
  expect_fail spare_none python3 scripts/spare_cells.py tests/cases/checks/tall_die.def --out "$build/spare_cells.tsv"
  # the first bank's clock pin moved from its gate's output onto the gate's clock input
  python3 - "$placed" "$build/ungated_bank.def" <<'EOF'
import sys
text = open(sys.argv[1]).read()
text = text.replace(" ( u_vb0.u_ram clk )", "", 1)
text = text.replace("( u_vb0.u_gate.u_icg CLK )", "( u_vb0.u_gate.u_icg CLK ) ( u_vb0.u_ram clk )", 1)
open(sys.argv[2], "w").write(text)
EOF
  expect_fail sram_gates python3 scripts/check_sram_gates.py "$build/ungated_bank.def" --settings flow/settings.tcl
  unset OUTLINE
  # a start layout other than the one released, and a splice of a net that the router left unrouted
  expect_fail eco_start make -s check-start OUTLINE=compact ECO=eco2 START_DEF="$placed"
  grep -m 1 "( u_vb0.u_ram ce_in )" "$placed" | awk '{ print $2 }' > "$build/unrouted_net.txt"
  expect_fail splice_unrouted python3 scripts/splice_routes.py --base "$placed" --routed "$placed" \
    --nets "$build/unrouted_net.txt" --out "$build/spliced.def"
else
  echo "selftest: FAIL floorplan has no placed design at $placed"
  status=1
fi

# the abstract with ret_data[0] moved onto the place of ret_data[1], and with it renamed. CI builds
# no views, so there this part is not run and says so.
views=${BUILD_DIR:-build}/views
if [ -f "$views/serpens_cpb.lef" ]; then
  sed -E '/^  PIN ret_data\[0\]$/,/^  END ret_data\[0\]$/s/RECT  0 99\.216 0\.084 99\.24 ;/RECT  0 99.408 0.084 99.432 ;/' "$views/serpens_cpb.lef" > "$build/moved_pin.lef"
  expect_fail views_moved_pin python3 scripts/compare_views.py --parts abstract --lef "$build/moved_pin.lef" --work "$build/compare_views"
  expect_fail compare_lef python3 scripts/compare_lef.py "$build/moved_pin.lef" "$views/serpens_cpb.lef"
  # an M8 obstruction, where the top may route, moved by 10 um
  sed 's/RECT  5.28 5.28 7.88 6.88 ;/RECT  5.28 15.28 7.88 16.88 ;/' "$views/serpens_cpb.lef" > "$build/moved_strap.lef"
  expect_fail compare_lef_strap python3 scripts/compare_lef.py "$build/moved_strap.lef" "$views/serpens_cpb.lef"
  sed -E 's/^  (PIN|END) ret_data\[0\]$/  \1 ret_data_0/' "$views/serpens_cpb.lef" > "$build/renamed_pin.lef"
  expect_fail views_renamed_pin python3 scripts/compare_views.py --parts abstract --lef "$build/renamed_pin.lef" --work "$build/compare_views"
else
  echo "selftest: NOT RUN compare_views, no views at $views"
fi

exit $status
