#!/bin/sh
# deliberate test bug: plants one mutant of the ECO 1 counter change in the patched RTL copy
# usage: eco1_mutant.sh BUILD_DIR MUTANT [MAKE_ARGUMENTS], with BUILD_DIR build or build/grade_1200
# (ECO 1 on a release), or build/compact (the compact derivative, which carries ECO 1's function), or
# a mended product's folder followed by the make arguments that name it
set -eu
build=$1
mutant=$2
shift 2
if [ $# -gt 0 ]; then
  rm -f "$build/src/patched"
  make eco-sources BUILD_DIR="$build" "$@" > /dev/null
  source="$build/src/rtl/cpb_csr.sv"
else
  case $build in
    build/compact)
      make eco-sources OUTLINE=compact > /dev/null
      source="$build/src/rtl/cpb_csr.sv"
      ;;
    *)
      make eco-sources ECO=eco1 BUILD_DIR="$build" GRADE="$(basename "$build" | sed -n 's/^grade_//p')" > /dev/null
      source="$build/eco1/src/rtl/cpb_csr.sv"
      ;;
  esac
fi
before=$(sha256sum < "$source")

case $mutant in
  event_wins)
    # the step is taken instead of a write that meets it
    sed -i 's/end else if (counter_write) begin/end else if (counter_write \&\& !counter_step) begin/' "$source"
    ;;
  write_then_step)
    # a write that meets the step takes the written value plus one
    sed -i "s/count <= reg_wdata;/count <= reg_wdata + 32'(counter_step);/" "$source"
    ;;
  one_counter_wraps)
    # CREDIT_WAITS alone keeps wrapping
    sed -i 's/assign counter_full = &count;/assign counter_full = \&count \&\& index != 5;/' "$source"
    ;;
  *)
    echo "eco1_mutant: unknown mutant $mutant" >&2
    exit 1
    ;;
esac

if [ "$(sha256sum < "$source")" = "$before" ]; then
  echo "eco1_mutant: $mutant did not change $source" >&2
  exit 1
fi
