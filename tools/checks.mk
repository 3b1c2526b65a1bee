SIMULATOR ?= poppy
TIMER ?= $(LAYOUT_TOOL)
CHECK_THREADS ?= 2
CHECKS := $(BUILD)/checks

.PHONY: checks scan-flush scan-flush-pipe scan-flush-top clock-tree-pipe clock-tree-flat timing-flat vt-area ir-split port-paths

checks: scan-flush clock-tree-pipe clock-tree-flat timing-flat port-paths vt-area ir-split landings

# final views of each level, as the sign-off run writes them
PIPE_FINAL ?= $(BUILD)/signoff/smj_pipe
TOP_FINAL ?= $(BUILD)/signoff/kaval_smj
PIPE_FINAL_NETLIST ?= $(PIPE_FINAL)/layout/final.v
TOP_FINAL_NETLIST ?= $(TOP_FINAL)/layout/final.v
PIPE_FINAL_DEF ?= $(PIPE_FINAL)/layout/final.def
TOP_FINAL_DEF ?= $(TOP_FINAL)/layout/final.def
pipe_spef = $(PIPE_FINAL)/parasitics/$(1).spef
top_spef = $(TOP_FINAL)/parasitics/$(1).spef
PIPE_INSTANCES := u_pipe0 u_pipe1 u_pipe2 u_pipe3
PIPE_TOP ?= smj_pipe
TOP_NAME ?= kaval_smj

# scan chains as the layout flow traced them
PIPE_CHAINS ?= $(PIPE_LAYOUT)/scan_chains.json
TOP_CHAINS ?= $(TOP_LAYOUT)/scan_chains.json
CELL_MODELS ?= $(PLATFORM)/verilog/stdcell
MACRO_MODELS := tb/models/fakeregfile_32x46.v tb/models/fakeram_256x128.v
flush_simulation = $(SIMULATOR) sim -nospecify -f {files} --top {top}

scan-flush: scan-flush-pipe scan-flush-top

scan-flush-pipe: $(PLATFORM_DONE)
	$(PYTHON) scripts/scan_flush.py --top $(PIPE_TOP) --netlist $(PIPE_FINAL_NETLIST) --chains $(PIPE_CHAINS) \
	  --cell-models $(CELL_MODELS) $(foreach model,$(MACRO_MODELS),--model $(model)) \
	  --simulate '$(flush_simulation)' --out $(CHECKS)/scan_flush/smj_pipe

scan-flush-top: $(PLATFORM_DONE)
	$(PYTHON) scripts/scan_flush.py --top $(TOP_NAME) --netlist $(TOP_FINAL_NETLIST) --netlist $(PIPE_FINAL_NETLIST) \
	  --chains $(TOP_CHAINS) --cell-models $(CELL_MODELS) $(foreach model,$(MACRO_MODELS),--model $(model)) \
	  --hold rst_n=1 --hold ring_rst_n=1 --simulate '$(flush_simulation)' --out $(CHECKS)/scan_flush/kaval_smj

# timing sessions: the pipe alone, and the top with the four pipes' netlists and parasitics
timing_libs = $(subst _SS_,_$(1)_,$(SYNTH_CELL_LIBS)) $(PIPE_MACRO_LIBS) $(TOP_MACRO_LIBS)
timing_session = $(PYTHON) scripts/flat_timing.py run --timer '$(TIMER) -no_splash -exit {script}' \
  --threads $(CHECK_THREADS) --mode $(word 1,$(subst _, ,$(2))) --corner $(word 2,$(subst _, ,$(2))) \
  $(foreach lib,$(call timing_libs,$(word 2,$(subst _, ,$(2)))),--lib $(lib)) --out $(@D) $(1)
pipe_session = --top $(PIPE_TOP) --netlist $(PIPE_FINAL_NETLIST) --spef $(call pipe_spef,$(1)) --sdc $(PIPE_SDC)
flat_session = --top $(TOP_NAME) --netlist $(PIPE_FINAL_NETLIST) --netlist $(TOP_FINAL_NETLIST) --spef $(call top_spef,$(1)) \
  $(foreach instance,$(PIPE_INSTANCES),--block-spef $(instance)=$(call pipe_spef,$(1))) --sdc $(TOP_SDC)
session_corner = $(word 2,$(subst _, ,$(1)))

# missing inputs are left to the script, which names them and fails
$(CHECKS)/pipe_timing/%/summary.json: scripts/flat_timing.tcl scripts/flat_timing.py $(PIPE_SDC) \
  $$(wildcard $(PIPE_FINAL_NETLIST) $$(call pipe_spef,$$(call session_corner,$$*)))
	$(call timing_session,$(call pipe_session,$(call session_corner,$*)),$*)

$(CHECKS)/flat_timing/%/summary.json: scripts/flat_timing.tcl scripts/flat_timing.py $(TOP_SDC) \
  $$(wildcard $(PIPE_FINAL_NETLIST) $(TOP_FINAL_NETLIST) $$(call pipe_spef,$$(call session_corner,$$*)) $$(call top_spef,$$(call session_corner,$$*)))
	$(call timing_session,$(call flat_session,$(call session_corner,$*)),$*)

