# Ludlow-DST build

SHELL := /bin/bash
.DELETE_ON_ERROR:
.SUFFIXES:

export TMPDIR := /tmp

PYTHON ?= python3
YOSYS ?= yosys
# Run OpenROAD with address randomization off
# The placer's and repair's results follow memory addresses, so two runs of
# global placement on the same inputs placed 16,943 of 17,386 cells apart,
# at four threads and at one. Without randomization two runs in the same
# directory are identical. A checkout at another path still places
# differently, even with a fixed environment, so the flow must close on any
# placement.
OPENROAD ?= setarch -R openroad
STAMP := $(PYTHON) flow/scripts/hash_stamp.py

# Read one setting of a level's Tcl configuration
config_value = $(shell printf 'source {%s}\nputs [join $$%s]\n' '$(1)' '$(2)' | tclsh)

# Run a tool into a log, timed, and show the log's end when it fails
define run_logged
	@mkdir -p $(dir $(2))
	@echo "$(3): started"
	@start=$$(date +%s); \
	if $(1) > $(2) 2>&1; then \
		echo "$(3): done in $$(( $$(date +%s) - start )) s"; \
	else \
		tail -n 40 $(2); \
		echo "$(3): FAILED after $$(( $$(date +%s) - start )) s, see $(2)"; \
		exit 1; \
	fi
endef

.PHONY: help
help:
	@echo "Partition dst_engine:"
	@echo "  engine-synth engine-floorplan engine-pdn                stages, each after the one before"
	@echo "  engine-global-place engine-place engine-global-route"
	@echo "  engine-scan engine-cts engine-route engine-finish engine-eco engine-gds"
	@echo "  engine-synth-tapsN                                      synthesis at TAPS = N, for its cell count"
	@echo "  ci-engine                                               synthesis through placement, with checks"
	@echo "  clean                                                   remove build products"

# ---------------------------------------------------------------------------
# Partition dst_engine

ENGINE_CONFIG ?= flow/dst_engine/config.tcl
ENGINE_BUILD := $(call config_value,$(ENGINE_CONFIG),build_dir)
ENGINE_RTL := $(call config_value,$(ENGINE_CONFIG),rtl_files)
ENGINE_SDC := constraints/dst_engine_func.sdc constraints/dst_engine_shift.sdc /opt/signoff/sdc.tcl
ENGINE_ENV := LEVEL_CONFIG=$(ENGINE_CONFIG)
OPENROAD_RUN := $(OPENROAD) -no_init -exit

.PHONY: engine-synth engine-floorplan engine-pdn engine-global-place engine-place engine-global-route
engine-synth: $(ENGINE_BUILD)/synth.v
engine-floorplan: $(ENGINE_BUILD)/2_1_floorplan.odb
engine-pdn: $(ENGINE_BUILD)/2_2_pdn.odb
engine-global-place: $(ENGINE_BUILD)/3_1_global_place.odb
engine-place: $(ENGINE_BUILD)/3_place.odb
engine-global-route: $(ENGINE_BUILD)/4_global_route.odb

.PHONY: engine-scan engine-cts engine-route engine-finish engine-eco engine-gds
engine-scan: $(ENGINE_BUILD)/3_scan.odb
engine-cts: $(ENGINE_BUILD)/4_cts.odb
engine-route: $(ENGINE_BUILD)/5_route.odb
engine-finish: $(ENGINE_BUILD)/6_final.odb
engine-gds: $(ENGINE_BUILD)/6_eco.gds
engine-eco: $(ENGINE_BUILD)/6_eco.odb $(ENGINE_BUILD)/dst_engine.lef

# Stamps are remade on every run and change only with their inputs' content
.PHONY: FORCE
FORCE:

$(ENGINE_BUILD)/stamps/synth: FORCE
	@$(STAMP) $@ --config $(ENGINE_CONFIG) top rtl_files macros period_ns \
		--value "parameters=$(SYNTH_PARAMETERS)" \
		-- flow/synth.tcl flow/common/platform.tcl $(ENGINE_RTL)

