# Inkberry-TAU implementation flow

SHELL := /bin/bash
.DEFAULT_GOAL := place

include flow/settings.mk
# A speed grade's own settings (GRADE=1125: grade_1125/settings.mk)
ifneq ($(GRADE),)
include grade_$(GRADE)/settings.mk
endif
# The spare base's own settings (SPARE=1: spare/settings.mk)
ifneq ($(SPARE),)
include spare/settings.mk
endif
FLOORPLAN_SCRIPT ?= flow/floorplan.tcl
FOOTPRINT ?=
# Release 1.2's placement of its named cells, where a grade's global
# placement starts (scripts/place_start.tcl); empty for release 1.2
PLACE_START ?=
# The bench whose workload gives the power report's activity, and the
# cases it reads where a revision has its own
BENCH ?= tb/tau_engine_tb.sv
CASES ?=

FLOW_DIR ?= build/flow
REPORT_DIR = $(FLOW_DIR)/reports
STAGE := scripts/stage.sh

export TOP DESIGN_JSON SDC_FUNC RTL_FILES THREADS FLOW_DIR REPORT_DIR FOOTPRINT BENCH PLACE_START
export PLATFORM_DIR TECH_LEF CELL_LEFS MACRO_LEFS MACRO_LIBS MACROS RC_TCL TRACKS_TCL SLOW_LIBS FAST_LIBS VTS
export SYNTH_LIBS SYNTH_SEQ_LIB SYNTH_ARGS DONT_USE CLOCK_PERIOD ABC_DRIVER ABC_LOAD TIEHI TIELO MIN_BUFFER
export CORE_UTILIZATION CORE_ASPECT CORE_MARGIN CORE_WIDTH MACRO_HALO TAP_CELL TAP_DISTANCE SIGNAL_LAYERS CLOCK_LAYERS
export CLOCK_GROUP_SIZE CLOCK_GROUP_SPAN CLOCK_GROUP_BUFFER SCAN_CHAINS SCAN_BALANCE_PCT PLACE_DENSITY CELL_PADDING SETUP_MARGIN REPAIR_MAX_UTILIZATION SLVT_MAX_PCT
export ECO_REGISTERS ECO_NEW_SCOPE ECO_CLOCKS
export CASES SCAN_EXCLUDE SPARE_MIX SPARE_PITCH SPARE_REACH SPARE_TIE_FANOUT SPARE_PREFIX SPARE_ISLANDS SPARE_SHARE_MAX
export SDC_SHIFT CTS_ROOT_BUFFER CTS_BUFFERS CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CLOCK_LEAF_BUFFER CLOCK_LEAF_SIZE CLOCK_LEAF_SPAN CLOCK_LEAF_MASTERS CLOCK_BALANCE_PERCENTILE \
  CLOCK_BALANCE_TOLERANCE CLOCK_BALANCE_BUFFER CLOCK_BALANCE_PASSES CLOCK_GATE_CELL HOLD_MARGIN ROUTE_SETUP_MARGIN ROUTE_SLEW_MARGIN \
  HOLD_MAX_BUFFER_PCT HOLD_CELLS ROUTING_ADJUSTMENT DETAIL_ROUTE_ITERATIONS FILL_CELLS RCX_RULES TYPICAL_LIBS FLOW_HOME \
  ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_SLEW_MARGIN ECO_REPAIR ECO_FUNC_ROUNDS ECO_ACCESS_RETRIES ECO_INCREMENTAL_CELLS ECO_SHIFT_GUARD

# Each stage's digest covers the settings it reads and the tool versions
SYNTH_SETTINGS := TOP RTL_FILES VTS SYNTH_VTS SYNTH_ARGS DONT_USE CLOCK_PERIOD ABC_DRIVER ABC_LOAD TIEHI TIELO MIN_BUFFER
PLACE_SETTINGS := $(SYNTH_SETTINGS) SDC_FUNC THREADS CORE_UTILIZATION CORE_ASPECT CORE_MARGIN CORE_WIDTH MACRO_HALO TAP_CELL \
  TAP_DISTANCE SIGNAL_LAYERS CLOCK_LAYERS SCAN_CHAINS SCAN_BALANCE_PCT PLACE_DENSITY CELL_PADDING \
  SETUP_MARGIN REPAIR_MAX_UTILIZATION SLVT_MAX_PCT
