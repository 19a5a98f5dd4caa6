# Clock tree, routing, finishing and GDS (included by the top Makefile after pnr.mk)

.PHONY: cts route finish gds

CTS_ODB := $(PNR_DIR)/4_cts.odb
GRT_ODB := $(PNR_DIR)/5_1_grt.odb
ROUTED_ODB := $(PNR_DIR)/5_2_route.odb
FINAL_DEF := $(PNR_DIR)/6_final.def
FINAL_SPEF := $(PNR_DIR)/6_final.spef
PNR_CLEAN += $(BUILD)/stamps/cts.sha $(BUILD)/stamps/route.sha $(BUILD)/stamps/finish.sha $(BUILD)/stamps/gds.sha

cts: $(CTS_ODB)
route: $(ROUTED_ODB)
finish: $(FINAL_ODB)
gds: $(FINAL_GDS)

$(BUILD)/stamps/cts.sha: $(PLACED_ODB) flow/cts.tcl flow/liberty.tcl $(SDC)
	$(content_stamp)

$(CTS_ODB): $(BUILD)/stamps/cts.sha
	$(call openroad_stage,cts)

# Detailed routing takes most of the flow's time, so routing and the ECO rounds run on more threads
# than the other stages.
ROUTE_THREADS := 12

# Global and detailed routing run in one session, which writes 5_1_grt.odb on the way and stops
# there if global routing leaves overflow.
$(BUILD)/stamps/route.sha: $(CTS_ODB) flow/route.tcl flow/liberty.tcl $(SDC)
	$(content_stamp)

$(ROUTED_ODB): $(BUILD)/stamps/route.sha
	$(call openroad_stage,route,$(ROUTE_THREADS))

$(GRT_ODB): $(ROUTED_ODB)

# The clock-pin slew of an extracted stage at TT and its port register skew at SS and FF, each in a
# session of its own that completes the stage's count of violations left (flow/clock_slew.tcl,
# flow/port_skew.tcl)
CLOCK_COUNT_SCRIPTS := flow/clock_slew.tcl flow/port_skew.tcl flow/port_registers.tcl
define clock_slew_count
	TIMEFORMAT="clock slew $(1): %0R s"; time SLEW_ODB=$(PNR_DIR)/$(1).odb NUM_THREADS=$(NUM_THREADS) \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_init -threads $(NUM_THREADS) flow/clock_slew.tcl \
	  > $(PNR_DIR)/$(1)_clock_slew.log 2>&1 || { tail -20 $(PNR_DIR)/$(1)_clock_slew.log; exit 1; }; \
	TIMEFORMAT="port skew $(1): %0R s"; time SKEW_ODB=$(PNR_DIR)/$(1).odb NUM_THREADS=$(NUM_THREADS) \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_init -threads $(NUM_THREADS) flow/port_skew.tcl \
	  > $(PNR_DIR)/$(1)_port_skew.log 2>&1 || { tail -20 $(PNR_DIR)/$(1)_port_skew.log; exit 1; }; \
	grep -q '^port_skew [0-9]*$$' $(PNR_DIR)/$(1)_left.txt || { echo "$(1): no count of port skew"; exit 1; }; \
	grep -q '^violations [0-9]*$$' $(PNR_DIR)/$(1)_left.txt || { echo "$(1): no count of violations"; exit 1; }
endef

$(BUILD)/stamps/finish.sha: $(ROUTED_ODB) flow/finish.tcl $(CLOCK_COUNT_SCRIPTS) flow/liberty.tcl $(SDC)
	$(content_stamp)

$(FINAL_ODB): $(BUILD)/stamps/finish.sha
	$(call openroad_stage,finish)
	$(call clock_slew_count,6_final)

$(FINAL_DEF) $(FINAL_SPEF): $(FINAL_ODB)

$(BUILD)/stamps/gds.sha: $(FINAL_DEF) flow/gds.py
	$(content_stamp)

# GDS from a DEF, with its log and run time under the step's name
define stream_gds
	TIMEFORMAT="$(1): %0R s"; time klayout -zz -r flow/gds.py \
	  -rd def_file=$(2) -rd gds_file=$@ > $(PNR_DIR)/$(1).log 2>&1 \
	  || (tail -20 $(PNR_DIR)/$(1).log; exit 1)
endef

