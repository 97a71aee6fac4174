# Release 1.1: the alarm cause register as a functional ECO on release 1.0's layout.
#
# The frozen sources stay as they are. The patches under eco/ are applied, in the order of their
# names, to a copy of the RTL, the bench, the fault tests, the scripts and the design file under
# $(ECO_SRC), and everything of release 1.1 is built from that copy.

ECO_DIR = $(BUILD)/eco
ECO_SRC = $(ECO_DIR)/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_COPIED = rtl tb tests scripts design.json
ECO_COPIED_FILES = $(shell git ls-files $(ECO_COPIED) 2>/dev/null || find $(ECO_COPIED) -type f)
ECO_STAMP = $(ECO_SRC)/applied.txt
ECO_RTL = $(addprefix $(ECO_SRC)/,$(RTL))
ECO_BENCH = $(ECO_SRC)/tb/chirk_aes_tb.sv
ECO_DESIGN = $(ECO_SRC)/design.json

.PHONY: eco-src eco-synth eco-eq eco-sim-rtl eco-function eco-test

eco-src: $(ECO_STAMP)

$(ECO_DIR)/src.sha256: FORCE
	$(call stamp,$(ECO_COPIED_FILES) $(ECO_PATCHES) eco/eco.mk,$(ECO_COPIED) $(ECO_PATCHES))

# The patched design file names the patched copy's RTL and bench; the rest of it is 1.0's. The
# fault campaign's target list is generated again from the patched RTL and target script.
$(ECO_STAMP): $(ECO_DIR)/src.sha256
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	tar -cf - $(ECO_COPIED_FILES) | tar -xf - -C $(ECO_SRC)
	@for patch in $(ECO_PATCHES); do \
	  echo "eco: applying $$patch"; \
	  patch -p1 -d $(ECO_SRC) --no-backup-if-mismatch --forward --batch < $$patch || exit 1; \
	done
	$(PYTHON) -c "import json, sys; d = json.load(open(sys.argv[1])); prefix = sys.argv[2] + '/'; \
	  d['files'] = [prefix + f for f in d['files']]; d['bench']['files'] = [prefix + f for f in d['bench']['files']]; \
	  json.dump(d, open(sys.argv[1], 'w'), indent=2)" $(ECO_DESIGN) $(ECO_SRC)
	cd $(ECO_SRC) && $(PYTHON) scripts/fault_targets.py --out tests/fault/targets.sv
	printf '%s\n' $(ECO_PATCHES) > $@

# synthesis of the patched RTL, with the same script, constraints and restricted lists as 1.0
ECO_SYNTH_DIR = $(ECO_DIR)/synth
ECO_SYNTH_NETLIST = $(ECO_SYNTH_DIR)/$(TOP).v
ECO_SYNTH_JSON = $(ECO_SYNTH_DIR)/$(TOP).json
ECO_SYNTH_ENV = $(call synth_env,$(ECO_SYNTH_DIR),$(ECO_RTL))

eco-synth: $(ECO_SYNTH_NETLIST) $(ECO_SYNTH_DIR)/counts.txt

$(ECO_SYNTH_DIR)/inputs.sha256: $(ECO_STAMP) $(CELL_LIB_SLOW) $(CELL_LEF) FORCE
	$(call stamp,$(ECO_RTL) $(filter-out $(RTL),$(SYNTH_INPUTS)),$(SYNTH_VERSION) $(ECO_SYNTH_ENV) $(SYNTH_RUN))

$(ECO_SYNTH_NETLIST) $(ECO_SYNTH_JSON) &: $(ECO_SYNTH_DIR)/inputs.sha256
	rm -rf $(ECO_SYNTH_DIR)/stages
	$(ECO_SYNTH_ENV) $(SYNTH_RUN) > $(ECO_SYNTH_DIR)/synth.log 2>&1 || { tail -n 20 $(ECO_SYNTH_DIR)/synth.log; exit 1; }

$(ECO_SYNTH_DIR)/counts.txt: $(ECO_SYNTH_JSON) scripts/cell_counts.py
	$(PYTHON) scripts/cell_counts.py --netlist $(ECO_SYNTH_JSON) --top $(TOP) --liberty $(CELL_LIB_SLOW) $(MACRO_LIBS_SLOW) --out $@

# equivalence of the patched synthesis with the patched RTL
ECO_EQ_DIR = $(ECO_DIR)/eq

eco-eq: $(ECO_SYNTH_NETLIST)
	rm -f $(ECO_EQ_DIR)/verdict.txt
	$(call eq_job_command,$(ECO_EQ_DIR),$(ECO_SYNTH_NETLIST),$(ECO_RTL),$(ECO_SYNTH_DIR)/stages)

