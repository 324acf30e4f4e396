# Inkberry-TAU tau identification engine

The tau engine of the Level-1 particle-flow correlator takes one event of up
to 256 candidates every 1,062 cycles on a 64-bit AXI4-Stream, picks up to 8
seeds, gathers a cone of up to 8 constituents around each, runs a 32-lane
INT8 network on the constituents and on each pooled cone, and sends one
packet of tau candidates per event. It is built flat on ASAP7 at 1.0625 GHz
(core_clk 941 ps) with 16 candidate bank macros and 2 weight macros, from
hand-written SystemVerilog through our own Yosys and OpenROAD scripts.

![Routed layout of full-03 with the unit legend](runs/full-03_layout.png)

The routed block of run `full-03`, 201.7 by 134.5 um. Every standard cell is
coloured by its unit (by name, clock gate or the registers its logic feeds),
with the area shares in the legend; the macros are grey.

**Status: not signed off.** The latest whole run, `full-03`, gives SIGNOFF
FAIL on two checks, with functional setup and hold met at every corner and
routing, DRC and LVS clean. Shift-mode hold misses by 86 ps at SS on 35
endpoints into the pclk flops, and 22 to 25 pins exceed the 320 ps slew
limit by up to 19.5 ps. Both would be repaired by the ECO stage on the
routed database, which works on `full-02`'s database but whose detailed
route stopped at DRT-1231 on `full-03`'s, so it is switched off
(`ECO_REPAIR`). The causes, fixes and attempts are in `runs/full-03.rst`,
and the open items with their figures in `signoff/pending`.

**RTL freeze.** The RTL is frozen at the commit that declares it in this
README. The last change (per-lane load controls on the lane group's gated
clock) came from the trial-04 placement and the first clock tree. From here
an RTL change needs a reason from a report, a review or a failing test. At
freeze the scan-swapped netlist has 9,972 um² of standard cells and the
macros 3,898.5 um², which at 54% starting utilization gives a 3:2 die of
201.69 by 134.46 um with a core of 197.37 by 130.14 um.

## Targets

