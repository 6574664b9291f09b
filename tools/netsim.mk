# netlist simulations on the simulator, four-state, with the kit's cell models and no timing
POPPY ?= poppy
NETSIM_BANK_NETLIST ?= build/flow/bank/final.v
NETSIM_TOP_NETLIST ?= build/flow/top/final.v
NETSIM_DIR ?= $(CURDIR)/build/netsim
# the benches come from the checkout, or from the patched copy for the ECO'd top
NETSIM_TB_ROOT ?= $(CURDIR)
NETSIM_BENCH = $(NETSIM_TB_ROOT)/tb/netlist
NETSIM_THREADS ?= 4
NETSIM_TIMEOUT ?= 600
NETSIM_MACROS ?= 50

# dff.v defines three flops of the sequential file a second time
NETSIM_CELLS = $(filter-out %/dff.v,$(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/*.v)))
NETSIM_MACRO_MODELS = $(sort $(wildcard $(CURDIR)/rtl/macros/*.v))
NETSIM_SOURCES = $(wildcard $(NETSIM_BENCH)/*.sv $(NETSIM_BENCH)/*.svh scripts/netsim_*.py) $(NETSIM_TB_ROOT)/tb/nfc_tb.sv $(NETSIM_MACRO_MODELS) \
  tools/netsim.mk
NETSIM_GOOD := $(NETSIM_DIR)/netlist
NETSIM_FAULTS := $(NETSIM_DIR)/faults

# one simulation: $(1) log, $(2) top modules, $(3) netlist files, $(4) bench files and arguments
# The exit code and the seconds taken go beside the log, and the verdict is left to netsim_judge.py.
define netsim_run
	mkdir -p $(dir $(1))
	cd $(dir $(1)) && start=$$(date +%s); \
	timeout $(NETSIM_TIMEOUT) $(POPPY) sim $(foreach top,$(2),--top $(top)) -nospecify --threads $(NETSIM_THREADS) --build-threads $(NETSIM_THREADS) \
	  +incdir+$(NETSIM_BENCH) $(4) $(3) $(NETSIM_CELLS) $(NETSIM_MACRO_MODELS) > $(1) 2>&1; \
	echo $$? $$(( $$(date +%s) - start )) > $(1).status
endef

# runs: $(1) folder with bank.v and top.v, $(2) work folder
define netsim_scan_bank
	mkdir -p $(2)
	$(PYTHON) scripts/netsim_chains.py --bank $(1)/bank.v --plusargs $(2)/bank.plusargs --summary $(2)/bank_chains.txt
	$(call netsim_run,$(2)/bank_scan.log,bank_scan_tb,$(1)/bank.v,$(NETSIM_BENCH)/scan_shift.sv $(NETSIM_BENCH)/bank_scan_tb.sv -f $(2)/bank.plusargs)
endef

define netsim_scan_top
	mkdir -p $(2)
	$(PYTHON) scripts/netsim_chains.py --bank $(1)/bank.v --top $(1)/top.v --plusargs $(2)/top.plusargs --summary $(2)/top_chains.txt
	$(call netsim_run,$(2)/top_scan.log,top_scan_tb,$(1)/top.v $(1)/bank.v,$(NETSIM_BENCH)/scan_shift.sv $(NETSIM_BENCH)/top_scan_tb.sv -f $(2)/top.plusargs)
endef

define netsim_reset
	$(call netsim_run,$(2)/reset.log,reset_tb,$(1)/top.v $(1)/bank.v,$(NETSIM_BENCH)/reset_tb.sv)
endef

# $(3) run of the top testbench, $(4) mode of off_check
define netsim_off
	mkdir -p $(2)
	$(PYTHON) scripts/netsim_off.py --bank $(1)/bank.v --top $(1)/top.v --scope nfc_tb.dut --output $(2)/off_lists.svh
	$(call netsim_run,$(2)/off_$(3).log,nfc_tb off_check,$(1)/top.v $(1)/bank.v,+incdir+$(2) +test=$(3) +off_mode=$(4) $(NETSIM_TB_ROOT)/tb/nfc_tb.sv $(NETSIM_BENCH)/off_check.sv)
endef

define netsim_bist
	$(call netsim_run,$(2)/bist.log,bist_tb,$(1)/top.v $(1)/bank.v,+macros=$(NETSIM_MACROS) $(NETSIM_BENCH)/bist_tb.sv $(NETSIM_BENCH)/macro_watch.sv)
endef

# verdict: $(1) log, $(2) name, $(3) more arguments
netsim_judge = $(PYTHON) scripts/netsim_judge.py $(1) --status $(1).status --name "$(2)" $(3)

# netlists under test, each cell flavour named as the kit's model
# The stamps follow the content and the path of each netlist, so that a netlist chosen on the
# command line is always the one simulated, whatever its date.
$(NETSIM_GOOD)/bank.stamp: FORCE
	@$(PYTHON) scripts/stamp.py $@ -- $(NETSIM_BANK_NETLIST) scripts/netsim_netlist.py

$(NETSIM_GOOD)/top.stamp: FORCE
	@$(PYTHON) scripts/stamp.py $@ -- $(NETSIM_TOP_NETLIST) scripts/netsim_netlist.py

$(NETSIM_GOOD)/bank.v: $(NETSIM_GOOD)/bank.stamp
	$(PYTHON) scripts/netsim_netlist.py prepare $(NETSIM_BANK_NETLIST) $@

$(NETSIM_GOOD)/top.v: $(NETSIM_GOOD)/top.stamp
	$(PYTHON) scripts/netsim_netlist.py prepare $(NETSIM_TOP_NETLIST) $@

NETSIM_PAIR := $(NETSIM_GOOD)/bank.v $(NETSIM_GOOD)/top.v

$(NETSIM_DIR)/scan/bank_scan.log: $(NETSIM_GOOD)/bank.v $(NETSIM_SOURCES)
	$(call netsim_scan_bank,$(NETSIM_GOOD),$(@D))

$(NETSIM_DIR)/scan/top_scan.log: $(NETSIM_PAIR) $(NETSIM_SOURCES)
	$(call netsim_scan_top,$(NETSIM_GOOD),$(@D))

$(NETSIM_DIR)/reset/reset.log: $(NETSIM_PAIR) $(NETSIM_SOURCES)
	$(call netsim_reset,$(NETSIM_GOOD),$(@D))

$(NETSIM_DIR)/off/off_workload.log: $(NETSIM_PAIR) $(NETSIM_SOURCES)
	$(call netsim_off,$(NETSIM_GOOD),$(@D),workload,start)

$(NETSIM_DIR)/off/off_sleep.log: $(NETSIM_PAIR) $(NETSIM_SOURCES)
	$(call netsim_off,$(NETSIM_GOOD),$(@D),sleep,follow)

$(NETSIM_DIR)/bist/bist.log: $(NETSIM_PAIR) $(NETSIM_SOURCES)
	$(call netsim_bist,$(NETSIM_GOOD),$(@D))

.PHONY: netsim netsim-scan netsim-scan-bank netsim-scan-top netsim-reset netsim-off netsim-bist netsim-bad-inputs
.NOTPARALLEL: netsim netsim-scan netsim-off netsim-bad-inputs

netsim: netsim-scan netsim-reset netsim-off netsim-bist

netsim-scan: netsim-scan-bank netsim-scan-top

netsim-scan-bank: $(NETSIM_DIR)/scan/bank_scan.log
	$(call netsim_judge,$<,bank scan shift)

netsim-scan-top: $(NETSIM_DIR)/scan/top_scan.log
	$(call netsim_judge,$<,top scan shift)

netsim-reset: $(NETSIM_DIR)/reset/reset.log
	$(call netsim_judge,$<,controls after reset)

# The workload run starts with the banks off. The sleep run checks each power-down from ON as
# well, but the banks keep their flops through its off windows, where a real power cut would not.
netsim-off: $(NETSIM_DIR)/off/off_workload.log $(NETSIM_DIR)/off/off_sleep.log
	@status=0; \
	$(call netsim_judge,$(word 1,$^),banks off in the workload run,--bench --goals signoff/nfc_top.limits.toml) || status=1; \
	$(call netsim_judge,$(word 2,$^),banks off in the sleep run,--bench) || status=1; \
	exit $$status

netsim-bist: $(NETSIM_DIR)/bist/bist.log
	$(call netsim_judge,$<,memory BIST)

# planted faults
# Each check must fail on its own fault with the line that names the reason, and that line must
# be absent from the run on the good netlists.
$(NETSIM_FAULTS)/%/fault.txt: $(NETSIM_PAIR) tests/cases/netlist/plant_faults.py scripts/netsim_netlist.py \
  scripts/netsim_chains.py
	$(PYTHON) tests/cases/netlist/plant_faults.py $* --bank $(NETSIM_GOOD)/bank.v --top $(NETSIM_GOOD)/top.v --output $(@D)

$(NETSIM_FAULTS)/scan-select/bank_scan.log: $(NETSIM_FAULTS)/scan-select/fault.txt $(NETSIM_SOURCES)
	$(call netsim_scan_bank,$(@D),$(@D))

$(NETSIM_FAULTS)/scan-hold/top_scan.log: $(NETSIM_FAULTS)/scan-hold/fault.txt $(NETSIM_SOURCES)
	$(call netsim_scan_top,$(@D),$(@D))

$(NETSIM_FAULTS)/reset-ready/reset.log: $(NETSIM_FAULTS)/reset-ready/fault.txt $(NETSIM_SOURCES)
	$(call netsim_reset,$(@D),$(@D))

$(NETSIM_FAULTS)/off-clamp/off_workload.log: $(NETSIM_FAULTS)/off-clamp/fault.txt $(NETSIM_SOURCES)
	$(call netsim_off,$(@D),$(@D),workload,start)

$(NETSIM_FAULTS)/off-clamp/off_sleep.log: $(NETSIM_FAULTS)/off-clamp/fault.txt $(NETSIM_SOURCES)
	$(call netsim_off,$(@D),$(@D),sleep,follow)

$(NETSIM_FAULTS)/bist-bank/bist.log: $(NETSIM_FAULTS)/bist-bank/fault.txt $(NETSIM_SOURCES)
	$(call netsim_bist,$(@D),$(@D))

$(NETSIM_FAULTS)/bist-top/bist.log: $(NETSIM_FAULTS)/bist-top/fault.txt $(NETSIM_SOURCES)
	$(call netsim_bist,$(@D),$(@D))

netsim_planted = $(call netsim_judge,$(NETSIM_FAULTS)/$(1),$(2),--expect fail --good $(NETSIM_DIR)/$(3) --match '$(4)')

netsim-bad-inputs: $(NETSIM_DIR)/scan/bank_scan.log $(NETSIM_DIR)/scan/top_scan.log $(NETSIM_DIR)/reset/reset.log \
  $(NETSIM_DIR)/off/off_workload.log $(NETSIM_DIR)/off/off_sleep.log $(NETSIM_DIR)/bist/bist.log \
  $(NETSIM_FAULTS)/scan-select/bank_scan.log $(NETSIM_FAULTS)/scan-hold/top_scan.log $(NETSIM_FAULTS)/reset-ready/reset.log \
  $(NETSIM_FAULTS)/off-clamp/off_workload.log $(NETSIM_FAULTS)/off-clamp/off_sleep.log \
  $(NETSIM_FAULTS)/bist-bank/bist.log $(NETSIM_FAULTS)/bist-top/bist.log
	@status=0; \
	$(call netsim_planted,scan-select/bank_scan.log,bank scan shift with scan-select,scan/bank_scan.log,^chain 2: .* [1-9][0-9]* wrong) || status=1; \
	$(call netsim_planted,scan-hold/top_scan.log,top scan shift with scan-hold,scan/top_scan.log,^chain 3: .* [1-9][0-9]* wrong) || status=1; \
	$(call netsim_planted,reset-ready/reset.log,controls after reset with reset-ready,reset/reset.log,^control outputs unknown .* ready [01]*x) || status=1; \
	$(call netsim_planted,off-clamp/off_workload.log,banks off in the workload run with off-clamp,off/off_workload.log,^off: unknown values .*state:) || status=1; \
	$(call netsim_planted,off-clamp/off_sleep.log,banks off in the sleep run with off-clamp,off/off_sleep.log,^off: unknown values .*state:) || status=1; \
	$(call netsim_planted,bist-bank/bist.log,memory BIST with bist-bank,bist/bist.log,^BIST fail bits 01111) || status=1; \
	$(call netsim_planted,bist-top/bist.log,memory BIST with bist-top,bist/bist.log,^BIST fail bits 10000) || status=1; \
	exit $$status
