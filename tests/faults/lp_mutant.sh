#!/bin/sh
# deliberate test bug: plants one mutant of the vertex banks' SRAM clock enables in the patched RTL copy
# usage: lp_mutant.sh build/compact_lp MUTANT, for release 3.0 (serpens_cpb_compact_lp, built in
# build/compact_lp), or lp_mutant.sh BUILD_DIR MUTANT MAKE_ARGUMENTS for its mended product
set -eu
build=$1
mutant=$2
shift 2
# start from the clean patched copy, also after an earlier mutant
rm -f "$build/src/patched"
if [ $# -gt 0 ]; then
  make eco-sources BUILD_DIR="$build" "$@" > /dev/null
else
  make eco-sources OUTLINE=compact VARIANT=lp BUILD_DIR="$build" > /dev/null
fi
source="$build/src/rtl/cpb_gather.sv"
before=$(sha256sum < "$source")
enable='vb_clock_enable\[bank\] = coder_hold\[bank\] || bank_want\[bank\] || vb_write_req\[bank\];'

case $mutant in
  misses_fill_write)
    # a bank's clock stays off for a fill write unless a read of the bank comes in the same cycle
    sed -i "s/$enable/vb_clock_enable[bank] = coder_hold[bank] || bank_want[bank];/" "$source"
    ;;
  misses_coder_read)
    # a bank's clock stays off for a vertex coder read, so the read leaves the bank's last data
    sed -i "s/$enable/vb_clock_enable[bank] = bank_want[bank] || vb_write_req[bank];/" "$source"
    ;;
  misses_gather_read)
    # a bank's clock stays off for a scheduler read, so the granted corner gets the bank's last data
    sed -i "s/$enable/vb_clock_enable[bank] = coder_hold[bank] || vb_write_req[bank];/" "$source"
    ;;
  *)
    echo "lp_mutant: unknown mutant $mutant" >&2
    exit 1
    ;;
esac

if [ "$(sha256sum < "$source")" = "$before" ]; then
  echo "lp_mutant: $mutant did not change $source" >&2
  exit 1
fi
