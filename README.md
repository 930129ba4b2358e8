# Tideway-PBCH

Tideway-PBCH is the NR PBCH blind decoder of a 5G handset modem. It takes the 576 PBCH tones of
one SSB from the RE demapper on a 64-bit AXI4-Stream (two receive antennas, 16-bit I/Q), scores
the eight SSB-index hypotheses from the PBCH DMRS, equalizes both antennas by maximum-ratio
combining and runs a CRC-aided polar list decoder (N = 512, list of 8) on the best hypothesis
and, when its CRC fails, on the second best. A 64-bit valid/ready result carries the MIB
payload, SFN, half-frame bit, SSB index and CRC status. Configuration and status travel on a
register ring with its own clock. The block is SystemVerilog, implemented flat on ASAP7 at
800 MHz with OpenROAD-flow-scripts and its own Tcl hooks, with 11 SRAM macros.

![placed layout of run full-p4c](runs/place.png)

**Status: not signed off.** The first full pass (run `full-p4c`, RTL of commit `101ac97`) has
scan chains, clock trees and global routing without overflow. Detailed routing had not finished
when the run was stopped, so there is no routed database, no GDS and no complete sign-off
run yet. Setup is within 29 ps after global routing; the clock trees miss their insertion and
skew targets. Each figure below names the run that made it; run records are in
`runs/`.

| target (specification) | measured | run |
|---|---|---|
| one SSB, both hypotheses decoded, at most 4,400 cycles at 4 PEs per path | 3,564 cycles (0.81 of the budget); interval between results 2,994 | bench `workload`, commit `101ac97` |
| core clock 1,250 ps at SS (0.63 V, 100 C), 5% OCV, 35 ps uncertainty | placed WNS -106 ps; after the tree -1.1 ps; after global route -28.9 ps, TNS -0.97 ns (flow's estimates) | `full-p4c` |
| hold at FF | +4.3 ps after global route and 3,336 hold buffers (flow's estimate, both corners) | `full-p4c` |
| about 50,000 cells (ceiling 100,000; a synthesized netlist of at most 150,000) | 139,298 cells after synthesis: the sign-off size check passes, 2.8 times the plan | `full-p4c` |
| 2:1 outline at 46% starting utilization | die 351.000 x 175.500 um, core 346.680 x 168.480 um, 46.00% | `full-p4c` |
| core clock insertion at most 350 ps, skew within 80 ps at SS | 386 to 505 ps, skew 119 ps (tree with the SRAM buffers, M5 estimate): **missed** | `full-p4c` |
| ring clock, same targets | 188 to 206 ps, skew 18 ps | `full-p4c` |
| routing on M2 to M7, M8 and M9 power only | global route without overflow, M2 44.5% and M3 39.7% used; detailed route not finished | `full-p4c` |
| modes func and shift; full scan and clock gating | 16 chains stitched by location (15 x 935 or 936 on `clk`, 425 on `ring_clk`); scan shift simulation passes every chain of the placed netlist | `full-p4c` |
| RTL lines and branches covered, 90% each | 100% and 100% with three listed exclusions | `signoff --only coverage` at `6daa229` |
| equivalence, structure, crossings, size | pass on the tree database; `rtl` passes (64 random runs) | `signoff --only size,structure,crossings,equiv,rtl` on `full-p4c` |

## What is closed and open

Closed: the specification, interface specification and design-review table; the bit-exact
reference model with 26 generated SSB cases; the whole RTL at full size; the self-checking
top-level bench (11 runs, results and ring status compared bit-exactly with the model) and unit
benches; coverage; constraints for `func` and `shift`; the flow from synthesis to GDS with its
own hooks for floorplan, macros, pins, grid, scan swap and stitching, clock trees, SRAM clock
buffers and a threshold-swap eco on the routed database; the project's own sign-off scripts
(starting and final utilization, SLVT share, clock insertion and skew, four-state reset
simulation, scan shift simulation), each with a self-test that shows it failing on a bad input.

RTL freeze: the RTL is frozen at commit `101ac97`. From here an RTL change needs a reason from a
report, a review or a failing test, recorded in `runs/`.

Open:

- Detailed routing, fill, GDS and the complete sign-off run of `full-p4c`. At 12 threads the
  router's first pass took 40 minutes, used the machine's whole 47 GB and ended with about
  45,000 violations; the next run should use 8 threads and restart from `5_1_grt.odb`
  (`make route`). The eco stage (`flow/eco.tcl`) has run only on a small test block.
- Clock insertion and skew. The tree builder puts the 136 clock gates on a tree of their own and
  delays the 1,480 ungated registers to meet them; the registers spread over 119 ps
  (`runs/full-p4c.rst`).
- Cell count: 2.8 times the planned 50,000 (`runs/trial-p8.rst`).
- Three mutants survive the draws (21 of `all`, 92 and 102 of `control`). Reading the netlist and
  the RTL shows that none of them can change an output: 21 flips a bit of a table copy that no
  input selects, 92 adds LLR macro reads whose data is never captured, and 102 resets a stage-7
  pointer only in cycles where it is not read (the last rests on a probe over 40 decodes, not on
  a proof). No bench test can catch them, so they stay listed; both draws pass their bars.
- CI takes far longer than the 20 minutes aimed at: synthesis alone takes about 30 minutes and
  global placement about 25.

`signoff/pending` lists the sign-off misses; so far it holds the clock tree's, under the own key
`clock_tree`. The early checks pass on the placed database (`signoff --early`, 5 of 5), as do
the floorplan and scan check (91 of 91, with the 16 chains traced) and the flow gate.

## Building and testing

The test command is `make ci` (`.ci/run` calls it). It runs, with logs in `build/ci/`: the tool
check, the model's self-test, the case check, the unit benches, the self-tests of the four-state
and scan shift simulations, `signoff run --only lock,design,bench,coverage,mutants`, the flow
through placement, the flow gate (unconstrained endpoints, unmatched constraints, illegal
macros, unconnected supplies), `signoff run --early` on the placed database and the floorplan
and scan check with its self-test. It ends with a line `N passed, N failed`.

`make signoff` rebuilds everything from a clean checkout to GDS (`synth`, `floorplan`, `place`,
`cts`, `route`, which ends with the eco stage, and `finish`), runs `signoff run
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
