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

The routed GDS of the third full pass after its ECO stage (`make picture`,
rendered with the kit's layer colours; commit 544ea92).

## Status

The design is **not signed off**. Only `signoff run` ending in SIGNOFF PASS
counts as signed off, and no run has.

RTL freeze is declared at commit 6984bc8. Each RTL change since names its
reason from a report: fa783d6 (the lanes' window sums); for the third pass
8e14c3c (squarer), ab318f5 (lane mixer and line products), 1204d95
(interpolator) and 541e46e (CORDIC), from the setup misses of the second
pass's partial sign-off run and of the flow trial's placement; and after the
third pass 0338669 (loop filters' gain products), from its clock tree stage's
worst endpoint (`runs/rtl_timing.rst`). Each is bit for bit the same in
function, keeps every stage's work and the loop latency of 30 cycles, and the
bench passes. The outline is frozen (49f4ca7): core 2,268.48 x 1,515.78 um,
die 2,288.64 x 1,538.46 um.

Passes (`runs/runs.rst`):

- First pass (flow 3fc70b0, RTL 6984bc8): one whole `signoff run`, SIGNOFF
  FAIL on drc, slack and electrical (`runs/signoff.rst`).
- Second pass (RTL fa783d6, flow up to d09cb1d): a whole run on its first
  ECO database (SIGNOFF FAIL: slack -1.717 ns, 2,391 DRC markers) and a
  partial run on its final database (setup -0.378 ns in func at the slow
  corner). `runs/second_pass.rst`, `runs/eco.rst`, `runs/signoff.rst`.
- Flow trial (flow 68b3182 on RTL fa783d6): the changed flow from a clean
  build in 1 h 47 min to GDS, shared tie cells, the grid on TopMetal1
  straps, wire estimates from the extraction rules, no free site left by the
  row fill, and the slack correlation of each stage with sign-off
  (`runs/flow_trial.rst`).
- Third pass (commit 544ea92, RTL 541e46e): from a clean build folder to GDS in
  1 h 34 min, and `make signoff` on it (SIGNOFF FAIL: setup -0.902 ns, rtl;
  DRC 0 markers). A second ECO round (09fa7c1) took setup to -0.391 ns in a
  partial run (`runs/third_pass.rst`, `runs/signoff.rst`).

Since the second pass the macro carries no metal fill (the integration notes
give the reason), and the limits no longer ask for the density decks.

| target | specification | measured | run, commit |
|---|---|---|---|
| function, bit-exact against the model | every beat of eleven cases | 14 of 14 bench items pass | `signoff run --only lock,design,bench`, 39dada1 (gains case) |
| throughput | 1.0 sample per cycle | 1.0 | `make signoff`, third pass, 544ea92 |
| loop latency | at most 32 cycles | 30 in every NCO beat | same |
| mutants caught | 85% / 70% | 29 of 30 / 19 of 20 | `--only mutants,coverage`, 39dada1 |
| coverage | 90% lines and branches | 100% / 99.4% | same |
| blind acquisition (requirement 1) | lock from every offset | 19 of 320 model runs (5.9%) | `make acquisition`, 214d297 |
| cells | ceiling 200,000 | 98,061 synthesized | `make signoff`, third pass, 544ea92 |
| starting utilization | 47% | 47.05% with 931 shared tie cells (51.66% final) | floorplan check and `scripts/clock_report.tcl`, third pass, 544ea92 |
| setup, func, slow / typical / fast | 0 | **-0.391** (30 of 13,308 endpoints, TNS -3.10) / +1.362 / +1.739 ns | partial run after the second ECO round, third pass, 69cfff8 (one round: -0.902, `make signoff`, 544ea92) |
| setup, shift, slow / typical / fast | 0 | +16.318 / +17.723 / +18.529 ns | same |
| hold, func and shift, slow / typical / fast | 0 | +0.193 / +0.135 / +0.051 ns | partial run after the second ECO round, 69cfff8 |
| slew, capacitance, fanout | within limits | no miss | same |
| DRC | clean | 0 markers (no metal fill; density not asked for) | same |
| LVS, antenna, routing | clean | pass (the SRAMs are black boxes in LVS) | same |
| static IR drop | at most 3% per rail | 1.78 mV (0.148%) on VDD, 1.73 mV (0.144%) on VSS, TopMetal1 pins as sources | same |
| clock tree | port registers within 0.5 ns, clock slew 150 ps | skew 0.339 ns, port skew 0.144 ns, slew 73 ps, insertion 2.03 ns (slow) | same |
| power | | 106.4 mW on the workload | same |
| final netlist against the RTL | proved or matched | **fail**: 495 of 6,147 registers differ, 470 without partner | same |
| network wiring ratio | at most 1.3 on every net | 1,326 of 26,253 nets over 1.3 (worst 4.26, short net); of the 1,975 nets of 100 um or more, 16 over, worst 3.80 | `make signoff`, third pass, 544ea92 |
| scan shift, four-state reset | pass | pass (8 chains of 809 and 810 flops), pass (4,000 cycles) | same |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL (rtl, slack; drc only on its stale pending row) | `make signoff`, third pass, 544ea92 |

Open misses stand in `signoff/pending`.

## Open items

- Setup at the slow corner: -0.391 ns on 30 endpoints after two ECO rounds
  (third pass). The worst path ended at `u_delay_line/sram_wrapped` through
  two hold delay cells that served the SRAMs' write enables; these now get
  delay cells at their own pins (467445a), and a third ECO round follows. The
  loop filters' products were shortened after the pass (0338669) and the
  clock tree's repair keeps 0.1 ns in hand (c021b1a). None of this has been
  through a whole pass yet; the slack row is out of `signoff/pending`, so that
  the next whole run judges it.
- The rtl check failed on the third pass: 495 of 6,147 registers of the final
  netlist had next states that differ from the RTL, and 470 RTL registers had
  no partner. Cause: synthesis mapped the CORDIC's register arrays as memories
  late and named each array after its first word, so the comparison paired
  the wrong bits. Synthesis now maps named register arrays first (e13fe23);
  the rtl check on that synthesized database passes (7 of 21,007 compare
  points on random cycles). The final database of a pass with this change has
  not been judged yet; its row is out of `signoff/pending`, so that the next
  whole run judges it.
- Blind acquisition (requirement 1): the line-based timing detector pulls in
  only from within about 1/8 sample, and three acquisition rules tried in the
  model reached at most 34 of 320 runs (`runs/acquisition.rst`). Off a lane's
  center the loop also loses lock from the true alignment (84 of 160 runs
  held). No fix fits the specified units.
- Network wiring ratio (requirement 6): 1,326 of 26,253 nets over 1.3 on the
  third pass. Most are shorter than 20 um, where pin-access jogs decide the
  ratio. The 16 long nets over are scan links and repair fanout trees whose
  global-route guides already detour. A route with signals from Metal1 was
  started and stopped before it finished; it has no result
  (`runs/wiring_ratio.rst`).
- With the extraction rules' wire resistance, the flow's placement estimates
  read about 0.1 ns better than sign-off after the clock tree, and the ECO's
  own figure after repair was 0.7 ns better than sign-off's on its routed
  result (`runs/flow_trial.rst`, `runs/third_pass.rst`); hence the second
  ECO round.
- The repair's buffer chains are load isolation stacked at one spot; the
  flow still removes them after each repair (`runs/flow_trial.rst`).
- Antenna diodes with a 30% margin after global route did not avoid the
  antenna rounds after detailed routing (two rounds on the third pass).
- `make signoff` from a clean checkout has not been run as one command; the
  third pass ran its stages one by one from a clean build folder (1 h 34 min
  to GDS) and then `make signoff` (37 minutes for the command).
- `.ci/run` (`make ci`) from a clean clone of c488a84 with an empty HOME
  passed in 13 minutes, through global placement; the bench took 39 s of its
  40 s budget there.
- The carrier loop gains are not tuned, because the loop closes through the
  down-converter, which the model does not contain.
- The design has about 3 times the planned cells (`runs/synthesis_lanes.rst`).

## Using the repository

Tools: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts
in `$FLOW_HOME` with the IHP SG13G2 PDK in `$PDK_ROOT`, Yosys with
`read_slang`, Verilator 5, Icarus Verilog 13, OpenROAD and Python 3.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench, mutants and coverage, the flow through global placement, the floorplan check, and `signoff --early` on that database |
| `python3 model/make_cases.py` | rewrites the test cases in `tests/cases/` (`--check` compares) |
| `make place` | synthesis, floorplan, power grid, scan and placement under `build/flow` |
| `make cts`, `make grt`, `make route`, `make eco`, `make eco2`, `make eco3`, `make final` | the later stages, each rerun only when its inputs' content changed; `make eco` repairs the routed database as the flow variant `eco`, `make eco2` and `make eco3` repeat that on the previous round's routed result as `eco2` and `eco3`, which `make final` finishes (filler cells in any free site, reports, GDS) |
| `make signoff` | builds to GDS and the hand-off views, runs `signoff run` and the project's own sign-off scripts |
| `make signoff-faults` | shows each own sign-off script failing on a damaged input |
| `make handoff` | GDS, LEF, Liberty at the slow and fast corners, netlists, SPEF, SDCs and the pin order under `build/flow/handoff` |
| `scripts/reset_xcheck.sh` | four-state reset simulation in Icarus |
| `make acquisition` | the model's blind acquisition over every timing offset of an index cycle |
| `make slack-place`, `make slack-grt` | setup slack of the worst 100 endpoints on placement or global-route parasitics |
| `scripts/lib_table.py SLOW.lib FAST.lib` | the port timing table of `doc/integration.rst` from the hand-off Liberty views |

`build/` holds every generated file and is never committed. Run records are in
`runs/`.
