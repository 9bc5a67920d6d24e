# project checks of the routed levels that sign-off does not make: the
# manufacturability rules, flat timing across the hierarchy, sys_clk
# insertion and skew over both levels, and the IR drop of both levels added

LAYOUT_CHECKS_DIR ?= $(BUILD_ROOT)/checks2
CHECK_LEVELS ?= dmap_channel dmap_top
RULES_STAGE ?= final
RULES_FILE ?= $(BUILD_ROOT)/rules/rules.tcl
STA ?= sta

.PHONY: check-rules check-rules-faults check-flat-timing check-flat-timing-faults check-clock check-ir check-ir-faults \
  check-models check-models-faults

# manufacturability rules on each level's routed database, with the rules
# written by the flow
rule_check = BUILD_ROOT=$(patsubst %/,%,$(dir $(CHANNEL_DIR))) ODB=$(1) RULES=$(RULES_FILE) FINDINGS=$(2) \
  $(OPENROAD) -no_init -exit -threads $(THREADS) scripts/rules/check.tcl

check-rules:
	@mkdir -p $(LAYOUT_CHECKS_DIR)/rules
	@failed=0; \
	for level in $(CHECK_LEVELS); do \
	  odb=$$([ $$level = dmap_top ] && echo $(TOP_DIR) || echo $(CHANNEL_DIR))/$(RULES_STAGE).odb; \
	  log=$(LAYOUT_CHECKS_DIR)/rules/$$level.log; echo "$$level $$odb"; \
	  $(call rule_check,$$odb,$(LAYOUT_CHECKS_DIR)/rules/$$level.findings) > $$log 2>&1 || failed=1; \
	  grep '^PASS\|^FAIL\|^  \|^rule check' $$log || { tail -5 $$log; failed=1; }; \
	done; \
	exit $$failed

# Each rule must fail on a copy of the routed partition with one fault
# planted by tests/cases/rules_faults.tcl, which prints the finding that
# the check must then report, and the check must fail without a database.
RULES_FAULTS := reserved clock_layer clock_width clock_spacing padding missing
RULES_FAULT_ODB ?= $(CHANNEL_DIR)/$(RULES_STAGE).odb

check-rules-faults:
	@faults=$(LAYOUT_CHECKS_DIR)/rules/faults; mkdir -p $$faults; caught=0; missed=0; \
	for fault in $(RULES_FAULTS); do \
	  odb=$$faults/$$fault.odb; \
	  if [ $$fault = missing ]; then \
	    rm -f $$odb; expect="ODB is not set or does not exist"; \
	  else \
	    BUILD_ROOT=$(BUILD_ROOT) FAULT=$$fault ODB=$(RULES_FAULT_ODB) OUT=$$odb RULES=$(RULES_FILE) \
	      $(OPENROAD) -no_init -exit tests/cases/rules_faults.tcl > $$faults/$$fault.plant.log 2>&1 \
	      || { echo "MISS $$fault: the fault could not be planted"; tail -3 $$faults/$$fault.plant.log; missed=$$((missed + 1)); continue; }; \
	    expect=$$(sed -n 's/^expect: //p' $$faults/$$fault.plant.log); \
	  fi; \
	  : > $$faults/$$fault.findings; \
	  if $(call rule_check,$$odb,$$faults/$$fault.findings) > $$faults/$$fault.log 2>&1; then \
	    echo "MISS $$fault: the rule check passed"; missed=$$((missed + 1)); \
	  elif [ -n "$$expect" ] && grep -qF "$$expect" $$faults/$$fault.log $$faults/$$fault.findings; then \
	    echo "caught $$fault: $$(grep -h -m1 -F "$$expect" $$faults/$$fault.findings $$faults/$$fault.log | head -1)"; caught=$$((caught + 1)); \
	  else \
	    echo "MISS $$fault: failed elsewhere"; grep "^FAIL" $$faults/$$fault.log; missed=$$((missed + 1)); \
	  fi; \
	done; \
	echo "rule faults: $$caught passed, $$missed failed"; \
	[ $$missed -eq 0 ]

