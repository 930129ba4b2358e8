# Tideway-PBCH

Tideway-PBCH is the NR PBCH blind decoder of a 5G handset modem. It takes the 576 PBCH tones of
one SSB from the RE demapper on a 64-bit AXI4-Stream (two receive antennas, 16-bit I/Q), scores
the eight SSB-index hypotheses from the PBCH DMRS, equalizes both antennas by maximum-ratio
combining and runs a CRC-aided polar list decoder (N = 512, list of 8) on the best hypothesis
and, when its CRC fails, on the second best. A 64-bit valid/ready result carries the MIB
payload, SFN, half-frame bit, SSB index and CRC status. Configuration and status travel on a
register ring with its own clock. The block is SystemVerilog, implemented flat on ASAP7 at
800 MHz with OpenROAD-flow-scripts and its own Tcl hooks, with 11 SRAM macros.

![routed layout of run full-p4c, M3 to M6](runs/route.png)

**Status: not signed off.** The first full pass (run `full-p4c`, RTL of commit `101ac97`) is
routed (the router ended with no violation), and its eco stage, filled GDS and complete sign-off
run have been made again on the same routed database (run `eco5`, flow of commit `be52f6c`;
sign-off run `signoff-eco5`, every check in both modes at every corner, recorded with
`--record` in `runs/signoff.csv`). Its verdict is FAIL on one hold endpoint that misses by
0.09 ps; the slew limit (13 pins at SS) and the clock slew limit (one clock pin) stand open;
setup, layout rules, layout against netlist, the routing check, drop and the gate-level bench
pass. Each miss stands in `signoff/pending` with its figure. The clock trees miss their insertion
and skew targets (own check). Each figure below names the run that made it; run records are in
`runs/`, and `runs/signoff-eco5-items.csv` lists every item of the sign-off run.

| target (specification) | measured | run |
|---|---|---|
| one SSB, both hypotheses decoded, at most 4,400 cycles at 4 PEs per path | 3,564 cycles (0.81 of the budget); interval between results 2,994 | bench `workload`, commit `101ac97` |
| placed WNS within 5% of the 1,250 ps period at SS (-62 ps or better) | -3.8 ps, TNS -0.02 ns, clean run of the committed flow with setup repair at placement (full-p4c, placed before that repair, read -106 ps) | `place-p4e`, commit `df00de9` |
| core clock 1,250 ps at SS (0.63 V, 100 C), 5% OCV, 35 ps uncertainty, after routing | setup met, +0.59 ps (`func`, SS) | `signoff-eco5` on `eco5` |
| hold at FF | -0.09 ps, 1 endpoint (a scan input, `func` and `shift`): **missed** | `signoff-eco5` on `eco5` |
| slew at most 320 ps (Liberty) | 13 pins over at SS, 8 at TT, 26 at FF, worst 343 ps on the scan enable of the result registers: **open** | `signoff-eco5` on `eco5` |
| clock slew at most 60 ps at TT | 90 ps at one of 14,458 clock pins: **open** | `signoff-eco5` on `eco5` |
| about 50,000 cells (ceiling 100,000; a synthesized netlist of at most 150,000) | 139,298 cells after synthesis: the sign-off size check passes, 2.8 times the plan | `full-p4c` |
| 2:1 outline at 46% starting utilization | die 351.000 x 175.500 um, core 346.680 x 168.480 um, 46.00% | `full-p4c` |
| final utilization (own check, at most 70%) | 42.05% (20,523 of 48,805 um2 outside the macros) | `eco5` |
| SLVT share at most 32% of cells (own check) | 8.52% | `eco5` |
| core clock insertion at most 350 ps, skew within 80 ps at SS (own check, extracted) | 365 to 481 ps, skew 116 ps: **missed** | `eco5` (tree of `full-p4c`) |
| ring clock, same targets | 172 to 193 ps, skew 21 ps | `eco5` |
| routing on M2 to M7, M8 and M9 power only | no global-route overflow (M2 44.5%, M3 39.7%); detailed route 0 violations after 6 passes | `full-p4c` |
| layout rules and layout against netlist | deck: no judged marker in the 130 sampled windows; no wire missing from the GDS; metal and vias traced to the pins with no short or open (the kit has no LVS deck) | `signoff-eco5` on `eco5` |
| modes func and shift; full scan and clock gating | 16 chains stitched by location (15 x 935 or 936 on `clk`, 425 on `ring_clk`); the scan shift simulation of the final netlist passes every chain | `eco5` |
| RTL lines and branches covered, 90% each | 100% and 100% with three listed exclusions | `signoff-eco5` |
| supply grid and drop (at most 3%), power | pass; static drop 0.96% on VDD and 1.31% on VSS from the bump feed points | `signoff-eco5` |

