# Project checks outside sign-off

STA ?= sta
CHECK_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))
SIGNOFF_OUT ?= build/signoff
TARGETS_STAGE ?= 6_final
FLAT_MODES ?= func shift
FLAT_CORNERS ?= slow fast
FLAT_SESSIONS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),check-flat-timing-$(mode)-$(corner)))
HOLD_PENALTY_MODES ?= func shift
HOLD_PENALTY_DIR ?= build/checks/hold_penalty
HOLD_PENALTY_FAULT_DIR = $(HOLD_PENALTY_DIR)/fault
HOLD_PENALTY_SESSIONS := $(foreach mode,$(HOLD_PENALTY_MODES),check-hold-penalty-alone-$(mode) check-hold-penalty-$(mode))
LIBERTY_CORNERS ?= slow typical fast
LIBERTY_CHECK_DIR ?= build/checks/liberty
LIBERTY_FAULT_DIR = $(LIBERTY_CHECK_DIR)/fault

.PHONY: signoff-checks signoff-checks-fault check-floorplan-final check-targets check-targets-fault check-targets-fault-top \
	check-flat-timing $(FLAT_SESSIONS) check-flat-timing-fault check-hold-penalty $(HOLD_PENALTY_SESSIONS) \
	check-hold-penalty-fault check-ir-maps check-ir-maps-fault \
	check-liberty $(foreach block,$(BLOCKS),check-liberty-$(block)) check-liberty-fault

# Every check on the final databases and sign-off runs of both levels
signoff-checks: check-floorplan-final check-targets check-flat-timing check-ir-maps check-liberty
	@echo "signoff checks: all passed"

# Every check on its planted faults
signoff-checks-fault: check-targets-fault check-targets-fault-top check-flat-timing-fault check-ir-maps-fault \
	check-liberty-fault
	@echo "signoff checks: every planted fault found"

# Floorplan targets on the final databases
check-floorplan-final:
	$(MAKE) --no-print-directory check-floorplan BLOCK=xbar_master ODB=build/xbar_master/$(TARGETS_STAGE).odb STAGE=final
	$(MAKE) --no-print-directory check-floorplan BLOCK=basanite_xbar ODB=build/basanite_xbar/$(TARGETS_STAGE).odb STAGE=final

# Targets that sign-off does not measure; the top reads the partition's insertion delay from its log
check-targets:
	@mkdir -p build/checks
	@status=0; for block in xbar_master basanite_xbar; do \
	  echo "targets: $$block"; \
	  BLOCK=$$block ODB=build/$$block/$(TARGETS_STAGE).odb SPEF=$(SIGNOFF_OUT)/$$block/parasitics/SS.spef \
	    $(OPENROAD) -no_init -exit checks/targets.tcl \
	    > build/checks/targets_$$block.log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL|see|TARGETS)' build/checks/targets_$$block.log || status=1; \
	done; exit $$status

# Plant an SLVT share over the limit in a copy of the placed partition, which has no clock tree either
check-targets-fault: build/xbar_master/3_place.odb
	@mkdir -p build/checks
	ODB=$< OUT=build/checks/targets_fault.odb $(OPENROAD) -no_init -exit tests/cases/targets_fault.tcl \
	  > build/checks/targets_fault_make.log 2>&1
	BLOCK=xbar_master ODB=build/checks/targets_fault.odb $(OPENROAD) -no_init -exit checks/targets.tcl \
	  > build/checks/targets_fault.log 2>&1 || true
	@for expected in 'FAIL +xbar_master +slvt_share' 'FAIL +xbar_master +clock_tree'; do \
	  if grep -Eq "$$expected" build/checks/targets_fault.log; then echo "fault found: $$expected"; \
	  else echo "fault missed: $$expected"; exit 1; fi; \
	done
	@grep -q 'TARGETS FAIL' build/checks/targets_fault.log

