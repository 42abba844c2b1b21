# vtx_top implementation targets

TOP_WORK ?= $(CURDIR)/build/vtx_top
TOP_CONFIG := $(CURDIR)/flow/vtx_top/config.mk
TOP_RESULTS = $(TOP_WORK)/results/asap7/vtx_top/base
TOP_REPORTS = $(TOP_WORK)/reports
TOP_SCRIPTS := $(CURDIR)/flow/scripts
TOP_SDC ?= $(CURDIR)/constraints/vtx_top_func.sdc
TOP_THREADS ?= 8

# Partition views
# The routed partition's views by default. CI places the top on the views of
# the placed partition instead, with VTX_PART_VIEW_DIR set to
# build/vtx_part/placed. Make knows the views by their relative paths.
VTX_PART_VIEW_DIR ?= build/vtx_part/views
VTX_PART_VIEWS = $(VTX_PART_VIEW_DIR)/vtx_part.lef
VTX_PART_LEF = $(CURDIR)/$(VTX_PART_VIEW_DIR)/vtx_part.lef
VTX_PART_LIB = $(CURDIR)/$(VTX_PART_VIEW_DIR)/vtx_part_SS.lib
VTX_PART_LIB_FF = $(CURDIR)/$(VTX_PART_VIEW_DIR)/vtx_part_FF.lib

# The platform overwrites DONT_USE_CELLS, so the full list is given on the
# command line. DFFHQx4 is left out because it has no scan twin.
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# Serial (-j1): under a parallel make the flow's two-target synthesis rule
# would run twice at once into the same files.
TOP_ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) \
  TOP_SDC=$(TOP_SDC) VTX_PART_LEF=$(VTX_PART_LEF) VTX_PART_LIB="$(VTX_PART_LIB)" \
  VTX_PART_LIB_SS="$(VTX_PART_LIB)" VTX_PART_LIB_FF="$(VTX_PART_LIB_FF)" \
  TOP_REPORTS=$(TOP_REPORTS) NUM_CORES=$(TOP_THREADS) DONT_USE_CELLS="$(TOP_DONT_USE)"

top_stage = $(TOP_ORFS) run RUN_SCRIPT=$(TOP_SCRIPTS)/$(1) RUN_LOG_NAME_STEM=$(2)

.PHONY: top-synth top-gpl top-place top-report top-check top-cts top-grt top-trunk top-trunk-close top-route top-eco top-repair top-clock-split top-final top-gds

# Synthesis
top-synth: $(TOP_RESULTS)/1_synth.odb