$(ENGINE_BUILD)/synth.v: $(ENGINE_BUILD)/stamps/synth
	$(call run_logged,$(ENGINE_ENV) $(YOSYS) -c flow/synth.tcl,$(ENGINE_BUILD)/logs/1_synth.log,engine synthesis)

$(ENGINE_BUILD)/stamps/floorplan: $(ENGINE_BUILD)/synth.v FORCE
	@$(STAMP) $@ --config $(ENGINE_CONFIG) macros bank_macro table_macro die_width edge_margin \
		south_rows channel_rows macro_halo scan_chain_length sdc_func \
		-- $(ENGINE_BUILD)/synth.v flow/dst_engine/floorplan.tcl flow/dst_engine/pins.tcl \
		flow/common/platform.tcl flow/common/corners.tcl flow/common/tracks.tcl $(ENGINE_SDC)

$(ENGINE_BUILD)/2_1_floorplan.odb: $(ENGINE_BUILD)/stamps/floorplan
	$(call run_logged,$(ENGINE_ENV) $(OPENROAD_RUN) flow/dst_engine/floorplan.tcl,$(ENGINE_BUILD)/logs/2_1_floorplan.log,engine floorplan)

$(ENGINE_BUILD)/stamps/pdn: $(ENGINE_BUILD)/2_1_floorplan.odb FORCE
	@$(STAMP) $@ --config $(ENGINE_CONFIG) macros rail_width strap_width strap_pitch strap_offset \
		macro_strap_width macro_strap_pitch \
		-- $(ENGINE_BUILD)/2_1_floorplan.odb flow/dst_engine/pdn.tcl flow/common/platform.tcl

$(ENGINE_BUILD)/2_2_pdn.odb: $(ENGINE_BUILD)/stamps/pdn
	$(call run_logged,$(ENGINE_ENV) $(OPENROAD_RUN) flow/dst_engine/pdn.tcl,$(ENGINE_BUILD)/logs/2_2_pdn.log,engine power grid)

$(ENGINE_BUILD)/stamps/global_place: $(ENGINE_BUILD)/2_2_pdn.odb FORCE
	@$(STAMP) $@ --config $(ENGINE_CONFIG) macros bank_macro table_macro place_density \
		global_place_args sdc_func \
		-- $(ENGINE_BUILD)/2_2_pdn.odb flow/dst_engine/global_place.tcl flow/dst_engine/pins.tcl flow/dst_engine/edge_diodes.tcl \
		flow/common/platform.tcl flow/common/corners.tcl $(ENGINE_SDC)

$(ENGINE_BUILD)/3_1_global_place.odb: $(ENGINE_BUILD)/stamps/global_place
	$(call run_logged,$(ENGINE_ENV) $(OPENROAD_RUN) flow/dst_engine/global_place.tcl,$(ENGINE_BUILD)/logs/3_1_global_place.log,engine global placement)

$(ENGINE_BUILD)/stamps/place: $(ENGINE_BUILD)/3_1_global_place.odb FORCE
	@$(STAMP) $@ --config $(ENGINE_CONFIG) macros sdc_func \
		-- $(ENGINE_BUILD)/3_1_global_place.odb flow/dst_engine/place.tcl flow/common/platform.tcl \
		flow/common/corners.tcl flow/common/reports.tcl flow/common/checks.tcl $(ENGINE_SDC)

$(ENGINE_BUILD)/3_place.odb: $(ENGINE_BUILD)/stamps/place
	$(call run_logged,$(ENGINE_ENV) $(OPENROAD_RUN) flow/dst_engine/place.tcl,$(ENGINE_BUILD)/logs/3_place.log,engine placement)

# The global route writes its record and pictures to runs/dst_engine and fails on any overflow
$(ENGINE_BUILD)/stamps/global_route: $(ENGINE_BUILD)/3_place.odb FORCE
	@$(STAMP) $@ --config $(ENGINE_CONFIG) macros sdc_func route_critical_nets \
		-- $(ENGINE_BUILD)/3_place.odb flow/dst_engine/global_route.tcl flow/dst_engine/pictures.py \
		flow/common/platform.tcl flow/common/corners.tcl flow/common/reports.tcl $(ENGINE_SDC)

