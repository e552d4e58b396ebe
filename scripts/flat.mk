# Flat timing, flat clock figures and utilization of the cluster

ifeq ($(origin pnr-script),undefined)
include tools/tools.mk
endif

FLAT_BUILD ?= build/flat
FLAT_CORNERS ?= SS FF TT
FLAT_MODES ?= func shift
SIGNOFF_OUT ?= build/signoff
# The sign-off runs read, by configuration name (rev_b: mdd_cluster_rev_b and
# mdd_decoder_rev_b)
FLAT_TOP_RUN ?= mdd_cluster
FLAT_PARTITION_RUN ?= mdd_decoder
FLAT_SDC_DIR ?= constraints

# Liberty of one corner a session: the platform's cells and the SRAM views
FLAT_LIBS_SS = $(SYNTH_LIBS)
FLAT_LIBS_FF = $(subst _SS_,_FF_,$(SYNTH_LIBS))
FLAT_LIBS_TT = $(subst _SS_,_TT_,$(SYNTH_LIBS))

# Inputs
# By default the layouts, netlists and parasitics of the two sign-off runs.
# FLAT_SOURCE=dev takes them from flat-dev-inputs instead, which writes
# them from a routed partition and a top after its clock tree. The top's
# wires are then estimated, not extracted.
FLAT_DEV ?= build/flat/dev
FLAT_DEV_PARTITION_ODB ?= build/mdd_decoder/pnr/results/asap7/mdd_decoder/base/5_route.odb
FLAT_DEV_TOP_ODB ?= build/mdd_cluster/pnr/results/asap7/mdd_cluster/base/4_cts.odb

ifeq ($(FLAT_SOURCE),dev)
FLAT_TOP_NETLIST ?= $(FLAT_DEV)/mdd_cluster.v
FLAT_PARTITION_NETLIST ?= $(FLAT_DEV)/mdd_decoder.v
FLAT_TOP_SPEF ?= $(FLAT_DEV)/mdd_cluster.spef
FLAT_PARTITION_SPEF ?= $(FLAT_DEV)/mdd_decoder.spef
FLAT_TOP_DEF ?= $(FLAT_DEV)/mdd_cluster.def
FLAT_PARTITION_DEF ?= $(FLAT_DEV)/mdd_decoder.def
FLAT_TOP_WIRES ?= estimated
else
FLAT_TOP_NETLIST ?= $(SIGNOFF_OUT)/$(FLAT_TOP_RUN)/layout/final.v
FLAT_PARTITION_NETLIST ?= $(SIGNOFF_OUT)/$(FLAT_PARTITION_RUN)/layout/final.v
FLAT_TOP_SPEF ?= $(SIGNOFF_OUT)/$(FLAT_TOP_RUN)/parasitics/$(CORNER).spef
FLAT_PARTITION_SPEF ?= $(SIGNOFF_OUT)/$(FLAT_PARTITION_RUN)/parasitics/$(CORNER).spef
FLAT_TOP_DEF ?= $(SIGNOFF_OUT)/$(FLAT_TOP_RUN)/layout/final.def
FLAT_PARTITION_DEF ?= $(SIGNOFF_OUT)/$(FLAT_PARTITION_RUN)/layout/final.def
FLAT_TOP_WIRES ?= extracted
endif

# Limits, for the failing cases only
FLAT_SETUP_LIMIT ?= 0
FLAT_HOLD_LIMIT ?= 0
CLOCK_INSERTION_LIMIT ?=
CLOCK_SKEW_LIMIT ?=
CLOCK_TOP_SHARE ?=
CLOCK_INNER_SHARE ?=
UTILIZATION_RANGE ?=

.PHONY: flat-dev-inputs flat-timing clock-flat utilization test-flat-checks

flat-dev-inputs:
	mkdir -p $(FLAT_DEV)
	FLAT_PREPARE_ODB=$(abspath $(FLAT_DEV_PARTITION_ODB)) FLAT_PREPARE_OUT=$(abspath $(FLAT_DEV))/mdd_decoder \
	FLAT_PREPARE_WIRES=extracted PLATFORM_DIR=$(ASAP7_DIR) \
	  $(call pnr-script,scripts/flat_timing.tcl,$(FLAT_DEV)/mdd_decoder.log)
	FLAT_PREPARE_ODB=$(abspath $(FLAT_DEV_TOP_ODB)) FLAT_PREPARE_OUT=$(abspath $(FLAT_DEV))/mdd_cluster \
	FLAT_PREPARE_WIRES=estimated PLATFORM_DIR=$(ASAP7_DIR) FLAT_LIBS="$(FLAT_LIBS_SS)" \
	  $(call pnr-script,scripts/flat_timing.tcl,$(FLAT_DEV)/mdd_cluster.log)

