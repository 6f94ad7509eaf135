# Arjuno-RDS build

SHELL := /bin/bash
.DELETE_ON_ERROR:
.SUFFIXES:

THREADS ?= 8
PYTHON ?= python3
RTL_DIR ?= rtl
FLOW := build/flow
KIT := $(FLOW)/kit
PART_VIEWS := build/rds_part
PART_EARLY := build/rds_part/placed
OPENROAD := openroad -no_init -threads $(THREADS) -exit
YOSYS := yosys -q
SIGNOFF := signoff

# RTL, package first. The partition reads only the files that its design
# file lists, so that a change elsewhere leaves the hardened block alone.
RTL := $(RTL_DIR)/rds_pkg.sv $(filter-out $(RTL_DIR)/rds_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))
RTL_rds_top := $(RTL)
RTL_rds_part := $(patsubst rtl/%,$(RTL_DIR)/%,$(shell $(PYTHON) -c \
  'import json; print(" ".join(json.load(open("designs/rds_part.json"))["files"]))'))

# kit views that the set-up reads
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
LIBERTY_SLOW := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
BANK := RM_IHPSG13_2P_256x32_c2_bm_bist
KIT_LEF := $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef $(SRAM)/lef/$(BANK).lef
KIT_GDS := $(PLATFORM)/gds/sg13g2_stdcell.gds $(SRAM)/gds/$(BANK).gds

# scripts that every OpenROAD stage reads
COMMON := flow/lib.tcl flow/kit.tcl flow/layer_rc.tcl $(KIT)/cells.tcl
SYNTH_SCRIPTS := flow/synth.tcl flow/synth_odb.tcl flow/abc.script

export KIT_CELLS := $(KIT)/cells.tcl
export BLOCK_VIEWS := $(PART_VIEWS)

.PHONY: all kit rds_part rds_top views handoff ci verify test-units check-floorplan check-scan test-flow early \
  signoff signoff-part release FORCE
all: rds_part rds_top

# Stage keys hash the inputs' content and keep their date while it holds, so
# a fresh checkout reruns nothing that build/ already has. Each key also holds
# the thread count and the tools' versions, since a stage repeats exactly only
# with both the same.
TOOL_KEY := threads=$(THREADS) openroad=$(strip $(shell openroad -version 2>/dev/null)) \
  yosys=$(strip $(shell yosys -V 2>/dev/null))
.SECONDARY:
FORCE:
%.key: FORCE
	@$(PYTHON) flow/stage_key.py $@ $(filter-out FORCE,$^) --text "$(KEY_TEXT)" --text "$(TOOL_KEY)"

# cell lists
kit: $(KIT)/cells.tcl
$(KIT)/cells.key: flow/kit_cells.py $(LIBERTY_SLOW)
$(KIT)/cells.tcl: $(KIT)/cells.key
	$(PYTHON) flow/kit_cells.py $(LIBERTY_SLOW) $(KIT)

# Stages of one level: $(1) is the level, $(2) the block views that its
# stages read and $(3) the blocks' layouts.
define level_stages
build/$(1)/synth.key: $(RTL_$(1)) $(SYNTH_SCRIPTS) $(COMMON) flow/$(1)/settings.tcl
build/$(1)/synth.key: private KEY_TEXT = $(RTL_$(1))
build/$(1)/synth.v: build/$(1)/synth.key
	@echo "== $(1): synthesis"
	LEVEL=$(1) OUT=build/$(1) RTL="$(RTL_$(1))" $(YOSYS) -c flow/synth.tcl -l build/$(1)/synth.log >/dev/null

build/$(1)/1_synth.key: build/$(1)/synth.v flow/synth_odb.tcl $(COMMON) flow/$(1)/settings.tcl $(2)
build/$(1)/1_synth.odb: build/$(1)/1_synth.key
	@echo "== $(1): netlist into the database"
	LEVEL=$(1) OUT=build/$(1) $(OPENROAD) flow/synth_odb.tcl > build/$(1)/synth_odb.log

