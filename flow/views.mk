# Hand-off views and pin assignment

VIEWS := $(CURDIR)/build/views
VIEW_THREADS ?= 4
VIEW_CORNERS := slow fast typ

.PHONY: views link-views top-views pins bumps

views: link-views top-views

# Write the SDC of one mode from a level's final database, with every port
# delay tied to its reference register: level, mode, results, partition views.
view_sdc_run = FLOW_HOME=$(FLOW_HOME) VIEW_RESULTS=$(3) VIEW_LINK=$(4) \
  VIEW_SDC=$(CURDIR)/constraints/$(1).$(2).sdc VIEW_OUTPUT=$(VIEWS)/$(1)/$(1).$(2).sdc \
  openroad -no_init -threads $(VIEW_THREADS) -exit flow/common/view_sdc.tcl \
  > $(VIEWS)/$(1)/$(2)_sdc.log 2>&1 || (tail -20 $(VIEWS)/$(1)/$(2)_sdc.log; false)

# partition: the abstract's LEF and Liberty, and the final layout, netlist,
# parasitics and scan chains that they were written from
# ASAP7 has one set of extraction rules, so every corner gets the flow's one
# extraction.
link-views: link-abstract
	mkdir -p $(VIEWS)/rsq_link
	cp $(LINK_BUILD)/abstract/rsq_link.lef $(VIEWS)/rsq_link/rsq_link.lef
	for corner in $(VIEW_CORNERS); do \
	  cp $(LINK_BUILD)/abstract/rsq_link_$$corner.lib $(VIEWS)/rsq_link/rsq_link_$$corner.lib; \
	  cp $(LINK_FINAL_RESULTS)/6_final.spef $(VIEWS)/rsq_link/rsq_link_$$corner.spef; \
	done
	cp $(LINK_FINAL_RESULTS)/6_final.gds $(VIEWS)/rsq_link/rsq_link.gds
	cp $(LINK_FINAL_RESULTS)/6_final.v $(VIEWS)/rsq_link/rsq_link.v
	cp $(LINK_RESULTS)/scan_chains.txt $(VIEWS)/rsq_link/rsq_link.scan_chains.txt
	$(call view_sdc_run,rsq_link,func,$(LINK_FINAL_RESULTS),)
	$(call view_sdc_run,rsq_link,shift,$(LINK_FINAL_RESULTS),)
	ls -l $(VIEWS)/rsq_link

# top: one openroad run a corner for the Liberty, which the LEF joins at the
# slow corner, then the layout with the partitions merged in, the netlist, the
# parasitics, the scan chains and the SDC of each mode
TOP_VIEW_LINK = $(abspath $(TOP_LINK_VIEWS))
top_view_run = FLOW_HOME=$(FLOW_HOME) RSQ_ROOT=$(CURDIR) TOP_VIEW_CORNER=$(1) \
  TOP_VIEW_RESULTS=$(TOP_FINAL_RESULTS) TOP_VIEW_LINK=$(TOP_VIEW_LINK) TOP_VIEW_OUTPUT=$(VIEWS)/rsq_top \
  openroad -no_init -threads $(VIEW_THREADS) -exit flow/rsq_top/views.tcl \
  > $(VIEWS)/rsq_top/$(1).log 2>&1 || (tail -20 $(VIEWS)/rsq_top/$(1).log; false); \
  python3 flow/common/view_arcs.py $(VIEWS)/rsq_top/rsq_top_$(1)_late.lib \
    $(VIEWS)/rsq_top/rsq_top_$(1)_margins.tsv $(VIEWS)/rsq_top/rsq_top_$(1).lib && \
  rm $(VIEWS)/rsq_top/rsq_top_$(1)_late.lib $(VIEWS)/rsq_top/rsq_top_$(1)_margins.tsv

