# ==============================================================================
# Makefile : library, synthesis, layout, checks and CI of jessheim_dpd
# ==============================================================================

SHELL         := /bin/bash
.SHELLFLAGS   := -eu -o pipefail -c
.DEFAULT_GOAL := all
.DELETE_ON_ERROR:

TOP      := jessheim_dpd
THREADS  ?= 4
PDK_ROOT ?= /opt/pdk
BUILD    := build
STAMPS   := $(BUILD)/stamps

include tools/tools.mk

# ------------------------------------------------------------------------------
#  Sources
# ------------------------------------------------------------------------------
RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
ifeq ($(strip $(RTL)),)
  $(error design.json lists no RTL)
endif

# The layout is built at the faster grade and signed off at both. Each grade's
# clock file sets the periods once; func.sdc derives the rest from them.
GRADES      := 133 177
GRADE       ?= 177
GRADE_SDC    = constraints/grade_$(1).sdc
FUNC_SDC    := $(call GRADE_SDC,$(GRADE)) constraints/func.sdc
SHIFT_SDC   := constraints/shift.sdc
SIGNOFF_CFG := signoff/$(TOP).toml
SIGNOFF_CFGS := $(SIGNOFF_CFG) signoff/$(TOP)_177.toml

# ------------------------------------------------------------------------------
#  Kit views
# ------------------------------------------------------------------------------
KIT_REF   := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_REF  := $(KIT_REF)/sg13g2_stdcell
SRAM_REF  := $(KIT_REF)/sg13g2_sram
CORNERS   := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

KIT_DIR   := $(BUILD)/kit
KIT_LIBS  := $(foreach corner,$(CORNERS),$(KIT_DIR)/sg13g2_stdcell_$(corner).lib)
KIT_LEF   := $(KIT_DIR)/sg13g2_stdcell.lef
KIT_LIST  := $(KIT_DIR)/approved_cells.txt
KIT_OUT   := $(KIT_LIBS) $(KIT_LEF) $(KIT_LIST)
KIT_IN    := $(foreach corner,$(CORNERS),$(CELL_REF)/lib/sg13g2_stdcell_$(corner).lib) \
             $(CELL_REF)/lef/sg13g2_stdcell.lef $(CELL_REF)/doc/sg13g2_stdcell.celllist
