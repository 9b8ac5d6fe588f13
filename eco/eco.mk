# ECO revisions as patched copies: make eco-tree ECO=eco1, make eco-synth ECO=eco1

ECO_REVISIONS := eco1 eco2
ECO_SOURCES := rtl tb model tests doc constraints designs flow signoff scripts

# eco1 patches the working tree, eco2 the patched eco1 copy
ECO_ORIGIN_eco1 := .
ECO_ORIGIN_eco2 := build/eco1/tree

# the partition that each revision changes
ECO_LEVEL_eco1 := flt_lane
ECO_LEVEL_eco2 := sta_stats
ECO_LEVEL ?= $(ECO_LEVEL_$(ECO))

ifneq ($(filter eco-%,$(MAKECMDGOALS)),)
ifeq ($(filter $(ECO),$(ECO_REVISIONS)),)
$(error ECO must be one of $(ECO_REVISIONS), not '$(ECO)')
endif
endif

.PHONY: eco-tree eco-synth

eco-tree: build/$(ECO)/patched

# Each copy is keyed on content like the flow's stages: this file, the
# sources and patches for eco1, and eco1's key and the patches for eco2.
eco_source_files = $(shell find $(ECO_SOURCES) -type f ! -path '*/__pycache__/*' | LC_ALL=C sort)

build/eco1/stamps/sources: flow-force
	@$(FLOW_PYTHON) $(FLOW_DIR)/stamp.py --setting 'ECO_SOURCES=$(ECO_SOURCES)' $@ \
	  eco/eco.mk design.json $(eco_source_files) $(sort $(wildcard eco/eco1/*.patch))

build/eco2/stamps/sources: build/eco1/patched flow-force
	@$(FLOW_PYTHON) $(FLOW_DIR)/stamp.py --setting 'ECO_SOURCES=$(ECO_SOURCES)' $@ \
	  eco/eco.mk build/eco1/stamps/sources $(sort $(wildcard eco/eco2/*.patch))

# The bench reads tests/cases unless +cases says otherwise, so every run
# is pointed at the copy's cases as well.
eco_design_edits = -e 's,"(rtl|tb|model|tests|doc|constraints|flow)/,"build/$*/tree/\1/,g' \
  -e 's,"(\+test=[^"]*)","\1 +cases=build/$*/tree/tests/cases",'

# Fresh copy, then every patch of the revision in name order, then design
# descriptions that name the copy's files (the top's from design.json). A
# hunk that needs fuzz, a reversed patch or a missing file fails the target.
$(foreach eco,$(ECO_REVISIONS),build/$(eco)/patched): build/%/patched: build/%/stamps/sources
	@test -n "$(wildcard eco/$*/*.patch)" || { echo "eco-tree: no patch in eco/$*"; exit 1; }
	rm -rf $@ build/$*/tree build/$*/designs
	mkdir -p build/$*/tree build/$*/designs
	cp -a $(addprefix $(ECO_ORIGIN_$*)/,$(ECO_SOURCES)) build/$*/tree/
	find build/$*/tree -name __pycache__ -prune -exec rm -rf {} +
	@for patch in $(sort $(wildcard eco/$*/*.patch)); do \
	  echo "patch $$patch"; \
	  patch -d build/$*/tree -p1 --fuzz=0 --forward --batch --no-backup-if-mismatch --reject-file=- < $$patch || exit 1; \
	done
	for design in build/$*/tree/designs/*.json; do \
	  sed -E $(eco_design_edits) $$design > build/$*/designs/$$(basename $$design) || exit 1; \
	done
	sed -E $(eco_design_edits) design.json > build/$*/designs/ifw_top.json
	touch $@

# Synthesis of the revision's partition from its copy, with the flow's own
# script, into a folder of its own (build/flt_lane-eco1). ECO_LEVEL=ifw_top
# gives the top's netlist of the revision.
eco-synth: eco-tree
	$(MAKE) --no-print-directory LEVEL=$(ECO_LEVEL) RTL_ROOT=build/$(ECO)/tree/rtl \
	  SDC_FILE=build/$(ECO)/tree/constraints/$(ECO_LEVEL).sdc LEVEL_DIR=build/$(ECO_LEVEL)-$(ECO) synth
