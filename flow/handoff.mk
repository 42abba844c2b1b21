# Hand-off views of the top and the hand-off folder

TOP_VIEW_DIR ?= build/vtx_top/views
TOP_VIEW_FINAL ?= $(TOP_RESULTS)/6_final
HANDOFF_DIR ?= build/handoff
TOP_VIEW_THREADS ?= 1
TOP_VIEW_SUPPLY_LAYER := M9
TOP_VIEW_LOGS = $(TOP_VIEW_DIR)/logs
TOP_VIEW_CHECKS = $(TOP_VIEW_DIR)/checks

.PHONY: top-handoff check-views check-views-plant handoff handoff-part handoff-top port-slack

# Each session reads the final database through the flow, with its logs kept
# beside the views. TOP_VIEW_FINAL names the database, its netlist, SPEF and
# GDS by their common stem, so that views can be written from a copy and
# leave build/vtx_top as it is.
TOP_VIEW_ORFS = $(TOP_ORFS) NUM_CORES=$(TOP_VIEW_THREADS) \
  RESULTS_DIR=$(abspath $(dir $(TOP_VIEW_FINAL))) TOP_VIEW_STAGE=$(notdir $(TOP_VIEW_FINAL)) \
  VTX_PART_LIB_TT=$(CURDIR)/$(VTX_PART_VIEW_DIR)/vtx_part_TT.lib \
  TOP_VIEW_DIR=$(abspath $(TOP_VIEW_DIR)) TOP_VIEW_SUPPLY_LAYER=$(TOP_VIEW_SUPPLY_LAYER) \
  LOG_DIR=$(abspath $(TOP_VIEW_LOGS)) REPORTS_DIR=$(abspath $(TOP_VIEW_LOGS)) \
  OBJECTS_DIR=$(abspath $(TOP_VIEW_LOGS))

TOP_VIEW_LIBS := $(foreach corner,$(VIEW_CORNERS),$(TOP_VIEW_DIR)/vtx_top_$(corner).lib)
TOP_VIEW_EARLY_LIBS := $(foreach corner,$(VIEW_CORNERS),$(TOP_VIEW_DIR)/vtx_top_$(corner)_early.lib)
TOP_VIEW_SPEFS := $(foreach corner,$(VIEW_CORNERS),$(TOP_VIEW_DIR)/vtx_top_$(corner).spef)
TOP_VIEW_SDCS := $(TOP_VIEW_DIR)/vtx_top_func.sdc $(TOP_VIEW_DIR)/vtx_top_shift.sdc
TOP_VIEWS := $(TOP_VIEW_DIR)/vtx_top.lef $(TOP_VIEW_LIBS) $(TOP_VIEW_EARLY_LIBS) $(TOP_VIEW_DIR)/vtx_top.v $(TOP_VIEW_SPEFS) \
  $(TOP_VIEW_SDCS) $(TOP_VIEW_DIR)/vtx_top.gds

top-handoff: $(TOP_VIEWS)

# timing views
# As for the partition, the timing views come from the functional
# constraints with no driving cell on the clock ports, and each corner is
# written in a session of its own. Each corner also has an early view with
# the clock-to-output arcs at their early arrival, for the chip's hold
# analysis (read_liberty -min), because the timer keeps only one arc of a
# kind between two pins.
$(TOP_VIEW_DIR)/vtx_top_model.sdc: constraints/vtx_top_func.sdc
	mkdir -p $(@D)
	{ echo "# vtx_top timing view constraints, written by make from $<"; \
	  sed 's/^\(set_driving_cell .*\)\[all_inputs\]$$/\1[all_inputs -no_clocks]/' $<; } > $@
	grep -q 'all_inputs -no_clocks' $@