# Drop one pad from a copy of the top's bump map
check-targets-fault-top: build/basanite_xbar/3_place.odb build/basanite_xbar/bumps.toml
	@mkdir -p build/checks
	BUMPS=build/basanite_xbar/bumps.toml OUT=build/checks/bumps_fault.toml $(OPENROAD) -no_init -exit \
	  tests/cases/bumps_fault.tcl > build/checks/bumps_fault_make.log 2>&1
	BLOCK=basanite_xbar ODB=$< BUMPS=build/checks/bumps_fault.toml $(OPENROAD) -no_init -exit checks/targets.tcl \
	  > build/checks/bumps_fault.log 2>&1 || true
	@if grep -Eq 'FAIL +basanite_xbar +bumps .*pads on a grid of' build/checks/bumps_fault.log; then \
	  echo "fault found: missing bump pad"; else echo "fault missed: missing bump pad"; exit 1; fi
	@grep -q 'TARGETS FAIL' build/checks/bumps_fault.log

# Flat timing of the top with every partition copy, one session a mode and corner
define flat_session
check-flat-timing-$(1)-$(2):
	@mkdir -p build/checks/flat
	TOP_OUT=$(SIGNOFF_OUT)/basanite_xbar PARTITION_OUT=$(SIGNOFF_OUT)/xbar_master MODE=$(1) CORNER=$(2) \
	  $(STA) -no_init -threads $(THREADS) -exit checks/flat_timing.tcl > build/checks/flat/$(1)_$(2).log 2>&1 || true
	@grep -E '^(flat|FLAT)' build/checks/flat/$(1)_$(2).log
	@grep -q 'FLAT TIMING PASS' build/checks/flat/$(1)_$(2).log
endef
$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_session,$(mode),$(corner)))))

check-flat-timing: $(FLAT_SESSIONS)
	@echo "flat timing: $(FLAT_MODES) at $(FLAT_CORNERS) passed"

# Plant an unknown cell, dropped nets and a missing corner in copies of both runs
check-flat-timing-fault:
	@mkdir -p build/checks/flat_fault
	TOP_OUT=$(SIGNOFF_OUT)/basanite_xbar PARTITION_OUT=$(SIGNOFF_OUT)/xbar_master FAULT_DIR=build/checks/flat_fault \
	  $(STA) -no_init -exit tests/cases/flat_timing_fault.tcl > build/checks/flat_fault/make.log 2>&1
	@for corner in slow fast; do \
	  TOP_OUT=build/checks/flat_fault/basanite_xbar PARTITION_OUT=build/checks/flat_fault/xbar_master \
	  REPORT_DIR=build/checks/flat_fault MODE=func CORNER=$$corner \
	    $(STA) -no_init -threads $(THREADS) -exit checks/flat_timing.tcl > build/checks/flat_fault/$$corner.log 2>&1 || true; \
	done
	@for expected in 'slow:have no Liberty cell' 'slow:loaded nets have no parasitics' 'fast:FF.spef is missing'; do \
	  if grep -q "$${expected#*:}" build/checks/flat_fault/$${expected%%:*}.log; then echo "fault found: $$expected"; \
	  else echo "fault missed: $$expected"; exit 1; fi; \
	done
	@grep -q 'FLAT TIMING FAIL func slow' build/checks/flat_fault/slow.log
	@grep -q 'FLAT TIMING FAIL func fast' build/checks/flat_fault/fast.log

# Hold of the partition's endpoints at FF, alone and then flat in the top, one pair of sessions a mode
define hold_penalty_session
check-hold-penalty-alone-$(1):
	@mkdir -p $(HOLD_PENALTY_DIR)
	STEP=alone MODE=$(1) PARTITION_OUT=$(SIGNOFF_OUT)/xbar_master REPORT_DIR=$(HOLD_PENALTY_DIR) \
	  $(STA) -no_init -threads $(THREADS) -exit checks/hold_penalty.tcl > $(HOLD_PENALTY_DIR)/alone_$(1).log 2>&1 || true
	@grep -E '^(hold penalty|HOLD PENALTY)' $(HOLD_PENALTY_DIR)/alone_$(1).log
	@grep -q 'HOLD PENALTY PASS' $(HOLD_PENALTY_DIR)/alone_$(1).log

check-hold-penalty-$(1): check-hold-penalty-alone-$(1)
	STEP=flat MODE=$(1) TOP_OUT=$(SIGNOFF_OUT)/basanite_xbar PARTITION_OUT=$(SIGNOFF_OUT)/xbar_master \
	  REPORT_DIR=$(HOLD_PENALTY_DIR) \
	  $(STA) -no_init -threads $(THREADS) -exit checks/hold_penalty.tcl > $(HOLD_PENALTY_DIR)/flat_$(1).log 2>&1 || true
	@grep -E '^(hold penalty|HOLD PENALTY)' $(HOLD_PENALTY_DIR)/flat_$(1).log
	@grep -q 'HOLD PENALTY PASS' $(HOLD_PENALTY_DIR)/flat_$(1).log
endef
$(foreach mode,$(HOLD_PENALTY_MODES),$(eval $(call hold_penalty_session,$(mode))))

check-hold-penalty: $(foreach mode,$(HOLD_PENALTY_MODES),check-hold-penalty-$(mode))
	@echo "hold penalty: $(HOLD_PENALTY_MODES) at FF passed"

# Name a partition without parasitics, break a line of the slacks alone and give a margin that is no number
check-hold-penalty-fault:
	@rm -rf $(HOLD_PENALTY_FAULT_DIR)
	@mkdir -p $(HOLD_PENALTY_FAULT_DIR)
	@printf 'pin,slack_ps\n_1_/D,12.500\n_2_/D,fast\n' > $(HOLD_PENALTY_FAULT_DIR)/alone_func.csv
	STEP=alone MODE=func PARTITION_OUT=$(HOLD_PENALTY_FAULT_DIR)/xbar_master REPORT_DIR=$(HOLD_PENALTY_FAULT_DIR) \
	  $(STA) -no_init -exit checks/hold_penalty.tcl > $(HOLD_PENALTY_FAULT_DIR)/missing.log 2>&1 || true
	STEP=flat MODE=func HOLD_MARGIN_PS=four REPORT_DIR=$(HOLD_PENALTY_FAULT_DIR) \
	  $(STA) -no_init -exit checks/hold_penalty.tcl > $(HOLD_PENALTY_FAULT_DIR)/broken.log 2>&1 || true
	@for expected in 'missing:FF.spef is missing' 'broken:line 3 of .* cannot be parsed' \
	    "broken:hold margin 'four' from HOLD_MARGIN_PS is not a number"; do \
	  log=$(HOLD_PENALTY_FAULT_DIR)/$${expected%%:*}.log; \
	  if grep -q "$${expected#*:}" $$log && grep -q 'HOLD PENALTY FAIL' $$log; then echo "fault found: $$expected"; \
	  else echo "fault missed: $$expected, see $$log"; exit 1; fi; \
	done

# Each level's Liberty views against its flat layout, one session a corner
# The top is timed with every partition copy flat, from the partition's own views.
check-liberty: $(foreach block,$(BLOCKS),check-liberty-$(block))
	@echo "liberty views: $(BLOCKS) at $(LIBERTY_CORNERS) passed"

check-liberty-xbar_master: xbar_master-views
check-liberty-basanite_xbar: basanite_xbar-views xbar_master-views

$(foreach block,$(BLOCKS),check-liberty-$(block)): check-liberty-%:
	@mkdir -p $(LIBERTY_CHECK_DIR)
	@status=0; for corner in $(LIBERTY_CORNERS); do \
	  LEVEL=$* CORNER=$$corner VIEWS_DIR=$(VIEWS_DIR) REPORT_DIR=$(LIBERTY_CHECK_DIR) \
	    $(STA) -no_init -threads $(THREADS) -exit checks/liberty_vs_flat.tcl > $(LIBERTY_CHECK_DIR)/$*_$$corner.log 2>&1 || true; \
	  grep -E '^(liberty|LIBERTY)' $(LIBERTY_CHECK_DIR)/$*_$$corner.log || true; \
	  grep -q 'LIBERTY CHECK PASS' $(LIBERTY_CHECK_DIR)/$*_$$corner.log || status=1; \
	done; exit $$status

# Shift one arc of a copy of the partition's slow view by 40 ps, break a line in another, and name a missing file
check-liberty-fault: xbar_master-views
	@rm -rf $(LIBERTY_FAULT_DIR)
	@mkdir -p $(LIBERTY_FAULT_DIR)
	VIEW=$(VIEWS_DIR)/xbar_master/xbar_master_slow.lib PORT=mst_arready SHIFT_PS=40 OUT=$(LIBERTY_FAULT_DIR) \
	  $(STA) -no_init -exit tests/cases/liberty_fault.tcl > $(LIBERTY_FAULT_DIR)/make.log 2>&1
	@for fault in shifted broken missing; do \
	  LEVEL=xbar_master CORNER=slow VIEWS_DIR=$(VIEWS_DIR) LIBERTY=$(LIBERTY_FAULT_DIR)/$$fault.lib REPORT_DIR=$(LIBERTY_FAULT_DIR) \
	    $(STA) -no_init -threads $(THREADS) -exit checks/liberty_vs_flat.tcl > $(LIBERTY_FAULT_DIR)/$$fault.log 2>&1 || true; \
	done
	@for expected in 'shifted:FAIL mst_arready rising_edge rise differs by \+[34][0-9]\.' 'broken:cannot be parsed: area = 12.5' \
	    'missing:missing.lib is missing or empty'; do \
	  log=$(LIBERTY_FAULT_DIR)/$${expected%%:*}.log; \
	  if grep -Eq "$${expected#*:}" $$log && grep -q 'LIBERTY CHECK FAIL' $$log; then echo "fault found: $$expected"; \
	  else echo "fault missed: $$expected, see $$log"; exit 1; fi; \
	done
	@test "$$(grep -c ': FAIL ' $(LIBERTY_FAULT_DIR)/shifted.log)" -eq 1 || \
	  { echo "fault run: the shifted view fails on more than its one arc, see $(LIBERTY_FAULT_DIR)/shifted.log"; exit 1; }

# Static IR-drop maps of both rails at both levels
check-ir-maps:
	$(CHECK_PYTHON) checks/ir_map.py $(SIGNOFF_OUT)/xbar_master $(SIGNOFF_OUT)/basanite_xbar --pictures build/checks/ir

# Read an unparsable, a missing and an empty voltage file
check-ir-maps-fault:
	@rm -rf build/checks/ir_fault
	@mkdir -p build/checks/ir_fault
	cp -r tests/cases/ir_fault build/checks/ir_fault/empty
	: > build/checks/ir_fault/empty/ir/VDD.voltage.csv
	$(CHECK_PYTHON) checks/ir_map.py tests/cases/ir_fault build/checks/ir_fault/empty --pictures build/checks/ir_fault \
	  > build/checks/ir_fault/fault.log 2>&1 || true
	@for expected in 'line 4: cannot read' 'ir_fault/ir/VSS.voltage.csv is missing' 'empty/ir/VDD.voltage.csv is empty'; do \
	  if grep -q "$$expected" build/checks/ir_fault/fault.log; then echo "fault found: $$expected"; \
	  else echo "fault missed: $$expected"; exit 1; fi; \
	done
	@grep -q 'IR MAPS FAIL' build/checks/ir_fault/fault.log
