# release archive: the final layout packed for the metal-only changes that follow a release
# FLOW_BUILD comes from flow/flow.mk and VIEWS_DIR from flow/backend.mk, included first
ifndef VIEWS_DIR
$(error flow/archive.mk needs flow/backend.mk included before it)
endif

RELEASE ?= 1.2

# the database, since a DEF read back turns LOCKED cells into FIRM ones and loses dont_touch
ARCHIVE_FORMAT ?= odb
ARCHIVE_DIR := release
ARCHIVE_WORK := build/archive
ARCHIVE_REPLACE ?= 0
ARCHIVE_MANIFEST := $(ARCHIVE_DIR)/tmr-$(RELEASE).sha256
ARCHIVE_FILES := $(wildcard $(ARCHIVE_DIR)/tmr-$(RELEASE).$(ARCHIVE_FORMAT).xz $(ARCHIVE_DIR)/tmr-$(RELEASE).$(ARCHIVE_FORMAT).xz.part*)
ARCHIVE := RELEASE=$(RELEASE) ARCHIVE_REPLACE=$(ARCHIVE_REPLACE) ARCHIVE_FORMAT=$(ARCHIVE_FORMAT) ARCHIVE_DIR=$(ARCHIVE_DIR) ARCHIVE_WORK=$(ARCHIVE_WORK) \
  ARCHIVE_THREADS=2 FLOW_BUILD=$(FLOW_BUILD) VIEWS=$(VIEWS_DIR) scripts/archive_layout.sh

.PHONY: archive archive-check archive-check-selftest archive-open

# the flow's final files as they stand, since a rebuild would not be the released layout
archive:
	$(ARCHIVE) pack

# the archive read back in a fresh session and compared with the release database
archive-check:
	$(ARCHIVE) check

archive-check-selftest:
	$(ARCHIVE) selftest

# the start of a metal-only change, refused unless the archive's sums are the manifest's; the
# database unpacked from a database archive is the release database itself, so its SHA-256 is
# the manifest's layout line
ARCHIVE_DATABASE := $(ARCHIVE_WORK)/release.odb
ARCHIVE_DATABASE_SHA256 := $(shell awk '$$3 == "layout" {print $$1}' $(ARCHIVE_MANIFEST) 2> /dev/null)

archive-open: $(ARCHIVE_DATABASE)

$(ARCHIVE_DATABASE): $(ARCHIVE_MANIFEST) $(ARCHIVE_FILES)
	$(ARCHIVE) open

# the released layout as the final layout (LAYOUT_FROM = archive, flow/backend.mk): the database
# unpacked from release $(RELEASE)'s archive, its sum held to the manifest, is copied
# unchanged to 6_final.odb, and flow/reopen.tcl writes the DEF, netlist, GDS and SPEF from it
ifeq ($(LAYOUT_FROM),archive)
REOPEN_INPUTS := $(ARCHIVE_DATABASE) flow/reopen.tcl flow/report.tcl $(FLOW_SETUP) $(FUNC_SDC)

$(FLOW_BUILD)/6_final.stamp: $(ARCHIVE_DATABASE) FORCE
	$(call content_stamp,$(REOPEN_INPUTS))

$(FLOW_BUILD)/6_final.odb: $(FLOW_BUILD)/6_final.stamp
	@test -n "$(ARCHIVE_DATABASE_SHA256)" || { echo "flow: $(ARCHIVE_MANIFEST) gives no layout sum"; exit 1; }
	@rm -f $@
	@cp $(ARCHIVE_DATABASE) $@.part
	@test "$$(sha256sum < $@.part | cut -d ' ' -f 1)" = "$(ARCHIVE_DATABASE_SHA256)" \
	  || { echo "flow: the copy of $(ARCHIVE_DATABASE) is not the manifest's layout"; rm -f $@.part; exit 1; }
	@mv $@.part $@
	@echo "flow: 6_final.odb is release $(RELEASE)'s layout, $(ARCHIVE_DATABASE_SHA256)"
	@echo "flow: 6_final"
	@$(BACKEND_OPENROAD) flow/reopen.tcl > $(FLOW_BUILD)/6_final.log 2>&1 || { tail -30 $(FLOW_BUILD)/6_final.log; rm -f $@; exit 1; }
	@grep "^reopen" $(FLOW_BUILD)/6_final.log
endif
