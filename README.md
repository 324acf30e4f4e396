# Inkberry-TAU tau identification engine

The tau engine of the Level-1 particle-flow correlator takes one event of up
to 256 candidates every 1,062 cycles on a 64-bit AXI4-Stream, picks up to 8
seeds, gathers a cone of up to 8 constituents around each, runs a 32-lane
INT8 network on the constituents and on each pooled cone, and sends one
packet of tau candidates per event. It is built flat on ASAP7 at 1.0625 GHz
(core_clk 941 ps) with 16 candidate bank macros and 2 weight macros, from
hand-written SystemVerilog through our own Yosys and OpenROAD scripts.
A second speed grade at 1.125 GHz (core_clk 888 ps) with release 1.3's
function on the same footprint is signed off as release 1.5.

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

### The 1.125 GHz grade (release 1.5)

The grade has release 1.3's function on release 1.2's footprint, from its
own synthesis at 888 ps, with its placement started from release 1.2's
register places. Figures from `grade-03` (sign-off run and own checks);
`build-01`, one `make signoff` of `df4850d` from a fresh clone, rebuilt
the three databases byte for byte and passed all six parts in 3 h 0 min.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off | SIGNOFF PASS with `signoff/tau_engine_1125.toml`, and for releases 1.2 and 1.3 still | 30 checks with `--release` at `ee2ac57`, frozen 4 of 4, goals 2 of 2, record 20 of 20; own checks 10 of 10. Releases 1.2 and 1.3 rebuilt byte for byte (`final.def` checksums of `views-01`): 29 and 30 checks with `--release`, own checks 7 of 7 each | `build-01` |
| Setup, func, SS TT FF | no negative slack at 888 ps | +31.5 ps (TNS 0), +150.2, +194.8 ps | `grade-03` |
| Hold, func and shift, SS TT FF | no negative slack; hold cells at most 2,400 | func +28.1/+17.1/+9.2, shift +16.1/+11.0/+9.2 ps; 1,113 hold cells | `grade-03` |
| Data slew; clock slew at TT; port skew | at most 304 ps; 60 ps; 44.4 ps | 284.6 ps at SS; 52.3 ps; 15.1 ps | `grade-03` |
| SLVT share; idle ratio | at most 32%; at most 15% at TT | 4.09% (2,906 of 71,066); 11.56% (1.745 of 15.100 mW), paced at 1,125 cycles | `grade-03` |
| Power at TT; static drop | reported; at most 3% a rail | 49.93 mW (34.77 mW macro estimates); 1.62% VDD, 1.69% VSS | `grade-03` |
| Footprint | release 1.2's die, pins and macro places | 0 of 18 macros and 0 of 237 pins differ; abstracts differ only in obstructions | `grade-03` |
| Rate, fetch bound, scan | at most 1,125 cycles per event; 4 cycles; 8 chains | 768 cycles per event; 4 cycles; 1,330 and 1,331 flops, all 8 shift | `grade-03` |
| Views | read back as release 1.4's | 139 checks; every port figure within 0.01 ps | `grade-03` |

## Releases

| Release | Commit | Run | What changed |
|---|---|---|---|
| 1.0 | `a74842c` | `full-05` | First signed-off release, flow of `5fb732e` |
| 1.1 | `e81c823` | `full-08` | SLVT clock tree, skew 119.6 to 46.1 ps and hold cells 4,703 to 1,210, at 52.4 mW |
| 1.2 | `ca5d143` (flow of `31d9248`) | `full-10` | Clock power work (LVT leaf level, counter clock gate), die fixed at its freeze outline, 49.4 mW |
| 1.3 | `7c1b735` | `eco-03` | Functional ECO, APB answers at every core_clk period from 941 ps to 10 ns (wait limit 16, request tag) |
| 1.4 | `19219b5` (release runs) | `views-01` | Timing models with early and late data at SS, TT and FF in both modes, read back against the block; layout of 1.3 |
| 1.5 | `ee2ac57` (release runs) | `grade-03`, `build-01` | 1.125 GHz grade on the same footprint; one-period bounds from the period; `make signoff` in parallel parts |

Each release's story and figures, and the RTL freeze, are in
`doc/releases.rst`. The views of release 1.4 and how the chip uses them
are in the integration notes (`doc/integration.rst`).

## Open items

Nothing is in `signoff/pending`. Items of releases 1.2 to 1.4 are given in
full in `doc/releases.rst` and the run records; the short list:

- Release 1.2's global placement and stitch scripts changed for the
  grade (a branch release 1.2 does not take, and the stitch mend of
  `0a2fc69`); its and 1.3's databases stayed byte for byte. The grade's placement rests on
  release 1.2's register places, not fences (R11), and its ECO settings
  were not exercised (no setup to repair). `make signoff` runs the three
  sign-off runs one at a time (a memory guard), 1 h 47 min of its 3 h.
- Carried from releases 1.2 to 1.4 (details in `doc/releases.rst`): no
  antenna data in the abstract (none written, none in ASAP7); timing
  models without pin resistance (a BUFx4 clock up to 6.3 ps late) and at
  one 15 ps data slew; release 1.3's worst data slew 300.2 of 304 ps; the
  goal of 124 rerouted nets set from `eco-01`; `flow/eco_functional.tcl`
  repeating part of `flow/eco.tcl`; `make eco-faults` and `make
  grade-faults` outside CI, as they need built databases; 0.7 mW of
  margin to 50.1 mW; the SRAM clock pins 29.4 ps ahead (406 hold cells);
  `u_xbar.u_gate.u_icg_clone9` the second latest branch; clock slew 55.6
  of 60 ps; a stage run at another `THREADS` places again; three
  surviving mutants (two caught as planted faults in CI, one
  equivalent); macro power and paths from typical-only fakeram views.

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
`build/` can be a link to a cache folder. `make signoff` of the three
databases, from a fresh clone with an empty `build/`, ran 3 h 0 min at 8
threads (`runs/build-01.rst`). `make ci`
took 17 minutes at 4 threads (18 steps).

## Repository

| Folder | Contents |
|---|---|
| `rtl/`, `tb/`, `model/` | the RTL (top `tau_engine`), the testbenches and the reference model |
| `constraints/`, `flow/`, `Makefile` | SDC by mode and one script per flow stage |
| `eco/`, `grade_1125/`, `signoff/` | release 1.3's patch, the 1.125 GHz grade's settings and bench patch, and the sign-off configurations, limits and pending list |
| `doc/` | the plan, interface, integration notes, design review, ECO and releases |
| `scripts/` | the project's own checks and their fault demonstrations |
| `runs/` | the runs table, the run records and `signoff.csv` |