# The clock groups are made at scan stitching
STITCH_SETTINGS := $(PLACE_SETTINGS) CLOCK_GROUP_SIZE CLOCK_GROUP_SPAN CLOCK_GROUP_BUFFER SCAN_EXCLUDE
# The spare islands are made in detailed placement
PLACED_SETTINGS := $(STITCH_SETTINGS) SPARE_MIX SPARE_PITCH SPARE_REACH SPARE_TIE_FANOUT SPARE_PREFIX
ROUTE_SETTINGS := $(PLACED_SETTINGS) SDC_SHIFT CTS_ROOT_BUFFER CTS_BUFFERS CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CLOCK_LEAF_BUFFER CLOCK_LEAF_SIZE CLOCK_LEAF_SPAN CLOCK_LEAF_MASTERS \
  CLOCK_BALANCE_PERCENTILE CLOCK_BALANCE_TOLERANCE CLOCK_BALANCE_BUFFER CLOCK_BALANCE_PASSES CLOCK_GATE_CELL HOLD_MARGIN ROUTE_SETUP_MARGIN ROUTE_SLEW_MARGIN HOLD_MAX_BUFFER_PCT HOLD_CELLS ROUTING_ADJUSTMENT \
  DETAIL_ROUTE_ITERATIONS FILL_CELLS
ECO_SETTINGS := $(ROUTE_SETTINGS) ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_SLEW_MARGIN ECO_REPAIR ECO_FUNC_ROUNDS ECO_ACCESS_RETRIES ECO_INCREMENTAL_CELLS ECO_SHIFT_GUARD
TOOL_VERSIONS := $(shell yosys -V 2>&1) openroad $(shell openroad -version 2>&1)
digest = STAGE_SETTINGS='$(foreach v,$(1),$(v)=$($(v));) $(TOOL_VERSIONS)'

YOSYS := yosys -c
OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)
PLACE_INPUTS := flow/common.tcl $(SDC_FUNC) $(KIT_FILES)

.PHONY: all synth units floorplan pdn scan_swap global_place scan_stitch repair detail_place place \
  cts shift_hold global_route detail_route finish eco gds route final views signoff flow-selftest images clean-flow \
  flow-script flow-command

all: place

# Stages
synth:
	@$(call digest,$(SYNTH_SETTINGS)) $(STAGE) 1_synth $(FLOW_DIR)/1_synth.v flow/synth.tcl $(DESIGN_JSON) $(RTL_FILES) $(SYNTH_LIBS) $(MACRO_LIBS) \
	  -- $(YOSYS) flow/synth.tcl

units:
	@$(call digest,$(SYNTH_SETTINGS)) $(STAGE) 1_units $(REPORT_DIR)/1_units.tsv flow/units.tcl $(DESIGN_JSON) $(RTL_FILES) $(SYNTH_LIBS) $(MACRO_LIBS) \
	  -- $(YOSYS) flow/units.tcl

floorplan: synth units
	@$(call digest,$(PLACE_SETTINGS)) $(STAGE) 2_floorplan $(FLOW_DIR)/2_floorplan.odb $(FLOORPLAN_SCRIPT) $(FOOTPRINT) $(PLACE_INPUTS) \
	  $(FLOW_DIR)/1_synth.v $(REPORT_DIR)/1_units.tsv -- $(OPENROAD) $(FLOORPLAN_SCRIPT)

pdn: floorplan
	@$(call digest,$(PLACE_SETTINGS)) $(STAGE) 3_pdn $(FLOW_DIR)/3_pdn.odb flow/pdn.tcl $(PLACE_INPUTS) $(FLOW_DIR)/2_floorplan.odb \
	  -- $(OPENROAD) flow/pdn.tcl

scan_swap: pdn
	@$(call digest,$(PLACE_SETTINGS)) $(STAGE) 4_scan_swap $(FLOW_DIR)/4_scan_swap.odb flow/scan_swap.tcl $(PLACE_INPUTS) $(FLOW_DIR)/3_pdn.odb \
	  -- $(OPENROAD) flow/scan_swap.tcl

global_place: scan_swap
	@$(call digest,$(PLACE_SETTINGS)) $(STAGE) 5_global_place $(FLOW_DIR)/5_global_place.odb flow/global_place.tcl $(PLACE_INPUTS) \
	  flow/place_start.tcl $(PLACE_START) $(FLOW_DIR)/4_scan_swap.odb -- $(OPENROAD) flow/global_place.tcl

scan_stitch: global_place
	@$(call digest,$(STITCH_SETTINGS)) $(STAGE) 6_scan_stitch $(FLOW_DIR)/6_scan_stitch.odb flow/scan_stitch.tcl flow/clock_groups.tcl $(PLACE_INPUTS) \
	  $(FLOW_DIR)/5_global_place.odb -- $(OPENROAD) flow/scan_stitch.tcl

