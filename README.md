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

The routed GDS of release 2.6 (`scripts/gds_picture.py`, the script of `make
picture`, rendered from `fix3/6_final.gds` of the run in `runs/release_2_6.rst`,
with the kit's layer colours). The pictures of releases 1.0, 2.0, 2.1, 2.2,
2.3 and 2.4 are in the history at 5c2d944, 78517b8, 2e2206e, 247ecd1, 59c9066
and 4df2780.

## Status

Release 2.6 is signed off. It is the RTL of 27a57e5 with release 2.4's
floorplan and SRAM antenna diodes, and a third fix round on the routed
database that gives the CORDIC's step counter and direction a later clock
(`runs/release_2_6.rst`). `make signoff` from a clean clone of cdccad0 ended
in **SIGNOFF PASS** (setup +0.084 ns, hold +0.051 ns), and the stricter
antenna check of its GDS found no marker. Its build folder held release 2.5's
stage outputs up to the second fix round, whose inputs' content was
unchanged, so the run did the third fix round and everything after it and is
not one run from an empty folder. `signoff run --release -j 8` on the same
build, with the record committed (6305398), passed the release bars
(SIGNOFF PASS, 30 passed). Release 2.6 is tagged `v2.6`, and between cdccad0
and the tag only `runs/`, `doc/`, this README and `signoff/pending` changed. Of the own scripts in the run, scan shift,
the four-state reset, the clock reports and the hand-off check pass, and the
wiring ratio and the function-level runs fail on the listed misses below, as
on every release. The targets table below
gives release 2.6's figures, and the integration notes hand it off. Release
2.5, the first layout of 27a57e5, missed setup at the slow corner by 0.098 ns
(`runs/release_2_5.rst`). Release 2.4 (tag `v2.4`, RTL of c5e4e5a) is the
signed-off layout before it.

At 27a57e5 the RTL, the reference model and the specification change two
rules of the timing loop and the winner hold (`runs/timing_loop.rst`, section
"Second mend"). While the holder's coherence flag is set and lock was not
held, a lane must beat the holder by twice its score, so that a lane that won
on the partial windows gives way to the center lane before lock. Once lock has
been held, an index cycle whose decision differs from the last held one gives
no timing error, also after the hold ends, so that a fade that ran the held
count out does not walk the loop to another stable point. In the model 49 of
the 8,000 center runs and 15 of the 64 drift runs of `make timing-runs` fail
(53 and 17 at c5e4e5a), so neither fault is mended. Acquisition stays at 23
of 320 with 130 of 160 from the true alignment, `make lock-runs` at 403 of
444 and the RTL's signal-loss runs at the figures of release 2.4, while the
lock flag at a wrong alignment in the blind runs rose from 94,436 to 95,257
cycle ends. `make timing-rtl` matches the model beat for beat (52 of 84 runs
pass).

At c5e4e5a the RTL, the reference model and the specification mend the
timing walk at a lane's center further (`runs/lock_walk.rst`,
`runs/timing_loop.rst`). The timing error is zero while one of the winner's
lines is under half the other, and while lock is held also at an index cycle
whose decision differs from the held one. The winner hold grows from the
first full window, and while lock is held and the coherence average is above
twice the spread the held winner is pinned. A timing integrator runs while
lock is held (`KI_TIMING` default -1). `make timing-runs` runs 2,000 center
runs per lane count and noise from the true alignment and 16 drift runs of
90,000 samples per direction and lane count: 53 of the 8,000 center runs and
17 of the 64 drift runs fail (58 and 20 on the RTL of feba0a3, 13 of 320
center runs of `make lock-runs` on release 2.2). `make timing-rtl` runs the
failing center runs and all drift runs on the RTL, which matches the model
beat for beat (49 of 76 pass). Acquisition stays at 23 of 320 and 129 of 160
runs lock from the true alignment.