$(ENGINE_BUILD)/4_global_route.odb: $(ENGINE_BUILD)/stamps/global_route
	$(call run_logged,$(ENGINE_ENV) $(OPENROAD_RUN) flow/dst_engine/global_route.tcl,$(ENGINE_BUILD)/logs/4_global_route.log,engine global route)

# Scan chains stitched by placement, with the chain list for the shift bench
$(ENGINE_BUILD)/stamps/scan: $(ENGINE_BUILD)/3_place.odb FORCE
	@$(STAMP) $@ --config $(ENGINE_CONFIG) macros sdc_func scan_chains scan_strip_rows \
		-- $(ENGINE_BUILD)/3_place.odb flow/dst_engine/scan.tcl flow/common/platform.tcl \
		flow/common/corners.tcl flow/common/reports.tcl flow/common/checks.tcl $(ENGINE_SDC)

$(ENGINE_BUILD)/3_scan.odb: $(ENGINE_BUILD)/stamps/scan
	$(call run_logged,$(ENGINE_ENV) $(OPENROAD_RUN) flow/dst_engine/scan.tcl,$(ENGINE_BUILD)/logs/3_scan.log,engine scan stitching)

# Clock tree, then setup and hold repair at the slow and fast corners
$(ENGINE_BUILD)/stamps/cts: $(ENGINE_BUILD)/3_scan.odb FORCE
	@$(STAMP) $@ --config $(ENGINE_CONFIG) macros sdc_func cts_root_buffer cts_buffers cts_cluster_size \
		cts_cluster_diameter cts_buffer_distance cts_macro_cluster_diameter setup_margin hold_margin hold_delay_cells \
		-- $(ENGINE_BUILD)/3_scan.odb flow/dst_engine/cts.tcl flow/dst_engine/summary.tcl \
		flow/common/platform.tcl flow/common/corners.tcl flow/common/reports.tcl flow/common/checks.tcl $(ENGINE_SDC)

$(ENGINE_BUILD)/4_cts.odb: $(ENGINE_BUILD)/stamps/cts
	$(call run_logged,$(ENGINE_ENV) $(OPENROAD_RUN) flow/dst_engine/cts.tcl,$(ENGINE_BUILD)/logs/4_cts.log,engine clock tree)

# Global and detailed routing with antenna repair, on eight threads
# The routing stage writes its record to runs/dst_engine and fails on any
# violation that the router leaves.
# Clock pins buffered on global-route wire lengths
$(ENGINE_BUILD)/stamps/clock_slew: $(ENGINE_BUILD)/4_cts.odb FORCE
	@$(STAMP) $@ --config $(ENGINE_CONFIG) macros sdc_func route_adjustments route_critical_nets route_threads \
		clock_slew_limit clock_slew_buffer \
		-- $(ENGINE_BUILD)/4_cts.odb flow/dst_engine/clock_slew.tcl \
		flow/common/platform.tcl flow/common/corners.tcl $(ENGINE_SDC)

$(ENGINE_BUILD)/4_clock_slew.odb: $(ENGINE_BUILD)/stamps/clock_slew
	$(call run_logged,$(ENGINE_ENV) $(OPENROAD_RUN) flow/dst_engine/clock_slew.tcl,$(ENGINE_BUILD)/logs/4_clock_slew.log,engine clock pin buffering)

$(ENGINE_BUILD)/stamps/route: $(ENGINE_BUILD)/4_clock_slew.odb FORCE
	@$(STAMP) $@ --config $(ENGINE_CONFIG) macros sdc_func route_adjustments route_critical_nets antenna_diode \
		antenna_route_rounds route_threads route_iterations route_slack_limit setup_margin hold_margin route_hold_margin \
		clock_slew_limit hold_delay_cells \
		-- $(ENGINE_BUILD)/4_clock_slew.odb flow/dst_engine/route.tcl flow/dst_engine/edge_diodes.tcl flow/dst_engine/summary.tcl flow/common/routed.tcl \
		flow/common/platform.tcl flow/common/corners.tcl flow/common/reports.tcl flow/common/checks.tcl $(ENGINE_SDC)

