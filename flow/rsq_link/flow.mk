# Link partition flow targets

LINK_BUILD := $(CURDIR)/build/rsq_link
LINK_RESULTS := $(LINK_BUILD)/results
LINK_DIR := $(CURDIR)/flow/rsq_link

# Map without scan flops, which the scan swap brings in, and without SLVT,
# so that only repair brings it in where a path needs it. Mapped freely, 44%
# of the cells came out SLVT, against a limit of 32%.
LINK_SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* SDFH* *_ASAP7_75t_SL

# After synthesis, scan flops may be resized and the HB delay cells serve
# hold repair. Every scan input is a short hop from the previous flop, and
# with buffers alone the hold repair of the chain stopped at its buffer limit.
# The platform bars every cell named *xp*, so the others are listed here.
LINK_DONT_USE := *x1p*_ASAP7* A2O1A1*xp*_ASAP7* AOI*xp*_ASAP7* FILLERxp*_ASAP7* \
  HAxp*_ASAP7* INVxp*_ASAP7* MAJIxp*_ASAP7* NAND*xp*_ASAP7* NOR*xp*_ASAP7* \
  O2A1O1Ixp*_ASAP7* OAI*xp*_ASAP7* XNOR2xp*_ASAP7* XOR2xp*_ASAP7* \
  SDFL* ICG* DFFHQx4*

# The platform sets DONT_USE_CELLS itself, so it is given on the command line.
# The platform's make runs one job at a time: inside make signoff's -j2 its
# stages' side files (2_1_floorplan.sdc) were wanted before they were written.
link_flow = $(MAKE) -j1 -f $(FLOW_HOME)/Makefile \
  FLOW_HOME=$(FLOW_HOME) \
  DESIGN_CONFIG=$(LINK_DIR)/config.mk \
  WORK_HOME=$(1) \
  RESULTS_DIR=$(1)/results \
  LOG_DIR=$(1)/logs \
  REPORTS_DIR=$(1)/reports \
  OBJECTS_DIR=$(1)/objects \
  NUM_CORES=8 \
  $(LINK_FLOW_ARGS)
LINK_FLOW = $(call link_flow,$(LINK_BUILD))
LINK_STAGE = $(LINK_FLOW) DONT_USE_CELLS="$(LINK_DONT_USE)"

.PHONY: link-synth link-floorplan link-place link-check link-cts link-grt
.PHONY: link-route link-final link-eco link-g3 link-abstract link-clean link-force

# Synthesis follows the platform flow's own dependencies on the RTL. Later
# stages run by their do- targets, so that the synthesis list of cells to
# avoid never starts synthesis again.
link-force:

$(LINK_RESULTS)/1_synth.odb: link-force
	$(LINK_FLOW) DONT_USE_CELLS="$(LINK_SYNTH_DONT_USE)" synth

$(LINK_RESULTS)/2_floorplan.odb: $(LINK_RESULTS)/1_synth.odb $(LINK_DIR)/config.mk \
    $(LINK_DIR)/macros.tcl $(LINK_DIR)/pins.tcl $(LINK_DIR)/pdn.tcl \
    $(LINK_DIR)/floorplan_post.tcl $(CURDIR)/flow/common/scan_swap.tcl
	$(LINK_STAGE) do-floorplan

$(LINK_RESULTS)/3_place.odb: $(LINK_RESULTS)/2_floorplan.odb \
    $(CURDIR)/flow/common/scan_stitch.tcl $(LINK_DIR)/connect.tcl
	$(LINK_STAGE) do-place

$(LINK_RESULTS)/4_cts.odb: $(LINK_RESULTS)/3_place.odb \
    $(LINK_DIR)/cts_pre.tcl $(LINK_DIR)/cts_post.tcl $(LINK_DIR)/clock_balance.tcl \
    $(LINK_DIR)/hold_delay.tcl \
    $(LINK_DIR)/flow.sdc
	$(LINK_STAGE) do-cts

$(LINK_RESULTS)/5_1_grt.odb: $(LINK_RESULTS)/4_cts.odb $(LINK_DIR)/fastroute.tcl \
    $(LINK_DIR)/grt_post.tcl $(LINK_DIR)/hold_delay.tcl
	$(LINK_STAGE) do-5_1_grt

