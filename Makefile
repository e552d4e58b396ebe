# Elbaite-MDD build and checks

SIGNOFF ?= signoff
CI_BUILD ?= build/ci
DECODER_BUILD ?= build/mdd_decoder
PLACED_DEF = $(DECODER_BUILD)/pnr/results/asap7/mdd_decoder/base/3_place.def

.PHONY: all test function design-decoder flow-decoder early-decoder early-cluster test-vt-mix \
  model model-broken picture clean signoff layouts partition-layout cluster-layout own-checks \
  own-checks-rev_b reset-data-check test-reset-data-check

all: test

include Makefile.flow
include tools/checks.mk
include scripts/scan.mk
include scripts/flat.mk
ifeq ($(filter eco/eco.mk,$(MAKEFILE_LIST)),)
include eco/eco.mk
endif
include flow/handoff/handoff.mk

# What CI runs on every landing
test: function design-decoder reset-check test-reset-check reset-data-check test-reset-data-check \
  replay-contention test-oldest-first-check test-rotation-check test-single-read-check \
  reset-skew test-reset-skew test-reset-skew-holdoff flush-grant test-flush-grant-check ring-broadcast bench-rev_b \
  monitor-runs monitor-runs-rev_b test-age-round-check test-replay-count-check \
  test-check-placement test-vt-mix test-handoff-scripts test-eco-count \
  flow-decoder scan-shift-placed-mdd_decoder equivalence-mdd_decoder early-decoder early-cluster

# Lock, design files, the bench, its coverage and its mutants, at the
# cluster level, where the bench stands. The partition is tested there as
# u_feed0 to u_feed7.
function:
	$(SIGNOFF) run signoff/mdd_cluster.toml --only lock,design,bench,coverage,mutants \
	  --out $(CI_BUILD)/function-mdd_cluster

design-decoder:
	$(SIGNOFF) run signoff/mdd_decoder.toml --only lock,design --out $(CI_BUILD)/design-mdd_decoder

# Partition through placement, with the placed-design and floorplan checks
flow-decoder:
	$(MAKE) synth-mdd_decoder place-mdd_decoder DECODER_BUILD=$(DECODER_BUILD)
	$(MAKE) check-placed-mdd_decoder check-placement-mdd_decoder DECODER_BUILD=$(DECODER_BUILD)
	python3 scripts/vt_mix.py $(PLACED_DEF)

# Conflicts and drain with the crossbar monitor on rev_b, where the
# oldest-first check sees requests of both rounds
.PHONY: monitor-runs-rev_b

monitor-runs-rev_b: rtl-rev_b
	$(MAKE) monitor-runs $(REV_B_BENCH_VARS)

# The Vt check must fail on a placement with too much SLVT
test-vt-mix:
	! python3 scripts/vt_mix.py tests/cases/vt_mix/too_many_slvt.def

