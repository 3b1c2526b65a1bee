BUILD ?= build
PYTHON ?= python3
THREADS ?= 4
SIGNOFF ?= signoff
SIGNOFF_THREADS ?= $(THREADS)
FLOW_HOME ?= /opt/orfs/flow

.DELETE_ON_ERROR:
.PHONY: all ci test layout signoff platform synth synth-pipe synth-top eqcheck-pipe eqcheck-pipe-placed reset-stages views-sdc \
	bench bench-pipe bench-top place-pipe place-top \
	early early-pipe early-top early-synth early-pipe-synth early-top-synth handoff release FORCE

# every result of a release from its commit: the layouts, the hand-off views, both levels' whole sign-off runs and
# the project's own checks
all: platform synth eqcheck-pipe views-sdc bench place-pipe place-top layout-check eqcheck-pipe-placed early-synth early layout handoff \
	signoff

include tools/tools.mk

STAMP = $(PYTHON) scripts/stamp.py
STAMPS = $(BUILD)/stamps
design_files = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(1)'))['files']))")

PIPE_FILES := $(call design_files,designs/smj_pipe.json)
TOP_FILES := $(call design_files,design.json)

# technology set-up
PLATFORM_SOURCE := $(FLOW_HOME)/platforms/asap7
PLATFORM := $(BUILD)/platform/asap7
PLATFORM_DONE := $(BUILD)/platform/done
LIB_DIR := $(PLATFORM)/lib/NLDM

platform: $(PLATFORM_DONE)

$(STAMPS)/platform.hash: FORCE
	@$(STAMP) $@ scripts/make_platform.py $(PLATFORM_SOURCE)

$(PLATFORM_DONE): $(STAMPS)/platform.hash
	$(PYTHON) scripts/make_platform.py --source $(PLATFORM_SOURCE) --target $(PLATFORM)
	cp $< $@

