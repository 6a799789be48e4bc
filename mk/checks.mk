CHECK_THREADS ?= 4
CHECK_DIR := build/checks
SCAN_STAGE ?= 3_1_gpl
# the top's chains are stitched again after its clock tree
SCAN_STAGE_ebu_top ?= 4_cts

# the latest database of a level, and the latest routed one
check_latest = $(firstword $(wildcard $(foreach stage,6_final 5_3_eco 5_2_route 5_1_grt 4_cts 3_place,build/$(1)/$(stage).odb)))
check_routed = $(firstword $(wildcard $(foreach stage,6_final 5_3_eco 5_2_route,build/$(1)/$(stage).odb)))

# A check writes its whole log and prints its result lines. A missing input is a failure of the check.
define check_run
	@mkdir -p $(CHECK_DIR)
	@echo "checks: $(1)"
	@$(2) > $(CHECK_DIR)/$(1).log 2>&1; status=$$?; \
	  grep -h "^check_" $(CHECK_DIR)/$(1).log; \
	  if [ $$status -ne 0 ]; then echo "checks: $(1) FAIL, see $(CHECK_DIR)/$(1).log"; exit 1; fi
endef

define check_missing
	@echo "check_$(1): FAIL database: no $(2) database of $(3) under build/$(3)"; exit 1
endef

define check_level
.PHONY: scan-sim-$(1) check-vt-$(1) check-trunk-$(1) check-space-$(1) check-clock-slew-$(1)

scan-sim-$(1): build/$(1)/$(or $(SCAN_STAGE_$(1)),$(SCAN_STAGE)).odb $(if $(filter ebu_top,$(1)),build/ebu_partition/$(SCAN_STAGE).odb)
	$$(call check_run,scan-sim-$(1),CHECK_THREADS=$(CHECK_THREADS) SCAN_BUILD_DIR=$(CHECK_DIR)/scan_$(1) \
	  PARTITION_DB=build/ebu_partition/$(SCAN_STAGE).odb tests/scan/run.sh $(1) build/$(1)/$(or $(SCAN_STAGE_$(1)),$(SCAN_STAGE)).odb)

check-vt-$(1):
	$$(if $$(or $$(CHECK_DB),$$(call check_latest,$(1))),,$$(call check_missing,vt,placed,$(1)))
	$$(call check_run,check-vt-$(1),CHECK_DB=$$(or $$(CHECK_DB),$$(call check_latest,$(1))) \
	  openroad -no_init -threads $(CHECK_THREADS) -exit tests/vt_share.tcl)

check-trunk-$(1):
	$$(if $$(or $$(CHECK_DB),$$(call check_routed,$(1))),,$$(call check_missing,trunk,routed,$(1)))
	$$(call check_run,check-trunk-$(1),LEVEL=$(1) CHECK_DB=$$(or $$(CHECK_DB),$$(call check_routed,$(1))) \
	  TRUNK_REPORT=$$(or $$(TRUNK_REPORT),$(CHECK_DIR)/$(1)/trunk_layers.rpt) \
	  openroad -no_init -threads $(CHECK_THREADS) -exit tests/trunk_layers.tcl)

check-space-$(1):
	$$(if $$(wildcard $$(or $$(CHECK_GDS),build/$(1)/6_final.gds)),,@echo "check_space: FAIL layout: no $$(or $$(CHECK_GDS),build/$(1)/6_final.gds)"; exit 1)
	@mkdir -p $(CHECK_DIR)/$(1)
	$$(call check_run,check-space-$(1),klayout -b -r tests/metal_space.drc -rd input=$$(or $$(CHECK_GDS),build/$(1)/6_final.gds) \
	  -rd report=$(CHECK_DIR)/$(1)/metal_space.lyrdb -rd threads=$(CHECK_THREADS))

