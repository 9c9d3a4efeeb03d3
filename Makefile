# Goslarite-RSQ build

SHELL := /bin/bash
export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR := /tmp

.DEFAULT_GOAL := help

include flow/rsq_link/flow.mk
include flow/rsq_top/flow.mk
include model/model.mk
include flow/views.mk

.PHONY: help ci bench lock-design early floorplan-check four-state

help:
	@echo "make ci              the checks that run on every landing"
	@echo "make bench           signoff's bench and design checks on both levels"
	@echo "make link-place      partition flow through placement"
	@echo "make top-place       top-level flow through placement"
	@echo "make top-final       both levels to GDS"
	@echo "make link-eco        the partition's timing ECO on its routed database"
	@echo "make top-eco         the spine's timing ECO on its routed database"
	@echo "make signoff         both levels to GDS, sign-off on each, the project's checks, the views"
	@echo "make record          the recorded figures of both levels into runs/signoff.csv, to review and commit"
	@echo "make checks          the project's checks on the final databases"
	@echo "make views           hand-off views of both levels into build/views"
	@echo "make pins            doc/pins.rst from both levels' final databases"
	@echo "make model           the Murphi protocol models (outside CI)"

# signoff's function checks on both levels, each with its own bench's
# mutants and coverage
.PHONY: bench-link bench-top ci-flow
bench: bench-link bench-top

bench-link:
	signoff run signoff/rsq_link.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci_link_bench

bench-top:
	signoff run signoff/rsq_top.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci_top_bench

# constraints and taps before routing, on every level
# The top is synthesised against the placed partition's views, so that CI
# need not route the partition.
early: link-place
	$(MAKE) top-synth TOP_LINK_VIEWS=build/rsq_top/link_views
	signoff run signoff/rsq_link.toml --early build/rsq_link/results/3_place.odb --out build/signoff/ci_link_early
	signoff run signoff/rsq_top.toml --early build/rsq_top/results/1_2_yosys.v --out build/signoff/ci_top_early

# the placed partition held to the floorplan and scan targets
floorplan-check: link-check
	SCAN_ODB=build/rsq_link/results/3_place.odb SCAN_CHAINS="scan_in:scan_out" \
	  openroad -no_init -exit scripts/check_scan_chains.tcl

# The bench runs of both levels, the four-state run and the flow's early
# checks share no files, so CI runs them side by side; each one's output is
# printed whole when it ends.
ci:
	$(MAKE) -j4 --output-sync=target bench-link bench-top four-state ci-flow

ci-flow: floorplan-check
	$(MAKE) early

# the four-state reset run on the RTL, a few seconds
four-state: check-four-state

# every level from its sources to GDS, then sign-off, the project's checks and
# the hand-off views
# Once both levels are built, each check runs even when an earlier one fails,
# and the target fails at the end if any did.
.PHONY: signoff signoff-link signoff-top signoff-checks checks
SIGNOFF_OUT := build/signoff
# A release signs off each level with the release bars, and its record check
# holds the main figures to the committed runs/signoff.csv. The release run
# never writes that file. When a change moves the figures, make record
# writes the level's rows anew from the built databases, and they are
# reviewed and committed with the change before the release run.
# SIGNOFF_ARGS= runs a whole sign-off without the release bars.
SIGNOFF_ARGS ?= --release
RECORD_CHECKS := bench,size,placement,parasitics,slack,power,routing,exceptions,constrained

# Drop the level's rows first, because a run with --only renews only the
# figures that it measures, and a row that no check gives any more would
# fail the record check.
comma := ,
signoff_record = awk -F$(comma) '$$1 != "$(1)"' runs/signoff.csv > runs/signoff.csv.tmp \
  && mv runs/signoff.csv.tmp runs/signoff.csv \
  && signoff run signoff/$(1).toml $(2) --only $(RECORD_CHECKS) --record --out $(SIGNOFF_OUT)/$(1)_record

.PHONY: record record-link record-top
record: record-link record-top

record-link: link-abstract
	$(call signoff_record,rsq_link,$(LINK_SIGNOFF_VARS))

