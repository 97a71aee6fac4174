# fault injection into the control registers of the RTL
PYTHON ?= python3
FAULT_BUILD ?= build/fault
FAULT_THREADS ?= 4

.PHONY: fault-campaign fault-targets fault-targets-selftest

fault-campaign:
	$(PYTHON) scripts/fault_campaign.py --build $(FAULT_BUILD) --threads $(FAULT_THREADS)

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
