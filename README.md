# Inkberry-TAU tau identification engine

The tau engine of the Level-1 particle-flow correlator takes one event of up
to 256 candidates every 1,062 cycles on a 64-bit AXI4-Stream, picks up to 8
seeds, gathers a cone of up to 8 constituents around each, runs a 32-lane
INT8 network on the constituents and on each pooled cone, and sends one
packet of tau candidates per event. It is built flat on ASAP7 at 1.0625 GHz
(core_clk 941 ps) with 16 candidate bank macros and 2 weight macros, from
hand-written SystemVerilog through our own Yosys and OpenROAD scripts.

![Routed layout](runs/full-01_layout.png)

The routed block of run `full-01`, 201.7 by 134.5 um (cells coloured by
unit, fill and cells with synthesis names in grey, macros in dark grey).

**Status: not signed off.** Two runs have been taken to GDS and through a
whole sign-off run. The latest, `full-02`, gives SIGNOFF FAIL with 19
checks passed: setup misses by 15.4 ps on 6 endpoints, shift-mode hold by
72 ps on 62, 54 to 105 pins exceed the slew limit, and the final database
lost the router's patches, which fails routing, DRC and LVS. The causes and
the fixes made since are in `runs/full-02.rst`, and the open items with
their figures are listed in `signoff/pending`.

**RTL freeze.** The RTL is frozen at the commit that declares it in this
README. The last change (per-lane load controls on the lane group's gated
clock) came from the trial-04 placement and the first clock tree. From here
an RTL change needs a reason from a report, a review or a failing test. At
freeze the scan-swapped netlist has 9,972 um² of standard cells and the
macros 3,898.5 um², which at 54% starting utilization gives a 3:2 die of
201.69 by 134.46 um with a core of 197.37 by 130.14 um.

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained rate | one event per 1,062 cycles | 768 cycles per event back to back (bench), 776 steady state by the model of the schedule | bench `test=workload` |
| Fetch bound | 4 cycles or fewer from any bank | 4 cycles on every bank | `tb/tau_fetch_bound_tb.sv` |
| Placed setup at SS with scan, gates, 5% OCV, 30 ps | WNS no worse than -47 ps (trial goal) | met, worst slack +14.1 ps | `trial-04` |
| Routed setup, func, SS | no negative slack | -15.4 ps on 6 endpoints (missed) | `full-02`, sign-off |
| Routed hold, func, SS TT FF | no negative slack | met, worst +1.4 ps at FF | `full-02`, sign-off |
| Routed hold, shift, SS TT FF | no negative slack | -72.4 ps at SS on 62 endpoints (missed) | `full-02`, sign-off |
| Slew, capacitance, fanout | Liberty and SDC limits | slew over 320 ps on 54 to 105 pins, worst 373 ps (missed) | `full-02`, sign-off |
| Clock slew at TT | at most 60 ps | 41.9 ps | `full-02`, sign-off |
| Port skew | within 5% of the period or 30 ps | 30 ps | `full-02`, sign-off |
| Routing, DRC, LVS | clean | clean in `full-01`; in `full-02` the final database lost the router's patches (missed); the same layout written from the filled database passes all three | `full-01`, `full-02` |
| Equivalence | final netlist equal to synthesis and RTL | passed (276 of 33,289 RTL points by 20,000 random cycles) | `full-02`, sign-off |
| Gate-level bench | the bench passes on the netlists | passed | `full-02`, sign-off |
| Static IR drop | at most 3% per rail | 1.69% (11.8 mV) | `full-02`, sign-off |
| Power at TT | reported | 50.2 mW, of which 34.8 mW are the macros' full-rate estimates | `full-02`, sign-off |
| SLVT share | at most 32% of cells | 2.7% | `full-02`, own script |
| Scan chains | 8 chains within 10%, each shifts | 1,330 and 1,331 flops, 0.1%, all 8 shift in the gate-level run | `full-02`, own script |
| Outline and starting utilization | 3:2, 54% | 201.69 x 134.46 um die, 54.0% | `full-02`, own script |
| Idle power | at most 15% of full load (standard cells, TT) | 12.0% (1.84 mW against 15.40 mW) | `full-02`, own script |
| Mutants | 85% of 30, 70% of 20 in control | passed, 4 survivors (see below) | sign-off, `full-02` |
| Coverage | 90% of lines and branches | 100% lines, 99.7% branches | sign-off, `full-02` |