# the patched bench's runs in the four-state simulator, and in the sign-off's own simulator with
# the mutant and coverage checks
eco-sim-rtl: $(ECO_STAMP)
	$(call sim_bench,$(ECO_DIR)/sim,$(ECO_RTL),$(ECO_BENCH),$(ECO_DESIGN))

ECO_SIGNOFF_CONFIG = signoff/$(TOP)_eco.toml

eco-function: $(ECO_STAMP)
	signoff run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(CI_DIR)/eco_function

# what CI runs of release 1.1: the patched bench and the patched synthesis (the ECO's layout, its
# sign-off and the checks on it run in make signoff)
eco-test: eco-sim-rtl eco-sim-cause eco-synth eco-function

# the layout ECO on release 1.0's final database, each stage saving its database
ECO_LAYOUT = $(ECO_DIR)/layout
ECO_SCAN_TWINS = sg13g2_dfrbpq_2=sg13g2_sdfrbpq_2 sg13g2_dfrbp_2=sg13g2_sdfrbp_2
ECO_MATCH_INPUTS = $(LAYOUT_DIR)/6_final.v $(ECO_SYNTH_NETLIST) $(CELL_LIB_SLOW) $(MACRO_LIBS_SLOW) \
                   $(LAYOUT_DIR)/reports/scan_chains.rpt scripts/eco_match.py scripts/netlist_cones.py scripts/verilog_netlist.py
ECO_MATCH_COMMAND = $(PYTHON) scripts/eco_match.py --old $(LAYOUT_DIR)/6_final.v --new $(ECO_SYNTH_NETLIST) \
  --liberty $(CELL_LIB_SLOW) $(MACRO_LIBS_SLOW) --reference u_check.alarm $(addprefix --scan-twin ,$(ECO_SCAN_TWINS)) \
  --vote u_check.alarm=u_check.alarm_b,u_check.alarm_c --voter-gates sg13g2_nand2_2 sg13g2_o21ai_1 \
  --inverter sg13g2_inv_2 --scan-buffer sg13g2_buf_2 --or-gate sg13g2_or2_2 --and-gates sg13g2_and2_2 sg13g2_and3_2 sg13g2_and4_2 \
  --chains $(LAYOUT_DIR)/reports/scan_chains.rpt --chain-max 600 --tcl $(ECO_LAYOUT)/patch_plan.tcl \
  --report $(ECO_LAYOUT)/reports/patch_match.txt --chains-out $(ECO_LAYOUT)/reports/scan_chains.rpt
ECO_FLOW_SCRIPTS = flow/config.tcl flow/eco_config.tcl
ECO_PNR = LAYOUT_DIR=$(ECO_LAYOUT) ECO_START=$(abspath $(LAYOUT_DIR))/6_final.odb $(PNR_RUN)
ECO_GDS_COMMAND = $(subst $(LAYOUT_DIR)/,$(ECO_LAYOUT)/,$(LAYOUT_GDS_COMMAND))

.PHONY: eco eco-match

eco: $(ECO_LAYOUT)/6_final.gds

eco-match: $(ECO_LAYOUT)/patch_plan.tcl

# $(1) the stage's script, $(2) its log
define eco_stage
	$(if $(PNR_RUN),,$(error PNR_RUN is not set: tools/tools.mk names the router))
	$(ECO_PNR) flow/$(1).tcl > $(ECO_LAYOUT)/logs/$(2).log 2>&1 || { tail -20 $(ECO_LAYOUT)/logs/$(2).log; exit 1; }
	@grep -E "$(1) step|$(1) stage|^patch:|^spares:" $(ECO_LAYOUT)/logs/$(2).log
endef

$(ECO_LAYOUT)/match.sum: $(LAYOUT_DIR)/6_final.v $(ECO_SYNTH_NETLIST) FORCE
	@mkdir -p $(@D)/logs $(@D)/reports
	$(call stamp,$(ECO_MATCH_INPUTS),$(ECO_MATCH_COMMAND))

$(ECO_LAYOUT)/patch_plan.tcl: $(ECO_LAYOUT)/match.sum
	$(ECO_MATCH_COMMAND) > $(ECO_LAYOUT)/logs/match.log 2>&1 || { tail -5 $(ECO_LAYOUT)/logs/match.log; exit 1; }
	@grep -E "^cells|^pins|^scan" $(ECO_LAYOUT)/reports/patch_match.txt