# Registers whose next state is computed from a reset synchronizer's output,
# at both levels. The partition is a black box at the cluster level.
RESET_DATA_BUILD ?= build/reset_data
RESET_DATA_CHECK = python3 scripts/reset_data_check.py --lib $(sort $(wildcard tb/macros/*.v))

reset-data-check:
	@status=0; \
	$(RESET_DATA_CHECK) --design designs/mdd_decoder.json --out $(RESET_DATA_BUILD)/mdd_decoder || status=1; \
	$(RESET_DATA_CHECK) --design designs/mdd_cluster.json --blackbox mdd_decoder \
	  --out $(RESET_DATA_BUILD)/mdd_cluster || status=1; \
	exit $$status

# The check must fail on a drop event and on a clock gate's enable computed
# from the synchronizer output, and on a synchronizer with no register
# behind it, and pass registers that reset, hold or copy the output
RESET_DATA_CASES := tests/cases/reset_data
reset-data-case = $(RESET_DATA_CHECK) --top $(1) --files rtl/mdd_reset_sync.sv $(RESET_DATA_CASES)/$(1).sv \
  --out $(RESET_DATA_BUILD)/cases > $(RESET_DATA_BUILD)/cases/$(1).txt; \
  echo $$? > $(RESET_DATA_BUILD)/cases/$(1).status; cat $(RESET_DATA_BUILD)/cases/$(1).txt

test-reset-data-check:
	mkdir -p $(RESET_DATA_BUILD)/cases
	$(call reset-data-case,event_from_reset)
	grep -qx 1 $(RESET_DATA_BUILD)/cases/event_from_reset.status
	grep -q '^FAIL event_from_reset.drops: 4 bits' $(RESET_DATA_BUILD)/cases/event_from_reset.txt
	grep -q '^FAIL event_from_reset.held: 8 bits' $(RESET_DATA_BUILD)/cases/event_from_reset.txt
	$(call reset-data-case,unused_reset)
	grep -qx 1 $(RESET_DATA_BUILD)/cases/unused_reset.status
	grep -q '^FAIL unused_reset.u_reset: no register' $(RESET_DATA_BUILD)/cases/unused_reset.txt
	$(call reset-data-case,reset_only)
	grep -qx 0 $(RESET_DATA_BUILD)/cases/reset_only.status
	grep -q '^reset_only.u_reset: 18 register bits in 4 registers checked' $(RESET_DATA_BUILD)/cases/reset_only.txt

# Constraints, exceptions and taps before routing, on every level
early-decoder: flow-decoder
	$(SIGNOFF) run signoff/mdd_decoder.toml --early $(PLACED_DEF) --out $(CI_BUILD)/early-mdd_decoder

early-cluster: flow-decoder
	$(MAKE) views-mdd_cluster synth-mdd_cluster PARTITION_ODB=$(DECODER_RESULTS)/3_place.odb PARTITION_ROUTED=0
	$(SIGNOFF) run signoff/mdd_cluster.toml --early build/mdd_cluster/synth/mdd_cluster.v \
	  --out $(CI_BUILD)/early-mdd_cluster

# ---------------------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------------------

# Both levels of both steppings from a clean checkout to GDS, then the
# sign-off of each and the project's own checks on the signed-off layouts.
# rev_b is the ECO on rev_a's routed partition and the frozen top with its
# views. The partitions' sign-offs run side by side on the cores that the
# cluster's layouts leave, and the cluster's one after the other, since each
# takes most of the machine's memory. A failing step does not stop the later
# ones, but fails the target.
SIGNOFF_JOBS ?= 14
PARTITION_SIGNOFF_JOBS ?= 5
SIGNOFF_FLAGS ?=
SIGNOFF_LOGS := build/signoff-logs

signoff:
	mkdir -p $(SIGNOFF_LOGS)
	$(MAKE) partition-layout
	$(MAKE) synth-rev_b eco-mdd_decoder
	@status=0; \
	$(SIGNOFF) run signoff/mdd_decoder.toml -j $(PARTITION_SIGNOFF_JOBS) $(SIGNOFF_FLAGS) \
	  > $(SIGNOFF_LOGS)/mdd_decoder.log 2>&1 & partition=$$!; \
	$(SIGNOFF) run signoff/mdd_decoder_rev_b.toml -j $(PARTITION_SIGNOFF_JOBS) $(SIGNOFF_FLAGS) \
	  > $(SIGNOFF_LOGS)/mdd_decoder_rev_b.log 2>&1 & partition_rev_b=$$!; \
	$(MAKE) cluster-layout cluster-rev_b || status=1; \
	wait $$partition || status=1; \
	wait $$partition_rev_b || status=1; \
	tail -n 3 $(SIGNOFF_LOGS)/mdd_decoder.log $(SIGNOFF_LOGS)/mdd_decoder_rev_b.log; \
	$(SIGNOFF) run signoff/mdd_cluster.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(SIGNOFF) run signoff/mdd_cluster_rev_b.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k own-checks || status=1; \
	$(MAKE) -k own-checks-rev_b || status=1; \
	exit $$status

layouts: partition-layout
	$(MAKE) cluster-layout

partition-layout:
	$(MAKE) synth-mdd_decoder place-mdd_decoder route-mdd_decoder finish-mdd_decoder
	$(MAKE) check-placed-mdd_decoder check-placement-mdd_decoder
	$(MAKE) views-mdd_cluster

cluster-layout:
	$(MAKE) synth-mdd_cluster place-mdd_cluster route-mdd_cluster eco-mdd_cluster finish-mdd_cluster
	$(MAKE) signoff-parasitics-mdd_cluster eco-signoff-mdd_cluster finish-mdd_cluster

# What the sign-off does not measure
own-checks: scan-shift-mdd_decoder scan-shift-mdd_cluster reset-check flat-timing clock-flat reset-spread \
  flat-ir utilization vt-mix

VT_MIX_DEFS ?= build/mdd_decoder/final/mdd_decoder.def build/mdd_cluster/final/mdd_cluster.def

vt-mix:
	for def in $(VT_MIX_DEFS); do python3 scripts/vt_mix.py $$def || exit 1; done

# The same checks on rev_b: its sign-off runs, its partition's netlist and
# chains, its RTL for the reset check. The top's chains are rev_a's.
own-checks-rev_b: rtl-rev_b
	$(MAKE) -k own-checks FLAT_TOP_RUN=mdd_cluster_rev_b FLAT_PARTITION_RUN=mdd_decoder_rev_b \
	  FLAT_BUILD=build/flat_rev_b SCAN_BUILD=build/scan_rev_b RESET_CHECK_BUILD=build/reset_check_rev_b \
	  SCAN_DECODER_NETLIST=$(SCAN_REV_B_NETLIST) SCAN_DECODER_STITCH_REPORT=$(SCAN_REV_B_STITCH_REPORT) \
	  SCAN_CLUSTER_NETLIST=build/mdd_cluster_rev_b/final/mdd_cluster.v \
	  RESET_CHECK_RTL="$(REV_B_BUILD)/rtl/mdd_pkg.sv $(filter-out $(REV_B_BUILD)/rtl/mdd_pkg.sv,$(sort $(wildcard $(REV_B_BUILD)/rtl/mdd_*.sv)))" \
	  VT_MIX_DEFS="build/mdd_decoder_rev_b/final/mdd_decoder.def build/mdd_cluster_rev_b/final/mdd_cluster.def"

model:
	$(MAKE) -C model BUILD=$(abspath build/model)

# Deliberately wrong copies of the models, each of which must fail
model-broken:
	$(MAKE) -C model broken BUILD=$(abspath build/model)

# Layout picture of the routed partition for the documents (needs ImageMagick)
ASAP7_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
picture:
	QT_QPA_PLATFORM=offscreen PICTURE_WIDTH=1000 PICTURE_DEF=$(abspath $(DECODER_BUILD)/final/mdd_decoder.def) \
	PICTURE_PNG=$(abspath build/mdd_decoder_routed_full.png) \
	PICTURE_LEFS="$(ASAP7_LEF_DIR)/asap7_tech_1x_201209.lef $(ASAP7_LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
	  $(ASAP7_LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef $(ASAP7_LEF_DIR)/fakeram_256x64.lef \
	  $(ASAP7_LEF_DIR)/fakeram7_256x32.lef $(ASAP7_LEF_DIR)/fakeregfile_128x64.lef" \
	  openroad -no_splash -gui scripts/layout_picture.tcl > build/picture.log 2>&1
	convert build/mdd_decoder_routed_full.png -resize 300x -colors 64 doc/images/mdd_decoder_routed.png

clean:
	rm -rf build/*
