# equivalence of a netlist with scan against the RTL: $(1) top, $(2) work folder, $(3) rtl files,
# $(4) netlist, $(5) macro libraries, $(6) stages of the synthesis run
EQUIVALENCE_LIBS = $(SYNTH_STD_LIBS) $(5)
define run_equivalence
	rm -rf $(2)
	mkdir -p $(2)/in
	$(GATESYN) ref --top $(1) $(foreach lib,$(EQUIVALENCE_LIBS),--lib $(lib)) --remove-port scan_out --threads $(EQUIVALENCE_THREADS) \
	  --findings $(2)/in/ref.findings -o $(2)/in/ref.v $(3) > $(2)/ref.log 2>&1
	$(PYTHON) tools/eqcheck_job.py --folder $(2) --top $(1) --netlist $(4) --reference ref.v --stages $(6) \
	  $(foreach lib,$(EQUIVALENCE_LIBS),--lib $(lib)) --remove-output scan_out --constant scan_en=0 --clock clk \
	  --threads $(EQUIVALENCE_THREADS) --budget $(EQUIVALENCE_BUDGET)
	cd -P $(2) && { timeout $$(( $(EQUIVALENCE_BUDGET) + 300 )) $(EQCHECK) --config job.yaml; echo $$? > exit_code; }
endef
EQUIVALENCE_BUDGET ?= 3600
EQUIVALENCE_THREADS ?= 4
