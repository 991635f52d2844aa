# SETUP
FLOW_BUILD := $(CURDIR)/$(BUILD)/flow
FLOW_RTL ?= rtl
FLOW_STAMP := flow/lib/stamp.sh
FLOW_DEPTHS := 1 2 3

orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(FLOW_BUILD)/$(1) \
  PROJECT_ROOT=$(CURDIR) FLOW_RTL=$(abspath $(FLOW_RTL))
results = $(FLOW_BUILD)/$(1)/results/ihp-sg13g2/$(1)/base
flow_image = IMAGE_ODB=$(1) IMAGE_PNG=$(2) QT_QPA_PLATFORM=offscreen \
  openroad -no_init -no_splash -gui flow/lib/image.tcl > $(2:.png=.log) 2>&1 && test -s $(2)

report_timing = $(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/lib/report_timing.tcl \
  RUN_LOG_NAME_STEM=$(2)_timing REPORT_STAGE=$(2) REPORT_SDC=$(2).sdc

FLOW_LIB_FILES := flow/lib/pins.tcl flow/lib/scan.tcl flow/lib/tracks.tcl flow/lib/place.tcl flow/lib/global_place.tcl
CTS_FILES := flow/lib/clock.tcl flow/lib/clock_gates.tcl flow/lib/cts_pre.tcl flow/lib/cts_post.tcl
HANDOFF = $(FLOW_BUILD)/handoff
PARTITION_RTL = $(sort $(wildcard $(FLOW_RTL)/lib/*.sv)) $(sort $(wildcard $(FLOW_RTL)/partition/*.sv))
TOP_RTL = $(PARTITION_RTL) $(sort $(wildcard $(FLOW_RTL)/top/*.sv))
PARTITION_RESULTS = $(call results,eoc_partition)
TOP_RESULTS = $(call results,eoc_top)
ABSTRACT = $(FLOW_BUILD)/eoc_partition/abstract

PARTITION_PLACED_ODB = $(PARTITION_RESULTS)/3_place.odb
PARTITION_FINAL_ODB = $(PARTITION_RESULTS)/6_final.odb
TOP_PLACED_ODB = $(TOP_RESULTS)/3_place.odb
TOP_EARLY_INPUT = $(TOP_RESULTS)/1_2_yosys.v

.PHONY: FORCE place flow handoff synth-eoc_partition floorplan-eoc_partition place-eoc_partition \
  abstract-eoc_partition synth-eoc_top floorplan-eoc_top place-eoc_top cell-counts \
  ci-flow early-inputs check-floorplan check-floorplan-top check-floorplan-fault check-floorplan-scan-fault
FORCE:

place: place-eoc_partition place-eoc_top
flow: handoff-eoc_partition handoff-eoc_top
handoff: handoff-eoc_partition handoff-eoc_top handoff-tables

# PARTITION
$(FLOW_BUILD)/eoc_partition/synth.hash: FORCE
	@$(FLOW_STAMP) $@ $(PARTITION_RTL) constraints/eoc_partition.func.sdc flow/common.mk flow/eoc_partition/config.mk

$(FLOW_BUILD)/eoc_partition/synth.done: $(FLOW_BUILD)/eoc_partition/synth.hash
	$(call orfs,eoc_partition) do-yosys-canonicalize do-yosys do-1_synth
	cp $< $@

$(FLOW_BUILD)/eoc_partition/floorplan.hash: $(FLOW_BUILD)/eoc_partition/synth.done FORCE
	@$(FLOW_STAMP) $@ $< $(wildcard flow/eoc_partition/*.tcl) $(FLOW_LIB_FILES)

$(FLOW_BUILD)/eoc_partition/floorplan.done: $(FLOW_BUILD)/eoc_partition/floorplan.hash
	$(call orfs,eoc_partition) do-floorplan
	cp $< $@

$(FLOW_BUILD)/eoc_partition/place.done: $(FLOW_BUILD)/eoc_partition/floorplan.done
	$(call orfs,eoc_partition) do-place
	$(call orfs,eoc_partition) run RUN_SCRIPT=$(CURDIR)/flow/lib/report_place.tcl RUN_LOG_NAME_STEM=3_report
	$(call report_timing,eoc_partition,3_place)
	$(call flow_image,$(PARTITION_RESULTS)/3_place.odb,$(FLOW_BUILD)/eoc_partition/eoc_partition_placed.png)
	cp $< $@

synth-eoc_partition: $(FLOW_BUILD)/eoc_partition/synth.done
floorplan-eoc_partition: $(FLOW_BUILD)/eoc_partition/floorplan.done
place-eoc_partition: $(FLOW_BUILD)/eoc_partition/place.done

# PARTITION ABSTRACT
# The partition's views are those of its hand-off, made here because the
# top's floorplan reads them. The Liberty views are written one session per
# corner: with both loaded, the fast view takes the slow corner's
# clock-to-output and hides hold misses at the top.
HANDOFF_THREADS ?= 4
HANDOFF_CORNERS := slow typ fast
HANDOFF_SCRIPTS := flow/lib/handoff_spef.tcl scripts/standalone_sdc.tcl flow/lib/abstract.tcl

# The netlist and parasitics at each corner, the stand-alone SDC of each mode
# read with all of them, then Liberty at each corner and the LEF: $(1) level,
# $(2) folder.
define handoff_views
	mkdir -p $(2)
	$(call orfs,$(1)) NUM_CORES=$(HANDOFF_THREADS) run RUN_SCRIPT=$(CURDIR)/flow/lib/handoff_spef.tcl \
	  RUN_LOG_NAME_STEM=handoff_spef HANDOFF_DIR=$(2)
	for mode in func shift; do \
	  $(call orfs,$(1)) NUM_CORES=$(HANDOFF_THREADS) run RUN_SCRIPT=$(CURDIR)/scripts/standalone_sdc.tcl \
	    RUN_LOG_NAME_STEM=handoff_sdc_$$mode CORNERS="$(HANDOFF_CORNERS)" HANDOFF_DIR=$(2) \
	    HANDOFF_SDC=$(CURDIR)/constraints/$(1).$$mode.sdc HANDOFF_OUT=$(2)/$(1).$$mode.sdc || exit 1; \
	done
	for corner in $(HANDOFF_CORNERS); do \
	  $(call orfs,$(1)) NUM_CORES=$(HANDOFF_THREADS) run RUN_SCRIPT=$(CURDIR)/flow/lib/abstract.tcl \
	    RUN_LOG_NAME_STEM=abstract_$$corner CORNERS=$$corner ABSTRACT_DIR=$(2) || exit 1; \
	done
endef

$(FLOW_BUILD)/eoc_partition/abstract.hash: $(FLOW_BUILD)/eoc_partition/final.done FORCE
	@$(FLOW_STAMP) $@ $< $(HANDOFF_SCRIPTS) constraints/eoc_partition.func.sdc constraints/eoc_partition.shift.sdc

$(ABSTRACT)/eoc_partition.lef: $(FLOW_BUILD)/eoc_partition/abstract.hash
	$(call handoff_views,eoc_partition,$(ABSTRACT))

abstract-eoc_partition: $(ABSTRACT)/eoc_partition.lef

# TOP
$(FLOW_BUILD)/eoc_top/synth.hash: FORCE
	@$(FLOW_STAMP) $@ $(TOP_RTL) constraints/eoc_top.func.sdc flow/common.mk flow/eoc_top/config.mk flow/eoc_top/synth.tcl

$(FLOW_BUILD)/eoc_top/synth.done: $(FLOW_BUILD)/eoc_top/synth.hash
	$(call orfs,eoc_top) do-yosys-canonicalize do-yosys
	cp $< $@

TOP_FLOORPLAN_FILES := $(addprefix flow/eoc_top/,floorplan.tcl layout.tcl macros.tcl row_buffers.tcl pdn.tcl)

$(FLOW_BUILD)/eoc_top/floorplan.hash: $(FLOW_BUILD)/eoc_top/synth.done $(ABSTRACT)/eoc_partition.lef FORCE
	@$(FLOW_STAMP) $@ $< $(ABSTRACT)/eoc_partition.lef $(ABSTRACT)/eoc_partition_slow.lib \
	  $(ABSTRACT)/eoc_partition_fast.lib $(ABSTRACT)/eoc_partition_typ.lib $(TOP_FLOORPLAN_FILES) \
	  $(FLOW_LIB_FILES)

$(FLOW_BUILD)/eoc_top/floorplan.done: $(FLOW_BUILD)/eoc_top/floorplan.hash
	$(call orfs,eoc_top) do-1_synth do-floorplan
	cp $< $@

# The top's own hook after global placement is set here rather than in the
# configuration, which synthesis hashes.
TOP_PLACE_FILES := flow/eoc_top/global_place.tcl flow/eoc_top/read_registers.tcl

$(FLOW_BUILD)/eoc_top/place.hash: $(FLOW_BUILD)/eoc_top/floorplan.done FORCE
	@$(FLOW_STAMP) $@ $< $(TOP_PLACE_FILES)

$(FLOW_BUILD)/eoc_top/place.done: $(FLOW_BUILD)/eoc_top/place.hash
	$(call orfs,eoc_top) do-place POST_GLOBAL_PLACE_TCL=$(CURDIR)/flow/eoc_top/global_place.tcl
	$(call orfs,eoc_top) run RUN_SCRIPT=$(CURDIR)/flow/lib/report_place.tcl RUN_LOG_NAME_STEM=3_report
	$(call report_timing,eoc_top,3_place)
	$(call flow_image,$(TOP_RESULTS)/3_place.odb,$(FLOW_BUILD)/eoc_top/eoc_top_placed.png)
	cp $< $@

synth-eoc_top: $(FLOW_BUILD)/eoc_top/synth.done
floorplan-eoc_top: $(FLOW_BUILD)/eoc_top/floorplan.done
place-eoc_top: $(FLOW_BUILD)/eoc_top/place.done

# The top's tree is evened out again on the global routes, and the strip
# over partition 3 gets its routing capacity before them. The hooks are set
# here rather than in the configuration, which synthesis hashes.
GRT_HOOK_eoc_top = PRE_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/eoc_top/global_route.tcl \
  POST_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/eoc_top/clock_balance.tcl

# The top routes alone, once its partition is done, and detailed routing
# is most of its run (about 1.5 h for the route and 1 h for each ECO round
# at 8 threads in gated_main_1), so its route and ECO stages take 14 of the
# 15 cores. Every other stage keeps the 8 threads of flow/common.mk, so
# placement and global routing repeat those of earlier runs.
ROUTE_CORES_eoc_top := NUM_CORES=14

# TREE, ROUTING, GDS AND HAND-OFF
# The same stages at both levels, the partition first. Detailed routing
# starts only from a global route without overflow (global_route stops on
# overflow) and with setup within 0.15 ns of being met at the slow corner.
define backend
$(FLOW_BUILD)/$(1)/cts.hash: $(FLOW_BUILD)/$(1)/place.done FORCE
	@$(FLOW_STAMP) $$@ $$< $(CTS_FILES) $(wildcard flow/$(1)/cts_pre.tcl flow/$(1)/latency.tcl flow/$(1)/clock_tree.tcl) constraints/$(1).func.sdc

$(FLOW_BUILD)/$(1)/cts.done: $(FLOW_BUILD)/$(1)/cts.hash
	$$(call orfs,$(1)) do-cts
	$$(call report_timing,$(1),4_cts)
	cp $$< $$@

$(FLOW_BUILD)/$(1)/grt.hash: $(FLOW_BUILD)/$(1)/cts.done FORCE
	@$(FLOW_STAMP) $$@ $$< flow/lib/fastroute.tcl $(wildcard flow/$(1)/fastroute.tcl flow/$(1)/antenna.tcl \
	  flow/$(1)/global_route.tcl flow/$(1)/clock_balance.tcl)

$(FLOW_BUILD)/$(1)/grt.done: $(FLOW_BUILD)/$(1)/grt.hash
	$$(call orfs,$(1)) do-grt $(GRT_HOOK_$(1))
	$$(call report_timing,$(1),5_1_grt)
	awk '$$$$1 == "slow" && $$$$2 < -0.15 { print "setup WNS " $$$$2 " ns at global route"; exit 1 }' \
	  $(FLOW_BUILD)/$(1)/reports/ihp-sg13g2/$(1)/base/5_1_grt_timing.txt
	cp $$< $$@

$(FLOW_BUILD)/$(1)/route.done: $(FLOW_BUILD)/$(1)/grt.done
	$$(call orfs,$(1)) $(ROUTE_CORES_$(1)) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $$< $$@

$(FLOW_BUILD)/$(1)/final.done: $(FLOW_BUILD)/$(1)/eco.done
	$$(call orfs,$(1)) do-6_1_fill.sdc do-6_final.sdc do-6_report elapsed do-gds
	$$(call report_timing,$(1),6_final)
	$$(call flow_image,$(call results,$(1))/6_final.odb,$(FLOW_BUILD)/$(1)/$(1)_final.png)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1).gds: $(FLOW_BUILD)/$(1)/final.done $(if $(filter eoc_partition,$(1)),$(ABSTRACT)/eoc_partition.lef) \
  $(HANDOFF_SCRIPTS) constraints/$(1).func.sdc constraints/$(1).shift.sdc
	rm -rf $(HANDOFF)/$(1)
	$(if $(filter eoc_top,$(1)),$$(call handoff_views,$(1),$(HANDOFF)/$(1)),mkdir -p $(HANDOFF)/$(1) && cd $(ABSTRACT) && \
	  cp $(1).v $(1).lef $(1).func.sdc $(1).shift.sdc $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib $(1)_$(corner).spef) $(HANDOFF)/$(1)/)
	cp $(call results,$(1))/6_final.gds $$@

cts-$(1): $(FLOW_BUILD)/$(1)/cts.done
grt-$(1): $(FLOW_BUILD)/$(1)/grt.done
route-$(1): $(FLOW_BUILD)/$(1)/route.done
final-$(1): $(FLOW_BUILD)/$(1)/final.done
handoff-$(1): $(HANDOFF)/$(1)/$(1).gds
.PHONY: cts-$(1) grt-$(1) route-$(1) final-$(1) handoff-$(1)
endef

$(foreach level,eoc_partition eoc_top,$(eval $(call backend,$(level))))

# ECO
# Sign-off's extraction reads the routed wires up to 16% more loaded than
# the flow's estimate. Each routed level is therefore extracted and
# repaired once more, then routed again from its guides. The result takes
# the place of the density fill step (6_1_fill.odb), so the final report,
# the GDS and the views all follow from it. The partition repairs slew,
# setup and hold, the top slew and hold, and setup where it is missed.
ECO_SCRIPT_eoc_partition = flow/lib/eco.tcl
ECO_SCRIPT_eoc_top = flow/eoc_top/eco.tcl

define eco
$(FLOW_BUILD)/$(1)/eco.hash: $(FLOW_BUILD)/$(1)/route.done FORCE
	@$(FLOW_STAMP) $$@ $$< $(ECO_SCRIPT_$(1)) flow/lib/eco_route.tcl \
	  $(wildcard flow/$(1)/clock_tree.tcl flow/$(1)/clock_trim.tcl flow/$(1)/global_route.tcl)

$(FLOW_BUILD)/$(1)/eco.done: $(FLOW_BUILD)/$(1)/eco.hash
	$$(call orfs,$(1)) $(ROUTE_CORES_$(1)) run RUN_SCRIPT=$(CURDIR)/$(ECO_SCRIPT_$(1)) RUN_LOG_NAME_STEM=5_4_eco
	flow/lib/check_eco_log.sh $(FLOW_BUILD)/$(1)/logs/ihp-sg13g2/$(1)/base/5_4_eco.log
	test $(call results,$(1))/6_1_fill.odb -nt $(call results,$(1))/5_route.odb
	cp $$< $$@

eco-$(1): $(FLOW_BUILD)/$(1)/eco.done
.PHONY: eco-$(1)
endef

$(foreach level,eoc_partition eoc_top,$(eval $(call eco,$(level))))

# HAND-OFF TABLES AND VIEWS
# The pin and budget tables of both levels. The budgets take their reference
# arrivals from one session for each mode and corner, with that corner's
# hand-off parasitics, and insertion and skew from the clock table, which
# must be newer than both final layouts.
HANDOFF_LEVELS := eoc_partition eoc_top
HANDOFF_MODES := func shift
CLOCK_TABLE = $(FLOW_BUILD)/clock/clock_table.txt

handoff-tables: $(HANDOFF)/eoc_partition/eoc_partition.gds $(HANDOFF)/eoc_top/eoc_top.gds
	test -f $(CLOCK_TABLE) || { echo "FAIL: no clock table at $(CLOCK_TABLE), run make check-clock first"; exit 1; }
	for level in $(HANDOFF_LEVELS); do \
	  test $(CLOCK_TABLE) -nt $(FLOW_BUILD)/$$level/final.done || \
	    { echo "FAIL: $(CLOCK_TABLE) is older than the final $$level, run make check-clock again"; exit 1; }; \
	done
	for level in $(HANDOFF_LEVELS); do \
	  views=$(HANDOFF)/$$level; \
	  $(call orfs,$$level) NUM_CORES=1 run RUN_SCRIPT=$(CURDIR)/scripts/pin_table.tcl RUN_LOG_NAME_STEM=handoff_pins \
	    PIN_TABLE=$$views/$${level}_pins.tsv || exit 1; \
	  arrivals=""; \
	  for mode in $(HANDOFF_MODES); do \
	    for corner in $(HANDOFF_CORNERS); do \
	      $(call orfs,$$level) NUM_CORES=$(HANDOFF_THREADS) run RUN_SCRIPT=$(CURDIR)/scripts/port_budgets.tcl \
	        RUN_LOG_NAME_STEM=handoff_budgets_$${mode}_$$corner CORNERS=$$corner HANDOFF_DIR=$$views \
	        HANDOFF_SDC=$$views/$$level.$$mode.sdc BUDGET_OUT=$$views/arrivals.$$mode.$$corner.tsv || exit 1; \
	      arrivals="$$arrivals --arrivals $$mode=$$views/arrivals.$$mode.$$corner.tsv"; \
	    done; \
	  done; \
	  scripts/budget_table.py --level $$level --sdc func=$$views/$$level.func.sdc --sdc shift=$$views/$$level.shift.sdc \
	    $$arrivals --pins $$views/$${level}_pins.tsv --clock-table $(CLOCK_TABLE) --partition-sdc constraints/eoc_partition.func.sdc \
	    --out $$views/$${level}_budgets.txt || exit 1; \
	  rm $$views/arrivals.*.tsv; \
	done
	$(MAKE) --no-print-directory check-pins

# Every port of the pin table against the LEF of the same hand-off.
check-pins:
	for level in $(HANDOFF_LEVELS); do \
	  scripts/check_pins.py --table $(HANDOFF)/$$level/$${level}_pins.tsv --lef $(HANDOFF)/$$level/$$level.lef || exit 1; \
	done

# The kept table moves one pin, puts one on another layer, turns one
# around, leaves one out and adds one that the LEF does not have.
PINS_CASE = tests/cases/pin_table_mismatch

check-pins-fault:
	mkdir -p $(FLOW_BUILD)
	if scripts/check_pins.py --table $(PINS_CASE)/eoc_partition_pins.tsv --lef $(PINS_CASE)/eoc_partition.lef \
	    > $(FLOW_BUILD)/check_pins_fault.log 2>&1; then \
	  echo "check_pins passed a pin table that disagrees with its LEF"; exit 1; \
	fi
	cat $(FLOW_BUILD)/check_pins_fault.log
	grep -q '^FAIL: eoc_partition: cfg_address\[1\]: at (49.440, 0.600) um in the table, (49.440, 0.500) um in the LEF$$' $(FLOW_BUILD)/check_pins_fault.log
	grep -q '^FAIL: eoc_partition: cfg_rdata\[0\]: layer Metal3 in the table, Metal4 in the LEF$$' $(FLOW_BUILD)/check_pins_fault.log
	grep -q '^FAIL: eoc_partition: rec_ready: direction output in the table, input in the LEF$$' $(FLOW_BUILD)/check_pins_fault.log
	grep -q '^FAIL: eoc_partition: row_valid is in the LEF but not in the pin table$$' $(FLOW_BUILD)/check_pins_fault.log
	grep -q '^FAIL: eoc_partition: scan_in\[4\] is in the pin table but not in the LEF$$' $(FLOW_BUILD)/check_pins_fault.log
	test $$(grep -c '^FAIL' $(FLOW_BUILD)/check_pins_fault.log) -eq 5

# The small text views of both levels, for the repository. GDS, netlists and
# SPEF stay in the build folder.
VIEWS_DIR ?= views
VIEW_FILES = $(foreach level,$(HANDOFF_LEVELS),$(addprefix $(level)/$(level),.lef .func.sdc .shift.sdc _pins.tsv _budgets.txt \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib)))

views: check-pins
	for file in $(VIEW_FILES); do \
	  head -n 1 $(HANDOFF)/$$file | grep -q 'Generated by ' || { echo "FAIL: $(HANDOFF)/$$file is not marked as generated"; exit 1; }; \
	done
	mkdir -p $(VIEWS_DIR)
	cp $(addprefix $(HANDOFF)/,$(VIEW_FILES)) $(VIEWS_DIR)/
	ls -l $(addprefix $(VIEWS_DIR)/,$(notdir $(VIEW_FILES)))

.PHONY: handoff-tables check-pins check-pins-fault views

# CELL COUNTS
CELL_COUNTS_LIBERTY = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# The partition is synthesized at every accepted ROW_FIFO_DEPTH as a
# parameter override of its own, the RTL is left as it is.
$(FLOW_BUILD)/cell_counts.txt: $(FLOW_BUILD)/eoc_top/synth.done
	for depth in $(FLOW_DEPTHS); do \
	  $(call orfs,eoc_partition) FLOW_VARIANT=depth$$depth \
	    VERILOG_TOP_PARAMS="ROW_FIFO_DEPTH $$depth" do-yosys-canonicalize do-yosys || exit 1; \
	done
	flow/lib/cell_counts.py --liberty $(CELL_COUNTS_LIBERTY) \
	  $(foreach depth,$(FLOW_DEPTHS),eoc_partition_depth$(depth)=$(FLOW_BUILD)/eoc_partition/reports/ihp-sg13g2/eoc_partition/depth$(depth)/synth_stat.txt) \
	  eoc_top=$(FLOW_BUILD)/eoc_top/reports/ihp-sg13g2/eoc_top/base/synth_stat.txt > $@
	cat $@

# Both levels as built, by module and by register. The table in runs/ is
# written again on every call, from a complete file in the build folder.
CELL_COUNTS_BY_MODULE = $(FLOW_BUILD)/cell_counts_by_module.txt
CELL_COUNTS_DEPTH = $(shell sed -n 's/.*parameter int ROW_FIFO_DEPTH = \([0-9]\).*/\1/p' $(FLOW_RTL)/partition/eoc_partition.sv)

cell-counts: $(FLOW_BUILD)/cell_counts.txt $(FLOW_BUILD)/eoc_partition/synth.done
	test -n "$(CELL_COUNTS_DEPTH)"
	flow/lib/cell_counts_by_module.py --liberty $(CELL_COUNTS_LIBERTY) --black-box eoc_partition \
	  "eoc_partition at ROW_FIFO_DEPTH $(CELL_COUNTS_DEPTH)=eoc_partition:$(FLOW_BUILD)/eoc_partition/reports/ihp-sg13g2/eoc_partition/base/synth_stat.txt:$(PARTITION_RESULTS)/1_2_yosys.v" \
	  "eoc_top=eoc_top:$(FLOW_BUILD)/eoc_top/reports/ihp-sg13g2/eoc_top/base/synth_stat.txt:$(TOP_RESULTS)/1_2_yosys.v" \
	  > $(CELL_COUNTS_BY_MODULE)
	cp $(CELL_COUNTS_BY_MODULE) runs/cell_counts_by_module.txt

# CI
# The partition through placement, held to its constraints in both modes,
# legal placement and macros, and a connected grid. Any STA warning about
# an object that is not found fails the run.
ci-flow: place-eoc_partition
	for mode in func shift; do \
	  $(call orfs,eoc_partition) run RUN_SCRIPT=$(CURDIR)/flow/lib/check_place.tcl RUN_LOG_NAME_STEM=3_check_$$mode \
	    CHECK_SDC=$(CURDIR)/constraints/eoc_partition.$$mode.sdc || exit 1; \
	  ! grep -E '^\[(WARNING|ERROR) STA-[0-9]+\].*(not found|no valid objects)' \
	    $(FLOW_BUILD)/eoc_partition/logs/ihp-sg13g2/eoc_partition/base/3_check_$$mode.log || exit 1; \
	done

early-inputs: place-eoc_partition synth-eoc_top

# FLOORPLAN CHECKS
check-floorplan: place-eoc_partition
	$(call orfs,eoc_partition) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl \
	  RUN_LOG_NAME_STEM=3_check_floorplan CHECK_ODB=$(PARTITION_PLACED_ODB)

check-floorplan-top: place-eoc_top
	$(call orfs,eoc_top) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl \
	  RUN_LOG_NAME_STEM=3_check_floorplan CHECK_ODB=$(TOP_PLACED_ODB)

# The case holds two planted faults: the lower SRAM row is not mirrored and
# two row pins are swapped. Both must be reported.
check-floorplan-fault:
	if $(call orfs,eoc_partition) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl \
	    RUN_LOG_NAME_STEM=check_floorplan_fault CHECK_ODB=$(CURDIR)/tests/cases/floorplan_fault/eoc_partition.def \
	    > $(FLOW_BUILD)/check_floorplan_fault.log 2>&1; then \
	  echo "check_floorplan passed a floorplan that breaks its rules"; exit 1; \
	fi
	grep -q '^FAIL' $(FLOW_BUILD)/check_floorplan_fault.log
	grep -q 'SRAM rows are not two R0 over two MX' $(FLOW_BUILD)/check_floorplan_fault.log
	grep -q 'row_data\[4\] is out of column order' $(FLOW_BUILD)/check_floorplan_fault.log
	grep '^FAIL\|^  ' $(FLOW_BUILD)/check_floorplan_fault.log

# The placed partition with the flop behind a clock gate's enable rebuilt as
# a plain flop. The partition keeps no flop out of scan.
UNSCANNED_CASE = $(FLOW_BUILD)/floorplan_unscanned

check-floorplan-scan-fault: place-eoc_partition
	mkdir -p $(UNSCANNED_CASE)
	$(call orfs,eoc_partition) run RUN_SCRIPT=$(CURDIR)/tests/cases/floorplan_unscanned/make_case.tcl \
	  RUN_LOG_NAME_STEM=floorplan_unscanned_case GOOD_ODB=$(PARTITION_PLACED_ODB) CASE_ODB=$(UNSCANNED_CASE)/3_place.odb
	if $(call orfs,eoc_partition) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl \
	    RUN_LOG_NAME_STEM=check_floorplan_unscanned CHECK_ODB=$(UNSCANNED_CASE)/3_place.odb \
	    > $(UNSCANNED_CASE)/check.log 2>&1; then \
	  echo "check_floorplan passed a partition with a flop kept out of scan"; exit 1; \
	fi
	grep -q '^FAIL: eoc_partition floorplan, 1 problems$$' $(UNSCANNED_CASE)/check.log
	grep '^  1 flops are not scan flops: ' $(UNSCANNED_CASE)/check.log

# SCAN FLUSH
# A pattern is shifted through every chain of the final netlists, the top
# with its four partitions. The broken case cuts one chain and must fail.
PARTITION_CHAINS = $(FLOW_BUILD)/eoc_partition/reports/ihp-sg13g2/eoc_partition/base/3_scan_chains.txt
TOP_CHAINS = $(FLOW_BUILD)/eoc_top/reports/ihp-sg13g2/eoc_top/base/3_scan_chains.txt
SCAN_BUILD = $(FLOW_BUILD)/scan

.PHONY: check-scan check-scan-fault check-clock check-clock-fault

check-scan: final-eoc_partition final-eoc_top
	scripts/check_scan.py --top eoc_partition --netlist $(PARTITION_RESULTS)/6_final.v \
	  --chains $(PARTITION_CHAINS) --work $(SCAN_BUILD)/eoc_partition
	scripts/check_scan.py --top eoc_top --netlist $(TOP_RESULTS)/6_final.v --netlist $(PARTITION_RESULTS)/6_final.v \
	  $(foreach copy,0 1 2 3,--chains $(PARTITION_CHAINS)) --chains $(TOP_CHAINS) --work $(SCAN_BUILD)/eoc_top

check-scan-fault: final-eoc_partition
	mkdir -p $(SCAN_BUILD)/fault
	tests/cases/scan_broken/make_case.py $(PARTITION_RESULTS)/6_final.v $(SCAN_BUILD)/fault/eoc_partition.v
	if scripts/check_scan.py --top eoc_partition --netlist $(SCAN_BUILD)/fault/eoc_partition.v \
	    --chains $(PARTITION_CHAINS) --work $(SCAN_BUILD)/fault > $(SCAN_BUILD)/fault.log 2>&1; then \
	  echo "check_scan passed a netlist with a cut chain"; exit 1; \
	fi
	grep 'do not flush' $(SCAN_BUILD)/fault.log

# CLOCK TREE
# Arrivals at every register and SRAM clock pin, one session for each level,
# mode and corner, then the table through both levels. With several corners in
# one session, OpenSTA gives clk_cfg one latency up to its gate for all. Each
# corner reads its hand-off SPEF, the extraction that sign-off and flat timing
# read (maximum RC slow, nominal typical, minimum RC fast). The flow's nominal
# SPEF is read too, in func mode at the slow and fast corners, for one line a
# corner that compares the two readings; only the first is judged.
CLOCK_BUILD = $(FLOW_BUILD)/clock
CLOCK_WINDOWS = --insertion-window slow=2.65:3.25 --insertion-window typ=1.77:2.22 --insertion-window fast=1.19:1.55

# $(1) level, $(2) mode, $(3) corner, $(4) SPEF, $(5) table
define clock_arrivals
	$(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/scripts/clock_latency.tcl \
	  RUN_LOG_NAME_STEM=clock_$(basename $(notdir $(5))) CORNERS=$(3) CHECK_SDC=$(CURDIR)/constraints/$(1).$(2).sdc \
	  CLOCK_SPEF=$(4) LATENCY_OUT=$(5)
endef

check-clock: $(HANDOFF)/eoc_partition/eoc_partition.gds $(HANDOFF)/eoc_top/eoc_top.gds
	mkdir -p $(CLOCK_BUILD)
	for level in eoc_partition eoc_top; do \
	  for mode in func shift; do \
	    for corner in slow typ fast; do \
	      $(call clock_arrivals,$$level,$$mode,$$corner,$(HANDOFF)/$$level/$${level}_$$corner.spef,$(CLOCK_BUILD)/$$level.$$mode.$$corner.tsv) \
	        || exit 1; \
	    done; \
	    { head -n 2 $(CLOCK_BUILD)/$$level.$$mode.slow.tsv; \
	      tail -q -n +3 $(CLOCK_BUILD)/$$level.$$mode.slow.tsv $(CLOCK_BUILD)/$$level.$$mode.typ.tsv \
	        $(CLOCK_BUILD)/$$level.$$mode.fast.tsv; } > $(CLOCK_BUILD)/$$level.$$mode.tsv; \
	  done; \
	  for corner in slow fast; do \
	    $(call clock_arrivals,$$level,func,$$corner,$(FLOW_BUILD)/$$level/results/ihp-sg13g2/$$level/base/6_final.spef,$(CLOCK_BUILD)/$$level.nominal.$$corner.tsv) \
	      || exit 1; \
	  done; \
	  { head -n 2 $(CLOCK_BUILD)/$$level.nominal.slow.tsv; \
	    tail -q -n +3 $(CLOCK_BUILD)/$$level.nominal.slow.tsv $(CLOCK_BUILD)/$$level.nominal.fast.tsv; } \
	    > $(CLOCK_BUILD)/$$level.nominal.tsv; \
	done
	scripts/clock_table.py --partition-func $(CLOCK_BUILD)/eoc_partition.func.tsv \
	  --partition-shift $(CLOCK_BUILD)/eoc_partition.shift.tsv --top-func $(CLOCK_BUILD)/eoc_top.func.tsv \
	  --top-shift $(CLOCK_BUILD)/eoc_top.shift.tsv --partition-func-sdc constraints/eoc_partition.func.sdc \
	  --partition-shift-sdc constraints/eoc_partition.shift.sdc $(CLOCK_WINDOWS) \
	  --partition-nominal $(CLOCK_BUILD)/eoc_partition.nominal.tsv --top-nominal $(CLOCK_BUILD)/eoc_top.nominal.tsv \
	  --out $(CLOCK_BUILD)/clock_table.txt

# u_partition2 reaches its pin at 0.660 ns in the kept tables (func, fast),
# below its window. A partition SDC without the window must fail as well.
CLOCK_CASE = tests/cases/clock_window
CLOCK_CASE_ARGS = --partition-func $(CLOCK_CASE)/eoc_partition.func.tsv --partition-shift $(CLOCK_CASE)/eoc_partition.shift.tsv \
  --top-func $(CLOCK_CASE)/eoc_top.func.tsv --top-shift $(CLOCK_CASE)/eoc_top.shift.tsv \
  --partition-func-sdc constraints/eoc_partition.func.sdc $(CLOCK_WINDOWS)

check-clock-fault:
	mkdir -p $(CLOCK_BUILD)/fault
	if scripts/clock_table.py $(CLOCK_CASE_ARGS) --partition-shift-sdc constraints/eoc_partition.shift.sdc \
	    --out $(CLOCK_BUILD)/fault/clock_table.txt > $(CLOCK_BUILD)/fault/window.log 2>&1; then \
	  echo "clock_table passed a partition pin outside its window"; exit 1; \
	fi
	grep '^FAIL: fast func u_partition2/clk_core pin: 0.660 ns below the window' $(CLOCK_BUILD)/fault/window.log
	if scripts/clock_table.py $(CLOCK_CASE_ARGS) --partition-shift-sdc constraints/eoc_top.shift.sdc \
	    --out $(CLOCK_BUILD)/fault/no_window.txt > $(CLOCK_BUILD)/fault/no_window.log 2>&1; then \
	  echo "clock_table passed a partition SDC without a pin window"; exit 1; \
	fi
	grep '^FAIL: .*eoc_top.shift.sdc: 0 clk_core_pin_window lines' $(CLOCK_BUILD)/fault/no_window.log