build/$(1)/2_floorplan.key: build/$(1)/1_synth.odb flow/$(1)/floorplan.tcl flow/tracks.tcl \
  $(COMMON) flow/$(1)/settings.tcl constraints/$(1)_func.sdc $(2)
build/$(1)/2_floorplan.odb: build/$(1)/2_floorplan.key
	@echo "== $(1): floorplan"
	LEVEL=$(1) OUT=build/$(1) $(OPENROAD) flow/$(1)/floorplan.tcl > build/$(1)/floorplan.log

build/$(1)/3_pdn.key: build/$(1)/2_floorplan.odb flow/$(1)/pdn.tcl $(COMMON) \
  flow/$(1)/settings.tcl constraints/$(1)_func.sdc $(2)
build/$(1)/3_pdn.odb: build/$(1)/3_pdn.key
	@echo "== $(1): power grid"
	LEVEL=$(1) OUT=build/$(1) $(OPENROAD) flow/$(1)/pdn.tcl > build/$(1)/pdn.log

build/$(1)/4_place.key: build/$(1)/3_pdn.odb flow/place.tcl flow/scan.tcl flow/spares.tcl flow/spares.json $(COMMON) \
  flow/$(1)/settings.tcl constraints/$(1)_func.sdc $(2)
build/$(1)/4_place.odb: build/$(1)/4_place.key
	@echo "== $(1): placement and scan stitching"
	LEVEL=$(1) OUT=build/$(1) $(OPENROAD) flow/place.tcl > build/$(1)/place.log
	@cat build/$(1)/4_place.rpt

build/$(1)/5_cts.key: build/$(1)/4_place.odb flow/cts.tcl flow/clock.tcl flow/$(1)/clock.tcl \
  $(wildcard flow/$(1)/clock_procs.tcl) $(COMMON) \
  flow/$(1)/settings.tcl constraints/$(1)_func.sdc $(2)
build/$(1)/5_cts.odb: build/$(1)/5_cts.key
	@echo "== $(1): clock tree and timing repair"
	LEVEL=$(1) OUT=build/$(1) $(OPENROAD) flow/cts.tcl > build/$(1)/cts.log
	@cat build/$(1)/5_cts.rpt

build/$(1)/6_groute.key: build/$(1)/5_cts.odb flow/groute.tcl flow/clock.tcl $(wildcard flow/$(1)/groute.tcl) $(COMMON) \
  flow/$(1)/settings.tcl constraints/$(1)_func.sdc $(2)
build/$(1)/6_groute.odb: build/$(1)/6_groute.key
	@echo "== $(1): global route, antenna diodes and fill"
	LEVEL=$(1) OUT=build/$(1) $(OPENROAD) flow/groute.tcl > build/$(1)/groute.log
	@cat build/$(1)/6_groute.rpt

build/$(1)/7_route.key: build/$(1)/6_groute.odb flow/route.tcl $(COMMON) \
  flow/$(1)/settings.tcl constraints/$(1)_func.sdc $(2)
build/$(1)/7_route.odb: build/$(1)/7_route.key
	@echo "== $(1): detailed route"
	LEVEL=$(1) OUT=build/$(1) $(OPENROAD) flow/route.tcl > build/$(1)/route.log
	@cat build/$(1)/7_route.rpt

build/$(1)/7_eco.key: build/$(1)/7_route.odb flow/eco.tcl flow/scale_spef.py flow/clock.tcl \
  $(wildcard flow/$(1)/clock_procs.tcl) $(COMMON) \
  flow/$(1)/settings.tcl constraints/$(1)_func.sdc $(2)
