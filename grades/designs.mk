# DESIGN DESCRIPTIONS OF A SPEED GRADE
# A grade other than the 900 MHz one takes the 900 MHz grade's design descriptions with its own
# core clock and functional constraints, written into its build folder, so that the two cannot
# drift apart in anything else.
GRADE_PERIOD_NS_1ghz := 1.000

ifneq ($(GRADE),)
ifeq ($(GRADE_PERIOD_NS_$(GRADE)),)
$(error GRADE $(GRADE) has no period in grades/designs.mk)
endif
$(PARTITION_DESIGN): $(BASE_PARTITION_DESIGN) constraints/rud_partition_$(GRADE)_func.sdc flow/scripts/grade_design.py
	@python3 flow/scripts/grade_design.py $< --period-ns $(GRADE_PERIOD_NS_$(GRADE)) \
	  --sdc constraints/rud_partition_$(GRADE)_func.sdc --output $@
$(TOP_DESIGN): $(BASE_TOP_DESIGN) constraints/ternion_rud_$(GRADE)_func.sdc flow/scripts/grade_design.py
	@python3 flow/scripts/grade_design.py $< --period-ns $(GRADE_PERIOD_NS_$(GRADE)) \
	  --sdc constraints/ternion_rud_$(GRADE)_func.sdc --output $@

# What a grade builds: both levels to GDS, their views and pictures, the spine's use and the
# partition's supply points.
.PHONY: grade-build
grade-build: gds-partition gds-top views picture spine-usage $(PARTITION_SOURCES_TOML)
endif
