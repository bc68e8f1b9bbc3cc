# SPEED GRADES OTHER THAN 900 MHz
# Each is this make run again with GRADE set, in a build folder of its own below $(BUILD).
GRADES := 1ghz
grade_make = $(MAKE) --no-print-directory GRADE=$(1) BUILD=$(BUILD)/$(1)

.PHONY: $(addprefix grade-,$(GRADES)) $(addprefix views-,$(GRADES)) $(addprefix signoff-,$(GRADES)) $(addprefix signoff-partition-,$(GRADES)) \
  $(addprefix signoff-top-,$(GRADES)) $(addprefix check-own-,$(GRADES))

# make grade-1ghz builds the grade; make signoff-1ghz builds it and signs it off at both levels,
# partition first, then runs the project's own checks on its layouts.
$(addprefix grade-,$(GRADES)): grade-%:
	@$(call grade_make,$*) grade-build
$(addprefix signoff-partition-,$(GRADES)): signoff-partition-%: cases
	@$(call grade_make,$*) signoff-partition
$(addprefix signoff-top-,$(GRADES)): signoff-top-%: cases
	@$(call grade_make,$*) signoff-top
$(addprefix check-own-,$(GRADES)): check-own-%:
	@$(call grade_make,$*) check-own
$(addprefix signoff-,$(GRADES)): signoff-%: grade-%
	@status=0; \
	$(MAKE) --no-print-directory signoff-partition-$* || status=1; \
	$(MAKE) --no-print-directory signoff-top-$* || status=1; \
	$(MAKE) --no-print-directory check-own-$* || status=1; \
	exit $$status

# make views writes each grade's views too, in its build folder.
$(addprefix views-,$(GRADES)): views-%:
	@$(call grade_make,$*) views

all: $(addprefix grade-,$(GRADES))
views: $(addprefix views-,$(GRADES))
