# MUTANT PROOFS
# The surviving mutants of the sign-off mutant checks of the partition (18, 96) and of the top (7) are
# compared with the partition in a miter. Each mutant is a patched copy of rtl/bfe_part.sv in the build, and
# mutant 7 also patches a copy of rtl/bfe_bmac_way.sv. rtl/ is never touched. Mutant 7 is also compared on
# revision B, where both copies are made from the patched RTL of eco/revb/revb.mk.
MUTANTS_DIR := build/formal/mutants
MUTANTS_SRC := $(MUTANTS_DIR)/src
MUTANTS_REVB_SRC := $(MUTANTS_DIR)/src_revb
MUTANTS := 18 96 7
MUTANTS_REVB := 7
MUTANTS_SBY := formal/mutants/mutants.sby
MUTANTS_ARBITRARY_SBY := formal/mutants/arbitrary.sby

.PHONY: prove-mutants prove-mutants-fault prove-mutants-arbitrary prove-mutants-arbitrary-fault mutants-sources

# SOURCES
# The miter reads the partition's own file list, and that of designs/bfe_part_revb.json for revision B.
mutants-sources: $(REVB_DIR)/rtl/.patched
	@rm -rf $(MUTANTS_SRC) $(MUTANTS_REVB_SRC) $(addprefix $(MUTANTS_DIR)/mutant,$(MUTANTS)) \
		$(foreach mutant,$(MUTANTS_REVB),$(MUTANTS_DIR)/mutant$(mutant)revb)
	@mkdir -p $(MUTANTS_SRC)/rtl
	@cp $(RTL_FILES) $(MUTANTS_SRC)/rtl/
	@printf 'rtl/%s\n' $(notdir $(RTL_FILES)) > $(MUTANTS_SRC)/files.f
	@for mutant in $(MUTANTS); do \
		mkdir -p $(MUTANTS_DIR)/mutant$$mutant/rtl; \
		cp rtl/bfe_part.sv rtl/bfe_bmac_way.sv $(MUTANTS_DIR)/mutant$$mutant/rtl/; \
		patch -s -p1 -d $(MUTANTS_DIR)/mutant$$mutant < formal/mutants/mutant$$mutant.patch || exit 1; \
	done
	@mkdir -p $(MUTANTS_REVB_SRC)/rtl
	@cp $(REVB_RTL_FILES) $(MUTANTS_REVB_SRC)/rtl/
	@printf 'rtl/%s\n' $(notdir $(REVB_RTL_FILES)) > $(MUTANTS_REVB_SRC)/files.f
	@for mutant in $(MUTANTS_REVB); do \
		mkdir -p $(MUTANTS_DIR)/mutant$${mutant}revb/rtl; \
		cp $(REVB_DIR)/rtl/bfe_part.sv $(REVB_DIR)/rtl/bfe_bmac_way.sv $(MUTANTS_DIR)/mutant$${mutant}revb/rtl/; \
		patch -s -p1 -d $(MUTANTS_DIR)/mutant$${mutant}revb < formal/mutants/mutant$$mutant.patch || exit 1; \
	done

# task, exit status, result that it must end with, and the sby file if not the zero-start one
define run_mutant_task
	@echo "sby $(or $(4),$(MUTANTS_SBY)) $(1)"
	@$(TIMED) $(1) sby -f -j 1 -d $(MUTANTS_DIR)/$(1) $(or $(4),$(MUTANTS_SBY)) $(1) > $(MUTANTS_DIR)/$(1).log 2>&1; \
		status=$$?; grep -E 'summary: |DONE' $(MUTANTS_DIR)/$(1).log; \
		grep -P '\t$(1)\t' $${STAGE_LOG:-build/stages.tsv} | tail -1 | awk -F '\t' '{print "  wall " $$4 " s, peak " $$5 " MB"}'; \
		test $$status -eq $(2) && grep -q 'DONE ($(3), rc=$(2))' $(MUTANTS_DIR)/$(1).log \
		|| { echo "$(1) did not end with $(3)"; exit 1; }
endef

# PROOFS
# Every proof must pass. Mutants 18 and 96 are proved with abc scorr and then pdr. Mutant 7 is proved by
# k-induction together with the lemmas in the miter, on both revisions, because pdr does not converge on
# that miter. A cover run on each miter shows that a lookup result and a configuration answer leave the
# copies under the same assumptions.
prove-mutants: mutants-sources
	$(call run_mutant_task,prove18,0,PASS)
	$(call run_mutant_task,prove96,0,PASS)
	$(call run_mutant_task,prove7,0,PASS)
	$(call run_mutant_task,prove7revb,0,PASS)
	$(call run_mutant_task,cover18,0,PASS)
	$(call run_mutant_task,cover96,0,PASS)
	$(call run_mutant_task,cover7,0,PASS)
	$(call run_mutant_task,cover7revb,0,PASS)

# FAULT TEST
# Without the rule that no descriptor follows another on the next cycle, every miter must find a difference,
# at the ports or at the macros. The lemmas of mutant 7 are left out here, since they hold only under the rule.
prove-mutants-fault: mutants-sources
	$(call run_mutant_task,fault18,2,FAIL)
	$(call run_mutant_task,fault96,2,FAIL)
	$(call run_mutant_task,fault7,2,FAIL)
	$(call run_mutant_task,fault7revb,2,FAIL)
	@echo "every miter finds a difference on back-to-back descriptors"

# ARBITRARY START
# The same miters from a free start state that both copies share. Lemmas in the miter compare each register that
# a mutation reaches at the stages that read it, and abc proves them with the ports from the first reset on
# (scorr, then pdr). The fault runs leave out the lemmas and the spacing rule, and pdr must find a difference.
prove-mutants-arbitrary: mutants-sources
	$(call run_mutant_task,prove18any,0,PASS,$(MUTANTS_ARBITRARY_SBY))
	$(call run_mutant_task,prove96any,0,PASS,$(MUTANTS_ARBITRARY_SBY))
	$(call run_mutant_task,prove7any,0,PASS,$(MUTANTS_ARBITRARY_SBY))
	$(call run_mutant_task,prove7revbany,0,PASS,$(MUTANTS_ARBITRARY_SBY))
	$(call run_mutant_task,cover18any,0,PASS,$(MUTANTS_ARBITRARY_SBY))
	$(call run_mutant_task,cover96any,0,PASS,$(MUTANTS_ARBITRARY_SBY))
	$(call run_mutant_task,cover7any,0,PASS,$(MUTANTS_ARBITRARY_SBY))
	$(call run_mutant_task,cover7revbany,0,PASS,$(MUTANTS_ARBITRARY_SBY))

prove-mutants-arbitrary-fault: mutants-sources
	$(call run_mutant_task,fault18any,2,FAIL,$(MUTANTS_ARBITRARY_SBY))
	$(call run_mutant_task,fault96any,2,FAIL,$(MUTANTS_ARBITRARY_SBY))
	$(call run_mutant_task,fault7any,2,FAIL,$(MUTANTS_ARBITRARY_SBY))
	$(call run_mutant_task,fault7revbany,2,FAIL,$(MUTANTS_ARBITRARY_SBY))
	@echo "every miter finds a difference on back-to-back descriptors from an arbitrary start"
