# Both levels' outline, pins, macros and abstracts against a build of release 1.4

FOOTPRINT_RELEASE = 9512342
FOOTPRINT_HOME = $(BUILD)/release_1_4
FOOTPRINT_BASE ?= $(FOOTPRINT_HOME)/build
FOOTPRINT_LEVELS = sector_finder track_core
FOOTPRINT_REPORT ?= $(BUILD)/footprint/footprint.txt
FOOTPRINT_MAKE = env -u MAKEFLAGS -u MAKELEVEL $(MAKE) --no-print-directory -C $(FOOTPRINT_HOME)/src \
  BUILD=$(FOOTPRINT_HOME)/build NUM_CORES=$(NUM_CORES)

.PHONY: footprint footprint-base
footprint: $(if $(filter $(FOOTPRINT_HOME)/build,$(FOOTPRINT_BASE)),footprint-base)
	$(PYTHON) flow/scripts/footprint_diff.py --output $(FOOTPRINT_REPORT) \
	  $(foreach level,$(FOOTPRINT_LEVELS),--def $(level) $(BUILD)/$(level)/final/$(level).def \
	  $(FOOTPRINT_BASE)/$(level)/final/$(level).def --lef $(level) $(BUILD)/$(level)/views/$(level).lef \
	  $(FOOTPRINT_BASE)/$(level)/views/$(level).lef)

# The release's own makefiles build its levels from its commit. The partition runs
# alone first, because the top's makefile picks the partition's views or a
# stand-in when it is read.
footprint-base: $(FOOTPRINT_HOME)/base.done

$(FOOTPRINT_HOME)/base.done:
	rm -rf $(FOOTPRINT_HOME)/src
	mkdir -p $(FOOTPRINT_HOME)/src
	git -C $(PROJECT_ROOT) archive --output $(FOOTPRINT_HOME)/source.tar $(FOOTPRINT_RELEASE)
	tar -x -f $(FOOTPRINT_HOME)/source.tar -C $(FOOTPRINT_HOME)/src
	$(foreach level,$(FOOTPRINT_LEVELS),$(call footprint_level,$(level)))
	touch $@

# $(1) level
define footprint_level
	$(FOOTPRINT_MAKE) views-$(1) > $(FOOTPRINT_HOME)/$(1).log 2>&1 || { tail -30 $(FOOTPRINT_HOME)/$(1).log; exit 1; }

endef
