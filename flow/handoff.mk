# Hand-off views of both levels

HANDOFF ?= build/handoff
SIGNOFF_OUT ?= build/signoff
SIGNOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
CHIP_TOP := $(call config_value,$(CHIP_CONFIG),top)
ENGINE_HANDOFF := $(HANDOFF)/$(ENGINE_TOP)
CHIP_HANDOFF := $(HANDOFF)/$(CHIP_TOP)

# Keep the stamps that pattern rules make, which make would otherwise delete
.PRECIOUS: $(HANDOFF)/stamps/engine_sdc_% $(HANDOFF)/stamps/chip_sdc_% $(HANDOFF)/stamps/chip_model_%

copy_to_handoff = @mkdir -p $(@D) && cp $< $@ && echo "handoff: $@ copied from $<"

# Stop on missing sign-off outputs
# Sign-off takes hours and runs outside make's stages, so these rules only
# name the target that makes them.
$(SIGNOFF_OUT)/%.spef:
	@echo "handoff: $@ is missing, run the level's sign-off (make signoff-engine or signoff-chip)"; exit 1

$(SIGNOFF_OUT)/%/report.json:
	@echo "handoff: $@ is missing, run the level's sign-off (make signoff-engine or signoff-chip)"; exit 1

# ---------------------------------------------------------------------------
# Partition

ENGINE_HANDOFF_LIBS := $(foreach corner,slow typ fast,$(ENGINE_HANDOFF)/$(ENGINE_TOP)_$(corner).lib)
ENGINE_HANDOFF_NETLISTS := $(ENGINE_HANDOFF)/$(ENGINE_TOP).v $(ENGINE_HANDOFF)/$(ENGINE_TOP)_pg.v
ENGINE_HANDOFF_SPEF := $(foreach corner,$(SIGNOFF_CORNERS),$(ENGINE_HANDOFF)/$(ENGINE_TOP)_$(corner).spef)
ENGINE_HANDOFF_SDC := $(foreach mode,func shift,$(ENGINE_HANDOFF)/$(ENGINE_TOP)_$(mode).sdc)
ENGINE_HANDOFF_ENV := $(ENGINE_ENV) HANDOFF_DIR=$(ENGINE_HANDOFF)

# Copy the layout and views that the partition's flow wrote
$(ENGINE_HANDOFF)/$(ENGINE_TOP).gds: $(ENGINE_BUILD)/6_eco.gds
	$(copy_to_handoff)

$(ENGINE_HANDOFF)/$(ENGINE_TOP).lef: $(ENGINE_BUILD)/dst_engine.lef
	$(copy_to_handoff)

$(ENGINE_HANDOFF)/$(ENGINE_TOP)_%.lib: $(ENGINE_BUILD)/dst_engine_%.lib
	$(copy_to_handoff)

# Write the netlists without and with supplies
$(HANDOFF)/stamps/engine_netlist: $(ENGINE_BUILD)/6_eco.odb FORCE
	@$(STAMP) $@ --config $(ENGINE_CONFIG) top fill_cells \
		-- $(ENGINE_BUILD)/6_eco.odb flow/handoff/netlist.tcl flow/common/platform.tcl

$(ENGINE_HANDOFF)/$(ENGINE_TOP).v: $(HANDOFF)/stamps/engine_netlist
	$(call run_logged,$(ENGINE_HANDOFF_ENV) $(OPENROAD_RUN) flow/handoff/netlist.tcl,$(HANDOFF)/logs/engine_netlist.log,handoff engine netlists)

$(ENGINE_HANDOFF)/$(ENGINE_TOP)_pg.v: $(ENGINE_HANDOFF)/$(ENGINE_TOP).v
	@test -f $@

# Copy each corner's parasitics from a sign-off run on this database
$(ENGINE_HANDOFF)/$(ENGINE_TOP)_%.spef: $(SIGNOFF_OUT)/$(ENGINE_TOP)/parasitics/%.spef \
		$(SIGNOFF_OUT)/$(ENGINE_TOP)/report.json $(ENGINE_BUILD)/6_eco.odb flow/handoff/parasitics.py
	$(PYTHON) flow/handoff/parasitics.py --report $(SIGNOFF_OUT)/$(ENGINE_TOP)/report.json \
		--database $(ENGINE_BUILD)/6_eco.odb --design $(ENGINE_TOP) $< $@

# Write each mode's constraints with every name resolved
$(HANDOFF)/stamps/engine_sdc_%: $(ENGINE_BUILD)/6_eco.odb $(ENGINE_HANDOFF_SPEF) FORCE
	@$(STAMP) $@ --config $(ENGINE_CONFIG) top macros \
		-- $(ENGINE_BUILD)/6_eco.odb constraints/$(ENGINE_TOP)_$*.sdc /opt/signoff/sdc.tcl $(ENGINE_HANDOFF_SPEF) \
		flow/handoff/sdc.tcl flow/handoff/views.tcl flow/common/platform.tcl

