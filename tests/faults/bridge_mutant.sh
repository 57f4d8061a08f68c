#!/bin/sh
# deliberate test bug: plants one fault of the register bridge's configuration reset in the mended RTL copy
# usage: bridge_mutant.sh BUILD_DIR MUTANT MAKE_ARGUMENTS, for a mended product of releases 1.0 to 3.0, e.g.
# bridge_mutant.sh build/compact_lp/bridge bridge_as_released OUTLINE=compact VARIANT=lp MEND=bridge
set -eu
build=$1
mutant=$2
shift 2
# start from the clean patched copy, also after an earlier mutant
rm -f "$build/src/patched"
make eco-sources BUILD_DIR="$build" "$@" > /dev/null
source="$build/src/rtl/cpb_csr_bridge.sv"
before=$(sha256sum < "$source")

case $mutant in
  bridge_capture_at_reset_edge)
    # the cfg side sees only the registered reset, so a request sampled at the reset's first edge is taken
    sed -i -e "s/assign capture = cfg_rst_n \& ~cfg_rst/assign capture = ~cfg_rst/" \
      -e "s/if (cfg_rst || !cfg_rst_n) begin/if (cfg_rst) begin/" "$source"
    ;;
  bridge_answer_at_reset_edge)
    # the cfg side sees only the registered reset, so csr_ack can rise at the reset's first edge
    sed -i -e "s/assign answer = cfg_rst_n \& ~cfg_rst/assign answer = ~cfg_rst/" \
      -e "s/if (cfg_rst || !cfg_rst_n) begin/if (cfg_rst) begin/" "$source"
    ;;
  bridge_fields_load_in_reset)
    # the request fields load from the port during a configuration reset, and the request level falls
    # only with the registered reset, so the clk side can act on the loaded fields
    sed -i "s/\.enable      (capture),/.enable      (capture | cfg_rst),/" "$source"
    perl -0pi -e 's/if \(cfg_rst \|\| !cfg_rst_n\) begin\n      request_level <= 1.b0;\n      csr_ack <= 1.b0;\n    end else begin/if (cfg_rst) begin\n      request_level <= 1\x27b0;\n      csr_ack <= 1\x27b0;\n    end else if (!cfg_rst_n) begin\n      csr_ack <= 1\x27b0;\n    end else begin/' "$source"
    ;;
  bridge_as_released)
    # the three faults together: the bridge of releases 1.0 to 3.0 with an unused cfg_rst_n port
    sed -i -e "s/assign capture = cfg_rst_n \& ~cfg_rst/assign capture = ~cfg_rst/" \
      -e "s/assign answer = cfg_rst_n \& ~cfg_rst/assign answer = ~cfg_rst/" \
      -e "s/if (cfg_rst || !cfg_rst_n) begin/if (cfg_rst) begin/" \
      -e "s/\.enable      (capture),/.enable      (capture | cfg_rst),/" \
      -e "s/\.enable      (answer),/.enable      (answer | cfg_rst),/" "$source"
    ;;
  *)
    echo "bridge_mutant: unknown mutant $mutant" >&2
    exit 1
    ;;
esac

if [ "$(sha256sum < "$source")" = "$before" ]; then
  echo "bridge_mutant: $mutant did not change $source" >&2
  exit 1
fi
