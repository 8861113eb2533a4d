ECO_BUILD := build/eco
ECO_PROJECT := $(ECO_BUILD)/project
ECO_THREADS := 2
comma := ,

.PHONY: eco-copy eco-function eco-quality eco-synth

FORCE:

eco-copy: $(ECO_BUILD)/project.done

# copy stamp
# the project's files are those that git tracks or would track, less any deleted in the checkout,
# so that new files under eco/ count before they are committed
$(ECO_BUILD)/project.stamp: FORCE
	@mkdir -p $(@D)
	@git rev-parse --is-inside-work-tree > /dev/null || { echo "eco: the project is not a git checkout"; exit 1; }
	@files=$(ECO_BUILD)/project.files.$$$$; deleted=$$files.deleted; new=$@.$$$$.new; \
	git ls-files --deleted > $$deleted; \
	git ls-files --cached --others --exclude-standard | grep -vxF -f $$deleted > $$files; \
	rm -f $$deleted; \
	test -s $$files || { echo "eco: git lists no project files"; rm -f $$files; exit 1; }; \
	tr '\n' '\0' < $$files | xargs -0 sha256sum -- | sha256sum > $$new || { rm -f $$files $$new; exit 1; }; \
	mv $$files $(ECO_BUILD)/project.files; \
	if cmp -s $$new $@; then rm -f $$new; else mv $$new $@; fi

# patched copy
# the copy keeps its own build folder across copies, since its stages rerun by content anyway.
# A hunk that needs fuzz fails, because every patch is made against the frozen release, and a
# patch that changes no file fails too.
$(ECO_BUILD)/project.done: $(ECO_BUILD)/project.stamp
	@rm -f $@
	@echo "eco: copying the project to $(ECO_PROJECT)"
	@mkdir -p $(ECO_PROJECT)/build
	@find $(ECO_PROJECT) -mindepth 1 -maxdepth 1 ! -name build -exec rm -rf {} +
	@tar -cf - --verbatim-files-from -T $(ECO_BUILD)/project.files | tar -xf - -C $(ECO_PROJECT)
	@cd $(ECO_PROJECT) && patches=$$(ls eco/patches/*.patch 2> /dev/null | LC_ALL=C sort); \
	test -n "$$patches" || { echo "eco: no patch in eco/patches"; exit 1; }; \
	for patch in $$patches; do \
	  echo "eco: applying $$patch"; \
	  output=$$(patch -p1 --forward --fuzz=0 --no-backup-if-mismatch -i $$patch < /dev/null 2>&1); code=$$?; \
	  echo "$$output"; \
	  if [ $$code -ne 0 ] || ! grep -q "^patching file" <<< "$$output"; then echo "eco: $$patch FAILED to apply"; exit 1; fi; \
	done
	@touch $@

# sign-off items on the copy
# a run passes only when it exits 0 and its last line is SIGNOFF PARTIAL
define eco_signoff
	@echo "eco: signoff run --only $(1) in $(ECO_PROJECT)"
	@log=$(CURDIR)/$(ECO_BUILD)/$(2).log; \
	cd $(ECO_PROJECT) && signoff run signoff/tmr.toml --only $(1) -j $(ECO_THREADS) --out build/signoff/$(2) > $$log 2>&1; \
	code=$$?; last=$$(grep . $$log | tail -n 1); \
	echo "eco: $$last"; \
	if [ $$code -ne 0 ] || [[ "$$last" != "SIGNOFF PARTIAL"* ]]; then tail -n 30 $$log; echo "eco: $(2) FAILED, log in $(ECO_BUILD)/$(2).log"; exit 1; fi
endef

eco-function: $(ECO_BUILD)/project.done
	$(call eco_signoff,design$(comma)bench,eco-function)

eco-quality: $(ECO_BUILD)/project.done
	$(call eco_signoff,coverage$(comma)mutants,eco-quality)

# patched netlist
# the copy's own make computes its RTL list, so FLOW_RTL from this make is dropped
eco-synth: $(ECO_BUILD)/project.done
	@cd $(ECO_PROJECT) && env -u FLOW_RTL $(MAKE) --no-print-directory synth FLOW_BUILD=build/flow FLOW_THREADS=$(ECO_THREADS)
	@echo "eco: netlist $(ECO_PROJECT)/build/flow/1_synth.v"
	@grep -E "^ +[0-9]+ +[0-9.E+]+ +cells$$" $(ECO_PROJECT)/build/flow/1_synth_stat.txt

# the bench against mutants of the release 1.2.1 change alone, which the command's draw does not
# reach, and the check's own test on a mutant that changes nothing and one that does not apply
.PHONY: eco-mutants eco-mutants-selftest

eco-mutants: $(ECO_BUILD)/project.done
	eco/mutants/run.sh --project $(ECO_PROJECT)

eco-mutants-selftest: $(ECO_BUILD)/project.done
	eco/mutants/run.sh --project $(ECO_PROJECT) --selftest