$(ENGINE_HANDOFF)/$(ENGINE_TOP)_%.sdc: $(HANDOFF)/stamps/engine_sdc_%
	$(call run_logged,$(ENGINE_HANDOFF_ENV) SDC_SOURCE=constraints/$(ENGINE_TOP)_$*.sdc SDC_OUT=$@ \
		$(OPENROAD_RUN) flow/handoff/sdc.tcl,$(HANDOFF)/logs/engine_sdc_$*.log,handoff engine $* constraints)

# ---------------------------------------------------------------------------
# Chip

HANDOFF_CHIP_BUILD ?= $(CHIP_BUILD)
HANDOFF_CHIP_CONFIG ?= $(CHIP_CONFIG)
HANDOFF_CHIP_SIGNOFF ?= ludlow
HANDOFF_CHIP_GDS_TARGET ?= chip-gds
HANDOFF_CHIP_SIGNOFF_TARGET ?= signoff-chip

CHIP_HANDOFF_LIBS := $(foreach corner,slow typ fast,$(CHIP_HANDOFF)/$(CHIP_TOP)_$(corner).lib)
CHIP_HANDOFF_NETLISTS := $(CHIP_HANDOFF)/$(CHIP_TOP).v $(CHIP_HANDOFF)/$(CHIP_TOP)_pg.v
CHIP_HANDOFF_SPEF := $(foreach corner,$(SIGNOFF_CORNERS),$(CHIP_HANDOFF)/$(CHIP_TOP)_$(corner).spef)
CHIP_HANDOFF_SDC := $(foreach mode,func shift,$(CHIP_HANDOFF)/$(CHIP_TOP)_$(mode).sdc)
CHIP_HANDOFF_ENV := $(CHIP_ENV) LEVEL_CONFIG=$(HANDOFF_CHIP_CONFIG) HANDOFF_DIR=$(CHIP_HANDOFF)

# Inputs of the sessions that time the chip
CHIP_HANDOFF_VIEWS := $(HANDOFF_CHIP_BUILD)/6_eco.odb $(CHIP_HANDOFF_SPEF) $(PARTITION_VIEWS) $(CHIP_PLL) \
	$(HANDOFF_CHIP_CONFIG) flow/handoff/views.tcl flow/common/platform.tcl /opt/signoff/sdc.tcl

# Copy the layout with the partition merged, seal ring and fill
$(CHIP_HANDOFF)/$(CHIP_TOP).gds: $(HANDOFF_CHIP_BUILD)/6_eco.gds
	$(copy_to_handoff)

# Write the netlists, and the abstract from the final database
$(HANDOFF)/stamps/chip_netlist: $(HANDOFF_CHIP_BUILD)/6_eco.odb FORCE
	@$(STAMP) $@ --config $(HANDOFF_CHIP_CONFIG) top fill_cells \
		-- $(HANDOFF_CHIP_BUILD)/6_eco.odb flow/handoff/netlist.tcl flow/common/platform.tcl

$(CHIP_HANDOFF)/$(CHIP_TOP).v: $(HANDOFF)/stamps/chip_netlist
	$(call run_logged,$(CHIP_HANDOFF_ENV) HANDOFF_LEF=$(CHIP_HANDOFF)/$(CHIP_TOP).lef \
		$(OPENROAD_RUN) flow/handoff/netlist.tcl,$(HANDOFF)/logs/chip_netlist.log,handoff chip netlists and abstract)

$(CHIP_HANDOFF)/$(CHIP_TOP)_pg.v $(CHIP_HANDOFF)/$(CHIP_TOP).lef: $(CHIP_HANDOFF)/$(CHIP_TOP).v
	@test -f $@

# Copy each corner's parasitics from a sign-off run on this database
$(CHIP_HANDOFF)/$(CHIP_TOP)_%.spef: $(SIGNOFF_OUT)/$(HANDOFF_CHIP_SIGNOFF)/parasitics/%.spef \
		$(SIGNOFF_OUT)/$(HANDOFF_CHIP_SIGNOFF)/report.json $(HANDOFF_CHIP_BUILD)/6_eco.odb flow/handoff/parasitics.py
	$(PYTHON) flow/handoff/parasitics.py --report $(SIGNOFF_OUT)/$(HANDOFF_CHIP_SIGNOFF)/report.json \
		--database $(HANDOFF_CHIP_BUILD)/6_eco.odb --design $(CHIP_TOP) $< $@

# Write the timing models, one corner a session
$(HANDOFF)/stamps/chip_model_%: $(CHIP_HANDOFF_VIEWS) FORCE
	@$(STAMP) $@ --config $(HANDOFF_CHIP_CONFIG) top sdc_func \
		-- $(CHIP_HANDOFF_VIEWS) constraints/$(CHIP_TOP)_func.sdc flow/handoff/timing_model.tcl

$(CHIP_HANDOFF)/$(CHIP_TOP)_%.lib: $(HANDOFF)/stamps/chip_model_%
	$(call run_logged,$(CHIP_HANDOFF_ENV) WORK_DIR=$(HANDOFF)/work CORNER=$* \
		$(OPENROAD_RUN) flow/handoff/timing_model.tcl,$(HANDOFF)/logs/chip_model_$*.log,handoff chip $* timing model)

