# Daugava-VTX implementation

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
THREADS := 8
OPENROAD := openroad -no_init -threads $(THREADS) -exit
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
rtl_files = $(if $(wildcard $(1)),$(shell python3 -c "import json; print(' '.join(json.load(open('$(1)'))['files']))"))

.PHONY: part-synth part-floorplan part-scan part-pdn part-gpl part-place part-report part-abstract part-early
.PHONY: part-cts part-grt part-trunk part-route part-eco part-repair part-final part-views part-gds part-handoff
.PHONY: top-netlist top-early clean-part

# partition
PART := build/vtx_part
PART_JSON ?= designs/vtx_part.json
PART_ORFS := $(abspath $(PART))/orfs
PART_SETTINGS := flow/vtx_part/settings.tcl flow/scripts/load.tcl flow/scripts/rules.tcl
PART_RUN = LEVEL=vtx_part $(OPENROAD)

part-synth: $(PART)/1_synth.v
part-floorplan: $(PART)/2_floorplan.odb
part-scan: $(PART)/2_scan.odb
part-pdn: $(PART)/3_pdn.odb
part-gpl: $(PART)/3_gpl.odb
	CHECK_DB=$(PART)/3_gpl.odb $(PART_RUN) scripts/check_floorplan.tcl 2>&1 | tee $(PART)/logs/check_3_gpl.log
part-place: $(PART)/3_dpl.odb
part-report: $(PART)/reports/place.rpt
	CHECK_DB=$(PART)/3_dpl.odb $(PART_RUN) scripts/check_floorplan.tcl 2>&1 | tee $(PART)/logs/check_3_dpl.log

$(PART)/logs:
	mkdir -p $@

# The flow's Makefile makes the netlist and its constraints file by one rule
# with two independent targets, so a parallel make runs the synthesis twice
# at once into the same files. Its sub-make therefore runs serially (-j1).
$(PART)/1_synth.v: $(call rtl_files,$(PART_JSON)) flow/vtx_part/config.mk constraints/vtx_part_func.sdc | $(PART)/logs
	$(MAKE) -j1 -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/vtx_part/config.mk) \
	  DESIGN_JSON=$(abspath $(PART_JSON)) WORK_HOME=$(PART_ORFS) NUM_CORES=$(THREADS) \
	  DONT_USE_CELLS="$(DONT_USE)" synth 2>&1 | tee $(PART)/logs/1_synth.log
	cp $(PART_ORFS)/results/asap7/vtx_part/base/1_2_yosys.v $@

$(PART)/2_floorplan.odb: $(PART)/1_synth.v flow/scripts/floorplan_part.tcl $(PART_SETTINGS) | $(PART)/logs
	$(PART_RUN) flow/scripts/floorplan_part.tcl 2>&1 | tee $(PART)/logs/2_floorplan.log

$(PART)/2_scan.odb: $(PART)/2_floorplan.odb flow/scripts/scan_swap.tcl | $(PART)/logs
	$(PART_RUN) flow/scripts/scan_swap.tcl 2>&1 | tee $(PART)/logs/2_scan.log

$(PART)/3_pdn.odb: $(PART)/2_scan.odb flow/scripts/pdn_part.tcl | $(PART)/logs
	$(PART_RUN) flow/scripts/pdn_part.tcl 2>&1 | tee $(PART)/logs/3_pdn.log

# The chains are stitched into the global placement, so that the floorplan
# check and the early sign-off see them.
$(PART)/3_gpl.odb: $(PART)/3_pdn.odb flow/scripts/global_place.tcl flow/scripts/scan_stitch.tcl constraints/vtx_part_func.sdc | $(PART)/logs
	$(PART_RUN) flow/scripts/global_place.tcl 2>&1 | tee $(PART)/logs/3_gpl.log
	$(PART_RUN) flow/scripts/scan_stitch.tcl 2>&1 | tee $(PART)/logs/3_scan_stitch.log

$(PART)/3_dpl.odb: $(PART)/3_gpl.odb flow/scripts/detail_place.tcl | $(PART)/logs
	$(PART_RUN) flow/scripts/detail_place.tcl 2>&1 | tee $(PART)/logs/3_dpl.log

