# the checker refuses paths through symbolic links and inputs in its own folder, so it runs in
# the real build folder with its inputs one level below
REAL_BUILD_DIR = $(or $(realpath $(BUILD_DIR)),$(error no build folder $(BUILD_DIR)))
EQUIV_DIR = $(REAL_BUILD_DIR)/checks/equiv
SLOW_LIBS = $(shell printf 'source flow/settings.tcl\nputs $$slow_libs\n' | tclsh)
EQUIV_REFERENCE = gatesyn ref --top $(DESIGN) $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out \
  --findings $(EQUIV_DIR)/in/findings.txt

comma := ,
empty :=
space := $(empty) $(empty)

# $(1) layout database of the netlist under test
define equiv_run
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(call write_netlist,$(1),$(EQUIV_DIR)/layout.v)
	# scan_out leaves the port list and stays behind as a wire
	perl -0pe 's/,\s*scan_out\)/)/; s/\boutput\s+\[63:0\]\s+scan_out;/wire [63:0] scan_out;/' $(EQUIV_DIR)/layout.v > $(EQUIV_DIR)/in/$(DESIGN).v
	$(EQUIV_REFERENCE) -o $(EQUIV_DIR)/in/ref.v $(SOURCE_RTL) > $(EQUIV_DIR)/reference.log 2>&1 || (tail -20 $(EQUIV_DIR)/reference.log; exit 1)
	sed -e "s|@DESIGN@|$(DESIGN)|g" -e "s|@LIBERTY@|$(subst $(space),$(comma)$(space),$(strip $(SLOW_LIBS)))|" \
	  -e "s|@HINTS@|$(REAL_BUILD_DIR)/synth/stages|" \
	  -e "s|@THREADS@|$(THREADS)|" tools/equiv_job.yaml > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && eqcheck --config job.yaml > run.log 2>&1; \
	  status=$$?; grep -h "Verdict" $(EQUIV_DIR)/run.log; \
	  if [ $$status -eq 0 ]; then echo "equiv: PASS"; else echo "equiv: FAIL (exit $$status, see $(EQUIV_DIR)/run.log)"; exit 1; fi
endef