$(TOP_VIEW_LIBS): $(TOP_VIEW_DIR)/vtx_top_%.lib: $(TOP_VIEW_FINAL).odb $(TOP_VIEW_DIR)/vtx_top_model.sdc \
  $(TOP_SCRIPTS)/views_top.tcl $(TOP_SCRIPTS)/view_arrivals.tcl $(VTX_PART_VIEW_DIR)/vtx_part_%.lib
	$(TOP_VIEW_ORFS) TOP_SDC=$(abspath $(TOP_VIEW_DIR)/vtx_top_model.sdc) VIEW_CORNER=$* \
	  run RUN_SCRIPT=$(TOP_SCRIPTS)/views_top.tcl RUN_LOG_NAME_STEM=views_$*

# The session of each corner's view writes its early copy too
$(TOP_VIEW_EARLY_LIBS): $(TOP_VIEW_DIR)/vtx_top_%_early.lib: $(TOP_VIEW_DIR)/vtx_top_%.lib
	test -f $@

# abstract
$(TOP_VIEW_DIR)/vtx_top.lef: $(TOP_VIEW_FINAL).odb $(TOP_SCRIPTS)/abstract_top_views.tcl
	$(TOP_VIEW_ORFS) run RUN_SCRIPT=$(TOP_SCRIPTS)/abstract_top_views.tcl RUN_LOG_NAME_STEM=abstract

# Netlist, parasitics, constraints and layout
# ASAP7 has one set of extraction rules, so each corner's SPEF is the same
# extraction under the corner's name.
$(TOP_VIEW_DIR)/vtx_top.v: $(TOP_VIEW_FINAL).odb
	mkdir -p $(@D)
	cp $(TOP_VIEW_FINAL).v $@

$(TOP_VIEW_SPEFS): $(TOP_VIEW_FINAL).odb
	mkdir -p $(@D)
	cp $(TOP_VIEW_FINAL).spef $@

$(TOP_VIEW_SDCS): $(TOP_VIEW_DIR)/vtx_top_%.sdc: constraints/vtx_top_%.sdc
	mkdir -p $(@D)
	cp $< $@

$(TOP_VIEW_DIR)/vtx_top.gds: $(TOP_VIEW_FINAL).gds
	mkdir -p $(@D)
	cp $< $@

# Read the views back
# The layout check compares the abstract with the routed database. The
# timing check times each corner's view against the routed top at its ports.
CHECK_VIEW_LEF ?= $(TOP_VIEW_DIR)/vtx_top.lef
CHECK_VIEW_RUN = CHECK_VIEW_LEF=$(CHECK_VIEW_LEF) CHECK_VIEW_DB=$(TOP_VIEW_FINAL).odb \
  CHECK_VIEW_OUT=$(TOP_VIEW_CHECKS) \
  openroad -no_init -threads $(TOP_VIEW_THREADS) -exit scripts/check_views.tcl
CHECK_VIEW_TIMING = $(TOP_VIEW_ORFS) TOP_VIEW_CHECKS=$(abspath $(TOP_VIEW_CHECKS)) \
  run RUN_SCRIPT=$(CURDIR)/scripts/check_views_timing.tcl

check-views: $(TOP_VIEWS)
	mkdir -p $(TOP_VIEW_CHECKS)
	status=0; \
	  $(CHECK_VIEW_RUN) 2>&1 | tee $(TOP_VIEW_CHECKS)/layout.log || status=1; \
	  for corner in $(VIEW_CORNERS); do \
	    $(CHECK_VIEW_TIMING) VIEW_CORNER=$$corner RUN_LOG_NAME_STEM=check_timing_$$corner || status=1; \
	  done; \
	  grep -h '^check_views: \(PASS\|FAIL\) [^ ]' $(TOP_VIEW_CHECKS)/layout.log $(TOP_VIEW_LOGS)/check_timing_*.log; \
	  exit $$status

# Plant one fault of each kind in a copy of a view and expect the check to
# fail on it
VIEW_PLANTS := pin_side pin_layer supply keepout track section
VIEW_TIMING_PLANTS := arc early tree