$(ENGINE_BUILD)/5_route.odb: $(ENGINE_BUILD)/stamps/route
	$(call run_logged,$(ENGINE_ENV) $(OPENROAD_RUN) flow/dst_engine/route.tcl,$(ENGINE_BUILD)/logs/5_route.log,engine routing)

# Fill, final database, DEF and netlist
$(ENGINE_BUILD)/stamps/finish: $(ENGINE_BUILD)/5_route.odb FORCE
	@$(STAMP) $@ --config $(ENGINE_CONFIG) macros sdc_func fill_cells \
		-- $(ENGINE_BUILD)/5_route.odb flow/dst_engine/finish.tcl flow/dst_engine/summary.tcl \
		flow/common/platform.tcl flow/common/corners.tcl flow/common/checks.tcl $(ENGINE_SDC)

$(ENGINE_BUILD)/6_final.odb: $(ENGINE_BUILD)/stamps/finish
	$(call run_logged,$(ENGINE_ENV) $(OPENROAD_RUN) flow/dst_engine/finish.tcl,$(ENGINE_BUILD)/logs/6_final.log,engine finish)

$(ENGINE_BUILD)/6_final.def $(ENGINE_BUILD)/6_final.v: $(ENGINE_BUILD)/6_final.odb
	@test -f $@

# Slew and hold repair on the routed layout, and its own routing
$(ENGINE_BUILD)/stamps/eco: $(ENGINE_BUILD)/6_final.odb FORCE
	@$(STAMP) $@ --config $(ENGINE_CONFIG) macros sdc_func eco_hold_margin eco_slew_margin eco_cap_margin eco_new_buffer_dont_use \
		eco_path_slew hold_delay_cells antenna_diode antenna_route_rounds \
		fill_cells route_threads route_iterations \
		-- $(ENGINE_BUILD)/6_final.odb $(ENGINE_BUILD)/5_route_slow.spef $(ENGINE_BUILD)/5_route_fast.spef \
		flow/dst_engine/eco.tcl flow/dst_engine/edge_diodes.tcl flow/dst_engine/summary.tcl flow/common/routed.tcl flow/common/sizing.tcl \
		flow/common/platform.tcl flow/common/corners.tcl flow/common/checks.tcl $(ENGINE_SDC)

# The second pass sizes up the drivers that the first one's new wires put
# over a limit.
$(ENGINE_BUILD)/6_eco.odb: $(ENGINE_BUILD)/stamps/eco
	$(call run_logged,$(ENGINE_ENV) ECO_REPAIR=full ECO_INPUT=6_final ECO_WIRES=5_route ECO_OUTPUT=6_eco_1 \
		$(OPENROAD_RUN) flow/dst_engine/eco.tcl,$(ENGINE_BUILD)/logs/6_eco_1.log,engine ECO pass 1)
	$(call run_logged,$(ENGINE_ENV) ECO_REPAIR=sizing ECO_INPUT=6_eco_1 ECO_WIRES=6_eco_1 ECO_OUTPUT=6_eco \
		$(OPENROAD_RUN) flow/dst_engine/eco.tcl,$(ENGINE_BUILD)/logs/6_eco.log,engine ECO pass 2)

$(ENGINE_BUILD)/6_eco.def $(ENGINE_BUILD)/6_eco.v: $(ENGINE_BUILD)/6_eco.odb
	@test -f $@

# The partition's abstract and timing views for the chip, one corner a session
$(ENGINE_BUILD)/stamps/views: $(ENGINE_BUILD)/6_eco.odb FORCE
	@$(STAMP) $@ --config $(ENGINE_CONFIG) macros sdc_func \
		-- $(ENGINE_BUILD)/6_eco.odb flow/dst_engine/views.tcl flow/common/platform.tcl \
		flow/common/corners.tcl $(ENGINE_SDC)

