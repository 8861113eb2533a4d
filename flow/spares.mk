SPARE_CHECKS := build/spare-checks
SPARES_OPENROAD := FLOW_BUILD=$(or $(FLOW_BUILD),build/flow) openroad -exit -no_splash -threads 2

.PHONY: check-spares check-spares-selftest check-spare-reach check-spare-reach-selftest

# every stage's database that exists is held to 3_spares; stages named in SPARES_REQUIRED must exist
check-spares:
	SPARES_REQUIRED="$(SPARES_REQUIRED)" $(SPARES_OPENROAD) scripts/check_spares.tcl

check-spares-selftest:
	@mkdir -p $(SPARE_CHECKS)
	@SPARES_DAMAGE=$(SPARE_CHECKS)/damaged $(SPARES_OPENROAD) scripts/check_spares.tcl \
	  > $(SPARE_CHECKS)/check_spares_selftest.log 2>&1; \
	status=$$?; \
	grep -E "^(ok|FAIL|check_spares)" $(SPARE_CHECKS)/check_spares_selftest.log; \
	exit $$status

# release 1.2.1 from the spares within 20 um of the logic that it changes
check-spare-reach: $(FLOW_BUILD)/4_place.odb
	$(SPARES_OPENROAD) scripts/check_spare_reach.tcl

# each need raised past what the spares in reach supply must fail, in the self-test's session and
# again as a whole run of the check on the first raised table
check-spare-reach-selftest: $(FLOW_BUILD)/4_place.odb
	@mkdir -p $(SPARE_CHECKS)
	@REACH_SELFTEST=$(SPARE_CHECKS)/reach $(SPARES_OPENROAD) scripts/check_spare_reach.tcl \
	  > $(SPARE_CHECKS)/check_spare_reach_selftest.log 2>&1; \
	status=$$?; \
	grep -E "^(raised|FAIL|check_spare_reach)" $(SPARE_CHECKS)/check_spare_reach_selftest.log; \
	[ $$status -eq 0 ] || exit 1; \
	REACH_TABLE=$(SPARE_CHECKS)/reach/raised_1.tsv $(SPARES_OPENROAD) scripts/check_spare_reach.tcl \
	  > $(SPARE_CHECKS)/check_spare_reach_raised.log 2>&1; \
	status=$$?; \
	if [ $$status -ne 0 ] && grep -q "^FAIL the spares within 20 um" $(SPARE_CHECKS)/check_spare_reach_raised.log; then \
	  echo "check-spare-reach-selftest: pass, the check run on raised_1.tsv failed"; \
	else echo "check-spare-reach-selftest: FAIL, the check run on raised_1.tsv gave exit $$status"; exit 1; fi
