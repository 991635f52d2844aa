formal_dir   := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
formal_mk    := $(formal_dir)/formal.mk
FORMAL_BUILD ?= $(abspath $(formal_dir)/../build/formal)
FORMAL_JOBS  ?= 3

FORMAL_PROOFS := row_fifo bank_pairs out_fifo_pointers config_write drain_source

# Tasks run by each proof target, all when empty. The fault tasks are run apart,
# because they must fail.
FORMAL_TASKS_config_write := prove_slave cover_slave prove_relay prove_partition_regs prove_core_registers
FORMAL_TASKS_drain_source := prove cover

# Fault tasks and the assertion that each must fail on
FORMAL_FAULTS := config_write:fault_slave:a_request_write drain_source:fault:a_word_lane

.PHONY: formal formal-tools formal-faults $(addprefix formal-,$(FORMAL_PROOFS))

# ALL PROOFS
# Every proof runs even when an earlier one fails, and the target fails if any did.
formal: formal-tools
	@status=0; \
	for proof in $(FORMAL_PROOFS); do \
	  $(MAKE) --no-print-directory -f $(formal_mk) formal-$$proof || status=1; \
	done; \
	$(MAKE) --no-print-directory -f $(formal_mk) formal-faults || status=1; \
	if [ $$status -ne 0 ]; then echo "formal: FAIL (see $(FORMAL_BUILD))" >&2; exit 1; fi; \
	echo "formal: PASS"

formal-tools:
	@test -n "$$PDK_ROOT" || { echo "formal: PDK_ROOT not set" >&2; exit 1; }
	@for tool in sby yosys yosys-smtbmc yices-smt2 z3; do \
	  command -v $$tool >/dev/null || { echo "formal: $$tool not found" >&2; exit 1; }; \
	done

# ONE PROOF
# sby exits non-zero on FAIL, UNKNOWN, TIMEOUT and ERROR of any task, so an
# undecided proof or an unreached cover stops here.
$(addprefix formal-,$(FORMAL_PROOFS)): formal-%: formal-tools
	@mkdir -p $(FORMAL_BUILD)
	cd $(formal_dir) && TMPDIR=/tmp sby -f -j $(FORMAL_JOBS) --sequential --prefix $(FORMAL_BUILD)/$* $*.sby $(FORMAL_TASKS_$*)

# FAULT CASES
# Each fault task must end in FAIL with its named assertion among the failures. A
# pass, an error or a time-out fails the target.
formal-faults: formal-tools
	@mkdir -p $(FORMAL_BUILD)
	@status=0; \
	for fault in $(FORMAL_FAULTS); do \
	  proof=$${fault%%:*}; rest=$${fault#*:}; task=$${rest%%:*}; property=$${rest#*:}; \
	  log=$(FORMAL_BUILD)/$${proof}_$$task.log; \
	  (cd $(formal_dir) && TMPDIR=/tmp sby -f -j 1 --prefix $(FORMAL_BUILD)/$$proof $$proof.sby $$task) > $$log 2>&1; \
	  if grep -q "DONE (FAIL" $$log && grep -q "failed assertion .*$$property at" $$log; then \
	    echo "$$proof $$task: FAIL on $$property, as expected"; \
	  else \
	    echo "$$proof $$task: did not fail on $$property (see $$log)" >&2; status=1; \
	  fi; \
	done; \
	exit $$status
