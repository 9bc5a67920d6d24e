SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

BUILD_ROOT ?= build
THREADS ?= 8
LEVEL ?= dmap_channel
YOSYS ?= yosys
OPENROAD ?= openroad
PYTHON ?= python3
STA ?= sta

export BUILD_ROOT THREADS

# RTL of each level: the "files" of designs/LEVEL.json where it exists,
# otherwise every SystemVerilog file under rtl/
RTL_FILES ?= $(sort $(wildcard rtl/common/*.sv rtl/channel/*.sv rtl/top/*.sv))
design_files = $(if $(wildcard designs/$(1).json),$(shell $(PYTHON) -c \
  'import json, sys; print(" ".join(f for f in json.load(open(sys.argv[1]))["files"] if f.startswith("rtl/")))' \
  designs/$(1).json),$(RTL_FILES))

# functional constraints of each level
sdc = constraints/$(1).func.sdc

# The top with release 1.4's patch (dmap_top_eco) is laid out from the
# patched RTL with the top's own scripts and constraints, in a folder of its
# own.
level_block = $(if $(filter dmap_top_eco,$(1)),dmap_top,$(1))
top_level = $(filter dmap_top dmap_top_eco,$(1))

# A stage's inputs file holds a hash of the contents of all its
# prerequisites and is rewritten only when that hash changes, so a stage
# reruns when an input's content changes and not when only its date does.
define hash_inputs
	@mkdir -p $(@D)/logs
	@sha256sum $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# runs one stage script of a level, with its log in the level's folder
define run_stage
	@echo "$(1) $(2)"
	@BLOCK=$(call level_block,$(1)) BUILD_DIR=$(BUILD_ROOT)/$(1) SDC=$(call sdc,$(call level_block,$(1))) \
	  RULES=$(BUILD_ROOT)/rules/rules.tcl \
	  $(OPENROAD) -no_init -exit flow/lib/$(2).tcl > $(BUILD_ROOT)/$(1)/logs/$(2).log 2>&1 \
	  || { tail -40 $(BUILD_ROOT)/$(1)/logs/$(2).log; exit 1; }
endef

FLOW_LIB := flow/lib/kit.tcl flow/lib/common.tcl

# a level's scripts and constraints are found through level_block
.SECONDEXPANSION:

.PHONY: all channel top top-eco synth floorplan pdn gplace place cts grt route final views \
  ci-flow check-constraints check-floorplan check-floorplan-faults clean-level FORCE
FORCE:

all: channel top

channel:
	$(MAKE) views

top: channel
	$(MAKE) views LEVEL=dmap_top

top-eco: channel
	$(MAKE) views LEVEL=dmap_top_eco

synth: $(BUILD_ROOT)/$(LEVEL)/synth.v
floorplan: $(BUILD_ROOT)/$(LEVEL)/floorplan.odb
pdn: $(BUILD_ROOT)/$(LEVEL)/pdn.odb
gplace: $(BUILD_ROOT)/$(LEVEL)/gplace.odb
place: $(BUILD_ROOT)/$(LEVEL)/place.odb
cts: $(BUILD_ROOT)/$(LEVEL)/cts.odb
grt: $(BUILD_ROOT)/$(LEVEL)/grt.odb
route: $(BUILD_ROOT)/$(LEVEL)/route.odb
final: $(BUILD_ROOT)/$(LEVEL)/final.gds
views: $(BUILD_ROOT)/$(LEVEL)/views/views.sha256

clean-level:
	rm -rf $(BUILD_ROOT)/$(LEVEL)

# manufacturability rules

$(BUILD_ROOT)/rules/inputs: scripts/rules/generate.tcl flow/lib/kit.tcl FORCE
	$(hash_inputs)

$(BUILD_ROOT)/rules/rules.tcl: $(BUILD_ROOT)/rules/inputs
	@echo "rules"
	@RULES_OUT=$@ $(OPENROAD) -no_init -exit scripts/rules/generate.tcl \
	  > $(BUILD_ROOT)/rules/logs/generate.log 2>&1 \
	  || { tail -20 $(BUILD_ROOT)/rules/logs/generate.log; exit 1; }

# synthesis

$(BUILD_ROOT)/dmap_channel/synth.inputs: $(call design_files,dmap_channel)
$(BUILD_ROOT)/dmap_top/synth.inputs: $(call design_files,dmap_top)

$(BUILD_ROOT)/%/synth.inputs: flow/lib/synth.tcl flow/lib/abc.script flow/lib/kit.tcl \
    flow/$$(call level_block,$$*)/setup.tcl FORCE
	$(hash_inputs)

$(BUILD_ROOT)/%/synth.v: $(BUILD_ROOT)/%/synth.inputs
	@echo "$* synth"
	@BLOCK=$* BUILD_DIR=$(@D) RTL_FILES="$(call design_files,$*)" \
	  $(YOSYS) -c flow/lib/synth.tcl > $(@D)/logs/synth.log 2>&1 \
	  || { tail -40 $(@D)/logs/synth.log; exit 1; }
	@cat $(@D)/reports/synth_cells.txt

# floorplan: scan replacement, outline, tracks, macros and pins

# The top's stages read the partition's views: the floorplan its abstract,
# and placement, the tree and every repair its timing models. Each stage
# counts them, since a floorplan that comes out the same would otherwise
# keep a placement made with the partition's earlier models.
TOP_STAGES := floorplan pdn gplace place cts grt route final
$(foreach level,dmap_top dmap_top_eco,$(foreach stage,$(TOP_STAGES),$(BUILD_ROOT)/$(level)/$(stage).inputs)): \
    $(BUILD_ROOT)/dmap_channel/views/views.sha256

$(BUILD_ROOT)/%/floorplan.inputs: $(BUILD_ROOT)/%/synth.v $(BUILD_ROOT)/rules/rules.tcl \
    flow/lib/floorplan.tcl flow/lib/tracks.tcl flow/lib/rules.tcl $(FLOW_LIB) \
    flow/$$(call level_block,$$*)/setup.tcl flow/$$(call level_block,$$*)/floorplan.tcl \
    constraints/$$(call level_block,$$*).func.sdc constraints/$$(call level_block,$$*).common.sdc FORCE
	$(hash_inputs)

$(BUILD_ROOT)/%/floorplan.odb: $(BUILD_ROOT)/%/floorplan.inputs
	$(call run_stage,$*,floorplan)

# power grid

$(BUILD_ROOT)/%/pdn.inputs: $(BUILD_ROOT)/%/floorplan.odb flow/lib/pdn.tcl flow/lib/rails.tcl \
    flow/lib/rules.tcl $(FLOW_LIB) FORCE
	$(hash_inputs)

$(BUILD_ROOT)/%/pdn.odb: $(BUILD_ROOT)/%/pdn.inputs
	$(call run_stage,$*,pdn)

# global placement and scan stitching

$(BUILD_ROOT)/%/gplace.inputs: $(BUILD_ROOT)/%/pdn.odb flow/lib/gplace.tcl flow/lib/scan.tcl \
    flow/lib/rules.tcl $(FLOW_LIB) FORCE
	$(hash_inputs)

$(BUILD_ROOT)/%/gplace.odb: $(BUILD_ROOT)/%/gplace.inputs
	$(call run_stage,$*,gplace)

# design repair and detailed placement

$(BUILD_ROOT)/%/place.inputs: $(BUILD_ROOT)/%/gplace.odb flow/lib/place.tcl flow/lib/image.tcl \
    flow/lib/rules.tcl $(FLOW_LIB) FORCE
	$(hash_inputs)

$(BUILD_ROOT)/%/place.odb: $(BUILD_ROOT)/%/place.inputs
	$(call run_stage,$*,place)
	@overflow=$$(sed -n 's|^Total .*/ *\([0-9][0-9]*\) *$$|\1|p' $(@D)/logs/place.log | tail -1); \
	  [ -n "$$overflow" ] || { echo "no congestion total in $(@D)/logs/place.log"; exit 1; }; \
	  echo "overflow       $$overflow" >> $(@D)/reports/place.txt
	@ODB=$@ IMAGE=$(@D)/reports/place.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init flow/lib/image.tcl > $(@D)/logs/image.log 2>&1 \
	  || { tail -20 $(@D)/logs/image.log; exit 1; }
	@cat $(@D)/reports/place.txt | head -4

# clock trees, then timing repair against the propagated clocks

$(BUILD_ROOT)/%/cts.inputs: $(BUILD_ROOT)/%/place.odb flow/lib/cts.tcl flow/lib/trees.tcl \
    flow/$$(call level_block,$$*)/clock.tcl flow/lib/rules.tcl $(FLOW_LIB) \
    constraints/$$(call level_block,$$*).func.sdc constraints/$$(call level_block,$$*).common.sdc FORCE
	$(hash_inputs)

$(BUILD_ROOT)/%/cts.odb: $(BUILD_ROOT)/%/cts.inputs
	$(call run_stage,$*,cts)
	@cat $(@D)/reports/cts_trees.txt
	@head -4 $(@D)/reports/cts.txt

# global route, repair on its wires and antenna diodes; an overflow stops
# the flow here, ahead of detailed routing

$(BUILD_ROOT)/%/grt.inputs: $(BUILD_ROOT)/%/cts.odb flow/lib/grt.tcl flow/lib/rules.tcl flow/lib/trunks.tcl \
    $(FLOW_LIB) FORCE
	$(hash_inputs)

$(BUILD_ROOT)/%/grt.odb: $(BUILD_ROOT)/%/grt.inputs
	$(call run_stage,$*,grt)
	@overflow=$$(sed -n 's|^Total .*/ *\([0-9][0-9]*\) *$$|\1|p' $(@D)/logs/grt.log | tail -1); \
	  [ -n "$$overflow" ] || { echo "no congestion total in $(@D)/logs/grt.log"; exit 1; }; \
	  echo "overflow       $$overflow" >> $(@D)/reports/grt.txt; \
	  head -4 $(@D)/reports/grt.txt; echo "overflow $$overflow"; \
	  [ "$$overflow" -eq 0 ] || { echo "global route overflows by $$overflow, see $(@D)/reports/grt_congestion.rpt"; exit 1; }

# fill and detailed route

$(BUILD_ROOT)/%/route.inputs: $(BUILD_ROOT)/%/grt.odb flow/lib/route.tcl flow/lib/rules.tcl flow/lib/trunks.tcl \
    $(FLOW_LIB) FORCE
	$(hash_inputs)

$(BUILD_ROOT)/%/route.odb: $(BUILD_ROOT)/%/route.inputs
	$(call run_stage,$*,route)
	@grep -a "Number of violations\|violations = " $(@D)/logs/route.log | tail -1

# Parasitics of the routed database, the ECO on them, parasitics of the
# result and its GDS. Extraction runs in sessions of its own, since it drops
# the router's patches.

define extract_stage
	@echo "$(1) extract $(notdir $(2))"
	@BLOCK=$(call level_block,$(1)) BUILD_DIR=$(BUILD_ROOT)/$(1) ODB=$(2).odb PREFIX=$(2) \
	  $(OPENROAD) -no_init -exit flow/lib/extract.tcl > $(BUILD_ROOT)/$(1)/logs/extract_$(notdir $(2)).log 2>&1 \
	  || { tail -40 $(BUILD_ROOT)/$(1)/logs/extract_$(notdir $(2)).log; exit 1; }
endef

$(BUILD_ROOT)/dmap_top/final.inputs $(BUILD_ROOT)/dmap_top_eco/final.inputs: $(BUILD_ROOT)/dmap_channel/final.gds

$(BUILD_ROOT)/%/final.inputs: $(BUILD_ROOT)/%/route.odb flow/lib/final.tcl flow/lib/extract.tcl \
    flow/lib/parasitics.tcl flow/lib/gds.py flow/$$(call level_block,$$*)/eco.tcl flow/lib/antenna.tcl flow/lib/rules.tcl flow/lib/trunks.tcl \
    flow/lib/trees.tcl flow/lib/guides.tcl flow/lib/router_clean.sh \
    $(FLOW_LIB) FORCE
	$(hash_inputs)

# The extraction's check for a terminal left off its net's wire, run
# between routing sessions on a scratch copy of the parasitics: it writes
# the nets of such terminals for the next antenna session and goes on.
define open_check
	@echo "$(1) open terminals $(2)"
	@BLOCK=$(call level_block,$(1)) BUILD_DIR=$(BUILD_ROOT)/$(1) ODB=$(BUILD_ROOT)/$(1)/final.odb PREFIX=$(BUILD_ROOT)/$(1)/open_check \
	  OPEN_NETS=$(BUILD_ROOT)/$(1)/reports/open_nets.txt OPENS_ALLOWED=1 \
	  $(OPENROAD) -no_init -exit flow/lib/extract.tcl > $(BUILD_ROOT)/$(1)/logs/open_check_$(2).log 2>&1 \
	  || { tail -40 $(BUILD_ROOT)/$(1)/logs/open_check_$(2).log; exit 1; }
	@grep '^parasitics: .*open terminal' $(BUILD_ROOT)/$(1)/logs/open_check_$(2).log || true
endef

# The antenna sessions route again the nets that the run before them left
# in a violation or with a terminal off their wire, and the stage fails if
# the last run left either.
$(BUILD_ROOT)/%/final.gds: $(BUILD_ROOT)/%/final.inputs
	@rm -f $(@D)/reports/eco_drc.rpt $(@D)/reports/antenna_drc.rpt $(@D)/reports/open_nets.txt
	$(call extract_stage,$*,$(BUILD_ROOT)/$*/route)
	$(call run_stage,$*,final)
	$(call open_check,$*,eco)
	$(call run_stage,$*,antenna)
	@mv $(@D)/logs/antenna.log $(@D)/logs/antenna_1.log
	$(call open_check,$*,1)
	$(call run_stage,$*,antenna)
	@mv $(@D)/logs/antenna.log $(@D)/logs/antenna_2.log
	$(call open_check,$*,2)
	$(call run_stage,$*,antenna)
	@flow/lib/router_clean.sh $(@D)/reports
	$(call extract_stage,$*,$(BUILD_ROOT)/$*/final)
	@head -4 $(@D)/reports/route.txt
	@echo "$* gds"
	@$(PYTHON_EXE) flow/lib/gds.py $(call level_block,$*) $(@D)/final.def $@.new $(KIT_PLATFORM)/sg13g2.lyt \
	  --lef $(KIT_PLATFORM)/lef/sg13g2_tech.lef $(KIT_PLATFORM)/lef/sg13g2_stdcell.lef \
	    $(call level_lefs,$*) \
	  --gds $(KIT_PLATFORM)/gds/sg13g2_stdcell.gds $(call level_gds,$*) \
	  --allow-empty '$(SRAM_EMPTY_CELLS)' \
	  > $(@D)/logs/gds.log 2>&1 || { tail -20 $(@D)/logs/gds.log; exit 1; }
	@mv $@.new $@
	@tail -1 $(@D)/logs/gds.log
	@ODB=$(@D)/final.odb IMAGE=$(@D)/reports/final.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init flow/lib/image.tcl > $(@D)/logs/image_final.log 2>&1 \
	  || { tail -20 $(@D)/logs/image_final.log; exit 1; }

# The memories' GDS leaves some of their bit-cell kit empty, as the
# platform's own flow allows.
SRAM_EMPTY_CELLS := RM_IHPSG13_[12]P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

# macro views that each level's GDS is streamed with
KIT_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
PYTHON_EXE ?= python3
level_lefs = $(if $(call top_level,$(1)),$(KIT_SRAM)/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef \
  $(BUILD_ROOT)/dmap_channel/views/dmap_channel.lef,$(KIT_SRAM)/lef/RM_IHPSG13_2P_1024x32_c2_bm_bist.lef)
level_gds = $(if $(call top_level,$(1)),$(KIT_SRAM)/gds/RM_IHPSG13_1P_256x32_c2_bm_bist.gds \
  $(KIT_SRAM)/gds/RM_IHPSG13_2P_1024x32_c2_bm_bist.gds $(BUILD_ROOT)/dmap_channel/final.gds,\
  $(KIT_SRAM)/gds/RM_IHPSG13_2P_1024x32_c2_bm_bist.gds)

# Views of a level from its final database: the abstract, netlist, SDC,
# GDS and parasitics, and one timing model for each corner. Each corner and
# mode is timed in a session of its own, so that no figure gets another
# corner's delays; flow/lib/bound_model.py then writes the corner's model
# from OpenSTA's raw model and the figures of both modes. The partition's
# views feed the top; the top's are the hand-off to the chip.

MODEL_MODES := func shift
# The top's clock tree paths come from the flat layout of both levels, one
# sta session for each corner and mode (scripts/flat/insertion.tcl).
MODEL_FLAT = $(call top_level,$(1))
MODEL_FLAT_SINKS = $(if $(call MODEL_FLAT,$(1)),--flat-sinks $(foreach mode,$(MODEL_MODES),$(BUILD_ROOT)/$(1)/views/model/flat_$${corner}_$(mode).tsv))

$(BUILD_ROOT)/%/views.inputs: $(BUILD_ROOT)/%/final.gds \
    $(BUILD_ROOT)/rules/rules.tcl flow/lib/views.tcl flow/lib/timing_model.tcl flow/lib/bound_model.py \
    flow/lib/liberty.py scripts/flat/insertion.tcl scripts/flat/design.tcl constraints/$$(call level_block,$$*).func.sdc \
    constraints/$$(call level_block,$$*).shift.sdc constraints/$$(call level_block,$$*).common.sdc $(FLOW_LIB) FORCE
	$(hash_inputs)

# the top's model reads the partition's model, and its clock insertion the
# partition's final netlist and parasitics
$(BUILD_ROOT)/dmap_top/views.inputs $(BUILD_ROOT)/dmap_top_eco/views.inputs: \
    $(BUILD_ROOT)/dmap_channel/views/views.sha256 $(BUILD_ROOT)/dmap_channel/final.gds

# views.sha256 holds the hashes of the written views, so the top reruns when
# their content changes
$(BUILD_ROOT)/%/views/views.sha256: $(BUILD_ROOT)/%/views.inputs
	@mkdir -p $(@D)
	$(call run_stage,$*,views)
	@rm -rf $(@D)/model
	@for corner in slow typ fast; do \
	  for mode in $(MODEL_MODES); do \
	    echo "$* timing model $$corner $$mode"; \
	    BLOCK=$(call level_block,$*) BUILD_DIR=$(BUILD_ROOT)/$* CORNER=$$corner MODE=$$mode \
	      $(OPENROAD) -no_init -exit flow/lib/timing_model.tcl \
	      > $(BUILD_ROOT)/$*/logs/timing_model_$${corner}_$$mode.log 2>&1 \
	      || { tail -40 $(BUILD_ROOT)/$*/logs/timing_model_$${corner}_$$mode.log; exit 1; }; \
	    if [ -n "$(call MODEL_FLAT,$*)" ]; then \
	      echo "$* flat clock insertion $$corner $$mode"; \
	      MODE=$$mode CORNER=$$corner OUT=$(@D)/model/flat_$${corner}_$$mode.tsv \
	        TOP_NETLIST=$(BUILD_ROOT)/$*/final.v TOP_SPEF=$(BUILD_ROOT)/$*/final_$$corner.spef \
	        CHANNEL_NETLIST=$(BUILD_ROOT)/dmap_channel/final.v \
	        CHANNEL_SPEF=$(BUILD_ROOT)/dmap_channel/final_$$corner.spef \
	        $(STA) -no_init -exit -threads $(THREADS) scripts/flat/insertion.tcl \
	        > $(BUILD_ROOT)/$*/logs/flat_insertion_$${corner}_$$mode.log 2>&1 \
	        || { tail -40 $(BUILD_ROOT)/$*/logs/flat_insertion_$${corner}_$$mode.log; exit 1; }; \
	    fi; \
	  done; \
	  $(PYTHON) flow/lib/bound_model.py --raw $(@D)/model/raw_$$corner.lib \
	    --figures $(foreach mode,$(MODEL_MODES),$(@D)/model/$${corner}_$(mode).tsv) \
	    $(call MODEL_FLAT_SINKS,$*) --out $(@D)/$(call level_block,$*)_$$corner.lib || exit 1; \
	  cp $(BUILD_ROOT)/$*/final_$$corner.spef $(@D)/$(call level_block,$*)_$$corner.spef; \
	done
	@cp $(BUILD_ROOT)/$*/final.v $(@D)/$(call level_block,$*).v
	@cp $(BUILD_ROOT)/$*/final.gds $(@D)/$(call level_block,$*).gds
	@cd $(@D) && block=$(call level_block,$*) && sha256sum $$block.lef $${block}_slow.lib $${block}_typ.lib $${block}_fast.lib > views.sha256

# checks

ci-flow:
	$(MAKE) gplace LEVEL=dmap_channel
	$(MAKE) check-constraints LEVEL=dmap_channel STAGE=gplace
	$(MAKE) check-floorplan LEVEL=dmap_channel STAGE=gplace

check-constraints:
	@BLOCK=$(LEVEL) BUILD_DIR=$(BUILD_ROOT)/$(LEVEL) SDC=$(call sdc,$(LEVEL)) STAGE=$(STAGE) \
	  RULES=$(BUILD_ROOT)/rules/rules.tcl $(OPENROAD) -no_init -exit flow/lib/constraints.tcl \
	  > $(BUILD_ROOT)/$(LEVEL)/logs/constraints.log 2>&1 \
	  || { grep -v '^\[INFO' $(BUILD_ROOT)/$(LEVEL)/logs/constraints.log | tail -30; exit 1; }
	@tail -1 $(BUILD_ROOT)/$(LEVEL)/logs/constraints.log

# the floorplan's own targets on floorplan.odb, the rest on a later stage
STAGE ?= place
check-floorplan:
	@for stage in floorplan $(STAGE); do \
	  BLOCK=$(LEVEL) STAGE=$$stage ODB=$(BUILD_ROOT)/$(LEVEL)/$$stage.odb \
	    RULES=$(BUILD_ROOT)/rules/rules.tcl \
	    $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl 2>&1 \
	    | grep -v '^\[INFO\|^OpenROAD\|^Features\|^This program\|^Components'; \
	done

# Each check of scripts/check_floorplan.tcl must fail on a copy of the placed
# partition with one fault planted, and the script must fail without a database.
# A signal wire above Metal5 is planted in the routed partition.
FLOORPLAN_FAULTS := outline utilisation macros halos pins tracks routing signal_layer reserved_tracks chains padding
FAULTS_DIR := $(BUILD_ROOT)/flow/faults
check-floorplan-faults:
	@mkdir -p $(FAULTS_DIR)
	@caught=0; missed=0; \
	for fault in $(FLOORPLAN_FAULTS) missing; do \
	  stage=place; check=$$fault; \
	  case $$fault in utilisation) stage=floorplan;; signal_layer) stage=final; check=routing;; esac; \
	  odb=$(FAULTS_DIR)/$$fault.odb; \
	  if [ $$fault = missing ]; then rm -f $$odb; else \
	    FAULT=$$fault ODB=$(BUILD_ROOT)/dmap_channel/$$stage.odb OUT=$$odb \
	      $(OPENROAD) -no_init -exit tests/cases/floorplan_faults.tcl > $(FAULTS_DIR)/$$fault.plant.log 2>&1 \
	      || { echo "MISS $$fault: the fault could not be planted"; missed=$$((missed + 1)); continue; }; \
	  fi; \
	  if BLOCK=dmap_channel STAGE=$$stage ODB=$$odb RULES=$(BUILD_ROOT)/rules/rules.tcl \
	      $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl > $(FAULTS_DIR)/$$fault.log 2>&1; then \
	    echo "MISS $$fault: check_floorplan passed"; missed=$$((missed + 1)); \
	  elif [ $$fault = missing ] || grep -q "^FAIL $$check" $(FAULTS_DIR)/$$fault.log; then \
	    echo "caught $$fault"; caught=$$((caught + 1)); \
	  else \
	    echo "MISS $$fault: failed elsewhere"; grep "^FAIL" $(FAULTS_DIR)/$$fault.log; missed=$$((missed + 1)); \
	  fi; \
	done; \
	echo "floorplan faults: $$caught passed, $$missed failed"; \
	[ $$missed -eq 0 ]

