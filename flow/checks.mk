# Own checks beside signoff: four-state reset, Vt mix, scan shift, the bank latency note and idle clock gates
# Each check-NAME-fault target feeds its check a bad input and passes only if the check fails.

.PHONY: checks check-faults
.PHONY: check-fourstate check-fourstate-fault check-vt-mix check-vt-mix-fault
.PHONY: check-scan check-scan-fault check-latency check-latency-fault
.PHONY: check-gating check-gating-fault

CHECKS_DIR := $(BUILD)/checks
CHECK_ODB ?= $(PLACED_ODB)
SCAN_CHAINS ?= $(dir $(CHECK_ODB))scan_chains.txt
OPENROAD_CHECK = openroad -exit -no_init -no_splash -threads $(NUM_THREADS)

# The four-state and clock-gating runs simulate the shared RTL at six banks, so they belong to
# dir_slice alone.
RTL_CHECKS := $(if $(filter dir_slice,$(BLOCK)),check-fourstate check-gating)

checks: $(RTL_CHECKS) check-vt-mix check-scan check-latency

check-faults: $(RTL_CHECKS:%=%-fault) check-vt-mix-fault check-scan-fault check-latency-fault

# Four-state reset run on the RTL
check-fourstate:
	tests/fourstate/run.sh rtl $(CHECKS_DIR)/fourstate

# The response credit counters lose their reset, so the first response is unknown.
check-fourstate-fault:
	rm -rf $(CHECKS_DIR)/fourstate-fault
	mkdir -p $(CHECKS_DIR)/fourstate-fault/rtl
	cp rtl/*.sv $(CHECKS_DIR)/fourstate-fault/rtl/
	sed -i "/^ *rsp_credits <= '0;$$/d" $(CHECKS_DIR)/fourstate-fault/rtl/egress.sv
	! cmp -s rtl/egress.sv $(CHECKS_DIR)/fourstate-fault/rtl/egress.sv
	! tests/fourstate/run.sh $(CHECKS_DIR)/fourstate-fault/rtl $(CHECKS_DIR)/fourstate-fault
	grep -q "^fourstate: unknown rsp" $(CHECKS_DIR)/fourstate-fault/run.log
	@echo "fourstate: fault seen (response credit counters without reset)"

# Vt mix
check-vt-mix: $(CHECK_ODB)
	ODB=$(CHECK_ODB) $(OPENROAD_CHECK) scripts/vt_mix.tcl

check-vt-mix-fault:
	mkdir -p $(CHECKS_DIR)/vt_mix
	CASE_ODB=$(CHECKS_DIR)/vt_mix/slvt_case.odb $(OPENROAD_CHECK) tests/cases/vt_mix_slvt.tcl > $(CHECKS_DIR)/vt_mix/case.log 2>&1
	! ODB=$(CHECKS_DIR)/vt_mix/slvt_case.odb $(OPENROAD_CHECK) scripts/vt_mix.tcl > $(CHECKS_DIR)/vt_mix/fault.log 2>&1
	grep "^vt_mix" $(CHECKS_DIR)/vt_mix/fault.log
	grep -q "^vt_mix: FAIL, SLVT 40.0%" $(CHECKS_DIR)/vt_mix/fault.log
	@echo "vt_mix: fault seen (40% SLVT case)"

# Scan shift through every chain
check-scan: $(CHECK_ODB) $(SCAN_CHAINS)
	tests/scan/run.sh $(CHECK_ODB) $(SCAN_CHAINS) $(CHECKS_DIR)/scan

# Chain 5 is cut at its middle flop, whose scan input is tied low.
check-scan-fault: $(CHECK_ODB) $(SCAN_CHAINS)
	! tests/scan/run.sh $(CHECK_ODB) $(SCAN_CHAINS) $(CHECKS_DIR)/scan-fault 5
	grep -q "^scan: chain  5, .* wrong" $(CHECKS_DIR)/scan-fault/run.log
	! grep "^scan: chain" $(CHECKS_DIR)/scan-fault/run.log | grep -v "^scan: chain  5," | grep -q "wrong"
	@echo "scan: fault seen (chain 5 cut)"

# Bank placement and latency note
check-latency: $(CHECK_ODB) $(LATENCY_LOG)
	ODB=$(CHECK_ODB) LATENCY_LOG=$(LATENCY_LOG) NOTE=$(CHECKS_DIR)/latency/bank_latency.rst $(OPENROAD_CHECK) scripts/latency_note.tcl

# The first bank's latency is raised to 8 cycles in a copy of the log.
check-latency-fault: $(CHECK_ODB) $(LATENCY_LOG)
	mkdir -p $(CHECKS_DIR)/latency-fault
	sed '0,/^FIGURE idle_latency_bank[0-9]*_cycles/s/^\(FIGURE idle_latency_bank[0-9]*_cycles\) [0-9]*/\1 8/' \
	  "$(LATENCY_LOG)" > "$(CHECKS_DIR)/latency-fault/test=latency.log"
	! cmp -s "$(LATENCY_LOG)" "$(CHECKS_DIR)/latency-fault/test=latency.log"
	! ODB=$(CHECK_ODB) LATENCY_LOG="$(CHECKS_DIR)/latency-fault/test=latency.log" NOTE=$(CHECKS_DIR)/latency-fault/bank_latency.rst \
	  $(OPENROAD_CHECK) scripts/latency_note.tcl > $(CHECKS_DIR)/latency-fault/run.log 2>&1
	grep "^latency_note" $(CHECKS_DIR)/latency-fault/run.log
	grep -q "takes 8 cycles, more than 7" $(CHECKS_DIR)/latency-fault/run.log
	@echo "latency_note: fault seen (one bank at 8 cycles)"

