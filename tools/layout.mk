PYTHON ?= python3
PYTHON_EXE ?= $(PYTHON)
LAYOUT_TOOL ?= laypnr
PICTURE_TOOL ?= openroad
LAYOUT_PLATFORM ?= build/platform/asap7
LAYOUT_THREADS ?= 8
LAYOUT_BUILD ?= build
PIPE_NETLIST ?= $(LAYOUT_BUILD)/smj_pipe/synth/synth.v
PIPE_SDC ?= constraints/smj_pipe.sdc
TOP_NETLIST ?= $(LAYOUT_BUILD)/kaval_smj/synth/synth.v
TOP_SDC ?= constraints/kaval_smj.sdc
PIPE_LAYOUT := $(LAYOUT_BUILD)/smj_pipe/layout
TOP_LAYOUT := $(LAYOUT_BUILD)/kaval_smj/layout

layout_netlist_smj_pipe = $(PIPE_NETLIST)
layout_sdc_smj_pipe = $(PIPE_SDC)
layout_netlist_kaval_smj = $(TOP_NETLIST)
layout_sdc_kaval_smj = $(TOP_SDC)
picture_lefs_smj_pipe = $(LAYOUT_PLATFORM)/lef/fakeregfile_32x46.lef
picture_lefs_kaval_smj = $(LAYOUT_PLATFORM)/lef/fakeram_256x128.lef $(TOP_PIPE_ABSTRACT)

# the top's floorplan and placement take the placed pipe's abstract (its slow view only); every stage from
# scan on takes the routed pipe's abstract and its views of each corner, and waits for them
TOP_PIPE_ABSTRACT = $(PIPE_LAYOUT)/smj_pipe.lef
TOP_ROUTED_STAGES := scan.odb clock.odb groute.odb route.odb eco.odb final.odb final.gds final.png views.done
$(addprefix $(TOP_LAYOUT)/,$(TOP_ROUTED_STAGES)): private TOP_PIPE_ABSTRACT = $(PIPE_LAYOUT)/smj_pipe_routed.lef
$(TOP_LAYOUT)/scan.odb: $(PIPE_LAYOUT)/views.done

layout_run = mkdir -p $(@D) && \
  PLATFORM_DIR=$(LAYOUT_PLATFORM) THREADS=$(LAYOUT_THREADS) RESULTS_DIR=$(@D) \
  NETLIST=$(layout_netlist_$*) SDC=$(layout_sdc_$*) PIPE_ABSTRACT=$(TOP_PIPE_ABSTRACT) \
  $(LAYOUT_TOOL) -exit $< > $(basename $@).log 2>&1 || { tail -n 20 $(basename $@).log; exit 1; }

picture_run = QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(LAYOUT_PLATFORM) \
  PICTURE_LEFS="$(picture_lefs_$*)" PICTURE_DEF=$(basename $<).def PICTURE=$(abspath $@) \
  $(PICTURE_TOOL) -no_splash -exit flow/lib/picture.tcl > $(basename $@)_picture.log 2>&1

.SECONDEXPANSION:
.SECONDARY:

# a layout starts again when its netlist's content changes, not its date
$(STAMPS)/netlist_%.hash: FORCE $$(layout_netlist_$$*)
	@$(STAMP) $@ $(layout_netlist_$*)

$(LAYOUT_BUILD)/%/layout/floorplan.odb: flow/%/floorplan.tcl flow/%/setup.tcl flow/lib/setup.tcl $(STAMPS)/netlist_%.hash
	$(layout_run)

$(LAYOUT_BUILD)/%/layout/pdn.odb: flow/%/pdn.tcl flow/lib/landings.tcl $(LAYOUT_BUILD)/%/layout/floorplan.odb
	$(layout_run)

$(LAYOUT_BUILD)/%/layout/place.odb: flow/%/place.tcl $(LAYOUT_BUILD)/%/layout/pdn.odb $$(layout_sdc_$$*)
	$(layout_run)

$(PIPE_LAYOUT)/smj_pipe.lef: $(PIPE_LAYOUT)/place.odb

$(TOP_LAYOUT)/floorplan.odb: $(TOP_PIPE_ABSTRACT)

$(LAYOUT_BUILD)/%/layout/floorplan.png: $(LAYOUT_BUILD)/%/layout/floorplan.odb flow/lib/picture.tcl
	$(picture_run)

$(LAYOUT_BUILD)/%/layout/place.png: $(LAYOUT_BUILD)/%/layout/place.odb flow/lib/picture.tcl
	$(picture_run)

.PHONY: layout-pipe layout-top layout-pictures layout-check
layout-pipe: $(PIPE_LAYOUT)/place.odb
layout-top: $(TOP_LAYOUT)/place.odb
layout-pictures: $(PIPE_LAYOUT)/floorplan.png $(PIPE_LAYOUT)/place.png $(TOP_LAYOUT)/floorplan.png $(TOP_LAYOUT)/place.png
layout-check: $(PIPE_LAYOUT)/place.odb $(TOP_LAYOUT)/place.odb
	$(PYTHON) scripts/check_floorplan.py --level pipe --def $(PIPE_LAYOUT)/place.def --flow flow/smj_pipe --platform $(LAYOUT_PLATFORM) \
	  --lef $(LAYOUT_PLATFORM)/lef/fakeregfile_32x46.lef
	$(PYTHON) scripts/check_floorplan.py --level top --def $(TOP_LAYOUT)/place.def --flow flow/kaval_smj --platform $(LAYOUT_PLATFORM) \
	  --lef $(LAYOUT_PLATFORM)/lef/fakeram_256x128.lef --lef $(PIPE_LAYOUT)/smj_pipe.lef