# the top's own timing, with the pipes as their Liberty views of the same corner, for the port paths
PIPE_VIEWS ?= $(PIPE_LAYOUT)
top_session = --top $(TOP_NAME) --netlist $(TOP_FINAL_NETLIST) --spef $(call top_spef,$(1)) --sdc $(TOP_SDC) \
  --lib $(PIPE_VIEWS)/smj_pipe_$(1).lib

$(CHECKS)/top_timing/%/summary.json: scripts/flat_timing.tcl scripts/flat_timing.py $(TOP_SDC) \
  $$(wildcard $(TOP_FINAL_NETLIST) $$(call top_spef,$$(call session_corner,$$*)))
	$(call timing_session,$(call top_session,$(call session_corner,$*)),$*)

# port paths: flat hold at FF at least 5 ps on every port, and the top's own port setup at SS no worse than
# release 1.0's 13.4 ps
port-paths: $(CHECKS)/flat_timing/func_SS/summary.json $(CHECKS)/flat_timing/func_FF/summary.json \
  $(CHECKS)/top_timing/func_SS/summary.json $(CHECKS)/top_timing/func_FF/summary.json
	$(PYTHON) scripts/port_paths.py --flat-ss $(CHECKS)/flat_timing/func_SS --flat-ff $(CHECKS)/flat_timing/func_FF \
	  --top-ss $(CHECKS)/top_timing/func_SS --top-ff $(CHECKS)/top_timing/func_FF --min-flat-hold 5 --min-top-setup 13.4 \
	  --report $(CHECKS)/port_paths.txt

# insertion delay and skew, judged at the slow corner and reported at the fast one
clock-tree-pipe: $(CHECKS)/pipe_timing/func_SS/summary.json $(CHECKS)/pipe_timing/func_FF/summary.json
	$(PYTHON) scripts/flat_timing.py clocks --judge $(<D) --report $(word 2,$(^D)) --max-insertion 595 --max-skew 100

clock-tree-flat: $(CHECKS)/flat_timing/func_SS/summary.json $(CHECKS)/flat_timing/func_FF/summary.json
	$(PYTHON) scripts/flat_timing.py clocks --judge $(<D) --report $(word 2,$(^D)) --max-insertion 595 --max-skew 100

timing-flat: $(foreach session,func_SS func_FF shift_SS shift_FF,$(CHECKS)/flat_timing/$(session)/summary.json)
	$(PYTHON) scripts/flat_timing.py paths $(^D) --report $(CHECKS)/flat_timing/worst_paths.txt

# threshold voltage share and utilization per level and flat; channels between the pipes
vt-area:
	$(PYTHON) scripts/check_cell_share.py --pipe-netlist $(PIPE_FINAL_NETLIST) --top-netlist $(TOP_FINAL_NETLIST) \
	  --pipe-def $(PIPE_FINAL_DEF) --top-def $(TOP_FINAL_DEF) --platform $(PLATFORM) \
	  --lef $(PLATFORM)/lef/fakeregfile_32x46.lef --lef $(PLATFORM)/lef/fakeram_256x128.lef --lef $(PIPE_LAYOUT)/smj_pipe.lef
	$(PYTHON) scripts/check_floorplan.py --level top --def $(TOP_FINAL_DEF) --flow flow/kaval_smj --platform $(PLATFORM) \
	  --lef $(PLATFORM)/lef/fakeram_256x128.lef --lef $(PIPE_LAYOUT)/smj_pipe.lef

# static drop of both levels against the block's budget, rail by rail: the pipe's drop from its landings (its own
# run) plus the top's at the landings (the pipe instances' points in the top's run); the top's share is the worse
# of its own cells and the landings
ir-split:
	$(PYTHON) scripts/check_ir_split.py --pipe $(PIPE_FINAL)/report.json --top $(TOP_FINAL)/report.json \
	  --top-voltages $(TOP_FINAL)/ir $(foreach instance,$(PIPE_INSTANCES),--block $(instance)) --max-pct 2.0 --top-max-pct 1.3

# supply landings: the top's m7 straps over each pipe's m6 supply pins, with a via at each, the same in every pipe's frame
.PHONY: landings
landings:
	$(PYTHON) scripts/check_landings.py --def $(TOP_LAYOUT)/final.def --lef $(PIPE_LAYOUT)/smj_pipe_routed.lef \
	  --master smj_pipe --out $(CHECKS)/landings.txt

# the front ends' busy term is covered by the queues' busy term, so the pipe's clock-gate enable does not depend on
# it: a k-induction proof on a front end and its queue, made from the RTL at run time
FORMAL ?= $(BUILD)/formal

.PHONY: formal-frontend-busy
formal-frontend-busy:
	$(PYTHON) scripts/formal_frontend_busy.py --out $(FORMAL)/frontend_busy