# project checks of other stages
include scripts/checks.mk

# reference model
include model/model.mk

# the test command of the README, which CI runs
.PHONY: test
test:
	THREADS=$(THREADS) scripts/test.sh

# checks of routed databases
include scripts/layout_checks.mk

# hand-off views and the rule report
include scripts/handoff.mk

# release 1.4's patched RTL and its synthesis
include scripts/eco.mk

# Whole sign-off, outside CI: every level rebuilt to GDS and views, the top
# with release 1.4's patch among them, the command's whole run on each
# level, the project's own checks on release 1.3's top and again on the
# patched one, and the hand-off folder of release 1.4. Each whole run records its
# figures in runs/signoff.csv, which is committed with the run's record.
# Every step is listed in the summary, which fails when any step fails.
#
# The steps run side by side, SIGNOFF_JOBS at a time, each step after the
# steps that it reads: the partition is built alone with
# SIGNOFF_CHANNEL_THREADS, and a top's whole run starts after the
# partition's, since its LVS reads the partition's verdict. The steps call
# make through SUBMAKE rather than $(MAKE), so that make -n signoff lists
# them without starting the build, and with -j1, so that a step's own make
# runs as it does alone.
SUBMAKE = $(MAKE)
SIGNOFF_JOBS ?= 4
SIGNOFF_CHANNEL_THREADS ?= 12
SIGNOFF_DIR := $(BUILD_ROOT)/signoff/make-signoff
SIGNOFF_CHECKS := check-rules check-antenna-gds check-x check-rdc check-scan check-flat-timing check-clock check-ir check-models check-models-faults

