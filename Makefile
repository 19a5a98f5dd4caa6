# dir_slice and dir_slice8 build, checks and hand-off

SHELL := /bin/bash
.DELETE_ON_ERROR:
.PHONY: all synth bumps bench mutants early ci signoff clean

export FLOW_HOME ?= /opt/orfs/flow

# Threads
# Fixed here and not taken from the caller, so that a stage run twice gives the same database.
# OpenROAD stages and own checks run on 8 threads, routing and the ECO rounds on 12
# (ROUTE_THREADS in flow/route.mk), and sign-off on 12 jobs.
override NUM_THREADS := 8
export NUM_THREADS
SIGNOFF_JOBS := 12
export TMPDIR := /tmp

# Floating point
# glibc picks its libm routines (exp, log, pow and others) by the CPU at run time. Where FMA and
# AVX2 are usable it takes variants whose results differ in the last bits, and global placement
# then gives another database. Every tool that make starts takes the baseline routines, so that
# a stage gives the same database on machines whose CPUs differ there. signoff runs as it would
# from the shell.
export GLIBC_TUNABLES := glibc.cpu.hwcaps=-AVX2,-FMA,-FMA4
SIGNOFF := env -u GLIBC_TUNABLES signoff

# Blocks
# make builds dir_slice (six banks) in build/, and make BLOCK=dir_slice8 the eight-bank derivative
# in build/dir_slice8/. The two share every script and constraint.
BLOCK ?= dir_slice
ifeq ($(BLOCK),dir_slice)
  DESIGN_JSON := design.json
  BUILD := build
  BUMPS := signoff/bumps.toml
  HANDOFF := handoff
else ifeq ($(BLOCK),dir_slice8)
  DESIGN_JSON := design_dir_slice8.json
  BUILD := build/dir_slice8
  BUMPS := signoff/bumps_dir_slice8.toml
  HANDOFF := handoff/dir_slice8
else
  $(error BLOCK is dir_slice or dir_slice8, not $(BLOCK))
endif
export DESIGN_JSON
export DESIGN_TOP := $(BLOCK)

CONFIG := signoff/$(BLOCK).toml
design_list = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))$(1)))')
RTL := $(call design_list,["files"])
SDC := $(wildcard constraints/*.sdc)
BENCH := $(call design_list,["bench"]["files"])
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(BLOCK).v
FINAL_ODB := $(BUILD)/pnr/6_final.odb
FINAL_GDS := $(BUILD)/pnr/6_final.gds

all: synth

# Content stamps
# A stamp is rewritten only when the hash of its inputs changes, so a stage is redone when the
# content of an input changes and not when only its date does.
define content_stamp
	@mkdir -p $(dir $@)
	@sha256sum $^ > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(BUILD)/stamps/synth.sha: $(DESIGN_JSON) flow/synth.tcl $(RTL)
	$(content_stamp)

# Synthesis
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(BUILD)/stamps/synth.sha
	@mkdir -p $(SYNTH_DIR)
	TIMEFORMAT="synthesis: %0R s"; time SYNTH_DIR=$(SYNTH_DIR) yosys -q -c flow/synth.tcl -l $(SYNTH_DIR)/synth.log
	@cat $(SYNTH_DIR)/cells.txt

# Bench on the RTL
# The bank note of the hand-off and the latency check read this run's latency log, so neither
# waits for a sign-off folder.
BENCH_DIR := $(BUILD)/signoff-bench
LATENCY_LOG := $(BENCH_DIR)/bench/run.test=latency.log

$(BUILD)/stamps/bench.sha: $(DESIGN_JSON) $(CONFIG) signoff/$(BLOCK).limits.toml $(RTL) $(BENCH)
	$(content_stamp)

bench: $(LATENCY_LOG)

$(LATENCY_LOG): $(BUILD)/stamps/bench.sha
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench --out $(BENCH_DIR)
	@test -f $@ || { echo "bench: no latency log in $(BENCH_DIR)"; exit 1; }

# Floorplan, scan, power grid, placement, clock tree and routing
include flow/pnr.mk
include flow/route.mk

# Own checks beside sign-off
include flow/checks.mk

# Hand-off views for the fabric die
include flow/handoff.mk

# Model checking, outside CI
include model/murphi/model.mk

# Bump feed points for the IR check, written into the block's bumps file under signoff/ (committed)
bumps: $(PDN_ODB)
	PDN_ODB=$(PDN_ODB) BUMPS=$(BUMPS) openroad -exit -no_init scripts/bumps.tcl

# Checks
mutants:
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-mutants

early: $(PLACED_ODB)
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) --early $(PLACED_ODB) --out $(BUILD)/signoff-early

# CI runs the mutants on dir_slice and the bench alone on dir_slice8, whose RTL is the same.
ci: $(if $(filter dir_slice,$(BLOCK)),mutants,bench) early check-floorplan

# Sign-off of the finished block
# The hand-off views are built first, because the rebuilt check compares them with the committed
# ones. A run that fails puts back the committed runs/signoff.csv, which --record has rewritten,
# so that only a passing run records its figures. The own checks and reports run either way.
signoff: $(ECO_ODB) $(ECO_GDS) $(SYNTH_NETLIST)
	$(MAKE) -j3 handoff
	@mkdir -p $(BUILD)/record
	cp runs/signoff.csv $(BUILD)/record/signoff.csv
	status=0; \
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) --record || status=$$?; \
	if [ $$status -ne 0 ]; then cp $(BUILD)/record/signoff.csv runs/signoff.csv; \
	  echo "signoff: failed, runs/signoff.csv put back as it was before the run"; fi; \
	$(MAKE) checks report tree-reports CHECK_ODB=$(ECO_ODB) TREE_ODB=$(ECO_ODB) TREE_SPEF=$(ECO_ODB:.odb=.spef) \
	  || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)/stamps $(SYNTH_DIR) build/signoff/$(BLOCK) $(BUILD)/record $(BENCH_DIR) $(BUILD)/signoff-mutants \
	  $(BUILD)/signoff-early $(CHECKS_DIR) $(MODEL_OUT) $(PNR_CLEAN)
