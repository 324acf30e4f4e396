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
