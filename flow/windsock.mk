# ============================================================================
# windsock.mk
# Make rules of the windsock top flow
# ============================================================================

WINDSOCK_WORK     := $(abspath build/windsock)
WINDSOCK_SRC      := $(WINDSOCK_WORK)/src
WINDSOCK_BASE     := $(WINDSOCK_WORK)/results/asap7/windsock/base
WINDSOCK_VIEWS    := $(WINDSOCK_WORK)/views
WINDSOCK_THREADS  ?= 4
# Routing and finishing run on 14 threads; each stage keeps its own count
# so that a rebuild repeats it exactly.
WINDSOCK_ROUTE_THREADS ?= 14

# The partition's final views, or its early abstract until those exist.
PARTITION_VIEWS   ?= $(if $(wildcard build/channel/views/channel.lef),build/channel/views,build/channel/early)

# DFFHQx4 has no scan twin. The platform resets DONT_USE_CELLS when it is
# read, so the list reaches ORFS on its command line.
WINDSOCK_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

WINDSOCK_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
                  DESIGN_CONFIG=$(WINDSOCK_SRC)/flow/windsock/config.mk \
                  WORK_HOME=$(WINDSOCK_WORK) \
                  NUM_CORES=$(WINDSOCK_THREADS) \
                  DONT_USE_CELLS='$(WINDSOCK_DONT_USE)' \
                  WINDSOCK_SCAN_FREE=1

.PHONY: windsock-src windsock-synth windsock-floorplan windsock-place windsock-cts \
        windsock-grt windsock-route windsock-final windsock-eco windsock-views

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# ORFS decides by file dates. The flow reads copies that rsync -c rewrites
# only when their content changes, and the settings are split by stage the
# same way, so each stage below is redone exactly when a file or setting
# that it reads changes in content.
WINDSOCK_SETTINGS := $(WINDSOCK_SRC)/settings
WINDSOCK_HOOKS    := $(WINDSOCK_SRC)/flow/windsock
WINDSOCK_COMMON   := $(WINDSOCK_SRC)/flow/common
WINDSOCK_STAGES   := synth floorplan place cts grt route final

