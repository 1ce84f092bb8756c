# ============================================================================
# windsock.mk
# Make rules of the windsock top flow
# ============================================================================

WINDSOCK_WORK     := $(abspath build/windsock)
WINDSOCK_SRC      := $(WINDSOCK_WORK)/src
WINDSOCK_RESULTS  := $(WINDSOCK_WORK)/results/asap7/windsock/base
WINDSOCK_VIEWS    := $(WINDSOCK_WORK)/views
WINDSOCK_THREADS  ?= 4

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
        windsock-grt windsock-route windsock-final windsock-views

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# ORFS decides by file dates. The flow reads copies that rsync -c rewrites
# only when their content changes, so a touched but unchanged file redoes
# no stage.
windsock-src:
	mkdir -p $(WINDSOCK_SRC)/flow $(WINDSOCK_SRC)/channel
	rsync -rc --delete rtl constraints $(WINDSOCK_SRC)/
	rsync -rc --delete flow/windsock flow/common $(WINDSOCK_SRC)/flow/
	rsync -c $(PARTITION_VIEWS)/channel.lef $(PARTITION_VIEWS)/channel_slow.lib \
	         $(PARTITION_VIEWS)/channel_fast.lib $(WINDSOCK_SRC)/channel/

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

windsock-synth: windsock-src
	$(WINDSOCK_ORFS) synth

# The bump sources follow the die, which follows the partition's outline.
windsock-floorplan: windsock-synth
	$(WINDSOCK_ORFS) floorplan
	cp $(WINDSOCK_WORK)/power_sources.toml signoff/windsock_sources.toml

windsock-place: windsock-floorplan
	$(WINDSOCK_ORFS) place

windsock-cts: windsock-place
	$(WINDSOCK_ORFS) cts

# Global routing stands alone, so that overflow and timing are judged
# before detailed routing starts.
windsock-grt: windsock-cts
	$(WINDSOCK_ORFS) grt

windsock-route: windsock-grt
	$(WINDSOCK_ORFS) route

windsock-final: windsock-route
	$(WINDSOCK_ORFS) finish

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# Each corner is written in a session of its own, because with both loaded
# the fast Liberty would take the slow clock-to-output.
windsock-views: windsock-final
	mkdir -p $(WINDSOCK_VIEWS)
	for corner in slow fast; do \
	  $(WINDSOCK_ORFS) run RUN_SCRIPT=$(WINDSOCK_SRC)/flow/windsock/views.tcl \
	    WINDSOCK_VIEW_CORNER=$$corner WINDSOCK_VIEWS=$(WINDSOCK_VIEWS) || exit 1; \
	done
