# reset views across clock domains, on the elaborated RTL
CROSSING ?= $(CURDIR)/build/crossing
YOSYS ?= yosys
CROSSING_DOMAINS := clk=rst_n pclk=presetn
CROSSING_VIEWS := u_apb.u_core_reset_seen

# the kit cells that the RTL instantiates, and its macros, read as boxes
CROSSING_LIBS = $(foreach kind,SIMPLE SEQ,$(firstword $(sort $(wildcard $(ASAP7_LIB)/asap7sc7p5t_$(kind)_RVT_SS_nldm_*.lib*)))) \
  $(foreach macro,$(sort $(bank_MACROS) $(top_MACROS)),$(ASAP7_LIB)/$(macro).lib)

# $(1) design description, $(2) work folder
reset_views_check = $(PYTHON) scripts/check_reset_views.py --design $(1) --work $(2) --yosys $(YOSYS) \
  $(foreach domain,$(CROSSING_DOMAINS),--domain $(domain)) --expect $(CROSSING_VIEWS) \
  $(foreach library,$(CROSSING_LIBS),--lib $(library))

.PHONY: check-reset-views check-reset-views-bad-input
check-reset-views:
	rm -rf $(CROSSING)/tree
	mkdir -p $(CROSSING)/tree
	$(call reset_views_check,design.json,$(CROSSING)/tree) > $(CROSSING)/tree/summary.txt; \
	  status=$$?; cat $(CROSSING)/tree/summary.txt; exit $$status

# The check must fail on a copy of the sources in which the APB side's decisions read core_up in place of
# its synchronized view. It must name every flop that reads it and end with exit 1, which a failed
# elaboration never gives.
CROSSING_BAD := $(CROSSING)/bad_input
CROSSING_BAD_FILE := rtl/top/nfc_apb.sv
CROSSING_BAD_FLOPS := u_apb.pending u_apb.pready u_apb.pslverr u_apb.prdata u_apb.request u_apb.wait_for_idle \
  u_apb.hold_write u_apb.hold_index u_apb.hold_wdata

check-reset-views-bad-input:
	rm -rf $(CROSSING_BAD)
	mkdir -p $(CROSSING_BAD)/source
	cp -r design.json rtl $(CROSSING_BAD)/source/
	sed -i 's/!core_ready\b/!core_up/g' $(CROSSING_BAD)/source/$(CROSSING_BAD_FILE)
	test $$(grep -c '!core_up\b' $(CROSSING_BAD)/source/$(CROSSING_BAD_FILE)) -eq 2
	$(call reset_views_check,$(CROSSING_BAD)/source/design.json,$(CROSSING_BAD)/work) > $(CROSSING_BAD)/summary.txt; \
	  status=$$?; cat $(CROSSING_BAD)/summary.txt; \
	  if [ $$status -ne 1 ]; then echo "the check ended with exit $$status on the bad input, not 1"; exit 1; fi
	$(foreach flop,$(CROSSING_BAD_FLOPS),grep -q '^FAIL $(flop) ' $(CROSSING_BAD)/summary.txt || \
	  { echo "the check did not name $(flop)"; exit 1; } &&) true
