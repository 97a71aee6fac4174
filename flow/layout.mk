# floorplan and placement, run by the router named in tools/tools.mk

LAYOUT_DIR ?= build/layout
LAYOUT_NETLIST ?= $(or $(SYNTH_NETLIST),build/synth/chirk_aes.v)
LAYOUT_SDC ?= constraints/func.sdc
LAYOUT_LIB_DIR ?= build/lib
LAYOUT_CHECK_DEF ?= $(LAYOUT_DIR)/3_place.def
LAYOUT_PYTHON ?= $(or $(PYTHON),python3)
LAYOUT_VIEWER ?= openroad

export LAYOUT_DIR LAYOUT_NETLIST LAYOUT_SDC LAYOUT_LIB_DIR

LAYOUT_FLOORPLAN_SCRIPTS := flow/config.tcl flow/floorplan.tcl flow/macros.tcl flow/pins.tcl \
  flow/scan_swap.tcl flow/pdn.tcl
LAYOUT_PLACE_SCRIPTS := flow/config.tcl flow/place.tcl flow/scan_stitch.tcl

.PHONY: floorplan place place-picture check-floorplan check-floorplan-selftest utilization

floorplan: $(LAYOUT_DIR)/2_floorplan.odb
place: $(LAYOUT_DIR)/3_place.odb
place-picture: $(LAYOUT_DIR)/place.png

# a stage runs again only when the content of its inputs changes
$(LAYOUT_DIR)/2_floorplan.sum: FORCE | $(LAYOUT_NETLIST)
	@mkdir -p $(@D)/logs $(@D)/reports
	@sha256sum $(LAYOUT_NETLIST) $(LAYOUT_SDC) $(LAYOUT_FLOORPLAN_SCRIPTS) $(LAYOUT_LIB_DIR)/* > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(LAYOUT_DIR)/2_floorplan.odb: $(LAYOUT_DIR)/2_floorplan.sum
	$(if $(PNR_RUN),,$(error PNR_RUN is not set: tools/tools.mk names the router))
	$(PNR_RUN) flow/floorplan.tcl > $(LAYOUT_DIR)/logs/2_floorplan.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/logs/2_floorplan.log; exit 1; }
	@grep "floorplan stage" $(LAYOUT_DIR)/logs/2_floorplan.log

$(LAYOUT_DIR)/2_floorplan.def: $(LAYOUT_DIR)/2_floorplan.odb

$(LAYOUT_DIR)/3_place.sum: $(LAYOUT_DIR)/2_floorplan.odb FORCE
	@sha256sum $(LAYOUT_DIR)/2_floorplan.odb $(LAYOUT_SDC) $(LAYOUT_PLACE_SCRIPTS) $(LAYOUT_LIB_DIR)/* > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(LAYOUT_DIR)/3_place.odb: $(LAYOUT_DIR)/3_place.sum
	$(if $(PNR_RUN),,$(error PNR_RUN is not set: tools/tools.mk names the router))
	$(PNR_RUN) flow/place.tcl > $(LAYOUT_DIR)/logs/3_place.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/logs/3_place.log; exit 1; }
	@grep -E "place step|place stage" $(LAYOUT_DIR)/logs/3_place.log
	@cat $(LAYOUT_DIR)/reports/place_timing.rpt

$(LAYOUT_DIR)/3_place.def $(LAYOUT_DIR)/3_place.v: $(LAYOUT_DIR)/3_place.odb

# the router draws no pictures, so the viewer reads the DEF
$(LAYOUT_DIR)/place.png: $(LAYOUT_DIR)/3_place.def flow/write_picture.tcl
	QT_QPA_PLATFORM=offscreen $(LAYOUT_VIEWER) -exit flow/write_picture.tcl > $(LAYOUT_DIR)/logs/picture.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/logs/picture.log; exit 1; }

check-floorplan: $(LAYOUT_CHECK_DEF)
	$(LAYOUT_PYTHON) scripts/check_floorplan.py $(LAYOUT_CHECK_DEF)

utilization: $(LAYOUT_CHECK_DEF)
	$(LAYOUT_PYTHON) scripts/utilization.py $(LAYOUT_CHECK_DEF)

# the check must fail once din_ready is expected on the east side
check-floorplan-selftest: $(LAYOUT_CHECK_DEF)
	@mkdir -p $(LAYOUT_DIR)/reports
	@if $(LAYOUT_PYTHON) scripts/check_floorplan.py $(LAYOUT_CHECK_DEF) \
	    --tcl 'lappend pins_east din_ready' \
	    --tcl 'set pins_west [lsearch -all -inline -not -exact $$pins_west din_ready]' \
	    > $(LAYOUT_DIR)/reports/check_floorplan_selftest.log 2>&1; then \
	  echo "check-floorplan-selftest: the check passed din_ready on the wrong side"; exit 1; fi
	@grep "din_ready is on the west side, not east" $(LAYOUT_DIR)/reports/check_floorplan_selftest.log
	@echo "check-floorplan-selftest: the check failed on the wrong pin side, as it must"

FORCE:
