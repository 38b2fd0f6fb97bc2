# ==========================================================================
# Makefile
# Implementation flow of situla_idd
# ==========================================================================

include flow/config.mk

FLOW_BUILD ?= build/flow
THREADS    ?= 8
PDN_TCL    ?= flow/pdn.tcl
RTL_FILES  ?= $(if $(wildcard design.json),$(shell jq -r '.files[]' design.json),$(sort $(wildcard rtl/*.v)))

B        := $(FLOW_BUILD)
OPENROAD := openroad -exit -no_init -threads $(THREADS)
YOSYS    := yosys -c

export DESIGN FLOW_BUILD THREADS RTL_FILES
export TMPDIR = /tmp
export SYNTH_PERIOD_PS ABC_DRIVER_CELL ABC_LOAD_FF
export CORE_UTILIZATION DIE_ASPECT DIE_WIDTH DIE_HEIGHT NOTCH_FRACTION CORE_MARGIN_X CORE_MARGIN_Y MACRO_HALO
export CORRIDOR_WIDTH CHANNEL_HEIGHT PIN_PITCH_TRACKS PIN_LENGTH
export SCAN_CHAINS_CORE SCAN_CHAINS_SWITCH PLACE_START_UTILIZATION
export PLACE_DENSITY PLACE_TIMING_DRIVEN PLACE_REPAIR_TIMING PLACE_SETUP_MARGIN MACRO_REPEATER_UM
export ROUTE_THREADS

SDC_FUNC  := constraints/situla_idd_func.sdc
SDC_SHIFT := constraints/situla_idd_shift.sdc

.PHONY: all synth floorplan scan pdn place_global place_detail place cts route_global route_clock route_detail eco final views
.PHONY: check_views check_views_faults views_copy layout_picture
.PHONY: check_floorplan check_routed check_routed_faults antenna_strict antenna_cases clock_report pause_bench activity gating_prediction power_report signoff ci clean FORCE
all: views

# ==========================================================================
# Content stamps
# ==========================================================================

# A stage reruns when the checksum of what it reads changes: its scripts,
# its input files, its settings and the tool's version. Touching a file
# alone reruns nothing. Each make writes its checksum to a file of its own
# process number first, since the sign-off target runs two makes at once
# over the same stamps.
YOSYS_VERSION    = $(shell yosys -V)
OPENROAD_VERSION = $(shell openroad -version)
KLAYOUT_VERSION  = $(shell klayout -b -v)

# stamp NAME, FILES, SETTINGS
define stamp
$(B)/stamps/$(1).sum: $(2) FORCE
	@mkdir -p $$(@D)
	@new=$$@.new.$$$$$$$$; \
	{ sha256sum $(2) </dev/null; echo '$$(foreach v,$(3),$$(v)=$$($$(v)))'; } | sha256sum > $$$$new; \
	if cmp -s $$$$new $$@; then rm -f $$$$new; else mv $$$$new $$@; fi
endef

# run NAME, COMMAND: logs, run time and peak memory, one summary line
define run
	@mkdir -p $(B)/logs $(B)/reports
	@if /usr/bin/time -f '%e %M' -o $(B)/logs/$(1).time $(2) > $(B)/logs/$(1).log 2>&1; then \
	  awk -v name=$(1) -v summary="$$(grep '^summary:' $(B)/logs/$(1).log | tail -1 | cut -c10- | grep . || echo done)" \
	    'END { printf "%-12s %6.0f s %6.2f GB  %s\n", name, $$1, $$2 / 1048576, summary }' \
	    $(B)/logs/$(1).time | tee $(B)/logs/$(1).summary; \
	else \
	  tail -20 $(B)/logs/$(1).log; echo "$(1): failed, see $(B)/logs/$(1).log"; exit 1; \
	fi
endef

# ==========================================================================
# Stages
# ==========================================================================

SETUP := flow/setup.tcl

$(eval $(call stamp,1_synth,$(RTL_FILES) flow/synth.tcl,DESIGN SYNTH_PERIOD_PS ABC_DRIVER_CELL ABC_LOAD_FF YOSYS_VERSION))
$(B)/1_synth.v: $(B)/stamps/1_synth.sum
	$(call run,1_synth,$(YOSYS) flow/synth.tcl)

$(eval $(call stamp,2_floorplan,$(B)/1_synth.v $(SETUP) flow/floorplan.tcl flow/pin_order.cfg,CORE_UTILIZATION DIE_ASPECT NOTCH_FRACTION CORE_MARGIN_X CORE_MARGIN_Y MACRO_HALO CORRIDOR_WIDTH CHANNEL_HEIGHT PIN_PITCH_TRACKS PIN_LENGTH DIE_WIDTH DIE_HEIGHT OPENROAD_VERSION))
$(B)/2_floorplan.odb: $(B)/stamps/2_floorplan.sum
	$(call run,2_floorplan,$(OPENROAD) flow/floorplan.tcl)

$(eval $(call stamp,3_scan,$(B)/2_floorplan.odb $(SETUP) flow/scan.tcl,SCAN_CHAINS_CORE SCAN_CHAINS_SWITCH OPENROAD_VERSION))
$(B)/3_scan.odb: $(B)/stamps/3_scan.sum
	$(call run,3_scan,$(OPENROAD) flow/scan.tcl)

$(eval $(call stamp,4_pdn,$(B)/3_scan.odb $(SETUP) $(PDN_TCL),OPENROAD_VERSION))
$(B)/4_pdn.odb: $(B)/stamps/4_pdn.sum
	$(call run,4_pdn,$(OPENROAD) $(PDN_TCL))

$(eval $(call stamp,5_gpl,$(B)/4_pdn.odb $(SETUP) flow/place_global.tcl flow/scan_stitch.tcl $(SDC_FUNC),PLACE_DENSITY PLACE_TIMING_DRIVEN SCAN_CHAINS_CORE SCAN_CHAINS_SWITCH OPENROAD_VERSION))
$(B)/5_gpl.odb: $(B)/stamps/5_gpl.sum
	$(call run,5_gpl,$(OPENROAD) flow/place_global.tcl)

$(eval $(call stamp,6_dpl,$(B)/5_gpl.odb $(SETUP) flow/place_detail.tcl flow/macro_repeaters.tcl $(SDC_FUNC),PLACE_REPAIR_TIMING PLACE_SETUP_MARGIN MACRO_REPEATER_UM MACRO_HALO OPENROAD_VERSION))
$(B)/6_dpl.odb: $(B)/stamps/6_dpl.sum
	$(call run,6_dpl,$(OPENROAD) flow/place_detail.tcl)

$(eval $(call stamp,7_cts,$(B)/6_dpl.odb $(SETUP) flow/cts.tcl $(SDC_FUNC),OPENROAD_VERSION))
$(B)/7_cts.odb: $(B)/stamps/7_cts.sum
	$(call run,7_cts,$(OPENROAD) flow/cts.tcl)

$(eval $(call stamp,8_grt,$(B)/7_cts.odb $(SETUP) flow/route_global.tcl $(SDC_FUNC) flow/block_diodes.tcl,MACRO_HALO OPENROAD_VERSION))
$(B)/8_grt.odb: $(B)/stamps/8_grt.sum
	$(call run,8_grt,$(OPENROAD) flow/route_global.tcl)

$(eval $(call stamp,8_clock,$(B)/8_grt.odb $(SETUP) flow/clock_wires.tcl flow/route_clock.tcl,ROUTE_THREADS OPENROAD_VERSION))
$(B)/8_clock.odb: $(B)/stamps/8_clock.sum
	$(call run,8_clock,$(OPENROAD) flow/route_clock.tcl)

$(eval $(call stamp,9_drt,$(B)/8_clock.odb $(SETUP) flow/clock_wires.tcl flow/route_detail.tcl $(SDC_FUNC),ROUTE_THREADS OPENROAD_VERSION))
$(B)/9_drt.odb: $(B)/stamps/9_drt.sum
	$(call run,9_drt,$(OPENROAD) flow/route_detail.tcl)

$(eval $(call stamp,9_eco,$(B)/9_drt.odb $(SETUP) flow/clock_wires.tcl flow/clock_cells.tcl flow/eco.tcl $(SDC_FUNC) flow/block_diodes.tcl,MACRO_HALO ROUTE_THREADS OPENROAD_VERSION))
$(B)/9_eco.odb: $(B)/stamps/9_eco.sum
	$(call run,9_eco,$(OPENROAD) flow/eco.tcl)

# A second round repairs on the first round's extraction, with placement
# estimates for the resizer. The first round removes buffer chains, whose
# merged nets it repairs on wire-load estimates.
$(eval $(call stamp,9_eco2,$(B)/9_eco.odb $(SETUP) flow/clock_wires.tcl flow/clock_cells.tcl flow/eco.tcl $(SDC_FUNC) flow/block_diodes.tcl,MACRO_HALO ROUTE_THREADS OPENROAD_VERSION))
$(B)/9_eco2.odb: $(B)/stamps/9_eco2.sum
	$(call run,9_eco2,env ECO_FROM=9_eco ECO_TO=9_eco2 ECO_ESTIMATE=placement $(OPENROAD) flow/eco.tcl)

# Last misses of the extracted timing, by cell sizing judged on the SPEF
$(eval $(call stamp,9_eco3,$(B)/9_eco2.odb $(SETUP) flow/clock_wires.tcl flow/clock_cells.tcl flow/eco_size.tcl $(SDC_FUNC) flow/block_diodes.tcl,MACRO_HALO ROUTE_THREADS OPENROAD_VERSION))
$(B)/9_eco3.odb: $(B)/stamps/9_eco3.sum
	$(call run,9_eco3,env ECO_FROM=9_eco2 ECO_TO=9_eco3 $(OPENROAD) flow/eco_size.tcl)

# Sizing recovery, last: drive strength given back where setup slack is
# above RECOVER_MARGIN, with hold repaired again at both corners
$(eval $(call stamp,9_recover,$(B)/9_eco3.odb $(SETUP) flow/clock_wires.tcl flow/clock_cells.tcl flow/eco_size.tcl $(SDC_FUNC) flow/block_diodes.tcl,MACRO_HALO ROUTE_THREADS OPENROAD_VERSION RECOVER_MARGIN))
$(B)/9_recover.odb: $(B)/stamps/9_recover.sum
	$(call run,9_recover,env ECO_FROM=9_eco3 ECO_TO=9_recover RECOVER_MARGIN=$(RECOVER_MARGIN) $(OPENROAD) flow/eco_size.tcl)

$(eval $(call stamp,10_final,$(B)/9_recover.odb $(SETUP) flow/finish.tcl,OPENROAD_VERSION KLAYOUT_VERSION))
$(B)/final.odb: $(B)/stamps/10_final.sum
	$(call run,10_final,$(OPENROAD) flow/finish.tcl)

$(eval $(call stamp,views,$(B)/final.odb $(SETUP) flow/views.tcl $(SDC_FUNC),OPENROAD_VERSION))
$(B)/views/$(DESIGN).lef: $(B)/stamps/views.sum
	$(call run,views,$(OPENROAD) flow/views.tcl)

synth:        $(B)/1_synth.v
floorplan:    $(B)/2_floorplan.odb
scan:         $(B)/3_scan.odb
pdn:          $(B)/4_pdn.odb
place_global: $(B)/5_gpl.odb
place_detail: $(B)/6_dpl.odb
place:        place_detail
cts:          $(B)/7_cts.odb
route_global: $(B)/8_grt.odb
route_clock:  $(B)/8_clock.odb
route_detail: $(B)/9_drt.odb
eco:          $(B)/9_recover.odb
final:        $(B)/final.odb
views:        $(B)/views/$(DESIGN).lef

# ==========================================================================
# Checks
# ==========================================================================

# Floorplan and scan targets, on the detailed placement unless told otherwise
CHECK_STAGE ?= 6_dpl
check_floorplan: $(B)/$(CHECK_STAGE).odb
	$(call run,check_floorplan,env CHECK_DB=$(B)/$(CHECK_STAGE).odb $(OPENROAD) scripts/check_floorplan.tcl)

# A comma inside an argument of the run macro would split it
comma := ,

# Payload rules on the routed design, and the tree's own figures
check_routed: $(B)/final.odb
	$(call run,check_routed,env CHECK_DB=$(B)/final.odb $(OPENROAD) scripts/check_routed.tcl)

clock_report: $(B)/final.odb
	$(call run,clock_report,env CLOCK_DB=$(B)/final.odb CLOCK_PARASITICS=slow_1p08V_125C=$(B)/9_recover.slow_1p08V_125C.spef$(comma)fast_1p32V_m40C=$(B)/9_recover.fast_1p32V_m40C.spef CLOCK_REPORT=$(B)/reports/10_clock.rpt $(OPENROAD) scripts/clock_report.tcl)

# Each routed check once more on a copy with one planted fault, which it
# must report
check_routed_faults: $(B)/final.odb
	$(call run,check_routed_faults,env CHECK_DB=$(B)/final.odb $(OPENROAD) scripts/check_routed_faults.tcl)

# Strict antenna check of the final GDS: the kit's deck with a diffusion
# counted only from the metal layer that joins it (scripts/antenna_strict.sh)
ANTENNA_THREADS ?= 4
antenna_strict: $(B)/final.odb
	$(call run,antenna_strict,scripts/antenna_strict.sh $(B)/final.gds $(DESIGN) $(B)/antenna $(ANTENNA_THREADS) $(B)/final.odb)

# The strict antenna check on small layouts with known verdicts
antenna_cases:
	$(call run,antenna_cases,scripts/antenna_cases.sh $(B)/antenna_cases)

# Hand-off views read back and held to the routed database
check_views: $(B)/views/$(DESIGN).lef
	$(call run,check_lef,env CHECK_DB=$(B)/final.odb $(OPENROAD) scripts/check_lef.tcl)
	$(call run,check_liberty,$(OPENROAD) scripts/check_liberty.tcl)

check_views_faults: $(B)/views/$(DESIGN).lef
	$(call run,check_views_faults,env CHECK_DB=$(B)/final.odb $(OPENROAD) scripts/check_views_faults.tcl)

# Built LEF and Liberty copied into views/ for committing
views_copy: $(B)/views/$(DESIGN).lef
	tclsh scripts/copy_views.tcl

# A source that pauses within a burst, on the RTL
pause_bench:
	tb/pause_run.sh

# Layout picture of the README
PICTURE_PNG ?= $(B)/reports/layout.png
layout_picture: $(B)/final.odb
	$(call run,layout_picture,env PICTURE_DB=$(B)/final.odb PICTURE_PNG=$(PICTURE_PNG) $(OPENROAD) scripts/layout_picture.tcl)

# ==========================================================================
# Activity
# ==========================================================================

# Register loads, macro enables and clock gate enables of the RTL over the
# workload's power window, as tables in build/activity
activity:
	python3 scripts/activity.py

# Predicted saving of each clock-gating candidate, from the activity tables
# and the power report
gating_prediction:
	python3 scripts/gating_prediction.py

# Sign-off power of the workload by group, by unit and by register group
power_report:
	$(call run,power_report,env POWER_DB=$(B)/final.odb POWER_TABLE=$(B)/signoff/power/instances.tsv POWER_REPORT=$(B)/reports/power_groups.rpt $(OPENROAD) scripts/power_report.tcl)

# ==========================================================================
# Sign-off
# ==========================================================================

# The block is built to GDS and views, then signed off with its own checks
# beside the sign-off. The own checks only read the final database and the
# views, so they run beside the sign-off, their output gathered in one log
# that is printed after it. The strict antenna check of the GDS, the
# longest of them, runs beside them as a job of its own. With SIGNOFF_RELEASE set, a second sign-off run
# with the release bars runs beside the first, into its own folder. Every
# step runs even when an earlier one fails, and the target fails at the end
# if any did.
SIGNOFF_RECORD  ?=
SIGNOFF_RELEASE ?=
SIGNOFF_JOBS    ?= 6
OWN_CHECKS_LOG  := $(B)/logs/own_checks.log
signoff: views
	@failed=0; mkdir -p $(B)/logs; \
	{ own=0; \
	  $(MAKE) --no-print-directory check_routed || own=1; \
	  $(MAKE) --no-print-directory check_routed_faults || own=1; \
	  $(MAKE) --no-print-directory check_floorplan CHECK_STAGE=final || own=1; \
	  $(MAKE) --no-print-directory clock_report || own=1; \
	  $(MAKE) --no-print-directory check_views || own=1; \
	  $(MAKE) --no-print-directory check_views_faults || own=1; \
	  python3 scripts/scan_shift.py --odb $(B)/final.odb || own=1; \
	  scripts/xcheck.sh || own=1; \
	  tb/pause_run.sh || own=1; \
	  echo "own checks: exit $$own"; exit $$own; } > $(OWN_CHECKS_LOG) 2>&1 & own_pid=$$!; \
	$(MAKE) --no-print-directory antenna_strict > $(B)/logs/antenna_strict_make.log 2>&1 & antenna_pid=$$!; \
	$(if $(SIGNOFF_RELEASE),signoff run signoff/situla_idd.toml -D build=$(B) -j $(SIGNOFF_JOBS) --out $(B)/signoff_release --release > $(B)/logs/signoff_release.log 2>&1 & release_pid=$$!;) \
	signoff run signoff/situla_idd.toml -D build=$(B) -j $(SIGNOFF_JOBS) --out $(B)/signoff $(if $(SIGNOFF_RECORD),--record) > $(B)/logs/signoff.log 2>&1 & base_pid=$$!; \
	wait $$base_pid || failed=1; \
	$(MAKE) --no-print-directory power_report > $(B)/logs/power_report_make.log 2>&1 || { failed=1; echo "power report failed"; }; \
	wait $$own_pid || failed=1; \
	wait $$antenna_pid || failed=1; \
	$(if $(SIGNOFF_RELEASE),wait $$release_pid || failed=1;) \
	echo "== situla_idd sign-off"; tail -40 $(B)/logs/signoff.log; \
	echo "== situla_idd own checks"; cat $(OWN_CHECKS_LOG); \
	echo "== situla_idd strict antenna check"; cat $(B)/logs/antenna_strict_make.log; \
	$(if $(SIGNOFF_RELEASE),echo "== situla_idd release run"; tail -5 $(B)/logs/signoff_release.log;) \
	exit $$failed

# ==========================================================================
# Continuous integration
# ==========================================================================

# Sources with mutants and coverage, the four-state reset check, the
# source pause bench and the strict antenna check's small cases, then the flow through detailed placement, its floorplan
# and scan checks, the scan shift simulation and the early sign-off of the
# placed database. Global placement alone leaves cells across the notch's
# edge until they are legalized, so the flow goes on to detailed placement.
ci:
	signoff run signoff/situla_idd.toml --only lock,design,bench,mutants,coverage -j $(THREADS) --out $(B)/signoff_sources
	scripts/xcheck.sh
	$(MAKE) --no-print-directory pause_bench
	$(MAKE) --no-print-directory antenna_cases
	$(MAKE) --no-print-directory place
	$(MAKE) --no-print-directory check_floorplan
	python3 scripts/scan_shift.py --odb $(B)/6_dpl.odb
	signoff run signoff/situla_idd.toml --early $(B)/6_dpl.odb -j $(THREADS)

clean:
	rm -rf $(B)
