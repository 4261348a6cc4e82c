# Formal proofs of the surviving request mutants

PYTHON ?= python3
SBY ?= sby
FORMAL_BUILD := build/formal
FORMAL_MUTANTS := $(FORMAL_BUILD)/mutants
FORMAL_SBY := tests/formal/mutant_proofs.sby

.PHONY: check-mutant-proofs check-mutant-proofs-fault formal-mutants

# Write the mutant copies of the request queue
formal-mutants:
	@mkdir -p $(FORMAL_MUTANTS)
	@for mutant in room room_fault slice_size checked_send_fault xb_valid_fault; do \
	  $(PYTHON) tests/formal/mutate.py $$mutant $(FORMAL_MUTANTS)/$$mutant/xbar_master_request.sv || exit 1; \
	done

# Run one task of an .sby file into a folder of its own, printing its verdict
# and time. Each task runs up to two solver processes, so tasks run one after
# another.
define run_proof_file
	@rm -rf $(FORMAL_BUILD)/$(2) $(FORMAL_BUILD)/$(2).log
	@echo "sby $(1) task $(3) -> $(FORMAL_BUILD)/$(2)"
	@start=$$(date +%s); \
	$(SBY) -j 2 -f -d $(FORMAL_BUILD)/$(2) $(1) $(3) > $(FORMAL_BUILD)/$(2).log 2>&1 || true; \
	echo "$(2): $$(cat $(FORMAL_BUILD)/$(2)/status 2>/dev/null || echo 'no status') after $$(( $$(date +%s) - start )) s"
endef

# Run one task of the mutant proofs, into the folder of its name
run_proof = $(call run_proof_file,$(FORMAL_SBY),$(1),$(1))

# Accept only a finished proof or a cover run that reached every goal
define expect_pass
	@if grep -q '^PASS' $(FORMAL_BUILD)/$(1)/status 2>/dev/null; then \
	  echo "passed: $(1)"; \
	else echo "not passed: $(1), see $(FORMAL_BUILD)/$(1).log"; exit 1; fi
endef

# Expect a base-case counterexample that breaks the named assertion
define expect_counterexample
	@if grep -q '^FAIL' $(FORMAL_BUILD)/$(1)/status 2>/dev/null && \
	    test -s $(FORMAL_BUILD)/$(1)/engine_0/trace.vcd && \
	    grep -Eq 'summary: +failed assertion $(2) .* step [0-9]+' $(FORMAL_BUILD)/$(1).log; then \
	  echo "counterexample as expected: $(1), trace $(FORMAL_BUILD)/$(1)/engine_0/trace.vcd"; \
	else echo "no counterexample: $(1), see $(FORMAL_BUILD)/$(1).log"; exit 1; fi
endef

# Prove both surviving mutants unobservable at the partition's ports, and
# the slice mutant also at the request queue's ports with its two decision
# outputs read under their valids. The cover run shows that the partition
# proof reaches a full spine and a full send-or-drop record.
check-mutant-proofs: formal-mutants
	$(call run_proof,room)
	$(call run_proof,room_cover)
	$(call run_proof,slice_write)
	$(call run_proof,slice_read)
	$(call run_proof,side_write)
	$(call run_proof,side_read)
	$(call expect_pass,room)
	$(call expect_pass,room_cover)
	$(call expect_pass,slice_write)
	$(call expect_pass,slice_read)
	$(call expect_pass,side_write)
	$(call expect_pass,side_read)

# Run the same proofs on observable mutants and expect each to fail
check-mutant-proofs-fault: formal-mutants
	$(call run_proof,room_fault)
	$(call run_proof,slice_fault)
	$(call run_proof,side_fault)
	$(call expect_counterexample,room_fault,room_proof\.same_ready)
	$(call expect_counterexample,slice_fault,slice_miter\.outputs_checked_send)
	$(call expect_counterexample,side_fault,slice_write_side\.ports_equal)

# Wait masks formed ahead of the load, against the masks of the previous RTL
# The previous masks are read from the commit before the change. The proof is
# a k-induction over the heads, trackers and arbiters of the request network,
# one task per master; the random run drives the same harness for a million
# cycles a seed.
MASK_PRIOR_COMMIT ?= 3c0456c
MASK_SOURCES := rtl/basanite_pkg.sv $(FORMAL_BUILD)/prior/prior_xbar_alias_masks.sv MASKS rtl/xbar_alias_tracker.sv \
	rtl/xbar_grant_stage.sv rtl/xbar_round_robin.sv rtl/xbar_slave_credit.sv tests/formal/mask_miter.sv tests/formal/mask_random_tb.sv