SLOW_LIB  := $(KIT_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib
TECH_LEF  := $(CELL_REF)/lef/sg13g2_tech.lef

SRAMS     := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist \
             RM_IHPSG13_1P_256x64_c2_bm_bist
SRAM_LIBS := $(foreach sram,$(SRAMS),$(SRAM_REF)/lib/$(sram)_slow_1p08V_125C.lib)
SRAM_LEFS := $(foreach sram,$(SRAMS),$(SRAM_REF)/lef/$(sram).lef)

# ------------------------------------------------------------------------------
#  Content stamps
# ------------------------------------------------------------------------------
# A stamp is rewritten only when the hash of its files and words changes, so
# a target is rebuilt on new content and never on a newer date alone.
define stamp
@mkdir -p $(STAMPS)
@{ sha256sum $(2); echo '$(3)'; } | sha256sum > $(STAMPS)/$(1).new
@if cmp -s $(STAMPS)/$(1).new $(STAMPS)/$(1).sha; then rm $(STAMPS)/$(1).new; \
 else mv $(STAMPS)/$(1).new $(STAMPS)/$(1).sha; echo "inputs of $(1) changed"; fi
endef

.PHONY: FORCE
FORCE:

# ------------------------------------------------------------------------------
#  Reduced library
# ------------------------------------------------------------------------------
.PHONY: kit
kit: $(KIT_OUT)

$(STAMPS)/kit.sha: FORCE
	$(call stamp,kit,scripts/reduce_library.py $(KIT_IN),)

$(KIT_OUT) &: $(STAMPS)/kit.sha
	python3 scripts/reduce_library.py --pdk-root $(PDK_ROOT) --out $(KIT_DIR)

# ------------------------------------------------------------------------------
#  Synthesis
# ------------------------------------------------------------------------------
SYNTH_DIR := $(BUILD)/synth
NETLIST   := $(SYNTH_DIR)/$(TOP).v

# Synthesis gives another netlist at another thread count, so its thread
# count is fixed.
SYNTH_THREADS := 8
SYNTH_IN  := $(RTL) $(FUNC_SDC) $(SYNTH_SCRIPT) tools/tools.mk $(SLOW_LIB) $(KIT_LEF) \
             $(TECH_LEF) $(SRAM_LIBS) $(SRAM_LEFS)

.PHONY: synth
synth: $(NETLIST)

$(STAMPS)/synth.sha: $(KIT_OUT) FORCE
	$(call stamp,synth,$(SYNTH_IN),$(SYNTH_RUN) threads $(SYNTH_THREADS))

# Synthesis reads each constraint file in a scope of its own, so it gets the
# grade's file and func.sdc joined into one.
$(NETLIST): $(STAMPS)/synth.sha
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	cat $(FUNC_SDC) > $(SYNTH_DIR)/func_$(GRADE).sdc
	SYNTH_TOP=$(TOP) SYNTH_OUT=$(SYNTH_DIR) SYNTH_RTL="$(RTL)" SYNTH_SDC=$(SYNTH_DIR)/func_$(GRADE).sdc \
	SYNTH_LIBS="$(SLOW_LIB)" SYNTH_MACRO_LIBS="$(SRAM_LIBS)" \
	SYNTH_LEFS="$(TECH_LEF) $(KIT_LEF) $(SRAM_LEFS)" THREADS=$(SYNTH_THREADS) \
	  $(SYNTH_RUN) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	if grep -qF '$(SYNTH_SDC_SKIPPED)' $(SYNTH_DIR)/synth.log; then \
	  grep -F '$(SYNTH_SDC_SKIPPED)' $(SYNTH_DIR)/synth.log | head; echo "synthesis skipped constraint lines"; exit 1; fi
	grep -A8 '^cells ' $(SYNTH_DIR)/synth.log

# ------------------------------------------------------------------------------
#  Layout stages
# ------------------------------------------------------------------------------
# Each stage is flow/STAGE.tcl, run from the project root. It opens the
# database of the stage before it in build/pnr and writes STAGE.odb and
# STAGE.def there. A stage is redone when its script, the common flow files,
# the constraints, the library views or the DEF of the stage before it change.
LAYOUT_STAGES ?= floorplan macros pins scan_swap pdn place spare scan_stitch detail_place
ROUTE_STAGES  ?= cts repair shift_hold global_route detail_route finish closure
PLACED        ?= $(lastword $(LAYOUT_STAGES))
PNR_DIR       := $(BUILD)/pnr
FLOW_COMMON   := $(filter-out $(LAYOUT_STAGES:%=flow/%.tcl) $(ROUTE_STAGES:%=flow/%.tcl) flow/views%.tcl \
                   flow/eco_%.tcl, $(wildcard flow/*.tcl))

LAYOUT_VIEWS  := $(FUNC_SDC) $(SHIFT_SDC) $(SLOW_LIB) $(KIT_LEF) $(TECH_LEF) $(SRAM_LIBS) $(SRAM_LEFS)

LAYOUT_ENV = LAYOUT_NETLIST=$(NETLIST) LAYOUT_SDC="$(FUNC_SDC)" LAYOUT_DIR=$(PNR_DIR) \
             LAYOUT_KIT=$(KIT_DIR) LAYOUT_THREADS=$(THREADS)

define layout_stage
.PHONY: $(1)
$(1): $(PNR_DIR)/$(1).def

$(STAMPS)/pnr_$(1).sha: $(2) $(KIT_OUT) FORCE
	$$(call stamp,pnr_$(1),flow/$(1).tcl $(FLOW_COMMON) $(LAYOUT_VIEWS) $(2),$(LAYOUT_TOOL))

$(PNR_DIR)/$(1).odb $(PNR_DIR)/$(1).def &: $(STAMPS)/pnr_$(1).sha
	mkdir -p $(PNR_DIR)/logs
	rm -f $(PNR_DIR)/$(1).odb $(PNR_DIR)/$(1).def
	$$(LAYOUT_ENV) $$(LAYOUT_RUN) flow/$(1).tcl > $(PNR_DIR)/logs/$(1).log 2>&1 \
	  || { tail -30 $(PNR_DIR)/logs/$(1).log; exit 1; }
	test -s $(PNR_DIR)/$(1).def || { echo "stage $(1) wrote no DEF"; exit 1; }
endef

previous := $(NETLIST)
$(foreach stage,$(LAYOUT_STAGES),$(eval $(call layout_stage,$(stage),$(previous)))$(eval \
  previous := $(PNR_DIR)/$(stage).def))

.PHONY: layout pin-table
layout: $(PNR_DIR)/$(PLACED).def

# The pins stay where release 1.0 put them. The table is written from that
# release's abstract and committed.
pin-table:
	python3 scripts/pin_table.py --lef views/jessheim_dpd.lef --commit $(RELEASE_1_0) --out flow/pin_positions.tcl

# The placed stage writes its own netlist beside its DEF.
PLACED_NETLIST := $(PNR_DIR)/$(PLACED).v

$(PLACED_NETLIST): $(PNR_DIR)/$(PLACED).def
	test -s $@ || { echo "stage $(PLACED) wrote no netlist"; exit 1; }

# ------------------------------------------------------------------------------
#  Clock tree and routing
# ------------------------------------------------------------------------------
# The stages after placement time the fast corner too, so its views join
# their stamps. The last stage writes the final DEF, database and netlist.
FAST_VIEWS := $(KIT_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib \
              $(foreach sram,$(SRAMS),$(SRAM_REF)/lib/$(sram)_fast_1p32V_m55C.lib)
ROUTED     := $(lastword $(ROUTE_STAGES))
FINAL_DEF  := $(PNR_DIR)/final.def
FINAL_GDS  := $(PNR_DIR)/final.gds

$(foreach stage,$(ROUTE_STAGES),$(eval $(call layout_stage,$(stage),$(previous) $(FAST_VIEWS) $(LAYOUT_HOOKS)))$(eval \
  previous := $(PNR_DIR)/$(stage).def))

.PHONY: route gds
route: $(FINAL_DEF)

$(FINAL_DEF) $(PNR_DIR)/final.v $(PNR_DIR)/final.odb: $(PNR_DIR)/$(ROUTED).def
	test -s $@ || { echo "stage $(ROUTED) wrote no $(notdir $@)"; exit 1; }

# ------------------------------------------------------------------------------
#  GDS
# ------------------------------------------------------------------------------
# The kit's cell and SRAM layouts are merged from the PDK by path.
GDS_IN := scripts/stream_gds.py $(CELL_REF)/gds/sg13g2_stdcell.gds \
          $(foreach sram,$(SRAMS),$(SRAM_REF)/gds/$(sram).gds)

gds: $(FINAL_GDS)

$(STAMPS)/gds.sha: $(FINAL_DEF) FORCE
	$(call stamp,gds,$(GDS_IN) $(FINAL_DEF),)

$(FINAL_GDS): $(STAMPS)/gds.sha
	python3 scripts/stream_gds.py --def $(FINAL_DEF) --out $@ --pdk-root $(PDK_ROOT) \
	  > $(PNR_DIR)/logs/gds.log 2>&1 || { tail -10 $(PNR_DIR)/logs/gds.log; exit 1; }
	tail -1 $(PNR_DIR)/logs/gds.log

# ------------------------------------------------------------------------------
#  ECO start
# ------------------------------------------------------------------------------
# A functional ECO starts from the routed release 2.0 database. It is rebuilt
# from that release's commit by that commit's own flow, in a build folder of
# its own and at a pinned thread count, and its DEF must give the digest that
# flow/eco_start.sha256 holds (run r16a's). Make's command-line variables are kept out of
# the inner run, so that nothing but the commit decides the result.
#
# Release 3.0 is a full layout, so make eco now rebuilds release 2.1's ECO on
# release 2.0. Its bad inputs eco-start-bad, eco-patch-bad and eco-apply-bad
# stay runnable but left make signoff with release 3.0; they passed in the
# sign-off of release 2.1 on commit 765ae0e.
ECO_LAYOUT       := $(BUILD)/eco
ECO_START_COMMIT := d3444cf
ECO_START_SOURCE := $(ECO_LAYOUT)/release_2_0
ECO_START_DIR    := $(ECO_LAYOUT)/start
ECO_START_DIGEST := flow/eco_start.sha256
ECO_START_FILES  := final.def final.odb final.v final.gds
ECO_START_OUT    := $(ECO_START_FILES:%=$(ECO_START_DIR)/%)
ECO_START_MAKE   := env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL $(MAKE) -C $(ECO_START_SOURCE) THREADS=8

.PHONY: eco-start eco-start-bad
eco-start: $(ECO_START_OUT)
	cd $(ECO_START_DIR) && sha256sum -c $(CURDIR)/$(ECO_START_DIGEST)

$(STAMPS)/eco_start.sha: FORCE
	$(call stamp,eco_start,$(ECO_START_DIGEST),$(ECO_START_COMMIT) $(LAYOUT_TOOL) $(SYNTH_TOOL) threads 8)

$(ECO_START_OUT) &: $(STAMPS)/eco_start.sha
	rm -rf $(ECO_START_SOURCE) $(ECO_START_DIR)
	mkdir -p $(ECO_START_SOURCE) $(ECO_START_DIR)
	git archive $(ECO_START_COMMIT) | tar -x -C $(ECO_START_SOURCE)
	$(ECO_START_MAKE) synth layout route gds > $(ECO_LAYOUT)/start.log 2>&1 \
	  || { tail -30 $(ECO_LAYOUT)/start.log; exit 1; }
	cp $(ECO_START_FILES:%=$(ECO_START_SOURCE)/build/pnr/%) $(ECO_START_DIR)/
	cp $(ECO_START_SOURCE)/build/synth/$(TOP).v $(ECO_START_DIR)/synth.v
	cd $(ECO_START_DIR) && sha256sum -c $(CURDIR)/$(ECO_START_DIGEST) \
	  || { echo "the rebuilt release 2.0 DEF differs from the recorded one"; mv final.def final.def.bad; exit 1; }

# A digest with one digit changed must fail the comparison with exit 1.
eco-start-bad: $(ECO_START_OUT)
	mkdir -p $(ECO_LAYOUT)/bad
	sed -E '1s/^(.{63})[0-9a-e]/\1f/; t; 1s/^(.{63})f/\10/' $(ECO_START_DIGEST) > $(ECO_LAYOUT)/bad/eco_start.sha256
	status=0; (cd $(ECO_START_DIR) && sha256sum --quiet -c $(CURDIR)/$(ECO_LAYOUT)/bad/eco_start.sha256) \
	  || status=$$?; \
	if [ $$status -ne 1 ]; then echo "expected exit 1 on the changed digest, got $$status"; exit 1; fi
	echo "the changed digest is refused, as it must be"

# ------------------------------------------------------------------------------
#  ECO stages
# ------------------------------------------------------------------------------
# Each stage is flow/STAGE.tcl. It opens the database of the stage before it
# in build/eco, the first one the start, and saves STAGE.odb and STAGE.def
# there. The patch description is turned into Tcl lists first. make eco-patch
# writes build/eco/patch/patch.json; ECO_PATCH names another, such as the
# test case.
ECO_PATCH     ?= $(BUILD)/eco/patch/patch.json
ECO_PATCH_TCL := $(ECO_LAYOUT)/patch.tcl
ECO_STAGES    := eco_apply eco_place eco_route eco_timing eco_shift eco_finish
ECO_COMMON    := flow/eco_common.tcl
ECO_SCRIPTS_eco_shift := flow/eco_timing.tcl
ECO_ENV        = $(LAYOUT_ENV) LAYOUT_DIR=$(ECO_LAYOUT) ECO_START=$(ECO_START_DIR)/final.odb \
                 ECO_PATCH_TCL=$(ECO_PATCH_TCL)
ECO_FINAL     := $(ECO_LAYOUT)/final.def
ECO_GDS       := $(ECO_LAYOUT)/final.gds

$(STAMPS)/eco_patch_tcl.sha: $(ECO_PATCH) FORCE
	$(call stamp,eco_patch_tcl,scripts/eco_patch_tcl.py $(ECO_PATCH),$(ECO_PATCH))

$(ECO_PATCH_TCL): $(STAMPS)/eco_patch_tcl.sha
	mkdir -p $(ECO_LAYOUT)
	python3 scripts/eco_patch_tcl.py --patch $(ECO_PATCH) --out $@

define eco_stage
.PHONY: $(1)
$(1): $(ECO_LAYOUT)/$(1).def

$(STAMPS)/$(1).sha: $(2) $(KIT_OUT) FORCE
	$$(call stamp,$(1),flow/$(1).tcl $(ECO_SCRIPTS_$(1)) $(ECO_COMMON) $(FLOW_COMMON) $(LAYOUT_VIEWS) \
	  $(FAST_VIEWS) $(LAYOUT_HOOKS) $(2),$(LAYOUT_TOOL))

$(ECO_LAYOUT)/$(1).odb $(ECO_LAYOUT)/$(1).def &: $(STAMPS)/$(1).sha
	mkdir -p $(ECO_LAYOUT)/logs
	rm -f $(ECO_LAYOUT)/$(1).odb $(ECO_LAYOUT)/$(1).def
	$$(ECO_ENV) $$(LAYOUT_RUN) flow/$(1).tcl > $(ECO_LAYOUT)/logs/$(1).log 2>&1 \
	  || { tail -30 $(ECO_LAYOUT)/logs/$(1).log; exit 1; }
	test -s $(ECO_LAYOUT)/$(1).def || { echo "stage $(1) wrote no DEF"; exit 1; }
endef

previous := $(ECO_START_DIR)/final.def $(ECO_PATCH_TCL)
$(foreach stage,$(ECO_STAGES),$(eval $(call eco_stage,$(stage),$(previous)))$(eval \
  previous := $(ECO_LAYOUT)/$(stage).def))

# The layout must meet setup and hold in both modes at both corners after
# the repairs. The stages go on where it does not, so that the result can be
# looked at, and the target fails at the end.
ECO_VERDICT = awk 'FNR == 1 {judged = 0} /:$$/ {judged = /after repair|final/} \
                judged && /(setup|hold) (WNS|TNS)/ && $$4 < 0 {print FILENAME ": " $$0; missed = 1} \
                END {exit missed}'

# The routed ECO is timed again at each grade, with the worst paths through
# the patch.
ECO_GRADE_REPORTS := $(GRADES:%=$(ECO_LAYOUT)/eco_grade_%.rpt)

define eco_grade_rule
$(STAMPS)/eco_grade_$(1).sha: $(ECO_LAYOUT)/eco_finish.def FORCE
	$$(call stamp,eco_grade_$(1),flow/eco_grade.tcl $(ECO_COMMON) $(FLOW_COMMON) $(call GRADE_SDC,$(1)) \
	  constraints/func.sdc $(FAST_VIEWS) $(ECO_LAYOUT)/eco_finish.def,$(LAYOUT_TOOL))

$(ECO_LAYOUT)/eco_grade_$(1).rpt: $(STAMPS)/eco_grade_$(1).sha
	$$(ECO_ENV) LAYOUT_SDC="$(call GRADE_SDC,$(1)) constraints/func.sdc" ECO_GRADE=$(1) \
	  $$(LAYOUT_RUN) flow/eco_grade.tcl > $(ECO_LAYOUT)/logs/eco_grade_$(1).log 2>&1 \
	  || { tail -30 $(ECO_LAYOUT)/logs/eco_grade_$(1).log; exit 1; }
endef
$(foreach grade,$(GRADES),$(eval $(call eco_grade_rule,$(grade))))

.PHONY: eco
eco: $(ECO_GDS) $(ECO_GRADE_REPORTS)
	cat $(ECO_STAGES:%=$(ECO_LAYOUT)/%.rpt) $(ECO_GRADE_REPORTS)
	$(ECO_VERDICT) $(ECO_LAYOUT)/eco_timing.rpt $(ECO_LAYOUT)/eco_shift.rpt $(ECO_LAYOUT)/eco_finish.rpt \
	  $(ECO_GRADE_REPORTS) || { echo "the ECO layout misses timing"; exit 1; }

$(ECO_FINAL) $(ECO_LAYOUT)/final.v $(ECO_LAYOUT)/final.odb: $(ECO_LAYOUT)/eco_finish.def
	test -s $@ || { echo "stage eco_finish wrote no $(notdir $@)"; exit 1; }

$(STAMPS)/eco_gds.sha: $(ECO_FINAL) FORCE
	$(call stamp,eco_gds,$(GDS_IN) $(ECO_FINAL),)

$(ECO_GDS): $(STAMPS)/eco_gds.sha
	python3 scripts/stream_gds.py --def $(ECO_FINAL) --out $@ --pdk-root $(PDK_ROOT) \
	  > $(ECO_LAYOUT)/logs/gds.log 2>&1 || { tail -10 $(ECO_LAYOUT)/logs/gds.log; exit 1; }
	tail -1 $(ECO_LAYOUT)/logs/gds.log

# The patch with one more stitch, whose scan source is wrong, must fail the
# apply stage with exit 1. The stitch names the scan data pin of the first
# scan flop in the start netlist and gives scan_en as its source. Any other
# exit means that the check did not run.
ECO_BAD_DIR := $(ECO_LAYOUT)/bad

.PHONY: eco-apply-bad
eco-apply-bad: $(ECO_START_OUT) $(ECO_PATCH) $(KIT_OUT)
	mkdir -p $(ECO_BAD_DIR)
	python3 -c 'import json, re, sys; patch = json.load(open(sys.argv[1])); \
	  flop = re.search(r"^\s*sg13g2_sdf\w+\s+\\?(\S+)\s", open(sys.argv[2]).read(), re.M).group(1); \
	  patch["scan_stitches"].append({"register": flop, "scan_in_net": "scan_en", "loads": [[flop, "SCD"]]}); \
	  json.dump(patch, open(sys.argv[3], "w"))' $(ECO_PATCH) $(ECO_START_DIR)/final.v $(ECO_BAD_DIR)/patch.json
	python3 scripts/eco_patch_tcl.py --patch $(ECO_BAD_DIR)/patch.json --out $(ECO_BAD_DIR)/patch.tcl
	status=0; $(ECO_ENV) LAYOUT_DIR=$(ECO_BAD_DIR) ECO_PATCH_TCL=$(ECO_BAD_DIR)/patch.tcl \
	  $(LAYOUT_RUN) flow/eco_apply.tcl > $(ECO_BAD_DIR)/eco_apply.log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ]; then tail -5 $(ECO_BAD_DIR)/eco_apply.log; \
	  echo "expected exit 1 on the wrong stitch, got $$status"; exit 1; fi
	grep '^fault: stitch of' $(ECO_BAD_DIR)/eco_apply.rpt
	echo "the patch with a wrong stitch is refused, as it must be"

# The chains of the ECO netlist are shifted through as those of the release,
# with the damaged copies that must fail.
.PHONY: eco-scan
eco-scan: $(ECO_LAYOUT)/final.v
	$(MAKE) --no-print-directory check-scan check-scan-bad FINAL_NETLIST=$(ECO_LAYOUT)/final.v \
	  STITCH_REPORT=$(ECO_LAYOUT)/eco_chains.rpt SIM_DIR=$(ECO_LAYOUT)/dftsim

.PHONY: frozen-config

# The frozen check's exceptions are the start cells that the ECO removes.
# The file is committed, so that sign-off reads it without the ECO's lists.
frozen-config: $(ECO_FINAL)
	python3 scripts/eco_frozen.py --dir $(ECO_LAYOUT) --start $(ECO_START_DIR)/final.def \
	  --out signoff/$(TOP).frozen.toml

# ------------------------------------------------------------------------------
#  Release layout
# ------------------------------------------------------------------------------
# Release 3.1 is the full flow with spare cells, so the hand-off views, the
# own checks of the routed design and the sign-off read build/pnr.
# RELEASE_LAYOUT=build/eco points them at the functional ECO instead.
RELEASE_LAYOUT  ?= $(PNR_DIR)
RELEASE_DEF     := $(RELEASE_LAYOUT)/final.def
RELEASE_ODB     := $(RELEASE_LAYOUT)/final.odb
RELEASE_GDS     := $(RELEASE_LAYOUT)/final.gds
RELEASE_NETLIST := $(RELEASE_LAYOUT)/final.v
ifeq ($(RELEASE_LAYOUT),$(ECO_LAYOUT))
  RELEASE_FLOORPLAN := $(ECO_START_SOURCE)/build/pnr/scan_swap.def
  RELEASE_STITCH    := $(ECO_LAYOUT)/eco_chains.rpt
else
  RELEASE_FLOORPLAN := $(PNR_DIR)/scan_swap.def
  RELEASE_STITCH    := $(PNR_DIR)/scan_stitch.rpt
endif

$(ECO_START_SOURCE)/build/pnr/scan_swap.def: $(ECO_START_OUT)
	test -s $@ || { echo "the release 2.0 build wrote no $(notdir $@)"; exit 1; }

$(ECO_LAYOUT)/eco_chains.rpt: $(ECO_LAYOUT)/eco_apply.def
	test -s $@ || { echo "stage eco_apply wrote no $(notdir $@)"; exit 1; }

# ------------------------------------------------------------------------------
#  Hand-off views
# ------------------------------------------------------------------------------
# Chip integration takes the routed GDS, the netlists, the abstract, the
# parasitics and constraints, and a timing model of each mode at each
# corner. The views scripts are kept out of FLOW_COMMON, so that they never
# redo the layout. Each timing session loads one corner and writes one
# model, because with several corners loaded the fast model takes the slow
# corner's clock-to-output.
VIEWS_DIR     := $(BUILD)/views
VIEWS_WORK    := $(VIEWS_DIR)/work
VIEWS_LOGS    := $(VIEWS_DIR)/logs
VIEWS_RUN      = python3 scripts/hand_off_views.py
VIEWS_ENV      = $(LAYOUT_ENV) LAYOUT_DIR=$(RELEASE_LAYOUT) VIEWS_DIR=$(VIEWS_DIR)
VIEWS_MODES   := func shift
VIEWS_BLOCKED := Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1

VIEWS_IN      := flow/views.tcl flow/views_timing.tcl scripts/hand_off_views.py $(FLOW_COMMON) \
                 $(RELEASE_ODB) $(RELEASE_DEF) $(KIT_LIBS) $(GRADES:%=constraints/grade_%.sdc) \
                 constraints/func.sdc $(SHIFT_SDC) $(TECH_LEF) \
                 $(foreach sram,$(SRAMS),$(foreach view,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m55C, \
                   $(SRAM_REF)/lib/$(sram)_$(view).lib))
VIEWS_SPEF    := $(CORNERS:%=$(VIEWS_DIR)/$(TOP)_%.spef)
VIEWS_EXPORT  := $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP)_pg.v $(VIEWS_WORK)/abstract.lef $(VIEWS_SPEF)
# The 133 MHz functional views keep the names of earlier releases, and the
# 177.333 MHz ones carry the grade. Shift is 25 MHz at either grade.
view_name      = $(TOP)$(if $(filter 133,$(1)),,_$(1))
VIEWS_SDC     := $(foreach grade,$(GRADES),$(CORNERS:%=$(VIEWS_DIR)/$(call view_name,$(grade))_func_%.sdc)) \
                 $(CORNERS:%=$(VIEWS_DIR)/$(TOP)_shift_%.sdc)
FUNC_MODELS   := $(foreach grade,$(GRADES),$(CORNERS:%=$(VIEWS_DIR)/$(call view_name,$(grade))_%.lib))
SHIFT_MODELS  := $(CORNERS:%=$(VIEWS_DIR)/$(TOP)_shift_%.lib)
VIEWS_LIB     := $(FUNC_MODELS) $(SHIFT_MODELS)
VIEWS_OUT     := $(VIEWS_DIR)/$(TOP).gds $(VIEWS_EXPORT) $(VIEWS_DIR)/$(TOP).lef $(VIEWS_SDC) \
                 $(VIEWS_LIB) $(VIEWS_DIR)/approved_cells.rpt

.PHONY: views
views: $(VIEWS_OUT)
	ls -l $(VIEWS_DIR) | awk 'NR > 1 && !/^d/ {printf "%12d  %s\n", $$5, $$9}'

$(STAMPS)/views.sha: $(RELEASE_DEF) $(RELEASE_ODB) FORCE
	$(call stamp,views,$(VIEWS_IN),$(LAYOUT_TOOL))

$(VIEWS_DIR)/$(TOP).gds: $(RELEASE_GDS)
	mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_EXPORT) &: $(STAMPS)/views.sha
	mkdir -p $(VIEWS_WORK) $(VIEWS_LOGS)
	rm -f $(VIEWS_EXPORT)
	$(VIEWS_ENV) $(LAYOUT_RUN) flow/views.tcl > $(VIEWS_LOGS)/export.log 2>&1 \
	  || { tail -20 $(VIEWS_LOGS)/export.log; exit 1; }

$(VIEWS_DIR)/$(TOP).lef: $(VIEWS_WORK)/abstract.lef
	$(VIEWS_RUN) lef --raw $< --tech-lef $(TECH_LEF) --blocked $(VIEWS_BLOCKED) --out $@

# Port budgets count from the mean clock arrival, which differs at each
# corner, so each mode and grade gets one plain SDC a corner. Arguments:
# mode, corner, grade, view name, constraint files.
define views_sdc
$(VIEWS_DIR)/$(4)_$(1)_$(2).sdc: $(VIEWS_SPEF)
	$$(VIEWS_ENV) VIEWS_STEP=constraints VIEWS_MODE=$(1) VIEWS_CORNER=$(2) VIEWS_GRADE=$(3) \
	  $$(LAYOUT_RUN) flow/views_timing.tcl > $(VIEWS_LOGS)/sdc_$(1)_$(3)_$(2).log 2>&1 \
	  || { tail -20 $(VIEWS_LOGS)/sdc_$(1)_$(3)_$(2).log; exit 1; }
	$$(VIEWS_RUN) sdc --source "$(5)" --description "$(1) mode at $(2), $(3) MHz grade" \
	  --sdc $(VIEWS_WORK)/$(1)_$(3)_$(2).sdc --ref $(VIEWS_WORK)/$(1)_$(3)_$(2).ref --corner $(2) --out $$@
endef
$(foreach grade,$(GRADES),$(foreach corner,$(CORNERS),$(eval $(call views_sdc,func,$(corner),$(grade),$\
  $(call view_name,$(grade)),$(call GRADE_SDC,$(grade)) and constraints/func.sdc))))
$(foreach corner,$(CORNERS),$(eval $(call views_sdc,shift,$(corner),133,$(TOP),$(SHIFT_SDC))))

# Each model is written in a session of its own. Arguments: mode, corner,
# grade, view name, file name.
define views_lib
$(VIEWS_DIR)/$(5).lib: $(VIEWS_DIR)/$(4)_$(1)_$(2).sdc $(VIEWS_DIR)/$(TOP).lef
	$$(VIEWS_ENV) VIEWS_STEP=model VIEWS_MODE=$(1) VIEWS_CORNER=$(2) VIEWS_GRADE=$(3) \
	  $$(LAYOUT_RUN) flow/views_timing.tcl > $(VIEWS_LOGS)/model_$(1)_$(3)_$(2).log 2>&1 \
	  || { tail -20 $(VIEWS_LOGS)/model_$(1)_$(3)_$(2).log; exit 1; }
	$$(VIEWS_RUN) lib --raw $(VIEWS_WORK)/$(5).lib --lef $(VIEWS_DIR)/$(TOP).lef --corner $(2) --mode $(1) \
	  --grade $(3) --out $$@
endef
$(foreach grade,$(GRADES),$(foreach corner,$(CORNERS),$(eval $(call views_lib,func,$(corner),$(grade),$\
  $(call view_name,$(grade)),$(call view_name,$(grade))_$(corner)))))
$(foreach corner,$(CORNERS),$(eval $(call views_lib,shift,$(corner),133,$(TOP),$(TOP)_shift_$(corner))))

$(VIEWS_DIR)/approved_cells.rpt: $(RELEASE_NETLIST) $(KIT_LIST)
	mkdir -p $(VIEWS_DIR)
	$(CHECK_CELLS) $(RELEASE_NETLIST) > $@ || { cat $@; exit 1; }
	tail -1 $@

# ------------------------------------------------------------------------------
#  View checks
# ------------------------------------------------------------------------------
# The views are read as make views left them, so these targets never rebuild
# the views or the layout. The abstract and models are held to the RTL's
# ports and the routed DEF, and the interface slack of each mode's models to
# the flat block's in that mode at the slow and fast corners, one corner a
# session.
VIEWCHECK_DIR       := $(BUILD)/viewcheck
VIEWCHECK_LEF       := $(VIEWS_DIR)/$(TOP).lef
VIEWCHECK_CORNERS   := slow fast
VIEWCHECK_STA        = sta -threads $(THREADS) -no_splash -exit
CHECK_VIEWS          = python3 scripts/check_views.py --floorplan-def $(RELEASE_DEF)
VIEW_FAULTS          = python3 tests/cases/view_faults.py

.PHONY: check-views check-views-bad
check-views:
	mkdir -p $(VIEWCHECK_DIR)
	status=0; \
	$(CHECK_VIEWS) --lef $(VIEWCHECK_LEF) --liberty $(FUNC_MODELS) --shift-liberty $(SHIFT_MODELS) \
	  || status=1; \
	for view in func:133 func:177 shift:133; do \
	  mode=$${view%:*}; grade=$${view#*:}; \
	  for corner in $(VIEWCHECK_CORNERS); do \
	    for run in flat model; do \
	      log=$(VIEWCHECK_DIR)/timing_$${mode}_$${grade}_$${corner}_$$run.log; \
	      echo "$$mode mode, $$grade MHz grade, $$corner corner, $$run run"; \
	      VIEW_MODE=$$mode VIEW_GRADE=$$grade VIEW_CORNER=$$corner VIEW_RUN=$$run VIEW_DIR=$(VIEWS_DIR) \
	      VIEW_WORK=$(VIEWCHECK_DIR)/$${mode}_$$grade $(VIEWCHECK_STA) scripts/check_views_timing.tcl > $$log 2>&1 \
	        || status=1; \
	      awk '/^Interface slack/ {shown = 1} shown || /cannot run/' $$log; \
	    done; \
	  done; \
	done; \
	exit $$status

# One LEF pin removed, one arc dropped from a functional model, and a shift
# model with one scan arc dropped and another scan port timed against the
# wrong clock must each fail the check with exit 1, and so must the slow
# model of each mode with every setup arc 50 ps longer against the flat
# block. Any other exit means that the check did not run.
VIEW_FAULT_PIN   := dac1_q[7]
VIEW_FAULT_ARC   := fb_q[3] hold_rising
VIEW_SCAN_ARC    := scan_in[15] hold_rising
VIEW_SCAN_CLOCK  := scan_out[15] clk
VIEW_FAULT_MOVE  := setup_rising 0.050
VIEW_FAULT_LIB   := $(VIEWS_DIR)/$(TOP)_slow_1p08V_125C.lib
VIEW_SCAN_LIB    := $(VIEWS_DIR)/$(TOP)_shift_slow_1p08V_125C.lib
VIEW_BAD_DIR     := $(VIEWCHECK_DIR)/bad
VIEW_MOVED_DIR   := $(VIEW_BAD_DIR)/moved

check-views-bad:
	mkdir -p $(VIEW_BAD_DIR)
	$(VIEW_FAULTS) --lef $(VIEWCHECK_LEF) --drop-pin '$(VIEW_FAULT_PIN)' --out $(VIEW_BAD_DIR)/$(TOP).lef
	$(VIEW_FAULTS) --liberty $(VIEW_FAULT_LIB) --drop-arc '$(word 1,$(VIEW_FAULT_ARC))' $(word 2,$(VIEW_FAULT_ARC)) \
	  --out $(VIEW_BAD_DIR)/$(notdir $(VIEW_FAULT_LIB))
	$(VIEW_FAULTS) --liberty $(VIEW_SCAN_LIB) --drop-arc '$(word 1,$(VIEW_SCAN_ARC))' $(word 2,$(VIEW_SCAN_ARC)) \
	  --out $(VIEW_BAD_DIR)/dropped_$(notdir $(VIEW_SCAN_LIB))
	$(VIEW_FAULTS) --liberty $(VIEW_BAD_DIR)/dropped_$(notdir $(VIEW_SCAN_LIB)) \
	  --relate-arcs '$(word 1,$(VIEW_SCAN_CLOCK))' $(word 2,$(VIEW_SCAN_CLOCK)) --out $(VIEW_BAD_DIR)/$(notdir $(VIEW_SCAN_LIB))
	status=0; $(CHECK_VIEWS) --lef $(VIEW_BAD_DIR)/$(TOP).lef --liberty $(FUNC_MODELS) --shift-liberty $(SHIFT_MODELS) \
	  > $(VIEW_BAD_DIR)/lef.txt || status=$$?; \
	if [ $$status -ne 1 ]; then cat $(VIEW_BAD_DIR)/lef.txt; echo "expected exit 1 on the LEF without a pin, got $$status"; exit 1; fi; \
	if ! grep -F 'LEF pins' $(VIEW_BAD_DIR)/lef.txt | grep -F 'FAIL' | grep -qF 'missing $(VIEW_FAULT_PIN)'; then \
	  cat $(VIEW_BAD_DIR)/lef.txt; echo "expected $(VIEW_FAULT_PIN) to be missing"; exit 1; fi; \
	grep FAIL $(VIEW_BAD_DIR)/lef.txt
	status=0; $(CHECK_VIEWS) --lef $(VIEWCHECK_LEF) \
	  --liberty $(filter-out $(VIEW_FAULT_LIB),$(FUNC_MODELS)) $(VIEW_BAD_DIR)/$(notdir $(VIEW_FAULT_LIB)) \
	  --shift-liberty $(SHIFT_MODELS) > $(VIEW_BAD_DIR)/liberty.txt || status=$$?; \
	if [ $$status -ne 1 ]; then cat $(VIEW_BAD_DIR)/liberty.txt; echo "expected exit 1 on the model without an arc, got $$status"; exit 1; fi; \
	if ! grep -F 'FAIL' $(VIEW_BAD_DIR)/liberty.txt | grep -qF '$(word 1,$(VIEW_FAULT_ARC)) lacks $(word 2,$(VIEW_FAULT_ARC))'; then \
	  cat $(VIEW_BAD_DIR)/liberty.txt; echo "expected $(VIEW_FAULT_ARC) to be missing"; exit 1; fi; \
	grep FAIL $(VIEW_BAD_DIR)/liberty.txt
	status=0; $(CHECK_VIEWS) --lef $(VIEWCHECK_LEF) --liberty $(FUNC_MODELS) \
	  --shift-liberty $(filter-out $(VIEW_SCAN_LIB),$(SHIFT_MODELS)) $(VIEW_BAD_DIR)/$(notdir $(VIEW_SCAN_LIB)) \
	  > $(VIEW_BAD_DIR)/scan.txt || status=$$?; \
	if [ $$status -ne 1 ]; then cat $(VIEW_BAD_DIR)/scan.txt; echo "expected exit 1 on the shift model without a scan arc, got $$status"; exit 1; fi; \
	if ! grep -F 'FAIL' $(VIEW_BAD_DIR)/scan.txt | grep -qF '$(word 1,$(VIEW_SCAN_ARC)) lacks $(word 2,$(VIEW_SCAN_ARC)) from fb_clk'; then \
	  cat $(VIEW_BAD_DIR)/scan.txt; echo "expected $(VIEW_SCAN_ARC) to be missing"; exit 1; fi; \
	if ! grep -F 'FAIL' $(VIEW_BAD_DIR)/scan.txt | grep -qF '$(word 1,$(VIEW_SCAN_CLOCK)) has rising_edge from $(word 2,$(VIEW_SCAN_CLOCK))'; then \
	  cat $(VIEW_BAD_DIR)/scan.txt; echo "expected $(word 1,$(VIEW_SCAN_CLOCK)) against the wrong clock"; exit 1; fi; \
	grep FAIL $(VIEW_BAD_DIR)/scan.txt
	mkdir -p $(VIEW_MOVED_DIR)
	for mode in $(VIEWS_MODES); do \
	  lib=$$([ $$mode = func ] && echo $(VIEW_FAULT_LIB) || echo $(VIEW_SCAN_LIB)); \
	  $(VIEW_FAULTS) --liberty $$lib --move-arcs $(VIEW_FAULT_MOVE) --out $(VIEW_MOVED_DIR)/$$(basename $$lib); \
	  for run in flat model; do \
	    status=0; \
	    VIEW_MODE=$$mode VIEW_CORNER=slow VIEW_RUN=$$run VIEW_DIR=$(VIEWS_DIR) VIEW_WORK=$(VIEW_MOVED_DIR) \
	    VIEW_MODEL=$(VIEW_MOVED_DIR)/$$(basename $$lib) $(VIEWCHECK_STA) scripts/check_views_timing.tcl \
	      > $(VIEW_MOVED_DIR)/$${mode}_$$run.log 2>&1 || status=$$?; \
	    expected=$$([ $$run = flat ] && echo 0 || echo 1); \
	    if [ $$status -ne $$expected ]; then tail -12 $(VIEW_MOVED_DIR)/$${mode}_$$run.log; \
	      echo "expected exit $$expected from the $$run run of the moved $$mode model, got $$status"; exit 1; fi; \
	  done; \
	done
	if ! grep -Eq '^  (modem|feedback) input +setup .*FAIL' $(VIEW_MOVED_DIR)/func_model.log; then \
	  cat $(VIEW_MOVED_DIR)/func_model.log; echo "expected the input setup slack to differ"; exit 1; fi
	if ! grep -Eq '^  scan input (clk|fb_clk) +setup .*FAIL' $(VIEW_MOVED_DIR)/shift_model.log; then \
	  cat $(VIEW_MOVED_DIR)/shift_model.log; echo "expected the scan input setup slack to differ"; exit 1; fi
	grep FAIL $(VIEW_MOVED_DIR)/func_model.log $(VIEW_MOVED_DIR)/shift_model.log
	echo "the LEF without $(VIEW_FAULT_PIN), the models without $(VIEW_FAULT_ARC) and $(VIEW_SCAN_ARC)," \
	  "$(word 1,$(VIEW_SCAN_CLOCK)) against $(word 2,$(VIEW_SCAN_CLOCK)), and the models with setup arcs" \
	  "moved by $(word 2,$(VIEW_FAULT_MOVE)) ns are refused, as they must be"

# The abstract must equal release 2.1's in outline, pins, shapes, layers and
# pin order. Only the antenna figures may differ, since they follow the routed
# wire at each pin; pin_antenna.csv gives the new ones. The bad input moves
# one pin by a track.
ABSTRACT_RELEASE   := 765ae0e
ABSTRACT_DIR       := $(BUILD)/abstract
ABSTRACT_REFERENCE := $(ABSTRACT_DIR)/release_$(ABSTRACT_RELEASE).lef
ABSTRACT_ANTENNAS  := doc/pin_antenna.csv
COMPARE_ABSTRACT   := python3 scripts/compare_abstract.py --reference $(ABSTRACT_REFERENCE)

.PHONY: abstract-compare abstract-compare-bad pin-antennas
$(ABSTRACT_REFERENCE):
	mkdir -p $(ABSTRACT_DIR)
	git show $(ABSTRACT_RELEASE):views/$(TOP).lef > $@.new
	mv $@.new $@

abstract-compare: $(ABSTRACT_REFERENCE) $(VIEWS_DIR)/$(TOP).lef
	$(COMPARE_ABSTRACT) --built $(VIEWS_DIR)/$(TOP).lef

abstract-compare-bad: $(ABSTRACT_REFERENCE) $(VIEWS_DIR)/$(TOP).lef
	$(COMPARE_ABSTRACT) --built $(VIEWS_DIR)/$(TOP).lef --moved-copy $(ABSTRACT_DIR)/moved.lef
	status=0; $(COMPARE_ABSTRACT) --built $(ABSTRACT_DIR)/moved.lef > $(ABSTRACT_DIR)/moved.log 2>&1 || status=$$?; \
	cat $(ABSTRACT_DIR)/moved.log; \
	if [ $$status -eq 0 ] || ! grep -q 'lines differ apart from antenna figures' $(ABSTRACT_DIR)/moved.log; then \
	  echo "the abstract with a moved pin was not refused"; exit 1; fi
	echo "the abstract with a moved pin is refused, as it must be"

pin-antennas: $(ABSTRACT_REFERENCE) $(VIEWS_DIR)/$(TOP).lef
	$(COMPARE_ABSTRACT) --built $(VIEWS_DIR)/$(TOP).lef --antenna-table $(ABSTRACT_ANTENNAS)

# ------------------------------------------------------------------------------
#  Layout checks
# ------------------------------------------------------------------------------
CHECK_DIR := $(BUILD)/check

.PHONY: check-placed
check-placed: $(PNR_DIR)/$(PLACED).def
	mkdir -p $(CHECK_DIR)
	for mode in func shift; do \
	  $(LAYOUT_ENV) CHECK_STAGE=$(PLACED) CHECK_MODE=$$mode CHECK_SDC="$$( [ $$mode = func ] && echo $(FUNC_SDC) || echo $(SHIFT_SDC) )" \
	    CHECK_DIR=$(CHECK_DIR) $(LAYOUT_RUN) scripts/check_placed.tcl \
	    > $(CHECK_DIR)/check_$$mode.log 2>&1 || { grep '^check_placed' $(CHECK_DIR)/check_$$mode.log; exit 1; }; \
	  grep '^check_placed' $(CHECK_DIR)/check_$$mode.log; \
	done
	comm -12 <(sort $(CHECK_DIR)/unconstrained_func.txt) <(sort $(CHECK_DIR)/unconstrained_shift.txt) \
	  > $(CHECK_DIR)/unconstrained.txt
	if [ -s $(CHECK_DIR)/unconstrained.txt ]; then \
	  echo "endpoints unconstrained in every mode:"; head -20 $(CHECK_DIR)/unconstrained.txt; exit 1; fi
	echo "constraints, macros and supplies pass on $(PLACED)"

# Setup endpoints at or below FAILING_THRESHOLD at a stage, one line each, for
# reading the failing paths by unit and register group
FAILING_STAGE     ?= $(PLACED)
FAILING_THRESHOLD ?= 0.0

.PHONY: failing-endpoints
failing-endpoints: $(PNR_DIR)/$(FAILING_STAGE).def
	$(LAYOUT_ENV) FAILING_STAGE=$(FAILING_STAGE) FAILING_THRESHOLD=$(FAILING_THRESHOLD) \
	  FAILING_OUT=$(PNR_DIR)/failing_$(FAILING_STAGE).tsv $(LAYOUT_RUN) scripts/failing_endpoints.tcl \
	  > $(PNR_DIR)/logs/failing_$(FAILING_STAGE).log 2>&1 || { tail -10 $(PNR_DIR)/logs/failing_$(FAILING_STAGE).log; exit 1; }
	python3 scripts/failing_groups.py $(PNR_DIR)/failing_$(FAILING_STAGE).tsv

# ------------------------------------------------------------------------------
#  Approved cells
# ------------------------------------------------------------------------------
CHECK_CELLS = python3 scripts/check_cells.py --approved $(KIT_LIST) \
                --macros $(SRAM_REF)/lef

.PHONY: check-cells check-cells-layout check-cells-bad
check-cells: $(NETLIST) $(KIT_LIST)
	$(CHECK_CELLS) $(NETLIST)

check-cells-layout: $(PLACED_NETLIST) $(KIT_LIST)
	$(CHECK_CELLS) $(PLACED_NETLIST)

# The hand-written netlist holds removed cells, so the report must fail on it
# with exit 1. Any other exit means the check itself did not run.
check-cells-bad: $(KIT_LIST)
	status=0; $(CHECK_CELLS) tests/cases/bad_cells.v || status=$$?; \
	if [ $$status -ne 1 ]; then echo "expected exit 1 on the bad netlist, got $$status"; exit 1; fi
	echo "the bad netlist is refused, as it must be"

# ------------------------------------------------------------------------------
#  Equivalence
# ------------------------------------------------------------------------------
EQUIV_DIR  := $(BUILD)/equiv
EQUIV_LIBS := $(SLOW_LIB) $(SRAM_LIBS)

.PHONY: equiv equiv-synth
equiv: $(PLACED_NETLIST) $(NETLIST)
	$(EQUIV_RUN) --top $(TOP) --netlist $(PLACED_NETLIST) --work $(EQUIV_DIR)/layout \
	  --rtl $(RTL) --lib $(EQUIV_LIBS) --hints $(SYNTH_DIR)/stages

equiv-synth: $(NETLIST)
	$(EQUIV_RUN) --top $(TOP) --netlist $(NETLIST) --work $(EQUIV_DIR)/synth \
	  --rtl $(RTL) --lib $(EQUIV_LIBS) --hints $(SYNTH_DIR)/stages

# ------------------------------------------------------------------------------
#  Functional ECO patch
# ------------------------------------------------------------------------------
# The patch turns the netlist of the start layout into the new synthesis
# netlist. Every endpoint is compared by function, the patch is applied to a
# copy of the start netlist, and that copy must be proved equal to the new
# netlist register by register before patch.json is written.
START_NETLIST ?= build/eco/start/final.v
ECO_DIR       := $(BUILD)/eco/patch
ECO_PATCH     := $(ECO_DIR)/patch.json
ECO_LIBS      := $(SLOW_LIB) $(SRAM_LIBS)
ECO_RUN        = python3 scripts/eco_patch.py --start-netlist $(START_NETLIST) --new-netlist $(NETLIST) \
                   --liberty $(ECO_LIBS) --prove "$(ECO_PROVE_RUN)"

.PHONY: eco-patch eco-patch-bad
eco-patch: $(ECO_PATCH)

$(STAMPS)/eco_patch.sha: $(NETLIST) $(START_NETLIST) $(KIT_OUT) FORCE
	$(call stamp,eco_patch,scripts/eco_patch.py $(START_NETLIST) $(NETLIST) $(ECO_LIBS) $(ECO_PROVE_FILES),$(ECO_RUN))

$(ECO_PATCH): $(STAMPS)/eco_patch.sha
	mkdir -p $(ECO_DIR)
	$(ECO_RUN) --out $@ 2>&1 | tee $(ECO_DIR)/eco_patch.log

# The patch with one reconnect left out must fail the proof with exit 1.
# Where every reconnect replaces a removed driver, the first one takes the
# net of another instead. Any other exit means that the check did not run.
eco-patch-bad: $(ECO_PATCH)
	mkdir -p $(ECO_DIR)/bad
	status=0; $(ECO_RUN) --out $(ECO_DIR)/bad/patch.json --check-only $(ECO_PATCH) --drop-reconnect \
	  > $(ECO_DIR)/bad/check.log 2>&1 || status=$$?; \
	grep -E 'bad input|differs|proof: exit|check of the patch' $(ECO_DIR)/bad/check.log; \
	if [ $$status -ne 1 ]; then echo "expected exit 1 on the patch without a reconnect, got $$status"; exit 1; fi; \
	if ! grep -q 'register-by-register proof: exit 1 ' $(ECO_DIR)/bad/check.log; then \
	  echo "expected the register-by-register proof to fail"; exit 1; fi
	echo "the patch with a reconnect left out or crossed is refused, as it must be"

# ------------------------------------------------------------------------------
#  Surviving mutants
# ------------------------------------------------------------------------------
# Each mutant of tests/mutants is proved against the original module from
# reset, MUTANT_JOBS at a time. Only exit 0 is a proof. The frozen prev_q
# mutant is caught by the testbench, so its proof must end with exit 1.
MUTANT_DIR   := $(BUILD)/mutants
MUTANT_LIBS  := $(EQUIV_LIBS)
MUTANT_JOBS  ?= 2
MUTANTS      ?= adaptation_history0:adaptation_engine window_prev_q:window_unit \
                window_prev_i_unreset:window_unit window_prev_gate_open:window_unit \
                capture_strobe_track_deselected:capture_unit
MUTANT_BAD   := window_prev_q_frozen:window_unit

define prove_mutant
$(MUTANT_RUN) --patch tests/mutants/$(word 1,$(subst :, ,$(1))).patch \
  --top $(word 2,$(subst :, ,$(1))) --rtl $(RTL) --lib $(MUTANT_LIBS) \
  --work $(MUTANT_DIR)/$(word 1,$(subst :, ,$(1))) --clock clk --reset rst_n=0
endef

.PHONY: prove-mutants prove-mutants-bad
prove-mutants: $(KIT_OUT)
	mkdir -p $(MUTANT_DIR)
	rm -f $(MUTANT_DIR)/*.exit
	printf '%s\n' $(MUTANTS) | xargs -P $(MUTANT_JOBS) -I {} $(MAKE) --no-print-directory \
	  prove-mutant-one MUTANT={} || true
	@failed=""; \
	for mutant in $(MUTANTS); do \
	  name=$${mutant%%:*}; \
	  grep '^mutants:' $(MUTANT_DIR)/$$name.log || echo "mutants: $$name: no summary, see $(MUTANT_DIR)/$$name.log"; \
	  [ "$$(cat $(MUTANT_DIR)/$$name.exit 2>/dev/null)" = 0 ] || failed="$$failed $$name"; \
	done; \
	if [ -n "$$failed" ]; then echo "not proved:$$failed"; exit 1; fi

# One proof, with its log and exit beside the work folder
.PHONY: prove-mutant-one
prove-mutant-one:
	status=0; $(call prove_mutant,$(MUTANT)) > $(MUTANT_DIR)/$(word 1,$(subst :, ,$(MUTANT))).log 2>&1 \
	  || status=$$?; echo $$status > $(MUTANT_DIR)/$(word 1,$(subst :, ,$(MUTANT))).exit

prove-mutants-bad: $(KIT_OUT)
	status=0; $(call prove_mutant,$(MUTANT_BAD)) || status=$$?; \
	if [ $$status -ne 1 ]; then echo "expected exit 1 on the observable mutant, got $$status"; exit 1; fi
	echo "the observable mutant is not proved, as it must not be"

# Where the equivalence checker gives no answer, a mutant is proved at the cut
# that reads its registers: the two designs side by side from reset, with the
# signals of tests/mutants/cuts.json asserted equal, together with the
# invariants that make them provable. A module with synchronous resets is held
# in reset for its first edges, inputs that registers under the same reset
# drive may be held at 0 in reset, and a module's own input assertions may be
# taken as assumptions (tests/mutants/cuts.json says which). The frozen prev_q
# mutant and the update unit's port B command held in reset must fail there.
CUT_DIR   := $(BUILD)/mutant_cuts
CUT_JOBS  ?= 2
CUT_WALL  ?= 3600
MUTANT_CUTS ?= window_prev_i_unreset window_prev_gate_open window_prev_q \
               capture_strobe_track_deselected adaptation_history0 update_ram_men_unreset
CUT_RUN    = python3 scripts/mutant_cut.py --cuts tests/mutants/cuts.json --rtl $(RTL) \
               --macros $(SRAM_LIBS) --wall $(CUT_WALL)

.PHONY: prove-mutant-cuts prove-mutant-cuts-bad prove-mutant-cut-one
prove-mutant-cuts:
	mkdir -p $(CUT_DIR)
	rm -f $(CUT_DIR)/*.exit
	printf '%s\n' $(MUTANT_CUTS) | xargs -P $(CUT_JOBS) -I {} $(MAKE) --no-print-directory \
	  prove-mutant-cut-one CUT={} || true
	@failed=""; \
	for name in $(MUTANT_CUTS); do \
	  grep '^mutant_cut:' $(CUT_DIR)/$$name.log || echo "mutant_cut: $$name: no summary, see $(CUT_DIR)/$$name.log"; \
	  [ "$$(cat $(CUT_DIR)/$$name.exit 2>/dev/null)" = 0 ] || failed="$$failed $$name"; \
	done; \
	if [ -n "$$failed" ]; then echo "not proved:$$failed"; exit 1; fi

prove-mutant-cut-one:
	status=0; $(CUT_RUN) --patch tests/mutants/$(CUT).patch --work $(CUT_DIR)/$(CUT) \
	  > $(CUT_DIR)/$(CUT).log 2>&1 || status=$$?; echo $$status > $(CUT_DIR)/$(CUT).exit

prove-mutant-cuts-bad:
	mkdir -p $(CUT_DIR)
	status=0; $(CUT_RUN) --patch tests/mutants/window_prev_q_frozen.patch --work $(CUT_DIR)/bad \
	  || status=$$?; \
	if [ $$status -ne 1 ]; then echo "expected exit 1 on the observable mutant, got $$status"; exit 1; fi
	echo "the observable mutant fails at its cut, as it must"
	status=0; $(CUT_RUN) --patch tests/mutants/update_ram_men_held.patch --work $(CUT_DIR)/bad_held \
	  || status=$$?; \
	if [ $$status -ne 1 ]; then echo "expected exit 1 on the held port B command, got $$status"; exit 1; fi
	echo "the held port B command fails at its cut, as it must"

# ------------------------------------------------------------------------------
#  Gated modules against release 1.0
# ------------------------------------------------------------------------------
# Each module named in GATED_MODULES is proved equal to its form in release
# 1.0 from reset, side by side. Only exit 0 is a proof; exit 2 is no answer.
# The capture unit and the configuration unit change their function in
# release 1.2, so their proofs stand at release 1.1 (commit fcf0137) only.
# Release 2.0 moves cycles inside the actuator, the adaptation engine and the
# LUT update unit (the actuator's output register, the engine's first buffer
# read and step stage, the update unit's held sum), so their ports differ from
# release 1.0 and their proofs stand at release 1.2; the LUT access trace
# compares the block with release 2.0 instead, whose accesses equal release
# 1.2's.
RELEASE_1_0   := 6075fe6
GATED_DIR     := $(BUILD)/gated
# Release 3.1 resets the delay line's SRAM pin registers synchronously, so in a
# reset they clear one edge after release 1.0's did, by design (specification,
# section 5.2), and reference_delay has left the list.
GATED_MODULES ?= lut_ram window_unit envelope_unit status_unit feedback_fifo

GATED_OPTIONS_config_unit   := --drop-golden slot_phase --drop-gated slot_onehot
GATED_OPTIONS_lut_ram       := --reset none
# The status unit's port registers take the port reset and, synchronously, the
# clocked reset. With both resets driven together it must equal release 1.0,
# leaving an edge at the very end of a clear to timing's removal check, and
# the rule on reset glitches off. The testbench judges the two resets apart.
GATED_OPTIONS_status_unit   := --constant scan_en=0 port_rst_n=rst_n --race-hold --crossings
GATED_OPTIONS_feedback_fifo := --clock clk fb_clk --reset rst_n=0 fb_rst_n=0 rst_n_raw=0 --crossings

.PHONY: prove-gated prove-gated-bad
prove-gated: $(KIT_OUT)
	mkdir -p $(GATED_DIR)
	@$(foreach module,$(GATED_MODULES), \
	  ( status=0; $(GATED_RUN) --top $(module) --rtl $(RTL) --lib $(EQUIV_LIBS) --release $(RELEASE_1_0) \
	      --work $(GATED_DIR)/$(module) --clock clk --reset rst_n=0 $(GATED_OPTIONS_$(module)) \
	      > $(GATED_DIR)/$(module).log 2>&1 || status=$$?; echo $$status > $(GATED_DIR)/$(module).exit ) &) \
	wait
	@failed=""; \
	for module in $(GATED_MODULES); do \
	  grep '^gated:' $(GATED_DIR)/$$module.log || echo "gated: $$module: no summary, see $(GATED_DIR)/$$module.log"; \
	  [ "$$(cat $(GATED_DIR)/$$module.exit)" = 0 ] || failed="$$failed $$module"; \
	done; \
	if [ -n "$$failed" ]; then echo "not proved:$$failed"; exit 1; fi

# The window unit with its suffix store frozen is caught by the testbench, so
# its proof against release 1.0 must end with exit 1.
GATED_BAD_PATCH := tests/mutants/window_prev_q_frozen.patch

.PHONY: prove-gated-bad
prove-gated-bad: $(KIT_OUT)
	mkdir -p $(GATED_DIR)
	status=0; $(GATED_RUN) --top window_unit --rtl $(RTL) --lib $(EQUIV_LIBS) --release $(RELEASE_1_0) \
	  --patch $(GATED_BAD_PATCH) --work $(GATED_DIR)/bad --clock clk --reset rst_n=0 \
	  > $(GATED_DIR)/bad.log 2>&1 || status=$$?; \
	grep '^gated:' $(GATED_DIR)/bad.log; \
	if [ $$status -ne 1 ]; then echo "expected exit 1 on the frozen suffix store, got $$status"; exit 1; fi
	echo "the window unit with a frozen suffix store is not proved equal, as it must not be"

# ------------------------------------------------------------------------------
#  Sign-off
# ------------------------------------------------------------------------------
.PHONY: lock bench early
lock:
	signoff lock

# The bench runs, its mutants and, since RTL freeze, its coverage. The
# bench runs again at the 177.333 MHz period.
bench:
	signoff run $(SIGNOFF_CFG) -j $(THREADS) --only lock,design,bench,coverage,mutants \
	  --out $(BUILD)/signoff/bench

bench-177:
	signoff run signoff/$(TOP)_177.toml -j $(THREADS) --only design,bench --out $(BUILD)/signoff/bench_177

# design_177.json is design.json with the clocks and grade constraints of the
# 177.333 MHz grade. The check rebuilds it and compares, and must fail on the
# 133 MHz grade's file.
DESIGN_GRADE = python3 scripts/grade_design.py --design design.json

.PHONY: bench-177 design-grades design-grades-check design-grades-check-bad
design-grades:
	$(DESIGN_GRADE) --grade-sdc $(call GRADE_SDC,177) --out design_177.json

design-grades-check:
	mkdir -p $(BUILD)/design
	$(DESIGN_GRADE) --grade-sdc $(call GRADE_SDC,177) --out $(BUILD)/design/design_177.json
	cmp design_177.json $(BUILD)/design/design_177.json || { echo "design_177.json is out of date: make design-grades"; exit 1; }

design-grades-check-bad:
	mkdir -p $(BUILD)/design
	$(DESIGN_GRADE) --grade-sdc $(call GRADE_SDC,133) --out $(BUILD)/design/design_133.json
	if cmp -s design_177.json $(BUILD)/design/design_133.json; then \
	  echo "the 133 MHz description was taken for the 177.333 MHz one"; exit 1; fi
	echo "a description of the wrong grade is refused, as it must be"

early: $(PNR_DIR)/$(PLACED).def
	signoff run $(SIGNOFF_CFG) --early $(PNR_DIR)/$(PLACED).def --out $(BUILD)/signoff/early

# The IR check feeds each rail where the chip's TopMetal2 straps cross the
# block's TopMetal1 straps. The points are committed, and are written again
# only when the block's grid or the chip's straps change.
FEED_DEF          ?= $(RELEASE_DEF)
CHIP_STRAP_PITCH  := 75.6
CHIP_STRAP_WIDTH  := 2.2
CHIP_STRAP_OFFSET := 13.6

.PHONY: feed-points
feed-points:
	python3 scripts/feed_points.py --def $(FEED_DEF) --pitch $(CHIP_STRAP_PITCH) \
	  --width $(CHIP_STRAP_WIDTH) --offset $(CHIP_STRAP_OFFSET) --out signoff/$(TOP).feed.toml

# For comparison, the drop with the supply ideal along every TopMetal1 strap,
# as the IR figure was taken up to release 1.1: a copy of the configuration
# without the feed points.
IR_IDEAL_DIR := $(BUILD)/signoff/ideal_feed

.PHONY: ir-ideal
ir-ideal: $(RELEASE_GDS)
	mkdir -p $(IR_IDEAL_DIR)
	python3 -c 'import sys; text = open(sys.argv[1]).read(); cut = text.replace(" \"" + sys.argv[2] + "\",", ""); \
	  sys.exit("no feed points to leave out") if cut == text else open(sys.argv[3], "w").write(cut)' \
	  $(SIGNOFF_CFG) signoff/$(TOP).feed.toml $(IR_IDEAL_DIR)/$(TOP).toml
	signoff run $(IR_IDEAL_DIR)/$(TOP).toml -j $(THREADS) --only power,ir --out $(IR_IDEAL_DIR)/run

# ------------------------------------------------------------------------------
#  Long testbench runs
# ------------------------------------------------------------------------------
# The long forms of the runs in tb/long_runs.txt, outside CI, in Verilator as
# the sign-off bench runs, with the kit's SRAM models. The kit's clock gate
# model does not build in Verilator, so the testbench's own stands in. A run
# fails on any BENCH FAIL, on a last BENCH line other than BENCH PASS, on a
# non-zero exit and when it has not finished within BENCH_LONG_WALL seconds.
BENCH_LONG_DIR     := $(BUILD)/bench_long
BENCH_LONG_LIST    := tb/long_runs.txt
BENCH_LONG_WALL    ?= 3600
BENCH_LONG_THREADS ?= 2
BENCH_LONG_PERIOD  := $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
BENCH_FILES        := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
BENCH_SRAM_MODELS  := $(SRAM_REF)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                      $(SRAM_REF)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                      $(foreach sram,$(SRAMS),$(SRAM_REF)/verilog/$(sram).v)
BENCH_LONG_BIN     := $(BENCH_LONG_DIR)/obj/bench

$(BENCH_LONG_BIN): $(RTL) $(BENCH_FILES) tb/cell_models.sv
	mkdir -p $(BENCH_LONG_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
	  --x-assign unique --x-initial unique --top-module $(TOP)_tb -j $(BENCH_LONG_THREADS) \
	  --Mdir $(BENCH_LONG_DIR)/obj -o bench $(BENCH_SRAM_MODELS) tb/cell_models.sv $(RTL) $(BENCH_FILES) \
	  > $(BENCH_LONG_DIR)/build.log 2>&1 || { grep -m 20 '%Error' $(BENCH_LONG_DIR)/build.log; exit 1; }

.PHONY: bench-long
bench-long: $(BENCH_LONG_BIN) $(BENCH_LONG_LIST)
	@failed=0; runs=0; \
	while read -r line; do \
	  case "$$line" in ''|'#'*) continue;; esac; \
	  runs=$$((runs + 1)); \
	  name=$$(echo "$$line" | tr -d '+' | tr ' ' ','); \
	  log=$(BENCH_LONG_DIR)/run.$$name.log; \
	  start=$$(date +%s); status=0; \
	  timeout $(BENCH_LONG_WALL) $(BENCH_LONG_BIN) $$line +period_ns=$(BENCH_LONG_PERIOD) < /dev/null > $$log 2>&1 \
	    || status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  last=$$(grep -o 'BENCH \(PASS\|FAIL\)' $$log | tail -1 || true); \
	  if [ $$status -eq 124 ]; then verdict="FAIL (not finished in $(BENCH_LONG_WALL) s)"; \
	  elif grep -q 'BENCH FAIL' $$log; then verdict="FAIL ($$(grep -c 'BENCH FAIL' $$log) BENCH FAIL lines)"; \
	  elif [ "$$last" != "BENCH PASS" ]; then verdict="FAIL (no BENCH PASS, exit $$status)"; \
	  elif [ $$status -ne 0 ]; then verdict="FAIL (exit $$status)"; \
	  else verdict=PASS; fi; \
	  echo "$$verdict  $$line  $$seconds s  $$log"; \
	  case "$$verdict" in PASS) ;; *) failed=$$((failed + 1)); grep -m 5 'BENCH FAIL' $$log || tail -5 $$log;; esac; \
	done < $(BENCH_LONG_LIST); \
	echo "bench-long: $$runs runs, $$failed failed"; \
	[ $$runs -gt 0 ] && [ $$failed -eq 0 ]

# ------------------------------------------------------------------------------
#  Workload at the wrong feedback rate
# ------------------------------------------------------------------------------
# The workload run clocks fb_clk at four clk periods of the grade under test.
# Its bad input is the 177.333 MHz grade's clock with fb_clk held at the
# 133 MHz grade's 30.075 ns (+workload_fb_ns), 0.75 samples a slot: the run
# must fail, with a capture ended by a SLIP reply. It is built as the long
# runs are.
WORKLOAD_RATE_DIR    := $(BUILD)/workload_rate
WORKLOAD_RATE_PERIOD := $(shell python3 -c 'import json; print(json.load(open("design_177.json"))["clocks"][0]["period_ns"])')
WORKLOAD_RATE_WALL   ?= 600
# The feedback period of the bad input; any other value is for seeing the check
# fail (22.556 ns, the grade's own rate, must be refused).
WORKLOAD_RATE_BAD_NS ?= 30.075

.PHONY: workload-rate-bad
workload-rate-bad: $(BENCH_LONG_BIN)
	@mkdir -p $(WORKLOAD_RATE_DIR); log=$(WORKLOAD_RATE_DIR)/bad.log; status=0; \
	timeout $(WORKLOAD_RATE_WALL) $(BENCH_LONG_BIN) +test=workload +workload_fb_ns=$(WORKLOAD_RATE_BAD_NS) \
	  +period_ns=$(WORKLOAD_RATE_PERIOD) < /dev/null > $$log 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then echo "the workload at $(WORKLOAD_RATE_BAD_NS) ns did not finish in $(WORKLOAD_RATE_WALL) s"; exit 1; fi; \
	if ! grep -q 'fb_clk $(WORKLOAD_RATE_BAD_NS) ns' $$log; then echo "the run did not report fb_clk at $(WORKLOAD_RATE_BAD_NS) ns"; tail -5 $$log; exit 1; fi; \
	if ! grep -q 'BENCH FAIL' $$log || grep -q '^BENCH PASS' $$log; then \
	  echo "the workload at $(WORKLOAD_RATE_BAD_NS) ns and $(WORKLOAD_RATE_PERIOD) ns passed, it must fail"; exit 1; fi; \
	if ! grep -m 1 'BENCH FAIL.*replied SLIP' $$log; then \
	  echo "expected a SLIP reply from the workload at $(WORKLOAD_RATE_BAD_NS) ns"; tail -5 $$log; exit 1; fi; \
	echo "the workload at $(WORKLOAD_RATE_BAD_NS) ns and $(WORKLOAD_RATE_PERIOD) ns fails with SLIP, as it must"

# ------------------------------------------------------------------------------
#  LUT access trace against release 2.1
# ------------------------------------------------------------------------------
# Every LUT macro access, reply and output change of release 2.1 must stay at
# the same clk edge. LUT accesses are traced only while rst_n is high, because
# the accesses set up when rst_n falls now complete (reset-srams judges them).
# The testbench is built with the trace monitors bound into
# the top level, once on the RTL here and once on release
# 2.1's RTL taken from its commit by that commit's file list, and the runs of
# TRACE_RUNS compare their traces. Replies that a later rule changes would be
# listed in TRACE_CHANGED, which the compare reads. Against release 2.1 the
# list is empty. The bad input is this RTL with each LUT write one edge late.
#
# Release 2.0's RTL is taken the same way into TRACE_SOURCE, because it is
# the bad input of the checks of release 2.1's RTL changes.
TRACE_REFERENCE        := 765ae0e
TRACE_RELEASE          := d3444cf
TRACE_DIR              := $(BUILD)/lut_trace
TRACE_RUNS             := tests/lut_trace/runs.txt
TRACE_MONITOR          := tests/lut_trace/lut_trace.sv
TRACE_PATCH            := tests/lut_trace/write_delay.patch
TRACE_COMPARE          := tests/lut_trace/compare.sh
TRACE_THREADS          ?= 3
export TRACE_CHANGED   := tests/host_reads/changed_replies.txt
TRACE_REFERENCE_SOURCE := $(TRACE_DIR)/release_$(TRACE_REFERENCE)
TRACE_SOURCE           := $(TRACE_DIR)/release_$(TRACE_RELEASE)
TRACE_BENCH_IN          = $(BENCH_FILES) tb/cell_models.sv $(TRACE_MONITOR)

# Testbench build as for the long runs: object folder, then the RTL and any
# monitor files
define bench_build
	mkdir -p $(1)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
	  --x-assign unique --x-initial unique --top-module $(TOP)_tb -j $(TRACE_THREADS) \
	  --Mdir $(1) -o bench $(BENCH_SRAM_MODELS) tb/cell_models.sv $(2) $(BENCH_FILES) \
	  > $(1)/build.log 2>&1 || { grep -m 20 '%Error' $(1)/build.log; exit 1; }
endef

# A copy of the RTL with a patch applied: folder, patch
define patched_rtl
	rm -rf $(1)/rtl
	mkdir -p $(1)/rtl
	cp $(RTL) $(1)/rtl/
	patch -s -p1 -d $(1) < $(2)
endef

# A release's RTL from the commit in the folder name
$(TRACE_DIR)/release_%/files.txt:
	rm -rf $(@D)
	mkdir -p $(@D)
	git show $*:design.json \
	  | python3 -c 'import json, sys; print("\n".join(json.load(sys.stdin)["files"]))' > $(@D)/list.txt
	while read -r file; do mkdir -p $(@D)/$$(dirname $$file); \
	  git show $*:$$file > $(@D)/$$file; done < $(@D)/list.txt
	sed 's|^|$(@D)/|' $(@D)/list.txt > $@.new
	test -s $@.new && mv $@.new $@

$(TRACE_REFERENCE_SOURCE)/obj/bench: $(TRACE_REFERENCE_SOURCE)/files.txt $(TRACE_BENCH_IN)
	$(call bench_build,$(TRACE_REFERENCE_SOURCE)/obj,$(TRACE_MONITOR) $$(cat $(TRACE_REFERENCE_SOURCE)/files.txt))

$(TRACE_DIR)/current/obj/bench: $(RTL) $(TRACE_BENCH_IN)
	$(call bench_build,$(TRACE_DIR)/current/obj,$(TRACE_MONITOR) $(RTL))

$(TRACE_DIR)/delayed/obj/bench: $(RTL) $(TRACE_PATCH) $(TRACE_BENCH_IN)
	$(call patched_rtl,$(TRACE_DIR)/delayed,$(TRACE_PATCH))
	$(call bench_build,$(TRACE_DIR)/delayed/obj,$(TRACE_MONITOR) $(addprefix $(TRACE_DIR)/delayed/,$(RTL)))

.PHONY: lut-trace lut-trace-bad
lut-trace: $(TRACE_REFERENCE_SOURCE)/obj/bench $(TRACE_DIR)/current/obj/bench $(TRACE_RUNS)
	$(TRACE_COMPARE) $(TRACE_REFERENCE_SOURCE)/obj/bench $(TRACE_DIR)/current/obj/bench $(TRACE_RUNS) \
	  $(TRACE_DIR)/current/runs $(BENCH_LONG_PERIOD)

# The late writes must fail the compare in every run that writes a LUT, as a
# difference of the traces and not as a run that did not go. A run whose
# trace goes to /dev/null must fail as an empty trace.
lut-trace-bad: $(TRACE_REFERENCE_SOURCE)/obj/bench $(TRACE_DIR)/delayed/obj/bench $(TRACE_RUNS)
	status=0; $(TRACE_COMPARE) $(TRACE_REFERENCE_SOURCE)/obj/bench $(TRACE_DIR)/delayed/obj/bench $(TRACE_RUNS) \
	  $(TRACE_DIR)/delayed/runs $(BENCH_LONG_PERIOD) | tee $(TRACE_DIR)/delayed/result.txt || status=$$?; \
	if [ $$status -ne 1 ]; then echo "expected exit 1 on the late LUT writes, got $$status"; exit 1; fi; \
	if grep -v 'traces differ' $(TRACE_DIR)/delayed/result.txt | grep -v ' 0 writes$$' | grep -q '^FAIL'; then \
	  echo "a run failed for another reason than its trace"; exit 1; fi; \
	if grep '^PASS' $(TRACE_DIR)/delayed/result.txt | grep -qv ' 0 writes$$'; then \
	  echo "a run that writes a LUT passed with the late writes"; exit 1; fi
	echo "every run that writes a LUT differs with the writes one edge late, as it must"
	mkdir -p $(TRACE_DIR)/untraced
	echo '+test=workload +lut_trace=/dev/null' > $(TRACE_DIR)/untraced.txt
	status=0; $(TRACE_COMPARE) $(TRACE_REFERENCE_SOURCE)/obj/bench $(TRACE_REFERENCE_SOURCE)/obj/bench \
	  $(TRACE_DIR)/untraced.txt $(TRACE_DIR)/untraced $(BENCH_LONG_PERIOD) | tee $(TRACE_DIR)/untraced/result.txt || status=$$?; \
	if [ $$status -ne 1 ]; then echo "expected exit 1 on an empty trace, got $$status"; exit 1; fi; \
	grep -q 'reference trace is empty' $(TRACE_DIR)/untraced/result.txt
	echo "a run whose trace went elsewhere fails as empty, as it must"

# ------------------------------------------------------------------------------
#  Lag checks of the drift run on bad inputs
# ------------------------------------------------------------------------------
# The drift run of the long list, at -100 ppm so that the lag error grows, on
# two patched copies of the RTL. Each must end BENCH FAIL with the message of
# its check, and the same run on the RTL here must pass.
#   lag_error_shifted  the lag error is formed against L + 1, so recorded
#                      pairs read +3 at the first and +4 later against STATUS.LAG
#   status_lag_moved   STATUS.LAG reads L + 1 from the first realignment on
READ_LAG_DIR     := $(BUILD)/read_lag
READ_LAG_RUN     := +test=drift_track +ppm=-100 +samples=3
READ_LAG_CASES   := lag_error_shifted status_lag_moved
READ_LAG_MESSAGE_lag_error_shifted := so the capture missed DRIFT
READ_LAG_MESSAGE_status_lag_moved  := expected LOCKED, no SLIP_SEEN, LAG_SET and LAG

define read_lag_bench
$(READ_LAG_DIR)/$(1)/obj/bench: $(RTL) tests/read_lag/$(1).patch $(BENCH_FILES) tb/cell_models.sv
	$$(call patched_rtl,$(READ_LAG_DIR)/$(1),tests/read_lag/$(1).patch)
	$$(call bench_build,$(READ_LAG_DIR)/$(1)/obj,$(addprefix $(READ_LAG_DIR)/$(1)/,$(RTL)))
endef

$(foreach case,$(READ_LAG_CASES),$(eval $(call read_lag_bench,$(case))))

.PHONY: read-lag-bad
read-lag-bad: $(BENCH_LONG_BIN) $(foreach case,$(READ_LAG_CASES),$(READ_LAG_DIR)/$(case)/obj/bench)
	@failed=0; \
	for case in good $(READ_LAG_CASES); do \
	  bench=$(READ_LAG_DIR)/$$case/obj/bench; [ $$case = good ] && bench=$(BENCH_LONG_BIN); \
	  log=$(READ_LAG_DIR)/$$case.log; status=0; \
	  timeout 600 $$bench $(READ_LAG_RUN) +period_ns=$(BENCH_LONG_PERIOD) < /dev/null > $$log 2>&1 || status=$$?; \
	  case $$case in \
	    lag_error_shifted) message='$(READ_LAG_MESSAGE_lag_error_shifted)';; \
	    status_lag_moved)  message='$(READ_LAG_MESSAGE_status_lag_moved)';; \
	    *) message='';; \
	  esac; \
	  if [ $$case = good ]; then \
	    if grep -q 'BENCH FAIL' $$log || [ "$$(grep -o 'BENCH PASS' $$log | tail -1)" != "BENCH PASS" ]; then \
	      verdict="FAIL (the RTL here does not pass)"; else verdict="PASS (BENCH PASS)"; fi; \
	  elif [ $$status -eq 124 ]; then verdict="FAIL (not finished)"; \
	  elif ! grep -q 'BENCH FAIL' $$log; then verdict="FAIL (no BENCH FAIL)"; \
	  elif ! grep 'BENCH FAIL' $$log | grep -qF "$$message"; then verdict="FAIL (BENCH FAIL without '$$message')"; \
	  else verdict="PASS (fails: $$(grep 'BENCH FAIL' $$log | grep -F -m 1 "$$message" | cut -c 1-160))"; fi; \
	  echo "$$verdict  $$case  $(READ_LAG_RUN)  $$log"; \
	  case "$$verdict" in PASS*) ;; *) failed=$$((failed + 1));; esac; \
	done; \
	echo "read-lag-bad: $$failed failed"; \
	[ $$failed -eq 0 ]

# ------------------------------------------------------------------------------
#  Capture unit branches
# ------------------------------------------------------------------------------
# A testbench of the capture unit alone for the branches that the top-level
# testbench never reaches: a pop with an empty queue, a skip with fewer than
# two references queued, a capture ended by FIFO full and the pairing state's
# default, which only a forced state reaches. One line per case. The bad
# input is a copy of the unit with a fault on each of the four branches, and
# every case must fail on it.
BRANCH_DIR     := $(BUILD)/capture_branches
BRANCH_TB      := tests/capture_branches/capture_branches_tb.sv
BRANCH_PATCH   := tests/capture_branches/branch_faults.patch
BRANCH_CASES   := empty_queue short_skip fifo_full pair_default
BRANCH_RTL     := rtl/clock_gate.sv rtl/envelope_unit.sv rtl/capture_ram.sv rtl/capture_unit.sv
BRANCH_SRAM    := $(SRAM_REF)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                  $(SRAM_REF)/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v

# The forced pairing state is a bare code, which the enum check refuses
define branch_bench
	mkdir -p $(1)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ENUMVALUE \
	  -DFUNCTIONAL --x-assign unique --x-initial unique --top-module capture_branches_tb \
	  -j $(TRACE_THREADS) --Mdir $(1) -o bench $(BRANCH_SRAM) tb/cell_models.sv $(2) $(BRANCH_TB) \
	  > $(1)/build.log 2>&1 || { grep -m 20 '%Error' $(1)/build.log; exit 1; }
endef

$(BRANCH_DIR)/current/obj/bench: $(BRANCH_RTL) $(BRANCH_TB) tb/cell_models.sv
	$(call branch_bench,$(BRANCH_DIR)/current/obj,$(BRANCH_RTL))

$(BRANCH_DIR)/faults/obj/bench: $(RTL) $(BRANCH_PATCH) $(BRANCH_TB) tb/cell_models.sv
	$(call patched_rtl,$(BRANCH_DIR)/faults,$(BRANCH_PATCH))
	$(call branch_bench,$(BRANCH_DIR)/faults/obj,$(addprefix $(BRANCH_DIR)/faults/,$(BRANCH_RTL)))

.PHONY: capture-branches capture-branches-bad
capture-branches: $(BRANCH_DIR)/current/obj/bench
	status=0; timeout 300 $< < /dev/null > $(BRANCH_DIR)/current/run.log 2>&1 || status=$$?; \
	grep '^PASS\|^FAIL\|^  ' $(BRANCH_DIR)/current/run.log || true; \
	passed=$$(grep -c '^PASS' $(BRANCH_DIR)/current/run.log || true); \
	if [ $$status -ne 0 ] || [ $$passed -ne $(words $(BRANCH_CASES)) ] \
	  || ! grep -q '^capture-branches: PASS' $(BRANCH_DIR)/current/run.log; then \
	  echo "capture-branches: $$passed of $(words $(BRANCH_CASES)) cases passed, exit $$status"; exit 1; fi
	echo "capture-branches: $(words $(BRANCH_CASES)) cases passed"

# Each case runs alone on the faulty unit, so that one case's failure cannot
# carry into the next
capture-branches-bad: $(BRANCH_DIR)/faults/obj/bench
	@failed=0; \
	for case in $(BRANCH_CASES); do \
	  log=$(BRANCH_DIR)/faults/$$case.log; status=0; \
	  timeout 300 $< +case=$$case < /dev/null > $$log 2>&1 || status=$$?; \
	  if [ $$status -ne 0 ]; then verdict="FAIL (exit $$status)"; \
	  elif grep -q "^FAIL  $$case " $$log; then verdict="PASS (fails: $$(grep -m 1 "^  $$case:" $$log | cut -c 3-))"; \
	  else verdict="FAIL (the case passed on the faulty unit)"; fi; \
	  echo "$$verdict  $$case"; \
	  case "$$verdict" in PASS*) ;; *) failed=$$((failed + 1));; esac; \
	done; \
	echo "capture-branches-bad: $$failed of $(words $(BRANCH_CASES)) faults not caught"; \
	[ $$failed -eq 0 ]

# The same cases in the project simulator, in four states: RTL folder or
# files, log folder, good or bad
define branch_four_state
	@mkdir -p $(2)
	@printf '%s\n' $(BRANCH_SRAM) tb/cell_models.sv $(1) $(BRANCH_TB) > $(2)/files.f
	@failed=0; \
	for case in $(BRANCH_CASES); do \
	  log=$(2)/$$case.log; status=0; \
	  timeout 300 $(SIM_RUN) -f $(2)/files.f --top capture_branches_tb --seed 1 +case=$$case \
	    < /dev/null > $$log 2>&1 || status=$$?; \
	  if [ $(3) = good ]; then \
	    if [ $$status -eq 0 ] && grep -q "^PASS  $$case " $$log; then verdict=PASS; \
	    else verdict="FAIL (exit $$status$$(grep -m 1 "^  $$case:" $$log | sed 's/^  /, /'))"; fi; \
	  elif grep -q "^FAIL  $$case " $$log; then verdict="PASS (fails: $$(grep -m 1 "^  $$case:" $$log | cut -c 3-))"; \
	  else verdict="FAIL (the case did not fail, exit $$status)"; fi; \
	  echo "$$verdict  $$case"; \
	  case "$$verdict" in PASS*) ;; *) failed=$$((failed + 1)); grep -m 3 'error' $$log || true;; esac; \
	done; \
	echo "$@: $$failed of $(words $(BRANCH_CASES)) cases not as expected"; \
	[ $$failed -eq 0 ]
endef

.PHONY: capture-branches-4state capture-branches-4state-bad
capture-branches-4state: $(BRANCH_RTL) $(BRANCH_TB)
	$(call branch_four_state,$(BRANCH_RTL),$(BRANCH_DIR)/four_state,good)

capture-branches-4state-bad: $(BRANCH_DIR)/faults/obj/bench
	$(call branch_four_state,$(addprefix $(BRANCH_DIR)/faults/,$(BRANCH_RTL)),$(BRANCH_DIR)/four_state_faults,bad)

# Relock counts: after a slip that left RUN_LATE at 8, a pop in the cycle after
# the lock pop must find both counts cleared by the lock, and pair. The case
# runs on the unit here, and on release 2.0's unit taken from its commit,
# which still reads the count of 8 at that pop and must fail the case.
BRANCH_RELEASE := $(addprefix $(TRACE_SOURCE)/,$(BRANCH_RTL))

$(BRANCH_DIR)/release/obj/bench: $(TRACE_SOURCE)/files.txt $(BRANCH_TB) tb/cell_models.sv
	$(call branch_bench,$(BRANCH_DIR)/release/obj,$(BRANCH_RELEASE))

# Relock case on a build: bench, good or bad
define relock_run
	@log=$(dir $(1))../relock_counts.log; status=0; \
	timeout 300 $(1) +case=relock_counts < /dev/null > $$log 2>&1 || status=$$?; \
	grep '^PASS\|^FAIL\|^  ' $$log || true; \
	if [ $(2) = good ]; then \
	  if [ $$status -ne 0 ] || ! grep -q '^PASS  relock_counts' $$log; then echo "$@: FAIL"; exit 1; fi; \
	  echo "$@: PASS"; \
	elif [ $$status -ne 0 ]; then echo "$@: FAIL (exit $$status)"; exit 1; \
	elif ! grep -q '^FAIL  relock_counts' $$log; then echo "$@: FAIL (the case passed on release 2.0's unit)"; exit 1; \
	else echo "$@: PASS (the case fails on release 2.0's unit)"; fi
endef

.PHONY: relock-counts relock-counts-bad
relock-counts: $(BRANCH_DIR)/current/obj/bench
	$(call relock_run,$<,good)

relock-counts-bad: $(BRANCH_DIR)/release/obj/bench
	$(call relock_run,$<,bad)

# The same relock at the top level, at each grade's clk period: a slip ends a
# recording capture whose pairs left RUN_LATE at 8, and a phase jump of -3
# cycles puts a pop right after the lock pop. STATUS must show the lock kept,
# without SLIP_SEEN or a realignment, for 24 cycles. Release 2.0's RTL must
# fail that check at the ports.
RELOCK_DIR     := $(BUILD)/relock
RELOCK_TB      := tests/relock/relock_counts_tb.sv
RELOCK_RUN     := +test=relock_counts
RELOCK_PERIODS := $(BENCH_LONG_PERIOD) \
                  $(shell python3 -c 'import json; print(json.load(open("design_177.json"))["clocks"][0]["period_ns"])')
RELOCK_CHECK   := expected LOCKED without SLIP_SEEN and REALIGNS 0

# Testbench build with the relock top: object folder, RTL files
define relock_bench
	mkdir -p $(1)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
	  --x-assign unique --x-initial unique --top-module relock_counts_tb -j $(TRACE_THREADS) \
	  --Mdir $(1) -o bench $(BENCH_SRAM_MODELS) tb/cell_models.sv $(2) $(BENCH_FILES) $(RELOCK_TB) \
	  > $(1)/build.log 2>&1 || { grep -m 20 '%Error' $(1)/build.log; exit 1; }
endef

$(RELOCK_DIR)/current/obj/bench: $(RTL) $(BENCH_FILES) $(RELOCK_TB) tb/cell_models.sv
	$(call relock_bench,$(RELOCK_DIR)/current/obj,$(RTL))

$(RELOCK_DIR)/release/obj/bench: $(TRACE_SOURCE)/files.txt $(BENCH_FILES) $(RELOCK_TB) tb/cell_models.sv
	$(call relock_bench,$(RELOCK_DIR)/release/obj,$$(cat $(TRACE_SOURCE)/files.txt))

# Runs of a build at each period: bench, log folder, good or bad
define relock_ports_runs
	@failed=0; \
	for period in $(RELOCK_PERIODS); do \
	  log=$(2)/run.$$period.log; status=0; \
	  timeout 300 $(1) $(RELOCK_RUN) +period_ns=$$period < /dev/null > $$log 2>&1 || status=$$?; \
	  last=$$(grep -o 'BENCH \(PASS\|FAIL\)' $$log | tail -1 || true); \
	  pops=$$(sed -n 's/^relock_counts: .*, \([0-9]*\) of them with a pop in the cycle after the lock pop$$/\1/p' $$log); \
	  if [ $$status -eq 124 ]; then verdict="FAIL (not finished)"; \
	  elif [ $(3) = good ]; then \
	    if grep -q 'BENCH FAIL' $$log; then verdict="FAIL ($$(grep -m 1 'BENCH FAIL' $$log | sed 's/.* ns: //'))"; \
	    elif [ "$$last" != "BENCH PASS" ] || [ $$status -ne 0 ]; then verdict="FAIL (no BENCH PASS, exit $$status)"; \
	    elif [ -z "$$pops" ] || [ "$$pops" -eq 0 ]; then verdict="FAIL (no pop right after a lock pop)"; \
	    else verdict="PASS"; fi; \
	  elif [ $$status -ne 1 ]; then verdict="FAIL (exit $$status, expected 1 from a failed check)"; \
	  elif ! grep 'BENCH FAIL' $$log | grep -qF '$(RELOCK_CHECK)'; then verdict="FAIL (no BENCH FAIL with '$(RELOCK_CHECK)')"; \
	  else verdict="PASS (fails: $$(grep 'BENCH FAIL' $$log | grep -F -m 1 '$(RELOCK_CHECK)' | sed 's/.* ns: //' | cut -c 1-160))"; fi; \
	  echo "$$verdict  $(RELOCK_RUN) +period_ns=$$period  $$log"; \
	  grep '^pairing: ' $$log || true; \
	  case "$$verdict" in PASS*) ;; *) failed=$$((failed + 1));; esac; \
	done; \
	echo "$@: $$failed failed"; \
	[ $$failed -eq 0 ]
endef

.PHONY: relock-ports relock-ports-bad
relock-ports: $(RELOCK_DIR)/current/obj/bench
	@mkdir -p $(RELOCK_DIR)/current
	$(call relock_ports_runs,$<,$(RELOCK_DIR)/current,good)

relock-ports-bad: $(RELOCK_DIR)/release/obj/bench
	@mkdir -p $(RELOCK_DIR)/release
	$(call relock_ports_runs,$<,$(RELOCK_DIR)/release,bad)

# ------------------------------------------------------------------------------
#  Automatic captures and passed-over pairs
# ------------------------------------------------------------------------------
# The testbench with the automatic sessions of the drift run extended: each
# buffer's automatic capture is checked for a pair within two cycles of L that
# it passed over after its start, which the capture unit's start and first
# record give. A run passes on BENCH PASS with at least one capture checked.
# The bad input is a unit whose automatic captures pass over their first
# such pair, and every run must fail on this check.
AUTO_PAIRS_DIR   := $(BUILD)/auto_pairs
AUTO_PAIRS_TB    := tests/auto_pairs/auto_pairs_tb.sv
AUTO_PAIRS_RUNS  := tests/auto_pairs/runs.txt
AUTO_PAIRS_PATCH := tests/auto_pairs/auto_first_pair_passed.patch
AUTO_PAIRS_CHECK := came after the automatic capture started

# Testbench build with another top: object folder, RTL files
define auto_pairs_bench
	mkdir -p $(1)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
	  --x-assign unique --x-initial unique --top-module auto_pairs_tb -j $(TRACE_THREADS) \
	  --Mdir $(1) -o bench $(BENCH_SRAM_MODELS) tb/cell_models.sv $(2) $(BENCH_FILES) $(AUTO_PAIRS_TB) \
	  > $(1)/build.log 2>&1 || { grep -m 20 '%Error' $(1)/build.log; exit 1; }
endef

$(AUTO_PAIRS_DIR)/current/obj/bench: $(RTL) $(BENCH_FILES) $(AUTO_PAIRS_TB) tb/cell_models.sv
	$(call auto_pairs_bench,$(AUTO_PAIRS_DIR)/current/obj,$(RTL))

$(AUTO_PAIRS_DIR)/passed/obj/bench: $(RTL) $(AUTO_PAIRS_PATCH) $(BENCH_FILES) $(AUTO_PAIRS_TB) tb/cell_models.sv
	$(call patched_rtl,$(AUTO_PAIRS_DIR)/passed,$(AUTO_PAIRS_PATCH))
	$(call auto_pairs_bench,$(AUTO_PAIRS_DIR)/passed/obj,$(addprefix $(AUTO_PAIRS_DIR)/passed/,$(RTL)))

# Runs of a build: bench, log folder, good or bad
define auto_pairs_runs
	@failed=0; runs=0; \
	while read -r line; do \
	  case "$$line" in ''|'#'*) continue;; esac; \
	  runs=$$((runs + 1)); \
	  log=$(2)/run.$$(echo "$$line" | tr -d '+' | tr ' ' ',').log; status=0; \
	  timeout 600 $(1) $$line +period_ns=$(BENCH_LONG_PERIOD) < /dev/null > $$log 2>&1 || status=$$?; \
	  checked=$$(grep -c 'automatic capture started in cycle' $$log || true); \
	  last=$$(grep -o 'BENCH \(PASS\|FAIL\)' $$log | tail -1 || true); \
	  if [ $(3) = good ]; then \
	    if grep -q 'BENCH FAIL' $$log; then verdict="FAIL ($$(grep -c 'BENCH FAIL' $$log) BENCH FAIL lines)"; \
	    elif [ "$$last" != "BENCH PASS" ] || [ $$status -ne 0 ]; then verdict="FAIL (no BENCH PASS, exit $$status)"; \
	    elif [ $$checked -eq 0 ]; then verdict="FAIL (no automatic capture checked)"; \
	    else verdict="PASS"; fi; \
	  elif grep 'BENCH FAIL' $$log | grep -qF '$(AUTO_PAIRS_CHECK)'; then \
	    verdict="PASS (fails: $$(grep 'BENCH FAIL' $$log | grep -F -m 1 '$(AUTO_PAIRS_CHECK)' | sed 's/.*ns: //' | cut -c 1-140))"; \
	  else verdict="FAIL (no passed-over pair found, exit $$status)"; fi; \
	  echo "$$verdict  $$line  $$checked captures checked  $$log"; \
	  case "$$verdict" in PASS*) ;; *) failed=$$((failed + 1)); grep -m 3 'BENCH FAIL' $$log || true;; esac; \
	done < $(AUTO_PAIRS_RUNS); \
	echo "$@: $$runs runs, $$failed failed"; \
	[ $$runs -gt 0 ] && [ $$failed -eq 0 ]
endef

.PHONY: auto-pairs auto-pairs-bad
auto-pairs: $(AUTO_PAIRS_DIR)/current/obj/bench $(AUTO_PAIRS_RUNS)
	$(call auto_pairs_runs,$<,$(AUTO_PAIRS_DIR)/current,good)

auto-pairs-bad: $(AUTO_PAIRS_DIR)/passed/obj/bench $(AUTO_PAIRS_RUNS)
	$(call auto_pairs_runs,$<,$(AUTO_PAIRS_DIR)/passed,bad)

# ------------------------------------------------------------------------------
#  Host capture reads during trainings
# ------------------------------------------------------------------------------
# The testbench with a run in which the host reads the buffer that does not
# train while a training runs, and the buffer that trains, which must reply
# BUSY. Each read of the other buffer must return the word read before the
# training. The same testbench is built on release 2.1's RTL, and every run's
# replies, outputs and LUT accesses must match it edge for edge, apart from
# the replies listed in HOST_READS_CHANGED. The bad input is a unit whose host
# reads take the engine's address while it trains, and every run must fail on
# the read check and differ in its replies.
#
# A run with +end_reads first reads a buffer at the edge after each of a number
# of manual captures ends, while the CAPTURE reply is owed. The buffer that the
# next capture would take must reply BUSY there. host-reads-end-bad runs those
# runs on a unit that lets that buffer be read, and each must fail on the read
# at the capture's end and differ in its replies.
#
# host-reads-auto sends CAPTURE_READ packets through automatic sessions, one in
# every cycle in which the block can take one, and reports each read within
# four cycles of an automatic capture or training start or of an ABORT. Such a
# read must reply BUSY, or with automatic mode stopped follow the manual rules
# with the word that the entry held when the read was taken. Its bad input is
# release 2.0's RTL, which must fail with an OK reply that carries a wrong word
# at a capture start into a buffer that its training freed in the cycle before.
HOST_READS_DIR      := $(BUILD)/host_reads
HOST_READS_TB       := tests/host_reads/host_reads_tb.sv
HOST_READS_RUNS     := tests/host_reads/runs.txt
HOST_READS_AUTO     := tests/host_reads/auto_runs.txt
HOST_READS_PATCH    := tests/host_reads/read_address_taken.patch
HOST_READS_COMPARE  := tests/host_reads/compare.sh
HOST_READS_RUN      := tests/host_reads/auto_check.sh
HOST_READS_CHANGED  := $(TRACE_CHANGED)
HOST_READS_CHECK    := differs from the word read outside the training
HOST_READS_FREED    := at a capture start into the buffer that its training freed
HOST_READS_END      := expected BUSY for the buffer that the next capture would take
HOST_READS_READABLE := tests/host_reads/next_buffer_readable.patch
HOST_READS_BASE     := $(HOST_READS_DIR)/release_$(TRACE_REFERENCE)/obj/bench
HOST_READS_IN        = $(BENCH_FILES) tb/cell_models.sv $(TRACE_MONITOR) $(HOST_READS_TB)

# Testbench build with the trace monitors and another top: object folder, RTL
# files
define host_reads_bench
	mkdir -p $(1)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
	  --x-assign unique --x-initial unique --top-module host_reads_tb -j $(TRACE_THREADS) \
	  --Mdir $(1) -o bench $(BENCH_SRAM_MODELS) tb/cell_models.sv $(2) $(BENCH_FILES) $(TRACE_MONITOR) \
	  $(HOST_READS_TB) > $(1)/build.log 2>&1 || { grep -m 20 '%Error' $(1)/build.log; exit 1; }
endef

# Release 2.1 for the compares, release 2.0 as the bad input of host-reads-auto
$(HOST_READS_BASE): $(TRACE_REFERENCE_SOURCE)/files.txt $(HOST_READS_IN)
	$(call host_reads_bench,$(@D),$$(cat $(TRACE_REFERENCE_SOURCE)/files.txt))

$(HOST_READS_DIR)/release/obj/bench: $(TRACE_SOURCE)/files.txt $(HOST_READS_IN)
	$(call host_reads_bench,$(HOST_READS_DIR)/release/obj,$$(cat $(TRACE_SOURCE)/files.txt))

$(HOST_READS_DIR)/current/obj/bench: $(RTL) $(HOST_READS_IN)
	$(call host_reads_bench,$(HOST_READS_DIR)/current/obj,$(RTL))

$(HOST_READS_DIR)/taken/obj/bench: $(RTL) $(HOST_READS_PATCH) $(HOST_READS_IN)
	$(call patched_rtl,$(HOST_READS_DIR)/taken,$(HOST_READS_PATCH))
	$(call host_reads_bench,$(HOST_READS_DIR)/taken/obj,$(addprefix $(HOST_READS_DIR)/taken/,$(RTL)))

$(HOST_READS_DIR)/readable/obj/bench: $(RTL) $(HOST_READS_READABLE) $(HOST_READS_IN)
	$(call patched_rtl,$(HOST_READS_DIR)/readable,$(HOST_READS_READABLE))
	$(call host_reads_bench,$(HOST_READS_DIR)/readable/obj,$(addprefix $(HOST_READS_DIR)/readable/,$(RTL)))

.PHONY: host-reads host-reads-bad host-reads-end-bad host-reads-auto host-reads-auto-bad
host-reads: $(HOST_READS_BASE) $(HOST_READS_DIR)/current/obj/bench $(HOST_READS_RUNS) $(HOST_READS_CHANGED)
	@$(HOST_READS_COMPARE) good $(HOST_READS_BASE) $(HOST_READS_DIR)/current/obj/bench \
	  $(HOST_READS_RUNS) $(HOST_READS_DIR)/current/runs $(BENCH_LONG_PERIOD) '$(HOST_READS_CHECK)' $@ \
	  $(HOST_READS_CHANGED)

host-reads-bad: $(HOST_READS_BASE) $(HOST_READS_DIR)/taken/obj/bench $(HOST_READS_RUNS) $(HOST_READS_CHANGED)
	@$(HOST_READS_COMPARE) bad $(HOST_READS_BASE) $(HOST_READS_DIR)/taken/obj/bench \
	  $(HOST_READS_RUNS) $(HOST_READS_DIR)/taken/runs $(BENCH_LONG_PERIOD) '$(HOST_READS_CHECK)' $@ \
	  $(HOST_READS_CHANGED)

host-reads-end-bad: $(HOST_READS_BASE) $(HOST_READS_DIR)/readable/obj/bench $(HOST_READS_RUNS) $(HOST_READS_CHANGED)
	@grep 'end_reads=' $(HOST_READS_RUNS) > $(HOST_READS_DIR)/readable/runs.txt
	@$(HOST_READS_COMPARE) bad $(HOST_READS_BASE) $(HOST_READS_DIR)/readable/obj/bench \
	  $(HOST_READS_DIR)/readable/runs.txt $(HOST_READS_DIR)/readable/runs $(BENCH_LONG_PERIOD) '$(HOST_READS_END)' \
	  $@ $(HOST_READS_CHANGED)

host-reads-auto: $(HOST_READS_DIR)/current/obj/bench $(HOST_READS_AUTO)
	@$(HOST_READS_RUN) good $< $(HOST_READS_AUTO) $(HOST_READS_DIR)/current/auto_runs $(BENCH_LONG_PERIOD) \
	  '$(HOST_READS_FREED)' $@

host-reads-auto-bad: $(HOST_READS_DIR)/release/obj/bench $(HOST_READS_AUTO)
	@$(HOST_READS_RUN) bad $< $(HOST_READS_AUTO) $(HOST_READS_DIR)/release/auto_runs $(BENCH_LONG_PERIOD) \
	  '$(HOST_READS_FREED)' $@

# ------------------------------------------------------------------------------
#  SRAM inputs through a core reset
# ------------------------------------------------------------------------------
# The testbench with a run that lowers rst_n 42 times, 3 to 97 % of a clk
# period after a rising edge, during host LUT writes, fills and trainings of
# both chains, with watchers on every input of the eight SRAM macros. The run
# fails when an SRAM input changes between clk edges, when an SRAM is accessed
# after the first three edges of the reset (four when rst_n falls close to an
# edge), when a LUT word read back is neither its old word nor the one its
# write makes, and when a reset meant to meet a LUT write met none. It runs at
# each grade's clk period and must end BENCH PASS. The bad input is release
# 2.1's RTL, whose core reset clears the SRAM input registers at once, and
# each run must fail with an SRAM input that changed between edges. A second
# bad input, reset-srams-held-bad, holds LUT port A's memory enable high, a
# survivor of the sign-off draw on the RTL of run r20d, and each run must
# fail with an access late in the reset.
RESET_SRAMS_DIR     := $(BUILD)/reset_srams
RESET_SRAMS_TB      := tests/reset_srams/reset_srams_tb.sv
RESET_SRAMS_RUN     := +test=reset_srams
RESET_SRAMS_PERIODS := $(BENCH_LONG_PERIOD) \
                       $(shell python3 -c 'import json; print(json.load(open("design_177.json"))["clocks"][0]["period_ns"])')
RESET_SRAMS_WALL    ?= 300
RESET_SRAMS_CHECK   := changed [0-9.]+ ns after a clk rising edge, not at one
RESET_SRAMS_LATE    := accessed at rising edge [0-9]+ after rst_n fell
RESET_SRAMS_HELD    := tests/mutants/lut_a_men_held.patch

# Testbench build with the SRAM watchers: object folder, RTL files
define reset_srams_bench
	mkdir -p $(1)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
	  --x-assign unique --x-initial unique --top-module reset_srams_tb -j $(TRACE_THREADS) \
	  --Mdir $(1) -o bench $(BENCH_SRAM_MODELS) tb/cell_models.sv $(2) $(BENCH_FILES) $(RESET_SRAMS_TB) \
	  > $(1)/build.log 2>&1 || { grep -m 20 '%Error' $(1)/build.log; exit 1; }
endef

$(RESET_SRAMS_DIR)/current/obj/bench: $(RTL) $(BENCH_FILES) $(RESET_SRAMS_TB) tb/cell_models.sv
	$(call reset_srams_bench,$(RESET_SRAMS_DIR)/current/obj,$(RTL))

$(RESET_SRAMS_DIR)/release/obj/bench: $(TRACE_REFERENCE_SOURCE)/files.txt $(BENCH_FILES) $(RESET_SRAMS_TB) \
                                      tb/cell_models.sv
	$(call reset_srams_bench,$(RESET_SRAMS_DIR)/release/obj,$$(cat $(TRACE_REFERENCE_SOURCE)/files.txt))

$(RESET_SRAMS_DIR)/held/obj/bench: $(RTL) $(RESET_SRAMS_HELD) $(BENCH_FILES) $(RESET_SRAMS_TB) tb/cell_models.sv
	$(call patched_rtl,$(RESET_SRAMS_DIR)/held,$(RESET_SRAMS_HELD))
	$(call reset_srams_bench,$(RESET_SRAMS_DIR)/held/obj,$(addprefix $(RESET_SRAMS_DIR)/held/,$(RTL)))

# Runs of a build at each period: bench, log folder, good or bad, and for bad
# the failure that each run must show
define reset_srams_runs
	@mkdir -p $(2); failed=0; \
	for period in $(RESET_SRAMS_PERIODS); do \
	  log=$(2)/run.$$period.log; status=0; start=$$(date +%s); \
	  timeout $(RESET_SRAMS_WALL) $(1) $(RESET_SRAMS_RUN) +period_ns=$$period < /dev/null > $$log 2>&1 || status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  last=$$(grep -o 'BENCH \(PASS\|FAIL\)' $$log | tail -1 || true); \
	  summary=$$(grep -m 1 '^[0-9]* core resets, ' $$log || true); \
	  moved=$$(grep 'BENCH FAIL' $$log | grep -m 1 -E '$(4)' | sed 's/.* ns: //' | cut -c 1-160 || true); \
	  if [ $$status -eq 124 ]; then verdict="FAIL (not finished in $(RESET_SRAMS_WALL) s)"; \
	  elif [ $(3) = good ]; then \
	    if grep -q 'BENCH FAIL' $$log; then verdict="FAIL ($$(grep -c 'BENCH FAIL' $$log) BENCH FAIL lines)"; \
	    elif [ "$$last" != "BENCH PASS" ] || [ $$status -ne 0 ]; then verdict="FAIL (no BENCH PASS, exit $$status)"; \
	    elif [ -z "$$summary" ]; then verdict="FAIL (no count of the resets)"; \
	    else verdict="PASS ($$summary)"; fi; \
	  elif [ $$status -ne 1 ]; then verdict="FAIL (exit $$status, expected 1 from a failed check)"; \
	  elif grep -q 'BENCH PASS' $$log || [ -z "$$moved" ]; then verdict="FAIL (no failure matching '$(4)')"; \
	  else verdict="PASS (fails: $$moved)"; fi; \
	  echo "$$verdict  $(RESET_SRAMS_RUN) +period_ns=$$period  $$seconds s  $$log"; \
	  case "$$verdict" in PASS*) ;; *) failed=$$((failed + 1)); grep -m 3 'BENCH FAIL' $$log || tail -3 $$log;; esac; \
	done; \
	echo "$@: $$failed failed"; \
	[ $$failed -eq 0 ]
endef

.PHONY: reset-srams reset-srams-bad reset-srams-held-bad
reset-srams: $(RESET_SRAMS_DIR)/current/obj/bench
	$(call reset_srams_runs,$<,$(RESET_SRAMS_DIR)/current,good,)

reset-srams-bad: $(RESET_SRAMS_DIR)/release/obj/bench
	$(call reset_srams_runs,$<,$(RESET_SRAMS_DIR)/release,bad,$(RESET_SRAMS_CHECK))

reset-srams-held-bad: $(RESET_SRAMS_DIR)/held/obj/bench
	$(call reset_srams_runs,$<,$(RESET_SRAMS_DIR)/held,bad,$(RESET_SRAMS_LATE))

# ------------------------------------------------------------------------------
#  Floorplan and scan targets
# ------------------------------------------------------------------------------
# These scripts read the DEF of a stage into a second database, which only
# OpenROAD itself can do.
BAD_DEF := $(PNR_DIR)/bad_macro_r90.def

.PHONY: check-layout check-layout-bad picture
check-layout: $(PNR_DIR)/$(PLACED).def $(PNR_DIR)/scan_swap.def
	mkdir -p $(CHECK_DIR)
	$(LAYOUT_ENV) CHECK_DEF=$(PNR_DIR)/$(PLACED).def CHECK_FLOORPLAN_DEF=$(PNR_DIR)/scan_swap.def \
	  $(OPENROAD_RUN) scripts/check_layout.tcl > $(CHECK_DIR)/layout.log 2>&1 \
	  || { grep '^check_layout' $(CHECK_DIR)/layout.log; tail -5 $(CHECK_DIR)/layout.log; exit 1; }
	tail -3 $(CHECK_DIR)/layout.log

# One LUT turned to R90 must fail the check with exit 1. Any other exit
# means that the check did not run.
check-layout-bad: $(PNR_DIR)/$(PLACED).def $(PNR_DIR)/scan_swap.def
	mkdir -p $(CHECK_DIR)
	$(LAYOUT_ENV) CHECK_GOOD_DEF=$(PNR_DIR)/$(PLACED).def CHECK_BAD_DEF=$(BAD_DEF) \
	  $(OPENROAD_RUN) tests/cases/layout_macro_r90.tcl > $(CHECK_DIR)/layout_bad_input.log 2>&1 \
	  || { tail -10 $(CHECK_DIR)/layout_bad_input.log; exit 1; }
	status=0; $(LAYOUT_ENV) CHECK_DEF=$(BAD_DEF) CHECK_FLOORPLAN_DEF=$(PNR_DIR)/scan_swap.def \
	  $(OPENROAD_RUN) scripts/check_layout.tcl > $(CHECK_DIR)/layout_bad.log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ]; then echo "expected exit 1 on the R90 layout, got $$status"; exit 1; fi
	grep FAIL $(CHECK_DIR)/layout_bad.log
	echo "the R90 layout is refused, as it must be"

# The routed layout against the same targets, with the hold buffers that
# repair added. Renamed cells that pass a tenth of the cell area as hold
# buffers must fail the check with exit 1.
BAD_HOLD_DEF := $(CHECK_DIR)/bad_hold_share.def

.PHONY: check-final check-final-bad check-cells-final
check-final: $(RELEASE_DEF) $(RELEASE_FLOORPLAN)
	mkdir -p $(CHECK_DIR)
	$(LAYOUT_ENV) CHECK_DEF=$(RELEASE_DEF) CHECK_FLOORPLAN_DEF=$(RELEASE_FLOORPLAN) \
	  $(OPENROAD_RUN) scripts/check_layout.tcl > $(CHECK_DIR)/final.log 2>&1 \
	  || { grep '^check_layout' $(CHECK_DIR)/final.log; tail -16 $(CHECK_DIR)/final.log; exit 1; }
	tail -16 $(CHECK_DIR)/final.log

check-final-bad: $(RELEASE_DEF) $(RELEASE_FLOORPLAN)
	mkdir -p $(CHECK_DIR)
	$(LAYOUT_ENV) CHECK_GOOD_DEF=$(RELEASE_DEF) CHECK_BAD_DEF=$(BAD_HOLD_DEF) \
	  $(OPENROAD_RUN) tests/cases/layout_hold_share.tcl > $(CHECK_DIR)/final_bad_input.log 2>&1 \
	  || { tail -10 $(CHECK_DIR)/final_bad_input.log; exit 1; }
	status=0; $(LAYOUT_ENV) CHECK_DEF=$(BAD_HOLD_DEF) CHECK_FLOORPLAN_DEF=$(RELEASE_FLOORPLAN) \
	  $(OPENROAD_RUN) scripts/check_layout.tcl > $(CHECK_DIR)/final_bad.log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ]; then echo "expected exit 1 on the overgrown hold repair, got $$status"; exit 1; fi
	grep 'hold buffers.*FAIL' $(CHECK_DIR)/final_bad.log
	echo "the overgrown hold repair is refused, as it must be"

check-cells-final: $(RELEASE_NETLIST) $(KIT_LIST)
	$(CHECK_CELLS) $(RELEASE_NETLIST)

picture: $(PNR_DIR)/$(PLACED).def
	QT_QPA_PLATFORM=offscreen $(LAYOUT_ENV) PICTURE_DEF=$(PNR_DIR)/$(PLACED).def \
	  PICTURE_PNG=$(PNR_DIR)/layout.png $(OPENROAD_RUN) scripts/layout_picture.tcl \
	  > $(PNR_DIR)/logs/picture.log 2>&1 || { tail -10 $(PNR_DIR)/logs/picture.log; exit 1; }

.PHONY: route-picture
# The README's picture is drawn 800 pixels wide over the die alone, with the
# spare groups marked, and cut to 64 colours, which keeps it near 200 kB.
route-picture: $(RELEASE_DEF)
	mkdir -p $(RELEASE_LAYOUT)/logs
	QT_QPA_PLATFORM=offscreen $(LAYOUT_ENV) PICTURE_DEF=$(RELEASE_DEF) PICTURE_WIDTH=800 PICTURE_DIE=1 \
	  PICTURE_PNG=$(RELEASE_LAYOUT)/final.png $(OPENROAD_RUN) scripts/layout_picture.tcl \
	  > $(RELEASE_LAYOUT)/logs/route_picture.log 2>&1 || { tail -10 $(RELEASE_LAYOUT)/logs/route_picture.log; exit 1; }
	python3 scripts/spare_marks.py --def $(RELEASE_DEF) --lef $(KIT_LEF) --png $(RELEASE_LAYOUT)/final.png \
	  --out $(RELEASE_LAYOUT)/final_marked.png
	convert $(RELEASE_LAYOUT)/final_marked.png -colors 64 PNG8:$(RELEASE_LAYOUT)/final_small.png
	ls -l $(RELEASE_LAYOUT)/final_small.png

# ------------------------------------------------------------------------------
#  Spare cells
# ------------------------------------------------------------------------------
# The spare set, its ties, clock and scan links, the clusters beside the gate
# groups and the reach from every logic cell to each spare type, on the
# routed and on the placed layout. The routed layout must also match the
# committed places of the groups, which spare-places writes. The bad inputs
# are copies without the spares of the densest 300 um square of logic. Each
# must fail with exit 1 on the reach. Any other exit means that the check
# did not run.
SPARE_DIR    := $(BUILD)/spares
SPARE_PLACES := doc/spare_places.csv
SPARE_REACH  := ^check_spares: FAIL reach: [0-9]* cells lie farther than
CHECK_SPARES  = python3 scripts/check_spares.py --lef $(KIT_LEF) $(addprefix --lef ,$(SRAM_LEFS))

# Bad input of a layout: DEF, name of the copy
define spares_bad
	mkdir -p $(SPARE_DIR)
	$(CHECK_SPARES) --cut-out $(SPARE_DIR)/$(2).def $(1)
	status=0; $(CHECK_SPARES) --report $(SPARE_DIR)/$(2).rpt $(SPARE_DIR)/$(2).def \
	  > $(SPARE_DIR)/$(2).log || status=$$?; \
	if [ $$status -ne 1 ]; then tail -5 $(SPARE_DIR)/$(2).log; \
	  echo "expected exit 1 without the spares of the densest logic, got $$status"; exit 1; fi
	grep '$(SPARE_REACH)' $(SPARE_DIR)/$(2).log
	echo "the layout without the spares of the densest logic fails on the reach, as it must"
endef

.PHONY: check-spares check-spares-bad check-spares-placed check-spares-placed-bad spare-places
check-spares: $(FINAL_DEF) $(KIT_LEF)
	mkdir -p $(SPARE_DIR)
	$(CHECK_SPARES) --places $(SPARE_PLACES) --report $(SPARE_DIR)/final.rpt $(FINAL_DEF)

check-spares-bad: $(FINAL_DEF) $(KIT_LEF)
	$(call spares_bad,$(FINAL_DEF),final_cut)

# Before the clock tree the clock gates are on the clk port net itself.
check-spares-placed: $(PNR_DIR)/$(PLACED).def $(KIT_LEF)
	mkdir -p $(SPARE_DIR)
	$(CHECK_SPARES) --report $(SPARE_DIR)/placed.rpt $(PNR_DIR)/$(PLACED).def

check-spares-placed-bad: $(PNR_DIR)/$(PLACED).def $(KIT_LEF)
	$(call spares_bad,$(PNR_DIR)/$(PLACED).def,placed_cut)

# The places are written whatever the checks find, and check-spares judges
# the layout. Only a check that did not run stops the target.
spare-places: $(FINAL_DEF) $(KIT_LEF)
	mkdir -p $(SPARE_DIR)
	status=0; $(CHECK_SPARES) --write-places $(SPARE_PLACES) --report $(SPARE_DIR)/places.rpt $(FINAL_DEF) \
	  > $(SPARE_DIR)/places.log || status=$$?; \
	if [ $$status -gt 1 ]; then tail -5 $(SPARE_DIR)/places.log; exit 1; fi
	grep -E '^check_spares: (PASS|FAIL) [^:]*$$' $(SPARE_DIR)/places.log
	echo "wrote $(SPARE_PLACES) with $$(grep -c '^spare_' $(SPARE_PLACES)) groups"

# ------------------------------------------------------------------------------
#  Netlist simulation
# ------------------------------------------------------------------------------
# The routed netlist runs with the kit's cell and SRAM models. The scan check
# takes each chain's length from the stitch stage's report.
SIM_DIR       := $(BUILD)/dftsim
FINAL_NETLIST := $(RELEASE_NETLIST)
STITCH_REPORT := $(RELEASE_STITCH)
NETLIST_SIM    = python3 scripts/netlist_sim.py --simulator "$(SIM_GATE_RUN)" --pdk-root $(PDK_ROOT)
NETLIST_FAULTS = python3 tests/cases/netlist_faults.py --netlist $(FINAL_NETLIST)

# The damaged copies and what each must fail. Flops are counted from 0 at
# scan_in. An exit other than 1 means that the check did not run.
SCAN_FAULTS        := --cut 3:291 --swap 7:100 8:300 --invert 11
SCAN_FAULT_CHAINS  := 3 7 8 11
XPROP_FAULTS       := --no-reset 'u_config.slot_phase[0]'
XPROP_FAULT_OUTPUT := tx_strobe

.PHONY: check-scan check-scan-bad check-xprop check-xprop-bad
check-scan: $(FINAL_NETLIST)
	$(NETLIST_SIM) scan --netlist $(FINAL_NETLIST) --report $(STITCH_REPORT) --work $(SIM_DIR)/scan

check-scan-bad: $(FINAL_NETLIST)
	mkdir -p $(SIM_DIR)/scan_bad
	$(NETLIST_FAULTS) --out $(SIM_DIR)/scan_bad/final.v $(SCAN_FAULTS)
	status=0; $(NETLIST_SIM) scan --netlist $(SIM_DIR)/scan_bad/final.v --report $(STITCH_REPORT) \
	  --work $(SIM_DIR)/scan_bad | tee $(SIM_DIR)/scan_bad/result.txt || status=$$?; \
	if [ $$status -ne 1 ]; then echo "expected exit 1 on the damaged chains, got $$status"; exit 1; fi; \
	failed=$$(awk '$$5 == "FAIL" {print $$1}' $(SIM_DIR)/scan_bad/result.txt | xargs); \
	if [ "$$failed" != "$(SCAN_FAULT_CHAINS)" ]; then \
	  echo "expected chains $(SCAN_FAULT_CHAINS) to fail, got '$$failed'"; exit 1; fi
	echo "the damaged chains $(SCAN_FAULT_CHAINS) fail, as they must"

check-xprop: $(FINAL_NETLIST)
	$(NETLIST_SIM) xprop --netlist $(FINAL_NETLIST) --work $(SIM_DIR)/xprop

check-xprop-bad: $(FINAL_NETLIST)
	mkdir -p $(SIM_DIR)/xprop_bad
	$(NETLIST_FAULTS) --out $(SIM_DIR)/xprop_bad/final.v $(XPROP_FAULTS)
	status=0; $(NETLIST_SIM) xprop --netlist $(SIM_DIR)/xprop_bad/final.v \
	  --work $(SIM_DIR)/xprop_bad | tee $(SIM_DIR)/xprop_bad/result.txt || status=$$?; \
	if [ $$status -ne 1 ]; then echo "expected exit 1 on the unreset flop, got $$status"; exit 1; fi; \
	if ! awk '$$1 == "$(XPROP_FAULT_OUTPUT)" && $$4 == "FAIL" {found = 1} END {exit !found}' \
	  $(SIM_DIR)/xprop_bad/result.txt; then \
	  echo "expected $(XPROP_FAULT_OUTPUT) to be unknown"; exit 1; fi
	echo "$(XPROP_FAULT_OUTPUT) is unknown without the flop's reset, as it must be"

# ------------------------------------------------------------------------------
#  Full sign-off
# ------------------------------------------------------------------------------
# The layout to GDS and the hand-off views, the project's own checks of the
# routed design with their bad inputs, then every check of the sign-off
# command. Each own check runs
# even when one before it fails, and any failure fails the target.
# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_ARGS ?=
# The two configurations judge one layout side by side, each with half the
# threads.
SIGNOFF_JOBS = $(shell echo $$(( $(THREADS) / 2 > 1 ? $(THREADS) / 2 : 1 )))
OWN_CHECKS := check-cells-final check-final check-final-bad check-scan check-scan-bad \
              check-xprop check-xprop-bad check-views check-views-bad clock-latency \
              clock-latency-bad gating-share gating-share-bad prove-gated prove-gated-bad \
              bench-long workload-rate-bad lut-trace lut-trace-bad read-lag-bad \
              capture-branches capture-branches-bad relock-counts relock-counts-bad relock-ports \
              relock-ports-bad auto-pairs auto-pairs-bad host-reads host-reads-bad host-reads-auto \
              host-reads-end-bad host-reads-auto-bad reset-srams reset-srams-bad reset-srams-held-bad \
              check-spares check-spares-bad abstract-compare abstract-compare-bad

.PHONY: signoff
signoff: $(RELEASE_GDS) $(VIEWS_OUT)
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	mkdir -p $(BUILD)/signoff; \
	for config in $(SIGNOFF_CFGS); do \
	  ( status=0; signoff run $$config -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) \
	      > $(BUILD)/signoff/$$(basename $$config .toml).log 2>&1 || status=$$?; \
	    echo $$status > $(BUILD)/signoff/$$(basename $$config .toml).exit ) & \
	done; \
	wait; \
	for config in $(SIGNOFF_CFGS); do \
	  name=$$(basename $$config .toml); cat $(BUILD)/signoff/$$name.log; \
	  [ "$$(cat $(BUILD)/signoff/$$name.exit 2>/dev/null)" = 0 ] || failed="$$failed sign-off:$$name"; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

# ------------------------------------------------------------------------------
#  Clock figures
# ------------------------------------------------------------------------------
# Insertion delay at each corner, on the routed netlist and the parasitics
# of the hand-off views, and the share of flops behind clock gates.
CLOCK_DIR      := $(BUILD)/clocks
CLOCK_REPORTS  := $(CORNERS:%=$(CLOCK_DIR)/latency_%.rpt)
clock_spef      = $(VIEWS_DIR)/$(TOP)_$(1).spef

.PHONY: clock-latency clock-latency-bad gating-share gating-share-bad
clock-latency: $(CLOCK_REPORTS)

define clock_latency_rule
$(CLOCK_DIR)/latency_$(1).rpt: $(FINAL_NETLIST) $(call clock_spef,$(1)) $(FUNC_SDC) scripts/clock_latency.tcl
	mkdir -p $(CLOCK_DIR)
	mkdir -p $(CLOCK_DIR)
	$$(LAYOUT_ENV) CLOCK_NETLIST=$(FINAL_NETLIST) CLOCK_CORNER=$(1) CLOCK_SPEF=$(call clock_spef,$(1)) CLOCK_REPORT=$$@ \
	  $$(OPENROAD_RUN) scripts/clock_latency.tcl > $(CLOCK_DIR)/latency_$(1).log 2>&1 \
	  || { tail -10 $(CLOCK_DIR)/latency_$(1).log; exit 1; }
	cat $$@
endef
$(foreach corner,$(CORNERS),$(eval $(call clock_latency_rule,$(corner))))

# Another layout's figures come from FINAL_NETLIST and GATING_REPORT given on
# the command line.
GATING_REPORT ?= $(CLOCK_DIR)/gating.rpt

gating-share: $(FINAL_NETLIST) $(KIT_OUT)
	mkdir -p $(CLOCK_DIR) $(dir $(GATING_REPORT))
	$(LAYOUT_ENV) GATING_NETLIST=$(FINAL_NETLIST) GATING_REPORT=$(GATING_REPORT) \
	  $(OPENROAD_RUN) scripts/gating_share.tcl > $(CLOCK_DIR)/gating.log 2>&1 \
	  || { tail -10 $(CLOCK_DIR)/gating.log; exit 1; }
	cat $(GATING_REPORT)

# A copy of the routed netlist with one flop's clock pin left open must fail
# both reports with exit 1, and so must a run whose constraints name no clock.
# Any other exit means that the script did not run.
CLOCK_BAD_FLOP    := u_adaptation.closing$$_DFFE_PP0P_
CLOCK_BAD_NETLIST := $(CLOCK_DIR)/bad/open_clock_pin.v

$(CLOCK_BAD_NETLIST): $(FINAL_NETLIST)
	mkdir -p $(dir $@)
	sed '/ \\$(subst .,\.,$(CLOCK_BAD_FLOP))  (/,/;/ s/\.CLK([^)]*)/.CLK()/' $< > $@
	! cmp -s $< $@ || { echo "no clock pin was opened"; exit 1; }

clock-latency-bad: $(CLOCK_BAD_NETLIST) $(call clock_spef,slow_1p08V_125C)
	status=0; $(LAYOUT_ENV) CLOCK_NETLIST=$(CLOCK_BAD_NETLIST) CLOCK_SPEF=$(call clock_spef,slow_1p08V_125C) \
	  CLOCK_REPORT=$(CLOCK_DIR)/bad/latency.rpt $(OPENROAD_RUN) scripts/clock_latency.tcl \
	  > $(CLOCK_DIR)/bad/latency_open_pin.log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ]; then echo "expected exit 1 on the open clock pin, got $$status"; exit 1; fi
	grep '^clock_latency: .* flops have a rising' $(CLOCK_DIR)/bad/latency_open_pin.log
	status=0; $(LAYOUT_ENV) CLOCK_NETLIST=$(FINAL_NETLIST) CLOCK_SDC=/dev/null CLOCK_SPEF=$(call clock_spef,slow_1p08V_125C) \
	  CLOCK_REPORT=$(CLOCK_DIR)/bad/latency.rpt $(OPENROAD_RUN) scripts/clock_latency.tcl \
	  > $(CLOCK_DIR)/bad/latency_no_clock.log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ]; then echo "expected exit 1 without clocks, got $$status"; exit 1; fi
	grep '^clock_latency: expected clocks' $(CLOCK_DIR)/bad/latency_no_clock.log
	echo "the open clock pin and the missing clocks are refused, as they must be"

# The gating share must also fail on a copy in which a new gate sits in
# front of one flop that already hangs on the chain 0 gate and its entry
# gate, and on the routed netlist with the status output and DAC registers
# left out of the registers that stay ungated.
GATING_DEEP_NETLIST := $(CLOCK_DIR)/bad/three_gates.v

$(GATING_DEEP_NETLIST): $(FINAL_NETLIST) tests/cases/gating_three_gates.tcl $(KIT_OUT)
	mkdir -p $(dir $@)
	$(LAYOUT_ENV) GATING_NETLIST=$< GATING_BAD_NETLIST=$@ $(OPENROAD_RUN) tests/cases/gating_three_gates.tcl \
	  > $(CLOCK_DIR)/bad/three_gates.log 2>&1 || { tail -10 $(CLOCK_DIR)/bad/three_gates.log; exit 1; }
	tail -1 $(CLOCK_DIR)/bad/three_gates.log

gating-share-bad: $(CLOCK_BAD_NETLIST) $(GATING_DEEP_NETLIST)
	status=0; $(LAYOUT_ENV) GATING_NETLIST=$(CLOCK_BAD_NETLIST) GATING_REPORT=$(CLOCK_DIR)/bad/gating.rpt \
	  $(OPENROAD_RUN) scripts/gating_share.tcl > $(CLOCK_DIR)/bad/gating.log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ]; then echo "expected exit 1 on the open clock pin, got $$status"; exit 1; fi
	grep '^gating_share: 1 of .* reached from no clock port' $(CLOCK_DIR)/bad/gating.log
	status=0; $(LAYOUT_ENV) GATING_NETLIST=$(GATING_DEEP_NETLIST) GATING_REPORT=$(CLOCK_DIR)/bad/gating_deep.rpt \
	  $(OPENROAD_RUN) scripts/gating_share.tcl > $(CLOCK_DIR)/bad/gating_deep.log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ]; then echo "expected exit 1 on the third gate, got $$status"; exit 1; fi
	grep '^gating_share: 1 of .* more than 2 clock gates, 3 at most' $(CLOCK_DIR)/bad/gating_deep.log
	status=0; $(LAYOUT_ENV) GATING_NETLIST=$(FINAL_NETLIST) GATING_UNGATED='^u_config\.skid_' GATING_REPORT=$(CLOCK_DIR)/bad/gating_held.rpt \
	  $(OPENROAD_RUN) scripts/gating_share.tcl > $(CLOCK_DIR)/bad/gating_held.log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ]; then echo "expected exit 1 with the status and DAC registers not excepted, got $$status"; exit 1; fi
	grep '^gating_share: .* groups of four or more flops hold through a multiplexer' $(CLOCK_DIR)/bad/gating_held.log
	echo "the open clock pin, the third gate and held groups outside the exceptions are refused, as they must be"

# ------------------------------------------------------------------------------
#  CI
# ------------------------------------------------------------------------------
CI_STEPS := lock design-grades-check design-grades-check-bad bench bench-177 workload-rate-bad host-reads-auto \
            host-reads-auto-bad reset-srams reset-srams-bad reset-srams-held-bad relock-counts \
            relock-counts-bad relock-ports relock-ports-bad synth check-cells check-cells-bad layout check-placed \
            check-cells-layout equiv early check-layout check-layout-bad check-spares-placed check-spares-placed-bad

.PHONY: ci
ci:
	@passed=0; \
	for step in $(CI_STEPS); do \
	  start=$$(date +%s); \
	  echo "==== $$step"; \
	  if ! $(MAKE) --no-print-directory $$step; then \
	    echo "==== $$step failed after $$(( $$(date +%s) - start )) s"; \
	    echo "ci: $$passed passed, 1 failed"; exit 1; \
	  fi; \
	  passed=$$((passed + 1)); \
	  echo "==== $$step done in $$(( $$(date +%s) - start )) s"; \
	done; \
	echo "ci: $$passed passed, 0 failed"

# ------------------------------------------------------------------------------
#  Other targets
# ------------------------------------------------------------------------------
.PHONY: all versions clean
all: synth layout

versions:
	$(TOOL_VERSIONS)

clean:
	rm -rf $(KIT_DIR) $(SYNTH_DIR) $(PNR_DIR) $(CHECK_DIR) $(EQUIV_DIR) $(STAMPS)