build/$(1)/7_eco.odb: build/$(1)/7_eco.key
	@echo "== $(1): clock balance and timing repair on the routed database"
	LEVEL=$(1) OUT=build/$(1) PYTHON=$(PYTHON) $(OPENROAD) flow/eco.tcl > build/$(1)/eco.log
	@cat build/$(1)/7_eco.rpt

build/$(1)/final.key: build/$(1)/$(FINAL_FROM_$(1)).odb flow/final.tcl $(COMMON) \
  flow/$(1)/settings.tcl constraints/$(1)_func.sdc $(2)
build/$(1)/final.def build/$(1)/final.v build/$(1)/final.spef: build/$(1)/final.odb
build/$(1)/final.odb: build/$(1)/final.key
	@echo "== $(1): final database and reports"
	LEVEL=$(1) OUT=build/$(1) FROM=$(FINAL_FROM_$(1)) $(OPENROAD) flow/final.tcl > build/$(1)/final.log
	@cat build/$(1)/final.rpt

build/$(1)/gds.key: build/$(1)/final.def flow/gds.py $(KIT_LEF) $(KIT_GDS) $(3)
build/$(1)/final.gds: build/$(1)/gds.key
	@echo "== $(1): GDS"
	$(PYTHON_EXE) flow/gds.py build/$(1)/final.def $$@ --design $(1) --tech $(PLATFORM)/sg13g2.lyt \
	  --map $(PLATFORM)/sg13g2.map --lef $(KIT_LEF) $(filter %.lef,$(2)) \
	  --cells $(KIT_GDS) $(filter %.gds,$(3)) > build/$(1)/gds.log
	@tail -1 build/$(1)/gds.log

build/$(1)/constraints.key: build/$(1)/4_place.odb flow/check_constraints.tcl $(COMMON) \
  flow/$(1)/settings.tcl constraints/$(1)_func.sdc constraints/$(1)_shift.sdc $(2)
build/$(1)/constraints.ok: build/$(1)/constraints.key
	@echo "== $(1): constraint checks"
	for mode in func shift; do \
	  LEVEL=$(1) OUT=build/$(1) MODE=$$$$mode STAGE=4_place $(OPENROAD) flow/check_constraints.tcl \
	    > build/$(1)/check_constraints_$$$$mode.log || { grep check_constraints build/$(1)/check_constraints_$$$$mode.log; exit 1; }; \
	  grep check_constraints build/$(1)/check_constraints_$$$$mode.log; \
	done
	touch $$@

build/$(1)/picture.key: build/$(1)/4_place.odb flow/picture.py
build/$(1)/$(1).png: build/$(1)/picture.key
	$(PYTHON_EXE) flow/picture.py build/$(1)/4_place.def $$@ $(KIT_LEF) $(filter %.lef,$(2))

build/$(1)/picture_routed.key: build/$(1)/final.def flow/picture.py
build/$(1)/$(1)_routed.png: build/$(1)/picture_routed.key
	$(PYTHON_EXE) flow/picture.py --wires build/$(1)/final.def $$@ $(KIT_LEF) $(filter %.lef,$(2))

build/$(1)/floorplan.key: build/$(1)/2_floorplan.odb build/$(1)/4_place.odb scripts/check_floorplan.py \
  flow/$(1)/settings.tcl signoff/$(1).limits.toml $(COMMON)
build/$(1)/floorplan.ok: build/$(1)/floorplan.key
	@echo "== $(1): floorplan checks"
	$(PYTHON) scripts/check_floorplan.py $(1) build/$(1)
	touch $$@

build/$(1)/scan.key: build/$(1)/4_place.odb scripts/check_scan.py flow/$(1)/settings.tcl $(COMMON)
build/$(1)/scan.ok: build/$(1)/scan.key
	@echo "== $(1): scan chain checks"
	$(PYTHON) scripts/check_scan.py $(1) build/$(1)/4_place.odb
	touch $$@
endef