$(PART)/reports/place.rpt: $(PART)/3_dpl.odb flow/scripts/report_part.tcl | $(PART)/logs
	$(PART_RUN) flow/scripts/report_part.tcl 2>&1 | tee $(PART)/logs/report.log

# Views of the placed partition, so that the top can be placed before the
# partition is routed. Each corner is written in a session of its own.
PLACED_VIEWS := $(PART)/placed/vtx_part.lef $(foreach corner,SS TT FF,$(PART)/placed/vtx_part_$(corner).lib)
part-abstract: $(PLACED_VIEWS)

$(PART)/placed/vtx_part_%.lib: $(PART)/3_dpl.odb $(PART)/views/vtx_part_model.sdc flow/scripts/abstract_part.tcl | $(PART)/logs
	VIEW_CORNER=$* VIEW_SDC=$(PART)/views/vtx_part_model.sdc LEVEL=vtx_part openroad -no_init -threads 2 -exit \
	  flow/scripts/abstract_part.tcl 2>&1 | tee $(PART)/logs/abstract_$*.log

$(PART)/placed/vtx_part.lef: $(PART)/placed/vtx_part_SS.lib

# clock tree, routing and final views
part-cts: $(PART)/4_cts.odb
part-grt: $(PART)/5_1_grt.odb
part-trunk: $(PART)/5_2_trunk.odb
part-route: $(PART)/5_2_route.odb
part-eco: $(PART)/5_3_eco.odb
part-repair: $(PART)/5_2_repair.odb
part-final: $(PART)/6_final.odb
part-views: $(PART_VIEWS)
part-gds: $(PART)/6_final.gds

$(PART)/4_cts.odb: $(PART)/3_dpl.odb flow/scripts/cts_part.tcl | $(PART)/logs
	$(PART_RUN) flow/scripts/cts_part.tcl 2>&1 | tee $(PART)/logs/4_cts.log

$(PART)/5_1_grt.odb: $(PART)/4_cts.odb flow/scripts/global_route_part.tcl | $(PART)/logs
	mkdir -p $(PART)/reports
	$(PART_RUN) flow/scripts/global_route_part.tcl 2>&1 | tee $(PART)/logs/5_1_grt.log

# Print the trunk count of the rule check on a routing stage's database into
# its log, so that the stage that moves a trunk is known. Only the final
# database is judged, but a rule check that gives no count stops the flow.
trunk_count = scripts/rule_check.sh $(1) $(2) > $(3).rules 2>&1 || true; \
  grep -m 1 'trunk shapes below' $(3).rules | sed 's/^rule_check: *[A-Za-z]* */trunk count: /' | tee -a $(3)

# The clock trunks are routed alone ahead of the other nets, with the layers
# below the trunk layers closed except around their pins. Each later pass
# routes again those that left their pins' routing cells, until none does
# or the passes run out.
TRUNK_SCRIPTS := flow/scripts/trunk_part.tcl flow/scripts/trunk_route.tcl flow/scripts/wire_shapes.tcl
TRUNK_PASSES := 2 3 4 5 6 7 8 9 10 11 12

$(PART)/5_2_trunk.odb: $(PART)/5_1_grt.odb $(TRUNK_SCRIPTS) | $(PART)/logs
	TRUNK_PASS=1 TRUNK_INPUT=5_1_grt.odb TRUNK_OUTPUT=5_2_trunk_work.odb \
	  $(PART_RUN) flow/scripts/trunk_part.tcl 2>&1 | tee $(PART)/logs/5_2_trunk_1.log
	for pass in $(TRUNK_PASSES); do \
	  grep -q '^trunk route: after pass [0-9]*, 0 trunk nets' $(PART)/logs/5_2_trunk_$$((pass - 1)).log && break; \
	  TRUNK_PASS=$$pass TRUNK_INPUT=5_2_trunk_work.odb TRUNK_OUTPUT=5_2_trunk_work.odb \
	    $(PART_RUN) flow/scripts/trunk_part.tcl 2>&1 | tee $(PART)/logs/5_2_trunk_$$pass.log; \
	done
	mv $(PART)/5_2_trunk_work.odb $@
	$(call trunk_count,vtx_part,$@,$(PART)/logs/5_2_trunk.log)

