TOP = chirk_aes
BUILD = build
PYTHON ?= python3
PDK_ROOT ?= /opt/pdk

include tools/tools.mk

# process kit
KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_KIT = $(KIT)/sg13g2_stdcell
SRAM_KIT = $(KIT)/sg13g2_sram
TECH_LEF = $(CELL_KIT)/lef/sg13g2_tech.lef
MACROS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
MACRO_LEFS = $(foreach macro,$(MACROS),$(SRAM_KIT)/lef/$(macro).lef)
MACRO_LIBS_SLOW = $(foreach macro,$(MACROS),$(SRAM_KIT)/lib/$(macro)_slow_1p08V_125C.lib)

# restricted cell libraries
CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
LIB_DIR = $(BUILD)/lib
CELL_LIBS = $(foreach corner,$(CORNERS),$(LIB_DIR)/sg13g2_stdcell_$(corner).lib)
CELL_LIB_SLOW = $(LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib
CELL_LIB_TYP = $(LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib
CELL_LIB_FAST = $(LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib
CELL_LEF = $(LIB_DIR)/sg13g2_stdcell.lef
WITHDRAWN = $(LIB_DIR)/withdrawn.txt

# design and constraints
RTL = rtl/chirk_pkg.sv $(filter-out rtl/chirk_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC_FUNC = constraints/func.sdc
SDC_SHIFT = constraints/shift.sdc
SIGNOFF_DIR = /opt/signoff
CLOCKS = core_clk cfg_clk trng_clk

# synthesis
SYNTH_DIR = $(BUILD)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/$(TOP).v
SYNTH_JSON = $(SYNTH_DIR)/$(TOP).json
SYNTH_STAGES = $(SYNTH_DIR)/stages
SYNTH_COUNTS = $(SYNTH_DIR)/counts.txt

# equivalence
EQ_DIR = $(BUILD)/eq
EQ_RESULT = $(EQ_DIR)/result.txt

# audit
AUDIT_DIR = $(BUILD)/audit

-include flow/layout.mk
include tests/fault/fault.mk
include grade/grade.mk

FINAL_NETLIST ?= $(BUILD)/layout/6_final.v
FINAL_DEF ?= $(BUILD)/layout/6_final.def
FINAL_GDS ?= $(BUILD)/layout/6_final.gds

.DEFAULT_GOAL := all
.DELETE_ON_ERROR:
.PHONY: all libs synth eq eq-selftest audit audit-selftest FORCE

all: libs synth eq

# A stage runs again only when the contents of its inputs or its command change. Each stage's
# stamp holds the command and a checksum of every input, and is rewritten only when that text
# changes, so make compares the output with a stamp whose date moves with the contents alone.
define stamp
$(shell mkdir -p $(@D))
$(file >$@.new,$(strip $(2)))
@sha256sum $(1) >> $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# restricted libraries
LIB_SOURCES = $(foreach corner,$(CORNERS),$(CELL_KIT)/lib/sg13g2_stdcell_$(corner).lib) $(CELL_KIT)/lef/sg13g2_stdcell.lef
LIB_COMMAND = $(PYTHON) flow/restrict_cells.py --liberty $(wordlist 1,3,$(LIB_SOURCES)) --lef $(lastword $(LIB_SOURCES)) --out $(LIB_DIR)

libs: $(WITHDRAWN)

$(LIB_DIR)/inputs.sha256: FORCE
	$(call stamp,$(LIB_SOURCES) flow/restrict_cells.py,$(LIB_COMMAND))

$(WITHDRAWN) $(CELL_LIBS) $(CELL_LEF) &: $(LIB_DIR)/inputs.sha256
	$(LIB_COMMAND)

# synthesis
SYNTH_INPUTS = $(RTL) $(SDC_FUNC) $(SIGNOFF_DIR)/sdc.tcl $(SYNTH_SCRIPT) $(CELL_LIB_SLOW) $(CELL_LEF) $(TECH_LEF) \
               $(MACRO_LIBS_SLOW) $(MACRO_LEFS)
# $(1) the output folder, $(2) the RTL files, $(3) the constraints when not 1.0's
synth_env = SYNTH_OUT=$(1) SYNTH_TOP=$(TOP) SYNTH_RTL="$(2)" SYNTH_SDC=$(or $(3),$(SDC_FUNC)) \
            SYNTH_SDC_DIR=$(SIGNOFF_DIR) SYNTH_CELL_LIB=$(CELL_LIB_SLOW) SYNTH_MACRO_LIBS="$(MACRO_LIBS_SLOW)" \
            SYNTH_TECH_LEF=$(TECH_LEF) SYNTH_CELL_LEF=$(CELL_LEF) SYNTH_MACRO_LEFS="$(MACRO_LEFS)"
SYNTH_ENV = $(call synth_env,$(SYNTH_DIR),$(RTL))

synth: $(SYNTH_NETLIST) $(SYNTH_COUNTS)

$(SYNTH_DIR)/inputs.sha256: $(CELL_LIB_SLOW) $(CELL_LEF) FORCE
	$(call stamp,$(SYNTH_INPUTS),$(SYNTH_VERSION) $(SYNTH_ENV) $(SYNTH_RUN))

$(SYNTH_NETLIST) $(SYNTH_JSON) &: $(SYNTH_DIR)/inputs.sha256
	rm -rf $(SYNTH_STAGES)
	$(SYNTH_ENV) $(SYNTH_RUN) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 20 $(SYNTH_DIR)/synth.log; exit 1; }

COUNTS_COMMAND = $(PYTHON) scripts/cell_counts.py --netlist $(SYNTH_JSON) --top $(TOP) \
                 --liberty $(CELL_LIB_SLOW) $(MACRO_LIBS_SLOW) --out $(SYNTH_COUNTS)

$(SYNTH_DIR)/counts.sha256: $(SYNTH_JSON) FORCE
	$(call stamp,$(SYNTH_JSON) scripts/cell_counts.py $(CELL_LIB_SLOW) $(MACRO_LIBS_SLOW),$(COUNTS_COMMAND))

$(SYNTH_COUNTS): $(SYNTH_DIR)/counts.sha256
	$(COUNTS_COMMAND)

# Release 1.0 must stay byte-identical to its sign-off while later grades share its flow scripts, so
# its netlist, final DEF and views are compared with the digests of run 24's clean-clone build.
RELEASE_1_0_REFERENCE = runs/r24_digests_1_0.txt
RELEASE_1_0_CHECK = $(PYTHON) scripts/check_digests.py check --reference $(RELEASE_1_0_REFERENCE)

.PHONY: check-1.0-netlist check-1.0-def check-1.0-selftest check-1.0-views reference-1.0

check-1.0-netlist: $(SYNTH_NETLIST)
	$(RELEASE_1_0_CHECK) --build $(BUILD) $(SYNTH_NETLIST)

# equivalence of the synthesized netlist with the RTL
EQ_LIBS = $(CELL_LIB_SLOW) $(MACRO_LIBS_SLOW)
# $(1) the job's folder, $(2) the netlist, $(3) and $(4) the RTL and the synthesis stages when not 1.0's
eq_job_command = $(EQ_JOB) --out $(1) --top $(TOP) $(addprefix --lib ,$(EQ_LIBS)) --rtl $(or $(3),$(RTL)) \
                 --netlist $(2) --stages $(or $(4),$(SYNTH_STAGES)) $(addprefix --clock ,$(CLOCKS)) \
                 --threads $(EQ_THREADS) --wall $(EQ_WALL_S)
EQ_JOB_COMMAND = $(call eq_job_command,$(EQ_DIR),$(SYNTH_NETLIST))

eq: $(EQ_RESULT)

$(EQ_DIR)/inputs.sha256: $(SYNTH_NETLIST) FORCE
	$(call stamp,$(RTL) $(SYNTH_NETLIST) $(EQ_LIBS) tools/eq_job.py,$(EQ_VERSION) $(SYNTH_VERSION) $(EQ_JOB_COMMAND))

$(EQ_RESULT): $(EQ_DIR)/inputs.sha256
	rm -f $@
	$(EQ_JOB_COMMAND)
	cp $(EQ_DIR)/verdict.txt $@

# The check must see a changed netlist: one AND gate of the register port's core half becomes an
# OR gate, and the self-test passes only when the check then fails, with a verdict of not
# equivalent (exit 1) or with no proof (exit 2); a refused job or a tool that could not run fails
# it. The first AND gate of the netlist, in a keystream generator, kept the search busy for over
# ten minutes.
EQ_SELFTEST_DIR = $(EQ_DIR)/selftest

eq-selftest: $(SYNTH_NETLIST)
	mkdir -p $(EQ_SELFTEST_DIR)
	$(PYTHON) scripts/swap_gate.py $(SYNTH_NETLIST) $(EQ_SELFTEST_DIR)/changed.v --master sg13g2_and2_2 \
	  --to sg13g2_or2_2 --near 'u_regs\.u_core\.'
	! cmp -s $(SYNTH_NETLIST) $(EQ_SELFTEST_DIR)/changed.v
	$(call eq_job_command,$(EQ_SELFTEST_DIR)/run,$(EQ_SELFTEST_DIR)/changed.v); status=$$?; \
	if [ $$status -eq 1 ] || [ $$status -eq 2 ]; then echo "equivalence self-test: PASS (exit $$status)"; else echo "equivalence self-test: FAIL (exit $$status)"; exit 1; fi

# cell audit of the final layout
AUDIT_COMMAND = $(PYTHON) scripts/cell_audit.py --withdrawn $(WITHDRAWN) --lef $(CELL_LEF) $(addprefix --lef ,$(MACRO_LEFS))

audit: $(WITHDRAWN) $(FINAL_NETLIST) $(FINAL_DEF) $(FINAL_GDS)
	mkdir -p $(AUDIT_DIR)
	$(AUDIT_COMMAND) --netlist $(FINAL_NETLIST) --def $(FINAL_DEF) --gds $(FINAL_GDS) --report $(AUDIT_DIR)/report.txt

audit-selftest: $(WITHDRAWN)
	$(AUDIT_COMMAND) --selftest $(AUDIT_DIR)/selftest

FORCE:

# the project's tests, run by CI
SIGNOFF_CONFIG = signoff/$(TOP).toml
SIGNOFF_JOBS = 8
CI_DIR = $(BUILD)/ci

.PHONY: test model-test signoff-function signoff-early signoff-routed audit-place

TESTS = model-test sim-rtl signoff-function synth check-1.0-netlist eq eq-selftest audit-selftest check-copies check-copies-selftest \
        place eq-place check-floorplan check-floorplan-selftest utilization audit-place signoff-early \
        final-checks check-1.0-def check-1.0-selftest check-floorplan-band-selftest netlist-cones-selftest \
        check-scan-shares-selftest scan-shift-selftest \
        netlist-four-state-selftest fault-campaign-netlist-selftest signoff-routed

# Release 1.0's tests run in order, and each grade's in a make of its own beside them, whose log is
# shown at the end. make stops at the first failure, so reaching the end means every step passed.
test:
	@mkdir -p $(CI_DIR)
	@pids=""; for test in $(GRADE_TESTS); do \
	  $(MAKE) $$test > $(CI_DIR)/$$test.log 2>&1 & pids="$$pids $$!"; \
	done; \
	$(MAKE) $(TESTS); status=$$?; \
	failed=""; set -- $(GRADE_TESTS); \
	for pid in $$pids; do wait $$pid || failed="$$failed $$1"; shift; done; \
	for test in $(GRADE_TESTS); do echo "$$test: last lines of $(CI_DIR)/$$test.log"; tail -n 30 $(CI_DIR)/$$test.log; done; \
	if [ $$status -ne 0 ] || [ -n "$$failed" ]; then \
	  echo "test: failed, 1.0's tests with exit $$status, and the grades' tests that failed:$${failed:- none}"; exit 1; \
	fi
	@echo "test: $(words $(TESTS) $(GRADE_TESTS)) passed, 0 failed"

model-test:
	$(MAKE) -C model all

signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out $(CI_DIR)/function

signoff-early: $(LAYOUT_DIR)/3_place.def
	signoff run $(SIGNOFF_CONFIG) --early $(LAYOUT_DIR)/3_place.def -j $(SIGNOFF_JOBS) --out $(CI_DIR)/early

# the routed layout: placement, macros, grid, routing, antennas and slack by the sign-off command
signoff-routed: $(FINAL_DEF)
	signoff run $(SIGNOFF_CONFIG) --only placement,macros,grid,routing,antenna,slack -j $(SIGNOFF_JOBS) --out $(CI_DIR)/routed

audit-place: $(WITHDRAWN) $(SYNTH_NETLIST) $(LAYOUT_DIR)/3_place.def
	mkdir -p $(AUDIT_DIR)
	$(AUDIT_COMMAND) --netlist $(SYNTH_NETLIST) --def $(LAYOUT_DIR)/3_place.def --report $(AUDIT_DIR)/place.txt

# the bench's runs in the four-state simulator, on the RTL with the kit's SRAM models
SIM_DIR = $(BUILD)/sim
SIM_MODELS = tb/models/sg13g2_slgcp_1.v $(SRAM_KIT)/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
             $(SRAM_KIT)/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v $(SRAM_KIT)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
bench_runs = $(shell $(PYTHON) -c "import json; print(' '.join(p.replace(' ', ',') for p in json.load(open('$(1)'))['bench']['plusargs']))")
BENCH_RUNS = $(call bench_runs,design.json)
CORE_PERIOD_NS = 6.45

# $(1) the folder, $(2) the RTL, $(3) the bench, $(4) its design file
# $(1) the run's log, $(2) its name: a run passes on exit 0 with BENCH PASS as its last verdict
sim_verdict = status=$$?; last=$$(grep -E "BENCH (PASS|FAIL)" $(1) | tail -n 1); \
  if [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ]; then echo "simulator $(2): FAIL (exit $$status), see $(1)"; exit 1; fi; \
  echo "simulator $(2): $$last"

define sim_bench
	mkdir -p $(1)
	printf '%s\n' $(2) $(SIM_MODELS) $(3) > $(1)/files.f
	@for run in $(call bench_runs,$(4)); do \
	  args=$$(echo $$run | tr ',' ' '); log=$(1)/$$(echo $$run | tr '+=,' '__-').log; \
	  $(SIM_RUN) -f $(1)/files.f +define+FUNCTIONAL --top chirk_aes_tb --seed 1 $$args +period_ns=$(CORE_PERIOD_NS) > $$log 2>&1; \
	  $(call sim_verdict,$$log,$$args); \
	done
endef

.PHONY: sim-rtl

sim-rtl:
	$(call sim_bench,$(SIM_DIR),$(RTL),tb/chirk_aes_tb.sv,design.json)

# both share sets' control copies in the synthesized and placed netlists
.PHONY: check-copies check-copies-selftest eq-place

check-copies: $(SYNTH_NETLIST) $(LAYOUT_DIR)/3_place.v
	$(PYTHON) scripts/check_copies.py $(SYNTH_NETLIST)
	$(PYTHON) scripts/check_copies.py $(LAYOUT_DIR)/3_place.v

check-copies-selftest: $(SYNTH_NETLIST)
	$(PYTHON) scripts/check_copies.py $(SYNTH_NETLIST) --selftest $(BUILD)/copies

# equivalence of a netlist with stitched scan chains, held in functional mode, with the RTL
eq_scan_command = rm -f $(1)/verdict.txt; $(call eq_job_command,$(1),$(2),$(3),$(4)) --scan-enable scan_en --scan-output scan_out
EQ_PLACE_DIR = $(BUILD)/eq_place

eq-place: $(LAYOUT_DIR)/3_place.v
	$(call eq_scan_command,$(EQ_PLACE_DIR),$(LAYOUT_DIR)/3_place.v)

# the whole sign-off: every result rebuilt from the checkout, the sign-off command, then the project's
# own checks on the final layout
SIGNOFF_OUT = $(BUILD)/signoff/$(TOP)
EQ_FINAL_DIR = $(BUILD)/eq_final

.PHONY: signoff signoff-run final-checks eq-final

signoff: signoff-run final-checks fault-campaign fault-campaign-netlist views check-1.0-views views-selftest $(GRADE_SIGNOFFS)
	@echo "signoff: the sign-off command and the project's checks finished on 1.0 and on both grades; see $(SIGNOFF_OUT)/report.json and $(foreach grade,$(GRADES),$(BUILD)/signoff/$(TOP)_$(grade)/report.json)"

# SIGNOFF_RUN_ARGS=--record writes the run's figures to runs/signoff.csv, and --release applies
# the release bars
SIGNOFF_RUN_ARGS ?=

# one sign-off run at a time, since each takes most of the machine
SIGNOFF_ONE_AT_A_TIME = mkdir -p $(BUILD)/signoff && flock $(BUILD)/signoff/run.lock

signoff-run: $(SYNTH_NETLIST) $(FINAL_DEF) $(FINAL_GDS)
	$(SIGNOFF_ONE_AT_A_TIME) signoff run $(SIGNOFF_CONFIG) -j 12 --out $(SIGNOFF_OUT) $(SIGNOFF_RUN_ARGS)

# The sign-off's DRC alone with the kit's extra rules (over an hour, mostly on one core) or with its
# density rules, each from a copy of the configuration with that one setting changed, in a folder of
# its own. Neither is part of the sign-off: the extra rules are left out of a design of this size,
# and density is judged once the chip's fill covers the block (doc/integration.rst, run 16).
DRC_VARIANT_DIR = $(BUILD)/drc_variant

# $(1) the variant, $(2) the sed expression that makes its configuration, $(3) the line that this
# must leave in it
define drc_variant
	mkdir -p $(DRC_VARIANT_DIR)/$(1)
	{ echo 'name = "$(TOP)"'; sed '$(2)' $(SIGNOFF_CONFIG); } > $(DRC_VARIANT_DIR)/$(1)/$(TOP).toml
	grep -qx '$(3)' $(DRC_VARIANT_DIR)/$(1)/$(TOP).toml || { echo "signoff-drc-$(1): no line '$(3)' in the configuration"; exit 1; }
	signoff run $(DRC_VARIANT_DIR)/$(1)/$(TOP).toml --only drc -j 4 --out $(DRC_VARIANT_DIR)/$(1)/run
endef

.PHONY: signoff-drc-extra signoff-drc-density

signoff-drc-extra: $(SYNTH_NETLIST) $(FINAL_DEF) $(FINAL_GDS)
	$(call drc_variant,extra,s/^extra_rules = false$$/extra_rules = true/,extra_rules = true)

signoff-drc-density: $(SYNTH_NETLIST) $(FINAL_DEF) $(FINAL_GDS)
	$(call drc_variant,density,s/^extra_rules = false$$/extra_rules = false\ndensity = true/,density = true)

final-checks: $(FINAL_NETLIST) $(FINAL_DEF) $(FINAL_GDS) audit eq-final clock-report netlist-four-state scan-shift \
              netlist-cones check-scan-shares
	$(PYTHON) scripts/check_copies.py $(FINAL_NETLIST)
	$(PYTHON) scripts/check_floorplan.py $(FINAL_DEF)
	$(PYTHON) scripts/utilization.py $(FINAL_DEF)

check-1.0-def: $(FINAL_DEF)
	$(RELEASE_1_0_CHECK) --build $(BUILD) $(FINAL_DEF)

# The check must fail on a copy of the DEF with its first component moved by one unit, on a netlist
# that is missing and on a reference with a line that it cannot read. The self-test follows
# check-1.0-def, so the moved component is the copy's only difference from the reference.
RELEASE_1_0_SELFTEST ?= $(BUILD)/release_1_0_selftest
RELEASE_1_0_MOVE = awk '!moved && match($$0, /\+ PLACED \( [0-9]+/) { x = substr($$0, RSTART + 11, RLENGTH - 11); \
  $$0 = substr($$0, 1, RSTART + 10) (x + 1) substr($$0, RSTART + RLENGTH); moved = 1 } { print }'

check-1.0-selftest: check-1.0-def
	rm -rf $(RELEASE_1_0_SELFTEST)
	mkdir -p $(RELEASE_1_0_SELFTEST)/layout
	$(RELEASE_1_0_MOVE) $(FINAL_DEF) > $(RELEASE_1_0_SELFTEST)/layout/6_final.def
	test "$$(diff $(FINAL_DEF) $(RELEASE_1_0_SELFTEST)/layout/6_final.def | grep -c '^>')" = 1
	{ cat $(RELEASE_1_0_REFERENCE); echo "file layout/6_final.def f9bbef82"; } > $(RELEASE_1_0_SELFTEST)/reference.txt
	@if $(RELEASE_1_0_CHECK) --build $(RELEASE_1_0_SELFTEST) $(RELEASE_1_0_SELFTEST)/layout/6_final.def \
	    > $(RELEASE_1_0_SELFTEST)/moved.log 2>&1; then \
	  echo "check-1.0-selftest: the check passed a DEF with a moved component"; exit 1; fi
	@grep "layout/6_final.def: SHA-256 differs" $(RELEASE_1_0_SELFTEST)/moved.log
	@if $(RELEASE_1_0_CHECK) --build $(RELEASE_1_0_SELFTEST) $(RELEASE_1_0_SELFTEST)/synth/$(TOP).v \
	    > $(RELEASE_1_0_SELFTEST)/missing.log 2>&1; then \
	  echo "check-1.0-selftest: the check passed a missing netlist"; exit 1; fi
	@grep "synth/$(TOP).v: missing" $(RELEASE_1_0_SELFTEST)/missing.log
	@if $(PYTHON) scripts/check_digests.py check --reference $(RELEASE_1_0_SELFTEST)/reference.txt --build $(BUILD) \
	    $(FINAL_DEF) > $(RELEASE_1_0_SELFTEST)/unread.log 2>&1; then \
	  echo "check-1.0-selftest: the check passed a reference with a short digest"; exit 1; fi
	@grep "cannot read line 'file layout/6_final.def f9bbef82'" $(RELEASE_1_0_SELFTEST)/unread.log
	@echo "check-1.0-selftest: the check failed on the moved component, the missing netlist and the unread line, as it must"

eq-final: $(FINAL_NETLIST) $(EQ_LIBS)
	$(call eq_scan_command,$(EQ_FINAL_DIR),$(FINAL_NETLIST))

# The cone of every flip-flop, clock gate enable, SRAM input and output port of the final netlist,
# mapped back to RTL register bits, must lie inside the cone of the same endpoint in the RTL.
NETLIST_CONES_DIR = $(BUILD)/netlist_cones
NETLIST_CONES_COMMAND = $(PYTHON) scripts/netlist_cones.py --netlist $(FINAL_NETLIST) --liberty $(CELL_LIB_SLOW) $(MACRO_LIBS_SLOW) \
                        --rtl $(RTL) --top $(TOP) --out $(NETLIST_CONES_DIR)

.PHONY: netlist-cones netlist-cones-selftest

netlist-cones: $(FINAL_NETLIST) $(CELL_LIB_SLOW)
	$(NETLIST_CONES_COMMAND)

# Three bad copies of the netlist: another lane's share register wired into the cone of
# u_lane[0].u_lane.r2_t_a[0], the a and b inputs of one partial product swapped, and bits 3 and 4
# of one check side swapped. The self-test passes only when the check reports each of them.
netlist-cones-selftest: $(FINAL_NETLIST) $(CELL_LIB_SLOW)
	$(NETLIST_CONES_COMMAND) --selftest

# Every scan chain of the final netlist is traced from scan_in to scan_out, and no link may join
# two flip-flops of different share classes, nor bring a flip-flop with a mixed D cone a share that
# makes two shares of one set with its cone (scripts/share_classes.py).
SCAN_SHARES_DIR = $(BUILD)/scan_shares
SCAN_SHARES_SCRIPT ?= scripts/check_scan_shares.py
SCAN_SHARES_COMMAND = $(PYTHON) $(SCAN_SHARES_SCRIPT) --netlist $(FINAL_NETLIST) \
                      --liberty $(CELL_LIB_SLOW) $(MACRO_LIBS_SLOW) --out $(SCAN_SHARES_DIR)

.PHONY: check-scan-shares check-scan-shares-selftest

check-scan-shares: $(FINAL_NETLIST) $(FINAL_DEF) $(CELL_LIB_SLOW)
	$(SCAN_SHARES_COMMAND) --def $(FINAL_DEF)

# Two copies of the netlist: in one a flip-flop of share a0 and one of another share trade places
# in their chains, in the other a flip-flop of group a1/p01 and one of share a1. The self-test
# passes only when the check fails on exactly the links that each swap makes to join two shares.
check-scan-shares-selftest: $(FINAL_NETLIST) $(CELL_LIB_SLOW)
	$(SCAN_SHARES_COMMAND) --selftest $(SCAN_SHARES_SELFTEST_ARGS)

# a pattern shifted through every scan chain of the final netlist, in shift mode, one clock at a time
SCAN_SHIFT_DIR = $(BUILD)/scan_shift
SCAN_CHAINS ?= $(LAYOUT_DIR)/reports/scan_chains.rpt
SCAN_SHIFT_WALL_S = 1200
SCAN_SHIFT_COMMAND = $(PYTHON) scripts/scan_shift.py --netlist $(FINAL_NETLIST) --chains $(SCAN_CHAINS) --sdc $(SDC_SHIFT) \
                     --models $(NETLIST_SIM_MODELS) --simulator "$(call netlist_sim,{files},{top})" \
                     --timeout $(SCAN_SHIFT_WALL_S) --out $(SCAN_SHIFT_DIR)

.PHONY: scan-shift scan-shift-selftest

scan-shift: $(FINAL_NETLIST)
	$(SCAN_SHIFT_COMMAND)

# Two bad inputs: a copy of the netlist with the scan data pins of two flops swapped in mid-chain, and
# a copy of the report with one chain a flop longer and another a flop shorter. The self-test passes
# only when the simulation runs to its end and flags both chains of each.
scan-shift-selftest: $(FINAL_NETLIST)
	$(SCAN_SHIFT_COMMAND) --selftest

# the final netlist in four states from X, with the kit's cell and SRAM models: every control output
# known after each reset, and one block through it
NETLIST_SIM_DIR = $(BUILD)/netlist_sim
NETLIST_SIM_MODELS = $(CELL_KIT)/verilog/sg13g2_udp.v $(CELL_KIT)/verilog/sg13g2_stdcell.v \
                     $(SRAM_KIT)/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v $(SRAM_KIT)/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
                     $(SRAM_KIT)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
NETLIST_SIM_WALL_S = 1200
NETLIST_TB ?= tb/netlist/chirk_netlist_tb.sv
netlist_sim_command = mkdir -p $(1); \
  printf '%s\n' +define+FUNCTIONAL $(NETLIST_SIM_MODELS) $(2) $(NETLIST_TB) > $(1)/files.f; \
  timeout $(NETLIST_SIM_WALL_S) $(call netlist_sim,$(1)/files.f,chirk_netlist_tb) > $(1)/sim.log 2>&1; \
  status=$$?; last=$$(grep -E '^NETLIST (PASS|FAIL)$$' $(1)/sim.log | tail -n 1)

.PHONY: netlist-four-state netlist-four-state-selftest

netlist-four-state: $(FINAL_NETLIST)
	@$(call netlist_sim_command,$(NETLIST_SIM_DIR),$(FINAL_NETLIST)); \
	if [ $$status -ne 0 ] || [ "$$last" != "NETLIST PASS" ]; then \
	  grep -m 20 -E 'NETLIST FAIL|ERROR|Error|error' $(NETLIST_SIM_DIR)/sim.log; \
	  echo "netlist four-state: FAIL (exit $$status), see $(NETLIST_SIM_DIR)/sim.log"; exit 1; \
	fi; \
	grep -E '^(CHECK|NOTE|SUMMARY)' $(NETLIST_SIM_DIR)/sim.log; echo "netlist four-state: PASS"

# A copy of the netlist has the reset pin of the alarm register tied high. The register keeps its own
# value until ALARM_CLEAR, so it holds X, and the self-test passes only when the check fails on alarm
# in a run that still reaches its end.
netlist-four-state-selftest: $(FINAL_NETLIST)
	mkdir -p $(NETLIST_SIM_DIR)/selftest
	$(PYTHON) scripts/tie_reset.py --netlist $(FINAL_NETLIST) --port alarm --out $(NETLIST_SIM_DIR)/selftest/tied.v
	@$(call netlist_sim_command,$(NETLIST_SIM_DIR)/selftest,$(NETLIST_SIM_DIR)/selftest/tied.v); \
	if [ $$status -ne 0 ] && [ "$$last" = "NETLIST FAIL" ] && grep -q 'unknown control output:.* alarm' $(NETLIST_SIM_DIR)/selftest/sim.log; then \
	  echo "netlist four-state self-test: PASS (the check failed on alarm, exit $$status)"; \
	else \
	  echo "netlist four-state self-test: FAIL (exit $$status, last line '$$last')"; exit 1; \
	fi

# hand-off views of the final layout, each corner's timing model in a router session of its own
VIEWS_DIR = $(BUILD)/views
VIEWS_WORK = $(BUILD)/views_work
VIEWS_LAYOUT_DIR ?= $(LAYOUT_DIR)
VIEWS_LIB_DIR ?= $(LAYOUT_LIB_DIR)
VIEWS_THREADS = 3
VIEWS_MODES = func shift
VIEWS_TIMED_CORNERS = slow_1p08V_125C fast_1p32V_m40C
# The port-budget procedures pick the reference register nearest the mean clock arrival at each
# corner, so each mode has a hand-off SDC for each timed corner. With one SDC a mode, resolved at
# the slow corner, the fast corner's setup differed by 11.9 ps on the run 13 layout.
VIEWS_SDC_TOLERANCE = 0.001
VIEWS_LIBERTY_TOLERANCE = 0.02
VIEWS_LIBERTY = $(foreach corner,$(CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).lib)
VIEWS_SPEF = $(foreach corner,$(CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).spef)
VIEWS_SDC = $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_TIMED_CORNERS),$(VIEWS_DIR)/$(TOP)_$(mode)_$(corner).sdc))
VIEWS_REPORTS = $(VIEWS_DIR)/sdc_check.txt $(VIEWS_DIR)/liberty_check.txt $(VIEWS_DIR)/cell_audit.txt
VIEWS = $(VIEWS_DIR)/$(TOP).lef $(VIEWS_LIBERTY) $(VIEWS_SPEF) $(VIEWS_DIR)/$(TOP).gds $(VIEWS_DIR)/$(TOP).v $(VIEWS_SDC) \
        $(VIEWS_REPORTS) $(VIEWS_DIR)/manifest.txt