# Flat timing of both levels, one sta session for each mode and corner. The
# files are each level's final netlist and its parasitics, CORNER standing
# for the corner's name. A fourth and fifth argument replace the top's
# netlist and parasitics.
FLAT_TOP_NETLIST ?= $(TOP_DIR)/final.v
FLAT_CHANNEL_NETLIST ?= $(CHANNEL_DIR)/final.v
FLAT_TOP_SPEF ?= $(TOP_DIR)/final_CORNER.spef
FLAT_CHANNEL_SPEF ?= $(CHANNEL_DIR)/final_CORNER.spef
flat_session = MODE=$(1) CORNER=$(2) TOP_NETLIST=$(or $(4),$(FLAT_TOP_NETLIST)) CHANNEL_NETLIST=$(FLAT_CHANNEL_NETLIST) \
  TOP_SPEF=$(or $(5),$(subst CORNER,$(2),$(FLAT_TOP_SPEF))) CHANNEL_SPEF=$(subst CORNER,$(2),$(FLAT_CHANNEL_SPEF)) \
  $(STA) -no_init -exit -threads $(THREADS) $(3)

check-flat-timing:
	@mkdir -p $(LAYOUT_CHECKS_DIR)/flat
	@failed=0; \
	$(foreach mode,func shift,$(foreach corner,slow fast, \
	  log=$(LAYOUT_CHECKS_DIR)/flat/timing_$(mode)_$(corner).log; \
	  $(call flat_session,$(mode),$(corner),scripts/flat/timing.tcl) > $$log 2>&1 || failed=1; \
	  grep '^PASS\|^FAIL\|^worst\|^frame\|^   ' $$log || { tail -5 $$log; failed=1; };)) \
	exit $$failed

# The frame pulse figure must fail on a copy of the top with a slow wire
# planted at one partition's tx_fp pin, and on one with that pin tied off.
# tests/cases/flat_faults.tcl writes each copy and prints a pattern of the
# line that the check must then report.
FLAT_FAULTS := late missing

check-flat-timing-faults:
	@faults=$(LAYOUT_CHECKS_DIR)/flat/faults; mkdir -p $$faults; caught=0; missed=0; \
	for fault in $(FLAT_FAULTS); do \
	  FAULT=$$fault NETLIST=$(FLAT_TOP_NETLIST) SPEF=$(subst CORNER,slow,$(FLAT_TOP_SPEF)) OUT=$$faults/$$fault \
	    $(STA) -no_init -exit tests/cases/flat_faults.tcl > $$faults/$$fault.plant.log 2>&1 \
	    || { echo "MISS $$fault: the fault could not be planted"; tail -3 $$faults/$$fault.plant.log; missed=$$((missed + 1)); continue; }; \
	  expect=$$(sed -n 's/^expect: //p' $$faults/$$fault.plant.log); \
	  log=$$faults/$$fault.log; status=0; \
	  $(call flat_session,func,slow,scripts/flat/timing.tcl,$$faults/$$fault.v,$$faults/$$fault.spef) > $$log 2>&1 || status=1; \
	  if [ $$status -eq 0 ]; then \
	    echo "MISS $$fault: flat timing passed"; missed=$$((missed + 1)); \
	  elif [ -n "$$expect" ] && grep -q "$$expect" $$log; then \
	    echo "caught $$fault: $$(grep -m1 "$$expect" $$log)"; caught=$$((caught + 1)); \
	  else \
	    echo "MISS $$fault: failed elsewhere"; grep '^FAIL' $$log || tail -3 $$log; missed=$$((missed + 1)); \
	  fi; \
	done; \
	echo "flat timing faults: $$caught passed, $$missed failed"; \
	[ $$missed -eq 0 ]