# detailed route with antenna repair, then fill cells
$(LINK_RESULTS)/5_route.odb: $(LINK_RESULTS)/5_1_grt.odb
	$(LINK_STAGE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# metal fill, final database, parasitics and reports, then GDS
$(LINK_RESULTS)/6_final.gds: $(LINK_RESULTS)/5_route.odb
	$(LINK_STAGE) do-finish do-gds

link-synth: $(LINK_RESULTS)/1_synth.odb
link-floorplan: $(LINK_RESULTS)/2_floorplan.odb
link-place: $(LINK_RESULTS)/3_place.odb
link-cts: $(LINK_RESULTS)/4_cts.odb
link-grt: $(LINK_RESULTS)/5_1_grt.odb
link-route: $(LINK_RESULTS)/5_route.odb
link-final: $(LINK_RESULTS)/6_final.gds

# Timing ECO on the routed database, on unless LINK_ECO=0. It repairs
# setup, hold, slew and load against sign-off's extraction of the routed
# database, routes the touched nets again and writes a final database,
# parasitics and GDS of its own. Sign-off, the hand-off views and the top
# then read those.
LINK_ECO ?= 1
LINK_ECO_BUILD := $(LINK_BUILD)/eco
ifeq ($(LINK_ECO),1)
LINK_FINAL_RESULTS := $(LINK_ECO_BUILD)/results
else
LINK_FINAL_RESULTS := $(LINK_RESULTS)
endif
# the same folder as signoff's configurations name it, from the root
LINK_SIGNOFF_VARS = -D link_results=$(patsubst $(CURDIR)/%,%,$(LINK_FINAL_RESULTS))

# Margins in ps. Hold inside the partition reads 4 to 6 ps worse in flat
# timing than alone, and the ECO's own figures differ from sign-off's by up
# to 1.5 ps, so hold is mended to 6 ps.
LINK_ECO_SETUP_MARGIN ?= 5
LINK_ECO_HOLD_MARGIN ?= 6
# Sign-off's parasitics of the routed database, extracted by signoff itself
# unless a folder with SS.spef and FF.spef is given.
LINK_ECO_SPEF_DIR ?=
LINK_ECO_SPEF = $(if $(LINK_ECO_SPEF_DIR),$(abspath $(LINK_ECO_SPEF_DIR)),$(LINK_ECO_BUILD)/base_signoff/parasitics)
LINK_ECO_STAGE = $(call link_flow,$(LINK_ECO_BUILD)) DONT_USE_CELLS="$(LINK_DONT_USE)" \
  LINK_ECO_SPEF_DIR=$(LINK_ECO_SPEF) LINK_ECO_SETUP_MARGIN=$(LINK_ECO_SETUP_MARGIN) \
  LINK_ECO_HOLD_MARGIN=$(LINK_ECO_HOLD_MARGIN)

$(LINK_ECO_BUILD)/results/6_final.gds: $(LINK_RESULTS)/6_final.gds $(LINK_DIR)/eco.tcl \
    $(LINK_DIR)/hold_delay.tcl $(CURDIR)/flow/common/eco_util.tcl
	rm -rf $(LINK_ECO_BUILD)
	mkdir -p $(LINK_ECO_BUILD)/results $(LINK_ECO_BUILD)/logs $(LINK_ECO_BUILD)/reports $(LINK_ECO_BUILD)/objects
	$(if $(LINK_ECO_SPEF_DIR),,signoff run signoff/rsq_link.toml -D link_results=$(patsubst $(CURDIR)/%,%,$(LINK_RESULTS)) \
	  --only parasitics --out $(LINK_ECO_BUILD)/base_signoff)
	cp $(LINK_RESULTS)/6_final.odb $(LINK_ECO_BUILD)/results/6_eco_base.odb
	cp $(LINK_RESULTS)/6_final.sdc $(LINK_ECO_BUILD)/results/6_eco_base.sdc
	cp $(LINK_BUILD)/reports/5_route_drc.rpt $(LINK_ECO_BUILD)/results/6_eco_base_drc.rpt
	$(LINK_ECO_STAGE) RUN_SCRIPT=$(LINK_DIR)/eco.tcl RUN_LOG_NAME_STEM=6_0_eco run
	test -f $(LINK_ECO_BUILD)/results/6_1_fill.odb
	$(LINK_ECO_STAGE) do-6_report do-gds
	cp $(LINK_ECO_BUILD)/results/6_1_fill.sdc $(LINK_ECO_BUILD)/results/6_final.sdc

link-eco: $(LINK_ECO_BUILD)/results/6_final.gds

# Functional ECO on the final database of release 1.5 (design review G3):
# the register-file wrappers pass their write data to the read side in test
# mode. The changed wrapper is synthesised alone from the RTL with the
# committed patch applied, and its new cells are placed beside each macro
# with every other cell locked. The change list compares the two databases.
LINK_G3_BUILD := $(LINK_BUILD)/g3
LINK_G3_PATCH := $(CURDIR)/rtl/patches/g3_capture.patch
LINK_G3_CONE := $(LINK_G3_BUILD)/cone/rsq_sram_2p.json
PLATFORM_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
LINK_G3_LIBS := $(PLATFORM_LIB_DIR)/fakeregfile_128x64.lib \
  $(wildcard $(PLATFORM_LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_*.lib) \
  $(wildcard $(PLATFORM_LIB_DIR)/asap7sc7p5t_AO_LVT_SS_nldm_*.lib*) \
  $(wildcard $(PLATFORM_LIB_DIR)/asap7sc7p5t_INVBUF_LVT_SS_nldm_*.lib*)
LINK_G3_STAGE = $(call link_flow,$(LINK_G3_BUILD)) DONT_USE_CELLS="$(LINK_DONT_USE)" \
  LINK_ECO_SPEF_DIR=$(LINK_G3_BUILD)/base_signoff/parasitics LINK_ECO_SETUP_MARGIN=$(LINK_ECO_SETUP_MARGIN) \
  LINK_ECO_HOLD_MARGIN=$(LINK_ECO_HOLD_MARGIN) G3_CONE_JSON=$(LINK_G3_CONE)

$(LINK_G3_CONE): $(LINK_G3_PATCH) $(LINK_DIR)/g3_cone.tcl $(LINK_DIR)/g3_mux_map.v $(wildcard rtl/*.sv)
	rm -rf $(LINK_G3_BUILD)/cone
	mkdir -p $(LINK_G3_BUILD)/cone/src
	cp -r rtl $(LINK_G3_BUILD)/cone/src/
	patch -s -d $(LINK_G3_BUILD)/cone/src -p1 < $(LINK_G3_PATCH)
	G3_RTL_DIR=$(LINK_G3_BUILD)/cone/src/rtl G3_CONE_JSON=$@.tmp G3_LIBS="$(LINK_G3_LIBS)" \
	  G3_MUX_MAP=$(LINK_DIR)/g3_mux_map.v yosys -q -l $(LINK_G3_BUILD)/cone/yosys.log -c $(LINK_DIR)/g3_cone.tcl
	mv $@.tmp $@

$(LINK_G3_BUILD)/results/6_final.gds: $(LINK_ECO_BUILD)/results/6_final.gds $(LINK_G3_CONE) \
    $(LINK_DIR)/eco_g3.tcl $(LINK_DIR)/hold_delay.tcl $(CURDIR)/flow/common/eco_util.tcl \
    scripts/eco_change_list.py
	rm -rf $(LINK_G3_BUILD)/results $(LINK_G3_BUILD)/logs $(LINK_G3_BUILD)/reports \
	  $(LINK_G3_BUILD)/objects $(LINK_G3_BUILD)/base_signoff $(LINK_G3_BUILD)/changes
	mkdir -p $(LINK_G3_BUILD)/results $(LINK_G3_BUILD)/logs $(LINK_G3_BUILD)/reports $(LINK_G3_BUILD)/objects
	signoff run signoff/rsq_link.toml -D link_results=$(patsubst $(CURDIR)/%,%,$(LINK_ECO_BUILD)/results) \
	  --only parasitics --out $(LINK_G3_BUILD)/base_signoff
	cp $(LINK_ECO_BUILD)/results/6_final.odb $(LINK_G3_BUILD)/results/6_g3_base.odb
	cp $(LINK_ECO_BUILD)/results/6_final.sdc $(LINK_G3_BUILD)/results/6_g3_base.sdc
	$(LINK_G3_STAGE) RUN_SCRIPT=$(LINK_DIR)/eco_g3.tcl RUN_LOG_NAME_STEM=6_0_g3 run
	test -f $(LINK_G3_BUILD)/results/6_1_fill.odb
	$(LINK_G3_STAGE) do-6_report do-gds
	cp $(LINK_G3_BUILD)/results/6_1_fill.sdc $(LINK_G3_BUILD)/results/6_final.sdc
	ECO_START_ODB=$(LINK_ECO_BUILD)/results/6_final.odb ECO_FINAL_ODB=$(LINK_G3_BUILD)/results/6_final.odb \
	  ECO_CHANGE_OUTPUT=$(LINK_G3_BUILD)/changes openroad -python -exit scripts/eco_change_list.py

link-g3: $(LINK_G3_BUILD)/results/6_final.gds

link-check: link-place
	openroad -no_init -threads 8 -exit scripts/check_link_floorplan.tcl

# Write the hand-off views from the final database, one corner an openroad run,
# because with several corners loaded every view gets the slow corner's
# clock to output. Each run writes the late view and the margins that give
# its outputs' early arcs and its derated checks, which view_arcs.py joins.
link_abstract_run = FLOW_HOME=$(FLOW_HOME) RSQ_ROOT=$(CURDIR) LINK_BUILD=$(LINK_BUILD) \
  LINK_VIEW_RESULTS=$(LINK_FINAL_RESULTS) \
  LINK_VIEW_CORNER=$(1) openroad -no_init -threads 8 -exit $(LINK_DIR)/abstract.tcl \
  > $(LINK_BUILD)/abstract/$(1).log 2>&1 || (tail -20 $(LINK_BUILD)/abstract/$(1).log; false); \
  python3 flow/common/view_arcs.py $(LINK_BUILD)/abstract/rsq_link_$(1)_late.lib \
    $(LINK_BUILD)/abstract/rsq_link_$(1)_margins.tsv $(LINK_BUILD)/abstract/rsq_link_$(1).lib

LINK_ABSTRACT := $(LINK_BUILD)/abstract/rsq_link_typ.lib

$(LINK_ABSTRACT): $(LINK_FINAL_RESULTS)/6_final.gds $(LINK_DIR)/abstract.tcl flow/common/view_arcs.py
	mkdir -p $(LINK_BUILD)/abstract
	$(call link_abstract_run,slow)
	$(call link_abstract_run,fast)
	$(call link_abstract_run,typ)
	grep -h "^clock insertion" $(LINK_BUILD)/abstract/*.log

link-abstract: $(LINK_ABSTRACT)

link-clean:
	rm -rf $(LINK_BUILD)