top-views: $(TOP_DONE)
	mkdir -p $(VIEWS)/rsq_top
	$(call top_view_run,slow)
	$(call top_view_run,fast)
	$(call top_view_run,typ)
	for corner in $(VIEW_CORNERS); do \
	  cp $(TOP_FINAL_RESULTS)/6_final.spef $(VIEWS)/rsq_top/rsq_top_$$corner.spef; \
	done
	cp $(TOP_FINAL_RESULTS)/6_final.gds $(VIEWS)/rsq_top/rsq_top.gds
	cp $(TOP_FINAL_RESULTS)/6_final.v $(VIEWS)/rsq_top/rsq_top.v
	cp $(TOP_BUILD)/results/scan_chains.txt $(VIEWS)/rsq_top/rsq_top.scan_chains.txt
	$(call view_sdc_run,rsq_top,func,$(TOP_FINAL_RESULTS),$(TOP_VIEW_LINK))
	$(call view_sdc_run,rsq_top,shift,$(TOP_FINAL_RESULTS),$(TOP_VIEW_LINK))
	grep -h "^clock insertion" $(VIEWS)/rsq_top/*.log
	ls -l $(VIEWS)/rsq_top

# pin assignment of both levels from their final databases
pins:
	PINS_LINK_ODB=$(LINK_FINAL_RESULTS)/6_final.odb PINS_TOP_ODB=$(TOP_FINAL_RESULTS)/6_final.odb \
	  PINS_OUTPUT=$(CURDIR)/doc/pins.rst openroad -no_init -exit scripts/pin_assignment.tcl

# the top's feed points for sign-off's static drop, from its M9 straps in the
# final database; the file is committed, and signoff-top writes it again
bumps:
	BUMP_ODB=$(TOP_FINAL_RESULTS)/6_final.odb BUMP_OUT=$(CURDIR)/signoff/rsq_top.bumps.toml \
	  openroad -no_init -exit scripts/bump_sources.tcl

# the top's static drop of both rails at several bump pitches, each judged by
# sign-off's ir check on its own feed points (about ten minutes a pitch)
.PHONY: bump-pitch
BUMP_PITCHES ?= 50 75 100
bump-pitch:
	scripts/bump_pitch_drop.sh -r $(patsubst $(CURDIR)/%,%,$(TOP_FINAL_RESULTS)) \
	  -l $(patsubst $(CURDIR)/%,%,$(LINK_FINAL_RESULTS)) -p "$(BUMP_PITCHES)" -o build/bump_pitch

# the worst slack into and out of each partition instance, from the flat
# timing run of check-flat, for the partition's port budgets
BOUNDARY_RUN ?= the flat timing run in build/checks/flat
.PHONY: boundary
boundary:
	scripts/boundary_slack.py build/checks/flat $(TOP_FINAL_RESULTS)/6_final.def doc/boundary_slack.rst "$(BOUNDARY_RUN)"

# the views' arcs against flat timing, at each partition pin group and top
# port group, on sign-off's netlists and parasitics at SS and FF
VIEW_ACCURACY := $(CURDIR)/build/checks/view_accuracy
view_accuracy_run = FLOW_HOME=$(FLOW_HOME) ACCURACY_OUT=$(VIEW_ACCURACY) FLAT_CORNER=$(1) \
  FLAT_TOP_NETLIST=$(SIGNOFF_OUT)/rsq_top/layout/final.v FLAT_TOP_SPEF=$(SIGNOFF_OUT)/rsq_top/parasitics/$(1).spef \
  $(if $(2),ACCURACY_LINK_LIB=$(LINK_BUILD)/abstract/rsq_link_$(2).lib,FLAT_LINK_NETLIST=$(SIGNOFF_OUT)/rsq_link/layout/final.v \
  FLAT_LINK_SPEF=$(SIGNOFF_OUT)/rsq_link/parasitics/$(1).spef) \
  sta -no_init -no_splash -exit -threads 1 scripts/view_accuracy.tcl \
  > $(VIEW_ACCURACY)/$(if $(2),view,flat)_$(1).log 2>&1
.PHONY: view-accuracy
view-accuracy:
	rm -rf $(VIEW_ACCURACY)
	mkdir -p $(VIEW_ACCURACY)
	( $(call view_accuracy_run,SS,slow) ) & ( $(call view_accuracy_run,FF,fast) ) & \
	  ( $(call view_accuracy_run,SS,) ) & ( $(call view_accuracy_run,FF,) ) & \
	  fail=0; for job in 1 2 3 4; do wait -n || fail=1; done; \
	  grep -h "view_accuracy: PASS" $(VIEW_ACCURACY)/*.log; test $$fail = 0
	scripts/view_accuracy.py $(VIEW_ACCURACY) $(VIEWS)/rsq_top | tee $(VIEW_ACCURACY)/table.txt
