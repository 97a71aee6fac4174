# synthesis
SYNTH = gatesyn
SYNTH_SCRIPT = tools/synth.tcl
SYNTH_RUN = $(SYNTH) $(SYNTH_SCRIPT)
SYNTH_VERSION := $(shell $(SYNTH) --version 2>&1 | head -n 1)

# equivalence
EQ = eqcheck
EQ_JOB = $(PYTHON) tools/eq_job.py --reference-command "$(SYNTH) ref" --checker "$(EQ)"
EQ_THREADS = 4
EQ_WALL_S = 3600
EQ_VERSION := $(shell $(EQ) --version 2>&1 | head -n 1)

# layout
PNR = laypnr
PNR_RUN = $(PNR) -no_init -no_splash -exit
PNR_VERSION := $(shell $(PNR) -version 2>&1 | head -n 1)

# simulation
SIM = poppy
SIM_RUN = $(SIM) sim
SIM_VERSION := $(shell $(SIM) --version 2>&1 | head -n 1)

# gate-level simulation, $(1) file list and $(2) top: timing off, every register starts from X
NETLIST_SIM_THREADS = 2
netlist_sim = $(SIM_RUN) -nospecify --threads $(NETLIST_SIM_THREADS) --build-threads $(NETLIST_SIM_THREADS) --seed 1 -f $(1) --top $(2)

# gate-level runs of the netlist fault campaign, $(1) file list, $(2) top, $(3) cache folder kept
# between the runs of one build: one thread, flip-flops and memories start at 0 as in the RTL campaign
netlist_fault_sim = $(SIM_RUN) -nospecify -initreg 0 --x-initial 0 --threads 1 --build-threads 1 --seed 1 --cache $(3) -f $(1) --top $(2)