# Each level's routed database gets a last repair at sign-off's extraction,
# where its clock is balanced on the extracted wires.
FINAL_FROM_rds_part := 7_eco
FINAL_FROM_rds_top := 7_eco

PART_VIEW_FILES := $(PART_VIEWS)/rds_part.lef $(foreach corner,slow typ fast,$(PART_VIEWS)/rds_part_$(corner).lib)
PART_EARLY_FILES := $(PART_EARLY)/rds_part.lef $(foreach corner,slow typ fast,$(PART_EARLY)/rds_part_$(corner).lib)

$(eval $(call level_stages,rds_part,,))
$(eval $(call level_stages,rds_top,$(PART_VIEW_FILES),$(PART_VIEWS)/final.gds))

# Partition views for the top, from the routed partition, each corner in a
# session of its own so that no corner's clock-to-output leaks into another's
# model. Early views of the placed partition serve the constraint checks.
build/rds_part/views.key: build/rds_part/final.odb build/rds_part/final.spef flow/views.tcl flow/scale_spef.py $(COMMON) \
  flow/rds_part/settings.tcl constraints/rds_part_func.sdc
$(PART_VIEW_FILES) &: build/rds_part/views.key
	@echo "== rds_part: abstract and timing views of the routed partition"
	for corner in slow typ fast; do \
	  LEVEL=rds_part OUT=build/rds_part STAGE=final VIEWS=$(PART_VIEWS) CORNER=$$corner PYTHON=$(PYTHON) \
	    $(OPENROAD) flow/views.tcl > build/rds_part/views_$$corner.log || exit 1; \
	done
build/rds_part/early_views.key: build/rds_part/4_place.odb flow/views.tcl $(COMMON) \
  flow/rds_part/settings.tcl constraints/rds_part_func.sdc
$(PART_EARLY_FILES) &: build/rds_part/early_views.key
	@echo "== rds_part: abstract and timing views of the placed partition"
	for corner in slow typ fast; do \
	  LEVEL=rds_part OUT=build/rds_part STAGE=4_place VIEWS=$(PART_EARLY) CORNER=$$corner \
	    $(OPENROAD) flow/views.tcl > build/rds_part/early_views_$$corner.log || exit 1; \
	done
views: $(PART_VIEW_FILES)

# Hand-off views for chip integration, in build/handoff/LEVEL. Each corner's
# parasitics are the final extraction times sign-off's capacitance scaling
# (1.12 slow, 0.88 fast), the figures that sign-off's own per-corner SPEF
# carries. The partition's abstract and models are those that the top is
# signed off with; the top's are written from its final database, one corner
# a session.
HANDOFF := build/handoff
HANDOFF_FROM_rds_part := build/rds_part
HANDOFF_FROM_rds_top := build/rds_top
HANDOFF_GDS_rds_part := build/rds_part/final.gds
HANDOFF_GDS_rds_top := build/rds_top/final.gds
HANDOFF_VIEWS := build/rds_part
HANDOFF_VIEW_FILES := $(HANDOFF_VIEWS)/rds_part.lef $(foreach corner,slow typ fast,$(HANDOFF_VIEWS)/rds_part_$(corner).lib)
handoff_copies = $(addprefix $(HANDOFF)/$(1)/$(1),.gds .v _slow.spef _typ.spef _fast.spef)
handoff_models = $(addprefix $(HANDOFF)/$(1)/$(1),.lef _slow.lib _typ.lib _fast.lib)
handoff_constraints = $(foreach mode,func shift,$(foreach corner,slow typ fast,$(HANDOFF)/$(1)/$(1)_$(mode)_$(corner).sdc))

