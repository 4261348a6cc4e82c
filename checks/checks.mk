# Scan shift and reset simulations of the netlists

PYTHON ?= python3
OPENROAD ?= openroad
CHECK_THREADS ?= 4
SCAN_SIMULATOR ?= verilator
NETLIST ?= build/$(BLOCK)/6_final.v
PARTITION_NETLIST ?= build/xbar_master/6_final.v
FAULT_NETLIST ?= build/xbar_master/6_final.v
SCAN_FAULTS := build/checks/scan/fault
RESET_FAULTS := build/checks/reset/fault

# The top reads the partition's netlist for the module behind u_master0 to u_master7
check_netlists = --netlist $(NETLIST) $(if $(filter basanite_xbar,$(BLOCK)),--netlist $(PARTITION_NETLIST))
check_scan = $(PYTHON) checks/scan_shift.py --simulator $(SCAN_SIMULATOR) --threads $(CHECK_THREADS)
check_reset = $(PYTHON) checks/reset_x.py

.PHONY: check-scan check-scan-fault check-reset check-reset-fault

# Write the netlist of a placed level, so that the checks can run before routing
build/checks/%_place.v: build/%/3_place.odb checks/write_netlist.tcl
	@mkdir -p build/checks
	ODB=$< NETLIST=$@ $(OPENROAD) -no_init -exit checks/write_netlist.tcl > build/checks/$*_place_netlist.log 2>&1

# Trace every chain of a level and shift a pattern through all of them
check-scan:
	@test -n "$(BLOCK)" || { echo "name the level: make check-scan BLOCK=xbar_master"; exit 1; }
	@mkdir -p build/checks/scan
	$(check_scan) --top $(BLOCK) $(check_netlists) --work build/checks/scan/$(BLOCK) \
	  2>&1 | tee build/checks/scan_$(BLOCK).log
	@grep -q '^SCAN SHIFT PASS' build/checks/scan_$(BLOCK).log

# Run the scan check on one planted case and expect its failure
define expect_scan_fault
	@$(check_scan) --top xbar_master --netlist $(SCAN_FAULTS)/$(1).v --work $(SCAN_FAULTS)/$(1) \
	  > $(SCAN_FAULTS)/$(1).log 2>&1 || true
	@if grep -q '^SCAN SHIFT FAIL' $(SCAN_FAULTS)/$(1).log && grep -Eq '$(2)' $(SCAN_FAULTS)/$(1).log; then \
	  echo "fault found: $(1)"; else echo "fault missed: $(1), see $(SCAN_FAULTS)/$(1).log"; exit 1; fi
endef

# Plant scan faults in copies of the partition's netlist and expect the check to find each one
check-scan-fault:
	@mkdir -p $(SCAN_FAULTS)
	$(PYTHON) tests/cases/scan_shift_fault.py --top xbar_master --netlist $(FAULT_NETLIST) --out $(SCAN_FAULTS)
	@rm -f $(SCAN_FAULTS)/missing.v
	$(call expect_scan_fault,missing,netlist .* does not exist)
	$(call expect_scan_fault,unknown_cell,SDFHx7_ASAP7_75t_L. which no Liberty file or netlist module defines)
	$(call expect_scan_fault,cut,chain 0 breaks after)
	$(call expect_scan_fault,shift,chain 0:.* [1-9][0-9]* differ)
	@grep -Eq 'chain 1:.* [1-9][0-9]* differ' $(SCAN_FAULTS)/shift.log || \
	  { echo "fault missed: shift, chain 1 passed with a falling-edge flip-flop"; exit 1; }

# Hold every control output of a level to known values after each reset
check-reset:
	@test -n "$(BLOCK)" || { echo "name the level: make check-reset BLOCK=xbar_master"; exit 1; }
	@mkdir -p build/checks/reset
	$(check_reset) --top $(BLOCK) $(check_netlists) --work build/checks/reset/$(BLOCK) \
	  2>&1 | tee build/checks/reset_$(BLOCK).log
	@grep -q '^RESET X PASS' build/checks/reset_$(BLOCK).log

# Cut the reset out of the flip-flop behind mst_arready and expect the check to see it
check-reset-fault:
	@mkdir -p $(RESET_FAULTS)
	$(PYTHON) tests/cases/reset_x_fault.py --top xbar_master --netlist $(FAULT_NETLIST) \
	  --port mst_arready --out $(RESET_FAULTS)/reset_cut.v
	@$(check_reset) --top xbar_master --netlist $(RESET_FAULTS)/reset_cut.v --work $(RESET_FAULTS) \
	  > $(RESET_FAULTS)/reset_cut.log 2>&1 || true
	@if grep -q '^RESET X FAIL' $(RESET_FAULTS)/reset_cut.log && \
	    grep -q 'mst_arready = x' $(RESET_FAULTS)/reset_cut.log; then \
	  echo "fault found: mst_arready unknown after reset"; \
	else echo "fault missed: see $(RESET_FAULTS)/reset_cut.log"; exit 1; fi