windsock-src:
	mkdir -p $(WINDSOCK_SRC)/flow $(WINDSOCK_SRC)/channel $(WINDSOCK_SETTINGS) $(WINDSOCK_WORK)/settings.new
	rsync -rc --delete rtl constraints $(WINDSOCK_SRC)/
	rsync -rc --delete flow/windsock flow/common flow/skew_plan.csv $(WINDSOCK_SRC)/flow/
	rsync -c $(PARTITION_VIEWS)/channel.lef $(PARTITION_VIEWS)/channel_slow.lib \
	         $(PARTITION_VIEWS)/channel_fast.lib $(WINDSOCK_SRC)/channel/
	for corner in slow fast; do \
	  if [ -f $(PARTITION_VIEWS)/channel_$${corner}_clock.txt ]; then \
	    rsync -c $(PARTITION_VIEWS)/channel_$${corner}_clock.txt $(WINDSOCK_SRC)/channel/; fi; \
	done
	if [ -f $(PARTITION_VIEWS)/channel.gds ]; then rsync -c $(PARTITION_VIEWS)/channel.gds $(WINDSOCK_SRC)/channel/; fi
	rm -f $(WINDSOCK_WORK)/settings.new/*
	awk -v dir=$(WINDSOCK_WORK)/settings.new 'BEGIN { name = "design" } \
	  previous ~ /^# -+$$/ && /^# [A-Z]/ { name = tolower($$2) } \
	  { print > (dir "/" name ".mk"); previous = $$0 }' flow/windsock/config.mk
	rsync -rc --delete $(WINDSOCK_WORK)/settings.new/ $(WINDSOCK_SETTINGS)/

$(addprefix windsock-,$(WINDSOCK_STAGES)): windsock-src
	$(MAKE) --no-print-directory -f flow/windsock.mk PARTITION_VIEWS=$(PARTITION_VIEWS) \
	  WINDSOCK_THREADS=$(WINDSOCK_THREADS) WINDSOCK_ROUTE_THREADS=$(WINDSOCK_ROUTE_THREADS) \
	  $(WINDSOCK_BASE)/stage.$(patsubst windsock-%,%,$@)

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

$(WINDSOCK_BASE)/stage.synth: $(wildcard $(WINDSOCK_SRC)/rtl/*.sv) $(WINDSOCK_SRC)/channel/channel_slow.lib \
                              $(addprefix $(WINDSOCK_SETTINGS)/, design.mk partition.mk libraries.mk synthesis.mk)
	$(WINDSOCK_ORFS) clean_synth
	$(WINDSOCK_ORFS) synth
	touch $@

# Yosys reads no constraints, so a new SDC only repeats the step that loads
# the netlist and writes the flow's own copy of the SDC.
$(WINDSOCK_BASE)/stage.constraints: $(WINDSOCK_BASE)/stage.synth $(WINDSOCK_SRC)/constraints/windsock_func.sdc \
                                    $(WINDSOCK_SRC)/constraints/clock_domains.tcl
	cp $(WINDSOCK_SRC)/constraints/windsock_func.sdc $(WINDSOCK_BASE)/1_2_yosys.sdc
	$(WINDSOCK_ORFS) do-1_synth
	touch $@

# The bump sources follow the die, which follows the partition's outline.
$(WINDSOCK_BASE)/stage.floorplan: $(WINDSOCK_BASE)/stage.constraints $(WINDSOCK_SETTINGS)/floorplan.mk \
                                  $(WINDSOCK_SRC)/channel/channel.lef \
                                  $(addprefix $(WINDSOCK_HOOKS)/, floorplan.tcl macro_place.tcl tapcell.tcl pdn.tcl \
                                    supply_pins.tcl) \
                                  $(WINDSOCK_COMMON)/scan_cells.tcl $(WINDSOCK_COMMON)/scan_swap.tcl
	$(WINDSOCK_ORFS) do-floorplan
	cp $(WINDSOCK_WORK)/power_sources.toml signoff/windsock_sources.toml
	touch $@

$(WINDSOCK_BASE)/stage.place: $(WINDSOCK_BASE)/stage.floorplan $(WINDSOCK_SETTINGS)/placement.mk \
                              $(addprefix $(WINDSOCK_HOOKS)/, global_place.tcl post_global_place.tcl ports.tcl parasitics.tcl) \
                              $(WINDSOCK_COMMON)/scan_stitch.tcl $(WINDSOCK_COMMON)/spare_cells.tcl \
                              $(WINDSOCK_COMMON)/supplies.tcl
	$(WINDSOCK_ORFS) do-place
	touch $@

$(WINDSOCK_BASE)/stage.cts: $(WINDSOCK_BASE)/stage.place $(WINDSOCK_SETTINGS)/clock.mk \
                            $(addprefix $(WINDSOCK_HOOKS)/, cts.tcl post_cts.tcl clock_procs.tcl) \
                            $(WINDSOCK_SRC)/flow/skew_plan.csv \
                            $(WINDSOCK_SRC)/channel/channel_slow_clock.txt $(WINDSOCK_SRC)/channel/channel_fast_clock.txt
	$(WINDSOCK_ORFS) do-cts
	touch $@

# Global routing stands alone, so that overflow and timing are judged
# before detailed routing starts.
$(WINDSOCK_BASE)/stage.grt: $(WINDSOCK_BASE)/stage.cts $(WINDSOCK_SETTINGS)/routing.mk \
                            $(addprefix $(WINDSOCK_HOOKS)/, fastroute.tcl pre_global_route.tcl post_global_route.tcl)
	$(WINDSOCK_ORFS) NUM_CORES=$(WINDSOCK_ROUTE_THREADS) do-5_1_grt
	touch $@

$(WINDSOCK_BASE)/stage.route: $(WINDSOCK_BASE)/stage.grt $(WINDSOCK_HOOKS)/post_route.tcl
	$(WINDSOCK_ORFS) NUM_CORES=$(WINDSOCK_ROUTE_THREADS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

$(WINDSOCK_BASE)/stage.final: $(WINDSOCK_BASE)/stage.route $(WINDSOCK_HOOKS)/pre_final_report.tcl \
                              $(wildcard $(WINDSOCK_SRC)/channel/channel.gds)
	$(WINDSOCK_ORFS) NUM_CORES=$(WINDSOCK_ROUTE_THREADS) do-finish
	$(WINDSOCK_ORFS) NUM_CORES=$(WINDSOCK_ROUTE_THREADS) do-gds
	touch $@

# ----------------------------------------------------------------------------
# Timing ECO
# ----------------------------------------------------------------------------

# The clock chains are set to the routed arrivals and the last timing misses
# are mended on the routed database by a script, and the result is the eco
# variant, which sign-off reads. The stage is redone when the final database
# or any file that the script reads changes in content. A database with
# nothing to mend is taken over with its GDS as it is.
WINDSOCK_ECO_RESULTS := $(WINDSOCK_WORK)/results/asap7/windsock/eco
WINDSOCK_ECO_HOLD_MARGIN ?= 5

windsock-eco: windsock-final
	mkdir -p $(WINDSOCK_ECO_RESULTS) $(WINDSOCK_WORK)/logs/asap7/windsock/eco $(WINDSOCK_WORK)/reports/asap7/windsock/eco
	cd $(WINDSOCK_WORK) && sha1sum results/asap7/windsock/base/6_final.odb src/flow/windsock/eco.tcl \
	  src/flow/windsock/eco_shift.tcl src/flow/windsock/clock_procs.tcl src/flow/windsock/ports.tcl src/flow/skew_plan.csv \
	  src/constraints/windsock_shift.sdc src/constraints/clock_domains.tcl src/channel/channel_slow_clock.txt src/channel/channel_fast_clock.txt \
	  $(abspath flow/windsock.mk) > eco_inputs.new
	if ! cmp -s $(WINDSOCK_WORK)/eco_inputs.new $(WINDSOCK_WORK)/eco_inputs \
	   || [ ! -f $(WINDSOCK_ECO_RESULTS)/6_final.gds ]; then \
	  rm -rf $(WINDSOCK_ECO_RESULTS)/6_* $(WINDSOCK_ECO_RESULTS)/round* && \
	  $(WINDSOCK_ORFS) NUM_CORES=$(WINDSOCK_ROUTE_THREADS) FLOW_VARIANT=eco run \
	    RUN_SCRIPT=$(WINDSOCK_SRC)/flow/windsock/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
	    ECO_SOURCE=$(WINDSOCK_BASE) ECO_HOLD_MARGIN=$(WINDSOCK_ECO_HOLD_MARGIN) \
	    ECO_SHIFT_CONSTRAINTS=$(WINDSOCK_SRC)/constraints/windsock_shift.sdc && \
	  if ! grep -q '^eco: .*passes unchanged' $(WINDSOCK_WORK)/logs/asap7/windsock/eco/6_0_eco.log; then \
	    $(MAKE) -f flow/windsock.mk windsock-eco-round ECO_ROUND=2 ECO_PREVIOUS=1 && \
	    round=2 && \
	    while [ $$round -lt $(WINDSOCK_ECO_ROUNDS) ] && \
	          grep -qE '^eco: (after .*(setup|hold) +-[0-9]|[1-9][0-9]* clock chains to trim)' \
	            $(WINDSOCK_WORK)/logs/asap7/windsock/eco/6_0_eco_round$$round.log; do \
	      $(MAKE) -f flow/windsock.mk windsock-eco-round ECO_ROUND=$$((round + 1)) ECO_PREVIOUS=$$round || exit 1; \
	      round=$$((round + 1)); \
	    done; fi && \
	  cp $(WINDSOCK_ECO_RESULTS)/6_1_fill.sdc $(WINDSOCK_ECO_RESULTS)/6_final.sdc && \
	  if grep -q '^eco: .*passes unchanged' $(WINDSOCK_WORK)/logs/asap7/windsock/eco/6_0_eco.log; then \
	    cp $(WINDSOCK_BASE)/6_final.odb $(WINDSOCK_BASE)/6_final.gds $(WINDSOCK_BASE)/6_final.v \
	       $(WINDSOCK_BASE)/6_final.def $(WINDSOCK_ECO_RESULTS)/; \
	  else \
	    $(WINDSOCK_ORFS) NUM_CORES=$(WINDSOCK_ROUTE_THREADS) FLOW_VARIANT=eco do-6_report do-gds; \
	  fi && \
	  mv $(WINDSOCK_WORK)/eco_inputs.new $(WINDSOCK_WORK)/eco_inputs; \
	fi

# A second round starts from the first round's routed and extracted result.
# Cells that a round adds to clock nets carry no parasitics while it repairs
# hold, so hold behind them is met only in the round after (R27: FF hold
# -16.3 ps behind the clock slew buffers after one round; R31: -5.4 ps at
# FF after the second round, which had put one delay cell on an SRAM
# clock). So rounds go on while the last one ends with a setup or hold
# slack under zero in either corner, or changed a clock chain by whole delay
# cells, whose new nets the next round's fine trim measures with their
# parasitics; WINDSOCK_ECO_ROUNDS in all at most. A round with nothing to
# mend leaves the database as it is.
WINDSOCK_ECO_ROUNDS ?= 4

.PHONY: windsock-eco-round
windsock-eco-round:
	mkdir -p $(WINDSOCK_ECO_RESULTS)/round$(ECO_PREVIOUS)
	mv $(WINDSOCK_ECO_RESULTS)/6_1_fill.odb $(WINDSOCK_ECO_RESULTS)/round$(ECO_PREVIOUS)/6_final.odb
	mv $(WINDSOCK_ECO_RESULTS)/6_1_fill.sdc $(WINDSOCK_ECO_RESULTS)/round$(ECO_PREVIOUS)/6_final.sdc
	mv $(WINDSOCK_ECO_RESULTS)/6_0_eco.spef $(WINDSOCK_ECO_RESULTS)/round$(ECO_PREVIOUS)/6_final.spef
	$(WINDSOCK_ORFS) NUM_CORES=$(WINDSOCK_ROUTE_THREADS) FLOW_VARIANT=eco run \
	  RUN_SCRIPT=$(WINDSOCK_SRC)/flow/windsock/eco.tcl RUN_LOG_NAME_STEM=6_0_eco_round$(ECO_ROUND) \
	  ECO_SOURCE=$(WINDSOCK_ECO_RESULTS)/round$(ECO_PREVIOUS) ECO_HOLD_MARGIN=$(WINDSOCK_ECO_HOLD_MARGIN) \
	  ECO_SHIFT_CONSTRAINTS=$(WINDSOCK_SRC)/constraints/windsock_shift.sdc

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# Each corner is written in a session of its own, because with both loaded
# the fast Liberty would take the slow clock-to-output. They are written
# from the ECO variant, which sign-off reads.
windsock-views: windsock-eco
	mkdir -p $(WINDSOCK_VIEWS)
	for corner in slow fast; do \
	  $(WINDSOCK_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(WINDSOCK_SRC)/flow/windsock/views.tcl \
	    WINDSOCK_VIEW_CORNER=$$corner WINDSOCK_VIEWS=$(WINDSOCK_VIEWS) || exit 1; \
	done
