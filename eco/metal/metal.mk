# metal-only change of release 1.2.1 on release 1.2's archived layout
METAL_BUILD := build/eco-metal
METAL_THREADS ?= 2
METAL_OPENROAD := openroad -exit -no_splash -threads $(METAL_THREADS)
METAL_INPUTS := eco/metal/connections.tsv eco/metal/apply.tcl flow/eco_join_cuts.py flow/setup.tcl sdc/tmr_func.sdc signoff/tmr-eco.toml

# the start is release 1.2's database as make archive-open unpacks it, with the SHA-256 that the
# release manifest gives it; the stage refuses to start without that sum or with another one
METAL_ARCHIVE ?= $(ARCHIVE_DATABASE)
METAL_ARCHIVE_SHA256 ?= $(ARCHIVE_DATABASE_SHA256)

# a development run starts from any database, by default the flow's placed one, and writes to
# its own folder; the release target never takes this path
METAL_DEVELOPMENT_DATABASE ?= $(FLOW_BUILD)/4_place.odb

.PHONY: eco-metal eco-metal-dev eco-metal-timing eco-metal-timing-dev eco-metal-equiv-dev eco-metal-equiv-control

eco-metal: $(METAL_BUILD)/release/6_final.odb

$(METAL_BUILD)/release/metal.stamp: $(METAL_ARCHIVE) FORCE
	$(call content_stamp,$(METAL_INPUTS) $(METAL_ARCHIVE))

$(METAL_BUILD)/release/6_final.odb: $(METAL_BUILD)/release/metal.stamp $(METAL_ARCHIVE)
	@test -n "$(METAL_ARCHIVE)" || { echo "metal: no release archive is named"; exit 1; }
	@rm -f $@
	@echo "metal: release 1.2.1 from $(METAL_ARCHIVE)"
	@METAL_BUILD=$(@D) METAL_START=$(METAL_ARCHIVE) METAL_START_SHA256=$(METAL_ARCHIVE_SHA256) \
	  METAL_CONNECTIONS=eco/metal/connections.tsv FLOW_BUILD=$(@D) FLOW_THREADS=$(METAL_THREADS) \
	  $(METAL_OPENROAD) eco/metal/apply.tcl > $(@D)/metal.log 2>&1 || { tail -30 $(@D)/metal.log; exit 1; }
	@grep "^metal" $(@D)/metal.log | grep -v "^metal: net "

$(METAL_BUILD)/release/6_final.gds $(METAL_BUILD)/release/6_final.v $(METAL_BUILD)/release/6_final.def: $(METAL_BUILD)/release/6_final.odb
	@test -s $@ || { echo "metal: $@ was not written"; exit 1; }

eco-metal-dev:
	@mkdir -p $(METAL_BUILD)/dev
	@echo "metal: development run from $(METAL_DEVELOPMENT_DATABASE), no release"
	@METAL_BUILD=$(METAL_BUILD)/dev METAL_START=$(METAL_DEVELOPMENT_DATABASE) METAL_DEVELOPMENT_START=1 \
	  METAL_CONNECTIONS=eco/metal/connections.tsv FLOW_BUILD=$(METAL_BUILD)/dev FLOW_THREADS=$(METAL_THREADS) \
	  $(METAL_OPENROAD) eco/metal/apply.tcl > $(METAL_BUILD)/dev/metal.log 2>&1 || { tail -30 $(METAL_BUILD)/dev/metal.log; exit 1; }
	@grep "^metal" $(METAL_BUILD)/dev/metal.log | grep -v "^metal: net "

# timing of the new paths in both modes, on the routed result's extraction
eco-metal-timing: $(METAL_BUILD)/release/6_final.odb
	@for mode in func shift; do \
	  METAL_DATABASE=$< METAL_SPEF=$(METAL_BUILD)/release/6_final.spef METAL_MODE=$$mode METAL_USED=$(METAL_BUILD)/release/metal_used.txt \
	    FLOW_BUILD=$(METAL_BUILD)/release FLOW_THREADS=$(METAL_THREADS) \
	    $(METAL_OPENROAD) eco/metal/timing.tcl > $(METAL_BUILD)/release/timing_$$mode.log 2>&1 || { tail -30 $(METAL_BUILD)/release/timing_$$mode.log; exit 1; }; \
	  grep "^metal timing" $(METAL_BUILD)/release/timing_$$mode.log; \
	done

# the same on the development result, placed or routed
eco-metal-timing-dev:
	@base=; for f in $(METAL_BUILD)/dev/6_final.odb $(METAL_BUILD)/dev/4_place.odb; do if [ -f $$f ]; then base=$$f; break; fi; done; \
	test -n "$$base" || { echo "metal: no development result in $(METAL_BUILD)/dev"; exit 1; }; \
	spef=$${base%.odb}.spef; \
	for mode in func shift; do \
	  if [ -f $$spef ]; then export METAL_SPEF=$$spef; fi; \
	  METAL_DATABASE=$$base METAL_MODE=$$mode METAL_USED=$(METAL_BUILD)/dev/metal_used.txt \
	    FLOW_BUILD=$(METAL_BUILD)/dev FLOW_THREADS=$(METAL_THREADS) \
	    $(METAL_OPENROAD) eco/metal/timing.tcl > $(METAL_BUILD)/dev/timing_$$mode.log 2>&1 || { tail -30 $(METAL_BUILD)/dev/timing_$$mode.log; exit 1; }; \
	  grep "^metal timing" $(METAL_BUILD)/dev/timing_$$mode.log; \
	done

# equivalence of the development result with the patched RTL's synthesis, and the same check on
# the unchanged start, which must fail, so that the check is seen to catch a missing change
METAL_SYNTH ?= build/eco/project/build/flow/1_synth.v

eco-metal-equiv-dev:
	@base=; for f in $(METAL_BUILD)/dev/6_final.odb $(METAL_BUILD)/dev/4_place.odb; do if [ -f $$f ]; then base=$$f; break; fi; done; \
	test -n "$$base" || { echo "metal: no development result in $(METAL_BUILD)/dev"; exit 1; }; \
	signoff run signoff/tmr-eco.toml --only equiv -j $(METAL_THREADS) --out build/signoff/eco-equiv-dev \
	  -D layout=$${base%.odb} -D synth=$(METAL_SYNTH) -D start=$(METAL_DEVELOPMENT_DATABASE) \
	  > $(METAL_BUILD)/dev/equiv.log 2>&1; \
	code=$$?; tail -n 3 $(METAL_BUILD)/dev/equiv.log; exit $$code

eco-metal-equiv-control:
	@signoff run signoff/tmr-eco.toml --only equiv -j $(METAL_THREADS) --out build/signoff/eco-equiv-control \
	  -D layout=$(basename $(METAL_DEVELOPMENT_DATABASE)) -D synth=$(METAL_SYNTH) -D start=$(METAL_DEVELOPMENT_DATABASE) \
	  > $(METAL_BUILD)/equiv_control.log 2>&1; \
	code=$$?; tail -n 3 $(METAL_BUILD)/equiv_control.log; \
	if [ $$code -ne 0 ] && grep -q "fail registers:" $(METAL_BUILD)/equiv_control.log; then \
	  echo "metal: the unchanged start fails the equivalence with the patched RTL, as it must"; \
	else \
	  echo "metal: the unchanged start was not caught by the equivalence item"; exit 1; \
	fi
