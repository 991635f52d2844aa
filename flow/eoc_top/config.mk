include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export DESIGN_NAME = eoc_top
export DESIGN_NICKNAME = eoc_top

# SYNTHESIS
# The partition is a hardened block: its RTL gives the ports only.
export VERILOG_FILES = $(sort $(wildcard $(FLOW_RTL)/lib/*.sv)) $(sort $(wildcard $(FLOW_RTL)/partition/*.sv)) \
  $(sort $(wildcard $(FLOW_RTL)/top/*.sv))
export SYNTH_BLACKBOXES = eoc_partition
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/eoc_top/synth.tcl
export SDC_FILE = $(PROJECT_ROOT)/constraints/eoc_top.func.sdc

SRAM = RM_IHPSG13_2P_256x32_c2_bm_bist
ABSTRACT = $(WORK_HOME)/../eoc_partition/abstract
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef $(ABSTRACT)/eoc_partition.lef
# The single-port SRAM is only named in the RTL that the partition takes.
SRAM_1P = RM_IHPSG13_1P_256x32_c2_bm_bist
export ADDITIONAL_LIBS = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib $(SRAM_DIR)/lib/$(SRAM_1P)_slow_1p08V_125C.lib
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib $(ABSTRACT)/eoc_partition_slow.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib $(ABSTRACT)/eoc_partition_fast.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib $(ABSTRACT)/eoc_partition_typ.lib
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM).gds $(WORK_HOME)/../eoc_partition/results/ihp-sg13g2/eoc_partition/base/6_final.gds
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_LIBS)

# FLOORPLAN
# Four partitions with their gaps, the stream column, the band under them and
# the row-buffer strip over them (Implementation, Top floorplan).
export DIE_AREA = 0 0 4487.04 1338.12
export CORE_AREA = 11.52 11.34 4475.52 1326.78

export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/eoc_top/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/eoc_top/macros.tcl
# The row port buffers are fixed after the macro placer, which stops on any
# fixed standard cell.
export POST_MACRO_PLACE_TCL = $(PROJECT_ROOT)/flow/eoc_top/row_buffers.tcl
export PDN_TCL = $(PROJECT_ROOT)/flow/eoc_top/pdn.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

# PLACEMENT
export PLACE_DENSITY = 0.55
# Each chain runs east to west in one pass, from the last partition towards
# the scan pins on the west edge.
export SCAN_STRIPE = 1400
export SCAN_START = east

# CLOCK TREE
# The register tree spans the 4.4 mm band. Buffers 100 um apart made it 20
# deep and 4.4 ns long, so the top takes 200 um (3.6 ns).
export CTS_BUF_DISTANCE = 200

# ROUTING
export FASTROUTE_TCL = $(PROJECT_ROOT)/flow/eoc_top/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/eoc_top/antenna.tcl
