# The current function at two speed grades, each a new implementation from synthesis on: release 1.3
# at 155 MHz and release 2.1 at 170 MHz.
#
# A grade reads a copy of its own of the frozen sources with the patches of releases 1.1 and 1.2, the
# key store binding mend and its own patches applied in that order, and builds everything in
# $(GRADE_DIR). make GRADE=155 or GRADE=170 picks the grade. Its constraints and flow settings stand
# in files that 1.0 never reads.

GRADES = 155 170
GRADE ?= 170

# per grade
GRADE_RELEASE_155 = 1.3
GRADE_RELEASE_170 = 2.1
GRADE_PERIOD_NS_155 = 6.45
GRADE_PERIOD_NS_170 = 5.88
GRADE_SDC_155 = constraints/func.sdc
GRADE_SDC_170 = constraints/func_170.sdc
GRADE_SETTINGS_155 = flow/settings_155.tcl
GRADE_SETTINGS_170 = flow/settings_170.tcl
GRADE_OWN_PATCHES_155 =
GRADE_OWN_PATCHES_170 = grade/din_take.patch

GRADE_RELEASE = $(GRADE_RELEASE_$(GRADE))
GRADE_PERIOD_NS = $(GRADE_PERIOD_NS_$(GRADE))
GRADE_SDC = $(GRADE_SDC_$(GRADE))
GRADE_SETTINGS = $(GRADE_SETTINGS_$(GRADE))
$(if $(GRADE_RELEASE),,$(error GRADE is $(GRADE), not one of $(GRADES)))