# The patched top's checks read its folder, its whole sign-off run and the
# patched RTL, and write folders of their own. check-models-faults is not
# repeated, since it plants its faults in the partition's model alone,
# which both tops share.
ECO_CHECKS := $(filter-out check-models-faults,$(SIGNOFF_CHECKS))
ECO_CHECK_SETTINGS = TOP_DIR=$(ECO_DIR) TOP_SIGNOFF_DIR=$(BUILD_ROOT)/signoff/dmap_top_eco \
  XCHECK_RTL_FILES="$(eco_design_files)" RDC_RTL_FILES="$(eco_design_files)" CHECKS_DIR=$(BUILD_ROOT)/checks-eco \
  LAYOUT_CHECKS_DIR=$(BUILD_ROOT)/checks2-eco

# in the order in which they are started when ready
SIGNOFF_STEPS := build-channel signoff-dmap_channel build build-eco signoff-dmap_top signoff-dmap_top_eco \
  $(SIGNOFF_CHECKS) $(addsuffix -eco,$(ECO_CHECKS)) handoff

signoff_run = signoff run signoff/$(1).toml --out $(BUILD_ROOT)/signoff/$(1) -j $(THREADS) --record

# each step's command, the line that its log must hold (a sign-off run
# exits 0 on SIGNOFF OPEN), the build step without which it is not run,
# and the steps that it waits for
step_command_build-channel = $(SUBMAKE) -j1 channel THREADS=$(SIGNOFF_CHANNEL_THREADS)
step_command_build = $(SUBMAKE) -j1 top
step_command_build-eco = $(SUBMAKE) -j1 top-eco
step_command_handoff = $(SUBMAKE) -j1 handoff TOP_DIR=$(ECO_DIR)
$(foreach level,dmap_channel dmap_top dmap_top_eco,$(eval step_command_signoff-$(level) = $$(call signoff_run,$(level))))
$(foreach level,dmap_channel dmap_top dmap_top_eco,$(eval step_expect_signoff-$(level) = ^SIGNOFF PASS))
$(foreach check,$(SIGNOFF_CHECKS),$(eval step_command_$(check) = $$(SUBMAKE) -j1 $(check)))
$(foreach check,$(ECO_CHECKS),$(eval step_command_$(check)-eco = $$(SUBMAKE) -j1 $(check) $$(ECO_CHECK_SETTINGS)))

