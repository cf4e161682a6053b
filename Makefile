# Solleret-L2 build. Targets are LEVEL-STAGE, such as l2_bank-place_global.
# A stage is redone when the content of its inputs changes: each stage has a stamp file that
# holds the hash of its inputs and is rewritten only when that hash changes.

include tools/tools.mk
-include tb/bench.mk
-include model/murphi/model.mk
-include checks/flat_timing.mk

.DEFAULT_GOAL := all
.DELETE_ON_ERROR:
.PHONY: all ci-flow eqcheck clean FORCE

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
# Python with the klayout module, for the GDS
PYTHON_EXE ?= python3
PLATFORM := $(FLOW_HOME)/platforms/asap7
LEVELS   := l2_bank solleret_l2

# Kit: ASAP7 cells of three thresholds at the slow corner, and the SRAM macros
LIB_DIR   := $(PLATFORM)/lib/NLDM
CELL_LIBS := $(foreach vt,RVT LVT SLVT, \
               $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
               $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
               $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
               $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
               $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
# The same cells at another corner (ss, tt or ff). The stages from the clock tree on time hold at
# the fast corner too, and a partition's views take all three.
corner_tag = $(if $(filter ss,$1),SS,$(if $(filter tt,$1),TT,FF))
cell_libs_at = $(subst _SS_,_$(call corner_tag,$1)_,$(CELL_LIBS))
CELL_LIBS_FAST := $(call cell_libs_at,ff)
CELL_GDS  := $(foreach vt,R L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
CELL_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
             $(foreach vt,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACROS    := fakeram7_64x28 fakeram_256x128 fakeram_256x64 fakeregfile_32x46

MACROS_l2_bank := $(MACROS)
MACROS_solleret_l2 := $(MACROS)

# Hardened partitions of a level, which it reads as views of their own layout
PARTITIONS_l2_bank     :=
PARTITIONS_solleret_l2 := l2_bank
partition_libs = $(foreach partition,$(PARTITIONS_$1),build/$(partition)/views/$(partition)_ss.lib)
partition_lefs = $(foreach partition,$(PARTITIONS_$1),build/$(partition)/views/$(partition).lef)
partition_libs_at = $(foreach partition,$(PARTITIONS_$1),build/$(partition)/views/$(partition)_$2.lib)
partition_gds  = $(foreach partition,$(PARTITIONS_$1),build/$(partition)/final.gds)

# RTL: the shared package first, then every package, then the rest
RTL_SHARED   := $(wildcard rtl/common/*.sv rtl/cells/*.sv rtl/mem/*.sv)
rtl_ordered   = rtl/common/l2_pkg.sv $(filter %_pkg.sv,$(filter-out rtl/common/l2_pkg.sv,$1)) \
                $(filter-out %_pkg.sv,$1)
RTL_l2_bank  := $(call rtl_ordered,$(RTL_SHARED) $(wildcard rtl/bank/*.sv))
RTL_solleret_l2 := $(call rtl_ordered,$(RTL_SHARED) $(wildcard rtl/bank/*.sv rtl/top/*.sv))

# Stages after synthesis, each an OpenROAD script with a checkpoint of the same name
PNR_STAGES := floorplan pdn scan_swap place_global scan_stitch place_detail cts route_global route eco_test eco_capture eco
checkpoint_floorplan    := 1_floorplan
checkpoint_pdn          := 2_pdn
checkpoint_scan_swap    := 3_scan_swap
checkpoint_place_global := 4_place_global
checkpoint_scan_stitch  := 5_scan_stitch
checkpoint_place_detail := 6_place_detail
checkpoint_cts          := 7_cts
checkpoint_route_global := 8_route_global
checkpoint_route        := 9_route
checkpoint_eco_test  := 10_eco_test
checkpoint_eco_capture := 11_eco_capture
checkpoint_eco          := final

# $(call stamp,FILE,INPUTS,SETTINGS): FILE holds the hashes of the inputs and the settings,
# and is rewritten only when they change.
stamp = mkdir -p $(dir $1) && { sha256sum $2; echo '$3'; } > $1.new && \
        if cmp -s $1.new $1; then rm $1.new; else mv $1.new $1; fi

# Stage rules of one level. $1 is the level.
define level_rules
$1_BUILD       := build/$1
$1_SDC         := constraints/$1/func.sdc
$1_CONSTRAINTS := $$(wildcard constraints/$1/*.sdc constraints/$1/*.tcl)
$1_FLOW_COMMON := flow/common.tcl $$(wildcard flow/$1/*.tcl)

# The scripts of every stage of the level read these from the environment.
build/$1/%: export LEVEL       := $1
build/$1/%: export BUILD_DIR   := build/$1
build/$1/%: export SDC_FUNC    := $$($1_SDC)
build/$1/%: export THREADS     := $(THREADS)
build/$1/%: export KIT_LIBERTY := $(CELL_LIBS) $$(MACROS_$1:%=$(LIB_DIR)/%.lib) $$(call partition_libs,$1)
build/$1/%: export KIT_LEFS    := $(CELL_LEFS) $$(MACROS_$1:%=$(PLATFORM)/lef/%.lef) $$(call partition_lefs,$1)
build/$1/%: export SYNTH_PARTITIONS := $$(PARTITIONS_$1)
build/$1/%: export KIT_LIBERTY_FAST := $(CELL_LIBS_FAST) $$(MACROS_$1:%=$(LIB_DIR)/%.lib) $$(call partition_libs_at,$1,ff)

.PHONY: $1 $1-synth $(PNR_STAGES:%=$1-%) $1-report $1-pictures $1-views $1-gds
$1: $1-report $1-pictures $1-views $1-gds

$$($1_BUILD)/stamps/synth: $$(call partition_libs,$1) FORCE
	@$$(call stamp,$$@,$$(RTL_$1) $$(call partition_libs,$1) $$($1_CONSTRAINTS) $(SYNTH_SCRIPT) tools/tools.mk,$$(RTL_$1) $$(MACROS_$1))

$$($1_BUILD)/synth.v: $$($1_BUILD)/stamps/synth
	@echo "$1: synthesis"
	@SYNTH_TOP=$1 SYNTH_RTL="$$(RTL_$1)" $(SYNTH_CMD) > $$($1_BUILD)/synth.log 2>&1 \
	  || { tail -20 $$($1_BUILD)/synth.log; exit 1; }

$1-synth: $$($1_BUILD)/synth.v

$$(eval $$(call stage_rules,$1,floorplan,$$($1_BUILD)/synth.v))
$$(eval $$(call stage_rules,$1,pdn,$$($1_BUILD)/1_floorplan.odb))
$$(eval $$(call stage_rules,$1,scan_swap,$$($1_BUILD)/2_pdn.odb))
$$(eval $$(call stage_rules,$1,place_global,$$($1_BUILD)/3_scan_swap.odb))
$$(eval $$(call stage_rules,$1,scan_stitch,$$($1_BUILD)/4_place_global.odb))
$$(eval $$(call stage_rules,$1,place_detail,$$($1_BUILD)/5_scan_stitch.odb))
$$(eval $$(call stage_rules,$1,report,$$($1_BUILD)/6_place_detail.odb,reports/summary.txt))

# Clock tree and routing time at the slow and the fast corner.
$1_CLOCKED_INPUTS := flow/corners.tcl $(CELL_LIBS_FAST) $$(call partition_libs_at,$1,ff)
$$(eval $$(call stage_rules,$1,cts,$$($1_BUILD)/6_place_detail.odb,,$$($1_CLOCKED_INPUTS)))
$$(eval $$(call stage_rules,$1,route_global,$$($1_BUILD)/7_cts.odb,,$$($1_CLOCKED_INPUTS)))
$$(eval $$(call stage_rules,$1,route,$$($1_BUILD)/8_route_global.odb,,$$($1_CLOCKED_INPUTS)))
$$(eval $$(call stage_rules,$1,eco_test,$$($1_BUILD)/9_route.odb,,$$($1_CLOCKED_INPUTS) flow/eco_steps.tcl))
$$(eval $$(call stage_rules,$1,eco_capture,$$($1_BUILD)/10_eco_test.odb,,$$($1_CLOCKED_INPUTS) flow/eco_steps.tcl))
$$(eval $$(call stage_rules,$1,eco,$$($1_BUILD)/11_eco_capture.odb,,$$($1_CLOCKED_INPUTS) flow/eco_steps.tcl))

# Views of the routed layout for the level above: an abstract and a netlist, and one timing view
# a corner, each written in a session that has only that corner loaded.
$1_VIEWS := $$(foreach corner,ss tt ff,$$($1_BUILD)/views/$1_$$(corner).lib)
# A view at one corner reads the partitions' views at that corner; every corner's are named here,
# since a pattern rule can't name its stem among its inputs.
$$($1_BUILD)/views/$1_%.lib: $$($1_BUILD)/final.odb flow/views.tcl $$($1_FLOW_COMMON) $$($1_CONSTRAINTS) \
                             $$(foreach corner,ss tt ff,$$(call partition_libs_at,$1,$$(corner)))
	@mkdir -p $$(@D)
	@echo "$1: $$* view"
	@VIEW_CORNER=$$* VIEW_LIBERTY="$$(call cell_libs_at,$$*) $$(MACROS_$1:%=$(LIB_DIR)/%.lib) $$(call partition_libs_at,$1,$$*)" \
	  $(PNR_CMD) -threads $(THREADS) flow/views.tcl > $$($1_BUILD)/views/$$*.log 2>&1 \
	  || { tail -20 $$($1_BUILD)/views/$$*.log; exit 1; }
$$($1_BUILD)/views/$1.lef $$($1_BUILD)/views/$1.v: $$($1_BUILD)/views/$1_ss.lib
	@test -s $$@ || { echo "the slow view's session wrote no $$@"; exit 1; }
$1-views: $$($1_VIEWS) $$($1_BUILD)/views/$1.lef $$($1_BUILD)/views/$1.v

# GDS: the routed DEF streamed with the kit's cells, and the partitions' own GDS, as instances
$$($1_BUILD)/final.gds: $$($1_BUILD)/final.odb flow/gds.py $$(call partition_gds,$1)
	@echo "$1: gds"
	@GDS_FILES="$(CELL_GDS) $$(call partition_gds,$1)" $(PYTHON_EXE) flow/gds.py $$($1_BUILD)/final.def $$@ \
	  > $$($1_BUILD)/gds.log 2>&1 \
	  || { tail -20 $$($1_BUILD)/gds.log; exit 1; }
$1-gds: $$($1_BUILD)/final.gds

$1-place: $1-place_detail

# Pictures, drawn from each stage's DEF
$1_PICTURES := $$(foreach stage,1_floorplan 2_pdn 6_place_detail final,$$($1_BUILD)/pictures/$$(stage).png)
$$($1_BUILD)/pictures/%.png: $$($1_BUILD)/%.odb flow/picture.tcl
	@mkdir -p $$(@D)
	@echo "$1: picture of $$*"
	@PICTURE_DEF=$$($1_BUILD)/$$*.def PICTURE_PNG=$$@ $(VIEW_CMD) flow/picture.tcl \
	  > $$($1_BUILD)/pictures/$$*.log 2>&1 || { tail -20 $$($1_BUILD)/pictures/$$*.log; exit 1; }
	@test -s $$@ || { echo "no picture written: $$@"; exit 1; }
$1-pictures: $$($1_PICTURES)
endef

# One OpenROAD stage. $1 level, $2 stage, $3 the checkpoint it reads, $4 its result if not a checkpoint,
# $5 further inputs.
define stage_rules
$1_$2_RESULT := $$($1_BUILD)/$$(or $4,$$(checkpoint_$2).odb)

$$($1_BUILD)/stamps/$2: $3 $$(call partition_lefs,$1) $5 FORCE
	@$$(call stamp,$$@,$3 $$(call partition_lefs,$1) $$(call partition_libs,$1) flow/$2.tcl $$($1_FLOW_COMMON) $$($1_CONSTRAINTS) tools/tools.mk $5,$$($1_SDC) $$(MACROS_$1))

$$($1_$2_RESULT): $$($1_BUILD)/stamps/$2
	@echo "$1: $2"
	@$(PNR_CMD) -threads $(THREADS) flow/$2.tcl > $$($1_BUILD)/$2.log 2>&1 \
	  || { tail -20 $$($1_BUILD)/$2.log; exit 1; }

$1-$2: $$($1_$2_RESULT)
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# The top joins once the bank's flow writes its views.
all: l2_bank

# CI: the bank through global placement and scan stitching. The stages stop on an unconstrained
# endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply.
ci-flow: l2_bank-scan_stitch

# Equivalence of the last netlist of ci-flow with the RTL
EQUIV_WORK := build/l2_bank/eqcheck
eqcheck: l2_bank-scan_stitch
	EQ_TOP=l2_bank EQ_NETLIST=build/l2_bank/5_scan_stitch.v EQ_STAGES=build/l2_bank/stages \
	EQ_WORK=$(EQUIV_WORK) EQ_RTL="$(RTL_l2_bank)" EQ_CLOCKS="clk" \
	EQ_LIBERTY="$(CELL_LIBS) $(MACROS_l2_bank:%=$(LIB_DIR)/%.lib)" \
	  $(EQUIV_RUN)

clean:
	rm -rf $(LEVELS:%=build/%)

FORCE:

# ----------------------------------------------------------------------------------------------
# Own checks: the targets that the sign-off command does not measure (checks/, tests/checks/)
#   checks           every check on each level's newest layout, and the summed IR drop
#   check-floorplan  floorplan and scan targets on the placed design of the CI flow
#   check-selftest   each check passes on good small layouts and fails on bad copies of them
# ----------------------------------------------------------------------------------------------
.PHONY: checks check-floorplan check-selftest

# The newest layout of a level: its final DEF, else the DEF of its last numbered stage
check_def  = $(or $(wildcard build/$1/final.def),$(lastword $(shell ls build/$1/[0-9]*_*.def 2>/dev/null | sort -V)))
check_lefs = $(CELL_LEFS) $(MACROS_$1:%=$(PLATFORM)/lef/%.lef) $(call partition_lefs,$1)

CHECK_DEF_l2_bank     ?= $(call check_def,l2_bank)
CHECK_DEF_solleret_l2 ?= $(call check_def,solleret_l2)

# Sign-off runs of both levels on the functional and on the shift workload, each with the
# checks power and ir: top and partition, functional, then top and partition, shift.
IR_REPORTS ?= build/signoff/solleret_l2/report.json build/signoff/l2_bank/report.json \
              build/signoff/solleret_l2_shift/report.json build/signoff/l2_bank_shift/report.json

checks:
	@status=0; \
	CHECK_LEFS="$(call check_lefs,l2_bank)" checks/run_checks.sh layout l2_bank "$(CHECK_DEF_l2_bank)" \
	  vt_share hold_buffers utilization scan_chains || status=1; \
	CHECK_LEFS="$(call check_lefs,solleret_l2)" CHECK_PARTITION_DEF="$(CHECK_DEF_l2_bank)" \
	  checks/run_checks.sh layout solleret_l2 "$(CHECK_DEF_solleret_l2)" \
	  vt_share hold_buffers utilization channels pin_order scan_chains || status=1; \
	checks/run_checks.sh ir $(IR_REPORTS) || status=1; \
	exit $$status

check-floorplan: ci-flow
	CHECK_LEFS="$(call check_lefs,l2_bank)" checks/floorplan_ci.sh

check-selftest:
	tests/checks/run.sh

# ----------------------------------------------------------------------------------------------
# CI: the README's test command. tests/ci.sh runs each step and closes with 'N passed, N failed'.
#   ci-top-synth  the top synthesized with its partitions as black boxes, for the early
#                 sign-off of its constraints; the CI flow builds no partition views.
# ----------------------------------------------------------------------------------------------
.PHONY: ci ci-top-synth

ci:
	tests/ci.sh

CI_TOP_BUILD := build/ci/solleret_l2
ci-top-synth:
	mkdir -p $(CI_TOP_BUILD)
	BUILD_DIR=$(CI_TOP_BUILD) THREADS=$(THREADS) SYNTH_TOP=solleret_l2 SYNTH_PARTITIONS=l2_bank \
	SYNTH_RTL="$(RTL_solleret_l2)" SDC_FUNC=constraints/solleret_l2/func.sdc \
	KIT_LIBERTY="$(CELL_LIBS) $(MACROS:%=$(LIB_DIR)/%.lib)" KIT_LEFS="$(CELL_LEFS) $(MACROS:%=$(PLATFORM)/lef/%.lef)" \
	  $(SYNTH_CMD) > $(CI_TOP_BUILD)/synth.log 2>&1 || { tail -20 $(CI_TOP_BUILD)/synth.log; exit 1; }

# ----------------------------------------------------------------------------------------------
# Four-state reset check: the top in the simulator with every register and memory starting
# unknown; after both resets no control output may be unknown (tests/xcheck/, tools/xcheck.sh).
# ----------------------------------------------------------------------------------------------
.PHONY: xcheck

xcheck:
	tools/xcheck.sh

# ----------------------------------------------------------------------------------------------
# Scan shift simulation through every chain, in shift mode on the shift phases (tests/shift/,
# tools/shiftsim.sh). The result goes to build/LEVEL/shiftsim.log, whose last line is its
# MEASURE line.
#   shiftsim-LEVEL         the level's final netlist, else its stitched one; SHIFT_NETLIST_LEVEL
#                          names another. The top takes the bank's netlist and chains beside its own.
#   shiftsim-selftest      the simulation fails on copies of the bank's stitched netlist with a
#                          chain cut and with two flops of a chain swapped
#   shiftsim-selftest-top  it fails on a copy of the top's netlist whose shift-phase count runs on
#                          through a capture
# ----------------------------------------------------------------------------------------------
.PHONY: shiftsim-l2_bank shiftsim-solleret_l2 shiftsim-selftest shiftsim-selftest-top

shift_netlist = $(or $(wildcard build/$1/views/$1.v),build/$1/5_scan_stitch.v)
SHIFT_NETLIST_l2_bank     ?= $(call shift_netlist,l2_bank)
SHIFT_NETLIST_solleret_l2 ?= $(call shift_netlist,solleret_l2)
SHIFT_CHAINS_l2_bank      ?= build/l2_bank/scan_chains.txt
SHIFT_CHAINS_solleret_l2  ?= build/solleret_l2/scan_chains.txt

shiftsim-l2_bank:
	tools/shiftsim.sh l2_bank $(SHIFT_NETLIST_l2_bank) $(SHIFT_CHAINS_l2_bank)

shiftsim-solleret_l2:
	tools/shiftsim.sh solleret_l2 $(SHIFT_NETLIST_solleret_l2) $(SHIFT_CHAINS_solleret_l2) \
	  $(SHIFT_NETLIST_l2_bank) $(SHIFT_CHAINS_l2_bank)

shiftsim-selftest:
	tests/shift/selftest.sh bank build/l2_bank/5_scan_stitch.v $(SHIFT_CHAINS_l2_bank)

shiftsim-selftest-top:
	tests/shift/selftest.sh top $(SHIFT_NETLIST_solleret_l2) $(SHIFT_CHAINS_solleret_l2) \
	  $(SHIFT_NETLIST_l2_bank) $(SHIFT_CHAINS_l2_bank)

# ----------------------------------------------------------------------------------------------
# Top level (solleret_l2, flow/solleret_l2/): its bumps as power sources for sign-off, and the
# early sign-off of its placed layout.
#   solleret_l2-bumps  writes flow/solleret_l2/bumps.toml from the top's and the bank's settings,
#                      which signoff/solleret_l2.toml can include; commit it with them
#   solleret_l2-early  signoff --early on the placed top, into build/solleret_l2/signoff_early
# ----------------------------------------------------------------------------------------------
.PHONY: solleret_l2-bumps solleret_l2-early

flow/solleret_l2/bumps.toml: flow/solleret_l2/bumps.tcl flow/solleret_l2/settings.tcl flow/l2_bank/settings.tcl
	tclsh flow/solleret_l2/bumps.tcl $@

solleret_l2-bumps: flow/solleret_l2/bumps.toml

solleret_l2-early: build/solleret_l2/6_place_detail.odb
	signoff run signoff/solleret_l2.toml -j $(THREADS) --early build/solleret_l2/placed.def \
	  --out build/solleret_l2/signoff_early

# ----------------------------------------------------------------------------------------------
# Sign-off of every level from this checkout: both levels built to GDS, the whole sign-off run of
# each on the functional workload, the power and IR checks on the shift workload, then the
# project's own checks. Every step runs; any failure fails the target.
# ----------------------------------------------------------------------------------------------
.PHONY: signoff

SIGNOFF_LEVELS := l2_bank solleret_l2
# Cores for the sign-off runs, and --record where a release run writes its figures to
# runs/signoff.csv (make signoff THREADS=8 SIGNOFF_JOBS=10 SIGNOFF_RECORD=--record).
SIGNOFF_JOBS   ?= $(THREADS)
SIGNOFF_RECORD ?=

# A level that fails to build is still judged, so that the others' runs go on.
signoff:
	@status=0; \
	for level in $(SIGNOFF_LEVELS); do \
	  $(MAKE) $$level || status=1; \
	  signoff run signoff/$$level.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out build/signoff/$$level || status=1; \
	  signoff run signoff/$${level}_shift.toml -j $(SIGNOFF_JOBS) --only power,ir \
	    --out build/signoff/$${level}_shift || status=1; \
	done; \
	$(MAKE) checks || status=1; \
	$(MAKE) flat-timing || status=1; \
	$(MAKE) shiftsim-l2_bank shiftsim-solleret_l2 || status=1; \
	exit $$status
