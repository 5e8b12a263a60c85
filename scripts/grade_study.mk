# Timing of release 1.1's ECO layout at the 1.125 GHz grade's period

# The top Makefile includes this file after eco/eco.mk. The session reads the ECO layout as its sign-off run
# did and applies the grade's constraints; it runs in OpenROAD, the sign-off's timer.
GRADE_STUDY_DIR ?= build/grade_study
GRADE_STUDY_SIGNOFF ?= $(SIGNOFF_OUT)/eco

.PHONY: grade-study grade-study-bad

grade-study:
	@rm -rf $(GRADE_STUDY_DIR) && mkdir -p $(GRADE_STUDY_DIR)
	STUDY_NETLIST=$(ECO_FINAL).v STUDY_SIGNOFF_DIR=$(GRADE_STUDY_SIGNOFF) STUDY_CONSTRAINTS=constraints/fast \
	  STUDY_OUT=$(GRADE_STUDY_DIR) ECO_KIT_DIR=$(ECO_KIT_DIR) \
	  openroad -threads 4 -no_splash -exit scripts/grade_study.tcl > $(GRADE_STUDY_DIR)/study.log 2>&1 || \
	  { tail -n 20 $(GRADE_STUDY_DIR)/study.log; exit 1; }
	grep -E '^study: |^worst slack|^tns' $(GRADE_STUDY_DIR)/study.log
	python3 scripts/grade_study.py $(GRADE_STUDY_DIR) --title "Failing setup endpoints at 0.888 ns, SS, func" \
	  -o $(GRADE_STUDY_DIR)/table.rst

# The count must refuse an endpoint of no unit and a passing path
grade-study-bad:
	@rm -rf $(GRADE_STUDY_DIR)/bad && mkdir -p $(GRADE_STUDY_DIR)/bad/unit $(GRADE_STUDY_DIR)/bad/passing
	printf -- '-1.0\tnco.frequency[0]$$_DFF_P_/CLK\tnowhere.q$$_DFF_P_/D\n' > $(GRADE_STUDY_DIR)/bad/unit/failing.tsv
	: > $(GRADE_STUDY_DIR)/bad/unit/read_failing.tsv
	! python3 scripts/grade_study.py $(GRADE_STUDY_DIR)/bad/unit --title bad -o $(GRADE_STUDY_DIR)/bad/unit.rst \
	  2> $(GRADE_STUDY_DIR)/bad/unit.log
	grep -q 'endpoints in no unit, such as nowhere.q' $(GRADE_STUDY_DIR)/bad/unit.log
	printf -- '2.0\tnco.frequency[0]$$_DFF_P_/CLK\tnco.accumulator[0]$$_DFF_P_/D\n' > $(GRADE_STUDY_DIR)/bad/passing/failing.tsv
	: > $(GRADE_STUDY_DIR)/bad/passing/read_failing.tsv
	! python3 scripts/grade_study.py $(GRADE_STUDY_DIR)/bad/passing --title bad -o $(GRADE_STUDY_DIR)/bad/passing.rst \
	  2> $(GRADE_STUDY_DIR)/bad/passing.log
	grep -q 'holds a passing path' $(GRADE_STUDY_DIR)/bad/passing.log
	@echo "grade-study: the count refused an endpoint of no unit and a passing path"
