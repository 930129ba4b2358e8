# Tideway-PBCH

Tideway-PBCH is the NR PBCH blind decoder of a 5G handset modem. It takes the 576 PBCH tones of
one SSB from the RE demapper on a 64-bit AXI4-Stream (two receive antennas, 16-bit I/Q), scores
the eight SSB-index hypotheses from the PBCH DMRS, equalizes both antennas by maximum-ratio
combining and runs a CRC-aided polar list decoder (N = 512, list of 8) on the best hypothesis
and, when its CRC fails, on the second best. A 64-bit valid/ready result carries the MIB
payload, SFN, half-frame bit, SSB index and CRC status. Configuration and status travel on a
register ring with its own clock. The block is SystemVerilog, implemented flat on ASAP7 at
800 MHz with OpenROAD-flow-scripts and its own Tcl hooks, with 11 SRAM macros.

![layout of run full-a1 after global route: SRAM macros, unit regions (unnamed logic coloured by its neighbours' unit) and the clk tree](runs/layout.png)

**Status: not signed off.** Revision A's RTL changed after the first full pass: the write-back arms
and table copy that no input selects were removed (`0372a3f`, `runs/rtl-removals.rst`). Its
closure run `full-a1` (flow of `a822b81`) has a designed clock tree and is routed with no
router violation and through its eco stage (detailed routing with the flow of `c6990c6`);  its
fill, final report and GDS are made (`build/a1`, not committed), but its sign-off run and own
checks have not run yet, so the figures of `full-a1` below are the flow's own extraction. The last complete sign-off run, `signoff-eco5`,
was made on the RTL before the removals (`101ac97`); its verdict was FAIL on one hold endpoint
(-0.09 ps), with slew and clock slew open, and its figures below are marked with that run. The two
late changes exist as patches with passing benches, but revisions B and C have no layout yet, and
release 1.0 has not been made.

| target (specification) | measured | run, commit |
|---|---|---|
| one SSB, both hypotheses decoded, at most 4,400 cycles at 4 PEs per path | 3,564 cycles (0.81 of the budget) | bench, `0372a3f` |
| size: about 140,000 cells planned at 4 PEs per path (the locked size check admits 150,000 synthesized) | 137,104 cells after synthesis | `full-a1`, `0372a3f` |
| outline fixed at RTL freeze: die 351.000 x 175.500 um (61,600.5 um2), core 346.680 x 168.480 um | as fixed; starting utilization 45.56% | `full-a1` |
| placed WNS within 5% of the period at SS (-62 ps or better) | +1.15 ps after setup repair (leaf loop bound 80 ps tighter) | `full-a1`, `054733a` |
| clk insertion at most 350 ps and skew within 80 ps at SS, after routing (build targets 300 and 60 ps) | 202.0 to 228.7 ps, skew 26.7 ps, routed and extracted (own check; the placement estimate on M5 RC read 306.2 to 337.8 ps) | `full-a1`, `c6990c6` |
| ring_clk, same limits | 91.5 to 103.2 ps, skew 11.7 ps, routed and extracted | `full-a1`, `c6990c6` |
| setup at SS, 1,250 ps, 5% OCV, 35 ps uncertainty, after routing | +5.8 ps after the eco stage, flow's extraction (-2.6 ps on the global-route estimate); not yet from sign-off (`signoff-eco5`: +0.59 ps) | `full-a1`, `c6990c6` |
| leaf-loop stages keep 80 ps of setup slack at SS in the routed base | candidate update 154.6 ps, penalty sum 140.4 ps, pruning compare 297.8 ps (flow's extraction; `eco5` read 4.7, 1.8 and 280.5 ps without the tighter bound) | `full-a1`, `c6990c6` |
| hold at every corner | +11.0 ps, both corners, flow's extraction (-14.2 ps on the global-route estimate); not yet from sign-off (`signoff-eco5`: -0.09 ps) | `full-a1`, `c6990c6` |
| slew at most 320 ps | 6 pins over the eco stage's own bar of 300 ps after its swaps, not yet judged against 320 ps by sign-off (`signoff-eco5`: 13 pins over at SS) | `full-a1`, `c6990c6` |
| clock slew at most 60 ps at TT | at most 44 ps at SS at any clk pin on the tree-only estimate of full-p4c's placement (`signoff-eco5`: 90 ps at one pin) | `w16x8` tree-only, `728870f` |
| routing on M2 to M7, M8 and M9 power only | no global-route overflow (M2 49.2%, M3 40.3% of the adjusted capacity); detailed route 0 violations after 2 h 28 min, 48.6 GB peak | `full-a1`, `c6990c6` |
| layout rules, layout against netlist, drop, gate-level bench, coverage, mutants | pass in `signoff-eco5` on the earlier RTL; coverage 1,760 of 1,760 lines and 653 of 653 branches and mutants 30 of 30 and 17 of 20 on the current RTL | `signoff-eco5`; `0372a3f` |
| final utilization (at most 70%) and SLVT share (at most 32%), own checks | 42.05% and 8.52% on the earlier RTL | `eco5` |
| CI at most 45 minutes | 2,100 s, 13 steps (CI of `7921b59`); with the six steps added since, 3,721 s on a loaded machine (CI of `4979a84`) | CI of `7921b59` and `4979a84` |

Stage times and peak memory of the closure run are in `runs/full-a1.rst`.

## What is closed and open

Closed: the specification, interface specification and design-review table; the bit-exact
reference model with its generated SSB cases; the whole RTL at full size; the self-checking
top-level bench, with resets of minimum length in every cycle of both ring transfers, and unit
benches; coverage; constraints for `func` and `shift`; the flow from synthesis to GDS with its own
hooks for the frozen outline, macros, pins, grid, scan swap and stitching, setup repair at
placement, the designed clock trees (`flow/clock_tree.tcl`, reviewed in the design review's
"Clock tree plan"), an eco stage on the routed database, and a patch for the wire ends that the
DEF-to-GDS merge drops; the project's own sign-off scripts, each with a self-test that fails on a
bad input; hand-off views by `make handoff` with their check (`doc/integration.rst`, figures of
`eco5`); the closure slack report (`scripts/closure_slack.tcl`: leaf-loop stages and macro-read
paths with the SRAM read scaled by the cells' SS-to-TT ratio of 1.387); and the two late changes as
patches (`eco/rev_b.patch`, `eco/rev_c.patch`) with their benches and sign-off configurations
(`signoff/pbch_eco1.toml`, `signoff/pbch_eco2.toml`).

The RTL was frozen at `101ac97`; since then it has changed once, for the removals of `0372a3f`,
whose reasons and checks are recorded in `runs/rtl-removals.rst`.

Open:

- The closure run `full-a1`: the complete sign-off run with `--record` on its GDS, and the own
  checks. `signoff/pending` still lists the misses of `signoff-eco5`. Clock slew at
  TT, the six slew pins and sign-off's own extraction are to be judged there.
- The specification's insertion budget and the tree's placement estimate on M5 RC put the tree at
  330 to 360 ps, while the routed tree reads 229 ps; the budget is to be redone with the routed
  layers.
- The post-route eco stage for new cells: `flow/eco_route.tcl` routes the new cells' nets in
  windows of the routed database (40 buffers on `eco5`'s database: 86 nets with no router
  violation in 30 minutes at 11.9 GB; 6 nets that the ECO did not change had to be rerouted around
  new pins, and the other 157,479 are unchanged; `runs/eco-route.rst`). It is used by
  `flow/eco_cells.tcl`, which is not part of the default flow, and has not run on `full-a1`.
- Revisions B and C: `scripts/eco_patch.tcl` turns A's routed database into each revision's netlist
  and proves it equal to that revision's synthesized netlist. On full-a1's detailed-routed database,
  C adds 11 cells (3 flops on existing gate leaves and chains) and removes 1, and B adds 436
  (one gate for each of 288 changed metric bits and shared saturation signals) and removes 76, which
  misses the goal of at most 300 cells. Neither patched database is routed or timed. Still open:
  the ECOs on A's signed-off database, their sign-off runs, hand-off views and
  release 1.0. Late change 1 as specified makes a list whose metrics all reach full scale collapse
  to the all-zero word, which passes the CRC (described in the revision B section that its patch
  adds to the specification); this needs a decision before the change is approved.
- Three mutants survive the draws of the current RTL (92 and 102 of `control`, and 110, which the
  earlier runs set aside); none is shown to change an output, and no test catches them.
- Detailed routing: the first pass of `full-a1` found 34,822 violations in 38 minutes (full-p4c:
  45,164 in 54) and ended clean after 2 h 28 min (full-p4c: 2 h 50 min), but it still
  peaked at 48.6 GB, and its M2 end-of-line keep-outs (12,903 in the first pass) are not cured by the global
  router's layer shares (`runs/full-a1.rst`).

## Building and testing

The test command is `make ci` (`.ci/run` calls it). It ends with a line `N passed, N failed`, and
each step's log is in `build/ci/`. The flow runs through global placement (ORFS step 3_3, `make
global-place`), and the checks on the placed design read its database `3_3_place_gp.odb`. The
function checks and the short steps run beside synthesis, and the four placement checks run side
by side once the database is written.

| step | contents | time (s) |
|---|---|---|
| `tools` | `scripts/check_tools.sh` | 1 |
| `model` | the reference model's self-test | 7 |
| `cases` | `make check-cases` | 14 |
| `units` | `make unit` | 167 |
| `fourstate` | self-test of the four-state simulation | 32 |
| `scan_shift_selftest` | self-test of the scan shift simulation | 18 |
| `gds_patch_selftest` | self-test of the GDS wire patch | 3 |
| `polar_walk` | the decoder sequencer's walk: no write-back that the RTL no longer implements | 122 * |
| `rr_seed` | the x2 seed of every offset and cell ID against TS 38.211, section 5.2.1 | 18 * |
| `handoff_selftest` | self-test of the hand-off view check | 2 * |
| `closure_slack_selftest` | self-test of the closure slack report | 12 * |
| `bench_rev_b`, `bench_rev_c` | each revision's patch applied to a copy, its model self-test, case check and sign-off bench (and for B the decoder unit benches and full-scale cases) | 324 and 215 * |
| `global_place` | synthesis 1,277 (Yosys 1,235, of which ABC 502), floorplan 122, ORFS 3_1 to 3_3 300 | 1,720 |
| `function` | `signoff run --only lock,design,bench,coverage,mutants` (bench and coverage 637, mutants 1,916) | 1,921 |
| `flow_gate` | `make flow-gate`: unconstrained endpoints, unmatched constraints, illegal macros, unconnected supplies | 282 |
| `early` | `signoff run --early` on the global placement | 379 |
| `floorplan` | `make check-floorplan`: outline, utilization, macros, pins, scan chains | 7 |
| `floorplan_selftest` | the floorplan check on a rotated macro, a broken chain and a layer above M7 | 36 |
| whole run | | 2,100 |

Times marked * come from the clean-clone CI run of commit `4979a84` (19 passed, 0 failed), which
took 3,721 s in all with `NUM_CORES=2` and `CI_JOBS=2` beside a detailed route of 12 threads, so its
global placement (3,098 s) and function checks (2,859 s) ran far slower than the figures here. The
other times are those of the CI run of commit `7921b59` on a clean clone, with `NUM_CORES=4` for
the flow and `CI_JOBS=2` for the sign-off runs while other jobs shared the machine. The defaults
are 8 and 6. The earlier CI, which ran the short steps first and the flow through detailed
placement, took 4,780 s.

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

`make signoff` rebuilds everything from a clean checkout to GDS (`synth`, `floorplan`, `place`,
`cts`, `route`, which ends with the eco stage, and `finish`, whose GDS gets the database's wire
ends that the flow's DEF-to-GDS merge drops drawn back in by `scripts/gds_wire_patch.py`), runs `signoff run
signoff/pbch.toml` in both modes at every corner, and then `scripts/own_checks.sh`: starting and
final utilization, SLVT share, clock insertion and skew, the scan shift simulation of the final
netlist and the four-state reset simulation. It takes several hours. The stages have targets of
their own, as do the own checks (`check-utilization-start`, `check-utilization`, `check-slvt`,
`check-clock-tree`, `scan-shift`, `fourstate`) and their self-tests. Other targets:
`make bench`, `make mutants`, `make cases`, `make power-sources` (bump feed points for the drop
analysis, from the floorplan), `make picture`, `make ir-macro`.


Tools that the project needs, all as installed on the `chip` machine: the `signoff` command (the
project's sign-off; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with the ASAP7
platform (`$FLOW_HOME`, default `/opt/orfs/flow`), OpenROAD, Yosys with `read_slang`,
Verilator 5, Icarus Verilog (four-state and scan shift simulations), KLayout with its Python module (`$PYTHON_EXE`), Python 3 with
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