repair: scan_stitch
	@$(call digest,$(STITCH_SETTINGS)) $(STAGE) 7_repair $(FLOW_DIR)/7_repair.odb flow/repair.tcl $(PLACE_INPUTS) $(FLOW_DIR)/6_scan_stitch.odb \
	  -- $(OPENROAD) flow/repair.tcl

detail_place: repair
	@$(call digest,$(PLACED_SETTINGS)) $(STAGE) 8_detail_place $(FLOW_DIR)/8_detail_place.odb flow/detail_place.tcl flow/spares.tcl $(PLACE_INPUTS) \
	  $(FLOW_DIR)/7_repair.odb -- $(OPENROAD) flow/detail_place.tcl

place: detail_place

ROUTE_INPUTS := $(PLACE_INPUTS) $(SDC_SHIFT) flow/clock_tools.tcl flow/clock_groups.tcl

cts: detail_place
	@$(call digest,$(ROUTE_SETTINGS)) $(STAGE) 9_cts $(FLOW_DIR)/9_cts.odb flow/cts.tcl $(ROUTE_INPUTS) \
	  $(FLOW_DIR)/8_detail_place.odb -- $(OPENROAD) flow/cts.tcl

shift_hold: cts
	@$(call digest,$(ROUTE_SETTINGS)) $(STAGE) 10_shift_hold $(FLOW_DIR)/10_shift_hold.odb flow/shift_hold.tcl $(ROUTE_INPUTS) \
	  $(FLOW_DIR)/9_cts.odb -- $(OPENROAD) flow/shift_hold.tcl

global_route: shift_hold
	@$(call digest,$(ROUTE_SETTINGS)) $(STAGE) 11_global_route $(FLOW_DIR)/11_global_route.odb flow/global_route.tcl $(ROUTE_INPUTS) \
	  $(FLOW_DIR)/10_shift_hold.odb -- $(OPENROAD) flow/global_route.tcl

detail_route: global_route
	@$(call digest,$(ROUTE_SETTINGS)) $(STAGE) 12_detail_route $(FLOW_DIR)/12_detail_route.odb flow/detail_route.tcl $(ROUTE_INPUTS) \
	  $(FLOW_DIR)/11_global_route.odb -- $(OPENROAD) flow/detail_route.tcl

finish: detail_route
	@$(call digest,$(ROUTE_SETTINGS)) $(STAGE) 13_finish $(FLOW_DIR)/13_finish.odb flow/finish.tcl $(ROUTE_INPUTS) \
	  $(FLOW_DIR)/12_detail_route.odb -- $(OPENROAD) flow/finish.tcl

eco: finish
	@$(call digest,$(ECO_SETTINGS)) $(STAGE) 14_eco $(FLOW_DIR)/final.odb flow/eco.sh flow/eco.tcl $(ROUTE_INPUTS) \
	  $(FLOW_DIR)/13_finish.odb -- bash flow/eco.sh

gds: eco
	@$(MAKE) --no-print-directory gds-only


route: detail_route
final: gds

# The GDS and views stages alone, for the ECO's folder
.PHONY: gds-only views-only
gds-only:
	@$(call digest,$(ROUTE_SETTINGS)) $(STAGE) 15_gds $(FLOW_DIR)/final.gds flow/gds.sh $(FLOW_DIR)/final.def \
	  -- bash flow/gds.sh

# Hand-off views (GDS, abstract LEF, Liberty at SS, TT and FF in both modes, netlists, SDC
# of each mode, SPEF), each read back, and the power report at TT
views: gds
	@$(MAKE) --no-print-directory views-only

