# Release 1.2: the alarm clear gated by ALARM_CAUSE, as a metal-only ECO on release 1.1's final
# database, which re-wires the spare gates that 1.1 placed.
#
# Release 1.1 is built as released. The patches under eco/metal/ are applied after 1.1's, in the
# order of their names, to a copy of its own under $(METAL_SRC), and everything of release 1.2 is
# built from that copy.

METAL_DIR ?= $(BUILD)/metal
METAL_SRC = $(METAL_DIR)/src
METAL_PATCHES = $(sort $(wildcard eco/metal/*.patch))
METAL_STAMP = $(METAL_SRC)/applied.txt
METAL_RTL = $(addprefix $(METAL_SRC)/,$(RTL))
METAL_BENCH = $(METAL_SRC)/tb/chirk_aes_tb.sv
METAL_DESIGN = $(METAL_SRC)/design.json

.PHONY: metal-src metal-synth metal-eq metal-sim-rtl metal-sim-cause metal-function metal-test

metal-src: $(METAL_STAMP)

$(METAL_DIR)/src.sha256: FORCE
	$(call stamp,$(ECO_COPIED_FILES) $(ECO_PATCHES) $(METAL_PATCHES) eco/eco.mk eco/metal.mk,$(ECO_COPIED) $(ECO_PATCHES) $(METAL_PATCHES))

$(METAL_STAMP): $(METAL_DIR)/src.sha256
	rm -rf $(METAL_SRC)
	mkdir -p $(METAL_SRC)
	tar -cf - $(ECO_COPIED_FILES) | tar -xf - -C $(METAL_SRC)
	@for patch in $(ECO_PATCHES) $(METAL_PATCHES); do \
	  echo "metal: applying $$patch"; \
	  patch -p1 -d $(METAL_SRC) --no-backup-if-mismatch --forward --batch < $$patch || exit 1; \
	done
	$(PYTHON) -c "import json, sys; d = json.load(open(sys.argv[1])); prefix = sys.argv[2] + '/'; \
	  d['files'] = [prefix + f for f in d['files']]; d['bench']['files'] = [prefix + f for f in d['bench']['files']]; \
	  json.dump(d, open(sys.argv[1], 'w'), indent=2)" $(METAL_DESIGN) $(METAL_SRC)
	cd $(METAL_SRC) && $(PYTHON) scripts/fault_targets.py --out tests/fault/targets.sv
	printf '%s\n' $(ECO_PATCHES) $(METAL_PATCHES) > $@

# synthesis of the 1.2 RTL with 1.0's script, constraints and restricted lists: the match's
# reference, and the sign-off's files.synth
METAL_SYNTH_DIR = $(METAL_DIR)/synth
METAL_SYNTH_NETLIST = $(METAL_SYNTH_DIR)/$(TOP).v
METAL_SYNTH_JSON = $(METAL_SYNTH_DIR)/$(TOP).json
METAL_SYNTH_ENV = $(call synth_env,$(METAL_SYNTH_DIR),$(METAL_RTL))

metal-synth: $(METAL_SYNTH_NETLIST) $(METAL_SYNTH_DIR)/counts.txt

$(METAL_SYNTH_DIR)/inputs.sha256: $(METAL_STAMP) $(CELL_LIB_SLOW) $(CELL_LEF) FORCE
	$(call stamp,$(METAL_RTL) $(filter-out $(RTL),$(SYNTH_INPUTS)),$(SYNTH_VERSION) $(METAL_SYNTH_ENV) $(SYNTH_RUN))

$(METAL_SYNTH_NETLIST) $(METAL_SYNTH_JSON) &: $(METAL_SYNTH_DIR)/inputs.sha256
	rm -rf $(METAL_SYNTH_DIR)/stages
	$(METAL_SYNTH_ENV) $(SYNTH_RUN) > $(METAL_SYNTH_DIR)/synth.log 2>&1 || { tail -n 20 $(METAL_SYNTH_DIR)/synth.log; exit 1; }

$(METAL_SYNTH_DIR)/counts.txt: $(METAL_SYNTH_JSON) scripts/cell_counts.py
	$(PYTHON) scripts/cell_counts.py --netlist $(METAL_SYNTH_JSON) --top $(TOP) --liberty $(CELL_LIB_SLOW) $(MACRO_LIBS_SLOW) --out $@

METAL_EQ_DIR = $(METAL_DIR)/eq

metal-eq: $(METAL_SYNTH_NETLIST)
	rm -f $(METAL_EQ_DIR)/verdict.txt
	$(call eq_job_command,$(METAL_EQ_DIR),$(METAL_SYNTH_NETLIST),$(METAL_RTL),$(METAL_SYNTH_DIR)/stages)

# the 1.2 bench's runs in the four-state simulator, the alarm cause bench, and the sign-off's own
# bench runs on the 1.2 design file
metal-sim-rtl: $(METAL_STAMP)
	$(call sim_bench,$(METAL_DIR)/sim,$(METAL_RTL),$(METAL_BENCH),$(METAL_DESIGN))

METAL_CAUSE_DIR = $(METAL_DIR)/sim_cause

metal-sim-cause: $(METAL_STAMP)
	mkdir -p $(METAL_CAUSE_DIR)
	printf '%s\n' $(METAL_RTL) $(SIM_MODELS) $(METAL_SRC)/tb/chirk_cause_tb.sv > $(METAL_CAUSE_DIR)/files.f
	@$(SIM_RUN) -f $(METAL_CAUSE_DIR)/files.f +define+FUNCTIONAL --top chirk_cause_tb --seed 1 > $(METAL_CAUSE_DIR)/cause.log 2>&1; \
	  $(call sim_verdict,$(METAL_CAUSE_DIR)/cause.log,alarm cause bench 1.2)

# the alarm cause bench of 1.2 on wrong RTLs: release 1.1's, and the 1.2 copy with each patch of
# eco/metal/selftest/ applied. The target passes only when the bench passes on the 1.2 RTL and ends
# with BENCH FAIL and a nonzero exit on every wrong one, with a failed check other than ID.
METAL_SELFTEST_DIR = $(METAL_DIR)/cause_selftest
METAL_SELFTEST_PATCHES = $(sort $(wildcard eco/metal/selftest/*.patch))

.PHONY: metal-sim-cause-selftest

metal-sim-cause-selftest: metal-sim-cause $(ECO_STAMP)
	$(if $(METAL_SELFTEST_PATCHES),,$(error no wrong RTLs under eco/metal/selftest))
	rm -rf $(METAL_SELFTEST_DIR)
	@missed=0; \
	for wrong in release_1.1 $(METAL_SELFTEST_PATCHES); do \
	  name=$$(basename $$wrong .patch); dir=$(METAL_SELFTEST_DIR)/$$name; mkdir -p $$dir; \
	  if [ $$name = release_1.1 ]; then \
	    cp -r $(ECO_SRC)/rtl $$dir/; \
	  else \
	    cp -r $(METAL_SRC)/rtl $$dir/; \
	    patch -p1 -d $$dir --no-backup-if-mismatch --forward --batch < $$wrong > $$dir/patch.log 2>&1 || { echo "cause self-test: $$wrong does not apply"; exit 1; }; \
	  fi; \
	  { for file in $(RTL); do echo $$dir/$$file; done; printf '%s\n' $(SIM_MODELS) $(METAL_SRC)/tb/chirk_cause_tb.sv; } > $$dir/files.f; \
	  $(SIM_RUN) -f $$dir/files.f +define+FUNCTIONAL --top chirk_cause_tb --seed 1 > $$dir/cause.log 2>&1; status=$$?; \
	  last=$$(grep -E "^BENCH (PASS|FAIL)$$" $$dir/cause.log | tail -n 1); \
	  checks=$$(grep "^BENCH FAIL: cause:" $$dir/cause.log | grep -vc "): ID: "); \
	  if [ $$status -ne 0 ] && [ "$$last" = "BENCH FAIL" ] && [ $$checks -gt 0 ]; then \
	    echo "cause self-test: $$name caught ($$checks failure lines besides ID, exit $$status)"; \
	  else \
	    echo "cause self-test: $$name MISSED (exit $$status, verdict '$$last', $$checks failure lines besides ID), see $$dir/cause.log"; missed=1; \
	  fi; \
	done; \
	exit $$missed

METAL_SIGNOFF_CONFIG = signoff/$(TOP)_metal.toml

metal-function: $(METAL_STAMP)
	signoff run $(METAL_SIGNOFF_CONFIG) --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(CI_DIR)/metal_function

# what CI runs of release 1.2: its benches (the ECO's layout, its sign-off and the checks on it run
# in make signoff)
metal-test: metal-sim-rtl metal-sim-cause metal-sim-cause-selftest metal-function

# The 1.2 stages start from release 1.1's final database only where it is the released one: the
# checksum of its DEF and a digest of each base layer of its GDS must equal those kept in
# eco/metal/base_1_1.txt (run 22).
METAL_LAYOUT = $(METAL_DIR)/layout
METAL_BASE_REFERENCE = eco/metal/base_1_1.txt
METAL_BASE_COMMAND = $(LAYOUT_GDS_PYTHON) scripts/gds_layers.py check-base --gds $(ECO_FINAL).gds --def $(ECO_FINAL).def \
  --reference $(METAL_BASE_REFERENCE)

.PHONY: metal metal-base metal-base-selftest metal-prune-selftest metal-match

metal: $(METAL_LAYOUT)/6_final.gds

metal-base: $(METAL_LAYOUT)/base.txt

$(METAL_LAYOUT)/base.sum: $(ECO_FINAL).gds FORCE
	@mkdir -p $(@D)/logs $(@D)/reports
	$(call stamp,$(ECO_FINAL).def $(ECO_FINAL).gds $(METAL_BASE_REFERENCE) scripts/gds_layers.py,$(METAL_BASE_COMMAND))

$(METAL_LAYOUT)/base.txt: $(METAL_LAYOUT)/base.sum
	$(METAL_BASE_COMMAND) > $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	mv $@.new $@
	@tail -n 1 $@

# the base check must stop on a moved base shape, a moved cell and a changed DEF line of 1.1's
# layout, and must pass a Metal2 shape added, which the mask list must show alone
metal-base-selftest: $(ECO_FINAL).gds
	$(LAYOUT_GDS_PYTHON) scripts/gds_layers.py selftest --gds $(ECO_FINAL).gds --def $(ECO_FINAL).def \
	  --reference $(METAL_BASE_REFERENCE) --work $(METAL_DIR)/base_selftest

# the pruning's net model and the wiring check must both find the open when a needed path is
# taken out of a touched net on the routed database
metal-prune-selftest: $(METAL_LAYOUT)/5_route.odb
	$(METAL_PNR) flow/wire_prune_selftest.tcl > $(METAL_LAYOUT)/logs/prune_selftest.log 2>&1 || \
	  { grep "selftest" $(METAL_LAYOUT)/logs/prune_selftest.log; tail -5 $(METAL_LAYOUT)/logs/prune_selftest.log; exit 1; }
	@grep "selftest" $(METAL_LAYOUT)/logs/prune_selftest.log

# The changed registers against the 1.2 synthesis, mapped onto the spare masters. The cause nets
# take branches only within 200 um of their flip-flops, which only cluster 3_1_0 offers, so the
# rest of the patch spreads over clusters up to 800 um apart: with strong masters held to 400 um
# no mapping fits (run 23).
METAL_SPARE_MASTERS = sg13g2_inv_2 sg13g2_buf_2 sg13g2_nand2_2 sg13g2_nor2_2 sg13g2_xor2_1 sg13g2_xnor2_1 \
                      sg13g2_a22oi_1 sg13g2_o21ai_1 sg13g2_mux2_2
METAL_STRONG_MASTERS = sg13g2_inv_2 sg13g2_buf_2 sg13g2_nand2_2 sg13g2_nor2_2 sg13g2_mux2_2
METAL_MATCH_INPUTS = $(ECO_FINAL).v $(ECO_FINAL).def $(METAL_SYNTH_NETLIST) $(CELL_LIB_SLOW) $(MACRO_LIBS_SLOW) \
                     scripts/metal_match.py scripts/eco_match.py scripts/netlist_cones.py scripts/verilog_netlist.py
METAL_MATCH_COMMAND = $(PYTHON) scripts/metal_match.py --old $(ECO_FINAL).v --new $(METAL_SYNTH_NETLIST) \
  --def $(ECO_FINAL).def --liberty $(CELL_LIB_SLOW) $(MACRO_LIBS_SLOW) --spare-masters $(METAL_SPARE_MASTERS) \
  --strong-masters $(METAL_STRONG_MASTERS) --repair-masters sg13g2_inv_2 sg13g2_buf_2 --long-net 250 --strong-net 800 --branch 200 --radius 400 --jobs 4 \
  --tcl $(METAL_LAYOUT)/patch_plan.tcl --report $(METAL_LAYOUT)/reports/patch_match.txt
METAL_PNR = LAYOUT_DIR=$(METAL_LAYOUT) METAL_START=$(abspath $(ECO_LAYOUT))/6_final.odb $(PNR_RUN)
METAL_FLOW_SCRIPTS = flow/config.tcl flow/reports.tcl flow/metal_hooks.tcl tools/metal_route.tcl

metal-match: $(METAL_LAYOUT)/patch_plan.tcl

$(METAL_LAYOUT)/match.sum: $(METAL_LAYOUT)/base.txt $(ECO_FINAL).v $(METAL_SYNTH_NETLIST) FORCE
	$(call stamp,$(METAL_MATCH_INPUTS),$(METAL_MATCH_COMMAND))

$(METAL_LAYOUT)/patch_plan.tcl: $(METAL_LAYOUT)/match.sum
	$(METAL_MATCH_COMMAND) > $(METAL_LAYOUT)/logs/match.log 2>&1 || { tail -5 $(METAL_LAYOUT)/logs/match.log; exit 1; }
	@grep -E "^registers|^cells|^drivers" $(METAL_LAYOUT)/reports/patch_match.txt

# $(1) the stage's script, $(2) its log
define metal_stage
	$(if $(PNR_RUN),,$(error PNR_RUN is not set: tools/tools.mk names the router))
	$(METAL_PNR) flow/$(1).tcl > $(METAL_LAYOUT)/logs/$(2).log 2>&1 || { tail -20 $(METAL_LAYOUT)/logs/$(2).log; exit 1; }
	@grep -E "$(1) step|$(1) stage|^patch:" $(METAL_LAYOUT)/logs/$(2).log
endef

$(METAL_LAYOUT)/patch.sum: $(METAL_LAYOUT)/patch_plan.tcl $(ECO_LAYOUT)/6_final.odb FORCE
	$(call stamp,$(ECO_LAYOUT)/6_final.odb $(ECO_FINAL).def $(METAL_LAYOUT)/patch_plan.tcl $(METAL_FLOW_SCRIPTS) \
	  flow/metal_patch.tcl scripts/net_layers.py $(LAYOUT_LIB_DIR)/*,$(PNR_VERSION))

# the patch, and the layers of each touched net's wire in 1.1: nets on Metal1 to Metal4 alone get
# their branches there
$(METAL_LAYOUT)/patch.odb $(METAL_LAYOUT)/touched_nets.tcl $(METAL_LAYOUT)/low_nets.tcl &: $(METAL_LAYOUT)/patch.sum
	$(call metal_stage,metal_patch,patch)
	$(PYTHON) scripts/net_layers.py --def $(ECO_FINAL).def --nets $(METAL_LAYOUT)/touched_nets.tcl \
	  --low Metal1 Metal2 Metal3 Metal4 Via1 Via2 Via3 --lef $(CELL_KIT)/lef/sg13g2_stdcell.lef \
	  --plan $(METAL_LAYOUT)/patch_plan.tcl --report $(METAL_LAYOUT)/reports/metal_nets.rpt \
	  --tcl $(METAL_LAYOUT)/low_nets.tcl

$(METAL_LAYOUT)/5_route.sum: $(METAL_LAYOUT)/patch.odb FORCE
	$(call stamp,$(METAL_LAYOUT)/patch.odb $(METAL_LAYOUT)/touched_nets.tcl $(METAL_LAYOUT)/low_nets.tcl \
	  $(METAL_FLOW_SCRIPTS) flow/metal_route.tcl flow/wire_prune.tcl \
	  $(LAYOUT_SDC) $(LAYOUT_SHIFT_SDC) $(LAYOUT_MACRO_VIEWS) $(LAYOUT_RC_RULES) $(LAYOUT_LIB_DIR)/*,$(PNR_VERSION))

$(METAL_LAYOUT)/5_route.odb: $(METAL_LAYOUT)/5_route.sum
	$(call metal_stage,metal_route,5_route)
	@cat $(METAL_LAYOUT)/reports/route_timing.rpt

# 1.0's finish stage on the routed database of 1.2: the fill is in place, so it adds none
$(METAL_LAYOUT)/6_final.sum: $(METAL_LAYOUT)/5_route.odb FORCE
	$(call stamp,$(METAL_LAYOUT)/5_route.odb $(LAYOUT_FINISH_SCRIPTS) $(LAYOUT_SDC) $(LAYOUT_SHIFT_SDC) \
	  $(LAYOUT_MACRO_VIEWS) $(LAYOUT_RC_RULES) $(LAYOUT_LIB_DIR)/*,$(PNR_VERSION))

$(METAL_LAYOUT)/6_final.odb: $(METAL_LAYOUT)/6_final.sum
	$(METAL_PNR) flow/finish.tcl > $(METAL_LAYOUT)/logs/6_final.log 2>&1 || { tail -20 $(METAL_LAYOUT)/logs/6_final.log; exit 1; }
	@grep -E "finish step|finish stage" $(METAL_LAYOUT)/logs/6_final.log
	@cat $(METAL_LAYOUT)/reports/final_checks.rpt $(METAL_LAYOUT)/reports/final_timing.rpt

$(METAL_LAYOUT)/6_final.def $(METAL_LAYOUT)/6_final.v $(METAL_LAYOUT)/6_final.spef: $(METAL_LAYOUT)/6_final.odb

METAL_GDS_COMMAND = $(subst $(LAYOUT_DIR)/,$(METAL_LAYOUT)/,$(LAYOUT_GDS_COMMAND))

$(METAL_LAYOUT)/6_final.gds.sum: $(METAL_LAYOUT)/6_final.odb FORCE
	$(call stamp,$(METAL_LAYOUT)/6_final.def flow/gds.py $(LAYOUT_GDS_LEFS) $(LAYOUT_GDS_CELLS) $(LAYOUT_GDS_MAP),$(METAL_GDS_COMMAND))

$(METAL_LAYOUT)/6_final.gds: $(METAL_LAYOUT)/6_final.gds.sum
	$(METAL_GDS_COMMAND) > $(METAL_LAYOUT)/logs/6_gds.log 2>&1 || { tail -20 $(METAL_LAYOUT)/logs/6_gds.log; exit 1; }
	@tail -1 $(METAL_LAYOUT)/logs/6_gds.log


# the project's checks on the final layout of 1.2, as on 1.1's, with 1.1's scan chains
METAL_CHECKS_BUILD = $(METAL_DIR)/checks
METAL_FINAL = $(METAL_LAYOUT)/6_final
METAL_CHECK_VARIABLES = BUILD=$(METAL_CHECKS_BUILD) FINAL_NETLIST=$(METAL_FINAL).v FINAL_DEF=$(METAL_FINAL).def \
  FINAL_GDS=$(METAL_FINAL).gds RTL="$(METAL_RTL)" SYNTH_STAGES=$(METAL_SYNTH_DIR)/stages \
  SCAN_CHAINS=$(ECO_LAYOUT)/reports/scan_chains.rpt SCAN_SHARES_SCRIPT=$(METAL_SRC)/scripts/check_scan_shares.py \
  NETLIST_TB=$(METAL_SRC)/tb/netlist/chirk_netlist_tb.sv
METAL_CLOCK_COMMAND = $(subst $(LAYOUT_DIR)/,$(METAL_LAYOUT)/,$(LAYOUT_CLOCK_COMMAND))

.PHONY: metal-checks metal-masks metal-spares

metal-checks: $(METAL_FINAL).gds $(METAL_STAMP)
	$(MAKE) $(METAL_CHECK_VARIABLES) audit eq-final netlist-four-state scan-shift netlist-cones check-scan-shares \
	  $(ECO_SCAN_SHARES_SELFTEST)
	$(PYTHON) scripts/check_copies.py $(METAL_FINAL).v
	$(PYTHON) scripts/check_floorplan.py $(METAL_FINAL).def
	$(PYTHON) scripts/utilization.py $(METAL_FINAL).def
	$(METAL_CLOCK_COMMAND) --out $(METAL_LAYOUT)/reports/clock_report.txt

# the masks that the change needs, from a layer-by-layer comparison of the 1.1 and 1.2 layouts, and
# the spares that are left
METAL_MASKS = $(METAL_LAYOUT)/reports/masks.rst
METAL_SPARES = $(METAL_LAYOUT)/reports/spares.rst

metal-masks: $(METAL_MASKS)

$(METAL_MASKS): $(METAL_FINAL).gds $(ECO_FINAL).gds scripts/gds_layers.py
	$(LAYOUT_GDS_PYTHON) scripts/gds_layers.py masks --old $(ECO_FINAL).gds --new $(METAL_FINAL).gds --out $@

metal-spares: $(METAL_SPARES)

$(METAL_SPARES): $(METAL_FINAL).def scripts/spare_inventory.py
	$(PYTHON) scripts/spare_inventory.py $(METAL_FINAL).def --out $@ --cells $(METAL_LAYOUT)/reports/spares.txt

# the picture of the taken spares and their nets
METAL_PICTURE = $(METAL_LAYOUT)/metal_spares.png

$(METAL_PICTURE): $(METAL_FINAL).def $(METAL_LAYOUT)/patch_plan.tcl flow/eco_picture.py
	$(LAYOUT_GDS_PYTHON) flow/eco_picture.py --def $(METAL_FINAL).def $(addprefix --lef ,$(filter %.lef,$(LAYOUT_MACRO_VIEWS))) \
	  --new "^($$(tr -s '{} ' '\n' < $(METAL_LAYOUT)/touched_nets.tcl | grep '^spare_.*_[a-z0-9]*_[12]$$' | paste -sd'|'))$$" \
	  --nets $(METAL_LAYOUT)/reports/touched_nets.txt --old-def $(ECO_FINAL).def --out $@

# hand-off views of 1.2 by 1.0's recipe
METAL_VIEWS_VARIABLES = VIEWS_LAYOUT_DIR=$(METAL_LAYOUT) VIEWS_DIR=$(METAL_DIR)/views VIEWS_WORK=$(METAL_DIR)/views_work

.PHONY: metal-views metal-signoff metal-signoff-run

metal-views: $(METAL_FINAL).gds
	$(MAKE) $(METAL_VIEWS_VARIABLES) views views-selftest

# the whole sign-off of 1.2, after 1.1's in make signoff, since one runs at a time
METAL_SIGNOFF_OUT = $(BUILD)/signoff/$(TOP)_metal

metal-signoff-run: $(METAL_SYNTH_NETLIST) $(METAL_FINAL).def $(METAL_FINAL).gds $(METAL_STAMP) \
                   $(if $(filter signoff,$(MAKECMDGOALS)),| eco-signoff-run)
	signoff run $(METAL_SIGNOFF_CONFIG) -j 12 --out $(METAL_SIGNOFF_OUT) $(SIGNOFF_RUN_ARGS)

metal-signoff: metal-signoff-run metal-eq metal-checks metal-base-selftest metal-prune-selftest metal-fault-campaign \
               metal-fault-campaign-netlist metal-fault-campaign-netlist-selftest metal-fault-clear-selftest \
               metal-fault-clear-selftest-netlist metal-views metal-masks metal-spares $(METAL_PICTURE)
	@echo "metal-signoff: the sign-off of 1.2 and the project's checks on it finished; see $(METAL_SIGNOFF_OUT)/report.json"

include eco/metal/fault.mk
