# The spare base of release 1.6 (doc/plan.rst, Release 1.6): release 1.3's
# function at release 1.2's 941 ps core_clk, implemented from synthesis on
# release 1.2's footprint with the 1.125 GHz grade's machinery, and islands
# of spare cells made in detailed placement (flow/spares.tcl). Read by the
# Makefile after flow/settings.mk when SPARE=1; every setting not named here
# is release 1.2's.

# The die, the 18 macros and every pin, placed and fixed, from release 1.2's
# layout (scripts/footprint.tcl); place_pins is never called
FLOORPLAN_SCRIPT := flow/floorplan_fixed.tcl
FOOTPRINT := flow/footprint_1_2.tsv

# Global placement starts from release 1.2's places of the registers and
# clock gates (flow/place_start_1_2.tsv), as the grade's does
PLACE_START := flow/place_start_1_2.tsv

# The power report's workload runs on the spare base's copy of release
# 1.3's bench
BENCH := build/spare/src/tb/tau_engine_tb.sv

# The grade's repair aims (grade_1125/settings.mk says why): placement and
# post-tree repair 50 ps above zero slack, global route's and the ECO's 30 ps,
# and an ECO of up to 400 cells routes only their nets again. The margin
# above the 10 ps goal is what the metal revision's changed paths draw on.
SETUP_MARGIN := 50
ROUTE_SETUP_MARGIN := 30
ECO_SETUP_MARGIN := 30
ECO_INCREMENTAL_CELLS := 400

# Spare islands (flow/spares.tcl). The mix is sized on release 1.3's added
# cells by function (doc/plan.rst, Spare cells and a metal revision): 29
# synthesized gates (NOR2 9, INV 4, OR3 3, XOR2 2, OA211 2, AO21 2, OAI21 2,
# AND2 2, NAND2 1, AND3 1, AOI21 1), 3 flops and 7 hold delay cells, about
# half of each in an island, because a change at the core's edge between
# islands has about two islands within reach. BUF, OR2, AOI22 and OAI22 are
# the plan's minimum set, and a TIEHI and a TIELO give constants. All LVT
# at x1, or at the smallest drive that DONT_USE leaves (BUFx2, AND2x2,
# OR2x2, OA211x2); the delay cell is the hold repair's HB1xp67.
SPARE_MIX := INVx1_ASAP7_75t_L:3 BUFx2_ASAP7_75t_L:1 NAND2x1_ASAP7_75t_L:1 NOR2x1_ASAP7_75t_L:5 \
  AND2x2_ASAP7_75t_L:2 AND3x1_ASAP7_75t_L:1 OR2x2_ASAP7_75t_L:1 OR3x1_ASAP7_75t_L:2 \
  AO21x1_ASAP7_75t_L:2 AOI21x1_ASAP7_75t_L:1 OAI21x1_ASAP7_75t_L:2 OA211x2_ASAP7_75t_L:2 \
  AOI22x1_ASAP7_75t_L:1 OAI22x1_ASAP7_75t_L:1 XOR2x1_ASAP7_75t_L:2 \
  HB1xp67_ASAP7_75t_L:6 SDFHx1_ASAP7_75t_L:2 TIEHIx1_ASAP7_75t_L:1 TIELOx1_ASAP7_75t_L:1
# A checkerboard of 19 um: each island's diamond of 19 um (Manhattan)
# covers 722 um², so that a cell at a diamond's corner is still within the
# 20 um reach of the island's nearest cell
SPARE_PITCH := 19
SPARE_REACH := 20
# The plan's count: islands from the grid and the gaps, and the spares'
# share of the cells (scripts/check_spares.tcl)
SPARE_ISLANDS := 45 70
SPARE_SHARE_MAX := 3.5
# Pins on one tie cell
SPARE_TIE_FANOUT := 16
SPARE_PREFIX := spare_
# The chain checks leave the spare flops out
SCAN_EXCLUDE := spare_*
