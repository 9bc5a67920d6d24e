# Release 1.4's patch (eco/) applied to a copy of rtl/ and tb/, and the
# synthesis of the copy. The top with the patch, dmap_top_eco, is laid out
# from that netlist by the level rules of the Makefile (make top-eco).

ECO_PATCH := eco/lop_interrupt.patch
ECO_SOURCE := $(BUILD_ROOT)/eco
ECO_DIR := $(BUILD_ROOT)/dmap_top_eco
ECO_FRESH_FILES := $(sort $(wildcard rtl/*/*.sv tb/*.sv))

.PHONY: eco-source eco-synth eco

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

# the top with release 1.4's patch, laid out in full
eco: top-eco
