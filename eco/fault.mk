# Release 1.1's fault campaigns run the checkout's campaign scripts on the patched copy's RTL, fault
# benches and target list, with ALARM_CAUSE judged. Included at the end of eco/eco.mk.

ECO_FAULT_TARGETS = eco-fault-campaign eco-fault-campaign-netlist eco-fault-campaign-netlist-selftest
ECO_FAULT_NETLIST ?= $(ECO_FINAL).v

$(ECO_FAULT_TARGETS): FAULT_RTL = $(ECO_SRC)/rtl
$(ECO_FAULT_TARGETS): FAULT_TESTS = $(ECO_SRC)/tests/fault
$(ECO_FAULT_TARGETS): FAULT_TARGET_LIST = $(ECO_SRC)/scripts/fault_targets.py
$(ECO_FAULT_TARGETS): FAULT_ALARM_CAUSE = --alarm-cause
$(ECO_FAULT_TARGETS): FAULT_BUILD = $(ECO_DIR)/fault
$(ECO_FAULT_TARGETS): FAULT_NETLIST = $(ECO_FAULT_NETLIST)
$(ECO_FAULT_TARGETS): FAULT_NETLIST_BUILD = $(ECO_DIR)/fault_netlist

.PHONY: $(ECO_FAULT_TARGETS)

eco-fault-campaign: $(ECO_STAMP)
	$(FAULT_COMMAND)

eco-fault-campaign-netlist: $(ECO_STAMP) $(ECO_FAULT_NETLIST)
	$(FAULT_NETLIST_TOOL_CHECK)
	$(FAULT_NETLIST_RUN)

eco-fault-campaign-netlist-selftest: $(ECO_STAMP) $(ECO_FAULT_NETLIST)
	$(FAULT_NETLIST_TOOL_CHECK)
	$(FAULT_NETLIST_SELFTEST)
