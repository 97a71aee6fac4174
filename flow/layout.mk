# floorplan and placement, run by the router named in tools/tools.mk

LAYOUT_DIR ?= build/layout
LAYOUT_NETLIST ?= $(or $(SYNTH_NETLIST),build/synth/chirk_aes.v)
LAYOUT_SDC ?= constraints/func.sdc
LAYOUT_LIB_DIR ?= build/lib
LAYOUT_SETTINGS ?=
LAYOUT_CHECK_DEF ?= $(LAYOUT_DIR)/3_place.def
LAYOUT_PYTHON ?= $(or $(PYTHON),python3)
LAYOUT_VIEWER ?= openroad

export LAYOUT_DIR LAYOUT_NETLIST LAYOUT_SDC LAYOUT_LIB_DIR LAYOUT_SETTINGS

LAYOUT_FLOORPLAN_SCRIPTS := flow/config.tcl $(LAYOUT_SETTINGS) flow/floorplan.tcl flow/macros.tcl flow/pins.tcl \
  flow/scan_swap.tcl flow/pdn.tcl
LAYOUT_PLACE_SCRIPTS := flow/config.tcl $(LAYOUT_SETTINGS) flow/place.tcl flow/scan_stitch.tcl scripts/share_classes.py

.PHONY: floorplan place place-picture check-floorplan check-floorplan-selftest check-floorplan-band-selftest utilization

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

# the routed check must fail on an outline 4% wider and taller than the layout's, whose
# utilization then falls under the band
LAYOUT_BAND_DEF ?= $(LAYOUT_DIR)/6_final.def

check-floorplan-band-selftest: $(LAYOUT_BAND_DEF)
	@mkdir -p $(LAYOUT_DIR)/reports
	awk '/^DIEAREA/ { printf "DIEAREA ( %d %d ) ( %d %d ) ;\n", $$3, $$4, $$7 * 1.04, $$8 * 1.04; next } { print }' \
	  $(LAYOUT_BAND_DEF) > $(LAYOUT_DIR)/reports/band_selftest.def
	@if $(LAYOUT_PYTHON) scripts/check_floorplan.py $(LAYOUT_DIR)/reports/band_selftest.def \
	    > $(LAYOUT_DIR)/reports/check_floorplan_band_selftest.log 2>&1; then \
	  echo "check-floorplan-band-selftest: the check passed an outline 4% too large"; exit 1; fi
	@grep "under the band" $(LAYOUT_DIR)/reports/check_floorplan_band_selftest.log
	@rm -f $(LAYOUT_DIR)/reports/band_selftest.def
	@echo "check-floorplan-band-selftest: the check failed on the outline that is too large, as it must"

FORCE:

# clock tree, routing, fill and the final views

LAYOUT_SHIFT_SDC ?= constraints/shift.sdc
LAYOUT_KIT ?= $(or $(PDK_ROOT),/opt/pdk)/ihp-sg13g2
LAYOUT_MACROS ?= RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
LAYOUT_MACRO_VIEWS := $(foreach macro,$(LAYOUT_MACROS),$(wildcard $(LAYOUT_KIT)/libs.ref/sg13g2_sram/lib/$(macro)_*.lib) \
  $(LAYOUT_KIT)/libs.ref/sg13g2_sram/lef/$(macro).lef)
LAYOUT_RC_RULES := $(LAYOUT_KIT)/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
LAYOUT_GDS_PYTHON ?= $(or $(PYTHON_EXE),python3)
LAYOUT_TIMER ?= openroad
LAYOUT_GDS_LEFS := $(LAYOUT_KIT)/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef $(LAYOUT_LIB_DIR)/sg13g2_stdcell.lef \
  $(foreach macro,$(LAYOUT_MACROS),$(LAYOUT_KIT)/libs.ref/sg13g2_sram/lef/$(macro).lef)