define handoff_copy
$(HANDOFF)/$(1).key: $(HANDOFF_GDS_$(1)) $(HANDOFF_FROM_$(1))/final.v $(HANDOFF_FROM_$(1))/final.spef flow/scale_spef.py
$(call handoff_copies,$(1)) &: $(HANDOFF)/$(1).key
	@echo "== $(1): hand-off layout, netlist and parasitics"
	mkdir -p $(HANDOFF)/$(1)
	cp $(HANDOFF_GDS_$(1)) $(HANDOFF)/$(1)/$(1).gds
	cp $(HANDOFF_FROM_$(1))/final.v $(HANDOFF)/$(1)/$(1).v
	$(PYTHON) flow/scale_spef.py $(HANDOFF_FROM_$(1))/final.spef $(HANDOFF)/$(1)/$(1)_slow.spef --factor 1.12
	$(PYTHON) flow/scale_spef.py $(HANDOFF_FROM_$(1))/final.spef $(HANDOFF)/$(1)/$(1)_typ.spef --factor 1.0
	$(PYTHON) flow/scale_spef.py $(HANDOFF_FROM_$(1))/final.spef $(HANDOFF)/$(1)/$(1)_fast.spef --factor 0.88
endef
$(eval $(call handoff_copy,rds_part))
$(eval $(call handoff_copy,rds_top))

# Constraints of each mode and corner for integration, which need no Tcl of
# the sign-off command. Each port delay counts from the clock's edge, with the
# arrival at the register that sign-off takes as the reference added in.
# $(1) is the level and $(2) the block views that it reads.
define handoff_sdc
$(HANDOFF)/$(1)_sdc.key: $(HANDOFF_FROM_$(1))/final.odb $(filter %.spef,$(call handoff_copies,$(1))) flow/handoff_sdc.tcl \
  $(COMMON) flow/$(1)/settings.tcl constraints/$(1)_func.sdc constraints/$(1)_shift.sdc $(2)
$(call handoff_constraints,$(1)) &: $(HANDOFF)/$(1)_sdc.key
	@echo "== $(1): hand-off constraints with the clock reference as numbers"
	for mode in func shift; do for corner in slow typ fast; do \
	  LEVEL=$(1) OUT=$(HANDOFF_FROM_$(1)) HANDOFF=$(HANDOFF)/$(1) MODE=$$$$mode CORNER=$$$$corner BLOCK_VIEWS=$(HANDOFF_VIEWS) \
	    $(OPENROAD) flow/handoff_sdc.tcl > $(HANDOFF)/$(1)/handoff_sdc_$$$${mode}_$$$$corner.log || exit 1; \
	  grep '^handoff_sdc:' $(HANDOFF)/$(1)/handoff_sdc_$$$${mode}_$$$$corner.log; \
	done; done
endef
$(eval $(call handoff_sdc,rds_part,))
$(eval $(call handoff_sdc,rds_top,$(HANDOFF_VIEW_FILES)))

$(HANDOFF)/rds_part_models.key: $(HANDOFF_VIEW_FILES)
$(call handoff_models,rds_part) &: $(HANDOFF)/rds_part_models.key
	@echo "== rds_part: hand-off abstract and timing models"
	mkdir -p $(HANDOFF)/rds_part
	cp $(HANDOFF_VIEW_FILES) $(HANDOFF)/rds_part/

HANDOFF_TOP_MODELS := $(call handoff_models,rds_top) $(foreach corner,slow typ fast,$(HANDOFF)/rds_top/rds_top_$(corner).clock)
$(HANDOFF)/rds_top_models.key: build/rds_top/final.odb $(filter %.spef,$(call handoff_copies,rds_top)) \
  flow/handoff.tcl $(COMMON) flow/rds_top/settings.tcl constraints/rds_top_func.sdc $(HANDOFF_VIEW_FILES)
$(HANDOFF_TOP_MODELS) &: $(HANDOFF)/rds_top_models.key
	@echo "== rds_top: hand-off abstract and timing models"
	for corner in slow typ fast; do \
	  LEVEL=rds_top OUT=build/rds_top HANDOFF=$(HANDOFF)/rds_top CORNER=$$corner BLOCK_VIEWS=$(HANDOFF_VIEWS) \
	    $(OPENROAD) flow/handoff.tcl > $(HANDOFF)/rds_top/handoff_$$corner.log || exit 1; \
	  grep '^handoff:' $(HANDOFF)/rds_top/handoff_$$corner.log; \
	done