# The flat sys_clk insertion and skew against the specification's limits
# (slow corner, func), and the clock tree paths of the top's model of each
# corner against the earliest and latest insertion of each clock in the
# flat layout of that corner, both modes (scripts/flat/clock_model.py). The
# six sessions run side by side, CLOCK_THREADS each (about 2.2 GB apiece).
CLOCK_MODEL ?= $(TOP_DIR)/views/dmap_top_CORNER.lib
CLOCK_CORNERS := slow typ fast
CLOCK_THREADS ?= 2

check-clock:
	@mkdir -p $(LAYOUT_CHECKS_DIR)/flat
	@out=$(LAYOUT_CHECKS_DIR)/flat; status=0; rm -f $$out/clock_*.log $$out/clock_*.rc; \
	for corner in $(CLOCK_CORNERS); do for mode in func shift; do \
	  ( MODE=$$mode CORNER=$$corner TOP_NETLIST=$(FLAT_TOP_NETLIST) CHANNEL_NETLIST=$(FLAT_CHANNEL_NETLIST) \
	    TOP_SPEF=$$(echo $(FLAT_TOP_SPEF) | sed "s/CORNER/$$corner/") \
	    CHANNEL_SPEF=$$(echo $(FLAT_CHANNEL_SPEF) | sed "s/CORNER/$$corner/") \
	    $(STA) -no_init -exit -threads $(CLOCK_THREADS) scripts/flat/clock.tcl > $$out/clock_$${corner}_$$mode.log 2>&1; \
	    echo $$? > $$out/clock_$${corner}_$$mode.rc ) & \
	done; done; wait; \
	models=; logs=; \
	for corner in $(CLOCK_CORNERS); do \
	  models="$$models --model $$corner=$$(echo $(CLOCK_MODEL) | sed "s/CORNER/$$corner/")"; \
	  for mode in func shift; do \
	    log=$$out/clock_$${corner}_$$mode.log; logs="$$logs --log $$corner=$$log"; \
	    if [ "$$(cat $$out/clock_$${corner}_$$mode.rc 2>/dev/null)" != 0 ]; then \
	      echo "FAIL flat clock check $$corner $$mode:"; grep '^FAIL' $$log || tail -5 $$log; status=1; fi; \
	  done; \
	done; \
	grep '^PASS\|^FAIL\|^sys_clk\|^latest\|^earliest\|^slew' $$out/clock_slow_func.log || { tail -5 $$out/clock_slow_func.log; status=1; }; \
	grep -q '^\(PASS\|FAIL\) sys_clk skew' $$out/clock_slow_func.log || { echo "FAIL no sys_clk skew figure at slow in func"; status=1; }; \
	$(PYTHON) scripts/flat/clock_model.py $$models $$logs || status=1; \
	exit $$status

# The insertion and skew limits of check-clock must fail on copies of the
# top with a slow wire planted at the clock pin of its latest sys_clk sink
# (tests/cases/flat_faults.tcl): a little slower breaks the skew limit, much
# slower the insertion limit. Each copy is read at slow in func.
CLOCK_FAULTS := clock_skew clock_insertion

.PHONY: check-clock-faults
check-clock-faults:
	@faults=$(LAYOUT_CHECKS_DIR)/flat/clock_faults; mkdir -p $$faults; caught=0; missed=0; \
	for fault in $(CLOCK_FAULTS); do \
	  FAULT=$$fault NETLIST=$(FLAT_TOP_NETLIST) SPEF=$(subst CORNER,slow,$(FLAT_TOP_SPEF)) OUT=$$faults/$$fault \
	    $(STA) -no_init -exit tests/cases/flat_faults.tcl > $$faults/$$fault.plant.log 2>&1 \
	    || { echo "MISS $$fault: the fault could not be planted"; tail -3 $$faults/$$fault.plant.log; missed=$$((missed + 1)); continue; }; \
	  expect=$$(sed -n 's/^expect: //p' $$faults/$$fault.plant.log); \
	  log=$$faults/$$fault.log; status=0; \
	  $(call flat_session,func,slow,scripts/flat/clock.tcl,$$faults/$$fault.v,$$faults/$$fault.spef) > $$log 2>&1 || status=1; \
	  if [ $$status -eq 0 ]; then \
	    echo "MISS $$fault: the clock check passed"; grep '^PASS' $$log; missed=$$((missed + 1)); \
	  elif [ -n "$$expect" ] && grep -q "$$expect" $$log; then \
	    echo "caught $$fault: $$(grep -m1 "$$expect" $$log)"; caught=$$((caught + 1)); \
	  else \
	    echo "MISS $$fault: failed elsewhere"; grep '^FAIL' $$log || tail -3 $$log; missed=$$((missed + 1)); \
	  fi; \
	done; \
	echo "clock limit faults: $$caught passed, $$missed failed"; \
	[ $$missed -eq 0 ]