## What is closed and open

Closed: the specification, interface specification and design-review table; the bit-exact
reference model with 26 generated SSB cases; the whole RTL at full size; the self-checking
top-level bench (11 runs, results and ring status compared bit-exactly with the model) and unit
benches; coverage; constraints for `func` and `shift`; the flow from synthesis to GDS with its
own hooks for floorplan, macros, pins, grid, scan swap and stitching, setup repair at placement,
clock trees, SRAM clock buffers and an eco stage on the routed database (flavour swaps for
setup, slew and hold, read against the extracted wires, and supply via stacks shortened within
the layout rules); a patch that draws into the GDS the wire ends that the DEF-to-GDS merge drops; the project's
own sign-off scripts (starting and final utilization, SLVT share, clock insertion and skew,
four-state reset simulation, scan shift simulation), each with a self-test that shows it failing
on a bad input; a routed, filled GDS of the full design and a complete, recorded sign-off run of it.

RTL freeze: the RTL is frozen at commit `101ac97`. From here an RTL change needs a reason from a
report, a review or a failing test, recorded in `runs/`.

Open:

- Sign-off misses of `signoff-eco5`, each in `signoff/pending`:
  - hold -0.09 ps at `u_ctrl.last_best_score[16]`'s scan input, from
    `u_ctrl.g_tag[1].best_score_q[18]` through one hold buffer. The eco's hold swaps found no cell
    on that path with a slower flavour left and 20 ps of setup slack through it.
  - slew: 13 pins over 320 ps at SS (8 at TT, 26 at FF), the scan enable pins of the result
    registers (343 ps) and a few repair buffers. Their drivers already have the fastest flavour;
    they need buffers, and new cells on the routed database cost a detailed route of the whole
    design (run `eco4`, stopped at 20% of its first pass with the machine's memory full).
  - one clock pin over the 60 ps clock slew limit at TT (90 ps): a flop 118 um from the rest of
    its clock-gate branch. A clock buffer halfway needs the same detailed route.
- The eco stage's detailed route for new cells (`flow/eco_cells.tcl`, `PBCH_ECO_NEW_CELLS = 1`)
  has not run to its end; it is not part of the committed flow's default.
- Clock insertion and skew (own check `clock_tree`). The tree builder puts the 136 clock gates on
  a tree of their own and delays the ungated registers to meet them; after routing the registers
  spread over 116 ps (`runs/full-p4c.rst`). A tree of SLVT buffers lowered the earliest arrival
  by about 45 ps on a tree-only run but did not narrow the spread.
- Cell count: 2.8 times the planned 50,000 (`runs/trial-p8.rst`).
- Three mutants survive the draws (21 of `all`, 92 and 102 of `control`). Reading the netlist and
  the RTL shows that none of them can change an output: 21 flips a bit of a table copy that no
  input selects, 92 adds LLR macro reads whose data is never captured, and 102 resets a stage-7
  pointer only in cycles where it is not read (the last rests on a probe over 40 decodes, not on
  a proof). No bench test can catch them, so they stay listed; both draws pass their bars.
- CI takes far longer than the 20 minutes aimed at: synthesis alone takes about 35 minutes and
  global placement about 27 (`place-p4e`).
- Detailed routing needs 48 GB at 10 or 12 threads, the machine's whole memory plus swap.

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
| `global_place` | synthesis 1,277 (Yosys 1,235, of which ABC 502), floorplan 122, ORFS 3_1 to 3_3 300 | 1,720 |
| `function` | `signoff run --only lock,design,bench,coverage,mutants` (bench and coverage 637, mutants 1,916) | 1,921 |
| `flow_gate` | `make flow-gate`: unconstrained endpoints, unmatched constraints, illegal macros, unconnected supplies | 282 |
| `early` | `signoff run --early` on the global placement | 379 |
| `floorplan` | `make check-floorplan`: outline, utilization, macros, pins, scan chains | 7 |
| `floorplan_selftest` | the floorplan check on a rotated macro, a broken chain and a layer above M7 | 36 |
| whole run | | 2,100 |

The times are those of the CI run of commit `7921b59` on a clean clone, with `NUM_CORES=4` for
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

The design is flat, with one sign-off level, so flat timing across levels does not apply.
