# Inkberry-TAU tau identification engine

The tau engine of the Level-1 particle-flow correlator takes one event of up
to 256 candidates every 1,062 cycles on a 64-bit AXI4-Stream, picks up to 8
seeds, gathers a cone of up to 8 constituents around each, runs a 32-lane
INT8 network on the constituents and on each pooled cone, and sends one
packet of tau candidates per event. It is built flat on ASAP7 with 16
candidate bank macros and 2 weight macros, from hand-written SystemVerilog
through our own Yosys and OpenROAD scripts. Release 1.6 hands over two
databases on one footprint: a base with 2,365 spare cells at 1.0625 GHz
(core_clk 941 ps), so that a later fault can be fixed in metal alone, and
a 1.125 GHz grade (888 ps). Both carry release 1.6's fix of the APB
handshake and the weight row staging.

![Routed layout of the spare base of release 1.6, cells coloured by unit, the spare islands ringed](runs/spare-02_layout.png)

Routed layout of the spare base from run `spare-02` (release 1.6's build
`build-02`), 201.7 by 134.5 um, cells coloured by unit and the 55 spare
islands ringed. The grade's is `runs/grade-04_layout.png`.

## Targets

Figures from `build-02`: the grade's sign-off run (`grade-04`) and the
spare base's (`spare-02`), and the own checks on each.

| Target | Specification | Spare base, 941 ps (`spare-02`) | 1.125 GHz grade, 888 ps (`grade-04`) |
|---|---|---|---|
| Sign-off | SIGNOFF PASS, frozen table against release 1.2's footprint, own checks | SIGNOFF PASS, 29 checks, frozen 4 of 4, goals 2 of 2; own checks 12 of 12 | SIGNOFF PASS, 29 checks, frozen 4 of 4, goals 2 of 2; own checks 11 of 11 |
| Setup, func, SS (TT, FF) | no negative slack, at least +10 ps at SS | +33.6 ps, TNS 0 (+176.2, +233.6 ps) | +33.1 ps, TNS 0 (+149.4, +202.0 ps) |
| Hold, func and shift, SS TT FF | no negative slack; hold cells at most 2,400 | func +26.6/+16.6/+10.0, shift +13.4/+11.8/+10.0 ps; 1,181 HB delay cells (the islands' 330 spare HB1 not counted) | func +26.4/+17.2/+10.1, shift +16.7/+11.8/+10.1 ps; 1,410 HB delay cells |
| Data slew, capacitance at SS | at most 304 ps; Liberty and SDC limits | 258 ps; 15.6 of 23.0 fF | 254 ps; 13.8 of 23.0 fF |
| Clock slew at TT; port skew | at most 60 ps; 5% of the period | 56.0 ps; 18.5 ps (limit 47.05) | 48.8 ps; 18.2 ps (limit 44.4) |
| SLVT; idle power; power at TT | at most 32%; 15% of full load; at most 50.1 mW | 3.13%; 11.40%; 49.78 mW (34.76 mW macro estimates) | 3.62%; 11.64%; 49.94 mW (34.76 mW macro estimates) |
| Static IR drop | at most 3% a rail | 1.69% at worst (11.8 mV) | 1.69% at worst (11.8 mV) |
| Die, footprint | at most 27,120 um²; release 1.2's die, macros and pins | 27,119 um²; 0 of 18 macros and 0 of 237 pins differ | 27,119 um²; 0 of 18 macros and 0 of 237 pins differ |
| Rate, fetch bound | at most 1,062 cycles (1,125 at 888 ps) per event; 4 cycles | 768 cycles per event back to back; 4 cycles | 768; 4 cycles |
| Scan | 8 chains within 10%, each shifts | 1,331 and 1,332 flops, all 8 shift, 110 spare flops left out | 1,331 and 1,332 flops, all 8 shift |
| Routing, DRC, LVS, equivalence, gate-level bench | clean; passes on both netlists | 0 router markers, DRC 0 judged markers, LVS 7 of 7, equivalence passed, 24 of 24 gate-level runs | 0 router markers, DRC 0 judged markers, LVS 7 of 7, equivalence passed, 24 of 24 gate-level runs |
| APB crossing | no late answer completes a later transfer; request flops held while the core's synchronized REQ is high; a lost row selection writes no row | the bench's 12 runs with the five new tests, and the request check, pass; each new test but two fails on release 1.3's RTL | the same |
| Mutants; coverage | 85% of 30, 70% of 20 in control; 90% | 28 of 30, 19 of 20; 100% lines, 99.7% branches | the same |
| Spares | reach 20 um, the plan's mix | 55 islands, 2,365 spares (110 flops), every cell within 18.2 um of a spare | none |

The limits of 304 ps, +10 ps, 50.1 mW and 2,400 hold cells are release
goals. The design is flat, so sign-off's timing is its flat timing, and the
SDC sets no `set_max_transition -clock_path`.

## Releases

| Release | Commit | Run | What changed |
|---|---|---|---|
| 1.0 | `a74842c` | `full-05` | First signed-off release, flow of `5fb732e` |
| 1.1 | `e81c823` | `full-08` | SLVT clock tree, skew 119.6 to 46.1 ps and hold cells 4,703 to 1,210, at 52.4 mW |
| 1.2 | `ca5d143` (flow of `31d9248`) | `full-10` | Clock power work (LVT leaf level, counter clock gate), die fixed at its freeze outline, 49.4 mW |
| 1.3 | `7c1b735` | `eco-03` | Functional ECO, APB answers at every core_clk period from 941 ps to 10 ns (wait limit 16, request tag) |
| 1.4 | `19219b5` (release runs) | `views-01` | Timing models with early and late data at SS, TT and FF in both modes, read back against the block; layout of 1.3 |
| 1.5 | `ee2ac57` (release runs) | `grade-03`, `build-01` | 1.125 GHz grade on the same footprint; one-period bounds from the period; `make signoff` in parallel parts |
| 1.6 | `9f04ee3` (release runs) | `build-02`, `build-03` | APB handshake and row staging fixed; the grade and a spare base with 55 islands, both new runs |

Releases 1.3 to 1.5 carry the APB faults that release 1.6 fixes, and
releases up to 1.5 the row staging fault. `doc/releases.rst` gives each
release's story, the faults and the RTL freeze, and `doc/integration.rst`
how the chip uses each revision. Release 1.3's ECO and release 1.5's grade
are rebuilt at `ee2ac57` (`make signoff`). The metal revision of the spare
base of release 1.3's function (electron seeds, ID 0x54415502, runs
`spare-01` and `metal-04`) runs at `981822e` (`make metal-views`); it is not
released, and its netlist patch does not apply to release 1.6's base.

