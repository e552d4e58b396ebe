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
