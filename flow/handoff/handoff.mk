# Hand-off views of both levels and both steppings
#
# make handoff writes, under HANDOFF_DIR/STEPPING/LEVEL: GDS, LEF abstract,
# Liberty at SS, TT and FF, the Verilog netlist, SPEF of each corner, SDC of
# each mode, the pin order and the macro power figures. Each stepping's
# layouts and sign-off runs must exist (make signoff).

HANDOFF_DIR ?= build/handoff
HANDOFF_STEPPINGS ?= rev_a rev_b

# Where each stepping's layouts and sign-off runs stand
HANDOFF_SRC_rev_a_mdd_decoder := build/mdd_decoder
HANDOFF_SRC_rev_a_mdd_cluster := build/mdd_cluster
HANDOFF_SRC_rev_b_mdd_decoder := build/mdd_decoder_rev_b
HANDOFF_SRC_rev_b_mdd_cluster := build/mdd_cluster_rev_b
HANDOFF_RUN_rev_a_mdd_decoder := build/signoff/mdd_decoder
HANDOFF_RUN_rev_a_mdd_cluster := build/signoff/mdd_cluster
HANDOFF_RUN_rev_b_mdd_decoder := build/signoff/mdd_decoder_rev_b
HANDOFF_RUN_rev_b_mdd_cluster := build/signoff/mdd_cluster_rev_b
HANDOFF_VIEWS_rev_a := build/mdd_cluster/views
HANDOFF_VIEWS_rev_b := build/mdd_cluster_rev_b/views

.PHONY: handoff $(foreach stepping,$(HANDOFF_STEPPINGS),handoff-$(stepping))

handoff: $(foreach stepping,$(HANDOFF_STEPPINGS),handoff-$(stepping))

# One stepping: the partition's views come from the cluster's build, where
# they were written for the top; the cluster's are written here.
handoff-%:
	@set -e; stepping=$*; \
	for level in mdd_decoder mdd_cluster; do \
	  out=$(HANDOFF_DIR)/$$stepping/$$level; mkdir -p $$out; \
	done
	$(MAKE) --no-print-directory handoff-copy STEPPING=$* LEVEL=mdd_decoder
	$(MAKE) --no-print-directory handoff-copy STEPPING=$* LEVEL=mdd_cluster
	$(MAKE) --no-print-directory handoff-partition-views STEPPING=$*
	$(MAKE) --no-print-directory handoff-cluster-views STEPPING=$*
	python3 scripts/macro_power.py --stepping $* \
	  --partition-def $(HANDOFF_SRC_$*_mdd_decoder)/final/mdd_decoder.def \
	  --cluster-def $(HANDOFF_SRC_$*_mdd_cluster)/final/mdd_cluster.def \
	  --partition-run $(HANDOFF_RUN_$*_mdd_decoder) --cluster-run $(HANDOFF_RUN_$*_mdd_cluster) \
	  --out $(HANDOFF_DIR)/$*/macro_power.csv
	@ls -R $(HANDOFF_DIR)/$*

# Layout, netlist, parasitics, constraints and pin order of one level
.PHONY: handoff-copy handoff-partition-views handoff-cluster-views
handoff-copy:
	@set -e; src=$(HANDOFF_SRC_$(STEPPING)_$(LEVEL)); run=$(HANDOFF_RUN_$(STEPPING)_$(LEVEL)); \
	out=$(HANDOFF_DIR)/$(STEPPING)/$(LEVEL); mkdir -p $$out; \
	for file in $$src/final/$(LEVEL).gds $$src/final/$(LEVEL).v $$src/final/$(LEVEL).def \
	  $$run/parasitics/SS.spef $$run/parasitics/TT.spef $$run/parasitics/FF.spef; do \
	  test -s $$file || { echo "handoff: $$file is missing"; exit 1; }; \
	done; \
	cp $$src/final/$(LEVEL).gds $$src/final/$(LEVEL).v $$out/; \
	for corner in SS TT FF; do cp $$run/parasitics/$$corner.spef $$out/$(LEVEL)_$$corner.spef; done; \
	for mode in func shift; do cp constraints/$(LEVEL).$$mode.sdc $$out/$(LEVEL).$$mode.sdc; done; \
	python3 scripts/pin_order.py $$src/final/$(LEVEL).def --out $$out/$(LEVEL)_pin_order.csv

