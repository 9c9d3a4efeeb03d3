# Spine flow targets

TOP_BUILD ?= $(CURDIR)/build/rsq_top
TOP_LINK_ODB ?= $(CURDIR)/build/rsq_link/results/3_place.odb

# The partition's hand-off views from its routed database are the default.
# Views of its placed database serve before it is routed:
#   make top-place TOP_LINK_VIEWS=build/rsq_top/link_views
TOP_ROUTED_VIEWS := $(CURDIR)/build/rsq_link/abstract
TOP_LINK_VIEWS ?= $(TOP_ROUTED_VIEWS)

# Map without scan flops, which the scan swap brings in, and without SLVT, so
# that only repair brings it in where a path needs it.
TOP_SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_SL

# After synthesis, scan flops may be resized and the HB delay cells serve hold
# repair of the scan paths. The platform bars every cell named *xp*, so the
# others are listed here.
TOP_DONT_USE := *x1p*_ASAP7* A2O1A1*xp*_ASAP7* AOI*xp*_ASAP7* FILLERxp*_ASAP7* \
  HAxp*_ASAP7* INVxp*_ASAP7* MAJIxp*_ASAP7* NAND*xp*_ASAP7* NOR*xp*_ASAP7* \
  O2A1O1Ixp*_ASAP7* OAI*xp*_ASAP7* XNOR2xp*_ASAP7* XOR2xp*_ASAP7* \
  SDFL* ICG* DFFHQx4*

