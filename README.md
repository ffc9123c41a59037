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

The routed GDS of the release 1.1 ECO (`make picture`, rendered with the kit's
layer colours; rebuild of d8a7ce5 with the ECO of 1acbf85). Release 1.0's
picture is in the history at 5c2d944.

## Status

Release 1.0 (tag `v1.0`) is signed off: one uninterrupted `make signoff` from
a clean clone of the tag (commit 4a24861, design files of 5c2d944) with an
empty build folder ended in **SIGNOFF PASS** (29 checks passed; frozen,
rebuilt, levels, faults and record not applicable) in 3 h 15 min 34 s
(`runs/release.rst`, "Clean run of the release commit"; record
`runs/signoff.csv`). Only a whole run ending in SIGNOFF PASS counts as signed
off. Two of the customer's requirements miss on it: blind acquisition
(requirement 1) and the network wiring ratio (requirement 6), each in
`signoff/pending` with its figures, and the hand-off Liberty view at the slow
corner is 1 ps outside the hand-off check's tolerance on three arcs.

Release 1.1 is in work and not yet signed off or tagged. It is a metal-only
ECO on release 1.0's final database (`make metal`, `eco/`,
`runs/eco_metal.rst`): scan links no longer run straight across the
delay-line SRAMs, the pin-access stubs over the wiring ratio limit are routed
again, and no cell is added, removed, resized or moved. `make signoff` now
builds release 1.0's database, applies the ECO, builds the hand-off views from
the ECO's database and judges it under `signoff/cpm_sync_eco.toml`. Its
figures so far come from a rebuild of d8a7ce5 with the ECO of 1acbf85 applied
in the same build folder (see "Release 1.1 (in work)" below), not from one `make
signoff` from a clean checkout, which is the release run still to do.

The table below gives release 1.0's figures, from the clean run of `v1.0` and,
identically to the digits given, from the first release run, which ran in
three parts from three commits in one checkout (044407d, c36f387, 5c2d944;
`runs/release.rst`). The clean run's ECO rounds did not repeat the three-part
run's wiring bit for bit (same repairs, other detailed routes; the cause is in
`runs/eco_repeat.rst`); no figure changed.

