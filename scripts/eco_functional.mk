# Release 1.4's functional ECO on release 1.3's routed top. The Makefile no
# longer includes this file: the top with the patch is laid out in full
# (scripts/eco.mk), and the ECO stage's scripts stay as they ran.
# Release 1.4's functional ECO on release 1.3's routed top. The frozen RTL
# and testbench stay as they are; make applies the patch in eco/ to a copy
# of both, synthesizes the copy, and the ECO stage copies the changed
# registers' fan-in cones into a copy of the top's final database.

ECO_PATCH := eco/lop_interrupt.patch
ECO_SOURCE := $(BUILD_ROOT)/eco
ECO_DIR := $(BUILD_ROOT)/dmap_top_eco
ECO_FRESH_FILES := $(sort $(wildcard rtl/*/*.sv tb/*.sv))

.PHONY: eco-source eco-synth eco eco-views

eco-source: $(ECO_SOURCE)/applied

$(ECO_SOURCE)/inputs: $(ECO_PATCH) $(ECO_FRESH_FILES) FORCE
	$(hash_inputs)

$(ECO_SOURCE)/applied: $(ECO_SOURCE)/inputs
	@rm -rf $(ECO_SOURCE)/rtl $(ECO_SOURCE)/tb
	@cp -r rtl tb $(ECO_SOURCE)/
	@patch -p1 --no-backup-if-mismatch -d $(ECO_SOURCE) < $(ECO_PATCH) > $(ECO_SOURCE)/logs/patch.log \
	  || { cat $(ECO_SOURCE)/logs/patch.log; exit 1; }
	@cat $(ECO_SOURCE)/logs/patch.log
	@touch $@

# synthesis of the patched RTL, with the top's own script and settings
eco_design_files = $(shell $(PYTHON) -c \
  'import json, sys; print(" ".join(f for f in json.load(open(sys.argv[1]))["files"]))' designs/dmap_top_eco.json)

eco-synth: $(ECO_DIR)/synth.v

# the patched files themselves, since applied is an empty stamp
$(eco_design_files): $(ECO_SOURCE)/applied ;

$(ECO_DIR)/synth.inputs: $(ECO_SOURCE)/applied $(eco_design_files) flow/lib/synth.tcl flow/lib/abc.script flow/lib/kit.tcl \
    flow/dmap_top/setup.tcl designs/dmap_top_eco.json FORCE
	$(hash_inputs)

$(ECO_DIR)/synth.v: $(ECO_DIR)/synth.inputs
	@echo "dmap_top_eco synth"
	@BLOCK=dmap_top BUILD_DIR=$(@D) RTL_FILES="$(eco_design_files)" \
	  $(YOSYS) -c flow/lib/synth.tcl > $(@D)/logs/synth.log 2>&1 \
	  || { tail -40 $(@D)/logs/synth.log; exit 1; }
	@cat $(@D)/reports/synth_cells.txt

# the changed registers' cones in the patched netlist, against the frozen one
ECO_LIBERTY = $(KIT_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(KIT_SRAM)/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
  $(BUILD_ROOT)/dmap_channel/views/dmap_channel_slow.lib

$(ECO_DIR)/cones.inputs: $(ECO_DIR)/synth.v $(BUILD_ROOT)/dmap_top/synth.v \
    flow/lib/eco_cones.py $(BUILD_ROOT)/dmap_channel/views/views.sha256 FORCE
	$(hash_inputs)

$(ECO_DIR)/cones.tcl: $(ECO_DIR)/cones.inputs
	@mkdir -p $(ECO_DIR)/reports
	@echo "dmap_top_eco cones"
	@$(PYTHON) flow/lib/eco_cones.py --frozen $(BUILD_ROOT)/dmap_top/synth.v --patched $(ECO_DIR)/synth.v \
	  --liberty $(ECO_LIBERTY) --out $@.new > $(ECO_DIR)/reports/cones.txt
	@mv $@.new $@
	@head -6 $(ECO_DIR)/reports/cones.txt

# One pass of the ECO's stage session, as run_stage does for a level.
define eco_stage
	@echo "dmap_top_eco $(1) $(2)"
	@BLOCK=dmap_top BUILD_DIR=$(ECO_DIR) SDC=$(call sdc,dmap_top) RULES=$(BUILD_ROOT)/rules/rules.tcl \
	  START_ODB=$(BUILD_ROOT)/dmap_top/final.odb START_PREFIX=$(BUILD_ROOT)/dmap_top/final CONES=$(ECO_DIR)/cones.tcl \
	  ECO_PASS=$(2) $(OPENROAD) -no_init -exit flow/lib/$(1).tcl > $(ECO_DIR)/logs/$(1)_$(2).log 2>&1 \
	  || { tail -40 $(ECO_DIR)/logs/$(1)_$(2).log; exit 1; }
endef

# The ECO starts from release 1.3's routed top as make builds it: its
# database, its parasitics and its GDS.
$(ECO_DIR)/final.inputs: $(ECO_DIR)/cones.tcl $(BUILD_ROOT)/dmap_top/final.gds \
    $(BUILD_ROOT)/dmap_top/views/views.sha256 flow/lib/functional_eco.tcl flow/lib/eco_antenna.tcl \
    flow/lib/extract.tcl flow/lib/parasitics.tcl flow/lib/gds.py flow/lib/rules.tcl flow/lib/trunks.tcl \
    flow/lib/guides.tcl flow/lib/router_clean.sh flow/lib/spef_filter.py flow/lib/eco_edit.tcl \
    flow/lib/eco_repair.tcl flow/dmap_top/setup.tcl $(FLOW_LIB) FORCE
	$(hash_inputs)

$(ECO_DIR)/final.gds: $(ECO_DIR)/final.inputs
	@rm -f $(@D)/reports/eco_drc.rpt $(@D)/reports/antenna_drc.rpt
	$(call eco_stage,functional_eco,plan)
	$(call eco_stage,functional_eco,route)
	@echo "dmap_top_eco extract route"
	@BLOCK=dmap_top BUILD_DIR=$(ECO_DIR) ODB=$(ECO_DIR)/final.odb PREFIX=$(ECO_DIR)/route \
	  $(OPENROAD) -no_init -exit flow/lib/extract.tcl > $(ECO_DIR)/logs/extract_route.log 2>&1 \
	  || { tail -40 $(ECO_DIR)/logs/extract_route.log; exit 1; }
	$(call eco_stage,eco_repair,round)
	@for round in 1 2 3; do \
	  echo "dmap_top_eco antenna $$round"; \
	  BLOCK=dmap_top BUILD_DIR=$(ECO_DIR) SDC=$(call sdc,dmap_top) RULES=$(BUILD_ROOT)/rules/rules.tcl \
	    $(OPENROAD) -no_init -exit flow/lib/eco_antenna.tcl > $(ECO_DIR)/logs/eco_antenna_$$round.log 2>&1 \
	    || { tail -40 $(ECO_DIR)/logs/eco_antenna_$$round.log; exit 1; }; \
	  grep '^eco antenna' $(ECO_DIR)/logs/eco_antenna_$$round.log; \
	done
	@flow/lib/router_clean.sh $(@D)/reports
	@echo "dmap_top_eco extract final"
	@BLOCK=dmap_top BUILD_DIR=$(ECO_DIR) ODB=$(ECO_DIR)/final.odb PREFIX=$(ECO_DIR)/final \
	  $(OPENROAD) -no_init -exit flow/lib/extract.tcl > $(ECO_DIR)/logs/extract_final.log 2>&1 \
	  || { tail -40 $(ECO_DIR)/logs/extract_final.log; exit 1; }
	@echo "dmap_top_eco gds"
	@$(PYTHON_EXE) flow/lib/gds.py dmap_top $(@D)/final.def $@.new $(KIT_PLATFORM)/sg13g2.lyt \
	  --lef $(KIT_PLATFORM)/lef/sg13g2_tech.lef $(KIT_PLATFORM)/lef/sg13g2_stdcell.lef \
	    $(call level_lefs,dmap_top) \
	  --gds $(KIT_PLATFORM)/gds/sg13g2_stdcell.gds $(call level_gds,dmap_top) \
	  --allow-empty '$(SRAM_EMPTY_CELLS)' \
	  > $(@D)/logs/gds.log 2>&1 || { tail -20 $(@D)/logs/gds.log; exit 1; }
	@mv $@.new $@
	@tail -1 $(@D)/logs/gds.log
	@ODB=$(@D)/final.odb IMAGE=$(@D)/reports/final.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init flow/lib/image.tcl > $(@D)/logs/image_final.log 2>&1 \
	  || { tail -20 $(@D)/logs/image_final.log; exit 1; }

eco: $(ECO_DIR)/final.gds

# The ECO top's views, written as for the frozen top (see the views rule in
# the Makefile): its abstract must equal release 1.3's, and its timing
# models are compared with its own sign-off.
$(ECO_DIR)/views.inputs: $(ECO_DIR)/final.gds $(BUILD_ROOT)/dmap_channel/views/views.sha256 \
    $(BUILD_ROOT)/rules/rules.tcl flow/lib/views.tcl flow/lib/timing_model.tcl flow/lib/bound_model.py \
    flow/lib/liberty.py scripts/flat/insertion.tcl scripts/flat/design.tcl constraints/dmap_top.func.sdc \
    constraints/dmap_top.shift.sdc constraints/dmap_top.common.sdc $(FLOW_LIB) FORCE
	$(hash_inputs)

$(ECO_DIR)/views/views.sha256: $(ECO_DIR)/views.inputs
	@mkdir -p $(@D)
	@echo "dmap_top_eco views"
	@BLOCK=dmap_top BUILD_DIR=$(ECO_DIR) SDC=$(call sdc,dmap_top) RULES=$(BUILD_ROOT)/rules/rules.tcl \
	  $(OPENROAD) -no_init -exit flow/lib/views.tcl > $(ECO_DIR)/logs/views.log 2>&1 \
	  || { tail -40 $(ECO_DIR)/logs/views.log; exit 1; }
	@rm -rf $(@D)/model
	@for corner in slow typ fast; do \
	  for mode in $(MODEL_MODES); do \
	    echo "dmap_top_eco timing model $$corner $$mode"; \
	    BLOCK=dmap_top BUILD_DIR=$(ECO_DIR) CORNER=$$corner MODE=$$mode \
	      $(OPENROAD) -no_init -exit flow/lib/timing_model.tcl \
	      > $(ECO_DIR)/logs/timing_model_$${corner}_$$mode.log 2>&1 \
	      || { tail -40 $(ECO_DIR)/logs/timing_model_$${corner}_$$mode.log; exit 1; }; \
	    echo "dmap_top_eco flat clock insertion $$corner $$mode"; \
	    MODE=$$mode CORNER=$$corner OUT=$(@D)/model/flat_$${corner}_$$mode.tsv \
	      TOP_NETLIST=$(ECO_DIR)/final.v TOP_SPEF=$(ECO_DIR)/final_$$corner.spef \
	      CHANNEL_NETLIST=$(BUILD_ROOT)/dmap_channel/final.v \
	      CHANNEL_SPEF=$(BUILD_ROOT)/dmap_channel/final_$$corner.spef \
	      $(STA) -no_init -exit -threads $(THREADS) scripts/flat/insertion.tcl \
	      > $(ECO_DIR)/logs/flat_insertion_$${corner}_$$mode.log 2>&1 \
	      || { tail -40 $(ECO_DIR)/logs/flat_insertion_$${corner}_$$mode.log; exit 1; }; \
	  done; \
	  $(PYTHON) flow/lib/bound_model.py --raw $(@D)/model/raw_$$corner.lib \
	    --figures $(foreach mode,$(MODEL_MODES),$(@D)/model/$${corner}_$(mode).tsv) \
	    --flat-sinks $(foreach mode,$(MODEL_MODES),$(@D)/model/flat_$${corner}_$(mode).tsv) \
	    --out $(@D)/dmap_top_$$corner.lib || exit 1; \
	  cp $(ECO_DIR)/final_$$corner.spef $(@D)/dmap_top_$$corner.spef; \
	done
	@cp $(ECO_DIR)/final.v $(@D)/dmap_top.v
	@cp $(ECO_DIR)/final.gds $(@D)/dmap_top.gds
	@cd $(@D) && sha256sum dmap_top.lef dmap_top_slow.lib dmap_top_typ.lib dmap_top_fast.lib > views.sha256
	@if cmp -s $(@D)/dmap_top.lef $(BUILD_ROOT)/dmap_top/views/dmap_top.lef; then \
	  echo "dmap_top_eco abstract equals release 1.3's"; \
	else \
	  echo "dmap_top_eco abstract differs from release 1.3's:"; \
	  diff $(BUILD_ROOT)/dmap_top/views/dmap_top.lef $(@D)/dmap_top.lef | head -20; exit 1; \
	fi

eco-views: $(ECO_DIR)/views/views.sha256

# The frozen table of the ECO's sign-off configuration, written from the
# stage's reports and committed (signoff/dmap_top_eco.frozen.toml).
.PHONY: eco-frozen
eco-frozen: $(ECO_DIR)/final.gds
	@$(PYTHON) scripts/eco_frozen.py --reports $(ECO_DIR)/reports --out signoff/dmap_top_eco.frozen.toml