$(TOP_RESULTS)/1_synth.odb: $(wildcard rtl/*.sv) $(TOP_SDC) $(TOP_CONFIG) $(VTX_PART_VIEWS)
	$(TOP_ORFS) synth

# Floorplan, partitions, keep-out, pins, rules and taps
$(TOP_RESULTS)/2_1_floorplan.odb: $(TOP_RESULTS)/1_synth.odb $(TOP_SCRIPTS)/top_floorplan.tcl \
  $(TOP_SCRIPTS)/top_partitions.tcl $(TOP_SCRIPTS)/top_keepout.tcl $(TOP_SCRIPTS)/top_pins.tcl \
  $(wildcard $(TOP_SCRIPTS)/rules.tcl) $(TOP_CONFIG)
	$(call top_stage,top_floorplan.tcl,2_1_floorplan)

# Power grid
$(TOP_RESULTS)/2_2_pdn.odb: $(TOP_RESULTS)/2_1_floorplan.odb $(TOP_SCRIPTS)/top_pdn.tcl
	$(call top_stage,top_pdn.tcl,2_2_pdn)

# Scan swap, global placement and stitching
top-gpl: $(TOP_RESULTS)/3_1_gpl.odb

$(TOP_RESULTS)/3_1_gpl.odb: $(TOP_RESULTS)/2_2_pdn.odb $(TOP_SCRIPTS)/top_global_place.tcl $(TOP_SCRIPTS)/top_scan.tcl
	$(call top_stage,top_global_place.tcl,3_1_gpl)

# Repair and detailed placement
top-place: $(TOP_RESULTS)/3_2_place.odb

$(TOP_RESULTS)/3_2_place.odb: $(TOP_RESULTS)/3_1_gpl.odb $(TOP_SCRIPTS)/top_detail_place.tcl
	$(call top_stage,top_detail_place.tcl,3_2_place)

# Placement report and picture
top-report: $(TOP_RESULTS)/3_2_place.odb
	@mkdir -p $(TOP_REPORTS)
	$(call top_stage,top_report.tcl,3_3_report)

# Floorplan targets on the placed top
TOP_CHECK_ODB ?= $(TOP_RESULTS)/3_2_place.odb

top-check: $(TOP_CHECK_ODB)
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan_top.tcl \
	  RUN_LOG_NAME_STEM=check_floorplan TOP_CHECK_ODB=$(TOP_CHECK_ODB)

# Clock tree
top-cts: $(TOP_RESULTS)/4_cts.odb

$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_2_place.odb $(TOP_SCRIPTS)/top_cts.tcl $(VTX_PART_VIEW_DIR)/vtx_part.lef \
  $(VTX_PART_VIEW_DIR)/vtx_part_FF.lib
	$(call top_stage,top_cts.tcl,4_cts)

# Routing
top-grt: $(TOP_RESULTS)/5_1_grt.odb
top-trunk: $(TOP_RESULTS)/5_2_trunk.odb
top-route: $(TOP_RESULTS)/5_2_route.odb
top-repair: $(TOP_RESULTS)/5_5_repair.odb
top-final: $(TOP_RESULTS)/6_final.odb
top-gds: $(TOP_RESULTS)/6_final.gds

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb $(TOP_SCRIPTS)/top_global_route.tcl
	$(call top_stage,top_global_route.tcl,5_1_grt)

# The clock trunks are routed alone ahead of the other nets, with the layers
# below the trunk layers closed except around their pins. Each later pass
# routes again those that left their pins' routing cells, until none does or
# the passes run out.
TOP_TRUNK_SCRIPTS := $(TOP_SCRIPTS)/top_trunk.tcl $(TOP_SCRIPTS)/trunk_route.tcl $(TOP_SCRIPTS)/wire_shapes.tcl
TOP_TRUNK_PASSES := 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16
TOP_LOGS = $(TOP_WORK)/logs/asap7/vtx_top/base

$(TOP_RESULTS)/5_2_trunk.odb: $(TOP_RESULTS)/5_1_grt.odb $(TOP_TRUNK_SCRIPTS)
	$(call top_stage,top_trunk.tcl,5_2_trunk_1) TRUNK_PASS=1 TRUNK_INPUT=5_1_grt TRUNK_OUTPUT=5_2_trunk_work
	for pass in $(TOP_TRUNK_PASSES); do \
	  grep -q '^trunk route: after pass [0-9]*, 0 trunk nets' $(TOP_LOGS)/5_2_trunk_$$((pass - 1)).log && break; \
	  $(call top_stage,top_trunk.tcl,5_2_trunk_$$pass) TRUNK_PASS=$$pass TRUNK_INPUT=5_2_trunk_work TRUNK_OUTPUT=5_2_trunk_work; \
	done
	mv $(TOP_RESULTS)/5_2_trunk_work.odb $@
	$(call trunk_count,vtx_top,$@,$(TOP_LOGS)/5_2_trunk.log)

# Closing rounds: every trunk routed together once more, so that no
# violation between two trunks or with a strap is left when the detailed
# route holds them fixed, then the trunks that this left outside their pins'
# cells routed again a few at a time. A round ends the stage when its
# closing pass leaves no violation between nets and its later passes leave
# no trunk shape and no violation between nets; three rounds bound it.
top-trunk-close: $(TOP_RESULTS)/5_2_close.odb

TOP_CLOSE_ROUNDS := 1 2 3
TOP_CLOSE_PASSES := 1 2 3 4 5 6 7 8
TOP_CLOSE_LOG = $(TOP_LOGS)/5_2_close_$${round}

$(TOP_RESULTS)/5_2_close.odb: $(TOP_RESULTS)/5_2_trunk.odb $(TOP_SCRIPTS)/top_trunk_close.tcl $(TOP_TRUNK_SCRIPTS) \
  $(TOP_SCRIPTS)/trunk_fixed.tcl
	rm -f $@; cp $< $(TOP_RESULTS)/5_2_close_work.odb
	for round in $(TOP_CLOSE_ROUNDS); do \
	  $(call top_stage,top_trunk_close.tcl,5_2_close_$${round}) CLOSE_STEP=all CLOSE_ROUND=$$round \
	    CLOSE_INPUT=5_2_close_work CLOSE_OUTPUT=5_2_close_work; \
	  clean=$$(grep -c "^closing pass: round $$round ends with 0 violations between nets" $(TOP_CLOSE_LOG).log); \
	  left=1; \
	  grep -q "^closing pass: round $$round ends with 0 violations between nets, 0 trunks" $(TOP_CLOSE_LOG).log && left=0; \
	  for pass in $(TOP_CLOSE_PASSES); do \
	    [ $$left = 0 ] && break; \
	    $(call top_stage,top_trunk_close.tcl,5_2_close_$${round}_$${pass}) CLOSE_STEP=apart CLOSE_ROUND=$$round \
	      CLOSE_PASS=$$pass CLOSE_INPUT=5_2_close_work CLOSE_OUTPUT=5_2_close_work; \
	    grep -q "^closing pass: pass $$round.$$pass leaves 0 violations between nets" $(TOP_CLOSE_LOG)_$${pass}.log || clean=0; \
	    grep -q "^trunk route: after pass $$round.$$pass, 0 trunk nets" $(TOP_CLOSE_LOG)_$${pass}.log && left=0; \
	  done; \
	  if [ $$clean = 1 ] && [ $$left = 0 ]; then mv $(TOP_RESULTS)/5_2_close_work.odb $@; break; fi; \
	done
	@test -f $@ || { echo "closing pass: no round ended clean, see $(TOP_LOGS)/5_2_close_*.log"; exit 1; }
	$(call trunk_count,vtx_top,$@,$(TOP_LOGS)/5_2_close.log)

# Detailed route with the trunks held as fixed wiring
$(TOP_RESULTS)/5_2_route.odb: $(TOP_RESULTS)/5_2_close.odb $(TOP_SCRIPTS)/top_detail_route.tcl $(TOP_SCRIPTS)/trunk_route.tcl \
  $(TOP_SCRIPTS)/trunk_fixed.tcl
	$(call top_stage,top_detail_route.tcl,5_2_route)
	$(call trunk_count,vtx_top,$@,$(TOP_LOGS)/5_2_route.log)

# Timing ECO on the extracted routed database
top-eco: $(TOP_RESULTS)/5_3_eco.odb

$(TOP_RESULTS)/5_2_route.spef: $(TOP_RESULTS)/5_2_route.odb $(TOP_SCRIPTS)/top_extract.tcl
	$(call top_stage,top_extract.tcl,5_2_extract)

# An ECO stage whose route stops on DRT-1231 runs again in a new session,
# with the nets on the named pins routed again too, at most three times.
eco_stage = rm -f $(TOP_RESULTS)/$(2)_access_nets.txt; \
  for attempt in 1 2 3; do \
    $(call top_stage,$(1),$(2)) ECO_ACCESS_NETS=$(TOP_RESULTS)/$(2)_access_nets.txt && break; \
    cp $(TOP_LOGS)/$(2).log $(TOP_LOGS)/$(2)_attempt$$attempt.log; \
    [ $$attempt -lt 3 ] && grep -q . $(TOP_RESULTS)/$(2)_access_nets.txt || exit 1; \
  done

$(TOP_RESULTS)/5_3_eco.odb: $(TOP_RESULTS)/5_2_route.spef $(TOP_SCRIPTS)/top_eco.tcl $(TOP_SCRIPTS)/top_shift_hold.tcl \
  $(TOP_SCRIPTS)/top_load.tcl
	$(call eco_stage,top_eco.tcl,5_3_eco)
	$(call trunk_count,vtx_top,$@,$(TOP_LOGS)/5_3_eco.log)

$(TOP_RESULTS)/5_3_eco.spef: $(TOP_RESULTS)/5_3_eco.odb $(TOP_SCRIPTS)/top_extract.tcl
	$(call top_stage,top_extract.tcl,5_3_extract) TOP_EXTRACT_STAGE=5_3_eco

$(TOP_RESULTS)/5_4_hold.odb: $(TOP_RESULTS)/5_3_eco.spef $(TOP_SCRIPTS)/top_eco_hold.tcl $(TOP_SCRIPTS)/top_shift_hold.tcl \
  $(TOP_SCRIPTS)/top_load.tcl
	$(call eco_stage,top_eco_hold.tcl,5_4_hold)
	$(call trunk_count,vtx_top,$@,$(TOP_LOGS)/5_4_hold.log)

# Trunk repair after the last ECO route. Each pass routes the trunks that
# still leave their pins' cells alone, finds the violations they left, and
# routes the nets named there again, each in a session of its own. The flow
# keeps a pass only if it leaves fewer trunk shapes and no
# routing violation, and stops at the first pass that does not. One pass
# bounds the release run, as in the partition.
TOP_REPAIR_PASSES := 1
TOP_REPAIR_LOG = $(TOP_LOGS)/5_5_repair_$${pass}

$(TOP_RESULTS)/5_5_repair.odb: $(TOP_RESULTS)/5_4_hold.odb $(TOP_SCRIPTS)/top_trunk_repair.tcl \
  $(TOP_SCRIPTS)/repair_verdict.sh $(TOP_TRUNK_SCRIPTS)
	cp $< $(TOP_RESULTS)/5_5_repair_work.odb
	for pass in $(TOP_REPAIR_PASSES); do \
	  $(call top_stage,top_trunk_repair.tcl,5_5_repair_$${pass}_alone) REPAIR_PASS=$$pass REPAIR_STEP=alone \
	    REPAIR_INPUT=5_5_repair_work REPAIR_OUTPUT=5_5_repair_alone; \
	  grep -q "^trunk repair: pass $$pass routed [1-9]" $(TOP_REPAIR_LOG)_alone.log || break; \
	  $(call top_stage,top_trunk_repair.tcl,5_5_repair_$${pass}_find) REPAIR_PASS=$$pass REPAIR_STEP=find \
	    REPAIR_INPUT=5_5_repair_alone; \
	  grep -q "^trunk repair: [0-9]* violations found" $(TOP_REPAIR_LOG)_find.log || break; \
	  $(call top_stage,top_trunk_repair.tcl,5_5_repair_$${pass}_around) REPAIR_PASS=$$pass REPAIR_STEP=around \
	    REPAIR_INPUT=5_5_repair_alone REPAIR_OUTPUT=5_5_repair_pass; \
	  verdict=$$($(TOP_SCRIPTS)/repair_verdict.sh $(TOP_REPAIR_LOG)_alone.log $(TOP_REPAIR_LOG)_around.log); \
	  case $$verdict in keep|last) mv $(TOP_RESULTS)/5_5_repair_pass.odb $(TOP_RESULTS)/5_5_repair_work.odb ;; esac; \
	  [ $$verdict = keep ] || break; \
	done
	rm -f $(TOP_RESULTS)/5_5_repair_alone.odb $(TOP_RESULTS)/5_5_repair_pass.odb
	mv $(TOP_RESULTS)/5_5_repair_work.odb $@
	$(call trunk_count,vtx_top,$@,$(TOP_LOGS)/5_5_repair.log)

# Split the gated trees' leaf nets that spread along the spine, on the
# routed top
top-clock-split: $(TOP_RESULTS)/5_6_clock.odb

$(TOP_RESULTS)/5_6_clock.odb: $(TOP_RESULTS)/5_5_repair.odb $(TOP_SCRIPTS)/top_clock_split.tcl $(TOP_SCRIPTS)/top_load.tcl
	$(call eco_stage,top_clock_split.tcl,5_6_clock)
	$(call trunk_count,vtx_top,$@,$(TOP_LOGS)/5_6_clock.log)

$(TOP_RESULTS)/6_final.odb: $(TOP_RESULTS)/5_6_clock.odb $(TOP_SCRIPTS)/top_final.tcl
	$(call top_stage,top_final.tcl,6_final)
	$(call trunk_count,vtx_top,$@,$(TOP_LOGS)/6_final.log)

# GDS, merged with the cells' and the partition's layouts. The banks inside
# the partition have no layout in the kit, so their cells stay empty.
$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/6_final.odb build/vtx_part/6_final.gds
	$(TOP_ORFS) ADDITIONAL_GDS=$(CURDIR)/build/vtx_part/6_final.gds GDS_ALLOW_EMPTY='fakeregfile.*' do-gds
