# Tideway-PBCH

Tideway-PBCH is the NR PBCH blind decoder of a 5G handset modem. It takes the 576 PBCH tones of
one SSB from the RE demapper on a 64-bit AXI4-Stream (two receive antennas, 16-bit I/Q), scores
the eight SSB-index hypotheses from the PBCH DMRS, equalizes both antennas by maximum-ratio
combining and runs a CRC-aided polar list decoder (N = 512, list of 8) on the best hypothesis
and, when its CRC fails, on the second best. A 64-bit valid/ready result carries the MIB
payload, SFN, half-frame bit, SSB index and CRC status. Configuration and status travel on a
register ring with its own clock. The block is SystemVerilog, implemented flat on ASAP7 at
800 MHz with OpenROAD-flow-scripts and its own Tcl hooks, with 11 SRAM macros.

![layout of revision A (run full-a3): SRAM macros, unit regions (unnamed logic coloured by its neighbours' unit) and the clk tree](runs/layout.png)

Three revisions are built: A, the base; B, A with the path-metric saturation (late change 1); and
C, A with the second-hypothesis CRC flag in ring status bit 55 (late change 2). B and C are each a
functional eco on A's final database (`eco/`, `runs/eco-revisions.rst`).

**Status.** Revision A is built with the four-way clock trunk and the eco stage's 20 ps setup
margin, the defaults of the flow since `676e4ef` (run `full-a3`), and is signed off: `signoff-a4`
gives SIGNOFF PASS and every own check passes. `clk` reaches its register and SRAM pins at 287.3 ps
at the latest with 39.9 ps of skew at SS, inside the 300 ps and 60 ps build targets, and setup
closes at +30.3 ps. Run `full-a4` built A again from an empty build folder by `make finish
NUM_CORES=14` at `62c89bb`, whose flow is that of `676e4ef`, and repeated every figure that
full-a3's record gives for those stages (`runs/full-a4.rst`). full-a4 has no sign-off run of its
own.

Revision B normalizes its saturating path metrics before every addition since `a9f1c5c` (the
specification's revision B section, `runs/eco-revisions.rst`). Its eco on full-a4's final database
(run `eco-b6`) adds 324 cells and is proved equal to the changed RTL. Its sign-off run `signoff-b7`
gives SIGNOFF OPEN: every check passes but the specification's goal of at most 300 cells, which is
pending, and every own check passes, so B is not signed off. Revision C, built again on the same
database (run `eco-c5`), is signed off: `signoff-c5` gives SIGNOFF PASS and every own check
passes. Both runs judged frozen tables that hold the ports, pins, pin order, outline, clock tree,
placement and the supply-only layers M8, M9, V7 and V8; C's table allows its three new flag
registers on existing clock leaves and the one cell that its eco removes, by name.

No release is cut from the set of full-a3, eco-b6 and eco-c5 yet: its release bars were not run. Release 1.1 is commit
`7287970`, tagged `release-1.1`: A and C signed off on `full-a2` and `eco-c3` with their release
bars passing (`release-a3`, `release-c4`), and B as it stood (`eco-b4`, 314 cells), not signed off,
all with the binary trunk (`clk` 316.0 ps). Every result of release 1.1 is rebuilt by the committed
flow of `7287970` alone. Release 1.0 is commit `c1c5fb4`, tagged `release-1.0`: A and C signed off
on the earlier runs `full-a1e` and `eco-c2` with their release bars passing (`release-a1e`,
`release-c2`), and B as it stood then (`eco-b2`, 437 cells), not signed off. The figures below come
from `full-a3` for A and from `eco-b6` and `eco-c5`, built on full-a4, for B and C.

| target (specification) | A | B (normalized metrics) | C | run, commit |
|---|---|---|---|---|
| one SSB, both hypotheses decoded, at most 4,400 cycles at 4 PEs per path | 3,564 (0.81 of the budget) | 3,564 (bench of `make bench-rev-b` at `a9f1c5c`) | 3,564 | each sign-off run's bench, `0372a3f` and each patch |
| size: about 140,000 cells planned (the locked size check admits 150,000 synthesized) | 137,104 synthesized by the flow (sign-off counts 137,093, of which 125,242 logic cells) | 137,133 synthesized by the flow (sign-off counts 137,122, of which 125,251 logic cells) | 136,481 synthesized by the flow (sign-off counts 136,470, of which 124,652 logic cells) | full-a3, eco-b6, eco-c5, signoff-b7, signoff-c5 |
| outline fixed at RTL freeze: die 351.000 x 175.500 um, core 346.680 x 168.480 um | as fixed; starting utilization 45.56% (own check) | as A (frozen); 45.58% | as A (frozen); 45.45% | own checks of full-a3, eco-b6, eco-c5 |
| setup at SS, 1,250 ps, 5% OCV, 35 ps uncertainty | +30.3 ps | +30.3 ps (A's worst path) | +30.3 ps (A's worst path) | signoff-a4 (`676e4ef`), signoff-b7 and signoff-c5 (`ee08cfc`) |
| hold at every corner, both modes | +9.1 ps (FF) | +9.1 ps (FF) | +9.1 ps (FF) | same |
| slew at most 320 ps, capacitance within Liberty, every corner and mode | 0 pins over (worst 269 ps at SS) | 0 pins over (worst 269 ps) | 0 pins over (worst 269 ps) | same |
| clk insertion at most 350 ps and skew within 80 ps at SS, routed (build targets 300 and 60) | 236.9 to 287.3 ps, skew 39.9 ps | 237.4 to 287.8 ps, skew 39.9 ps | 236.9 to 287.3 ps, skew 39.9 ps | own clock check on each final database and extraction; earliest from `make handoff-figures` |
| ring_clk, same limits | 116.5 ps latest, skew 14.4 ps | 116.5 ps latest, skew 14.4 ps | 117.6 ps latest, skew 15.4 ps | same |
| clock slew at most 60 ps at TT; port skew | 38.3 ps; clk port skew 17.7 ps against 62.5 | 38.3 ps; 17.7 ps | 38.3 ps; 17.7 ps | each sign-off run |
| leaf-loop stages keep 80 ps of setup slack at SS in the routed base | candidate update 136.9, penalty sum 151.4, pruning compare 287.0 ps | 47.8, 151.4, 286.1 ps (the change spends 89 ps of the candidate update's reserve) | 136.9, 151.4, 287.0 ps | `scripts/closure_slack.tcl` on the final databases of full-a3, eco-b6 and eco-c5 (flow's extraction) |
| layout rules, layout against netlist, equivalence, gate-level bench, routing | pass (deck on 130 of 648 windows; 47,105 markers of 16 rules that stock blocks break too are not judged) | pass | pass | each sign-off run |
| static drop at most 3% with the bump feed points | VSS 1.30%, VDD 0.97% | VSS 1.30%, VDD 0.97% | VSS 1.30%, VDD 0.97% | each sign-off run |
| power on the workload (TT), no limit | 56.98 mW (SRAMs 45.23, an estimate; clock network 4.26) | 56.98 mW | 56.98 mW | each sign-off run |
| coverage; mutants | lines and branches 100%; mutants 100%, control 85% (17 of 20) | lines and branches 100%; mutants 100%, control 90% (18 of 20; sign-off set mutant 110 aside) | lines and branches 100%; mutants 100%, control 85% | each sign-off run |
| final utilization at most 70% and SLVT share at most 32%, own checks | 40.94%; 10.18% of cells | 41.00%; 10.37% of cells | 40.94%; 10.18% | own checks |
| scan shift through every chain, four-state reset simulation, own checks | 16 chains pass; pass | 16 chains pass; pass | 16 chains pass; pass | own checks |
| late change: at most 300 cells added, resized or moved (sign-off's frozen figures) | - | 324 added, 0 resized, 0 moved (324): **miss**, pending | 11 added, 1 removed, 0 resized, 0 moved (11) | signoff-b7, signoff-c5 |
| macros, pins, grid and clock tree unchanged by a late change (frozen table) | - | ports, pins, pin order, outline, clock tree, placement and the layers M8, M9, V7 and V8 unchanged (10 items) | the same, with the flag's three registers as new clock sinks and one cell removed, as listed (11 items) | signoff-b7, signoff-c5 |
| CI aims at 20 minutes | 1,807 s (30.1 min) at the landing of `ee08cfc`; 1,558 s (26.0 min, 24 steps passed) on `0be37a8` in a clean clone, alone on the machine at the default threads: **miss** (synthesis and global placement, then the placement checks; see Building and testing) | | | landing CI of `ee08cfc`, CI run of `0be37a8` |

Sign-off runs of these figures, each by the `signoff` command of this machine (1.6d) with
`--record` (`runs/signoff.csv`): `signoff-a4` (A, run `full-a3`; `make signoff-a` in a clone of
`676e4ef` on full-a3's build folder; items in `runs/signoff-a4-items.csv`), and `signoff-b7` (B,
run `eco-b6`) and `signoff-c5` (C, run `eco-c5`), by `make signoff-rev-b` and `make
signoff-rev-c` at `ee08cfc` on full-a4's build folder (items in `runs/signoff-b7-items.csv` and
`runs/signoff-c5-items.csv`). B's and C's copies had no locked limits beside them, so their `lock`
check was not applicable; their `signoff` folders equal the checkout's, where `signoff lock` gave
LOCK PASS. `signoff-b6` and `signoff-c4` judged the earlier layouts `eco-b5` (the
saturation alone, the patch of `62c89bb`) and `eco-c4` with the shorter frozen tables, and no
longer describe B and C. Earlier runs, which release 1.1 rests on: `signoff-a3` (A, run
`full-a2`) and its release run `release-a3`, `signoff-b5` (B, run `eco-b4`), and `signoff-c3` (C,
run `eco-c3`) and its release run `release-c4`. Release 1.0 rests on `signoff-a1e` (A, run
`full-a1e`) and its release run `release-a1e`, `signoff-b4` (B, run `eco-b3`), and `signoff-c2`
(C, run `eco-c2`) and its release run `release-c2`. Their items are in `runs/` and their steps in
`runs/full-a1.rst`, `runs/full-a2.rst` and `runs/eco-revisions.rst`.

## What is closed and open

Closed: the specification, interface specification and design-review table; the bit-exact
reference model with its generated SSB cases; the whole RTL at full size; the self-checking
top-level bench, with resets of minimum length in every cycle of both ring transfers (a core reset in
each `clk` cycle 0 to 63 of a configuration transfer and 0 to 89 of a status transfer, odd cycles in
seed 1 and even in seed 2, and a ring reset in each `ring_clk` cycle of both), and unit
benches; coverage; constraints for `func` and `shift`; the flow from synthesis to GDS with its own
hooks for the frozen outline, macros, pins, grid, scan swap and stitching, setup repair at
placement, the designed clock trees (`flow/clock_tree.tcl`, reviewed in the design review's "Clock
tree plan", with the four-way split of the lower trunk levels reviewed in its Q1 to Q5 and built
by default since `676e4ef`; `clk` meets the 300 ps and 60 ps build targets on full-a3), the
post-route eco stage (flavour swaps, then new slew, clock and hold cells routed on their nets
alone by `flow/eco_route.tcl`; the swaps take every path below a 20 ps setup margin since
`676e4ef`), and a patch for the wire ends that the DEF-to-GDS merge drops; the project's own
sign-off scripts, each with a self-test that fails on a bad input; the late changes as patches
(`eco/rev_b.patch`, `eco/rev_c.patch`) with their benches, applied to A's final database by
`scripts/eco_patch.tcl` (B's edits written by `scripts/eco_saturation_edits.py`) and proved equal
to each revision's synthesized netlist, with a timing stage of flavour swaps on the eco-routed
database (`scripts/eco_timing_run.tcl`); hand-off views by `make handoff` with their check
(`doc/integration.rst`); the closure slack report (`scripts/closure_slack.tcl`); proofs that the
three mutants of the control draw that no bench run catches (92, 102, 110) change no port
(`tests/proofs`, in CI, and the design review's "Mutants that no test can catch").

The RTL was frozen at `101ac97`; since then it has changed once, for the removals of `0372a3f`,
whose reasons and checks are recorded in `runs/rtl-removals.rst`.

Open:

- Revision B's eco adds 324 cells against the specification's 300 (`signoff/pending`,
  `runs/eco-revisions.rst`). The saturation gives 288 register inputs a new function, each needing
  a gate of its own, and each of its 24 words needs an overflow term that no net of revision A
  carries; the kit's cells take no inverted input, so by that reasoning any eco of the saturation
  on A's netlist takes 312 cells or more, and the normalization adds its term and a gate on each
  path's bit 11 (10 cells). A probe of A's final netlist found no net or pair of nets that carries
  any word's overflow (`scripts/eco_probe/overflow_terms.py`, 0 of 24 words). Three attempts at
  the saturation alone missed: the netlist difference (`eco-b1`, 327 cells, setup -127.0 ps), the
  same with the timing stage (`eco-b2`, 437 cells, +5.4 ps) and edits written for A's netlist
  (`eco-b3` to `eco-b5`, 314 cells). Those attempts ran the saturation-only patch, which is
  `eco/rev_b.patch` at `62c89bb`. With this row pending, revision B's verdict can be SIGNOFF OPEN at best, and its
  release bars cannot pass.
- Hold margin: the flow repairs hold to 20 ps at the tree and global-route stages. On full-a3
  (full-q4's global and detailed route) the global-route estimate ended at +20.0 ps, the routed
  extraction read -5.1 ps, and the eco stage's four hold cells closed it, which sign-off reads as
  +9.1 ps at FF (the chip enable of SRAM `u_llr1`). The gap between the flow's extraction and
  sign-off is below 0.1 ps; the estimate at global route is the weak step. (full-a2: -7.7 ps
  routed, +11.6 ps at sign-off.)
- The figures of releases 1.0 and 1.1 describe the binary trunk: `clk` at 309.1 ps (full-a1e)
  and 316.0 ps (full-a2), over the 300 ps build target and inside the 350 ps limit; setup +3.6
  and +17.4 ps, under the 20 ps margin; and clock slew at TT of 52.1 ps on full-a2 at the far
  sink of one `ring_clk` leaf net, not traced further. full-a3 reads 287.3 ps, +30.3 ps and
  38.3 ps.
- Release 1.0 rests on run full-a1e, which comes from full-a1's detailed route, whose
  global-route database had its trunk rule narrowed to minimum width by a script that is not
  committed; the committed tree stage creates that rule directly, and full-a2 is built by the
  committed flow alone. Release 1.1 is cut from the full-a2 set instead.
- `make signoff` from an empty build folder has run to its end only across two sessions, on one
  kept build folder, and with the flow of `16f7843` and `1c2833a`: the first (5 h 9 min) built and
  signed off A, the second kept every A stage by its stamps and ran A's sign-off again, B and C's
  layouts and their sign-off runs (`runs/full-a2.rst`). With the flow of `676e4ef`, A's flow ran
  from an empty folder to GDS in run full-a4 (4 h 31 min, detailed routing 2 h 3 min with up to
  about 8 GB in swap; `runs/full-a4.rst`), but A's sign-off run, the revisions' layouts and their
  sign-off runs did not follow in the same session. In one piece it would take about 4 h 30 min
  for A's flow, 1 h 45 min for A's sign-off run, 1 h 20 min for both revisions' layouts side by
  side and 1 h 30 min for both revisions' sign-off runs side by side (`signoff-b7` 1 h 26 min at
  `SIGNOFF_JOBS=6`, 18.8 GB at its peak, and `signoff-c5` 1 h 17 min at 7, 21.7 GB, with 9 GB of
  swap in use at one reading).
- Detailed routing of the whole design took 2 h 28 min at 48.6 GB in full-a1 (12 threads) and
  1 h 39 min at 48.9 GB in full-a2 (14 threads), the machine's whole memory.
  The M2 end-of-line keep-outs of its first pass (12,903 in full-a1) were traced on two 30 um
  windows (`runs/drt-probe.rst`): the router puts the V1 vias of two adjacent input pins of one
  cell (AO21x1, OA211x2, OR3x1) on one M2 track, 26 nm apart against 31 nm, although pin access
  chose separate tracks. No router setting that was tried removes them, less M2 wiring reduces
  them in proportion, and the second pass clears most. The fix that remains (keeping these
  masters out of synthesis, or a router that holds to the chosen access points) was not tried on
  the whole design. The memory is explained: the first pass held 28.0 GB at 20% of its clips
  with 4 threads against 30.3 GB with 12, so it follows the router's batch of up to 1,024 clips
  of about 32 MB each, which has no setting, and not the threads or the violations
  (`runs/drt-probe.rst`). The flow therefore runs at 14 threads; a smaller batch was not tried.
- The eco route reroutes kept nets where a new cell's pin needs them: three in revision B's
  `eco-b1` (one of them a clock leaf net), three signal nets in `eco-b3`, five in `eco-b4`,
  one of them a `clk` leaf net (sign-off's frozen clock tree reads no change, but the net's
  wires differ from A's), five signal nets in `eco-b5` and eleven nets in `eco-b6`. Revision B's one window of about 615 nets took 100 minutes on one
  thread (`eco-b1`), 11 minutes on eight alone (`eco-b3`) and 16 minutes on eight beside
  revision C's route (`eco-b4`); revision C's window took 13 minutes on eight (`eco-c3`) against
  17 on one (`eco-c2`) (`runs/eco-revisions.rst`).
- Three mutants of the control draw survive every bench run (92, 102 and 110, control mutants
  85%). `tests/proofs` proves for each that it changes no port, so no test can catch it; the
  `llr_read` proof rests on three steps taken from reading the RTL, which the design review
  lists.
- Revision A's eco stage renamed 1,234 clock tree nets that bore their driver's name; every clock
  figure of full-a1 read before that (own check 202.0 to 228.7 ps, hold +11.0 ps) lacked the
  tree's wires and is superseded (`runs/full-a1.rst`).
- Not in CI, for their length: the own checks' self-test (stock flow on a small block, 13 cases,
  passed on `1e84d99`), the eco route self-test and the eco patch self-test (its small cases, and
  its whole-design part of 27 minutes), and the self-test of revision B's edit check
  (`make edits-rev-b-selftest`, which needs A's final netlist and passed on `eco-b3`).

## Building and testing

The test command is `make ci` (`.ci/run` calls it). It ends with a line `N passed, N failed`, and
each step's log is in `build/ci/`. The flow runs through global placement (ORFS step 3_3, `make
global-place`), and the checks on the placed design read its database `3_3_place_gp.odb`. The
function checks and the short steps run beside synthesis, and the four placement checks run side
by side once the database is written.

| step | contents | time (s) |
|---|---|---|
| `tools` | `scripts/check_tools.sh` | 0 |
| `disk`, `disk_selftest` | `scripts/check_disk.sh`: at least 20 GB free under `build/` (CI stops here otherwise), and the same check failing on an impossible need | 0 and 0 |
| `model` | the reference model's self-test | 5 |
| `cases` | `make check-cases` | 9 |
| `units` | `make unit` | 82 |
| `fourstate` | self-test of the four-state simulation | 19 |
| `scan_shift_selftest` | self-test of the scan shift simulation | 9 |
| `gds_patch_selftest` | self-test of the GDS wire patch | 2 |
| `polar_walk` | the decoder sequencer's walk: no write-back that the RTL no longer implements | 39 |
| `rr_seed` | the x2 seed of every offset and cell ID against TS 38.211, section 5.2.1 | 9 |
| `proofs` | `tests/proofs/run.sh`: the three mutant proofs, each also failing on its spoilt copy of the RTL | 76 |
| `handoff_selftest` | self-test of the hand-off view check | 1 |
| `closure_slack_selftest` | self-test of the closure slack report | 6 |
| `eco_timing_selftest` | the late changes' timing stage stops on routed constraints without the leaf loop's bound, or with one that names other registers | 1 |
| `flow_stamps_selftest` | the flow's content stamps on stand-in outputs: unchanged inputs keep every stage, a changed eco hook sends the eco stage and finish back, an output not rewritten is not stamped, a flow file that no stage lists fails | 1 |
| `bench_rev_b`, `bench_rev_c` | each revision's patch applied to a copy, its model self-test, case check and sign-off bench (and for B the decoder unit benches and full-scale cases) | 110 and 70 |
| `global_place` | synthesis, floorplan and ORFS 3_1 to 3_3 | 1,323 |
| `function` | `signoff run --only lock,design,bench,coverage,mutants` | 772 |
| `flow_gate` | `make flow-gate`: unconstrained endpoints, unmatched constraints, illegal macros, unconnected supplies | 235 |
| `early` | `signoff run --early` on the global placement | 172 |
| `floorplan` | `make check-floorplan`: outline, utilization, macros, pins, scan chains | 6 |
| `floorplan_selftest` | the floorplan check on a rotated macro, a broken chain and a layer above M7 | 29 |
| whole run | | 1,558 |

The times are those of the CI run of commit `0be37a8` on a clean clone with an empty HOME, alone
on the machine with the defaults (`NUM_CORES=8` for the flow, `CI_JOBS=6` for the sign-off runs):
24 passed, 0 failed, 1,558 s. The CI run of `ba4a9dc`, with 4 and 3 at the lowest scheduling
priority beside a flow run of 14 threads, took 2,070 s.
The short steps and the function checks run beside synthesis and global placement, so the whole
run is about the global placement and the three placement checks after it.

CI aims at 20 minutes and misses it. The landing CI of `62c89bb` took 2,334 s and that of
`ee08cfc` 1,807 s; the CI run of `0be37a8` above took 1,558 s (`global_place` 1,323 s, then
`flow_gate` 235 s and `early` 172 s side by side). Synthesis alone took 945 s in run full-a4 (ABC
435 s of it), and the early sign-off run and the flow gate each take 3 to 5 minutes on the placed
database, so the chain from synthesis to the last placement check stays above 20 minutes even on
an idle machine. The function checks (772 s in that run, 1,633 s in the CI run of `a9f1c5c` beside A's flow, most
of it the mutants) run beside that chain and would be the next limit.

CI places without the timing-driven and routability-driven modes (`GPL_TIMING_DRIVEN=0
GPL_ROUTABILITY_DRIVEN=0` on its command line, while `flow/config.mk` keeps both on). These
modes move cells and add repair buffers, whereas the checks that CI runs judge constraints,
macros, supply connections, taps, pins and scan chains. On the input of the CI run above, with
one thread, step 3_3 takes 173 s this way and 989 s with both modes, in which each of the two
timing-driven updates takes 300 s and eight routability passes take 194 s. CI therefore does not
exercise the two modes, and `make place` does.

The flow gate legalizes the global placement in memory with the detailed placer before
`check_placement` and `check_power_grid`, because both judge cells on rows. The database on disk
is not changed. Placement connects the supply pins of the buffers that it adds
(`flow/place.tcl`), so the gate judges every cell. The early check needs no legal placement,
since it judges constraints and taps and leaves legal placement and slack to the whole run
(`signoff help early`). It does need the scan ports, which are stitched at the end of global
placement.

`make signoff` rebuilds everything from a clean checkout. Each stage of revision A's flow (synthesis,
floorplan, placement, clock trees, global route, detailed route, eco stage, finish) is stamped by
the content of its inputs (`scripts/flow_stamps.py`): the SHA-256 of the stage's source files, of
the stamp of the stage before it, of the OpenROAD and Yosys versions, of the thread count and of
the make variables given on the command line. Before the flow is called, a stage whose stamp
matches is dated as up to date and every stage from the first that does not match as out of date,
so a fresh checkout on a kept build folder resumes where the last run stopped, and a change to a
hook that the flow's own date rules do not list (any of `flow/*.tcl`) rebuilds its stage and
those after it. Each revision's synthesis is stamped the same way on its patched copy; its eco,
timing stage, finish and sign-off run are redone on every call. All stages run at `NUM_CORES` threads, 14 by default: detailed routing holds about 45 GB
whatever the thread count, since its memory follows the router's batch of clips, and its time
falls with more threads (`runs/drt-probe.rst`). For revision A (`make signoff-a`) it
runs the flow to GDS (`synth`, `floorplan`, `place`, `cts`, `route`, which ends with the eco stage
and its new cells, and `finish`, whose GDS gets the database's wire ends that the flow's
DEF-to-GDS merge drops drawn back in by `scripts/gds_wire_patch.py`), then `signoff run
signoff/pbch.toml` in both modes at every corner with `--record`, and then `scripts/own_checks.sh`:
starting and final utilization, SLVT share, clock insertion and skew, the scan shift simulation of
the final netlist through every chain and the four-state reset simulation. For revisions B and C
it then runs, each in a copy of the sources with its patch (`eco/eco.mk`): the revision's
synthesis (`synth-rev-b`), the functional eco on A's final database and the revision's GDS
(`layout-rev-b`, which ends with the timing stage, the final report and the GDS), and its sign-off run (`signoff/pbch_eco1.toml` or `pbch_eco2.toml`, with A's
final database as the `[frozen]` start) and own checks (`signoff-rev-b`); likewise for C. The
two revisions' synthesis and layout run side by side (`layout-revisions`, logs in
`build/rev_b/layout.log` and `build/rev_c/layout.log`), and their sign-off runs one after the
other, since each merges its record into `runs/signoff.csv`. It takes
several hours: A's flow to the end of detailed routing about 3 h 45 min at 14 threads (run
`full-a2`; detailed routing 1 h 39 min at 48.9 GB), then its eco stage and finish (about 26
min), A's sign-off run and own checks (about an hour), both revisions' synthesis and layout side
by side (about 37 min of synthesis and 56 min of layout), and each revision's sign-off run and
own checks (about an hour each at 12 jobs). A sign-off run of this design holds 15 to 18 GB
in its main process, so two sign-off runs, or one beside detailed routing, do not fit the
machine's 48 GB with room to spare. `make release` runs the release bars on
the three configurations. The stages have targets of their own, as do the own checks
(`check-utilization-start`, `check-utilization`, `check-slvt`, `check-clock-tree`, `scan-shift`,
`fourstate`) and their self-tests. Other targets: `make bench`, `make mutants`, `make cases`,
`make power-sources` (bump feed points for the drop analysis, from the floorplan), `make picture`,
`make clock-levels` (arrival by level of the routed tree), `make ir-macro`, `make handoff` and
`make handoff-figures` (hand-off views and the figures of `doc/integration.rst`).

Tools that the project needs, all as installed on the `chip` machine: the `signoff` command (the
project's sign-off; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with the ASAP7
platform (`$FLOW_HOME`, default `/opt/orfs/flow`), OpenROAD, Yosys with `read_slang`,
Verilator 5, Icarus Verilog (four-state and scan shift simulations), KLayout with its Python module (`$PYTHON_EXE`), SymbiYosys with ABC (mutant proofs), Python 3 with
NumPy, and GNU make. `scripts/check_tools.sh` fails when one is missing.

`build/` is where everything is built; it may be a link to a cache folder. Nothing in it is
committed.

## Repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file; `pbch_pkg.sv` sets `PE_PER_PATH` |
| `tb/` | the top-level bench and the SRAM models |
| `model/` | the bit-exact reference model, its self-test and the case generator |
| `tests/cases/` | generated SSB cases and bad inputs for the project's own checks |
| `tests/unit/` | unit benches against the model |
| `constraints/` | SDC for the `func` and `shift` modes, and the flow's own SDC |
| `flow/` | ORFS configuration and hooks |
| `scripts/` | CI driver, flow gate, floorplan check, own sign-off checks, simulations, IR, picture and report scripts |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface specification, constraints, design review |
| `runs/` | run table, run records and the layout picture |
| `eco/` | the late changes as patches on the base, and `eco.mk`, which builds and benches each revision |
| `handoff.mk` | hand-off views of a finished run (`make handoff`) |

The design is flat, with one sign-off level, so flat timing across levels does not apply.
