# Kaolinite-CPMSYNC

Kaolinite-CPMSYNC (`cpm_sync`) is a blind synchronizer for multi-h CPM
telemetry (modulation indices 4/16 and 5/16, four samples per symbol), built as
one flat IHP SG13G2 macro at 140 MHz. It takes 12-bit I/Q samples from the
down-converter at one sample per clock, raises them to the 16th power,
correlates the spectral lines at +-1/16 cycle per sample against three
carrier-offset lanes, and closes a timing loop through its Farrow interpolator
and a carrier loop through the down-converter's NCO. Interpolated samples leave
on the east port 1,048 samples later, tagged with symbol strobe, index
position and lock from the 512-symbol window centered on them.

The specification is in `doc/spec.rst` and the ports, registers and packets in
`doc/interface.rst`. The plan's review is in `doc/design_review.rst`.

![Routed layout](runs/routed_layout.png)

The routed GDS of the second full pass after its ECO stage (`make picture`,
rendered with the kit's layer colours; flow d09cb1d).

## Status

The design is **not signed off**. Only `signoff run` ending in SIGNOFF PASS
counts as signed off, and no run has.

RTL freeze is declared at commit 6984bc8. One RTL change followed, with its
reason from a report: fa783d6 gives the lanes' window sums their own
carry-save and prefix adder, after placement and clock-tree reports showed
that three-input add rippled through about 45 levels (`runs/second_pass.rst`).
The outline is frozen (49f4ca7): core 2,268.48 x 1,515.78 um, die 2,288.64 x
1,538.46 um.

Two full passes exist (`runs/signoff.rst`):

- First pass (flow 3fc70b0, RTL 6984bc8): GDS and one whole `signoff run`,
  SIGNOFF FAIL on drc, slack and electrical.
- Second pass (RTL fa783d6): window adders, wire estimates with the
  technology LEF's via resistance, decaps before routing, metal fill, and an
  ECO stage on the routed database (`runs/second_pass.rst`, `runs/eco.rst`).
  - After its first complete ECO run (flow 3b34b65) one whole `signoff run`
    ended SIGNOFF FAIL: slack open (-1.717 ns, through buffer chains that
    the ECO had strung), drc open (TopMetal2 density, and NWell and pSD
    spacing at gaps without filler cells), and electrical failed only on a
    pending row that no longer matched anything.
  - The final database (ECO at sign-off's RC factors with the chains taken
    out, flow 65a850c; every row segment filled, d09cb1d) has had a partial
    run only (`signoff run --only`, every check but drc, routing, rtl and
    the RTL-level function checks, which the whole run above covered on
    the same RTL): setup -0.378 ns in func at the slow corner, every other slack,
    electrical, antenna and the rest passed (figures below). Its DRC has not
    been run; a whole run takes about 2 h 40 min, most of it in the DRC decks.

| target | specification | measured | run, commit |
|---|---|---|---|
| function, bit-exact against the model | every beat of ten cases | 13 of 13 bench items pass | whole run, second pass, fa783d6 |
| throughput | 1.0 sample per cycle | 1.0 | whole run, second pass, fa783d6 |
| loop latency | at most 32 cycles | 30 in every NCO beat | whole run, second pass, fa783d6 |
| mutants caught | 85% / 70% | 29 of 30 / 19 of 20 | whole run, second pass, fa783d6 |
| coverage | 90% lines and branches | 100% / 99.4% | whole run, second pass, fa783d6 |
| cells | about 33,000 planned, at most 99,000 counted by sign-off | 99,410 synthesized, 93,233 counted (buffers and ties aside) | whole run, second pass, fa783d6 |
| starting utilization | 47% | 47.27% without the tie cells that the floorplan adds afterwards | `runs/second_pass.rst`, fa783d6 |
| setup after the clock tree, slow corner | 0 | -0.348 ns, TNS -16.8 ns | `runs/second_pass.rst`, cc425ae |
| global route overflow | 0 | 0 on every layer | `runs/second_pass.rst`, c59fa60 |
| detailed route | no violations | 0 DRC, 0 antenna, 3.53 m of wire | `runs/second_pass.rst`, 7e11c2d |
| setup, func, slow / typical / fast | 0 | **-0.378** (136 of 13,006 endpoints, TNS -14.46) / +1.275 / +1.636 ns | partial run, final database, d09cb1d |
| setup, shift, slow / typical / fast | 0 | +16.213 / +17.639 / +18.440 ns | partial run, final database, d09cb1d |
| hold, func and shift, slow / typical / fast | 0 | +0.115 / +0.070 / +0.028 ns | partial run, final database, d09cb1d |
| slew, capacitance, fanout | within limits | no miss | partial run, final database, d09cb1d |
| antenna | clean | 0 | partial run, final database, d09cb1d |
| LVS | clean | pass (the SRAMs are black boxes) | partial run, final database, d09cb1d |
| static IR drop | at most 3% per rail | 2.04 mV (0.17%) on each rail, TopMetal1 pins as ideal sources | partial run, final database, d09cb1d |
| power | | 111.1 mW on the workload (clock 36.9 mW, leakage 0.08 mW) | partial run, final database, d09cb1d |
| DRC | clean | not run on the final database; 2,391 markers on the first ECO run's (2,360 NW.b, 30 pSD.b, TM2.c) | whole run, second pass, 3b34b65 |
| network wiring ratio | at most 1.3 on every net | 4,157 of 28,265 nets over 1.3 (2,249 of them two-pin nets within one row); of the 1,944 nets with a Steiner length of 100 um or more, 18 over, worst 3.71 | `make signoff-scripts`, final database, d09cb1d |
| scan shift, four-state reset | pass | pass (8 chains of 790 and 791 flops, 3,228 shift cycles), pass (4,000 cycles) | `make signoff-scripts`, final database, d09cb1d |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL on the first ECO run's database; the final database has no whole run | `runs/signoff.rst` |

Open misses stand in `signoff/pending`.

## Open items

- Setup at the slow corner misses by 0.378 ns on 136 endpoints (partial
  run on the final database). The worst paths are logic, not wire: the
  reduction's CORDIC (`u_cordic_b`, stage 1 to stage 2, about 45 gates), the
  power chain's squarers and the lanes' mixers. The ECO stage's setup repair
  stops near -0.22 ns on its own timing (RSZ-0062 after 1,000 moves), and its
  timing of the nets that it changes (placement estimates) read about 0.2 ns
  better than sign-off did on the result. Closing this needs fewer levels in
  those stages (RTL), or a repair that sees routed parasitics on the changed
  nets (a second ECO round on the ECO's own routed result); neither was done.
- DRC on the final database has not been run. The first ECO run's database
  had 2,360 NW.b and 30 pSD.b markers at one- and two-site gaps without filler
  cells: `flow/row_fill.tcl` keeps only one row segment per row height, so it
  filled one segment of each row that the macros split. `flow/eco_fill.tcl`
  now fills every segment before the finishing steps (32,775 cells on the
  final database) and fails if a free site is left; that the markers are gone
  is not yet shown by a drc run. The route stage's decap placement uses the
  same row fill, so the split rows' other segments have no decaps.
- TopMetal2 cannot reach the deck's 25% global density inside the macro while
  the requirements keep that layer for the chip, so the locked density bar
  conflicts with the requirements there (`signoff/pending`). Every other
  density rule passes with the metal fill.
- Network wiring ratio (requirement 6): on the final database 4,157 of
  28,265 nets route longer than 1.3 times their Steiner length at placement
  (`make signoff-scripts`). 2,249 of them are two-pin nets within one row,
  where a pin-access jog alone exceeds the ratio (worst 162.6 on
  `u_reduce/u_error_gate.enable`); of the 1,944 nets with a Steiner length of
  100 um or more, 18 are over, worst 3.71 on `u_delay_line/chain[3][0]` (217
  um placed, 807 um routed). 24 nets selected at placement were renamed or
  removed by later repair and are reported missing. Not addressed.
- The ECO's extraction scales resistance and capacitance alike by sign-off's
  RC factors (1.12 slow, 0.88 fast); sign-off's note names the capacitance.
  That makes the ECO pessimistic for setup at the slow corner and for hold at
  the fast one.
- The ECO stage's antenna loop once lost its counter variable at the top
  level after `check_antennas` found violations; the cause was not found, and
  the loop now runs in a procedure.
- The clock tree's repair strings buffers into chains (1,301 of 1,738 in the
  second pass), which the flow removes afterwards; the ECO's setup repair does
  the same (579 in the final run), which the ECO now removes.
- The outline is sized from the scan-ready cell area without the tie cells
  that the floorplan adds afterwards for flops without a reset; with them the
  starting utilization is 48.81% (`scripts/clock_report.tcl`, second pass),
  and 55.62% at the end.
- The design has about 3 times the planned cells, because every unit needs
  more cells for its multipliers and adders than the plan assumed
  (`runs/synthesis_lanes.rst`, `doc/spec.rst`).
- Line-based timing at four samples per symbol is weak: aliases of the
  16th-power harmonics dominate the +-1/16 lines, so the timing loop pulls in
  only from within about 0.2 sample of the true alignment (specification,
  section "Why the 16th power works"). The winning lane and the carrier error
  are not affected.
- The carrier loop gains are not tuned, because the loop closes through the
  down-converter, which the model does not contain.
- The power grid adds upright Metal4 straps between the Metal1 rails and the
  Metal5 straps, because Metal5 runs parallel to the rails. The requirements
  name only Metal5 and TopMetal1 for the grid.
- The flow's timing estimates up to placement use the platform's via
  resistance (a tenth of the technology LEF's); from the clock tree on they
  use the LEF's. Placement repair therefore still sees too little wire.
- `make ci` runs setup repair in placement and takes about 43 minutes
  (`.ci/run` from a clean clone of d09cb1d with an empty HOME: passed).

## Using the repository

Tools: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts
in `$FLOW_HOME` with the IHP SG13G2 PDK in `$PDK_ROOT`, Yosys with
`read_slang`, Verilator 5, Icarus Verilog 13, OpenROAD and Python 3.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench, mutants and coverage, the flow through placement, the floorplan check, and `signoff --early` on the placed database |
| `python3 model/make_cases.py` | rewrites the test cases in `tests/cases/` (`--check` compares) |
| `make place` | synthesis, floorplan, power grid, scan and placement under `build/flow` |
| `make cts`, `make grt`, `make route`, `make eco`, `make final` | the later stages, each rerun only when its inputs' content changed; `make eco` repairs the routed database and writes the flow variant `eco`, which `make final` finishes (filler cells in any free site, density fill, reports, GDS) |
| `make signoff` | builds to GDS and the hand-off views, runs `signoff run` and the project's own sign-off scripts |
| `make signoff-faults` | shows each own sign-off script failing on a damaged input |
| `make handoff` | GDS, LEF, Liberty at the slow and fast corners, netlists, SPEF, SDCs and the pin order under `build/flow/handoff` |
| `scripts/reset_xcheck.sh` | four-state reset simulation in Icarus |
| `scripts/lib_table.py SLOW.lib FAST.lib` | the port timing table of `doc/integration.rst` from the hand-off Liberty views |

`build/` holds every generated file and is never committed. Run records are in
`runs/`.