# the partition's GDS is the one that check-antenna-gds reads
step_command_check-antenna-gds-eco = $(SUBMAKE) -j1 check-antenna-gds $(ECO_CHECK_SETTINGS) CHECK_LEVELS=dmap_top

step_needs_build = build-channel
step_needs_build-eco = build-channel
step_needs_signoff-dmap_channel = build-channel
step_needs_signoff-dmap_top = build
step_needs_signoff-dmap_top_eco = build-eco
step_needs_check-rdc = build-channel
step_needs_check-models-faults = build-channel
step_needs_handoff = build-eco
$(foreach check,$(filter-out check-rdc check-models-faults,$(SIGNOFF_CHECKS)),$(eval step_needs_$(check) = build))
$(foreach check,$(ECO_CHECKS),$(eval step_needs_$(check)-eco = build-eco))

# Both tops' builds make the partition's rules again, and two makes at once
# clash on its input hashes, so the patched top is built after the top.
step_after_build-eco = build
step_after_signoff-dmap_top = signoff-dmap_channel
step_after_signoff-dmap_top_eco = signoff-dmap_channel
step_after_check-ir = signoff-dmap_channel signoff-dmap_top
step_after_check-models = signoff-dmap_channel signoff-dmap_top
step_after_check-models-faults = signoff-dmap_channel
step_after_check-ir-eco = signoff-dmap_channel signoff-dmap_top_eco
step_after_check-models-eco = signoff-dmap_channel signoff-dmap_top_eco
step_after_handoff = build

