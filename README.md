# Inkberry-TAU tau identification engine

The tau engine of the Level-1 particle-flow correlator takes one event of up
to 256 candidates every 1,062 cycles on a 64-bit AXI4-Stream, picks up to 8
seeds, gathers a cone of up to 8 constituents around each, runs a 32-lane
INT8 network on the constituents and on each pooled cone, and sends one
packet of tau candidates per event. It is built flat on ASAP7 at 1.0625 GHz
(core_clk 941 ps) with 16 candidate bank macros and 2 weight macros, from
hand-written SystemVerilog through our own Yosys and OpenROAD scripts.
A second speed grade at 1.125 GHz (core_clk 888 ps) with release 1.3's
function on the same footprint is signed off as release 1.5. Release 1.6
adds a base with spare cells and its first metal-only revision.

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
| Routed hold, func and shift, SS TT FF | no negative slack | func +26.0, +16.3, +9.6 ps; shift +13.3, +10.4, +9.6 ps | `eco-03` |
| Data slew, capacitance | Liberty limit 320 ps, at most 304 ps; Liberty and SDC limits | 300.2 ps at SS, 280.2 at FF; 16.5 of 23.0 fF | `eco-03`, `full-10` |
| Clock slew at TT; port skew of core_clk | at most 60 ps; 5% of the period (47.05 ps) | 55.6 ps; 24.2 ps | `full-10`, `eco-03` |
| Hold cells | reported, at most 2,400 | 963 HB delay cells, by class in `runs/full-10.rst`, and 7 more from the ECO | `full-10`, `eco-01` |
| Routing, DRC, LVS, gate-level bench | clean; passes on the netlists | 0 of 70,947 nets open, 0 shorts, 0 DRC markers of 258 rules, LVS 7 of 7; passed | `full-10`, `eco-03` |
| Equivalence | final netlist equal to synthesis and RTL | passed, 101 outputs, 10,662 registers and 1,142 macro inputs proved. Against the RTL, 273 of 33,289 compare points (the MAC lanes' `pair_product` and `l4_partial` bits) rest on 64 random runs of 20,000 cycles | `full-10` |
| Static IR drop | at most 3% per rail | 1.62% VDD, 1.69% VSS (11.8 mV) | `full-10` |
| Power at TT; idle power | at most 50.1 mW; 15% of full load (standard cells) | 49.4 mW (34.8 mW macro estimates, 2.47 mW clock); 11.16% (1.629 of 14.596 mW) | `full-10`, `eco-03` |
| Die area; SLVT share | at most 27,120 um²; 32% of cells | 27,119 um² (201.69 x 134.46 um); 3.2% (2,223 of 69,827) | `full-10`, `eco-03` |
| Scan chains | 8 chains within 10%, each shifts | 1,330 to 1,334 flops (0.30% apart), all 8 shift | `eco-03`, own script |
| Mutants; coverage | 85% of 30, 70% of 20 in control; 90% | 28 of 30, 19 of 20; 100% lines, 99.7% branches | `full-10`, `eco-03` |
| Hand-off timing models | late and early data at SS, TT and FF in both modes, with the block's derate, read back within 2 ps or 1% of the path | 12 libraries; every port figure within 0.01 ps (459 in func, 454 in shift at each corner); with the BUFx4 on every input, up to 6.3 ps (Open items) | `views-01` |

The limits of 304 ps, +10 ps, 50.1 mW and 2,400 hold cells are release
goals. The design is flat, so sign-off's timing is its flat timing, and the
SDC sets no `set_max_transition -clock_path`.

### The 1.125 GHz grade (release 1.5)

Release 1.3's function on release 1.2's footprint, synthesized at 888 ps,
placed from release 1.2's register places (`grade-03`); `build-01` rebuilt
the three databases byte for byte from a fresh clone in 3 h 0 min.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off | SIGNOFF PASS with `signoff/tau_engine_1125.toml`, and for releases 1.2 and 1.3 still | 30 checks with `--release` at `ee2ac57`, frozen 4 of 4, goals 2 of 2, record 20 of 20; own checks 10 of 10. Releases 1.2 and 1.3 rebuilt byte for byte (`final.def` checksums of `views-01`): 29 and 30 checks with `--release`, own checks 7 of 7 each | `build-01` |
| Setup, func, SS TT FF | no negative slack at 888 ps | +31.5 ps (TNS 0), +150.2, +194.8 ps | `grade-03` |
| Hold, func and shift, SS TT FF | no negative slack; hold cells at most 2,400 | func +28.1/+17.1/+9.2, shift +16.1/+11.0/+9.2 ps; 1,113 hold cells | `grade-03` |
| Data slew; clock slew at TT; port skew | at most 304 ps; 60 ps; 44.4 ps | 284.6 ps at SS; 52.3 ps; 15.1 ps | `grade-03` |
| SLVT; idle; power; drop | at most 32%; 15%; reported; 3% a rail | 4.09%; 11.56% (paced at 1,125 cycles); 49.93 mW (34.77 mW macro estimates); 1.62% VDD, 1.69% VSS | `grade-03` |
| Footprint; rate, fetch, scan; views | release 1.2's; 1,125 cycles; 4 cycles; 8 chains; as release 1.4 | 0 of 18 macros and 0 of 237 pins differ; 768 cycles per event; 4 cycles; all 8 chains shift; 139 read-back checks | `grade-03` |

### The spare base and its metal revision (release 1.6, in progress)

Release 1.3's function at 941 ps on release 1.2's footprint with 2,365
spare cells in 55 islands (`spare-01`), and its metal revision with
electron seeds and ID 0x54415502 through 3 spares and 3 rewires
(`metal-04`), both from the working tree.

| Target | Spare base (`spare-01`) | Metal revision (`metal-04`) |
|---|---|---|
| Sign-off | SIGNOFF PASS, 29 checks, frozen 4 of 4, goals 2 of 2; own checks 11 of 11 | SIGNOFF PASS, 29 checks, frozen 6 of 6 (base layers, ports, pins, pin order, outline, clock tree), goals 7 of 7 (0 cells added, removed, moved or resized, 13 nets rerouted); own checks 10 of 10 |
| Setup at SS (TT, FF) | +36.8 ps, TNS 0 (+167.7, +226.2) | +36.8 ps, TNS 0 (+167.7, +226.5) |
| Hold, func and shift | +22.9/+15.0/+7.1 and +13.4/+14.1/+7.1 ps; 1,272 hold cells | +22.9/+15.0/+7.1 and +13.4/+12.8/+7.1 ps |
| Slew; clock slew at TT; port skew | 266.8 ps; 48.7 ps; 21.3 ps | 266.8 ps; 48.7 ps; 21.3 ps |
| SLVT; idle; power at TT | 3.34%; 11.33%; 49.75 mW (about 34.8 mW macro estimates) | 3.34%; 11.34%; 49.75 mW (34.76 mW macro estimates) |
| Drop; scan; footprint | 1.62% VDD, 1.69% VSS; 1,330 and 1,331 flops, all shift, 110 spare flops left out; 0 of 18 macros, 0 of 237 pins differ | the same; the same chains, all shift; unchanged |
| Spares | 55 islands, 37 spares and 6 tie cells each, reach 17.4 um at worst; the dry run places 39 of release 1.3's 39 cells | 3 spares (INV, OR2, AND2) 9.4 to 16.0 um from their centroids, and a tie net 7.5 um away |
| Changed paths at SS | seed +206.1 ps, ID bits +553.9 and +550.2 ps | seed +205.9 ps, ID bits +505.9 and +506.5 ps |

## Releases

| Release | Commit | Run | What changed |
|---|---|---|---|
| 1.0 | `a74842c` | `full-05` | First signed-off release, flow of `5fb732e` |
| 1.1 | `e81c823` | `full-08` | SLVT clock tree, skew 119.6 to 46.1 ps and hold cells 4,703 to 1,210, at 52.4 mW |
| 1.2 | `ca5d143` (flow of `31d9248`) | `full-10` | Clock power work (LVT leaf level, counter clock gate), die fixed at its freeze outline, 49.4 mW |
| 1.3 | `7c1b735` | `eco-03` | Functional ECO, APB answers at every core_clk period from 941 ps to 10 ns (wait limit 16, request tag) |
| 1.4 | `19219b5` (release runs) | `views-01` | Timing models with early and late data at SS, TT and FF in both modes, read back against the block; layout of 1.3 |
| 1.5 | `ee2ac57` (release runs) | `grade-03`, `build-01` | 1.125 GHz grade on the same footprint; one-period bounds from the period; `make signoff` in parallel parts |
| 1.6 | not cut | `spare-01`, `metal-04` | Spare base with 55 islands, and its metal revision (electron seeds, ID 0x54415502) |

Each release's story and the RTL freeze are in `doc/releases.rst`, and how
the chip uses each revision is in `doc/integration.rst`.

## Open items

Nothing is in `signoff/pending`. Release 1.6 is not cut: its five databases
have not run in one clean `make signoff` from a fresh clone (which must
also rebuild releases 1.2, 1.3 and 1.5 byte for byte, since
`flow/common.tcl` changed), and `--release` has not run for the two new
configurations. Its spare pool is 3.4% of the cells, where the plan first
estimated about 1% (the plan says why), and no spare flop has been used.
Earlier items, given in full in `doc/releases.rst`:

- Release 1.2's flow scripts changed since release 1.2 (the grade's
  placement branch, the stitch mend, the spare flops' exclusions); its
  databases stayed byte for byte through `build-01`. R11 (register places,
  not fences) and the grade's ECO settings were not exercised.
- No antenna data in the abstract; timing models without pin resistance
  and at one data slew; release 1.3's worst data slew 300.2 of 304 ps;
  `flow/eco_functional.tcl` and `scripts/tests/place_start_faults.sh`
  repeating parts of other scripts; 0.7 mW of margin to 50.1 mW on release
  1.2; the latest clock branches; a stage run at another `THREADS` places
  again; macro power and paths from typical-only fakeram views.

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
    make spare-views   # the spare base from synthesis to its views in build/spare (any stage: make spare-place)
    make spare-faults  # the spare map check and the mapping's stops on planted faults (also spare-map-faults, spare-dry-run)
    make metal-views   # the metal revision on the spare base's final database, to its views in build/metal
    make signoff       # everything from a clean checkout, all five databases, each signed off and given scripts/own_checks.sh
    signoff run signoff/tau_engine.toml --only design,bench

Each flow stage reruns only when the digest of its inputs changes, so
`build/` can be a link to a cache folder. `make signoff` of three databases
from a fresh clone ran 3 h 0 min at 8 threads (`runs/build-01.rst`); five
have not run yet. `make ci` took 28 minutes at 4 threads (28 steps).

## Repository

| Folder | Contents |
|---|---|
| `rtl/`, `tb/`, `model/` | the RTL (top `tau_engine`), the testbenches and the reference model |
| `constraints/`, `flow/`, `Makefile` | SDC by mode and one script per flow stage |
| `eco/`, `grade_1125/`, `spare/`, `metal/`, `signoff/` | release 1.3's patch, the 1.125 GHz grade's and the spare base's settings and patches, the metal revision's patches, and the sign-off configurations |
| `doc/` | the plan, interface, integration notes, design review, ECO and releases |
| `scripts/` | the project's own checks and their fault demonstrations |
| `runs/` | the runs table, the run records and `signoff.csv` |
