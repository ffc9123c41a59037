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

![Placed layout](runs/placed_layout.png)

Placed at three lanes (`scripts/layout_picture.sh`): SRAMs dark grey, lanes 0
to 2 green, teal and violet, reduction pink, east port cyan, delay line blue,
Farrow orange, power chain yellow, loop filters brown.

## Status

Figures below come from the commits named in the table (placement from 3ba95b8).

The RTL, reference model and testbench are complete at three lanes, and the
design is synthesized and placed. `make ci` passed from a clean clone of
be4071d with an empty HOME in about 25 minutes. Clock tree, routing, GDS and the whole
sign-off run have not been run yet, so the design is **not signed off**.

| target | specification | measured | run, commit |
|---|---|---|---|
| function, bit-exact against the model | every beat of ten cases | 10 of 10 runs pass | `signoff --only bench`, 2674aa2 |
| throughput | 1.0 sample per cycle | 1.0 | workload run, 2674aa2 |
| loop latency | at most 32 cycles | 30 in every NCO beat | every run, 2674aa2 |
| mutants caught | 85% / 70% | 29 of 30 / 19 of 20 | `runs/mutants.rst`, 2674aa2 |
| coverage | 90% lines and branches | 100% / 99.4% | `runs/mutants.rst`, 2674aa2 |
| clock, slow corner | 7.142 ns | placed WNS -2.03 ns, TNS -352.7 ns (before any timing repair) | `runs/placement_timing.rst`, 3ba95b8 |
| starting utilization | 47% | 46.90% (core 2,251.68 x 1,504.44 um) | `runs/placement.rst`, 3ba95b8 |
| cells | about 33,000 planned | 94,535 at three lanes (88,330 without ABC's buffers) | `runs/synthesis_lanes.rst`, 2674aa2 |
| static IR drop | at most 3% per rail | not run | |
| network wiring ratio | at most 1.3 | not run | |
| sign-off | SIGNOFF PASS | not run | |

## Open items

- The design has about 2.7 times the planned cells, because every unit needs
  more cells for its multipliers and adders than the plan assumed
  (`runs/synthesis_lanes.rst`). Three lanes is the count nearest the planned
  cells, and the only one within signoff's size check with margin.
- Line-based timing at four samples per symbol is weak: aliases of the
  16th-power harmonics dominate the +-1/16 lines, so the timing loop pulls in
  only from within about 0.2 sample of the true alignment (specification,
  section "Why the 16th power works"). The winning lane and the carrier error
  are not affected.
- The carrier loop gains are not tuned, because the loop closes through the
  down-converter, which the model does not contain.
- Placed setup slack is -2.03 ns against a goal of -0.36 ns at placement.
  The synthesized netlist meets the clock by 0.30 ns with ideal wires, so most
  of the loss is placement: the units do not follow the planned west-to-east
  bands (see the picture), and the flow runs no timing repair before the clock
  tree. The worst stage in the RTL is the winner compare and select (E21),
  where about 400 endpoints fail.
- The power grid adds upright Metal4 straps between the Metal1 rails and the
  Metal5 straps, because Metal5 runs parallel to the rails. The requirements
  name only Metal5 and TopMetal1 for the grid.
- The flow's own SDC (`flow/cpm_sync.sdc`) releases `scan_en` and gives its
  paths a setup multicycle of five cycles, so that shift paths get hold repair
  without 7,000 scan-enable pins failing at 140 MHz. Sign-off's SDCs hold
  `scan_en` by case analysis and carry no exception.
- Clock tree, routing, GDS, hand-off views and the whole sign-off run are still
  to come.

## Using the repository

Tools: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts
in `$FLOW_HOME` with the IHP SG13G2 PDK in `$PDK_ROOT`, Yosys with
`read_slang`, Verilator 5, Icarus Verilog 13, OpenROAD and Python 3.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench, mutants and coverage, the flow through placement, the floorplan check, and `signoff --early` on the placed database |
| `python3 model/make_cases.py` | rewrites the test cases in `tests/cases/` (`--check` compares) |
| `make place` | synthesis, floorplan, power grid, scan and placement under `build/flow` |
| `scripts/reset_xcheck.sh` | four-state reset simulation in Icarus |

`build/` holds every generated file and is never committed. Run records are in
`runs/`.
