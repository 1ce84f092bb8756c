# ============================================================================
# checks.mk
# Project checks beyond the sign-off command
# ============================================================================

BUILD            ?= build
THREADS          ?= 4
CHECKS           := $(BUILD)/checks
OPENROAD_RUN     := openroad -no_init -threads $(THREADS) -exit
STA_RUN          := sta -no_init -threads $(THREADS) -exit

CHANNEL_RESULTS  := $(BUILD)/channel/results/asap7/channel/base
WINDSOCK_RESULTS := $(BUILD)/windsock/results/asap7/windsock/base
# The top's routed database of the variant that sign-off reads: eco, the
# routed database after the scripted clock and timing ECO.
WINDSOCK_VARIANT ?= $(shell sed -n 's/^result *= *"\([a-z0-9]*\)".*/\1/p' signoff/windsock.toml)
WINDSOCK_FINAL   := $(BUILD)/windsock/results/asap7/windsock/$(WINDSOCK_VARIANT)
CHANNEL_SIGNOFF  ?= $(BUILD)/signoff/channel
WINDSOCK_SIGNOFF ?= $(BUILD)/signoff/windsock
SLOW_SPEF        ?= SS.spef
FAST_SPEF        ?= FF.spef

CHANNEL_NETLIST  ?= $(CHANNEL_SIGNOFF)/layout/final.v
WINDSOCK_NETLIST ?= $(WINDSOCK_SIGNOFF)/layout/final.v

# The tree checks take the final database when it exists, with sign-off's
# parasitics, and the tree database with estimated ones before that.
CHANNEL_CLOCK_ODB  ?= $(firstword $(wildcard $(CHANNEL_RESULTS)/6_final.odb) $(CHANNEL_RESULTS)/4_cts.odb)
WINDSOCK_CLOCK_ODB ?= $(firstword $(wildcard $(WINDSOCK_FINAL)/6_final.odb) $(WINDSOCK_RESULTS)/4_cts.odb)
clock_spef = $(if $(filter %/6_final.odb,$(1)),$(2)/parasitics/$(3))

SRAM_LIBS         = $(foreach name,fakeram_256x128 fakeram7_64x256 fakeram_32x46 fakeram7_256x34, \
                      $(FLOW_HOME)/platforms/asap7/lib/NLDM/$(name).lib)
CHANNEL_VIEW_DIR ?= $(BUILD)/channel/views
WINDSOCK_VIEWS_DIR ?= $(BUILD)/windsock/views
# Run names of the measured databases for the skew schedule, as level and name pairs
RUN_NAMES        ?=

.PHONY: check-floorplan-channel check-floorplan-windsock scan-shift-channel scan-shift-windsock \
        scan-capture clock-targets-channel clock-targets-windsock flat-timing skew-schedule \
        port-buffers port-buffers-fixture pins-inside pins-inside-fixture hold-buffers-fixture \
        flat-skew-fixture

# ----------------------------------------------------------------------------
# Floorplan and scan targets on the placed database
# ----------------------------------------------------------------------------

check-floorplan-channel:
	mkdir -p $(CHECKS)
	LEVEL=channel ODB=$(CHANNEL_RESULTS)/2_floorplan.odb FLOW_CONFIG=flow/channel/config.mk ONLY=utilization \
	  $(OPENROAD_RUN) scripts/check_floorplan.tcl > $(CHECKS)/utilization_channel.log 2>&1 || status=1; \
	LEVEL=channel ODB=$(CHANNEL_RESULTS)/3_place.odb FLOW_CONFIG=flow/channel/config.mk ONLY=rest \
	  $(OPENROAD_RUN) scripts/check_floorplan.tcl > $(CHECKS)/floorplan_channel.log 2>&1 || status=1; \
	grep -hE '^(CHECK|  |floorplan check)' $(CHECKS)/utilization_channel.log $(CHECKS)/floorplan_channel.log; \
	exit $${status:-0}

check-floorplan-windsock:
	mkdir -p $(CHECKS)
	LEVEL=windsock ODB=$(WINDSOCK_RESULTS)/3_place.odb FLOW_CONFIG=flow/windsock/config.mk \
	  $(OPENROAD_RUN) scripts/check_floorplan.tcl > $(CHECKS)/floorplan_windsock.log 2>&1 || status=1; \
	grep -E '^(CHECK|  |floorplan check)' $(CHECKS)/floorplan_windsock.log; exit $${status:-0}

# ----------------------------------------------------------------------------
# Scan capture in shift
# ----------------------------------------------------------------------------

# The false paths from the functional inputs in the top's shift mode rest on
# this: every SDFH cell ignores D while SE is held at 1.
scan-capture:
	python3 scripts/scan_capture.py

# ----------------------------------------------------------------------------
# Scan shift simulation
# ----------------------------------------------------------------------------

SCAN_SHIFT = python3 scripts/scan_shift.py --cells $(CHECKS)/scan_shift/cells --set test_mode=1 --set scan_en=1

scan-shift-channel:
	$(SCAN_SHIFT) $(CHANNEL_NETLIST) --top channel --work $(CHECKS)/scan_shift/channel \
	  --shift-clock ck_ch --shift-clock pim_clk --set rst_ch_n=1 --set pim_rst_n=1

