# Arjuno-RDS build

SHELL := /bin/bash
.DELETE_ON_ERROR:
.SUFFIXES:

THREADS ?= 4
PYTHON ?= python3
RTL_DIR ?= rtl
FLOW := build/flow
KIT := $(FLOW)/kit
PART_VIEWS := build/rds_part
OPENROAD := openroad -no_init -threads $(THREADS) -exit
YOSYS := yosys -q
SIGNOFF := signoff

# RTL, package first
RTL := $(RTL_DIR)/rds_pkg.sv $(filter-out $(RTL_DIR)/rds_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))

# kit views that the set-up reads
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
LIBERTY_SLOW := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# scripts that every OpenROAD stage reads
COMMON := flow/lib.tcl flow/kit.tcl $(KIT)/cells.tcl
SYNTH_SCRIPTS := flow/synth.tcl flow/synth_odb.tcl flow/abc.script

export KIT_CELLS := $(KIT)/cells.tcl
export BLOCK_VIEWS := $(PART_VIEWS)

.PHONY: all kit rds_part rds_top views ci verify check-floorplan test-flow early FORCE
all: rds_part rds_top

# Stage keys hash the inputs' content and keep their date while it holds, so
# a fresh checkout reruns nothing that build/ already has.
.SECONDARY:
FORCE:
%.key: FORCE
	@$(PYTHON) flow/stage_key.py $@ $(filter-out FORCE,$^) --text "$(KEY_TEXT)"

# cell lists
kit: $(KIT)/cells.tcl
$(KIT)/cells.key: flow/kit_cells.py $(LIBERTY_SLOW)
$(KIT)/cells.tcl: $(KIT)/cells.key
	$(PYTHON) flow/kit_cells.py $(LIBERTY_SLOW) $(KIT)

# Stages of one level: $(1) is the level, $(2) what its stages also read and
# $(3) the block views that its picture needs.
define level_stages
build/$(1)/1_synth.key: $(RTL) $(SYNTH_SCRIPTS) $(COMMON) flow/$(1)/settings.tcl $(2)
build/$(1)/1_synth.key: private KEY_TEXT = $(RTL)
build/$(1)/synth.v: build/$(1)/1_synth.odb
build/$(1)/1_synth.odb: build/$(1)/1_synth.key
	@echo "== $(1): synthesis"
	LEVEL=$(1) OUT=build/$(1) RTL="$(RTL)" $(YOSYS) -c flow/synth.tcl -l build/$(1)/synth.log >/dev/null
	LEVEL=$(1) OUT=build/$(1) $(OPENROAD) flow/synth_odb.tcl > build/$(1)/synth_odb.log

build/$(1)/2_floorplan.key: build/$(1)/synth.v flow/$(1)/floorplan.tcl flow/tracks.tcl \
  $(COMMON) flow/$(1)/settings.tcl constraints/$(1)_func.sdc $(2) | build/$(1)/1_synth.odb
build/$(1)/2_floorplan.odb: build/$(1)/2_floorplan.key
	@echo "== $(1): floorplan"
	LEVEL=$(1) OUT=build/$(1) $(OPENROAD) flow/$(1)/floorplan.tcl > build/$(1)/floorplan.log

build/$(1)/3_pdn.key: build/$(1)/2_floorplan.odb flow/$(1)/pdn.tcl $(COMMON) \
  flow/$(1)/settings.tcl constraints/$(1)_func.sdc $(2)
build/$(1)/3_pdn.odb: build/$(1)/3_pdn.key
	@echo "== $(1): power grid"
	LEVEL=$(1) OUT=build/$(1) $(OPENROAD) flow/$(1)/pdn.tcl > build/$(1)/pdn.log

build/$(1)/4_place.key: build/$(1)/3_pdn.odb flow/place.tcl $(COMMON) \
  flow/$(1)/settings.tcl constraints/$(1)_func.sdc $(2)
