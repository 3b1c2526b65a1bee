LAYOUT_TOOL ?= laypnr
PICTURE_TOOL ?= openroad
LAYOUT_PLATFORM ?= build/platform/asap7
LAYOUT_THREADS ?= 8
LAYOUT_DIR ?= build/layout
PIPE_NETLIST ?= build/flow/smj_pipe/synth.v
PIPE_SDC ?= constraints/smj_pipe.sdc
TOP_NETLIST ?= build/flow/kaval_smj/synth.v
TOP_SDC ?= constraints/kaval_smj.sdc

layout_netlist_smj_pipe = $(PIPE_NETLIST)
layout_sdc_smj_pipe = $(PIPE_SDC)
layout_netlist_kaval_smj = $(TOP_NETLIST)
layout_sdc_kaval_smj = $(TOP_SDC)
picture_lefs_smj_pipe = $(LAYOUT_PLATFORM)/lef/fakeregfile_32x46.lef
picture_lefs_kaval_smj = $(LAYOUT_PLATFORM)/lef/fakeram_256x128.lef $(LAYOUT_DIR)/smj_pipe/smj_pipe.lef

layout_run = mkdir -p $(@D) && \
  PLATFORM_DIR=$(LAYOUT_PLATFORM) THREADS=$(LAYOUT_THREADS) RESULTS_DIR=$(@D) \
  NETLIST=$(layout_netlist_$*) SDC=$(layout_sdc_$*) PIPE_ABSTRACT=$(LAYOUT_DIR)/smj_pipe/smj_pipe.lef \
  $(LAYOUT_TOOL) -exit $< > $(basename $@).log 2>&1 || { tail -20 $(basename $@).log; exit 1; }

.SECONDEXPANSION:
.SECONDARY:

$(LAYOUT_DIR)/%/floorplan.odb: flow/%/floorplan.tcl flow/%/setup.tcl flow/lib/setup.tcl $$(layout_netlist_$$*)
	$(layout_run)

$(LAYOUT_DIR)/%/pdn.odb: flow/%/pdn.tcl $(LAYOUT_DIR)/%/floorplan.odb
	$(layout_run)

$(LAYOUT_DIR)/%/place.odb: flow/%/place.tcl $(LAYOUT_DIR)/%/pdn.odb $$(layout_sdc_$$*)
	$(layout_run)

$(LAYOUT_DIR)/smj_pipe/smj_pipe.lef: $(LAYOUT_DIR)/smj_pipe/place.odb

$(LAYOUT_DIR)/kaval_smj/floorplan.odb: $(LAYOUT_DIR)/smj_pipe/smj_pipe.lef

$(LAYOUT_DIR)/%.png: $(LAYOUT_DIR)/%.odb flow/lib/picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(LAYOUT_PLATFORM) \
	PICTURE_LEFS="$(picture_lefs_$(patsubst %/,%,$(dir $*)))" PICTURE_DEF=$(LAYOUT_DIR)/$*.def PICTURE=$(abspath $@) \
	$(PICTURE_TOOL) -no_splash -exit flow/lib/picture.tcl > $(basename $@)_picture.log 2>&1

.PHONY: layout-pipe layout-top layout-pictures layout-check
layout-pipe: $(LAYOUT_DIR)/smj_pipe/place.odb
layout-top: $(LAYOUT_DIR)/kaval_smj/place.odb
layout-pictures: $(LAYOUT_DIR)/smj_pipe/floorplan.png $(LAYOUT_DIR)/smj_pipe/place.png \
  $(LAYOUT_DIR)/kaval_smj/floorplan.png $(LAYOUT_DIR)/kaval_smj/place.png
layout-check: $(LAYOUT_DIR)/smj_pipe/place.odb $(LAYOUT_DIR)/kaval_smj/place.odb
	python3 scripts/check_floorplan.py --level pipe --def $(LAYOUT_DIR)/smj_pipe/place.def --flow flow/smj_pipe \
	  --lef $(LAYOUT_PLATFORM)/lef/fakeregfile_32x46.lef
	python3 scripts/check_floorplan.py --level top --def $(LAYOUT_DIR)/kaval_smj/place.def --flow flow/kaval_smj \
	  --lef $(LAYOUT_PLATFORM)/lef/fakeram_256x128.lef --lef $(LAYOUT_DIR)/smj_pipe/smj_pipe.lef
