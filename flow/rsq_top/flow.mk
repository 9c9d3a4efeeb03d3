# Spine flow targets

TOP_BUILD ?= $(CURDIR)/build/rsq_top
TOP_LINK_VIEWS ?= $(TOP_BUILD)/link_views
TOP_LINK_ODB ?= $(CURDIR)/build/rsq_link/results/3_place.odb
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Map without SLVT, so that only repair brings it in where a path needs it.
TOP_SYNTH_DONT_USE := $(TOP_DONT_USE) *_ASAP7_75t_SL

# The platform sets DONT_USE_CELLS itself, so it is given on the command line.
TOP_FLOW = $(MAKE) -f $(FLOW_HOME)/Makefile \
  FLOW_HOME=$(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/rsq_top/config.mk \
  WORK_HOME=$(TOP_BUILD) \
  RESULTS_DIR=$(TOP_BUILD)/results \
  LOG_DIR=$(TOP_BUILD)/logs \
  REPORTS_DIR=$(TOP_BUILD)/reports \
  OBJECTS_DIR=$(TOP_BUILD)/objects \
  LINK_VIEWS=$(TOP_LINK_VIEWS) \
  NUM_CORES=4 \
  $(TOP_FLOW_ARGS)

.PHONY: top-link-views top-synth top-floorplan top-place top-clean

# write the partition's views from its database, one corner per openroad run
top-link-views: $(TOP_LINK_VIEWS)/rsq_link.lef

$(TOP_LINK_VIEWS)/rsq_link.lef: $(TOP_LINK_ODB) flow/rsq_top/link_views.tcl constraints/rsq_link.func.sdc
	mkdir -p $(TOP_LINK_VIEWS)
	for corner in slow fast; do \
	  LINK_ODB=$(TOP_LINK_ODB) LINK_VIEWS=$(TOP_LINK_VIEWS) LINK_CORNER=$$corner FLOW_HOME=$(FLOW_HOME) \
	    openroad -no_init -threads 4 -exit flow/rsq_top/link_views.tcl \
	    > $(TOP_LINK_VIEWS)/$$corner.log 2>&1 || exit 1; \
	done

top-synth: top-link-views
	$(TOP_FLOW) DONT_USE_CELLS="$(TOP_SYNTH_DONT_USE)" synth

top-floorplan: top-synth
	$(TOP_FLOW) DONT_USE_CELLS="$(TOP_DONT_USE)" floorplan

top-place: top-floorplan
	$(TOP_FLOW) DONT_USE_CELLS="$(TOP_DONT_USE)" place

top-clean:
	rm -rf $(TOP_BUILD)
