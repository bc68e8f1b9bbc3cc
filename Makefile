THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BUILD ?= build

# SPEED GRADES
# The 900 MHz grade builds in $(BUILD). Another grade is this same make run with GRADE set and a
# build folder of its own ($(BUILD)/GRADE, see grades/grades.mk): it synthesizes the same RTL into
# the same floorplan, with its own design descriptions (written from the 900 MHz grade's with the
# grade's clock), constraints (constraints/LEVEL_GRADE_MODE.sdc) and settings
# (flow/LEVEL/grade_GRADE.tcl, which each level's setup reads last).
GRADE ?=
export GRADE
GRADE_SUFFIX := $(if $(GRADE),_$(GRADE))
BASE_TOP_DESIGN := design.json
BASE_PARTITION_DESIGN := designs/rud_partition.json
ifeq ($(GRADE),)
TOP_DESIGN ?= $(BASE_TOP_DESIGN)
PARTITION_DESIGN ?= $(BASE_PARTITION_DESIGN)
else
TOP_DESIGN ?= $(BUILD)/designs/ternion_rud.json
PARTITION_DESIGN ?= $(BUILD)/designs/rud_partition.json
endif
PARTITION_SETTINGS := flow/rud_partition/setup.tcl $(if $(GRADE),flow/rud_partition/grade_$(GRADE).tcl)
TOP_SETTINGS := flow/ternion_rud/setup.tcl $(if $(GRADE),flow/ternion_rud/grade_$(GRADE).tcl)

TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export PLATFORM_DIR TECH_LEF CELL_LEFS

include tools/tools.mk

PARTITION_DIR := $(BUILD)/rud_partition
TOP_DIR := $(BUILD)/ternion_rud
# Every grade synthesizes the same RTL.
PARTITION_SOURCES := $(shell python3 flow/scripts/design_files.py $(BASE_PARTITION_DESIGN))
TOP_SOURCES := $(shell python3 flow/scripts/design_files.py $(BASE_TOP_DESIGN))
LAYOUT_COMMON := flow/common.tcl flow/checks.tcl
PARTITION_SDC := constraints/rud_partition$(GRADE_SUFFIX)_func.sdc constraints/rud_partition_func_common.sdc \
  constraints/rud_partition_ports.sdc constraints/derates.sdc
TOP_SDC := constraints/ternion_rud$(GRADE_SUFFIX)_func.sdc constraints/ternion_rud_func_common.sdc \
  constraints/ternion_rud_ports.sdc constraints/ternion_rud_async.sdc constraints/derates.sdc
SCAN_SCRIPTS := flow/scripts/kit.py flow/scripts/scan_insert.py
STITCH_SCRIPTS := flow/scripts/kit.py flow/scripts/scan_stitch.py
VIEW_CORNERS := slow fast typical
PARTITION_VIEWS := $(PARTITION_DIR)/views
PARTITION_LEF := $(PARTITION_VIEWS)/rud_partition.lef
PARTITION_LIBS := $(foreach corner,$(VIEW_CORNERS),$(PARTITION_VIEWS)/rud_partition_$(corner).lib)
PARTITION_LIB := $(PARTITION_VIEWS)/rud_partition_slow.lib
PARTITION_GDS := $(PARTITION_DIR)/final/final.gds
KIT_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
STREAM_SCRIPT := flow/scripts/stream_gds.py
PICTURE_SCRIPT := flow/scripts/picture.tcl
UNIT_PICTURE_SCRIPT := flow/scripts/unit_picture.py
SPINE_SCRIPT := flow/scripts/spine_usage.py

.PHONY: check-flow all synth-partition floorplan-partition global-partition place-partition cts-partition \
  route-partition final-partition gds-partition picture-partition synth-top floorplan-top global-top \
  place-top cts-top route-top final-top gds-top picture-top picture spine-usage cases signoff signoff-partition signoff-top \
  project-checks clean clean-partition clean-top FORCE
.DELETE_ON_ERROR:

all: gds-partition gds-top views picture spine-usage

