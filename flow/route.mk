# Clock tree, routing, finishing and GDS (included by the top Makefile after pnr.mk)

.PHONY: cts route finish gds

CTS_ODB := $(PNR_DIR)/4_cts.odb
GRT_ODB := $(PNR_DIR)/5_1_grt.odb
ROUTED_ODB := $(PNR_DIR)/5_2_route.odb
FINAL_DEF := $(PNR_DIR)/6_final.def
PNR_CLEAN += build/stamps/cts.sha build/stamps/route.sha build/stamps/finish.sha build/stamps/gds.sha

cts: $(CTS_ODB)
route: $(ROUTED_ODB)
finish: $(FINAL_ODB)
gds: $(FINAL_GDS)

build/stamps/cts.sha: $(PLACED_ODB) flow/cts.tcl flow/liberty.tcl $(SDC)
	$(content_stamp)

$(CTS_ODB): build/stamps/cts.sha
	$(call openroad_stage,cts)

# Global and detailed routing run in one session, which writes 5_1_grt.odb on the way and stops
# there if global routing leaves overflow.
build/stamps/route.sha: $(CTS_ODB) flow/route.tcl flow/liberty.tcl $(SDC)
	$(content_stamp)

$(ROUTED_ODB): build/stamps/route.sha
	$(call openroad_stage,route)

$(GRT_ODB): $(ROUTED_ODB)

build/stamps/finish.sha: $(ROUTED_ODB) flow/finish.tcl
	$(content_stamp)

$(FINAL_ODB): build/stamps/finish.sha
	$(call openroad_stage,finish)

$(FINAL_DEF): $(FINAL_ODB)

build/stamps/gds.sha: $(FINAL_DEF) flow/gds.py
	$(content_stamp)

# GDS from a DEF, with its log and run time under the step's name
define stream_gds
	TIMEFORMAT="$(1): %0R s"; time klayout -zz -r flow/gds.py \
	  -rd def_file=$(2) -rd gds_file=$@ > $(PNR_DIR)/$(1).log 2>&1 \
	  || (tail -20 $(PNR_DIR)/$(1).log; exit 1)
endef

$(FINAL_GDS): build/stamps/gds.sha
	$(call stream_gds,gds,$(FINAL_DEF))

# Timing ECO on the finished block
# Each round repairs on extracted parasitics and routes the block again from the guides. The
# first also splits slow clock nets. Each later round repairs on the one before's extraction,
# since the nets that a round split or buffered were timed without wires there. The third
# round's database, DEF and GDS are the block that sign-off reads.
.PHONY: eco
ECO_ODB := $(PNR_DIR)/9_eco.odb
ECO_DEF := $(PNR_DIR)/9_eco.def
ECO_GDS := $(PNR_DIR)/9_eco.gds
PNR_CLEAN += build/stamps/7_eco.sha build/stamps/8_eco.sha build/stamps/9_eco.sha build/stamps/eco_gds.sha

define eco_round
	TIMEFORMAT="$(1): %0R s"; time ECO_STAGE=$(1) ECO_FROM=$(2) ECO_CLOCK_SPLIT=$(3) \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_init -threads $(NUM_THREADS) flow/eco.tcl \
	  > $(PNR_DIR)/$(1).log 2>&1 || (tail -20 $(PNR_DIR)/$(1).log; exit 1)
endef

eco: $(ECO_ODB) $(ECO_GDS)

build/stamps/7_eco.sha: $(FINAL_ODB) flow/eco.tcl flow/liberty.tcl $(SDC)
	$(content_stamp)

$(PNR_DIR)/7_eco.odb: build/stamps/7_eco.sha
	$(call eco_round,7_eco,$(FINAL_ODB),1)

build/stamps/8_eco.sha: $(PNR_DIR)/7_eco.odb
	$(content_stamp)

$(PNR_DIR)/8_eco.odb: build/stamps/8_eco.sha
	$(call eco_round,8_eco,$(PNR_DIR)/7_eco.odb,0)

build/stamps/9_eco.sha: $(PNR_DIR)/8_eco.odb
	$(content_stamp)

$(ECO_ODB): build/stamps/9_eco.sha
	$(call eco_round,9_eco,$(PNR_DIR)/8_eco.odb,0)

$(ECO_DEF): $(ECO_ODB)

build/stamps/eco_gds.sha: $(ECO_DEF) flow/gds.py
	$(content_stamp)

$(ECO_GDS): build/stamps/eco_gds.sha
	$(call stream_gds,eco_gds,$(ECO_DEF))

# Report of the signed-off block
.PHONY: report
REPORT_DIR := build/report

report: $(ECO_ODB)
	@mkdir -p $(REPORT_DIR)
	TIMEFORMAT="report: %0R s"; time REPORT_ODB=$(ECO_ODB) REPORT_SPEF=$(ECO_ODB:.odb=.spef) REPORT_DIR=$(REPORT_DIR) \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_init -threads $(NUM_THREADS) flow/report.tcl \
	  > $(REPORT_DIR)/report.log 2>&1 || (tail -20 $(REPORT_DIR)/report.log; exit 1)
