# The sector's Liberty views against flat timing of its final netlist and
# extraction, at every corner. Read after scripts/phys/phys.mk.

PHYS_VIEW_BUILD ?= $(PHYS_SECTOR_BUILD)
PHYS_VIEW_VIEWS ?= $(PHYS_VIEW_BUILD)/views
PHYS_VIEW_CORNERS := slow typ fast
PHYS_VIEW_LIMIT := 0.050

# Transitions at the sector's pins: data from 0.05 to 1.5 ns and clock from
# 0.05 to 0.25 ns, set between the points at which abstract.tcl measures so
# that its interpolation is checked too.
PHYS_VIEW_SLEWS := 0.05 0.1 0.3 0.7 1.5
PHYS_VIEW_CLOCK_SLEWS := 0.05 0.1 0.25

PHYS_VIEW_SPEF_slow := 6_final_slow.spef
PHYS_VIEW_SPEF_typ := 6_final.spef
PHYS_VIEW_SPEF_fast := 6_final_fast.spef
PHYS_VIEW_LIBS_slow := $(STD_SLOW_LIB) $(SRAM_SLOW_LIB)
PHYS_VIEW_LIBS_typ := $(STD_TYP_LIB) $(SRAM_TYP_LIB)
PHYS_VIEW_LIBS_fast := $(STD_FAST_LIB) $(SRAM_FAST_LIB)

# shell: build, views, corners and work set before
define phys_sector_view
mkdir -p $$work; \
  status=0; \
  for file in $$build/6_final.v \
    $$(for corner in $$corners; do case $$corner in \
      slow) echo $$build/$(PHYS_VIEW_SPEF_slow);; typ) echo $$build/$(PHYS_VIEW_SPEF_typ);; fast) echo $$build/$(PHYS_VIEW_SPEF_fast);; \
      esac; echo $$views/jtf_sector_$$corner.lib; done); do \
    [ -f $$file ] || { echo "view MISS: no $$file"; status=1; }; \
  done; \
  if [ $$status != 0 ]; then echo "CHECK SECTOR VIEW FAIL: inputs missing"; exit 1; fi; \
  $(PYTHON_EXE) scripts/phys/sector_view.py wrapper $$build/6_final.v $$work/wrapper.v || exit 1; \
  tables=""; \
  for corner in $$corners; do \
    case $$corner in \
      slow) spef=$(PHYS_VIEW_SPEF_slow); libs="$(PHYS_VIEW_LIBS_slow)";; \
      typ) spef=$(PHYS_VIEW_SPEF_typ); libs="$(PHYS_VIEW_LIBS_typ)";; \
      fast) spef=$(PHYS_VIEW_SPEF_fast); libs="$(PHYS_VIEW_LIBS_fast)";; \
    esac; \
    for side in flat view; do \
      env VIEW_SIDE=$$side VIEW_CORNER=$$corner VIEW_TABLE=$$work/$${side}_$$corner.tsv VIEW_LIBS="$$libs" \
        VIEW_SDC=$(CURDIR)/constraints/jtf_sector.sdc VIEW_NETLIST=$$build/6_final.v VIEW_SPEF=$$build/$$spef \
        VIEW_WRAPPER=$$work/wrapper.v VIEW_LIB=$$views/jtf_sector_$$corner.lib \
        VIEW_SLEWS="$(PHYS_VIEW_SLEWS)" VIEW_CLOCK_SLEWS="$(PHYS_VIEW_CLOCK_SLEWS)" \
        $(PHYS_STA) scripts/phys/sector_view.tcl > $$work/$${side}_$$corner.log 2>&1 || status=1; \
      grep -E "^(view (inputs|MISS|table)|Error)" $$work/$${side}_$$corner.log \
        | grep -v -e "liberty /" -e " sdc /" || echo "view MISS: no result in $$work/$${side}_$$corner.log"; \
    done; \
    tables="$$tables $$corner:$$work/flat_$$corner.tsv:$$work/view_$$corner.tsv"; \
  done; \
  $(PYTHON_EXE) scripts/phys/sector_view.py compare $(PHYS_VIEW_LIMIT) $$tables || status=1; \
  exit $$status
endef

.PHONY: check-sector-view
check-sector-view:
	@build=$(PHYS_VIEW_BUILD); views=$(PHYS_VIEW_VIEWS); corners="$(PHYS_VIEW_CORNERS)"; work=$(PHYS_B)/sector_view; \
	  $(phys_sector_view)

# The check must fail on a slow view whose rst_n setup arc is 0.1 ns more
# optimistic than measured, at rst_n alone, and on a missing view.
PHYS_VIEW_CASES := $(PHYS_B)/cases/sector_view

.PHONY: check-sector-view-cases
check-sector-view-cases:
	@mkdir -p $(PHYS_VIEW_CASES)/shifted $(PHYS_VIEW_CASES)/missing
	@rm -f $(PHYS_VIEW_CASES)/missing/*.lib
	@$(PYTHON_EXE) $(PHYS_CASES)/phys_sector_view_shift.py $(PHYS_VIEW_VIEWS)/jtf_sector_slow.lib \
	  $(PHYS_VIEW_CASES)/shifted/jtf_sector_slow.lib rst_n setup_rising -0.1
	@if ( build=$(PHYS_VIEW_BUILD); views=$(PHYS_VIEW_CASES)/shifted; corners=slow; work=$(PHYS_VIEW_CASES)/shifted; \
	    $(phys_sector_view) ) > $(PHYS_VIEW_CASES)/shifted.log 2>&1; then \
	  cat $(PHYS_VIEW_CASES)/shifted.log; echo "check-sector-view passed the shifted view"; exit 1; fi
	@grep -E "^view MISS" $(PHYS_VIEW_CASES)/shifted.log
	@[ "$$(grep -c '^view MISS' $(PHYS_VIEW_CASES)/shifted.log)" = 1 ] && grep -q "^view MISS: slow rst_n " $(PHYS_VIEW_CASES)/shifted.log \
	  || { echo "the shifted view did not fail at rst_n alone"; exit 1; }
	@if ( build=$(PHYS_VIEW_BUILD); views=$(PHYS_VIEW_CASES)/missing; corners=slow; work=$(PHYS_VIEW_CASES)/missing; \
	    $(phys_sector_view) ) > $(PHYS_VIEW_CASES)/missing.log 2>&1; then \
	  cat $(PHYS_VIEW_CASES)/missing.log; echo "check-sector-view passed without a view"; exit 1; fi
	@grep -E "^view MISS: no .*jtf_sector_slow.lib" $(PHYS_VIEW_CASES)/missing.log || { echo "no miss for the missing view"; exit 1; }
	@echo "CHECK SECTOR VIEW CASES PASS: the shifted view fails at rst_n, the missing view fails"