# The model comparison of check-clock must pass the flat layout's paths at
# the slow corner, and fail each case of tests/cases/clock_model/faults.txt
# (name|the line it must print|its arguments): release 1.1's later paths, a
# log without an earliest line, a model without the odu_clk paths, a corner
# without a log and a missing model.
.PHONY: check-clock-model-faults
check-clock-model-faults:
	@cases=tests/cases/clock_model; out=$(LAYOUT_CHECKS_DIR)/clock_model; mkdir -p $$out; \
	grep -v '^insertion sys_clk earliest' $$cases/clock_slow_func.log > $$out/no_earliest.log; \
	logs="--log slow=$$cases/clock_slow_func.log --log slow=$$cases/clock_slow_shift.log"; \
	$(PYTHON) scripts/flat/clock_model.py --model slow=$$cases/model_flat.lib $$logs > $$out/flat.out 2>&1 \
	  || { cat $$out/flat.out; echo "FAIL clock model check failed the flat paths"; exit 1; }; \
	missed=0; \
	while IFS='|' read -r name expect arguments; do \
	  if $(PYTHON) scripts/flat/clock_model.py $$(eval echo $$arguments) > $$out/$$name.out 2>&1; then \
	    echo "MISS $$name: the check passed"; missed=$$((missed + 1)); \
	  elif grep -q "$$expect" $$out/$$name.out; then \
	    echo "caught $$name: $$(grep -m1 "$$expect" $$out/$$name.out | cut -c1-150)"; \
	  else \
	    echo "MISS $$name: failed elsewhere"; tail -3 $$out/$$name.out; missed=$$((missed + 1)); \
	  fi; \
	done < $$cases/faults.txt; \
	[ $$missed -eq 0 ] && echo "PASS clock model check: passed the flat paths and caught $$(grep -c . $$cases/faults.txt) faults" \
	  || { echo "FAIL clock model check: $$missed faults missed"; exit 1; }

# The antenna sessions' reroute of a net that the last routing run left in
# a violation (flow/lib/antenna.tcl), on a copy of the partition's final
# database: a violation report of the router's (ANTENNA_LEFTOVER, in
# tests/cases/antenna) stands in as the ECO's, and the session must name
# the net, take its wire off, route it again, leave no violation and no
# unrouted net, and give the net a wire in the database it saves. With
# tests/cases/antenna/left_unknown.rpt, which names no net of the partition,
# the check must fail.
ANTENNA_LEFTOVER ?= tests/cases/antenna/left_held_count.rpt
ANTENNA_THREADS ?= 4

.PHONY: check-antenna-leftover
check-antenna-leftover:
	@out=$(LAYOUT_CHECKS_DIR)/antenna_leftover; rm -rf $$out; mkdir -p $$out/reports $$out/logs; \
	[ -f $(CHANNEL_DIR)/final.odb ] || { echo "FAIL no $(CHANNEL_DIR)/final.odb"; exit 1; }; \
	cp $(CHANNEL_DIR)/final.odb $$out/final.odb; cp $(ANTENNA_LEFTOVER) $$out/reports/eco_drc.rpt; \
	net=$$(sed -n 's/^.*srcs: net:\(\S*\).*$$/\1/p' $(ANTENNA_LEFTOVER) | head -1); \
	[ -n "$$net" ] || { echo "FAIL no net in $(ANTENNA_LEFTOVER)"; exit 1; }; \
	echo "antenna leftover: $$net from $(ANTENNA_LEFTOVER)"; \
	BLOCK=dmap_channel BUILD_DIR=$$out BUILD_ROOT=$(BUILD_ROOT) SDC=$(call sdc,dmap_channel) RULES=$(BUILD_ROOT)/rules/rules.tcl \
	  THREADS=$(ANTENNA_THREADS) \
	  $(OPENROAD) -no_init -exit -threads $(ANTENNA_THREADS) flow/lib/antenna.tcl > $$out/logs/antenna.log 2>&1 \
	  || { tail -20 $$out/logs/antenna.log; echo "FAIL the antenna session stopped"; exit 1; }; \
	grep '^antenna:' $$out/logs/antenna.log; failed=0; \
	grep -qxF "antenna: 1 nets in a violation left by the last routing run ($$out/reports/eco_drc.rpt)" $$out/logs/antenna.log \
	  || { echo "FAIL the session did not read the one net of the report"; failed=1; }; \
	grep -qxF "antenna: $$net routed again" $$out/logs/antenna.log \
	  || { echo "FAIL the session did not route $$net again"; failed=1; }; \
	flow/lib/router_clean.sh $$out/reports || failed=1; \
	[ -f $$out/reports/antenna_drc.rpt ] || { echo "FAIL the session ran no detailed route"; failed=1; }; \
	NET="$$net" ODB=$$out/final.odb $(OPENROAD) -no_init -exit tests/cases/antenna/net_wire.tcl > $$out/logs/net_wire.log 2>&1 || failed=1; \
	cat $$out/logs/net_wire.log | grep '^PASS\|^FAIL'; \
	[ $$failed -eq 0 ] && echo "PASS antenna leftover: $$net routed again, no violation left" || exit 1

# each level's whole sign-off run, for check-ir and check-models
CHANNEL_SIGNOFF_DIR ?= $(BUILD_ROOT)/signoff/dmap_channel
TOP_SIGNOFF_DIR ?= $(BUILD_ROOT)/signoff/dmap_top
level_signoff_dir = $(if $(filter dmap_top,$(1)),$(TOP_SIGNOFF_DIR),$(CHANNEL_SIGNOFF_DIR))

# static IR drop of both levels from their sign-off reports
IR_CHANNEL_REPORT ?= $(CHANNEL_SIGNOFF_DIR)/report.json
IR_TOP_REPORT ?= $(TOP_SIGNOFF_DIR)/report.json

check-ir:
	@$(PYTHON) scripts/ir/ir_total.py --partition $(IR_CHANNEL_REPORT) --top $(IR_TOP_REPORT)

# A top over its share must fail on VDD, a report without VSS, one whose ir
# check could not run, one from an early run and a missing report must
# fail, and the reports within the shares must pass.
check-ir-faults:
	@missed=0; cases=tests/cases/ir; \
	for case in within over no_vss no_drop early missing; do \
	  case $$case in \
	    over) expect="^FAIL ir VDD: partition";; \
	    no_vss) expect="^FAIL ir VSS: no figure";; \
	    no_drop) expect="gives no drop";; \
	    early) expect="has no ir check";; \
	    missing) expect="No such file";; \
	  esac; \
	  status=0; \
	  output=$$($(PYTHON) scripts/ir/ir_total.py --partition $$cases/partition.json --top $$cases/top_$$case.json) || status=1; \
	  if [ $$case = within ]; then \
	    [ $$status -eq 0 ] && echo "passed within: $${output%%$$'\n'*}" || { echo "MISS within: $$output"; missed=$$((missed + 1)); }; \
	  elif [ $$status -ne 0 ] && grep -q "$$expect" <<< "$$output"; then \
	    echo "caught $$case: $$(grep -m1 "$$expect" <<< "$$output")"; \
	  else \
	    echo "MISS $$case: $$output"; missed=$$((missed + 1)); \
	  fi; \
	done; \
	[ $$missed -eq 0 ]

