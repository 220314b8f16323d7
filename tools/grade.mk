# SPEED GRADE SESSIONS
# grade_layout SCRIPT LOG: a stage script run through flow/grade.tcl, which
# reads the grade's functional SDC (GRADE_SDC) where a script names the
# released one, the database GRADE_INPUT_DB, if set, where a script names
# its input, and the clock gate hooks GRADE_GATES, if set.
grade_layout = GRADE_STAGE=$(1) GRADE_SDC=$(GRADE_SDC) $(if $(GRADE_INPUT_DB),GRADE_INPUT_DB=$(GRADE_INPUT_DB)) \
	$(if $(GRADE_GATES),GRADE_GATES=$(GRADE_GATES)) \
	$(LAYOUT_TOOL) -threads $(LAYOUT_THREADS) -no_splash -exit flow/grade.tcl > $(2) 2>&1 && tools/check_log.sh $(2)

# In a grade's own build folders every stage runs so.
ifdef GRADE
GRADE_SDC := $(FUNC_SDC)
GRADE_COMMON := flow/grade.tcl tools/grade.mk $(FUNC_SDC) $(GRADE_GATES)
layout = $(call grade_layout,$(1),$(2))
endif
