# Ludlow chip stages, included by the top Makefile

CHIP_CONFIG ?= flow/ludlow/config.tcl
CHIP_BUILD := $(call config_value,$(CHIP_CONFIG),build_dir)
CHIP_RTL := $(filter %.sv %.v,$(call config_value,$(CHIP_CONFIG),rtl_files))
CHIP_SDC := constraints/ludlow_func.sdc constraints/ludlow_shift.sdc /opt/signoff/sdc.tcl
CHIP_PLL := views/pll/pll.lef $(wildcard views/pll/pll_*.lib)
CHIP_COMMON := flow/common/platform.tcl flow/common/corners.tcl flow/common/tracks.tcl flow/common/reports.tcl

# The partition's own views, which its flow writes from its routed layout
# A run ahead of the partition's routing, such as CI's, sets
# PARTITION_VIEWS_FROM=placement and takes views that this flow derives from
# the partition's placed database. Chosen by whether the views existed, a
# clean build had routed the chip on the placed views.
ifeq ($(PARTITION_VIEWS_FROM),placement)
PARTITION_LEF := $(CHIP_BUILD)/dst_engine.lef
PARTITION_LIB_STEM := $(CHIP_BUILD)/dst_engine_
else
PARTITION_LEF := $(ENGINE_BUILD)/dst_engine.lef
PARTITION_LIB_STEM := $(ENGINE_BUILD)/dst_engine_
endif
PARTITION_VIEWS := $(PARTITION_LEF) $(foreach corner,slow typ fast,$(PARTITION_LIB_STEM)$(corner).lib)
CHIP_ENV := LEVEL_CONFIG=$(CHIP_CONFIG) PARTITION_LEF=$(PARTITION_LEF) PARTITION_LIB_STEM=$(PARTITION_LIB_STEM)

chip-scan: $(CHIP_BUILD)/3_scan.odb
chip-cts: $(CHIP_BUILD)/4_cts.odb
chip-route: $(CHIP_BUILD)/5_route.odb
chip-finish: $(CHIP_BUILD)/6_final.odb
chip-eco: $(CHIP_BUILD)/6_eco.odb
chip-gds: $(CHIP_BUILD)/6_eco.gds

.PHONY: chip-route-pictures chip-synth chip-views chip-floorplan chip-pdn chip-place chip-scan chip-cts chip-route chip-finish chip-eco chip-gds chip-pictures chip-check chip-check-fault chip-check-utilization-fault chip-early ci-chip
chip-synth: $(CHIP_BUILD)/synth.v
chip-views: $(PARTITION_VIEWS)
chip-floorplan: $(CHIP_BUILD)/2_1_floorplan.odb
chip-pdn: $(CHIP_BUILD)/2_2_pdn.odb
chip-place: $(CHIP_BUILD)/3_place.odb

# Synthesis, with the partition, the PLL and the pads as black boxes
$(CHIP_BUILD)/stamps/synth: FORCE
	@$(STAMP) $@ --config $(CHIP_CONFIG) top rtl_files macros period_ns \
		-- flow/synth.tcl flow/common/platform.tcl $(CHIP_RTL)

$(CHIP_BUILD)/synth.v: $(CHIP_BUILD)/stamps/synth
	$(call run_logged,$(CHIP_ENV) $(YOSYS) -c flow/synth.tcl,$(CHIP_BUILD)/logs/1_synth.log,chip synthesis)

# Partition views from its placed database, one corner a session
$(CHIP_BUILD)/stamps/partition_views: $(ENGINE_BUILD)/3_place.odb FORCE
	@$(STAMP) $@ -- $(ENGINE_BUILD)/3_place.odb constraints/dst_engine_func.sdc \
		flow/ludlow/partition_views.tcl flow/common/platform.tcl flow/common/corners.tcl

PARTITION_VIEW_RUN = $(CHIP_ENV) OUT_DIR=$(CHIP_BUILD) PARTITION_ODB=$(ENGINE_BUILD)/3_place.odb \
	PARTITION_SDC=constraints/dst_engine_func.sdc $(OPENROAD_RUN) flow/ludlow/partition_views.tcl

