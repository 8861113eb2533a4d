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

# a layout changed by metal alone, with the list of spares that its metal-only stage connected:
# those may be connected, every other spare is held as placed. The release reads the stage's
# final database against release 1.2's unpacked archive, the development run its placed or
# routed result against the database that it started from.
SPARES_ECO_BUILD = $(METAL_BUILD)/release
SPARES_ECO_REFERENCE = $(METAL_ARCHIVE)
SPARES_ECO_FLOORPLAN = $(FLOW_BUILD)/2_floorplan.odb

.PHONY: check-spares-eco check-spares-eco-dev final-check-eco final-check-eco-dev

# the routed result if there is one, else the placed one
define spares_eco_stage
if [ -f $(1)/6_final.odb ]; then base=$(1)/6_final.odb; elif [ -f $(1)/4_place.odb ]; then base=$(1)/4_place.odb; \
else echo "spares: no metal-only result in $(1)"; exit 1; fi; \
test -f $(1)/metal_used.txt || { echo "spares: no list of used spares in $(1)"; exit 1; }
endef

check-spares-eco:
	@$(call spares_eco_stage,$(SPARES_ECO_BUILD)); \
	FLOW_BUILD=$(SPARES_ECO_BUILD) SPARES_REFERENCE=$(SPARES_ECO_REFERENCE) SPARES_USED=$(SPARES_ECO_BUILD)/metal_used.txt \
	  SPARES_REQUIRED=$$(basename $$base .odb) openroad -exit -no_splash -threads 2 scripts/check_spares.tcl

check-spares-eco-dev:
	@$(MAKE) --no-print-directory check-spares-eco SPARES_ECO_BUILD=$(METAL_BUILD)/dev SPARES_ECO_REFERENCE=$(METAL_DEVELOPMENT_DATABASE)

# the floorplan check on the changed layout; the starting utilization is read from the flow's floorplan
final-check-eco:
	@mkdir -p $(SPARE_CHECKS)/eco
	@$(call spares_eco_stage,$(SPARES_ECO_BUILD)); \
	FLOW_BUILD=$(SPARE_CHECKS)/eco FLOW_THREADS=2 DATABASE=$$base FLOORPLAN=$(SPARES_ECO_FLOORPLAN) \
	  SPARES_USED=$(SPARES_ECO_BUILD)/metal_used.txt openroad -exit -no_splash -threads 2 scripts/check_floorplan.tcl

final-check-eco-dev:
	@$(MAKE) --no-print-directory final-check-eco SPARES_ECO_BUILD=$(METAL_BUILD)/dev
