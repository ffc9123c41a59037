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

The routed GDS of the first full pass (`make picture`, rendered with the kit's
layer colours).

## Status

RTL freeze is declared at commit 6984bc8: from there on, an RTL change needs a
reason from a report, a review finding or a failing test, and its commit says
which. The first full pass (flow of commit 3fc70b0 and later, RTL of 6984bc8)
went through placement, clock tree, global and detailed routing to GDS. The
design is **not signed off**. Figures below name their run record and commit.

| target | specification | measured | run, commit |
|---|---|---|---|
| function, bit-exact against the model | every beat of ten cases | 10 of 10 runs pass | `signoff --only bench`, 6984bc8 |
| throughput | 1.0 sample per cycle | 1.0 | workload run, 6984bc8 |
| loop latency | at most 32 cycles | 30 in every NCO beat | every run, 6984bc8 |
| mutants caught | 85% / 70% | 28 of 30 / 19 of 20 | `runs/mutants.rst`, 46d19f9 |
| coverage | 90% lines and branches | 100% / 99.4% | `runs/mutants.rst`, 46d19f9 |
| cells | about 33,000 planned, at most 99,000 synthesized | 97,687 | `doc/spec.rst` (Size), 6984bc8 |
| starting utilization | 47% | 46.89% logic only, 48.42% with tie cells | `runs/clock_tree.rst`, 3fc70b0 |
| placed setup, slow corner | within 5% of the period (-0.36 ns) | -0.218 ns, TNS -2.84 ns, after legalization | `runs/placement_timing.rst`, 6c79e11 |
| setup after the clock tree, slow corner | 0 | -0.209 ns, TNS -4.9 ns, 50 endpoints | `runs/clock_tree.rst`, 3fc70b0 |
| hold after the clock tree, fast corner | 0 | +0.080 ns (873 hold buffers) | `runs/clock_tree.rst`, 3fc70b0 |
| clock skew, slow / fast | | 0.366 / 0.254 ns over all registers | `runs/clock_tree.rst`, 3fc70b0 |
| global route overflow | 0 | 0 | `runs/routing.rst`, 3fc70b0 |
| detailed route | no violations | 0 DRC, 0 antenna | `runs/routing.rst`, 3fc70b0 |
| setup, sign-off, func | 0 at slow, typical and fast | -1.972 ns slow (295 endpoints), +1.403 typical, +1.699 fast | `runs/signoff.rst`, 3fc70b0 |
| hold, sign-off, both modes | 0 | -0.069 ns fast (9 endpoints) | `runs/signoff.rst`, 3fc70b0 |
| slew, capacitance, fanout | within limits | 22 slew pins over, one output at 307 fF | `runs/signoff.rst`, 3fc70b0 |
| static IR drop | at most 3% per rail | 0.16% on VDD and VSS | `runs/signoff.rst`, 3fc70b0 |
| LVS, antenna | clean | pass, 0 | `runs/signoff.rst`, 3fc70b0 |
| DRC | clean | main deck clean, density deck 70 markers (no metal fill) | `runs/signoff.rst`, 3fc70b0 |
| network wiring ratio | at most 1.3 on every net | 3,956 of 28,499 nets over, worst 2.49 on nets of 100 um or more | `runs/signoff.rst`, 3fc70b0 |
| scan shift, four-state reset | pass | pass, pass | `runs/signoff.rst`, 3fc70b0 |
| power | | 110.8 mW on the workload | `runs/signoff.rst`, 3fc70b0 |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL: drc, slack, electrical (26 checks passed) | `runs/signoff.rst`, 3fc70b0 |

Open misses stand in `signoff/pending`.

## Open items

- Setup at 140 MHz is not met. At sign-off the worst path (-1.972 ns) runs
  through 40 single buffers that the clock tree stage's repair strung on a
  lane's window adder, and 295 endpoints miss. On global-route parasitics,
  before any repair, the design reads -2.23 ns against -0.21 ns on placement
  parasitics, so placement-based repair sees far too little wire
  (`runs/routing.rst`). The flow now removes the buffer chains in placement
  and after the clock tree's repair (6c79e11, placed slack -0.218 ns), but
  that has not been routed yet. The next pass also repairs at global route and pipelines the lanes'
  window adders and mixers, which the 30-cycle loop latency (bound 32) and
  the non-loop stages leave room for.
- The flow's metal density fill was off (`USE_FILL` is 0 in the flow), so the
  density deck fails on every layer's minimum density. A fill step without
  TopMetal2 is the next flow change. TopMetal2 itself cannot reach the deck's
  25% inside the macro while the requirements keep that layer for the chip, so
  the locked density bar conflicts with the requirements there
  (`signoff/pending`).
- Global route ran without `repair_design` and timing repair in the routed
  run, which left 22 slew misses at the delay-line SRAMs' enables. The ECO
  stage on the routed database is not written yet.
- The outline is sized from the scan-ready cell area without the 7,281 tie
  cells that the floorplan adds afterwards for flops without a reset. With
  them the starting utilization is 48.42%, not 46.89%. The outline is frozen
  at the routed run's core (2,268.48 x 1,515.78 um, die 2,288.64 x 1,538.46
  um in `flow/floorplan.mk`); counting the ties in the outline step and the
  floorplan check, and a core of about 2,305 x 1,538 um, would bring it to
  47%.
- The design has about 3 times the planned cells, because every unit needs
  more cells for its multipliers and adders than the plan assumed
  (`runs/synthesis_lanes.rst`, `doc/spec.rst`). Three lanes is the count
  nearest the planned cells; 97,687 cells is 1.3% under sign-off's size bar.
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
- The flow's own SDC (`flow/cpm_sync.sdc`) releases `scan_en` and gives its
  paths a setup multicycle of five cycles, so that shift paths get hold repair
  without the scan-enable pins failing at 140 MHz. The exception has a written
  reason but neither a proof nor a bench assertion. Sign-off's SDCs hold
  `scan_en` by case analysis and carry no exception.
- `make ci` now runs setup repair in placement and takes longer than the 20
  minutes aimed at.

## Using the repository

Tools: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts
in `$FLOW_HOME` with the IHP SG13G2 PDK in `$PDK_ROOT`, Yosys with
`read_slang`, Verilator 5, Icarus Verilog 13, OpenROAD and Python 3.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench, mutants and coverage, the flow through placement, the floorplan check, and `signoff --early` on the placed database |
| `python3 model/make_cases.py` | rewrites the test cases in `tests/cases/` (`--check` compares) |
| `make place` | synthesis, floorplan, power grid, scan and placement under `build/flow` |
| `make cts`, `make grt`, `make route`, `make final` | the later stages, each rerun only when its inputs' content changed |
| `make signoff` | builds to GDS and the hand-off views, runs `signoff run` and the project's own sign-off scripts |
| `make signoff-faults` | shows each own sign-off script failing on a damaged input |
| `make handoff` | GDS, LEF, Liberty at the slow and fast corners, netlists, SPEF, SDCs and the pin order under `build/flow/handoff` |
| `scripts/reset_xcheck.sh` | four-state reset simulation in Icarus |

`build/` holds every generated file and is never committed. Run records are in
`runs/`.