# Idle clock gates
check-gating:
	tests/clock_gating/run.sh rtl $(CHECKS_DIR)/gating

# The LK-stage clock gate of every bank is enabled for good.
check-gating-fault:
	rm -rf $(CHECKS_DIR)/gating-fault
	mkdir -p $(CHECKS_DIR)/gating-fault/rtl
	cp rtl/*.sv $(CHECKS_DIR)/gating-fault/rtl/
	sed -i "s/\.enable(rd_valid || rst),/.enable(1'b1),/" $(CHECKS_DIR)/gating-fault/rtl/dir_bank.sv
	! cmp -s rtl/dir_bank.sv $(CHECKS_DIR)/gating-fault/rtl/dir_bank.sv
	! tests/clock_gating/run.sh $(CHECKS_DIR)/gating-fault/rtl $(CHECKS_DIR)/gating-fault
	grep -q "^BENCH ERROR .*idle after setup: clock gate bank\[2\]\.directory\.lk_gate toggled" $(CHECKS_DIR)/gating-fault/run.log
	@echo "gating: fault seen (LK-stage clock gates always enabled)"

# Clock tree reports: hold buffers by path class, clock latency by level and bank
# TREE_ODB names another stage's database, with TREE_SPEF for its extracted parasitics.
.PHONY: tree-reports tree-reports-fault
TREE_ODB ?= $(CTS_ODB)
TREE_SPEF ?=
TREE_DIR := $(CHECKS_DIR)/tree

tree-reports: $(TREE_ODB)
	@mkdir -p $(TREE_DIR)
	ODB=$(TREE_ODB) $(if $(TREE_SPEF),SPEF=$(TREE_SPEF)) REPORT=$(TREE_DIR)/hold_classes.rpt \
	  $(OPENROAD_CHECK) scripts/hold_classes.tcl > $(TREE_DIR)/hold_classes.log 2>&1 \
	  || (tail -5 $(TREE_DIR)/hold_classes.log; exit 1)
	ODB=$(TREE_ODB) $(if $(TREE_SPEF),SPEF=$(TREE_SPEF)) REPORT=$(TREE_DIR)/clock_latency.rpt \
	  $(OPENROAD_CHECK) scripts/clock_latency.tcl > $(TREE_DIR)/clock_latency.log 2>&1 \
	  || (tail -5 $(TREE_DIR)/clock_latency.log; exit 1)
	@cat $(TREE_DIR)/hold_classes.rpt $(TREE_DIR)/clock_latency.rpt

# The placed block has no hold buffers and no tree, and a missing database cannot be read.
tree-reports-fault: $(PLACED_ODB)
	@mkdir -p $(TREE_DIR)
	! ODB=$(PLACED_ODB) $(OPENROAD_CHECK) scripts/hold_classes.tcl > $(TREE_DIR)/fault_placed.log 2>&1
	grep -q "no hold buffers" $(TREE_DIR)/fault_placed.log
	! ODB=$(PLACED_ODB) $(OPENROAD_CHECK) scripts/clock_latency.tcl > $(TREE_DIR)/fault_latency.log 2>&1
	grep -q "is not below the trunk" $(TREE_DIR)/fault_latency.log
	! ODB=$(TREE_DIR)/missing.odb $(OPENROAD_CHECK) scripts/hold_classes.tcl > $(TREE_DIR)/fault_missing.log 2>&1
	grep -q "no readable database" $(TREE_DIR)/fault_missing.log
	@echo "tree reports: faults seen (placed block, missing database)"
