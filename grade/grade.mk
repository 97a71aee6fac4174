# Release 2.0: release 1.2's function at 170 MHz, a new implementation from synthesis on.
#
# The grade reads a copy of its own of release 1.2's sources, with the patches under grade/ applied
# after 1.1's and 1.2's, and builds everything in $(GRADE_DIR). Its constraints and flow settings
# stand in files of their own, which 1.0 never reads.

GRADE_DIR = $(BUILD)/grade
GRADE_SRC = $(GRADE_DIR)/src
GRADE_PATCHES = $(sort $(wildcard grade/*.patch))
GRADE_STAMP = $(GRADE_SRC)/applied.txt
GRADE_RTL = $(addprefix $(GRADE_SRC)/,$(RTL))
GRADE_BENCH = $(GRADE_SRC)/tb/chirk_aes_tb.sv
GRADE_DESIGN = $(GRADE_SRC)/design.json
GRADE_SDC = constraints/func_170.sdc
GRADE_SETTINGS = flow/settings_170.tcl
GRADE_PERIOD_NS = 5.88

.PHONY: grade-src grade-synth grade-eq grade-sim-rtl grade-function

grade-src: $(GRADE_STAMP)

$(GRADE_DIR)/src.sha256: FORCE
	$(call stamp,$(ECO_COPIED_FILES) $(ECO_PATCHES) $(METAL_PATCHES) $(GRADE_PATCHES) eco/eco.mk eco/metal.mk grade/grade.mk,\
	  $(ECO_COPIED) $(ECO_PATCHES) $(METAL_PATCHES) $(GRADE_PATCHES) $(GRADE_PERIOD_NS) $(GRADE_SDC))

# The grade's design file names the copy's RTL and bench, core_clk at the grade's period and the
# grade's constraints; the rest of it is 1.2's.
$(GRADE_STAMP): $(GRADE_DIR)/src.sha256
	rm -rf $(GRADE_SRC)
	mkdir -p $(GRADE_SRC)
	tar -cf - $(ECO_COPIED_FILES) | tar -xf - -C $(GRADE_SRC)
	@for patch in $(ECO_PATCHES) $(METAL_PATCHES) $(GRADE_PATCHES); do \
	  echo "grade: applying $$patch"; \
	  patch -p1 -d $(GRADE_SRC) --no-backup-if-mismatch --forward --batch < $$patch || exit 1; \
	done
	$(PYTHON) -c "import json, sys; d = json.load(open(sys.argv[1])); prefix = sys.argv[2] + '/'; \
	  d['files'] = [prefix + f for f in d['files']]; d['bench']['files'] = [prefix + f for f in d['bench']['files']]; \
	  core = [c for c in d['clocks'] if c['port'] == 'core_clk']; assert len(core) == 1, 'no core_clk'; \
	  core[0]['period_ns'] = core[0]['target_ns'] = float(sys.argv[3]); d['flow']['sdc'] = [sys.argv[4]]; \
	  json.dump(d, open(sys.argv[1], 'w'), indent=2)" $(GRADE_DESIGN) $(GRADE_SRC) $(GRADE_PERIOD_NS) $(GRADE_SDC)
	cd $(GRADE_SRC) && $(PYTHON) scripts/fault_targets.py --out tests/fault/targets.sv
	printf '%s\n' $(ECO_PATCHES) $(METAL_PATCHES) $(GRADE_PATCHES) > $@

# synthesis at the grade's period, with 1.0's script and restricted lists
GRADE_SYNTH_DIR = $(GRADE_DIR)/synth
GRADE_SYNTH_NETLIST = $(GRADE_SYNTH_DIR)/$(TOP).v
GRADE_SYNTH_JSON = $(GRADE_SYNTH_DIR)/$(TOP).json
GRADE_SYNTH_ENV = $(call synth_env,$(GRADE_SYNTH_DIR),$(GRADE_RTL),$(GRADE_SDC))

grade-synth: $(GRADE_SYNTH_NETLIST) $(GRADE_SYNTH_DIR)/counts.txt

$(GRADE_SYNTH_DIR)/inputs.sha256: $(GRADE_STAMP) $(CELL_LIB_SLOW) $(CELL_LEF) FORCE
	$(call stamp,$(GRADE_RTL) $(GRADE_SDC) $(filter-out $(RTL) $(SDC_FUNC),$(SYNTH_INPUTS)),$(SYNTH_VERSION) $(GRADE_SYNTH_ENV) $(SYNTH_RUN))

$(GRADE_SYNTH_NETLIST) $(GRADE_SYNTH_JSON) &: $(GRADE_SYNTH_DIR)/inputs.sha256
	rm -rf $(GRADE_SYNTH_DIR)/stages
	$(GRADE_SYNTH_ENV) $(SYNTH_RUN) > $(GRADE_SYNTH_DIR)/synth.log 2>&1 || { tail -n 20 $(GRADE_SYNTH_DIR)/synth.log; exit 1; }

$(GRADE_SYNTH_DIR)/counts.txt: $(GRADE_SYNTH_JSON) scripts/cell_counts.py
	$(PYTHON) scripts/cell_counts.py --netlist $(GRADE_SYNTH_JSON) --top $(TOP) --liberty $(CELL_LIB_SLOW) $(MACRO_LIBS_SLOW) --out $@

grade-eq: $(GRADE_SYNTH_NETLIST)
	rm -f $(GRADE_DIR)/eq/verdict.txt
	$(call eq_job_command,$(GRADE_DIR)/eq,$(GRADE_SYNTH_NETLIST),$(GRADE_RTL),$(GRADE_SYNTH_DIR)/stages)

# the locked bench's runs on the grade's RTL at its period, and the sign-off's own bench runs
grade-sim-rtl: $(GRADE_STAMP)
	$(call sim_bench,$(GRADE_DIR)/sim,$(GRADE_RTL),$(GRADE_BENCH),$(GRADE_DESIGN))

grade-sim-rtl: CORE_PERIOD_NS = $(GRADE_PERIOD_NS)

GRADE_SIGNOFF_CONFIG = signoff/$(TOP)_170.toml

grade-function: $(GRADE_STAMP)
	signoff run $(GRADE_SIGNOFF_CONFIG) --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(CI_DIR)/grade_function

# the layout, by 1.0's stage rules and scripts with the grade's netlist, constraints and settings
GRADE_LAYOUT = $(GRADE_DIR)/layout
GRADE_FINAL = $(GRADE_LAYOUT)/6_final
GRADE_LAYOUT_VARIABLES = LAYOUT_DIR=$(GRADE_LAYOUT) LAYOUT_NETLIST=$(GRADE_SYNTH_NETLIST) LAYOUT_SDC=$(GRADE_SDC) \
  LAYOUT_SETTINGS=$(GRADE_SETTINGS)

.PHONY: grade-floorplan grade-place grade-cts grade-route grade-layout

grade-floorplan: $(GRADE_SYNTH_NETLIST) $(WITHDRAWN)
	$(MAKE) $(GRADE_LAYOUT_VARIABLES) $(GRADE_LAYOUT)/2_floorplan.odb

grade-place: $(GRADE_SYNTH_NETLIST) $(WITHDRAWN)
	$(MAKE) $(GRADE_LAYOUT_VARIABLES) $(GRADE_LAYOUT)/3_place.odb

grade-cts: $(GRADE_SYNTH_NETLIST) $(WITHDRAWN)
	$(MAKE) $(GRADE_LAYOUT_VARIABLES) $(GRADE_LAYOUT)/4_cts.odb

grade-route: $(GRADE_SYNTH_NETLIST) $(WITHDRAWN)
	$(MAKE) $(GRADE_LAYOUT_VARIABLES) $(GRADE_LAYOUT)/5_route.odb

grade-layout: $(GRADE_SYNTH_NETLIST) $(WITHDRAWN)
	$(MAKE) $(GRADE_LAYOUT_VARIABLES) $(GRADE_FINAL).gds

# what CI runs of the grade, in a make of its own beside 1.0's tests, with restricted libraries of
# its own so that neither make rebuilds the other's: the bench at 5.88 ns, synthesis, the flow to
# the final database, the early and routed sign-off checks, and the final netlist's equivalence
GRADE_LIB_VARIABLES = LIB_DIR=$(GRADE_DIR)/lib LAYOUT_LIB_DIR=$(GRADE_DIR)/lib
GRADE_EQ_FINAL_DIR = $(GRADE_DIR)/eq_final

.PHONY: grade-test grade-ci grade-early grade-routed grade-eq-final

grade-test:
	$(MAKE) $(GRADE_LIB_VARIABLES) grade-ci

grade-ci: grade-function grade-synth grade-layout grade-early grade-routed grade-eq-final

grade-early: grade-place
	signoff run $(GRADE_SIGNOFF_CONFIG) --early $(GRADE_LAYOUT)/3_place.def -j $(SIGNOFF_JOBS) --out $(CI_DIR)/grade_early

grade-routed: grade-layout
	signoff run $(GRADE_SIGNOFF_CONFIG) --only placement,macros,grid,routing,antenna,slack -j $(SIGNOFF_JOBS) \
	  --out $(CI_DIR)/grade_routed

grade-eq-final: grade-layout
	$(call eq_scan_command,$(GRADE_EQ_FINAL_DIR),$(GRADE_FINAL).v,$(GRADE_RTL),$(GRADE_SYNTH_DIR)/stages)

# the whole sign-off of the grade, after 1.2's in make signoff, since one runs at a time; the grade
# is built in a make of its own with its own restricted libraries, as in CI
GRADE_SIGNOFF_OUT = $(BUILD)/signoff/$(TOP)_170

.PHONY: grade-built grade-signoff grade-signoff-run grade-checks grade-views grade-picture

grade-built:
	$(MAKE) $(GRADE_LIB_VARIABLES) grade-synth grade-layout

grade-signoff-run: grade-built $(GRADE_STAMP) $(if $(filter signoff,$(MAKECMDGOALS)),| metal-signoff-run)
	signoff run $(GRADE_SIGNOFF_CONFIG) -j 12 --out $(GRADE_SIGNOFF_OUT) $(SIGNOFF_RUN_ARGS)

grade-signoff: grade-signoff-run grade-checks grade-fault-campaign grade-fault-campaign-netlist \
               grade-fault-campaign-netlist-selftest grade-views grade-picture
	@echo "grade-signoff: the sign-off of the grade and the project's checks on it finished; see $(GRADE_SIGNOFF_OUT)/report.json"

# the project's checks on the grade's final layout, by 1.0's recipes, with the alarm cause flip-flop
# in the scan share self-test as for 1.1 and 1.2
GRADE_CHECK_VARIABLES = BUILD=$(GRADE_DIR)/checks FINAL_NETLIST=$(GRADE_FINAL).v FINAL_DEF=$(GRADE_FINAL).def \
  FINAL_GDS=$(GRADE_FINAL).gds RTL="$(GRADE_RTL)" SYNTH_STAGES=$(GRADE_SYNTH_DIR)/stages \
  SCAN_SHARES_SCRIPT=$(GRADE_SRC)/scripts/check_scan_shares.py NETLIST_TB=$(GRADE_SRC)/tb/netlist/chirk_netlist_tb.sv \
  $(GRADE_LAYOUT_VARIABLES) LAYOUT_LIB_DIR=$(GRADE_DIR)/lib

grade-checks: grade-built $(GRADE_STAMP)
	$(MAKE) $(GRADE_CHECK_VARIABLES) final-checks $(ECO_SCAN_SHARES_SELFTEST)

# Hand-off views of the grade, from its own database with its own constraints, by 1.0's recipe.
# In make signoff the grade's makes run one after another, since each checks the layout's stage
# stamps.
grade-views: grade-built $(if $(filter signoff grade-signoff,$(MAKECMDGOALS)),| grade-checks)
	$(MAKE) $(GRADE_LIB_VARIABLES) $(GRADE_LAYOUT_VARIABLES) SDC_FUNC=$(GRADE_SDC) VIEWS_LAYOUT_DIR=$(GRADE_LAYOUT) \
	  VIEWS_DIR=$(GRADE_DIR)/views VIEWS_WORK=$(GRADE_DIR)/views_work views views-selftest

grade-picture: grade-built $(if $(filter signoff grade-signoff,$(MAKECMDGOALS)),| grade-views)
	$(MAKE) $(GRADE_LAYOUT_VARIABLES) $(GRADE_LAYOUT)/route.png

# The grade's fault campaigns are 1.2's, run with the copy's scripts on its RTL, fault benches and
# target list, and on its final netlist.
GRADE_FAULT_TARGETS = grade-fault-campaign grade-fault-campaign-netlist grade-fault-campaign-netlist-selftest

$(GRADE_FAULT_TARGETS): METAL_FAULT_SCRIPTS = $(abspath $(GRADE_SRC))/scripts
$(GRADE_FAULT_TARGETS): FAULT_RTL = $(abspath $(GRADE_SRC))/rtl
$(GRADE_FAULT_TARGETS): FAULT_TESTS = $(abspath $(GRADE_SRC))/tests/fault
$(GRADE_FAULT_TARGETS): FAULT_TARGET_LIST = $(abspath $(GRADE_SRC))/scripts/fault_targets.py
$(GRADE_FAULT_TARGETS): FAULT_ALARM_CAUSE = --alarm-cause --bare-clear
$(GRADE_FAULT_TARGETS): FAULT_BUILD = $(abspath $(GRADE_DIR))/fault
$(GRADE_FAULT_TARGETS): FAULT_NETLIST = $(GRADE_FINAL).v
$(GRADE_FAULT_TARGETS): FAULT_NETLIST_BUILD = $(abspath $(GRADE_DIR))/fault_netlist

.PHONY: $(GRADE_FAULT_TARGETS)

grade-fault-campaign: $(GRADE_STAMP)
	$(METAL_FAULT_COMMAND)

grade-fault-campaign-netlist: $(GRADE_STAMP) grade-built
	$(FAULT_NETLIST_TOOL_CHECK)
	$(METAL_FAULT_NETLIST_COMMAND) $(FAULT_NETLIST_OPTIONS) \
	  $(if $(wildcard $(FAULT_BUILD)/results.tsv),--compare $(FAULT_BUILD)/results.tsv)

# dout_fault tied low in a copy of the netlist
grade-fault-campaign-netlist-selftest: $(GRADE_STAMP) grade-built
	$(FAULT_NETLIST_TOOL_CHECK)
	$(METAL_FAULT_NETLIST_COMMAND) --selftest --only 'u_seq\.u_control_[ab]\.busy$$' --points r5p9

# The grade's first record (run 25): release 1.2's final layout timed at the grade's period on the
# sign-off's own extraction of it, with the flow platform's cell views, which the sign-off reads,
# and every failing endpoint sorted by path class.
GRADE_FIRST_DIR = $(GRADE_DIR)/first_timing
GRADE_FIRST_PARASITICS = $(METAL_SIGNOFF_OUT)/parasitics
GRADE_FIRST_LIB_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lib

.PHONY: grade-first-timing path-classes-selftest

grade-first-timing: $(METAL_FINAL).odb
	$(if $(wildcard $(GRADE_FIRST_PARASITICS)/slow_1p08V_125C.spef),,$(error no sign-off extraction of 1.2 in $(GRADE_FIRST_PARASITICS)))
	mkdir -p $(GRADE_FIRST_DIR)
	PERIOD_DB=$(METAL_FINAL).odb PERIOD_SPEF_SLOW=$(GRADE_FIRST_PARASITICS)/slow_1p08V_125C.spef \
	  PERIOD_SPEF_FAST=$(GRADE_FIRST_PARASITICS)/fast_1p32V_m40C.spef PERIOD_SDC=$(GRADE_SDC) PERIOD_OUT=$(GRADE_FIRST_DIR) \
	  LAYOUT_SETTINGS= LAYOUT_LIB_DIR=$(GRADE_FIRST_LIB_DIR) $(PNR_RUN) flow/period_timing.tcl > $(GRADE_FIRST_DIR)/period_timing.log 2>&1 \
	  || { tail -20 $(GRADE_FIRST_DIR)/period_timing.log; exit 1; }
	$(PYTHON) scripts/path_classes.py $(GRADE_FIRST_DIR)/failing_endpoints.tsv --out $(GRADE_FIRST_DIR)/classes.tsv

path-classes-selftest:
	$(PYTHON) scripts/path_classes.py --selftest
