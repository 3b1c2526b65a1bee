# Hand-off of both levels to integration, and the check of the top's Liberty view against flat timing.
#
# make handoff collects into $(BUILD)/handoff/<level>/: the merged GDS, the LEF abstract, the Liberty views at
# SS, TT and FF, the final netlist, the parasitics of each corner, the constraints of each mode written to stand
# alone (scripts/handoff_sdc.py), the scan chain order, and a MANIFEST with each file's size and sha256 and the
# commit (scripts/handoff_manifest.py). Its prerequisites are the layout targets that make those files, so it
# builds both layouts from an empty build folder; a level is collected again when the content of its files or of
# the scripts that collect them changes.
HANDOFF := $(BUILD)/handoff
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_TIMER ?= $(LAYOUT_TOOL) -no_splash -exit {script}
HANDOFF_SCRIPTS := scripts/handoff_sdc.py scripts/handoff_sdc.tcl scripts/handoff_manifest.py tools/handoff.mk \
  flow/lib/setup.tcl flow/lib/procs.tcl

.PHONY: handoff liberty-check

handoff: $(HANDOFF)/smj_pipe/MANIFEST $(HANDOFF)/kaval_smj/MANIFEST

# the routed abstract of each level; the top's set-up reads the pipe's routed abstract and views
handoff_abstract_smj_pipe = $(PIPE_LAYOUT)/smj_pipe_routed.lef
handoff_abstract_kaval_smj = $(TOP_LAYOUT)/kaval_smj.lef
handoff_blocks_smj_pipe :=
handoff_blocks_kaval_smj = --pipe-abstract $(PIPE_LAYOUT)/smj_pipe_routed.lef
handoff_views = $(foreach corner,$(HANDOFF_CORNERS),$(LAYOUT_BUILD)/$(1)/layout/$(1)_$(corner).lib \
  $(LAYOUT_BUILD)/$(1)/layout/$(1)_$(corner).spef)
handoff_sources = $(LAYOUT_BUILD)/$(1)/layout/final.gds $(handoff_abstract_$(1)) $(LAYOUT_BUILD)/$(1)/layout/final.v \
  $(call handoff_views,$(1)) $(LAYOUT_BUILD)/$(1)/layout/scan_chains.json constraints/$(1).sdc flow/$(1)/setup.tcl
handoff_files = $(1).gds $(1).lef $(1).v $(1)_scan_chains.json $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib \
  $(1)_$(corner).spef) $(foreach mode,$(HANDOFF_MODES),$(1)_$(mode).sdc)

$(STAMPS)/handoff_smj_pipe.hash: FORCE $(PIPE_LAYOUT)/views.done $(PIPE_LAYOUT)/final.gds
	@$(STAMP) $@ $(call handoff_sources,smj_pipe) $(HANDOFF_SCRIPTS) --text '$(HANDOFF_CORNERS) $(HANDOFF_MODES)'

$(STAMPS)/handoff_kaval_smj.hash: FORCE $(TOP_LAYOUT)/views.done $(TOP_LAYOUT)/final.gds $(PIPE_LAYOUT)/views.done
	@$(STAMP) $@ $(call handoff_sources,kaval_smj) $(handoff_abstract_smj_pipe) \
	  $(foreach corner,$(HANDOFF_CORNERS),$(PIPE_LAYOUT)/smj_pipe_$(corner).lib) $(HANDOFF_SCRIPTS) \
	  --text '$(HANDOFF_CORNERS) $(HANDOFF_MODES)'

# copies, not links: a later layout run rewrites its files in place
$(HANDOFF)/%/MANIFEST: $(STAMPS)/handoff_%.hash
	rm -rf $(@D) $(HANDOFF)/work/$*
	mkdir -p $(@D)
	cp $(LAYOUT_BUILD)/$*/layout/final.gds $(@D)/$*.gds
	cp $(handoff_abstract_$*) $(@D)/$*.lef
	cp $(LAYOUT_BUILD)/$*/layout/final.v $(@D)/$*.v
	cp $(LAYOUT_BUILD)/$*/layout/scan_chains.json $(@D)/$*_scan_chains.json
	for corner in $(HANDOFF_CORNERS); do \
	  cp $(LAYOUT_BUILD)/$*/layout/$*_$$corner.lib $(@D)/$*_$$corner.lib || exit 1; \
	  cp $(LAYOUT_BUILD)/$*/layout/$*_$$corner.spef $(@D)/$*_$$corner.spef || exit 1; \
	done
	for mode in $(HANDOFF_MODES); do \
	  $(PYTHON) scripts/handoff_sdc.py --level $* --sdc constraints/$*.sdc --mode $$mode --layout $(LAYOUT_BUILD)/$*/layout \
	    $(foreach corner,$(HANDOFF_CORNERS),--spef $(corner)=$(LAYOUT_BUILD)/$*/layout/$*_$(corner).spef) \
	    --platform $(LAYOUT_PLATFORM) $(handoff_blocks_$*) --timer '$(HANDOFF_TIMER)' --threads $(LAYOUT_THREADS) \
	    --work $(HANDOFF)/work/$*/$$mode --out $(@D)/$*_$$mode.sdc || exit 1; \
	done
	$(PYTHON) scripts/handoff_manifest.py --level $* --folder $(@D) $(foreach file,$(call handoff_files,$*),--expect $(file)) --out $@

# The top's Liberty view against flat timing of the same layout, on a few port paths at SS and FF: the view as one
# cell in a wrapper, and the top's netlist with the four pipes' netlists and each instance's parasitics, all from
# the layout folders (the netlists of the finish stage, the parasitics of the views' sessions), under the
# constraints that the views were written from (views.sdc, functional mode, no driving cell). The tolerance covers
# the interpolation of the view's tables and their lumped output load; on run 8 of the layout the largest difference
# was 0.8 ps at SS and 0.5 ps at FF, and the SS view against FF timing differed by up to 272.6 ps.
LIBERTY_CHECK := $(BUILD)/checks/liberty_vs_flat
LIBERTY_CHECK_CORNERS := SS FF
LIBERTY_CHECK_INPUTS := a_data[5] b_valid[3] res_tready ring_in_data[17]
LIBERTY_CHECK_OUTPUTS := a_credit[1] b_ready[2] res_tdata[200] res_tvalid ring_out_data[10]
LIBERTY_TOLERANCE := 5
liberty_check_session = $(PYTHON) scripts/liberty_vs_flat.py --liberty $(TOP_LAYOUT)/kaval_smj_$(1).lib --top $(TOP_NAME) \
  --netlist $(PIPE_LAYOUT)/final.v --netlist $(TOP_LAYOUT)/final.v --spef $(TOP_LAYOUT)/kaval_smj_$(1).spef \
  $(foreach instance,$(PIPE_INSTANCES),--block-spef $(instance)=$(PIPE_LAYOUT)/smj_pipe_$(1).spef) \
  --sdc $(LAYOUT_BUILD)/kaval_smj/views.sdc $(foreach lib,$(call timing_libs,$(1)),--lib $(lib)) --mode func --corner $(1) \
  $(foreach port,$(LIBERTY_CHECK_INPUTS),--input '$(port)') $(foreach port,$(LIBERTY_CHECK_OUTPUTS),--output '$(port)') \
  --tolerance $(LIBERTY_TOLERANCE) --timer '$(TIMER) -no_splash -exit {script}' --threads $(CHECK_THREADS) \
  --out $(LIBERTY_CHECK)/$(1)

liberty-check: $(TOP_LAYOUT)/views.done $(PIPE_LAYOUT)/views.done $(LAYOUT_BUILD)/kaval_smj/views.sdc
	status=0; $(foreach corner,$(LIBERTY_CHECK_CORNERS),$(call liberty_check_session,$(corner)) || status=1;) exit $$status
