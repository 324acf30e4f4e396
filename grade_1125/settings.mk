# The 1.125 GHz speed grade (doc/plan.rst, Release 1.5): release 1.3's
# function, implemented from synthesis against an 888 ps core_clk on
# release 1.2's footprint. Read by the Makefile after flow/settings.mk when
# GRADE=1125; every setting not named here is release 1.2's.

# 1.125 GHz rounded down to the picosecond: synthesis's target and the
# functional SDC's period and one-period bounds
CLOCK_PERIOD := 888

# The die, the 18 macros and every pin, placed and fixed, from release 1.2's
# layout (scripts/footprint.tcl); place_pins is never called
FLOORPLAN_SCRIPT := flow/floorplan_fixed.tcl
FOOTPRINT := flow/footprint_1_2.tsv

# The power report's workload runs on the grade's bench, paced at 1,125
# cycles an event
BENCH := build/g1125/src/tb/tau_engine_tb.sv

# Placement and post-tree repair aim 50 ps above zero slack, mostly by
# threshold swaps on the failing cones. At release 1.2's 0 ps the grade
# left the tree at +1.3 ps and global routing took it to -52.1 ps after
# repair (grade-01); at 50 ps it left the tree at +35.5 ps for 557 more
# SLVT cells and global routing at -34.7 ps (grade-02)
SETUP_MARGIN := 50

# Global placement starts from release 1.2's places of the 10,615 registers
# and clock gates (flow/place_start_1_2.tsv, scripts/place_start.tcl). From
# fixed pins and no start, the placer spread the MAC array along the whole
# south half of the die (runs/grade-02_layout.png), away from release 1.2's
# block between the weight macros, and the clock came out of global routing
# 50 ps slower and 20 ps wider than release 1.2's
PLACE_START := flow/place_start_1_2.tsv

# Global route's and the ECO's repairs aim 30 ps above zero slack: in
# grade-02 each ECO round reached its 10 ps aim on the parasitics it read,
# and the route of the changed nets then took 20 to 40 ps back
ROUTE_SETUP_MARGIN := 30
ECO_SETUP_MARGIN := 30

# An ECO round of up to 400 changed cells routes only their nets and their
# neighbours' again. In grade-02 the first round changed 145 cells, routed
# every net again, and went from -26.3 to -102.5 ps on paths it never
# touched. The incremental route falls back to the full one on a pin
# without access after ECO_ACCESS_RETRIES tries.
ECO_INCREMENTAL_CELLS := 400
