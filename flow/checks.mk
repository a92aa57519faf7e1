# SIGN-OFF CHECKS
# The project's own checks of the targets that signoff does not measure, run on
# the routed layouts. Each prints one verdict line and fails on any error.
CHECKS_STAGE ?= 6_final
STA ?= sta
check_levels := ct_slice ct_top
check_corners := slow fast
check_modes := func shift

# Inputs of a level. Each can be given on the command line, as
# ct_slice_spef=PATH or ct_top_spef=none (no SPEF, for a placed layout).
check_odb = $(or $($(1)_odb),$(call results,$(1))/$(CHECKS_STAGE).odb)
check_spef = $(or $($(1)_spef),$(call results,$(1))/$(CHECKS_STAGE).spef)
check_netlist = $(or $($(1)_netlist),$(call results,$(1))/$(CHECKS_STAGE).v)
check_sdc = $(or $($(1)_sdc),constraints/$(1).sdc)

# Logs go to each level's checks folder, or to CHECKS_DIR/LEVEL.
check_dir = $(if $(CHECKS_DIR),$(CHECKS_DIR)/$(1),$(call checks,$(1)))
check_log = mkdir -p $(call check_dir,$(1)) && cd $(REPO_DIR) && $(2) 2>&1 | tee $(call check_dir,$(1))/$(3).log

# A variable of the level's ORFS settings, such as SLOW_LIB_FILES.
orfs_value = $(shell $(call orfs,$(1)) print-$(2) | sed -n 's/^$(2): //p')
corner_libs = $(call orfs_value,$(1),$(if $(filter slow,$(2)),SLOW,FAST)_LIB_FILES)
sram_libs = $(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/,fakeram_256x128.lib fakeram7_256x256.lib)
flat_libs = $(sort $(foreach level,$(check_levels),$(call orfs_value,$(level),$(if $(filter slow,$(1)),WC,BC)_NLDM_LIB_FILES))) $(sram_libs)

run_openroad = $(OPENROAD) -no_init -no_splash -threads $(NUM_CORES) -exit scripts/$(1).tcl
run_sta = $(STA) -no_init -no_splash -threads $(NUM_CORES) -exit scripts/$(1).tcl

# COMMANDS
# Each check as its settings and its command, the settings taking the level,
# corner and mode where they vary.
utilization_settings = CHECK_ODB=$(call check_odb,ct_slice)
utilization_command = $(call run_openroad,check_utilization)

outline_settings = CHECK_ODB=$(call check_odb,ct_top)
outline_command = $(call run_openroad,check_outline)

slvt_settings = CHECK_ODB=$(call check_odb,$(1))
slvt_command = $(call run_openroad,check_slvt)

hold_buffers_settings = CHECK_ODB=$(call check_odb,$(1))
hold_buffers_command = $(call run_openroad,check_hold_buffers)

pin_order_settings = CHECK_ODB=$(call check_odb,ct_top) CHECK_CONFIG=flow/ct_top/config.mk \
  'CHECK_FLOORPLAN=$(check_floorplan)'
pin_order_command = $(PYTHON) scripts/check_pin_order.py

clock_slew_settings = CHECK_ODB=$(call check_odb,$(1)) CHECK_SPEF=$(call check_spef,$(1)) \
  CHECK_SDC=$(call check_sdc,$(1)) CHECK_CORNER=$(2) CHECK_MODE=$(3) 'CHECK_LIBS=$(call corner_libs,$(1),$(2))'
clock_slew_command = $(call run_openroad,check_clock_slew)

flat_timing_settings = CHECK_TOP_NETLIST=$(call check_netlist,ct_top) CHECK_SLICE_NETLIST=$(call check_netlist,ct_slice) \
  CHECK_TOP_SPEF=$(call check_spef,ct_top) CHECK_SLICE_SPEF=$(call check_spef,ct_slice) \
  CHECK_SDC=$(call check_sdc,ct_top) CHECK_CORNER=$(1) CHECK_MODE=$(2) 'CHECK_LIBS=$(call flat_libs,$(1))'
flat_timing_command = $(call run_sta,check_flat_timing)

# The ECO revision's two limits, read back from its SDCs in both modes.
eco_limits_settings = CHECK_HOLD_UNCERTAINTY_PS=$(ECO_HOLD_UNCERTAINTY_PS) CHECK_MAX_TRANSITION_PS=$(ECO_MAX_TRANSITION_PS) \
  CHECK_SDC=constraints/$(1)_eco.sdc CHECK_NETLIST=$(call check_netlist,$(1)) CHECK_DESIGN=$(1) \
  'CHECK_LIBS=$(call corner_libs,$(1),slow)'
eco_limits_command = $(call run_sta,check_eco_limits)