$(CHIP_BUILD)/dst_engine.lef: $(CHIP_BUILD)/stamps/partition_views
	$(call run_logged,CORNER=fast $(PARTITION_VIEW_RUN),$(CHIP_BUILD)/logs/partition_views_fast.log,partition view fast)
	$(call run_logged,CORNER=typ $(PARTITION_VIEW_RUN),$(CHIP_BUILD)/logs/partition_views_typ.log,partition view typ)
	$(call run_logged,CORNER=slow $(PARTITION_VIEW_RUN),$(CHIP_BUILD)/logs/partition_views_slow.log,partition view slow)

$(CHIP_BUILD)/dst_engine_%.lib: $(CHIP_BUILD)/dst_engine.lef
	@test -f $@

# Floorplan and pad ring
$(CHIP_BUILD)/stamps/floorplan: $(CHIP_BUILD)/synth.v $(PARTITION_VIEWS) FORCE
	@$(STAMP) $@ --config $(CHIP_CONFIG) core_size pads analog_pads io_to_core refclk_gap \
		pll_keepout ring_x ring_y ring_channel ring_pair_gap bitbuf_origin partition_origin corridor \
		macro_halo scan_chains \
		-- $(CHIP_BUILD)/synth.v flow/ludlow/floorplan.tcl $(CHIP_CONFIG) $(CHIP_COMMON) \
		$(CHIP_PLL) $(PARTITION_VIEWS) $(CHIP_SDC)

$(CHIP_BUILD)/2_1_floorplan.odb: $(CHIP_BUILD)/stamps/floorplan
	$(call run_logged,$(CHIP_ENV) $(OPENROAD_RUN) flow/ludlow/floorplan.tcl,$(CHIP_BUILD)/logs/2_1_floorplan.log,chip floorplan)

# Power grid and the analog supply
$(CHIP_BUILD)/stamps/pdn: $(CHIP_BUILD)/2_1_floorplan.odb FORCE
	@$(STAMP) $@ --config $(CHIP_CONFIG) ring_width ring_spacing ring_offset strap_width strap_pitch \
		strap_offset sram_strap_width sram_strap_pitch sram_strap_offset analog_stack_height \
		-- $(CHIP_BUILD)/2_1_floorplan.odb flow/ludlow/pdn.tcl $(CHIP_CONFIG) $(CHIP_COMMON) $(CHIP_PLL)

$(CHIP_BUILD)/2_2_pdn.odb: $(CHIP_BUILD)/stamps/pdn
	$(call run_logged,$(CHIP_ENV) $(OPENROAD_RUN) flow/ludlow/pdn.tcl,$(CHIP_BUILD)/logs/2_2_pdn.log,chip power grid)

# Placement, repair and placed timing
$(CHIP_BUILD)/stamps/place: $(CHIP_BUILD)/2_2_pdn.odb FORCE
	@$(STAMP) $@ --config $(CHIP_CONFIG) place_density global_place_args repair_passes sdc_func \
		-- $(CHIP_BUILD)/2_2_pdn.odb flow/ludlow/place.tcl $(CHIP_CONFIG) $(CHIP_COMMON) \
		$(CHIP_PLL) $(PARTITION_VIEWS) $(CHIP_SDC)

$(CHIP_BUILD)/3_place.odb: $(CHIP_BUILD)/stamps/place
	$(call run_logged,$(CHIP_ENV) $(OPENROAD_RUN) flow/ludlow/place.tcl,$(CHIP_BUILD)/logs/3_place.log,chip placement)

# Scan chains stitched by placement, with the chain list for the shift bench
$(CHIP_BUILD)/stamps/scan: $(CHIP_BUILD)/3_place.odb FORCE
	@$(STAMP) $@ --config $(CHIP_CONFIG) sdc_func scan_chains scan_strip_rows scan_domain_order scan_domain_heads scan_chain_heads partition_instance \
		-- $(CHIP_BUILD)/3_place.odb flow/ludlow/scan.tcl $(CHIP_CONFIG) $(CHIP_COMMON) flow/common/checks.tcl \
		$(CHIP_PLL) $(PARTITION_VIEWS) $(CHIP_SDC)