ENGINE_VIEW_RUN = $(ENGINE_ENV) $(OPENROAD_RUN) flow/dst_engine/views.tcl

$(ENGINE_BUILD)/dst_engine.lef: $(ENGINE_BUILD)/stamps/views
	$(call run_logged,CORNER=fast $(ENGINE_VIEW_RUN),$(ENGINE_BUILD)/logs/views_fast.log,engine view fast)
	$(call run_logged,CORNER=typ $(ENGINE_VIEW_RUN),$(ENGINE_BUILD)/logs/views_typ.log,engine view typ)
	$(call run_logged,CORNER=slow $(ENGINE_VIEW_RUN),$(ENGINE_BUILD)/logs/views_slow.log,engine view slow)

$(ENGINE_BUILD)/dst_engine_%.lib: $(ENGINE_BUILD)/dst_engine.lef
	@test -f $@

# Layout stream from the final DEF, the kit's cell GDS and the SRAMs' GDS
STREAM_PYTHON ?= $(or $(PYTHON_EXE),python3)
ENGINE_TOP := $(call config_value,$(ENGINE_CONFIG),top)
ENGINE_MACROS := $(call config_value,$(ENGINE_CONFIG),macros)
IHP_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
IHP_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
ENGINE_STREAM_ARGS := --top $(ENGINE_TOP) --map $(IHP_PLATFORM)/sg13g2.map \
	--lef $(IHP_PLATFORM)/lef/sg13g2_tech.lef --lef $(IHP_PLATFORM)/lef/sg13g2_stdcell.lef \
	$(foreach macro,$(ENGINE_MACROS),--lef $(IHP_SRAM)/lef/$(macro).lef) \
	--gds $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	$(foreach macro,$(ENGINE_MACROS),--gds $(IHP_SRAM)/gds/$(macro).gds)

$(ENGINE_BUILD)/stamps/gds: $(ENGINE_BUILD)/6_eco.def FORCE
	@$(STAMP) $@ --value "$(ENGINE_STREAM_ARGS)" \
		-- $(ENGINE_BUILD)/6_eco.def flow/dst_engine/stream.py

$(ENGINE_BUILD)/6_eco.gds: $(ENGINE_BUILD)/stamps/gds
	$(call run_logged,$(STREAM_PYTHON) flow/dst_engine/stream.py $(ENGINE_STREAM_ARGS) $(ENGINE_BUILD)/6_eco.def $@,$(ENGINE_BUILD)/logs/6_gds.log,engine layout stream)

# Picture of the routed partition for the run records
.PHONY: engine-pictures
engine-pictures: $(ENGINE_BUILD)/6_eco.gds
	$(call run_logged,klayout -zz -r flow/dst_engine/route_picture.py -rd gds=$< -rd out=runs/dst_engine/route.png,$(ENGINE_BUILD)/logs/route_picture.log,engine routed picture)

# Synthesis at another tap count, in a folder of its own: engine-synth-taps35
ENGINE_VARIANT := $(ENGINE_BUILD)_taps
.PRECIOUS: $(ENGINE_VARIANT)%/stamps/synth $(ENGINE_VARIANT)%/synth.v

engine-synth-taps%: $(ENGINE_VARIANT)%/synth.v
	@cat $(dir $<)synth_cells.txt

$(ENGINE_VARIANT)%/stamps/synth: FORCE
	@$(STAMP) $@ --config $(ENGINE_CONFIG) top rtl_files macros period_ns --value "parameters=TAPS=$*" \
		-- flow/synth.tcl flow/common/platform.tcl $(ENGINE_RTL)

$(ENGINE_VARIANT)%/synth.v: $(ENGINE_VARIANT)%/stamps/synth
	$(call run_logged,$(ENGINE_ENV) BUILD_DIR=$(ENGINE_VARIANT)$* SYNTH_PARAMETERS=TAPS=$* $(YOSYS) -c flow/synth.tcl,$(ENGINE_VARIANT)$*/logs/1_synth.log,engine synthesis at TAPS $*)

