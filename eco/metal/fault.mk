# Release 1.2's fault campaigns run the 1.2 copy's campaign scripts on its RTL, fault benches and
# target list, with ALARM_CAUSE judged and the final clears: every run ends with an ALARM_CLEAR
# before the cause is written back, which must leave the alarm raised, and one after.

# The copy's scripts resolve relative paths from the copy's root, so every path is given whole.
METAL_FAULT_SCRIPTS = $(abspath $(METAL_SRC))/scripts
METAL_FAULT_NETLIST ?= $(METAL_DIR)/layout/6_final.v
METAL_FAULT_COMMAND = $(PYTHON) $(METAL_FAULT_SCRIPTS)/fault_campaign.py --build $(FAULT_BUILD) \
                      --threads $(FAULT_THREADS) $(FAULT_SOURCES)
METAL_FAULT_NETLIST_COMMAND = $(PYTHON) $(METAL_FAULT_SCRIPTS)/fault_netlist.py --netlist $(abspath $(FAULT_NETLIST)) \
                              --models $(NETLIST_SIM_MODELS) --simulator "$(call netlist_fault_sim,{files},{top},{cache})" \
                              --threads $(FAULT_NETLIST_THREADS) --build $(FAULT_NETLIST_BUILD) $(FAULT_SOURCES)

METAL_FAULT_TARGETS = metal-fault-campaign metal-fault-campaign-netlist metal-fault-campaign-netlist-selftest
METAL_CLEAR_SELFTESTS = metal-fault-clear-selftest metal-fault-clear-selftest-netlist metal-fault-clear-selftest-ignored

$(METAL_FAULT_TARGETS) metal-fault-clear-selftest-ignored: FAULT_RTL = $(abspath $(METAL_SRC))/rtl
$(METAL_FAULT_TARGETS) $(METAL_CLEAR_SELFTESTS): FAULT_TESTS = $(abspath $(METAL_SRC))/tests/fault
$(METAL_FAULT_TARGETS) $(METAL_CLEAR_SELFTESTS): FAULT_TARGET_LIST = $(METAL_FAULT_SCRIPTS)/fault_targets.py
$(METAL_FAULT_TARGETS) $(METAL_CLEAR_SELFTESTS): FAULT_ALARM_CAUSE = --alarm-cause --bare-clear
$(METAL_FAULT_TARGETS): FAULT_BUILD = $(abspath $(METAL_DIR))/fault
$(METAL_FAULT_TARGETS): FAULT_NETLIST = $(METAL_FAULT_NETLIST)
$(METAL_FAULT_TARGETS) $(METAL_CLEAR_SELFTESTS): FAULT_NETLIST_BUILD = $(abspath $(METAL_DIR))/fault_netlist

.PHONY: $(METAL_FAULT_TARGETS) $(METAL_CLEAR_SELFTESTS)

metal-fault-campaign: $(METAL_STAMP)
	$(METAL_FAULT_COMMAND)

metal-fault-campaign-netlist: $(METAL_STAMP) $(METAL_FAULT_NETLIST)
	$(FAULT_NETLIST_TOOL_CHECK)
	$(METAL_FAULT_NETLIST_COMMAND) $(FAULT_NETLIST_OPTIONS) \
	  $(if $(wildcard $(FAULT_BUILD)/results.tsv),--compare $(FAULT_BUILD)/results.tsv)

# dout_fault tied low in a copy of the netlist
metal-fault-campaign-netlist-selftest: $(METAL_STAMP) $(METAL_FAULT_NETLIST)
	$(FAULT_NETLIST_TOOL_CHECK)
	$(METAL_FAULT_NETLIST_COMMAND) --selftest --only 'u_seq\.u_control_[ab]\.busy$$' --points r5p9

# self-tests of the final clears, on a few targets
METAL_CLEAR_SELFTEST_ONLY ?= 'u_seq\.u_control_[ab]\.busy$$|u_check\.alarm(_[bc])?$$'
METAL_CLEAR_SELFTEST_NETLIST ?= $(ECO_FAULT_NETLIST)
METAL_CLEAR_IGNORED = $(abspath $(METAL_DIR))/fault_clear_ignored

metal-fault-clear-selftest: FAULT_RTL = $(abspath $(ECO_SRC))/rtl
metal-fault-clear-selftest: FAULT_BUILD = $(abspath $(METAL_DIR))/fault_clear_selftest
metal-fault-clear-selftest-netlist: FAULT_RTL = $(abspath $(ECO_SRC))/rtl
metal-fault-clear-selftest-netlist: FAULT_NETLIST = $(METAL_CLEAR_SELFTEST_NETLIST)
metal-fault-clear-selftest-ignored: FAULT_BUILD = $(METAL_CLEAR_IGNORED)/fault
metal-fault-clear-selftest-ignored: FAULT_RTL = $(METAL_CLEAR_IGNORED)/rtl

# Release 1.1 drops the alarm on a bare clear, so its RTL and final netlist must fail the first clear.
metal-fault-clear-selftest: $(METAL_STAMP) $(ECO_STAMP)
	$(METAL_FAULT_COMMAND) --clear-selftest --only $(METAL_CLEAR_SELFTEST_ONLY)

metal-fault-clear-selftest-netlist: $(METAL_STAMP) $(ECO_STAMP) $(METAL_CLEAR_SELFTEST_NETLIST)
	$(FAULT_NETLIST_TOOL_CHECK)
	$(METAL_FAULT_NETLIST_COMMAND) --clear-selftest --only 'u_seq\.u_control_[ab]\.busy$$' --points r1p2 r5p9

# A copy of the 1.2 RTL that ignores ALARM_CLEAR passes the first clear, so it must fail the second.
metal-fault-clear-selftest-ignored: $(METAL_STAMP)
	rm -rf $(FAULT_RTL)
	mkdir -p $(FAULT_RTL)
	cp $(METAL_SRC)/rtl/*.sv $(FAULT_RTL)/
	sed -i 's/^\(\s*assign alarm_release =\).*/\1 1'"'"'b0;/' $(FAULT_RTL)/chirk_check.sv
	grep -q "assign alarm_release = 1'b0;" $(FAULT_RTL)/chirk_check.sv
	$(METAL_FAULT_COMMAND) --clear-selftest --only $(METAL_CLEAR_SELFTEST_ONLY)