RTL freeze is declared at commit 6984bc8. Each RTL change since names its
reason from a report: fa783d6 (the lanes' window sums), 8e14c3c (squarer),
ab318f5 (lane mixer and line products), 1204d95 (interpolator), 541e46e
(CORDIC) and 0338669 (loop filters' gain products) (`runs/rtl_timing.rst`).
Each is bit for bit the same in function, keeps every stage's work and the
loop latency of 30 cycles, and the bench passes. The outline is frozen
(49f4ca7): core 2,268.48 x 1,515.78 um, die 2,288.64 x 1,538.46 um.

Passes (`runs/runs.rst`): first pass (3fc70b0), second pass (fa783d6), flow
trial (68b3182), third pass (544ea92; `runs/third_pass.rst`), release run
(044407d to 5c2d944; `runs/release.rst`), release 1.1 ECO (1acbf85;
`runs/eco_metal.rst`).

| target | specification | measured | run, commit |
|---|---|---|---|
| function, bit-exact against the model | every beat of eleven cases | 14 of 14 bench items pass | `make signoff`, clean run of v1.0 (and release run, 5c2d944) |
| throughput | 1.0 sample per cycle | 1.0 | same |
| loop latency | at most 32 cycles | 30 in every NCO beat | same |
| mutants caught | 85% / 70% | 29 of 30 / 19 of 20 | same |
| coverage | 90% lines and branches | 100% / 99.4% | same |
| blind acquisition (requirement 1) | lock from every offset | **19 of 320** model runs (5.9%) | `make signoff` (own scripts), clean run of v1.0 and release run |
| cells | ceiling 200,000 | 96,778 synthesized, 90,999 logic cells in the final netlist | `make signoff`, clean run of v1.0 (and release run, 5c2d944) |
| starting utilization | 47% | 46.68% (51.14% final) | `scripts/clock_report.tcl` in `make signoff`, clean run of v1.0 and release run |
| setup, func, slow / typical / fast | 0 | +0.008 / +1.262 / +1.633 ns | `make signoff`, clean run of v1.0 (and release run, 5c2d944) |
| setup, shift, slow / typical / fast | 0 | +16.338 / +17.717 / +18.483 ns | same |
| hold, func and shift, slow / typical / fast | 0 | +0.203 / +0.108 / +0.028 ns | same |
| slew, capacitance, fanout | within limits | no miss | same |
| DRC | clean | 0 markers (no metal fill; density not asked for) | same |
| LVS, antenna, routing | clean | pass (the SRAMs are black boxes in LVS) | same |
| static IR drop | at most 3% per rail | 1.84 mV (0.153%) on VDD, 2.48 mV (0.207%) on VSS, TopMetal1 pins as sources | same |
| clock tree | port registers within 0.5 ns, clock slew 150 ps | port skew 0.237 ns, slew 86 ps, mean insertion 2.008 ns (slow) | same |
| power |  | 106.4 mW on the workload (typical corner) | same |
| final netlist against the RTL | proved or matched | pass (7 of 21,007 compare points on random cycles) | same |
| network wiring ratio (requirement 6) | at most 1.3 on every net | **1,314 of 26,161** nets over 1.3 (worst short net 3.73); of the 1,997 nets of 100 um or more, 15 over, worst 4.36 | `make signoff` (own scripts), clean run of v1.0 and release run |
| scan shift, four-state reset | pass | pass (8 chains of 808 flops), pass (4,000 cycles) | same |
| hand-off views against each other and sign-off | agree | outline, pins, supply, cells pass; Liberty: fast corner pass, slow corner **miss** (3 of 151 arcs 21 ps from flat timing, tolerance 20 ps) | `make handoff-check` in `make signoff`, clean run of v1.0 and release run |
| sign-off | SIGNOFF PASS | **SIGNOFF PASS** | `make signoff`, clean run of v1.0 (and release run, 5c2d944) |

Open misses stand in `signoff/pending`.

## Release 1.0

Release 1.0 is tagged `v1.0`. It holds the RTL and bench, the constraints of
both modes, the flow from synthesis through three ECO rounds and the fix stage
to GDS, the hand-off views (`make handoff`: GDS, abstract LEF, Liberty at the
slow and fast corner, netlists with and without supply pins, SPEF per corner,
SDC per mode, pin order), the sign-off configuration, the integration notes
and the run records. Its figures are those of the table above, all from the
release run (`runs/release.rst`):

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

## Release 1.1 (in work)

Release 1.1 is the metal-only ECO of `eco/` on release 1.0's database. Its
figures so far come from one run: a rebuild of d8a7ce5 from an empty build
folder, `make metal` at 1acbf85 in the same folder (20 min), then `make
signoff-command` (`signoff run signoff/cpm_sync_eco.toml -j 8`, 48 min), the
hand-off views and the own scripts by hand (`runs/eco_metal.rst`). It was not
one `make signoff` from a clean checkout, and `signoff run` on `cpm_sync` was
not repeated on the start database of this rebuild.

| figure | release 1.0 (clean run of `v1.0`) | release 1.1 ECO (rebuild + 1acbf85) |
|---|---|---|
| `signoff run` | SIGNOFF PASS (`cpm_sync`) | **SIGNOFF PASS** (`cpm_sync_eco`, 30 passed) |
| frozen: cells added, removed, resized, moved | - | 0, 0, 0, 0 (base layers, ports, pins, pin order, outline, clock tree kept) |
| nets rerouted (frozen check) | - | 231 |
| scan inputs moved | - | 35 (chains 6 and 7) |
| scan links between flops crossing a macro, blocked | 28, 25 | 1, 0 |
| setup func slow / typ / fast | +0.008 / +1.262 / +1.633 ns | +0.088 / +1.264 / +1.634 ns |
| setup shift slow / typ / fast | +16.338 / +17.717 / +18.483 ns | +16.349 / +17.723 / +18.487 ns |
| hold func and shift slow / typ / fast | +0.203 / +0.108 / +0.028 ns | +0.212 / +0.114 / +0.028 ns |
| DRC | 0 | 0 |
| IR drop, VSS | 0.207% | 0.207% |
| port skew, clock slew (slow) | 0.237 ns, 86 ps | 0.235 ns, 86 ps |
| power (workload, typical) | 106.4 mW | 106.3 mW |
| nets over 1.3 (all; of 100 um or more) | 1,314; 15 (worst 4.364) | 1,240; 5 (worst 2.546) |
| scan shift | pass | pass (8 chains, new order) |
| hand-off check | Liberty slow 3 arcs 21 ps (tolerance 20 ps), rest pass | the same; the hand-off SDCs per mode and corner within 0.1 ps of sign-off |

## Open items

- Blind acquisition (requirement 1): the line-based timing detector pulls in
  only from within about 1/8 sample, and three acquisition rules tried in the
  model reached at most 34 of 320 runs (`runs/acquisition.rst`); the release
  run's model run locks 19 of 320. Off a lane's center the loop also loses
  lock from the true alignment (84 of 160 runs held). No fix fits the
  specified units.
- Network wiring ratio (requirement 6): 1,314 of 26,161 nets over 1.3 on
  release 1.0 and 1,240 of 26,156 on the release 1.1 ECO. Most are shorter
  than 5 um, where pin-access jogs decide the ratio (838 after one attempt,
  routing them again alone, from 902); of the nets of 100 um or more 5 remain
  over (15 on release 1.0, worst 2.546 from 4.364): two shared tie nets, an
  antenna diode left from release 1.0's scan link, and two repair fanout trees
  with loads on both sides of an SRAM (`runs/eco_metal.rst`,
  `runs/wiring_ratio.rst`). One re-stitched scan link in chain 7 must cross an
  SRAM, because the chain's 357 flops south of it have no other way out; it is
  not blocked.
- Hand-off check: at the slow corner 3 of 151 Liberty arcs (`det_tdata`
  clock-to-output) read up to 21 ps shorter than flat timing of the same
  database, against the check's 20 ps tolerance; the port buffers now stand at
  their pins (0.95 ns on the third pass), and what is left is the short wire
  from buffer to pin, which the model counts as external load
  (`runs/handoff.rst`).
- The second and third ECO rounds' setup repair stopped in OpenROAD with
  RSZ-0074 and ran again without rebuffering (sizing only), and the fix stage
  first stopped with EST-0104; both are handled by the flow now and recorded.
  Setup closed with 8 ps to spare on release 1.0, so a small change upstream
  can reopen it. On the release 1.1 ECO it reads +0.088 ns; the re-stitch
  replaced a link of about 190 um round the even SRAM on the worst path's
  start flop with a short one, which is the likely reason.
- Detailed routing inside release 1.0's ECO rounds does not repeat bit for
  bit: the first round numbers its SRAM output buffers in the order of their
  pins' memory addresses, which moves with the thread count and address
  randomization (`runs/eco_repeat.rst`). The fix, sorting the pins by name,
  is not applied, because release 1.0's flow stays as it is. Cells, placement
  and sign-off figures were equal in every run so far.
- The detailed router also routes again about 93 nets that an ECO does not
  touch, 82 of them clock nets, whenever it runs on the routed database; a run
  with an empty plan showed it. The frozen check counts them as rerouted.
- Release 1.1 still needs its release run: one `make signoff` from a clean
  checkout, then `signoff run --release` on `cpm_sync_eco` and the tag `v1.1`.
- `signoff run --release` ran on the three-part run's build (30 passed), not
  again on the clean run's build.
- `.ci/run` (`make ci`) from a clean clone of 5c2d944 with an empty HOME
  passed in 938 s (15.6 min), through global placement.
- The carrier loop gains are not tuned, because the loop closes through the
  down-converter, which the model does not contain.
- Two mutants survive (`rtl/cpm_reduce.sv:69`, `rtl/cpm_lane.sv:551`), within
  the limits.
- The design has about 3 times the planned cells (`runs/synthesis_lanes.rst`).

## Using the repository

Tools: the `signoff` command (the project's sign-off; only its SIGNOFF PASS
counts as signed off), OpenROAD-flow-scripts in `$FLOW_HOME` with the IHP
SG13G2 PDK in `$PDK_ROOT`, Yosys with `read_slang`, Verilator 5, Icarus
Verilog 13, OpenROAD, KLayout's Python module (`$PYTHON_EXE`) and Python 3.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench, mutants and coverage, the flow through global placement, the floorplan check, and `signoff --early` on that database |
| `python3 model/make_cases.py` | rewrites the test cases in `tests/cases/` (`--check` compares) |
| `make place` | synthesis, floorplan, power grid, scan and placement under `build/flow` |
| `make cts`, `make grt`, `make route`, `make eco`, `make eco2`, `make eco3`, `make fix`, `make final` | the later stages, each rerun only when its inputs' content changed; `make eco` repairs the routed database as the flow variant `eco`, `make eco2` and `make eco3` repeat that on the previous round's routed result, `make fix` makes the targeted edits of `flow/eco_fix.tcl` (clock drivers over their fanout limit, slow clock pins, SRAM outputs near their load limit) as `fix`, which `make final` finishes (filler cells in any free site, reports, GDS) |
| `make metal` | the release 1.1 metal-only ECO on the final database (`eco/eco.mk`), as the flow variant `metal`; `make metal-links` reads the chains back from its result |
| `make signoff` | builds to the ECO's GDS and the hand-off views, runs `signoff run` on `signoff/cpm_sync_eco.toml`, the project's own sign-off scripts and the hand-off check |
| `make signoff-start` | `signoff run` on release 1.0's final database under `signoff/cpm_sync.toml` (not part of `make signoff`) |
| `make checksums` | the checksum of each stage's outputs in this build, as `flow/stage.py` recorded them |
| `make wiring-causes` | the nets over the wiring ratio limit by cause (`scripts/wiring_causes.sh`) |
| `make signoff-faults` | shows each own sign-off script failing on a damaged input |
| `make handoff` | GDS, LEF, Liberty at the slow and fast corners, netlists, SPEF, an SDC for each mode and corner, the pin order and the scan chain order under `build/flow/handoff` |
| `make handoff-check` | the hand-off views read against each other, the final database and the sign-off run's timing |
| `make antenna-strict` | the final GDS under a stricter copy of the kit's antenna deck (no gate counts a diode; about 26 min) |
| `scripts/reset_xcheck.sh` | four-state reset simulation in Icarus |
| `make acquisition` | the model's blind acquisition over every timing offset of an index cycle |
| `make slack-place`, `make slack-grt` | setup slack of the worst 100 endpoints on placement or global-route parasitics |
| `scripts/lib_table.py SLOW.lib FAST.lib` | the port timing table of `doc/integration.rst` from the hand-off Liberty views |

`build/` holds every generated file and is never committed. Run records are in
`runs/`.