$(PART)/5_2_route.odb: $(PART)/5_2_trunk.odb flow/scripts/detail_route_part.tcl flow/scripts/trunk_route.tcl | $(PART)/logs
	$(PART_RUN) flow/scripts/detail_route_part.tcl 2>&1 | tee $(PART)/logs/5_2_route.log
	$(call trunk_count,vtx_part,$@,$(PART)/logs/5_2_route.log)

# Trunk repair. Each pass routes the trunks that still leave their pins'
# cells alone, finds the violations they left, and routes the nets named
# there again, each in a session of its own. The flow keeps a pass only if
# it leaves fewer trunk shapes and no routing violation, and stops at the
# first pass that does not. It runs before the ECO, which only swaps
# flavours and so keeps every wire, because the repair routes keep the
# router's access points and the swapped cells have none. One pass, with the
# route around it capped at 10 iterations, bounds the release run (see
# "Routing and views" in the implementation notes).
REPAIR_PASSES := 1
REPAIR_LOG = $(PART)/logs/5_2_repair_$${pass}

$(PART)/5_2_repair.odb: $(PART)/5_2_route.odb flow/scripts/trunk_repair_part.tcl flow/scripts/repair_verdict.sh \
  $(TRUNK_SCRIPTS) | $(PART)/logs
	cp $< $(PART)/5_2_repair_work.odb
	for pass in $(REPAIR_PASSES); do \
	  REPAIR_PASS=$$pass REPAIR_STEP=alone REPAIR_INPUT=5_2_repair_work.odb REPAIR_OUTPUT=5_2_repair_alone.odb \
	    $(PART_RUN) flow/scripts/trunk_repair_part.tcl 2>&1 | tee $(REPAIR_LOG)_alone.log; \
	  grep -q "^trunk repair: pass $$pass routed [1-9]" $(REPAIR_LOG)_alone.log || break; \
	  REPAIR_PASS=$$pass REPAIR_STEP=find REPAIR_INPUT=5_2_repair_alone.odb \
	    $(PART_RUN) flow/scripts/trunk_repair_part.tcl 2>&1 | tee $(REPAIR_LOG)_find.log; \
	  grep -q "^trunk repair: [0-9]* violations found" $(REPAIR_LOG)_find.log || break; \
	  REPAIR_PASS=$$pass REPAIR_STEP=around REPAIR_INPUT=5_2_repair_alone.odb REPAIR_OUTPUT=5_2_repair_pass.odb \
	    $(PART_RUN) flow/scripts/trunk_repair_part.tcl 2>&1 | tee $(REPAIR_LOG)_around.log; \
	  verdict=$$(flow/scripts/repair_verdict.sh $(REPAIR_LOG)_alone.log $(REPAIR_LOG)_around.log); \
	  case $$verdict in keep|last) mv $(PART)/5_2_repair_pass.odb $(PART)/5_2_repair_work.odb ;; esac; \
	  [ $$verdict = keep ] || break; \
	done
	rm -f $(PART)/5_2_repair_alone.odb $(PART)/5_2_repair_pass.odb
	mv $(PART)/5_2_repair_work.odb $@
	$(call trunk_count,vtx_part,$@,$(PART)/logs/5_2_repair.log)

# Timing ECO on the routed database by flavour swaps
$(PART)/5_3_eco.odb: $(PART)/5_2_repair.odb flow/scripts/extract_part.tcl flow/scripts/eco_part.tcl | $(PART)/logs
	LEVEL=vtx_part openroad -no_init -threads 4 -exit flow/scripts/extract_part.tcl 2>&1 | tee $(PART)/logs/5_2_extract.log
	LEVEL=vtx_part openroad -no_init -threads 4 -exit flow/scripts/eco_part.tcl 2>&1 | tee $(PART)/logs/5_3_eco.log
	$(call trunk_count,vtx_part,$@,$(PART)/logs/5_3_eco.log)

$(PART)/6_final.odb: $(PART)/5_3_eco.odb flow/scripts/final_part.tcl | $(PART)/logs
	$(PART_RUN) flow/scripts/final_part.tcl 2>&1 | tee $(PART)/logs/6_final.log
	$(call trunk_count,vtx_part,$@,$(PART)/logs/6_final.log)

