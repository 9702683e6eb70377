# Simulation of the unit tests and project tests
#
# The unit tests and the four-state checks run in Poppy. The sign-off bench
# runs in Verilator inside the sign-off command; the project's own builds of
# that bench go through Poppy's Verilator front end with the same options.

POPPY ?= poppy
SIM_WORK ?= build/sim

# Ring clock of the bench runs
# Set 0.666 for the 1.5 GHz grade, with a SIM_WORK of its own. It reaches
# throughput, rate-bad, stop-bad and the fifo-limit targets. The unit benches
# set their own clocks, and xcheck takes the period of GRADE.
RING_PERIOD_NS ?= 0.709

KIT_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SIM_RTL = $(filter-out rtl/sombor_lls.sv,$(wildcard rtl/*.sv)) rtl/sombor_lls.sv $(wildcard rtl/models/*.sv)
SIM_CELLS = $(KIT_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	$(KIT_MODELS)/asap7sc7p5t_AO_RVT_TT_201020.v \
	$(KIT_MODELS)/asap7sc7p5t_INVBUF_RVT_TT_201020.v
UNIT_TESTS = $(notdir $(basename $(wildcard tests/unit/*_tb.sv)))
BENCH_FILES = $(shell python3 -c 'import json;print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

.PHONY: unit throughput

$(SIM_WORK)/rtl.f: $(SIM_RTL)
	@mkdir -p $(SIM_WORK)
	@for f in $(abspath $(SIM_RTL)) $(SIM_CELLS); do echo $$f; done > $@

# Run every unit test four-state and require its PASS line
unit: $(SIM_WORK)/rtl.f
	@failed=0; \
	for test in $(UNIT_TESTS); do \
	  echo "unit: $$test"; \
	  $(POPPY) sim -f $(SIM_WORK)/rtl.f tests/unit/$$test.sv --top $$test --timescale 1ps/1ps \
	    > $(SIM_WORK)/$$test.log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 0 ] || ! grep -q "^PASS" $(SIM_WORK)/$$test.log || grep -q "FAIL" $(SIM_WORK)/$$test.log; then \
	    echo "unit: $$test FAILED (see $(SIM_WORK)/$$test.log)"; tail -5 $(SIM_WORK)/$$test.log; failed=$$((failed+1)); \
	  else \
	    echo "unit: $$test passed"; \
	  fi; \
	done; \
	echo "unit: $$failed failed"; \
	test $$failed -eq 0

# Repeat the workload at each VC count and line share
# Each case builds the bench at its VC count with the stage stall counters bound
# in, and requires both figures of at least 995 permille. Messages at 46% lines
# average 2.84 slots, the least that keeps the link full at one message a ring
# cycle; 54% and 60% load the ring port 90% and 83%. The ring model registers
# its credits once each way, as the ring stop of the plan does, so the eject
# credit loop is the 4 ring cycles that the VC counts are sized for. The remote
# returns link credit after the far side's delay, as the bench does by default.
# The window is 10 us. Every case runs at each seed of THROUGHPUT_SEEDS, because
# the figures of one case move by several permille from seed to seed, and a
# case is judged by its worst seed each way. Each run's figures land in
# figures.txt and its stall counts in stalls.txt, both under case and seed, and
# the summary of a case prints the stall counts of its worst seeds. The
# transmit FIFO occupancy check is bound in as well, and a run without its
# figure fails. THROUGHPUT_RTL takes another copy of the RTL.
THROUGHPUT_RTL = rtl
THROUGHPUT_WORK = $(SIM_WORK)/throughput
THROUGHPUT_VCS = 3 4 8
THROUGHPUT_CASES = 3:75 3:46 4:46 3:54 4:54 8:54 3:60 4:60 8:60
THROUGHPUT_SEEDS = 1 2 3
THROUGHPUT_PROBE = tests/throughput/lls_stall_probe.sv
FIFO_PROBE = tests/throughput/lls_tx_fifo_probe.sv
VERILATE = $(POPPY) verilate --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	--top-module sombor_lls_tb

throughput:
	@mkdir -p $(THROUGHPUT_WORK)
	@rm -f $(THROUGHPUT_WORK)/stalls.txt $(THROUGHPUT_WORK)/figures.txt
	@start=$$(date +%s); failed=0; \
	for vc in $(THROUGHPUT_VCS); do \
	  echo "throughput: building the bench on $(THROUGHPUT_RTL) at $$vc VCs"; \
	  $(VERILATE) --assert +define+LLS_NUM_VC=$$vc --Mdir $(THROUGHPUT_WORK)/vc$$vc \
	    $(patsubst rtl/%,$(THROUGHPUT_RTL)/%,$(SIM_RTL)) $(SIM_CELLS) $(BENCH_FILES) $(THROUGHPUT_PROBE) $(FIFO_PROBE) \
	    -o bench > $(THROUGHPUT_WORK)/build_vc$$vc.log 2>&1 \
	    || { echo "throughput: build at $$vc VCs failed"; tail -20 $(THROUGHPUT_WORK)/build_vc$$vc.log; exit 1; }; \
	done; \
	for case in $(THROUGHPUT_CASES); do \
	  vc=$${case%%:*}; lines=$${case##*:}; broken=0; \
	  for seed in $(THROUGHPUT_SEEDS); do \
	    log=$(THROUGHPUT_WORK)/vc$${vc}_lines$${lines}_seed$$seed.log; \
	    $(THROUGHPUT_WORK)/vc$$vc/bench +test=workload +lines=$$lines +seed=$$seed +ring_loop_delay=2 +window_ns=10000 \
	      +period_ns=$(RING_PERIOD_NS) > $$log 2>&1; \
	    tx=$$(awk '/^FIGURE tx_flit_permille/ {print $$3}' $$log); \
	    rx=$$(awk '/^FIGURE rx_flit_permille/ {print $$3}' $$log); \
	    fifo=$$(awk '/^FIGURE tx_fifo_max_flits/ {print $$3}' $$log); \
	    verdict=$$(grep -E "^BENCH (PASS|FAIL)" $$log | tail -1); \
	    echo "throughput: $$vc VCs, $$lines% lines, seed $$seed: tx $$tx rx $$rx permille, transmit FIFO at most $$fifo flits, $$verdict"; \
	    awk -v run="$$vc:$$lines" -v seed=$$seed '/^STALL / && !seen[$$2]++ {print run, seed, $$2, $$3}' $$log \
	      >> $(THROUGHPUT_WORK)/stalls.txt; \
	    echo "$$vc:$$lines $$seed $${tx:--} $${rx:--}" >> $(THROUGHPUT_WORK)/figures.txt; \
	    if ! grep -q "^STALL unpacker_message" $$log; then \
	      echo "throughput:   the stall counters printed nothing"; broken=1; \
	    elif [ -z "$$fifo" ]; then \
	      echo "throughput:   the transmit FIFO check printed no figure"; broken=1; \
	    elif [ "$$verdict" != "BENCH PASS" ] || grep -q "^BENCH FAIL" $$log || [ -z "$$tx" ] || [ -z "$$rx" ]; then \
	      echo "throughput:   the run failed or printed no figure"; broken=1; \
	    fi; \
	  done; \
	  summary=$$(awk -v run="$$vc:$$lines" '$$1 == run { \
	      tx = ($$3 == "-") ? -1 : $$3; rx = ($$4 == "-") ? -1 : $$4; \
	      if (n == 0 || tx < tx_low) { tx_low = tx; tx_seed = $$2 } if (n == 0 || tx > tx_high) tx_high = tx; \
	      if (n == 0 || rx < rx_low) { rx_low = rx; rx_seed = $$2 } if (n == 0 || rx > rx_high) rx_high = rx; n++ } \
	    END { print tx_low, tx_seed, tx_high, rx_low, rx_seed, rx_high }' $(THROUGHPUT_WORK)/figures.txt); \
	  set -- $$summary; \
	  echo "throughput: $$vc VCs, $$lines% lines over seeds $(THROUGHPUT_SEEDS): tx worst $$1 (seed $$2) best $$3, rx worst $$4 (seed $$5) best $$6 permille"; \
	  for seed in $$(echo $$2 $$5 | tr ' ' '\n' | sort -u); do \
	    awk -v run="$$vc:$$lines" -v seed=$$seed '$$1 == run && $$2 == seed {line = line " " $$3 " " $$4} \
	      END {print "throughput:   stalls of seed " seed ":" line}' $(THROUGHPUT_WORK)/stalls.txt; \
	  done; \
	  if [ $$broken -eq 0 ] && { [ $$1 -lt 995 ] || [ $$4 -lt 995 ]; }; then \
	    echo "throughput:   below the goal of 995 permille"; broken=1; \
	  fi; \
	  failed=$$((failed+broken)); \
	done; \
	echo "throughput: $$failed of $(words $(THROUGHPUT_CASES)) cases below the goal or failing, $$(( $$(date +%s) - start )) s" \
	  "(figures and stall counts in $(THROUGHPUT_WORK))"; \
	test $$failed -eq 0

# Require the header-only rates at each VC count
# The header_rate run offers header-only messages on every VC, then on one VC
# with the ring model answering within the cycle and registered each way, with
# link credit never short, and requires each rate within 1% of its bound. The
# sign-off's header_replay run ends with the same phases at 4 VCs. Each run
# goes on past its first error, so that every figure is printed, and every VC
# count runs. HEADER_RATE_RTL takes another copy of the RTL.
HEADER_RATE_RTL = rtl
HEADER_RATE_WORK = $(SIM_WORK)/header_rate
HEADER_RATE_VCS = 3 4 8
HEADER_RATE_CASES = all_vcs one_vc one_vc_registered

.PHONY: header-rate
header-rate:
	@rm -rf $(HEADER_RATE_WORK)
	@mkdir -p $(HEADER_RATE_WORK)
	@failed=0; \
	for vc in $(HEADER_RATE_VCS); do \
	  echo "header-rate: building the bench on $(HEADER_RATE_RTL) at $$vc VCs"; \
	  $(VERILATE) --assert +define+LLS_NUM_VC=$$vc --Mdir $(HEADER_RATE_WORK)/vc$$vc \
	    $(patsubst rtl/%,$(HEADER_RATE_RTL)/%,$(SIM_RTL)) $(SIM_CELLS) $(BENCH_FILES) -o bench \
	    > $(HEADER_RATE_WORK)/build_vc$$vc.log 2>&1 \
	    || { echo "header-rate: build at $$vc VCs failed"; tail -20 $(HEADER_RATE_WORK)/build_vc$$vc.log; exit 1; }; \
	  log=$(HEADER_RATE_WORK)/vc$$vc.log; \
	  $(HEADER_RATE_WORK)/vc$$vc/bench +test=header_rate +period_ns=$(RING_PERIOD_NS) +max_errors=1000000 > $$log 2>&1; \
	  status=$$?; \
	  verdict=$$(grep -E "^BENCH (PASS|FAIL)" $$log | tail -1); \
	  broken=0; \
	  for case in $(HEADER_RATE_CASES); do \
	    rate=$$(awk -v name=header_rate_$${case}_permille '$$1 == "FIGURE" && $$2 == name {print $$3}' $$log); \
	    required=$$(awk -v name=header_rate_$${case}_required_permille '$$1 == "FIGURE" && $$2 == name {print $$3}' $$log); \
	    echo "header-rate: $$vc VCs, $$case: $${rate:-no figure} of 1000 ring cycles ejected a message, $${required:-no figure} required"; \
	    { [ -n "$$rate" ] && [ -n "$$required" ]; } || broken=1; \
	  done; \
	  echo "header-rate: $$vc VCs: $${verdict:-no verdict, exit $$status}"; \
	  [ "$$verdict" = "BENCH PASS" ] || broken=1; \
	  failed=$$((failed+broken)); \
	done; \
	echo "header-rate: $$failed of $(words $(HEADER_RATE_VCS)) VC counts failed (logs in $(HEADER_RATE_WORK))"; \
	test $$failed -eq 0

# Show that the workload's receive rate check fails on a bad unpacker
# The patched RTL counts a line header in slot 3 as a message that ends in its
# flit, so the unpacker holds such a flit a cycle longer. Assertions are off, as
# in the sign-off's mutants, because the unpacker's own bound check would stop
# the run first.
RATE_BAD_WORK = $(SIM_WORK)/rate_bad

.PHONY: rate-bad
rate-bad:
	@rm -rf $(RATE_BAD_WORK)
	@mkdir -p $(RATE_BAD_WORK)
	@cp -r rtl $(RATE_BAD_WORK)/rtl
	@patch -s -p1 -d $(RATE_BAD_WORK) < tests/cases/rx_bound_slot3.patch
	@echo "rate-bad: building the bench on the patched RTL"
	@$(VERILATE) --no-assert --Mdir $(RATE_BAD_WORK)/obj \
	  $(addprefix $(RATE_BAD_WORK)/,$(SIM_RTL)) $(SIM_CELLS) $(BENCH_FILES) -o bench > $(RATE_BAD_WORK)/build.log 2>&1 \
	  || { echo "rate-bad: build failed"; tail -20 $(RATE_BAD_WORK)/build.log; exit 1; }
	@$(RATE_BAD_WORK)/obj/bench +test=workload +period_ns=$(RING_PERIOD_NS) > $(RATE_BAD_WORK)/workload.log 2>&1; \
	grep -E "^FIGURE|slots 1 and 3|^BENCH" $(RATE_BAD_WORK)/workload.log; \
	if grep -q "^BENCH FAIL workload: workload: with lines only in slots 1 and 3" $(RATE_BAD_WORK)/workload.log; then \
	  echo "rate-bad: failed as expected"; \
	else \
	  echo "rate-bad: the workload did not fail on the receive rate check"; exit 1; \
	fi

# Show each check of the stopped-clock runs failing on a defect of its own
# Every patch begins with the run that must catch it (Run:) and the text of
# the BENCH FAIL line that it must give (Fails:), as an extended regular
# expression for the part between the run name and the time. The unpatched
# RTL must pass both runs first, or a failure says nothing of a patch.
# Assertions are off, as in rate-bad, so that the bench's own checks meet
# each defect.
STOP_BAD_WORK = $(SIM_WORK)/stop_bad
STOP_BAD_RUNS = tx_stop rx_stop
STOP_BAD_PATCHES = tests/cases/tx_fifo_allowance_3.patch \
	tests/cases/replay_timer_in_replay.patch \
	tests/cases/status_replay_reads_only.patch \
	tests/cases/replay_timeout_after_oldest.patch \
	tests/cases/tx_ack_previous_flit.patch \
	tests/cases/tx_fifo_limit_ignored.patch \
	tests/cases/replay_window_512.patch \
	tests/cases/replay_window_510.patch \
	tests/cases/replay_count_naks_sent.patch \
	tests/cases/tx_ack_stale_in_replay.patch \
	tests/cases/link_credit_no_wakeup.patch

.PHONY: stop-bad
stop-bad:
	@rm -rf $(STOP_BAD_WORK)
	@mkdir -p $(STOP_BAD_WORK)/reference

# Require both runs to pass on the unpatched RTL
	@echo "stop-bad: building the bench on the unpatched RTL"
	@$(VERILATE) --no-assert --Mdir $(STOP_BAD_WORK)/reference/obj \
	  $(SIM_RTL) $(SIM_CELLS) $(BENCH_FILES) -o bench > $(STOP_BAD_WORK)/reference/build.log 2>&1 \
	  || { echo "stop-bad: build failed"; tail -20 $(STOP_BAD_WORK)/reference/build.log; exit 1; }
	@for run in $(STOP_BAD_RUNS); do \
	  log=$(STOP_BAD_WORK)/reference/$$run.log; \
	  $(STOP_BAD_WORK)/reference/obj/bench +test=$$run +period_ns=$(RING_PERIOD_NS) > $$log 2>&1; status=$$?; \
	  verdict=$$(grep -E "^BENCH (PASS|FAIL)" $$log | tail -1); \
	  echo "stop-bad: unpatched RTL, $$run: $${verdict:-no verdict, exit $$status}"; \
	  [ "$$verdict" = "BENCH PASS" ] || exit 1; \
	done

# Build each patched copy and require its run to fail on the named check
	@failed=0; count=0; \
	for patch in $(STOP_BAD_PATCHES); do \
	  case=$$(basename $$patch .patch); work=$(STOP_BAD_WORK)/$$case; count=$$((count+1)); \
	  run=$$(sed -n 's/^Run: //p' $$patch); expected=$$(sed -n 's/^Fails: //p' $$patch); \
	  mkdir -p $$work; \
	  if [ -z "$$run" ] || [ -z "$$expected" ]; then \
	    echo "stop-bad: $$case: the patch names no run or no BENCH FAIL text"; failed=$$((failed+1)); continue; \
	  fi; \
	  cp -r rtl $$work/rtl; \
	  if ! patch -s -p1 -d $$work < $$patch > $$work/patch.log 2>&1; then \
	    echo "stop-bad: $$case: the patch does not apply"; cat $$work/patch.log; failed=$$((failed+1)); continue; \
	  fi; \
	  if ! $(VERILATE) --no-assert --Mdir $$work/obj $(addprefix $$work/,$(SIM_RTL)) $(SIM_CELLS) $(BENCH_FILES) -o bench \
	    > $$work/build.log 2>&1; then \
	    echo "stop-bad: $$case: build failed"; tail -20 $$work/build.log; failed=$$((failed+1)); continue; \
	  fi; \
	  $$work/obj/bench +test=$$run +period_ns=$(RING_PERIOD_NS) > $$work/$$run.log 2>&1; status=$$?; \
	  verdict=$$(grep -E "^BENCH (PASS|FAIL)" $$work/$$run.log | tail -1); \
	  if echo "$$verdict" | grep -Eq "^BENCH FAIL $$run: $$expected \(at [0-9.]+ ns\)$$"; then \
	    echo "stop-bad: $$case: $$run failed as expected: $${verdict#BENCH FAIL $$run: }"; \
	  else \
	    echo "stop-bad: $$case: $$run gave $${verdict:-no verdict, exit $$status}"; \
	    echo "stop-bad:   expected BENCH FAIL $$run: $$expected"; \
	    failed=$$((failed+1)); \
	  fi; \
	done; \
	if [ $$count -eq 0 ] || [ $$failed -ne 0 ]; then \
	  echo "stop-bad: $$failed of $$count cases did not fail as expected (logs in $(STOP_BAD_WORK))"; exit 1; \
	fi; \
	echo "stop-bad: all $$count cases failed as expected"

# Hold the transmit FIFO to TX_FIFO_LIMIT in every bench run and at every limit
# The occupancy check and the limit hold are bound into a build at the default
# 4 VCs, outside the sign-off's bench, which may not reach into the design.
# Each run goes on past its first error, so that its figures cover the whole
# run. The bench runs of design.json come first. The sweep then holds the
# limit at each value from 1 to 8, because the bench's own traffic meets only
# 8 and 1, and runs the workload at 54% lines and retries and resets with
# seeds 1 to 3 at each, each resets run from its one random start. Replays and
# resets in mid-traffic fill the transmit pipe in ways that the workload alone
# does not.
#
# A run fails on any write above the limit, a missing occupancy figure, no
# write checked, a nonzero exit, no verdict or any verdict but BENCH PASS.
# A sweep run also fails when the held-limit figure is missing or differs from
# its limit, when the workload prints no tx or rx figure, and on any error
# line but one. Under the exact rule, which governs limits 1 to 5, the FIFO
# cannot keep the PHY busy, and the workload's own throughput check (the
# receive rate with lines in slots 1 and 3) may fail. A run whose only errors
# come from that check is judged by the occupancy check alone and keeps its
# pass, because the goal applies at the reset limit, where make throughput
# measures it. Such a run and every workload below 995 permille either way are
# listed as missing the throughput figure. Retries and resets print no
# throughput figure.
#
# FIFO_LIMIT_RTL, FIFO_LIMIT_PARTS and FIFO_LIMIT_SWEEP let fifo-limit-bad run
# either part on a patched copy of the RTL. Each line of results.txt gives the
# part, run name, held limit (- at the reset limit), result, writes checked,
# most flits, writes above the limit, tx and rx permille, throughput and the
# run's plusargs without their spaces.
FIFO_LIMIT_RTL = rtl
FIFO_LIMIT_WORK = $(SIM_WORK)/fifo_limit
FIFO_LIMIT_PARTS = runs sweep
FIFO_LIMIT_SWEEP = 1 2 3 4 5 6 7 8
FIFO_LIMIT_SEEDS = 1 2 3
FIFO_LIMIT_SWEEP_RUNS = +test=workload+lines=54 \
	$(foreach seed,$(FIFO_LIMIT_SEEDS),+test=retries+seed=$(seed)) \
	$(foreach seed,$(FIFO_LIMIT_SEEDS),+test=resets+seed=$(seed)+reset_starts=1)
FIFO_LIMIT_ARGS = +period_ns=$(RING_PERIOD_NS) +max_errors=1000000
FIFO_HOLD = tests/throughput/lls_tx_fifo_limit_hold.sv
RATE_CHECK = workload: with lines only in slots 1 and 3

.PHONY: fifo-limit fifo-limit-bad
fifo-limit:
	@rm -rf $(FIFO_LIMIT_WORK)
	@mkdir -p $(FIFO_LIMIT_WORK)
	@python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' \
	  > $(FIFO_LIMIT_WORK)/runs.txt
	@test -s $(FIFO_LIMIT_WORK)/runs.txt || { echo "fifo-limit: design.json lists no bench run"; exit 1; }
	@echo "fifo-limit: building the bench on $(FIFO_LIMIT_RTL) with the occupancy check and the limit hold"
	@$(VERILATE) --assert --Mdir $(FIFO_LIMIT_WORK)/obj \
	  $(patsubst rtl/%,$(FIFO_LIMIT_RTL)/%,$(SIM_RTL)) $(SIM_CELLS) $(BENCH_FILES) $(FIFO_PROBE) $(FIFO_HOLD) -o bench \
	  > $(FIFO_LIMIT_WORK)/build.log 2>&1 \
	  || { echo "fifo-limit: build failed"; tail -20 $(FIFO_LIMIT_WORK)/build.log; exit 1; }
	@touch $(FIFO_LIMIT_WORK)/results.txt

# Run every bench run at the reset limit
	@case " $(FIFO_LIMIT_PARTS) " in *" runs "*) ;; *) exit 0;; esac; \
	while read -r run; do \
	  name=$$(echo "$$run" | tr -d '+' | tr ' =' '_-'); log=$(FIFO_LIMIT_WORK)/$$name.log; \
	  $(FIFO_LIMIT_WORK)/obj/bench $$run $(FIFO_LIMIT_ARGS) > $$log 2>&1; status=$$?; \
	  most=$$(awk '/^FIGURE tx_fifo_max_flits/ {print $$3}' $$log); \
	  writes=$$(awk '/^FIGURE tx_fifo_writes_checked/ {print $$3}' $$log); \
	  over=$$(grep -c '^ERROR .*transmit FIFO holds' $$log); \
	  verdict=$$(grep -E "^BENCH (PASS|FAIL)" $$log | tail -1); \
	  echo "fifo-limit: $$run: $${writes:-no} writes checked, at most $${most:-?} flits, $$over above the limit"; \
	  echo "fifo-limit:   $${verdict:-no verdict, exit $$status}"; \
	  result=pass; \
	  if [ $$status -ne 0 ] || [ -z "$$most" ] || [ -z "$$writes" ] || [ "$$writes" -eq 0 ] || [ $$over -ne 0 ] \
	     || [ "$$verdict" != "BENCH PASS" ]; then result=fail; fi; \
	  echo "run $$name - $$result $${writes:--} $${most:--} $$over - - - $$(echo "$$run" | tr -d ' ')" >> $(FIFO_LIMIT_WORK)/results.txt; \
	done < $(FIFO_LIMIT_WORK)/runs.txt

# Run the workload, retries and resets at each held limit
	@case " $(FIFO_LIMIT_PARTS) " in *" sweep "*) ;; *) exit 0;; esac; \
	for limit in $(FIFO_LIMIT_SWEEP); do \
	  for word in $(FIFO_LIMIT_SWEEP_RUNS); do \
	    args="$$(echo $$word | sed 's/+/ +/g; s/^ //') +hold_tx_fifo_limit=$$limit"; \
	    name=hold-$${limit}_$$(echo $$word | sed 's/^+//; s/+/_/g; s/=/-/g'); log=$(FIFO_LIMIT_WORK)/$$name.log; \
	    $(FIFO_LIMIT_WORK)/obj/bench $$args $(FIFO_LIMIT_ARGS) > $$log 2>&1; status=$$?; \
	    held=$$(awk '/^FIGURE tx_fifo_limit_held/ {print $$3}' $$log); \
	    most=$$(awk '/^FIGURE tx_fifo_max_flits/ {print $$3}' $$log); \
	    writes=$$(awk '/^FIGURE tx_fifo_writes_checked/ {print $$3}' $$log); \
	    tx=$$(awk '/^FIGURE tx_flit_permille/ {print $$3}' $$log); \
	    rx=$$(awk '/^FIGURE rx_flit_permille/ {print $$3}' $$log); \
	    over=$$(grep -c '^ERROR .*transmit FIFO holds' $$log); \
	    rate=$$(grep -c '^ERROR .*$(RATE_CHECK)' $$log); \
	    other=$$(grep '^ERROR' $$log | grep -v 'transmit FIFO holds' | grep -vc '$(RATE_CHECK)'); \
	    verdict=$$(grep -E "^BENCH (PASS|FAIL)" $$log | tail -1); \
	    case $$word in +test=workload*) workload=1; rates=", tx $${tx:-?} rx $${rx:-?} permille";; *) workload=0; rates="";; esac; \
	    echo "fifo-limit: $$args: held at $${held:-no figure}, $${writes:-no} writes checked," \
	      "at most $${most:-?} flits, $$over above the limit$$rates"; \
	    echo "fifo-limit:   $${verdict:-no verdict, exit $$status}"; \
	    why=""; \
	    [ "$$held" = "$$limit" ] || why="$$why, no held limit of $$limit"; \
	    { [ -n "$$most" ] && [ -n "$$writes" ]; } || why="$$why, an occupancy figure is missing"; \
	    [ $$workload -eq 0 ] || { [ -n "$$tx" ] && [ -n "$$rx" ]; } || why="$$why, a throughput figure is missing"; \
	    [ "$${writes:-0}" -gt 0 ] || why="$$why, no write checked"; \
	    [ $$over -eq 0 ] || why="$$why, $$over writes above the limit"; \
	    [ $$other -eq 0 ] || why="$$why, $$other other errors"; \
	    [ $$status -eq 0 ] || why="$$why, exit $$status"; \
	    case "$$verdict" in \
	      "BENCH PASS") ;; \
	      "BENCH FAIL"*) [ $$rate -gt 0 ] || why="$$why, BENCH FAIL"; ;; \
	      *) why="$$why, no verdict";; \
	    esac; \
	    throughput=-; \
	    if [ $$workload -eq 1 ]; then \
	      throughput=met; \
	      if [ "$${tx:-0}" -lt 995 ] || [ "$${rx:-0}" -lt 995 ]; then \
	        throughput=missed; echo "fifo-limit:   below the throughput figure of 995 permille, not counted as a failure"; \
	      fi; \
	    fi; \
	    if [ $$rate -gt 0 ]; then \
	      throughput=missed; echo "fifo-limit:   the workload failed its receive rate check, not counted as a failure"; \
	    fi; \
	    result=pass; \
	    if [ -n "$$why" ]; then result=fail; echo "fifo-limit:   $$name failed:$${why#,}"; fi; \
	    echo "sweep $$name $$limit $$result $${writes:--} $${most:--} $$over $${tx:--} $${rx:--} $$throughput $$word" \
	      >> $(FIFO_LIMIT_WORK)/results.txt; \
	  done; \
	done

# Count the failures of both parts
	@awk -v runs=$$(wc -l < $(FIFO_LIMIT_WORK)/runs.txt) -v limits="$(FIFO_LIMIT_SWEEP)" \
	  -v per_limit=$(words $(FIFO_LIMIT_SWEEP_RUNS)) -v parts=" $(FIFO_LIMIT_PARTS) " -v work=$(FIFO_LIMIT_WORK) ' \
	  $$1 == "run" { run_count++; if ($$4 != "pass") { run_failed++; run_list = run_list " " $$2 } } \
	  $$1 == "sweep" { sweep_count++; count[$$3]++; if ($$6 > most[$$3]) most[$$3] = $$6; \
	    if ($$4 != "pass") { sweep_failed++; sweep_list = sweep_list " " $$2; failed[$$3]++; names[$$3] = names[$$3] " " $$2 } \
	    if ($$10 == "missed") low_list = low_list " " $$3 } \
	  END { \
	    sweeps = split(limits, held, " ") * per_limit; \
	    if (parts ~ / sweep /) \
	      for (i = 1; i <= sweeps / per_limit; i++) \
	        printf "fifo-limit: held limit %s: %d of %d runs failed, at most %s flits%s\n", held[i], failed[held[i]], \
	          count[held[i]], most[held[i]] == "" ? "?" : most[held[i]], names[held[i]] ? ":" names[held[i]] : ""; \
	    if (parts ~ / runs / && run_count != runs) { print "fifo-limit: " run_count " of " runs " bench runs reported"; run_failed++ } \
	    if (parts ~ / sweep / && sweep_count != sweeps) { print "fifo-limit: " sweep_count " of " sweeps " sweep runs reported"; sweep_failed++ } \
	    runs_text = parts !~ / runs / ? "bench runs not run" : \
	      sprintf("%d of %d bench runs failed:%s", run_failed, run_count, run_list ? run_list : " none"); \
	    sweep_text = parts !~ / sweep / ? "sweep not run" : \
	      sprintf("%d of %d sweep runs failed:%s; workload throughput figure missed at held limits:%s", \
	        sweep_failed, sweep_count, sweep_list ? sweep_list : " none", low_list ? low_list : " none"); \
	    print "fifo-limit: " runs_text "; " sweep_text " (logs in " work ")"; \
	    exit (run_failed + sweep_failed > 0) }' $(FIFO_LIMIT_WORK)/results.txt

# Show that each rule of the check fails on a link that breaks it
# The lower patch lets a flit enter while the count and the pipe together reach
# the limit, one flit more than the exact rule allows. That rule governs limits
# 1 to 5, and every limit while the PHY is not seen reading, so the patch gets
# the bench runs and the sweep at every held limit. The sweep must catch it at
# 2 to 5, which the bench's own traffic never holds. The upper patch grants the
# allowance of two flits from a limit of 5 instead of 6. It changes nothing at
# any other limit, so it gets the sweep at the held limit of 5 alone, and a run
# there must catch it.
#
# Every run that went above the limit on a patch is repeated on the unpatched
# RTL, and it counts as a catch only if it stays within the limit there. A run
# that also fails on the unpatched RTL says nothing of the patch. Each step
# lists the runs that caught its patch and the held limits at which no run
# went above the limit.
FIFO_LIMIT_BAD_WORK = $(SIM_WORK)/fifo_limit_bad
FIFO_LIMIT_LOWER = 1 2 3 4 5 6 7 8
FIFO_LIMIT_UPPER = 5

# Judge a patch: folder, lowest and highest held limit that must catch it
define fifo_limit_caught
	@awk '$$7 > 0 { print $$2, $$3, $$7, $$11 }' $(FIFO_LIMIT_BAD_WORK)/$(1)/check/results.txt \
	  > $(FIFO_LIMIT_BAD_WORK)/$(1)/above.txt
	@counted=0; \
	while read -r name limit over word; do \
	  hold=""; [ "$$limit" = "-" ] || hold="+hold_tx_fifo_limit=$$limit"; \
	  log=$(FIFO_LIMIT_BAD_WORK)/reference/$$name.log; \
	  $(FIFO_LIMIT_BAD_WORK)/reference/obj/bench $$(echo $$word | sed 's/+/ +/g') $$hold $(FIFO_LIMIT_ARGS) > $$log 2>&1; \
	  writes=$$(awk '/^FIGURE tx_fifo_writes_checked/ {print $$3}' $$log); \
	  again=$$(grep -c '^ERROR .*transmit FIFO holds' $$log); \
	  if [ -z "$$writes" ] || [ "$$writes" -eq 0 ]; then \
	    echo "fifo-limit-bad:   $$name checked no write on the unpatched RTL (see $$log)"; exit 1; \
	  elif [ $$again -eq 0 ]; then \
	    echo "fifo-limit-bad:   $$name caught it, $$over writes above the limit, none on the unpatched RTL"; \
	    if [ "$$limit" != "-" ] && [ $$limit -ge $(2) ] && [ $$limit -le $(3) ]; then counted=$$((counted+1)); fi; \
	  else \
	    echo "fifo-limit-bad:   $$name is not counted, $$over writes above the limit and $$again on the unpatched RTL"; \
	  fi; \
	done < $(FIFO_LIMIT_BAD_WORK)/$(1)/above.txt; \
	awk '$$1 == "sweep" && !($$3 in seen) { seen[$$3] = 1; order[++count] = $$3 } \
	  $$1 == "sweep" && $$7 > 0 { above[$$3] = 1 } \
	  END { for (i = 1; i <= count; i++) if (!above[order[i]]) missed = missed " " order[i]; \
	    if (missed) print "fifo-limit-bad:   no run above the limit at held limits" missed }' \
	  $(FIFO_LIMIT_BAD_WORK)/$(1)/check/results.txt; \
	if [ $$counted -eq 0 ]; then \
	  echo "fifo-limit-bad: no sweep run caught the $(1) patch at a held limit from $(2) to $(3)"; exit 1; \
	fi
endef

fifo-limit-bad:
	@rm -rf $(FIFO_LIMIT_BAD_WORK)
	@mkdir -p $(FIFO_LIMIT_BAD_WORK)/lower $(FIFO_LIMIT_BAD_WORK)/upper

# Build the unpatched bench for the repeats
	@$(MAKE) --no-print-directory fifo-limit FIFO_LIMIT_WORK=$(FIFO_LIMIT_BAD_WORK)/reference FIFO_LIMIT_PARTS=none

# Try the bench runs and the sweep on the exact rule plus one flit
	@cp -r rtl $(FIFO_LIMIT_BAD_WORK)/lower/rtl
	@patch -s -p1 -d $(FIFO_LIMIT_BAD_WORK)/lower < tests/cases/tx_fifo_limit_lower_plus_one.patch
	@echo "fifo-limit-bad: the bench runs and the sweep at held limits $(FIFO_LIMIT_LOWER) on the exact rule plus one flit"
	@if $(MAKE) --no-print-directory fifo-limit FIFO_LIMIT_RTL=$(FIFO_LIMIT_BAD_WORK)/lower/rtl \
	  FIFO_LIMIT_WORK=$(FIFO_LIMIT_BAD_WORK)/lower/check FIFO_LIMIT_SWEEP="$(FIFO_LIMIT_LOWER)"; then \
	  echo "fifo-limit-bad: the check passed on the exact rule plus one flit"; exit 1; \
	fi
	$(call fifo_limit_caught,lower,2,5)

# Try the sweep at 5 with the allowance from 5
	@cp -r rtl $(FIFO_LIMIT_BAD_WORK)/upper/rtl
	@patch -s -p1 -d $(FIFO_LIMIT_BAD_WORK)/upper < tests/cases/tx_fifo_limit_upper_from_5.patch
	@echo "fifo-limit-bad: the sweep at held limit $(FIFO_LIMIT_UPPER) with the allowance from a limit of 5"
	@if $(MAKE) --no-print-directory fifo-limit FIFO_LIMIT_RTL=$(FIFO_LIMIT_BAD_WORK)/upper/rtl \
	  FIFO_LIMIT_WORK=$(FIFO_LIMIT_BAD_WORK)/upper/check FIFO_LIMIT_PARTS=sweep FIFO_LIMIT_SWEEP="$(FIFO_LIMIT_UPPER)"; then \
	  echo "fifo-limit-bad: the sweep passed with the allowance from a limit of 5"; exit 1; \
	fi
	$(call fifo_limit_caught,upper,5,5)
	@echo "fifo-limit-bad: failed as expected"

# Require known control outputs after reset, from X, on the RTL
# The ring clock runs at the period of GRADE; xcheck-grades runs both.
XCHECK_PERIOD_NS = $(or $(if $(filter 1410,$(GRADE)),0.709),$(if $(filter 1500,$(GRADE)),0.666),$(error no ring period for grade $(GRADE)))
XCHECK_LOG = $(SIM_WORK)/xcheck_$(GRADE).log

.PHONY: xcheck xcheck-bad xcheck-grades
xcheck: $(SIM_WORK)/rtl.f
	$(POPPY) sim -f $(SIM_WORK)/rtl.f tests/xcheck/xcheck_tb.sv --top xcheck_tb --timescale 1ps/1ps \
	  +period_ns=$(XCHECK_PERIOD_NS) > $(XCHECK_LOG) 2>&1; status=$$?; \
	tail -3 $(XCHECK_LOG); test $$status -eq 0 && grep -q "^PASS xcheck_tb" $(XCHECK_LOG)

xcheck-grades:
	@$(MAKE) --no-print-directory xcheck GRADE=1410
	@$(MAKE) --no-print-directory xcheck GRADE=1500

# Show that the check fails when the ring reset stays unknown
xcheck-bad: $(SIM_WORK)/rtl.f
	@if $(POPPY) sim -f $(SIM_WORK)/rtl.f tests/xcheck/xcheck_tb.sv --top xcheck_tb --timescale 1ps/1ps \
	  +period_ns=$(XCHECK_PERIOD_NS) +unknown_reset > $(SIM_WORK)/xcheck_bad.log 2>&1 && grep -q "^PASS" $(SIM_WORK)/xcheck_bad.log; then \
	  echo "xcheck-bad: the check passed on a bad input"; exit 1; \
	else \
	  grep "xcheck:" $(SIM_WORK)/xcheck_bad.log | tail -2; echo "xcheck-bad: failed as expected"; \
	fi