# The platform sets DONT_USE_CELLS itself, so it is given on the command line.
# The platform's make runs one job at a time: inside make signoff's -j2 its
# stages' side files (2_1_floorplan.sdc) were wanted before they were written.
# The partition's GDS is the one that its sign-off reads.
top_flow = $(MAKE) -j1 -f $(FLOW_HOME)/Makefile \
  FLOW_HOME=$(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/rsq_top/config.mk \
  WORK_HOME=$(1) \
  RESULTS_DIR=$(1)/results \
  LOG_DIR=$(1)/logs \
  REPORTS_DIR=$(1)/reports \
  OBJECTS_DIR=$(1)/objects \
  LINK_VIEWS=$(abspath $(TOP_LINK_VIEWS)) \
  LINK_GDS=$(LINK_FINAL_RESULTS)/6_final.gds \
  NUM_CORES=4 \
  $(TOP_FLOW_ARGS)
TOP_FLOW = $(call top_flow,$(TOP_BUILD))

.PHONY: top-link-views top-synth top-floorplan top-place top-cts top-route top-final top-eco top-clean top-force

ifeq ($(abspath $(TOP_LINK_VIEWS)),$(TOP_ROUTED_VIEWS))
# build the partition to its hand-off views
top-link-views: $(LINK_ABSTRACT)
else
top-link-views: $(TOP_LINK_VIEWS)/rsq_link.lef

# write the placed partition's views, one corner per openroad run
$(TOP_LINK_VIEWS)/rsq_link.lef: $(TOP_LINK_ODB) flow/rsq_top/link_views.tcl constraints/rsq_link.func.sdc
	mkdir -p $(TOP_LINK_VIEWS)
	for corner in slow fast; do \
	  LINK_ODB=$(TOP_LINK_ODB) LINK_VIEWS=$(TOP_LINK_VIEWS) LINK_CORNER=$$corner FLOW_HOME=$(FLOW_HOME) \
	    openroad -no_init -threads 4 -exit flow/rsq_top/link_views.tcl \
	    > $(TOP_LINK_VIEWS)/$$corner.log 2>&1 || exit 1; \
	done
endif

top-synth: top-link-views
	$(TOP_FLOW) DONT_USE_CELLS="$(TOP_SYNTH_DONT_USE)" synth

top-floorplan: top-synth
	$(TOP_FLOW) DONT_USE_CELLS="$(TOP_DONT_USE)" floorplan

top-place: top-floorplan
	$(TOP_FLOW) DONT_USE_CELLS="$(TOP_DONT_USE)" place

# clock tree with its balance against the partitions and timing repair
top-cts: top-place
	$(TOP_FLOW) DONT_USE_CELLS="$(TOP_DONT_USE)" cts

# global and detailed route, then fill cells, on eight threads
top-route: top-cts
	$(TOP_FLOW) DONT_USE_CELLS="$(TOP_DONT_USE)" NUM_CORES=8 route

# metal fill, final database, parasitics, reports and GDS
top-final: top-route
	$(TOP_FLOW) DONT_USE_CELLS="$(TOP_DONT_USE)" NUM_CORES=8 finish

# Clock and timing ECO on the routed spine, on unless TOP_ECO=0. The clock
# ECO moves clock taps only; the timing ECO works as the
# partition's does (flow/rsq_link/flow.mk), in two rounds: each is timed on
# sign-off's extraction of the database before it. In run R1 one round
# estimated +5.1 ps from -68.7 ps, and its 1,576 nets, routed again, came out
# longer: sign-off read -50.7 ps. The second round repairs what the first
# left, timed on its own extraction. A third round (TOP_ECO_ROUNDS = 3, the
# default) repairs what the second left: run T9 passed sign-off only after
# its third timing round, and in the release run R2 the first round
# estimated -2.2 ps from -60.3 ps at its start.
TOP_ECO ?= 1
TOP_ECO_ROUNDS ?= 3
TOP_CLOCK_ECO_BUILD := $(TOP_BUILD)/clock_eco
TOP_ECO_BUILD := $(TOP_BUILD)/eco
TOP_ECO2_BUILD := $(TOP_BUILD)/eco2
TOP_SKEW_ECO_BUILD := $(TOP_BUILD)/skew_eco
TOP_ECO3_BUILD := $(TOP_BUILD)/eco3
TOP_ECO_ROUNDS_LAST := $(if $(filter 3,$(TOP_ECO_ROUNDS)),$(TOP_ECO3_BUILD),$(TOP_ECO2_BUILD))
# After the timing rounds the reset tree ECO swaps the buffers and inverters
# from spine_rst_n to the partitions' reset pins to SLVT in place
# (flow/rsq_top/reset_eco.tcl), for the flat miss that the partition's view
# hides.
TOP_RESET_ECO_BUILD := $(TOP_BUILD)/reset_eco
TOP_ECO_LAST := $(TOP_RESET_ECO_BUILD)
ifeq ($(TOP_ECO),1)
TOP_FINAL_RESULTS := $(TOP_ECO_LAST)/results
TOP_DONE := top-eco
else
TOP_FINAL_RESULTS := $(TOP_BUILD)/results
TOP_DONE := top-final
endif
TOP_SIGNOFF_VARS = $(LINK_SIGNOFF_VARS) -D top_results=$(patsubst $(CURDIR)/%,%,$(TOP_FINAL_RESULTS))

# Margins in ps. The partition's hold margin also covers the flat timing
# allowance for paths inside a block, the spine's only the ECO's own error.
# In run T8 the last round estimated +2.0 ps on noc_rdy's paths at a margin
# of 5 ps, and the same session read -6.3 ps once its 73 nets were routed
# again, so the setup margin covers that 8.3 ps.
TOP_ECO_SETUP_MARGIN ?= 10
TOP_ECO_HOLD_MARGIN ?= 5
# The useful-skew ECO leaves hold misses down to this many ps for the third
# round to mend.
TOP_SKEW_ECO_HOLD_FLOOR ?= 30
# ... and keeps each group of port registers this many ps inside the port
# register window, for the spread within the group and the error of the
# flow's estimate of sign-off's arrivals.
TOP_SKEW_ECO_WINDOW_MARGIN ?= 8
# The same stage puts a buffer in front of each register clock pin whose
# slew exceeds this many ps at the slow corner (flow/rsq_top/clock_slew.tcl).
# Sign-off's limit is 60 ps at the typical corner, which read 1.09 to 1.32
# times less than the slow one on such pins in the release run R4; the rest
# is margin for the estimate of the new wires.
TOP_CLOCK_SLEW_LIMIT ?= 55
TOP_CLOCK_SLEW_CELL ?= BUFx4_ASAP7_75t_L
# The delay cell that the timing ECO puts in front of a register data pin
# that its hold repair left short of the margin, and the setup slack in ps
# beyond the setup margin that the pin must keep for it (the cell takes
# about 25 ps at SS).
TOP_ECO_HOLD_CELL ?= HB1xp67_ASAP7_75t_R
TOP_ECO_HOLD_CELL_ROOM ?= 60
# The ECO's detailed route runs on eight threads, as the route stage's does.
TOP_ECO_STAGE = $(call top_flow,$(1)) DONT_USE_CELLS="$(TOP_DONT_USE)" RSQ_ROOT=$(CURDIR) NUM_CORES=8 \
  TOP_ECO_SPEF_DIR=$(1)/base_signoff/parasitics TOP_ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) \
  TOP_ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) TOP_SKEW_ECO_HOLD_FLOOR=$(TOP_SKEW_ECO_HOLD_FLOOR) \
  TOP_SKEW_ECO_WINDOW_MARGIN=$(TOP_SKEW_ECO_WINDOW_MARGIN) \
  TOP_CLOCK_SLEW_LIMIT=$(TOP_CLOCK_SLEW_LIMIT) TOP_CLOCK_SLEW_CELL=$(TOP_CLOCK_SLEW_CELL) \
  TOP_ECO_HOLD_CELL=$(TOP_ECO_HOLD_CELL) TOP_ECO_HOLD_CELL_ROOM=$(TOP_ECO_HOLD_CELL_ROOM)

# One ECO round in folder $(1) on the routed database in $(2), whose
# detailed route report is $(3), with the script flow/rsq_top/$(4).tcl and
# the settings $(5):
# sign-off extracts the base, the ECO edits and routes, and the platform
# writes the final reports and GDS.
define top_eco_round
	rm -rf $(1)
	mkdir -p $(1)/results $(1)/logs $(1)/reports $(1)/objects
	signoff run signoff/rsq_top.toml $(LINK_SIGNOFF_VARS) \
	  -D top_results=$(patsubst $(CURDIR)/%,%,$(2)) \
	  --only parasitics --out $(1)/base_signoff
	cp $(2)/6_final.odb $(1)/results/6_eco_base.odb
	cp $(2)/6_final.sdc $(1)/results/6_eco_base.sdc
	cp $(3) $(1)/results/6_eco_base_drc.rpt
	$(call TOP_ECO_STAGE,$(1)) RUN_SCRIPT=$(CURDIR)/flow/rsq_top/$(4).tcl RUN_LOG_NAME_STEM=6_0_$(4) $(5) run
	test -f $(1)/results/6_1_fill.odb
	$(call TOP_ECO_STAGE,$(1)) do-6_report do-gds
	cp $(1)/results/6_1_fill.sdc $(1)/results/6_final.sdc
endef

# The spine's stages are targets of their own, so the routed GDS is brought
# up to date by running them.
top-force:

# Once make signoff has built the top, its later steps take the routed GDS
# as it stands (TOP_BUILT=1): asked again, the platform's make merged the GDS
# anew, which made the ECO stage run a second time in the release run.
ifeq ($(TOP_BUILT),1)
$(TOP_BUILD)/results/6_final.gds: ;
else
$(TOP_BUILD)/results/6_final.gds: top-force
	$(MAKE) top-final
endif

# The clock ECO balances the spine's clock groups on the routed database
# (flow/rsq_top/clock_eco.tcl) ahead of the timing ECO rounds.
$(TOP_CLOCK_ECO_BUILD)/results/6_final.gds: $(TOP_BUILD)/results/6_final.gds flow/rsq_top/clock_eco.tcl \
    flow/rsq_top/clock_util.tcl flow/common/eco_util.tcl
	$(call top_eco_round,$(TOP_CLOCK_ECO_BUILD),$(TOP_BUILD)/results,$(TOP_BUILD)/reports/5_route_drc.rpt,clock_eco)

# The first round swaps threshold voltages alone for setup (flow/rsq_top/eco.tcl).
$(TOP_ECO_BUILD)/results/6_final.gds: $(TOP_CLOCK_ECO_BUILD)/results/6_final.gds flow/rsq_top/eco.tcl \
    flow/rsq_top/clock_util.tcl flow/common/eco_util.tcl
	$(call top_eco_round,$(TOP_ECO_BUILD),$(TOP_CLOCK_ECO_BUILD)/results,$(TOP_CLOCK_ECO_BUILD)/reports/eco_route_drc.rpt,eco,TOP_ECO_SEQUENCE=vt_swap)

$(TOP_ECO2_BUILD)/results/6_final.gds: $(TOP_ECO_BUILD)/results/6_final.gds
	$(call top_eco_round,$(TOP_ECO2_BUILD),$(TOP_ECO_BUILD)/results,$(TOP_ECO_BUILD)/reports/eco_route_drc.rpt,eco)

# Before the third round the useful-skew ECO (flow/rsq_top/skew_eco.tcl)
# moves the taps of clock groups that capture setup misses later on their
# lines, where their own paths, hold and the clock's spread allow, and
# buffers register clock pins whose slew is over the limit.
$(TOP_SKEW_ECO_BUILD)/results/6_final.gds: $(TOP_ECO2_BUILD)/results/6_final.gds flow/rsq_top/skew_eco.tcl \
    flow/rsq_top/clock_slew.tcl
	$(call top_eco_round,$(TOP_SKEW_ECO_BUILD),$(TOP_ECO2_BUILD)/results,$(TOP_ECO2_BUILD)/reports/eco_route_drc.rpt,skew_eco)

# The third round may use every move of the repair (flow/rsq_top/eco.tcl).
$(TOP_ECO3_BUILD)/results/6_final.gds: $(TOP_SKEW_ECO_BUILD)/results/6_final.gds
	$(call top_eco_round,$(TOP_ECO3_BUILD),$(TOP_SKEW_ECO_BUILD)/results,$(TOP_SKEW_ECO_BUILD)/reports/eco_route_drc.rpt,eco,TOP_ECO_ALL_MOVES=1)

$(TOP_RESET_ECO_BUILD)/results/6_final.gds: $(TOP_ECO_ROUNDS_LAST)/results/6_final.gds flow/rsq_top/reset_eco.tcl
	$(call top_eco_round,$(TOP_RESET_ECO_BUILD),$(TOP_ECO_ROUNDS_LAST)/results,$(TOP_ECO_ROUNDS_LAST)/reports/eco_route_drc.rpt,reset_eco)

top-eco: $(TOP_ECO_LAST)/results/6_final.gds

top-clean:
	rm -rf $(TOP_BUILD)