# synthesis libraries: slow corner, three threshold voltages, memories last
VTS := RVT LVT SLVT
SYNTH_CELL_LIBS := $(foreach vt,$(VTS),\
	$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
PIPE_MACRO_LIBS := $(LIB_DIR)/fakeregfile_32x46.lib
TOP_MACRO_LIBS := $(LIB_DIR)/fakeram_256x128.lib

# pipe synthesis; its stamp holds the design files by name and content, not the rest of the design file,
# whose bench settings do not reach the netlist
PIPE_SYNTH := $(BUILD)/smj_pipe/synth

synth: synth-pipe synth-top
synth-pipe: $(PIPE_SYNTH)/synth.v

$(STAMPS)/synth_pipe.hash: FORCE $(PLATFORM_DONE)
	@$(STAMP) $@ $(PIPE_FILES) constraints/smj_pipe.sdc tools/synth.tcl tools/tools.mk \
	  $(STAMPS)/platform.hash --text '$(SYNTH_CELL_LIBS) $(PIPE_MACRO_LIBS) $(THREADS)'

$(PIPE_SYNTH)/synth.v: $(STAMPS)/synth_pipe.hash
	$(call synthesize,smj_pipe,$(PIPE_FILES),constraints/smj_pipe.sdc,,$(PIPE_MACRO_LIBS),$(PIPE_SYNTH))
	$(PYTHON) scripts/check_memlist.py $@
	$(PYTHON) scripts/check_vt_share.py $@

# top synthesis, the pipe as a black box whose ports are all registered on its side
TOP_SYNTH := $(BUILD)/kaval_smj/synth

synth-top: $(TOP_SYNTH)/synth.v

$(STAMPS)/synth_top.hash: FORCE $(PLATFORM_DONE)
	@$(STAMP) $@ $(TOP_FILES) constraints/kaval_smj.sdc tools/synth.tcl tools/tools.mk \
	  $(STAMPS)/platform.hash --text '$(SYNTH_CELL_LIBS) $(TOP_MACRO_LIBS) $(THREADS)'

$(TOP_SYNTH)/synth.v: $(STAMPS)/synth_top.hash
	$(call synthesize,kaval_smj,$(TOP_FILES),constraints/kaval_smj.sdc,smj_pipe,$(TOP_MACRO_LIBS),$(TOP_SYNTH))
	$(PYTHON) scripts/check_memlist.py $@
	$(PYTHON) scripts/check_vt_share.py $@

# equivalence of the pipe's synthesized netlist with its sources
PIPE_EQUIV := $(BUILD)/smj_pipe/eqcheck

eqcheck-pipe: $(PIPE_EQUIV)/pass

$(STAMPS)/eqcheck_pipe.hash: FORCE $(PIPE_SYNTH)/synth.v
	@$(STAMP) $@ $(PIPE_FILES) $(PIPE_SYNTH)/synth.v tools/eqcheck_job.py tools/tools.mk

$(PIPE_EQUIV)/pass: $(STAMPS)/eqcheck_pipe.hash
	$(call equivalence,smj_pipe,$(PIPE_FILES),$(PIPE_SYNTH)/synth.v,$(PIPE_SYNTH)/stages,\
	  $(SYNTH_CELL_LIBS) $(PIPE_MACRO_LIBS),$(PIPE_EQUIV),clk,rst=1,)
	cp $< $@

# layout stages, whose rules stand beside the tools
LAYOUT_THREADS := $(THREADS)
LAYOUT_BUILD := $(BUILD)
LAYOUT_PLATFORM := $(PLATFORM)
include tools/layout.mk

# a layout stage is redone when its scripts or constraints change content; the pipe's stages after
# placement follow their own scripts, so that a change there restarts the flow at that stage
PIPE_EARLY_SCRIPTS := flow/lib/setup.tcl flow/lib/procs.tcl $(foreach stage,setup floorplan pdn place,flow/smj_pipe/$(stage).tcl)

$(STAMPS)/layout_pipe.hash: FORCE
	@$(STAMP) $@ $(PIPE_EARLY_SCRIPTS) constraints/smj_pipe.sdc

TOP_EARLY_SCRIPTS := flow/lib/setup.tcl flow/lib/procs.tcl $(foreach stage,setup floorplan pdn place,flow/kaval_smj/$(stage).tcl)

$(STAMPS)/layout_top.hash: FORCE
	@$(STAMP) $@ $(TOP_EARLY_SCRIPTS) constraints/kaval_smj.sdc

$(PIPE_LAYOUT)/floorplan.odb: $(STAMPS)/layout_pipe.hash $(PLATFORM_DONE)
$(TOP_LAYOUT)/floorplan.odb: $(STAMPS)/layout_top.hash $(PLATFORM_DONE)

# memory list after every layout stage
LAYOUT_STAGES := floorplan pdn place

$(PIPE_LAYOUT)/memlist.pass: $(PIPE_LAYOUT)/place.odb
	$(PYTHON) scripts/check_memlist.py $(foreach stage,$(LAYOUT_STAGES),$(PIPE_LAYOUT)/$(stage).def)
	touch $@

$(TOP_LAYOUT)/memlist.pass: $(TOP_LAYOUT)/place.odb
	$(PYTHON) scripts/check_memlist.py $(foreach stage,$(LAYOUT_STAGES),$(TOP_LAYOUT)/$(stage).def)
	touch $@

place-pipe: $(PIPE_LAYOUT)/memlist.pass
place-top: $(TOP_LAYOUT)/memlist.pass

# equivalence of the pipe's placed netlist, the last one of the flow that CI runs
PIPE_PLACED_EQUIV := $(BUILD)/smj_pipe/eqcheck_placed

eqcheck-pipe-placed: $(PIPE_PLACED_EQUIV)/pass

$(PIPE_LAYOUT)/place.v: $(PIPE_LAYOUT)/memlist.pass
	$(call layout_netlist,$(PIPE_LAYOUT)/place.odb,$@)

$(STAMPS)/eqcheck_pipe_placed.hash: FORCE $(PIPE_LAYOUT)/place.v
	@$(STAMP) $@ $(PIPE_FILES) $(PIPE_LAYOUT)/place.v tools/eqcheck_job.py tools/tools.mk

$(PIPE_PLACED_EQUIV)/pass: $(STAMPS)/eqcheck_pipe_placed.hash
	$(call equivalence,smj_pipe,$(PIPE_FILES),$(PIPE_LAYOUT)/place.v,$(PIPE_SYNTH)/stages,\
	  $(SYNTH_CELL_LIBS) $(PIPE_MACRO_LIBS),$(PIPE_PLACED_EQUIV),clk,rst=1,)
	cp $< $@

# constraints for the pipe's timing views, without the drivers that name the slow library
views-sdc: $(BUILD)/smj_pipe/views.sdc

$(STAMPS)/views_sdc.hash: FORCE
	@$(STAMP) $@ constraints/smj_pipe.sdc

$(BUILD)/smj_pipe/views.sdc: $(STAMPS)/views_sdc.hash
	mkdir -p $(@D)
	grep -v '^set_driving_cell' constraints/smj_pipe.sdc > $@

$(STAMPS)/views_sdc_top.hash: FORCE
	@$(STAMP) $@ constraints/kaval_smj.sdc

$(BUILD)/kaval_smj/views.sdc: $(STAMPS)/views_sdc_top.hash
	mkdir -p $(@D)
	grep -v '^set_driving_cell' constraints/kaval_smj.sdc > $@

# reset stages: each reset synchronizer of the top feeds one plain flop, which feeds one more
reset-stages: $(TOP_SYNTH)/synth.v
	$(PYTHON) scripts/check_reset_stages.py $(TOP_SYNTH)/synth.v --sync u_core_reset_sync.rst_n_sync --sync u_ring_reset_sync.rst_n_sync

# sign-off: sources and bench
bench: bench-pipe bench-top

bench-pipe:
	$(SIGNOFF) run -j $(THREADS) signoff/smj_pipe.toml --only lock,design,bench,coverage,mutants,faults --out $(BUILD)/signoff/smj_pipe.function

bench-top:
	$(SIGNOFF) run -j $(THREADS) signoff/kaval_smj.toml --only lock,design,bench,coverage,mutants,faults --out $(BUILD)/signoff/kaval_smj.function

# sign-off: constraints before routing, on the placed layouts and on the netlists
early: early-pipe early-top
early-synth: early-pipe-synth early-top-synth

early-pipe: $(PIPE_LAYOUT)/memlist.pass
	$(SIGNOFF) run -j $(THREADS) signoff/smj_pipe.toml --early $(PIPE_LAYOUT)/place.def

early-top: $(TOP_LAYOUT)/memlist.pass
	$(SIGNOFF) run -j $(THREADS) signoff/kaval_smj.toml --early $(TOP_LAYOUT)/place.def

early-pipe-synth: $(PIPE_SYNTH)/synth.v
	$(SIGNOFF) run -j $(THREADS) signoff/smj_pipe.toml --early $(PIPE_SYNTH)/synth.v

early-top-synth: $(TOP_SYNTH)/synth.v
	$(SIGNOFF) run -j $(THREADS) signoff/kaval_smj.toml --early $(TOP_SYNTH)/synth.v

# tests of the model
test: $(PLATFORM_DONE)
	$(PYTHON) -m pytest -q model tests

# the project's own checks of the routed levels
include tools/checks.mk
include tools/sim.mk
include tools/handoff.mk

# every level to GDS with the pipe's views, then the whole sign-off of each level and the project's own checks
layout: route-pipe views-pipe route-top views-top

# the pipe's run first, since the top's levels check reads it; each run writes its figures to runs/signoff.csv
signoff: layout
	$(SIGNOFF) run -j $(SIGNOFF_THREADS) signoff/smj_pipe.toml --record --out $(BUILD)/signoff/smj_pipe
	$(SIGNOFF) run -j $(SIGNOFF_THREADS) signoff/kaval_smj.toml --record --out $(BUILD)/signoff/kaval_smj
	$(MAKE) checks

# the release bars at both levels, each in a folder of its own; the top's levels check reads the pipe's whole run.
# Both runs are made whatever the first gives, and the target fails unless both pass.
release: layout handoff
	status=0; \
	$(SIGNOFF) run -j $(SIGNOFF_THREADS) signoff/smj_pipe.toml --release --out $(BUILD)/signoff_release/smj_pipe || status=1; \
	$(SIGNOFF) run -j $(SIGNOFF_THREADS) signoff/kaval_smj.toml --release --out $(BUILD)/signoff_release/kaval_smj || status=1; \
	exit $$status

# what continuous integration runs
ci: test xcheck reset-stages bench-pipe bench-top place-pipe place-top layout-check eqcheck-pipe-placed early-pipe early-top formal-frontend-busy

FORCE:
