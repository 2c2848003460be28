SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
PYTHON_EXE ?= /opt/eda/bin/python3
OPENROAD ?= openroad
KLAYOUT ?= klayout

include flow/common/platform.mk

.PHONY: help
help:
	@echo "sector:  sector-synth sector-floorplan sector-macros sector-pins sector-scan sector-pdn"
	@echo "         sector-place sector-groute sector-abstract sector-picture check-floorplan"
	@echo "         sector-ci (through global placement and global route, then check-floorplan)"
	@echo "         sector-early (signoff --early on the placed database)"
	@echo "hand-off: handoff (GDS, LEF, Liberty, netlists, SPEF, SDC and simulations of both levels into build/handoff)"
	@echo "options: SECTOR_BUILD=build/jtf_sector_NAME for an experiment, SECTOR_RTL=files"

# NBINS, the track-phi bins per sector, is 24 unless a build sets it
# (NBINS=24 to 40). Another setting gets build folders of its own and is
# passed to synthesis as the define that rtl/jtf_defines.svh reads.
# NBINS=32 builds release 1.0's configuration (6bb0f92), with the floorplan
# settings of that release.
NBINS ?=
ifneq ($(NBINS),)
ifeq ($(filter $(shell seq 24 40),$(NBINS)),)
$(error NBINS is 24 to 40, not $(NBINS))
endif
endif
NBINS_SUFFIX := $(if $(NBINS),_n$(NBINS))
NBINS_DEFINE := $(if $(NBINS),-D JTF_NBINS=$(NBINS))
NBINS_STAMP := $(if $(NBINS), nbins $(NBINS))
export NBINS_DEFINE

# jtf_sector

SECTOR_BUILD ?= build/jtf_sector$(NBINS_SUFFIX)
SECTOR_B := $(SECTOR_BUILD)
SECTOR_FLOW := flow/jtf_sector
SECTOR_SDC := constraints/jtf_sector.sdc

# The file list follows the design description once it exists.
ifneq ($(wildcard designs/jtf_sector.json),)
SECTOR_RTL ?= $(shell jq -r '.files[]' designs/jtf_sector.json)
else
SECTOR_RTL ?= $(shell $(PYTHON_EXE) flow/common/rtl_files.py jtf_sector rtl)
endif

# Every OpenROAD stage sees the same views and settings.
SECTOR_ENV = \
  PROJECT_DIR=$(CURDIR) BUILD_DIR=$(abspath $(SECTOR_B)) FLOW_DIR=$(abspath $(SECTOR_FLOW)) \
  COMMON_DIR=$(abspath flow/common) SDC_FILE=$(abspath $(SECTOR_SDC)) \
  PLATFORM_DIR=$(PLATFORM_DIR) TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) \
  STD_SLOW_LIB=$(STD_SLOW_LIB) STD_FAST_LIB=$(STD_FAST_LIB) STD_TYP_LIB=$(STD_TYP_LIB) \
  SRAM_NAME=$(SRAM_NAME) SRAM_LEF=$(SRAM_LEF) SRAM_SLOW_LIB=$(SRAM_SLOW_LIB) \
  SRAM_FAST_LIB=$(SRAM_FAST_LIB) SRAM_TYP_LIB=$(SRAM_TYP_LIB) NUM_CORES=$(NUM_CORES) NBINS=$(NBINS)

SECTOR_OPENROAD = cd $(SECTOR_B) && env $(SECTOR_ENV) $(OPENROAD) -no_init -no_splash -threads $(NUM_CORES) -exit

# One make at a time in a build folder: stamps and stages hold the folder's
# lock, and a second make stops at once rather than overwrite the logs and
# databases of the first.
define sector_lock
exec 9>> $(SECTOR_B)/make.lock; flock -n 9 || { echo "$(SECTOR_B) is in use by another make"; exit 1; }
endef

