# Four-state reset check of the cluster in Poppy

POPPY ?= poppy
RESET_CHECK_BUILD ?= build/reset_check
RESET_CHECK_SEED ?= 1
RESET_CHECK_RTL ?= rtl/mdd_pkg.sv $(filter-out rtl/mdd_pkg.sv,$(sort $(wildcard rtl/mdd_*.sv)))
RESET_CHECK_BENCH := $(sort $(wildcard tb/macros/*.v)) tests/reset/mdd_reset_tb.sv

# $(call reset-check-run,FOLDER,RTL_FILES)
# The run passes only with exit 0 and the bench's closing line with no error.
reset-check-run = mkdir -p $(1) && \
  printf '%s\n' --timescale 1ns/1ps $(abspath $(2) $(RESET_CHECK_BENCH)) > $(1)/files.f && \
  $(POPPY) sim -f $(1)/files.f --top mdd_reset_tb --seed $(RESET_CHECK_SEED) > $(1)/sim.log 2>&1 && \
  grep -q '^reset check: [0-9]* core samples, 0 errors' $(1)/sim.log

.PHONY: reset-check test-reset-check

reset-check:
	@start=$$(date +%s); \
	if { $(call reset-check-run,$(RESET_CHECK_BUILD),$(RESET_CHECK_RTL)); }; then \
	  grep '^reset check:' $(RESET_CHECK_BUILD)/sim.log; \
	  echo "reset-check: PASS in $$(( $$(date +%s) - start )) s"; \
	else \
	  grep -m 20 -i -E 'error|fatal|reset check' $(RESET_CHECK_BUILD)/sim.log; \
	  echo "reset-check: FAIL, see $(RESET_CHECK_BUILD)/sim.log"; \
	  exit 1; \
	fi

# Bad input: a copy of the link merge whose valid register keeps its value in
# reset. The check has to fail on it and name rec0_valid.
RESET_MUTANT_BUILD := $(RESET_CHECK_BUILD)/mutant
RESET_MUTANT_RTL = $(filter-out rtl/mdd_merge.sv,$(RESET_CHECK_RTL)) $(RESET_MUTANT_BUILD)/mdd_merge.sv

test-reset-check:
	mkdir -p $(RESET_MUTANT_BUILD)
	sed "s/link_valid <= 1'b0;/link_valid <= link_valid;/" rtl/mdd_merge.sv > $(RESET_MUTANT_BUILD)/mdd_merge.sv
	! cmp -s rtl/mdd_merge.sv $(RESET_MUTANT_BUILD)/mdd_merge.sv
	@if { $(call reset-check-run,$(RESET_MUTANT_BUILD),$(RESET_MUTANT_RTL)); }; then \
	  echo "test-reset-check: FAIL, the check passed a merge without the valid reset"; \
	  exit 1; \
	elif grep -q 'rec0_valid = x' $(RESET_MUTANT_BUILD)/sim.log; then \
	  echo "test-reset-check: PASS, the check failed on the mutant as it should"; \
	else \
	  echo "test-reset-check: FAIL, the mutant run failed without naming rec0_valid"; \
	  exit 1; \
	fi

# Scan shift of a gate-level netlist
# The netlists start from x with the kit's cell models and no timing. The
# caller gives the file list, which ends with the bench of tb/scan.
# $(SCAN_SHIFT_SIMULATE) -f FILES > LOG exits 1 when a chain fails.
SCAN_SHIFT_SIMULATE = $(POPPY) sim --timescale 1ns/1ps -nospecify --top scan_shift_tb --seed 1

# Replay contention run of the cluster bench, with the crossbar monitor
# bound into every partition. REPLAY_STEPPING=rev_b turns on the monitor's
# oldest-first check; the folders can point at rev_b's patched copies.
REPLAY_BUILD ?= build/replay_contention
REPLAY_RTL_DIR ?= rtl
REPLAY_TB_DIR ?= tb
REPLAY_STEPPING ?= rev_a
REPLAY_SEED ?= 1
REPLAY_RTL = $(REPLAY_RTL_DIR)/mdd_pkg.sv \
  $(filter-out $(REPLAY_RTL_DIR)/mdd_pkg.sv,$(sort $(wildcard $(REPLAY_RTL_DIR)/mdd_*.sv)))
REPLAY_BENCH = $(sort $(wildcard $(REPLAY_TB_DIR)/macros/*.v)) \
  $(addprefix $(REPLAY_TB_DIR)/,mdd_ref_pkg.sv mdd_monitor_pkg.sv mdd_tb.sv mdd_xbar_monitor.sv)
REPLAY_DEFINES = $(if $(filter rev_b,$(REPLAY_STEPPING)),-D MDD_REV_B)

# $(call replay-run,FOLDER,DEFINES[,TEST]) leaves the simulator's status in
# FOLDER/status; the run is replay_contention unless TEST names another
replay-run = mkdir -p $(1) && \
  printf '%s\n' --timescale 1ns/1ps $(abspath $(REPLAY_RTL) $(REPLAY_BENCH)) > $(1)/files.f && \
  { $(POPPY) sim -f $(1)/files.f $(2) --top mdd_tb --seed $(REPLAY_SEED) --threads 2 --build-threads 2 \
      +test=$(if $(3),$(3),replay_contention) +period_ns=0.853333 > $(1)/sim.log 2>&1; echo $$? > $(1)/status; }

.PHONY: replay-contention test-oldest-first-check test-rotation-check test-single-read-check flush-grant \
  test-flush-grant-check

replay-contention:
	@$(call replay-run,$(REPLAY_BUILD)/$(REPLAY_STEPPING),$(REPLAY_DEFINES))
	@log=$(REPLAY_BUILD)/$(REPLAY_STEPPING)/sim.log; \
	grep -E '^replay contention:|^bank arbitration|lost bank|^bank waits|^FIGURE cycles' $$log; \
	if [ "$$(cat $(REPLAY_BUILD)/$(REPLAY_STEPPING)/status)" = 0 ] && \
	   [ "$$(grep -v '^ *$$' $$log | tail -n 1)" = "BENCH PASS" ] && \
	   grep -q '^replay contention: replayed reads' $$log; then \
	  echo "replay-contention ($(REPLAY_STEPPING)): PASS"; \
	else \
	  grep -m 10 -E 'ERROR|Error|error' $$log; \
	  echo "replay-contention ($(REPLAY_STEPPING)): FAIL, see $$log"; \
	  exit 1; \
	fi

# Bad input: rev_a's rotating arbiters under the oldest-first check. The
# run has to fail on the monitor's check and on nothing else.
test-oldest-first-check:
	@$(call replay-run,$(REPLAY_BUILD)/oldest_first_on_rev_a,-D MDD_REV_B)
	@log=$(REPLAY_BUILD)/oldest_first_on_rev_a/sim.log; \
	if [ "$$(cat $(REPLAY_BUILD)/oldest_first_on_rev_a/status)" = 0 ]; then \
	  echo "test-oldest-first-check: FAIL, rev_a's arbiters passed the oldest-first check"; \
	  exit 1; \
	elif grep -q 'BENCH FAIL' $$log && grep -q '^ERROR .*u_xbar.u_monitor: bank [0-3] granted .* with the oldest tag' $$log; then \
	  grep -m 1 '^ERROR' $$log; \
	  echo "test-oldest-first-check: PASS, the check failed on rev_a as it should"; \
	else \
	  grep -m 10 -E 'ERROR|Error|error' $$log; \
	  echo "test-oldest-first-check: FAIL, the run failed without the monitor's message"; \
	  exit 1; \
	fi

# Bad input: a copy of the RTL whose bank arbiters move their pointer in
# every cycle, not only on a grant. replay_contention on rev_a has to fail
# on the monitor's rotating-priority check and on nothing else.
ROTATION_MUTANT_BUILD := $(REPLAY_BUILD)/rotation
ROTATION_MUTANT_RTL_DIR := $(ROTATION_MUTANT_BUILD)/rtl

test-rotation-check:
	rm -rf $(ROTATION_MUTANT_RTL_DIR)
	mkdir -p $(ROTATION_MUTANT_RTL_DIR)
	cp rtl/mdd_*.sv $(ROTATION_MUTANT_RTL_DIR)/
	sed -i "s/    end else if (|grant) begin/    end else if (1'b1) begin/" $(ROTATION_MUTANT_RTL_DIR)/mdd_bank_arbiter.sv
	! cmp -s rtl/mdd_bank_arbiter.sv $(ROTATION_MUTANT_RTL_DIR)/mdd_bank_arbiter.sv
	@$(MAKE) --no-print-directory REPLAY_RTL_DIR=$(ROTATION_MUTANT_RTL_DIR) REPLAY_BUILD=$(ROTATION_MUTANT_BUILD) \
	  REPLAY_STEPPING=rev_a replay-contention > $(ROTATION_MUTANT_BUILD)/make.log 2>&1; \
	log=$(ROTATION_MUTANT_BUILD)/rev_a/sim.log; \
	if [ "$$(cat $(ROTATION_MUTANT_BUILD)/rev_a/status)" = 0 ]; then \
	  echo "test-rotation-check: FAIL, arbiters that move their pointer without a grant passed"; \
	  exit 1; \
	elif grep -q 'BENCH FAIL' $$log && \
	   grep -q '^ERROR .*u_xbar.u_monitor: bank [0-3] granted [01]* to requests [01]*, not engine' $$log; then \
	  grep -m 1 '^ERROR' $$log; \
	  echo "test-rotation-check: PASS, the check failed on the moved pointer as it should"; \
	else \
	  grep -m 10 -E 'ERROR|Error|error' $$log; \
	  echo "test-rotation-check: FAIL, the run failed without the monitor's message"; \
	  exit 1; \
	fi

# Bad input: a copy of the RTL whose engines mark the skid entry valid
# whenever the request waits, so that a waiting read is granted and then
# requested again from the stale skid. replay_contention has to fail on the
# monitor's check that no read is granted twice.
SINGLE_READ_MUTANT_BUILD := $(REPLAY_BUILD)/single_read
SINGLE_READ_MUTANT_RTL_DIR := $(SINGLE_READ_MUTANT_BUILD)/rtl

test-single-read-check:
	rm -rf $(SINGLE_READ_MUTANT_RTL_DIR)
	mkdir -p $(SINGLE_READ_MUTANT_RTL_DIR)
	cp rtl/mdd_*.sv $(SINGLE_READ_MUTANT_RTL_DIR)/
	sed -i 's/skid_valid <= rq_keep && (skid_keep || rq_push);/skid_valid <= rq_keep;/' \
	  $(SINGLE_READ_MUTANT_RTL_DIR)/mdd_engine.sv
	! cmp -s rtl/mdd_engine.sv $(SINGLE_READ_MUTANT_RTL_DIR)/mdd_engine.sv
	@$(MAKE) --no-print-directory REPLAY_RTL_DIR=$(SINGLE_READ_MUTANT_RTL_DIR) REPLAY_BUILD=$(SINGLE_READ_MUTANT_BUILD) \
	  REPLAY_STEPPING=rev_a replay-contention > $(SINGLE_READ_MUTANT_BUILD)/make.log 2>&1; \
	log=$(SINGLE_READ_MUTANT_BUILD)/rev_a/sim.log; \
	if [ "$$(cat $(SINGLE_READ_MUTANT_BUILD)/rev_a/status)" = 0 ]; then \
	  echo "test-single-read-check: FAIL, engines that repeat a granted read passed"; \
	  exit 1; \
	elif grep -q 'BENCH FAIL' $$log && \
	   grep -q '^ERROR .*u_xbar.u_monitor: engine [0-2] granted tag [0-9]*, operand slot [0-7], key [0-9]* twice in a row' $$log; then \
	  grep -m 1 '^ERROR' $$log; \
	  echo "test-single-read-check: PASS, the check failed on the repeated read as it should"; \
	else \
	  grep -m 10 -E 'ERROR|Error|error' $$log; \
	  echo "test-single-read-check: FAIL, the run failed without the monitor's message"; \
	  exit 1; \
	fi

# reset_credit in Poppy with the partitions' core reset synchronizers forced
# a cycle early, and one, three, four, six and nine cycles late. The sign-off
# builds the bench without the forcing, because its mutant build is flat.
RESET_SKEW_BUILD ?= build/reset_skew
RESET_SKEW_BENCH := $(sort $(wildcard tb/macros/*.v)) tb/mdd_ref_pkg.sv tb/mdd_monitor_pkg.sv tb/mdd_tb.sv

# $(call reset-skew-run,FOLDER,RTL_FILES)
# Passes only with exit 0, BENCH PASS as the last line, every skew applied
# and the record FIFO credits of all ten resets reported.
reset-skew-run = mkdir -p $(1) && \
  printf '%s\n' --timescale 1ns/1ps $(abspath $(RESET_SKEW_BENCH) $(2)) > $(1)/files.f && \
  $(POPPY) sim -f $(1)/files.f -DMDD_TB_FORCE_RESETS --top mdd_tb --seed 1 --build-threads 2 \
    +test=reset_credit +period_ns=0.853333 > $(1)/sim.log 2>&1 && \
  tail -n 1 $(1)/sim.log | grep -q '^BENCH PASS' && \
  for skew in 'a cycle early' 'a cycle late' '3 cycles late' '4 cycles late' '6 cycles late' '9 cycles late'; do \
    grep -q "partitions $$skew: links took" $(1)/sim.log || exit 1; done && \
  [ "$$(grep -c '^reset [0-9], partitions .*: records held per feed' $(1)/sim.log)" = 10 ]

.PHONY: reset-skew test-reset-skew test-reset-skew-holdoff

reset-skew:
	@start=$$(date +%s); \
	if { $(call reset-skew-run,$(RESET_SKEW_BUILD),$(RESET_CHECK_RTL)); }; then \
	  grep '^reset [0-9]' $(RESET_SKEW_BUILD)/sim.log; \
	  echo "reset-skew: PASS in $$(( $$(date +%s) - start )) s"; \
	else \
	  grep -m 40 -E 'ERROR|BENCH|^reset [0-9]' $(RESET_SKEW_BUILD)/sim.log; \
	  echo "reset-skew: FAIL, see $(RESET_SKEW_BUILD)/sim.log"; \
	  exit 1; \
	fi

# Bad input: a copy of the cluster whose link credit registers take the
# credit pins during reset. The early release must then fail on a record
# sent without credit.
RESET_SKEW_MUTANT_BUILD := $(RESET_SKEW_BUILD)/mutant
RESET_SKEW_MUTANT_RTL = $(filter-out rtl/mdd_cluster.sv,$(RESET_CHECK_RTL)) $(RESET_SKEW_MUTANT_BUILD)/mdd_cluster.sv

test-reset-skew:
	mkdir -p $(RESET_SKEW_MUTANT_BUILD)
	sed "s/link\([01]\)_credit <= 1'b0;/link\1_credit <= rec\1_credit;/" rtl/mdd_cluster.sv \
	  > $(RESET_SKEW_MUTANT_BUILD)/mdd_cluster.sv
	! cmp -s rtl/mdd_cluster.sv $(RESET_SKEW_MUTANT_BUILD)/mdd_cluster.sv
	@if { $(call reset-skew-run,$(RESET_SKEW_MUTANT_BUILD),$(RESET_SKEW_MUTANT_RTL)); }; then \
	  echo "test-reset-skew: FAIL, the run passed a cluster that counts credits in reset"; \
	  exit 1; \
	elif grep -q 'record without credit' $(RESET_SKEW_MUTANT_BUILD)/sim.log; then \
	  echo "test-reset-skew: PASS, the run failed on the mutant as it should"; \
	else \
	  echo "test-reset-skew: FAIL, the mutant run failed without a record sent without credit"; \
	  exit 1; \
	fi

# Bad input: a copy of the cluster whose hold-off of the first grants ends at
# the seventh edge, not the eighth. The release nine cycles late must then
# leave every feed one record FIFO credit short, and no other release may.
RESET_HOLDOFF_MUTANT_BUILD := $(RESET_SKEW_BUILD)/holdoff7
RESET_HOLDOFF_MUTANT_RTL = $(filter-out rtl/mdd_cluster.sv,$(RESET_CHECK_RTL)) $(RESET_HOLDOFF_MUTANT_BUILD)/mdd_cluster.sv

test-reset-skew-holdoff:
	mkdir -p $(RESET_HOLDOFF_MUTANT_BUILD)
	sed "s/localparam int CORE_ABLE_DELAY = 8;/localparam int CORE_ABLE_DELAY = 7;/" rtl/mdd_cluster.sv \
	  > $(RESET_HOLDOFF_MUTANT_BUILD)/mdd_cluster.sv
	! cmp -s rtl/mdd_cluster.sv $(RESET_HOLDOFF_MUTANT_BUILD)/mdd_cluster.sv
	@log=$(RESET_HOLDOFF_MUTANT_BUILD)/sim.log; \
	if { $(call reset-skew-run,$(RESET_HOLDOFF_MUTANT_BUILD),$(RESET_HOLDOFF_MUTANT_RTL)); }; then \
	  echo "test-reset-skew-holdoff: FAIL, the run passed a hold-off of seven edges"; \
	  exit 1; \
	elif [ "$$(grep -c '^ERROR reset 9: feed [0-7] filled 1 of its record FIFO' $$log)" = 8 ] && \
	   [ "$$(grep -c '^ERROR reset [0-8]:' $$log)" = 0 ]; then \
	  grep -m 1 '^ERROR reset 9' $$log; \
	  echo "test-reset-skew-holdoff: PASS, the release nine cycles late failed as it should"; \
	else \
	  grep -m 10 '^ERROR' $$log; \
	  echo "test-reset-skew-holdoff: FAIL, the run failed other than on the release nine cycles late"; \
	  exit 1; \
	fi

# Flush-cycle grant run, with the same monitor and steppings as above. It
# passes only with both rounds reported and the last line BENCH PASS.
FLUSH_BUILD ?= build/flush_grant

flush-grant:
	@$(call replay-run,$(FLUSH_BUILD)/$(REPLAY_STEPPING),$(REPLAY_DEFINES),flush_grant)
	@log=$(FLUSH_BUILD)/$(REPLAY_STEPPING)/sim.log; \
	grep -m 1 'flush-cycle grant of' $$log; \
	grep -E '^flush grant round|^bank waits|^FIGURE cycles' $$log; \
	if [ "$$(cat $(FLUSH_BUILD)/$(REPLAY_STEPPING)/status)" = 0 ] && \
	   [ "$$(grep -v '^ *$$' $$log | tail -n 1)" = "BENCH PASS" ] && \
	   [ "$$(grep -c '^flush grant round [0-2]: flush-cycle grants at all 8 crossbars' $$log)" = 3 ]; then \
	  echo "flush-grant ($(REPLAY_STEPPING)): PASS"; \
	else \
	  grep -m 10 -E 'ERROR|Error|error' $$log; \
	  echo "flush-grant ($(REPLAY_STEPPING)): FAIL, see $$log"; \
	  exit 1; \
	fi

# Bad input: a crossbar whose match stage takes a grant even when its tag is
# flushed in that cycle. The monitor has to fail the run at the match stage.
FLUSH_MUTANT_BUILD := $(FLUSH_BUILD)/stale_match
FLUSH_MUTANT_RTL_DIR := $(FLUSH_MUTANT_BUILD)/rtl

test-flush-grant-check:
	rm -rf $(FLUSH_MUTANT_RTL_DIR)
	mkdir -p $(FLUSH_MUTANT_RTL_DIR)
	cp $(REPLAY_RTL_DIR)/mdd_*.sv $(FLUSH_MUTANT_RTL_DIR)/
	sed -i 's/match_valid\[e\] <= rq_grant\[e\] && !rq_flushed\[e\];/match_valid[e] <= rq_grant[e];/' \
	  $(FLUSH_MUTANT_RTL_DIR)/mdd_xbar.sv
	! cmp -s $(REPLAY_RTL_DIR)/mdd_xbar.sv $(FLUSH_MUTANT_RTL_DIR)/mdd_xbar.sv
	@$(MAKE) --no-print-directory REPLAY_RTL_DIR=$(FLUSH_MUTANT_RTL_DIR) FLUSH_BUILD=$(FLUSH_MUTANT_BUILD) \
	  REPLAY_STEPPING=$(REPLAY_STEPPING) flush-grant > $(FLUSH_MUTANT_BUILD)/make.log 2>&1; \
	log=$(FLUSH_MUTANT_BUILD)/$(REPLAY_STEPPING)/sim.log; \
	if [ "$$(cat $(FLUSH_MUTANT_BUILD)/$(REPLAY_STEPPING)/status)" = 0 ]; then \
	  echo "test-flush-grant-check: FAIL, the stale match stage passed"; \
	  exit 1; \
	elif grep -q '^ERROR .*u_xbar.u_monitor: engine [0-2] match stage 1, expected 0' $$log; then \
	  grep -m 1 '^ERROR' $$log; \
	  echo "test-flush-grant-check: PASS, the check failed on the stale match stage as it should"; \
	else \
	  grep -m 10 -E 'ERROR|Error|error' $$log; \
	  echo "test-flush-grant-check: FAIL, the run failed without the monitor's message"; \
	  exit 1; \
	fi

# Conflicts and drain with the crossbar monitor bound, on the stepping and
# folders above. Of the monitor-bound runs only these two bring a request of
# the second round (age 3 to 5) to a bank together with one of the first, so
# each passes only if every engine's count of such cycles is above zero, as
# well as on exit 0 with BENCH PASS as the last line.
MONITOR_RUNS_BUILD ?= build/monitor_runs
MONITOR_TESTS := conflicts drain

.PHONY: monitor-runs test-age-round-check

monitor-runs:
	@status=0; \
	for test in $(MONITOR_TESTS); do \
	  folder=$(MONITOR_RUNS_BUILD)/$(REPLAY_STEPPING)/$$test; \
	  $(call replay-run,$$folder,$(REPLAY_DEFINES),$$test); \
	  log=$$folder/sim.log; \
	  grep -E '^bank waits|^bank rounds|^FIGURE cycles' $$log; \
	  if [ "$$(cat $$folder/status)" = 0 ] && \
	     [ "$$(grep -v '^ *$$' $$log | tail -n 1)" = "BENCH PASS" ] && \
	     grep -q '^bank rounds: .* in [1-9][0-9]*, [1-9][0-9]* and [1-9][0-9]* cycles' $$log; then \
	    echo "$$test with the monitor ($(REPLAY_STEPPING)): PASS"; \
	  else \
	    grep -m 10 -E 'ERROR|Error|error' $$log; \
	    echo "$$test with the monitor ($(REPLAY_STEPPING)): FAIL, see $$log"; \
	    status=1; \
	  fi; \
	done; \
	exit $$status

# Bad input: a copy of rev_b's RTL in which the age order takes engine 2's
# request for the first round when it compares the rounds of a pair. Both
# runs have to fail on the monitor's oldest-first check and on nothing else.
AGE_ROUND_MUTANT_BUILD := $(MONITOR_RUNS_BUILD)/age_round
AGE_ROUND_MUTANT_RTL_DIR := $(AGE_ROUND_MUTANT_BUILD)/rtl

test-age-round-check: rtl-rev_b
	rm -rf $(AGE_ROUND_MUTANT_RTL_DIR)
	mkdir -p $(AGE_ROUND_MUTANT_RTL_DIR)
	cp $(REV_B_BUILD)/rtl/mdd_*.sv $(AGE_ROUND_MUTANT_RTL_DIR)/
	sed -i "s/if (second_round\[first\] == second_round\[second\]) begin/if (second_round[first] == (second == 2 ? 1'b0 : second_round[second])) begin/" \
	  $(AGE_ROUND_MUTANT_RTL_DIR)/mdd_age_order.sv
	! cmp -s $(REV_B_BUILD)/rtl/mdd_age_order.sv $(AGE_ROUND_MUTANT_RTL_DIR)/mdd_age_order.sv
	@$(MAKE) --no-print-directory $(REV_B_BENCH_VARS) REPLAY_RTL_DIR=$(AGE_ROUND_MUTANT_RTL_DIR) \
	  MONITOR_RUNS_BUILD=$(AGE_ROUND_MUTANT_BUILD) monitor-runs > $(AGE_ROUND_MUTANT_BUILD)/make.log 2>&1; \
	status=0; \
	for test in $(MONITOR_TESTS); do \
	  folder=$(AGE_ROUND_MUTANT_BUILD)/rev_b/$$test; \
	  if [ "$$(cat $$folder/status)" = 0 ]; then \
	    echo "test-age-round-check: FAIL, $$test passed an age order with engine 2 always in the first round"; \
	    status=1; \
	  elif grep -q 'BENCH FAIL' $$folder/sim.log && \
	     grep -q '^ERROR .*u_xbar.u_monitor: bank [0-3] granted .* with the oldest tag' $$folder/sim.log; then \
	    grep -m 1 '^ERROR' $$folder/sim.log; \
	  else \
	    grep -m 10 -E 'ERROR|Error|error' $$folder/sim.log; \
	    echo "test-age-round-check: FAIL, $$test failed without the monitor's message"; \
	    status=1; \
	  fi; \
	done; \
	if [ $$status = 0 ]; then echo "test-age-round-check: PASS, both runs failed on the mutant as they should"; fi; \
	exit $$status

# Rate runs of the cluster bench, large packets and write-heavy templates,
# on the stepping that REPLAY_STEPPING and the folders above name. The bench
# is the sign-off's build, without the crossbar monitor. Each run passes only
# with exit 0 and BENCH PASS as the last line, and its FIGURE lines are
# printed either way.
RATE_BUILD ?= build/rate
RATE_TESTS := large_packet_rate write_heavy_rate
RATE_BENCH = $(sort $(wildcard $(REPLAY_TB_DIR)/macros/*.v)) \
  $(addprefix $(REPLAY_TB_DIR)/,mdd_ref_pkg.sv mdd_monitor_pkg.sv mdd_tb.sv)

.PHONY: rate-runs

rate-runs:
	@status=0; \
	for test in $(RATE_TESTS); do \
	  folder=$(RATE_BUILD)/$(REPLAY_STEPPING)/$$test; \
	  mkdir -p $$folder; \
	  printf '%s\n' --timescale 1ns/1ps $(abspath $(REPLAY_RTL) $(RATE_BENCH)) > $$folder/files.f; \
	  $(POPPY) sim -f $$folder/files.f $(REPLAY_DEFINES) --top mdd_tb --seed $(REPLAY_SEED) \
	    --threads 2 --build-threads 2 +test=$$test +period_ns=0.853333 > $$folder/sim.log 2>&1; \
	  code=$$?; \
	  grep -E '^FIGURE [a-z_]+_[0-9a-z]+ |^ERROR' $$folder/sim.log; \
	  if [ $$code = 0 ] && [ "$$(grep -v '^ *$$' $$folder/sim.log | tail -n 1)" = "BENCH PASS" ]; then \
	    echo "$$test ($(REPLAY_STEPPING)): PASS"; \
	  else \
	    echo "$$test ($(REPLAY_STEPPING)): FAIL, see $$folder/sim.log"; \
	    status=1; \
	  fi; \
	done; \
	exit $$status

# Broadcast writes back to back on the register ring, with the same bench
# files and steppings as the replay contention run. It passes only with both
# rounds reported complete and the last line BENCH PASS.
RING_BROADCAST_BUILD ?= build/ring_broadcast

.PHONY: ring-broadcast

ring-broadcast:
	@$(call replay-run,$(RING_BROADCAST_BUILD)/$(REPLAY_STEPPING),$(REPLAY_DEFINES),ring_broadcast)
	@log=$(RING_BROADCAST_BUILD)/$(REPLAY_STEPPING)/sim.log; \
	grep -E '^ring broadcast round|^FIGURE cycles' $$log; \
	if [ "$$(cat $(RING_BROADCAST_BUILD)/$(REPLAY_STEPPING)/status)" = 0 ] && \
	   [ "$$(grep -v '^ *$$' $$log | tail -n 1)" = "BENCH PASS" ] && \
	   [ "$$(grep -c '^ring broadcast round [01].*: \([34]\) of \1 writes complete' $$log)" = 2 ]; then \
	  echo "ring-broadcast ($(REPLAY_STEPPING)): PASS"; \
	else \
	  grep -m 10 -E 'ERROR|Error|error' $$log; \
	  echo "ring-broadcast ($(REPLAY_STEPPING)): FAIL, see $$log"; \
	  exit 1; \
	fi

# Bad input for the replay count of the design's own bench: a copy of rev_b's
# RTL whose age order never puts tag e + E in the first round (late_first
# held at 0 for every engine). The conflicts run, built as the sign-off
# builds the design's bench (no crossbar monitor) with MDD_REV_B, has to
# fail on the replay count and on nothing before it.
REPLAY_COUNT_MUTANT_BUILD := build/replay_count_check
REPLAY_COUNT_MUTANT_RTL_DIR := $(REPLAY_COUNT_MUTANT_BUILD)/rtl

.PHONY: test-replay-count-check

test-replay-count-check: rtl-rev_b
	rm -rf $(REPLAY_COUNT_MUTANT_BUILD)
	mkdir -p $(REPLAY_COUNT_MUTANT_RTL_DIR)
	cp $(REV_B_BUILD)/rtl/mdd_*.sv $(REPLAY_COUNT_MUTANT_RTL_DIR)/
	sed -i "s/late_first\[e\] = (head_tag > TAG_W'(e)) && /late_first[e] = 1'b0 \&\& /" \
	  $(REPLAY_COUNT_MUTANT_RTL_DIR)/mdd_age_order.sv
	! cmp -s $(REV_B_BUILD)/rtl/mdd_age_order.sv $(REPLAY_COUNT_MUTANT_RTL_DIR)/mdd_age_order.sv
	@folder=$(REPLAY_COUNT_MUTANT_BUILD); log=$$folder/sim.log; \
	printf '%s\n' --timescale 1ns/1ps $(abspath $(REPLAY_COUNT_MUTANT_RTL_DIR)/mdd_pkg.sv \
	  $(filter-out %/mdd_pkg.sv,$(sort $(wildcard $(REV_B_BUILD)/rtl/mdd_*.sv))) \
	  $(sort $(wildcard $(REV_B_BUILD)/tb/macros/*.v)) \
	  $(addprefix $(REV_B_BUILD)/tb/,mdd_ref_pkg.sv mdd_monitor_pkg.sv mdd_tb.sv)) \
	  | sed "s#$(abspath $(REV_B_BUILD))/rtl/#$(abspath $(REPLAY_COUNT_MUTANT_RTL_DIR))/#" > $$folder/files.f; \
	$(POPPY) sim -f $$folder/files.f -D MDD_REV_B --top mdd_tb --seed 1 --threads 2 --build-threads 2 \
	  +test=conflicts +period_ns=0.853333 > $$log 2>&1; code=$$?; \
	first=$$(grep -m 1 '^ERROR' $$log); \
	if [ $$code = 0 ] && ! grep -q 'BENCH FAIL' $$log; then \
	  echo "test-replay-count-check: FAIL, conflicts passed an age order that never puts a late tag first"; \
	  exit 1; \
	elif echo "$$first" | grep -q '^ERROR feed [0-7]: [0-9]* replays, expected 6'; then \
	  echo "$$first"; \
	  echo "test-replay-count-check: PASS, the replay count failed on the mutant as it should"; \
	else \
	  grep -m 10 -E 'ERROR|Error|error' $$log; \
	  echo "test-replay-count-check: FAIL, the run failed without the replay count's message"; \
	  exit 1; \
	fi