MASK_SEEDS ?= 1 2 3 4
VERILATOR ?= verilator

.PHONY: check-mask-equivalence check-mask-equivalence-fault formal-mask-copies

# Pass the build folder to sby, which reads the copies of the masks from it
check-mask-equivalence check-mask-equivalence-fault: export FORMAL_BUILD := $(FORMAL_BUILD)

# Write the previous masks under their own name, and two planted faults
formal-mask-copies:
	@mkdir -p $(FORMAL_BUILD)/prior $(FORMAL_BUILD)/mask_fault $(FORMAL_BUILD)/mask_survivor
	git show $(MASK_PRIOR_COMMIT):rtl/xbar_alias_masks.sv | sed 's/^module xbar_alias_masks /module prior_xbar_alias_masks /' \
	  > $(FORMAL_BUILD)/prior/prior_xbar_alias_masks.sv
	$(PYTHON) tests/formal/mask_faults.py rtl/xbar_alias_masks.sv $(FORMAL_BUILD)

# Build the random run for one copy of the masks
define mask_random_build
	@echo "verilator $(1) -> $(FORMAL_BUILD)/mask_random_$(2)"
	@$(VERILATOR) --binary --assert --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module mask_random_tb \
	  --Mdir $(FORMAL_BUILD)/mask_random_$(2) $(subst MASKS,$(1),$(MASK_SOURCES)) > $(FORMAL_BUILD)/mask_random_$(2).log 2>&1
endef

check-mask-equivalence: formal-mask-copies
	$(call mask_random_build,rtl/xbar_alias_masks.sv,rtl)
	@for seed in $(MASK_SEEDS); do \
	  $(FORMAL_BUILD)/mask_random_rtl/Vmask_random_tb +cycles=1000000 +seed=$$seed | grep -v '^cycle' | tee $(FORMAL_BUILD)/mask_random_rtl_$$seed.log; \
	  grep -q 'MASK RANDOM PASS' $(FORMAL_BUILD)/mask_random_rtl_$$seed.log || exit 1; \
	done
	$(call run_proof_file,tests/formal/mask_equivalence.sby,mask_master_0,master_0)
	$(call run_proof_file,tests/formal/mask_equivalence.sby,mask_master_1,master_1)
	$(call run_proof_file,tests/formal/mask_equivalence.sby,mask_master_2,master_2)
	$(call run_proof_file,tests/formal/mask_equivalence.sby,mask_master_3,master_3)
	$(call run_proof_file,tests/formal/mask_equivalence.sby,mask_master_4,master_4)
	$(call run_proof_file,tests/formal/mask_equivalence.sby,mask_master_5,master_5)
	$(call run_proof_file,tests/formal/mask_equivalence.sby,mask_master_6,master_6)
	$(call run_proof_file,tests/formal/mask_equivalence.sby,mask_master_7,master_7)
	$(call expect_pass,mask_master_0)
	$(call expect_pass,mask_master_1)
	$(call expect_pass,mask_master_2)
	$(call expect_pass,mask_master_3)
	$(call expect_pass,mask_master_4)
	$(call expect_pass,mask_master_5)
	$(call expect_pass,mask_master_6)
	$(call expect_pass,mask_master_7)

# Both planted faults must break the random run and the base case
check-mask-equivalence-fault: formal-mask-copies
	@for fault in mask_fault mask_survivor; do \
	  $(MAKE) --no-print-directory mask-random-fault FAULT=$$fault || exit 1; \
	done
	$(call run_proof_file,tests/formal/mask_equivalence.sby,mask_fault_proof,fault)
	$(call run_proof_file,tests/formal/mask_equivalence.sby,mask_survivor_proof,survivor)
	$(call expect_counterexample,mask_fault_proof,mask_miter\..?g_check\[0\]\.write_equal)
	$(call expect_counterexample,mask_survivor_proof,mask_miter\..?g_check\[6\]\.pending_equal)

.PHONY: mask-random-fault
mask-random-fault:
	$(call mask_random_build,$(FORMAL_BUILD)/$(FAULT)/xbar_alias_masks.sv,$(FAULT))
	@$(FORMAL_BUILD)/mask_random_$(FAULT)/Vmask_random_tb +cycles=1000000 +seed=1 > $(FORMAL_BUILD)/mask_random_$(FAULT).run.log 2>&1 || true
	@if grep -q 'Assertion failed' $(FORMAL_BUILD)/mask_random_$(FAULT).run.log; then \
	  echo "fault found: $(FAULT), $$(grep -m1 'Assertion failed' $(FORMAL_BUILD)/mask_random_$(FAULT).run.log)"; \
	else echo "fault missed: $(FAULT)"; exit 1; fi
