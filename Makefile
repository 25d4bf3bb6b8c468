LEVEL ?= acl_bank
THREADS ?= 4
BUILD ?= build
CLOCK_PERIOD ?= 941
SDC_FILE ?= constraints/$(LEVEL)_func.sdc
SDC_SOURCES := $(SDC_FILE) $(wildcard $(dir $(SDC_FILE))*.sdc $(dir $(SDC_FILE))*.tcl)

BUILD_DIR := $(BUILD)/$(LEVEL)
RTL_FILES := $(sort $(wildcard rtl/*.sv))

# hardened blocks of each level, with the views that each block's own flow writes
BLOCKS_acl_slice := acl_bank
BLOCKS := $(BLOCKS_$(LEVEL))
BLOCK_VIEWS := $(foreach block,$(BLOCKS),$(wildcard $(BUILD)/$(block)/views/$(block)*))

export LEVEL THREADS BUILD_DIR RTL_FILES CLOCK_PERIOD SDC_FILE BLOCKS

OPENROAD := openroad -exit -no_init -threads $(THREADS)
TOOLS = $(shell yosys -V) $(shell openroad -version)

.PHONY: synth scan floorplan pdn place views picture clean FORCE
synth: $(BUILD_DIR)/1_synth.v
scan: $(BUILD_DIR)/1_scan.odb
floorplan: $(BUILD_DIR)/2_floorplan.odb
pdn: $(BUILD_DIR)/3_pdn.odb
place: $(BUILD_DIR)/4_place.odb

# content stamps
# a stamp holds the hash of its stage's inputs (scripts, sources, settings and the previous
# stage's output) and is rewritten only when that hash changes, and stages depend on stamps rather
# than file dates, so a fresh checkout of the same files rebuilds nothing
define stamp
	@mkdir -p $(@D)
	@{ echo '$(2)'; sha256sum $(1); } > $@.list && sha256sum < $@.list > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; echo "$(@F): inputs changed"; fi
endef

define run
	@mkdir -p $(BUILD_DIR)/logs
	@echo "$(LEVEL) $(1)"
	@/usr/bin/time -f "$(1) %e s, %M kB" -o $(BUILD_DIR)/logs/$(1).time $(2) \
	  > $(BUILD_DIR)/logs/$(1).log 2>&1 || { tail -n 40 $(BUILD_DIR)/logs/$(1).log; exit 1; }
	@cat $(BUILD_DIR)/logs/$(1).time
endef

# synthesis
$(BUILD_DIR)/synth.stamp: FORCE
	@test -n "$(RTL_FILES)" || { echo "no RTL under rtl/"; exit 1; }
	$(call stamp,$(RTL_FILES) flow/synth.tcl flow/common.tcl,$(TOOLS) $(BLOCKS) $(CLOCK_PERIOD))

$(BUILD_DIR)/1_synth.v: $(BUILD_DIR)/synth.stamp
	$(call run,1_synth,yosys -c flow/synth.tcl)

# scan flop swap
$(BUILD_DIR)/scan.stamp: $(BUILD_DIR)/1_synth.v FORCE
	$(call stamp,$(BUILD_DIR)/1_synth.v $(BLOCK_VIEWS) flow/scan_swap.tcl flow/common.tcl flow/report.tcl,$(TOOLS))

$(BUILD_DIR)/1_scan.odb: $(BUILD_DIR)/scan.stamp
	$(call run,1_scan,$(OPENROAD) flow/scan_swap.tcl)

# floorplan, with the level's own script
$(BUILD_DIR)/floorplan.stamp: $(BUILD_DIR)/1_scan.odb FORCE
	$(call stamp,$(BUILD_DIR)/1_scan.odb flow/$(LEVEL)/floorplan.tcl flow/common.tcl flow/report.tcl,$(TOOLS))

$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/floorplan.stamp
	$(call run,2_floorplan,$(OPENROAD) flow/$(LEVEL)/floorplan.tcl)

# power grid, with the level's own script
$(BUILD_DIR)/pdn.stamp: $(BUILD_DIR)/2_floorplan.odb FORCE
	$(call stamp,$(BUILD_DIR)/2_floorplan.odb flow/$(LEVEL)/pdn.tcl flow/common.tcl flow/report.tcl,$(TOOLS))

$(BUILD_DIR)/3_pdn.odb: $(BUILD_DIR)/pdn.stamp
	$(call run,3_pdn,$(OPENROAD) flow/$(LEVEL)/pdn.tcl)

# placement
$(BUILD_DIR)/place.stamp: $(BUILD_DIR)/3_pdn.odb FORCE
	$(call stamp,$(BUILD_DIR)/3_pdn.odb $(SDC_SOURCES) flow/place.tcl flow/common.tcl flow/report.tcl,$(TOOLS))

$(BUILD_DIR)/4_place.odb: $(BUILD_DIR)/place.stamp
	$(call run,4_place,$(OPENROAD) flow/place.tcl)

clean:
	rm -rf $(BUILD_DIR)

# hard-macro views of the bank for the slice, from its latest database, one session a view
views:
	@mkdir -p $(BUILD_DIR)/logs
	@for view in lef slow typical fast; do \
	  echo "$(LEVEL) view $$view"; \
	  VIEW=$$view $(OPENROAD) flow/bank_views.tcl > $(BUILD_DIR)/logs/views_$$view.log 2>&1 \
	    || { tail -n 20 $(BUILD_DIR)/logs/views_$$view.log; exit 1; }; \
	done

# layout picture of a stage, for runs/
STAGE ?= 4_place
PICTURE_HEIGHT ?= 800
picture: $(BUILD_DIR)/$(STAGE).odb
	@echo 'read_db $(BUILD_DIR)/$(STAGE).odb' > $(BUILD_DIR)/picture.tcl
	@echo 'write_def $(BUILD_DIR)/$(STAGE).def' >> $(BUILD_DIR)/picture.tcl
	@openroad -exit -no_init $(BUILD_DIR)/picture.tcl > $(BUILD_DIR)/logs/picture.log 2>&1
	@size=$$(openroad -python -exit flow/die_ratio.py $(BUILD_DIR)/$(STAGE).odb $(PICTURE_HEIGHT) 2>/dev/null | tail -n 1); \
	  BLOCK_LEFS="$(foreach block,$(BLOCKS),$(BUILD)/$(block)/views/$(block).lef)" klayout -zz -r flow/picture.py \
	  -rd def_path=$(BUILD_DIR)/$(STAGE).def -rd out=$(BUILD_DIR)/$(STAGE).png $$size
	@echo "$(BUILD_DIR)/$(STAGE).png"

# continuous integration, the README's test command
# Each check leaves NAME.pass only when it succeeds, and the last line counts them.
CHECK_DIR := $(BUILD)/check
CHECKS := model units formal bench-acl_bank bench-acl_slice flow-acl_bank early-acl_slice
SIGNOFF_FUNCTION := lock,design,bench,mutants

define checked
	@mkdir -p $(CHECK_DIR)
	@echo "check $(1): started"
	@{ $(2); } > $(CHECK_DIR)/$(1).log 2>&1 && touch $(CHECK_DIR)/$(1).pass && echo "check $(1): passed" \
	  || { tail -n 40 $(CHECK_DIR)/$(1).log; echo "check $(1): FAILED, log in $(CHECK_DIR)/$(1).log"; exit 1; }
endef

.PHONY: check $(addprefix check-,$(CHECKS))
check:
	@rm -rf $(CHECK_DIR)
	@$(MAKE) --no-print-directory -k -j 4 $(addprefix check-,$(CHECKS)); status=$$?; \
	  passed=$$(ls $(CHECK_DIR)/*.pass 2>/dev/null | wc -l); \
	  echo "check: $$passed passed, $$(( $(words $(CHECKS)) - passed )) failed"; \
	  test $$passed -eq $(words $(CHECKS)) && test $$status -eq 0

check-model:
	$(call checked,model,python3 -m pytest -q model)

check-units:
	$(call checked,units,for bench in bank top encoder encoder_reset stage_enables test_clocks scan_enable; do \
	  echo "unit bench $$bench"; bash tests/$$bench/run.sh || exit 1; done)

check-formal:
	$(call checked,formal,bash tests/encoder/prove.sh)

check-bench-acl_bank:
	$(call checked,bench-acl_bank,signoff run signoff/acl_bank.toml --only $(SIGNOFF_FUNCTION) -j 4 --out $(CHECK_DIR)/signoff-acl_bank)

check-bench-acl_slice:
	$(call checked,bench-acl_slice,signoff run signoff/acl_slice.toml --only $(SIGNOFF_FUNCTION) -j 4 --out $(CHECK_DIR)/signoff-acl_slice)

check-flow-acl_bank:
	$(call checked,flow-acl_bank,$(MAKE) --no-print-directory place LEVEL=acl_bank \
	  && signoff run signoff/acl_bank.toml --early $(BUILD)/acl_bank/4_place.odb -j 2 --out $(CHECK_DIR)/early-acl_bank \
	  && openroad -python -exit tests/floorplan/check_floorplan.py acl_bank $(BUILD)/acl_bank/4_place.odb)

check-early-acl_slice:
	$(call checked,early-acl_slice,$(MAKE) --no-print-directory synth LEVEL=acl_slice \
	  && signoff run signoff/acl_slice.toml --early $(BUILD)/acl_slice/1_synth.v -j 2 --out $(CHECK_DIR)/early-acl_slice)

FORCE:
