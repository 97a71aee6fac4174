# fault injection into the control registers of the RTL
PYTHON ?= python3
FAULT_BUILD ?= build/fault
FAULT_THREADS ?= 4

# The grades point these at their copies (grade/grade.mk). --alarm-cause makes both campaigns
# fail unless ID reads version 2, where every alarm must leave ALARM_CAUSE set.
FAULT_RTL ?= rtl
FAULT_TESTS ?= tests/fault
FAULT_TARGET_LIST ?= scripts/fault_targets.py
FAULT_ALARM_CAUSE ?=
FAULT_SOURCES = --rtl $(FAULT_RTL) --tests $(FAULT_TESTS) --target-list $(FAULT_TARGET_LIST) $(FAULT_ALARM_CAUSE)
FAULT_COMMAND = $(PYTHON) scripts/fault_campaign.py --build $(FAULT_BUILD) --threads $(FAULT_THREADS) $(FAULT_SOURCES)

.PHONY: fault-campaign fault-targets fault-targets-selftest

fault-campaign:
	$(FAULT_COMMAND)

fault-targets:
	$(PYTHON) scripts/fault_targets.py --out tests/fault/targets.sv

# the list must notice a renamed control register
FAULT_CHANGED = $(FAULT_BUILD)/rtl_changed

fault-targets-selftest:
	rm -rf $(FAULT_CHANGED)
	mkdir -p $(FAULT_CHANGED)
	cp rtl/*.sv $(FAULT_CHANGED)/
	sed -i 's/\bwindow_delay\b/window_hold/g' $(FAULT_CHANGED)/chirk_seq_control.sv
	! $(PYTHON) scripts/fault_targets.py --rtl $(FAULT_CHANGED)

# the same faults in the final netlist: every flip-flop and clock gate of both control copies
FAULT_NETLIST ?= build/layout/6_final.v
FAULT_NETLIST_BUILD ?= build/fault_netlist
FAULT_NETLIST_THREADS ?= 2
FAULT_NETLIST_OPTIONS ?=
FAULT_NETLIST_COMMAND = $(PYTHON) scripts/fault_netlist.py --netlist $(FAULT_NETLIST) --models $(NETLIST_SIM_MODELS) \
                        --simulator "$(call netlist_fault_sim,{files},{top},{cache})" --threads $(FAULT_NETLIST_THREADS) \
                        $(FAULT_SOURCES)
FAULT_NETLIST_TOOL_CHECK = @test -n '$(value netlist_fault_sim)' || \
                           { echo "netlist fault campaign: FAIL, tools/tools.mk defines no netlist_fault_sim"; exit 1; }

# the RTL campaign's results, where present, are set beside each run's class
FAULT_NETLIST_RUN = $(FAULT_NETLIST_COMMAND) --build $(FAULT_NETLIST_BUILD) $(FAULT_NETLIST_OPTIONS) \
                    $(if $(wildcard $(FAULT_BUILD)/results.tsv),--compare $(FAULT_BUILD)/results.tsv)

# A copy of the netlist has dout_fault tied low. Both copies' busy bits, flipped in round 5, are
# detected in the netlist, so the self-test passes only when the campaign judges such runs FAIL.
FAULT_NETLIST_SELFTEST = $(FAULT_NETLIST_COMMAND) --build $(FAULT_NETLIST_BUILD) --selftest \
                         --only 'u_seq\.u_control_[ab]\.busy$$' --points r5p9

.PHONY: fault-campaign-netlist fault-campaign-netlist-selftest

fault-campaign-netlist: $(FAULT_NETLIST)
	$(FAULT_NETLIST_TOOL_CHECK)
	$(FAULT_NETLIST_RUN)

fault-campaign-netlist-selftest: $(FAULT_NETLIST)
	$(FAULT_NETLIST_TOOL_CHECK)
	$(FAULT_NETLIST_SELFTEST)
