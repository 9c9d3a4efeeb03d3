# Goslarite-RSQ build

SHELL := /bin/bash
export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR := /tmp

.DEFAULT_GOAL := help

include flow/rsq_link/flow.mk
include flow/rsq_top/flow.mk
include model/model.mk

.PHONY: help ci bench lock-design early floorplan-check

help:
	@echo "make ci              the checks that run on every landing"
	@echo "make bench           signoff's bench and design checks on both levels"
	@echo "make link-place      partition flow through placement"
	@echo "make top-place       top-level flow through placement"
	@echo "make model           the Murphi protocol models (outside CI)"

# signoff's function checks on both levels; mutants and coverage run once, on
# the top, whose RTL holds both levels
bench:
	signoff run signoff/rsq_link.toml --only lock,design,bench --out build/signoff/ci_link_bench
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

ci: bench floorplan-check early
