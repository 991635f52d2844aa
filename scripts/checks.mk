# SETUP
# The checks read what the flow has built and never start a flow step, so a
# missing input fails the check that needs it.
CHECK_BUILD := $(CURDIR)/$(BUILD)/checks
CHECK_PARTITION = $(CURDIR)/$(BUILD)/flow/eoc_partition/results/ihp-sg13g2/eoc_partition/base
CHECK_TOP = $(CURDIR)/$(BUILD)/flow/eoc_top/results/ihp-sg13g2/eoc_top/base
CELL_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
SRAM_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
CHECK_TIMEOUT = timeout 3600
CHECK_STA = $(CHECK_TIMEOUT) sta -no_init -no_splash -exit
CHECK_OPENROAD = $(CHECK_TIMEOUT) openroad -no_init -no_splash -exit
CHECK_PYTHON = $(or $(PYTHON_EXE),python3)
PARTITION_COPIES = u_partition0 u_partition1 u_partition2 u_partition3

OWN_CHECKS = check-flat-timing check-four-state check-hold-buffers check-channels check-tm2-spacing \
  check-clock-slew check-ir-sum check-antenna
OWN_CHECK_FAULTS = $(addsuffix -fault,$(OWN_CHECKS))

.PHONY: own-checks own-check-faults $(OWN_CHECKS) $(OWN_CHECK_FAULTS) check-eco-log-fault check-flat-timing-partition \
  check-tm2-spacing-pdn check-flat-timing-grt check-clock-slew-grt
.PHONY: check-flat-timing-cut-fault report-paths check-sdc-uncertainty check-sdc-uncertainty-fault

# Sets $liberty for the shell variable $corner: cells and both SRAMs.
corner_liberty = case $$corner in \
    slow) cells=slow_1p08V_125C; srams=slow_1p08V_125C ;; \
    typ) cells=typ_1p20V_25C; srams=typ_1p20V_25C ;; \
    fast) cells=fast_1p32V_m40C; srams=fast_1p32V_m55C ;; \
  esac; \
  liberty="$(CELL_LIB)/sg13g2_stdcell_$$cells.lib $(SRAM_LIB)/RM_IHPSG13_1P_256x32_c2_bm_bist_$$srams.lib \
    $(SRAM_LIB)/RM_IHPSG13_2P_256x32_c2_bm_bist_$$srams.lib"

# One sta session: $(1) script, $(2) label, then top, netlists, SPEFs and SDC.
# The shell variable $failed collects the labels of sessions that failed.
check_sta = log=$(CHECK_BUILD)/$(basename $(notdir $(1)))/$(2).log; mkdir -p $$(dirname $$log); \
  if CHECK_CORNER=$$corner FLAT_LABEL=$(2) FLAT_LIBERTY="$$liberty" FLAT_TOP=$(3) FLAT_NETLISTS="$(4)" FLAT_SPEFS="$(5)" FLAT_SDC=$(6) \
      $(CHECK_STA) $(CURDIR)/$(1) > $$log 2>&1 && grep -q '^RESULT' $$log; then :; else failed="$$failed $(2)"; fi; \
  grep -E '^(RESULT|FAIL|BOUNDARY)' $$log || echo "FAIL: $(2) stopped, see $$log"

# ALL
own-checks:
	failed=""; \
	for target in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks: $(words $(OWN_CHECKS)) passed"