LAYOUT_GDS_CELLS := $(LAYOUT_KIT)/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
  $(foreach macro,$(LAYOUT_MACROS),$(LAYOUT_KIT)/libs.ref/sg13g2_sram/gds/$(macro).gds)
LAYOUT_GDS_MAP := $(LAYOUT_KIT)/libs.tech/klayout/tech/sg13g2.map

export LAYOUT_SHIFT_SDC

LAYOUT_CTS_SCRIPTS := flow/config.tcl $(LAYOUT_SETTINGS) flow/cts.tcl tools/layout_options.tcl
LAYOUT_ROUTE_SCRIPTS := flow/config.tcl $(LAYOUT_SETTINGS) flow/route.tcl
LAYOUT_FINISH_SCRIPTS := flow/config.tcl $(LAYOUT_SETTINGS) flow/finish.tcl
LAYOUT_GDS_COMMAND = $(LAYOUT_GDS_PYTHON) flow/gds.py --def $(LAYOUT_DIR)/6_final.def $(addprefix --lef ,$(LAYOUT_GDS_LEFS)) \
  $(addprefix --gds ,$(LAYOUT_GDS_CELLS)) --map $(LAYOUT_GDS_MAP) --top chirk_aes --out $(LAYOUT_DIR)/6_final.gds
LAYOUT_CLOCK_COMMAND = $(LAYOUT_PYTHON) scripts/clock_report.py --def $(LAYOUT_DIR)/6_final.def \
  --spef $(LAYOUT_DIR)/6_final.spef --sdc func=$(LAYOUT_SDC) --sdc shift=$(LAYOUT_SHIFT_SDC) --timer $(LAYOUT_TIMER)

.PHONY: cts route finish gds route-picture clock-report clock-report-selftest

cts: $(LAYOUT_DIR)/4_cts.odb
route: $(LAYOUT_DIR)/5_route.odb
finish: $(LAYOUT_DIR)/6_final.odb
gds: $(LAYOUT_DIR)/6_final.gds
route-picture: $(LAYOUT_DIR)/route.png
clock-report: $(LAYOUT_DIR)/reports/clock_report.txt

# a stage script, its log and the report shown after it
define layout_stage
	$(if $(PNR_RUN),,$(error PNR_RUN is not set: tools/tools.mk names the router))
	$(PNR_RUN) flow/$(1).tcl > $(LAYOUT_DIR)/logs/$(2).log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/logs/$(2).log; exit 1; }
	@grep -E "$(1) step|$(1) stage" $(LAYOUT_DIR)/logs/$(2).log
	@cat $(LAYOUT_DIR)/reports/$(3)
endef