# Each level's timing model against its sign-off, at every corner and in
# both modes: scripts/handoff/compare_models.py times the model as a chip
# would and fails where any port's setup or hold slack is more than 0.010 ns
# over sign-off's. The whole sign-off runs of both levels come first.
MODEL_CORNERS := slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C
compare_model = $(PYTHON) scripts/handoff/compare_models.py --level $(1) --mode $(2) --corner $(3) \
  --model $(or $(6),$(call level_dir,$(1))/views/$(1)_$(3).lib) --netlist $(call level_dir,$(1))/views/$(1).v \
  --figures $(call level_dir,$(1))/views/model/$(3)_$(2).tsv \
  --signoff $(call level_signoff_dir,$(1))/timing/$(2)/$(4)/sta.tsv \
  --cells $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$(4).lib \
  --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(call level_dir,$(1))/views/$(1).lef \
  --out $(5)

check-models:
	@mkdir -p $(LAYOUT_CHECKS_DIR)/models
	@failed=0; \
	$(foreach level,$(CHECK_LEVELS),$(foreach mode,func shift,$(foreach entry,$(MODEL_CORNERS), \
	  out=$(LAYOUT_CHECKS_DIR)/models/$(level)_$(mode)_$(word 1,$(subst :, ,$(entry)));  \
	  $(call compare_model,$(level),$(mode),$(word 1,$(subst :, ,$(entry))),$(word 2,$(subst :, ,$(entry))),$$out) \
	    > $$out.log 2>&1 || failed=1; \
	  grep '^PASS\|^FAIL' $$out.log || { tail -5 $$out.log; failed=1; };))) \
	exit $$failed

# The comparison must fail on a model with one hold arc made longer by hand
# and on one with the functional recovery checks of sys_rst_n made shorter:
# tests/cases/model_hold_longer.py and model_reset_shorter.py write those
# copies of a built model. Both faults are planted in the partition's model,
# so this check reads none of the top's files.
check-models-faults:
	@out=$(LAYOUT_CHECKS_DIR)/models/faults; mkdir -p $$out; missed=0; \
	for fault in hold_longer reset_shorter; do \
	  $(PYTHON) tests/cases/model_$$fault.py $(CHANNEL_DIR)/views/dmap_channel_fast.lib \
	    $$out/$${fault}_fast.lib > $$out/$$fault.plant.log 2>&1 \
	    || { cat $$out/$$fault.plant.log; echo "MISS $$fault: the fault could not be planted"; missed=$$((missed + 1)); continue; }; \
	  expect=$$(sed -n 's/^expect: //p' $$out/$$fault.plant.log); \
	  if $(call compare_model,dmap_channel,func,fast,fast_1p32V_m40C,$$out/$$fault,$$out/$${fault}_fast.lib) > $$out/$$fault.log 2>&1; then \
	    echo "MISS $$fault: the comparison passed the changed model"; missed=$$((missed + 1)); \
	  elif [ -n "$$expect" ] && grep -qF "$$expect" $$out/$$fault.log; then \
	    echo "caught $$fault: $$(grep -m1 -F "$$expect" $$out/$$fault.log)"; \
	  else \
	    echo "MISS $$fault: the comparison failed elsewhere"; tail -3 $$out/$$fault.log; missed=$$((missed + 1)); \
	  fi; \
	done; \
	[ $$missed -eq 0 ]