## Open items

Nothing is in `signoff/pending`. Weaknesses of release 1.6's fix,
given in `runs/build-02.rst`: a presetn that abandons a request while
core_clk is stopped between the two stages of the core's REQ synchronizer
leaves a window that no test reaches; `apb_request_hold` fails on release
1.3's RTL only in the RTL request check, not at the ports, so the netlists
do not cover it; beyond 10 ns the staging reset can clear a row selection
that ended OKAY. The spare pool is 3.4% of the cells against the plan's
first estimate of about 1%, and no spare flop has been used. Earlier items,
given in full in `doc/releases.rst`:

- R11 (register places, not fences) and the grade's ECO settings were not
  exercised.
- No antenna data in the abstract; timing models without pin resistance
  and at one data slew; `flow/eco_functional.tcl` and
  `scripts/tests/place_start_faults.sh` repeating parts of other scripts;
  the latest clock branches; a stage run at another `THREADS` places
  again; macro power and paths from typical-only fakeram views.

## Tools

The project needs the machine's `signoff` command, Yosys with `read_slang`,
OpenROAD, Verilator 5, Icarus Verilog 13, Python 3, KLayout (for the GDS, by
the platform's `def2stream.py`) and the ASAP7 platform of OpenROAD-flow-scripts
in `$FLOW_HOME`. Only `signoff run` output of SIGNOFF PASS counts as signed off.

## Use

    make ci            # the test command: model, bench, mutants, coverage, own checks, flows through placement, early sign-off
    make place         # release 1.2's flow through detailed placement, in build/flow (the footprint that both databases keep)
    make views         # release 1.2's database and hand-off views in build/flow
    make grade-views   # the 1.125 GHz grade from synthesis to its views in build/g1125 (any stage: make grade-place, grade-global_route)
    make grade-faults  # the grade's footprint and abstract comparisons, each seen to stop on planted faults
    make spare-views   # the spare base from synthesis to its views in build/spare (any stage: make spare-place)
    make spare-faults  # the spare map check and the mapping's stops on planted faults (also spare-map-faults)
    make spare-images  # pictures of the spare base's floorplan, placement and final layout, islands ringed
    make signoff       # everything from a clean checkout: both databases and release 1.2's, each signed off and given scripts/own_checks.sh
    signoff run signoff/tau_engine_spare.toml --only design,bench

The function of release 1.6 is release 1.2's `rtl/` and `tb/` with the
patches in `eco/` and `release_1_6/`, applied to copies in each database's
folder (`scripts/grade_src.sh`). Each flow stage reruns only when the
digest of its inputs changes, so `build/` can be a link to a cache folder.
`make signoff` from a fresh clone of `9f04ee3` with an empty `build/`
ran 3 h 57 min (14,243 s) and gave release 1.6's databases byte for byte
(`runs/build-03.rst`). CI passed at `18f44eb` in 2,629 s; `make ci` took 28
minutes at 4 threads at release 1.5.

## Repository

| Folder | Contents |
|---|---|
| `rtl/`, `tb/`, `model/` | release 1.2's RTL (top `tau_engine`) and testbenches, and the reference model |
| `eco/`, `release_1_6/` | the RTL and bench patches of releases 1.3 and 1.6 |
| `grade_1125/`, `spare/`, `metal/` | the 1.125 GHz grade's and the spare base's settings and bench patches, and the metal revision's patches |
| `constraints/`, `flow/`, `Makefile` | SDC by mode and one script per flow stage |
| `signoff/` | the sign-off configurations |
| `doc/` | the plan, interface, integration notes, design review, ECO and releases |
| `scripts/` | the project's own checks and their fault demonstrations |
| `runs/` | the runs table, the run records and `signoff.csv` |