$(ECO_LAYOUT)/patch.sum: $(ECO_LAYOUT)/patch_plan.tcl $(LAYOUT_DIR)/6_final.odb FORCE
	$(call stamp,$(LAYOUT_DIR)/6_final.odb $(ECO_LAYOUT)/patch_plan.tcl $(ECO_FLOW_SCRIPTS) flow/eco_patch.tcl \
	  flow/eco_spares.tcl $(LAYOUT_SDC) $(LAYOUT_SHIFT_SDC) $(LAYOUT_MACRO_VIEWS) $(LAYOUT_LIB_DIR)/*,$(PNR_VERSION))

$(ECO_LAYOUT)/patch.odb: $(ECO_LAYOUT)/patch.sum
	$(call eco_stage,eco_patch,patch)
	@cat $(ECO_LAYOUT)/reports/eco_patch.rpt

$(ECO_LAYOUT)/5_route.sum: $(ECO_LAYOUT)/patch.odb FORCE
	$(call stamp,$(ECO_LAYOUT)/patch.odb $(ECO_FLOW_SCRIPTS) flow/eco_route.tcl $(LAYOUT_SDC) $(LAYOUT_SHIFT_SDC) \
	  $(LAYOUT_MACRO_VIEWS) $(LAYOUT_RC_RULES) $(LAYOUT_LIB_DIR)/*,$(PNR_VERSION))

$(ECO_LAYOUT)/5_route.odb: $(ECO_LAYOUT)/5_route.sum
	$(call eco_stage,eco_route,5_route)
	@cat $(ECO_LAYOUT)/reports/route_timing.rpt

# the routed database of 1.1 takes the place of 1.0's, and 1.0's finish stage runs on it unchanged
$(ECO_LAYOUT)/6_final.sum: $(ECO_LAYOUT)/5_route.odb FORCE
	$(call stamp,$(ECO_LAYOUT)/5_route.odb $(LAYOUT_FINISH_SCRIPTS) $(LAYOUT_SDC) $(LAYOUT_SHIFT_SDC) \
	  $(LAYOUT_MACRO_VIEWS) $(LAYOUT_RC_RULES) $(LAYOUT_LIB_DIR)/*,$(PNR_VERSION))

$(ECO_LAYOUT)/6_final.odb: $(ECO_LAYOUT)/6_final.sum
	$(ECO_PNR) flow/finish.tcl > $(ECO_LAYOUT)/logs/6_final.log 2>&1 || { tail -20 $(ECO_LAYOUT)/logs/6_final.log; exit 1; }
	@grep -E "finish step|finish stage" $(ECO_LAYOUT)/logs/6_final.log
	@cat $(ECO_LAYOUT)/reports/final_checks.rpt $(ECO_LAYOUT)/reports/final_timing.rpt

$(ECO_LAYOUT)/6_final.def $(ECO_LAYOUT)/6_final.v $(ECO_LAYOUT)/6_final.spef: $(ECO_LAYOUT)/6_final.odb

$(ECO_LAYOUT)/6_final.gds.sum: $(ECO_LAYOUT)/6_final.odb FORCE
	$(call stamp,$(ECO_LAYOUT)/6_final.def flow/gds.py $(LAYOUT_GDS_LEFS) $(LAYOUT_GDS_CELLS) $(LAYOUT_GDS_MAP),$(ECO_GDS_COMMAND))

$(ECO_LAYOUT)/6_final.gds: $(ECO_LAYOUT)/6_final.gds.sum
	$(ECO_GDS_COMMAND) > $(ECO_LAYOUT)/logs/6_gds.log 2>&1 || { tail -20 $(ECO_LAYOUT)/logs/6_gds.log; exit 1; }
	@tail -1 $(ECO_LAYOUT)/logs/6_gds.log

# the project's checks on the ECO's final layout, each on the patched copy where it reads RTL or
# the share-class table, in folders of their own
ECO_CHECKS_BUILD = $(ECO_DIR)/checks
ECO_FINAL = $(ECO_LAYOUT)/6_final
ECO_CHECK_VARIABLES = BUILD=$(ECO_CHECKS_BUILD) FINAL_NETLIST=$(ECO_FINAL).v FINAL_DEF=$(ECO_FINAL).def \
  FINAL_GDS=$(ECO_FINAL).gds RTL="$(ECO_RTL)" SYNTH_STAGES=$(ECO_SYNTH_DIR)/stages \
  SCAN_CHAINS=$(ECO_LAYOUT)/reports/scan_chains.rpt SCAN_SHARES_SCRIPT=$(ECO_SRC)/scripts/check_scan_shares.py \
  NETLIST_TB=$(ECO_SRC)/tb/netlist/chirk_netlist_tb.sv
ECO_CLOCK_COMMAND = $(subst $(LAYOUT_DIR)/,$(ECO_LAYOUT)/,$(LAYOUT_CLOCK_COMMAND))

.PHONY: eco-checks eco-scan-shares-selftest

# The scan share self-test also trades a cause flip-flop with one of share a0, and must fail on
# both links that this makes to join two shares (E-1). It runs in the same make as the checks,
# since two makes that share the checks' folder race on its copy of the restricted libraries.
ECO_SCAN_SHARES_SELFTEST = check-scan-shares-selftest SCAN_SHARES_SELFTEST_ARGS="--behind-share 'u_check\.alarm_cause\[0\].*'"

eco-checks: $(ECO_FINAL).gds $(ECO_STAMP)
	$(MAKE) $(ECO_CHECK_VARIABLES) audit eq-final netlist-four-state scan-shift netlist-cones check-scan-shares \
	  $(ECO_SCAN_SHARES_SELFTEST)
	$(PYTHON) scripts/check_copies.py $(ECO_FINAL).v
	$(PYTHON) scripts/check_floorplan.py $(ECO_FINAL).def
	$(PYTHON) scripts/utilization.py $(ECO_FINAL).def
	$(ECO_CLOCK_COMMAND) --out $(ECO_LAYOUT)/reports/clock_report.txt

eco-scan-shares-selftest: $(ECO_FINAL).gds $(ECO_STAMP)
	$(MAKE) $(ECO_CHECK_VARIABLES) $(ECO_SCAN_SHARES_SELFTEST)

# the picture of the spares and the patch's cells
ECO_PICTURE = $(ECO_LAYOUT)/eco_cells.png

$(ECO_PICTURE): $(ECO_FINAL).def flow/eco_picture.py
	$(LAYOUT_GDS_PYTHON) flow/eco_picture.py --def $(ECO_FINAL).def $(addprefix --lef ,$(filter %.lef,$(LAYOUT_MACRO_VIEWS))) \
	  --new 'eco_' --new 'u_check\.alarm_(b|c|cause)' --out $@

# hand-off views of 1.1, made from the ECO's final database by 1.0's recipe
ECO_VIEWS_VARIABLES = VIEWS_LAYOUT_DIR=$(ECO_LAYOUT) VIEWS_DIR=$(ECO_DIR)/views VIEWS_WORK=$(ECO_DIR)/views_work

.PHONY: eco-views eco-signoff eco-signoff-run

eco-views: $(ECO_FINAL).gds
	$(MAKE) $(ECO_VIEWS_VARIABLES) views views-selftest

# the whole sign-off of 1.1, after 1.0's in make signoff, since one runs at a time
ECO_SIGNOFF_OUT = $(BUILD)/signoff/$(TOP)_eco

eco-signoff-run: $(ECO_SYNTH_NETLIST) $(ECO_FINAL).def $(ECO_FINAL).gds $(ECO_STAMP) \
                 $(if $(filter signoff,$(MAKECMDGOALS)),| signoff-run)
	signoff run $(ECO_SIGNOFF_CONFIG) -j 12 --out $(ECO_SIGNOFF_OUT) $(SIGNOFF_RUN_ARGS)

eco-signoff: eco-signoff-run eco-eq eco-checks eco-fault-campaign eco-fault-campaign-netlist \
             eco-fault-campaign-netlist-selftest eco-views $(ECO_PICTURE)
	@echo "eco-signoff: the sign-off of 1.1 and the project's checks on it finished; see $(ECO_SIGNOFF_OUT)/report.json"

# the alarm cause bench, which flips copies inside the design and so is not one of the sign-off's runs
ECO_CAUSE_DIR = $(ECO_DIR)/sim_cause

.PHONY: eco-sim-cause

eco-sim-cause: $(ECO_STAMP)
	mkdir -p $(ECO_CAUSE_DIR)
	printf '%s\n' $(ECO_RTL) $(SIM_MODELS) $(ECO_SRC)/tb/chirk_cause_tb.sv > $(ECO_CAUSE_DIR)/files.f
	@$(SIM_RUN) -f $(ECO_CAUSE_DIR)/files.f +define+FUNCTIONAL --top chirk_cause_tb --seed 1 > $(ECO_CAUSE_DIR)/cause.log 2>&1; \
	  $(call sim_verdict,$(ECO_CAUSE_DIR)/cause.log,alarm cause bench)

include eco/fault.mk
include eco/metal.mk