$(CHIP_BUILD)/3_scan.odb: $(CHIP_BUILD)/stamps/scan
	$(call run_logged,$(CHIP_ENV) $(OPENROAD_RUN) flow/ludlow/scan.tcl,$(CHIP_BUILD)/logs/3_scan.log,chip scan stitching)

# Clock trees with functional repair at both corners, then shift-mode hold repair
$(CHIP_BUILD)/stamps/cts: $(CHIP_BUILD)/3_scan.odb FORCE
	@$(STAMP) $@ --config $(CHIP_CONFIG) sdc_func sdc_shift cts_root_buffer cts_buffers cts_cluster_size \
		cts_cluster_diameter cts_buffer_distance setup_margin hold_margin hold_delay_cells partition_instance \
		refclk_pad shift_balance_heads shift_balance_cells shift_balance_tolerance shift_balance_steps shift_balance_resets \
		port_clock_gates port_clock_registers port_clock_tolerance shift_early_registers shift_early_limit shift_early_buffer \
		-- $(CHIP_BUILD)/3_scan.odb flow/ludlow/cts.tcl flow/ludlow/shift_hold.tcl flow/ludlow/flow_sdc.tcl flow/dst_engine/summary.tcl \
		$(CHIP_CONFIG) $(CHIP_COMMON) flow/common/checks.tcl $(CHIP_PLL) $(PARTITION_VIEWS) $(CHIP_SDC)

$(CHIP_BUILD)/4_cts.odb: $(CHIP_BUILD)/stamps/cts
	$(call run_logged,$(CHIP_ENV) $(OPENROAD_RUN) flow/ludlow/cts.tcl,$(CHIP_BUILD)/logs/4_1_cts.log,chip clock trees)
	$(call run_logged,$(CHIP_ENV) $(OPENROAD_RUN) flow/ludlow/shift_hold.tcl,$(CHIP_BUILD)/logs/4_2_shift_hold.log,chip shift hold repair)

# Global and detailed routing with antenna repair, on eight threads
# The routing stage writes its record to runs/ludlow and fails on any
# violation that the router leaves.
$(CHIP_BUILD)/stamps/route: $(CHIP_BUILD)/4_cts.odb FORCE
	@$(STAMP) $@ --config $(CHIP_CONFIG) sdc_func route_adjustments antenna_diode antenna_route_rounds \
		route_threads route_iterations route_slack_limit setup_margin route_hold_margin hold_delay_cells \
		partition_instance \
		-- $(CHIP_BUILD)/4_cts.odb flow/ludlow/route.tcl flow/ludlow/flow_sdc.tcl flow/common/routed.tcl flow/dst_engine/summary.tcl \
		$(CHIP_CONFIG) $(CHIP_COMMON) flow/common/checks.tcl $(CHIP_PLL) $(PARTITION_VIEWS) $(CHIP_SDC)

$(CHIP_BUILD)/5_route.odb: $(CHIP_BUILD)/stamps/route
	$(call run_logged,$(CHIP_ENV) $(OPENROAD_RUN) flow/ludlow/route.tcl,$(CHIP_BUILD)/logs/5_route.log,chip routing)

# Fill, final database, DEF and netlist
$(CHIP_BUILD)/stamps/finish: $(CHIP_BUILD)/5_route.odb FORCE
	@$(STAMP) $@ --config $(CHIP_CONFIG) sdc_func fill_cells \
		-- $(CHIP_BUILD)/5_route.odb flow/ludlow/finish.tcl $(CHIP_CONFIG) $(CHIP_COMMON) \
		flow/common/checks.tcl $(CHIP_PLL) $(PARTITION_VIEWS) $(CHIP_SDC)

$(CHIP_BUILD)/6_final.odb: $(CHIP_BUILD)/stamps/finish
	$(call run_logged,$(CHIP_ENV) $(OPENROAD_RUN) flow/ludlow/finish.tcl,$(CHIP_BUILD)/logs/6_final.log,chip finish)

