# dir_slice build, checks and hand-off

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

CONFIG := signoff/dir_slice.toml
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC := $(wildcard constraints/*.sdc)
BENCH := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
SYNTH_NETLIST := build/synth/dir_slice.v
FINAL_ODB := build/pnr/6_final.odb
FINAL_GDS := build/pnr/6_final.gds

all: synth

# Content stamps
# A stamp is rewritten only when the hash of its inputs changes, so a stage is redone when the
# content of an input changes and not when only its date does.
define content_stamp
	@mkdir -p $(dir $@)
	@sha256sum $^ > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

build/stamps/synth.sha: design.json flow/synth.tcl $(RTL)
	$(content_stamp)

# Synthesis
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): build/stamps/synth.sha
	@mkdir -p build/synth
	TIMEFORMAT="synthesis: %0R s"; time yosys -q -c flow/synth.tcl -l build/synth/synth.log
	@cat build/synth/cells.txt

# Bench on the RTL
# The bank note of the hand-off and the latency check read this run's latency log, so neither
# waits for a sign-off folder.
BENCH_DIR := build/signoff-bench
LATENCY_LOG := $(BENCH_DIR)/bench/run.test=latency.log

build/stamps/bench.sha: design.json $(CONFIG) signoff/dir_slice.limits.toml $(RTL) $(BENCH)
	$(content_stamp)

bench: $(LATENCY_LOG)

$(LATENCY_LOG): build/stamps/bench.sha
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

# Bump feed points for the IR check, written into signoff/bumps.toml (committed)
bumps: $(PDN_ODB)
	PDN_ODB=$(PDN_ODB) openroad -exit -no_init scripts/bumps.tcl

# Checks
mutants:
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff-mutants

early: $(PLACED_ODB)
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) --early $(PLACED_ODB) --out build/signoff-early

ci: mutants early check-floorplan

# Sign-off of the finished block
# The hand-off views are built first, because the rebuilt check compares them with the committed
# ones. A run that fails puts back the committed runs/signoff.csv, which --record has rewritten,
# so that only a passing run records its figures. The own checks and reports run either way.
signoff: $(ECO_ODB) $(ECO_GDS) $(SYNTH_NETLIST)
	$(MAKE) -j3 handoff
	@mkdir -p build/record
	cp runs/signoff.csv build/record/signoff.csv
	status=0; \
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) --record || status=$$?; \
	if [ $$status -ne 0 ]; then cp build/record/signoff.csv runs/signoff.csv; \
	  echo "signoff: failed, runs/signoff.csv put back as it was before the run"; fi; \
	$(MAKE) checks report tree-reports CHECK_ODB=$(ECO_ODB) TREE_ODB=$(ECO_ODB) TREE_SPEF=$(ECO_ODB:.odb=.spef) \
	  || status=1; \
	exit $$status

clean:
	rm -rf build/stamps build/synth build/signoff build/record $(BENCH_DIR) build/signoff-mutants build/signoff-early $(CHECKS_DIR) $(MODEL_OUT) $(PNR_CLEAN)
