# Inkberry-TAU tau identification engine

The tau engine of the Level-1 particle-flow correlator takes one event of up
to 256 candidates every 1,062 cycles on a 64-bit AXI4-Stream, picks up to 8
seeds, gathers a cone of up to 8 constituents around each, runs a 32-lane
INT8 network on the constituents and on each pooled cone, and sends one
packet of tau candidates per event. It is built flat on ASAP7 at 1.0625 GHz
(core_clk 941 ps) with 16 candidate bank macros and 2 weight macros, from
hand-written SystemVerilog through our own Yosys and OpenROAD scripts.
A second speed grade at 1.125 GHz (core_clk 888 ps) with release 1.3's
function on the same footprint is in progress as release 1.5.

![Routed layout of eco-01, cells coloured by unit, the ECO's cells ringed](runs/eco-01_layout.png)

Routed layout from run `eco-01` (release 1.3, kept by release 1.4), 201.7 by 134.5 um, cells coloured by unit and the ECO's 48 cells ringed.

## Targets

Release 1.4 is signed off. Its layout is release 1.3's. Each figure is
from `views-01` for the hand-off views, from `eco-03` where release 1.3
moved it, otherwise from release 1.2's run `full-10`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained rate | one event per 1,062 cycles | 768 cycles per event back to back, 776 steady state by the schedule model | bench `test=workload` |
| Fetch bound | 4 cycles or fewer from any bank | 4 cycles on every bank | `tb/tau_fetch_bound_tb.sv` |
| Sign-off, ECO database | SIGNOFF PASS with its own configuration, frozen check included | 30 checks with `--release` at `19219b5`, frozen 7 of 7, goals 6 of 6, record 20 of 20 | `views-01` |
| Sign-off, release 1.2 database | still SIGNOFF PASS | 28 checks in `make signoff`; 29 with `--release` at `19219b5` | `views-01` |
| ECO size | at most 0 cells moved, 64 added, 50 removed, 124 nets rerouted | 0, 48, 22, 124 | `eco-03` |
| Longest APB transfer, core_clk 10 ns | completes within the limit of 16 wait states | 12 wait states after another transfer, 15 for a request raised at ISSUE_LIMIT | `eco-03`, bench |
| Routed setup, func, SS TT FF | no negative slack, at least +10 ps at SS | +16.4 ps (TNS 0), +146.7, +212.1 ps | `eco-03` |
| Routed hold, func, SS TT FF | no negative slack | +26.0, +16.3, +9.6 ps | `eco-03` |
| Routed hold, shift, SS TT FF | no negative slack | +13.3, +10.4, +9.6 ps | `eco-03` |
| Data slew | Liberty limit 320 ps, at most 304 ps | 300.2 ps at SS, 280.2 at FF | `eco-03` |
| Capacitance, fanout | Liberty and SDC limits | met, capacitance 16.5 of 23.0 fF | `full-10` |
| Clock slew at TT | at most 60 ps | 55.6 ps | `full-10` |
| Clock skew, insertion delay at SS | reported | 55.2 ps, 232.6 ps | `eco-03` |
| Port skew of core_clk | within 5% of the period (47.05 ps) | 24.2 ps | `eco-03` |
| Hold cells | reported, at most 2,400 | 963 HB delay cells, by class in `runs/full-10.rst`, and 7 more from the ECO | `full-10`, `eco-01` |
| Routing, DRC, LVS | clean | 0 of 70,947 nets open, 0 shorts, 0 DRC markers of 258 rules, LVS 7 of 7 | `full-10` |
| Equivalence | final netlist equal to synthesis and RTL | passed, 101 outputs, 10,662 registers and 1,142 macro inputs proved. Against the RTL, 273 of 33,289 compare points (the MAC lanes' `pair_product` and `l4_partial` bits) rest on 64 random runs of 20,000 cycles | `full-10` |
| Gate-level bench | passes on the netlists | passed | `full-10`, `eco-03` |
| Static IR drop | at most 3% per rail | 1.62% VDD, 1.69% VSS (11.8 mV) | `full-10` |
| Power at TT | reported, at most 50.1 mW | 49.4 mW, of it 34.8 mW the macros' full-rate estimates and 2.47 mW the clock network | `full-10` |
| Idle power | at most 15% of full load (standard cells, TT) | 11.16% (1.629 of 14.596 mW) | `eco-03`, `make views` |
| Die area | at most 27,120 um², unchanged by the ECO | 27,119 um² (201.69 x 134.46 um) | `full-10`, `eco-03` |
| Cells and utilization | reported | 69,853 standard cells, 10,181 um², 10,647 registers, 69,698 synthesized cells. Utilization 55.2% in `full-10` | `eco-03` |
| SLVT share | at most 32% of cells | 3.2% (2,223 of 69,827) | `full-10`, own script |
| Scan chains | 8 chains within 10%, each shifts | 1,330 to 1,334 flops (0.30% apart), all 8 shift | `eco-03`, own script |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30, 19 of 20 | `full-10`, `eco-03` |
| Coverage | 90% of lines and branches | 100% lines, 99.7% branches | `full-10`, `eco-03` |
| Hand-off timing models | late and early data at SS, TT and FF in both modes, with the block's derate, read back within 2 ps or 1% of the path | 12 libraries; every port figure within 0.01 ps (459 in func, 454 in shift at each corner); with the BUFx4 on every input, up to 6.3 ps (Open items) | `views-01` |

The limits of 304 ps, +10 ps, 50.1 mW and 2,400 hold cells are release
goals. The design is flat, so sign-off's timing is its flat timing, and the
SDC sets no `set_max_transition -clock_path`.

### The 1.125 GHz grade (release 1.5, not signed off)

The grade has release 1.3's function on release 1.2's footprint, from its
own synthesis at 888 ps. Its figures are from development runs.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Footprint | release 1.2's die, pins and macro places | die, core, 18 macros and 237 pins equal to the footprint file (own floorplan check, CI) | `grade-01`, `grade-02` |
| Sustained rate | at most 1,125 cycles per event | 768 cycles per event (bench on the RTL, 16 of 16 runs) | bench |
| Setup, func, SS | no negative slack at 888 ps | not met: -41.4 ps (TNS -68.5) in the flow's final report, no sign-off run yet | `grade-02` |
| SLVT share | at most 32% of cells | 4.2% (3,022 of 72,202), flow's final report | `grade-02` |
| Release 1.2 and 1.3 databases | byte for byte with the derived bounds | `final.def` checksums equal to `views-01`'s; SIGNOFF PASS (28 and 29 checks), own checks 7 of 7 each | `grade-01` |
| CI | about 30 minutes | 17 steps in 1,206 s at 4 threads | CI |

## Releases

| Release | Commit | Run | What changed |
|---|---|---|---|
| 1.0 | `a74842c` | `full-05` | First signed-off release, flow of `5fb732e` |
| 1.1 | `e81c823` | `full-08` | SLVT clock tree, skew 119.6 to 46.1 ps and hold cells 4,703 to 1,210, at 52.4 mW |
| 1.2 | `ca5d143` (flow of `31d9248`) | `full-10` | Clock power work (LVT leaf level, counter clock gate), die fixed at its freeze outline, 49.4 mW |
| 1.3 | `7c1b735` | `eco-03` | Functional ECO, APB answers at every core_clk period from 941 ps to 10 ns (wait limit 16, request tag) |
| 1.4 | `19219b5` (release runs) | `views-01` | Timing models with early and late data at SS, TT and FF in both modes, read back against the block; layout of 1.3 |
| 1.5 | not released | `grade-01`, `grade-02` | 1.125 GHz grade on the same footprint; one-period bounds from the period; `make signoff` in parallel parts |

Each release's story and figures, and the RTL freeze, are in
`doc/releases.rst`. The views of release 1.4 and how the chip uses them
are in the integration notes (`doc/integration.rst`).

## Open items

Nothing is in `signoff/pending`. Items of releases 1.2 to 1.4 are given in
full in `doc/releases.rst` and the run records; the short list:

- The grade misses setup at SS: -41.4 ps after two attempts (`grade-01`,
  `grade-02`). With fixed pins and no fences its MAC array spreads along
  the whole south half of the die (`runs/grade-02_layout.png`), its clock
  comes out of global routing 50 ps slower and 20 ps wider than release
  1.2's, and each ECO route takes back what its repair won. The third
  attempt (units held to the plan's regions) has not been run.
- Release 1.5 is not built: its clean `make signoff` from a fresh clone,
  the grade's sign-off run, views and own checks, and the `--release` runs
  of all three configurations are still to come.
- The grade's ECO routes every net again when it changes more than 100
  cells (145 in `grade-02`, 156 in `grade-01`), about 35 minutes a round.
- `grade-01` lost the grade's ECO to the out-of-memory killer (two ECOs,
  a sign-off run and a development route on 47 GB); sign-off runs now
  take turns, and the new order of `make signoff` has not run yet.
- The abstract carries no antenna data (the writer writes none, and ASAP7
  has no antenna rule or area); the cells behind each pin are listed.
- The timing models hold a pin's capacitance but not its resistance (a
  BUFx4 clock is up to 6.3 ps late), take inputs at one 15 ps data slew,
  and are read back at table points with budgets from the clock pin.
- Release 1.3's worst data slew is 300.2 ps at SS against 304, behind the
  ECO's NAND2; no ECO step reads the routed slew, and `repair_design` in
  the ECO does not read the routed SPEF.
- The goal of 124 rerouted nets was set from `eco-01`'s own figure, the
  ECO route's retry carries stale markers, `flow/eco_functional.tcl`
  repeats part of `flow/eco.tcl`, and `make eco-faults` and `make
  grade-faults` need built databases, so CI does not run them.
- Power is 0.7 mW under release 1.2's 50.1 mW goal, with the MAC data path
  untouched. The SRAM clock pins lead the registers by 29.4 ps and take 406
  hold cells; `u_xbar.u_gate.u_icg_clone9` is the second latest branch.
- Clock slew at TT is 55.6 ps against 60 ps. Regions are not fenced
  (R11). A stage run at another `THREADS` places again.
- Three mutants survive (two caught as planted faults in CI, one
  equivalent). Macro power and paths rest on typical-only fakeram views
  and are estimates.

## Tools

The project needs the machine's `signoff` command, Yosys with `read_slang`,
OpenROAD, Verilator 5, Icarus Verilog 13, Python 3, KLayout (for the GDS, by
the platform's `def2stream.py`) and the ASAP7 platform of OpenROAD-flow-scripts
in `$FLOW_HOME`. Only `signoff run` output of SIGNOFF PASS counts as signed off.

## Use

    make ci            # the test command: model, bench, mutants, coverage, own checks, flow through global placement, early sign-off
    make place         # the flow through detailed placement, in build/flow
    make gds           # through routing, fill and the ECO stage to build/flow/final.gds
    make views         # hand-off views in build/flow/views, each read back
    make images        # pictures of the floorplan, placement and final layout with the unit legend
    make eco-layout    # release 1.3's ECO on release 1.2's final database, in build/eco
    make eco-views     # the ECO's GDS and hand-off views in build/eco/views, each read back
    make eco-faults    # the ECO's own stops, each seen to stop on a planted bad input (needs the built database)
    make grade-views   # the 1.125 GHz grade from synthesis to its views in build/g1125 (any stage: make grade-place, grade-global_route)
    make grade-faults  # the grade's footprint and abstract comparisons, each seen to stop on planted faults
    make signoff       # everything from a clean checkout, all three databases, each signed off and given scripts/own_checks.sh
    signoff run signoff/tau_engine.toml --only design,bench

Each flow stage reruns only when the digest of its inputs changes, so
`build/` can be a link to a cache folder. `make signoff` of the two
released databases took 3 h 9 min in `eco-03`; with the grade beside them
in `grade-01` it ran 3 h 49 min, the grade's part stopped (`runs/grade-01.rst`).
`make ci` took 20 minutes at 4 threads with the grade's steps.

## Repository

| Folder | Contents |
|---|---|
| `rtl/`, `tb/`, `model/` | the RTL (top `tau_engine`), the testbenches and the reference model |
| `constraints/`, `flow/`, `Makefile` | SDC by mode and one script per flow stage |
| `eco/`, `grade_1125/`, `signoff/` | release 1.3's patch, the 1.125 GHz grade's settings and bench patch, and the sign-off configurations, limits and pending list |
| `doc/` | the plan, interface, integration notes, design review, ECO and releases |
| `scripts/` | the project's own checks and their fault demonstrations |
| `runs/` | the runs table, the run records and `signoff.csv` |
