# ECO REVISION
# Each ECO patches a copy of the frozen tree and changes the routed database of the base by a
# script, so that the frozen RTL and scripts still rebuild the base.

# PILOT GATING
include tools/eco.mk

# The frozen tree is copied with the patches applied, so that the base keeps building from the
# frozen files. The routed base partition takes the new logic by script, and the result is held to
# the patched RTL.
PILOT_GATING_DIR := $(BUILD)/eco/pilot_gating
PILOT_GATING_TREE := $(PILOT_GATING_DIR)/tree
PILOT_GATING_PATCHES := eco/pilot_gating_rtl.patch eco/pilot_gating_model.patch eco/pilot_gating_bench.patch
PILOT_GATING_BASE ?= $(PARTITION_DIR)/final
PILOT_GATING_BASE_BUILD := $(patsubst %/,%,$(dir $(PILOT_GATING_BASE)))
PILOT_GATING_LAYOUT := $(PILOT_GATING_DIR)/final
PILOT_GATING_FRAGMENT := $(PILOT_GATING_DIR)/fragment
PILOT_GATING_DESIGN := $(PILOT_GATING_DIR)/rud_partition.json
PILOT_GATING_CASES := $(PILOT_GATING_DIR)/cases
PILOT_GATING_FROZEN := $(wildcard rtl/* tb/* model/*.py tests/*/*.py designs/*.json design.json constraints/* tools/*)

.PHONY: eco-pilot-gating eco-pilot-gating-tree eco-pilot-gating-model eco-pilot-gating-cases \
  eco-pilot-gating-count eco-pilot-gating-equivalence signoff-pilot-gating

eco-pilot-gating: $(PILOT_GATING_LAYOUT)/final.gds eco-pilot-gating-count
eco-pilot-gating-tree: $(PILOT_GATING_TREE)/applied

# PATCHED TREE
$(PILOT_GATING_DIR)/tree.sha256: $(PILOT_GATING_PATCHES) $(PILOT_GATING_FROZEN) FORCE
	$(fingerprint)
$(PILOT_GATING_TREE)/applied: $(PILOT_GATING_DIR)/tree.sha256
	@rm -rf $(PILOT_GATING_TREE)
	@mkdir -p $(PILOT_GATING_TREE)
	@tar -c --exclude=./build --exclude=./.git --exclude=__pycache__ . | tar -x -C $(PILOT_GATING_TREE)
	@for patch in $(PILOT_GATING_PATCHES); do \
	  patch -p1 -s -d $(PILOT_GATING_TREE) < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@touch $@

# MODEL AND BENCH
eco-pilot-gating-model: $(PILOT_GATING_TREE)/applied
	cd $(PILOT_GATING_TREE) && python3 -m pytest -q -p no:cacheprovider tests/model

$(PILOT_GATING_CASES)/sizes.hex: $(PILOT_GATING_TREE)/applied
	@rm -rf $(PILOT_GATING_CASES)
	cd $(PILOT_GATING_TREE) && python3 tests/cases/generate.py $(abspath $(PILOT_GATING_CASES))
	@touch $@
eco-pilot-gating-cases: $(PILOT_GATING_CASES)/sizes.hex

$(PILOT_GATING_DESIGN): $(PILOT_GATING_TREE)/applied flow/scripts/eco_design.py
	python3 flow/scripts/eco_design.py $(PILOT_GATING_TREE)/designs/rud_partition.json --tree $(PILOT_GATING_TREE) \
	  --cases $(PILOT_GATING_CASES) --output $@

# SYNTHESIS OF THE PATCHED RTL
# Sign-off's equivalence check compares the ECO layout with this netlist.
$(PILOT_GATING_DIR)/synth/synth.v: $(PILOT_GATING_TREE)/applied
	$(call stage,synthesis of the patched rud_partition)
	@mkdir -p $(@D)
	@cd $(PILOT_GATING_TREE) && $(call timed,$(call synthesize,rud_partition,designs/rud_partition.json,\
	  $(abspath $(@D))),$(abspath $(@D))/synthesis.log)
	@cat $(@D)/cell_counts.txt

# NEW LOGIC
$(PILOT_GATING_FRAGMENT)/fragment.v: $(PILOT_GATING_TREE)/applied flow/rud_partition/eco_pilot_gating_logic.sv \
  flow/rud_partition/eco_pilot_gating.sdc tools/fragment.tcl
	$(call stage,synthesis of the pilot gating logic)
	@mkdir -p $(@D)
	@$(call timed,$(call synthesize_fragment,eco_pilot_gating_logic,flow/rud_partition/eco_pilot_gating.sdc,$(@D),\
	  $(PILOT_GATING_TREE)/rtl/rud_pilot_gate.sv flow/rud_partition/eco_pilot_gating_logic.sv),$(@D)/synthesis.log)
	@grep -c _ASAP7_ $@ | sed 's/^/cells /'

# ECO LAYOUT
$(PILOT_GATING_LAYOUT)/final.def: $(PILOT_GATING_BASE)/final.def $(PILOT_GATING_FRAGMENT)/fragment.v \
  flow/rud_partition/eco_pilot_gating.tcl $(LAYOUT_COMMON) $(PARTITION_SDC) flow/rud_partition/setup.tcl
	$(call stage,pilot gating ECO of rud_partition)
	@mkdir -p $(@D)
	@$(call timed,ECO_BASE=$(PILOT_GATING_BASE) ECO_FRAGMENT=$(PILOT_GATING_FRAGMENT)/fragment.v ECO_OUT=$(@D) \
	  $(call lay_out,flow/rud_partition/eco_pilot_gating.tcl,$(PARTITION_DIR),$(@D)/eco.log),$(@D)/eco.log)
	@cat $(@D)/figures.txt $(@D)/corners.rpt

$(PILOT_GATING_LAYOUT)/final.gds: $(PILOT_GATING_LAYOUT)/final.def $(STREAM_SCRIPT)
	$(call stage,GDS of the pilot gating ECO)
	@$(call timed,$(call stream,$<,$@,$(CELL_LEFS),$(KIT_GDS),^fakeram_256x64$$),$(@D)/gds.log)

# VIEWS OF THE ECO PARTITION
# The base's view rules write them from the ECO layout, and the top of the ECO revision reads them.
PILOT_GATING_VIEWS := $(PILOT_GATING_DIR)/views
$(eval $(call views_rules,rud_partition,$(PILOT_GATING_LAYOUT),$(PILOT_GATING_VIEWS),,clk,))

.PHONY: views-pilot-gating
views-pilot-gating: $(PILOT_GATING_VIEWS)/rud_partition.lef
views: views-pilot-gating
all: eco-pilot-gating views-pilot-gating

# EQUIVALENCE OF THE ECO LAYOUT
# The routed netlist against the patched RTL, with scan held off and scan_out left out as for the
# placed base. The stages of the patched synthesis lead from the patched RTL to a netlist that
# differs from the base's only around the new logic; the base's own stages come second.
PILOT_GATING_EQUIVALENCE := $(PILOT_GATING_DIR)/equivalence
PILOT_GATING_HINTS ?= $(PILOT_GATING_DIR)/synth/stages $(PILOT_GATING_BASE_BUILD)/synth/stages

eco-pilot-gating-equivalence: $(PILOT_GATING_LAYOUT)/final.def $(PILOT_GATING_DESIGN) $(PILOT_GATING_DIR)/synth/synth.v
	@rm -rf $(PILOT_GATING_EQUIVALENCE)
	@mkdir -p $(PILOT_GATING_EQUIVALENCE)/inputs
	@echo "reference of the patched rud_partition"
	@$(call write_reference,rud_partition,$$(python3 flow/scripts/design_files.py $(PILOT_GATING_DESIGN) | tr ' ' '\n' \
	  | grep -v 'vh$$'),$(PILOT_GATING_TREE)/rtl,$(EQUIVALENCE_LIBS),scan_out,$(PILOT_GATING_EQUIVALENCE)) \
	  || $(call show_log,$(PILOT_GATING_EQUIVALENCE)/reference.log)
	@$(call write_job,$(PILOT_GATING_EQUIVALENCE),--top rud_partition --netlist $(PILOT_GATING_LAYOUT)/final.v \
	  --findings $(PILOT_GATING_EQUIVALENCE)/findings.txt $(addprefix --hints ,$(PILOT_GATING_HINTS)) \
	  $(addprefix --lib ,$(EQUIVALENCE_LIBS)) --clock clk \
	  --reset rst_n=0 --reset-cycles 2 --hold scan_en=0 --remove-port scan_out --budget $(EQUIVALENCE_BUDGET) \
	  --threads $(THREADS))
	@echo "equivalence of the pilot gating ECO"
	@$(call timed,$(call prove,$(PILOT_GATING_EQUIVALENCE)),$(PILOT_GATING_EQUIVALENCE)/check.log)

# CELL COUNT
# Cells added and moved against the base, which the budget of 250 bounds.
PILOT_GATING_BUDGET := 250

eco-pilot-gating-count: $(PILOT_GATING_LAYOUT)/final.def
	@$(call run_database_script,flow/scripts/eco_count.py $(PILOT_GATING_BASE)/final.def $< \
	  --report $(PILOT_GATING_LAYOUT)/cells.rpt --budget $(PILOT_GATING_BUDGET),$(PILOT_GATING_LAYOUT)/count.log) \
	  || $(call show_log,$(PILOT_GATING_LAYOUT)/count.log)
	@head -n 8 $(PILOT_GATING_LAYOUT)/cells.rpt

# SIGN-OFF OF THE ECO LAYOUT
signoff-pilot-gating: eco-pilot-gating $(PILOT_GATING_DESIGN) $(PILOT_GATING_CASES)/sizes.hex \
  $(PILOT_GATING_DIR)/synth/synth.v $(PARTITION_SOURCES_TOML)
	signoff run signoff/rud_partition_eco.toml -D base=$(PILOT_GATING_BASE) -j $(SIGNOFF_JOBS) \
	  --out $(SIGNOFF_DIR)/rud_partition_eco --record

# TRACKING FLAG
# The loss-of-tracking flag at the top. The RTL, model and bench-case patches are applied to a copy
# of the frozen tree, which the bench, synthesis and the equivalence check read.
TRACKING_FLAG_DIR := $(BUILD)/eco/tracking_flag
TRACKING_FLAG_TREE := $(TRACKING_FLAG_DIR)/tree
# The tree of the ECO revision's top holds both ECOs, since its bench runs the partitions' RTL too. The
# bench cases come last.
TRACKING_FLAG_PATCHES := eco/pilot_gating_rtl.patch eco/pilot_gating_model.patch eco/tracking_flag_rtl.patch \
  eco/tracking_flag_model.patch eco/pilot_gating_bench.patch eco/tracking_flag_bench.patch
TRACKING_FLAG_FROZEN := design.json designs rtl model tests tb doc/specification.rst
TRACKING_FLAG_DESIGN := $(TRACKING_FLAG_DIR)/design.json
TRACKING_FLAG_CASES := $(TRACKING_FLAG_DIR)/cases
# The partition whose views the top's ECO reads: the partition ECO's, or the base's when it is given.
TRACKING_FLAG_PARTITION ?= $(PILOT_GATING_DIR)
TRACKING_FLAG_PARTITION_LIB := $(TRACKING_FLAG_PARTITION)/views/rud_partition_slow.lib
# The routed top that the ECO starts from.
TRACKING_FLAG_BASE ?= $(TOP_DIR)/final
TRACKING_FLAG_BASE_BUILD := $(patsubst %/,%,$(dir $(TRACKING_FLAG_BASE)))
TRACKING_FLAG_LAYOUT := $(TRACKING_FLAG_DIR)/layout
TRACKING_FLAG_BUDGET := 100

.PHONY: tracking-flag tracking-flag-tree tracking-flag-model tracking-flag-bench tracking-flag-synth \
  tracking-flag-layout tracking-flag-count equivalence-tracking-flag signoff-tracking-flag

tracking-flag: tracking-flag-model tracking-flag-bench tracking-flag-count equivalence-tracking-flag
tracking-flag-tree: $(TRACKING_FLAG_DESIGN)
tracking-flag-synth: $(TRACKING_FLAG_DIR)/synth/synth.v
tracking-flag-layout: $(TRACKING_FLAG_LAYOUT)/final.gds

$(TRACKING_FLAG_DIR)/tree.sha256: $(TRACKING_FLAG_PATCHES) $(shell git ls-files $(TRACKING_FLAG_FROZEN)) FORCE
	$(fingerprint)
$(TRACKING_FLAG_DESIGN): $(TRACKING_FLAG_DIR)/tree.sha256 flow/scripts/tree_design.py
	@echo "patched tree of the tracking flag"
	@rm -rf $(TRACKING_FLAG_TREE)
	@mkdir -p $(TRACKING_FLAG_TREE)
	@git ls-files $(TRACKING_FLAG_FROZEN) | tar -cf - -T - | tar -xf - -C $(TRACKING_FLAG_TREE)
	@for patch in $(TRACKING_FLAG_PATCHES); do \
	  patch -p1 --quiet --no-backup-if-mismatch -d $(TRACKING_FLAG_TREE) < $$patch || exit 1; \
	done
	@python3 flow/scripts/tree_design.py $(TRACKING_FLAG_TREE) $(TRACKING_FLAG_CASES) $@

# MODEL AND BENCH
tracking-flag-model: $(TRACKING_FLAG_DESIGN)
	cd $(TRACKING_FLAG_TREE) && python3 -m pytest -q -p no:cacheprovider tests/model

$(TRACKING_FLAG_CASES)/done: $(TRACKING_FLAG_DESIGN)
	python3 $(TRACKING_FLAG_TREE)/tests/cases/generate.py $(TRACKING_FLAG_CASES)
	@touch $@

tracking-flag-bench: $(TRACKING_FLAG_CASES)/done
	signoff run signoff/ternion_rud_eco.toml --only design,bench -j 4 -D partition=$(TRACKING_FLAG_PARTITION) \
	  --out $(TRACKING_FLAG_DIR)/signoff/bench

# SYNTHESIS OF THE PATCHED RTL
# The sign-off's equiv check compares the ECO's netlist with it.
$(TRACKING_FLAG_DIR)/synth/synth.v: $(TRACKING_FLAG_DESIGN) $(TRACKING_FLAG_PARTITION_LIB) tools/synthesis.tcl
	@mkdir -p $(@D)
	$(call stage,synthesis of the patched ternion_rud)
	@$(call timed,$(call synthesize,ternion_rud,$(TRACKING_FLAG_DESIGN),$(@D),$(TRACKING_FLAG_PARTITION_LIB)),\
	  $(@D)/synthesis.log)
	@cat $(@D)/cell_counts.txt

# ECO ON THE ROUTED TOP
# The base database is copied, never written in place.
$(TRACKING_FLAG_DIR)/base/final.odb: $(TRACKING_FLAG_BASE)/final.odb
	@mkdir -p $(@D)
	cp $(TRACKING_FLAG_BASE)/final.odb $(TRACKING_FLAG_BASE)/final.def $(@D)/

$(TRACKING_FLAG_DIR)/cells.tcl: flow/scripts/tracking_flag_cells.py
	python3 $< $@

TRACKING_FLAG_ENV := PARTITION_BUILD=$(TRACKING_FLAG_PARTITION) PARTITION_VIEWS=$(TRACKING_FLAG_PARTITION)/views \
  ECO_DIR=$(TRACKING_FLAG_LAYOUT) ECO_BASE=$(TRACKING_FLAG_DIR)/base/final.odb ECO_CELLS=$(TRACKING_FLAG_DIR)/cells.tcl

$(TRACKING_FLAG_LAYOUT)/final.def: $(TRACKING_FLAG_DIR)/base/final.odb $(TRACKING_FLAG_DIR)/cells.tcl \
  flow/ternion_rud/eco_tracking_flag.tcl $(LAYOUT_COMMON) $(TOP_SDC) flow/ternion_rud/setup.tcl \
  $(TRACKING_FLAG_PARTITION_LIB)
	@mkdir -p $(@D)
	$(call stage,tracking flag ECO of ternion_rud)
	@$(call timed,$(TRACKING_FLAG_ENV) $(call lay_out,flow/ternion_rud/eco_tracking_flag.tcl,$(TOP_DIR),\
	  $(@D)/eco.log),$(@D)/eco.log)
	@cat $(@D)/figures.txt $(@D)/corners.rpt

$(TRACKING_FLAG_LAYOUT)/final.gds: $(TRACKING_FLAG_LAYOUT)/final.def $(TRACKING_FLAG_PARTITION)/final/final.gds \
  $(STREAM_SCRIPT)
	$(call stage,GDS of the tracking flag ECO)
	@$(call timed,$(call stream,$<,$@,$(CELL_LEFS) $(TRACKING_FLAG_PARTITION)/views/rud_partition.lef,\
	  $(KIT_GDS) $(TRACKING_FLAG_PARTITION)/final/final.gds,^fakeram_256x64$$),$(@D)/gds.log)

# VIEWS OF THE ECO TOP
TRACKING_FLAG_VIEWS := $(TRACKING_FLAG_DIR)/views
$(eval $(call views_rules,ternion_rud,$(TRACKING_FLAG_LAYOUT),$(TRACKING_FLAG_VIEWS),\
  $(TRACKING_FLAG_PARTITION)/views/rud_partition,clk pclk,PARTITION_BUILD=$(TRACKING_FLAG_PARTITION) \
  BLOCK_LEFS=$(TRACKING_FLAG_PARTITION)/views/rud_partition.lef))

.PHONY: views-tracking-flag
views-tracking-flag: $(TRACKING_FLAG_VIEWS)/ternion_rud.lef
views: views-tracking-flag
all: tracking-flag-layout views-tracking-flag

# Added and moved cells, counted from both databases' DEF, against the budget.
tracking-flag-count: $(TRACKING_FLAG_LAYOUT)/final.def
	python3 flow/scripts/eco_cell_count.py $(TRACKING_FLAG_DIR)/base/final.def $< --budget $(TRACKING_FLAG_BUDGET) \
	  --report $(TRACKING_FLAG_DIR)/cell_count.txt

# EQUIVALENCE
# The ECO's netlist against the patched RTL, with the partition a black box that its timing view
# describes.
TRACKING_FLAG_EQUIVALENCE := $(TRACKING_FLAG_DIR)/equivalence
TRACKING_FLAG_RTL = $(filter-out %/rud_partition.sv %.svh,$(shell python3 flow/scripts/design_files.py $(TRACKING_FLAG_DESIGN)))

equivalence-tracking-flag: $(TRACKING_FLAG_LAYOUT)/final.def $(TRACKING_FLAG_DESIGN)
	@rm -rf $(TRACKING_FLAG_EQUIVALENCE)
	@mkdir -p $(TRACKING_FLAG_EQUIVALENCE)/inputs
	@echo "reference of the patched ternion_rud"
	@$(call write_reference,ternion_rud,$(TRACKING_FLAG_RTL),$(TRACKING_FLAG_TREE)/rtl,\
	  $(EQUIVALENCE_LIBS) $(TRACKING_FLAG_PARTITION_LIB),scan_out,$(TRACKING_FLAG_EQUIVALENCE)) \
	  || $(call show_log,$(TRACKING_FLAG_EQUIVALENCE)/reference.log)
	@$(call write_job,$(TRACKING_FLAG_EQUIVALENCE),--top ternion_rud --netlist $(TRACKING_FLAG_LAYOUT)/final.v \
	  --findings $(TRACKING_FLAG_EQUIVALENCE)/findings.txt --hints $(TRACKING_FLAG_BASE_BUILD)/synth/stages \
	  $(addprefix --lib ,$(EQUIVALENCE_LIBS) $(abspath $(TRACKING_FLAG_PARTITION_LIB))) --clock clk --clock pclk \
	  --reset rst_n=0 --reset presetn=0 --reset-cycles 6 --hold scan_en=0 --remove-port scan_out --several-clocks \
	  --budget $(EQUIVALENCE_BUDGET) --threads $(THREADS))
	@echo "equivalence of the tracking flag ECO"
	@$(call timed,$(call prove,$(TRACKING_FLAG_EQUIVALENCE)),$(TRACKING_FLAG_EQUIVALENCE)/check.log)

# SIGN-OFF
# Each copy of the ECO partition counts the power that the ECO partition's sign-off run measured.
signoff-tracking-flag: $(TRACKING_FLAG_LAYOUT)/final.gds $(TRACKING_FLAG_DIR)/synth/synth.v $(TRACKING_FLAG_CASES)/done
	@python3 flow/scripts/check_partition_power.py signoff/ternion_rud_eco.toml \
	  $(SIGNOFF_DIR)/rud_partition_eco/report.json
	signoff run signoff/ternion_rud_eco.toml -j $(SIGNOFF_JOBS) -D partition=$(TRACKING_FLAG_PARTITION) \
	  --out $(SIGNOFF_DIR)/ternion_rud_eco --record
