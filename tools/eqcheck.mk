# Equivalence of the placed decoder partition with its RTL, in eqcheck

ifeq ($(filter Makefile.flow,$(MAKEFILE_LIST)),)
include Makefile.flow
endif

EQCHECK ?= eqcheck
EQCHECK_BUILD ?= build/eqcheck/mdd_decoder
EQCHECK_THREADS ?= $(TOOL_THREADS)
EQCHECK_BUDGET_S ?= 2400

EQCHECK_PLACED_ODB = $(DECODER_RESULTS)/3_place.odb
EQCHECK_STAGES = $(DECODER_SYNTH)/stages

empty :=
space := $(empty) $(empty)
comma := ,
EQCHECK_LIBERTY = $(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(SYNTH_LIBS),'$(lib)')))

# $(call eqcheck-job,FOLDER): job file from the template
eqcheck-job = sed -e 's|@TOP@|mdd_decoder|g' -e "s|@LIBERTY_FILES@|$(EQCHECK_LIBERTY)|" \
  -e 's|@THREADS@|$(EQCHECK_THREADS)|' -e 's|@BUDGET_WALL_S@|$(EQCHECK_BUDGET_S)|' \
  tools/eqcheck_job.yaml.in > $(1)/job.yaml

# $(call eqcheck-run,FOLDER): the checker's exit code goes to FOLDER/exit.
# eqcheck refuses a path through a symbolic link, and build/ is one, so it
# runs in the resolved folder with its inputs in in/ below it.
eqcheck-run = cd "$$(cd $(1) && pwd -P)" && rm -rf out && mkdir out && \
  { $(EQCHECK) --config job.yaml > out/eqcheck.out 2>&1; echo $$? > exit; }

.PHONY: eqcheck-mdd_decoder eqcheck-inputs-mdd_decoder test-eqcheck-mdd_decoder

# Inputs
# The reference drops scan_out, which the RTL ties low and the stitched chains
# drive. The netlist copy has scan_out turned into a wire for the same reason.
eqcheck-inputs-mdd_decoder:
	test -f $(EQCHECK_PLACED_ODB) || { echo "eqcheck: no placed database $(EQCHECK_PLACED_ODB)"; exit 1; }
	test -f $(EQCHECK_STAGES)/hints.lec || { echo "eqcheck: no synthesis stages in $(EQCHECK_STAGES)"; exit 1; }
	rm -rf $(EQCHECK_BUILD)/in
	mkdir -p $(EQCHECK_BUILD)/in
	$(GATESYN) ref --top mdd_decoder $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) --remove-port scan_out \
	  -o $(EQCHECK_BUILD)/in/ref.v --findings $(EQCHECK_BUILD)/in/ref.findings $(DECODER_RTL) \
	  > $(EQCHECK_BUILD)/ref.log 2>&1
	test -s $(EQCHECK_BUILD)/in/ref.findings
	! grep -E '^(stop|z|undriven|latch|full_case|parallel_case) ' $(EQCHECK_BUILD)/in/ref.findings
	printf 'read_db %s\nwrite_verilog %s\n' $(abspath $(EQCHECK_PLACED_ODB)) \
	  $(abspath $(EQCHECK_BUILD))/placed.v > $(EQCHECK_BUILD)/write_netlist.tcl
	$(call pnr-script,$(EQCHECK_BUILD)/write_netlist.tcl,$(EQCHECK_BUILD)/write_netlist.log)
	python3 tools/strip_ports.py $(EQCHECK_BUILD)/placed.v $(EQCHECK_BUILD)/in/placed.v \
	  --top mdd_decoder --port scan_out
	cp -r $(EQCHECK_STAGES) $(EQCHECK_BUILD)/in/stages
	$(call eqcheck-job,$(EQCHECK_BUILD))

# Only exit 0 passes. Exit 2 (no answer within the budget) fails like a
# difference does.
eqcheck-mdd_decoder: eqcheck-inputs-mdd_decoder
	@start=$$(date +%s); \
	$(call eqcheck-run,$(EQCHECK_BUILD)); \
	cd $(CURDIR); \
	grep 'Verdict:' $(EQCHECK_BUILD)/out/eqcheck.out || tail -5 $(EQCHECK_BUILD)/out/eqcheck.out; \
	if [ "$$(cat $(EQCHECK_BUILD)/exit)" = 0 ] && grep -q 'Verdict: EQUIVALENT (exit 0)' $(EQCHECK_BUILD)/out/eqcheck.out; then \
	  echo "eqcheck-mdd_decoder: PASS in $$(( $$(date +%s) - start )) s"; \
	else \
	  echo "eqcheck-mdd_decoder: FAIL (exit $$(cat $(EQCHECK_BUILD)/exit)), see $(EQCHECK_BUILD)/out"; \
	  exit 1; \
	fi