VIEWS_INPUTS = $(addprefix $(VIEWS_LAYOUT_DIR)/6_final.,odb def v gds) $(SDC_FUNC) $(SDC_SHIFT) $(SIGNOFF_DIR)/sdc.tcl \
               flow/config.tcl flow/views.tcl flow/views_sdc.tcl scripts/check_views.py scripts/check_sdc_views.py \
               scripts/check_liberty_views.py scripts/cell_audit.py $(WITHDRAWN) $(wildcard $(VIEWS_LIB_DIR)/*) \
               $(LAYOUT_MACRO_VIEWS) $(LAYOUT_RC_RULES)
VIEWS_ENV = LAYOUT_DIR=$(VIEWS_LAYOUT_DIR) LAYOUT_LIB_DIR=$(VIEWS_LIB_DIR) LAYOUT_SDC=$(SDC_FUNC) LAYOUT_SHIFT_SDC=$(SDC_SHIFT) \
            VIEWS_DIR=$(VIEWS_DIR) VIEWS_WORK=$(VIEWS_WORK)
VIEWS_CHECK = $(PYTHON) scripts/check_views.py --top $(TOP) --netlist $(VIEWS_DIR)/$(TOP).v --def $(VIEWS_LAYOUT_DIR)/6_final.def
VIEWS_ESTIMATES = $(foreach corner,$(filter-out typ_%,$(CORNERS)),--estimate $(TOP)_$(corner).spef \
                  --estimate $(TOP)_$(corner).lib)
VIEWS_CHECK_ALL = $(VIEWS_CHECK) --lef $(VIEWS_DIR)/$(TOP).lef $(addprefix --liberty ,$(VIEWS_LIBERTY)) \
                  $(addprefix --spef ,$(VIEWS_SPEF)) --gds $(VIEWS_DIR)/$(TOP).gds $(addprefix --sdc ,$(VIEWS_SDC)) \
                  $(addprefix --report ,$(VIEWS_REPORTS)) $(VIEWS_ESTIMATES)
VIEWS_SESSION = $(VIEWS_ENV) VIEWS_THREADS=1 $(PNR_RUN) flow/views_sdc.tcl
VIEWS_TIMING = $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_TIMED_CORNERS),$(foreach role,project handoff,\
               $(VIEWS_WORK)/timing_$(mode)_$(corner)_$(role).txt)))
VIEWS_SDC_CHECK = $(PYTHON) scripts/check_sdc_views.py --tolerance $(VIEWS_SDC_TOLERANCE) \
  $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_TIMED_CORNERS),\
    --pair $(VIEWS_WORK)/timing_$(mode)_$(corner)_project.txt $(VIEWS_WORK)/timing_$(mode)_$(corner)_handoff.txt) \
    --written $(addprefix $(VIEWS_WORK)/written_$(mode)_$(firstword $(VIEWS_TIMED_CORNERS))_,project.sdc handoff.sdc))
VIEWS_LIBERTY_CHECK = $(PYTHON) scripts/check_liberty_views.py --top $(TOP) --tolerance $(VIEWS_LIBERTY_TOLERANCE) \
  $(foreach corner,$(CORNERS),--model $(VIEWS_DIR)/$(TOP)_$(corner).lib --samples $(VIEWS_WORK)/ports_$(corner).txt)

.PHONY: views views-selftest

views: $(VIEWS)

$(VIEWS_WORK)/inputs.sha256: $(VIEWS_LAYOUT_DIR)/6_final.odb $(VIEWS_LAYOUT_DIR)/6_final.gds FORCE
	$(call stamp,$(VIEWS_INPUTS),$(PNR_VERSION) $(VIEWS_ENV) $(CORNERS) $(VIEWS_MODES) $(VIEWS_TIMED_CORNERS) \
	  $(VIEWS_SDC_TOLERANCE) $(VIEWS_LIBERTY_TOLERANCE))

# The first corner's session also writes the abstract. Each mode's SDC is resolved at each timed
# corner and then timed against the project's there, three sessions at a time on one thread each.
$(VIEWS) &: $(VIEWS_WORK)/inputs.sha256
	$(if $(PNR_RUN),,$(error PNR_RUN is not set: tools/tools.mk names the router))
	rm -f $(VIEWS) $(VIEWS_TIMING)
	mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)/logs
	@for corner in $(CORNERS); do \
	  abstract=$$([ $$corner = $(firstword $(CORNERS)) ] && echo 1 || echo 0); \
	  $(VIEWS_ENV) VIEWS_THREADS=$(VIEWS_THREADS) VIEWS_CORNER=$$corner VIEWS_LEF=$$abstract $(PNR_RUN) flow/views.tcl \
	    > $(VIEWS_WORK)/logs/$$corner.log 2>&1 || { tail -20 $(VIEWS_WORK)/logs/$$corner.log; exit 1; }; \
	  grep "views stage" $(VIEWS_WORK)/logs/$$corner.log; \
	done
	@for mode in $(VIEWS_MODES); do for corner in $(VIEWS_TIMED_CORNERS); do \
	  echo "VIEWS_MODE=$$mode VIEWS_CORNER=$$corner VIEWS_ROLE=resolve"; \
	done; done | xargs -P $(VIEWS_THREADS) -I JOB sh -c 'env JOB $(VIEWS_SESSION) > $(VIEWS_WORK)/logs/$$(echo JOB | tr " =" "_-").log 2>&1 \
	  || { echo "views: JOB failed, see $(VIEWS_WORK)/logs"; exit 255; }'
	@for mode in $(VIEWS_MODES); do for corner in $(VIEWS_TIMED_CORNERS); do \
	  echo "VIEWS_MODE=$$mode VIEWS_CORNER=$$corner VIEWS_ROLE=project"; \
	  echo "VIEWS_MODE=$$mode VIEWS_CORNER=$$corner VIEWS_ROLE=handoff VIEWS_SDC=$(abspath $(VIEWS_DIR))/$(TOP)_$${mode}_$$corner.sdc"; \
	done; done | xargs -P $(VIEWS_THREADS) -I JOB sh -c 'env JOB $(VIEWS_SESSION) > $(VIEWS_WORK)/logs/$$(echo JOB | cut -d" " -f1-3 | tr " =" "_-").log 2>&1 \
	  || { echo "views: JOB failed, see $(VIEWS_WORK)/logs"; exit 255; }'
	@cat $(VIEWS_WORK)/logs/VIEWS_MODE-*.log | grep "views timing"
	cp $(VIEWS_LAYOUT_DIR)/6_final.gds $(VIEWS_DIR)/$(TOP).gds
	cp $(VIEWS_LAYOUT_DIR)/6_final.v $(VIEWS_DIR)/$(TOP).v
	$(VIEWS_SDC_CHECK) --report $(VIEWS_DIR)/sdc_check.txt
	$(VIEWS_LIBERTY_CHECK) --report $(VIEWS_DIR)/liberty_check.txt
	$(AUDIT_COMMAND) --netlist $(VIEWS_DIR)/$(TOP).v --def $(VIEWS_LAYOUT_DIR)/6_final.def --gds $(VIEWS_DIR)/$(TOP).gds \
	  --report $(VIEWS_DIR)/cell_audit.txt
	$(VIEWS_CHECK_ALL) --manifest $(VIEWS_DIR)/manifest.txt

# The check must fail on a LEF without the din_valid pin, on a slow Liberty without din_valid's
# arcs, on an empty typical SPEF and on an SDC that sources a file. The timing comparisons must
# fail on a func SDC with a wider setup uncertainty and on a slow model with a slower din_valid.
VIEWS_SELFTEST = $(VIEWS_WORK)/selftest
VIEWS_DROP_ARCS = awk '/^ *pin\(/ { inside = index($$0, "\"din_valid\"") > 0 } \
  inside && /^ *timing\(\) *\{/ { skip = 1; depth = 0 } \
  skip { depth += gsub(/\{/, "{") - gsub(/\}/, "}"); if (depth <= 0) skip = 0; next } { print }'
VIEWS_SLOW_SETUP = awk '/^ *pin\(/ { inside = index($$0, "\"din_valid\"") > 0 } \
  inside && /timing_type : setup_rising/ { setup = 1 } \
  setup && /values\(/ { sub(/values\("[-0-9.]+/, "values(\"9.9"); setup = 0 } { print }'

views-selftest: $(VIEWS)
	rm -rf $(VIEWS_SELFTEST)
	mkdir -p $(VIEWS_SELFTEST)/work
	sed '/^  PIN din_valid$$/,/^  END din_valid$$/d' $(VIEWS_DIR)/$(TOP).lef > $(VIEWS_SELFTEST)/$(TOP).lef
	$(VIEWS_DROP_ARCS) $(firstword $(VIEWS_LIBERTY)) > $(VIEWS_SELFTEST)/$(TOP).lib
	: > $(VIEWS_SELFTEST)/$(TOP).spef
	{ echo "source $(SIGNOFF_DIR)/sdc.tcl"; cat $(VIEWS_DIR)/$(TOP)_func_$(firstword $(VIEWS_TIMED_CORNERS)).sdc; } > $(VIEWS_SELFTEST)/$(TOP)_sourcing.sdc
	sed 's/^set_clock_uncertainty -setup 0.2 /set_clock_uncertainty -setup 0.3 /' $(VIEWS_DIR)/$(TOP)_func_$(firstword $(VIEWS_TIMED_CORNERS)).sdc \
	  > $(VIEWS_SELFTEST)/$(TOP)_func.sdc
	! cmp -s $(VIEWS_SELFTEST)/$(TOP).lef $(VIEWS_DIR)/$(TOP).lef
	! cmp -s $(VIEWS_SELFTEST)/$(TOP).lib $(firstword $(VIEWS_LIBERTY))
	! cmp -s $(VIEWS_SELFTEST)/$(TOP)_func.sdc $(VIEWS_DIR)/$(TOP)_func_$(firstword $(VIEWS_TIMED_CORNERS)).sdc
	@if $(VIEWS_CHECK) --lef $(VIEWS_SELFTEST)/$(TOP).lef > $(VIEWS_SELFTEST)/lef.log 2>&1; then \
	  echo "views-selftest: the check passed a LEF without din_valid"; exit 1; fi
	@grep "no pin din_valid" $(VIEWS_SELFTEST)/lef.log
	@if $(VIEWS_CHECK) --liberty $(VIEWS_SELFTEST)/$(TOP).lib > $(VIEWS_SELFTEST)/lib.log 2>&1; then \
	  echo "views-selftest: the check passed a Liberty without din_valid's arcs"; exit 1; fi
	@grep "input din_valid has no setup arc" $(VIEWS_SELFTEST)/lib.log
	@if $(VIEWS_CHECK) --spef $(VIEWS_SELFTEST)/$(TOP).spef > $(VIEWS_SELFTEST)/spef.log 2>&1; then \
	  echo "views-selftest: the check passed an empty SPEF"; exit 1; fi
	@grep "spef: empty" $(VIEWS_SELFTEST)/spef.log
	@if $(VIEWS_CHECK) --sdc $(VIEWS_SELFTEST)/$(TOP)_sourcing.sdc > $(VIEWS_SELFTEST)/sdc.log 2>&1; then \
	  echo "views-selftest: the check passed an SDC that sources a file"; exit 1; fi
	@grep "not a plain SDC command: source" $(VIEWS_SELFTEST)/sdc.log
	$(VIEWS_ENV) VIEWS_WORK=$(VIEWS_SELFTEST)/work VIEWS_THREADS=$(VIEWS_THREADS) VIEWS_MODE=func \
	  VIEWS_CORNER=$(firstword $(VIEWS_TIMED_CORNERS)) VIEWS_ROLE=handoff VIEWS_SDC=$(abspath $(VIEWS_SELFTEST))/$(TOP)_func.sdc \
	  $(PNR_RUN) flow/views_sdc.tcl > $(VIEWS_SELFTEST)/timing.log 2>&1
	@if $(PYTHON) scripts/check_sdc_views.py --tolerance $(VIEWS_SDC_TOLERANCE) --report $(VIEWS_SELFTEST)/sdc_check.txt \
	  --pair $(VIEWS_WORK)/timing_func_$(firstword $(VIEWS_TIMED_CORNERS))_project.txt \
	    $(VIEWS_SELFTEST)/work/timing_func_$(firstword $(VIEWS_TIMED_CORNERS))_handoff.txt \
	  --written $(VIEWS_WORK)/written_func_$(firstword $(VIEWS_TIMED_CORNERS))_project.sdc \
	    $(VIEWS_SELFTEST)/work/written_func_$(firstword $(VIEWS_TIMED_CORNERS))_handoff.sdc > $(VIEWS_SELFTEST)/sdc_timing.log 2>&1; then \
	  echo "views-selftest: the SDC comparison passed a wider setup uncertainty"; exit 1; fi
	@grep "func $(firstword $(VIEWS_TIMED_CORNERS)) setup: " $(VIEWS_SELFTEST)/sdc_timing.log
	@grep "the timer holds other constraints" $(VIEWS_SELFTEST)/sdc_timing.log
	$(VIEWS_SLOW_SETUP) $(firstword $(VIEWS_LIBERTY)) > $(VIEWS_SELFTEST)/$(TOP)_slow_setup.lib
	! cmp -s $(VIEWS_SELFTEST)/$(TOP)_slow_setup.lib $(firstword $(VIEWS_LIBERTY))
	@if $(PYTHON) scripts/check_liberty_views.py --top $(TOP) --tolerance $(VIEWS_LIBERTY_TOLERANCE) \
	  --model $(VIEWS_SELFTEST)/$(TOP)_slow_setup.lib --samples $(VIEWS_WORK)/ports_$(firstword $(CORNERS)).txt \
	  --report $(VIEWS_SELFTEST)/liberty_check.txt > $(VIEWS_SELFTEST)/liberty.log 2>&1; then \
	  echo "views-selftest: the Liberty comparison passed a slower din_valid setup"; exit 1; fi
	@grep "din_valid rise setup: model" $(VIEWS_SELFTEST)/liberty.log
	@echo "views-selftest: the checks failed on each bad view, as they must"

# The GDS writer puts the date in the file, so the GDS is compared by the digest of each layer of its
# flattened top cell, which two clean-clone builds of 1.0 share. The manifest is left out: its GDS
# line holds the dated file's SHA-256, and its other lines repeat those of the views compared here.
RELEASE_1_0_VIEWS = $(filter-out $(VIEWS_DIR)/manifest.txt,$(VIEWS))

check-1.0-views: $(VIEWS)
	$(LAYOUT_GDS_PYTHON) scripts/check_digests.py --jobs 4 check --reference $(RELEASE_1_0_REFERENCE) --build $(BUILD) \
	  --whole $(VIEWS_DIR) $(RELEASE_1_0_VIEWS)

# make reference-1.0 REFERENCE_1_0_BUILD=<a 1.0 build folder> REFERENCE_1_0_RUN=<the run that made it>
reference-1.0:
	$(if $(and $(REFERENCE_1_0_BUILD),$(REFERENCE_1_0_RUN)),,$(error set REFERENCE_1_0_BUILD and REFERENCE_1_0_RUN))
	$(LAYOUT_GDS_PYTHON) scripts/check_digests.py --jobs 4 write --build $(REFERENCE_1_0_BUILD) --out $(RELEASE_1_0_REFERENCE) \
	  --header "generated by make reference-1.0 from the build folder of $(REFERENCE_1_0_RUN), do not edit" \
	  $(patsubst $(BUILD)/%,$(REFERENCE_1_0_BUILD)/%,$(SYNTH_NETLIST) $(FINAL_DEF) $(RELEASE_1_0_VIEWS))