# One session for each corner and mode. CORNER names the sign-off run's
# parasitics, which has a file for each corner.
flat-env = FLAT_CORNER=$(1) FLAT_MODE=$(2) FLAT_LIBS="$(FLAT_LIBS_$(1))" \
  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) \
  FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_PARTITION_SPEF=$(FLAT_PARTITION_SPEF) FLAT_TOP_WIRES=$(FLAT_TOP_WIRES) \
  FLAT_SDC=$(FLAT_SDC_DIR)/mdd_cluster.$(2).sdc FLAT_PARTITION_SDC=$(FLAT_SDC_DIR)/mdd_decoder.$(2).sdc \
  FLAT_THREADS=$(TOOL_THREADS)

FLAT_TIMING_TARGETS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),flat-timing-$(mode)-$(corner)))

flat-timing: $(FLAT_TIMING_TARGETS)

$(FLAT_TIMING_TARGETS): flat-timing-%:
	mkdir -p $(FLAT_BUILD)
	@mode=$(word 1,$(subst -, ,$*)); corner=$(word 2,$(subst -, ,$*)); \
	$(MAKE) --no-print-directory -f scripts/flat.mk flat-timing-run MODE=$$mode CORNER=$$corner

.PHONY: flat-timing-run clock-flat-run
flat-timing-run:
	@$(call flat-env,$(CORNER),$(MODE)) FLAT_REPORT_DIR=$(abspath $(FLAT_BUILD))/timing_$(MODE)_$(CORNER) \
	FLAT_SETUP_LIMIT=$(FLAT_SETUP_LIMIT) FLAT_HOLD_LIMIT=$(FLAT_HOLD_LIMIT) \
	  $(call pnr-script,scripts/flat_timing.tcl,$(FLAT_BUILD)/flat_timing_$(MODE)_$(CORNER).log); \
	  status=$$?; log=$(FLAT_BUILD)/flat_timing_$(MODE)_$(CORNER).log; \
	  grep -E '^(Error|\[ERROR)' $$log; sed -n '/^Paths across a partition edge/,/^$$/p' $$log; \
	  grep -E '^(FAIL|Setup WNS|Hold WNS|Register-to-register|Run time)' $$log; \
	  verdict=$$(grep '^flat timing ' $$log); echo "$${verdict:-flat timing $(MODE) $(CORNER): FAIL no verdict}"; \
	  [ $$status -eq 0 ] && echo "$$verdict" | grep -q ': PASS '

# Clock figures: the whole tree from the cluster pins, split at the
# partition pins, then the partition alone from its own pins
CLOCK_FLAT_TARGETS := $(foreach level,cluster partition,$(foreach corner,$(FLAT_CORNERS),clock-flat-$(level)-$(corner)))

clock-flat: $(CLOCK_FLAT_TARGETS)

$(CLOCK_FLAT_TARGETS): clock-flat-%:
	mkdir -p $(FLAT_BUILD)
	@level=$(word 1,$(subst -, ,$*)); corner=$(word 2,$(subst -, ,$*)); \
	$(MAKE) --no-print-directory -f scripts/flat.mk clock-flat-run LEVEL=$$level CORNER=$$corner

clock-flat-run:
	@$(call flat-env,$(CORNER),func) FLAT_LEVEL=$(LEVEL) FLAT_REPORT_DIR=$(abspath $(FLAT_BUILD))/clock_$(LEVEL)_$(CORNER) \
	CLOCK_INSERTION_LIMIT=$(CLOCK_INSERTION_LIMIT) CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) \
	CLOCK_TOP_SHARE=$(CLOCK_TOP_SHARE) CLOCK_INNER_SHARE=$(CLOCK_INNER_SHARE) \
	  $(call pnr-script,scripts/clock_flat.tcl,$(FLAT_BUILD)/clock_flat_$(LEVEL)_$(CORNER).log); \
	  status=$$?; log=$(FLAT_BUILD)/clock_flat_$(LEVEL)_$(CORNER).log; \
	  grep -E '^(Error|\[ERROR)' $$log; sed -n '/^Clock insertion and skew/,$$p' $$log | grep -v '^clock flat '; \
	  sed -n '1,/^Clock insertion and skew/p' $$log | grep '^FAIL'; \
	  verdict=$$(grep '^clock flat ' $$log); echo "$${verdict:-clock flat $(LEVEL) $(CORNER): FAIL no verdict}"; \
	  [ $$status -eq 0 ] && echo "$$verdict" | grep -q ': PASS '

# Utilization of each level against its placement rules
utilization:
	@status=0; \
	python3 scripts/utilization.py --name mdd_decoder --rules flow/mdd_decoder/placement_rules.json \
	  --def $(FLAT_PARTITION_DEF) $(if $(UTILIZATION_RANGE),--range $(UTILIZATION_RANGE)) || status=1; \
	python3 scripts/utilization.py --name mdd_cluster --rules flow/mdd_cluster/placement_rules.json \
	  --def $(FLAT_TOP_DEF) $(if $(UTILIZATION_RANGE),--range $(UTILIZATION_RANGE)) || status=1; \
	exit $$status