Release 2.3, the layout of this RTL, is signed off: `make signoff` from a
clean clone of ef0e440 ended in **SIGNOFF PASS** (setup +0.022 ns, hold
+0.050 ns; `runs/release_2_3.rst`). Its floorplan keeps the reduction's CORDIC
out of the delay-line gap, which the unit had wrapped round on the layout of
feba0a3 (global route on that RTL went from -1.752 to -1.342 ns with it). The
build folder kept the synthesized netlist of the same inputs from an earlier
`make grt` of c5e4e5a, so the run is not one uninterrupted `make signoff`
from an empty folder, and `signoff run --release` was not run on it.

Release 2.2 holds lock once it is acquired (`runs/lock_hold.rst`, RTL of
058fbfa). Release 2.1's rule restarted its count at any cycle end whose score
or coherence average fell below its floor, so at a lane's center lock fell for
128 index cycles or more during fades of the signal while winner, index
position and strobes stayed right. Now lock is shown at every cycle end that
agrees with the held winner and decision, and falls once the cycle ends that
disagree have used up its count. In the model's center runs from the true
alignment, runs with a right strobe sent without lock fell from 28 to 1 of 80
noise-free and from 35 to 1 of 80 at 30 LSB rms.

The held lock has no time limit after the signal ends, and the tests now show
what that costs (`runs/lock_loss.rst`, e23e8b2): samples and status replies
whose 512-symbol window holds noise alone still carry lock, in 36 of 80 of the
model's signal-loss runs at three and five lanes and in the RTL's signal-loss
runs at both lane counts (`make lock-loss`). Replayed on the model's cycle
ends, no rule over the winner's score, spread and coherence average keeps lock
through every fade at a lane's center and clears it from the first window of
noise alone, so the rule is unchanged and both misses are listed.

