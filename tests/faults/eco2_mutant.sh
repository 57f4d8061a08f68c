#!/bin/sh
# deliberate test bug: plants one mutant of the ECO 2 REVISION register in the patched RTL copy
# usage: eco2_mutant.sh build/compact MUTANT, for release 2.1 (ECO 2 on the compact derivative, built in
# build/compact/eco2), or eco2_mutant.sh BUILD_DIR MUTANT MAKE_ARGUMENTS for a mended product of its function
set -eu
build=$1
mutant=$2
shift 2
# start from the clean patched copy, also after an earlier mutant
if [ $# -gt 0 ]; then
  rm -f "$build/src/patched"
  make eco-sources BUILD_DIR="$build" "$@" > /dev/null
  source="$build/src/rtl/cpb_csr.sv"
else
  rm -f "$build/eco2/src/patched"
  make eco-sources OUTLINE=compact ECO=eco2 > /dev/null
  source="$build/eco2/src/rtl/cpb_csr.sv"
fi
before=$(sha256sum < "$source")

case $mutant in
  wrong_bit)
    # the metal revision reads 3 instead of 1 (bit 1 set)
    sed -i "s/localparam logic \[31:0\] REVISION = 32'h0000_0201;/localparam logic [31:0] REVISION = 32'h0000_0203;/" "$source"
    ;;
  decode_ignores_bit)
    # the REVISION decode ignores address bit 12, so 0x1028 reads 0x201 too
    sed -i 's/ADDRESS_REVISION: reg_rdata = REVISION;/ADDRESS_REVISION, ADDRESS_REVISION | 16'"'"'h1000: reg_rdata = REVISION;/' "$source"
    ;;
  write_changes_value)
    # REVISION is a register that resets to 0x201 and takes what is written to 0x0028
    sed -i '/^  assign write = reg_req & reg_we;$/a\
\
  logic [31:0] revision_value;\
  always_ff @(posedge clk) begin\
    if (rst) begin\
      revision_value <= REVISION;\
    end else if (write \&\& reg_addr == ADDRESS_REVISION) begin\
      revision_value <= reg_wdata;\
    end\
  end' "$source"
    sed -i 's/ADDRESS_REVISION: reg_rdata = REVISION;/ADDRESS_REVISION: reg_rdata = revision_value;/' "$source"
    ;;
  *)
    echo "eco2_mutant: unknown mutant $mutant" >&2
    exit 1
    ;;
esac

if [ "$(sha256sum < "$source")" = "$before" ]; then
  echo "eco2_mutant: $mutant did not change $source" >&2
  exit 1
fi
