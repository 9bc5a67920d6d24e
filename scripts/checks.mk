# project checks that sign-off does not make: unknown outputs after reset,
# and scan chains flushed in simulation

CHECKS_DIR ?= $(BUILD_ROOT)/checks
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECK_MEMORIES := RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal \
  RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_core_behavioral_bm_bist

# Each level's folder, which may lie in another build root. The checks and
# the hand-off read the files there as they stand and never rebuild them,
# and TOP_DIR=$(BUILD_ROOT)/dmap_top_eco gives the top with release 1.4's patch.
CHANNEL_DIR ?= $(BUILD_ROOT)/dmap_channel
TOP_DIR ?= $(BUILD_ROOT)/dmap_top
level_dir = $(if $(filter dmap_top,$(1)),$(TOP_DIR),$(CHANNEL_DIR))

# The stage whose scan-stitched netlist both checks read: the final stage's
# own final.v, or a netlist written here from an earlier stage's database.
SCAN_STAGE ?= final
XCHECK_NETLISTS ?= rtl synth $(SCAN_STAGE)
stage_netlist = $(if $(filter final,$(SCAN_STAGE)),$(call level_dir,$(1))/final.v,$(CHECKS_DIR)/$(1)/$(SCAN_STAGE).v)

.PHONY: check-x check-scan check-x-faults check-scan-faults

# Run-time copy of the kit's models for Icarus. Flops get 0.1 ns from clock
# to Q, because with none a flop behind clock buffers or a gate can sample
# data that flops nearer the root have already replaced in the same step.
# The memory models get the timescale that their files leave out.
$(CHECKS_DIR)/models/cells.v: $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v scripts/checks.mk
	@mkdir -p $(@D)
	sed '/^module sg13g2_s\?df/,/^endmodule/ s/^\(\s*\)buf (Q\(_N\)\?, /\1buf #0.1 (Q\2, /' $< > $@.new
	@test $$(grep -c 'buf #0.1 (Q' $@.new) -gt 8 || { echo "FAIL models: no flop output found in $<"; exit 1; }
	cp $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v $(@D)/
	@for memory in $(CHECK_MEMORIES); do \
	  { echo '`timescale 1ns/10ps'; cat $(KIT_REF)/sg13g2_sram/verilog/$$memory.v; } > $(@D)/$$memory.v; \
	done
	mv $@.new $@

# netlist of a level's stitched database
$(CHECKS_DIR)/%/$(SCAN_STAGE).v: scripts/scanshift/netlist.tcl FORCE
	@mkdir -p $(@D)
	@ODB=$(call level_dir,$*)/$(SCAN_STAGE).odb OUT=$@ $(OPENROAD) -no_init -exit -threads $(THREADS) scripts/scanshift/netlist.tcl \
	  > $(@D)/netlist.log 2>&1 || { tail -20 $(@D)/netlist.log; exit 1; }

# Four-state simulation of dmap_top: the RTL for a whole frame, netlists for
# 50 us, past the pointer bytes of row 4. The ECO top's checks give its
# patched copy of the RTL as XCHECK_RTL_FILES.
XCHECK_RTL_FILES ?= $(call design_files,dmap_top)
xcheck_files_rtl = $(XCHECK_RTL_FILES)
xcheck_files_synth = $(TOP_DIR)/synth.v $(CHANNEL_DIR)/synth.v
xcheck_files_$(SCAN_STAGE) = $(call stage_netlist,dmap_top) $(call stage_netlist,dmap_channel)
xcheck_ns = $(if $(filter rtl,$(1)),140000,50000)
xcheck = $(PYTHON) scripts/xcheck/xcheck.py --models $(CHECKS_DIR)/models --label $(1) \
  --files $(xcheck_files_$(1)) --work $(CHECKS_DIR)/xcheck/$(1) --run-ns $(call xcheck_ns,$(1))

check-x: $(CHECKS_DIR)/models/cells.v \
    $(filter $(CHECKS_DIR)/%,$(foreach netlist,$(filter-out rtl,$(XCHECK_NETLISTS)),$(xcheck_files_$(netlist))))
	@failed=0; \
	$(foreach netlist,$(XCHECK_NETLISTS),$(call xcheck,$(netlist)) || failed=1;) \
	exit $$failed