# every pin of the clock network against the SDC's clock-path limit, in each mode at each corner
check-clock-slew-$(1):
	$$(if $$(or $$(CHECK_DB),$$(call check_routed,$(1))),,$$(call check_missing,clock_slew,routed,$(1)))
	@status=0; \
	for mode in func shift; do \
	  for corner in slow typical fast; do \
	    $$(MAKE) --no-print-directory -f $$(firstword $$(MAKEFILE_LIST)) check-clock-slew-one LEVEL=$(1) \
	      CHECK_MODE=$$$$mode CHECK_CORNER=$$$$corner CHECK_DB=$$(or $$(CHECK_DB),$$(call check_routed,$(1))) || status=1; \
	  done; \
	done; \
	exit $$$$status
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call check_level,$(level))))

.PHONY: reset-sim reset-sim-netlist flat-timing flat-timing-dry-run checks

reset-sim:
	$(call check_run,reset-sim,RESET_BUILD_DIR=$(CHECK_DIR)/reset tests/reset/run.sh rtl)

# the synthesized netlists, outside the aggregate while their four-state run is pessimistic
reset-sim-netlist: build/ebu_top/1_synth.v build/ebu_partition/1_synth.v
	$(call check_run,reset-sim-netlist,RESET_BUILD_DIR=$(CHECK_DIR)/reset tests/reset/run.sh netlist)

# Flat timing reads the final netlists and extracted parasitics of both levels. A SPEF path may hold
# CORNER, as sign-off's parasitics/CORNER.spef do.
FLAT_TOP_NETLIST ?= build/ebu_top/6_final.v
FLAT_TOP_SPEF ?= build/ebu_top/6_final.spef
FLAT_PARTITION_NETLIST ?= build/ebu_partition/6_final.v
FLAT_PARTITION_SPEF ?= build/ebu_partition/6_final.spef
flat_inputs = FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
  FLAT_PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) FLAT_PARTITION_SPEF=$(FLAT_PARTITION_SPEF)

flat-timing: build/grade/ebu_top.sdc
	$(call check_run,flat-timing-slow,FLAT_CORNER=slow $(flat_inputs) \
	  sta -no_init -threads $(CHECK_THREADS) -exit tests/flat_timing.tcl)
	$(call check_run,flat-timing-fast,FLAT_CORNER=fast $(flat_inputs) \
	  sta -no_init -threads $(CHECK_THREADS) -exit tests/flat_timing.tcl)

# the same sessions on the placed databases with estimated parasitics, to try the mechanics only
FLAT_DRY := $(CHECK_DIR)/flat_dry_run
flat-timing-dry-run: build/ebu_top/3_place.odb build/ebu_partition/3_place.odb build/grade/ebu_top.sdc build/grade/ebu_partition.sdc
	$(call check_run,flat-timing-export-ebu_partition,LEVEL=ebu_partition BUILD_DIR=$(FLAT_DRY) THREADS=$(CHECK_THREADS) \
	  MACROS="$(ebu_partition_MACROS)" CHECK_DB=build/ebu_partition/3_place.odb FLAT_EXPORT=$(FLAT_DRY) \
	  openroad -no_init -exit tests/flat_timing.tcl)
	$(call check_run,flat-timing-export-ebu_top,LEVEL=ebu_top BUILD_DIR=$(FLAT_DRY) THREADS=$(CHECK_THREADS) \
	  MACROS="$(ebu_top_MACROS)" CHECK_DB=build/ebu_top/3_place.odb FLAT_EXPORT=$(FLAT_DRY) \
	  openroad -no_init -exit tests/flat_timing.tcl)
	$(call check_run,flat-timing-dry-run-slow,FLAT_DRY_RUN=1 FLAT_CORNER=slow \
	  FLAT_TOP_NETLIST=$(FLAT_DRY)/ebu_top.v FLAT_TOP_SPEF=$(FLAT_DRY)/ebu_top.spef \
	  FLAT_PARTITION_NETLIST=$(FLAT_DRY)/ebu_partition.v FLAT_PARTITION_SPEF=$(FLAT_DRY)/ebu_partition.spef \
	  sta -no_init -threads $(CHECK_THREADS) -exit tests/flat_timing.tcl)
	$(call check_run,flat-timing-dry-run-fast,FLAT_DRY_RUN=1 FLAT_CORNER=fast \
	  FLAT_TOP_NETLIST=$(FLAT_DRY)/ebu_top.v FLAT_TOP_SPEF=$(FLAT_DRY)/ebu_top.spef \
	  FLAT_PARTITION_NETLIST=$(FLAT_DRY)/ebu_partition.v FLAT_PARTITION_SPEF=$(FLAT_DRY)/ebu_partition.spef \
	  sta -no_init -threads $(CHECK_THREADS) -exit tests/flat_timing.tcl)