handoff-partition-views:
	@set -e; views=$(HANDOFF_VIEWS_$(STEPPING)); out=$(HANDOFF_DIR)/$(STEPPING)/mdd_decoder; \
	for view in mdd_decoder.lef mdd_decoder_slow.lib mdd_decoder_typical.lib mdd_decoder_fast.lib; do \
	  test -s $$views/$$view || { echo "handoff: $$views/$$view is missing"; exit 1; }; \
	done; \
	cp $$views/mdd_decoder.lef $$out/; \
	cp $$views/mdd_decoder_slow.lib $$out/mdd_decoder_SS.lib; \
	cp $$views/mdd_decoder_typical.lib $$out/mdd_decoder_TT.lib; \
	cp $$views/mdd_decoder_fast.lib $$out/mdd_decoder_FF.lib

# The cluster's view SDC drops set_driving_cell, as the partition's does.
handoff-cluster-views:
	@set -e; out=$(abspath $(HANDOFF_DIR)/$(STEPPING)/mdd_cluster); \
	grep -v '^set_driving_cell' constraints/mdd_cluster.func.sdc > $$out/view.sdc; \
	views=$(HANDOFF_VIEWS_$(STEPPING)); run=$(HANDOFF_RUN_$(STEPPING)_mdd_cluster); \
	for corner in slow typical fast; do \
	  case $$corner in slow) libs="$(PARTITION_VIEW_LIBS_slow)";; typical) libs="$(PARTITION_VIEW_LIBS_typical)";; \
	    fast) libs="$(PARTITION_VIEW_LIBS_fast)";; esac; \
	  lef=$$([ $$corner = slow ] && echo 1 || echo 0); \
	  spef=$$(case $$corner in slow) echo SS;; typical) echo TT;; fast) echo FF;; esac); \
	  VIEW_ODB=$(abspath $(HANDOFF_SRC_$(STEPPING)_mdd_cluster))/final/mdd_cluster.odb VIEW_CORNER=$$corner VIEW_LEF=$$lef \
	  VIEW_DIR=$$out VIEW_LIBS="$$libs $(CURDIR)/$$views/mdd_decoder_$$corner.lib" VIEW_SDC=$$out/view.sdc \
	  VIEW_SPEF=$(CURDIR)/$$run/parasitics/$$spef.spef VIEW_THREADS=$(TOOL_THREADS) \
	    $(call pnr-script,flow/handoff/cluster_views.tcl,$$out/views_$$corner.log) || { tail -5 $$out/views_$$corner.log; exit 1; }; \
	  mv $$out/mdd_cluster_$$corner.lib $$out/mdd_cluster_$$spef.lib; \
	done; rm $$out/view.sdc

# The pin order and macro power scripts must fail on a bad input: a DEF that
# declares more pins than it holds, and a sign-off run with no power figures.
.PHONY: test-handoff-scripts
test-handoff-scripts:
	@mkdir -p build/ci/handoff
	@if python3 scripts/pin_order.py tests/cases/handoff/cut_pins.def --out build/ci/handoff/cut.csv \
	  > build/ci/handoff/cut.log 2>&1; then echo "test-handoff-scripts: FAIL, a cut PINS section passed"; exit 1; fi
	@grep -q "declares 3 pins and holds 2" build/ci/handoff/cut.log || { cat build/ci/handoff/cut.log; exit 1; }
	@if python3 scripts/macro_power.py --stepping test --partition-def tests/cases/handoff/cut_pins.def \
	  --cluster-def tests/cases/handoff/cut_pins.def --partition-run build/ci/handoff/none \
	  --cluster-run build/ci/handoff/none --out build/ci/handoff/power.csv > build/ci/handoff/power.log 2>&1; then \
	  echo "test-handoff-scripts: FAIL, macro power passed without a sign-off run"; exit 1; fi
	@grep -q "has no COMPONENTS section" build/ci/handoff/power.log || { cat build/ci/handoff/power.log; exit 1; }
	@echo "test-handoff-scripts: PASS, both scripts failed on their bad inputs"
