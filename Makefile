# Ellwangen-VLD build

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.PHONY: FORCE synth floorplan place early check-floorplan check-floorplan-selftest ci-floorplan ci-floorplan-selftest ci-flow ci-flow-selftest

BUILD := build/vld
LOGS := $(BUILD)/logs
OPENROAD := openroad -no_init -no_splash -exit
export FLOW_BUILD := $(BUILD)

# Thread count of every OpenROAD stage
# Runs are recorded at twelve threads, and only placement has been compared at other counts, so the
# count is pinned for a run to repeat the recorded one.
FLOW_THREADS ?= 12
export FLOW_THREADS

# Yosys's ABC hangs where TMPDIR is long
export TMPDIR := /tmp

# RTL from design.json, or the package first and then every module
# Synthesis depends only on the design's top and sources, so that a change of the bench's runs in
# design.json redoes no stage.
ifneq ($(wildcard design.json),)
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') $(BUILD)/design_sources.json
else
RTL := rtl/vld_pkg.sv $(filter-out rtl/vld_pkg.sv,$(sort $(wildcard rtl/*.sv)))
endif

SETUP := flow/setup.tcl
CONSTRAINTS := constraints/func.sdc constraints/shift.sdc constraints/grade.tcl

# Rebuild a stage only when the content of its inputs changes
# A fresh checkout can meet a kept build/, so dates alone would redo every stage.
# A stage's hash file is rewritten only when the hashes of its inputs differ from the ones it holds.
define hash_inputs
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: $(notdir $(basename $@)) inputs changed"; fi
endef

# Synthesis
synth: $(BUILD)/synth.v

$(BUILD)/design_sources.json: FORCE
	@mkdir -p $(@D)
	@python3 -c 'import json; d = json.load(open("design.json")); d.pop("bench", None); print(json.dumps(d, indent=1, sort_keys=True))' > $@

$(BUILD)/synth.hash: $(SETUP) flow/synth.tcl flow/abc_delay.script flow/cell_report.tcl flow/synth_timing.tcl $(CONSTRAINTS) $(RTL) FORCE
	$(hash_inputs)

$(BUILD)/synth.v: $(BUILD)/synth.hash
	@mkdir -p $(LOGS)
	@echo "flow: synthesis"
	yosys -c flow/synth.tcl > $(LOGS)/synth.log 2>&1 || { tail -20 $(LOGS)/synth.log; exit 1; }
	tclsh flow/cell_report.tcl $@ $(BUILD)/cell_report.txt
	$(OPENROAD) flow/synth_timing.tcl > $(LOGS)/synth_timing.log 2>&1 || { tail -20 $(LOGS)/synth_timing.log; exit 1; }
	@tail -2 $(LOGS)/synth_timing.log

# Floorplan and power grid
floorplan: $(BUILD)/pdn.odb

$(BUILD)/floorplan.hash: $(SETUP) flow/floorplan.tcl $(CONSTRAINTS) $(BUILD)/synth.v FORCE
	$(hash_inputs)

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.hash
	@mkdir -p $(LOGS)
	@echo "flow: floorplan"
	$(OPENROAD) flow/floorplan.tcl > $(LOGS)/floorplan.log 2>&1 || { tail -20 $(LOGS)/floorplan.log; exit 1; }
	@sed -n '/^Floorplan derivation/,/utilization/p' $(LOGS)/floorplan.log

$(BUILD)/pdn.hash: $(SETUP) flow/pdn.tcl $(BUILD)/floorplan.odb FORCE
	$(hash_inputs)

$(BUILD)/pdn.odb: $(BUILD)/pdn.hash
	@echo "flow: power grid"
	$(OPENROAD) flow/pdn.tcl > $(LOGS)/pdn.log 2>&1 || { tail -20 $(LOGS)/pdn.log; exit 1; }

# Placement
place: $(BUILD)/placed.odb

$(BUILD)/global_place.hash: $(SETUP) flow/global_place.tcl flow/scan.tcl $(CONSTRAINTS) $(BUILD)/pdn.odb FORCE
	$(hash_inputs)

$(BUILD)/global_place.odb: $(BUILD)/global_place.hash
	@echo "flow: taps, scan and global placement"
	$(OPENROAD) flow/global_place.tcl > $(LOGS)/global_place.log 2>&1 || { tail -20 $(LOGS)/global_place.log; exit 1; }
	@grep '^Scan:' $(LOGS)/global_place.log

$(BUILD)/placed.hash: $(SETUP) flow/place.tcl $(CONSTRAINTS) $(BUILD)/global_place.odb FORCE
	$(hash_inputs)

$(BUILD)/placed.odb: $(BUILD)/placed.hash
	@echo "flow: repair and detailed placement"
	$(OPENROAD) flow/place.tcl > $(LOGS)/place.log 2>&1 || { tail -20 $(LOGS)/place.log; exit 1; }
	@grep -A1 '^worst slack' $(BUILD)/reports/place_timing.txt

.PHONY: cts global_route route final check-clock-layers check-clock-layers-selftest

# Run an OpenROAD stage into its log and record its run time, with the environment settings of a third
# argument if given
define run_stage
	@start=$$(date +%s); \
	$(3) $(OPENROAD) $(1) > $(LOGS)/$(2).log 2>&1 || { tail -20 $(LOGS)/$(2).log; exit 1; }; \
	echo "flow: $(2) took $$(( $$(date +%s) - start )) s" | tee $(LOGS)/$(2).time
endef

# Clock trees and timing repair
cts: $(BUILD)/cts.odb

$(BUILD)/cts.hash: $(SETUP) flow/corners.tcl flow/cts.tcl flow/clock_pads.tcl flow/cts_shift.tcl $(CONSTRAINTS) $(BUILD)/placed.odb FORCE
	$(hash_inputs)

$(BUILD)/cts.odb: $(BUILD)/cts.hash
	@echo "flow: clock trees and timing repair"
	$(call run_stage,flow/cts.tcl,cts)
	@grep -E '^Clock tree' $(LOGS)/cts.log
	@grep -E 'register clock arrival' $(BUILD)/reports/cts_tree.txt
	@cat $(BUILD)/reports/cts_timing.txt.summary
	@echo "flow: hold repair in the shift mode"
	$(call run_stage,flow/cts_shift.tcl,cts_shift)
	@cat $(BUILD)/reports/cts_shift_before_repair.txt.summary $(BUILD)/reports/cts_shift_timing.txt.summary

# Global routing, antenna repair and the congestion picture
global_route: $(BUILD)/global_route.odb $(BUILD)/congestion.png

$(BUILD)/global_route.hash: $(SETUP) flow/corners.tcl flow/global_route.tcl flow/clock_pads.tcl flow/global_route_timing.tcl flow/guides.tcl flow/antenna.tcl $(CONSTRAINTS) $(BUILD)/cts.odb FORCE
	$(hash_inputs)

$(BUILD)/global_route.odb: $(BUILD)/global_route.hash
	@echo "flow: global routing"
	$(call run_stage,flow/global_route.tcl,global_route)
	$(call run_stage,flow/global_route_timing.tcl,global_route_timing)
	@grep -E '^Clock balance|^Macro guides|^Detours' $(LOGS)/global_route.log
	@grep -E '^Clock taps' $(LOGS)/global_route_timing.log
	@sed -n '/Final congestion report/,/^Total /p' $(LOGS)/global_route.log
	@cat $(BUILD)/reports/global_route_timing.txt.summary

$(BUILD)/congestion.png: $(BUILD)/global_route.odb flow/congestion_picture.py
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) flow/congestion_picture.py $(BUILD)/reports/global_route.guide \
		$(BUILD)/reports/global_route_outlines.csv $@

# Detailed routing and the clock layer check
route: $(BUILD)/routed.odb $(BUILD)/clock_layers.txt

$(BUILD)/route_wires.hash: $(SETUP) flow/corners.tcl flow/clock_pads.tcl flow/clock_trim.tcl flow/clock_trim_hold.tcl flow/route.tcl $(CONSTRAINTS) $(BUILD)/global_route.odb FORCE
	$(hash_inputs)

# The taps are trimmed on the written guides, and the detailed route starts from the trimmed database
$(BUILD)/route_wires.odb: export ROUTE_FROM := clock_trim
$(BUILD)/route_wires.odb: $(BUILD)/route_wires.hash
	@echo "flow: clock tap trim on the written guides"
	$(call run_stage,flow/clock_trim.tcl,clock_trim)
	@grep -E '^Clock (balance|taps)' $(LOGS)/clock_trim.log
	@cat $(BUILD)/reports/clock_trim_timing.txt.summary
	@echo "flow: hold repair on the trimmed guides in the functional and the shift mode"
	$(call run_stage,flow/clock_trim_hold.tcl,clock_trim_func,TRIM_HOLD_MODE=func)
	$(call run_stage,flow/clock_trim_hold.tcl,clock_trim_shift,TRIM_HOLD_MODE=shift)
	@grep -h '^Trim hold' $(LOGS)/clock_trim_func.log $(LOGS)/clock_trim_shift.log
	@echo "flow: detailed routing"
	$(call run_stage,flow/route.tcl,route)
	@grep -E 'Number of violations' $(LOGS)/route.log | tail -1
	@grep -E '^Route: .* on met5' $(LOGS)/route.log

# Trunk-first detailed route, outside the chain to the final database (run r39)
# The clock trunks are routed alone, then held as fixed shapes while every other net is routed with met4
# as its top layer, so no signal can reach met5. On r38's global routes the signal route kept about 1,600
# violations after ten passes, most of them met1 shorts against held clock nets.
.PHONY: route-trunk-first
route-trunk-first: $(BUILD)/route_held.odb

ROUTE_SCRIPTS := flow/route_trunks.tcl flow/route_held_trunks.tcl flow/held_nets.tcl flow/antenna.tcl

$(BUILD)/route_held.hash: $(SETUP) flow/corners.tcl $(ROUTE_SCRIPTS) $(CONSTRAINTS) $(BUILD)/global_route.odb FORCE
	$(hash_inputs)

$(BUILD)/route_held.odb: export ROUTE_TO := route_held
$(BUILD)/route_held.odb: export ROUTE_REPORT := route_held_drc
$(BUILD)/route_held.odb: $(BUILD)/route_held.hash
	@echo "flow: detailed routing of the clock trunks"
	$(call run_stage,flow/route_trunks.tcl,route_trunks)
	@grep -E '^Trunk route' $(LOGS)/route_trunks.log
	@echo "flow: detailed routing of the signals around the held trunks"
	$(call run_stage,flow/route_held_trunks.tcl,route_held)
	@grep -E 'Number of violations' $(LOGS)/route_held.log | tail -1
	@grep -E '^Route: .* on met5' $(LOGS)/route_held.log

# ECO repair on the extracted detailed routes, new guides, and the detailed route again
# Outside the chain to the final database: its second detailed route did not end in a working period
# (runs r36 and r37), and the antenna stage reads the first detailed routes.
.PHONY: eco
eco: $(BUILD)/eco_wires.odb

$(BUILD)/eco.hash: $(SETUP) flow/corners.tcl flow/eco_common.tcl flow/eco_extract.tcl flow/eco_shift.tcl flow/eco.tcl flow/guides.tcl flow/antenna.tcl $(CONSTRAINTS) $(BUILD)/route_wires.odb FORCE
	$(hash_inputs)

# Extraction, hold repair in the shift mode, then the functional repair with new guides, each a process
$(BUILD)/eco.odb: $(BUILD)/eco.hash
	@echo "flow: extraction of the detailed routes"
	$(call run_stage,flow/eco_extract.tcl,eco_extract)
	@echo "flow: hold repair in the shift mode on the detailed routes"
	$(call run_stage,flow/eco_shift.tcl,eco_shift)
	@grep -E '^ECO shift' $(LOGS)/eco_shift.log
	@echo "flow: ECO repair on the detailed routes"
	$(call run_stage,flow/eco.tcl,eco)
	@grep -E '^ECO' $(LOGS)/eco.log

$(BUILD)/eco_wires.hash: $(SETUP) flow/corners.tcl flow/route.tcl $(CONSTRAINTS) $(BUILD)/eco.odb FORCE
	$(hash_inputs)

$(BUILD)/eco_wires.odb: export ROUTE_FROM := eco
$(BUILD)/eco_wires.odb: export ROUTE_TO := eco_wires
$(BUILD)/eco_wires.odb: export ROUTE_REPORT := eco_route_drc
$(BUILD)/eco_wires.odb: $(BUILD)/eco_wires.hash
	@echo "flow: detailed routing after the ECO repair"
	$(call run_stage,flow/route.tcl,eco_route)
	@grep -E 'Number of violations' $(LOGS)/eco_route.log | tail -1

$(BUILD)/routed.hash: $(SETUP) flow/corners.tcl flow/route_antenna.tcl flow/antenna.tcl $(CONSTRAINTS) $(BUILD)/route_wires.odb FORCE
	$(hash_inputs)

# A route that stops on a pin without access point writes a resume point and ends with status 3, and
# the stage then goes on from it in a new session, at most three times.
$(BUILD)/routed.odb: $(BUILD)/routed.hash
	@echo "flow: antenna repair on the detailed routes"
	@start=$$(date +%s); resume=""; rm -f $(BUILD)/route_antenna_resume.odb $(LOGS)/route_antenna_[0-9].log; \
	for session in 1 2 3 4; do \
		status=0; ROUTE_RESUME=$$resume $(OPENROAD) flow/route_antenna.tcl > $(LOGS)/route_antenna_$$session.log 2>&1 || status=$$?; \
		if [ $$status -eq 0 ]; then break; fi; \
		resume=$$(sed -n 's/^Route: resume round \([0-9]\)$$/\1/p' $(LOGS)/route_antenna_$$session.log); \
		if [ $$status -ne 3 ] || [ -z "$$resume" ] || [ $$session -eq 4 ]; then tail -20 $(LOGS)/route_antenna_$$session.log; exit 1; fi; \
		grep '^Route:' $(LOGS)/route_antenna_$$session.log; \
	done; \
	cat $(LOGS)/route_antenna_*.log > $(LOGS)/route_antenna.log; \
	echo "flow: route_antenna took $$(( $$(date +%s) - start )) s in $$session sessions" | tee $(LOGS)/route_antenna.time
	@grep -E 'Number of violations|Antenna diodes|ANT-' $(LOGS)/route_antenna.log | tail -6

# Fill, final database, netlist, parasitics and GDS
final: $(BUILD)/final.gds

$(BUILD)/final.hash: $(SETUP) flow/corners.tcl flow/finish.tcl $(CONSTRAINTS) $(BUILD)/routed.odb FORCE
	$(hash_inputs)

$(BUILD)/final.odb: $(BUILD)/final.hash
	@echo "flow: fill, final database and views"
	$(call run_stage,flow/finish.tcl,final)
	@cat $(BUILD)/reports/final_timing.txt.summary

$(BUILD)/final.gds: $(BUILD)/final.odb flow/stream_gds.py
	@echo "flow: GDS"
	$(PYTHON_EXE) flow/stream_gds.py $(BUILD)/final.def $@.new vld \
		"$(PLATFORM_LEF)/sky130_fd_sc_hd.tlef $(PLATFORM_LEF)/sky130_fd_sc_hd_merged.lef $(SRAM_LEF_COPIES)" \
		"$(FLOW_HOME)/platforms/sky130hd/gds/sky130_fd_sc_hd.gds $(SRAM_GDS)" > $(LOGS)/gds.log 2>&1 || { tail -20 $(LOGS)/gds.log; exit 1; }
	@mv $@.new $@
	@tail -1 $(LOGS)/gds.log

PLATFORM_LEF = $(FLOW_HOME)/platforms/sky130hd/lef
SRAM_MASTERS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_LEF_COPIES = $(foreach master,$(SRAM_MASTERS),$(BUILD)/kit/$(master).lef)
SRAM_GDS = $(foreach master,$(SRAM_MASTERS),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(master).gds)

# Trunk nets on wide met4 and met5, every other net on met1 to met4
$(BUILD)/clock_layers.txt: $(BUILD)/routed.odb flow/check_clock_layers.tcl
	ROUTED_DB=$(BUILD)/routed.odb $(OPENROAD) flow/check_clock_layers.tcl > $@.new 2>&1 || { cat $@.new; exit 1; }
	@mv $@.new $@
	@grep -E '^(PASS|FAIL)' $@

check-clock-layers: $(BUILD)/clock_layers.txt

# The clock layer check must fail on a damaged copy of the routed database
check-clock-layers-selftest: $(BUILD)/routed.odb
	@mkdir -p $(BUILD)/selftest
	ROUTED_DB=$(BUILD)/routed.odb DAMAGED_DB=$(BUILD)/selftest/routed_damaged.odb $(OPENROAD) flow/damage_clock_layers.tcl
	@if ROUTED_DB=$(BUILD)/selftest/routed_damaged.odb $(OPENROAD) flow/check_clock_layers.tcl > $(BUILD)/selftest/clock_layers.log 2>&1; then \
		echo "check-clock-layers-selftest: the check passed a damaged database"; exit 1; fi
	@for finding in 'trunk width' 'trunk layers' 'trunk rule' 'signal layers'; do \
		grep -q "^FAIL  $$finding" $(BUILD)/selftest/clock_layers.log || { echo "check-clock-layers-selftest: no $$finding failure"; exit 1; }; done
	@grep '^FAIL' $(BUILD)/selftest/clock_layers.log
	@echo "check-clock-layers-selftest: the check failed the damaged database as it should"

# Constraints and taps judged by sign-off on the placed database
early: $(BUILD)/placed.odb
	signoff run signoff/vld.toml --early $(BUILD)/placed.odb --out $(BUILD)/early

# Floorplan and scan targets on the placed database
check-floorplan: $(BUILD)/placed.odb
	START_DB=$(BUILD)/global_place.odb PLACED_DB=$(BUILD)/placed.odb $(OPENROAD) flow/check_floorplan.tcl

# The floorplan check must fail on a damaged copy
check-floorplan-selftest: $(BUILD)/placed.odb
	$(call floorplan_selftest,$(BUILD)/placed.odb,detailed)

# The same check on the globally placed database, as CI runs it
ci-floorplan: $(BUILD)/global_place.odb
	START_DB=$(BUILD)/global_place.odb PLACED_DB=$(BUILD)/global_place.odb PLACEMENT_STAGE=global $(OPENROAD) flow/check_floorplan.tcl

ci-floorplan-selftest: $(BUILD)/global_place.odb
	$(call floorplan_selftest,$(BUILD)/global_place.odb,global)

# The damaged flow copy routes signals on met1 to met5 globally and around the held trunks, leaves met5 open
# in the detailed route and routes the trunks without setting the other nets aside.
define floorplan_selftest
	@mkdir -p $(BUILD)/selftest
	PLACED_DB=$(1) DAMAGED_DB=$(BUILD)/selftest/damaged.odb $(OPENROAD) flow/damage_floorplan.tcl
	@rm -rf $(BUILD)/selftest/flow && cp -r flow $(BUILD)/selftest/flow
	sed -i 's/set_routing_layers -signal met1-met4 -clock met1-met4/set_routing_layers -signal met1-met5 -clock met1-met5/' \
		$(BUILD)/selftest/flow/guides.tcl
	sed -i 's/^set obstructions \[close_met5_to_signals .*/set obstructions {}/' $(BUILD)/selftest/flow/route.tcl
	sed -i 's/^\( *\)\$$net setSpecial$$/\1continue/' $(BUILD)/selftest/flow/route_trunks.tcl
	sed -i 's/^set_routing_layers -signal met1-met4 -clock met1-met4$$/set_routing_layers -signal met1-met5 -clock met1-met5/' \
		$(BUILD)/selftest/flow/route_held_trunks.tcl
	@if START_DB=$(BUILD)/global_place.odb PLACED_DB=$(BUILD)/selftest/damaged.odb PLACEMENT_STAGE=$(2) \
		FLOW_DIR=$(BUILD)/selftest/flow $(OPENROAD) flow/check_floorplan.tcl > $(BUILD)/selftest/check.log 2>&1; then \
		echo "check-floorplan-selftest: the check passed a damaged database"; exit 1; fi
	@grep -q "FAIL.*routing layers.*guides.tcl:[0-9]* routes signals on met1-met5; route.tcl:[0-9]* opens met5 to signals without closing it before the route; route_trunks.tcl:[0-9]* opens met5 to signals without setting the other nets aside before the route; route_held_trunks.tcl:[0-9]* routes signals on met1-met5" \
		$(BUILD)/selftest/check.log || { echo "check-floorplan-selftest: no routing layers failure on the damaged flow"; exit 1; }
	@for finding in 'orientation' 'pin side' 'keep-out' 'chain' 'scan output clock'; do \
		grep -q "FAIL.*$$finding" $(BUILD)/selftest/check.log || { echo "check-floorplan-selftest: no $$finding failure"; exit 1; }; done
	@grep FAIL $(BUILD)/selftest/check.log
	@echo "check-floorplan-selftest: the check failed the damaged database as it should"
endef

# Hand-off views
# VIEW_FROM names the folder that holds the final database, its GDS and the netlists, the build folder
# unless you give another (make views VIEW_FROM=/path/to/build). VIEW_CORNERS chooses the corners by role
# (make views VIEW_CORNERS=slow). Parasitics and models are written in an OpenROAD run of their own for
# each corner.
.PHONY: views views-selftest release-record release-record-selftest

VIEWS := $(BUILD)/views
VIEW_FROM ?= $(BUILD)
VIEW_CORNERS ?= slow typical fast
corner_slow := ss_100C_1v60
corner_typical := tt_025C_1v80
corner_fast := ff_n40C_1v95
role_ss_100C_1v60 := slow
role_tt_025C_1v80 := typical
role_ff_n40C_1v95 := fast
VIEW_FILES := vld.gds vld.lef vld_scan.v vld.v vld_func.sdc vld_shift.sdc grade.tcl \
	$(foreach role,$(VIEW_CORNERS),vld_$(corner_$(role)).spef vld_$(corner_$(role)).lib)

views: $(addprefix $(VIEWS)/,$(VIEW_FILES))
	@echo "views: checking $(words $(VIEW_FILES)) views in $(VIEWS)"
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) flow/check_views.py $(VIEWS) $(VIEW_FILES)

# The netlist comes with the final database, the scan-inserted netlist with placement
$(BUILD)/final.v: $(BUILD)/final.odb ;
$(BUILD)/placed.v: $(BUILD)/placed.odb ;

$(VIEWS)/vld.gds: $(VIEW_FROM)/final.gds
$(VIEWS)/vld_scan.v: $(VIEW_FROM)/placed.v
$(VIEWS)/vld.v: $(VIEW_FROM)/final.v
$(VIEWS)/vld_func.sdc: constraints/func.sdc
$(VIEWS)/vld_shift.sdc: constraints/shift.sdc
$(VIEWS)/grade.tcl: constraints/grade.tcl
$(VIEWS)/vld.gds $(VIEWS)/vld_scan.v $(VIEWS)/vld.v $(VIEWS)/vld_func.sdc $(VIEWS)/vld_shift.sdc $(VIEWS)/grade.tcl:
	@mkdir -p $(@D)
	cp $< $@.new
	@mv $@.new $@

# Run a view's OpenROAD script into its log and record its run time
define run_view
	@mkdir -p $(LOGS) $(VIEWS)
	@echo "views: $(2)"
	@start=$$(date +%s); \
	$(1) DB=$(VIEW_FROM)/final.odb VIEWS=$(VIEWS) $(OPENROAD) flow/views.tcl > $(LOGS)/views_$(3).log 2>&1 || { tail -20 $(LOGS)/views_$(3).log; exit 1; }; \
	echo "views: $(3) took $$(( $$(date +%s) - start )) s" | tee $(LOGS)/views_$(3).time
endef

$(VIEWS)/vld.lef: $(VIEW_FROM)/final.odb flow/views.tcl
	$(call run_view,VIEW=abstract,LEF abstract,abstract)

$(VIEWS)/vld_%.spef: $(VIEW_FROM)/final.odb flow/views.tcl $(SETUP)
	$(call run_view,VIEW=parasitics ROLE=$(role_$*),parasitics at $*,$*_spef)

$(VIEWS)/vld_%.lib: $(VIEWS)/vld_%.spef $(VIEW_FROM)/final.odb flow/views.tcl $(SETUP) $(CONSTRAINTS)
	$(call run_view,VIEW=model ROLE=$(role_$*),Liberty model at $*,$*_lib)

# The view check must fail on an empty LEF, a missing SPEF and a GDS whose SRAMs have no layout
views-selftest:
	@test -f $(VIEWS)/vld.gds || { echo "views-selftest: no views in $(VIEWS), run make views first"; exit 1; }
	@rm -rf $(BUILD)/selftest/views
	@mkdir -p $(BUILD)/selftest/views
	@for file in $(VIEW_FILES); do ln -s $(abspath $(VIEWS))/$$file $(BUILD)/selftest/views/$$file; done
	rm $(BUILD)/selftest/views/vld.lef $(BUILD)/selftest/views/vld.gds $(BUILD)/selftest/views/vld_$(corner_$(firstword $(VIEW_CORNERS))).spef
	touch $(BUILD)/selftest/views/vld.lef
	$(PYTHON_EXE) -c 'import pya, sys; layout = pya.Layout(); top = layout.create_cell("vld"); \
		top.insert(pya.CellInstArray(layout.create_cell("sky130_sram_2kbyte_1rw1r_32x512_8").cell_index(), pya.Trans())); \
		layout.write(sys.argv[1])' $(BUILD)/selftest/views/vld.gds
	@if QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) flow/check_views.py $(BUILD)/selftest/views $(VIEW_FILES) > $(BUILD)/selftest/views.log 2>&1; then \
		cat $(BUILD)/selftest/views.log; echo "views-selftest: the check passed damaged views"; exit 1; fi
	@for finding in 'vld.lef' 'vld_$(corner_$(firstword $(VIEW_CORNERS))).spef' 'vld.gds'; do \
		grep -q "^FAIL  $$finding" $(BUILD)/selftest/views.log || { cat $(BUILD)/selftest/views.log; echo "views-selftest: no $$finding failure"; exit 1; }; done
	@grep '^FAIL' $(BUILD)/selftest/views.log
	@echo "views-selftest: the check failed the damaged views as it should"

# Release record: the models against the block's own port timing, the abstract against the floorplan,
# and the views' checksums with the commit
release-record: views
	python3 flow/release_record.py --views $(VIEWS) --database $(VIEW_FROM)/final.odb \
		--floorplan $(VIEW_FROM)/floorplan.odb --corners "$(foreach role,$(VIEW_CORNERS),$(role):$(corner_$(role)))" \
		--record $(VIEWS)/release_record.txt $(VIEW_FILES)

# The release record must fail on the typical model in place of the slow one and on a wider abstract
release-record-selftest:
	@test -f $(VIEWS)/vld_$(corner_typical).lib || { echo "release-record-selftest: no typical model in $(VIEWS), run make views first"; exit 1; }
	@rm -rf $(BUILD)/selftest/release
	@mkdir -p $(BUILD)/selftest/release
	@for file in $(VIEW_FILES); do ln -s $(abspath $(VIEWS))/$$file $(BUILD)/selftest/release/$$file; done
	ln -sf $(abspath $(VIEWS))/vld_$(corner_typical).lib $(BUILD)/selftest/release/vld_$(corner_slow).lib
	rm $(BUILD)/selftest/release/vld.lef
	sed 's/^\( *SIZE\) [0-9.]* BY/\1 3100.00 BY/' $(VIEWS)/vld.lef > $(BUILD)/selftest/release/vld.lef
	@grep -q 'SIZE 3100.00 BY' $(BUILD)/selftest/release/vld.lef || { echo "release-record-selftest: the abstract has no SIZE line to damage"; exit 1; }
	@if python3 flow/release_record.py --views $(BUILD)/selftest/release --database $(VIEW_FROM)/final.odb \
		--floorplan $(VIEW_FROM)/floorplan.odb --corners "slow:$(corner_slow)" --record $(BUILD)/selftest/release/record.txt \
		vld.lef vld_$(corner_slow).lib > $(BUILD)/selftest/release.log 2>&1; then \
		grep -E '^(PASS|FAIL)' $(BUILD)/selftest/release.log; echo "release-record-selftest: the record passed damaged views"; exit 1; fi
	@for finding in '$(corner_slow) ' 'size' 'signal pins'; do \
		grep -q "^FAIL  $$finding" $(BUILD)/selftest/release.log || { tail -30 $(BUILD)/selftest/release.log; echo "release-record-selftest: no $$finding failure"; exit 1; }; done
	@grep '^FAIL' $(BUILD)/selftest/release.log
	@echo "release-record-selftest: the record failed the damaged views as it should"

# Grade derates and transition limits as the timer applies them, in one session per corner
# DB names the database to check, the final one unless you give another (DB=build/vld/cts.odb).
# The database is not made here, so that a check of an earlier stage never starts the flow.
.PHONY: check-grade check-grade-selftest

DB ?= $(BUILD)/final.odb
GRADE_ROLES := slow typical fast

check-grade:
	@test -f $(DB) || { echo "check-grade: no database $(DB)"; exit 1; }
	@mkdir -p $(BUILD)/grade
	@failed=0; for role in $(GRADE_ROLES); do \
		echo "check-grade: $$role corner"; \
		DB=$(DB) GRADE_ROLE=$$role $(OPENROAD) flow/check_grade.tcl > $(BUILD)/grade/$$role.log 2>&1 || failed=1; \
		grep -E '^(PASS|FAIL)' $(BUILD)/grade/$$role.log || tail -20 $(BUILD)/grade/$$role.log; \
	done; \
	if [ $$failed = 1 ]; then echo "check-grade: failed, logs in $(BUILD)/grade"; exit 1; fi; \
	echo "check-grade: every corner passed"

# The grade check must fail on constraints with a changed derate and limit
check-grade-selftest:
	@test -f $(DB) || { echo "check-grade-selftest: no database $(DB)"; exit 1; }
	@rm -rf $(BUILD)/selftest/grade_constraints
	@mkdir -p $(BUILD)/selftest
	cp -r constraints $(BUILD)/selftest/grade_constraints
	sed -i -e 's/-late -cell_delay 1.113$$/-late -cell_delay 1.06/' -e 's/^set_max_transition 0.75 /set_max_transition 0.8 /' \
		-e 's/^set_max_transition -clock_path 0.35 /set_max_transition -clock_path 0.5 /' $(BUILD)/selftest/grade_constraints/grade.tcl
	@grep -q -- '-cell_delay 1.06$$' $(BUILD)/selftest/grade_constraints/grade.tcl && \
		grep -q '^set_max_transition 0.8 ' $(BUILD)/selftest/grade_constraints/grade.tcl && \
		grep -q '^set_max_transition -clock_path 0.5 ' $(BUILD)/selftest/grade_constraints/grade.tcl || \
		{ echo "check-grade-selftest: the grade script no longer holds the lines to damage"; exit 1; }
	@if FLOW_CONSTRAINTS=$(BUILD)/selftest/grade_constraints DB=$(DB) GRADE_ROLE=slow SELFTEST_PORT_SKEW_LIMIT=0.001 \
		$(OPENROAD) flow/check_grade.tcl > $(BUILD)/selftest/grade.log 2>&1; then \
		echo "check-grade-selftest: the check passed damaged constraints"; exit 1; fi
	@for finding in 'slow cell late derate' 'slow data pin limit' 'slow clock pin limit' 'slow clk port register skew'; do \
		grep -q "^FAIL  $$finding" $(BUILD)/selftest/grade.log || { echo "check-grade-selftest: no $$finding failure"; exit 1; }; done
	@for finding in 'slow net late derate' 'slow cell early derate' 'slow SRAM late derate'; do \
		grep -q "^PASS  $$finding" $(BUILD)/selftest/grade.log || { echo "check-grade-selftest: $$finding was not measured as undamaged"; exit 1; }; done
	@grep -E '^(PASS|FAIL)' $(BUILD)/selftest/grade.log
	@echo "check-grade-selftest: the check failed the damaged constraints as it should"

# Flow through global placement, as CI runs it
ci-flow: $(BUILD)/global_place.odb
	@rm -rf $(BUILD)/ci
	CHECK_MODE=func $(OPENROAD) flow/ci_checks.tcl
	CHECK_MODE=shift $(OPENROAD) flow/ci_checks.tcl

# The flow checks must fail on a constraint that matches nothing and on a damaged database
ci-flow-selftest: $(BUILD)/global_place.odb
	@rm -rf $(BUILD)/selftest/constraints
	@mkdir -p $(BUILD)/selftest
	cp -r constraints $(BUILD)/selftest/constraints
	echo 'set_input_delay 1.0 -clock clk [get_ports no_such_port]' >> $(BUILD)/selftest/constraints/func.sdc
	@if CHECK_LISTS=$(BUILD)/selftest/ci_sdc FLOW_CONSTRAINTS=$(BUILD)/selftest/constraints CHECK_MODE=func $(OPENROAD) flow/ci_checks.tcl > $(BUILD)/selftest/ci_sdc.log 2>&1; then \
		echo "ci-flow-selftest: the checks passed a constraint that matches nothing"; exit 1; fi
	@grep -q 'matches nothing' $(BUILD)/selftest/ci_sdc.log || { echo "ci-flow-selftest: no unmatched constraint reported"; exit 1; }
	SOURCE_DB=$(BUILD)/global_place.odb DAMAGED_DB=$(BUILD)/selftest/ci_damaged.odb $(OPENROAD) flow/damage_ci.tcl
	@rm -rf $(BUILD)/selftest/ci
	@CHECK_LISTS=$(BUILD)/selftest/ci CHECK_DB=$(BUILD)/selftest/ci_damaged.odb CHECK_MODE=func \
		$(OPENROAD) flow/ci_checks.tcl > $(BUILD)/selftest/ci_db_func.log 2>&1 || true
	@if CHECK_LISTS=$(BUILD)/selftest/ci CHECK_DB=$(BUILD)/selftest/ci_damaged.odb CHECK_MODE=shift \
		$(OPENROAD) flow/ci_checks.tcl > $(BUILD)/selftest/ci_db.log 2>&1; then \
		echo "ci-flow-selftest: the checks passed a damaged database"; exit 1; fi
	@for finding in 'unconstrained' 'macros' 'supply pins'; do \
		grep -q "^FAIL  $$finding" $(BUILD)/selftest/ci_db.log || { echo "ci-flow-selftest: no $$finding failure"; exit 1; }; done
	@grep '^FAIL' $(BUILD)/selftest/ci_db.log
	@echo "ci-flow-selftest: the checks failed both bad inputs as they should"

# Test command of the README, which CI runs
.PHONY: test test-model test-units proofs function cases bench ci-early picture

UNIT_BENCHES := $(sort $(wildcard tb/unit/*/run.sh))

test: test-model test-units proofs function ci-flow ci-flow-selftest ci-early ci-floorplan ci-floorplan-selftest
	@echo "test: every step passed"

# Write the bench cases from the reference model
cases:
	python3 -m model.make_cases

test-model:
	@echo "test: reference model"
	python3 -m unittest discover -s model/tests -t .

# Run the unit benches four at a time, each into its own log
# A failing bench prints the end of its log, and the target fails once every bench has ended.
UNIT_JOBS ?= 4
test-units:
	@mkdir -p build/unit-logs
	@printf '%s\n' $(UNIT_BENCHES) | xargs -P $(UNIT_JOBS) -I{} sh -c \
		'log=build/unit-logs/$$(basename $$(dirname {})).log; echo "test: {} started"; \
		if ./{} > $$log 2>&1; then echo "test: {} passed"; else echo "test: {} FAILED, end of $$log:"; tail -30 $$log; exit 1; fi'

# Equivalence proofs of the mutants that no input can expose
proofs:
	tb/formal/run.sh

bench:
	tb/run.sh

# Design, bench, mutants and coverage, judged by sign-off
SIGNOFF_JOBS ?= 8
function:
	signoff run signoff/vld.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants,coverage --out build/signoff/function

# Constraints and taps judged by sign-off on the globally placed database
ci-early: $(BUILD)/global_place.odb
	signoff run signoff/vld.toml --early $(BUILD)/global_place.odb --out $(BUILD)/ci-early

# Global routes of the placed database before the clock stage, to judge a placement idea
# PROBE_DB names another database (PROBE_DB=/path/placed.odb).
.PHONY: route-probe
route-probe: $(BUILD)/placed.odb
	$(OPENROAD) flow/route_probe.tcl | tee $(LOGS)/route_probe.log | grep -E '^Probe:|^worst slack|^tns|Total wirelength|Total  '

# Picture of the placed layout for the README and the run records
PYTHON_EXE ?= /opt/eda/bin/python3

picture: $(BUILD)/placed.odb
	printf 'read_db %s\nwrite_def %s\n' $(BUILD)/placed.odb $(BUILD)/placed.def > $(BUILD)/write_def.tcl
	$(OPENROAD) $(BUILD)/write_def.tcl
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) flow/layout_picture.py $(BUILD)/placed.def $(BUILD)/layout.png

# Picture of the routed layout, from the final database's DEF
.PHONY: routed-picture
routed-picture: $(BUILD)/final.odb
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) flow/layout_picture.py $(BUILD)/final.def $(BUILD)/routed.png

# Picture of the final database with the cells colored by unit and the macros labeled
.PHONY: unit-picture
unit-picture: $(BUILD)/final.odb
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) flow/unit_picture.py $(BUILD)/final.def $(BUILD)/units.png $(SRAM_LEF_COPIES)

# Netlist simulations of scan shift and four-state reset
# NETLIST names the netlist to simulate, the placed one unless you give another (NETLIST=build/vld/final.v).
.PHONY: scan-sim scan-sim-selftest reset-sim reset-sim-selftest

NETLIST ?= $(BUILD)/placed.v

scan-sim:
	tb/netlist/run.sh scan $(NETLIST)

reset-sim:
	tb/netlist/run.sh reset $(NETLIST)

# Each check must fail on damaged copies of the netlist
scan-sim-selftest:
	tb/netlist/run.sh scan-selftest $(NETLIST)

reset-sim-selftest:
	tb/netlist/run.sh reset-selftest $(NETLIST)

# Sign-off of the whole block
# Rebuilds the block to GDS and runs the sign-off command with every own check beside it; the own checks'
# output ($(BUILD)/own_checks.log) follows the command's. A failing step does not stop the others, and the
# target fails at the end if any did.
.PHONY: signoff own-checks coef-bound

OWN_CHECKS := check-floorplan check-floorplan-selftest check-clock-layers check-clock-layers-selftest \
	check-grade check-grade-selftest coef-bound scan-sim-placed scan-sim-final reset-sim-final

signoff: $(BUILD)/final.gds
	@failed=0; \
	$(MAKE) --no-print-directory -k own-checks > $(BUILD)/own_checks.log 2>&1 & own=$$!; \
	signoff run signoff/vld.toml --record --out build/signoff/vld || failed=1; \
	wait $$own || failed=1; \
	echo "signoff: own checks"; cat $(BUILD)/own_checks.log; \
	if [ $$failed -ne 0 ]; then echo "signoff: the sign-off command or an own check failed"; exit 1; fi; \
	echo "signoff: the sign-off command and every own check passed"

own-checks: $(OWN_CHECKS)

# The 2k+2 cycle bound of every 4x4 block, asserted by the decoder's unit bench
coef-bound:
	tb/unit/coef_vld/run.sh

.PHONY: scan-sim-placed scan-sim-final reset-sim-final

scan-sim-placed: $(BUILD)/placed.odb
	tb/netlist/run.sh scan $(BUILD)/placed.v

scan-sim-final: $(BUILD)/final.odb
	tb/netlist/run.sh scan $(BUILD)/final.v

reset-sim-final: $(BUILD)/final.odb
	tb/netlist/run.sh reset $(BUILD)/final.v
