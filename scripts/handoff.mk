# Hand-off to chip integration: each level's views as they stand in its
# folder (CHANNEL_DIR and TOP_DIR), its budgeted constraints for both modes
# and an abstract with antenna data, listed with their hashes in MANIFEST.
# Nothing is rebuilt, and a missing or stale view stops the target. With
# TOP_DIR=$(ECO_DIR) the top's files come from the top with release 1.4's
# patch and keep the name dmap_top.

HANDOFF_DIR ?= $(BUILD_ROOT)/handoff
HANDOFF_LEVELS := dmap_channel dmap_top
HANDOFF_WORK = $(HANDOFF_DIR).partial
HANDOFF_LOGS = $(HANDOFF_DIR).logs
handoff_folders = $(foreach level,$(HANDOFF_LEVELS),$(level)=$(call level_dir,$(level)))
handoff_eco = $(if $(filter $(abspath $(ECO_DIR)),$(abspath $(TOP_DIR))),--eco dmap_top)

.PHONY: handoff rule-report

handoff:
	@rm -rf $(HANDOFF_WORK) $(HANDOFF_LOGS) && mkdir -p $(HANDOFF_LOGS)
	@$(PYTHON) scripts/handoff/manifest.py collect $(BUILD_ROOT) $(HANDOFF_WORK) $(handoff_folders) $(handoff_eco)

	@for entry in $(handoff_folders); do \
	  level=$${entry%%=*}; folder=$${entry#*=}; \
	  for mode in func shift; do \
	    echo "$$level constraints $$mode"; \
	    log=$(HANDOFF_LOGS)/sdc_$${level}_$$mode.log; \
	    BLOCK=$$level BUILD_ROOT=$(BUILD_ROOT) THREADS=$(THREADS) ODB=$$folder/final.odb \
	      SDC=constraints/$$level.$$mode.sdc OUT=$(HANDOFF_WORK)/$$level.$$mode.sdc \
	      $(OPENROAD) -no_init -exit scripts/handoff/sdc.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	  done; \
	done

	@for entry in $(handoff_folders); do \
	  level=$${entry%%=*}; folder=$${entry#*=}; \
	  echo "$$level abstract with antenna data"; \
	  log=$(HANDOFF_LOGS)/antenna_$$level.log; \
	  macros=; [ $$level != dmap_top ] || macros="--macro-lef $(HANDOFF_WORK)/dmap_channel.lef"; \
	  $(OPENROAD) -python -no_init -threads 1 scripts/handoff/antenna.py --odb $$folder/final.odb \
	    --lef $$folder/views/$$level.lef --out $(HANDOFF_WORK)/$$level.lef $$macros \
	    --report $(HANDOFF_LOGS)/antenna_$$level.txt > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	  grep '^antenna data\|^no antenna data' $$log; \
	done

	@$(PYTHON) scripts/handoff/manifest.py write $(BUILD_ROOT) $(HANDOFF_WORK) $(handoff_folders) $(handoff_eco)
	@rm -rf $(HANDOFF_DIR) && mv $(HANDOFF_WORK) $(HANDOFF_DIR)
	@echo "hand-off in $(HANDOFF_DIR), logs in $(HANDOFF_LOGS)"

# The manufacturability rules on one routed database, a level's or the
# chip's, with the rules that the flow writes from the kit.
rule-report: $(BUILD_ROOT)/rules/rules.tcl
	@[ -n "$(ODB)" ] || { echo "rule-report: give the routed database as ODB=FILE"; exit 1; }
	@BUILD_ROOT=$(BUILD_ROOT) ODB=$(ODB) RULES=$(BUILD_ROOT)/rules/rules.tcl $(if $(FINDINGS),FINDINGS=$(FINDINGS)) \
	  $(OPENROAD) -no_init -exit -threads $(THREADS) scripts/rules/check.tcl
