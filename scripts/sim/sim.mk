# gate-level checks of both levels: scan shift, BIST from the TAP, unknown controls after reset
# Read after the sector part of the main Makefile and flow/jtf_top/top.mk.

SIM_B ?= build/checks_sim
SIM_SECTOR_NETLIST ?= $(SECTOR_B)/6_final.v
SIM_TOP_NETLIST ?= $(TOP_BUILD)/6_final.v
SIM_PYTHON ?= python3
SIM = $(SIM_PYTHON) scripts/sim
SIM_BLOCK = --block jtf_sector=$(SIM_SECTOR_NETLIST)

# A case fails the target when its check passes, or fails for a reason other than the planted one.
define sim_expect_failure
	@mkdir -p $(SIM_B)
	@if $(1) > $(SIM_B)/$(2).log 2>&1; then cat $(SIM_B)/$(2).log; echo "$(2): the check passed a bad input"; exit 1; fi
	@grep -E "$(3)" $(SIM_B)/$(2).log || { cat $(SIM_B)/$(2).log; echo "$(2): the check failed for another reason"; exit 1; }
	@echo "$(2): failed as it must"
endef

.PHONY: check-scan-shift check-scan-shift-sector check-scan-shift-top check-scan-shift-cases
check-scan-shift: check-scan-shift-sector check-scan-shift-top

check-scan-shift-sector: $(SIM_SECTOR_NETLIST)
	@mkdir -p $(SIM_B)
	$(SIM)/check_scan_shift.py $(SIM_SECTOR_NETLIST) --top jtf_sector --out $(SIM_B)/scan_sector \
	  --timeout 1800 2>&1 | tee $(SIM_B)/scan_sector.log

check-scan-shift-top: $(SIM_TOP_NETLIST) $(SIM_SECTOR_NETLIST)
	@mkdir -p $(SIM_B)
	$(SIM)/check_scan_shift.py $(SIM_TOP_NETLIST) --top jtf_top $(SIM_BLOCK) --out $(SIM_B)/scan_top \
	  --timeout 1800 2>&1 | tee $(SIM_B)/scan_top.log

check-scan-shift-cases:
	$(call sim_expect_failure,$(SIM)/check_scan_shift.py tests/cases/sim_scan_unchained_flop.v \
	  --top sim_scan_unchained_flop --out $(SIM_B)/case_scan_unchained_flop,case_scan_unchained_flop,h0 is on no chain)
	$(call sim_expect_failure,$(SIM)/check_scan_shift.py tests/cases/sim_scan_held_reset.v \
	  --top sim_scan_held_reset --out $(SIM_B)/case_scan_held_reset,case_scan_held_reset,SCAN FAIL 1 of 2 chains)

.PHONY: check-bist-gate check-bist-gate-cases
check-bist-gate: $(SIM_TOP_NETLIST) $(SIM_SECTOR_NETLIST)
	@mkdir -p $(SIM_B)
	$(SIM)/check_bist_gate.py $(SIM_TOP_NETLIST) $(SIM_BLOCK) --out $(SIM_B)/bist \
	  --timeout 3600 2>&1 | tee $(SIM_B)/bist.log

# a stuck-at-1 cell in the SRAM of superlayer 1 of u_sector2, which must set fail bit 11 alone
check-bist-gate-cases: $(SIM_TOP_NETLIST) $(SIM_SECTOR_NETLIST)
	$(call sim_expect_failure,$(SIM)/check_bist_gate.py $(SIM_TOP_NETLIST) $(SIM_BLOCK) --out $(SIM_B)/case_bist_stuck \
	  --sram-model tests/cases/sim_bist_stuck_sram.v --stuck 2:1 --timeout 3600,case_bist_stuck,status 0{6}10{10}1 after)

.PHONY: check-reset-x check-reset-x-sector check-reset-x-top check-reset-x-cases
check-reset-x: check-reset-x-sector check-reset-x-top

check-reset-x-sector: $(SIM_SECTOR_NETLIST)
	@mkdir -p $(SIM_B)
	$(SIM)/check_reset_x.py $(SIM_SECTOR_NETLIST) --top jtf_sector --out $(SIM_B)/reset_x_sector \
	  --timeout 1800 2>&1 | tee $(SIM_B)/reset_x_sector.log

# both drives of ahb_hready run, and the target fails when either does
check-reset-x-top: $(SIM_TOP_NETLIST) $(SIM_SECTOR_NETLIST)
	@mkdir -p $(SIM_B)
	status=0; \
	  $(SIM)/check_reset_x.py $(SIM_TOP_NETLIST) --top jtf_top $(SIM_BLOCK) --out $(SIM_B)/reset_x_top \
	    --timeout 1800 > $(SIM_B)/reset_x_top.log 2>&1 || status=1; \
	  $(SIM)/check_reset_x.py $(SIM_TOP_NETLIST) --top jtf_top $(SIM_BLOCK) --hready own --out $(SIM_B)/reset_x_top_own \
	    --timeout 1800 > $(SIM_B)/reset_x_top_own.log 2>&1 || status=1; \
	  cat $(SIM_B)/reset_x_top.log $(SIM_B)/reset_x_top_own.log; exit $$status

check-reset-x-cases: $(SIM_SECTOR_NETLIST)
	$(call sim_expect_failure,$(SIM)/check_reset_x.py $(SIM_SECTOR_NETLIST) --top jtf_sector \
	  --edits tests/cases/sim_reset_x_no_reset.edit --out $(SIM_B)/case_reset_x_no_reset,case_reset_x_no_reset,unknown control bist_fail\[0\])

# The top's placed netlist serves until its final one exists. The rule does not
# depend on the database, so that it never starts the top's flow.
SIM_TOP_ODB ?= $(TOP_BUILD)/3_2_place.odb

.PHONY: sim-top-placed-netlist
sim-top-placed-netlist:
	@test -f $(SIM_TOP_ODB) || { echo "FAIL missing $(SIM_TOP_ODB)"; exit 1; }
	@mkdir -p $(SIM_B)
	SIM_ODB=$(abspath $(SIM_TOP_ODB)) SIM_NETLIST=$(abspath $(SIM_B))/jtf_top_placed.v \
	  $(OPENROAD) -no_init -no_splash -exit scripts/sim/write_netlist.tcl > $(SIM_B)/write_netlist.log 2>&1

.PHONY: checks-sim checks-sim-cases
checks-sim: check-scan-shift check-bist-gate check-reset-x
checks-sim-cases: check-scan-shift-cases check-bist-gate-cases check-reset-x-cases
