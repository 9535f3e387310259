# the final files of the top, as for the own scripts. VIEWS_BUILD holds the folders
# stage_tile and action_pipeline, from which the views are copied and hashed and into
# which the top's abstract is written.
TOP_DATABASE ?= build/action_pipeline/action_pipeline.odb
TOP_PARASITICS ?= build/action_pipeline/action_pipeline_%s.spef
VIEWS_BUILD ?= build
VIEWS_STAGE := NUM_CORES=4 flow/stage.sh

.PHONY: top-abstract views manifest manifest-check

# abstract and timing views of the top
# one session for each corner, as for the tile, and without the port drivers
TOP_ABSTRACT := $(VIEWS_BUILD)/action_pipeline/action_pipeline

top-abstract: top-final
	mkdir -p $(dir $(TOP_ABSTRACT))
	for view in ss:slow tt:typical ff:fast; do \
		corner=$${view%:*}; \
		lef=; [ $$corner = ss ] && lef="-o $(TOP_ABSTRACT).lef"; \
		parasitics=$$(printf $(TOP_PARASITICS) $$corner); \
		TOP_CORNER=$$corner TOP_IDEAL_DRIVERS=1 ABSTRACT_DATABASE=$(TOP_DATABASE) \
		ABSTRACT_PARASITICS=$(TOP_PARASITICS) ABSTRACT_OUTPUT=$(TOP_ABSTRACT) \
		STAGE_VARS="TOP_CORNER TOP_IDEAL_DRIVERS" \
		$(VIEWS_STAGE) $$lef -o $(TOP_ABSTRACT)_$${view#*:}.lib $(TOP_BUILD)/abstract_$$corner \
			flow/top/abstract.tcl flow/views.tcl $(TOP_SHARED) build/stage_tile/stage_tile_typical.lib \
			$(TOP_DATABASE) $$parasitics || exit 1; \
	done

# committed copies of the abstracts and timing views of both levels
views: tile-abstract top-abstract
	flow/views.sh $(VIEWS_BUILD)

# sha256 of every hand-off view in views/manifest.csv. the check rebuilds what is stale
# and compares.
manifest: tile-abstract top-abstract top-gds
	flow/manifest.sh write $(VIEWS_BUILD)

manifest-check: tile-abstract top-abstract top-gds
	flow/manifest.sh check $(VIEWS_BUILD)