check-views-plant: $(TOP_VIEWS)
	mkdir -p $(TOP_VIEW_CHECKS)
	missed=0; \
	  for kind in $(VIEW_PLANTS); do \
	    if CHECK_VIEW_PLANT=$$kind $(CHECK_VIEW_RUN) > $(TOP_VIEW_CHECKS)/plant_$$kind.log 2>&1; then \
	      echo "check_views: FAIL  plant $$kind passed, see $(TOP_VIEW_CHECKS)/plant_$$kind.log"; missed=$$((missed + 1)); \
	    elif grep -q '^check_views: FAIL ' $(TOP_VIEW_CHECKS)/plant_$$kind.log; then \
	      grep '^check_views: \(plant\|FAIL\)' $(TOP_VIEW_CHECKS)/plant_$$kind.log; \
	      echo "check_views: ok    plant $$kind caught"; \
	    else \
	      echo "check_views: FAIL  plant $$kind stopped without a verdict, see $(TOP_VIEW_CHECKS)/plant_$$kind.log"; missed=$$((missed + 1)); \
	    fi; \
	  done; \
	  for kind in $(VIEW_TIMING_PLANTS); do \
	    $(CHECK_VIEW_TIMING) VIEW_CORNER=SS CHECK_VIEW_PLANT=$$kind RUN_LOG_NAME_STEM=plant_$$kind > /dev/null 2>&1 || true; \
	    if grep -q "^check_views: plant $$kind caught" $(TOP_VIEW_LOGS)/plant_$$kind.log; then \
	      grep '^check_views: plant' $(TOP_VIEW_LOGS)/plant_$$kind.log; \
	      echo "check_views: ok    plant $$kind caught"; \
	    else \
	      echo "check_views: FAIL  plant $$kind not caught, see $(TOP_VIEW_LOGS)/plant_$$kind.log"; missed=$$((missed + 1)); \
	    fi; \
	  done; \
	  test $$missed -eq 0

# Hand-off folder
# Both levels' views, the rule scripts at their paths in the repository, so
# that rule_check.sh finds its own files, and the integration documents.
HANDOFF_PART_FILES := $(PART_VIEWS) $(PART_HANDOFF)
HANDOFF_RULE_FILES := flow/scripts/rules.tcl flow/scripts/wire_shapes.tcl scripts/rule_check.sh scripts/rule_check.tcl scripts/rule_check_plant.tcl
HANDOFF_DOCS := doc/integration.rst doc/rules.rst

handoff: handoff-part handoff-top

handoff-part: part-handoff
	mkdir -p $(HANDOFF_DIR)/vtx_part
	cp $(HANDOFF_PART_FILES) $(HANDOFF_DIR)/vtx_part/

handoff-top: $(TOP_VIEWS) $(HANDOFF_RULE_FILES) $(HANDOFF_DOCS)
	mkdir -p $(HANDOFF_DIR)/vtx_top $(HANDOFF_DIR)/doc
	cp $(TOP_VIEWS) $(HANDOFF_DIR)/vtx_top/
	for file in $(HANDOFF_RULE_FILES); do \
	  mkdir -p $(HANDOFF_DIR)/$$(dirname $$file); \
	  cp -p $$file $(HANDOFF_DIR)/$$file; \
	done
	cp $(HANDOFF_DOCS) $(HANDOFF_DIR)/doc/
	@echo "handoff: top views, rule scripts and documents in $(HANDOFF_DIR)"

# Slack at the top's ports against their budgets, one corner a session
port-slack: $(TOP_VIEW_FINAL).odb
	for corner in $(VIEW_CORNERS); do \
	  $(TOP_VIEW_ORFS) PORT_CORNER=$$corner run RUN_SCRIPT=$(CURDIR)/scripts/port_slack.tcl \
	    RUN_LOG_NAME_STEM=port_slack_$$corner || exit 1; \
	done
	grep -h '^port_slack: ' $(TOP_VIEW_LOGS)/port_slack_*.log
