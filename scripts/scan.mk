# Scan shift checks of the stitched netlists

SCAN_BUILD ?= build/scan
SCAN_DECODER_NETLIST ?= build/mdd_decoder/final/mdd_decoder.v
SCAN_CLUSTER_NETLIST ?= build/mdd_cluster/final/mdd_cluster.v

# The router's stitching reports, compared with the traced chains. An empty
# value skips the comparison, and the target says so.
SCAN_DECODER_STITCH_REPORT ?= build/mdd_decoder/pnr/reports/asap7/mdd_decoder/base/scan_chains.rpt
SCAN_CLUSTER_STITCH_REPORT ?= build/mdd_cluster/pnr/reports/asap7/mdd_cluster/base/scan_chains.rpt

SCAN_CELL_MODEL_DIR = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_KIT_MODELS = $(sort $(wildcard $(SCAN_CELL_MODEL_DIR)/asap7sc7p5t_*.v)) $(SCAN_CELL_MODEL_DIR)/empty.v
SCAN_MACRO_MODELS = $(sort $(wildcard tb/macros/*.v))
SCAN_BENCH := tb/scan/scan_shift_tb.sv

SCAN_DECODER_CLOCKS := $(foreach chain,0 1 2 3 4 5 6 7,clk_core) clk_mac clk_ring
SCAN_CLUSTER_CLOCKS := $(SCAN_DECODER_CLOCKS) clk_core clk_core clk_ring

# $(call scan-shift-check,FOLDER,TOP,NETLIST,PARTITION_NETLIST,CHAIN_CLOCKS,SPARES,STITCH_REPORT)
# Passes only if the chains trace cleanly and the bench ends with its PASS line.
scan-shift-check = rm -rf $(1) && mkdir -p $(1) && \
  python3 scripts/scan_shift.py --top $(2) --netlist $(3) $(if $(4),--block $(4)) \
    --kit-models $(SCAN_KIT_MODELS) --macro-models $(SCAN_MACRO_MODELS) \
    --chain-clocks $(5) $(if $(6),--spares '$(6)') $(if $(7),--stitch-report $(7)) \
    --out $(1) > $(1)/chains.log 2>&1 && \
  printf '%s\n' $(abspath $(1)/cells.v $(SCAN_MACRO_MODELS) $(4) $(3) $(1)/scan_shift_dut.sv $(SCAN_BENCH)) \
    > $(1)/files.f && \
  $(SCAN_SHIFT_SIMULATE) -f $(1)/files.f > $(1)/sim.log 2>&1 && \
  grep -q '^scan shift: PASS' $(1)/sim.log

# $(call scan-shift-target,NAME,FOLDER,TOP,NETLIST,PARTITION_NETLIST,CHAIN_CLOCKS,SPARES,STITCH_REPORT)
scan-shift-target = start=$$(date +%s); \
  if { $(call scan-shift-check,$(2),$(3),$(4),$(5),$(6),$(7),$(8)); }; then \
    grep -E '^(chain|Chains)' $(2)/sim.log; \
    $(if $(8),grep '^stitch report' $(2)/chains.log,echo "stitch report: not compared, none given"); \
    echo "$(1): PASS in $$(( $$(date +%s) - start )) s"; \
  else \
    cat $(2)/chains.log; \
    test -f $(2)/sim.log && grep -m 10 '^scan shift: chain' $(2)/sim.log; \
    test -f $(2)/sim.log && tail -n 20 $(2)/sim.log; \
    echo "$(1): FAIL after $$(( $$(date +%s) - start )) s, see $(2)"; \
    exit 1; \
  fi

.PHONY: scan-shift-mdd_decoder scan-shift-mdd_cluster test-scan-shift scan-netlist \
  scan-shift-placed-mdd_decoder

scan-shift-mdd_decoder:
	@$(call scan-shift-target,$@,$(SCAN_BUILD)/mdd_decoder,mdd_decoder,$(SCAN_DECODER_NETLIST),,$(SCAN_DECODER_CLOCKS),spare_*,$(SCAN_DECODER_STITCH_REPORT))

# The top's netlist holds the partition as a block, so the partition's
# netlist is linked in for every u_feed instance.
scan-shift-mdd_cluster:
	@$(call scan-shift-target,$@,$(SCAN_BUILD)/mdd_cluster,mdd_cluster,$(SCAN_CLUSTER_NETLIST),$(SCAN_DECODER_NETLIST),$(SCAN_CLUSTER_CLOCKS),,$(SCAN_CLUSTER_STITCH_REPORT))

# Bad inputs: chain 9 of the partition with two scan inputs swapped, and with
# a buffer on its path turned into an inverter
SCAN_TEST_COMMAND = SCAN_SHIFT_SIMULATE="$(SCAN_SHIFT_SIMULATE)" SCAN_KIT_MODELS="$(SCAN_KIT_MODELS)" \
  SCAN_MACRO_MODELS="$(SCAN_MACRO_MODELS)" SCAN_DECODER_CLOCKS="$(SCAN_DECODER_CLOCKS)" \
  SCAN_BENCH="$(SCAN_BENCH)" bash scripts/test_scan_shift.sh

test-scan-shift:
	$(SCAN_TEST_COMMAND) $(SCAN_DECODER_NETLIST) $(SCAN_BUILD)/test

# $(call scan-netlist-write,DATABASE,NETLIST)
scan-netlist-write = test -f $(1) && mkdir -p $(dir $(2)) && \
  NETLIST_DB=$(abspath $(1)) NETLIST_OUT=$(abspath $(2)) \
    $(call pnr-script,scripts/write_netlist.tcl,$(basename $(2)).log) && \
  test -s $(2)

# Netlist of a layout database, for a level that has no final netlist yet:
#   make scan-netlist SCAN_DB=.../3_place.odb SCAN_NETLIST_OUT=build/scan/in/mdd_decoder.v
scan-netlist:
	test -n "$(SCAN_DB)" && test -n "$(SCAN_NETLIST_OUT)"
	$(call scan-netlist-write,$(SCAN_DB),$(SCAN_NETLIST_OUT))

# Both partition checks on the placed partition, which the flow reaches
# before routing
SCAN_PLACED_DB ?= $(DECODER_BUILD)/pnr/results/asap7/mdd_decoder/base/3_place.odb
SCAN_PLACED_STITCH_REPORT ?= $(DECODER_BUILD)/pnr/reports/asap7/mdd_decoder/base/scan_chains.rpt
SCAN_PLACED_NETLIST := $(SCAN_BUILD)/placed/mdd_decoder.v

scan-shift-placed-mdd_decoder:
	$(call scan-netlist-write,$(SCAN_PLACED_DB),$(SCAN_PLACED_NETLIST))
	@$(call scan-shift-target,$@,$(SCAN_BUILD)/placed/check,mdd_decoder,$(SCAN_PLACED_NETLIST),,$(SCAN_DECODER_CLOCKS),spare_*,$(SCAN_PLACED_STITCH_REPORT))
	$(SCAN_TEST_COMMAND) $(SCAN_PLACED_NETLIST) $(SCAN_BUILD)/placed/test

# rev_b of the partition, after the ECO, against the chains that the ECO
# stage traced in its database
SCAN_REV_B_NETLIST ?= build/mdd_decoder_rev_b/final/mdd_decoder.v
SCAN_REV_B_STITCH_REPORT ?= build/mdd_decoder_rev_b/pnr/reports/asap7/mdd_decoder/base/scan_chains.rpt

.PHONY: scan-shift-mdd_decoder_rev_b
scan-shift-mdd_decoder_rev_b:
	@$(call scan-shift-target,$@,$(SCAN_BUILD)/mdd_decoder_rev_b,mdd_decoder,$(SCAN_REV_B_NETLIST),,$(SCAN_DECODER_CLOCKS),spare_*,$(SCAN_REV_B_STITCH_REPORT))
