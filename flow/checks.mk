# Design checks beyond sign-off

# Each target runs one of the project's own checks on what the flow and
# sign-off have built; a script names each input that is not there yet and
# fails. Extra arguments pass through the variables below, for example
#   make scan-shift-rds_part SCAN_SHIFT_ARGS="--netlist build/rds_part/4_place.odb"

PYTHON ?= python3
SCAN_SHIFT_ARGS ?=
FOUR_STATE_ARGS ?=
CLOCK_SKEW_ARGS ?=
FLAT_TIMING_ARGS ?=
PARTITION_AREA_ARGS ?=
RC_FIT_ARGS ?=
STAGE_MARGINS_ARGS ?=
HANDOFF_TIMING_ARGS ?=
SPARE_REPORT_ARGS ?=

.PHONY: checks scan-shift scan-shift-rds_part scan-shift-rds_top four-state four-state-rds_part four-state-rds_top \
  four-state-synth four-state-synth-rds_part four-state-synth-rds_top clock-skew flat-timing partition-area \
  rc-fit rc-check stage-margins spare-report spare-report-rds_part spare-report-rds_top base-digest handoff-timing repair-reach test-checks

# Run every check before failing, so that one miss hides no other.
CHECKS = scan-shift four-state four-state-synth clock-skew flat-timing partition-area rc-check stage-margins \
  spare-report base-digest handoff-timing repair-reach
checks:
	@status=0; for check in $(CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; exit $$status

# scan chains of each level, shifted in Icarus
scan-shift: scan-shift-rds_part scan-shift-rds_top
scan-shift-rds_part:
	$(PYTHON) scripts/scan_shift.py rds_part $(SCAN_SHIFT_ARGS)
scan-shift-rds_top:
	$(PYTHON) scripts/scan_shift.py rds_top $(SCAN_SHIFT_ARGS)

# outputs after reset, on the final and the synthesised netlists
four-state: four-state-rds_part four-state-rds_top
four-state-rds_part:
	$(PYTHON) scripts/four_state.py rds_part $(FOUR_STATE_ARGS)
four-state-rds_top:
	$(PYTHON) scripts/four_state.py rds_top $(FOUR_STATE_ARGS)

four-state-synth: four-state-synth-rds_part four-state-synth-rds_top
four-state-synth-rds_part:
	$(PYTHON) scripts/four_state.py rds_part --synthesised $(FOUR_STATE_ARGS)
four-state-synth-rds_top:
	$(PYTHON) scripts/four_state.py rds_top --synthesised $(FOUR_STATE_ARGS)

# flat clock arrival and timing of the top with its partitions
clock-skew:
	$(PYTHON) scripts/clock_skew.py $(CLOCK_SKEW_ARGS)

flat-timing:
	$(PYTHON) scripts/flat_timing.py $(FLAT_TIMING_ARGS)

# partition utilisation and channels
partition-area:
	$(PYTHON) scripts/partition_area.py $(PARTITION_AREA_ARGS)

# Fit the wire RC file from the routed partition, or judge the committed one.
# The top is held out: its nets only measure the density model.
RC_HELD_OUT ?= --held-out build/rds_top/final.odb build/rds_top/6_groute.odb build/rds_top/final.spef
rc-fit:
	$(PYTHON) scripts/rc_fit.py $(RC_HELD_OUT) $(RC_FIT_ARGS)

rc-check:
	$(PYTHON) scripts/rc_fit.py --check-only $(RC_HELD_OUT) $(RC_FIT_ARGS)

# endpoints that meet a stage's written setup margin and fail once routed
stage-margins:
	$(PYTHON) scripts/stage_margins.py $(STAGE_MARGINS_ARGS)

# spare cell counts, tie-offs and distances from the logic, on each level's final DEF
spare-report: spare-report-rds_part spare-report-rds_top
spare-report-rds_part:
	$(PYTHON) scripts/spare_report.py rds_part $(SPARE_REPORT_ARGS)
spare-report-rds_top:
	$(PYTHON) scripts/spare_report.py rds_top $(SPARE_REPORT_ARGS)

# digest of each level's cells and places, the base of a metal-only change
base-digest:
	$(PYTHON) scripts/base_digest.py build/rds_part/final.def
	$(PYTHON) scripts/base_digest.py build/rds_top/final.def

# cells, nets and layers that the routed repair changed on each level
repair-reach:
	$(PYTHON) scripts/repair_reach.py rds_part
	$(PYTHON) scripts/repair_reach.py rds_top

# each level from its hand-off views against sign-off's timing
handoff-timing:
	$(PYTHON) scripts/handoff_timing.py $(HANDOFF_TIMING_ARGS)

# the checks' own tests, on broken copies of real inputs
# Run every test before failing, so that one missing input hides no other test.
CHECK_TESTS = test_scan_shift test_four_state test_clock_skew test_flat_timing test_partition_area \
  test_stage_margins test_rc_fit test_spare_report test_base_digest test_handoff_timing test_repair_reach
test-checks:
	@status=0; for test in $(CHECK_TESTS); do $(PYTHON) scripts/$$test.py || status=1; done; exit $$status