handoff: $(foreach level,rds_part rds_top,$(call handoff_copies,$(level)) $(call handoff_constraints,$(level))) \
  $(call handoff_models,rds_part) $(HANDOFF_TOP_MODELS)

# The top's clock structure as the tree stage left it
build/rds_top/5_cts_clock.txt: build/rds_top/5_cts.odb
build/rds_top/clock_picture.key: build/rds_top/5_cts_clock.txt flow/clock_picture.py
build/rds_top/rds_top_clock.png: build/rds_top/clock_picture.key
	$(PYTHON_EXE) flow/clock_picture.py build/rds_top/5_cts_clock.txt $@


# Setup slack of every endpoint at a stage, in both modes, for the stage
# margins check: $(1) is the level, $(2) the stage, $(3) the files that the
# dump reads besides the SDC and $(4) the block views.
ENDPOINT_STAGES := 4_place 5_cts 6_groute final
endpoint_files = $(foreach stage,$(ENDPOINT_STAGES),$(foreach mode,func shift,build/$(1)/endpoints_$(stage)_$(mode).csv))
define endpoint_dump
build/$(1)/endpoints_$(2).key: $(3) flow/endpoints.tcl flow/scale_spef.py $(COMMON) flow/$(1)/settings.tcl \
  constraints/$(1)_func.sdc constraints/$(1)_shift.sdc $(4)
build/$(1)/endpoints_$(2)_func.csv build/$(1)/endpoints_$(2)_shift.csv &: build/$(1)/endpoints_$(2).key
	@echo "== $(1): endpoint slack at $(2)"
	for mode in func shift; do \
	  LEVEL=$(1) OUT=build/$(1) STAGE=$(2) MODE=$$$$mode PYTHON=$(PYTHON) $(OPENROAD) flow/endpoints.tcl \
	    > build/$(1)/endpoints_$(2)_$$$$mode.log || exit 1; \
	  grep "^endpoints:" build/$(1)/endpoints_$(2)_$$$$mode.log; \
	done
endef
$(foreach level,rds_part rds_top,$(foreach stage,$(ENDPOINT_STAGES),$(eval $(call endpoint_dump,$(level),$(stage),\
  $(if $(filter final,$(stage)),build/$(level)/final.odb build/$(level)/final.spef,build/$(level)/$(stage).odb),\
  $(if $(filter rds_top,$(level)),$(PART_VIEW_FILES))))))

# levels
rds_part: build/rds_part/final.gds views build/rds_part/rds_part_routed.png $(call endpoint_files,rds_part)
rds_top: build/rds_top/final.gds build/rds_top/rds_top_routed.png build/rds_top/rds_top_clock.png \
  $(call endpoint_files,rds_top)

# single stages, such as make place-rds_part
define stage_alias
.PHONY: $(1)-$(3)
$(1)-$(3): build/$(3)/$(2).odb
endef
$(foreach level,rds_part rds_top,$(foreach pair,synth:1_synth floorplan:2_floorplan pdn:3_pdn place:4_place \
  cts:5_cts groute:6_groute route:7_route eco:7_eco final:final,\
  $(eval $(call stage_alias,$(word 1,$(subst :, ,$(pair))),$(word 2,$(subst :, ,$(pair))),$(level)))))

# checks of the flow
check-floorplan: build/rds_part/floorplan.ok build/rds_top/floorplan.ok
check-scan: build/rds_part/scan.ok build/rds_top/scan.ok
test-flow: build/rds_part/4_place.odb
	$(PYTHON) scripts/test_check_floorplan.py
	$(PYTHON) scripts/test_check_scan.py
	$(PYTHON) scripts/test_rc_fit.py --unit-only