# One step, with its log in SIGNOFF_DIR and its verdict, and the PASS and
# FAIL lines of its log, in NAME.verdict. A step is not run, and fails,
# after a failed build step that it needs.
signoff_step = log=$(SIGNOFF_DIR)/$(1).log; verdict_file=$(SIGNOFF_DIR)/$(1).verdict; started=$$(date +%s); \
  echo "start $(1)"; \
  if [ -n "$(4)" ] && ! grep -q '^PASS $(4) ' $(SIGNOFF_DIR)/$(4).verdict; then \
    verdict="FAIL $(1), not run after the failed $(4)"; \
  elif $(2) > $$log 2>&1 $(if $(3),&& grep -q '$(3)' $$log); then \
    verdict="PASS $(1) ($$(( $$(date +%s) - started )) s)"; \
  else \
    verdict="FAIL $(1) ($$(( $$(date +%s) - started )) s), see $$log"; \
  fi; \
  echo "$$verdict"; echo "$$verdict" > $$verdict_file.partial; \
  grep -h '^SIGNOFF \|^PASS\|^FAIL' $$log 2>/dev/null | sed 's/^/  /' >> $$verdict_file.partial || true; \
  mv $$verdict_file.partial $$verdict_file

$(foreach step,$(SIGNOFF_STEPS),$(eval $(SIGNOFF_DIR)/$(step).verdict: \
  $(addprefix $(SIGNOFF_DIR)/,$(addsuffix .verdict,$(step_needs_$(step)) $(step_after_$(step))))))

$(SIGNOFF_DIR)/%.verdict:
	@$(call signoff_step,$*,$(step_command_$*),$(step_expect_$*),$(step_needs_$*))

.PHONY: signoff signoff-steps
signoff-steps: $(addprefix $(SIGNOFF_DIR)/,$(addsuffix .verdict,$(SIGNOFF_STEPS)))

signoff:
	@[ "$(BUILD_ROOT)" = build ] || { echo "make signoff: the sign-off configurations name build/, not $(BUILD_ROOT)"; exit 1; }
	@rm -rf $(SIGNOFF_DIR) && mkdir -p $(SIGNOFF_DIR)
	@$(SUBMAKE) --no-print-directory -j$(SIGNOFF_JOBS) signoff-steps; \
	  cd $(SIGNOFF_DIR) && cat $(addsuffix .verdict,$(SIGNOFF_STEPS)) > summary.txt 2>/dev/null; \
	  echo "make signoff summary"; sed 's/^/  /' summary.txt; \
	  passed=$$(grep -c '^PASS' summary.txt || true); \
	  echo "make signoff: $$passed of $(words $(SIGNOFF_STEPS)) steps passed"; \
	  [ "$$passed" -eq $(words $(SIGNOFF_STEPS)) ]