$(CHIP_BUILD)/6_final.def $(CHIP_BUILD)/6_final.v: $(CHIP_BUILD)/6_final.odb
	@test -f $@

# Timing repair on the routed layout, functional passes and then a shift pass,
# each routing its own changes
$(CHIP_BUILD)/stamps/eco: $(CHIP_BUILD)/6_final.odb FORCE
	@$(STAMP) $@ --config $(CHIP_CONFIG) sdc_func sdc_shift eco_hold_margin eco_port_hold_cell eco_port_setup_room eco_slew_margin eco_cap_margin \
		eco_path_slew eco_path_slack board_pad_pins setup_margin hold_delay_cells antenna_diode antenna_route_rounds fill_cells route_threads route_iterations \
		-- $(CHIP_BUILD)/6_final.odb $(CHIP_BUILD)/5_route_slow.spef $(CHIP_BUILD)/5_route_fast.spef \
		flow/ludlow/eco.tcl flow/ludlow/flow_sdc.tcl flow/dst_engine/summary.tcl flow/common/routed.tcl flow/common/sizing.tcl \
		$(CHIP_CONFIG) $(CHIP_COMMON) \
		flow/common/checks.tcl $(CHIP_PLL) $(PARTITION_VIEWS) $(CHIP_SDC)

# The second functional pass takes what the first one's new wires cost, and
# the third sizes up the drivers that the second one's wires put over a
# limit.
$(CHIP_BUILD)/6_eco.odb: $(CHIP_BUILD)/stamps/eco
	$(call run_logged,$(CHIP_ENV) ECO_MODE=func ECO_REPAIR=full ECO_INPUT=6_final ECO_WIRES=5_route ECO_OUTPUT=6_eco_func1 \
		$(OPENROAD_RUN) flow/ludlow/eco.tcl,$(CHIP_BUILD)/logs/6_eco_func1.log,chip ECO functional pass 1)
	$(call run_logged,$(CHIP_ENV) ECO_MODE=func ECO_REPAIR=full ECO_INPUT=6_eco_func1 ECO_WIRES=6_eco_func1 ECO_OUTPUT=6_eco_func2 \
		$(OPENROAD_RUN) flow/ludlow/eco.tcl,$(CHIP_BUILD)/logs/6_eco_func2.log,chip ECO functional pass 2)
	$(call run_logged,$(CHIP_ENV) ECO_MODE=func ECO_REPAIR=sizing ECO_INPUT=6_eco_func2 ECO_WIRES=6_eco_func2 ECO_OUTPUT=6_eco_func3 \
		$(OPENROAD_RUN) flow/ludlow/eco.tcl,$(CHIP_BUILD)/logs/6_eco_func3.log,chip ECO functional pass 3)
	$(call run_logged,$(CHIP_ENV) ECO_MODE=shift ECO_REPAIR=hold ECO_INPUT=6_eco_func3 ECO_WIRES=6_eco_func3 ECO_OUTPUT=6_eco \
		$(OPENROAD_RUN) flow/ludlow/eco.tcl,$(CHIP_BUILD)/logs/6_eco_shift.log,chip ECO shift pass)

$(CHIP_BUILD)/6_eco.def $(CHIP_BUILD)/6_eco.v: $(CHIP_BUILD)/6_eco.odb
	@test -f $@

# Layout: the chip's stream with every cell's, macro's and the partition's
# layout, the PLL black box's pins, the seal ring and fill
CHIP_SRAM := RM_IHPSG13_1P_1024x64_c2_bm_bist
CHIP_STREAM_ARGS := --top ludlow --map $(IHP_PLATFORM)/sg13g2.map \
	--lef $(IHP_PLATFORM)/lef/sg13g2_tech.lef --lef $(IHP_PLATFORM)/lef/sg13g2_stdcell.lef \
	--lef $(IHP_SRAM)/lef/$(CHIP_SRAM).lef --lef $(IHP_PLATFORM)/lef/sg13g2_io.lef \
	--lef $(IHP_PLATFORM)/lef/bondpad_70x70.lef --lef views/pll/pll.lef --lef $(PARTITION_LEF) \
	--gds $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	--gds $(IHP_SRAM)/gds/$(CHIP_SRAM).gds --gds $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds \
	--gds $(IHP_PLATFORM)/gds/bondpad_70x70.gds --gds $(CHIP_BUILD)/pll.gds --gds $(ENGINE_BUILD)/6_eco.gds

