# Flow settings by stage

# Design
TOP := tau_engine
DESIGN_JSON ?= design.json
SDC_FUNC ?= constraints/tau_engine_func.sdc
RTL_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
THREADS ?= 8

# Kit
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef
TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
MACROS := fakeram_32x46 fakeram_256x128
MACRO_LEFS := $(foreach m,$(MACROS),$(LEF_DIR)/$(m).lef)
MACRO_LIBS := $(foreach m,$(MACROS),$(LIB_DIR)/$(m).lib)
RC_TCL := $(PLATFORM_DIR)/setRC.tcl
TRACKS_TCL := $(PLATFORM_DIR)/openRoad/make_tracks.tcl

# LVT carries the flops; SLVT is only for paths that need it, and for the
# clock tree's buffers and gates (below)
VTS := L SL
VT_NAMES := L=LVT SL=SLVT
vt_name = $(patsubst $(1)=%,%,$(filter $(1)=%,$(VT_NAMES)))
corner_libs = $(foreach vt,$(2),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(call vt_name,$(vt))_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(call vt_name,$(vt))_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(call vt_name,$(vt))_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(call vt_name,$(vt))_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(call vt_name,$(vt))_$(1)_nldm_220123.lib)
SLOW_LIBS := $(call corner_libs,SS,$(VTS))
FAST_LIBS := $(call corner_libs,FF,$(VTS))
CELL_LEFS := $(foreach vt,$(VTS),$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
KIT_FILES := $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(MACRO_LIBS) $(SLOW_LIBS) $(FAST_LIBS) $(RC_TCL) $(TRACKS_TCL)

# Synthesis
SYNTH_VTS ?= L SL
SYNTH_LIBS = $(call corner_libs,SS,$(SYNTH_VTS))
SYNTH_SEQ_LIB := $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
# Kogge-Stone carries in place of the default ripple, for the counters and accumulators
SYNTH_ARGS ?= -booth -extra-map +/choices/kogge-stone.v
# DFFHQx4 has no scan twin, so flops must map to DFFHQN
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
CLOCK_PERIOD := 941
ABC_DRIVER := BUFx2_ASAP7_75t_L
ABC_LOAD := 3.9
TIEHI := TIEHIx1_ASAP7_75t_L H
TIELO := TIELOx1_ASAP7_75t_L L
MIN_BUFFER := BUFx2_ASAP7_75t_L A Y

# Floorplan
CORE_UTILIZATION ?= 54
CORE_ASPECT := 1.5
CORE_MARGIN := 2.16
# um, fixed at RTL freeze from the measured cell area at 54% (doc/plan.rst,
# Outline): a 201.69 x 134.46 um die
CORE_WIDTH := 197.37
MACRO_HALO := 2.0
TAP_CELL := TAPCELL_ASAP7_75t_L
TAP_DISTANCE := 25
SIGNAL_LAYERS := M2-M7
CLOCK_LAYERS := M4-M7

# Clock groups, made before scan stitching (flow/clock_groups.tcl): each
# clock gate with more registers than this is cloned by placement cluster,
# and the free-running registers go behind clock buffers in groups of this
# size, so that every branch of the tree has the same structure
CLOCK_GROUP_SIZE := 100
# um: a group wider than this is split too; 40 made 171 clones and slowed
# the trunk, with no limit a wide group's far registers came 25 ps late.
# Since the leaf level is a star of leaf buffers below each root, a root's
# delay to its leaves follows its star's length (correlation 0.83 on
# full-09's first tree, 20 to 69 ps): on that placement 80 um left 72.1 ps
# of spread at global route, 60 um 59.3 ps and 50 um 55.4 ps, with 30, 42
# and 108 balancing buffers; the standard cells took 14.44 mW at full load
# and 1.58 mW idle at 80 um, 14.46 and 1.61 mW at 60 um (run record power-01)
CLOCK_GROUP_SPAN := 60
CLOCK_GROUP_BUFFER := BUFx4_ASAP7_75t_SL

# Scan
SCAN_CHAINS := 8
SCAN_BALANCE_PCT := 10

# Scan flops that belong to no chain: the spare flops of the spare base
# and its metal revision (spare/settings.mk); none in release 1.2
SCAN_EXCLUDE ?=

# Spare-cell islands (flow/spares.tcl): none in release 1.2
SPARE_MIX ?=
SPARE_PITCH ?=
SPARE_REACH ?=
SPARE_TIE_FANOUT ?=
SPARE_PREFIX ?=
SPARE_ISLANDS ?=
SPARE_SHARE_MAX ?=

# Placement
PLACE_DENSITY ?= 0.62
CELL_PADDING := 1

# Repair
SETUP_MARGIN := 0
REPAIR_MAX_UTILIZATION := 70
SLVT_MAX_PCT := 32

# Clock tree
SDC_SHIFT ?= constraints/tau_engine_shift.sdc
# SLVT and the larger buffers: in full-06's tree the trunk took 197 ps of
# the mean, in stages of 35 to 54 ps (BUFx8 at most). On full-06's
# placement (trial-07) SLVT alone took the late arrival at SS from 311.0 to
# 265.5 ps mean and the spread from 77.0 to 67.2 ps; BUFx12f and BUFx16f in
# the list, and BUFx16f at the root, then to 255.8 and 57.5 ps.
# The builder gives every buffer of a tree the root's master. Since release
# 1.2 it builds only the trunk (the leaf level below, CLOCK_LEAF_*), and on
# full-08's placement a BUFx12f trunk took 0.035 mW less at TT than a
# BUFx16f one, with the mean and spread at the tree stage within 1.1 ps
# (run record power-01).
CTS_ROOT_BUFFER := BUFx12f_ASAP7_75t_SL
CTS_BUFFERS := BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
CTS_CLUSTER_SIZE := 20
CTS_CLUSTER_DIAMETER := 40
# Leaf level of the tree, built by flow/clock_tools.tcl below each clock
# gate and group buffer: one buffer for each placement cluster of at most
# CLOCK_LEAF_SIZE registers within CLOCK_LEAF_SPAN um, on the smallest LVT
# master whose load limit (fF, pins and estimated wire) its net keeps. On
# full-08's placement the leaf nets came to 14 fF (median) and 30 fF at
# most at global route, where a BUFx4's farthest pin read 50 to 58 ps of
# slew at TT with 20 to 23 fF (76 ps with 30), against the 60 ps limit on
# clock slew; BUFx4 is kept to 16 fF.
CLOCK_LEAF_BUFFER := BUFx4_ASAP7_75t_L
CLOCK_LEAF_SIZE := 20
CLOCK_LEAF_SPAN := 40
CLOCK_LEAF_MASTERS := BUFx4_ASAP7_75t_L 16 BUFx6f_ASAP7_75t_L 24 BUFx8_ASAP7_75t_L 32 BUFx12f_ASAP7_75t_L 1000
# Every core_clk clock gate is put on this master before the tree: the
# ICGx2 that synthesis maps took 88 ps to drive an SRAM's 25 fF clock pin
CLOCK_GATE_CELL := ICGx5_ASAP7_75t_SL
# After the tree, each clock group earlier than this percentile of the
# groups' mean arrival by more than the tolerance (ps, about half a
# buffer's delay) gets a clock buffer at its clock input, one a pass
CLOCK_BALANCE_PERCENTILE := 50
CLOCK_BALANCE_TOLERANCE := 12
CLOCK_BALANCE_BUFFER := BUFx2_ASAP7_75t_SL
CLOCK_BALANCE_PASSES := 5
# Margins in ps against the difference between the flow's parasitics and
# sign-off's extraction, which the first full run measured at up to 9 ps.
# In full-05 hold fell 7.5 ps from placement to global route, 5.9 ps from
# global to detailed route and 4.7 ps in the ECO's reroute, and the flow's
# last figure was within 0.2 ps of sign-off's, so 10 ps leaves 2 to 5 ps
# after each step; less would leave a miss to the next one
HOLD_MARGIN := 10
ROUTE_SETUP_MARGIN := 10
# Percent below the slew and capacitance limits that the repair after global
# routing aims at; full-02 ended up to 17% over the 320 ps slew limit
ROUTE_SLEW_MARGIN := 20
HOLD_MAX_BUFFER_PCT := 30
# Delay cells, for hold repair only
HOLD_CELLS := HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L

# Routing
ROUTING_ADJUSTMENT := 0.3
DETAIL_ROUTE_ITERATIONS := 64

# Finish
FILL_CELLS := $(foreach vt,$(VTS),FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))
RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
TYPICAL_LIBS = $(call corner_libs,TT,$(VTS))

# Timing ECO on the routed database
ECO_SETUP_MARGIN := 10
ECO_HOLD_MARGIN := 10
ECO_REPAIR := 1
# Percent: a functional step whose worst slew, at either corner, lies
# closer than this to its limit repairs slew to ROUTE_SLEW_MARGIN. On
# full-08's final database that margin took 14 buffers on 13 nets and left
# 242.8 ps at the fast corner (319.6 before)
ECO_SLEW_MARGIN := 10
# Functional repair rounds at most, each on the route of the one before
ECO_FUNC_ROUNDS := 3
# Incremental routes again after a pin without access, before every net is
# routed again
ECO_ACCESS_RETRIES := 2
# A repair that changes at most this many cells routes only their nets (and
# their neighbours') again. More, and every signal wire is routed again from
# the guides: on full-03, 796 changed cells routed incrementally stopped at
# DRT-1231 on pins of untouched nets in each of three attempts. An
# incremental route that stops so falls back to the full one.
ECO_INCREMENTAL_CELLS := 100
# Shift-mode hold repair leaves alone the nets with less functional setup
# slack than this (ps): the 10 ps setup margin and an HB4 delay cell, which
# adds up to 76 ps at SS
ECO_SHIFT_GUARD := 90