# stages after placement: scan, clock tree, global route, detailed route, finish, views
$(LAYOUT_BUILD)/%/layout/scan.odb: flow/%/scan.tcl flow/lib/scan.tcl flow/lib/ports.tcl $(LAYOUT_BUILD)/%/layout/place.odb
	$(layout_run)

$(LAYOUT_BUILD)/%/layout/clock.odb: flow/%/clock.tcl flow/lib/clock.tcl $(LAYOUT_BUILD)/%/layout/scan.odb
	$(layout_run)

$(LAYOUT_BUILD)/%/layout/groute.odb: flow/%/groute.tcl $(LAYOUT_BUILD)/%/layout/clock.odb
	$(layout_run)

$(LAYOUT_BUILD)/%/layout/route.odb: flow/%/route.tcl $(LAYOUT_BUILD)/%/layout/groute.odb
	$(layout_run)

$(LAYOUT_BUILD)/%/layout/final.odb: flow/%/finish.tcl $(LAYOUT_BUILD)/%/layout/route.odb
	$(layout_run)

# a level with an ECO file fixes its last violations on the routed database before the finish
$(LAYOUT_BUILD)/%/layout/eco.odb: flow/%/eco.tcl $(LAYOUT_BUILD)/%/layout/route.odb
	$(layout_run)

$(LAYOUT_BUILD)/%/layout/final.gds: $(LAYOUT_BUILD)/%/layout/final.odb scripts/merge_gds.py
	$(PYTHON_EXE) scripts/merge_gds.py --platform $(LAYOUT_PLATFORM) --def $(basename $<).def \
	  --lef $(LAYOUT_PLATFORM)/lef/fakeregfile_32x46.lef --black-box 'fake*' --out $@ > $(basename $@)_gds.log 2>&1 \
	  || { tail -n 20 $(basename $@)_gds.log; exit 1; }

# timing views, one session a corner, from the constraints without the slow library's driver
view_corners := SS TT FF
$(LAYOUT_BUILD)/%/layout/views.done: flow/%/views.tcl $(LAYOUT_BUILD)/%/layout/final.odb $(LAYOUT_BUILD)/%/views.sdc
	for corner in $(view_corners); do \
	  PLATFORM_DIR=$(LAYOUT_PLATFORM) THREADS=$(LAYOUT_THREADS) RESULTS_DIR=$(@D) VIEW_CORNER=$$corner \
	  VIEWS_SDC=$(LAYOUT_BUILD)/$*/views.sdc PIPE_ABSTRACT=$(TOP_PIPE_ABSTRACT) $(LAYOUT_TOOL) -exit $< > $(@D)/views_$$corner.log 2>&1 \
	  || { tail -n 20 $(@D)/views_$$corner.log; exit 1; }; \
	done
	touch $@

$(LAYOUT_BUILD)/%/layout/final.png: $(LAYOUT_BUILD)/%/layout/final.odb flow/lib/picture.tcl
	$(picture_run)

.PHONY: route-pipe views-pipe
route-pipe: $(PIPE_LAYOUT)/final.gds
views-pipe: $(PIPE_LAYOUT)/views.done $(PIPE_LAYOUT)/final.gds

# the top's stages after placement: chains through the pipes' own, the clock trunk, and the pipe's GDS in the merge
$(TOP_LAYOUT)/scan.odb: flow/lib/chains.tcl
$(TOP_LAYOUT)/clock.odb: flow/lib/chains.tcl flow/lib/trunk.tcl $(PIPE_LAYOUT)/views.done
$(TOP_LAYOUT)/groute.odb: flow/lib/trunk.tcl
$(TOP_LAYOUT)/route.odb: flow/lib/trunk.tcl flow/lib/reroute.tcl
$(TOP_LAYOUT)/eco.odb: flow/lib/trunk.tcl flow/lib/reroute.tcl flow/lib/chains.tcl
$(TOP_LAYOUT)/final.odb: flow/lib/chains.tcl $(PIPE_LAYOUT)/final.odb $(TOP_LAYOUT)/eco.odb

$(TOP_LAYOUT)/final.gds: $(TOP_LAYOUT)/final.odb $(PIPE_LAYOUT)/final.gds scripts/merge_gds.py
	$(PYTHON_EXE) scripts/merge_gds.py --platform $(LAYOUT_PLATFORM) --def $(basename $<).def \
	  --lef $(LAYOUT_PLATFORM)/lef/fakeram_256x128.lef --lef $(TOP_PIPE_ABSTRACT) --block-gds $(PIPE_LAYOUT)/final.gds \
	  --black-box 'fake*' --out $@ > $(basename $@)_gds.log 2>&1 || { tail -n 20 $(basename $@)_gds.log; exit 1; }

.PHONY: route-top views-top
route-top: $(TOP_LAYOUT)/final.gds
views-top: $(TOP_LAYOUT)/views.done $(TOP_LAYOUT)/final.gds