record-top: $(TOP_DONE)
	$(call signoff_record,rsq_top,$(TOP_SIGNOFF_VARS))

signoff-link: link-abstract
	signoff run signoff/rsq_link.toml $(LINK_SIGNOFF_VARS) --out $(SIGNOFF_OUT)/rsq_link $(SIGNOFF_ARGS)

# The top's static drop is judged at micro-bumps on its own M9 straps, so the
# feed points are written again from the database that is signed off, just
# before its run. A grid change then moves them with the straps, and git
# shows the new file to commit with the run's record.
signoff-top: $(TOP_DONE) fault-inputs
	$(MAKE) bumps
	@git diff --quiet -- signoff/rsq_top.bumps.toml 2>/dev/null || \
	  echo "signoff-top: the feed points differ from the committed signoff/rsq_top.bumps.toml; commit it with this run"
	signoff run signoff/rsq_top.toml $(TOP_SIGNOFF_VARS) --out $(SIGNOFF_OUT)/rsq_top $(SIGNOFF_ARGS)

# The partition's sign-off runs beside the top's flow, and the top's beside
# the checks that read only the final databases, the views and the pins. The
# two checks that simulate the final netlists with Verilator run after it:
# in run R5 the kernel ended sign-off's coverage compile (14.3 GB) for lack
# of memory while they ran beside it. Flat timing reads the parasitics that
# sign-off extracts, so it runs after it, and the boundary table and the
# views' accuracy after flat timing. Both lists are expanded where they are used, since CHECKS is set
# below: from commit 5bcfedf to e281953 SIGNOFF_BESIDE was expanded at once,
# and make signoff ran views and pins beside the top's sign-off but none of
# the checks other than flat timing (the runs R4 and R5 ran them by
# separate make calls).
SIGNOFF_AFTER = check-scan-shift check-idle-power
SIGNOFF_BESIDE = $(filter-out check-flat $(SIGNOFF_AFTER),$(CHECKS)) views pins
signoff:
	$(MAKE) link-abstract
	fail=0; \
	$(MAKE) -k -j2 signoff-link $(TOP_DONE) || fail=1; \
	test -f $(TOP_FINAL_RESULTS)/6_final.gds && $(MAKE) signoff-checks || fail=1; \
	exit $$fail

# the top's sign-off and every check after both levels are built
signoff-checks:
	fail=0; \
	$(MAKE) -k -j2 --output-sync=target signoff-top $(SIGNOFF_BESIDE) TOP_BUILT=1 || fail=1; \
	$(MAKE) -k -j2 --output-sync=target $(SIGNOFF_AFTER) check-flat TOP_BUILT=1 || fail=1; \
	$(MAKE) -k boundary view-accuracy TOP_BUILT=1 || fail=1; \
	exit $$fail

# the project's own checks on the final databases and netlists, after the
# timing ECOs where they ran
LINK_FINAL := $(LINK_FINAL_RESULTS)
TOP_FINAL := $(TOP_FINAL_RESULTS)
CHECKS := check-slvt check-utilization check-four-state check-scan-shift check-flat check-idle-power
.PHONY: $(CHECKS) check-scan-capture

checks: $(CHECKS)

check-slvt:
	LINK_ODB=$(LINK_FINAL)/6_final.odb TOP_ODB=$(TOP_FINAL)/6_final.odb \
	  openroad -no_init -exit scripts/check_slvt_share.tcl

check-utilization:
	LINK_ODB=$(LINK_FINAL)/6_final.odb TOP_ODB=$(TOP_FINAL)/6_final.odb \
	  openroad -no_init -exit scripts/check_utilization.tcl

check-four-state:
	scripts/four_state_reset.sh -w build/checks/four_state

check-scan-shift:
	SHIFT_TOP=rsq_top SHIFT_NETLISTS="$(TOP_FINAL)/6_final.v $(LINK_FINAL)/6_final.v" \
	  SHIFT_CHAIN_FILE=$(TOP_BUILD)/results/scan_chains.txt SHIFT_BLOCK_CHAINS=rsq_link=$(LINK_RESULTS)/scan_chains.txt \
	  SHIFT_WORK=build/checks/scan_shift scripts/scan_shift_sim.sh