synth-partition: $(PARTITION_DIR)/synth/synth.v
floorplan-partition: $(PARTITION_DIR)/floorplan/floorplan.def
global-partition: $(PARTITION_DIR)/stitch/stitch.def
place-partition: $(PARTITION_DIR)/place/place.def
cts-partition: $(PARTITION_DIR)/cts/cts.def
route-partition: $(PARTITION_DIR)/route/route.def
final-partition: $(PARTITION_DIR)/final/final.def
gds-partition: $(PARTITION_GDS)
picture-partition: $(PARTITION_DIR)/final/layout.png
synth-top: $(TOP_DIR)/synth/synth.v
floorplan-top: $(TOP_DIR)/floorplan/floorplan.def
global-top: $(TOP_DIR)/stitch/stitch.def
place-top: $(TOP_DIR)/place/place.def
cts-top: $(TOP_DIR)/cts/cts.def
route-top: $(TOP_DIR)/route/route.def
final-top: $(TOP_DIR)/final/final.def
gds-top: $(TOP_DIR)/final/final.gds
picture-top: $(TOP_DIR)/final/layout.png
# Each grade's pictures of its layouts.
DOC_LAYOUT := doc/layout$(GRADE_SUFFIX).png
DOC_PARTITION_LAYOUT := doc/partition_layout$(GRADE_SUFFIX).png
picture: $(DOC_LAYOUT) $(DOC_PARTITION_LAYOUT) picture-partition

# Each of the flow's own checks is fed a bad input and must stop on it.
CHECK_LOG := $(PARTITION_DIR)/check_faults.log
check-flow: $(PARTITION_DIR)/place/place.def
	@$(call timed,$(call lay_out,flow/tests/check_faults.tcl,$(PARTITION_DIR),$(CHECK_LOG)),$(CHECK_LOG))
	@grep -E "^(caught|missed)|passed, .* failed" $(CHECK_LOG)

clean: clean-partition clean-top
clean-partition:
	rm -rf $(PARTITION_DIR)
clean-top:
	rm -rf $(TOP_DIR)

# $(call stream,DEF,GDS,LEFs,cell GDS files,black boxes) streams a layout and merges its cells with KLayout.
stream = $(KLAYOUT_PYTHON) $(STREAM_SCRIPT) $(1) $(2) --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(TECH_LEF) $(3) \
  --cells $(4) --black-boxes '$(5)' > $(@D)/gds.log 2>&1

# $(call draw,DEF,PNG,width) draws a layout with OpenROAD, which needs no display for it.
draw = QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(1) PICTURE_PNG=$(2) PICTURE_WIDTH=$(3) BLOCK_LEFS="$(4)" \
  openroad -no_splash -exit $(PICTURE_SCRIPT) > $(basename $(2)).log 2>&1 || $(call show_log,$(basename $(2)).log)