scan-shift-windsock:
	$(SCAN_SHIFT) $(WINDSOCK_NETLIST) $(CHANNEL_NETLIST) --top windsock --work $(CHECKS)/scan_shift/windsock \
	  --shift-clock scan_clk --set 'rst_ch*_n=1' --set pim_rst_n=1 $(addprefix --sram ,$(wildcard sim/*.v))

# ----------------------------------------------------------------------------
# Clock tree, cell mix and outline targets
# ----------------------------------------------------------------------------

# The database that a level's sign-off reads, as its configuration names
# it, under BUILD. The hold-buffer share is judged on that database alone,
# which at the top is the ECO's.
signoff_odb = $(patsubst build/%,$(BUILD)/%,$(subst $$result,$(WINDSOCK_VARIANT), \
  $(shell sed -n 's/^odb *= *"\([^"]*\)".*/\1/p' signoff/$(1).toml)))

# One session per corner. Both corners run before the target fails.
clock_targets = LEVEL=$(1) CORNER=$(2) ODB=$(3) SPEF=$(call clock_spef,$(3),$(4),$(5)) \
  SDC=constraints/$(1)_func.sdc RC_FILE=flow/$(1)/parasitics.tcl SKEW_PLAN=flow/skew_plan.csv $(6) \
  SIGNOFF_ODB=$(call signoff_odb,$(1)) \
  $(OPENROAD_RUN) scripts/clock_targets.tcl > $(CHECKS)/clock_targets_$(1)_$(2).log 2>&1 || status=1; \
  grep -E '^(TARGET|clock targets)' $(CHECKS)/clock_targets_$(1)_$(2).log;

top_clock_libs = EXTRA_LIBS="$(SRAM_LIBS) $(CHANNEL_VIEW_DIR)/channel_$(1).lib" \
  PARTITION_REPORT=$(CHECKS)/clock_targets_channel_$(1).log

clock-targets-channel:
	mkdir -p $(CHECKS)
	$(call clock_targets,channel,slow,$(CHANNEL_CLOCK_ODB),$(CHANNEL_SIGNOFF),$(SLOW_SPEF)) \
	$(call clock_targets,channel,fast,$(CHANNEL_CLOCK_ODB),$(CHANNEL_SIGNOFF),$(FAST_SPEF)) \
	exit $${status:-0}

# The top's insertion target adds the partition's figure from its log, so
# the partition's targets run first.
clock-targets-windsock: | clock-targets-channel
	mkdir -p $(CHECKS)
	$(call clock_targets,windsock,slow,$(WINDSOCK_CLOCK_ODB),$(WINDSOCK_SIGNOFF),$(SLOW_SPEF),$(call top_clock_libs,slow)) \
	$(call clock_targets,windsock,fast,$(WINDSOCK_CLOCK_ODB),$(WINDSOCK_SIGNOFF),$(FAST_SPEF),$(call top_clock_libs,fast)) \
	exit $${status:-0}

# ----------------------------------------------------------------------------
# Flat timing across the hierarchy
# ----------------------------------------------------------------------------

# Flat timing of both levels, one session per mode and corner, each stopped
# and failed at FLAT_TIMEOUT. A run without a PASS line fails. The func
# runs also judge each clock's skew through the hierarchy.
FLAT_TIMEOUT     ?= 15m
FLAT_MODES       ?= func shift
FLAT_CORNERS     ?= slow fast
FLAT_PATHS       ?= 10
FLAT_CONSTRAINTS ?= constraints
FLAT_LOGS        ?= $(CHECKS)

flat-timing:
	mkdir -p $(FLAT_LOGS)
	for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    spef=$$( [ $$corner = slow ] && echo $(SLOW_SPEF) || echo $(FAST_SPEF)); \
	    log=$(FLAT_LOGS)/flat_timing_$${mode}_$$corner.log; \
	    start=$$(date +%s); \
	    CORNER=$$corner MODE=$$mode SDC=$(FLAT_CONSTRAINTS)/windsock_$$mode.sdc PATH_COUNT=$(FLAT_PATHS) \
	      SKEW_PLAN=flow/skew_plan.csv \
	      TOP_NETLIST=$(WINDSOCK_NETLIST) CHANNEL_NETLIST=$(CHANNEL_NETLIST) \
	      TOP_SPEF=$(WINDSOCK_SIGNOFF)/parasitics/$$spef CHANNEL_SPEF=$(CHANNEL_SIGNOFF)/parasitics/$$spef \
	      timeout -k 30 $(FLAT_TIMEOUT) $(STA_RUN) scripts/flat_timing.tcl > $$log 2>&1 && code=0 || code=$$?; \
	    seconds=$$(( $$(date +%s) - start )); \
	    grep -E '^(FLAT|flat timing)' $$log || true; \
	    if [ $$code = 124 ] || [ $$code = 137 ]; then \
	      printf 'FLAT %-5s %-5s %-36s %10s %10s FAIL\n' $$mode $$corner run_time_s $$seconds $(FLAT_TIMEOUT); \
	      echo "flat timing: $$mode $$corner timed out after $$seconds s"; \
	      status=1; \
	    elif [ $$code != 0 ] || ! grep -q '^flat timing: PASS$$' $$log; then \
	      grep -q '^flat timing: FAIL' $$log || \
	        printf 'FLAT %-5s %-5s %-36s %10s %10s FAIL\n' $$mode $$corner run_exit_code $$code 0; \
	      status=1; \
	    fi; \
	    echo "flat timing: $$mode $$corner ran $$seconds s"; \
	  done; \
	done; exit $${status:-0}

# ----------------------------------------------------------------------------
# Hold-buffer share and hierarchy skew fixtures
# ----------------------------------------------------------------------------

# The share passes on a database whose hold buffers of every kind take
# 5.0% of cell area beside 7.8 um2 of other ECO and clock buffers. It fails
# on one whose ECO shift hold buffers bring the share to 9.1%, of which
# repair's own are 2.1%, and on a database that sign-off does not read.
HOLD_FIXTURE := $(CHECKS)/hold_buffers
hold_share = LEVEL=windsock CORNER=slow ODB=$(HOLD_FIXTURE)/$(1).odb SIGNOFF_ODB=$(HOLD_FIXTURE)/$(2).odb \
  ONLY=cell_mix $(OPENROAD_RUN) scripts/clock_targets.tcl > $(HOLD_FIXTURE)/$(1)_on_$(2).log 2>&1

hold-buffers-fixture:
	mkdir -p $(HOLD_FIXTURE)
	for name in good bad; do \
	  CELL_LISTS="tests/hold_buffers/base.txt tests/hold_buffers/$$name.txt" ODB=$(HOLD_FIXTURE)/$$name.odb \
	    $(OPENROAD_RUN) tests/hold_buffers/make_db.tcl > $(HOLD_FIXTURE)/make_$$name.log 2>&1 || exit 1; \
	done
	$(call hold_share,good,good) || { cat $(HOLD_FIXTURE)/good_on_good.log; exit 1; }
	grep -E '^(TARGET|clock targets)' $(HOLD_FIXTURE)/good_on_good.log
	for case in bad,bad good,bad; do \
	  odb=$${case%,*}; signoff=$${case#*,}; log=$(HOLD_FIXTURE)/$${odb}_on_$$signoff.log; \
	  if $(call hold_share,$${odb},$${signoff}); then \
	    echo "hold-buffers-fixture: the check passed $$odb.odb with $$signoff.odb signed off"; exit 1; fi; \
	  grep -q '^TARGET hold_buffer_share_pct .* FAIL$$' $$log || { cat $$log; exit 1; }; \
	  grep -E '^(TARGET hold|clock targets: (hold buffers|FAIL|PASS))' $$log; \
	done
	echo "hold-buffers-fixture: the check fails on ECO hold buffers past the share and off the signed-off database"

# The skew through the hierarchy passes on a fixture whose partition
# registers lie between the top's, with the top's SRAM about 100 ps early
# by its planned offset. It fails at SS when the partition's parasitics put
# two of its registers 118 ps after the earliest top register, while each
# level alone spreads less than 80 ps.
flat_skew = CORNER=$(2) MODE=func ONLY=hierarchy_skew SDC=tests/flat_skew/windsock_func.sdc \
  SKEW_PLAN=tests/flat_skew/skew_plan.csv TOP_NETLIST=tests/flat_skew/top.v CHANNEL_NETLIST=tests/flat_skew/channel.v \
  TOP_SPEF=tests/flat_skew/top.spef CHANNEL_SPEF=tests/flat_skew/channel_$(1).spef \
  $(STA_RUN) scripts/flat_timing.tcl > $(CHECKS)/flat_skew/$(1)_$(2).log 2>&1

flat-skew-fixture:
	mkdir -p $(CHECKS)/flat_skew
	for corner in slow fast; do \
	  $(call flat_skew,good,$$corner) || { cat $(CHECKS)/flat_skew/good_$$corner.log; exit 1; }; \
	  grep -E '^(FLAT .*pim_clk|flat timing: (skew pim_clk  [0-9]|PASS|FAIL))' $(CHECKS)/flat_skew/good_$$corner.log; \
	done
	if $(call flat_skew,bad,slow); then \
	  echo "flat-skew-fixture: the check passed partition registers 118 ps after the earliest top register"; exit 1; fi
	grep -q '^FLAT func  slow  pim_clk_hierarchy_skew_ps .* FAIL$$' $(CHECKS)/flat_skew/bad_slow.log || \
	  { cat $(CHECKS)/flat_skew/bad_slow.log; exit 1; }
	grep -E '^(FLAT .*pim_clk|flat timing: (skew pim_clk|PASS|FAIL))' $(CHECKS)/flat_skew/bad_slow.log
	echo "flat-skew-fixture: the check fails on a clock spread past 100 ps through the hierarchy"

# ----------------------------------------------------------------------------
# Skew schedule
# ----------------------------------------------------------------------------

# Both levels are measured on their final databases, and the datasheet is
# written even when one fails, so that it shows the miss.
skew-schedule:
	mkdir -p $(CHECKS)/skew_schedule
	rm -f $(CHECKS)/skew_schedule/*.txt
	STEP=measure LEVEL=channel ODB=$(CHANNEL_RESULTS)/6_final.odb SDC=constraints/channel_func.sdc \
	  RC_FILE=flow/channel/parasitics.tcl SKEW_PLAN=flow/skew_plan.csv \
	  SPEF_SLOW=$(CHANNEL_SIGNOFF)/parasitics/$(SLOW_SPEF) SPEF_FAST=$(CHANNEL_SIGNOFF)/parasitics/$(FAST_SPEF) \
	  RESULT=$(CHECKS)/skew_schedule/channel.txt \
	  $(OPENROAD_RUN) scripts/skew_schedule.tcl > $(CHECKS)/skew_schedule/channel.log 2>&1 || status=1; \
	STEP=measure LEVEL=windsock ODB=$(WINDSOCK_FINAL)/6_final.odb SDC=constraints/windsock_func.sdc \
	  RC_FILE=flow/windsock/parasitics.tcl SKEW_PLAN=flow/skew_plan.csv \
	  SPEF_SLOW=$(WINDSOCK_SIGNOFF)/parasitics/$(SLOW_SPEF) SPEF_FAST=$(WINDSOCK_SIGNOFF)/parasitics/$(FAST_SPEF) \
	  EXTRA_LIBS_SLOW="$(SRAM_LIBS) $(CHANNEL_VIEW_DIR)/channel_slow.lib" \
	  EXTRA_LIBS_FAST="$(SRAM_LIBS) $(CHANNEL_VIEW_DIR)/channel_fast.lib" \
	  RESULT=$(CHECKS)/skew_schedule/windsock.txt \
	  $(OPENROAD_RUN) scripts/skew_schedule.tcl > $(CHECKS)/skew_schedule/windsock.log 2>&1 || status=1; \
	STEP=document SKEW_PLAN=flow/skew_plan.csv DOC=doc/skew_schedule.rst RUN_NAMES="$(RUN_NAMES)" \
	  RESULTS="$(CHECKS)/skew_schedule/channel.txt $(CHECKS)/skew_schedule/windsock.txt" \
	  $(OPENROAD_RUN) scripts/skew_schedule.tcl > $(CHECKS)/skew_schedule/document.log 2>&1 || status=1; \
	grep -hE '^skew schedule' $(CHECKS)/skew_schedule/*.log; exit $${status:-0}

# ----------------------------------------------------------------------------
# Port buffers behind partition pins
# ----------------------------------------------------------------------------

# Stands in for the part of sign-off's electrical check that cannot see a
# buffer inside a partition (signoff/pending, windsock:electrical). The
# fixture run shows the check failing on a partition pin without a buffer.
port-buffers:
	python3 scripts/port_buffers.py $(WINDSOCK_NETLIST) $(CHANNEL_NETLIST) channel

port-buffers-fixture:
	python3 scripts/port_buffers.py tests/port_buffers/top.v tests/port_buffers/channel_good.v channel
	if python3 scripts/port_buffers.py tests/port_buffers/top.v tests/port_buffers/channel_bad.v channel; then \
	  echo "port-buffers-fixture: the check passed a pin without a buffer"; exit 1; fi
	echo "port-buffers-fixture: the check fails on a pin without a buffer"

# ----------------------------------------------------------------------------
# Pins inside the outline
# ----------------------------------------------------------------------------

# Every pin shape of each level's LEF and DEF, and every shape of its GDS,
# lies inside the level's outline (design review, CL-26). Both levels run
# before the target fails.
PYTHON_EXE ?= python3
PINS_INSIDE = $(PYTHON_EXE) scripts/pins_inside.py

pins-inside:
	mkdir -p $(CHECKS)
	$(PINS_INSIDE) --lef $(CHANNEL_VIEW_DIR)/channel.lef --macro channel --def $(CHANNEL_RESULTS)/6_final.def \
	  --gds $(CHANNEL_VIEW_DIR)/channel.gds > $(CHECKS)/pins_inside_channel.log 2>&1 || status=1; \
	$(PINS_INSIDE) --lef $(WINDSOCK_VIEWS_DIR)/windsock.lef --macro windsock --def $(WINDSOCK_FINAL)/6_final.def \
	  --gds $(WINDSOCK_FINAL)/6_final.gds > $(CHECKS)/pins_inside_windsock.log 2>&1 || status=1; \
	cat $(CHECKS)/pins_inside_channel.log $(CHECKS)/pins_inside_windsock.log; exit $${status:-0}

# The check passes on a macro whose pins end at its edges and fails on one
# whose pin ends one database unit past it, in each of LEF, DEF and GDS.
pins-inside-fixture:
	mkdir -p $(CHECKS)/pins_inside
	$(PYTHON_EXE) tests/pins_inside/make_gds.py $(CHECKS)/pins_inside
	$(PINS_INSIDE) --lef tests/pins_inside/good.lef --macro block --def tests/pins_inside/good.def \
	  --gds $(CHECKS)/pins_inside/good.gds
	for file in lef def gds; do \
	  lef=tests/pins_inside/good.lef; def=tests/pins_inside/good.def; gds=$(CHECKS)/pins_inside/good.gds; \
	  case $$file in lef) lef=tests/pins_inside/bad.lef;; def) def=tests/pins_inside/bad.def;; \
	    gds) gds=$(CHECKS)/pins_inside/bad.gds;; esac; \
	  if $(PINS_INSIDE) --lef $$lef --macro block --def $$def --gds $$gds; then \
	    echo "pins-inside-fixture: the check passed a pin past the outline in the $$file"; exit 1; fi; \
	done
	echo "pins-inside-fixture: the check fails on a pin past the outline in each of LEF, DEF and GDS"

# ----------------------------------------------------------------------------
# Route-again pass of the ECO
# ----------------------------------------------------------------------------

# One ECO round on the routed database with its first detailed route stopped
# after ECO_FIRST_ROUTE_END_ITER iterations, in a variant of its own, so that
# the pass that routes again from the markers left runs once. It must end
# with no marker. The target is defined here, outside the top's flow, so
# that the ECO's inputs do not change with it.
ECO_FIRST_ROUTE_END_ITER ?= 1

.PHONY: windsock-eco-route-again
windsock-eco-route-again:
	mkdir -p $(WINDSOCK_WORK)/results/asap7/windsock/route_again $(WINDSOCK_WORK)/logs/asap7/windsock/route_again \
	  $(WINDSOCK_WORK)/reports/asap7/windsock/route_again
	rm -f $(WINDSOCK_WORK)/results/asap7/windsock/route_again/6_*
	$(WINDSOCK_ORFS) NUM_CORES=$(WINDSOCK_ROUTE_THREADS) FLOW_VARIANT=route_again run \
	  RUN_SCRIPT=$(abspath tests/eco_route_again/capped_route.tcl) RUN_LOG_NAME_STEM=6_0_eco \
	  ECO_SCRIPT=$(WINDSOCK_SRC)/flow/windsock/eco.tcl ECO_FIRST_ROUTE_END_ITER=$(ECO_FIRST_ROUTE_END_ITER) \
	  ECO_SOURCE=$(WINDSOCK_BASE) ECO_HOLD_MARGIN=$(WINDSOCK_ECO_HOLD_MARGIN) \
	  ECO_SHIFT_CONSTRAINTS=$(WINDSOCK_SRC)/constraints/windsock_shift.sdc
	grep -q '^eco: detailed routing left [1-9][0-9]* markers on .*routing again, pass 1' \
	  $(WINDSOCK_WORK)/logs/asap7/windsock/route_again/6_0_eco.log
	grep -q '^eco: detailed routing ends with 0 markers' $(WINDSOCK_WORK)/logs/asap7/windsock/route_again/6_0_eco.log
	echo "windsock-eco-route-again: the route-again pass ran and ended with no marker"