.PHONY: views-only
views-only:
	@$(call digest,$(ROUTE_SETTINGS)) $(STAGE) 16_views $(FLOW_DIR)/views/views.rpt flow/views.sh flow/views.tcl flow/timing_model.tcl \
	  scripts/check_views.sh scripts/check_views_common.tcl scripts/check_views_macro.tcl scripts/check_views_model.tcl scripts/check_views_netlist.tcl scripts/check_views_gds.py \
	  scripts/pin_antenna.tcl flow/spares.tcl flow/spare_view.tcl scripts/power_report.sh scripts/power_report.tcl scripts/power_design.tcl $(ROUTE_INPUTS) $(TYPICAL_LIBS) $(DESIGN_JSON) $(RTL_FILES) \
	  $(BENCH) tb/models/fakeram_32x46.sv tb/models/fakeram_256x128.sv $(wildcard tests/cases/*.hex) $(if $(CASES),$(wildcard $(CASES)/*.hex)) \
	  $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.spef $(FLOW_DIR)/final.def $(FLOW_DIR)/final.gds -- bash flow/views.sh

# Everything from a clean checkout to GDS for release 1.6's two databases,
# the 1.125 GHz grade and the spare base, each signed off and given the
# project's own checks, and release 1.2's database, whose footprint, global
# placement and abstract they are held to. Each sign-off run and each set of
# own checks is a target of its own that starts once its database has its
# views. Release 1.2's build (THREADS) and the grade's (GRADE_THREADS) run
# side by side, and the spare base (SPARE_THREADS) starts once release 1.2's
# database is routed. Every part always runs; any one failing fails the
# target, and each part's verdict is in build/signoff/PART.status. Memory
# sets the overlap: an ECO or detailed route takes up to 15 GB and a
# sign-off run at four jobs about as much, and grade-01 lost the grade's ECO
# to the kernel's out-of-memory killer with four such sessions at once on
# 47 GB. So two full builds route at most, and two sign-off runs overlap
# only with memory to spare. Releases 1.2 to 1.5 and the metal revision are
# rebuilt at the commits that doc/releases.rst names.
SIGNOFF_THREADS ?= 4
SIGNOFF_PARTS := signoff-1125 own-1125 signoff-spare own-spare
signoff:
	@mkdir -p build/signoff
	@start=$$SECONDS; status=0; \
	$(MAKE) --no-print-directory -k -j 4 $(SIGNOFF_PARTS) SPARE_AFTER=gds || status=1; \
	for part in $(SIGNOFF_PARTS); do \
	  printf '%-14s %s\n' $$part "$$(cat build/signoff/$$part.status 2>/dev/null || echo 'not run')"; \
	done; \
	echo "make signoff: $$((SECONDS - start)) s"; \
	exit $$status

# At most two sign-off runs at once (scripts/signoff_slot.sh). The second
# starts only while the machine has the peak of one run free: 14,826 and
# 15,857 MiB for the spare base's and the metal revision's runs at four
# jobs (spare-01, metal-04, scripts/peak_memory.sh).
SIGNOFF_SLOTS ?= 2
SIGNOFF_PEAK_MB := 16000
SIGNOFF_SLOT := bash scripts/signoff_slot.sh build/signoff $(SIGNOFF_SLOTS) $(SIGNOFF_PEAK_MB)

# One part: its command, its log and its verdict
part_run = @mkdir -p build/signoff; rm -f build/signoff/$@.status; start=$$SECONDS; \
	if $(1) > build/signoff/$@.log 2>&1; then verdict=pass; else verdict=FAIL; fi; \
	echo "$$verdict in $$((SECONDS - start)) s, log build/signoff/$@.log" | tee build/signoff/$@.status; \
	[ $$verdict = pass ]

.PHONY: signoff $(SIGNOFF_PARTS)
signoff-1.2: views eco-layout
	$(call part_run,$(SIGNOFF_SLOT) signoff run signoff/tau_engine.toml -D flow=$(FLOW_DIR) --record -j $(SIGNOFF_THREADS))

own-1.2: views eco-layout
	$(call part_run,env FLOW_DIR=$(FLOW_DIR) THREADS=$(SIGNOFF_THREADS) bash scripts/own_checks.sh)

signoff-eco: eco-views
	$(call part_run,$(SIGNOFF_SLOT) signoff run signoff/tau_engine_eco.toml -D flow=$(ECO_DIR) -D start=$(FLOW_DIR) --record -j $(SIGNOFF_THREADS))

own-eco: eco-views
	$(call part_run,env FLOW_DIR=$(ECO_DIR) OUT_DIR=build/own_checks_eco RTL_ROOT=$(ECO_DIR)/src SCAN_ODB=$(FLOW_DIR)/4_scan_swap.odb \
	  THREADS=$(SIGNOFF_THREADS) bash scripts/own_checks.sh)

# The grade's frozen table reads release 1.2's global placement
signoff-1125: grade-views global_place
	$(call part_run,$(SIGNOFF_SLOT) signoff run signoff/tau_engine_1125.toml -D flow=$(GRADE_DIR) -D start=$(FLOW_DIR) --record -j $(SIGNOFF_THREADS))

# The grade's abstract is compared with release 1.2's
own-1125: grade-views global_place views
	$(call part_run,$(GRADE_MAKE) grade-own-checks)

signoff-spare: spare-views global_place
	$(call part_run,$(SIGNOFF_SLOT) signoff run signoff/tau_engine_spare.toml -D flow=$(SPARE_DIR) -D start=$(FLOW_DIR) --record -j $(SIGNOFF_THREADS))

own-spare: spare-views global_place views
	$(call part_run,$(SPARE_MAKE) spare-own-checks)

signoff-metal: metal-views
	$(call part_run,$(SIGNOFF_SLOT) signoff run signoff/tau_engine_metal.toml -D flow=$(METAL_DIR) -D start=$(SPARE_DIR) --record -j $(SIGNOFF_THREADS))

own-metal: metal-views global_place views
	$(call part_run,$(METAL_MAKE) metal-own-checks)

# A flow script or command on the current checkpoints, without the stage bookkeeping
flow-script:
	$(OPENROAD) $(SCRIPT)

flow-command:
	$(COMMAND)

# Every flow check seen to stop on a bad input
flow-selftest: scan_stitch
	scripts/flow_selftest.sh

# Pictures of the floorplan, the placed design and, once there is one, the final layout
IMAGE_STAGES = 2_floorplan 8_detail_place $(if $(wildcard $(FLOW_DIR)/final.odb),final)
# The spare islands, where there are spares (the final layout's from its
# spare map view), and cells to ring
IMAGE_ISLANDS = $(if $(SPARE_MIX),$$([ $$stage = final ] && echo $(FLOW_DIR)/views/$(TOP)_spares.tsv || echo $(REPORT_DIR)/8_detail_place.spares.tsv))
IMAGE_MARK ?=
IMAGE_MARK_LABEL ?=
images: detail_place
	@mkdir -p $(FLOW_DIR)/images
	@for stage in $(IMAGE_STAGES); do \
	  IMAGE_ODB=$(FLOW_DIR)/$$stage.odb IMAGE_TSV=$(FLOW_DIR)/images/$$stage.tsv \
	    $(OPENROAD) scripts/layout_dump.tcl > $(FLOW_DIR)/logs/image_$$stage.log 2>&1 && \
	  ISLANDS=$(IMAGE_ISLANDS) MARK=$(IMAGE_MARK) MARK_LABEL="$(IMAGE_MARK_LABEL)" \
	  $${PYTHON_EXE:-python3} scripts/layout_image.py $(FLOW_DIR)/images/$$stage.tsv $(REPORT_DIR)/1_units.tsv \
	    $(FLOW_DIR)/images/$$stage.png >> $(FLOW_DIR)/logs/image_$$stage.log 2>&1 || \
	    { echo "images: $$stage failed, see $(FLOW_DIR)/logs/image_$$stage.log"; exit 1; }; \
	  echo "$(FLOW_DIR)/images/$$stage.png $(FLOW_DIR)/images/$${stage}_units.tsv"; \
	done

clean-flow:
	rm -rf $(FLOW_DIR)

# Release 1.3: the functional ECO on release 1.2's final database, outside
# make signoff since release 1.6 (rebuilt byte for byte at ee2ac57). The RTL
# and bench patches in eco/ are applied to copies under ECO_DIR, which
# eco/design.json names; release 1.2's RTL, bench, constraints and flow stay
# as they are.
ECO_DIR ?= build/eco
ECO_DESIGN_JSON := eco/design.json
ECO_SRC_INPUTS := eco/rtl.patch $(wildcard eco/tb.patch) $(RTL_FILES) $(wildcard tb/*.sv tb/*.py tb/models/*.sv)
# Release 1.6's fix of the APB handshake and the row staging, on top of eco/'s
FIX_INPUTS := release_1_6/rtl.patch release_1_6/tb.patch

.PHONY: eco-src eco-synth eco-diff eco-layout eco-gds eco-views
eco-src:
	@FLOW_DIR=$(ECO_DIR) REPORT_DIR=$(ECO_DIR)/reports STAGE_SETTINGS= $(STAGE) 20_eco_src $(ECO_DIR)/src/patched.txt scripts/eco_src.sh $(ECO_SRC_INPUTS) \
	  -- bash scripts/eco_src.sh $(ECO_DIR)/src

eco-synth: eco-src
	@$(MAKE) --no-print-directory synth FLOW_DIR=$(ECO_DIR) DESIGN_JSON=$(ECO_DESIGN_JSON)

# The registers whose next state the RTL patch changes, and the clock net
# that each new register joins (the specification's ECO document)
ECO_REGISTERS := u_apb_if.wait_count* u_apb_if.req_reg u_apb_if.apb_pready_reg apb_pslverr_reg apb_prdata* \
  u_apb_if.req_write_reg u_apb_if.req_address* u_apb_if.req_write_data* u_apb_if.u_data_gate.u_icg
ECO_NEW_SCOPE := u_apb_if.* u_regs.*
ECO_CLOCKS := u_apb_if.req_tag_reg=u_apb_if.req_reg u_apb_if.wait_count[3]_reg=u_apb_if.wait_count[2]_reg \
  u_regs.response_tag_reg=u_regs.response_error_reg

# The logic difference between release 1.2's synthesized netlist and the
# patched RTL's
eco-diff: eco-synth synth
	@FLOW_DIR=$(ECO_DIR) REPORT_DIR=$(ECO_DIR)/reports STAGE_SETTINGS='ECO_REGISTERS=$(ECO_REGISTERS); ECO_NEW_SCOPE=$(ECO_NEW_SCOPE); ECO_CLOCKS=$(ECO_CLOCKS); $(TOOL_VERSIONS)' \
	  $(STAGE) 20_eco_diff $(ECO_DIR)/eco_patch.json scripts/eco_diff.sh scripts/eco_diff.py $(FLOW_DIR)/1_synth.v $(ECO_DIR)/1_synth.v \
	  $(SYNTH_LIBS) $(MACRO_LIBS) -- bash scripts/eco_diff.sh $(FLOW_DIR)/1_synth.v $(ECO_DIR)/1_synth.v

# The ECO on release 1.2's final database, then its GDS and views
eco-layout: eco-diff gds
	@FLOW_DIR=$(ECO_DIR) REPORT_DIR=$(ECO_DIR)/reports $(call digest,$(ECO_SETTINGS)) $(STAGE) 21_eco $(ECO_DIR)/final.odb flow/eco_functional.sh \
	  flow/eco_functional.tcl flow/eco.tcl $(ROUTE_INPUTS) $(ECO_DIR)/eco_patch.json $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.spef \
	  -- env ECO_START_DIR=$(FLOW_DIR) ECO_PATCH=$(ECO_DIR)/eco_patch.json bash flow/eco_functional.sh

# The ECO's own stops (scripts/eco_diff.py and the apply step), each seen to
# stop on a bad input
.PHONY: eco-faults
eco-faults: eco-diff gds
	@FLOW_DIR=$(FLOW_DIR) ECO_DIR=$(ECO_DIR) BUILD_DIR=$(ECO_DIR)/faults ECO_REGISTERS='$(ECO_REGISTERS)' \
	  ECO_NEW_SCOPE='$(ECO_NEW_SCOPE)' ECO_CLOCKS='$(ECO_CLOCKS)' bash scripts/tests/eco_faults.sh

eco-gds: eco-layout
	@$(MAKE) --no-print-directory gds-only FLOW_DIR=$(ECO_DIR)

eco-views: eco-gds
	@$(MAKE) --no-print-directory views-only FLOW_DIR=$(ECO_DIR) DESIGN_JSON=$(ECO_DESIGN_JSON)

# Checks of every landing
.PHONY: ci
ci:
	bash scripts/ci.sh

# The 1.125 GHz speed grade. Release 1.6's function (the RTL and bench with
# eco/'s and release_1_6/'s patches, and the bench's pacing at 1,125 cycles
# an event from grade_1125/tb.patch) implemented from synthesis in its own
# folder at its own pinned thread count, on release 1.2's footprint
# (flow/footprint_1_2.tsv). Every stage is release 1.2's, with
# grade_1125/settings.mk's settings.
GRADE_DIR ?= build/g1125
GRADE_THREADS := 7
GRADE_MAKE = $(MAKE) --no-print-directory GRADE=1125 FLOW_DIR=$(GRADE_DIR) THREADS=$(GRADE_THREADS) \
  DESIGN_JSON=grade_1125/design.json

.PHONY: grade-src grade-own-checks
grade-src:
	@FLOW_DIR=$(GRADE_DIR) REPORT_DIR=$(GRADE_DIR)/reports STAGE_SETTINGS= $(STAGE) 30_grade_src $(GRADE_DIR)/src/patched.txt \
	  scripts/grade_src.sh scripts/eco_src.sh grade_1125/tb.patch $(FIX_INPUTS) $(ECO_SRC_INPUTS) -- bash scripts/grade_src.sh $(GRADE_DIR)/src grade_1125/tb.patch

# Any stage of the grade: make grade-place, grade-global_route, grade-views
grade-%: grade-src
	@$(GRADE_MAKE) $*

# The footprint and abstract comparisons, each seen to stop on edited copies
.PHONY: grade-faults
grade-faults: grade-views views
	@ODB=$(FLOW_DIR)/final.odb FOOTPRINT=flow/footprint_1_2.tsv BUILD_DIR=$(GRADE_DIR)/faults/footprint \
	  bash scripts/tests/footprint_faults.sh
	@LEF_A=$(FLOW_DIR)/views/tau_engine.lef LEF_B=$(GRADE_DIR)/views/tau_engine.lef BUILD_DIR=$(GRADE_DIR)/faults/lef \
	  bash scripts/tests/compare_lef_faults.sh
	@GRADE_ODB=$(GRADE_DIR)/4_scan_swap.odb START_ODB=$(FLOW_DIR)/5_global_place.odb BUILD_DIR=$(GRADE_DIR)/faults/place_start \
	  bash scripts/tests/place_start_faults.sh

# The grade's own checks, run inside GRADE_MAKE so that they see its settings
grade-own-checks:
	env OUT_DIR=build/own_checks_1125 RTL_ROOT=$(GRADE_DIR)/src REQUEST_HOLD=1 THREADS=$(SIGNOFF_THREADS) bash scripts/own_checks.sh

# The spare base at 941 ps. Release 1.6's function (the RTL and bench with
# eco/'s and release_1_6/'s patches, and spare/tb.patch, which leaves the
# spare flops out of the scan shift set-up) implemented from synthesis in its own
# folder at its own pinned thread count on release 1.2's footprint with the
# grade's machinery, and islands of spare cells made in detailed placement
# (flow/spares.tcl). Every stage is release 1.2's, with spare/settings.mk's
# settings.
SPARE_DIR ?= build/spare
SPARE_THREADS := 7
SPARE_MAKE = $(MAKE) --no-print-directory SPARE=1 FLOW_DIR=$(SPARE_DIR) THREADS=$(SPARE_THREADS) \
  DESIGN_JSON=spare/design.json

.PHONY: spare-src spare-own-checks
# In make signoff the spare base starts once release 1.2's database is
# routed (SPARE_AFTER), so that no more than two full builds route at once
SPARE_AFTER ?=
spare-src: | $(SPARE_AFTER)
	@FLOW_DIR=$(SPARE_DIR) REPORT_DIR=$(SPARE_DIR)/reports STAGE_SETTINGS= $(STAGE) 40_spare_src $(SPARE_DIR)/src/patched.txt \
	  scripts/grade_src.sh scripts/eco_src.sh spare/tb.patch $(FIX_INPUTS) $(ECO_SRC_INPUTS) -- bash scripts/grade_src.sh $(SPARE_DIR)/src spare/tb.patch

# Any stage of the spare base: make spare-place, spare-global_route, spare-views
spare-%: spare-src
	@$(SPARE_MAKE) $*

# The spare base's own checks, run inside SPARE_MAKE so that they see its settings
spare-own-checks:
	env OUT_DIR=build/own_checks_spare RTL_ROOT=$(SPARE_DIR)/src REQUEST_HOLD=1 SCAN_SETUP=$(SPARE_DIR)/src/tb/scan_shift_setup.py \
	  SPARES_ODB=$(SPARE_DIR)/final.odb THREADS=$(SIGNOFF_THREADS) bash scripts/own_checks.sh

# The spare map held to the plan, and the planted faults of that check and
# of the spare mapping, on the spare base's placed database; the dry run of
# release 1.3's change on its spares
SPARE_ODB ?= $(SPARE_DIR)/8_detail_place.odb
FAULT_DIR ?= $(SPARE_DIR)/faults/$@
.PHONY: spare-floorplan-check spare-map-check spare-faults spare-map-faults spare-dry-run
spare-floorplan-check: spare-src
	@$(SPARE_MAKE) flow-command COMMAND='env ODB=$(SPARE_ODB) openroad -no_init -no_splash -exit scripts/check_floorplan.tcl'

spare-map-check: spare-src
	@$(SPARE_MAKE) flow-command COMMAND='env ODB=$(SPARE_ODB) openroad -no_init -no_splash -exit scripts/check_spares.tcl'

spare-faults: spare-src
	@$(SPARE_MAKE) flow-command COMMAND='env ODB=$(SPARE_ODB) BUILD_DIR=$(FAULT_DIR) THREADS=4 bash scripts/tests/spare_faults.sh'

spare-map-faults: spare-src
	@$(SPARE_MAKE) flow-command COMMAND='env ODB=$(SPARE_ODB) BUILD_DIR=$(FAULT_DIR) THREADS=4 bash scripts/tests/spare_map_faults.sh'

spare-dry-run: spare-src
	@$(SPARE_MAKE) flow-command COMMAND='env ODB=$(SPARE_ODB) ECO_PATCH=$(ECO_DIR)/eco_patch.json ECO_ODB=$(ECO_DIR)/final.odb \
	  openroad -no_init -no_splash -exit scripts/spare_dry_run.tcl'

# The metal revision on the spare base's final database, outside make
# signoff. It runs at 981822e, on that commit's spare base of release 1.3's
# function: metal/netlist.patch names nets of that synthesis, which release
# 1.6's spare base does not have. The RTL, model, cases and bench with metal/'s patches are copies
# under METAL_DIR (scripts/metal_src.sh), and their synthesis with the
# frozen settings is the reference for equivalence. The patch itself is
# metal/netlist.patch, written by hand on the spare base's netlist and
# mapped on its spares (flow/spare_map.tcl); only the changed nets are
# routed (flow/metal.sh).
METAL_DIR ?= build/metal
METAL_THREADS := 4
METAL_MAKE = $(MAKE) --no-print-directory SPARE=1 FLOW_DIR=$(METAL_DIR) THREADS=$(METAL_THREADS) \
  DESIGN_JSON=metal/design.json BENCH=$(METAL_DIR)/src/tb/tau_engine_tb.sv CASES=$(METAL_DIR)/src/tests/cases

.PHONY: metal-src metal-synth metal-layout metal-gds metal-views metal-own-checks
metal-src:
	@FLOW_DIR=$(METAL_DIR) REPORT_DIR=$(METAL_DIR)/reports STAGE_SETTINGS= $(STAGE) 50_metal_src $(METAL_DIR)/src/patched.txt \
	  scripts/metal_src.sh scripts/grade_src.sh scripts/eco_src.sh spare/tb.patch metal/rtl.patch metal/tb.patch metal/model.patch $(ECO_SRC_INPUTS) \
	  $(wildcard model/*.py) $(wildcard tests/cases/*) -- bash scripts/metal_src.sh $(METAL_DIR)/src

metal-synth: metal-src
	@$(METAL_MAKE) synth

metal-layout: metal-synth spare-views
	@$(METAL_MAKE) metal-layout-only

.PHONY: metal-layout-only
metal-layout-only:
	@$(call digest,$(ECO_SETTINGS)) $(STAGE) 51_metal $(FLOW_DIR)/final.odb flow/metal.sh flow/metal.tcl flow/metal_route.tcl flow/metal_check.tcl \
	  flow/spare_map.tcl flow/eco.tcl scripts/def_splice.py metal/netlist.patch $(ROUTE_INPUTS) $(SPARE_DIR)/final.odb \
	  -- env METAL_START_DIR=$(SPARE_DIR) METAL_PATCH=metal/netlist.patch bash flow/metal.sh

metal-gds: metal-layout
	@$(METAL_MAKE) gds-only

metal-views: metal-gds
	@$(METAL_MAKE) views-only

# The metal revision's layout with the islands and the spares it uses ringed
.PHONY: metal-image
metal-image: metal-layout
	@mkdir -p $(METAL_DIR)/images
	@IMAGE_ODB=$(METAL_DIR)/final.odb IMAGE_TSV=$(METAL_DIR)/images/final.tsv $(OPENROAD) scripts/layout_dump.tcl \
	  > $(METAL_DIR)/images/final.log 2>&1 || { echo "metal-image: see $(METAL_DIR)/images/final.log"; exit 1; }
	@awk -F'\t' '!/^#/ && $$1 != "gate" { print $$3 }' $(METAL_DIR)/reports/31_metal_map.tsv > $(METAL_DIR)/images/spares_used.txt
	@ISLANDS=$(SPARE_DIR)/views/$(TOP)_spares.tsv MARK=$(METAL_DIR)/images/spares_used.txt MARK_LABEL="spares used, ringed" MARK_RING=5 \
	  $${PYTHON_EXE:-python3} scripts/layout_image.py $(METAL_DIR)/images/final.tsv $(SPARE_DIR)/reports/1_units.tsv \
	  $(METAL_DIR)/images/final.png >> $(METAL_DIR)/images/final.log 2>&1 || { echo "metal-image: see $(METAL_DIR)/images/final.log"; exit 1; }
	@echo $(METAL_DIR)/images/final.png

# The metal revision's own checks, run inside METAL_MAKE so that they see its settings
metal-own-checks:
	env OUT_DIR=build/own_checks_metal RTL_ROOT=$(METAL_DIR)/src SCAN_SETUP=$(METAL_DIR)/src/tb/scan_shift_setup.py \
	  RESET_X_BENCH=$(METAL_DIR)/src/tb/tau_reset_x_tb.sv SCAN_ODB=$(SPARE_DIR)/4_scan_swap.odb \
	  THREADS=$(SIGNOFF_THREADS) bash scripts/own_checks.sh