# A stage reruns when the content of its inputs changes: each stamp holds the
# hashes of the stage's inputs and the thread count, and is rewritten only
# when they differ. A stage is marked running (stamp.running) until its
# outputs are written. A mark left by a killed stage can sit beside a partial
# output newer than the stamp, so the output is deleted and the stamp touched
# to make the stage run again.
define content_stamp
	@mkdir -p $(dir $@)
	@$(sector_lock); \
	  { sha256sum $(1); echo "$(2)"; } > $@.new; \
	  if cmp -s $@ $@.new; then rm $@.new; else mv $@.new $@; echo "inputs changed: $(notdir $@)"; fi; \
	  if [ -e $@.running ]; then rm -f $(3); touch $@; echo "stopped before its end, runs again: $(notdir $@)"; fi
endef

SECTOR_COMMON_TCL := $(wildcard flow/common/*.tcl)

.PHONY: FORCE
FORCE:

# synthesis
SECTOR_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(SECTOR_FLOW)/config.mk) WORK_HOME=$(abspath $(SECTOR_B)/orfs) \
  FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(NUM_CORES) SECTOR_VERILOG_FILES="$(abspath $(SECTOR_RTL))"
SECTOR_ORFS_RESULTS := $(SECTOR_B)/orfs/results/$(PLATFORM)/jtf_sector/base

$(SECTOR_B)/stamps/synth: FORCE
	$(call content_stamp,$(SECTOR_RTL) rtl/jtf_defines.svh $(SECTOR_FLOW)/config.mk flow/common/platform.mk,$(SECTOR_RTL) threads $(NUM_CORES)$(NBINS_STAMP),$(SECTOR_B)/1_synth.v)

$(SECTOR_B)/1_synth.v: $(SECTOR_B)/stamps/synth
	@mkdir -p $(SECTOR_B)/logs $(SECTOR_B)/reports
	$(sector_lock); touch $<.running; \
	  $(SECTOR_ORFS) clean_synth > /dev/null; \
	  $(SECTOR_ORFS) synth > $(SECTOR_B)/logs/1_synth.log 2>&1 || { tail -40 $(SECTOR_B)/logs/1_synth.log; exit 1; }; \
	  cp $(SECTOR_ORFS_RESULTS)/1_2_yosys.v $@; \
	  rm -f $<.running
	cp $(SECTOR_B)/orfs/reports/$(PLATFORM)/jtf_sector/base/synth_stat.txt $(SECTOR_B)/reports/synth_stat.txt
	grep -E " cells$$|Chip area" $(SECTOR_B)/reports/synth_stat.txt | head -2

.PHONY: sector-synth
sector-synth: $(SECTOR_B)/1_synth.v

# OpenROAD stages: name, script, input database, outputs (the database first)
define sector_stage
$(SECTOR_B)/stamps/$(1): FORCE $(3)
	$$(call content_stamp,$(3) $(SECTOR_FLOW)/$(2) $(SECTOR_COMMON_TCL) $(SECTOR_SDC) $(SECTOR_FLOW)/settings.tcl $(SECTOR_FLOW)/settings_n32.tcl,$(1) threads $(NUM_CORES)$(NBINS_STAMP),$(addprefix $(SECTOR_B)/,$(4)))

$(addprefix $(SECTOR_B)/,$(4)) &: $(SECTOR_B)/stamps/$(1)
	@mkdir -p $(SECTOR_B)/logs $(SECTOR_B)/reports
	@echo "openroad $(2) -> $(firstword $(4))"
	@$$(sector_lock); touch $$<.running; \
	  ( $(SECTOR_OPENROAD) $(abspath $(SECTOR_FLOW)/$(2)) > $(abspath $(SECTOR_B))/logs/$(basename $(firstword $(4))).log 2>&1 ) \
	  || { tail -30 $(abspath $(SECTOR_B))/logs/$(basename $(firstword $(4))).log; exit 1; }; \
	  rm -f $$<.running
	@grep -E "^(FLOW|cells|core|saved)" $(SECTOR_B)/logs/$(basename $(firstword $(4))).log || true

.PHONY: sector-$(1)
sector-$(1): $(addprefix $(SECTOR_B)/,$(4))
endef

$(eval $(call sector_stage,floorplan,floorplan.tcl,$(SECTOR_B)/1_synth.v,2_1_floorplan.odb))
$(eval $(call sector_stage,macros,macros.tcl,$(SECTOR_B)/2_1_floorplan.odb,2_2_macros.odb))
$(eval $(call sector_stage,pins,pins.tcl,$(SECTOR_B)/2_2_macros.odb,2_3_pins.odb))
$(eval $(call sector_stage,scan,scan_replace.tcl,$(SECTOR_B)/2_3_pins.odb,2_4_scan.odb))
$(eval $(call sector_stage,pdn,pdn.tcl,$(SECTOR_B)/2_4_scan.odb,2_5_pdn.odb))
$(eval $(call sector_stage,place,place.tcl,$(SECTOR_B)/2_5_pdn.odb,3_place.odb 3_place.def))
$(eval $(call sector_stage,groute,groute.tcl,$(SECTOR_B)/3_place.odb,4_groute.odb))

# Timing views: one session per corner, because several loaded corners give
# every view the slow clock-to-output. The slow session writes the LEF, so
# the four files are one target and a stop between sessions reruns all.
# The top is built on views of the final database. CI stops after
# placement, so its views come from the placed database.
ifneq ($(filter ci ci-early,$(MAKECMDGOALS)),)
SECTOR_ABSTRACT_SOURCE ?= 3_place.odb
else
SECTOR_ABSTRACT_SOURCE ?= 6_final.odb
endif
SECTOR_VIEWS := $(addprefix $(SECTOR_B)/views/,jtf_sector.lef jtf_sector_slow.lib jtf_sector_typ.lib jtf_sector_fast.lib)

$(SECTOR_B)/stamps/abstract: FORCE $(SECTOR_B)/$(SECTOR_ABSTRACT_SOURCE)
	$(call content_stamp,$(SECTOR_B)/$(SECTOR_ABSTRACT_SOURCE) $(SECTOR_FLOW)/abstract.tcl $(SECTOR_FLOW)/extract.tcl $(SECTOR_COMMON_TCL) $(SECTOR_SDC),$(SECTOR_ABSTRACT_SOURCE) threads $(NUM_CORES),$(SECTOR_VIEWS))

$(SECTOR_VIEWS) &: $(SECTOR_B)/stamps/abstract
	@mkdir -p $(SECTOR_B)/logs $(SECTOR_B)/views
	@$(sector_lock); touch $<.running; \
	  for corner in slow typ fast; do \
	    echo "openroad abstract.tcl ($$corner) -> views/jtf_sector_$$corner.lib"; \
	    ( export ABSTRACT_CORNER=$$corner ABSTRACT_SOURCE=$(SECTOR_ABSTRACT_SOURCE); \
	      $(SECTOR_OPENROAD) $(abspath $(SECTOR_FLOW)/abstract.tcl) > $(abspath $(SECTOR_B))/logs/5_abstract_$$corner.log 2>&1 ) \
	      || { tail -20 $(abspath $(SECTOR_B))/logs/5_abstract_$$corner.log; exit 1; }; \
	  done; \
	  rm -f $<.running

.PHONY: sector-abstract
sector-abstract: $(SECTOR_VIEWS)

# placed picture
$(SECTOR_B)/jtf_sector_placed.png: $(SECTOR_B)/3_place.odb $(SECTOR_FLOW)/picture.py
	cd $(SECTOR_B) && env $(SECTOR_ENV) QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) $(abspath $(SECTOR_FLOW)/picture.py) \
	  3_place.def jtf_sector_placed.png > logs/picture.log 2>&1

# congestion of the first global route, before repair, over the placement
$(SECTOR_B)/jtf_sector_congestion.png: $(SECTOR_B)/4_groute.odb $(SECTOR_FLOW)/picture.py
	cd $(SECTOR_B) && env $(SECTOR_ENV) QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) $(abspath $(SECTOR_FLOW)/picture.py) \
	  3_place.def jtf_sector_congestion.png reports/congestion.rpt > logs/picture_congestion.log 2>&1

.PHONY: sector-picture
sector-picture: $(SECTOR_B)/jtf_sector_placed.png $(SECTOR_B)/jtf_sector_congestion.png

# floorplan and scan targets, held against the placed database
.PHONY: check-floorplan
check-floorplan: $(SECTOR_B)/3_place.odb
	cd $(SECTOR_B) && env $(SECTOR_ENV) $(OPENROAD) -no_init -no_splash -threads $(NUM_CORES) -exit \
	  $(CURDIR)/scripts/check_floorplan.tcl > logs/check_floorplan.log 2>&1 \
	  || { grep -E "^(check|FLOORPLAN|FLOW)" $(abspath $(SECTOR_B))/logs/check_floorplan.log; exit 1; }
	grep -E "^(check|FLOORPLAN)" $(SECTOR_B)/logs/check_floorplan.log

# The check must fail on the bad inputs kept in tests/cases.
.PHONY: check-floorplan-cases
check-floorplan-cases: $(SECTOR_B)/3_place.odb
	if cd $(SECTOR_B) && env $(SECTOR_ENV) CHECK_SETTINGS=$(CURDIR)/tests/cases/check_floorplan_bad_settings.tcl \
	  $(OPENROAD) -no_init -no_splash -threads $(NUM_CORES) -exit $(CURDIR)/scripts/check_floorplan.tcl \
	  > logs/check_floorplan_bad_settings.log 2>&1; then echo "the check passed bad settings"; exit 1; fi
	grep -E "^check MISS|^FLOORPLAN" $(SECTOR_B)/logs/check_floorplan_bad_settings.log
	cd $(SECTOR_B) && env $(SECTOR_ENV) $(OPENROAD) -no_init -no_splash -threads $(NUM_CORES) -exit \
	  $(CURDIR)/tests/cases/check_floorplan_bad_database.tcl > logs/check_floorplan_bad_database_make.log 2>&1
	if cd $(SECTOR_B) && env $(SECTOR_ENV) CHECK_DB=3_place_bad.odb \
	  $(OPENROAD) -no_init -no_splash -threads $(NUM_CORES) -exit $(CURDIR)/scripts/check_floorplan.tcl \
	  > logs/check_floorplan_bad_database.log 2>&1; then echo "the check passed a bad database"; exit 1; fi
	grep -E "^check MISS|^FLOORPLAN" $(SECTOR_B)/logs/check_floorplan_bad_database.log
	rm -f $(SECTOR_B)/3_place_bad.odb

.PHONY: sector-ci
sector-ci: $(SECTOR_B)/4_groute.odb check-floorplan check-floorplan-cases

.PHONY: sector-early
sector-early: $(SECTOR_B)/3_place.odb
	signoff run signoff/jtf_sector.toml --early $(SECTOR_B)/3_place.odb

-include flow/jtf_sector/route.mk


# a script of one's own in the sector's environment: make sector-run SCRIPT=file.tcl
.PHONY: sector-run
sector-run:
	$(SECTOR_OPENROAD) $(abspath $(SCRIPT))

.PHONY: clean-sector
clean-sector:
	rm -rf $(SECTOR_B)

-include flow/jtf_top/top.mk
include scripts/sim/sim.mk
include scripts/phys/phys.mk
include scripts/phys/sector_view.mk
include scripts/handoff/handoff.mk

# sign-off: the command's full run at each level, then the project's own
# checks, each of them also seen failing on its bad inputs. Every part runs
# even when an earlier one fails, and the target fails if any did.
#
# The sector's flow comes first, since the top is built on its views. The
# sector's sign-off and the own checks that read only the sector then run
# beside the top's flow. The top's sign-off (whose levels check reads the
# sector's verdict) follows with the checks that read both levels' final
# files, and last the checks that read the sign-off runs (flat timing, the
# layout targets). Files already built are held (-o) in the steps that run
# side by side, so that no flow stage and no stage's content check runs
# twice at once.
.PHONY: signoff signoff-sector signoff-top signoff-own signoff-own-cases signoff-top-flow signoff-sector-checks
# SIGNOFF_RECORD=--record renews both levels' rows of runs/signoff.csv from
# these runs, for a new layout; the record check is then not judged.
SIGNOFF_RECORD ?=
ifneq ($(filter-out --record,$(SIGNOFF_RECORD)),)
$(error SIGNOFF_RECORD is empty or --record, not $(SIGNOFF_RECORD))
endif
signoff-sector: $(SECTOR_B)/6_final.gds
	signoff run signoff/jtf_sector.toml -j $(SIGNOFF_SECTOR_CORES) $(SIGNOFF_RECORD)

signoff-top: $(TOP_BUILD)/6_final.gds
	signoff run signoff/jtf_top.toml -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD)

signoff-own: check-floorplan checks-sim check-phys check-sector-view
signoff-own-cases: check-floorplan-cases checks-sim-cases check-phys-cases check-sector-view-cases

SIGNOFF_JOBS ?= 6
# The sector's sign-off shares the machine with the top's route.
SIGNOFF_SECTOR_CORES ?= 3
# The top's final extraction and views are built too: sign-off does not read
# them, but the hand-off does, and a changed ECO must not leave them stale.
SIGNOFF_SECTOR_BUILT := $(SECTOR_B)/3_place.odb $(SECTOR_B)/6_final.gds $(SECTOR_B)/6_final.v $(SECTOR_VIEWS)
SIGNOFF_TOP_BUILT := $(TOP_BUILD)/6_final.gds $(TOP_BUILD)/6_final.v $(TOP_BUILD)/6_final.spef $(TOP_VIEWS)
SIGNOFF_BUILT := $(SIGNOFF_SECTOR_BUILT) $(SIGNOFF_TOP_BUILT)
SIGNOFF_SECTOR_HOLD := $(addprefix -o ,$(SIGNOFF_SECTOR_BUILT))
SIGNOFF_HOLD := $(addprefix -o ,$(SIGNOFF_BUILT))
SIGNOFF_SECTOR_CHECKS := signoff-sector check-floorplan check-floorplan-cases check-scan-shift-sector \
  check-reset-x-sector check-reset-x-cases check-scan-shift-cases check-sector-view check-sector-view-cases
SIGNOFF_BESIDE := signoff-top check-scan-shift-top check-reset-x-top check-bist-gate check-bist-gate-cases \
  check-tm2-spacing check-antenna-strict check-layout-targets-cases check-tm2-spacing-cases \
  check-antenna-strict-cases
SIGNOFF_AFTER := check-flat-timing check-layout-targets check-flat-timing-cases

# The top's stages run one at a time (-j1, out of the parent's job slots):
# each holds the build folder's lock, which a second stage would find taken.
signoff-top-flow:
	@$(MAKE) -j1 --no-print-directory $(SIGNOFF_SECTOR_HOLD) $(SIGNOFF_TOP_BUILT) || { echo "the top's flow FAILED"; exit 1; }

signoff-sector-checks:
	@$(MAKE) --no-print-directory -k -j 4 -O $(SIGNOFF_SECTOR_HOLD) $(SIGNOFF_SECTOR_CHECKS) \
	  || { echo "the sector's sign-off or an own check on the sector FAILED (make's Error lines name it)"; exit 1; }

signoff:
	@$(MAKE) --no-print-directory $(SIGNOFF_SECTOR_BUILT) || { echo "the sector's flow FAILED"; exit 1; }
	@status=0; \
	  $(MAKE) --no-print-directory -k -j 2 signoff-top-flow signoff-sector-checks || status=1; \
	  $(MAKE) --no-print-directory -k -j $(SIGNOFF_JOBS) -O $(SIGNOFF_HOLD) $(SIGNOFF_BESIDE) \
	    || { echo "the top's sign-off or an own check FAILED (make's Error lines name it)"; status=1; }; \
	  $(MAKE) --no-print-directory -k $(SIGNOFF_HOLD) $(SIGNOFF_AFTER) \
	    || { echo "an own check on the sign-off runs FAILED (make's Error lines name it)"; status=1; }; \
	  if [ $$status = 0 ]; then echo "SIGNOFF AND OWN CHECKS PASS"; fi; \
	  exit $$status

# continuous integration: function checks with coverage and mutants at both levels, at the
# default NBINS and at 32, the sector through global route with the floorplan check, and early
# sign-off at both levels
CI_OUT := build/ci
SIGNOFF_CORES ?= 8

.PHONY: ci ci-function ci-early
ci: ci-function sector-ci ci-early

# The two levels run side by side at the default NBINS and at 32, release
# 1.0's setting, with the locked limits compared once.
CI_FUNCTION := design,bench,coverage,mutants
CI_NBINS := 32
ci-function:
	@mkdir -p $(CI_OUT)
	@$(MAKE) --no-print-directory nbins-designs NBINS=$(CI_NBINS)
	signoff run signoff/jtf_sector.toml -j 4 --only lock,$(CI_FUNCTION) --out $(CI_OUT)/jtf_sector > $(CI_OUT)/jtf_sector.log 2>&1 & sector=$$!; \
	  signoff run signoff/jtf_top.toml -j 4 --only lock,$(CI_FUNCTION) --out $(CI_OUT)/jtf_top > $(CI_OUT)/jtf_top.log 2>&1 & top=$$!; \
	  signoff run signoff/jtf_sector.toml -j 3 --only $(CI_FUNCTION) -D design=build/nbins/n$(CI_NBINS)/jtf_sector.json \
	    --out $(CI_OUT)/jtf_sector_n$(CI_NBINS) > $(CI_OUT)/jtf_sector_n$(CI_NBINS).log 2>&1 & sector_nbins=$$!; \
	  signoff run signoff/jtf_top.toml -j 3 --only $(CI_FUNCTION) -D design=build/nbins/n$(CI_NBINS)/design.json \
	    --out $(CI_OUT)/jtf_top_n$(CI_NBINS) > $(CI_OUT)/jtf_top_n$(CI_NBINS).log 2>&1 & top_nbins=$$!; \
	  status=0; for job in $$sector $$top $$sector_nbins $$top_nbins; do wait $$job || status=1; done; \
	  cat $(CI_OUT)/jtf_sector.log $(CI_OUT)/jtf_top.log $(CI_OUT)/jtf_sector_n$(CI_NBINS).log $(CI_OUT)/jtf_top_n$(CI_NBINS).log; \
	  exit $$status

# Another setting of NBINS is checked through design descriptions that add
# its define to the default ones (build/nbins/nNN), with the function checks
# of both levels side by side: make function-nbins NBINS=32
NBINS_OUT = build/nbins/n$(NBINS)
FUNCTION_CHECKS ?= design,bench,coverage,mutants
FUNCTION_CORES ?= 4

.PHONY: nbins-designs function-nbins
nbins-designs:
	@[ -n "$(NBINS)" ] || { echo "nbins-designs: give NBINS"; exit 1; }
	@mkdir -p $(NBINS_OUT)
	jq --arg nbins $(NBINS) '.defines = {"JTF_NBINS": $$nbins}' design.json > $(NBINS_OUT)/design.json
	jq --arg nbins $(NBINS) '.defines = {"JTF_NBINS": $$nbins}' designs/jtf_sector.json > $(NBINS_OUT)/jtf_sector.json

function-nbins: nbins-designs
	signoff run signoff/jtf_sector.toml -j $(FUNCTION_CORES) --only $(FUNCTION_CHECKS) -D design=$(NBINS_OUT)/jtf_sector.json \
	  --out $(NBINS_OUT)/signoff/jtf_sector > $(NBINS_OUT)/jtf_sector.log 2>&1 & job=$$!; \
	  top=0; signoff run signoff/jtf_top.toml -j $(FUNCTION_CORES) --only $(FUNCTION_CHECKS) -D design=$(NBINS_OUT)/design.json \
	    --out $(NBINS_OUT)/signoff/jtf_top > $(NBINS_OUT)/jtf_top.log 2>&1 || top=$$?; \
	  sector=0; wait $$job || sector=$$?; \
	  cat $(NBINS_OUT)/jtf_sector.log $(NBINS_OUT)/jtf_top.log; \
	  [ $$sector = 0 ] && [ $$top = 0 ]

ci-early: $(SECTOR_B)/3_place.odb $(SECTOR_B)/views/jtf_sector.lef top-synth
	signoff run signoff/jtf_sector.toml -j $(SIGNOFF_CORES) --early $(SECTOR_B)/3_place.odb --out $(CI_OUT)/jtf_sector_early
	signoff run signoff/jtf_top.toml -j $(SIGNOFF_CORES) --early $(TOP_BUILD)/1_synth.v --out $(CI_OUT)/jtf_top_early

# The floorplan's pictures for doc/images: the placed top and the congestion
# of the first global route after the tree, from the DEFs that the picture
# and route_global stages write.
FLOORPLAN_PICTURE_NBINS := $(or $(NBINS),24)
.PHONY: floorplan-pictures
floorplan-pictures:
	@for file in $(TOP_BUILD)/3_2_place.def $(TOP_BUILD)/5_1_first.def $(TOP_BUILD)/reports/5_1_first_congestion_map.txt $(TOP_SECTOR_LEF); do \
	  [ -f $$file ] || { echo "floorplan-pictures: $$file is missing"; exit 1; }; \
	done
	cd $(TOP_BUILD) && QT_QPA_PLATFORM=offscreen $(KLAYOUT) -zz -rd def=3_2_place.def \
	  -rd out=$(CURDIR)/doc/images/jtf_top_placed_$(FLOORPLAN_PICTURE_NBINS).png -rd width=640 -rd height=666 \
	  -rd lefs=$(TOP_TECH_LEF),$(TOP_SC_LEF),$(abspath $(TOP_SECTOR_LEF)) -r $(CURDIR)/flow/jtf_top/picture.py
	cd $(TOP_BUILD) && QT_QPA_PLATFORM=offscreen $(KLAYOUT) -zz -rd def=5_1_first.def -rd map=reports/5_1_first_congestion_map.txt \
	  -rd out=$(CURDIR)/doc/images/jtf_top_congestion_$(FLOORPLAN_PICTURE_NBINS).png -rd width=640 -rd height=666 \
	  -rd lefs=$(TOP_TECH_LEF),$(TOP_SC_LEF),$(abspath $(TOP_SECTOR_LEF)) -r $(CURDIR)/flow/jtf_top/congestion_picture.py

# The README's picture, drawn from the routed top's final DEF. The DEF and the
# sector's LEF are checked here rather than named as prerequisites, because
# their rules would rerun a flow stage whose inputs have changed.
.PHONY: readme-picture
readme-picture:
	@for file in $(TOP_BUILD)/6_final.def $(TOP_SECTOR_LEF); do \
	  [ -f $$file ] || { echo "readme-picture: $$file is missing"; exit 1; }; \
	done
	cd $(TOP_BUILD) && QT_QPA_PLATFORM=offscreen $(KLAYOUT) -zz -rd def=6_final.def -rd out=$(CURDIR)/doc/images/jtf_top_routed.png \
	  -rd width=480 -rd height=502 -rd lefs=$(TOP_TECH_LEF),$(TOP_SC_LEF),$(abspath $(TOP_SECTOR_LEF)) -r $(CURDIR)/flow/jtf_top/route_picture.py