# The final stage's check of the last routing run (flow/lib/router_clean.sh)
# must fail on a report with one violation left (the one that the top's
# last antenna session of b073e84 left beside a clock trunk), pass on an
# empty report and fail without a folder. The cases are in tests/cases/router.
.PHONY: check-router-faults
check-router-faults:
	@if flow/lib/router_clean.sh tests/cases/router/left; then echo "FAIL router check passed a report with a violation"; exit 1; fi
	@flow/lib/router_clean.sh tests/cases/router/clean || { echo "FAIL router check failed an empty report"; exit 1; }
	@if flow/lib/router_clean.sh tests/cases/router/missing; then echo "FAIL router check passed without a folder"; exit 1; fi
	@echo "PASS router check: caught the left violation, passed the empty report, failed without a folder"

# The kit's antenna rules on each level's GDS, counted the strict way
# (scripts/antenna/gds_check.sh): a driver or diode protects a gate only
# from the layer that joins it, and the metal and gates inside the memories
# and partitions count. check_antennas, which the flow and the sign-off run,
# sees neither. It takes about half an hour on the partition.
ANTENNA_GDS_THREADS ?= $(THREADS)
.PHONY: check-antenna-gds check-antenna-gds-faults
check-antenna-gds:
	@failed=0; \
	for level in $(CHECK_LEVELS); do \
	  gds=$$([ $$level = dmap_top ] && echo $(TOP_DIR) || echo $(CHANNEL_DIR))/final.gds; \
	  echo "$$level $$gds"; \
	  scripts/antenna/gds_check.sh $$gds $$level $(LAYOUT_CHECKS_DIR)/antenna_gds/$$level $(ANTENNA_GDS_THREADS) $${gds%.gds}.odb || failed=1; \
	done; \
	exit $$failed

# The check must fail on a gate whose wire reaches its driver only through
# Metal2 (which the kit's own deck passes), pass when the driver joins on
# Metal1, pass and list the gate at a figure of 210 (over the rule's 200,
# within the 220 that stands), and fail without a GDS. tests/cases/antenna/strict_gate.py writes
# the cases.
check-antenna-gds-faults:
	@out=$(LAYOUT_CHECKS_DIR)/antenna_gds/faults; rm -rf $$out; mkdir -p $$out; \
	$(PYTHON_EXE) tests/cases/antenna/strict_gate.py $$out > $$out/cases.log 2>&1 || { cat $$out/cases.log; exit 1; }; \
	missed=0; \
	if scripts/antenna/gds_check.sh $$out/late_driver.gds antenna_case $$out/late 2 > $$out/late.log 2>&1; then \
	  echo "MISS late driver: the check passed"; missed=1; \
	elif grep -q "first Ant.b_Metal1, 7 rules, highest 300.4" $$out/late.log; then \
	  echo "caught late driver: $$(grep -m1 'gate in' $$out/late.log | sed 's/^ *//')"; \
	else \
	  echo "MISS late driver: failed elsewhere"; tail -3 $$out/late.log; missed=1; \
	fi; \
	scripts/antenna/gds_check.sh $$out/early_driver.gds antenna_case $$out/early 2 > $$out/early.log 2>&1 \
	  && echo "passed early driver" || { echo "MISS early driver: the check failed"; tail -3 $$out/early.log; missed=1; }; \
	if scripts/antenna/gds_check.sh $$out/standing.gds antenna_case $$out/standing 2 > $$out/standing.log 2>&1 \
	    && grep -q "PASS antenna antenna_case: 1 gates over the rule's 200 and at most 220" $$out/standing.log; then \
	  echo "passed standing gate: $$(grep -m1 'gate in' $$out/standing.log | sed 's/^ *//')"; \
	else \
	  echo "MISS standing gate: not passed as standing"; tail -3 $$out/standing.log; missed=1; \
	fi; \
	if scripts/antenna/gds_check.sh $$out/missing.gds antenna_case $$out/missing 2 > $$out/missing.log 2>&1; then \
	  echo "MISS missing GDS: the check passed"; missed=1; \
	else \
	  echo "caught missing GDS: $$(tail -1 $$out/missing.log)"; \
	fi; \
	[ $$missed -eq 0 ] && echo "PASS antenna GDS check faults" || { echo "FAIL antenna GDS check faults"; exit 1; }
