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

The specification is in `doc/spec.rst`, the ports, registers and packets in
`doc/interface.rst`, what the chip integrator needs in `doc/integration.rst`,
and the plan's review in `doc/design_review.rst`.

![Routed layout](runs/routed_layout.png)

The routed GDS of release 2.1 (`scripts/gds_picture.py`, the script of `make
picture`, rendered from `fix/6_final.gds` of the run in `runs/release_2_1.rst`,
with the kit's layer colours). The pictures of releases 1.0 and 2.0 are in the
history at 5c2d944 and 78517b8.

## Status

Release 2.1 is release 2.0's function with a smaller CORDIC, laid out again
(`runs/release_2_1.rst`). Each of the two CORDICs now holds one vector and
turns it with a carry-save step, two iterations an edge, in place of a
six-stage pipeline, which takes about 108,000 um2 of cells out and starts the
frozen core at 47.39% against the requirements' 47% +- 0.5 (50.43% on release
2.0; `runs/utilization.rst`). `make signoff` started from a clean clone of
3f4bec3 with an empty build folder; the fix stage was changed three times after
reading its routed result and run again in the same folder, and the run at
6436ba3, which kept every stage up to the third ECO round by its content key,
ended in **SIGNOFF PASS** (29 checks passed; frozen, rebuilt, levels, faults and record not applicable), setup +0.031 ns at the slow corner and
hold +0.051 ns at the fast corner. It is not one uninterrupted run from a clean
checkout, and `signoff run --release` was not run on it; release 2.1 is not
tagged.

Release 2.0 (tag `v2.0`) mended four faults that runs at the ports found in
release 1.0 (`runs/function_faults.rst`): a seven-output index cycle strobes
its first output, `rx_tready` falls one edge earlier at a reset, lock weighs
the winner's score against the window's spread, and the last winner holds
unless a lane beats it by half its score. Its release run, one uninterrupted
`make signoff` from a clean clone of f9f2dde, ended in SIGNOFF PASS (setup
+0.051 ns, hold +0.046 ns), and `signoff run --release -j 8` on the same build
passed the release bars (`runs/release_2.rst`).

Two of the customer's requirements miss on release 2.1, as on releases 1.0
and 2.0: blind acquisition (requirement 1) and the network wiring ratio
(requirement 6), measured against the Steiner tree at placement as the
requirement names it. Lock at a lane's center fails in 2 of 80 model runs
since release 2.0. Each stands in `signoff/pending` with its figures. `make
ci` fails on any failed floorplan item unless the Makefile lists it as a miss
with its row in `signoff/pending` (`scripts/listed_misses.py`); none is listed
now.

Release 1.0 (tag `v1.0`, commit 4a24861, design files of 5c2d944) is signed
off: one uninterrupted `make signoff` from a clean clone of the tag ended in
SIGNOFF PASS (`runs/release.rst`). Release 1.1, a metal-only ECO on release
1.0's database that re-stitched the scan links across the delay-line SRAMs,
was not released; its scripts stay in `eco/` outside the build and CI, and run
at commit 80f5f23 (`make metal`, judged there by `signoff/cpm_sync_eco.toml`,
now `eco/cpm_sync_eco.toml`; `runs/eco_metal.rst`).

RTL freeze was declared at commit 6984bc8. Each RTL change since names its
reason from a report: fa783d6, 8e14c3c, ab318f5, 1204d95, 541e46e and 0338669
(timing; `runs/rtl_timing.rst`), and 68560bf, 3b8cb4a, 37df41c and aead62d
(the four function mends; `runs/function_faults.rst`), and 198b6b2 and 014aa72,
merged at 3f4bec3 (the carry-save CORDIC for the starting utilization;
`runs/utilization.rst`). The outline is frozen
(49f4ca7): core 2,268.48 x 1,515.78 um, die 2,288.64 x 1,538.46 um.

