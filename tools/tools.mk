GATESYN ?= gatesyn
EQCHECK ?= eqcheck

# synthesis: $(1) top, $(2) sources, $(3) constraints, $(4) black boxes, $(5) macro libraries, $(6) output folder
define synthesize
	rm -rf $(6)
	mkdir -p $(6)
	SYNTH_TOP='$(1)' SYNTH_FILES='$(2)' SYNTH_SDC='$(3)' SYNTH_BLACKBOXES='$(4)' \
	SYNTH_CELL_LIBS='$(SYNTH_CELL_LIBS)' SYNTH_MACRO_LIBS='$(5)' SYNTH_THREADS='$(THREADS)' SYNTH_OUT='$(6)' \
	$(GATESYN) tools/synth.tcl > $(6)/log.txt 2>&1 || { tail -n 30 $(6)/log.txt; exit 1; }
	grep -E 'FLOW-04[012]' $(6)/log.txt
endef

# equivalence of a netlist with its sources: $(1) top, $(2) sources, $(3) netlist, $(4) stages,
# $(5) libraries, $(6) work folder, $(7) clocks, $(8) reset, $(9) inputs held
define equivalence
	rm -rf $(6)
	mkdir -p $(6)/in
	$(GATESYN) ref --top $(1) --threads $(THREADS) $(foreach lib,$(5),--lib $(lib)) \
	  -o $(6)/in/ref.v --findings $(6)/in/findings.txt $(2) > $(6)/ref.log 2>&1 || { tail -n 30 $(6)/ref.log; exit 1; }
	cp $(3) $(6)/in/net.v
	cp -r $(4) $(6)/in/stages
	$(PYTHON) tools/eqcheck_job.py --top $(1) --findings $(6)/in/findings.txt --clocks '$(7)' --reset '$(8)' \
	  --constants '$(9)' --threads $(THREADS) $(foreach lib,$(5),--lib $(abspath $(lib))) > $(6)/job.yaml
	cd "$$(realpath $(6))" && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; \
	  grep 'Verdict' eqcheck.log || tail -n 20 eqcheck.log; exit $$status
endef


# gate netlist of a layout database: $(1) database, $(2) netlist
define layout_netlist
	LAYOUT_DB='$(1)' LAYOUT_NETLIST='$(2)' $(LAYOUT_TOOL) -no_splash -exit tools/write_netlist.tcl > $(2).log 2>&1 || { tail -n 20 $(2).log; exit 1; }
endef
