# Floorplan, scan, power grid and placement (included by the top Makefile)

.PHONY: floorplan scan pdn place check-floorplan check-floorplan-fault

export PNR_DIR := $(BUILD)/pnr
export NETLIST := $(SYNTH_NETLIST)
export SDC_FILE := $(shell python3 -c 'import json; print(json.load(open("design.json"))["flow"]["sdc"][0])')

FLOORPLAN_ODB := $(PNR_DIR)/2_1_floorplan.odb
SCAN_ODB := $(PNR_DIR)/2_2_scan.odb
PDN_ODB := $(PNR_DIR)/2_3_pdn.odb
GLOBAL_ODB := $(PNR_DIR)/3_1_global.odb
DETAIL_ODB := $(PNR_DIR)/3_2_detail.odb
PLACED_ODB := $(PNR_DIR)/3_place.odb
PNR_CLEAN := $(PNR_DIR) $(BUILD)/stamps/floorplan.sha $(BUILD)/stamps/scan.sha $(BUILD)/stamps/pdn.sha \
  $(BUILD)/stamps/place.sha $(BUILD)/stamps/place_repair.sha $(BUILD)/stamps/mirror.sha

# Each stage runs in its own session, writes its log and prints its run time. The placement
# picture is drawn without a display. A second argument gives the stage its own thread count.
define openroad_stage
	@mkdir -p $(PNR_DIR)
	TIMEFORMAT="$(1): %0R s"; time QT_QPA_PLATFORM=offscreen NUM_THREADS=$(or $(2),$(NUM_THREADS)) \
	  openroad -exit -no_init -threads $(or $(2),$(NUM_THREADS)) flow/$(1).tcl > $(PNR_DIR)/$(1).log 2>&1 \
	  || (tail -20 $(PNR_DIR)/$(1).log; exit 1)
endef

floorplan: $(FLOORPLAN_ODB)
scan: $(SCAN_ODB)
pdn: $(PDN_ODB)
place: $(PLACED_ODB)

$(BUILD)/stamps/floorplan.sha: $(SYNTH_NETLIST) flow/floorplan.tcl flow/outlines.tcl flow/liberty.tcl
	$(content_stamp)

$(FLOORPLAN_ODB): $(BUILD)/stamps/floorplan.sha
	$(call openroad_stage,floorplan)

$(BUILD)/stamps/scan.sha: $(FLOORPLAN_ODB) flow/scan_swap.tcl
	$(content_stamp)

$(SCAN_ODB): $(BUILD)/stamps/scan.sha
	$(call openroad_stage,scan_swap)

$(BUILD)/stamps/pdn.sha: $(SCAN_ODB) flow/pdn.tcl
	$(content_stamp)

$(PDN_ODB): $(BUILD)/stamps/pdn.sha
	$(call openroad_stage,pdn)

$(BUILD)/stamps/place.sha: $(PDN_ODB) flow/place.tcl flow/scan_stitch.tcl flow/liberty.tcl $(SDC)
	$(content_stamp)

$(GLOBAL_ODB): $(BUILD)/stamps/place.sha
	$(call openroad_stage,place)

$(BUILD)/stamps/place_repair.sha: $(GLOBAL_ODB) flow/place_repair.tcl flow/liberty.tcl $(SDC)
	$(content_stamp)

$(DETAIL_ODB): $(BUILD)/stamps/place_repair.sha
	$(call openroad_stage,place_repair)

$(BUILD)/stamps/mirror.sha: $(DETAIL_ODB) flow/mirror.tcl flow/liberty.tcl $(SDC)
	$(content_stamp)

$(PLACED_ODB): $(BUILD)/stamps/mirror.sha
	$(call openroad_stage,mirror)

# Floorplan and scan targets on the placed block
check-floorplan: $(PLACED_ODB)
	CHECK_ODB=$(PLACED_ODB) openroad -exit -no_init -threads $(NUM_THREADS) scripts/check_floorplan.tcl

# The check must fail on a copy of the placed block with one north-row macro turned to R0, and on
# one whose die is a site wider than the fixed outline
check-floorplan-fault: $(PLACED_ODB)
	PLACED_ODB=$(PLACED_ODB) CASE_ODB=$(PNR_DIR)/fault_rotated.odb \
	  openroad -exit -no_init tests/cases/floorplan_rotated_macro.tcl > $(PNR_DIR)/fault_rotated.log 2>&1
	! CHECK_ODB=$(PNR_DIR)/fault_rotated.odb openroad -exit -no_init scripts/check_floorplan.tcl \
	  > $(PNR_DIR)/check_floorplan_fault.log 2>&1
	grep "^MISS" $(PNR_DIR)/check_floorplan_fault.log
	grep -q "^MISS bank 0 orientation R0 MX, expected R180 MX" $(PNR_DIR)/check_floorplan_fault.log
	@echo "check_floorplan: fault seen (bank 0 west macro turned to R0)"
	PLACED_ODB=$(PLACED_ODB) CASE_ODB=$(PNR_DIR)/fault_wider.odb \
	  openroad -exit -no_init tests/cases/floorplan_wider_die.tcl > $(PNR_DIR)/fault_wider.log 2>&1
	! CHECK_ODB=$(PNR_DIR)/fault_wider.odb openroad -exit -no_init scripts/check_floorplan.tcl \
	  > $(PNR_DIR)/check_floorplan_wider.log 2>&1
	grep "^MISS" $(PNR_DIR)/check_floorplan_wider.log
	grep -q "^MISS die .* fixed outline" $(PNR_DIR)/check_floorplan_wider.log
	@echo "check_floorplan: fault seen (die a site wider than the fixed outline)"