Release 2.2 is signed off: `make signoff` at 0ec2d71 ended in **SIGNOFF
PASS** (setup +0.090 ns, hold +0.050 ns; `runs/release_2_2.rst`). Its build
began with `make final handoff` from a clean clone of f4206eb with an empty
build folder, and later runs in the same folder kept each stage whose inputs'
content had not changed, so it is not one uninterrupted run from a clean
checkout. The first sign-off of this layout missed setup at the slow corner by
0.057 ns, because the fix stage times the nets that it changes on placement
estimates. The fix stage therefore runs a second round (`fix2`) on the
extraction of its first round's routed result (a9ccd63). `signoff run
--release -j 8` on the same build, with the record committed (3db2141),
passed the release bars (SIGNOFF PASS, 30 checks passed, record included, in
26 min). Release 2.2 is tagged `v2.2` (commit fefbd79; between 0ec2d71 and
the tag only `runs/`, `doc/`, this README and `signoff/pending` changed), and
the integration notes hand it off.

Release 2.1 (6436ba3), the layout before the held lock, was signed off with
`make signoff` at 6436ba3 on a build begun from a clean clone of 3f4bec3
(SIGNOFF PASS, setup +0.031 ns, hold +0.051 ns; `runs/release_2_1.rst`). It
is not tagged, and `signoff run --release` was not run on it.

Release 2.0 (tag `v2.0`, commit 78517b8) mended four faults that runs at the ports found in
release 1.0 (`runs/function_faults.rst`): a seven-output index cycle strobes
its first output, `rx_tready` falls one edge earlier at a reset, lock weighs
the winner's score against the window's spread, and the last winner holds
unless a lane beats it by half its score. Its release run, one uninterrupted
`make signoff` from a clean clone of f9f2dde, ended in SIGNOFF PASS (setup
+0.051 ns, hold +0.046 ns), and `signoff run --release -j 8` on the same build
passed the release bars (`runs/release_2.rst`).

Two of the customer's requirements miss on every release: blind acquisition
(requirement 1) and the network wiring ratio (requirement 6), measured
against the Steiner tree at placement as the requirement names it. Lock at a
lane's center fails in 49 of 8,000 model runs at 27a57e5 (53 at c5e4e5a,
`make timing-runs`), and under a 40 ppm drift 15 of 64 drift runs have
locked strobes off the symbol starts (17 at c5e4e5a). Lock after the signal ends is shown from
windows of noise alone (`runs/lock_loss.rst`). Each stands in `signoff/pending` with its figures. `make ci`
fails on any failed floorplan item unless the Makefile lists it as a miss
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
(timing; `runs/rtl_timing.rst`), 68560bf, 3b8cb4a, 37df41c and aead62d
(the four function mends; `runs/function_faults.rst`), 198b6b2 and 014aa72,
merged at 3f4bec3 (the carry-save CORDIC for the starting utilization;
`runs/utilization.rst`), 058fbfa (the held lock; `runs/lock_hold.rst`),
2736773 to feba0a3 (the timing walk; `runs/lock_walk.rst`), 3b968d6 (the
timing loop; `runs/timing_loop.rst`), c5e4e5a (the starting utilization;
`runs/timing_loop.rst`) and 27a57e5 (the winner hold before lock and the
decision gate after the hold; `runs/timing_loop.rst`).
The outline is frozen (49f4ca7): core 2,268.48 x 1,515.78 um, die 2,288.64 x
1,538.46 um.

Release 2.6's figures, all from the run in `runs/release_2_6.rst` (`make
signoff` from a clean clone of cdccad0, RTL of 27a57e5) unless the row says
otherwise; release 2.4's table is in this README's history at 4df2780:

| target | specification | measured | run, commit |
|---|---|---|---|
| function, bit-exact against the model | every beat of twelve cases | 15 of 15 bench items pass | `signoff run`, cdccad0 |
| throughput | 1.0 sample per cycle | 1.0 | same |
| loop latency | at most 32 cycles | 30 in every NCO beat | same |
| mutants caught | 85% / 70% | 29 of 30 / 20 of 20 | same |
| coverage | 90% lines and branches | 100% / 99.49% | same |
| blind acquisition (requirement 1) | lock from every offset | **23 of 320** model runs (7.2%) | `make acquisition` (own scripts), cdccad0 |
| lock at a lane's center from the true alignment | winner on the center lane, lock only on the right index position | **49 of 8,000** model runs fail (47 winner away for a while, 5 with lock on a wrong index position, 3 never locked); the RTL's 20 runs that failed on the models of feba0a3 and c5e4e5a: 3 pass | `make timing-runs`, `make timing-rtl` (own scripts), cdccad0 |
| strobes under a 40 ppm symbol clock drift | one strobe per symbol, locked strobes within 1/8 sample | **15 of 64** drift runs have locked strobes off (every symbol one strobe); the same 15 of 64 in the RTL | same |
| lock on noise, at the center, under drift, after the signal ends | no false lock, lock kept while right | **403 of 444** model runs pass (noise 40 of 40, center 80, 79, 80 and 79 of 80, signal loss 44 of 80, drift 1 of 4) | `make lock-runs` (own scripts), cdccad0 |
| lock after the signal ends, RTL | no lock from a window of noise alone | **fail** at three lanes (658 errors) and five lanes (225 errors) | `make lock-loss` (own scripts), cdccad0 |
| cells | ceiling 200,000 | 97,888 synthesized (sign-off's synth_cells) | `signoff run`, cdccad0 |
| starting utilization | 47% +- 0.5 | 47.47% (53.09% final) | clock report in `make signoff`, cdccad0 |
| setup, func, slow / typical / fast | 0 | +0.084 / +1.304 / +1.639 ns | `signoff run`, cdccad0 |
| setup, shift, slow / typical / fast | 0 | +16.284 / +17.691 / +18.508 ns | same |
| hold, func and shift, slow / typical / fast | 0 | +0.242 / +0.124 / +0.051 ns | same |
| slew, capacitance, fanout | within limits | no miss | same |
| DRC | clean | 0 markers (drc 3 of 3, 862 rules, 2,576 s; no metal fill) | same |
| LVS, antenna, routing | clean | pass (the SRAMs are black boxes in LVS) | same |
| antenna, GDS with the gates and wire inside the SRAMs, a diffusion counted only from the metal that joins it | no marker | 0 markers on 31 rules | `make antenna-strict` in `make signoff`, cdccad0 |
| static IR drop | at most 3% per rail | 1.83 mV (0.153%) on VDD, 3.91 mV (0.326%) on VSS, TopMetal1 pins as sources | `signoff run`, cdccad0 |
| clock tree | port registers within 0.5 ns, clock slew 150 ps | port registers' skew 0.187 ns at the slow corner, mean arrival 2.03 ns, clock slew 99.4 ps, clocks check pass | same |
| power |  | 110.6 mW on the workload (typical corner) | same |
| final netlist against the RTL | proved or matched | pass (69 of 69 outputs, 6,847 of 6,847 registers and 1,282 of 1,282 SRAM inputs proved equal to the synthesized netlist; 8 of 21,974 RTL compare points rest on 20,000 random cycles) | same |
| network wiring ratio (requirement 6), against the Steiner tree at placement | at most 1.3 on every net | **3,675 of 21,780** nets over 1.3 (worst 64.2, a clock gate's enable); of the 2,225 nets of 100 um or more, 18 over, worst 1.804 | `scripts/wiring_ratio.sh` in `make signoff`, cdccad0 |
| scan shift, four-state reset | pass | pass (8 chains of 855 or 856 flops, 3,488 shift cycles), pass (4,000 cycles) | own scripts, cdccad0 |
| hand-off views against each other and sign-off | agree | pass: outline, pins, supply, cells, antenna, Liberty (every arc within 1 ps of flat timing at both corners) and the four SDCs (279 to 283 port paths per file within 0.1 ps of sign-off) | `make handoff-check`, cdccad0 |
| sign-off | SIGNOFF PASS | SIGNOFF PASS (29 passed) | `signoff run`, cdccad0 |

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
antenna deck, with 0 markers on release 1.0's GDS (`runs/antenna.rst`). What is open
is listed below; the integration notes say what each open item
means for the chip.

## Open items

- Release 2.1 is not tagged, and `signoff run --release` was not run on it.
- Release 2.2's signed-off build is not one uninterrupted `make signoff` from
  a clean checkout: stages kept by their content key span three runs in one
  build folder. One uninterrupted `make signoff` from a clean clone of 3bedf42
  (same RTL, constraints, flow and sign-off configuration) reproduced every
  stage checksum through the final database, and the GDS apart from the dates
  in its headers (`runs/release_2_2.rst`), but its sign-off command, own
  scripts and hand-off check had not finished when this README was last
  changed, so their results are not recorded.
- The stricter antenna check (`make antenna-strict`) finds no marker on
  release 2.4's GDS. It marked one gate on release 2.2's GDS, an SRAM hold
  delay cell of lane 2 at a cumulative ratio of 203.3 against 200 (8
  markers, before and after the second fix round), and two on release 2.0's,
  at 200.9 and 222.5, which the kit's deck and sign-off pass; those nets
  were not read further, and the check was not run on releases 2.1 and 2.3
  (`runs/antenna.rst`).
- Blind acquisition (requirement 1): the line-based timing detector pulls in
  only from within about 1/8 sample, and three acquisition rules tried in the
  model reached at most 34 of 320 runs (`runs/acquisition.rst`). The model
  locks 23 of 320 since release 2.0 (19 on release 1.0); from the true
  alignment 129 of 160 runs over carriers up to 1.5 lane steps hold timing,
  index position and winner at 2736773 (115 on release 2.2, 84 on release
  1.0). No fix fits the specified units.
- Release 2.3 is not tagged, `signoff run --release` was not run on it, and
  its build kept the synthesized netlist of an earlier run in the same folder
  (`runs/release_2_3.rst`). Its setup margin at the slow corner is 22 ps.
- Release 2.4's setup margin at the slow corner is 11 ps, on the CORDIC step
  of `u_cordic_a` (`runs/release_2_4.rst`).
- Release 2.6's setup margin at the slow corner is 84 ps, and it rests on 11
  clock buffers that the third fix round put on the CORDIC registers of
  `u_cordic_b` (`runs/release_2_6.rst`). The ECO rounds of its layout read
  the reduction's lock counter up to 0.98 ns short before their repair, and
  after every legalisation 8 SRAM pins or SRAM-driven gates have no antenna
  diode of their own within 60 um, as in release 2.5, whose first layout of
  27a57e5 missed setup by 0.098 ns (`runs/release_2_5.rst`). The stricter
  antenna check finds no marker on release 2.6's GDS.
- Lock at a lane's center (`timing_runs`, `timing_rtl`, `lock_runs`): at
  27a57e5, 49 of 8,000 model runs from the true alignment at three and five
  lanes fail (53 at c5e4e5a, 58 at feba0a3), 47 because a neighbor or the
  mirror lane takes the win for a while, mostly before lock or in a deep fade
  while the coherence average is below twice the spread, and 5 with lock on a
  wrong index position for a while. Of the 20 RTL center runs of `make
  timing-rtl`, which failed on the models of feba0a3 and c5e4e5a, 3 pass. No rule over the score, spread and
  coherence average that was tried holds the winner through those fades and
  still frees it after the signal ends (`runs/timing_loop.rst`). Of the
  center runs of `make lock-runs`, 2 of 320 fail, one seed at 30 LSB rms that
  never locks (it fails on release 2.2 too), and release 2.2's RTL (058fbfa)
  failed 13 of 320 (c4bc1b9) (`runs/lock_walk.rst`, `runs/lock_trials.rst`).
- After the signal ends, samples and status replies whose window holds noise
  alone carry lock (`lock_runs`, `lock_loss`): in the model of 27a57e5, as of c5e4e5a, in 36
  of 80 signal-loss runs at three and five lanes (38 at feba0a3, 36 on
  release 2.2), lock last set up to 759 index cycles after the switch, and in
  the RTL's runs at both lane counts (656 samples and 2 replies in 3 of 4
  runs at three lanes, 224 and 1 in 3 of 4 at five; 376 and 1 at each on
  feba0a3). At a lane's center the line's window falls to the coherence of
  noise in 1% of its cycle ends, so lock held through every fade and lock
  cleared from the first window of noise alone cannot both be had with the
  present windows (`runs/lock_loss.rst`). Replayed on the model, a presence
  test outside the line windows (the lag-one correlation of the west samples)
  meets both on the tests' white noise, but the block has no such unit and
  band-limited noise would pass it. The replays cover three lanes only.
- Under a 40 ppm symbol clock drift at a lane's center (`timing_runs`), 15 of
  the 64 drift runs of `make timing-runs` have locked strobes more than 1/8
  sample from a symbol start at 27a57e5 (17 at c5e4e5a, 20 at feba0a3): in 6
  the first-order loop, which lags by about 0.08 sample, slides to another
  stable point before lock and lock is held there, in the others 94 to 964
  strobes lie off while the lag exceeds 1/8 sample. No integrator or gain
  tried shortens the lag without costing acquisition or center runs
  (`runs/timing_loop.rst`). Every symbol gets one strobe. The drift
  runs of `make lock-runs` (3 of 4 fail) count the first output of a
  seven-output cycle as off, since that script judges it at its own position.
- The held lock also holds a lock that was set at a wrong stable point: in the
  blind acquisition runs the lock flag stands at a wrong alignment at 95,257
  cycle ends at 27a57e5 (94,436 at c5e4e5a, 94,150 at feba0a3, 90,326 on release 2.2, 53,789 with
  release 2.1's rule) against 21,333 at a right one (21,334 at c5e4e5a) (`runs/lock_hold.rst`,
  `runs/lock_walk.rst`).
- Lock since release 2.0 comes after 576 to 1,342 index cycles from the true
  alignment (median 756.5 at 2736773, model), about five times later than before, is set
  in fewer runs off a lane's center, and the coherence threshold has 0.8 dB of
  margin over the noise seen in the model (`runs/function_faults.rst`).
- Network wiring ratio (requirement 6), against the Steiner tree at placement
  as the requirement names it: 3,675 of 21,780 nets over 1.3 on release 2.6
  (3,611 of 21,522 on release 2.4, 3,477 of 20,685 on release 2.2), most of
  them short nets whose cells the clock tree, repair and the ECO rounds moved
  or added after placement (worst 64.2, a clock gate's enable); 18 of the
  2,225 nets of 100 um or more are over, worst 1.804. Against the final
  database's own pins alone, 1,250 of 21,995 are over. By cause (`make wiring-causes` on release 2.2)
  1,906 were pin-access stubs, 588 detours through congestion, 14 went round
  an SRAM and 969 fell in no class; the script was not run on later releases
  (`runs/wiring_ratio.rst`).
- The two fix rounds of release 2.2 give 33 registers a later clock (75
  buffers, up to three on one register; the latest register clock arrives at 2.685 ns at the slow corner,
  against a mean of 2.067 ns) and one select register an earlier one, and put
  64 buffers after weak drivers, all chosen on the stages' own timing.
- Two mutants survive in the general draw, within the bars
  (`runs/mutants.rst`).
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
| `make signoff` | builds to the final GDS and the hand-off views, runs `signoff run` on `signoff/cpm_sync.toml`, the project's own sign-off scripts, the hand-off check and, beside them, `make antenna-strict` |
| `make checksums` | the checksum of each stage's outputs in this build, as `flow/stage.py` recorded them |
| `make wiring-causes` | the nets over the wiring ratio limit by cause (`scripts/wiring_causes.sh`) |
| `make signoff-faults` | shows each own sign-off script failing on a damaged input |
| `make handoff` | GDS, LEF, Liberty at the slow and fast corners, netlists, SPEF, an SDC for each mode and corner, the pin order and the scan chain order under `build/flow/handoff` |
| `make handoff-check` | the hand-off views read against each other, the final database and the sign-off run's timing |
| `make antenna-strict` | the final GDS under a stricter copy of the kit's antenna deck (every gate judged against the limits without a diode, a driver's or diode's diffusion counted only from the metal that joins it, the gates and wire inside the SRAMs read from the GDS; about 30 min); `make antenna-strict-fails` shows it failing on a damaged GDS |
| `scripts/reset_xcheck.sh` | four-state reset simulation in Icarus |
| `make acquisition` | the model's blind acquisition over every timing offset of an index cycle |
| `make lock-runs` | the model's strobes under symbol-clock drift, lock on noise alone, lock at a lane's center with and without noise, and lock after the signal ends, over many seeds |
| `make lock-loss` | the RTL bench on signal-loss cases for three and five lanes, written at run time from the model |
| `make timing-runs` | the model's timing loop: 2,000 center runs from the true alignment per lane count and noise, and 16 drift runs of 90,000 samples per direction and lane count (about 30 min on 6 cores) |
| `make timing-rtl` | the RTL bench on the failing center runs and all drift runs of `make timing-runs`, for three and five lanes, written at run time from the model (about 4 min) |
| `make slack-place`, `make slack-grt` | setup slack of the worst 100 endpoints on placement or global-route parasitics |
| `scripts/lib_table.py SLOW.lib FAST.lib` | the port timing table of `doc/integration.rst` from the hand-off Liberty views |

`build/` holds every generated file and is never committed. Run records are in
`runs/`.
