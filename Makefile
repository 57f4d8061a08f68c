DESIGN := serpens_cpb
BUILD_DIR ?= build
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
LANES ?= 4
PYTHON ?= python3

include tools/flow.mk

export BUILD_DIR RTL_FILES THREADS LANES
export FLOW_HOME ?= /opt/orfs/flow

SYNTH_NETLIST := $(BUILD_DIR)/synth/$(DESIGN).v
FLOORPLAN_DB := $(BUILD_DIR)/floorplan/$(DESIGN).odb
PDN_DB := $(BUILD_DIR)/pdn/$(DESIGN).odb
PLACE_DB := $(BUILD_DIR)/place/$(DESIGN).odb

.PHONY: all synth floorplan pdn place check-floorplan clean FORCE

all: place

synth: $(SYNTH_NETLIST)
floorplan: $(FLOORPLAN_DB)
pdn: $(PDN_DB)
place: $(PLACE_DB) check-floorplan

# content stamps
# a stage reruns when the content of its inputs changes, not their dates: each stamp is
# rewritten only when the checksums of its inputs differ from the last run's
define stamp
$(BUILD_DIR)/$(1)/inputs.sha256: FORCE | $(3)
	@mkdir -p $$(@D)
	@echo "LANES=$(LANES)" > $$@.new
	@sha256sum $(2) $(3) >> $$@.new
	@cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@
endef

$(eval $(call stamp,synth,$(RTL_FILES) constraints/func.sdc flow/settings.tcl tools/synth.tcl,))
$(eval $(call stamp,floorplan,constraints/flow.sdc constraints/func.sdc flow/settings.tcl flow/floorplan.tcl flow/scan_swap.tcl,$(SYNTH_NETLIST)))
$(eval $(call stamp,pdn,flow/settings.tcl flow/pdn.tcl,$(FLOORPLAN_DB)))
$(eval $(call stamp,place,constraints/flow.sdc constraints/func.sdc flow/settings.tcl flow/place.tcl flow/scan_stitch.tcl flow/report.tcl flow/picture.tcl,$(PDN_DB)))

$(SYNTH_NETLIST): $(BUILD_DIR)/synth/inputs.sha256
	mkdir -p $(@D)
	$(SYNTHESIS) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	$(SYNTH_SUMMARY) $(@D)/synth.log
	cat $(@D)/area.rpt

$(FLOORPLAN_DB): $(BUILD_DIR)/floorplan/inputs.sha256
	mkdir -p $(@D)
	$(LAYOUT) -log $(@D)/floorplan.log flow/floorplan.tcl > /dev/null 2>&1 || (tail -20 $(@D)/floorplan.log; exit 1)
	grep -h "^core:\|^scan swap:" $(@D)/floorplan.log

$(PDN_DB): $(BUILD_DIR)/pdn/inputs.sha256
	mkdir -p $(@D)
	$(LAYOUT) -log $(@D)/pdn.log flow/pdn.tcl > /dev/null 2>&1 || (tail -20 $(@D)/pdn.log; exit 1)

$(PLACE_DB): $(BUILD_DIR)/place/inputs.sha256
	mkdir -p $(@D)
	$(LAYOUT) -log $(@D)/place.log flow/place.tcl > /dev/null 2>&1 || (tail -20 $(@D)/place.log; exit 1)
	STAGE=place $(LAYOUT) -log $(@D)/timing.log flow/report.tcl > /dev/null 2>&1 || (tail -20 $(@D)/timing.log; exit 1)
	STAGE=place $(VIEWER) -log $(@D)/picture.log flow/picture.tcl > /dev/null 2>&1 || (tail -20 $(@D)/picture.log; exit 1)
	grep -h "^scan stitch:\|^place:" $(@D)/place.log $(@D)/timing.log

check-floorplan: $(PLACE_DB)
	$(PYTHON) scripts/check_floorplan.py --def $(BUILD_DIR)/place/$(DESIGN).def --settings flow/settings.tcl

clean:
	rm -rf $(BUILD_DIR)/synth $(BUILD_DIR)/floorplan $(BUILD_DIR)/pdn $(BUILD_DIR)/place