Figures come from run `full-03`, built by `make signoff` at commit
`6d3564b` from an empty flow folder (the stages up to fill were kept by
their digests across the ECO attempts described in its record).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained rate | one event per 1,062 cycles | 768 cycles per event back to back (bench), 776 steady state by the model of the schedule | bench `test=workload` |
| Fetch bound | 4 cycles or fewer from any bank | 4 cycles on every bank | `tb/tau_fetch_bound_tb.sv` |
| Placed setup at SS with scan, gates, 5% OCV, 30 ps | WNS no worse than -47 ps (trial goal) | met, worst slack +14.1 ps | `trial-04` |
| Routed setup, func, SS TT FF | no negative slack | met, +3.2 ps at SS (TNS 0) | `full-03`, sign-off |
| Routed hold, func, SS TT FF | no negative slack | met, worst +2.1 ps at FF | `full-03`, sign-off |
| Routed hold, shift, SS TT FF | no negative slack | -86.0, -64.7, -52.5 ps on 35, 35, 51 endpoints (missed) | `full-03`, sign-off |
| Slew, capacitance, fanout | Liberty and SDC limits | slew over 320 ps on 22 to 25 pins, worst 339.5 ps at FF (missed); capacitance met | `full-03`, sign-off |
| Clock slew at TT | at most 60 ps | 43.4 ps | `full-03`, sign-off |
| Clock skew, insertion delay (SS) | reported | 123.8 ps, 357 ps | `full-03`, sign-off |
| Port skew | within 5% of the period (47 ps) | 26.1 ps | `full-03`, sign-off |
| Hold cells | reported | 3,617, all but one HB delay cells (5,633 BUFx2 in `full-02`) | `full-03` |
| Routing, DRC, LVS | clean | clean (every item passes; the run failed them only on `full-02`'s stale pending rows, now removed) | `full-03`, sign-off |
| Equivalence | final netlist equal to synthesis and RTL | passed (274 of 33,289 RTL points by 20,000 random cycles) | `full-03`, sign-off |
| Gate-level bench | the bench passes on the netlists | passed | `full-03`, sign-off |
| Static IR drop | at most 3% per rail | 1.69% (11.8 mV) | `full-03`, sign-off |
| Power at TT | reported | 50.1 mW, the macros at full-rate estimates | `full-03`, sign-off |
| Die area | at most 27,120 um² | 27,119 um² (201.69 x 134.46 um) | `full-03`, sign-off |
| Cells and utilization | reported | 72,789 standard cells, 10,576 um², 56.4% | `full-03` |
| SLVT share | at most 32% of cells | 2.8% | `full-03`, own script |
| Scan chains | 8 chains within 10%, each shifts | 1,330 and 1,331 flops, all 8 shift in the gate-level run | `full-03`, own script |
| Outline and starting utilization | 3:2, 54% | 201.69 x 134.46 um die, 54.0% | `full-03`, own script |
| Idle power | at most 15% of full load (standard cells, TT) | 12.0% (1.84 mW against 15.30 mW) | `full-03`, `make views` |
| Mutants | 85% of 30, 70% of 20 in control | passed, 28 of 30 and 19 of 20 (see below) | `full-03`, sign-off |
| Coverage | 90% of lines and branches | 100% lines, 99.7% branches | `full-03`, sign-off |

The design is flat, so it has one level and sign-off's timing is its flat
timing; no flat-timing script of our own is needed. The SDC sets no
`set_max_transition -clock_path`, so no clock-slew script of our own is
needed either; sign-off's clock check reads the clock-pin slew.

## Open items and known weaknesses

- Shift-mode hold (-86.0 ps at SS on 35 endpoints) and slew (22 to 25
  pins, up to 339.5 ps) miss in `full-03`, listed in `signoff/pending`.
  Both wait for the ECO stage's repair on the routed database
  (`ECO_REPAIR`), which cleared slew and functional setup on `full-02`'s
  database but whose detailed route stopped at DRT-1231 on `full-03`'s in
  three attempts. The next attempt is to route every net again from the
  guides after the repair (`runs/full-03.rst`).
- The placement-stage shift-hold stage and the views' check of the shift SDC
  read the shift SDC as written, so OpenSTA passes no clock through the
  gated branches there and they see only the free-running and APB flops.
  The ECO's shift sessions hold the scan flops' SE pins instead and agree
  with sign-off within 1 ps.
- The clock tree keeps a 12-deep delay chain on the free-running branch and
  delay buffers on the trunk (123.8 ps skew), ten tree cells serve no clock
  pin, and the SRAM clock pins lead the registers by about 30 ps, not the
  60 ps aimed at; at that lead only 3 hold buffers sit on paths into the
  macros.
- Regions are not fenced (review finding R11): an inclusive region was
  ignored by the placer, and its grouped regions are hard boundaries that
  keep other cells out.

- Mutants: 28 of 30 caught over all modules and 19 of 20 in control logic.
  `~test_mode` stuck at 1 in the APB-side reset synchronizer is caught by
  `test=core_reset`, which reads ID while both resets are held in test mode.
  Three survive:
  - The reset value of the gather's port-1 request: from reset until the
    first event a bank macro is read and clocked while idle. No port shows
    this, and the sign-off bench may not look inside the design.
    `scripts/tests/bench_faults.sh` catches it as a planted fault with the
    macro-clock check of `tb/tau_macro_idle_tb.sv`, in CI.
  - The clock-gate enable of bank macro 15 stuck at 1: power only, for the
    same reason, and caught the same way.
  - `preload_low` stuck at 1 in lane 3 is equivalent. The stuck bit gives
    the lane the bias entry `bias_bank[3]` in every layer, which is its own
    entry in L1, L2 and L3. Only the L4 preload changes, and in L4 lane 3
    neither accumulates nor feeds the adder tree, and every later pass
    reloads the accumulator before the result register takes it.
- The `else` arm of `if (pair_granted)` in the gather's scan state cannot
  be reached and stays uncovered.
- At a 10 ns core_clk every APB transfer times out; shift mode has no APB
  traffic.
- One reset case is not run: a reset of one domain alone from a random
  start, since the other domain then has no defined state to check.
- The ports of a bank macro and of a weight macro are kept apart by design
  and checked only by a simulation assertion in `tau_xbar`; a weight commit
  against a network read has no check of its own (`doc/interface.rst`).
- Macro power and the paths through the macros rest on the abstract,
  typical-only fakeram views and are estimates. The Liberty models of the
  block carry one (late) clock-to-output table and no OCV derate, and there
  is a timing model of the functional mode only.
- Eight tie-low cells drive nothing (`_124096_` to `_124103_`); they come
  from synthesis and were not removed.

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

    make ci            # the test command: model, bench, mutants, coverage, own checks, flow through global placement, early sign-off
    make place         # the flow through detailed placement, in build/flow
    make gds           # through routing, fill and the ECO stage to build/flow/final.gds
    make views         # hand-off views in build/flow/views, each read back (see below)
    make images        # pictures of the floorplan, placement and final layout with the unit legend
    make signoff       # everything from a clean checkout, then signoff run and scripts/own_checks.sh
    signoff run signoff/tau_engine.toml --only design,bench

Each flow stage keeps a digest of its inputs' content and reruns only when
that changes, so `build/` can be a link to a cache folder. A clean `make signoff` took about three and a half hours at 8 threads
in `full-03` on a shared machine: detailed routing 55 minutes, the views
13 minutes and the sign-off run 35.

`make ci` takes about 25 minutes at 8 threads, most of it the flow through
global placement and scan stitching, with the bench, mutants, coverage and
the macro-idle bench running beside the flow. A CI run at 2 threads on a
shared machine took 32 minutes.

## Hand-off views

`make views` writes these into `build/flow/views` from the final routed
database, reads each one back with the tool that would consume it, and
compares its ports and pin sides with the RTL's top; a view that can't be
read or disagrees fails the make.

| View | Corners | Read back by |
|---|---|---|
| `tau_engine.gds` | | KLayout: outline, 237 port labels on their pin shapes and sides, VDD and VSS on M8 and M9 |
| `tau_engine.lef` (pins on their sides and layers, M8/M9 supply pins, M1 to M7 blocked) | | OpenROAD, as a macro in a test top |
| `tau_engine_ss.lib`, `_tt.lib`, `_ff.lib` (functional mode, port timing against core_clk and pclk) | SS, TT, FF, one session each | OpenROAD, as a macro; clock-to-output against the routed block |
| `tau_engine.v`, `tau_engine_physical.v` (without and with taps, fill and supplies) | | OpenROAD |
| `tau_engine_func.sdc`, `tau_engine_shift.sdc` | | OpenROAD, with the netlist and SPEF, against the block's own slack |
| `tau_engine.spef` | one extraction for all corners (the kit has one rule set) | OpenROAD |
| `tau_engine_power.rpt` | TT | full load and idle, standard cells and macros apart |

The chip team's notes on pins, budgets, clocks, resets, scan and the grid
are in `doc/integration.rst`.