Release 2.1's figures, all from the run in `runs/release_2_1.rst` (`make
signoff` at 6436ba3 on the build begun from a clean clone of 3f4bec3, RTL of
014aa72 merged at 3f4bec3) unless the row says otherwise:

| target | specification | measured | run, commit |
|---|---|---|---|
| function, bit-exact against the model | every beat of twelve cases | 15 of 15 bench items pass | `signoff run`, 6436ba3 |
| throughput | 1.0 sample per cycle | 1.0 | same |
| loop latency | at most 32 cycles | 30 in every NCO beat | same |
| mutants caught | 85% / 70% | 28 of 30 / 19 of 20 | same |
| coverage | 90% lines and branches | 100% / 99.46% | same |
| blind acquisition (requirement 1) | lock from every offset | **23 of 320** model runs (7.2%) | `make acquisition` (own scripts), 6436ba3 |
| lock at a lane's center, on noise, under drift | no false lock, one strobe per symbol | **122 of 124** model runs pass (center 78 of 80) | `make lock-runs` (own scripts), 6436ba3 |
| cells | ceiling 200,000 | 96,959 synthesized (sign-off's synth_cells) | `signoff run`, 6436ba3 |
| starting utilization | 47% +- 0.5 | 47.39% (52.53% final) | `scripts/clock_report.tcl` in `make signoff`, 6436ba3; floorplan check in `make ci`, 3f4bec3 |
| setup, func, slow / typical / fast | 0 | +0.031 / +1.443 / +1.751 ns | `signoff run`, 6436ba3 |
| setup, shift, slow / typical / fast | 0 | +16.329 / +17.726 / +18.481 ns | same |
| hold, func and shift, slow / typical / fast | 0 | +0.168 / +0.109 / +0.051 ns | same |
| slew, capacitance, fanout | within limits | no miss | same |
| DRC | clean | 0 markers (drc 3 of 3, 3,553 s; no metal fill) | same |
| LVS, antenna, routing | clean | pass (the SRAMs are black boxes in LVS) | same |
| static IR drop | at most 3% per rail | 1.87 mV (0.156%) on VDD, 3.65 mV (0.305%) on VSS, TopMetal1 pins as sources | same |
| clock tree | port registers within 0.5 ns, clock slew 150 ps | port registers' skew 0.223 ns (0.130 ns from the mean), mean insertion 2.021 ns (slow), clocks check pass | `scripts/clock_report.tcl` and `signoff run`, 6436ba3 |
| power |  | 110.7 mW on the workload (typical corner) | `signoff run`, 6436ba3 |
| final netlist against the RTL | proved or matched | pass (6,960 of 6,967 registers' next states proved, every output proved) | same |
| network wiring ratio (requirement 6), against the Steiner tree at placement | at most 1.3 on every net | **3,361 of 20,363** nets over 1.3 (worst 45.4, a clock gate's enable); of the 2,075 nets of 100 um or more, 25 over, worst 3.121 | `scripts/wiring_ratio.sh` in `make signoff`, 6436ba3 |
| scan shift, four-state reset | pass | pass (8 chains of 862 or 863 flops, 3,516 shift cycles), pass (4,000 cycles) | own scripts, 6436ba3 |
| hand-off views against each other and sign-off | agree | **sdc fails** for `rx_tvalid` hold, which has no port slack on the hand-off side, in all four files; every compared port path (284 or 285 per file) within 0.1 ps of sign-off; outline, pins, supply, cells, antenna and Liberty (every arc within 1 ps of flat timing at both corners) pass | `make handoff-check`, 6436ba3 |
| sign-off | SIGNOFF PASS | **SIGNOFF PASS** | `signoff run`, 6436ba3 |

Open misses stand in `signoff/pending`.

## Release 1.0

Release 1.0 is tagged `v1.0`. It holds the RTL and bench, the constraints of
both modes, the flow from synthesis through three ECO rounds and the fix stage
to GDS, the hand-off views (`make handoff`: GDS, abstract LEF, Liberty at the
slow and fast corner, netlists with and without supply pins, SPEF per corner,
SDC per mode, pin order), the sign-off configuration, the integration notes
and the run records. Its figures, all from the release run
(`runs/release.rst`; the whole targets table of release 1.0 is in this
README's history at 80f5f23):

- `signoff run`: SIGNOFF PASS. Setup +0.008 ns at the slow corner, hold
  +0.028 ns at the fast corner, DRC 0 markers, IR 0.153% / 0.207%, 106.4 mW.
- `signoff run --release -j 8` on the same build, with the record above
  committed (6131339): SIGNOFF PASS, 30 checks passed (record included), in
  22 min. The release bars did not refuse the design; the own scripts' misses
  are the project's own rows and are not judged by it.
- Own scripts: scan shift, four-state reset and the clock report pass; blind
  acquisition (19 of 320) and the network wiring ratio (1,314 nets over) miss;
  the hand-off check misses its 20 ps tolerance on 3 slow-corner output arcs
  by 1 ps.

Between 5c2d944 and the tagged commit only `runs/`, `doc/`, this README and
`signoff/pending` changed, so the tag builds the released design; one
uninterrupted `make signoff` from a clean clone of the tag gave SIGNOFF PASS
with the figures above.

After the tag: the hand-off LEF gives each signal pin its antenna gate and
diffusion areas, and the hand-off check compares them with the database
(`runs/handoff.rst`; run by hand on the release database, not yet inside a
whole `make signoff`). The hand-off SDCs, one for each mode and corner, carry
the reference register's clock arrival as figures instead of sourcing the
sign-off installation, the logic netlist keeps the antenna diodes, and the
check reads the SDCs in OpenSTA against sign-off's port slack (on a full
rebuild of d8a7ce5, every port path within 0.1 ps); `make antenna-strict` runs a stricter copy of the kit's
antenna deck, with 0 markers on the release GDS (`runs/antenna.rst`). What is open
is listed below; the integration notes say what each open item
means for the chip.

## Open items

- The stricter antenna deck (`make antenna-strict`) marks two gates on
  release 2.0's GDS at a cumulative ratio of 200.9 and 222.5 against 200, a
  lane's hold buffer and a gate inside the even delay-line SRAM, which the
  kit's deck and sign-off pass; they are not read further
  (`runs/antenna.rst`).
- Blind acquisition (requirement 1): the line-based timing detector pulls in
  only from within about 1/8 sample, and three acquisition rules tried in the
  model reached at most 34 of 320 runs (`runs/acquisition.rst`). Release 2.0's
  model locks 23 of 320 (19 on release 1.0); from the true alignment 115 of
  160 runs over carriers up to 1.5 lane steps hold timing, index position and
  winner (84 on release 1.0). No fix fits the specified units.
- Lock at a lane's center (`lock_runs`): 2 of 80 noise-free model runs from
  the true alignment still fail, one with lock on 318 strobes at the wrong
  index position after self-noise in the center lane's own phases moved the
  timing loop to the stable point about a quarter sample late, which the lock
  rule cannot tell from the true one.
- Lock since release 2.0 comes after 577 to 1,342 index cycles from the true
  alignment (median 756, model), about five times later than before, is set
  in fewer runs off a lane's center, and the coherence threshold has 0.8 dB of
  margin over the noise seen in the model (`runs/function_faults.rst`).
- Network wiring ratio (requirement 6), against the Steiner tree at placement
  as the requirement names it: 3,361 of 20,363 nets over 1.3 on release 2.1
  (4,449 of 29,153 on release 2.0), most of them short nets whose cells the
  clock tree, repair and the ECO rounds moved or added after placement (worst
  45.4, a clock gate's enable); 25 of the 2,075 nets of 100 um or more are
  over, worst 3.121. Against the final database's own pins alone, 1,088 are
  over (`runs/wiring_ratio.rst`, `runs/release_2_1.rst`).
- The fix stage's later clocks (15 registers) and sizing were chosen on the
  routed extraction of this run; the ECO rounds still time the nets that they
  change on placement estimates, which read long wires short.
- Two mutants survive in the general draw and one in control logic, within
  the bars (`runs/mutants.rst`). The carry-save CORDIC's own survivor is caught
  since the `levels` case drives the CORDICs past 2^21.
- Hand-off check (`handoff_check`): the SDC item fails for `rx_tvalid` hold,
  for which the check finds no port slack on the hand-off side in any of the
  four files; not read further. The hand-off SDCs were not changed since
  release 2.0, where the item passed.
- The fix stage of release 2.1 gives 38 registers a later clock (48 buffers,
  up to three on one register) and one select register an earlier one. These
  were chosen on the stage's own timing, which reads new nets on placement
  estimates; the final extraction read the stage's result 0.02 to 0.05 ns
  worse on the trials (`runs/release_2_1.rst`).
- The carrier loop gains are not tuned, because the loop closes through the
  down-converter, which the model does not contain.
- The design has about 3 times the planned cells (`runs/synthesis_lanes.rst`).

## Using the repository

Tools: the `signoff` command (the project's sign-off; only its SIGNOFF PASS
counts as signed off), OpenROAD-flow-scripts in `$FLOW_HOME` with the IHP
SG13G2 PDK in `$PDK_ROOT`, Yosys with `read_slang`, Verilator 5, Icarus
Verilog 13, OpenROAD, KLayout's Python module (`$PYTHON_EXE`) and Python 3.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench, mutants and coverage, the flow through global placement, the floorplan check (a failed item passes only as a listed miss with its row in `signoff/pending`), and `signoff --early` on that database |
| `python3 model/make_cases.py` | rewrites the test cases in `tests/cases/` (`--check` compares) |
| `make place` | synthesis, floorplan, power grid, scan and placement under `build/flow` |
| `make cts`, `make grt`, `make route`, `make eco`, `make eco2`, `make eco3`, `make fix`, `make final` | the later stages, each rerun only when its inputs' content changed; `make eco` repairs the routed database as the flow variant `eco`, `make eco2` and `make eco3` repeat that on the previous round's routed result, `make fix` makes the targeted edits of `flow/eco_fix.tcl` (clock drivers over their fanout limit, slow clock pins, SRAM outputs near their load limit, cells on setup paths still short on the routed extraction) as `fix`, which `make final` finishes (filler cells in any free site, reports, GDS) |
| `make signoff` | builds to the final GDS and the hand-off views, runs `signoff run` on `signoff/cpm_sync.toml`, the project's own sign-off scripts and the hand-off check |
| `make checksums` | the checksum of each stage's outputs in this build, as `flow/stage.py` recorded them |
| `make wiring-causes` | the nets over the wiring ratio limit by cause (`scripts/wiring_causes.sh`) |
| `make signoff-faults` | shows each own sign-off script failing on a damaged input |
| `make handoff` | GDS, LEF, Liberty at the slow and fast corners, netlists, SPEF, an SDC for each mode and corner, the pin order and the scan chain order under `build/flow/handoff` |
| `make handoff-check` | the hand-off views read against each other, the final database and the sign-off run's timing |
| `make antenna-strict` | the final GDS under a stricter copy of the kit's antenna deck (no gate counts a diode; about 26 min) |
| `scripts/reset_xcheck.sh` | four-state reset simulation in Icarus |
| `make acquisition` | the model's blind acquisition over every timing offset of an index cycle |
| `make lock-runs` | the model's strobes under symbol-clock drift, lock on noise alone and lock at a lane's center, over many seeds |
| `make slack-place`, `make slack-grt` | setup slack of the worst 100 endpoints on placement or global-route parasitics |
| `scripts/lib_table.py SLOW.lib FAST.lib` | the port timing table of `doc/integration.rst` from the hand-off Liberty views |

`build/` holds every generated file and is never committed. Run records are in
`runs/`.
