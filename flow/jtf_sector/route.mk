# jtf_sector from the placed database to GDS
# Read after the sector part of the main Makefile, whose variables and
# content_stamp it uses.

SECTOR_ROUTE_COMMON := $(SECTOR_COMMON_TCL) $(SECTOR_SDC) $(SECTOR_FLOW)/settings.tcl $(SECTOR_FLOW)/settings_n32.tcl $(SECTOR_FLOW)/measure.tcl

# OpenROAD stages after placement: name, script, input database, outputs
# (the database first), and the further scripts that the stage reads
define sector_route_stage
$(SECTOR_B)/stamps/$(1): FORCE $(SECTOR_B)/$(3)
	$$(call content_stamp,$(SECTOR_B)/$(3) $(SECTOR_FLOW)/$(2) $(SECTOR_ROUTE_COMMON) $(5),$(1) threads $(NUM_CORES)$(NBINS_STAMP),$(addprefix $(SECTOR_B)/,$(4)))

$(addprefix $(SECTOR_B)/,$(4)) &: $(SECTOR_B)/stamps/$(1)
	@mkdir -p $(SECTOR_B)/logs $(SECTOR_B)/reports
	@echo "openroad $(2) -> $(firstword $(4))"
	@$$(sector_lock); touch $$<.running; \
	  start=$$$$(date +%s); \
	  ( $(SECTOR_OPENROAD) $(abspath $(SECTOR_FLOW)/$(2)) > $(abspath $(SECTOR_B))/logs/$(basename $(firstword $(4))).log 2>&1 ) \
	  || { tail -30 $(abspath $(SECTOR_B))/logs/$(basename $(firstword $(4))).log; exit 1; }; \
	  echo "$(1) took $$$$(( $$$$(date +%s) - start )) s" | tee $(abspath $(SECTOR_B))/reports/$(1)_runtime.txt; \
	  rm -f $$<.running
	@grep -E "^(FLOW|figure $(1) |saved)" $(SECTOR_B)/logs/$(basename $(firstword $(4))).log || true

.PHONY: sector-$(1)
sector-$(1): $(addprefix $(SECTOR_B)/,$(4))
endef

$(eval $(call sector_route_stage,cts,cts.tcl,3_place.odb,4_cts.odb))
$(eval $(call sector_route_stage,route,route.tcl,4_cts.odb,5_route.odb))
$(eval $(call sector_route_stage,eco,eco.tcl,5_route.odb,5_2_eco.odb,$(SECTOR_FLOW)/extract.tcl))
$(eval $(call sector_route_stage,antenna,antenna.tcl,5_2_eco.odb,5_3_antenna.odb))

# The DEF, the netlist and the extraction are written after the final
# database, in the same session.
$(eval $(call sector_route_stage,finish,finish.tcl,5_3_antenna.odb,6_final.odb 6_final.def 6_final.v 6_final.spef 6_final_slow.spef 6_final_fast.spef,$(SECTOR_FLOW)/extract.tcl))

# GDS from the final DEF, with the kit's fill merged
SECTOR_GDS_ENV = PDK_ROOT=$(PDK_ROOT) PLATFORM_DIR=$(PLATFORM_DIR) TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) \
  SRAM_LEF=$(SRAM_LEF) SRAM_NAME=$(SRAM_NAME) SRAM_GDS=$(SRAM_GDS) \
  STD_GDS=$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds

$(SECTOR_B)/stamps/gds: FORCE $(SECTOR_B)/6_final.def
	$(call content_stamp,$(SECTOR_B)/6_final.def $(SECTOR_FLOW)/gds.py flow/common/fill.py flow/common/platform.mk,gds,$(SECTOR_B)/6_final.gds)

$(SECTOR_B)/6_final.gds: $(SECTOR_B)/stamps/gds
	@echo "klayout gds.py -> 6_final.gds"
	@$(sector_lock); touch $<.running; \
	  start=$$(date +%s); \
	  ( cd $(SECTOR_B) && env $(SECTOR_GDS_ENV) $(KLAYOUT) -b -r $(abspath $(SECTOR_FLOW)/gds.py) \
	    -rd def_file=6_final.def -rd gds_file=6_final.gds -rd fill_script=$(abspath flow/common/fill.py) > logs/6_gds.log 2>&1 ) \
	  || { tail -30 $(SECTOR_B)/logs/6_gds.log; exit 1; }; \
	  echo "gds took $$(( $$(date +%s) - start )) s" | tee $(SECTOR_B)/reports/gds_runtime.txt; \
	  rm -f $<.running
	@grep -E "^(GDS|figure)" $(SECTOR_B)/logs/6_gds.log || true

.PHONY: sector-gds
sector-gds: $(SECTOR_B)/6_final.gds

# routed picture
$(SECTOR_B)/jtf_sector_routed.png: $(SECTOR_B)/6_final.gds $(SECTOR_FLOW)/route_picture.py
	cd $(SECTOR_B) && env QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) $(abspath $(SECTOR_FLOW)/route_picture.py) \
	  6_final.gds jtf_sector_routed.png > logs/picture_routed.log 2>&1

.PHONY: sector-route-picture
sector-route-picture: $(SECTOR_B)/jtf_sector_routed.png