# STAGE INPUTS
# Each stage keeps a hash of its inputs' contents and settings, which changes only when one of them
# does, so a stage is redone when what it reads has changed and not when a file was only touched.
define fingerprint
	@mkdir -p $(@D)
	@{ echo "$(1)"; sha256sum $(filter-out FORCE,$^); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# $(call stage,title) announces a stage and removes its old result.
define stage
	@echo "$(1)"
	@rm -f $@
endef
show_log = { echo "failed, see $(strip $(1))"; tail -n 20 $(1); exit 1; }

# $(call timed,command,log) runs a stage's command and prints its wall time.
timed = start=$$(date +%s); { $(1); } || $(call show_log,$(2)); echo "  $$(( $$(date +%s) - start )) s"

# PARTITION
$(PARTITION_DIR)/synth/inputs.sha256: $(PARTITION_DESIGN) $(PARTITION_SOURCES) tools/synthesis.tcl $(PARTITION_SDC) \
  $(filter-out %/setup.tcl,$(PARTITION_SETTINGS)) FORCE
	$(fingerprint)
$(PARTITION_DIR)/synth/synth.v: $(PARTITION_DIR)/synth/inputs.sha256
	$(call stage,synthesis of rud_partition)
	@$(call timed,$(call synthesize,rud_partition,$(PARTITION_DESIGN),$(@D)),$(@D)/synthesis.log)
	@cat $(@D)/cell_counts.txt

$(PARTITION_DIR)/floorplan/inputs.sha256: $(PARTITION_DIR)/synth/synth.v $(LAYOUT_COMMON) $(PARTITION_SDC) \
  $(PARTITION_SETTINGS) flow/rud_partition/floorplan.tcl flow/rud_partition/pins.tcl flow/rud_partition/power.tcl FORCE
	$(fingerprint)
$(PARTITION_DIR)/floorplan/floorplan.def: $(PARTITION_DIR)/floorplan/inputs.sha256
	$(call stage,floorplan of rud_partition)
	@$(call timed,$(call lay_out,flow/rud_partition/floorplan.tcl,$(PARTITION_DIR),$(@D)/floorplan.log),\
	  $(@D)/floorplan.log)

$(PARTITION_DIR)/scan/inputs.sha256: $(PARTITION_DIR)/floorplan/floorplan.def $(SCAN_SCRIPTS) FORCE
	$(fingerprint)
$(PARTITION_DIR)/scan/scan.def: $(PARTITION_DIR)/scan/inputs.sha256
	$(call stage,scan flops of rud_partition)
	@$(call timed,$(call run_database_script,flow/scripts/scan_insert.py $(PARTITION_DIR)/floorplan/floorplan.def \
	  $@ --report $(@D)/scan.rpt,$(@D)/scan.log),$(@D)/scan.log)

$(PARTITION_DIR)/global/inputs.sha256: $(PARTITION_DIR)/scan/scan.def $(LAYOUT_COMMON) $(PARTITION_SDC) \
  $(PARTITION_SETTINGS) flow/rud_partition/place_global.tcl FORCE
	$(fingerprint)
$(PARTITION_DIR)/global/global.def: $(PARTITION_DIR)/global/inputs.sha256
	$(call stage,first global placement of rud_partition)
	@$(call timed,$(call lay_out,flow/rud_partition/place_global.tcl,$(PARTITION_DIR),$(@D)/global.log),\
	  $(@D)/global.log)

PARTITION_CHAINS := clk=0,1,2,3
TOP_CHAINS := clk=32,33,34 pclk=35

$(PARTITION_DIR)/stitch/inputs.sha256: $(PARTITION_DIR)/global/global.def $(STITCH_SCRIPTS) FORCE
	$(call fingerprint,$(PARTITION_CHAINS))
$(PARTITION_DIR)/stitch/stitch.def: $(PARTITION_DIR)/stitch/inputs.sha256
	$(call stage,scan chains of rud_partition)
	@$(call timed,$(call run_database_script,flow/scripts/scan_stitch.py $(PARTITION_DIR)/global/global.def $@ \
	  --chains $(PARTITION_CHAINS) --report $(@D)/chains.rpt,$(@D)/stitch.log),$(@D)/stitch.log)

$(PARTITION_DIR)/place/inputs.sha256: $(PARTITION_DIR)/stitch/stitch.def $(LAYOUT_COMMON) $(PARTITION_SDC) \
  $(PARTITION_SETTINGS) flow/rud_partition/place.tcl FORCE
	$(fingerprint)
$(PARTITION_DIR)/place/place.def: $(PARTITION_DIR)/place/inputs.sha256
	$(call stage,placement of rud_partition)
	@$(call timed,$(call lay_out,flow/rud_partition/place.tcl,$(PARTITION_DIR),$(@D)/place.log),$(@D)/place.log)
	@cat $(@D)/utilization.txt
	@head -n 3 $(@D)/timing.rpt

$(PARTITION_DIR)/cts/inputs.sha256: $(PARTITION_DIR)/place/place.def $(LAYOUT_COMMON) $(PARTITION_SDC) \
  $(PARTITION_SETTINGS) flow/rud_partition/cts.tcl FORCE
	$(fingerprint)
$(PARTITION_DIR)/cts/cts.def: $(PARTITION_DIR)/cts/inputs.sha256
	$(call stage,clock tree of rud_partition)
	@$(call timed,$(call lay_out,flow/rud_partition/cts.tcl,$(PARTITION_DIR),$(@D)/cts.log),$(@D)/cts.log)
	@head -n 2 $(@D)/clock_tree.rpt

$(PARTITION_DIR)/grt/inputs.sha256: $(PARTITION_DIR)/cts/cts.def $(LAYOUT_COMMON) $(PARTITION_SDC) \
  $(PARTITION_SETTINGS) flow/rud_partition/route_global.tcl FORCE
	$(fingerprint)
$(PARTITION_DIR)/grt/grt.def: $(PARTITION_DIR)/grt/inputs.sha256
	$(call stage,global route of rud_partition)
	@$(call timed,$(call lay_out,flow/rud_partition/route_global.tcl,$(PARTITION_DIR),$(@D)/grt.log),$(@D)/grt.log)

$(PARTITION_DIR)/route/inputs.sha256: $(PARTITION_DIR)/grt/grt.def $(LAYOUT_COMMON) $(PARTITION_SDC) \
  $(PARTITION_SETTINGS) flow/rud_partition/route.tcl FORCE
	$(fingerprint)
$(PARTITION_DIR)/route/route.def: $(PARTITION_DIR)/route/inputs.sha256
	$(call stage,detailed route of rud_partition)
	@$(call timed,$(call lay_out,flow/rud_partition/route.tcl,$(PARTITION_DIR),$(@D)/route.log),$(@D)/route.log)

$(PARTITION_DIR)/eco/inputs.sha256: $(PARTITION_DIR)/route/route.def $(LAYOUT_COMMON) $(PARTITION_SDC) \
  $(PARTITION_SETTINGS) flow/rud_partition/eco.tcl FORCE
	$(fingerprint)
$(PARTITION_DIR)/eco/eco.def: $(PARTITION_DIR)/eco/inputs.sha256
	$(call stage,timing ECO of rud_partition)
	@$(call timed,$(call lay_out,flow/rud_partition/eco.tcl,$(PARTITION_DIR),$(@D)/eco.log),$(@D)/eco.log)

$(PARTITION_DIR)/final/inputs.sha256: $(PARTITION_DIR)/eco/eco.def $(LAYOUT_COMMON) $(PARTITION_SDC) \
  $(PARTITION_SETTINGS) flow/rud_partition/final.tcl FORCE
	$(fingerprint)
$(PARTITION_DIR)/final/final.def: $(PARTITION_DIR)/final/inputs.sha256
	$(call stage,fill and final checks of rud_partition)
	@$(call timed,$(call lay_out,flow/rud_partition/final.tcl,$(PARTITION_DIR),$(@D)/final.log),$(@D)/final.log)
	@cat $(@D)/figures.txt
	@cat $(@D)/corners.rpt

$(PARTITION_GDS): $(PARTITION_DIR)/final/final.def $(STREAM_SCRIPT)
	$(call stage,GDS of rud_partition)
	@$(call timed,$(call stream,$<,$@,$(CELL_LEFS),$(KIT_GDS),^fakeram_256x64$$),$(@D)/gds.log)

$(PARTITION_DIR)/final/layout.png: $(PARTITION_DIR)/final/final.def $(PICTURE_SCRIPT)
	@$(call draw,$<,$@,800)

# TOP
TOP_ENV := PARTITION_BUILD=$(PARTITION_DIR) BLOCK_LEFS=$(PARTITION_LEF)

$(TOP_DIR)/synth/inputs.sha256: $(TOP_DESIGN) $(TOP_SOURCES) tools/synthesis.tcl $(TOP_SDC) $(PARTITION_LIB) \
  $(filter-out %/setup.tcl,$(TOP_SETTINGS)) FORCE
	$(fingerprint)
$(TOP_DIR)/synth/synth.v: $(TOP_DIR)/synth/inputs.sha256
	$(call stage,synthesis of ternion_rud)
	@$(call timed,$(call synthesize,ternion_rud,$(TOP_DESIGN),$(@D),$(PARTITION_LIB)),$(@D)/synthesis.log)
	@cat $(@D)/cell_counts.txt

$(TOP_DIR)/floorplan/inputs.sha256: $(TOP_DIR)/synth/synth.v $(PARTITION_LEF) $(PARTITION_LIB) $(LAYOUT_COMMON) \
  $(TOP_SDC) $(TOP_SETTINGS) flow/ternion_rud/floorplan.tcl flow/ternion_rud/pins.tcl flow/ternion_rud/power.tcl FORCE
	$(fingerprint)
$(TOP_DIR)/floorplan/floorplan.def: $(TOP_DIR)/floorplan/inputs.sha256
	$(call stage,floorplan of ternion_rud)
	@$(call timed,$(TOP_ENV) $(call lay_out,flow/ternion_rud/floorplan.tcl,$(TOP_DIR),$(@D)/floorplan.log),\
	  $(@D)/floorplan.log)

$(TOP_DIR)/scan/inputs.sha256: $(TOP_DIR)/floorplan/floorplan.def $(SCAN_SCRIPTS) FORCE
	$(fingerprint)
$(TOP_DIR)/scan/scan.def: $(TOP_DIR)/scan/inputs.sha256
	$(call stage,scan flops of ternion_rud)
	@$(call timed,$(TOP_ENV) $(call run_database_script,flow/scripts/scan_insert.py $(TOP_DIR)/floorplan/floorplan.def \
	  $@ --report $(@D)/scan.rpt,$(@D)/scan.log),$(@D)/scan.log)

$(TOP_DIR)/global/inputs.sha256: $(TOP_DIR)/scan/scan.def $(LAYOUT_COMMON) $(TOP_SDC) $(TOP_SETTINGS) \
  flow/ternion_rud/place_global.tcl FORCE
	$(fingerprint)
$(TOP_DIR)/global/global.def: $(TOP_DIR)/global/inputs.sha256
	$(call stage,first global placement of ternion_rud)
	@$(call timed,$(TOP_ENV) $(call lay_out,flow/ternion_rud/place_global.tcl,$(TOP_DIR),$(@D)/global.log),\
	  $(@D)/global.log)

$(TOP_DIR)/stitch/inputs.sha256: $(TOP_DIR)/global/global.def $(STITCH_SCRIPTS) FORCE
	$(call fingerprint,$(TOP_CHAINS))
$(TOP_DIR)/stitch/stitch.def: $(TOP_DIR)/stitch/inputs.sha256
	$(call stage,scan chains of ternion_rud)
	@$(call timed,$(TOP_ENV) $(call run_database_script,flow/scripts/scan_stitch.py $(TOP_DIR)/global/global.def $@ \
	  --chains $(TOP_CHAINS) --report $(@D)/chains.rpt,$(@D)/stitch.log),$(@D)/stitch.log)

$(TOP_DIR)/place/inputs.sha256: $(TOP_DIR)/stitch/stitch.def $(LAYOUT_COMMON) $(TOP_SDC) $(TOP_SETTINGS) \
  flow/ternion_rud/place.tcl FORCE
	$(fingerprint)
$(TOP_DIR)/place/place.def: $(TOP_DIR)/place/inputs.sha256
	$(call stage,placement of ternion_rud)
	@$(call timed,$(TOP_ENV) $(call lay_out,flow/ternion_rud/place.tcl,$(TOP_DIR),$(@D)/place.log),$(@D)/place.log)
	@head -n 3 $(@D)/timing.rpt

include checks/checks.mk

# The partition's final stage writes its clock tree report beside its layout.
$(PARTITION_DIR)/final/clock_tree.rpt: $(PARTITION_DIR)/final/final.def ;

$(TOP_DIR)/cts/inputs.sha256: $(TOP_DIR)/place/place.def $(PARTITION_LIBS) $(PARTITION_DIR)/final/clock_tree.rpt \
  $(LAYOUT_COMMON) $(TOP_SDC) $(TOP_SETTINGS) flow/ternion_rud/cts.tcl FORCE
	$(fingerprint)
$(TOP_DIR)/cts/cts.def: $(TOP_DIR)/cts/inputs.sha256
	$(call stage,clock tree of ternion_rud)
	@$(call timed,$(TOP_ENV) $(call lay_out,flow/ternion_rud/cts.tcl,$(TOP_DIR),$(@D)/cts.log),$(@D)/cts.log)
	@head -n 4 $(@D)/clock_tree.rpt

$(TOP_DIR)/grt/inputs.sha256: $(TOP_DIR)/cts/cts.def $(LAYOUT_COMMON) $(TOP_SDC) $(TOP_SETTINGS) \
  flow/ternion_rud/route_global.tcl FORCE
	$(fingerprint)
$(TOP_DIR)/grt/grt.def: $(TOP_DIR)/grt/inputs.sha256
	$(call stage,global route of ternion_rud)
	@$(call timed,$(TOP_ENV) $(call lay_out,flow/ternion_rud/route_global.tcl,$(TOP_DIR),$(@D)/grt.log),$(@D)/grt.log)

$(TOP_DIR)/route/inputs.sha256: $(TOP_DIR)/grt/grt.def $(LAYOUT_COMMON) $(TOP_SDC) $(TOP_SETTINGS) \
  flow/ternion_rud/route.tcl FORCE
	$(fingerprint)
$(TOP_DIR)/route/route.def: $(TOP_DIR)/route/inputs.sha256
	$(call stage,detailed route of ternion_rud)
	@$(call timed,$(TOP_ENV) $(call lay_out,flow/ternion_rud/route.tcl,$(TOP_DIR),$(@D)/route.log),$(@D)/route.log)

$(TOP_DIR)/eco/inputs.sha256: $(TOP_DIR)/route/route.def $(LAYOUT_COMMON) $(TOP_SDC) $(TOP_SETTINGS) \
  flow/ternion_rud/eco.tcl FORCE
	$(fingerprint)
$(TOP_DIR)/eco/eco.def: $(TOP_DIR)/eco/inputs.sha256
	$(call stage,timing ECO of ternion_rud)
	@$(call timed,$(TOP_ENV) $(call lay_out,flow/ternion_rud/eco.tcl,$(TOP_DIR),$(@D)/eco.log),$(@D)/eco.log)

$(TOP_DIR)/final/inputs.sha256: $(TOP_DIR)/eco/eco.def $(LAYOUT_COMMON) $(TOP_SDC) $(TOP_SETTINGS) \
  flow/ternion_rud/final.tcl FORCE
	$(fingerprint)
$(TOP_DIR)/final/final.def: $(TOP_DIR)/final/inputs.sha256
	$(call stage,fill and final checks of ternion_rud)
	@$(call timed,$(TOP_ENV) $(call lay_out,flow/ternion_rud/final.tcl,$(TOP_DIR),$(@D)/final.log),$(@D)/final.log)
	@cat $(@D)/figures.txt $(@D)/corners.rpt

# The partition's GDS goes in whole, SRAM black boxes and all.
$(TOP_DIR)/final/final.gds: $(TOP_DIR)/final/final.def $(PARTITION_GDS) $(STREAM_SCRIPT)
	$(call stage,GDS of ternion_rud)
	@$(call timed,$(call stream,$<,$@,$(CELL_LEFS) $(PARTITION_LEF),$(KIT_GDS) $(PARTITION_GDS),^fakeram_256x64$$),\
	  $(@D)/gds.log)

$(TOP_DIR)/final/layout.png: $(TOP_DIR)/final/final.def $(PICTURE_SCRIPT)
	@$(call draw,$<,$@,900,$(PARTITION_LEF))

$(DOC_LAYOUT): $(TOP_DIR)/final/layout.png
	cp $< $@

# The partition's picture colours each unit's registers and marks the pins.
$(DOC_PARTITION_LAYOUT): $(PARTITION_GDS) $(PARTITION_DIR)/final/final.def $(UNIT_PICTURE_SCRIPT)
	$(KLAYOUT_PYTHON) $(UNIT_PICTURE_SCRIPT) $(PARTITION_GDS) $(PARTITION_DIR)/final/final.def $@ \
	  --lef $(CELL_LEFS) --units u_writer u_gather u_correlator u_rotator > $(PARTITION_DIR)/final/units.log 2>&1 \
	  || $(call show_log,$(PARTITION_DIR)/final/units.log)

# Tracks that the top's wires take across each cut of the spine, on its two east-west layers.
spine-usage: $(TOP_DIR)/final/spine.rpt
$(TOP_DIR)/final/spine.rpt: $(TOP_DIR)/final/final.def $(SPINE_SCRIPT)
	@PYTHONPATH=flow/scripts $(TOP_ENV) $(call run_database_script,$(SPINE_SCRIPT) $< --report $@,$(@D)/spine.log) \
	  || $(call show_log,$(@D)/spine.log)
	@cat $@

# VIEWS
# Each level's hand-off views are written from its final database, in a session of its own for each
# corner and each mode, and then read back and checked. $(call views_rules,level,database folder,
# views folder,block models,clocks,environment) gives one revision's rules, so that another revision
# of a level gets the same views from its own database. A block model is a path without its ending,
# to which the views add .lef and _CORNER.lib.
VIEW_MODES := func shift
VIEW_SCRIPTS := flow/common.tcl flow/views.tcl flow/scripts/check_views.tcl
PARTITION_FINAL := $(PARTITION_DIR)/final
TOP_FINAL := $(TOP_DIR)/final
TOP_VIEWS := $(TOP_DIR)/views
PARTITION_MODEL := $(PARTITION_VIEWS)/rud_partition

.PHONY: views views-partition views-top check-views-faults

define views_rules
$(3)/inputs.sha256: $(2)/final.def $(2)/final.gds $(VIEW_SCRIPTS) flow/$(1)/setup.tcl flow/$(1)/views.tcl \
  $(wildcard constraints/$(1)*.sdc) constraints/derates.sdc \
  $(foreach model,$(4),$(model).lef $(foreach corner,$(VIEW_CORNERS),$(model)_$(corner).lib)) FORCE
	$$(fingerprint)

$(3)/$(1).gds $(3)/$(1).lef $(3)/$(1).v $(foreach corner,$(VIEW_CORNERS),$(3)/$(1)_$(corner).lib \
  $(3)/$(1)_$(corner).spef) $(foreach mode,$(VIEW_MODES),$(3)/$(1)_$(mode).sdc) &: $(3)/inputs.sha256
	$$(call stage,views of $(1) from $(2))
	@cp $(2)/final.gds $(3)/$(1).gds
	@for view in $(VIEW_CORNERS) $(VIEW_MODES); do \
	  printf '  %-8s' $$$$view; \
	  $$(call timed,VIEW=$$$$view VIEW_DATABASE=$(2) VIEW_FOLDER=$(3) BLOCK_MODELS="$(4)" $(6) \
	    $$(call lay_out,flow/$(1)/views.tcl,$(patsubst %/,%,$(dir $(2))),$(3)/views_$$$$view.log),$(3)/views_$$$$view.log); \
	done
	@for part in abstract "parasitics slow" "parasitics typical" "parasitics fast"; do \
	  log=$(3)/check_$$$$(echo $$$$part | tr ' ' _).log; \
	  CHECK_PART="$$$$part" VIEW_DESIGN=$(1) VIEW_DATABASE=$(2) VIEW_FOLDER=$(3) BLOCK_MODELS="$(4)" \
	    BLOCK_LEFS="$(addsuffix .lef,$(4))" VIEW_CLOCKS="$(5)" openroad -threads $(THREADS) -no_splash -exit \
	    flow/scripts/check_views.tcl > $$$$log 2>&1 || $$(call show_log,$$$$log); \
	  grep -E "^(abstract|model|constraints|parasitics|PASS)" $$$$log | sed 's/^/  /'; \
	done
endef

$(eval $(call views_rules,rud_partition,$(PARTITION_FINAL),$(PARTITION_VIEWS),,clk,))
$(eval $(call views_rules,ternion_rud,$(TOP_FINAL),$(TOP_VIEWS),$(PARTITION_MODEL),clk pclk,$(TOP_ENV)))

views-partition: $(PARTITION_LEF)
views-top: $(TOP_VIEWS)/ternion_rud.lef
views: views-partition views-top

# Each view check is fed a bad view and must stop on it. The last case writes a timing model from
# the functional constraints, whose driving cells the views session must refuse.
VIEW_FAULTS := $(PARTITION_VIEWS)/faults
check-views-faults: $(PARTITION_LEF)
	@flow/tests/check_views_faults.sh $(PARTITION_VIEWS) $(PARTITION_FINAL) rud_partition clk; status=$$?; \
	mkdir -p $(VIEW_FAULTS)/drivers; \
	if VIEW=slow VIEW_DATABASE=$(PARTITION_FINAL) VIEW_FOLDER=$(VIEW_FAULTS)/drivers \
	  VIEW_MODEL_SDC=constraints/rud_partition_func.sdc $(call lay_out,flow/rud_partition/views.tcl,$(PARTITION_DIR),\
	  $(VIEW_FAULTS)/drivers/views_slow.log); then \
	  echo "missed: timing model from constraints with driving cells"; status=1; \
	else \
	  echo "caught: timing model from constraints with driving cells: $$(grep -m 1 -o 'the constraints.*cells' \
	    $(VIEW_FAULTS)/drivers/views_slow.log)"; \
	fi; \
	exit $$status

# SIGN-OFF
# make signoff signs off the base revision, the ECO revision (eco/eco.mk) and the 1 GHz grade
# (grades/grades.mk) in rounds of at most two whole runs side by side, each top after its own
# partition, since a top's levels check reads its partition's verdict, and then the project's own
# checks on each, as PROJECT_CHECKS names, one set at a time: each set times both modes of the
# flat netlist side by side, in two sessions of 10 to 13.5 GB, and of three sets side by side three
# such sessions were killed for memory (record 021). Memory, not cores, sets the rounds: each job of a
# partition run may hold a simulator build of the whole bench (about 3 to 4.5 GB), and a top run's
# own process reached 17 GB. Three partition runs of five jobs each reached 47.7 GB of the
# machine's 48 (record 019), and of three top runs of four jobs each one was killed for memory
# (record 020), while two tops of four jobs each stayed under 36 GB. Every run goes however the
# others end, each recording its figures in runs/signoff.csv, and each round's output is shown a
# run at a time.
SIGNOFF_DIR := $(BUILD)/signoff
SIGNOFF_JOBS ?= 6
SIGNOFF_ROUND_1 = signoff-partition $(addprefix signoff-partition-,$(GRADES))
SIGNOFF_ROUND_2 = signoff-pilot-gating signoff-top
SIGNOFF_ROUND_3 = $(addprefix signoff-top-,$(GRADES)) signoff-tracking-flag
PROJECT_CHECKS ?= check-own check-own-eco $(addprefix check-own-,$(GRADES))

# The bench reads its vectors from build/cases, which the generator writes with the reference model.
CASES := build/cases
CASE_SOURCES := $(wildcard tests/cases/*.py model/*.py)
$(CASES)/inputs.sha256: $(CASE_SOURCES) FORCE
	$(fingerprint)
$(CASES)/generated: $(CASES)/inputs.sha256
	$(call stage,bench vectors)
	@python3 tests/cases/generate.py $(CASES) > $(CASES)/generate.log 2>&1 || $(call show_log,$(CASES)/generate.log)
	@touch $@
cases: $(CASES)/generated
PARTITION_SOURCES_TOML := signoff/rud_partition$(GRADE_SUFFIX).sources.toml

$(PARTITION_SOURCES_TOML): $(PARTITION_DIR)/final/final.def $(TOP_DIR)/floorplan/floorplan.def flow/scripts/power_sources.py
	python3 flow/scripts/power_sources.py $(PARTITION_DIR)/final/final.def $(TOP_DIR)/floorplan/floorplan.def \
	  --instance u_chain0_sub0 --output $@

signoff-partition: gds-partition views-partition $(PARTITION_SOURCES_TOML) cases
	signoff run signoff/rud_partition$(GRADE_SUFFIX).toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_DIR)/rud_partition$(GRADE_SUFFIX) \
	  --record
signoff-top: gds-top views-top cases check-partition-power
	signoff run signoff/ternion_rud$(GRADE_SUFFIX).toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_DIR)/ternion_rud$(GRADE_SUFFIX) \
	  --record

# The partition's view carries no power, so the top's configuration counts each copy at a figure
# of its own, which must be the power that the partition's sign-off run of the same build measured.
PARTITION_REPORT := $(SIGNOFF_DIR)/rud_partition$(GRADE_SUFFIX)/report.json
.PHONY: check-partition-power check-partition-power-faults
check-partition-power:
	@python3 flow/scripts/check_partition_power.py signoff/ternion_rud$(GRADE_SUFFIX).toml $(PARTITION_REPORT)

# The check is fed a report whose figure differs from the configuration's and one without the figure.
POWER_FAULTS := $(BUILD)/power_faults
check-partition-power-faults:
	@mkdir -p $(POWER_FAULTS)
	@python3 -c "import json, tomllib; counted = tomllib.load(open('signoff/ternion_rud.toml', 'rb'))['power']['macro_mw']['rud_partition']; \
	  json.dump({'figures': {'power_mw': counted + 1.0}}, open('$(POWER_FAULTS)/other.json', 'w')); \
	  json.dump({'figures': {}}, open('$(POWER_FAULTS)/none.json', 'w'))"
	@missed=0; for fault in other none; do \
	  if python3 flow/scripts/check_partition_power.py signoff/ternion_rud.toml $(POWER_FAULTS)/$$fault.json \
	    > $(POWER_FAULTS)/$$fault.log 2>&1; then echo "missed: partition power passed the $$fault report"; missed=1; \
	  elif grep -q "^FAIL partition power" $(POWER_FAULTS)/$$fault.log; then \
	    echo "caught: $$(cat $(POWER_FAULTS)/$$fault.log)"; \
	  else echo "missed: partition power failed on the $$fault report without its verdict"; missed=1; fi; \
	done; exit $$missed

signoff: all $(PARTITION_SOURCES_TOML)
	@status=0; \
	for round in "$(SIGNOFF_ROUND_1)" "$(SIGNOFF_ROUND_2)" "$(SIGNOFF_ROUND_3)" $(PROJECT_CHECKS); do \
	  echo "== $$round ($$(date +%H:%M))"; \
	  $(MAKE) --no-print-directory -k -j $$(echo $$round | wc -w) --output-sync=target $$round || status=1; \
	done; \
	echo "== end ($$(date +%H:%M))"; exit $$status

project-checks: $(PROJECT_CHECKS)

include ci.mk
ifeq ($(GRADE),)
include eco/eco.mk
include grades/grades.mk
endif
include grades/designs.mk
