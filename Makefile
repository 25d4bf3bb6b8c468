LEVEL ?= acl_bank
THREADS ?= 4
BUILD ?= build
CLOCK_PERIOD ?= 941
# set, not defaulted, since a sub-make for the other level inherits the exported value
SDC_FILE := constraints/$(LEVEL)_func.sdc
# a level's constraints are its own files and the shared environment, so that a change to one
# level's constraints leaves the other's stages as they are
SDC_SOURCES := $(SDC_FILE) $(wildcard $(dir $(SDC_FILE))$(LEVEL)_*.sdc $(dir $(SDC_FILE))$(LEVEL)_*.tcl) \
  $(dir $(SDC_FILE))environment.tcl

BUILD_DIR := $(BUILD)/$(LEVEL)
RTL_FILES := $(sort $(wildcard rtl/*.sv))

# hardened blocks of each level, with the views that each block's own flow writes
BLOCKS_acl_slice := acl_bank
BLOCKS := $(BLOCKS_$(LEVEL))
BLOCK_LEFS := $(foreach block,$(BLOCKS),$(BUILD)/$(block)/views/$(block).lef)
BLOCK_LIBS := $(foreach block,$(BLOCKS),$(foreach corner,slow fast,$(BUILD)/$(block)/views/$(block)_$(corner).lib))
BLOCK_TIMING := $(BLOCK_LIBS) $(foreach block,$(BLOCKS),$(foreach corner,slow fast,$(BUILD)/$(block)/views/$(block)_$(corner).insertion))
BLOCK_LAYOUTS := $(foreach block,$(BLOCKS),$(BUILD)/$(block)/6_final.gds)

export LEVEL THREADS BUILD_DIR RTL_FILES CLOCK_PERIOD SDC_FILE BLOCKS

OPENROAD := openroad -exit -no_init -threads $(THREADS)
TOOLS = $(shell yosys -V) $(shell openroad -version)

.PHONY: synth scan floorplan pdn place stitch cts route eco finish views picture clean FORCE
synth: $(BUILD_DIR)/1_synth.v
scan: $(BUILD_DIR)/1_scan.odb
floorplan: $(BUILD_DIR)/2_floorplan.odb
pdn: $(BUILD_DIR)/3_pdn.odb
place: $(BUILD_DIR)/4_place.odb
stitch: $(BUILD_DIR)/4_stitch.odb
cts: $(BUILD_DIR)/5_cts.odb
route: $(BUILD_DIR)/5_route.odb
eco: $(BUILD_DIR)/5_eco.odb
finish: $(BUILD_DIR)/6_final.odb

# content stamps
# a stamp holds the hash of its stage's inputs (scripts, sources, settings and the previous
# stage's output) and is rewritten only when that hash changes, and stages depend on stamps rather
# than file dates, so a fresh checkout of the same files rebuilds nothing
define stamp
	@mkdir -p $(@D)
	@{ echo '$(2)'; sha256sum $(1); } > $@.list && sha256sum < $@.list > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; echo "$(@F): inputs changed"; fi
endef

# a stage runs a copy of the flow scripts, since the tools read a script as they go and an edit
# made during a run would reach it
define run
	@mkdir -p $(BUILD_DIR)/logs $(BUILD_DIR)/scripts
	@echo "$(LEVEL) $(1)"
	@rm -rf $(BUILD_DIR)/scripts/$(1) && cp -r flow $(BUILD_DIR)/scripts/$(1)
	@/usr/bin/time -f "$(1) %e s, %M kB" -o $(BUILD_DIR)/logs/$(1).time $(subst flow/,$(BUILD_DIR)/scripts/$(1)/,$(2)) \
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
	$(call stamp,$(BUILD_DIR)/1_synth.v $(BLOCK_LEFS) flow/scan_swap.tcl flow/common.tcl flow/report.tcl,$(TOOLS))

$(BUILD_DIR)/1_scan.odb: $(BUILD_DIR)/scan.stamp
	$(call run,1_scan,$(OPENROAD) flow/scan_swap.tcl)

# floorplan, with the level's own script
$(BUILD_DIR)/floorplan.stamp: $(BUILD_DIR)/1_scan.odb FORCE
	$(call stamp,$(BUILD_DIR)/1_scan.odb flow/$(LEVEL)/floorplan.tcl flow/common.tcl flow/report.tcl,$(TOOLS))

$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/floorplan.stamp
	$(call run,2_floorplan,$(OPENROAD) flow/$(LEVEL)/floorplan.tcl)

# power grid, with the level's own script
$(BUILD_DIR)/pdn.stamp: $(BUILD_DIR)/2_floorplan.odb FORCE
	$(call stamp,$(BUILD_DIR)/2_floorplan.odb flow/$(LEVEL)/pdn.tcl $(wildcard flow/$(LEVEL)/bumps.toml) flow/common.tcl flow/report.tcl,$(TOOLS))

$(BUILD_DIR)/3_pdn.odb: $(BUILD_DIR)/pdn.stamp
	$(call run,3_pdn,$(OPENROAD) flow/$(LEVEL)/pdn.tcl)

# placement
$(BUILD_DIR)/place.stamp: $(BUILD_DIR)/3_pdn.odb FORCE
	$(call stamp,$(BUILD_DIR)/3_pdn.odb $(BLOCK_LIBS) $(SDC_SOURCES) flow/place.tcl flow/common.tcl flow/report.tcl,$(TOOLS))

$(BUILD_DIR)/4_place.odb: $(BUILD_DIR)/place.stamp
	$(call run,4_place,$(OPENROAD) flow/place.tcl)

# scan stitching by location
$(BUILD_DIR)/stitch.stamp: $(BUILD_DIR)/4_place.odb FORCE
	$(call stamp,$(BUILD_DIR)/4_place.odb flow/scan_stitch.tcl flow/common.tcl flow/report.tcl,$(TOOLS))

$(BUILD_DIR)/4_stitch.odb: $(BUILD_DIR)/stitch.stamp
	$(call run,4_stitch,$(OPENROAD) flow/scan_stitch.tcl)

# clock tree, with timing and hold repair
$(BUILD_DIR)/cts.stamp: $(BUILD_DIR)/4_stitch.odb FORCE
	$(call stamp,$(BUILD_DIR)/4_stitch.odb $(BLOCK_TIMING) $(SDC_SOURCES) flow/cts.tcl $(wildcard flow/$(LEVEL)/cts.tcl) flow/common.tcl flow/report.tcl,$(TOOLS))

$(BUILD_DIR)/5_cts.odb: $(BUILD_DIR)/cts.stamp
	$(call run,5_cts,$(OPENROAD) flow/cts.tcl)

# global and detailed routing
$(BUILD_DIR)/route.stamp: $(BUILD_DIR)/5_cts.odb FORCE
	$(call stamp,$(BUILD_DIR)/5_cts.odb $(BLOCK_TIMING) $(SDC_SOURCES) flow/route.tcl $(wildcard flow/$(LEVEL)/route.tcl) flow/common.tcl flow/report.tcl,$(TOOLS))

$(BUILD_DIR)/5_route.odb: $(BUILD_DIR)/route.stamp
	$(call run,5_route,$(OPENROAD) flow/route.tcl)

# ECO on the routed database: extraction in a session of its own, then threshold-voltage swaps
# for the misses that extraction shows, then the level's own repairs where it has a script for them
$(BUILD_DIR)/eco.stamp: $(BUILD_DIR)/5_route.odb FORCE
	$(call stamp,$(BUILD_DIR)/5_route.odb $(BLOCK_TIMING) $(SDC_SOURCES) flow/eco.tcl $(wildcard flow/$(LEVEL)/eco*.tcl) flow/views.tcl flow/common.tcl flow/report.tcl,$(TOOLS))

$(BUILD_DIR)/5_eco.odb: $(BUILD_DIR)/eco.stamp
	$(call run,5_eco,$(OPENROAD) flow/eco.tcl)

# fill, final database, netlist and gds
$(BUILD_DIR)/finish.stamp: $(BUILD_DIR)/5_eco.odb FORCE
	$(call stamp,$(BUILD_DIR)/5_eco.odb $(BLOCK_LEFS) $(BLOCK_LAYOUTS) flow/finish.tcl flow/common.tcl flow/report.tcl,$(TOOLS))

$(BUILD_DIR)/6_final.odb: $(BUILD_DIR)/finish.stamp
	$(call run,6_final,$(OPENROAD) flow/finish.tcl)

clean:
	rm -rf $(BUILD_DIR)

# hand-off views of a level from its final database, one session a view: the bank's serve the
# slice as a hard macro
# the slice's abstract is cut to its L after it is written (flow/abstract.tcl)
VIEWS := lef slow typical fast spef sdc_func sdc_shift sdc_capture
VIEW_SCRIPTS_acl_slice := flow/abstract.tcl
views: $(BUILD_DIR)/views.stamp.done

$(BUILD_DIR)/views.stamp: $(BUILD_DIR)/6_final.odb FORCE
	$(call stamp,$(BUILD_DIR)/6_final.odb $(SDC_SOURCES) flow/views.tcl flow/common.tcl $(VIEW_SCRIPTS_$(LEVEL)),$(TOOLS))

$(BUILD_DIR)/views.stamp.done: $(BUILD_DIR)/views.stamp
	@for view in $(VIEWS); do \
	  $(MAKE) --no-print-directory view-$$view || exit 1; \
	done
	@touch $@

view-%:
	$(call run,view_$*,env VIEW=$* VIEW_STAGE=6_final $(OPENROAD) flow/views.tcl)

ifneq ($(VIEW_SCRIPTS_$(LEVEL)),)
view-lef:
	$(call run,view_lef,env VIEW=lef VIEW_STAGE=6_final $(OPENROAD) flow/views.tcl)
	$(call run,view_outline,$(OPENROAD) flow/abstract.tcl)
endif

# layout picture of a routed stage, before fill
# the cells take the colour of their unit, the macros are outlined, and the clock wires (or, with
# PICTURE_WIRES=supply, the supply straps) are drawn on top, with the long bank lying down
STAGE ?= 5_eco
PICTURE ?= runs/$(LEVEL)_$(STAGE).png
PICTURE_TITLE ?= $(LEVEL) $(STAGE)
PICTURE_WIRES ?= clock
PICTURE_OPTIONS_acl_bank := --rotate --size 1500 --wire-layers "M4 M5 M6 M7 M8 M9"
PICTURE_OPTIONS_acl_slice := --size 760 --cell-outline 2
PICTURE_OPTIONS ?= $(PICTURE_OPTIONS_$(LEVEL))
picture:
	@test -f $(BUILD_DIR)/$(STAGE).odb || { echo "no $(BUILD_DIR)/$(STAGE).odb"; exit 1; }
	@mkdir -p $(dir $(PICTURE))
	@set -e; scratch=$$(mktemp -d); trap 'rm -rf $$scratch' EXIT; \
	  openroad -python -exit flow/layout_shapes.py --wires $(PICTURE_WIRES) $(BUILD_DIR)/$(STAGE).odb $$scratch/shapes.json \
	    > $$scratch/log 2>&1 || { tail -n 20 $$scratch/log; exit 1; }; \
	  python3 flow/picture.py $(PICTURE_OPTIONS) --title "$(PICTURE_TITLE)" $$scratch/shapes.json $(PICTURE)
	@echo "$(PICTURE)"

# static drop map of a sign-off run, from the pin voltages of its drop analysis
DROP_LEVEL ?= acl_slice
DROP_RUN ?= $(BUILD)/signoff/$(DROP_LEVEL)-func
DROP_LAYOUT ?= $(DROP_RUN)/layout/final.odb
DROP_NETS ?= VDD VSS
DROP_MAP ?= runs/$(DROP_LEVEL)_drop.png
DROP_TITLE ?= $(DROP_LEVEL) static drop, functional workload
.PHONY: drop-map
drop-map:
	@for file in $(DROP_LAYOUT) $(foreach net,$(DROP_NETS),$(DROP_RUN)/ir/$(net).voltage.csv $(DROP_RUN)/ir/$(net).log); do \
	  test -f $$file || { echo "no $$file"; exit 1; }; \
	done
	@mkdir -p $(dir $(DROP_MAP))
	@set -e; scratch=$$(mktemp -d); trap 'rm -rf $$scratch' EXIT; \
	  openroad -python -exit flow/layout_shapes.py --no-cells --wires none $(DROP_LAYOUT) $$scratch/shapes.json \
	    > $$scratch/log 2>&1 || { tail -n 20 $$scratch/log; exit 1; }; \
	  python3 flow/drop_map.py --nets "$(DROP_NETS)" --title "$(DROP_TITLE)" $(DROP_RUN)/ir $$scratch/shapes.json $(DROP_MAP)
	@echo "$(DROP_MAP)"

# continuous integration, the README's test command
# Each check leaves NAME.pass only when it succeeds, and the last line counts them.
CHECK_DIR := $(BUILD)/check
CHECKS := model units formal bench-acl_bank bench-acl_slice flow-acl_bank early-acl_slice
SIGNOFF_FUNCTION := lock,design,bench,mutants,coverage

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

# sign-off
# every level is built from the committed files to its gds and views, then the sign-off command
# runs whole on each level with the functional workload, and on its power and drop with the shift
# workload, and the project's own scripts run on the final databases and netlists; each step
# leaves NAME.pass, and the last line counts them
# The slice's runs read the bank's run of the same workload (signoff/acl_slice.toml, report), so
# each workload runs the bank first and then the slice; the two workloads run side by side, the
# functional one with SIGNOFF_JOBS and the shift one with SIGNOFF_JOBS_BESIDE, which keeps the
# machine's 15 cores busy without oversubscribing them. The slice's functional run is the longest
# step by far (1 h 52 min at -j 12 in slice-final-6).
SIGNOFF_DIR := $(BUILD)/signoff
SIGNOFF_JOBS ?= 8
SIGNOFF_JOBS_BESIDE ?= 6
# flags for the four sign-off runs: --record for a closure run, which writes runs/signoff.csv, or
# --release for the release bars, whose record check compares with that file
SIGNOFF_FLAGS ?=
SIGNOFF_COMMANDS := acl_bank acl_bank-shift acl_slice acl_slice-shift
SIGNOFF_SCRIPTS := floorplan-acl_bank floorplan-acl_slice targets-acl_bank targets-acl_slice \
  scan-acl_bank scan-acl_slice four_state-acl_bank four_state-acl_slice \
  flat_timing ir_total-func ir_total-shift
SIGNOFF_STEPS := $(SIGNOFF_COMMANDS) $(SIGNOFF_SCRIPTS)
OWN_DIR := $(SIGNOFF_DIR)/own

.PHONY: signoff layouts $(addprefix signoff-,$(SIGNOFF_COMMANDS)) signoff-flat_timing signoff-ir_total-func signoff-ir_total-shift \
  signoff-scan-acl_bank signoff-scan-acl_slice signoff-four_state-acl_bank signoff-four_state-acl_slice
layouts:
	$(MAKE) --no-print-directory finish views LEVEL=acl_bank THREADS=$(THREADS)
	$(MAKE) --no-print-directory finish views LEVEL=acl_slice THREADS=$(THREADS)

signoff: layouts
	@rm -rf $(OWN_DIR)
	@$(MAKE) --no-print-directory -k -j 2 signoff-workload-func signoff-workload-shift; \
	  $(MAKE) --no-print-directory -k -j 4 $(addprefix signoff-,$(SIGNOFF_SCRIPTS)); \
	  passed=$$(ls $(OWN_DIR)/*.pass 2>/dev/null | wc -l); \
	  echo "signoff: $$passed passed, $$(( $(words $(SIGNOFF_STEPS)) - passed )) failed or open"; \
	  test $$passed -eq $(words $(SIGNOFF_STEPS))

define signed
	@mkdir -p $(OWN_DIR)
	@echo "signoff $(1): started"
	@{ $(2); } > $(OWN_DIR)/$(1).log 2>&1 && touch $(OWN_DIR)/$(1).pass && echo "signoff $(1): passed" \
	  || { tail -n 5 $(OWN_DIR)/$(1).log; echo "signoff $(1): FAILED or OPEN, log in $(OWN_DIR)/$(1).log"; exit 1; }
endef

# each workload's runs, the bank's before the slice's, which still runs when the bank's fails
.PHONY: signoff-workload-func signoff-workload-shift
signoff-workload-func:
	@$(MAKE) --no-print-directory -k signoff-acl_bank signoff-acl_slice

signoff-workload-shift:
	@$(MAKE) --no-print-directory -k SIGNOFF_JOBS=$(SIGNOFF_JOBS_BESIDE) signoff-acl_bank-shift signoff-acl_slice-shift

# the command's own verdict: PASS passes, OPEN (every miss pending) and FAIL do not
signoff-acl_bank:
	$(call signed,acl_bank,signoff run signoff/acl_bank.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) && grep -q '"verdict": "PASS"' $(SIGNOFF_DIR)/acl_bank-func/report.json)

# the shift workload's drop: the ir check computes the power it needs, and with power listed
# beside it (--only power,ir) signoff 1.6d ran the power check alone. The ir check gives no
# figure, so a record of its run alone fails ('the checks that ran gave no figure'); the
# workload's power, the figure recorded for it, comes from a run of the power check alone,
# which takes SIGNOFF_FLAGS
SHIFT_POWER = signoff run signoff/$(1).toml -D workload=shift --only power $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_DIR)/$(1)-shift-power
signoff-acl_bank-shift:
	$(call signed,acl_bank-shift,signoff run signoff/acl_bank.toml -D workload=shift --only ir -j $(SIGNOFF_JOBS) --out $(SIGNOFF_DIR)/acl_bank-shift && $(call SHIFT_POWER,acl_bank))

signoff-acl_slice:
	$(call signed,acl_slice,signoff run signoff/acl_slice.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) && grep -q '"verdict": "PASS"' $(SIGNOFF_DIR)/acl_slice-func/report.json)

signoff-acl_slice-shift:
	$(call signed,acl_slice-shift,signoff run signoff/acl_slice.toml -D workload=shift --only ir -j $(SIGNOFF_JOBS) --out $(SIGNOFF_DIR)/acl_slice-shift && $(call SHIFT_POWER,acl_slice))

signoff-floorplan-%:
	$(call signed,floorplan-$*,openroad -python -exit tests/floorplan/check_floorplan.py $* $(BUILD)/$*/6_final.odb)

signoff-targets-%:
	$(call signed,targets-$*,bash tests/targets/run.sh $*)

signoff-scan-acl_bank: chains-acl_bank
	$(call signed,scan-acl_bank,bash tests/scan_shift/run.sh acl_bank $(BUILD)/acl_bank/6_final.v)

signoff-scan-acl_slice: chains-acl_slice
	$(call signed,scan-acl_slice,bash tests/scan_shift/run.sh acl_slice $(BUILD)/acl_slice/6_final.v $(BUILD)/acl_bank/6_final.v)

signoff-four_state-acl_bank:
	$(call signed,four_state-acl_bank,bash tests/four_state/run.sh acl_bank $(BUILD)/acl_bank/6_final.v)

signoff-four_state-acl_slice:
	$(call signed,four_state-acl_slice,bash tests/four_state/run.sh acl_slice $(BUILD)/acl_slice/6_final.v $(BUILD)/acl_bank/6_final.v)

signoff-flat_timing:
	$(call signed,flat_timing,bash tests/flat_timing/run.sh --out $(OWN_DIR)/flat_timing \
	  --top $(SIGNOFF_DIR)/acl_slice-func/layout/final.v --bank $(SIGNOFF_DIR)/acl_bank-func/layout/final.v \
	  $(foreach level,acl_slice acl_bank,$(foreach corner,SS FF,$(SIGNOFF_DIR)/$(level)-func/parasitics/$(corner).spef)))

# drop at 1.25 times workload power, from both levels' runs
signoff-ir_total-func:
	$(call signed,ir_total-func,python3 tests/ir_total/check_ir.py $(SIGNOFF_DIR)/acl_bank-func/report.json $(SIGNOFF_DIR)/acl_slice-func/report.json)

signoff-ir_total-shift:
	$(call signed,ir_total-shift,python3 tests/ir_total/check_ir.py $(SIGNOFF_DIR)/acl_bank-shift/report.json $(SIGNOFF_DIR)/acl_slice-shift/report.json)

# scan chain definitions
# traced through the final database as it stands, which these targets never rebuild; the scan
# shift test and the hand-off read the same file, and the slice's takes the bank's chains
.PHONY: chains chains-acl_bank chains-acl_slice
BLOCK_CHAINS := $(foreach block,$(BLOCKS),$(BUILD)/$(block)/6_final_chains.txt)
chains: chains-$(LEVEL)

chains-acl_bank chains-acl_slice: chains-%:
	@$(MAKE) --no-print-directory $(BUILD)/$*/6_final_chains.txt LEVEL=$*

chains-acl_slice: chains-acl_bank

$(BUILD_DIR)/chains.stamp: FORCE
	$(call stamp,$(BUILD_DIR)/6_final.odb $(BLOCK_CHAINS) flow/scan_chains.tcl flow/common.tcl,$(TOOLS))

$(BUILD_DIR)/6_final_chains.txt: $(BUILD_DIR)/chains.stamp
	$(call run,6_chains,$(OPENROAD) flow/scan_chains.tcl)

# hand-off
# Every view of both levels is copied from the final databases as they stand, and make never
# rebuilds them here, since the hand-off must carry what sign-off judged. handoff.py fails on a
# missing file or on one made from another database, and writes the manifest last. Each level
# names its run record, for example RUN_acl_bank=bank-final-4 RUN_acl_slice=slice-final-3.
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_LEVELS := acl_bank acl_slice
.PHONY: handoff $(addprefix handoff-,$(HANDOFF_LEVELS))

handoff: $(addprefix handoff-,$(HANDOFF_LEVELS))
	@python3 flow/handoff.py --build $(BUILD) --out $(HANDOFF_DIR) \
	  $(foreach level,$(HANDOFF_LEVELS),--run $(level)=$(RUN_$(level)))

$(addprefix handoff-,$(HANDOFF_LEVELS)): handoff-%: chains-%
	@$(MAKE) --no-print-directory $(BUILD)/$*/6_final_physical.v LEVEL=$*

# netlist with physical cells
$(BUILD_DIR)/physical.stamp: FORCE
	$(call stamp,$(BUILD_DIR)/6_final.odb flow/handoff_netlist.tcl flow/common.tcl,$(TOOLS))

$(BUILD_DIR)/6_final_physical.v: $(BUILD_DIR)/physical.stamp
	$(call run,6_physical,$(OPENROAD) flow/handoff_netlist.tcl)
