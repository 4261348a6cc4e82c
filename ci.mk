# Continuous integration

SIGNOFF ?= signoff
CI_THREADS ?= 4

.PHONY: ci ci-parts ci-coverage ci-function ci-partition ci-top check-floorplan check-floorplan-fault

# Run the four parts side by side with make -j4
# CI takes the partition only through placement, so the top reads views written from the placed partition.
ci:
	$(MAKE) --no-print-directory ci-parts xbar_master_ABSTRACT_SOURCE=3_place
	@echo "ci: all parts passed"

ci-parts: ci-function ci-partition ci-top ci-coverage

# Lock, design, bench and mutants on the RTL
ci-function:
	$(SIGNOFF) run signoff/basanite_xbar.toml --only lock,design,bench,mutants -j $(CI_THREADS) \
	  --out build/signoff/ci_function

# Line and branch coverage of both levels on the RTL, from the RTL freeze on
ci-coverage:
	$(SIGNOFF) run signoff/basanite_xbar.toml --only coverage -j $(CI_THREADS) --out build/signoff/ci_coverage_basanite_xbar
	$(SIGNOFF) run signoff/xbar_master.toml --only coverage -j $(CI_THREADS) --out build/signoff/ci_coverage_xbar_master

# Partition through placement, its early sign-off, the floorplan targets and the scan and reset simulations
ci-partition: build/xbar_master/3_place.odb
	$(SIGNOFF) run signoff/xbar_master.toml --early build/xbar_master/3_place.odb -j $(CI_THREADS) \
	  --out build/signoff/ci_early_xbar_master
	$(MAKE) --no-print-directory check-floorplan BLOCK=xbar_master ODB=build/xbar_master/3_place.odb
	$(MAKE) --no-print-directory check-floorplan-fault
	$(MAKE) --no-print-directory build/checks/xbar_master_place.v
	$(MAKE) --no-print-directory check-scan BLOCK=xbar_master NETLIST=build/checks/xbar_master_place.v
	$(MAKE) --no-print-directory check-scan-fault FAULT_NETLIST=build/checks/xbar_master_place.v
	$(MAKE) --no-print-directory check-reset BLOCK=xbar_master NETLIST=build/checks/xbar_master_place.v
	$(MAKE) --no-print-directory check-reset-fault FAULT_NETLIST=build/checks/xbar_master_place.v
	$(MAKE) --no-print-directory check-targets-fault
	$(MAKE) --no-print-directory check-ir-maps-fault
	$(MAKE) --no-print-directory check-hold-penalty-fault

# Top's synthesized netlist against its constraints
ci-top: build/basanite_xbar/1_synth.v $(basanite_xbar_VIEWS)
	$(SIGNOFF) run signoff/basanite_xbar.toml --early build/basanite_xbar/1_synth.v -j $(CI_THREADS) \
	  --out build/signoff/ci_early_basanite_xbar

# Hold a placed database to the floorplan and scan targets
check-floorplan:
	@mkdir -p build/checks
	BLOCK=$(BLOCK) ODB=$(ODB) STAGE=$(or $(STAGE),place) $(OPENROAD) -no_init -exit checks/floorplan.tcl \
	  2>&1 | tee build/checks/floorplan_$(BLOCK).log | grep -v '^\[INFO'
	@grep -q 'FLOORPLAN CHECK PASS' build/checks/floorplan_$(BLOCK).log

# Plant floorplan faults in a copy and expect the check to find each one
check-floorplan-fault:
	@mkdir -p build/checks
	BLOCK=xbar_master ODB=build/xbar_master/3_place.odb OUT=build/checks/floorplan_fault.odb \
	  $(OPENROAD) -no_init -exit tests/cases/floorplan_fault.tcl > build/checks/floorplan_fault_make.log 2>&1
	BLOCK=xbar_master ODB=build/checks/floorplan_fault.odb $(OPENROAD) -no_init -exit checks/floorplan.tcl \
	  > build/checks/floorplan_fault.log 2>&1 || true
	@for expected in 'is R0, not MY' 'is on the east side, not north' 'not on scan_en'; do \
	  if grep -q "$$expected" build/checks/floorplan_fault.log; then echo "fault found: $$expected"; \
	  else echo "fault missed: $$expected"; exit 1; fi; \
	done
	@grep -q 'FLOORPLAN CHECK FAIL' build/checks/floorplan_fault.log