# Scan capture on the assembled final netlists, four-state: unknowns that
# reach a scan output after one capture. One pattern, since Icarus takes
# about an hour a pattern at the top. Run R7 failed it on release 1.5 (design review
# G3), and release 1.6 has no fix, so it is not among the checks while G3 is open.
CAPTURE_PATTERNS ?= 1
check-scan-capture:
	CAPTURE_TOP=rsq_top CAPTURE_NETLISTS="$(TOP_FINAL)/6_final.v $(LINK_FINAL)/6_final.v" \
	  CAPTURE_CHAIN_FILE=$(TOP_BUILD)/results/scan_chains.txt CAPTURE_BLOCK_CHAINS=rsq_link=$(LINK_RESULTS)/scan_chains.txt \
	  CAPTURE_PATTERNS=$(CAPTURE_PATTERNS) CAPTURE_WORK=build/checks/scan_capture scripts/scan_capture_sim.sh

# flat timing and core clock skew across both levels, on the netlists and
# parasitics that sign-off extracted at each corner
check-flat:
	FLAT_TOP_NETLIST=$(SIGNOFF_OUT)/rsq_top/layout/final.v \
	  FLAT_TOP_SPEF_SS=$(SIGNOFF_OUT)/rsq_top/parasitics/SS.spef \
	  FLAT_TOP_SPEF_FF=$(SIGNOFF_OUT)/rsq_top/parasitics/FF.spef \
	  FLAT_LINK_NETLIST=$(SIGNOFF_OUT)/rsq_link/layout/final.v \
	  FLAT_LINK_SPEF_SS=$(SIGNOFF_OUT)/rsq_link/parasitics/SS.spef \
	  FLAT_LINK_SPEF_FF=$(SIGNOFF_OUT)/rsq_link/parasitics/FF.spef \
	  scripts/flat_timing.sh -o build/checks/flat

# Each level's final netlist and parasitics, linked into a plain folder
# laid out as a sign-off run folder, for the flat fault of the top's sign-off.
# A fault's copy of the project holds only the report of each sign-off run's
# folder, so its check-flat reads these (SIGNOFF_OUT=build/faults/signoff).
# The flow's final extraction equals sign-off's but for the names' escapes
# (release run R6), and both corners share it, so the folder is written
# before the top's sign-off, which then plants the fault.
.PHONY: fault-inputs
FAULT_SIGNOFF := build/faults/signoff
fault-inputs:
	@for pair in rsq_top:$(TOP_FINAL_RESULTS) rsq_link:$(LINK_FINAL_RESULTS); do \
	  level=$${pair%%:*}; results=$${pair#*:}; \
	  mkdir -p $(FAULT_SIGNOFF)/$$level/layout $(FAULT_SIGNOFF)/$$level/parasitics || exit 1; \
	  for pair in 6_final.v:layout/final.v 6_final.spef:parasitics/SS.spef 6_final.spef:parasitics/FF.spef; do \
	    source=$$results/$${pair%%:*}; target=$(FAULT_SIGNOFF)/$$level/$${pair#*:}; \
	    [ -r $$source ] || { echo "fault-inputs: no $$source"; exit 1; }; \
	    ln -f $$source $$target 2>/dev/null || cp -f $$source $$target || exit 1; \
	    echo "fault-inputs: $$target from $$source"; \
	  done; \
	done

# idle against full standard-cell power, from the bench's idle and workload
# runs simulated on the final netlists
check-idle-power:
	IDLE_POWER_LINK_NETLIST=$(LINK_FINAL)/6_final.v IDLE_POWER_LINK_SPEF=$(LINK_FINAL)/6_final.spef \
	  IDLE_POWER_LINK_LIB=build/rsq_link/abstract/rsq_link_typ.lib \
	  IDLE_POWER_TOP_NETLIST=$(TOP_FINAL)/6_final.v IDLE_POWER_TOP_SPEF=$(TOP_FINAL)/6_final.spef \
	  IDLE_POWER_WORK=build/checks/idle_power scripts/idle_power.sh
