# ============================================================================
# channel.mk
# Make rules of the channel partition flow
# ============================================================================

CHANNEL_WORK    ?= build/channel
CHANNEL_RTL     ?= rtl
CHANNEL_THREADS ?= 8
CHANNEL_SRC      = $(CHANNEL_WORK)/src
CHANNEL_RUN      = $(CHANNEL_WORK)/results/asap7/channel/base
CHANNEL_VIEWS    = $(CHANNEL_WORK)/views
CHANNEL_EARLY    = $(CHANNEL_WORK)/early
CHANNEL_STAGES   = synth floorplan place cts route final views early

CHANNEL_ORFS     = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
                     DESIGN_CONFIG=$(abspath $(CHANNEL_SRC))/flow/channel/config.mk \
                     WORK_HOME=$(abspath $(CHANNEL_WORK)) FLOW_VARIANT=base \
                     NUM_CORES=$(CHANNEL_THREADS) $(CHANNEL_ORFS_ARGS)

.PHONY: $(addprefix channel-,$(CHANNEL_STAGES))

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# ORFS gets copies of the RTL, constraints and hooks. rsync -c rewrites only
# files whose content changed, so make sees a new date only then. The flow
# settings are split by stage the same way, so a clock tree setting restarts
# the flow at the clock tree. Both run before the stage rules are read.
$(addprefix channel-,$(CHANNEL_STAGES)):
	mkdir -p $(CHANNEL_SRC)/rtl $(CHANNEL_SRC)/settings $(CHANNEL_WORK)/settings.new
	rsync -rc --delete $(CHANNEL_RTL)/ $(CHANNEL_SRC)/rtl/
	rsync -rc --delete constraints flow $(CHANNEL_SRC)/
	awk -v dir=$(CHANNEL_WORK)/settings.new 'BEGIN { name = "design" } \
	  previous ~ /^# -+$$/ && /^# [A-Z]/ { name = tolower($$2) } \
	  { print > (dir "/" name ".mk"); previous = $$0 }' flow/channel/config.mk
	rsync -rc --delete $(CHANNEL_WORK)/settings.new/ $(CHANNEL_SRC)/settings/
	$(MAKE) -f flow/channel.mk CHANNEL_WORK=$(CHANNEL_WORK) CHANNEL_THREADS=$(CHANNEL_THREADS) \
	  CHANNEL_ORFS_ARGS='$(CHANNEL_ORFS_ARGS)' $(patsubst channel-%,$(CHANNEL_RUN)/stage.%,$@)

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

SETTINGS = $(CHANNEL_SRC)/settings
HOOKS    = $(CHANNEL_SRC)/flow/channel
COMMON   = $(CHANNEL_SRC)/flow/common

$(CHANNEL_RUN)/stage.synth: $(wildcard $(CHANNEL_SRC)/rtl/*.sv) \
                            $(SETTINGS)/design.mk $(SETTINGS)/libraries.mk $(SETTINGS)/synthesis.mk
	$(CHANNEL_ORFS) clean_synth
	$(CHANNEL_ORFS) synth
	touch $@

# Yosys reads no constraints, so a new SDC only repeats the step that loads
# the netlist and writes the flow's own copy of the SDC.
$(CHANNEL_RUN)/stage.constraints: $(CHANNEL_RUN)/stage.synth \
                                  $(addprefix $(CHANNEL_SRC)/constraints/, channel_flow.sdc \
                                    channel_func.sdc channel_crossings.sdc clock_domains.tcl)
	cp $(CHANNEL_SRC)/constraints/channel_flow.sdc $(CHANNEL_RUN)/1_2_yosys.sdc
	$(CHANNEL_ORFS) do-1_synth
	touch $@

$(CHANNEL_RUN)/stage.floorplan: $(CHANNEL_RUN)/stage.constraints $(SETTINGS)/floorplan.mk \
                                $(HOOKS)/floorplan.tcl $(HOOKS)/pins.tcl $(HOOKS)/pdn.tcl \
                                $(COMMON)/scan_cells.tcl $(COMMON)/scan_swap.tcl
	$(CHANNEL_ORFS) do-floorplan
	touch $@

$(CHANNEL_RUN)/stage.place: $(CHANNEL_RUN)/stage.floorplan $(SETTINGS)/placement.mk $(HOOKS)/post_global_place.tcl \
                            $(COMMON)/scan_stitch.tcl $(COMMON)/spare_cells.tcl $(COMMON)/supplies.tcl
	$(CHANNEL_ORFS) do-place
	touch $@

$(CHANNEL_RUN)/stage.cts: $(CHANNEL_RUN)/stage.place $(SETTINGS)/clock.mk \
                          $(HOOKS)/cts.tcl $(HOOKS)/post_cts.tcl $(HOOKS)/parasitics.tcl
	$(CHANNEL_ORFS) do-cts
	touch $@

$(CHANNEL_RUN)/stage.route: $(CHANNEL_RUN)/stage.cts $(SETTINGS)/routing.mk
	$(CHANNEL_ORFS) do-route
	touch $@

$(CHANNEL_RUN)/stage.final: $(CHANNEL_RUN)/stage.route
	$(CHANNEL_ORFS) do-finish
	$(CHANNEL_ORFS) do-gds
	touch $@

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# Liberty and SPEF are written one corner per session, from the functional
# SDC without the clock ports' driving cell.
channel_view = $(CHANNEL_ORFS) run RUN_SCRIPT=$(abspath $(HOOKS))/views.tcl \
                 RUN_LOG_NAME_STEM=views_$(2) CORNERS=$(2) \
                 VIEW_SOURCE=$(abspath $(1)) VIEW_DIR=$(abspath $(3)) VIEW_FINAL=$(4)

$(CHANNEL_RUN)/stage.views: $(CHANNEL_RUN)/stage.final $(HOOKS)/views.tcl
	$(call channel_view,$(CHANNEL_RUN)/6_final.odb,slow,$(CHANNEL_VIEWS),1)
	$(call channel_view,$(CHANNEL_RUN)/6_final.odb,fast,$(CHANNEL_VIEWS),1)
	$(call channel_view,$(CHANNEL_RUN)/6_final.odb,typical,$(CHANNEL_VIEWS),1) \
	  TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES)'
	cp $(CHANNEL_RUN)/6_final.gds $(CHANNEL_VIEWS)/channel.gds
	cp constraints/channel_func.sdc constraints/channel_shift.sdc \
	   constraints/channel_crossings.sdc constraints/clock_domains.tcl $(CHANNEL_VIEWS)/
	touch $@

# The early abstract for the top: real outline and pins, timing from the
# placed netlist with estimated wires and ideal clocks.
$(CHANNEL_RUN)/stage.early: $(CHANNEL_RUN)/stage.place $(HOOKS)/views.tcl
	$(call channel_view,$(CHANNEL_RUN)/3_place.odb,slow,$(CHANNEL_EARLY),0)
	$(call channel_view,$(CHANNEL_RUN)/3_place.odb,fast,$(CHANNEL_EARLY),0)
	$(call channel_view,$(CHANNEL_RUN)/3_place.odb,typical,$(CHANNEL_EARLY),0) \
	  TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES)'
	touch $@
