#!/bin/sh
# deliberate test bug: plants one fault of the sixteen slots, of the triangle buffer's clock enable or of
# the register bridge's configuration reset in the patched RTL copy
# usage: deep_mutant.sh build/deep MUTANT, for release 4.0 (serpens_cpb_deep, built in build/deep)
set -eu
build=$1
mutant=$2
# start from the clean patched copy, also after an earlier mutant
rm -f "$build/src/patched"
make eco-sources OUTLINE=deep BUILD_DIR="$build" > /dev/null

case $mutant in
  slot_wraps_at_four)
    # fill takes slots 0 to 3 only, so at most four clusters are resident
    source="$build/src/rtl/cpb_fill.sv"
    before=$(sha256sum < "$source")
    sed -i "s/header_slot <= header_slot + 4'd1;/header_slot <= {2'b00, header_slot[1:0] + 2'd1};/" "$source"
    ;;
  address_drops_top_bit)
    # fill writes the vertices of slot s + 8 over those of slot s
    source="$build/src/rtl/cpb_fill.sv"
    before=$(sha256sum < "$source")
    sed -i "s/assign vertex_addr = {fill_slot, vertex_beat\[5:2\]};/assign vertex_addr = {1'b0, fill_slot[2:0], vertex_beat[5:2]};/" "$source"
    ;;
  status_halves_swapped)
    # STATUS reads slot ready in bits 15:0 and slot busy in bits 31:16
    source="$build/src/rtl/cpb_csr.sv"
    before=$(sha256sum < "$source")
    sed -i "s/ADDRESS_STATUS: reg_rdata = {slot_ready, slot_busy};/ADDRESS_STATUS: reg_rdata = {slot_busy, slot_ready};/" "$source"
    ;;
  tb_enable_misses_fill_write)
    # the triangle buffer's clock stays off for a fill write, so the write is lost
    source="$build/src/rtl/cpb_gather.sv"
    before=$(sha256sum < "$source")
    sed -i "s/assign tb_clock_enable = tb_read || tb_write_req;/assign tb_clock_enable = tb_read;/" "$source"
    ;;
  bridge_capture_at_reset_edge)
    # the cfg side sees only the registered reset, so a request sampled at the reset's first edge is taken
    source="$build/src/rtl/cpb_csr_bridge.sv"
    before=$(sha256sum < "$source")
    sed -i -e "s/assign capture = cfg_rst_n \& ~cfg_rst/assign capture = ~cfg_rst/" \
      -e "s/if (cfg_rst || !cfg_rst_n) begin/if (cfg_rst) begin/" "$source"
    ;;
  bridge_answer_at_reset_edge)
    # the cfg side sees only the registered reset, so csr_ack can rise at the reset's first edge
    source="$build/src/rtl/cpb_csr_bridge.sv"
    before=$(sha256sum < "$source")
    sed -i -e "s/assign answer = cfg_rst_n \& ~cfg_rst/assign answer = ~cfg_rst/" \
      -e "s/if (cfg_rst || !cfg_rst_n) begin/if (cfg_rst) begin/" "$source"
    ;;
  bridge_fields_load_in_reset)
    # the request fields load from the port during a configuration reset, and the request level falls
    # only with the registered reset, so the clk side can act on the loaded fields; the load alone is
    # not seen at the ports, because the port reset drops the level four clk edges before it
    source="$build/src/rtl/cpb_csr_bridge.sv"
    before=$(sha256sum < "$source")
    sed -i "s/\.enable      (capture),/.enable      (capture | cfg_rst),/" "$source"
    perl -0pi -e 's/if \(cfg_rst \|\| !cfg_rst_n\) begin\n      request_level <= 1.b0;\n      csr_ack <= 1.b0;\n    end else begin/if (cfg_rst) begin\n      request_level <= 1\x27b0;\n      csr_ack <= 1\x27b0;\n    end else if (!cfg_rst_n) begin\n      csr_ack <= 1\x27b0;\n    end else begin/' "$source"
    ;;
  bridge_as_released)
    # the three faults together: the bridge of releases 1.0 to 3.0 with an unused cfg_rst_n port
    source="$build/src/rtl/cpb_csr_bridge.sv"
    before=$(sha256sum < "$source")
    sed -i -e "s/assign capture = cfg_rst_n \& ~cfg_rst/assign capture = ~cfg_rst/" \
      -e "s/assign answer = cfg_rst_n \& ~cfg_rst/assign answer = ~cfg_rst/" \
      -e "s/if (cfg_rst || !cfg_rst_n) begin/if (cfg_rst) begin/" \
      -e "s/\.enable      (capture),/.enable      (capture | cfg_rst),/" \
      -e "s/\.enable      (answer),/.enable      (answer | cfg_rst),/" "$source"
    ;;
  *)
    echo "deep_mutant: unknown mutant $mutant" >&2
    exit 1
    ;;
esac

if [ "$(sha256sum < "$source")" = "$before" ]; then
  echo "deep_mutant: $mutant did not change $source" >&2
  exit 1
fi
