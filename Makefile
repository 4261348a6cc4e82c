# Basanite-XBAR build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

BLOCKS := xbar_master basanite_xbar
THREADS ?= 4
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))

# The partition is synthesized from its own files, so top-level RTL edits leave it alone
xbar_master_RTL ?= rtl/basanite_pkg.sv $(sort $(wildcard rtl/xbar_master*.sv)) rtl/xbar_table_sram.sv
basanite_xbar_RTL ?= $(RTL_FILES)
YOSYS ?= yosys
OPENROAD ?= openroad
PYTHON ?= python3
PYTHON_EXE ?= python3
KLAYOUT ?= klayout
ASAP7 = $(FLOW_HOME)/platforms/asap7
ASAP7_CELL_LEFS = $(foreach flavour,L R SL,$(ASAP7)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
ASAP7_CELL_GDS = $(foreach flavour,L R SL,$(ASAP7)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
xbar_master_LEFS = $(ASAP7)/lef/fakeram7_256x32.lef
basanite_xbar_LEFS = build/xbar_master/xbar_master.lef
basanite_xbar_GDS = build/xbar_master/6_final.gds

export FLOW_HOME THREADS

ifeq ($(FLOW_HOME),)
$(error FLOW_HOME must point at the OpenROAD flow scripts, which hold platforms/asap7)
endif

.PHONY: all FORCE $(foreach block,$(BLOCKS),$(foreach stage,synth floorplan place cts grt route eco final abstract clean,$(block)-$(stage)))

all: basanite_xbar-place

# Rewrite a stage key only when the hash of its inputs and settings changes,
# so that a stage is redone on a change of content and never on a date alone.
define write_key
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

# Run one tool session, logging its output
define run_tool
	@mkdir -p $(dir $(2))
	@echo "$(1) -> $(2)"
	@start=$$(date +%s); \
	$(1) > $(2) 2>&1 || { tail -20 $(2); echo "failed, see $(2)"; exit 1; }; \
	echo "done in $$(( $$(date +%s) - start )) s"
endef

# Stage rules of one block
define block_rules
$(1)_SDC_FUNC ?= constraints/$(1)_func.sdc
$(1)_SDC_SHIFT ?= constraints/$(1)_shift.sdc
$(1)_ABSTRACT_SOURCE ?= 6_final
$(1)_CTS_SOURCE ?= 3_place
$(1)_ECO_SCRIPT ?= flow/lib/eco.tcl
$(1)_ENV = BLOCK=$(1) BUILD_DIR=build/$(1) SDC_FUNC=$$($(1)_SDC_FUNC) SDC_SHIFT=$$($(1)_SDC_SHIFT) \
	ABSTRACT_SOURCE=$$($(1)_ABSTRACT_SOURCE)

$(1)-synth: build/$(1)/1_synth.v
$(1)-floorplan: build/$(1)/2_floorplan.odb
$(1)-place: build/$(1)/3_place.odb
$(1)-abstract: build/$(1)/$(1).lef build/$(1)/$(1)_slow.lib build/$(1)/$(1)_typical.lib build/$(1)/$(1)_fast.lib

build/$(1)/1_synth.key: $$($(1)_RTL) flow/lib/synth.tcl flow/lib/procs.tcl flow/$(1)/setup.tcl FORCE
	$$(call write_key,$(1) synth)

build/$(1)/1_synth.v: build/$(1)/1_synth.key | $$($(1)_EARLY_VIEWS)
	@mkdir -p build/$(1)/reports
	$$(call run_tool,env $$($(1)_ENV) $$($(1)_EARLY_ENV) RTL_FILES="$$($(1)_RTL)" $$(YOSYS) -c flow/lib/synth.tcl,build/$(1)/logs/1_synth.log)

build/$(1)/2_floorplan.key: build/$(1)/1_synth.v $$($(1)_SDC_FUNC) $$($(1)_EARLY_VIEWS) flow/lib/setup.tcl flow/lib/floorplan.tcl \
		flow/lib/procs.tcl flow/$(1)/setup.tcl flow/$(1)/floorplan.tcl flow/$(1)/pdn.tcl FORCE
	$$(call write_key,$(1) floorplan)

build/$(1)/2_floorplan.odb: build/$(1)/2_floorplan.key
	@mkdir -p build/$(1)/reports
	$$(call run_tool,env $$($(1)_ENV) $$($(1)_EARLY_ENV) $$(OPENROAD) -no_init -exit flow/lib/floorplan.tcl,build/$(1)/logs/2_floorplan.log)

build/$(1)/3_place.key: build/$(1)/2_floorplan.odb $$($(1)_SDC_FUNC) flow/lib/setup.tcl flow/lib/place.tcl $$(wildcard flow/$(1)/placement_plan.tcl) \
		flow/lib/report.tcl flow/lib/procs.tcl flow/$(1)/setup.tcl FORCE
	$$(call write_key,$(1) place)

build/$(1)/3_place.odb: build/$(1)/3_place.key
	$$(call run_tool,env $$($(1)_ENV) $$($(1)_EARLY_ENV) $$(OPENROAD) -no_init -exit flow/lib/place.tcl,build/$(1)/logs/3_place.log)

build/$(1)/4_cts.key: build/$(1)/$$($(1)_CTS_SOURCE).odb $$($(1)_SDC_FUNC) flow/lib/setup.tcl flow/lib/cts.tcl \
		flow/lib/report.tcl flow/lib/procs.tcl flow/$(1)/setup.tcl flow/$(1)/closing.tcl $$(wildcard flow/$(1)/cts.tcl flow/$(1)/clock_procs.tcl) \
		$$($(1)_VIEWS) FORCE
	$$(call write_key,$(1) cts $$($(1)_CTS_SOURCE))

build/$(1)/4_cts.odb: build/$(1)/4_cts.key
	$$(call run_tool,env $$($(1)_ENV) CTS_SOURCE=$$($(1)_CTS_SOURCE) $$(OPENROAD) -no_init -exit flow/lib/cts.tcl,build/$(1)/logs/4_cts.log)

build/$(1)/5_1_grt.key: build/$(1)/4_cts.odb $$($(1)_SDC_FUNC) flow/lib/setup.tcl flow/lib/global_route.tcl \
		flow/lib/report.tcl flow/lib/procs.tcl flow/$(1)/setup.tcl flow/$(1)/closing.tcl \
		$$(wildcard flow/$(1)/clock_procs.tcl flow/$(1)/route_clock.tcl) FORCE
	$$(call write_key,$(1) global route)

build/$(1)/5_1_grt.odb: build/$(1)/5_1_grt.key
	$$(call run_tool,env $$($(1)_ENV) $$(OPENROAD) -no_init -exit flow/lib/global_route.tcl,build/$(1)/logs/5_1_grt.log)

build/$(1)/5_route.key: build/$(1)/5_1_grt.odb flow/lib/setup.tcl flow/lib/detail_route.tcl flow/lib/procs.tcl \
		flow/$(1)/setup.tcl flow/$(1)/closing.tcl FORCE
	$$(call write_key,$(1) detailed route)

build/$(1)/5_route.odb: build/$(1)/5_route.key
	$$(call run_tool,env $$($(1)_ENV) $$(OPENROAD) -no_init -exit flow/lib/detail_route.tcl,build/$(1)/logs/5_route.log)

# Repair the last hold misses on the routed layout by swapping cells between
# Vt flavours, which keeps every cell's footprint, pins and wires
build/$(1)/5_2_eco.key: build/$(1)/5_route.odb $$($(1)_SDC_FUNC) flow/lib/setup.tcl flow/lib/eco.tcl \
		$$(wildcard flow/$(1)/eco.tcl) flow/lib/eco_apply.tcl \
		flow/lib/procs.tcl flow/$(1)/setup.tcl flow/$(1)/closing.tcl FORCE
	$$(call write_key,$(1) eco)

build/$(1)/5_2_eco.odb: build/$(1)/5_2_eco.key
	$$(call run_tool,env $$($(1)_ENV) $$(OPENROAD) -no_init -exit $$($(1)_ECO_SCRIPT),build/$(1)/logs/5_2_eco.log)
	$$(call run_tool,env $$($(1)_ENV) $$(OPENROAD) -no_init -exit flow/lib/eco_apply.tcl,build/$(1)/logs/5_2_eco_apply.log)

build/$(1)/6_final.key: build/$(1)/5_2_eco.odb $$($(1)_SDC_FUNC) flow/lib/setup.tcl flow/lib/finish.tcl \
		flow/lib/report.tcl flow/lib/procs.tcl flow/$(1)/setup.tcl flow/$(1)/closing.tcl FORCE
	$$(call write_key,$(1) finish)

build/$(1)/6_final.odb build/$(1)/6_final.def build/$(1)/6_final.v build/$(1)/6_final.spef &: build/$(1)/6_final.key
	$$(call run_tool,env $$($(1)_ENV) $$(OPENROAD) -no_init -exit flow/lib/finish.tcl,build/$(1)/logs/6_final.log)

# Stream the layout, with the cells' and macros' GDS merged in
build/$(1)/6_final.gds: build/$(1)/6_final.def $$($(1)_GDS)
	@mkdir -p build/$(1)/logs
	$$(PYTHON_EXE) $$(FLOW_HOME)/util/generate_klayout_tech.py --template $$(ASAP7)/KLayout/asap7.lyt \
	  --output build/$(1)/klayout.lyt --reference-dir build/$(1) \
	  --lef-files $$(ASAP7)/lef/asap7_tech_1x_201209.lef $$(ASAP7_CELL_LEFS) $$($(1)_LEFS) > build/$(1)/logs/6_gds.log
	$$(call run_tool,env GDS_ALLOW_EMPTY='fakeram7_.*' $$(KLAYOUT) -zz -rd design_name=$(1) -rd in_def=build/$(1)/6_final.def \
	  -rd in_files="$$(ASAP7_CELL_GDS) $$($(1)_GDS)" -rd seal_file= -rd out_file=$$@ \
	  -rd tech_file=build/$(1)/klayout.lyt -rd layer_map= -r $$(FLOW_HOME)/util/def2stream.py,build/$(1)/logs/6_gds_merge.log)

$(1)-cts: build/$(1)/4_cts.odb
$(1)-grt: build/$(1)/5_1_grt.odb
$(1)-route: build/$(1)/5_route.odb
$(1)-eco: build/$(1)/5_2_eco.odb
$(1)-final: build/$(1)/6_final.odb build/$(1)/6_final.gds

$(1)-clean:
	rm -rf build/$(1)
endef

# Abstract and timing views of one stage, one session a view
# Arguments: level, folder, stage, key file, key label and log prefix
define abstract_views
$(2)/$(4): build/$(1)/$(3).odb $(if $(filter 6_final,$(3)),build/$(1)/6_final.spef) $$($(1)_SDC_FUNC) flow/lib/setup.tcl \
		flow/lib/abstract.tcl flow/lib/procs.tcl flow/$(1)/setup.tcl FORCE
	$$(call write_key,$(1) $(5))

$(2)/$(1).lef: $(2)/$(4)
	$$(call run_tool,env $$($(1)_ENV) ABSTRACT_SOURCE=$(3) VIEW_DIR=$(2) CORNERS=slow VIEW=lef \
	  $$(OPENROAD) -no_init -exit flow/lib/abstract.tcl,$(6)_lef.log)

$(2)/$(1)_%.lib: $(2)/$(4)
	$$(call run_tool,env $$($(1)_ENV) ABSTRACT_SOURCE=$(3) VIEW_DIR=$(2) CORNERS=$$* VIEW=liberty \
	  $$(OPENROAD) -no_init -exit flow/lib/abstract.tcl,$(6)_$$*.log)
endef

# The top reads each partition's abstract and timing views
# Up to its placement it reads the views of the placed partition, so that it
# can start before the partition is routed. From the clock tree on it reads
# the routed partition's views, to which its tree is balanced.
basanite_xbar_VIEWS := build/xbar_master/xbar_master.lef build/xbar_master/xbar_master_slow.lib \
	build/xbar_master/xbar_master_typical.lib build/xbar_master/xbar_master_fast.lib
basanite_xbar_EARLY_VIEWS := $(subst build/xbar_master/,build/xbar_master/place_views/,$(basanite_xbar_VIEWS))
basanite_xbar_EARLY_ENV := PARTITION_VIEWS=build/xbar_master/place_views

# The top stitches its chains through the partitions' chains before its tree
basanite_xbar_CTS_SOURCE := 3_scan

basanite_xbar_ECO_SCRIPT := flow/basanite_xbar/eco.tcl

$(foreach block,$(BLOCKS),$(eval $(call block_rules,$(block))))

# Views of the routed level, and of the placed level, which a parent reads up to its own placement
$(foreach block,$(BLOCKS),$(eval $(call abstract_views,$(block),build/$(block),$($(block)_ABSTRACT_SOURCE),abstract.key,abstract $($(block)_ABSTRACT_SOURCE),build/$(block)/logs/abstract)))
$(foreach block,$(BLOCKS),$(eval $(call abstract_views,$(block),build/$(block)/place_views,3_place,views.key,place views,build/$(block)/logs/place_views)))

# Hand-off views
include flow/views.mk

.PHONY: basanite_xbar-scan
basanite_xbar-scan: build/basanite_xbar/3_scan.odb

build/basanite_xbar/3_scan.key: build/basanite_xbar/3_place.odb build/xbar_master/3_place.odb constraints/basanite_xbar_func.sdc \
		flow/lib/setup.tcl flow/lib/procs.tcl flow/lib/report.tcl flow/basanite_xbar/setup.tcl flow/basanite_xbar/scan.tcl \
		flow/basanite_xbar/transport.tcl FORCE
	$(call write_key,basanite_xbar scan)

build/basanite_xbar/3_scan.odb: build/basanite_xbar/3_scan.key
	$(call run_tool,env $(basanite_xbar_ENV) $(basanite_xbar_EARLY_ENV) PARTITION_SCAN_ODB=build/xbar_master/3_place.odb \
	  $(OPENROAD) -no_init -exit flow/basanite_xbar/scan.tcl,build/basanite_xbar/logs/3_scan.log)

# Bump feed points on the top's grid, for sign-off's power sources
.PHONY: basanite_xbar-bumps
basanite_xbar-bumps basanite_xbar-floorplan basanite_xbar-place: build/basanite_xbar/bumps.toml

build/basanite_xbar/bumps.key: build/basanite_xbar/2_floorplan.odb flow/lib/procs.tcl flow/basanite_xbar/setup.tcl \
		flow/basanite_xbar/bumps.tcl FORCE
	$(call write_key,basanite_xbar bumps)

build/basanite_xbar/bumps.toml: build/basanite_xbar/bumps.key
	$(call run_tool,$(OPENROAD) -no_init -exit flow/basanite_xbar/bumps.tcl,build/basanite_xbar/logs/bumps.log)

# Protocol models
ifneq ($(wildcard model/model.mk),)
include model/model.mk
else
.PHONY: model
model:
	@echo "model/model.mk is missing, so no model can run"
	@exit 1
endif

# Continuous integration
include ci.mk
include checks/checks.mk
include tests/formal/formal.mk
include checks/targets.mk

# Placement pictures, drawn from the placed database
# Fill and tap cells are drawn grey; PICTURE_STAGE=6_final draws the finished layout
PICTURE_WIDTH ?= 700
PICTURE_STAGE ?= 3_place
PICTURE_NAME = $(subst 3_place,place,$(subst 6_final,final,$(PICTURE_STAGE)))
.PHONY: $(foreach block,$(BLOCKS),$(block)-picture)
$(foreach block,$(BLOCKS),$(block)-picture): %-picture: build/%/$(PICTURE_STAGE).odb
	@mkdir -p build/pictures
	PICTURE_ODB=$< PICTURE_DUMP=build/pictures/$*_$(PICTURE_NAME).txt $(OPENROAD) -no_init -exit flow/lib/picture.tcl \
	  > build/pictures/$*_picture.log 2>&1
	$(PYTHON) flow/lib/draw_placement.py build/pictures/$*_$(PICTURE_NAME).txt build/pictures/$*_$(PICTURE_NAME).png $(PICTURE_WIDTH)

# Congestion of the tree stage's database before the router's extra rounds, drawn over the die
.PHONY: $(foreach block,$(BLOCKS),$(block)-congestion)
$(foreach block,$(BLOCKS),$(block)-congestion): %-congestion: build/%/4_cts.odb
	$(call run_tool,env $($*_ENV) $(OPENROAD) -no_init -exit flow/lib/congestion.tcl,build/$*/logs/4_cts_congestion.log)
	@mkdir -p build/pictures
	$(PYTHON) flow/lib/draw_congestion.py build/$*/reports/4_cts_congestion_die.txt build/$*/reports/4_cts_congestion.rpt \
	  build/pictures/$*_congestion.png $(PICTURE_WIDTH)

# Hold the committed bump map to the one the floorplan gives
.PHONY: basanite_xbar-bumps-check
basanite_xbar-bumps-check: build/basanite_xbar/bumps.toml
	@cmp -s $< signoff/basanite_xbar.bumps.toml || { echo "signoff/basanite_xbar.bumps.toml differs from $<"; exit 1; }
	@echo "bump map matches the floorplan"

# Sign-off of both levels, from the sources to GDS, with the project's own checks
# Every part runs even when an earlier one fails, and the target fails if any did.
# The two levels' runs go side by side, since the top's single-threaded timing
# audits take hours.
SIGNOFF_THREADS ?= 8
SIGNOFF_RECORD ?=
basanite_xbar_SIGNOFF_ARGS = -D signoff_out=$(SIGNOFF_OUT)
.PHONY: signoff $(foreach block,$(BLOCKS),signoff-run-$(block))

signoff:
	@status=0; \
	$(MAKE) --no-print-directory -k -j2 $(foreach block,$(BLOCKS),signoff-run-$(block)) || status=1; \
	for block in $(BLOCKS); do \
	  $(MAKE) --no-print-directory check-scan BLOCK=$$block || status=1; \
	  $(MAKE) --no-print-directory check-reset BLOCK=$$block || status=1; \
	done; \
	$(MAKE) -k --no-print-directory signoff-checks || status=1; \
	if [ $$status -ne 0 ]; then echo "make signoff: some parts failed, see above"; fi; \
	exit $$status

# One level's whole sign-off run, kept in its own folder
$(foreach block,$(BLOCKS),signoff-run-$(block)): signoff-run-%: build/%/6_final.odb build/%/6_final.gds
	@mkdir -p $(SIGNOFF_OUT)
	@echo "signoff run signoff/$*.toml -> $(SIGNOFF_OUT)/$*"
	@$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_THREADS) $($*_SIGNOFF_ARGS) $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT)/$* \
	  > $(SIGNOFF_OUT)/$*.log 2>&1 || true
	@grep -E '^(PASS|FAIL|OPEN|N/A|SIGNOFF)' $(SIGNOFF_OUT)/$*.log || true
	@grep -q '^SIGNOFF PASS' $(SIGNOFF_OUT)/$*.log