# The timing views come from the functional constraints with no driving cell
# on the clock port, because write_timing_model would add that cell's delay
# to every arc. Each corner is written in a session of its own, since with
# several corners loaded every view gets the slow corner's delays.
VIEW_CORNERS := SS TT FF
PART_VIEWS := $(PART)/views/vtx_part.lef $(foreach corner,$(VIEW_CORNERS),$(PART)/views/vtx_part_$(corner).lib)

$(PART)/views/vtx_part_model.sdc: constraints/vtx_part_func.sdc
	mkdir -p $(@D)
	{ echo "# vtx_part timing view constraints, written by make from $<"; \
	  sed 's/^\(set_driving_cell .*\)\[all_inputs\]$$/\1[all_inputs -no_clocks]/' $<; } > $@
	grep -q 'all_inputs -no_clocks' $@

$(PART)/views/vtx_part_%.lib: $(PART)/6_final.odb $(PART)/views/vtx_part_model.sdc flow/scripts/views_part.tcl \
  flow/scripts/view_arrivals.tcl | $(PART)/logs
	VIEW_CORNER=$* VIEW_SDC=$(PART)/views/vtx_part_model.sdc LEVEL=vtx_part openroad -no_init -threads 2 -exit \
	  flow/scripts/views_part.tcl 2>&1 | tee $(PART)/logs/views_$*.log

$(PART)/views/vtx_part.lef: $(PART)/views/vtx_part_SS.lib

# Hand-off views besides the abstract and the timing views
PART_HANDOFF := $(PART)/views/vtx_part.v $(PART)/views/vtx_part.spef $(PART)/views/vtx_part.gds \
  $(PART)/views/vtx_part_func.sdc $(PART)/views/vtx_part_shift.sdc
part-handoff: $(PART_VIEWS) $(PART_HANDOFF)

$(PART)/views/vtx_part.v: $(PART)/6_final.odb
	cp $(PART)/6_final.v $@

$(PART)/views/vtx_part.spef: $(PART)/6_final.odb
	cp $(PART)/6_final.spef $@

$(PART)/views/vtx_part.gds: $(PART)/6_final.gds
	cp $< $@

$(PART)/views/vtx_part_%.sdc: constraints/vtx_part_%.sdc
	mkdir -p $(@D)
	cp $< $@

# GDS, merged with the cells' layouts by the flow's KLayout script. The
# banks have no layout in the kit, so their cells stay empty.
PART_ORFS_RESULTS := $(PART_ORFS)/results/asap7/vtx_part/base

$(PART)/6_final.gds: $(PART)/6_final.odb | $(PART)/logs
	mkdir -p $(PART_ORFS_RESULTS)
	cp $(PART)/6_final.def $(PART_ORFS_RESULTS)/6_final.def
	$(MAKE) -j1 -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/vtx_part/config.mk) \
	  DESIGN_JSON=$(abspath $(PART_JSON)) WORK_HOME=$(PART_ORFS) \
	  GDS_ALLOW_EMPTY='fakeregfile.*' do-gds 2>&1 | tee $(PART)/logs/6_gds.log
	cp $(PART_ORFS_RESULTS)/6_final.gds $@

part-early: $(PART)/3_gpl.odb
	signoff run signoff/vtx_part.toml --early $(PART)/3_gpl.odb

clean-part:
	rm -rf $(PART)

# top
include flow/top.mk

top-netlist: $(TOP_RESULTS)/1_2_yosys.v

$(TOP_RESULTS)/1_2_yosys.v: $(wildcard rtl/*.sv) $(TOP_SDC) $(TOP_CONFIG)
	$(TOP_ORFS) $@

# Judge the placed top, as CI does, so that taps and scan paths are seen
top-early: $(TOP_RESULTS)/3_2_place.odb
	signoff run signoff/vtx_top.toml --early $(TOP_RESULTS)/3_2_place.odb -D part_views=$(VTX_PART_VIEW_DIR) \
	  --out build/signoff/vtx_top_early

# sign-off
include flow/signoff.mk

# continuous integration
include flow/ci.mk
include flow/handoff.mk