# the sources
SOURCE_COPIED = rtl tb tests scripts design.json
SOURCE_COPIED_FILES = $(shell git ls-files $(SOURCE_COPIED) 2>/dev/null || find $(SOURCE_COPIED) -type f)
ALARM_CAUSE_PATCHES = $(sort $(wildcard eco/*.patch))
ALARM_CLEAR_PATCHES = $(sort $(wildcard eco/metal/*.patch))
BINDING_PATCHES = $(sort $(wildcard binding/*.patch))
GRADE_PATCHES = $(ALARM_CAUSE_PATCHES) $(ALARM_CLEAR_PATCHES) $(BINDING_PATCHES) $(GRADE_OWN_PATCHES_$(GRADE))

GRADE_DIR = $(BUILD)/grade_$(GRADE)
GRADE_SRC = $(GRADE_DIR)/src
GRADE_STAMP = $(GRADE_SRC)/applied.txt
GRADE_RTL = $(addprefix $(GRADE_SRC)/,$(RTL))
GRADE_BENCH = $(GRADE_SRC)/tb/chirk_aes_tb.sv
GRADE_DESIGN = $(GRADE_SRC)/design.json

.PHONY: grade-src grade-synth grade-eq grade-sim-rtl grade-sim-cause grade-sim-cause-selftest grade-function

grade-src: $(GRADE_STAMP)

$(GRADE_DIR)/src.sha256: FORCE
	$(call stamp,$(SOURCE_COPIED_FILES) $(GRADE_PATCHES) grade/grade.mk,\
	  $(SOURCE_COPIED) $(GRADE_PATCHES) $(GRADE_PERIOD_NS) $(GRADE_SDC))

# The grade's design file names the copy's RTL and bench, core_clk at the grade's period and the
# grade's constraints. The fault campaign's target list is generated again from the copy.
$(GRADE_STAMP): $(GRADE_DIR)/src.sha256
	rm -rf $(GRADE_SRC)
	mkdir -p $(GRADE_SRC)
	tar -cf - $(SOURCE_COPIED_FILES) | tar -xf - -C $(GRADE_SRC)
	@for patch in $(GRADE_PATCHES); do \
	  echo "grade $(GRADE): applying $$patch"; \
	  patch -p1 -d $(GRADE_SRC) --no-backup-if-mismatch --forward --batch < $$patch || exit 1; \
	done
	$(PYTHON) -c "import json, sys; d = json.load(open(sys.argv[1])); prefix = sys.argv[2] + '/'; \
	  d['files'] = [prefix + f for f in d['files']]; d['bench']['files'] = [prefix + f for f in d['bench']['files']]; \
	  core = [c for c in d['clocks'] if c['port'] == 'core_clk']; assert len(core) == 1, 'no core_clk'; \
	  core[0]['period_ns'] = core[0]['target_ns'] = float(sys.argv[3]); d['flow']['sdc'] = [sys.argv[4]]; \
	  json.dump(d, open(sys.argv[1], 'w'), indent=2)" $(GRADE_DESIGN) $(GRADE_SRC) $(GRADE_PERIOD_NS) $(GRADE_SDC)
	cd $(GRADE_SRC) && $(PYTHON) scripts/fault_targets.py --out tests/fault/targets.sv
	printf '%s\n' $(GRADE_PATCHES) > $@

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

GRADE_SIGNOFF_CONFIG = signoff/$(TOP)_$(GRADE).toml

grade-function: $(GRADE_STAMP)
	signoff run $(GRADE_SIGNOFF_CONFIG) --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(CI_DIR)/grade_$(GRADE)_function

# the alarm cause bench, which flips copies inside the design and so is not one of the sign-off's runs
GRADE_CAUSE_DIR = $(GRADE_DIR)/sim_cause
GRADE_CAUSE_BENCH = $(GRADE_SRC)/tb/chirk_cause_tb.sv

grade-sim-cause: $(GRADE_STAMP)
	mkdir -p $(GRADE_CAUSE_DIR)
	printf '%s\n' $(GRADE_RTL) $(SIM_MODELS) $(GRADE_CAUSE_BENCH) > $(GRADE_CAUSE_DIR)/files.f
	@$(SIM_RUN) -f $(GRADE_CAUSE_DIR)/files.f +define+FUNCTIONAL --top chirk_cause_tb --seed 1 > $(GRADE_CAUSE_DIR)/cause.log 2>&1; \
	  $(call sim_verdict,$(GRADE_CAUSE_DIR)/cause.log,alarm cause bench $(GRADE))

# The alarm cause bench on wrong RTLs: release 1.1's, and the grade's copy with each patch of
# eco/metal/selftest/ applied. The target passes only when the bench ends with BENCH FAIL and a
# nonzero exit on every wrong one, with a failed check other than ID.
GRADE_CAUSE_SELFTEST_DIR = $(GRADE_DIR)/cause_selftest
CAUSE_SELFTEST_PATCHES = $(sort $(wildcard eco/metal/selftest/*.patch))

grade-sim-cause-selftest: grade-sim-cause
	$(if $(CAUSE_SELFTEST_PATCHES),,$(error no wrong RTLs under eco/metal/selftest))
	rm -rf $(GRADE_CAUSE_SELFTEST_DIR)
	@missed=0; \
	for wrong in release_1.1 $(CAUSE_SELFTEST_PATCHES); do \
	  name=$$(basename $$wrong .patch); dir=$(GRADE_CAUSE_SELFTEST_DIR)/$$name; mkdir -p $$dir; \
	  if [ $$name = release_1.1 ]; then \
	    tar -cf - $(SOURCE_COPIED_FILES) | tar -xf - -C $$dir; \
	    for patch in $(ALARM_CAUSE_PATCHES); do \
	      patch -p1 -d $$dir --no-backup-if-mismatch --forward --batch < $$patch > $$dir/patch.log 2>&1 || { echo "cause self-test: $$patch does not apply"; exit 1; }; \
	    done; \
	  else \
	    cp -r $(GRADE_SRC)/rtl $$dir/; \
	    patch -p1 -d $$dir --no-backup-if-mismatch --forward --batch < $$wrong > $$dir/patch.log 2>&1 || { echo "cause self-test: $$wrong does not apply"; exit 1; }; \
	  fi; \
	  { for file in $(RTL); do echo $$dir/$$file; done; printf '%s\n' $(SIM_MODELS) $(GRADE_CAUSE_BENCH); } > $$dir/files.f; \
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

# The bench's key load run, which holds key_ready to its cycle across slot hand-overs, must end with
# BENCH FAIL and a nonzero exit on a late key_ready on the grade's RTL without the binding mend.
GRADE_BINDING_SELFTEST_DIR = $(GRADE_DIR)/binding_selftest

.PHONY: grade-binding-selftest

grade-binding-selftest: $(GRADE_STAMP)
	rm -rf $(GRADE_BINDING_SELFTEST_DIR)
	mkdir -p $(GRADE_BINDING_SELFTEST_DIR)
	cp -r $(GRADE_SRC)/rtl $(GRADE_BINDING_SELFTEST_DIR)/
	patch -R -p1 -d $(GRADE_BINDING_SELFTEST_DIR) --no-backup-if-mismatch --batch < binding/rtl.patch
	printf '%s\n' $(addprefix $(GRADE_BINDING_SELFTEST_DIR)/,$(RTL)) $(SIM_MODELS) $(GRADE_BENCH) > $(GRADE_BINDING_SELFTEST_DIR)/files.f
	@$(SIM_RUN) -f $(GRADE_BINDING_SELFTEST_DIR)/files.f +define+FUNCTIONAL --top chirk_aes_tb --seed 1 +test=keyload \
	  +period_ns=$(GRADE_PERIOD_NS) > $(GRADE_BINDING_SELFTEST_DIR)/binding.log 2>&1; status=$$?; \
	  last=$$(grep -E "^BENCH (PASS|FAIL)$$" $(GRADE_BINDING_SELFTEST_DIR)/binding.log | tail -n 1); \
	  late=$$(grep -c "BENCH FAIL: keyload: .*key_ready low in cycle" $(GRADE_BINDING_SELFTEST_DIR)/binding.log); \
	  if [ $$status -ne 0 ] && [ "$$last" = "BENCH FAIL" ] && [ $$late -gt 0 ]; then \
	    echo "binding self-test: the run failed without the mend ($$late late key_ready, exit $$status), as it must"; \
	  else \
	    echo "binding self-test: FAIL, the run without the mend ended with exit $$status, verdict '$$last' and $$late late key_ready"; exit 1; \
	  fi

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

# What CI runs of a grade, in a make of its own beside 1.0's tests, with restricted libraries of its
# own so that no two makes rebuild each other's: the bench at the grade's period, the key load run
# without the binding mend, the alarm cause bench and its wrong RTLs, synthesis, the flow to the
# final database, the early and routed sign-off checks, and the final netlist's equivalence.
GRADE_LIB_VARIABLES = LIB_DIR=$(GRADE_DIR)/lib LAYOUT_LIB_DIR=$(GRADE_DIR)/lib
GRADE_EQ_FINAL_DIR = $(GRADE_DIR)/eq_final

.PHONY: grade-test grade-ci grade-early grade-routed grade-eq-final

grade-test:
	$(MAKE) $(GRADE_LIB_VARIABLES) grade-ci

grade-ci: grade-function grade-binding-selftest grade-sim-cause-selftest grade-synth grade-layout grade-early grade-routed grade-eq-final

grade-early: grade-place
	signoff run $(GRADE_SIGNOFF_CONFIG) --early $(GRADE_LAYOUT)/3_place.def -j $(SIGNOFF_JOBS) --out $(CI_DIR)/grade_$(GRADE)_early

grade-routed: grade-layout
	signoff run $(GRADE_SIGNOFF_CONFIG) --only placement,macros,grid,routing,antenna,slack -j $(SIGNOFF_JOBS) \
	  --out $(CI_DIR)/grade_$(GRADE)_routed

grade-eq-final: grade-layout
	$(call eq_scan_command,$(GRADE_EQ_FINAL_DIR),$(GRADE_FINAL).v,$(GRADE_RTL),$(GRADE_SYNTH_DIR)/stages)

# The whole sign-off of the grade. The grade is built in a make of its own with its own restricted
# libraries, as in CI, and its sign-off run waits for any other.
GRADE_SIGNOFF_OUT = $(BUILD)/signoff/$(TOP)_$(GRADE)

.PHONY: grade-built grade-signoff grade-signoff-run grade-checks grade-views grade-picture

# the copy is made here first, so that this make and the one below never make it both at once
grade-built: $(GRADE_STAMP)
	$(MAKE) $(GRADE_LIB_VARIABLES) grade-synth grade-layout

grade-signoff-run: grade-built $(GRADE_STAMP)
	$(SIGNOFF_ONE_AT_A_TIME) signoff run $(GRADE_SIGNOFF_CONFIG) -j 12 --out $(GRADE_SIGNOFF_OUT) $(SIGNOFF_RUN_ARGS)

grade-signoff: grade-signoff-run grade-checks grade-fault-campaign grade-fault-campaign-netlist \
               grade-fault-campaign-netlist-selftest grade-sim-cause-selftest grade-views grade-picture
	@echo "grade-signoff: the sign-off of release $(GRADE_RELEASE) and the project's checks on it finished; see $(GRADE_SIGNOFF_OUT)/report.json"

# the project's checks on the grade's final layout, by 1.0's recipes, with an alarm cause flip-flop
# behind a share in the scan share self-test
GRADE_CHECK_VARIABLES = BUILD=$(GRADE_DIR)/checks FINAL_NETLIST=$(GRADE_FINAL).v FINAL_DEF=$(GRADE_FINAL).def \
  FINAL_GDS=$(GRADE_FINAL).gds RTL="$(GRADE_RTL)" SYNTH_STAGES=$(GRADE_SYNTH_DIR)/stages \
  SCAN_SHARES_SCRIPT=$(GRADE_SRC)/scripts/check_scan_shares.py NETLIST_TB=$(GRADE_SRC)/tb/netlist/chirk_netlist_tb.sv \
  $(GRADE_LAYOUT_VARIABLES) LAYOUT_LIB_DIR=$(GRADE_DIR)/lib
GRADE_SCAN_SHARES_SELFTEST = check-scan-shares-selftest SCAN_SHARES_SELFTEST_ARGS="--behind-share 'u_check\.alarm_cause\[0\].*'"

grade-checks: grade-built $(GRADE_STAMP)
	$(MAKE) $(GRADE_CHECK_VARIABLES) final-checks $(GRADE_SCAN_SHARES_SELFTEST)

# Hand-off views of the grade, from its own database with its own constraints, by 1.0's recipe. In
# make signoff the grade's makes run one after another, since each checks the layout's stage stamps.
grade-views: grade-built $(if $(filter signoff grade-signoff,$(MAKECMDGOALS)),| grade-checks)
	$(MAKE) $(GRADE_LIB_VARIABLES) $(GRADE_LAYOUT_VARIABLES) SDC_FUNC=$(GRADE_SDC) VIEWS_LAYOUT_DIR=$(GRADE_LAYOUT) \
	  VIEWS_DIR=$(GRADE_DIR)/views VIEWS_WORK=$(GRADE_DIR)/views_work views views-selftest

grade-picture: grade-built $(if $(filter signoff grade-signoff,$(MAKECMDGOALS)),| grade-views)
	$(MAKE) $(GRADE_LAYOUT_VARIABLES) $(GRADE_LAYOUT)/route.png

# The fault campaigns run the copy's scripts on its RTL, fault benches and target list, and on the
# final netlist, with ALARM_CAUSE judged and the final clears. The copy's scripts resolve relative
# paths from the copy's root, so every path is given whole.
GRADE_FAULT_SCRIPTS = $(abspath $(GRADE_SRC))/scripts
GRADE_FAULT_COMMAND = $(PYTHON) $(GRADE_FAULT_SCRIPTS)/fault_campaign.py --build $(FAULT_BUILD) \
                      --threads $(FAULT_THREADS) $(FAULT_SOURCES)
GRADE_FAULT_NETLIST_COMMAND = $(PYTHON) $(GRADE_FAULT_SCRIPTS)/fault_netlist.py --netlist $(abspath $(FAULT_NETLIST)) \
                              --models $(NETLIST_SIM_MODELS) --simulator "$(call netlist_fault_sim,{files},{top},{cache})" \
                              --threads $(FAULT_NETLIST_THREADS) --build $(FAULT_NETLIST_BUILD) $(FAULT_SOURCES)
GRADE_FAULT_TARGETS = grade-fault-campaign grade-fault-campaign-netlist grade-fault-campaign-netlist-selftest

$(GRADE_FAULT_TARGETS): FAULT_RTL = $(abspath $(GRADE_SRC))/rtl
$(GRADE_FAULT_TARGETS): FAULT_TESTS = $(abspath $(GRADE_SRC))/tests/fault
$(GRADE_FAULT_TARGETS): FAULT_TARGET_LIST = $(GRADE_FAULT_SCRIPTS)/fault_targets.py
$(GRADE_FAULT_TARGETS): FAULT_ALARM_CAUSE = --alarm-cause --bare-clear
$(GRADE_FAULT_TARGETS): FAULT_BUILD = $(abspath $(GRADE_DIR))/fault
$(GRADE_FAULT_TARGETS): FAULT_NETLIST = $(GRADE_FINAL).v
$(GRADE_FAULT_TARGETS): FAULT_NETLIST_BUILD = $(abspath $(GRADE_DIR))/fault_netlist

.PHONY: $(GRADE_FAULT_TARGETS)

grade-fault-campaign: $(GRADE_STAMP)
	$(GRADE_FAULT_COMMAND)

grade-fault-campaign-netlist: $(GRADE_STAMP) grade-built
	$(FAULT_NETLIST_TOOL_CHECK)
	$(GRADE_FAULT_NETLIST_COMMAND) $(FAULT_NETLIST_OPTIONS) \
	  $(if $(wildcard $(FAULT_BUILD)/results.tsv),--compare $(FAULT_BUILD)/results.tsv)

# dout_fault tied low in a copy of the netlist
grade-fault-campaign-netlist-selftest: $(GRADE_STAMP) grade-built
	$(FAULT_NETLIST_TOOL_CHECK)
	$(GRADE_FAULT_NETLIST_COMMAND) --selftest --only 'u_seq\.u_control_[ab]\.busy$$' --points r5p9

# both grades from the top: CI's part and the whole sign-off of each, in makes of their own
GRADE_TESTS = $(addprefix grade-test-,$(GRADES))
GRADE_SIGNOFFS = $(addprefix grade-signoff-,$(GRADES))

.PHONY: $(GRADE_TESTS) $(GRADE_SIGNOFFS)

$(GRADE_TESTS): grade-test-%:
	$(MAKE) GRADE=$* grade-test

$(GRADE_SIGNOFFS): grade-signoff-%:
	$(MAKE) GRADE=$* grade-signoff