$(FINAL_GDS): $(BUILD)/stamps/gds.sha
	$(call stream_gds,gds,$(FINAL_DEF))

# Timing ECO on the finished block
# The finishing stage counts the violations on the flow's extraction (setup, hold, slew,
# capacitance, routing, clock-pin slew at TT and port register skew at SS and FF). With none,
# the finished block is the one that sign-off reads. Otherwise rounds run while violations
# remain, up to ECO_ROUNDS. Round N reads the database and SPEF of the one before and writes
# 7_eco_N; it either edits the clock tree or repairs timing (flow/eco.tcl). The stage fails if
# violations remain after the last round, and only a clean block is copied to 9_eco, which
# sign-off reads.
.PHONY: eco
ECO_ROUNDS := 4
ECO_ODB := $(PNR_DIR)/9_eco.odb
ECO_DEF := $(PNR_DIR)/9_eco.def
ECO_GDS := $(PNR_DIR)/9_eco.gds
PNR_CLEAN += $(BUILD)/stamps/eco.sha $(BUILD)/stamps/eco_gds.sha

eco: $(ECO_ODB) $(ECO_GDS)

$(BUILD)/stamps/eco.sha: $(FINAL_ODB) $(FINAL_SPEF) flow/eco.tcl $(CLOCK_COUNT_SCRIPTS) flow/liberty.tcl $(SDC)
	$(content_stamp)

# Views of a clean stage under the name that sign-off reads
define take_eco_views
	cp $(PNR_DIR)/$(1).def $(ECO_DEF); \
	cp $(PNR_DIR)/$(1).v $(PNR_DIR)/9_eco.v; \
	cp $(PNR_DIR)/$(1).spef $(PNR_DIR)/9_eco.spef; \
	cp $(PNR_DIR)/$(1).odb $(ECO_ODB)
endef

$(ECO_ODB): $(BUILD)/stamps/eco.sha
	rm -f $(PNR_DIR)/7_eco_* $(PNR_DIR)/9_eco.*
	cat $(PNR_DIR)/6_final_left.txt
	if grep -qx "violations 0" $(PNR_DIR)/6_final_left.txt; then \
	  echo "ECO: the finished block is clean, no round needed"; \
	  $(call take_eco_views,6_final); \
	  exit 0; \
	fi; \
	from=$(FINAL_ODB); \
	for round in $$(seq $(ECO_ROUNDS)); do \
	  stage=7_eco_$$round; \
	  TIMEFORMAT="$$stage: %0R s"; time ECO_STAGE=$$stage ECO_FROM=$$from NUM_THREADS=$(ROUTE_THREADS) \
	    QT_QPA_PLATFORM=offscreen openroad -exit -no_init -threads $(ROUTE_THREADS) flow/eco.tcl \
	    > $(PNR_DIR)/$$stage.log 2>&1 || { tail -20 $(PNR_DIR)/$$stage.log; exit 1; }; \
	  $(call clock_slew_count,$${stage}); \
	  cat $(PNR_DIR)/$${stage}_left.txt; \
	  from=$(PNR_DIR)/$$stage.odb; \
	  if grep -qx "violations 0" $(PNR_DIR)/$${stage}_left.txt; then \
	    $(call take_eco_views,$$stage); \
	    exit 0; \
	  fi; \
	done; \
	echo "ECO: violations left after $(ECO_ROUNDS) rounds"; exit 1

$(ECO_DEF): $(ECO_ODB)

$(BUILD)/stamps/eco_gds.sha: $(ECO_DEF) flow/gds.py
	$(content_stamp)

$(ECO_GDS): $(BUILD)/stamps/eco_gds.sha
	$(call stream_gds,eco_gds,$(ECO_DEF))

# Report of the signed-off block
.PHONY: report
REPORT_DIR := $(BUILD)/report

report: $(ECO_ODB)
	@mkdir -p $(REPORT_DIR)
	TIMEFORMAT="report: %0R s"; time REPORT_ODB=$(ECO_ODB) REPORT_SPEF=$(ECO_ODB:.odb=.spef) REPORT_DIR=$(REPORT_DIR) \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_init -threads $(NUM_THREADS) flow/report.tcl \
	  > $(REPORT_DIR)/report.log 2>&1 || (tail -20 $(REPORT_DIR)/report.log; exit 1)