$(LAYOUT_DIR)/4_cts.sum: $(LAYOUT_DIR)/3_place.odb FORCE
	@mkdir -p $(@D)/logs $(@D)/reports
	@sha256sum $(LAYOUT_DIR)/3_place.odb $(LAYOUT_SDC) $(LAYOUT_SHIFT_SDC) $(LAYOUT_CTS_SCRIPTS) $(LAYOUT_MACRO_VIEWS) \
	  $(LAYOUT_LIB_DIR)/* > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(LAYOUT_DIR)/4_cts.odb: $(LAYOUT_DIR)/4_cts.sum
	$(call layout_stage,cts,4_cts,cts_timing.rpt)

$(LAYOUT_DIR)/4_cts.def: $(LAYOUT_DIR)/4_cts.odb

$(LAYOUT_DIR)/5_route.sum: $(LAYOUT_DIR)/4_cts.odb FORCE
	@sha256sum $(LAYOUT_DIR)/4_cts.odb $(LAYOUT_SDC) $(LAYOUT_SHIFT_SDC) $(LAYOUT_ROUTE_SCRIPTS) $(LAYOUT_MACRO_VIEWS) \
	  $(LAYOUT_RC_RULES) $(LAYOUT_LIB_DIR)/* > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(LAYOUT_DIR)/5_route.odb: $(LAYOUT_DIR)/5_route.sum
	$(call layout_stage,route,5_route,route_timing.rpt)

$(LAYOUT_DIR)/5_route.def: $(LAYOUT_DIR)/5_route.odb

$(LAYOUT_DIR)/6_final.sum: $(LAYOUT_DIR)/5_route.odb FORCE
	@sha256sum $(LAYOUT_DIR)/5_route.odb $(LAYOUT_SDC) $(LAYOUT_SHIFT_SDC) $(LAYOUT_FINISH_SCRIPTS) $(LAYOUT_MACRO_VIEWS) \
	  $(LAYOUT_RC_RULES) $(LAYOUT_LIB_DIR)/* > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(LAYOUT_DIR)/6_final.odb: $(LAYOUT_DIR)/6_final.sum
	$(call layout_stage,finish,6_final,final_checks.rpt)
	@cat $(LAYOUT_DIR)/reports/final_timing.rpt

$(LAYOUT_DIR)/6_final.def $(LAYOUT_DIR)/6_final.v $(LAYOUT_DIR)/6_final.spef: $(LAYOUT_DIR)/6_final.odb

$(LAYOUT_DIR)/6_final.gds.sum: $(LAYOUT_DIR)/6_final.odb FORCE
	@sha256sum $(LAYOUT_DIR)/6_final.def flow/gds.py $(LAYOUT_GDS_LEFS) $(LAYOUT_GDS_CELLS) $(LAYOUT_GDS_MAP) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(LAYOUT_DIR)/6_final.gds: $(LAYOUT_DIR)/6_final.gds.sum
	$(LAYOUT_GDS_COMMAND) > $(LAYOUT_DIR)/logs/6_gds.log 2>&1 || { tail -20 $(LAYOUT_DIR)/logs/6_gds.log; exit 1; }
	@tail -1 $(LAYOUT_DIR)/logs/6_gds.log

$(LAYOUT_DIR)/route.png: $(LAYOUT_DIR)/5_route.def flow/route_picture.tcl
	QT_QPA_PLATFORM=offscreen $(LAYOUT_VIEWER) -exit flow/route_picture.tcl > $(LAYOUT_DIR)/logs/route_picture.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/logs/route_picture.log; exit 1; }

$(LAYOUT_DIR)/reports/clock_report.sum: $(LAYOUT_DIR)/6_final.odb FORCE
	@sha256sum $(LAYOUT_DIR)/6_final.def $(LAYOUT_DIR)/6_final.spef scripts/clock_report.py flow/config.tcl $(LAYOUT_SETTINGS) \
	  $(LAYOUT_SDC) $(LAYOUT_SHIFT_SDC) $(LAYOUT_MACRO_VIEWS) $(LAYOUT_LIB_DIR)/* > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(LAYOUT_DIR)/reports/clock_report.txt: $(LAYOUT_DIR)/reports/clock_report.sum
	$(LAYOUT_CLOCK_COMMAND) --out $@

# the report must fail once the constraints ask for a clock slew that no tree meets
clock-report-selftest: $(LAYOUT_DIR)/6_final.odb
	@mkdir -p $(LAYOUT_DIR)/reports/clock_selftest
	@echo 'set_max_transition -clock_path 0.02 [all_clocks]' > $(LAYOUT_DIR)/reports/clock_selftest/tight.sdc
	@if $(LAYOUT_CLOCK_COMMAND) --sdc func=$(LAYOUT_DIR)/reports/clock_selftest/tight.sdc --corner fast \
	    --out $(LAYOUT_DIR)/reports/clock_selftest/clock_report.txt > $(LAYOUT_DIR)/reports/clock_selftest/run.log 2>&1; then \
	  echo "clock-report-selftest: the report passed a clock slew limit of 20 ps"; exit 1; fi
	@grep "over its slew limit of 0.020 ns" $(LAYOUT_DIR)/reports/clock_selftest/clock_report.txt | head -3
	@echo "clock-report-selftest: the report failed on a clock slew limit of 20 ps, as it must"