# The top's static drop with each partition's power drawn evenly at its supply landings
# (tests/ir_spread.tcl), a second reading beside sign-off's ir check at the top (signoff/pending). It reads the
# instance powers and the partition's power of the last whole sign-off run of each level.
IR_POWER_TSV ?= build/signoff/ebu_top/power/instances.tsv
IR_PARTITION_REPORT ?= build/signoff/ebu_partition/report.json
ir_partition_mw = $$(python3 -c 'import json,sys; print(json.load(open(sys.argv[1]))["figures"]["power_mw"])' $(IR_PARTITION_REPORT))

.PHONY: check-ir-ebu_top
check-ir-ebu_top:
	$(if $(or $(CHECK_DB),$(call check_routed,ebu_top)),,$(call check_missing,ir,routed,ebu_top))
	$(call check_run,check-ir-ebu_top,CHECK_DB=$(or $(CHECK_DB),$(call check_routed,ebu_top)) \
	  POWER_TSV=$(IR_POWER_TSV) PARTITION_MW=$(ir_partition_mw) SOURCES_TOML=signoff/ebu_top.power.toml \
	  LIMITS_TOML=signoff/ebu_top.limits.toml \
	  CHECK_OUT=$(CHECK_DIR)/ir_spread openroad -no_init -threads $(CHECK_THREADS) -exit tests/ir_spread.tcl)

# The partition's timing model against the routed partition at its input pins, setup at the slow
# corner and hold at the fast one, held to the margins of the top's constraints
MARGIN_DIR := $(CHECK_DIR)/model_margin
.PHONY: check-model-margin
check-model-margin: build/ebu_partition/ebu_partition.lef
	$(call check_run,check-model-margin-flat-slow,LEVEL=ebu_partition BUILD_DIR=build/ebu_partition THREADS=$(CHECK_THREADS) \
	  MACROS="$(ebu_partition_MACROS)" MARGIN_PHASE=flat MARGIN_CORNER=slow MARGIN_DIR=$(MARGIN_DIR) \
	  openroad -no_init -exit tests/model_margin.tcl)
	$(call check_run,check-model-margin-flat-fast,LEVEL=ebu_partition BUILD_DIR=build/ebu_partition THREADS=$(CHECK_THREADS) \
	  MACROS="$(ebu_partition_MACROS)" MARGIN_PHASE=flat MARGIN_CORNER=fast MARGIN_DIR=$(MARGIN_DIR) \
	  openroad -no_init -exit tests/model_margin.tcl)
	$(call check_run,check-model-margin-slow,MARGIN_PHASE=model MARGIN_CORNER=slow MARGIN_DIR=$(MARGIN_DIR) \
	  MODEL_LIB=build/ebu_partition/ebu_partition_slow.lib sta -no_init -exit tests/model_margin.tcl)
	$(call check_run,check-model-margin-fast,MARGIN_PHASE=model MARGIN_CORNER=fast MARGIN_DIR=$(MARGIN_DIR) \
	  MODEL_LIB=build/ebu_partition/ebu_partition_fast.lib sta -no_init -exit tests/model_margin.tcl)