# Each case must fail: a lost reset (patch on a run-time copy of the RTL),
# a missing file, a file that does not compile and a run that times out.
check-x-faults: $(CHECKS_DIR)/models/cells.v
	@mkdir -p $(CHECKS_DIR)/xcheck/faults
	@missed=0; \
	for fault in lost_reset missing compile timeout; do \
	  case $$fault in \
	    lost_reset) extra="--patch tests/cases/xcheck_lost_reset.patch --run-ns 20000"; expect="^FAIL rtl ahb_hreadyout: unknown from";; \
	    missing) extra="--files $(CHECKS_DIR)/xcheck/faults/absent.sv"; expect="is missing";; \
	    compile) extra="--files Makefile"; expect="iverilog stopped";; \
	    timeout) extra="--timeout 2"; expect="no end after";; \
	  esac; \
	  log=$(CHECKS_DIR)/xcheck/faults/$$fault.log; \
	  if $(call xcheck,rtl) --work $(CHECKS_DIR)/xcheck/faults/$$fault $$extra > $$log 2>&1; then \
	    echo "MISS $$fault: the x check passed"; missed=$$((missed + 1)); \
	  elif grep -q "$$expect" $$log; then \
	    echo "caught $$fault: $$(grep -m1 "$$expect" $$log)"; \
	  else \
	    echo "MISS $$fault: failed elsewhere"; tail -3 $$log; missed=$$((missed + 1)); \
	  fi; \
	done; \
	[ $$missed -eq 0 ]

# shift through every chain of both levels' stitched netlists
scanshift = $(PYTHON) scripts/scanshift/scanshift.py --models $(CHECKS_DIR)/models

check-scan: $(CHECKS_DIR)/models/cells.v \
    $(filter $(CHECKS_DIR)/%,$(call stage_netlist,dmap_channel) $(call stage_netlist,dmap_top))
	@failed=0; \
	echo "dmap_channel scan shift"; \
	$(scanshift) --top dmap_channel --netlist $(call stage_netlist,dmap_channel) \
	  --work $(CHECKS_DIR)/scanshift/dmap_channel || failed=1; \
	echo "dmap_top scan shift"; \
	$(scanshift) --top dmap_top --netlist $(call stage_netlist,dmap_top) \
	  $(call stage_netlist,dmap_channel) --work $(CHECKS_DIR)/scanshift/dmap_top || failed=1; \
	exit $$failed

# On the partition, chain 2 must fail with its middle flop's scan enable
# tied low, and again with that flop on odu_clk, and a missing netlist must
# fail.
check-scan-faults: $(CHECKS_DIR)/models/cells.v $(filter $(CHECKS_DIR)/%,$(call stage_netlist,dmap_channel))
	@faults=$(CHECKS_DIR)/scanshift/faults; mkdir -p $$faults; missed=0; \
	for fault in enable clock absent; do \
	  netlist=$$faults/$$fault.v; rm -f $$netlist; \
	  if [ $$fault != absent ]; then \
	    $(PYTHON) tests/cases/scan_broken_chain.py $(call stage_netlist,dmap_channel) $$netlist $$fault $(CHECKS_DIR)/models \
	      || { echo "MISS $$fault: the fault could not be planted"; missed=$$((missed + 1)); continue; }; \
	  fi; \
	  case $$fault in \
	    enable) expect="^FAIL chain 2: pattern not seen";; \
	    clock) expect="^FAIL chain 2: 1 of [0-9]* scan flops are not sys_clk flops";; \
	    absent) expect="^FAIL netlist: .* is missing";; \
	  esac; \
	  if $(scanshift) --top dmap_channel --netlist $$netlist --work $$faults/$$fault > $$faults/$$fault.log 2>&1; then \
	    echo "MISS $$fault: the scan check passed"; missed=$$((missed + 1)); \
	  elif grep -q "$$expect" $$faults/$$fault.log; then \
	    echo "caught $$fault: $$(grep -m1 "$$expect" $$faults/$$fault.log)"; \
	  else \
	    echo "MISS $$fault: failed elsewhere"; tail -3 $$faults/$$fault.log; missed=$$((missed + 1)); \
	  fi; \
	done; \
	[ $$missed -eq 0 ]

