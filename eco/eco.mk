# ECO REVISION
# Each ECO patches a copy of the frozen tree and changes the routed database of the base by a
# script, so that the frozen RTL and scripts still rebuild the base.

# TRACKING FLAG
# The loss-of-tracking flag at the top. The RTL, model and bench-case patches are applied to a copy
# of the frozen tree, which the bench, synthesis and the equivalence check read.
TRACKING_FLAG_DIR := $(BUILD)/eco/tracking_flag
TRACKING_FLAG_TREE := $(TRACKING_FLAG_DIR)/tree
TRACKING_FLAG_PATCHES := eco/tracking_flag_rtl.patch eco/tracking_flag_model.patch eco/tracking_flag_bench.patch
TRACKING_FLAG_FROZEN := design.json designs rtl model tests tb doc/specification.rst
TRACKING_FLAG_DESIGN := $(TRACKING_FLAG_DIR)/design.json
TRACKING_FLAG_CASES := $(TRACKING_FLAG_DIR)/cases
# The partition whose views the top's ECO reads: the base's, or the partition ECO's when it is given.
TRACKING_FLAG_PARTITION ?= $(PARTITION_DIR)
TRACKING_FLAG_PARTITION_LIB := $(TRACKING_FLAG_PARTITION)/views/rud_partition_slow.lib
# The routed top that the ECO starts from.
TRACKING_FLAG_BASE ?= $(TOP_DIR)/final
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
	  --findings $(TRACKING_FLAG_EQUIVALENCE)/findings.txt --hints $(TOP_DIR)/synth/stages \
	  $(addprefix --lib ,$(EQUIVALENCE_LIBS) $(TRACKING_FLAG_PARTITION_LIB)) --clock clk --clock pclk \
	  --reset rst_n=0 --reset presetn=0 --reset-cycles 6 --hold scan_en=0 --remove-port scan_out --several-clocks \
	  --budget $(EQUIVALENCE_BUDGET) --threads $(THREADS))
	@echo "equivalence of the tracking flag ECO"
	@$(call timed,$(call prove,$(TRACKING_FLAG_EQUIVALENCE)),$(TRACKING_FLAG_EQUIVALENCE)/check.log)

# SIGN-OFF
signoff-tracking-flag: $(TRACKING_FLAG_LAYOUT)/final.gds $(TRACKING_FLAG_DIR)/synth/synth.v $(TRACKING_FLAG_CASES)/done
	signoff run signoff/ternion_rud_eco.toml -j $(SIGNOFF_JOBS) -D partition=$(TRACKING_FLAG_PARTITION) \
	  --out $(SIGNOFF_DIR)/ternion_rud_eco