$(CHIP_BUILD)/stamps/pll_gds: FORCE
	@$(STAMP) $@ -- views/pll/pll.lef flow/ludlow/pll_layout.py

$(CHIP_BUILD)/pll.gds: $(CHIP_BUILD)/stamps/pll_gds
	$(call run_logged,$(STREAM_PYTHON) flow/ludlow/pll_layout.py $@ --lef views/pll/pll.lef,$(CHIP_BUILD)/logs/pll_gds.log,PLL black-box layout)

$(CHIP_BUILD)/stamps/gds: $(CHIP_BUILD)/6_eco.def $(CHIP_BUILD)/pll.gds $(ENGINE_BUILD)/6_eco.gds FORCE
	@$(STAMP) $@ --value "$(CHIP_STREAM_ARGS)" \
		-- $(CHIP_BUILD)/6_eco.def $(CHIP_BUILD)/pll.gds $(ENGINE_BUILD)/6_eco.gds flow/ludlow/gds.py \
		flow/dst_engine/stream.py $(PARTITION_LEF)

$(CHIP_BUILD)/6_eco.gds: $(CHIP_BUILD)/stamps/gds
	$(call run_logged,$(STREAM_PYTHON) flow/ludlow/gds.py $(CHIP_STREAM_ARGS) --threads 4 $(CHIP_BUILD)/6_eco.def $@,$(CHIP_BUILD)/logs/6_gds.log,chip layout stream)

# Pictures of the placed chip for the run records
chip-pictures: $(CHIP_BUILD)/3_place.odb
	$(call run_logged,$(CHIP_ENV) klayout -zz -r flow/ludlow/pictures.py -rd def_file=$(CHIP_BUILD)/3_place.def \
		-rd out=runs/ludlow -rd lefs="$(PARTITION_LEF)",$(CHIP_BUILD)/logs/pictures.log,chip pictures)

# Pictures of the finished chip
chip-route-pictures: $(CHIP_BUILD)/6_eco.odb
	$(call run_logged,$(CHIP_ENV) klayout -zz -r flow/ludlow/pictures.py -rd def_file=$(CHIP_BUILD)/6_eco.def \
		-rd out=runs/ludlow -rd name=route -rd lefs="$(PARTITION_LEF)",$(CHIP_BUILD)/logs/route_pictures.log,chip routed pictures)

# Floorplan and scan check of both levels' placed databases and settings
FLOORPLAN_CHECK = $(OPENROAD_RUN) -python flow/check/floorplan_check.py \
	--chip $(CHIP_BUILD)/3_place.odb --partition $(ENGINE_BUILD)/3_place.odb --partition-config $(ENGINE_CONFIG)

chip-check: $(CHIP_BUILD)/3_place.odb $(ENGINE_BUILD)/3_place.odb
	$(call run_logged,$(FLOORPLAN_CHECK) --chip-config $(CHIP_CONFIG),$(CHIP_BUILD)/logs/floorplan_check.log,chip floorplan check)
	@tail -n 1 $(CHIP_BUILD)/logs/floorplan_check.log