own-check-faults:
	failed=""; \
	for target in $(OWN_CHECK_FAULTS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "fault cases not caught:$$failed"; exit 1; fi; \
	echo "own check faults: $(words $(OWN_CHECK_FAULTS)) caught"

# FLAT TIMING
# Both levels in one netlist, each partition copy with its own SPEF path,
# timed by the top's constraints. Sessions run one corner and one mode each.
# The netlists and SPEF are the hand-off views, so that the slow corner
# reads the maximum and the fast corner the minimum RC, as sign-off does,
# and the antenna diodes that the SPEF loads are in the netlist. On the
# flow's nominal SPEF the fast corner read the row bus 0.021 ns worse.
FLAT_NETLISTS = $(HANDOFF)/eoc_top/eoc_top.v $(HANDOFF)/eoc_partition/eoc_partition.v
FLAT_SPEFS = .=$(HANDOFF)/eoc_top/eoc_top_$$corner.spef \
  $(foreach copy,$(PARTITION_COPIES),$(copy)=$(HANDOFF)/eoc_partition/eoc_partition_$$corner.spef)
PARTITION_SPEFS = $(foreach copy,$(PARTITION_COPIES),$(copy)=$(CHECK_PARTITION)/6_final.spef)

check-flat-timing:
	failed=""; \
	for corner in slow fast; do \
	  $(corner_liberty); \
	  for mode in func shift; do \
	    $(call check_sta,scripts/flat_timing.tcl,eoc_top.$$mode.$$corner,eoc_top,$(FLAT_NETLISTS),$(FLAT_SPEFS),$(CURDIR)/constraints/eoc_top.$$mode.sdc); \
	  done; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL: flat timing:$$failed"; exit 1; fi

# The partition alone, as the degenerate flat case while the top has no
# final netlist.
check-flat-timing-partition:
	failed=""; \
	for corner in slow fast; do \
	  $(corner_liberty); \
	  for mode in func shift; do \
	    $(call check_sta,scripts/flat_timing.tcl,eoc_partition.$$mode.$$corner,eoc_partition,$(CHECK_PARTITION)/6_final.v,.=$(CHECK_PARTITION)/6_final.spef,$(CURDIR)/constraints/eoc_partition.$$mode.sdc); \
	  done; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL: flat timing:$$failed"; exit 1; fi

# The top from its global route, with parasitics estimated from its global
# routes, and the final partitions, while the top is not routed.
GRT_ODB ?= $(CHECK_TOP)/5_1_grt.odb
GRT_BUILD = $(CHECK_BUILD)/flat_timing/grt

check-flat-timing-grt:
	mkdir -p $(GRT_BUILD)
	corner=slow; $(corner_liberty); \
	GRT_INPUT=$(GRT_ODB) GRT_WORK=$(GRT_BUILD) GRT_LIBERTY="$$liberty $(CURDIR)/$(BUILD)/flow/eoc_partition/abstract/eoc_partition_slow.lib" \
	  $(CHECK_OPENROAD) -threads 3 scripts/grt_parasitics.tcl > $(GRT_BUILD)/estimate.log 2>&1 || \
	  { grep -v '^\[INFO' $(GRT_BUILD)/estimate.log; exit 1; }
	failed=""; \
	for corner in slow fast; do \
	  $(corner_liberty); \
	  for mode in func shift; do \
	    $(call check_sta,scripts/flat_timing.tcl,eoc_top_grt.$$mode.$$corner,eoc_top,$(GRT_BUILD)/eoc_top.v $(CHECK_PARTITION)/6_final.v,.=$(GRT_BUILD)/eoc_top.spef $(PARTITION_SPEFS),$(CURDIR)/constraints/eoc_top.$$mode.sdc); \
	  done; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL: flat timing:$$failed"; exit 1; fi

check-flat-timing-fault: check-flat-timing-cut-fault
	corner=slow; $(corner_liberty); failed=""; \
	$(call check_sta,scripts/flat_timing.tcl,fault,eoc_partition,$(CHECK_PARTITION)/6_final.v,.=$(CHECK_PARTITION)/6_final.spef,$(CURDIR)/tests/cases/flat_timing_tight/eoc_partition.func.sdc); \
	if [ -z "$$failed" ]; then echo "flat_timing passed a partition with 1 ns of setup uncertainty"; exit 1; fi
	grep -q 'negative slack' $(CHECK_BUILD)/flat_timing/fault.log

# The case cuts every path through the copies' cfg_* pins in func mode.
check-flat-timing-cut-fault:
	corner=slow; $(corner_liberty); failed=""; \
	$(call check_sta,scripts/flat_timing.tcl,cut_fault,eoc_top,$(FLAT_NETLISTS),$(FLAT_SPEFS),$(CURDIR)/tests/cases/flat_timing_cut/eoc_top.func.sdc); \
	if [ -z "$$failed" ]; then echo "flat_timing passed a top without configuration paths"; exit 1; fi
	grep -q 'no path across the boundary: configuration setup, configuration hold' $(CHECK_BUILD)/flat_timing/cut_fault.log
	grep -q '^BOUNDARY cut_fault row_bus .* slack' $(CHECK_BUILD)/flat_timing/cut_fault.log
	grep '^BOUNDARY cut_fault configuration' $(CHECK_BUILD)/flat_timing/cut_fault.log

# WORST PATHS
# The worst endpoints come from a finished signoff run's own record
# (sta.tsv), and their paths from a session that loads the run's layout,
# parasitics and effective SDC again. Each entry is MODE:CORNER:SIDE:COUNT.
PATHS_PARTITION_SIGNOFF ?= $(BUILD)/signoff/eoc_partition
PATHS_TOP_SIGNOFF ?= $(BUILD)/signoff/eoc_top
PATHS_BUILD = $(CHECK_BUILD)/paths
PATHS_RUNS = func:slow_1p08V_125C:max:3 func:fast_1p32V_m40C:min:3 shift:fast_1p32V_m40C:min:1

report-paths:
	mkdir -p $(PATHS_BUILD)
	failed=""; \
	for entry in eoc_partition=$(abspath $(PATHS_PARTITION_SIGNOFF)) eoc_top=$(abspath $(PATHS_TOP_SIGNOFF)); do \
	  level=$${entry%%=*}; signoff=$${entry#*=}; report=$(PATHS_BUILD)/$$level.rpt; level_failed=""; \
	  echo "$$level worst paths from the signoff run in $$signoff" > $$report; \
	  for run in $(PATHS_RUNS); do \
	    set -- $$(echo $$run | tr : ' '); \
	    folder=$$signoff/timing/$$1/$$2; name=$$level.$$1.$$2.$$3; log=$(PATHS_BUILD)/$$name.log; \
	    rm -f $(PATHS_BUILD)/$$name.*; \
	    if $(CHECK_PYTHON) scripts/path_summary.py select --facts $$folder/sta.tsv --side $$3 --count $$4 \
	          --endpoints $(PATHS_BUILD)/$$name.endpoints && \
	        PATHS_LABEL=$$name PATHS_RUN=$$folder PATHS_SIDE=$$3 PATHS_ENDPOINTS=$(PATHS_BUILD)/$$name.endpoints \
	          $(CHECK_OPENROAD) -threads 1 scripts/worst_paths.tcl > $$log 2>&1 && \
	        $(CHECK_PYTHON) scripts/path_summary.py summarize --facts $$folder/sta.tsv --side $$3 --count $$4 \
	          --log $$log --level $$level --mode $$1 --corner $$2 --out $(PATHS_BUILD)/$$name.txt; then \
	      { echo; cat $(PATHS_BUILD)/$$name.txt; } >> $$report; \
	    else \
	      [ ! -f $$log ] || grep -q '^PATHS DONE' $$log || grep '^FAIL' $$log || echo "FAIL: $$name stopped, see $$log"; \
	      failed="$$failed $$name"; level_failed=1; \
	    fi; \
	  done; \
	  if [ -n "$$level_failed" ]; then rm -f $$report; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL: worst paths:$$failed"; exit 1; fi; \
	echo "worst paths in $(PATHS_BUILD)/eoc_partition.rpt and eoc_top.rpt"

# FOUR-STATE RESET
check-four-state:
	scripts/four_state.py --top eoc_partition --netlist $(CHECK_PARTITION)/1_2_yosys.v \
	  --work $(CHECK_BUILD)/four_state/eoc_partition
	scripts/four_state.py --top eoc_top --netlist $(CHECK_TOP)/1_2_yosys.v --netlist $(CHECK_PARTITION)/1_2_yosys.v \
	  --work $(CHECK_BUILD)/four_state/eoc_top

check-four-state-fault:
	mkdir -p $(CHECK_BUILD)/four_state/fault
	tests/cases/four_state_unreset/make_case.py $(CHECK_PARTITION)/1_2_yosys.v $(CHECK_BUILD)/four_state/fault/eoc_partition.v
	if scripts/four_state.py --top eoc_partition --netlist $(CHECK_BUILD)/four_state/fault/eoc_partition.v \
	    --work $(CHECK_BUILD)/four_state/fault > $(CHECK_BUILD)/four_state/fault.log 2>&1; then \
	  echo "four_state passed a rec_valid flop without reset"; exit 1; \
	fi
	grep 'control outputs are X or Z' $(CHECK_BUILD)/four_state/fault.log

# HOLD BUFFERS
HOLD_PARTITION_ODB ?= $(CHECK_PARTITION)/6_final.odb
HOLD_TOP_ODB ?= $(CHECK_TOP)/6_final.odb

check-hold-buffers:
	mkdir -p $(CHECK_BUILD)/hold_buffers
	failed=""; \
	for entry in eoc_partition=$(HOLD_PARTITION_ODB) eoc_top=$(HOLD_TOP_ODB); do \
	  level=$${entry%%=*}; \
	  log=$(CHECK_BUILD)/hold_buffers/$$level.log; \
	  if HOLD_INPUT=$${entry#*=} HOLD_LABEL=$$level $(CHECK_OPENROAD) scripts/hold_buffers.tcl > $$log 2>&1 && \
	      grep -q '^RESULT' $$log; then :; else failed="$$failed $$level"; fi; \
	  grep -E '^(RESULT|FAIL|BOUNDARY)' $$log || echo "FAIL: hold buffers $$level stopped, see $$log"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL: hold buffers:$$failed"; exit 1; fi

check-hold-buffers-fault:
	mkdir -p $(CHECK_BUILD)/hold_buffers
	if HOLD_INPUT=tests/cases/hold_buffers_heavy/eoc_partition.def HOLD_LABEL=fault $(CHECK_OPENROAD) \
	    scripts/hold_buffers.tcl > $(CHECK_BUILD)/hold_buffers/fault.log 2>&1; then \
	  echo "hold_buffers passed a block with 14% hold buffers"; exit 1; \
	fi
	grep 'over 10%' $(CHECK_BUILD)/hold_buffers/fault.log

# PARTITION CHANNELS
CHANNEL_ODB ?= $(firstword $(wildcard $(CHECK_TOP)/6_final.odb) $(CHECK_TOP)/3_place.odb)

check-channels:
	mkdir -p $(CHECK_BUILD)/channels
	CHANNEL_INPUT=$(CHANNEL_ODB) $(CHECK_OPENROAD) scripts/channels.tcl > $(CHECK_BUILD)/channels/eoc_top.log 2>&1 || \
	  { grep -v '^\[INFO' $(CHECK_BUILD)/channels/eoc_top.log; exit 1; }
	grep -v '^\[INFO\|^OpenROAD\|^Features\|^This program\|^license' $(CHECK_BUILD)/channels/eoc_top.log

# The case mirrors u_partition1, widens its west channel to 70 um and swaps
# u_partition2 and u_partition3.
check-channels-fault:
	mkdir -p $(CHECK_BUILD)/channels
	if CHANNEL_INPUT=tests/cases/channels_wide/eoc_top.def \
	    CHANNEL_PARTITION_LEF=$(CURDIR)/$(BUILD)/flow/eoc_partition/abstract/eoc_partition.lef \
	    $(CHECK_OPENROAD) scripts/channels.tcl > $(CHECK_BUILD)/channels/fault.log 2>&1; then \
	  echo "channels passed a mirrored, wide and swapped row of partitions"; exit 1; \
	fi
	grep -q 'u_partition1 is placed MY' $(CHECK_BUILD)/channels/fault.log
	grep -q 'channel u_partition0 to u_partition1 is 70.00 um' $(CHECK_BUILD)/channels/fault.log
	grep -q 'u_partition0, u_partition1, u_partition3, u_partition2' $(CHECK_BUILD)/channels/fault.log
	grep '^FAIL\|^  ' $(CHECK_BUILD)/channels/fault.log

# TOPMETAL2 SPACING
check-tm2-spacing:
	mkdir -p $(CHECK_BUILD)/tm2
	$(CHECK_PYTHON) scripts/tm2_spacing.py --gds $(CHECK_TOP)/6_final.gds

# The top's straps and rings as the power grid database holds them, while
# the top has no GDS.
check-tm2-spacing-pdn:
	mkdir -p $(CHECK_BUILD)/tm2
	TM2_INPUT=$(CHECK_TOP)/2_4_floorplan_pdn.odb TM2_SHAPES=$(CHECK_BUILD)/tm2/eoc_top_pdn.txt \
	  $(CHECK_OPENROAD) scripts/tm2_shapes.tcl > $(CHECK_BUILD)/tm2/eoc_top_pdn.log 2>&1 || \
	  { grep -v '^\[INFO' $(CHECK_BUILD)/tm2/eoc_top_pdn.log; exit 1; }
	$(CHECK_PYTHON) scripts/tm2_spacing.py --boxes $(CHECK_BUILD)/tm2/eoc_top_pdn.txt

check-tm2-spacing-fault:
	mkdir -p $(CHECK_BUILD)/tm2
	$(CHECK_PYTHON) tests/cases/tm2_close/make_case.py $(CHECK_BUILD)/tm2/tm2_close.gds
	if $(CHECK_PYTHON) scripts/tm2_spacing.py --gds $(CHECK_BUILD)/tm2/tm2_close.gds > $(CHECK_BUILD)/tm2/fault.log 2>&1; then \
	  echo "tm2_spacing passed two 10 um straps 3 um apart"; exit 1; \
	fi
	grep 'TM2.bR markers' $(CHECK_BUILD)/tm2/fault.log

# CLOCK SLEW
# Parasitics are the flow's SPEF at every corner unless a folder of
# extracted SPEFs by corner (CORNER.spef, as signoff writes them) is given.
CLOCK_SLEW_PARTITION_SPEFS ?=
SLEW_NETLISTS = $(CHECK_TOP)/6_final.v $(CHECK_PARTITION)/6_final.v
CLOCK_SLEW_TOP_SPEFS ?=
slew_spef = $(if $(1),$(1)/$$cells.spef,$(2)/6_final.spef)
SLEW_PARTITION_SPEF = $(call slew_spef,$(CLOCK_SLEW_PARTITION_SPEFS),$(CHECK_PARTITION))
SLEW_TOP_SPEFS = .=$(call slew_spef,$(CLOCK_SLEW_TOP_SPEFS),$(CHECK_TOP)) \
  $(foreach copy,$(PARTITION_COPIES),$(copy)=$(SLEW_PARTITION_SPEF))

check-clock-slew:
	failed=""; \
	for corner in slow typ fast; do \
	  $(corner_liberty); \
	  for mode in func shift; do \
	    $(call check_sta,scripts/clock_slew.tcl,eoc_partition.$$mode.$$corner,eoc_partition,$(CHECK_PARTITION)/6_final.v,.=$(SLEW_PARTITION_SPEF),$(CURDIR)/constraints/eoc_partition.$$mode.sdc); \
	    $(call check_sta,scripts/clock_slew.tcl,eoc_top.$$mode.$$corner,eoc_top,$(SLEW_NETLISTS),$(SLEW_TOP_SPEFS),$(CURDIR)/constraints/eoc_top.$$mode.sdc); \
	  done; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL: clock slew:$$failed"; exit 1; fi

# The flat top from its global route, as written by check-flat-timing-grt.
check-clock-slew-grt:
	failed=""; \
	for corner in slow typ fast; do \
	  $(corner_liberty); \
	  for mode in func shift; do \
	    $(call check_sta,scripts/clock_slew.tcl,eoc_top_grt.$$mode.$$corner,eoc_top,$(GRT_BUILD)/eoc_top.v $(CHECK_PARTITION)/6_final.v,.=$(GRT_BUILD)/eoc_top.spef $(PARTITION_SPEFS),$(CURDIR)/constraints/eoc_top.$$mode.sdc); \
	  done; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL: clock slew:$$failed"; exit 1; fi

check-clock-slew-fault:
	mkdir -p $(CHECK_BUILD)/clock_slew
	tests/cases/clock_slew_loaded/make_case.py $(CHECK_PARTITION)/6_final.spef $(CHECK_BUILD)/clock_slew/loaded.spef
	corner=slow; $(corner_liberty); failed=""; \
	$(call check_sta,scripts/clock_slew.tcl,fault,eoc_partition,$(CHECK_PARTITION)/6_final.v,.=$(CHECK_BUILD)/clock_slew/loaded.spef,$(CURDIR)/constraints/eoc_partition.func.sdc); \
	if [ -z "$$failed" ]; then echo "clock_slew passed a clock leaf net loaded 50 times"; exit 1; fi
	grep -q 'over the 400 ps clock-path limit' $(CHECK_BUILD)/clock_slew/fault.log

# IR DROP THROUGH BOTH LEVELS
IR_PARTITION_REPORT ?= $(BUILD)/signoff/eoc_partition/report.json
IR_TOP_REPORT ?= $(BUILD)/signoff/eoc_top/report.json

check-ir-sum:
	scripts/ir_sum.py --partition $(IR_PARTITION_REPORT) --top $(IR_TOP_REPORT)

check-ir-sum-fault:
	mkdir -p $(CHECK_BUILD)
	if scripts/ir_sum.py --partition tests/cases/ir_sum_over/eoc_partition.json \
	    --top tests/cases/ir_sum_over/eoc_top.json > $(CHECK_BUILD)/ir_sum_fault.log 2>&1; then \
	  echo "ir_sum passed 1.2% and 2.1%"; exit 1; \
	fi
	grep 'over 3.0%' $(CHECK_BUILD)/ir_sum_fault.log

# STRICTER ANTENNA CHECK
# The hand-off GDS of both levels under a run-time copy of the kit's antenna
# deck that counts, at each metal, only the diodes that a net reaches up to
# that metal, so that a net across a partition's edge is judged as the
# chip's DRC will judge it (signoff help closing, ihp-sg13g2). Any gate
# over the rule fails. The fault case is one gate under a Metal1 plate.
ANTENNA_BUILD = $(CHECK_BUILD)/antenna
ANTENNA_THREADS ?= 4

check-antenna:
	failed=""; \
	for level in eoc_partition eoc_top; do \
	  $(CHECK_PYTHON) scripts/antenna_strict.py --gds $(HANDOFF)/$$level/$$level.gds --top $$level \
	    --work $(ANTENNA_BUILD)/$$level --threads $(ANTENNA_THREADS) || failed="$$failed $$level"; \
	done; \
	if [ -n "$$failed" ]; then echo "stricter antenna check failed:$$failed"; exit 1; fi

check-antenna-fault:
	mkdir -p $(ANTENNA_BUILD)/fault
	$(CHECK_PYTHON) tests/cases/antenna/make_case.py $(ANTENNA_BUILD)/fault/antenna_case.gds
	if $(CHECK_PYTHON) scripts/antenna_strict.py --gds $(ANTENNA_BUILD)/fault/antenna_case.gds --top antenna_case \
	    --work $(ANTENNA_BUILD)/fault --threads 1 > $(ANTENNA_BUILD)/fault.log 2>&1; then \
	  echo "the stricter antenna check passed a gate under a 100 um2 Metal1 plate"; exit 1; \
	fi
	cat $(ANTENNA_BUILD)/fault.log
	grep -q '^FAIL: antenna_case: gate at (0.23, 0.00) um, cumulative ratio 769.2, first over at Ant.b_Metal1$$' \
	  $(ANTENNA_BUILD)/fault.log

# ECO LOG
# The ECO stage fails on an error or on a SPEF line that did not attach
# (STA-1651); the kept case holds such lines from make_signoff_3's top ECO.
check-eco-log-fault:
	mkdir -p $(CHECK_BUILD)
	if flow/lib/check_eco_log.sh tests/cases/eco_log/5_4_eco.log > $(CHECK_BUILD)/eco_log_fault.log 2>&1; then \
	  echo "check_eco_log passed a log with STA-1651 warnings"; exit 1; \
	fi
	cat $(CHECK_BUILD)/eco_log_fault.log
	grep -q '^FAIL: .*: 4 SPEF lines did not attach (STA-1651)$$' $(CHECK_BUILD)/eco_log_fault.log

# CLOCK GATES
# The gate list in the specification is generated from a Yosys elaboration
# of the RTL. The check elaborates again, traces every gate's test enable to
# the level's scan_enable port and compares gates and gated flops with the
# committed list.
GATE_BUILD = $(CHECK_BUILD)/gate_list

gate-list:
	$(CHECK_PYTHON) scripts/gate_list.py write --work $(GATE_BUILD)

check-gates:
	$(CHECK_PYTHON) scripts/gate_list.py check --work $(GATE_BUILD)

# The case ties the test enable of the core read-data gate low and puts
# FRAMES_INCOMPLETE on the FRAMES_SENT gate.
GATES_CASE = tests/cases/gate_list_bad

check-gates-fault:
	mkdir -p $(GATE_BUILD)/fault
	if $(CHECK_PYTHON) scripts/gate_list.py check --work $(GATE_BUILD)/fault \
	    --replace rtl/top/eoc_core_registers.sv=$(GATES_CASE)/eoc_core_registers.sv > $(GATE_BUILD)/fault.log 2>&1; then \
	  echo "gate_list passed a gate with its test enable tied low and a gate missing"; exit 1; \
	fi
	cat $(GATE_BUILD)/fault.log
	grep -q '^FAIL: gate list: eoc_top: u_core_registers.u_rdata_gate: test_enable comes from constant 0, not the scan_enable port of eoc_top$$' \
	  $(GATE_BUILD)/fault.log
	grep -q '^FAIL: gate list: eoc_top: the RTL has 46 gates and 1,824 gated flops, the gate list 47 and 1,824$$' $(GATE_BUILD)/fault.log

# Each gated module whose registers match release 1.0's one for one is
# proved equal to its form in that release, with the gate cell held open:
# the load mux on each gate's enable must give the same next state.
GATING_EQUIV_REFERENCE = tests/reference/release_1.0.patch
GATING_EQUIV_BUILD = $(CHECK_BUILD)/gating_equiv

check-gating-equiv:
	$(CHECK_PYTHON) scripts/gating_equiv.py --reference $(GATING_EQUIV_REFERENCE) --work $(GATING_EQUIV_BUILD)

# The case loads the frame number only at a mark that finds its pair open.
check-gating-equiv-fault:
	mkdir -p $(GATING_EQUIV_BUILD)
	if $(CHECK_PYTHON) scripts/gating_equiv.py --reference $(GATING_EQUIV_REFERENCE) --work $(GATING_EQUIV_BUILD)/fault \
	    --replace rtl/partition/eoc_bank_pairs.sv=tests/cases/gating_equiv_bad/eoc_bank_pairs.sv \
	    > $(GATING_EQUIV_BUILD)/fault.log 2>&1; then \
	  echo "gating_equiv passed a frame number that misses marks of skipped frames"; exit 1; \
	fi
	cat $(GATING_EQUIV_BUILD)/fault.log
	grep -q '^FAIL: gating equivalence: eoc_bank_pairs: unproven frame_number$$' $(GATING_EQUIV_BUILD)/fault.log
	grep -q '^FAIL: gating equivalence: 1 of 9 modules differ from release 1.0: eoc_bank_pairs$$' $(GATING_EQUIV_BUILD)/fault.log

.PHONY: gate-list check-gates check-gates-fault check-gating-equiv check-gating-equiv-fault

# CLOCK UNCERTAINTY
# Every set_clock_uncertainty target in the constraints and the hand-off
# views has both a setup and a hold value: one set on a pin replaces the
# clock's in both checks, so a pin given -hold alone has no setup
# uncertainty. The script reads the files' text and needs no build.
SDC_FILES = $(sort $(wildcard constraints/*.sdc) $(wildcard views/*.sdc))
SDC_BUILD = $(CHECK_BUILD)/sdc_uncertainty

check-sdc-uncertainty:
	$(CHECK_PYTHON) scripts/sdc_uncertainty.py $(SDC_FILES)

check-sdc-uncertainty-fault:
	mkdir -p $(SDC_BUILD)
	if $(CHECK_PYTHON) scripts/sdc_uncertainty.py tests/cases/sdc_uncertainty_hold_only/eoc_partition.func.sdc \
	    > $(SDC_BUILD)/fault.log 2>&1; then \
	  echo "the uncertainty check passed SRAM clock pins with -hold alone"; exit 1; \
	fi
	cat $(SDC_BUILD)/fault.log
	grep -q '^FAIL: .*name =~ \*_CLK"\] has no -setup uncertainty$$' $(SDC_BUILD)/fault.log
