DESIGN := serpens_cpb

# speed grade: without GRADE the flow builds the 1.125 GHz block of release 1.0 in build/; with
# GRADE=1200 it builds the 1.2 GHz grade serpens_cpb_1200 in build/grade_1200, from the same scripts
# with the grade's period file and settings added
GRADE ?=
# outline: with OUTLINE=compact the flow builds the derivative serpens_cpb_compact in build/compact,
# a new layout from release 1.2's function (release 1.0's RTL with the eco/eco1 patches, applied to
# copies) in an outline, floorplan, pin order and grid of its own, set by flow/outline_compact.tcl
OUTLINE ?=
# variant: with OUTLINE=compact VARIANT=lp the flow builds serpens_cpb_compact_lp in build/compact_lp,
# a new layout in release 2.0's outline of release 2.1's function (the eco/eco1 and eco/eco2
# patches) with the low-power changes of eco/lp, set by flow/variant_lp.tcl
VARIANT ?=
# deep: with OUTLINE=deep the flow builds the derivative serpens_cpb_deep in build/deep, a new layout
# from RTL of release 3.0's function (the eco/eco1, eco/eco2 and eco/lp patches) with the sixteen
# slots and the 256x256 SRAMs of eco/deep, in an outline, floorplan, pin order and grid of its own,
# set by flow/outline_deep.tcl
# mend: with MEND=bridge the product that GRADE, OUTLINE and VARIANT name is built again as a new
# layout from its sources with the register bridge's configuration-reset mend (the patches in
# eco/bridge, and the bench's in eco/bridge_tb or, for releases 1.0 and 1.1, eco/bridge_tb_1_0),
# in a folder named after the mend below the product's, at the product's sign-off level with the
# mend's name added. MEND=eco1,bridge builds release 1.2's function (ECO 1) that way, and
# MEND=eco2,bridge with OUTLINE=compact release 2.1's (ECO 2). Release 1.1's mended product
# (serpens_cpb_1200_bridge) is an ECO instead, made by ECO=bridge below.
MEND ?=
space := $(subst ,, )
comma := ,
MEND_SETS := $(strip $(subst $(comma),$(space),$(MEND)))
MEND_NAME := $(subst $(space),_,$(MEND_SETS))
MEND_DIR := $(if $(MEND_NAME),/$(MEND_NAME))
ifneq ($(strip $(GRADE)),)
ifneq ($(strip $(OUTLINE)),)
$(error GRADE and OUTLINE name different products: give one of them)
endif
endif
ifneq ($(strip $(MEND)),)
ifneq ($(strip $(ECO)),)
$(error MEND builds a new layout of a product's function: give MEND or ECO, not both)
endif
# release 1.1's mended product is the ECO, which builds in the same folder
ifeq ($(strip $(GRADE)) $(strip $(MEND)),1200 bridge)
$(error release 1.1's mended product is made by GRADE=1200 ECO=bridge)
endif
endif
ifneq ($(strip $(VARIANT)),)
ifeq ($(strip $(OUTLINE)),)
$(error VARIANT names a product of an outline: give OUTLINE too)
endif
endif
ifneq ($(strip $(GRADE)),)
LEVEL := $(DESIGN)_$(GRADE)
BUILD_DIR ?= build/grade_$(GRADE)$(MEND_DIR)
GRADE_FILES := constraints/period_$(GRADE).sdc flow/grade_$(GRADE).tcl
PIN_ORDER := flow/pin_order.tsv
else ifneq ($(strip $(OUTLINE)),)
PRODUCT := $(OUTLINE)$(if $(strip $(VARIANT)),_$(VARIANT))
LEVEL := $(DESIGN)_$(PRODUCT)
BUILD_DIR ?= build/$(PRODUCT)$(MEND_DIR)
PIN_ORDER := flow/pin_order_$(OUTLINE).tsv
GRADE_FILES := flow/outline_$(OUTLINE).tcl $(PIN_ORDER) $(if $(strip $(VARIANT)),flow/variant_$(VARIANT).tcl)
FUNCTION_ECO := eco1 $(if $(strip $(VARIANT)),eco2 $(VARIANT))
ifeq ($(strip $(OUTLINE)),deep)
FUNCTION_ECO := eco1 eco2 lp deep
# the derivative's patches add the wrapper of the 256x256 SRAM, which takes the 64x256's place
ADDED_RTL := rtl/cpb_sram_256x256.sv
REPLACED_RTL := rtl/cpb_sram_64x256.sv
endif
else
LEVEL := $(DESIGN)
BUILD_DIR ?= build$(MEND_DIR)
GRADE_FILES :=
PIN_ORDER := flow/pin_order.tsv
endif
ifneq ($(strip $(MEND)),)
LEVEL := $(LEVEL)_$(MEND_NAME)
FUNCTION_ECO := $(strip $(FUNCTION_ECO) $(MEND_SETS))
FUNCTION_ECO := $(FUNCTION_ECO) $(if $(filter bridge,$(MEND_SETS)),$(if $(filter eco1,$(FUNCTION_ECO)),bridge_tb,bridge_tb_1_0))
endif

RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
# sources that a product's patches add, and the sources that they take the place of
ADDED_RTL ?=
REPLACED_RTL ?=
LANES ?= 4
PYTHON ?= python3

# engineering change: with ECO=eco1 the released database of the grade above is built as ever and
# then changed by flow/eco1.tcl in $(BUILD_DIR)/eco1, from the patches in eco/eco1/ applied to
# copies of the RTL and the bench. The sign-off level is the release's with _eco1 added. ECO=bridge
# makes the register bridge's mend (eco/bridge, with the bench patches of eco/bridge_tb_1_0) the
# same way, by flow/bridge.tcl in $(BUILD_DIR)/bridge, and copies only the cones that differ from
# the released netlist's.
ECO ?=
# clock tree of a mended layout: a mended product listed in flow/tree_edits.tsv has clock buffers
# of its final layout slowed or sized by flow/tree.tcl, to bring the mean clock arrival back to the
# release's and the tree within its share, and is finished again in $(BUILD_DIR)/tree
TREE_EDITS := $(if $(strip $(MEND)),$(shell awk -v level=$(LEVEL) '$$1 == level {$$1 = ""; print}' flow/tree_edits.tsv))
ifeq ($(strip $(ECO)),)
RESULT_DIR := $(BUILD_DIR)$(if $(TREE_EDITS),/tree)
RESULT_STAMP := $(if $(TREE_EDITS),tree/)
CHECKS_DIR := $(RESULT_DIR)/checks
else
LEVEL := $(LEVEL)_$(ECO)
ECO_DIR := $(BUILD_DIR)/$(ECO)
RESULT_DIR := $(ECO_DIR)
RESULT_STAMP := $(ECO)/
CHECKS_DIR := $(ECO_DIR)/checks
endif

include tools/flow.mk

export BUILD_DIR RTL_FILES THREADS LANES GRADE OUTLINE VARIANT
export FLOW_HOME ?= /opt/orfs/flow

SYNTH_NETLIST := $(BUILD_DIR)/synth/$(DESIGN).v
FLOORPLAN_DB := $(BUILD_DIR)/floorplan/$(DESIGN).odb
PDN_DB := $(BUILD_DIR)/pdn/$(DESIGN).odb
PLACE_DB := $(BUILD_DIR)/place/$(DESIGN).odb
CTS_DB := $(BUILD_DIR)/cts/$(DESIGN).odb
ROUTE_DB := $(BUILD_DIR)/route/$(DESIGN).odb
ECO_DB := $(BUILD_DIR)/eco/$(DESIGN).odb
FINAL_DB := $(BUILD_DIR)/final/$(DESIGN).odb
RESULT_DB := $(RESULT_DIR)/final/$(DESIGN).odb
FINAL_GDS := $(RESULT_DIR)/final/$(DESIGN).gds
VIEWS_LIB := $(RESULT_DIR)/views/$(DESIGN)_ff.lib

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

# patched sources
# an ECO, and an outline that carries an ECO's function, build from copies of the RTL and the bench
# with the patches applied in order: an outline's in $(BUILD_DIR)/src, and an ECO's, after the
# outline's own, in $(ECO_DIR)/src
# $(1) folder under $(BUILD_DIR), $(2) patch sets in the order that they apply
define patched_sources
$(eval $(call stamp,$(1),$(foreach set,$(2),$(sort $(wildcard eco/$(set)/*.patch))) $(RTL_FILES) tb/serpens_cpb_tb.sv,))
$(BUILD_DIR)/$(1)/patched: $(BUILD_DIR)/$(1)/inputs.sha256
	rm -rf $$(@D)/rtl $$(@D)/tb
	cp --parents $(RTL_FILES) tb/serpens_cpb_tb.sv $$(@D)/
	for patch in $(foreach set,$(2),$(sort $(wildcard eco/$(set)/*.patch))); do patch -p1 -s -d $$(@D) < $$$$patch || exit 1; done
	touch $$@
$(addprefix $(BUILD_DIR)/$(1)/,$(RTL_FILES) $(ADDED_RTL) tb/serpens_cpb_tb.sv): $(BUILD_DIR)/$(1)/patched ;
endef

BASE_RTL := $(RTL_FILES)
ifneq ($(strip $(FUNCTION_ECO)),)
BASE_RTL := $(addprefix $(BUILD_DIR)/src/,$(filter-out $(REPLACED_RTL),$(RTL_FILES)) $(ADDED_RTL))
$(eval $(call patched_sources,src,$(FUNCTION_ECO)))
endif
SOURCE_RTL := $(BASE_RTL)
RESULT_RTL := $(BASE_RTL)
BASE_SDC := $(foreach set,$(FUNCTION_ECO),$(sort $(wildcard constraints/$(set)_*.sdc)))
ECO_SDC := $(BASE_SDC)
ifneq ($(strip $(ECO)),)
# the bridge's mend brings the bench patches that go with the function below it
ECO_SETS := $(ECO) $(if $(filter bridge,$(ECO)),$(if $(filter eco1,$(FUNCTION_ECO)),bridge_tb,bridge_tb_1_0))
RESULT_RTL := $(addprefix $(ECO_DIR)/src/,$(filter-out $(REPLACED_RTL),$(RTL_FILES)) $(ADDED_RTL))
ECO_SDC := $(foreach set,$(FUNCTION_ECO) $(ECO_SETS),$(sort $(wildcard constraints/$(set)_*.sdc)))
$(eval $(call patched_sources,$(ECO)/src,$(FUNCTION_ECO) $(ECO_SETS)))
endif
.PHONY: eco-sources
eco-sources: $(firstword $(RESULT_RTL))

ifeq ($(strip $(OUTLINE)),)
ifeq ($(strip $(MEND)),)
$(eval $(call stamp,synth,$(RTL_FILES) constraints/func.sdc flow/settings.tcl tools/synth.tcl $(GRADE_FILES),))
$(SYNTH_NETLIST): $(BUILD_DIR)/synth/inputs.sha256
	mkdir -p $(@D)
	$(SYNTHESIS) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	$(SYNTH_SUMMARY) $(@D)/synth.log
	cat $(@D)/area.rpt
else
# a mended release of the full-size outline: the patched RTL, the grade's settings and ECO 1's
# gate-enable constraint where the function carries ECO 1
$(eval $(call stamp,synth,constraints/func.sdc $(BASE_SDC) flow/settings.tcl tools/synth_eco.tcl $(GRADE_FILES),$(BASE_RTL)))
$(SYNTH_NETLIST): $(BUILD_DIR)/synth/inputs.sha256
	mkdir -p $(@D)
	RTL_FILES="$(BASE_RTL)" ECO_SDC="$(BASE_SDC)" $(ECO_SYNTHESIS) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	$(SYNTH_SUMMARY) $(@D)/synth.log
	cat $(@D)/area.rpt
endif
else
# an outline's synthesis: the patched RTL, the release's settings and the ECO's gate-enable
# constraint, with the lag that the outline's settings give
$(eval $(call stamp,synth,constraints/func.sdc $(BASE_SDC) flow/settings.tcl tools/synth_eco.tcl flow/outline_$(OUTLINE).tcl $(if $(strip $(VARIANT)),flow/variant_$(VARIANT).tcl),$(BASE_RTL)))
$(SYNTH_NETLIST): $(BUILD_DIR)/synth/inputs.sha256
	mkdir -p $(@D)
	RTL_FILES="$(BASE_RTL)" ECO_SDC="$(BASE_SDC)" $(ECO_SYNTHESIS) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	$(SYNTH_SUMMARY) $(@D)/synth.log
	cat $(@D)/area.rpt
endif

$(eval $(call stamp,floorplan,constraints/flow.sdc constraints/func.sdc flow/settings.tcl flow/floorplan.tcl $(PIN_ORDER) flow/scan_swap.tcl $(GRADE_FILES),$(SYNTH_NETLIST)))
$(eval $(call stamp,pdn,flow/settings.tcl flow/pdn.tcl $(GRADE_FILES),$(FLOORPLAN_DB)))
$(eval $(call stamp,place,constraints/flow.sdc constraints/func.sdc flow/settings.tcl flow/place.tcl flow/scan_stitch.tcl flow/spares.tcl flow/report.tcl flow/check_setup.tcl flow/gate_enable.tcl flow/picture.tcl $(GRADE_FILES),$(PDN_DB)))

$(FLOORPLAN_DB): $(BUILD_DIR)/floorplan/inputs.sha256
	mkdir -p $(@D)
	$(LAYOUT) -log $(@D)/floorplan.log flow/floorplan.tcl > /dev/null 2>&1 || (tail -20 $(@D)/floorplan.log; exit 1)
	grep -h "^core:\|^floorplan:\|^scan swap:" $(@D)/floorplan.log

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

# back end
.PHONY: cts route eco final gds views
cts: $(CTS_DB)
route: $(ROUTE_DB)
eco: $(ECO_DB)
final: $(FINAL_DB)
gds: $(FINAL_GDS)
views: $(VIEWS_LIB)

BACKEND_FILES := constraints/flow.sdc constraints/func.sdc flow/settings.tcl flow/backend.tcl $(GRADE_FILES)
KIT := $(FLOW_HOME)/platforms/asap7
# the SRAM that the settings name
MACRO_MASTER = $(shell printf 'source flow/settings.tcl\nputs $$macro_master\n' | tclsh)
STREAM_PYTHON ?= $(or $(PYTHON_EXE),python3)

$(eval $(call stamp,cts,$(BACKEND_FILES) flow/cts.tcl scripts/clock_trunk.tcl flow/gate_enable.tcl $(LAYOUT_HOOKS),$(PLACE_DB)))
$(eval $(call stamp,route,$(BACKEND_FILES) flow/route.tcl flow/picture.tcl,$(CTS_DB)))
$(eval $(call stamp,eco,$(BACKEND_FILES) flow/eco.tcl,$(ROUTE_DB)))
$(eval $(call stamp,final,$(BACKEND_FILES) flow/finish.tcl,$(ECO_DB)))
$(eval $(call stamp,$(RESULT_STAMP)gds,scripts/stream_gds.py,$(RESULT_DB)))
$(eval $(call stamp,$(RESULT_STAMP)views,$(BACKEND_FILES) constraints/shift.sdc flow/views.tcl $(if $(strip $(OUTLINE)),scripts/spare_cells.py),$(RESULT_DB)))

$(CTS_DB): $(BUILD_DIR)/cts/inputs.sha256
	mkdir -p $(@D)
	$(LAYOUT) -log $(@D)/cts.log flow/cts.tcl > /dev/null 2>&1 || (tail -20 $(@D)/cts.log; exit 1)
	grep -h "^cts" $(@D)/cts.log

$(ROUTE_DB): $(BUILD_DIR)/route/inputs.sha256
	mkdir -p $(@D)
	$(LAYOUT) -log $(@D)/route.log flow/route.tcl > /dev/null 2>&1 || (tail -20 $(@D)/route.log; exit 1)
	STAGE=route $(VIEWER) -log $(@D)/picture.log flow/picture.tcl > /dev/null 2>&1 || (tail -20 $(@D)/picture.log; exit 1)
	grep -h "^global_route:\|^repair:\|^route:" $(@D)/route.log

$(ECO_DB): $(BUILD_DIR)/eco/inputs.sha256
	mkdir -p $(@D)
	$(LAYOUT) -log $(@D)/eco.log flow/eco.tcl > /dev/null 2>&1 || (tail -20 $(@D)/eco.log; exit 1)
	grep -h "^eco" $(@D)/eco.log

$(FINAL_DB): $(BUILD_DIR)/final/inputs.sha256
	mkdir -p $(@D)
	$(LAYOUT) -log $(@D)/finish.log flow/finish.tcl > /dev/null 2>&1 || (tail -20 $(@D)/finish.log; exit 1)
	grep -h "^final" $(@D)/finish.log

ifneq ($(TREE_EDITS),)
TREE_DB := $(BUILD_DIR)/tree/eco/$(DESIGN).odb
$(eval $(call stamp,tree/eco,$(BACKEND_FILES) flow/tree.tcl flow/tree_edits.tsv,$(FINAL_DB)))
$(eval $(call stamp,tree/final,$(BACKEND_FILES) flow/finish.tcl,$(TREE_DB)))

$(TREE_DB): $(BUILD_DIR)/tree/eco/inputs.sha256
	mkdir -p $(@D)
	TREE_EDITS="$(TREE_EDITS)" $(LAYOUT) -log $(@D)/tree.log flow/tree.tcl \
	  > /dev/null 2>&1 || (tail -20 $(@D)/tree.log; exit 1)
	grep -h "^tree" $(@D)/tree.log

$(RESULT_DB): $(BUILD_DIR)/tree/final/inputs.sha256
	mkdir -p $(@D)
	BUILD_DIR=$(RESULT_DIR) $(LAYOUT) -log $(@D)/finish.log flow/finish.tcl > /dev/null 2>&1 || (tail -20 $(@D)/finish.log; exit 1)
	grep -h "^final" $(@D)/finish.log
endif

# the stamp lives beside the final database, so the GDS has a folder of its own for it
$(FINAL_GDS): $(BUILD_DIR)/$(RESULT_STAMP)gds/inputs.sha256
	$(STREAM_PYTHON) scripts/stream_gds.py --def $(RESULT_DIR)/final/$(DESIGN).def --tech $(KIT)/KLayout/asap7.lyt \
	  --lef $(KIT)/lef/asap7_tech_1x_201209.lef --lef $(KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	  --lef $(KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef --lef $(KIT)/lef/$(MACRO_MASTER).lef \
	  --gds $(KIT)/gds/asap7sc7p5t_28_L_220121a.gds --gds $(KIT)/gds/asap7sc7p5t_28_SL_220121a.gds \
	  --black-box $(MACRO_MASTER) --out $@

$(VIEWS_LIB): $(BUILD_DIR)/$(RESULT_STAMP)views/inputs.sha256 $(FINAL_GDS)
	mkdir -p $(@D)
	BUILD_DIR=$(RESULT_DIR) CORNER=ss $(LAYOUT) -log $(@D)/views_ss.log flow/views.tcl > /dev/null 2>&1 || (tail -20 $(@D)/views_ss.log; exit 1)
	BUILD_DIR=$(RESULT_DIR) CORNER=ff $(LAYOUT) -log $(@D)/views_ff.log flow/views.tcl > /dev/null 2>&1 || (tail -20 $(@D)/views_ff.log; exit 1)
	BUILD_DIR=$(RESULT_DIR) CORNER=ss VIEW_MODE=shift $(LAYOUT) -log $(@D)/views_shift.log flow/views.tcl > /dev/null 2>&1 || (tail -20 $(@D)/views_shift.log; exit 1)
	cp $(PIN_ORDER) $(@D)/$(DESIGN)_pin_order.tsv
	$(if $(strip $(OUTLINE)),$(PYTHON) scripts/spare_cells.py $(RESULT_DIR)/final/$(DESIGN).def --out $(@D)/$(DESIGN)_spare_cells.tsv \
	  $(if $(strip $(ECO)),--mark-used))
	cp $(FINAL_GDS) $(@D)/$(DESIGN).gds
	grep -h "^views" $(@D)/views_ss.log $(@D)/views_ff.log $(@D)/views_shift.log

# the picture of the final layout in the README, at release 1.0's scale: 400 pixels for its die
# of 251.208 um, so that a smaller outline shows smaller
PICTURE_WIDTH = $(shell printf 'source flow/settings.tcl\nputs [expr {round(400 * $$die_width / 251.208)}]\n' | tclsh)
.PHONY: picture
picture: $(FINAL_DB)
	STAGE=final $(VIEWER) -log $(BUILD_DIR)/final/picture.log flow/picture.tcl > /dev/null 2>&1 \
	  || (tail -20 $(BUILD_DIR)/final/picture.log; exit 1)
	convert $(BUILD_DIR)/final/$(DESIGN).png -resize $(PICTURE_WIDTH)x -colors 256 -strip \
	  PNG8:doc/images/final$(if $(GRADE),_$(GRADE))$(if $(OUTLINE),_$(PRODUCT))$(if $(MEND_NAME),_$(MEND_NAME)).png

# an ECO's final layout with its new cells, or the spares that it uses, marked
.PHONY: eco-picture
eco-picture: $(RESULT_DB)
	BUILD_DIR=$(RESULT_DIR) $(VIEWER) -log $(RESULT_DIR)/final/picture.log flow/$(ECO)_picture.tcl > /dev/null 2>&1 \
	  || (tail -20 $(RESULT_DIR)/final/picture.log; exit 1)
	convert $(RESULT_DIR)/final/$(DESIGN).png -fill none -stroke yellow -strokewidth 4 -draw "$$(cat $(RESULT_DIR)/final/$(DESIGN).marks)" \
	  -resize 600x -colors 256 -strip PNG8:doc/images/$(LEVEL:$(DESIGN)%=final%).png

# engineering change
RESULT_SYNTH := $(SYNTH_NETLIST)
ifneq ($(strip $(ECO)),)
RESULT_SYNTH := $(ECO_DIR)/synth/$(DESIGN).v
.PHONY: eco-synth
eco-synth: $(RESULT_SYNTH)

# synthesis of the patched RTL with the release's settings
$(eval $(call stamp,$(ECO)/synth,constraints/func.sdc $(ECO_SDC) flow/settings.tcl tools/synth_eco.tcl $(GRADE_FILES),$(RESULT_RTL)))
$(RESULT_SYNTH): $(ECO_DIR)/synth/inputs.sha256
	mkdir -p $(@D)
	BUILD_DIR=$(ECO_DIR) RTL_FILES="$(RESULT_RTL)" ECO_SDC="$(ECO_SDC)" $(ECO_SYNTHESIS) > $(@D)/synth.log 2>&1 \
	  || (tail -20 $(@D)/synth.log; exit 1)
	$(SYNTH_SUMMARY) $(@D)/synth.log

ifneq ($(filter eco1 bridge,$(ECO)),)
# the changed cones, and the change on the released database
# the bridge's cones are compared with the released netlist's, so only the ones that differ are copied
$(eval $(call stamp,$(ECO)/cone,flow/settings.tcl flow/$(ECO)_cone.tcl constraints/func.sdc $(ECO_SDC) $(GRADE_FILES),$(RESULT_SYNTH) $(if $(filter bridge,$(ECO)),$(SYNTH_NETLIST))))
$(ECO_DIR)/cone/cone.tsv: $(ECO_DIR)/cone/inputs.sha256
	ECO_DIR=$(ECO_DIR) $(LAYOUT) -log $(@D)/cone.log flow/$(ECO)_cone.tcl > /dev/null 2>&1 || (tail -20 $(@D)/cone.log; exit 1)
	grep -h "^$(ECO) cone" $(@D)/cone.log

$(eval $(call stamp,$(ECO)/final,$(BACKEND_FILES) flow/$(ECO).tcl,$(FINAL_DB) $(ECO_DIR)/cone/cone.tsv))
$(RESULT_DB): $(ECO_DIR)/final/inputs.sha256
	ECO_DIR=$(ECO_DIR) $(LAYOUT) -log $(@D)/$(ECO).log flow/$(ECO).tcl > /dev/null 2>&1 || (tail -20 $(@D)/$(ECO).log; exit 1)
	grep -h "^$(ECO)" $(@D)/$(ECO).log
else
# a change in metal only: the spares and taps are found on the released layout, which must be the
# layout released (its final DEF's hash in flow/$(ECO)_start.sha256); the changed nets are routed in
# a scratch copy in which every other wire is fixed, and their routing is spliced into the layout
START_DEF ?= $(BUILD_DIR)/final/$(DESIGN).def
check_start = echo "$$(cat flow/$(ECO)_start.sha256)  $(START_DEF)" | sha256sum --check --strict --quiet \
  || { echo "$(START_DEF) is not the released layout" >&2; exit 1; }
.PHONY: check-start
check-start:
	$(check_start)
$(eval $(call stamp,$(ECO)/cone,flow/settings.tcl flow/$(ECO)_cone.tcl flow/$(ECO)_start.sha256 $(GRADE_FILES),$(FINAL_DB)))
$(ECO_DIR)/cone/cone.tsv: $(ECO_DIR)/cone/inputs.sha256
	$(check_start)
	ECO_DIR=$(ECO_DIR) $(LAYOUT) -log $(@D)/cone.log flow/$(ECO)_cone.tcl > /dev/null 2>&1 || (tail -20 $(@D)/cone.log; exit 1)
	grep -h "^$(ECO) cone" $(@D)/cone.log

ECO_STEPS := flow/$(ECO).tcl flow/$(ECO)_route.tcl scripts/splice_routes.py flow/$(ECO)_finish.tcl
$(eval $(call stamp,$(ECO)/final,$(BACKEND_FILES) flow/$(ECO)_start.sha256 $(ECO_STEPS),$(FINAL_DB) $(ECO_DIR)/cone/cone.tsv))
$(RESULT_DB): $(ECO_DIR)/final/inputs.sha256
	$(check_start)
	ECO_DIR=$(ECO_DIR) $(LAYOUT) -log $(@D)/$(ECO).log flow/$(ECO).tcl > /dev/null 2>&1 || (tail -20 $(@D)/$(ECO).log; exit 1)
	ECO_DIR=$(ECO_DIR) $(LAYOUT) -log $(@D)/route.log flow/$(ECO)_route.tcl > /dev/null 2>&1 || (tail -20 $(@D)/route.log; exit 1)
	$(PYTHON) scripts/splice_routes.py --base $(@D)/patched.def --routed $(@D)/routed.def --nets $(@D)/rerouted.txt \
	  --out $(@D)/spliced.def
	ECO_DIR=$(ECO_DIR) $(LAYOUT) -log $(@D)/finish.log flow/$(ECO)_finish.tcl > /dev/null 2>&1 || (tail -20 $(@D)/finish.log; exit 1)
	grep -h "^$(ECO)" $(@D)/$(ECO).log $(@D)/route.log $(@D)/finish.log
endif
endif

# whole sign-off and the project's own checks
.PHONY: signoff own-checks
SIGNOFF_JOBS ?= 8
SIGNOFF_FLAGS ?=

# the own checks run even when sign-off fails, and either failure fails the target
signoff: $(FINAL_GDS) $(VIEWS_LIB) $(RESULT_SYNTH)
	mkdir -p $(BUILD_DIR)/signoff
	status=0; \
	signoff run signoff/$(LEVEL).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD_DIR)/signoff/$(LEVEL) \
	  > $(BUILD_DIR)/signoff/$(LEVEL).log 2>&1 || status=1; \
	tail -n 1 $(BUILD_DIR)/signoff/$(LEVEL).log; \
	$(MAKE) own-checks || status=1; \
	exit $$status

own-checks: $(RESULT_DB)
	status=0; \
	$(MAKE) scan-shift || status=1; \
	$(MAKE) reset-check || status=1; \
	$(MAKE) clock-report || status=1; \
	$(PYTHON) scripts/check_vt_mix.py $(RESULT_DIR)/final/$(DESIGN).def || status=1; \
	$(PYTHON) scripts/check_outline.py $(RESULT_DIR)/final/$(DESIGN).def --settings flow/settings.tcl || status=1; \
	$(PYTHON) scripts/check_floorplan.py --def $(RESULT_DIR)/final/$(DESIGN).def --settings flow/settings.tcl || status=1; \
	if [ -n "$(GRADE)$(ECO)$(VARIANT)$(MEND)" ]; then $(MAKE) compare-lef || status=1; fi; \
	if [ -n "$(VARIANT)" ] || [ "$(OUTLINE)" = deep ]; then $(MAKE) check-sram-gates || status=1; fi; \
	exit $$status

# continuous integration
# Release 4.0 (serpens_cpb_deep) runs its lock, design and bench checks, and its flow through global
# placement with the early check and the equivalence of the placed netlist. Release 3.0
# (serpens_cpb_compact_lp) runs its lock, design and bench checks. Releases 1.2 (serpens_cpb_eco1)
# and 2.1 (serpens_cpb_compact_eco2) run their lock and design checks; their bench runs left CI with
# release 4.0, and the hashes of their patched sources, bench models, cases and configurations
# (tests/released_sources.txt) are compared in their place. Release 2.0, the derivative, runs its
# lock and design checks; its bench is ECO 1's, on patched copies that CI shows equal to ECO 1's.
# The released configurations keep their lock, design, bench, coverage and mutants checks. Release
# 1.0's placement, equivalence and early check left CI with release 2.0, release 2.0's with release
# 3.0 and release 3.0's with release 4.0: their layouts are frozen, and their final DEFs are rebuilt
# and compared by hash instead. Of the mended products, the two benches (release 1.0's with the mend,
# and release 3.0's) run on their patched copies, the other products' copies are compared with the
# one that shares their sources, and each product runs its lock and design checks. Release 1.1's
# mended product is an ECO, so its copies are those of make eco-sources ECO=bridge.
RELEASED_SOURCES = $(addprefix $(BUILD_DIR)/eco1/src/,$(RTL_FILES) tb/serpens_cpb_tb.sv) \
  $(addprefix $(BUILD_DIR)/compact/eco2/src/,$(RTL_FILES) tb/serpens_cpb_tb.sv) \
  $(sort $(wildcard tb/models/*.sv tests/cases/*.hex tests/cases/checks/*)) design_eco1.json design_compact_eco2.json \
  signoff/serpens_cpb_eco1.toml signoff/serpens_cpb_compact_eco2.toml
.PHONY: ci selftest released-sources check-released-sources
ci: installed-tools
	$(PYTHON) tests/test_model.py
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants --out $(BUILD_DIR)/signoff/ci_function
	signoff run signoff/$(DESIGN)_1200.toml --only lock,design --out $(BUILD_DIR)/signoff/ci_grade_1200
	$(MAKE) eco-sources ECO=eco1
	signoff run signoff/$(DESIGN)_eco1.toml --only lock,design --out $(BUILD_DIR)/signoff/ci_eco1
	$(MAKE) eco-sources ECO=eco1 GRADE=1200 BUILD_DIR=$(BUILD_DIR)/grade_1200
	signoff run signoff/$(DESIGN)_1200_eco1.toml --only lock,design --out $(BUILD_DIR)/signoff/ci_grade_1200_eco1
	$(MAKE) eco-sources OUTLINE=compact BUILD_DIR=$(BUILD_DIR)/compact
	signoff run signoff/$(DESIGN)_compact.toml --only lock,design --out $(BUILD_DIR)/signoff/ci_compact
	diff -r $(BUILD_DIR)/eco1/src/rtl $(BUILD_DIR)/compact/src/rtl
	cmp $(BUILD_DIR)/eco1/src/tb/serpens_cpb_tb.sv $(BUILD_DIR)/compact/src/tb/serpens_cpb_tb.sv
	$(MAKE) eco-sources OUTLINE=compact ECO=eco2 BUILD_DIR=$(BUILD_DIR)/compact
	signoff run signoff/$(DESIGN)_compact_eco2.toml --only lock,design --out $(BUILD_DIR)/signoff/ci_compact_eco2
	$(MAKE) check-released-sources
	$(MAKE) eco-sources OUTLINE=compact VARIANT=lp BUILD_DIR=$(BUILD_DIR)/compact_lp
	signoff run signoff/$(DESIGN)_compact_lp.toml --only lock,design,bench --out $(BUILD_DIR)/signoff/ci_compact_lp
	$(MAKE) eco-sources MEND=bridge BUILD_DIR=$(BUILD_DIR)/bridge
	signoff run signoff/$(DESIGN)_bridge.toml --only lock,design,bench --out $(BUILD_DIR)/signoff/ci_bridge
	$(MAKE) eco-sources GRADE=1200 ECO=bridge BUILD_DIR=$(BUILD_DIR)/grade_1200
	signoff run signoff/$(DESIGN)_1200_bridge.toml --only lock,design --out $(BUILD_DIR)/signoff/ci_grade_1200_bridge
	diff -r $(BUILD_DIR)/bridge/src/rtl $(BUILD_DIR)/grade_1200/bridge/src/rtl
	diff -r $(BUILD_DIR)/bridge/src/tb $(BUILD_DIR)/grade_1200/bridge/src/tb
	$(MAKE) eco-sources MEND=eco1,bridge BUILD_DIR=$(BUILD_DIR)/eco1_bridge
	signoff run signoff/$(DESIGN)_eco1_bridge.toml --only lock,design --out $(BUILD_DIR)/signoff/ci_eco1_bridge
	$(MAKE) eco-sources GRADE=1200 MEND=eco1,bridge BUILD_DIR=$(BUILD_DIR)/grade_1200/eco1_bridge
	signoff run signoff/$(DESIGN)_1200_eco1_bridge.toml --only lock,design --out $(BUILD_DIR)/signoff/ci_grade_1200_eco1_bridge
	$(MAKE) eco-sources OUTLINE=compact MEND=bridge BUILD_DIR=$(BUILD_DIR)/compact/bridge
	signoff run signoff/$(DESIGN)_compact_bridge.toml --only lock,design --out $(BUILD_DIR)/signoff/ci_compact_bridge
	for folder in grade_1200/eco1_bridge compact/bridge; do \
	  diff -r $(BUILD_DIR)/eco1_bridge/src/rtl $(BUILD_DIR)/$$folder/src/rtl && diff -r $(BUILD_DIR)/eco1_bridge/src/tb $(BUILD_DIR)/$$folder/src/tb || exit 1; \
	done
	$(MAKE) eco-sources OUTLINE=compact MEND=eco2,bridge BUILD_DIR=$(BUILD_DIR)/compact/eco2_bridge
	signoff run signoff/$(DESIGN)_compact_eco2_bridge.toml --only lock,design --out $(BUILD_DIR)/signoff/ci_compact_eco2_bridge
	$(MAKE) eco-sources OUTLINE=compact VARIANT=lp MEND=bridge BUILD_DIR=$(BUILD_DIR)/compact_lp/bridge
	signoff run signoff/$(DESIGN)_compact_lp_bridge.toml --only lock,design,bench --out $(BUILD_DIR)/signoff/ci_compact_lp_bridge
	$(MAKE) eco-sources OUTLINE=deep BUILD_DIR=$(BUILD_DIR)/deep
	signoff run signoff/$(DESIGN)_deep.toml --only lock,design,bench --out $(BUILD_DIR)/signoff/ci_deep
	$(MAKE) place OUTLINE=deep BUILD_DIR=$(BUILD_DIR)/deep
	$(MAKE) equiv OUTLINE=deep BUILD_DIR=$(BUILD_DIR)/deep
	signoff run signoff/$(DESIGN)_deep.toml --early $(BUILD_DIR)/deep/place/$(DESIGN).def --out $(BUILD_DIR)/signoff/ci_deep_early
	$(MAKE) selftest

# the hashes of what the bench runs of releases 1.2 and 2.1 read, written by make released-sources
# from their patched copies (make eco-sources ECO=eco1, and OUTLINE=compact ECO=eco2)
released-sources:
	{ echo "# generated by make released-sources: sha256 of what the bench runs of releases 1.2 and 2.1"; \
	  echo "# read, paths from the repository with the build folder as build/"; \
	  sha256sum $(RELEASED_SOURCES) | sed 's| $(BUILD_DIR)/| build/|'; } > tests/released_sources.txt

check-released-sources:
	grep -v '^#' tests/released_sources.txt | sed 's| build/| $(BUILD_DIR)/|' | sha256sum --check --strict --quiet \
	  && echo "released sources: $$(grep -vc '^#' tests/released_sources.txt) files as released"

selftest:
	sh scripts/selftest.sh

clean:
	rm -rf $(BUILD_DIR)/synth $(BUILD_DIR)/floorplan $(BUILD_DIR)/pdn $(BUILD_DIR)/place
	rm -rf $(BUILD_DIR)/cts $(BUILD_DIR)/route $(BUILD_DIR)/eco $(BUILD_DIR)/final $(BUILD_DIR)/gds $(BUILD_DIR)/views $(BUILD_DIR)/tree

# checks
include tools/checks.mk

CHECK_MODELS := $(sort $(wildcard tb/models/*.sv)) $(if $(filter deep,$(OUTLINE)),tests/models/fakeram7_256x256.sv)
CHECK_LAYOUT ?= $(firstword $(wildcard $(RESULT_DB)) $(PLACE_DB))
CLOCK_LAYOUT ?= $(firstword $(wildcard $(RESULT_DIR)/final/$(DESIGN).def $(BUILD_DIR)/cts/$(DESIGN).def))

.PHONY: scan-shift reset-check clock-report equiv

scan-shift: $(CHECK_LAYOUT)
	$(call write_netlist,$(CHECK_LAYOUT),$(CHECKS_DIR)/scan-shift/$(DESIGN).v)
	$(PYTHON) scripts/scan_shift.py --netlist $(CHECKS_DIR)/scan-shift/$(DESIGN).v --settings flow/settings.tcl \
	  --bench tests/scan/scan_shift_tb.sv --models $(CHECK_MODELS) --work $(CHECKS_DIR)/scan-shift --simulator "$(SCAN_SIMULATOR)"

reset-check: $(RESULT_SYNTH)
	$(PYTHON) scripts/reset_check.py --sources $(CHECK_MODELS) $(RESULT_RTL) --bench tests/reset/reset_tb.sv \
	  --work $(CHECKS_DIR)/reset-check/rtl --simulator "$(RESET_SIMULATOR)"
	$(PYTHON) scripts/reset_check.py --sources $(CHECK_MODELS) $(RESULT_SYNTH) --settings flow/settings.tcl \
	  --bench tests/reset/reset_tb.sv --work $(CHECKS_DIR)/reset-check/synth --simulator "$(RESET_SIMULATOR)"

# the named registers are those that sign-off's port skew names, for comparing the arrivals
CLOCK_PINS ?= u_gather.u_fetch.word_a\[83\]$$_DFF_P_ u_bounds.g_info\[1\].held\[50\]$$_DFF_P_ \
  u_bounds.u_triangle.triangle_max\[125\]$$_DFF_P_ u_csr_bridge.csr_rdata\[3\]$$_DFF_P_ u_vb6.u_ram \
  u_fill.in_data\[348\]$$_DFF_P_ u_csr_bridge.reg_wdata\[13\]$$_DFF_P_
# the counters' clock gates, whose lag the gate-enable constraint takes (gate_lag in the settings)
CLOCK_GATES ?= u_csr.g_counter*.u_gate.u_icg
clock-report:
	$(PYTHON) scripts/clock_report.py --layout "$(CLOCK_LAYOUT)" --settings flow/settings.tcl \
	  --work $(CHECKS_DIR)/clock-report --tool "$(CLOCK_TOOL)" $(foreach pin,$(CLOCK_PINS),--pin '$(pin)') \
	  $(foreach gate,$(CLOCK_GATES),--gate '$(gate)')

# a trial clock tree on the placed database, judged by the clock report with placement estimates
# (make clock-tree-trial TRIAL=name TRIAL_OPTIONS=... TRIAL_BUFFERS=... TRIAL_ROOT="x y"); TRIAL_SETTINGS
# names a file of settings read after the product's, such as a clock trunk to try on another product
TRIAL ?= stage
TRIAL_BUFFERS ?= BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
TRIAL_OPTIONS ?=
TRIAL_ROOT ?=
TRIAL_SETTINGS ?=
TRIAL_DIR = $(CHECKS_DIR)/clock-tree-trial/$(TRIAL)
.PHONY: clock-tree-trial
clock-tree-trial: $(PLACE_DB)
	mkdir -p $(TRIAL_DIR)
	TRIAL_DB=$(TRIAL_DIR)/$(DESIGN).odb TRIAL_BUFFERS="$(TRIAL_BUFFERS)" TRIAL_OPTIONS="$(TRIAL_OPTIONS)" \
	  TRIAL_ROOT="$(TRIAL_ROOT)" TRIAL_SETTINGS="$(TRIAL_SETTINGS)" $(LAYOUT) -log $(TRIAL_DIR)/trial.log scripts/clock_tree_trial.tcl > /dev/null 2>&1 \
	  || (tail -20 $(TRIAL_DIR)/trial.log; exit 1)
	-$(PYTHON) scripts/clock_report.py --layout $(TRIAL_DIR)/$(DESIGN).def --settings flow/settings.tcl \
	  --work $(TRIAL_DIR)/report --tool "$(CLOCK_TOOL)" > $(TRIAL_DIR)/report.txt 2>&1
	grep "^SS\|^clock tree trial\|MISS: SS" $(TRIAL_DIR)/trial.log $(TRIAL_DIR)/report.txt

equiv: $(PLACE_DB) $(SYNTH_NETLIST)
	$(call equiv_run,$(PLACE_DB))

# worst setup slack at SS of each path class (make path-classes STAGE=place, cts or final)
STAGE ?= final
.PHONY: path-classes
path-classes:
	mkdir -p $(CHECKS_DIR)/path-classes
	PATHS_LAYOUT=$(BUILD_DIR)/$(STAGE)/$(DESIGN).odb PATHS_TREE=$(if $(filter place,$(STAGE)),0,1) \
	  PATHS_SPEF=$(if $(filter final,$(STAGE)),$(BUILD_DIR)/final/$(DESIGN).spef) PATHS_OUT=$(CHECKS_DIR)/path-classes/$(STAGE).txt \
	  $(LAYOUT) -log $(CHECKS_DIR)/path-classes/$(STAGE).log scripts/path_classes.tcl > /dev/null 2>&1 \
	  || (tail -20 $(CHECKS_DIR)/path-classes/$(STAGE).log; exit 1)
	$(PYTHON) scripts/path_classes.py $(CHECKS_DIR)/path-classes/$(STAGE).txt

# setup slack at SS of the clock gates' enables: the issue path's gates, the SRAM gates and the
# worst of all (make gate-slack STAGE=place, cts or final)
.PHONY: gate-slack
gate-slack:
	mkdir -p $(CHECKS_DIR)/gate-slack
	GATES_LAYOUT=$(BUILD_DIR)/$(STAGE)/$(DESIGN).odb GATES_TREE=$(if $(filter place,$(STAGE)),0,1) \
	  GATES_SPEF=$(if $(filter final,$(STAGE)),$(BUILD_DIR)/final/$(DESIGN).spef) GATES_OUT=$(CHECKS_DIR)/gate-slack/$(STAGE).txt \
	  $(LAYOUT) -log $(CHECKS_DIR)/gate-slack/$(STAGE).log scripts/gate_slack.tcl > /dev/null 2>&1 \
	  || (tail -20 $(CHECKS_DIR)/gate-slack/$(STAGE).log; exit 1)
	cat $(CHECKS_DIR)/gate-slack/$(STAGE).txt

# power while clusters stream: sign-off's power check alone, over the workload's streaming cycles
# (make stream-power OUTLINE=compact, with VARIANT=lp for release 3.0)
.PHONY: stream-power
stream-power: $(RESULT_DB)
	mkdir -p $(BUILD_DIR)/signoff
	signoff run signoff/$(LEVEL)_stream.toml --only power -j $(SIGNOFF_JOBS) --out $(BUILD_DIR)/signoff/$(LEVEL)_stream \
	  > $(BUILD_DIR)/signoff/$(LEVEL)_stream.log 2>&1 || (tail -20 $(BUILD_DIR)/signoff/$(LEVEL)_stream.log; exit 1)
	grep -h "^figures:\|power " $(BUILD_DIR)/signoff/$(LEVEL)_stream.log

# worst slack of the stream ports, from sign-off's parasitics (make port-paths PORT_SPEF_DIR=...)
PORT_SPEF_DIR ?= $(BUILD_DIR)/signoff/$(LEVEL)/parasitics
.PHONY: port-paths
port-paths:
	mkdir -p $(CHECKS_DIR)/port-paths
	for corner in SS FF; do \
	  log=$(CHECKS_DIR)/port-paths/$$corner.log; \
	  PORT_CORNER=$$corner PORT_LAYOUT=$(BUILD_DIR)/final/$(DESIGN).def PORT_SPEF=$(PORT_SPEF_DIR)/$$corner.spef \
	    $(CLOCK_TOOL) scripts/port_paths.tcl > $$log 2>&1 || { tail -5 $$log; exit 1; }; \
	  grep "^port paths:" $$log; \
	  test "$$(grep -c '^port paths:' $$log)" -eq 8 || exit 1; \
	done

# the paths through the spares that a metal-only change wired in, from sign-off's parasitics
# (make spare-paths OUTLINE=compact ECO=eco2)
.PHONY: spare-paths
spare-paths:
	mkdir -p $(CHECKS_DIR)/spare-paths
	for corner in SS TT FF; do \
	  log=$(CHECKS_DIR)/spare-paths/$$corner.log; \
	  SPARE_CORNER=$$corner SPARE_LAYOUT=$(RESULT_DIR)/final/$(DESIGN).def SPARE_SPEF=$(PORT_SPEF_DIR)/$$corner.spef \
	    SPARE_REPORT=$(CHECKS_DIR)/spare-paths/$$corner $(CLOCK_TOOL) scripts/spare_paths.tcl > $$log 2>&1 \
	    || { tail -5 $$log; exit 1; }; \
	  grep "^spare paths:" $$log; \
	  test "$$(grep -c '^spare paths:' $$log)" -ge 2 || exit 1; \
	done

# a grade's, an ECO's or a variant's abstract against the release that it stands in for: release
# 1.0's, which the build without a grade, outline or ECO makes in build/views, or an outline's own,
# which a variant's build builds beside its own folder (build/compact for build/compact_lp)
# a mended product is compared with the release whose drop-in it is, built beside it
MEND_ROOT := $(patsubst %$(MEND_DIR),%,$(BUILD_DIR))
ifeq ($(strip $(MEND)),)
REFERENCE_VIEWS ?= $(if $(strip $(VARIANT)),$(dir $(BUILD_DIR))$(OUTLINE)/views,$(if $(strip $(OUTLINE)),$(BUILD_DIR)/views,build/views))
else
REFERENCE_VIEWS ?= $(if $(strip $(VARIANT)),$(dir $(MEND_ROOT))$(OUTLINE)/views,$(if $(strip $(OUTLINE)$(GRADE)),$(if $(strip $(OUTLINE)),$(MEND_ROOT)/views,$(dir $(MEND_ROOT))views),$(MEND_ROOT)/views))
endif
.PHONY: compare-lef
compare-lef: $(VIEWS_LIB)
	$(MAKE) views GRADE= ECO= VARIANT= MEND= OUTLINE=$(OUTLINE) BUILD_DIR=$(patsubst %/,%,$(dir $(REFERENCE_VIEWS))) THREADS=$(THREADS)
	$(PYTHON) scripts/compare_lef.py $(RESULT_DIR)/views/$(DESIGN).lef $(REFERENCE_VIEWS)/$(DESIGN).lef

# each SRAM clock pin behind exactly one clock gate, in a variant whose SRAMs take gated clocks
.PHONY: check-sram-gates
check-sram-gates: $(RESULT_DB)
	$(PYTHON) scripts/check_sram_gates.py $(RESULT_DIR)/final/$(DESIGN).def --settings flow/settings.tcl

# the hand-off views against the final layout and the block's own timing at SS and FF
.PHONY: compare-views
compare-views: $(VIEWS_LIB)
	$(PYTHON) scripts/compare_views.py --views $(RESULT_DIR)/views --layout $(RESULT_DIR)/final/$(DESIGN).def \
	  --settings flow/settings.tcl --work $(CHECKS_DIR)/compare-views --tool "$(CLOCK_TOOL)"

# a global route of the placed database, with the SRAMs' address and read paths at placement and
# on the global routes, and the routing usage of the center channel (make route-trial)
.PHONY: route-trial
route-trial: $(PLACE_DB)
	mkdir -p $(CHECKS_DIR)/route-trial
	TRIAL_OUT=$(CHECKS_DIR)/route-trial $(LAYOUT) -log $(CHECKS_DIR)/route-trial/trial.log scripts/route_trial.tcl > /dev/null 2>&1 \
	  || (tail -20 $(CHECKS_DIR)/route-trial/trial.log; exit 1)
	$(PYTHON) scripts/route_usage.py $(CHECKS_DIR)/route-trial/route.guide --settings flow/settings.tcl \
	  --map $(CHECKS_DIR)/route-trial/usage.pgm > $(CHECKS_DIR)/route-trial/usage.txt
	convert $(CHECKS_DIR)/route-trial/usage.pgm -filter box -resize 25% -filter point -resize 600x \
	  +level-colors navy,green,yellow,red -colors 256 -strip PNG8:$(CHECKS_DIR)/route-trial/usage.png
	grep -h "^route trial:\|GRT-9011\|^Total " $(CHECKS_DIR)/route-trial/trial.log
	cat $(CHECKS_DIR)/route-trial/usage.txt

# release 3.0's survivors 17, 20 and 110 against the deep derivative's assertions
.PHONY: survivor-checks
survivor-checks:
	sh scripts/lp_gate_assertions.sh $(BUILD_DIR)/lp_gate_assertions
	sh scripts/deep_survivor_checks.sh $(BUILD_DIR)/deep_survivor_checks