# the top's constraints in each mode: uncertainty at the partitions' clock pins in func, the lockup
# latch's path into the hclk flops in shift
.PHONY: check-sdc-ebu_top
check-sdc-ebu_top:
	$(if $(or $(CHECK_DB),$(call check_latest,ebu_top)),,$(call check_missing,sdc,placed,ebu_top))
	$(call check_run,check-sdc-ebu_top-func,LEVEL=ebu_top BUILD_DIR=build/ebu_top THREADS=$(CHECK_THREADS) MACROS="$(ebu_top_MACROS)" \
	  CHECK_MODE=func CHECK_DB=$(or $(CHECK_DB),$(call check_latest,ebu_top)) openroad -no_init -exit tests/sdc_cases.tcl)
	$(call check_run,check-sdc-ebu_top-shift,LEVEL=ebu_top BUILD_DIR=build/ebu_top THREADS=$(CHECK_THREADS) MACROS="$(ebu_top_MACROS)" \
	  CHECK_MODE=shift CHECK_DB=$(or $(CHECK_DB),$(call check_latest,ebu_top)) openroad -no_init -exit tests/sdc_cases.tcl)

# one mode and corner of check-clock-slew-LEVEL; the SPEF defaults to the final stage's extraction
CLOCK_SLEW_SPEF ?= build/$(LEVEL)/6_final.spef
.PHONY: check-clock-slew-one
check-clock-slew-one:
	$(call check_run,check-clock-slew-$(LEVEL)-$(CHECK_MODE)-$(CHECK_CORNER),LEVEL=$(LEVEL) BUILD_DIR=build/$(LEVEL) \
	  THREADS=$(CHECK_THREADS) MACROS="$($(LEVEL)_MACROS)" CHECK_DB=$(CHECK_DB) CHECK_SPEF=$(CLOCK_SLEW_SPEF) \
	  CHECK_MODE=$(CHECK_MODE) CHECK_CORNER=$(CHECK_CORNER) openroad -no_init -exit tests/clock_slew.tcl)

# The spacing check on a layout with known gaps: it must fail with exactly these counts.
SPACE_CASES := $(CHECK_DIR)/space_cases
SPACE_EXPECTED := "FAIL M1 under 18 nm: 2 gaps among 6 shapes" "pass M2 " "FAIL M3 under 18 nm: 1 gaps among 2 shapes" "pass M4 " \
  "FAIL M5 under 24 nm: 1 gaps among 2 shapes" "pass M6 " "pass M7 " "pass M8 " "pass M9 under 40 nm: 0 gaps among 2 shapes"
.PHONY: check-space-cases
check-space-cases:
	@mkdir -p $(SPACE_CASES)
	@echo "checks: check-space-cases"
	@klayout -b -r tests/cases/space_cases.py -rd output=$(SPACE_CASES)/space_cases.gds > $(SPACE_CASES)/cases.log 2>&1 \
	  || { cat $(SPACE_CASES)/cases.log; echo "check_space_cases: FAIL no case layout"; exit 1; }
	@klayout -b -r tests/metal_space.drc -rd input=$(SPACE_CASES)/space_cases.gds -rd report=$(SPACE_CASES)/metal_space.lyrdb \
	  > $(SPACE_CASES)/check.log 2>&1; status=$$?; \
	  grep "^check_space" $(SPACE_CASES)/check.log; \
	  if [ $$status -eq 0 ]; then echo "check_space_cases: FAIL the check passed a layout with gaps"; exit 1; fi; \
	  for line in $(SPACE_EXPECTED); do \
	    grep -q "^check_space: $$line" $(SPACE_CASES)/check.log || { echo "check_space_cases: FAIL no line '$$line'"; exit 1; }; \
	  done; \
	  echo "check_space_cases: pass, the gaps found as placed"

# the miss queue's release pick equals the shared action pick whenever a release or retirement acts
.PHONY: check-release-pick
check-release-pick:
	$(call check_run,check-release-pick,CHECK_OUT=$(CHECK_DIR)/release_pick tests/formal/release_pick.sh)

CHECK_TARGETS := $(foreach level,$(FLOW_LEVELS),scan-sim-$(level) check-vt-$(level) check-trunk-$(level) check-space-$(level) \
  check-clock-slew-$(level)) check-ir-ebu_top reset-sim \
  flat-timing check-release-pick check-model-margin check-sdc-ebu_top check-space-cases

# every check runs, and the aggregate fails if any did
checks:
	@failed=""; \
	for target in $(CHECK_TARGETS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks: failed:$$failed"; exit 1; fi; \
	echo "checks: all passed"