# The check must fail on settings that move the bit buffer into the keep-out
chip-check-fault: $(CHIP_BUILD)/3_place.odb $(ENGINE_BUILD)/3_place.odb
	@mkdir -p $(CHIP_BUILD)/faults
	@patch -s -o - $(CHIP_CONFIG) tests/faults/bitbuf_keepout.patch > $(CHIP_BUILD)/faults/config.tcl
	@if $(FLOORPLAN_CHECK) --chip-config $(CHIP_BUILD)/faults/config.tcl > $(CHIP_BUILD)/logs/floorplan_check_fault.log 2>&1; then \
		echo "chip-check-fault: FAIL, the check passed on tests/faults/bitbuf_keepout.patch"; exit 1; \
	elif grep -q "enters the PLL keep-out" $(CHIP_BUILD)/logs/floorplan_check_fault.log; then \
		grep "FAIL" $(CHIP_BUILD)/logs/floorplan_check_fault.log | head -n 4; \
		echo "chip-check-fault: PASS, the check caught the bit buffer in the keep-out"; \
	else \
		tail -n 20 $(CHIP_BUILD)/logs/floorplan_check_fault.log; \
		echo "chip-check-fault: FAIL, the check failed for another reason"; exit 1; \
	fi

# The check must fail on a placed chip that has lost half its standard cells
chip-check-utilization-fault: $(CHIP_BUILD)/3_place.odb $(ENGINE_BUILD)/3_place.odb
	@mkdir -p $(CHIP_BUILD)/faults
	@$(OPENROAD_RUN) -python tests/faults/drop_cells.py $(CHIP_BUILD)/3_place.odb $(CHIP_BUILD)/faults/3_place_sparse.odb \
		> $(CHIP_BUILD)/logs/floorplan_check_utilization_fault.log 2>&1 || { tail -n 20 $(CHIP_BUILD)/logs/floorplan_check_utilization_fault.log; exit 1; }
	@if $(FLOORPLAN_CHECK) --chip-config $(CHIP_CONFIG) --chip $(CHIP_BUILD)/faults/3_place_sparse.odb \
		>> $(CHIP_BUILD)/logs/floorplan_check_utilization_fault.log 2>&1; then \
		echo "chip-check-utilization-fault: FAIL, the check passed with half the standard cells gone"; exit 1; \
	elif grep -q "utilization over the L: FAIL" $(CHIP_BUILD)/logs/floorplan_check_utilization_fault.log; then \
		grep -h "drop cells:\|utilization over the L" $(CHIP_BUILD)/logs/floorplan_check_utilization_fault.log; \
		echo "chip-check-utilization-fault: PASS, the check caught the placed design off its band"; \
	else \
		tail -n 20 $(CHIP_BUILD)/logs/floorplan_check_utilization_fault.log; \
		echo "chip-check-utilization-fault: FAIL, the check failed for another reason"; exit 1; \
	fi

# Constraints and taps of the placed chip, before routing
chip-early: $(CHIP_BUILD)/3_place.odb
	$(call run_logged,signoff run signoff/ludlow.toml --early $(CHIP_BUILD)/3_place.odb \
		-D partition=$(patsubst %/,%,$(dir $(PARTITION_LEF))),$(CHIP_BUILD)/logs/signoff_early.log,chip early sign-off)
	@tail -n 1 $(CHIP_BUILD)/logs/signoff_early.log

ci-chip: chip-check chip-check-fault chip-check-utilization-fault
	@echo "ci-chip: PASS"

ci: ci-chip

# Pad list, QFN bonding and routed layers
# These read the databases as they stand, so that a check never starts a flow
# stage. CHECK_DIR takes the fault runs' logs and scratch databases.
PAD_LIST := doc/pad_list.inc
CHECK_DIR ?= $(CHIP_BUILD)/checks
PAD_LIST_RUN = $(OPENROAD_RUN) -python flow/check/pad_list.py
ROUTED_LAYERS_RUN = $(OPENROAD_RUN) -python flow/check/routed_layers.py
OPENROAD_BANNER := grep -v -E "^(OpenROAD [0-9]|Features included|This program is licensed|Components of this program)"

.PHONY: pad-list pad-list-check pad-list-fault routed-layers routed-layers-fault

# Regenerate the pad list; BUILD_COMMIT names the commit that built the database
pad-list:
	@test -n "$(BUILD_COMMIT)" || { echo "pad-list: set BUILD_COMMIT to the commit that built $(CHIP_BUILD)"; exit 1; }
	@set -o pipefail; $(PAD_LIST_RUN) $(CHIP_BUILD)/6_eco.odb --commit $(BUILD_COMMIT) --out $(PAD_LIST) 2>&1 \
		| $(OPENROAD_BANNER)