# Bad input: the netlist copy with its first AND2x2 turned into an OR2x2. The
# checker has to find the difference (exit 1), not merely give no answer.
EQCHECK_MUTANT_BUILD = $(EQCHECK_BUILD)/mutant

test-eqcheck-mdd_decoder: eqcheck-inputs-mdd_decoder
	rm -rf $(EQCHECK_MUTANT_BUILD)
	mkdir -p $(EQCHECK_MUTANT_BUILD)/in
	cp -r $(EQCHECK_BUILD)/in/ref.v $(EQCHECK_BUILD)/in/ref.v.boxes $(EQCHECK_BUILD)/in/stages \
	  $(EQCHECK_MUTANT_BUILD)/in/
	sed '0,/^ AND2x2_ASAP7_75t_L \(_[0-9]*_\) /s//  OR2x2_ASAP7_75t_L \1 /' \
	  $(EQCHECK_BUILD)/in/placed.v > $(EQCHECK_MUTANT_BUILD)/in/placed.v
	diff $(EQCHECK_BUILD)/in/placed.v $(EQCHECK_MUTANT_BUILD)/in/placed.v | grep OR2x2
	$(call eqcheck-job,$(EQCHECK_MUTANT_BUILD))
	@$(call eqcheck-run,$(EQCHECK_MUTANT_BUILD)); \
	cd $(CURDIR); \
	grep 'Verdict:' $(EQCHECK_MUTANT_BUILD)/out/eqcheck.out || tail -5 $(EQCHECK_MUTANT_BUILD)/out/eqcheck.out; \
	if [ "$$(cat $(EQCHECK_MUTANT_BUILD)/exit)" = 1 ]; then \
	  echo "test-eqcheck-mdd_decoder: PASS, the patched gate was found"; \
	else \
	  echo "test-eqcheck-mdd_decoder: FAIL (exit $$(cat $(EQCHECK_MUTANT_BUILD)/exit))"; \
	  exit 1; \
	fi

# ---------------------------------------------------------------------------
# rev_b: the ECO's routed netlist against rev_b's RTL
# ---------------------------------------------------------------------------

ifeq ($(filter eco/eco.mk,$(MAKEFILE_LIST)),)
include eco/eco.mk
endif

EQCHECK_REV_B_BUILD ?= build/eqcheck/mdd_decoder_rev_b
EQCHECK_REV_B_NETLIST = $(REV_B_DECODER_RESULTS)/6_final.v
EQCHECK_REV_B_STAGES = $(REV_B_SYNTH)/stages
EQCHECK_REV_A_ROUTED = $(DECODER_RESULTS)/6_final.v
EQCHECK_REV_A_PLACED = $(EQCHECK_REV_B_BUILD)/rev_a_placed.v

.PHONY: eqcheck-inputs-mdd_decoder_rev_b eqcheck-mdd_decoder_rev_b test-eqcheck-mdd_decoder_rev_b

$(EQCHECK_REV_A_PLACED): $(EQCHECK_PLACED_ODB)
	mkdir -p $(EQCHECK_REV_B_BUILD)
	printf 'read_db %s\nwrite_verilog %s\n' $(abspath $<) $(abspath $@) > $(EQCHECK_REV_B_BUILD)/write_placed.tcl
	$(call pnr-script,$(EQCHECK_REV_B_BUILD)/write_placed.tcl,$(EQCHECK_REV_B_BUILD)/write_placed.log)

# $(call eqcheck-inputs,FOLDER,RTL_FILES,STAGES): reference, netlist copy,
# hints and job in FOLDER.
#
# The routed netlist holds copies of the clock gates (split by location
# before the clock tree), which the checker cannot pair with the RTL's one
# gate. The copy joins each copy's gated clock to its original's, once
# merge_clock_gates.py has seen that both take their enable and test enable
# from the same net.
#
# The hints are the synthesis stages of the RTL under test, with rev_a's
# placed and routed netlists after them. With the synthesis stages alone,
# the routed netlist of rev_a against its own RTL ended INCONCLUSIVE after
# 1,050 s, and so did rev_b's; with the two netlists added, rev_a's passed
# in a minute. eqcheck believes nothing in the hints.
eqcheck-inputs = rm -rf $(1)/in && mkdir -p $(1)/in && \
  $(GATESYN) ref --top mdd_decoder $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) --remove-port scan_out \
    -o $(1)/in/ref.v --findings $(1)/in/ref.findings $(2) > $(1)/ref.log 2>&1 && \
  test -s $(1)/in/ref.findings && \
  ! grep -E '^(stop|z|undriven|latch|full_case|parallel_case) ' $(1)/in/ref.findings && \
  python3 tools/strip_ports.py $(EQCHECK_REV_B_NETLIST) $(1)/stripped.v --top mdd_decoder --port scan_out && \
  python3 tools/merge_clock_gates.py $(1)/stripped.v $(1)/in/placed.v && \
  cp -r $(3) $(1)/in/stages && \
  python3 tools/strip_ports.py $(EQCHECK_REV_A_PLACED) $(1)/in/stages/placed_rev_a.v --top mdd_decoder --port scan_out && \
  python3 tools/strip_ports.py $(EQCHECK_REV_A_ROUTED) $(1)/routed_rev_a.v --top mdd_decoder --port scan_out && \
  python3 tools/merge_clock_gates.py $(1)/routed_rev_a.v $(1)/in/stages/routed_rev_a.v && \
  { grep -v '^guide' $(3)/hints.lec; \
    echo 'middle placed placed_rev_a.v mdd_decoder'; \
    echo 'middle routed routed_rev_a.v mdd_decoder'; \
    echo "$$(grep '^guide' $(3)/hints.lec) placed routed"; } > $(1)/in/stages/hints.lec && \
  $(call eqcheck-job,$(1))