# Constraints and taps of every level before routing, on the placed partition
# and the synthesised top, which reads the placed partition's views.
early: build/rds_part/4_place.odb build/rds_top/synth.v $(PART_EARLY_FILES)
	$(SIGNOFF) run signoff/rds_part.toml --early build/rds_part/4_place.odb --out build/signoff/rds_part.early
	$(SIGNOFF) run signoff/rds_top.toml --early build/rds_top/synth.v -D part_views=$(PART_EARLY) \
	  --out build/signoff/rds_top.early

# The project's own design checks, where they are set up.
-include flow/checks.mk

PROJECT_CHECKS := $(if $(wildcard flow/checks.mk),checks)

# Sign-off: every level from RTL to GDS and the flow's checks of both levels,
# then a whole sign-off run of each level with its figures recorded, the
# hand-off views, and the project's design checks on what sign-off extracted.
# The partition's sign-off runs while the top is built, and comes first since
# the top's levels check reads its verdict. All go ahead, and the target fails
# if any does.
signoff-part: build/rds_part/final.gds $(PART_VIEW_FILES) build/rds_part/rds_part_routed.png \
  $(call endpoint_files,rds_part)
	@echo "== rds_part: sign-off"
	mkdir -p build/signoff
	$(SIGNOFF) run signoff/rds_part.toml --record --out build/signoff/rds_part > build/signoff/rds_part.log 2>&1; \
	  echo $$? > build/signoff/rds_part.status; tail -1 build/signoff/rds_part.log

signoff:
	status=0; \
	$(MAKE) -j2 signoff-part build/rds_top/final.gds build/rds_top/rds_top_routed.png \
	  build/rds_top/rds_top_clock.png check-floorplan check-scan $(call endpoint_files,rds_top) || status=1; \
	[ "$$(cat build/signoff/rds_part.status)" = 0 ] || status=1; \
	$(SIGNOFF) run signoff/rds_top.toml --record --out build/signoff/rds_top || status=1; \
	$(MAKE) handoff || status=1; \
	$(if $(PROJECT_CHECKS),$(MAKE) $(PROJECT_CHECKS) || status=1;) \
	exit $$status

# The release bars of both levels on what make signoff built, side by side,
# each in a folder of its own. Both run before the target fails.
release:
	mkdir -p build/signoff
	status=0; \
	for level in rds_part rds_top; do \
	  ( $(SIGNOFF) run signoff/$$level.toml --release --out build/signoff/$$level.release \
	      > build/signoff/$$level.release.log 2>&1; echo $$? > build/signoff/$$level.release.status ) & \
	done; wait; \
	for level in rds_part rds_top; do \
	  tail -1 build/signoff/$$level.release.log; \
	  [ "$$(cat build/signoff/$$level.release.status)" = 0 ] || status=1; \
	done; exit $$status

# Model checks, then the lock, the design, the bench, coverage and mutants on
# the RTL of both levels, then the unit benches.
verify:
	$(PYTHON) model/test_model.py
	$(SIGNOFF) run signoff/rds_top.toml --only lock,design,bench,coverage,mutants --out build/signoff/rds_top.verify
	$(SIGNOFF) run signoff/rds_part.toml --only lock,design,bench --out build/signoff/rds_part.verify
	$(MAKE) test-units

# Unit benches, then their test on broken copies of the RTL. Both run before
# the target fails, so that a failing case hides no other result.
test-units:
	@status=0; $(PYTHON) scripts/unit_bench.py || status=1; $(PYTHON) scripts/test_unit_bench.py || status=1; exit $$status

# The RTL checks, the partition through placement with its constraint, macro,
# supply, floorplan and scan checks, then the early sign-off of both levels.
ci: verify build/rds_part/constraints.ok build/rds_part/floorplan.ok build/rds_part/scan.ok test-flow early