# Compare the chip database with the pad list and the specification's Pads section
pad-list-check:
	@set -o pipefail; $(PAD_LIST_RUN) $(CHIP_BUILD)/6_eco.odb --check $(PAD_LIST) --spec doc/specification.rst 2>&1 \
		| $(OPENROAD_BANNER)

# The check must fail on a copy of the database with pad_SCLK 10 um east
pad-list-fault:
	@mkdir -p $(CHECK_DIR)
	@set -o pipefail; $(OPENROAD_RUN) -python tests/faults/move_pad.py $(CHIP_BUILD)/6_eco.odb \
		$(CHECK_DIR)/pad_moved.odb --pad pad_SCLK --dx 10 2>&1 | $(OPENROAD_BANNER)
	@if $(PAD_LIST_RUN) $(CHECK_DIR)/pad_moved.odb --check $(PAD_LIST) --spec doc/specification.rst \
			> $(CHECK_DIR)/pad_list_fault.log 2>&1; then \
		echo "pad-list-fault: FAIL, the check passed with pad_SCLK moved"; exit 1; \
	elif grep -q "pad pad_SCLK moved" $(CHECK_DIR)/pad_list_fault.log; then \
		grep "FAIL" $(CHECK_DIR)/pad_list_fault.log; \
		echo "pad-list-fault: PASS, the check caught the moved pad"; \
	else \
		tail -n 20 $(CHECK_DIR)/pad_list_fault.log; \
		echo "pad-list-fault: FAIL, the check failed for another reason"; exit 1; \
	fi

# Highest layer of the signal and clock wires in both levels' final databases
routed-layers:
	@set -o pipefail; $(ROUTED_LAYERS_RUN) --level ludlow $(CHIP_BUILD)/6_eco.odb \
		--level dst_engine $(ENGINE_BUILD)/6_eco.odb 2>&1 | $(OPENROAD_BANNER)

# The check must fail on a copy of the partition with a signal wire on TopMetal1
routed-layers-fault:
	@mkdir -p $(CHECK_DIR)
	@set -o pipefail; $(OPENROAD_RUN) -python tests/faults/topmetal_wire.py $(ENGINE_BUILD)/6_eco.odb \
		$(CHECK_DIR)/topmetal_wire.odb --net fault_topmetal_wire --layer TopMetal1 2>&1 | $(OPENROAD_BANNER)
	@if $(ROUTED_LAYERS_RUN) --level dst_engine $(CHECK_DIR)/topmetal_wire.odb \
			> $(CHECK_DIR)/routed_layers_fault.log 2>&1; then \
		echo "routed-layers-fault: FAIL, the check passed with a signal wire on TopMetal1"; exit 1; \
	elif grep -q "signal net fault_topmetal_wire reaches TopMetal1" $(CHECK_DIR)/routed_layers_fault.log; then \
		grep "FAIL" $(CHECK_DIR)/routed_layers_fault.log; \
		echo "routed-layers-fault: PASS, the check caught the wire on TopMetal1"; \
	else \
		tail -n 20 $(CHECK_DIR)/routed_layers_fault.log; \
		echo "routed-layers-fault: FAIL, the check failed for another reason"; exit 1; \
	fi

# PLL interface figures
# The report reads the final database as it stands and rebuilds nothing,
# since its figures name the commit that built it. BUILD_COMMIT gives that
# commit, and the figures go to the PLL note's included file.
PLL_REPORT_DIR ?= $(CHIP_BUILD)/pll_report

.PHONY: pll-report
pll-report:
	@test -n "$(BUILD_COMMIT)" || { echo "pll-report: set BUILD_COMMIT to the commit that built $(CHIP_BUILD)"; exit 1; }
	OPENROAD="$(OPENROAD)" PLL_REPORT_DIR=$(PLL_REPORT_DIR) tclsh flow/check/pll_report.tcl $(BUILD_COMMIT) $(CHIP_BUILD)/6_eco.odb

clean::
	rm -rf $(CHIP_BUILD)