eqcheck-inputs-mdd_decoder_rev_b: synth-rev_b $(EQCHECK_REV_A_PLACED)
	test -f $(EQCHECK_REV_B_NETLIST) || { echo "eqcheck: no rev_b netlist $(EQCHECK_REV_B_NETLIST)"; exit 1; }
	test -f $(EQCHECK_REV_A_ROUTED) || { echo "eqcheck: no rev_a routed netlist $(EQCHECK_REV_A_ROUTED)"; exit 1; }
	test -f $(EQCHECK_REV_B_STAGES)/hints.lec || { echo "eqcheck: no synthesis stages in $(EQCHECK_REV_B_STAGES)"; exit 1; }
	$(call eqcheck-inputs,$(EQCHECK_REV_B_BUILD),$(REV_B_RTL),$(EQCHECK_REV_B_STAGES))

# Only exit 0 with the verdict EQUIVALENT passes
eqcheck-mdd_decoder_rev_b: eqcheck-inputs-mdd_decoder_rev_b
	@start=$$(date +%s); \
	$(call eqcheck-run,$(EQCHECK_REV_B_BUILD)); \
	cd $(CURDIR); \
	grep 'Verdict:' $(EQCHECK_REV_B_BUILD)/out/eqcheck.out || tail -5 $(EQCHECK_REV_B_BUILD)/out/eqcheck.out; \
	if [ "$$(cat $(EQCHECK_REV_B_BUILD)/exit)" = 0 ] && grep -q 'Verdict: EQUIVALENT (exit 0)' $(EQCHECK_REV_B_BUILD)/out/eqcheck.out; then \
	  echo "eqcheck-mdd_decoder_rev_b: PASS in $$(( $$(date +%s) - start )) s"; \
	else \
	  echo "eqcheck-mdd_decoder_rev_b: FAIL (exit $$(cat $(EQCHECK_REV_B_BUILD)/exit)), see $(EQCHECK_REV_B_BUILD)/out"; \
	  exit 1; \
	fi

# Bad input: the same netlist against rev_a's RTL. The checker has to find
# the arbiters' difference (exit 1), not merely give no answer.
EQCHECK_REV_B_MUTANT_BUILD = $(EQCHECK_REV_B_BUILD)/against_rev_a

test-eqcheck-mdd_decoder_rev_b: $(EQCHECK_REV_A_PLACED)
	test -f $(EQCHECK_REV_B_NETLIST) || { echo "eqcheck: no rev_b netlist $(EQCHECK_REV_B_NETLIST)"; exit 1; }
	mkdir -p $(EQCHECK_REV_B_MUTANT_BUILD)
	$(call eqcheck-inputs,$(EQCHECK_REV_B_MUTANT_BUILD),$(DECODER_RTL),$(EQCHECK_STAGES))
	@$(call eqcheck-run,$(EQCHECK_REV_B_MUTANT_BUILD)); \
	cd $(CURDIR); \
	grep 'Verdict:' $(EQCHECK_REV_B_MUTANT_BUILD)/out/eqcheck.out || tail -5 $(EQCHECK_REV_B_MUTANT_BUILD)/out/eqcheck.out; \
	if [ "$$(cat $(EQCHECK_REV_B_MUTANT_BUILD)/exit)" = 1 ]; then \
	  echo "test-eqcheck-mdd_decoder_rev_b: PASS, the rev_a arbiters were told apart"; \
	else \
	  echo "test-eqcheck-mdd_decoder_rev_b: FAIL (exit $$(cat $(EQCHECK_REV_B_MUTANT_BUILD)/exit))"; \
	  exit 1; \
	fi
