# ============================================================================
# Makefile
# Build, test and sign-off entry points
# ============================================================================

SHELL        := /bin/bash
.SHELLFLAGS  := -eo pipefail -c
THREADS      ?= 4
BUILD        := build
SIGNOFF      := signoff

export FLOW_HOME PDK_ROOT

.PHONY: all lint bench model depth-check xcheck ci ci-function ci-flow ci-early ci-checks views signoff handoff

all: views

# ----------------------------------------------------------------------------
# RTL checks
# ----------------------------------------------------------------------------

PKG          := rtl/windsock_pkg.sv
ALL_RTL       = $(PKG) $(filter-out $(PKG),$(wildcard rtl/*.sv))

lint:
	verilator --lint-only -Wall -Wno-fatal --top-module windsock $(ALL_RTL) sim/*.v

# FIFO_DEPTH 12 must stop elaboration, so this target passes only when yosys fails on it.
depth-check:
	mkdir -p $(BUILD)/depth_check
	sed 's/checked_depth(8)/checked_depth(12)/' $(PKG) > $(BUILD)/depth_check/windsock_pkg.sv
	grep -q 'checked_depth(12)' $(BUILD)/depth_check/windsock_pkg.sv
	if yosys -p "read_slang $(BUILD)/depth_check/windsock_pkg.sv rtl/async_fifo.sv rtl/sync_cell.sv rtl/reset_sync.sv; hierarchy -top async_fifo" \
	    > $(BUILD)/depth_check/yosys.log 2>&1; then \
	  echo "depth-check: FIFO_DEPTH 12 elaborated"; exit 1; \
	fi
	grep -q 'FIFO_DEPTH must be 4, 8 or 16' $(BUILD)/depth_check/yosys.log
	echo "depth-check: FIFO_DEPTH 12 refused"

# ----------------------------------------------------------------------------
# Model checking
# ----------------------------------------------------------------------------

model:
	$(MAKE) -f model/Makefile model

# ----------------------------------------------------------------------------
# Benches through sign-off
# ----------------------------------------------------------------------------

bench:
	$(SIGNOFF) run signoff/channel.toml --only lock,design,bench --out $(BUILD)/signoff/channel.bench
	$(SIGNOFF) run signoff/windsock.toml --only lock,design,bench --out $(BUILD)/signoff/windsock.bench

# ----------------------------------------------------------------------------
# Four-state check: no control output unknown after reset (Icarus)
# ----------------------------------------------------------------------------

TOP_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/windsock.json'))['files']))")

xcheck:
	mkdir -p $(BUILD)/xcheck
	iverilog -g2012 -o $(BUILD)/xcheck/rtl.vvp -s windsock_xcheck_tb $(TOP_RTL) sim/*.v tests/xcheck/windsock_xcheck_tb.v
	vvp -n $(BUILD)/xcheck/rtl.vvp | tee $(BUILD)/xcheck/rtl.log
	grep -q '^XCHECK PASS' $(BUILD)/xcheck/rtl.log

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

CHANNEL_PLACED  = build/channel/results/asap7/channel/base/3_place.odb
WINDSOCK_SYNTH  = build/windsock/results/asap7/windsock/base/1_2_yosys.v

ci: ci-function ci-flow ci-early ci-checks

ci-function:
	$(SIGNOFF) run signoff/channel.toml --only lock,design,bench,coverage,mutants -j 8 --out $(BUILD)/signoff/channel.ci
	$(SIGNOFF) run signoff/windsock.toml --only lock,design,bench,coverage,mutants -j 8 --out $(BUILD)/signoff/windsock.ci

# The partition through placement, then its early abstract for the top's synthesis
ci-flow:
	$(MAKE) channel-place channel-early
	$(MAKE) windsock-synth PARTITION_VIEWS=build/channel/early

ci-early:
	$(SIGNOFF) run signoff/channel.toml --early $(CHANNEL_PLACED)
	$(SIGNOFF) run signoff/windsock.toml --early $(WINDSOCK_SYNTH) -D views=build/channel/early

ci-checks: depth-check xcheck scan-capture check-floorplan-channel port-buffers-fixture pins-inside-fixture \
           hold-buffers-fixture flat-skew-fixture

# ----------------------------------------------------------------------------
# Hand-off views and sign-off
# ----------------------------------------------------------------------------

views:
	$(MAKE) channel-views
	$(MAKE) windsock-views PARTITION_VIEWS=build/channel/views

# Both levels from RTL to GDS, both whole sign-off runs, then the project's
# own checks. The partition's sign-off runs beside the top's flow, on
# SIGNOFF_THREADS cores, and the top's sign-off, which reads the
# partition's verdict, waits for it. A failing step does not stop the later
# ones, so one run lists every miss; the target fails if any step failed.
# SIGNOFF_FLAGS=--release holds both runs to the release bars.
SIGNOFF_THREADS ?= 4
TOP_SIGNOFF_THREADS ?= 12
SIGNOFF_FLAGS ?=
OWN_CHECKS := xcheck depth-check scan-capture check-floorplan-channel check-floorplan-windsock \
              scan-shift-channel scan-shift-windsock clock-targets-channel clock-targets-windsock \
              flat-timing skew-schedule port-buffers pins-inside

signoff:
	$(MAKE) channel-views
	mkdir -p $(BUILD)
	status=0; \
	( $(SIGNOFF) run signoff/channel.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_THREADS) > $(BUILD)/signoff_channel.log 2>&1; \
	  echo $$? > $(BUILD)/signoff_channel.rc ) & \
	$(MAKE) windsock-views PARTITION_VIEWS=build/channel/views || status=1; \
	wait; \
	cat $(BUILD)/signoff_channel.log; \
	[ "$$(cat $(BUILD)/signoff_channel.rc)" = 0 ] || status=1; \
	$(SIGNOFF) run signoff/windsock.toml $(SIGNOFF_FLAGS) -j $(TOP_SIGNOFF_THREADS) || status=1; \
	$(MAKE) -k -j 3 $(OWN_CHECKS) || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Flows and own checks
# ----------------------------------------------------------------------------

include flow/channel.mk
include flow/windsock.mk
include scripts/checks.mk
include flow/handoff.mk
