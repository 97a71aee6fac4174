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

# The patched design file names the patched copy's RTL and bench; the rest of it is 1.0's.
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
eco-test: eco-sim-rtl eco-synth eco-eq eco-function