# TARGETS
# One session for each level, corner and mode (LEVEL.CORNER.MODE), and for the
# flat timing each corner and mode.
clock_slew_runs := $(foreach level,$(check_levels),$(foreach corner,$(check_corners),\
  $(foreach mode,$(check_modes),$(level).$(corner).$(mode))))
flat_timing_runs := $(foreach corner,$(check_corners),$(foreach mode,$(check_modes),$(corner).$(mode)))
run_word = $(word $(2),$(subst ., ,$(1)))

.PHONY: checks checks-selftest check-utilization check-outline check-slvt check-hold-buffers \
  check-pin-order check-clock-slew check-flat-timing check-eco-limits $(addprefix check-slvt-,$(check_levels)) \
  $(addprefix check-eco-limits-,$(check_levels)) \
  $(addprefix check-hold-buffers-,$(check_levels)) $(addprefix check-clock-slew-,$(clock_slew_runs)) \
  $(addprefix check-flat-timing-,$(flat_timing_runs))

checks: check-utilization check-outline check-slvt check-hold-buffers check-pin-order check-clock-slew \
  check-flat-timing

check-utilization:
	$(call check_log,ct_slice,env $(utilization_settings) $(utilization_command),utilization)

check-outline:
	$(call check_log,ct_top,env $(outline_settings) $(outline_command),outline)

check-slvt: $(addprefix check-slvt-,$(check_levels))
$(addprefix check-slvt-,$(check_levels)): check-slvt-%:
	$(call check_log,$*,env $(call slvt_settings,$*) $(slvt_command),slvt)

check-hold-buffers: $(addprefix check-hold-buffers-,$(check_levels))
$(addprefix check-hold-buffers-,$(check_levels)): check-hold-buffers-%:
	$(call check_log,$*,env $(call hold_buffers_settings,$*) $(hold_buffers_command),hold_buffers)

check-pin-order:
	$(call check_log,ct_top,env $(pin_order_settings) $(pin_order_command),pin_order)

check-clock-slew: $(addprefix check-clock-slew-,$(clock_slew_runs))
$(addprefix check-clock-slew-,$(clock_slew_runs)): check-clock-slew-%:
	$(call check_log,$(call run_word,$*,1),env $(call clock_slew_settings,$(call run_word,$*,1),$(call run_word,$*,2),$(call run_word,$*,3)) \
	  $(clock_slew_command),clock_slew_$(call run_word,$*,2)_$(call run_word,$*,3))

check-flat-timing: $(addprefix check-flat-timing-,$(flat_timing_runs))
$(addprefix check-flat-timing-,$(flat_timing_runs)): check-flat-timing-%:
	$(call check_log,ct_top,env $(call flat_timing_settings,$(call run_word,$*,1),$(call run_word,$*,2)) \
	  $(flat_timing_command),flat_timing_$(call run_word,$*,1)_$(call run_word,$*,2))

check-eco-limits: $(addprefix check-eco-limits-,$(check_levels))
$(addprefix check-eco-limits-,$(check_levels)): check-eco-limits-%:
	$(call check_log,$*,env $(call eco_limits_settings,$*) $(eco_limits_command),eco_limits)

# SELF-TEST
# Each check must reject every bad case under tests/cases/CHECK_*/, applied to
# the final layouts at the slow corner in func, and say why. The slice stands
# in for both levels where a check covers both.
check_names := utilization outline slvt hold_buffers pin_order clock_slew flat_timing eco_limits
selftest_settings = $(if $(filter slvt hold_buffers eco_limits,$(1)),$(call $(1)_settings,ct_slice),\
  $(if $(filter clock_slew,$(1)),$(call $(1)_settings,ct_slice,slow,func),\
  $(if $(filter flat_timing,$(1)),$(call $(1)_settings,slow,func),$($(1)_settings))))

checks-selftest:
	mkdir -p $(call check_dir,ct_slice) && cd $(REPO_DIR) && $(foreach check,$(check_names),\
	for case in tests/cases/$(check)_*/; do \
	  log=$(call check_dir,ct_slice)/selftest_$$(basename $$case).log; \
	  expect=$$(cat $$case/expect) && settings=$$(cat $$case/case.env) && test -n "$$expect" || exit 1; \
	  if env $(call selftest_settings,$(check)) $$settings $($(check)_command) > $$log 2>&1; then \
	    echo "FAIL: $$case passed the $(check) check"; exit 1; \
	  elif ! grep -qF "$$expect" $$log; then \
	    echo "FAIL: $$case was rejected without '$$expect'"; tail -20 $$log; exit 1; \
	  fi; \
	  echo "ok: $$case rejected: $$(grep -F "$$expect" $$log | head -1)"; \
	done &&) true
