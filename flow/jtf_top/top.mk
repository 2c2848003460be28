# jtf_top

TOP_BUILD ?= build/jtf_top$(NBINS_SUFFIX)
TOP_FLOW ?= flow/jtf_top
TOP_SDC := constraints/jtf_top.sdc

# The top runs at a fixed thread count, so that its results repeat: four
# threads up to the global route, twelve from the detailed route on, where
# the router takes most of the time.
TOP_THREADS := 8
TOP_ROUTE_THREADS := 12

# The file list follows the design description once it exists.
ifneq ($(wildcard design.json),)
TOP_RTL ?= $(shell jq -r '.files[]' design.json)
else
TOP_RTL ?= rtl/jtf_pkg.sv $(filter-out rtl/jtf_pkg.sv,$(sort $(wildcard rtl/*.sv)))
endif
TOP_SYNTH_RTL = $(shell python3 $(TOP_FLOW)/sources.py jtf_top jtf_sector $(TOP_RTL))

# abstract of the final sector: LEF and one Liberty per corner
TOP_SECTOR_VIEWS ?= $(SECTOR_B)/views
TOP_SECTOR_LEF ?= $(TOP_SECTOR_VIEWS)/jtf_sector.lef
TOP_SECTOR_SLOW_LIB ?= $(TOP_SECTOR_VIEWS)/jtf_sector_slow.lib
TOP_SECTOR_FAST_LIB ?= $(TOP_SECTOR_VIEWS)/jtf_sector_fast.lib
TOP_SECTOR_TYP_LIB ?= $(TOP_SECTOR_VIEWS)/jtf_sector_typ.lib
TOP_SECTOR := $(TOP_SECTOR_LEF) $(TOP_SECTOR_SLOW_LIB) $(TOP_SECTOR_FAST_LIB) $(TOP_SECTOR_TYP_LIB)

TOP_PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
TOP_TECH_LEF ?= $(TOP_PLATFORM_DIR)/lef/sg13g2_tech.lef
TOP_SC_LEF ?= $(TOP_PLATFORM_DIR)/lef/sg13g2_stdcell.lef
TOP_STD_SLOW_LIB ?= $(TOP_PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
TOP_STD_FAST_LIB ?= $(TOP_PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib

TOP_ENV = \
  PROJECT_DIR=$(CURDIR) BUILD_DIR=$(abspath $(TOP_BUILD)) FLOW_DIR=$(abspath $(TOP_FLOW)) \
  SDC_FILE=$(abspath $(TOP_SDC)) PLATFORM_DIR=$(TOP_PLATFORM_DIR) \
  TECH_LEF=$(TOP_TECH_LEF) SC_LEF=$(TOP_SC_LEF) \
  STD_SLOW_LIB=$(TOP_STD_SLOW_LIB) STD_FAST_LIB=$(TOP_STD_FAST_LIB) \
  SECTOR_LEF=$(abspath $(TOP_SECTOR_LEF)) SECTOR_SLOW_LIB=$(abspath $(TOP_SECTOR_SLOW_LIB)) \
  SECTOR_FAST_LIB=$(abspath $(TOP_SECTOR_FAST_LIB)) THREADS=$(TOP_THREADS) NBINS=$(NBINS)

top_openroad = cd $(TOP_BUILD) && env $(TOP_ENV) THREADS=$(1) openroad -no_init -no_splash -threads $(1) -exit

# One make at a time in the build folder: stamps and stages hold its lock,
# and a second make stops at once.
define top_lock
exec 9>> $(TOP_BUILD)/make.lock; flock -n 9 || { echo "$(TOP_BUILD) is in use by another make"; exit 1; }
endef

# A stage reruns when the content of its inputs changes: its stamp holds the
# hashes of those inputs and the thread count, and is rewritten only when
# they differ. A stage is marked running (stamp.running) until its outputs
# are written. A mark left by a killed stage deletes what it wrote and
# touches the stamp, so the stage runs again.
define top_stamp
	@mkdir -p $(dir $@)
	@$(top_lock); \
	  { sha256sum $(1); echo "$(2)"; } > $@.new; \
	  if cmp -s $@ $@.new; then rm $@.new; else mv $@.new $@; echo "inputs changed: $(notdir $@)"; fi; \
	  if [ -e $@.running ]; then rm -f $(3); touch $@; echo "stopped before its end, runs again: $(notdir $@)"; fi
endef

.PHONY: FORCE
FORCE:

TOP_COMMON := $(TOP_FLOW)/load.tcl $(TOP_FLOW)/settings.tcl $(TOP_FLOW)/settings_n32.tcl $(TOP_SDC) $(TOP_SECTOR)

# synthesis
TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile PROJECT_DIR=$(CURDIR) \
  DESIGN_CONFIG=$(abspath $(TOP_FLOW)/config.mk) WORK_HOME=$(abspath $(TOP_BUILD)/orfs) \
  FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(TOP_THREADS) YOSYS_EXE=$(shell command -v yosys) \
  OPENROAD_EXE=$(shell command -v openroad) TOP_VERILOG_FILES="$(abspath $(TOP_SYNTH_RTL))" \
  TOP_SECTOR_LEF=$(abspath $(TOP_SECTOR_LEF)) TOP_SECTOR_TYP_LIB=$(abspath $(TOP_SECTOR_TYP_LIB)) \
  TOP_SECTOR_SLOW_LIB=$(abspath $(TOP_SECTOR_SLOW_LIB)) TOP_SECTOR_FAST_LIB=$(abspath $(TOP_SECTOR_FAST_LIB))
TOP_ORFS_RESULTS = $(TOP_BUILD)/orfs/results/ihp-sg13g2/jtf_top/base
TOP_ORFS_REPORTS = $(TOP_BUILD)/orfs/reports/ihp-sg13g2/jtf_top/base

# The sector's views are built before the top's first stage and every top
# stamp hashes them.
$(TOP_BUILD)/stamps/synth: FORCE $(TOP_SECTOR)
	$(call top_stamp,$(TOP_SYNTH_RTL) rtl/jtf_defines.svh $(TOP_FLOW)/config.mk $(TOP_FLOW)/sources.py flow/common/platform.mk $(TOP_SDC) $(TOP_SECTOR_LEF) $(TOP_SECTOR_TYP_LIB),$(TOP_SYNTH_RTL) threads $(TOP_THREADS) $(NBINS_STAMP),$(TOP_BUILD)/1_synth.v)

$(TOP_BUILD)/1_synth.v: $(TOP_BUILD)/stamps/synth
	@mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports
	$(top_lock); touch $<.running; \
	  $(TOP_ORFS) clean_synth > /dev/null; \
	  $(TOP_ORFS) synth > $(TOP_BUILD)/logs/1_synth.log 2>&1 || { tail -40 $(TOP_BUILD)/logs/1_synth.log; exit 1; }; \
	  cp $(TOP_ORFS_RESULTS)/1_2_yosys.v $@; \
	  rm -f $<.running
	cp $(TOP_ORFS_REPORTS)/synth_stat.txt $(TOP_BUILD)/reports/synth_stat.txt
	grep -E "cells$$|Chip area" $(TOP_BUILD)/reports/synth_stat.txt | head -3

.PHONY: top-synth
top-synth: $(TOP_BUILD)/1_synth.v

# OpenROAD stages: name, script, input, outputs (the first names the log),
# and the thread count if it is not TOP_THREADS
define top_stage
$(TOP_BUILD)/stamps/$(1): FORCE $(3) $(TOP_SECTOR)
	$$(call top_stamp,$(3) $(TOP_FLOW)/$(2) $(TOP_COMMON),$(1) threads $(or $(5),$(TOP_THREADS))$(NBINS_STAMP),$(addprefix $(TOP_BUILD)/,$(4)))

$(addprefix $(TOP_BUILD)/,$(4)) &: $(TOP_BUILD)/stamps/$(1)
	@mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports
	@echo "openroad $(2) -> $(firstword $(4))"
	@$$(top_lock); touch $$<.running; \
	  ( $(call top_openroad,$(or $(5),$(TOP_THREADS))) $(abspath $(TOP_FLOW)/$(2)) > $(abspath $(TOP_BUILD))/logs/$(basename $(notdir $(firstword $(4)))).log 2>&1 ) \
	  || { tail -30 $(abspath $(TOP_BUILD))/logs/$(basename $(notdir $(firstword $(4)))).log; exit 1; }; \
	  rm -f $$<.running

.PHONY: top-$(1)
top-$(1): $(addprefix $(TOP_BUILD)/,$(4))
endef

$(eval $(call top_stage,floorplan,floorplan.tcl,$(TOP_BUILD)/1_synth.v,2_1_floorplan.odb))
$(eval $(call top_stage,macros,macros.tcl,$(TOP_BUILD)/2_1_floorplan.odb,2_2_macros.odb))
$(eval $(call top_stage,pins,pins.tcl,$(TOP_BUILD)/2_2_macros.odb,2_3_pins.odb))
$(eval $(call top_stage,scan,scan_replace.tcl,$(TOP_BUILD)/2_3_pins.odb,2_4_scan.odb))
$(eval $(call top_stage,pdn,pdn.tcl,$(TOP_BUILD)/2_4_scan.odb,2_5_pdn.odb))
$(eval $(call top_stage,gpl,global_place.tcl,$(TOP_BUILD)/2_5_pdn.odb,3_1_gpl.odb))
$(eval $(call top_stage,dpl,detail_place.tcl,$(TOP_BUILD)/3_1_gpl.odb $(TOP_FLOW)/scan_stitch.tcl,3_2_place.odb))
$(eval $(call top_stage,timing,timing.tcl,$(TOP_BUILD)/3_2_place.odb,reports/3_timing.rpt))
$(eval $(call top_stage,groute,global_route.tcl,$(TOP_BUILD)/3_2_place.odb $(TOP_FLOW)/routing.tcl $(TOP_FLOW)/route_rc.tcl,4_groute.odb))
$(eval $(call top_stage,picture,picture.tcl,$(TOP_BUILD)/3_2_place.odb,jtf_top_placed.png 3_2_place.def))
$(eval $(call top_stage,congestion,congestion.tcl,$(TOP_BUILD)/4_groute.odb $(TOP_FLOW)/congestion_map.tcl $(TOP_FLOW)/congestion_picture.py,reports/4_groute_hotspots.txt jtf_top_4_groute_congestion.png))

.PHONY: top-place
top-place: top-timing top-groute top-picture top-congestion

# clock trees, spares, routing, fill and the ECO round
$(eval $(call top_stage,cts,cts.tcl,$(TOP_BUILD)/3_2_place.odb $(TOP_FLOW)/clock_balance.tcl,4_1_cts.odb))
$(eval $(call top_stage,spares,spares.tcl,$(TOP_BUILD)/4_1_cts.odb,4_2_spares.odb))
$(eval $(call top_stage,route_global,global_route_final.tcl,$(TOP_BUILD)/4_2_spares.odb $(TOP_FLOW)/routing.tcl $(TOP_FLOW)/route_rc.tcl $(TOP_FLOW)/congestion_map.tcl $(TOP_FLOW)/congestion_picture.py,5_1_groute.odb))
$(eval $(call top_stage,route,detail_route.tcl,$(TOP_BUILD)/5_1_groute.odb $(TOP_FLOW)/routing.tcl,5_2_route.odb,$(TOP_ROUTE_THREADS)))
$(eval $(call top_stage,fill,finish.tcl,$(TOP_BUILD)/5_2_route.odb $(TOP_FLOW)/routing.tcl,6_1_fill.odb,$(TOP_ROUTE_THREADS)))

# Extraction drops the router's patches, so it runs in a session of its own
# on a database that is not written back. The corners' SPEF go out ahead of
# the nominal one.
define top_extract
$(TOP_BUILD)/stamps/extract_$(1): FORCE $(TOP_BUILD)/$(1).odb $(TOP_SECTOR)
	$$(call top_stamp,$(TOP_BUILD)/$(1).odb $(TOP_FLOW)/extract.tcl $(TOP_COMMON),extract_$(1) threads $(TOP_ROUTE_THREADS)$(NBINS_STAMP),$(addprefix $(TOP_BUILD)/$(1),.spef _slow.spef _typ.spef _fast.spef))

$(addprefix $(TOP_BUILD)/$(1),.spef _slow.spef _typ.spef _fast.spef) &: $(TOP_BUILD)/stamps/extract_$(1)
	@echo "openroad extract.tcl -> $(1).spef"
	@$$(top_lock); touch $$<.running; \
	  ( cd $(TOP_BUILD) && env $(TOP_ENV) THREADS=$(TOP_ROUTE_THREADS) EXTRACT_STAGE=$(1) openroad -no_init -no_splash \
	    -threads $(TOP_ROUTE_THREADS) -exit \
	    $(abspath $(TOP_FLOW)/extract.tcl) > $(abspath $(TOP_BUILD))/logs/$(1)_extract.log 2>&1 ) \
	  || { tail -30 $(abspath $(TOP_BUILD))/logs/$(1)_extract.log; exit 1; }; \
	  rm -f $$<.running
endef
$(eval $(call top_extract,6_1_fill))

# The DEF and the netlist are written after the final database, in the same
# session.
$(eval $(call top_stage,eco,eco.tcl,$(TOP_BUILD)/6_1_fill.odb $(TOP_BUILD)/6_1_fill.spef $(TOP_FLOW)/routing.tcl $(TOP_FLOW)/eco_clock.tcl $(TOP_FLOW)/eco_reset.tcl $(TOP_FLOW)/clock_balance.tcl,6_final.odb 6_final.def 6_final.v,$(TOP_ROUTE_THREADS)))
$(eval $(call top_extract,6_final))

# top GDS, and the merged GDS with the sectors' layout and the kit's fill
TOP_SECTOR_GDS ?= $(SECTOR_B)/6_final.gds
TOP_GDS_ENV = PDK_ROOT=$(PDK_ROOT) PLATFORM_DIR=$(TOP_PLATFORM_DIR) TECH_LEF=$(TOP_TECH_LEF) SC_LEF=$(TOP_SC_LEF) \
  SECTOR_LEF=$(abspath $(TOP_SECTOR_LEF)) SECTOR_GDS=$(abspath $(TOP_SECTOR_GDS)) \
  STD_GDS=$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds

$(TOP_BUILD)/stamps/gds: FORCE $(TOP_BUILD)/6_final.def $(TOP_SECTOR_GDS)
	$(call top_stamp,$(TOP_BUILD)/6_final.def $(TOP_SECTOR_GDS) $(TOP_FLOW)/gds.py flow/common/fill.py,gds,$(TOP_BUILD)/6_final.gds)

$(TOP_BUILD)/6_final.gds: $(TOP_BUILD)/stamps/gds
	@echo "klayout gds.py -> 6_top.gds 6_final.gds"
	@$(top_lock); touch $<.running; \
	  ( cd $(TOP_BUILD) && env $(TOP_GDS_ENV) $(KLAYOUT) -b -r $(abspath $(TOP_FLOW)/gds.py) \
	    -rd def_file=6_final.def -rd top_file=6_top.gds -rd gds_file=6_final.gds \
	    -rd fill_script=$(abspath flow/common/fill.py) > logs/6_gds.log 2>&1 ) \
	  || { tail -30 $(TOP_BUILD)/logs/6_gds.log; exit 1; }; \
	  rm -f $<.running
	@grep -E "^(GDS|figure)" $(TOP_BUILD)/logs/6_gds.log || true

.PHONY: top-final top-gds
top-final: $(TOP_BUILD)/6_final.spef
top-gds: $(TOP_BUILD)/6_final.gds

# hand-off views of the top: the abstract LEF and a Liberty model for each
# corner, each corner in a session of its own
# The first session writes the LEF, so the four files are one target and a
# stop between sessions runs all three again.
TOP_STD_TYP_LIB ?= $(TOP_PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
TOP_VIEWS := $(addprefix $(TOP_BUILD)/views/,jtf_top.lef jtf_top_slow.lib jtf_top_typ.lib jtf_top_fast.lib)

$(TOP_BUILD)/stamps/views: FORCE $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.spef $(TOP_SECTOR)
	$(call top_stamp,$(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.spef $(TOP_FLOW)/views.tcl $(TOP_COMMON) $(TOP_SECTOR_TYP_LIB),views threads $(TOP_THREADS)$(NBINS_STAMP),$(TOP_VIEWS))

$(TOP_VIEWS) &: $(TOP_BUILD)/stamps/views
	@mkdir -p $(TOP_BUILD)/views
	@$(top_lock); touch $<.running; \
	  for corner in slow typ fast; do \
	    echo "openroad views.tcl ($$corner) -> views/jtf_top_$$corner.lib"; \
	    ( cd $(TOP_BUILD) && env $(TOP_ENV) VIEW_CORNER=$$corner STD_TYP_LIB=$(TOP_STD_TYP_LIB) \
	        SECTOR_TYP_LIB=$(abspath $(TOP_SECTOR_TYP_LIB)) \
	        openroad -no_init -no_splash -threads $(TOP_THREADS) -exit $(abspath $(TOP_FLOW)/views.tcl) \
	        > $(abspath $(TOP_BUILD))/logs/7_views_$$corner.log 2>&1 ) \
	      || { tail -20 $(abspath $(TOP_BUILD))/logs/7_views_$$corner.log; exit 1; }; \
	  done; \
	  rm -f $<.running

.PHONY: top-views
top-views: $(TOP_VIEWS)

.PHONY: top-early
top-early: $(TOP_BUILD)/3_2_place.odb
	signoff run signoff/jtf_top.toml --early $(TOP_BUILD)/3_2_place.odb

.PHONY: clean-top
clean-top:
	rm -rf $(TOP_BUILD)
