# ECO 1 on the release 1.1 chip, included by the top Makefile

ECO_CONFIG ?= flow/eco1/config.tcl
ECO_BUILD := $(call config_value,$(ECO_CONFIG),eco_build_dir)
ECO_SOURCE := $(ECO_BUILD)/src
ECO_PATCHES ?= eco/rtl.patch eco/tb.patch
ECO_ENV := LEVEL_CONFIG=$(ECO_CONFIG) PARTITION_LEF=$(PARTITION_LEF) PARTITION_LIB_STEM=$(PARTITION_LIB_STEM)

.PHONY: eco1-source eco1-synth eco1 eco1-gds
eco1-source: $(ECO_SOURCE)/patched
eco1-synth: $(ECO_BUILD)/synth.v

# Patch a copy of the RTL and testbench; rtl/ and tb/ stay as released
$(ECO_BUILD)/stamps/source: FORCE
	@$(STAMP) $@ -- $(ECO_PATCHES) $(wildcard rtl/*.sv) $(wildcard tb/*.sv)

$(ECO_SOURCE)/patched: $(ECO_BUILD)/stamps/source
	@rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE)
	@cp -r rtl tb $(ECO_SOURCE)/
	@for file in $(ECO_PATCHES); do \
		patch -s -p1 --no-backup-if-mismatch -d $(ECO_SOURCE) < $$file || exit 1; \
	done
	@echo "eco1: patched copy in $(ECO_SOURCE)"
	@touch $@

# Synthesis of the patched copy, which the ECO copies its new logic from
$(ECO_BUILD)/stamps/synth: $(ECO_SOURCE)/patched FORCE
	@$(STAMP) $@ --config $(ECO_CONFIG) top rtl_files macros period_ns \
		-- flow/synth.tcl flow/common/platform.tcl $(ECO_CONFIG) $(ECO_BUILD)/stamps/source

$(ECO_BUILD)/synth.v: $(ECO_BUILD)/stamps/synth
	$(call run_logged,$(ECO_ENV) $(YOSYS) -c flow/synth.tcl,$(ECO_BUILD)/logs/1_synth.log,eco1 synthesis)

clean::
	rm -rf $(ECO_BUILD)

# Plan the patch: the new logic's cells, their places, the start pins that
# move to new nets and the scan link that takes the new registers
ECO_TAPS := $(call config_value,$(ECO_CONFIG),eco1_taps)

$(ECO_BUILD)/stamps/plan: $(ECO_BUILD)/synth.v $(CHIP_BUILD)/6_eco.odb FORCE
	@$(STAMP) $@ --config $(ECO_CONFIG) eco1_taps \
		-- $(ECO_BUILD)/synth.v $(CHIP_BUILD)/6_eco.odb $(CHIP_BUILD)/scan_chains.txt flow/eco1/plan.py

$(ECO_BUILD)/patch.tcl: $(ECO_BUILD)/stamps/plan
	$(call run_logged,$(OPENROAD_RUN) -python flow/eco1/plan.py --start $(CHIP_BUILD)/6_eco.odb \
		--netlist $(ECO_BUILD)/synth.v --chains $(CHIP_BUILD)/scan_chains.txt \
		$(foreach tap,$(ECO_TAPS),--tap '$(tap)') --out $@ --chain-out $(ECO_BUILD)/scan_chains.txt \
		--report $(ECO_BUILD)/plan.txt --endpoints $(ECO_BUILD)/endpoints.txt,$(ECO_BUILD)/logs/plan.log,eco1 plan)

# Add the patch to the routed chip, then mend hold on its endpoints in each mode
ECO_STAGE = $(ECO_ENV) ECO1_OPENROAD="$(OPENROAD)" $(OPENROAD_RUN) flow/eco1/eco.tcl

$(ECO_BUILD)/stamps/eco: $(ECO_BUILD)/patch.tcl FORCE
	@$(STAMP) $@ --config $(ECO_CONFIG) sdc_func sdc_shift eco_hold_margin eco1_delay_cell eco1_delay_ns \
		antenna_diode antenna_route_rounds fill_cells route_threads route_iterations route_adjustments \
		eco1_held_iterations eco1_release_rounds \
		-- $(ECO_BUILD)/patch.tcl $(CHIP_BUILD)/6_eco.odb $(CHIP_BUILD)/6_eco_slow.spef $(CHIP_BUILD)/6_eco_fast.spef \
		flow/eco1/eco.tcl flow/eco1/held.tcl flow/eco1/route_held.tcl flow/ludlow/flow_sdc.tcl flow/dst_engine/summary.tcl flow/common/routed.tcl \
		$(ECO_CONFIG) $(CHIP_CONFIG) $(CHIP_COMMON) flow/common/checks.tcl $(CHIP_PLL) $(PARTITION_VIEWS) $(CHIP_SDC)

$(ECO_BUILD)/6_eco1_patch.odb: $(ECO_BUILD)/stamps/eco
	$(call run_logged,ECO1_STEP=patch ECO1_INPUT=$(CHIP_BUILD)/6_eco.odb ECO1_WIRES=$(CHIP_BUILD)/6_eco \
		ECO1_OUTPUT=6_eco1_patch $(ECO_STAGE),$(ECO_BUILD)/logs/6_eco1_patch.log,eco1 patch)

$(ECO_BUILD)/6_eco1_func.odb: $(ECO_BUILD)/6_eco1_patch.odb
	$(call run_logged,ECO1_STEP=func ECO1_INPUT=$(ECO_BUILD)/6_eco1_patch.odb ECO1_WIRES=$(ECO_BUILD)/6_eco1_patch \
		ECO1_OUTPUT=6_eco1_func $(ECO_STAGE),$(ECO_BUILD)/logs/6_eco1_func.log,eco1 functional hold)

$(ECO_BUILD)/6_eco.odb: $(ECO_BUILD)/6_eco1_func.odb
	$(call run_logged,ECO1_STEP=shift ECO1_INPUT=$(ECO_BUILD)/6_eco1_func.odb ECO1_WIRES=$(ECO_BUILD)/6_eco1_func \
		ECO1_OUTPUT=6_eco $(ECO_STAGE),$(ECO_BUILD)/logs/6_eco.log,eco1 shift hold)

$(ECO_BUILD)/6_eco.def $(ECO_BUILD)/6_eco.v: $(ECO_BUILD)/6_eco.odb
	@test -f $@

eco1: $(ECO_BUILD)/6_eco.odb

# Design description for sign-off: the release's, on the patched copy, with
# the ECO's bench runs
$(ECO_BUILD)/design.json: designs/ludlow.json eco/bench_runs.txt flow/eco1/design.py $(ECO_SOURCE)/patched
	@$(PYTHON) flow/eco1/design.py --release designs/ludlow.json --runs eco/bench_runs.txt \
		--source $(ECO_SOURCE) --config $(ECO_CONFIG) --out $@

eco1-design: $(ECO_BUILD)/design.json
.PHONY: eco1-design

# Layout: the release's stream, seal ring and fill on the ECO's DEF
$(ECO_BUILD)/stamps/gds: $(ECO_BUILD)/6_eco.def $(CHIP_BUILD)/pll.gds $(ENGINE_BUILD)/6_eco.gds FORCE
	@$(STAMP) $@ --value "$(CHIP_STREAM_ARGS)" \
		-- $(ECO_BUILD)/6_eco.def $(CHIP_BUILD)/pll.gds $(ENGINE_BUILD)/6_eco.gds flow/ludlow/gds.py \
		flow/dst_engine/stream.py $(PARTITION_LEF)

$(ECO_BUILD)/6_eco.gds: $(ECO_BUILD)/stamps/gds
	$(call run_logged,$(STREAM_PYTHON) flow/ludlow/gds.py $(CHIP_STREAM_ARGS) --threads 4 $(ECO_BUILD)/6_eco.def $@,$(ECO_BUILD)/logs/6_gds.log,eco1 layout stream)

eco1-gds: $(ECO_BUILD)/6_eco.gds

# Picture of the changed area for the run record
eco1-picture: $(ECO_BUILD)/6_eco.odb
	$(call run_logged,klayout -zz -r flow/eco1/picture.py -rd def_file=$(ECO_BUILD)/6_eco.def \
		-rd start_def=$(CHIP_BUILD)/6_eco.def -rd out=runs/ludlow/eco1.png -rd lefs="$(PARTITION_LEF)",$(ECO_BUILD)/logs/picture.log,eco1 picture)
.PHONY: eco1-picture

# DSD against DSDCLK at every corner, from both chip sign-off runs
eco1-dsd:
	$(PYTHON) flow/eco1/dsd_report.py --before build/signoff/ludlow --after build/signoff/ludlow_eco1 \
		--out runs/ludlow/eco1_dsd.txt
.PHONY: eco1-dsd