The design is flat, so it has one level and sign-off's timing is its flat
timing; no flat-timing script of our own is needed. The SDC sets no
`set_max_transition -clock_path`, so no clock-slew script of our own is
needed either; sign-off's clock check reads the clock-pin slew.

## Open items and known weaknesses

- Every sign-off miss of `full-02` is listed in `signoff/pending` with its
  figure. The ECO stage's write order and the slew margin after global
  routing are fixed in the scripts but have not run yet, and the shift-hold
  misses into the pclk flops are not yet diagnosed.
- The ECO stage's repair branch is switched off (`ECO_REPAIR`), because its
  incremental global route stopped with GRT-0116 on `full-01`.
- Mutant survivors: `~test_mode` stuck at 1 in the APB-side reset
  synchronizer (not observable at the ports), a reset value of the
  gather's port-1 request (a spurious idle read), the bank clock-gate
  enables stuck at 1 (power only), and `preload_low` stuck at 1 in lane 3.
  The last is equivalent: lane 3 only supplies products in L3 and L4, and in
  L2 it selects the same bias entry as in L1 (3 mod 16 = 3 mod 12).
- The `else` arm of `if (pair_granted)` in the gather's scan state cannot
  be reached and stays uncovered.
- At a 10 ns core_clk every APB transfer times out; shift mode has no APB
  traffic.
- The crossbar's fetch-bound assertion can fire at time 0 from a random
  start state, before reset acts.
- Regions are not fenced (review finding R11 stays open), and the SRAM clock
  pins lead the registers by 23 ps on average, not the 60 ps planned.
- Macro power and the paths through the macros rest on the abstract,
  typical-only fakeram views and are estimates.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file, top `tau_engine` |
| `tb/` | the top-level testbench, the fetch-bound unit bench, the four-state reset run and simulation models of the macros and the clock gate |
| `model/` | the bit-exact reference model and the generator of `tests/cases/` |
| `constraints/` | SDC for the functional and scan-shift modes |
| `flow/`, `Makefile` | synthesis, floorplan, power grid, scan swap, placement, scan stitch, repair, clock tree, shift-mode hold, routing, fill, ECO, GDS and hand-off views, one script per stage |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | the specification (`plan.rst`), the interface (`interface.rst`), integration notes and the design review |
| `scripts/` | the project's own checks (scan shift, four-state reset run, fetch bound, SLVT share, outline, floorplan, idle ratio and power) and their fault demonstrations |
| `runs/` | the runs table, a record of each run that decided something, and `signoff.csv` |

## Tools

The project needs the machine's `signoff` command (sign-off of every check
that it makes), Yosys with `read_slang`, OpenROAD, Verilator 5, Icarus
Verilog 13, Python 3, KLayout (for the GDS, through the platform's
`def2stream.py`) and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`. Only `signoff run` output of SIGNOFF PASS counts as signed
off.

## Use

    make ci            # the test command: model, bench, mutants, coverage, own checks, flow to detailed placement, early sign-off
    make place         # the flow through detailed placement, in build/flow
    make gds           # through routing, fill and the ECO stage to build/flow/final.gds
    make views         # hand-off LEF, Liberty (slow and fast), netlist, SPEF and SDC in build/flow/views
    make signoff       # everything from a clean checkout, then signoff run and scripts/own_checks.sh
    signoff run signoff/tau_engine.toml --only design,bench

Each flow stage keeps a digest of its inputs' content and reruns only when
that changes, so `build/` can be a link to a cache folder. A clean `make
signoff` takes about two and a half hours at 8 threads, of which detailed
routing is 40 minutes and the sign-off run about 25.