build/$(1)/4_place.odb: build/$(1)/4_place.key
	@echo "== $(1): placement"
	LEVEL=$(1) OUT=build/$(1) $(OPENROAD) flow/place.tcl > build/$(1)/place.log
	@cat build/$(1)/4_place.rpt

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
	$(PYTHON_EXE) flow/picture.py build/$(1)/4_place.def $$@ $(PLATFORM)/lef/sg13g2_tech.lef \
	  $(PLATFORM)/lef/sg13g2_stdcell.lef $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef $(3)

build/$(1)/floorplan.key: build/$(1)/2_floorplan.odb build/$(1)/4_place.odb scripts/check_floorplan.py \
  flow/$(1)/settings.tcl signoff/$(1).limits.toml $(COMMON)
build/$(1)/floorplan.ok: build/$(1)/floorplan.key
	@echo "== $(1): floorplan checks"
	$(PYTHON) scripts/check_floorplan.py $(1) build/$(1)
	touch $$@
endef

$(eval $(call level_stages,rds_part,,))
$(eval $(call level_stages,rds_top,$(PART_VIEWS)/rds_part.lef $(foreach corner,slow typ fast,$(PART_VIEWS)/rds_part_$(corner).lib),$(PART_VIEWS)/rds_part.lef))

# Partition views, each corner in a session of its own so that no corner's
# clock-to-output leaks into another's model.
build/rds_part/views.key: build/rds_part/4_place.odb flow/views.tcl $(COMMON) \
  flow/rds_part/settings.tcl constraints/rds_part_func.sdc
$(PART_VIEWS)/rds_part.lef $(foreach corner,slow typ fast,$(PART_VIEWS)/rds_part_$(corner).lib) &: build/rds_part/views.key
	@echo "== rds_part: abstract and timing views"
	for corner in slow typ fast; do \
	  LEVEL=rds_part OUT=build/rds_part CORNER=$$corner $(OPENROAD) flow/views.tcl > build/rds_part/views_$$corner.log; \
	done
views: $(PART_VIEWS)/rds_part.lef

# levels
rds_part: build/rds_part/4_place.odb views build/rds_part/rds_part.png
rds_top: build/rds_top/4_place.odb build/rds_top/rds_top.png

# single stages, such as make place-rds_part
define stage_alias
.PHONY: $(1)-$(3)
$(1)-$(3): build/$(3)/$(2).odb
endef
$(foreach level,rds_part rds_top,$(foreach pair,synth:1_synth floorplan:2_floorplan pdn:3_pdn place:4_place,\
  $(eval $(call stage_alias,$(word 1,$(subst :, ,$(pair))),$(word 2,$(subst :, ,$(pair))),$(level)))))

# checks of the flow
check-floorplan: build/rds_part/floorplan.ok build/rds_top/floorplan.ok
test-flow: build/rds_part/4_place.odb
	$(PYTHON) scripts/test_check_floorplan.py

# Constraints and taps of every level before routing, on the placed partition
# and the synthesised top.
early: build/rds_part/4_place.odb build/rds_top/1_synth.odb views
	$(SIGNOFF) run signoff/rds_part.toml --early build/rds_part/4_place.odb --out build/signoff/rds_part.early
	$(SIGNOFF) run signoff/rds_top.toml --early build/rds_top/synth.v --out build/signoff/rds_top.early

# Model checks, then the lock, the design, the bench, coverage and mutants on
# the RTL of both levels.
verify:
	$(PYTHON) model/test_model.py
	$(SIGNOFF) run signoff/rds_top.toml --only lock,design,bench,coverage,mutants --out build/signoff/rds_top.verify
	$(SIGNOFF) run signoff/rds_part.toml --only lock,design,bench --out build/signoff/rds_part.verify

# The RTL checks, the partition through placement with its constraint, macro,
# supply and floorplan checks, then the early sign-off of both levels.
ci: verify build/rds_part/constraints.ok build/rds_part/floorplan.ok test-flow early
