# Release 1.3 on the 1.2 base

ECO := build/eco
ECO_SOURCES := $(ECO)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

.PHONY: eco-sources test-eco

# Copy the frozen sources and apply the release's patches to the copies.
$(ECO_SOURCES)/sources.key: $(wildcard rtl/*.sv tb/*.sv model/*.py) $(ECO_PATCHES) FORCE
	@$(PYTHON) flow/stage_key.py $@ $(filter-out FORCE,$^)
$(ECO_SOURCES)/applied: $(ECO_SOURCES)/sources.key
	@echo "== eco: patched copies of the sources"
	rm -rf $(ECO_SOURCES)/rtl $(ECO_SOURCES)/tb $(ECO_SOURCES)/model
	mkdir -p $(ECO_SOURCES)
	cp -r rtl tb model $(ECO_SOURCES)/
	for file in $(ECO_PATCHES); do patch -s -p0 -d $(ECO_SOURCES) < $$file || exit 1; done
	touch $@
eco-sources: $(ECO_SOURCES)/applied

# Base digests of release 1.2 (runs P14 and T16)
BASE_DIGEST_rds_part := ec1f2dace392c2fb05a2052de365a24bd4583417514991ef4c09bdd55c696093
BASE_DIGEST_rds_top := b662a73e14a2c1e56eb11c7fdc07ee3ad4ddeec219e471c0ea69b589fb7233f3

ECO_RTL_rds_part := $(patsubst rtl/%,$(ECO_SOURCES)/rtl/%,$(RTL_rds_part))
ECO_RTL_rds_top := $(patsubst rtl/%,$(ECO_SOURCES)/rtl/%,$(RTL_rds_top))
ECO_PART := $(ECO)/rds_part
ECO_PART_VIEW_FILES := $(ECO_PART)/rds_part.lef $(foreach corner,slow typ fast,$(ECO_PART)/rds_part_$(corner).lib)

# Check each rebuilt base against its recorded digest before anything is
# built on it.
define eco_base
$(ECO)/$(1)/base.key: build/$(1)/final.odb build/$(1)/final.def scripts/base_digest.py
$(ECO)/$(1)/base.ok: $(ECO)/$(1)/base.key
	@echo "== $(1): release 1.2 base"
	$(PYTHON) scripts/base_digest.py build/$(1)/final.def --expect $(BASE_DIGEST_$(1))
	touch $$@
endef
$(eval $(call eco_base,rds_part))
$(eval $(call eco_base,rds_top))

# Synthesise the patched RTL with the release's script, for equivalence.
define eco_synth
$(ECO)/$(1)/synth.key: $(ECO_SOURCES)/applied $(SYNTH_SCRIPTS) $(COMMON) flow/$(1)/settings.tcl
$(ECO)/$(1)/synth.key: private KEY_TEXT = $(ECO_RTL_$(1))
$(ECO)/$(1)/synth.v: $(ECO)/$(1)/synth.key
	@echo "== $(1): synthesis of the patched RTL"
	mkdir -p $(ECO)/$(1)
	LEVEL=$(1) OUT=$(ECO)/$(1) RTL="$(ECO_RTL_$(1))" $(YOSYS) -c flow/synth.tcl -l $(ECO)/$(1)/synth.log >/dev/null
endef
$(eval $(call eco_synth,rds_part))
$(eval $(call eco_synth,rds_top))

# Reconnect the spares of the partition's base and route the changed nets.
$(ECO_PART)/final.key: $(ECO)/rds_part/base.ok build/rds_part/final.odb flow/metal_eco.tcl eco/rds_part.eco \
  flow/scale_spef.py $(COMMON) flow/rds_part/settings.tcl constraints/rds_part_func.sdc
$(ECO_PART)/final.def $(ECO_PART)/final.v $(ECO_PART)/final.spef: $(ECO_PART)/final.odb
$(ECO_PART)/final.odb: $(ECO_PART)/final.key
	@echo "== rds_part: release 1.3 patch on the base"
	cp build/rds_part/final.odb $(ECO_PART)/base.odb
	LEVEL=rds_part OUT=$(ECO_PART) PATCH=eco/rds_part.eco PYTHON=$(PYTHON) $(OPENROAD) flow/metal_eco.tcl > $(ECO_PART)/metal_eco.log
	@cat $(ECO_PART)/final.rpt

$(ECO_PART)/gds.key: $(ECO_PART)/final.def flow/gds.py $(KIT_LEF) $(KIT_GDS)
$(ECO_PART)/final.gds: $(ECO_PART)/gds.key
	@echo "== rds_part: release 1.3 GDS"
	$(PYTHON_EXE) flow/gds.py $(ECO_PART)/final.def $@ --design rds_part --tech $(PLATFORM)/sg13g2.lyt \
	  --map $(PLATFORM)/sg13g2.map --lef $(KIT_LEF) --cells $(KIT_GDS) > $(ECO_PART)/gds.log
	@tail -1 $(ECO_PART)/gds.log

# Partition views for the top, each corner in a session of its own.
$(ECO_PART)/views.key: $(ECO_PART)/final.odb $(ECO_PART)/final.spef flow/views.tcl $(COMMON) \
  flow/rds_part/settings.tcl constraints/rds_part_func.sdc
$(ECO_PART_VIEW_FILES) &: $(ECO_PART)/views.key
	@echo "== rds_part: release 1.3 abstract and timing views"
	for corner in slow typ fast; do \
	  LEVEL=rds_part OUT=$(ECO_PART) STAGE=final VIEWS=$(ECO_PART) CORNER=$$corner \
	    $(OPENROAD) flow/views.tcl > $(ECO_PART)/views_$$corner.log || exit 1; \
	done

# The top's own layout is the base's: its database is a copy of the base's,
# and its GDS is streamed again from the base's DEF with the patched
# partition inside.
$(ECO)/rds_top/final.odb: $(ECO)/rds_top/base.ok
	cp build/rds_top/final.odb $@

$(ECO)/rds_top/gds.key: $(ECO)/rds_top/base.ok build/rds_top/final.def flow/gds.py $(KIT_LEF) $(KIT_GDS) \
  $(ECO_PART)/rds_part.lef $(ECO_PART)/final.gds
$(ECO)/rds_top/final.gds: $(ECO)/rds_top/gds.key
	@echo "== rds_top: release 1.3 GDS"
	$(PYTHON_EXE) flow/gds.py build/rds_top/final.def $@ --design rds_top --tech $(PLATFORM)/sg13g2.lyt \
	  --map $(PLATFORM)/sg13g2.map --lef $(KIT_LEF) $(ECO_PART)/rds_part.lef \
	  --cells $(KIT_GDS) $(ECO_PART)/final.gds > $(ECO)/rds_top/gds.log
	@tail -1 $(ECO)/rds_top/gds.log

.PHONY: eco-part eco-top
eco-part: $(ECO_PART)/final.gds $(ECO_PART_VIEW_FILES) $(ECO)/rds_part/synth.v
eco-top: eco-part $(ECO)/rds_top/final.odb $(ECO)/rds_top/final.gds $(ECO)/rds_top/synth.v

# Sign-off of release 1.3: the base of both levels is built, the partition's
# patch is signed off while the top's base is built, then the top with the
# patched partition inside, the hand-off views and the project's checks on the
# released netlists. All go ahead, and the target fails if any does. The
# base's own sign-off is make signoff-base, whose verdict stands in release
# 1.2's record.
.PHONY: signoff signoff-eco-part eco-checks release
signoff-eco-part: eco-part
	@echo "== rds_part: release 1.3 sign-off"
	mkdir -p build/signoff
	$(SIGNOFF) run signoff/rds_part_eco.toml --record --out build/signoff/rds_part_eco > build/signoff/rds_part_eco.log 2>&1; \
	  echo $$? > build/signoff/rds_part_eco.status; tail -1 build/signoff/rds_part_eco.log

signoff:
	status=0; \
	$(MAKE) -j2 signoff-eco-part build/rds_top/final.gds build/rds_top/rds_top_routed.png \
	  check-floorplan check-scan || status=1; \
	[ "$$(cat build/signoff/rds_part_eco.status)" = 0 ] || status=1; \
	$(MAKE) eco-top || status=1; \
	$(SIGNOFF) run signoff/rds_top_eco.toml --record --out build/signoff/rds_top_eco || status=1; \
	$(MAKE) handoff || status=1; \
	$(MAKE) eco-checks || status=1; \
	exit $$status

# The release bars of both levels of release 1.3, side by side, each in a
# folder of its own. Both run before the target fails.
release:
	mkdir -p build/signoff
	status=0; \
	for config in rds_part_eco rds_top_eco; do \
	  ( $(SIGNOFF) run signoff/$$config.toml --release --out build/signoff/$$config.release \
	      > build/signoff/$$config.release.log 2>&1; echo $$? > build/signoff/$$config.release.status ) & \
	done; wait; \
	for config in rds_part_eco rds_top_eco; do \
	  tail -1 build/signoff/$$config.release.log; \
	  [ "$$(cat build/signoff/$$config.release.status)" = 0 ] || status=1; \
	done; exit $$status

# The project's own checks on release 1.3. The partition's netlist and
# parasitics are the patched ones that sign-off extracted; the top's own are
# the base's. The stage margins and the capacitance fit judge the stages of a
# build, which the patch has none of, so they stand with the base's checks.
ECO_SIGNED_PART := build/signoff/rds_part_eco
ECO_SIGNED_TOP := build/signoff/rds_top_eco
ECO_SPEF_ARGS := $(foreach corner,slow_1p08V_125C fast_1p32V_m40C,--part-spef-$(firstword $(subst _, ,$(corner))) \
  $(ECO_SIGNED_PART)/parasitics/$(corner).spef --top-spef-$(firstword $(subst _, ,$(corner))) \
  $(ECO_SIGNED_TOP)/parasitics/$(corner).spef)
ECO_NETLIST_ARGS := --top-netlist $(ECO_SIGNED_TOP)/layout/final.v --part-netlist $(ECO_SIGNED_PART)/layout/final.v
ECO_CHECKS := build/checks/eco
eco-checks:
	@status=0; \
	$(PYTHON) scripts/base_digest.py $(ECO_PART)/final.def --expect $(BASE_DIGEST_rds_part) || status=1; \
	$(PYTHON) scripts/repair_reach.py rds_part --before build/rds_part/final.def --after $(ECO_PART)/final.def \
	  --out $(ECO_CHECKS)/repair_reach || status=1; \
	$(PYTHON) scripts/scan_shift.py rds_part --netlist $(ECO_PART)/final.v --rtl $(ECO_SOURCES)/rtl \
	  --out $(ECO_CHECKS)/scan_shift/rds_part || status=1; \
	$(PYTHON) scripts/scan_shift.py rds_top --part-netlist $(ECO_PART)/final.v --rtl $(ECO_SOURCES)/rtl \
	  --out $(ECO_CHECKS)/scan_shift/rds_top || status=1; \
	$(PYTHON) scripts/four_state.py rds_part --netlist $(ECO_PART)/final.v \
	  --out $(ECO_CHECKS)/four_state/rds_part || status=1; \
	$(PYTHON) scripts/four_state.py rds_top --part-netlist $(ECO_PART)/final.v \
	  --out $(ECO_CHECKS)/four_state/rds_top || status=1; \
	$(PYTHON) scripts/four_state.py rds_part --synthesised --netlist $(ECO)/rds_part/synth.v \
	  --out $(ECO_CHECKS)/four_state/rds_part_synth || status=1; \
	$(PYTHON) scripts/four_state.py rds_top --synthesised --netlist $(ECO)/rds_top/synth.v \
	  --part-netlist $(ECO)/rds_part/synth.v --out $(ECO_CHECKS)/four_state/rds_top_synth || status=1; \
	$(PYTHON) scripts/clock_skew.py $(ECO_NETLIST_ARGS) $(ECO_SPEF_ARGS) --out $(ECO_CHECKS)/clock_skew || status=1; \
	$(PYTHON) scripts/flat_timing.py $(ECO_NETLIST_ARGS) $(ECO_SPEF_ARGS) --out $(ECO_CHECKS)/flat_timing || status=1; \
	$(PYTHON) scripts/partition_area.py --part-db $(ECO_PART)/final.odb --out $(ECO_CHECKS)/partition_area || status=1; \
	$(PYTHON) scripts/spare_report.py rds_part --def $(ECO_PART)/final.def || status=1; \
	$(PYTHON) scripts/spare_report.py rds_top || status=1; \
	$(PYTHON) scripts/handoff_timing.py --run-suffix _eco --out $(ECO_CHECKS)/handoff_timing || status=1; \
	exit $$status

# Release 1.3's model checks, then the lock, the design, the bench, coverage
# and mutants on the patched RTL of both levels, then the patched bench on
# release 1.2's RTL, where the new run must fail.
.PHONY: verify-eco test-eco-on-base
verify-eco: eco-sources
	$(PYTHON) $(ECO_SOURCES)/model/test_model.py
	$(SIGNOFF) run signoff/rds_top_eco.toml --only lock,design,bench,coverage,mutants --out build/signoff/rds_top_eco.verify
	$(SIGNOFF) run signoff/rds_part_eco.toml --only lock,design,bench --out build/signoff/rds_part_eco.verify
	$(MAKE) test-eco-on-base

test-eco-on-base: eco-sources
	@echo "== eco: the overflow_clear run on release 1.2's RTL, which must fail"
	-$(SIGNOFF) run eco/rds_top_base_rtl.toml --only design,bench --out build/signoff/eco_on_base \
	  > build/signoff/eco_on_base.log 2>&1
	@grep -A3 "fail run/test=overflow_clear" build/signoff/eco_on_base.log \
	  && grep -q "answered with status 4" build/signoff/eco_on_base.log \
	  && echo "test-eco-on-base: the run fails on release 1.2's RTL, as it must" \
	  || { echo "test-eco-on-base: FAIL, the run did not fail on release 1.2's RTL"; exit 1; }

# Picture of the partition's change: the changed nets' wires over the cells,
# with the spare islands apart, from the nets that the repair reach check
# lists as changed.
.PHONY: eco-picture
eco-picture: $(ECO_PART)/final.def
	$(PYTHON) scripts/repair_reach.py rds_part --before build/rds_part/final.def --after $(ECO_PART)/final.def \
	  --out $(ECO_CHECKS)/repair_reach
	$(PYTHON_EXE) flow/eco_picture.py $(ECO_PART)/final.def $(ECO_CHECKS)/repair_reach/rds_part_changed_nets.txt \
	  $(ECO_PART)/rds_part_eco.png $(KIT_LEF)