# Reset-domain crossings in dmap_top's RTL: a path from a flop with an
# asynchronous reset to a flop, memory or sampled output that the same
# reset assertion does not clear, except into a synchronizer's first
# stage. A flop without reset counts as cleared by its own clock's port.
RDC_DIR := $(CHECKS_DIR)/rdc
RDC_RTL_FILES ?= $(call design_files,dmap_top)
RDC_DOMAINS := sys_clk=sys_rst_n odu_clk=odu_rst_n ahb_clk=ahb_rst_n
RDC_OUTPUTS := ahb_hrdata=ahb_clk ahb_hresp=ahb_clk ahb_hreadyout=ahb_clk ahb_irq=ahb_clk \
  xc_data=sys_clk xc_j0=sys_clk xc_j1=sys_clk
rdc_netlist = TMPDIR=/tmp TOP=$(1) OUT=$(2) RTL_FILES="$(3)" $(YOSYS) -q -c scripts/rdc/netlist.tcl > $(2).log 2>&1 \
  || { tail -20 $(2).log; echo "FAIL rdc $(1): yosys stopped, see $(2).log"; exit 1; }
rdc = $(PYTHON) scripts/rdc/rdc.py --netlist $(1) --top $(2)

.PHONY: check-rdc check-rdc-faults

check-rdc:
	@mkdir -p $(RDC_DIR)
	@rm -f $(RDC_DIR)/dmap_top.json
	@$(call rdc_netlist,dmap_top,$(RDC_DIR)/dmap_top.json,$(RDC_RTL_FILES))
	@$(call rdc,$(RDC_DIR)/dmap_top.json,dmap_top) --reset sys_rst_n odu_rst_n ahb_rst_n \
	  --hold test_mode=0 --domain $(RDC_DOMAINS) --output $(RDC_OUTPUTS) | tee $(RDC_DIR)/report.txt

# Each case must fail: a crossing named without its safe neighbours, a
# reset from a flop without reset, a reset through a cell that the check
# does not evaluate, a missing RTL file and a missing netlist.
RDC_CASE_FILES := rtl/common/dmap_reset_sync.sv rtl/common/dmap_sync_bit.sv
RDC_FAULTS := crossing unknown_reset unparsed_reset missing_file missing_netlist
check-rdc-faults:
	@faults=$(RDC_DIR)/faults; mkdir -p $$faults; missed=0; \
	for fault in $(RDC_FAULTS); do \
	  netlist=$$faults/rdc_$$fault.json; log=$$faults/$$fault.log; rm -f $$netlist; \
	  settings="--reset rst_n --domain clk=rst_n"; \
	  case $$fault in \
	    crossing) expect="^UNSAFE flag (first_clk; first_rst_n second_rst_n) -> unsafe_q (first_clk; first_rst_n)$$"; \
	      settings="--reset first_rst_n second_rst_n --hold test_mode=0 --domain first_clk=first_rst_n second_clk=second_rst_n";; \
	    unknown_reset) expect="^FAIL reset of held: unknown reset source reset_n";; \
	    unparsed_reset) expect="^FAIL reset of q: unparsed cell .* (\$$gt) on a reset path";; \
	    missing_file) expect="^FAIL rdc rdc_missing_file: yosys stopped";; \
	    missing_netlist) expect="^FAIL netlist: .* is missing";; \
	  esac; \
	  if { [ $$fault = missing_netlist ] \
	       || ( $(call rdc_netlist,rdc_$$fault,$$netlist,$(RDC_CASE_FILES) tests/cases/rdc_$$fault.sv) ); } > $$log 2>&1 \
	     && $(call rdc,$$netlist,rdc_$$fault) $$settings >> $$log 2>&1; then \
	    echo "MISS $$fault: the crossing check passed"; missed=$$((missed + 1)); \
	  elif ! grep -q "$$expect" $$log; then \
	    echo "MISS $$fault: failed elsewhere"; tail -3 $$log; missed=$$((missed + 1)); \
	  elif grep -q "^UNSAFE .*-> \(safe_q\|u_flag_sync\)" $$log; then \
	    echo "MISS $$fault: a safe path is reported"; grep "^UNSAFE" $$log; missed=$$((missed + 1)); \
	  else \
	    echo "caught $$fault: $$(grep -m1 "$$expect" $$log)"; \
	  fi; \
	done; \
	echo "reset crossing faults: $$(( $(words $(RDC_FAULTS)) - missed )) of $(words $(RDC_FAULTS)) caught"; \
	[ $$missed -eq 0 ]