# Static IR drop of the whole cluster, partitions flattened in, against the
# specification's limit for the sum of both levels. The power tables are the
# sign-off runs' (typical corner, 0.7 V).
FLAT_IR_LIMIT ?= 2.5
FLAT_IR_VOLTS ?= 0.7
FLAT_TOP_POWER ?= $(SIGNOFF_OUT)/$(FLAT_TOP_RUN)/power/instances.tsv
FLAT_PARTITION_POWER ?= $(SIGNOFF_OUT)/$(FLAT_PARTITION_RUN)/power/instances.tsv
FLAT_IR_CONFIG ?= signoff/$(FLAT_TOP_RUN).toml
FLAT_IR_LEFS = $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(ASAP7_DIR)/lef/fakeram_256x64.lef $(ASAP7_DIR)/lef/fakeram7_256x32.lef \
  $(ASAP7_DIR)/lef/fakeregfile_128x64.lef

.PHONY: flat-ir flat-ir-inputs
flat-ir: flat-ir-VDD flat-ir-VSS

flat-ir-inputs:
	mkdir -p $(FLAT_BUILD)/ir
	python3 scripts/flat_ir.py --top-def $(FLAT_TOP_DEF) --partition-def $(FLAT_PARTITION_DEF) \
	  --top-power $(FLAT_TOP_POWER) --partition-power $(FLAT_PARTITION_POWER) \
	  --partition-limits signoff/mdd_decoder.limits.toml --top-config $(FLAT_IR_CONFIG) \
	  --setrc $(ASAP7_DIR)/setRC.tcl --tech-lef $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
	  --out $(FLAT_BUILD)/ir

flat-ir-VDD flat-ir-VSS: flat-ir-%: flat-ir-inputs
	@FLAT_IR_NET=$* FLAT_IR_LIMIT=$(FLAT_IR_LIMIT) FLAT_IR_VOLTS=$(FLAT_IR_VOLTS) \
	FLAT_IR_INPUTS=$(abspath $(FLAT_BUILD))/ir FLAT_IR_REPORT_DIR=$(abspath $(FLAT_BUILD))/ir \
	FLAT_IR_LEFS="$(FLAT_IR_LEFS)" \
	  $(call pnr-script,scripts/flat_ir.tcl,$(FLAT_BUILD)/flat_ir_$*.log); \
	  status=$$?; log=$(FLAT_BUILD)/flat_ir_$*.log; \
	  grep -E '^(Error|\[ERROR|FAIL|loads|worst|Worstcase|Percentage)' $$log; \
	  verdict=$$(grep '^flat IR ' $$log); echo "$${verdict:-flat IR $*: FAIL no verdict}"; \
	  [ $$status -eq 0 ] && echo "$$verdict" | grep -q ': PASS '

# Release spread of the core reset synchronizers, judged against the
# cluster's credit hold-off, which the script reads from the RTL.
# RESET_SPREAD_EDGES overrides the covered spread, for the failing case only.
RESET_SPREAD_RTL ?= rtl/mdd_cluster.sv
RESET_SPREAD_EDGES ?=
RESET_SPREAD_TARGETS := $(foreach corner,$(FLAT_CORNERS),reset-spread-$(corner))

.PHONY: reset-spread reset-spread-run
reset-spread: $(RESET_SPREAD_TARGETS)

$(RESET_SPREAD_TARGETS): reset-spread-%:
	mkdir -p $(FLAT_BUILD)
	@$(MAKE) --no-print-directory -f scripts/flat.mk reset-spread-run CORNER=$*

reset-spread-run:
	@$(call flat-env,$(CORNER),func) FLAT_REPORT_DIR=$(abspath $(FLAT_BUILD))/reset_spread_$(CORNER) \
	RESET_SPREAD_RTL=$(abspath $(RESET_SPREAD_RTL)) RESET_SPREAD_EDGES=$(RESET_SPREAD_EDGES) \
	  $(call pnr-script,scripts/reset_spread.tcl,$(FLAT_BUILD)/reset_spread_$(CORNER).log); \
	  status=$$?; log=$(FLAT_BUILD)/reset_spread_$(CORNER).log; \
	  grep -E '^(Error|\[ERROR)' $$log; sed -n '1,/^Core reset release/p' $$log | grep -E '^(FAIL|clk_core period)'; \
	  sed -n '/^Core reset release/,$$p' $$log | grep -v '^reset spread '; \
	  verdict=$$(grep '^reset spread ' $$log); echo "$${verdict:-reset spread $(CORNER): FAIL no verdict}"; \
	  [ $$status -eq 0 ] && echo "$$verdict" | grep -q ': PASS '

# The value of a variable, for the failing cases
flat-print-%:
	@echo $($*)

# Each check must fail on a bad input
test-flat-checks:
	bash scripts/test_flat_checks.sh $(FLAT_BUILD)/test
