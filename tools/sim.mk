SIMULATOR ?= poppy
XCHECK := $(BUILD)/xcheck
XCHECK_CELLS := $(PLATFORM)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

.PHONY: xcheck

# four-state start of the top: no control output may be unknown after reset
xcheck: $(PLATFORM_DONE)
	rm -rf $(XCHECK)
	mkdir -p $(XCHECK)
	printf '%s\n' $(XCHECK_CELLS) tb/models/fakeregfile_32x46.v tb/models/fakeram_256x128.v $(TOP_FILES) \
	  tb/kaval_smj_xcheck_tb.sv > $(XCHECK)/files.f
	$(SIMULATOR) sim -f $(XCHECK)/files.f --top kaval_smj_xcheck_tb --timescale 1ns/1ps -nospecify --seed 1 \
	  > $(XCHECK)/log.txt 2>&1 || { tail -n 30 $(XCHECK)/log.txt; exit 1; }
	tail -n 1 $(XCHECK)/log.txt | grep -x 'BENCH PASS'