# Checks for continuous integration, from synthesis through placement
# The grid and the macros are checked on the power grid's checkpoint, before
# any cell is placed, and everything again on the placed checkpoint in both
# modes. The placement stage itself stops on check_placement.
CHECK := $(ENGINE_ENV) $(OPENROAD_RUN) flow/dst_engine/checks.tcl

.PHONY: ci-engine
ci-engine: $(ENGINE_BUILD)/3_place.odb
	$(call run_logged,CHECK_DB=$(ENGINE_BUILD)/2_2_pdn.odb CHECK_SDC=constraints/dst_engine_func.sdc CHECK_GRID=1 $(CHECK),$(ENGINE_BUILD)/logs/check_pdn.log,engine checks on the power grid)
	$(call run_logged,CHECK_DB=$(ENGINE_BUILD)/3_place.odb CHECK_SDC=constraints/dst_engine_func.sdc CHECK_GRID=1 $(CHECK),$(ENGINE_BUILD)/logs/check_func.log,engine checks in func mode)
	$(call run_logged,CHECK_DB=$(ENGINE_BUILD)/3_place.odb CHECK_SDC=constraints/dst_engine_shift.sdc $(CHECK),$(ENGINE_BUILD)/logs/check_shift.log,engine checks in shift mode)
	@echo "ci-engine: PASS"

# Every level's continuous integration hangs off this target
.PHONY: ci
ci: ci-engine

# ---------------------------------------------------------------------------
# Chip

-include flow/ludlow/ludlow.mk
-include flow/handoff.mk

# ---------------------------------------------------------------------------
# Sign-off

# Both levels from whatever make must rebuild, the sign-off command on the
# partition and then on the chip, and the project's own checks. It takes
# hours and runs outside CI. Use make -k to go on past a failing step.
SIGNOFF_RUN = signoff run signoff/$(1).toml --record | tee build/signoff_$(1).log; \
	tail -n 1 build/signoff_$(1).log | grep -Eq "^SIGNOFF (PASS|OPEN)"

.PHONY: signoff signoff-engine signoff-chip own-checks ir-drop ir-drop-after-signoff
signoff: signoff-engine signoff-chip own-checks ir-drop-after-signoff

signoff-engine: $(ENGINE_BUILD)/6_eco.gds $(ENGINE_BUILD)/dst_engine.lef
	$(call SIGNOFF_RUN,dst_engine)

signoff-chip: signoff-engine $(CHIP_BUILD)/6_eco.gds
	$(call SIGNOFF_RUN,ludlow)

own-checks: $(ENGINE_BUILD)/6_eco.odb $(CHIP_BUILD)/6_eco.odb $(CHIP_BUILD)/3_place.odb
	tests/fourstate/run.sh
	tests/scan/run.sh partition
	tests/scan/run.sh chip
	tests/flat/run.sh
	tests/power/gatesim.sh
	tests/power/power.sh
	$(OPENROAD_RUN) -python flow/check/utilization.py --chip $(CHIP_BUILD)/6_eco.odb \
		--partition $(ENGINE_BUILD)/6_eco.odb --fill "$(call config_value,$(CHIP_CONFIG),fill_cells)"
	$(FLOORPLAN_CHECK) --chip-config $(CHIP_CONFIG)
	$(MAKE) --no-print-directory routed-layers routed-layers-fault pad-list-check

# The drop estimate adds the partition's own drop from its sign-off report,
# so in a full sign-off it waits for that run and for the power estimate
ir-drop-after-signoff: signoff-engine own-checks
	tests/power/ir_drop.sh

ir-drop:
	tests/power/ir_drop.sh

# ---------------------------------------------------------------------------

# Each level adds its own recipe
.PHONY: clean
clean::
	rm -rf $(ENGINE_BUILD) $(ENGINE_VARIANT)*