# Write each mode's constraints with every name resolved
$(HANDOFF)/stamps/chip_sdc_%: $(CHIP_HANDOFF_VIEWS) FORCE
	@$(STAMP) $@ --config $(HANDOFF_CHIP_CONFIG) top \
		-- $(CHIP_HANDOFF_VIEWS) constraints/$(CHIP_TOP)_$*.sdc flow/handoff/sdc.tcl

$(CHIP_HANDOFF)/$(CHIP_TOP)_%.sdc: $(HANDOFF)/stamps/chip_sdc_%
	$(call run_logged,$(CHIP_HANDOFF_ENV) SDC_SOURCE=constraints/$(CHIP_TOP)_$*.sdc SDC_OUT=$@ \
		$(OPENROAD_RUN) flow/handoff/sdc.tcl,$(HANDOFF)/logs/chip_sdc_$*.log,handoff chip $* constraints)

# Copy the PLL's views beside the chip's, with its black-box layout
PLL_HANDOFF_VIEWS := $(addprefix $(CHIP_HANDOFF)/pll/,pll.lef $(foreach corner,$(SIGNOFF_CORNERS),pll_$(corner).lib) pll.cdl)
PLL_HANDOFF_MODEL := $(CHIP_HANDOFF)/pll/pll_model.sv

$(CHIP_HANDOFF)/pll/pll.gds: $(CHIP_BUILD)/pll.gds
	$(copy_to_handoff)

$(CHIP_HANDOFF)/pll/%: views/pll/%
	$(copy_to_handoff)

# ---------------------------------------------------------------------------
# Manifest

HANDOFF_FILES := $(ENGINE_HANDOFF)/$(ENGINE_TOP).gds $(ENGINE_HANDOFF)/$(ENGINE_TOP).lef $(ENGINE_HANDOFF_LIBS) \
	$(ENGINE_HANDOFF_NETLISTS) $(ENGINE_HANDOFF_SPEF) $(ENGINE_HANDOFF_SDC) \
	$(CHIP_HANDOFF)/$(CHIP_TOP).gds $(CHIP_HANDOFF)/$(CHIP_TOP).lef $(CHIP_HANDOFF_LIBS) \
	$(CHIP_HANDOFF_NETLISTS) $(CHIP_HANDOFF_SPEF) $(CHIP_HANDOFF_SDC) \
	$(CHIP_HANDOFF)/pll/pll.gds $(PLL_HANDOFF_VIEWS) $(PLL_HANDOFF_MODEL)

# List every file with the make target and the script that made it
$(HANDOFF)/MANIFEST.tsv: $(HANDOFF_FILES) flow/handoff/manifest.py
	$(PYTHON) flow/handoff/manifest.py $@ --root $(HANDOFF) \
		--database $(ENGINE_BUILD)/6_eco.odb $(HANDOFF_CHIP_BUILD)/6_eco.odb \
		--signoff $(SIGNOFF_OUT)/$(ENGINE_TOP)/report.json $(SIGNOFF_OUT)/$(HANDOFF_CHIP_SIGNOFF)/report.json \
		--group engine-gds flow/dst_engine/stream.py $(ENGINE_HANDOFF)/$(ENGINE_TOP).gds \
		--group engine-eco flow/dst_engine/views.tcl $(ENGINE_HANDOFF)/$(ENGINE_TOP).lef $(ENGINE_HANDOFF_LIBS) \
		--group handoff "flow/handoff/netlist.tcl (write_verilog)" $(ENGINE_HANDOFF_NETLISTS) \
		--group signoff-engine "signoff run signoff/$(ENGINE_TOP).toml" $(ENGINE_HANDOFF_SPEF) \
		--group handoff "flow/handoff/sdc.tcl (write_sdc)" $(ENGINE_HANDOFF_SDC) \
		--group $(HANDOFF_CHIP_GDS_TARGET) flow/ludlow/gds.py $(CHIP_HANDOFF)/$(CHIP_TOP).gds \
		--group handoff "flow/handoff/netlist.tcl (write_verilog)" $(CHIP_HANDOFF_NETLISTS) \
		--group handoff "flow/handoff/netlist.tcl (write_abstract_lef)" $(CHIP_HANDOFF)/$(CHIP_TOP).lef \
		--group handoff "flow/handoff/timing_model.tcl (write_timing_model)" $(CHIP_HANDOFF_LIBS) \
		--group $(HANDOFF_CHIP_SIGNOFF_TARGET) "signoff run signoff/$(HANDOFF_CHIP_SIGNOFF).toml" $(CHIP_HANDOFF_SPEF) \
		--group handoff "flow/handoff/sdc.tcl (write_sdc)" $(CHIP_HANDOFF_SDC) \
		--group chip-gds flow/ludlow/pll_layout.py $(CHIP_HANDOFF)/pll/pll.gds \
		--group source views/pll/make_views.py $(PLL_HANDOFF_VIEWS) \
		--group source "behavioural model, written by hand" $(PLL_HANDOFF_MODEL)

.PHONY: handoff
handoff: $(HANDOFF)/MANIFEST.tsv

clean::
	rm -rf $(HANDOFF)
