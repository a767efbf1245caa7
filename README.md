# Grison-IMD

Grison-IMD is the 16x16 luma intra mode-decision engine of an AVS2 broadcast
encoder. For each coding unit it ranks the 33 luma modes of the square and of
the two short-distance strip partitions (four 16x4 or four 4x16 strips) by
Hadamard SATD, codes the two best modes of every prediction unit through the
standard's transforms, quantizer and reconstruction, and returns the winning
partition with its modes, quantized levels and reconstruction. It is one flat
ASAP7 hard macro with six fakeram SRAMs, built for 1.0 GHz at SS. The
specification is [doc/spec.rst](doc/spec.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the function is in
[doc/algorithm.rst](doc/algorithm.rst).

![Routed layout of run r08 after the router's first round: the line and CU RAMs in the west column, the reconstruction and level RAMs in the east corners, M9 straps in green, the router's violation markers in red](runs/r08-routed.png)

**The block is not signed off.** The RTL is complete and passes its testbench,
its mutant check and the project's own tests, but it synthesizes to about ten
times its planned cell count and misses 1.0 GHz by 265 ps after placement
(run r10). Run r08 was routed (the router held to its first round, 168,278
violations) and streamed, and its sign-off was run group by group, but the
machine was then replaced and the routed database and the unfinished sign-off
reports went with it. Runs r09 and r10, on the new machine, stop at the clock
tree. No single whole sign-off run has been made.

## Targets and results

Function figures are from `signoff run --only lock,design,bench,mutants,coverage`
on commit d9e7440 (RTL of 92d6047) and the project's tests on 7c822ae and
92d6047. Layout figures name their run; the runs' records in
[runs/](runs/README.rst) give the commits and reports. r08 ran the RTL of
commit cf4a292 with the flow of 0641888 (270105d for routing); r09 ran the
RTL of cf4a292 with the flow of 836c81a; r10 ran r09's netlist with the flow
of commit 404da1a; r12 synthesized the RTL and flow of 7c822ae. "Open" means
not measured yet.

| target | specification | result | source |
|---|---|---|---|
| throughput | cycles per CU x lanes at most 9,216 | 1,114 x 6 = 6,684 | bench workload, tests/lanes |
| strip turnaround | at most 28 cycles | 28 (horizontal strips 25, vertical 28) | bench workload; tests/rdo |
| lanes | 6 to 12 | 6 | CAPABILITY register, bench workload |
| cells | about 50,000 planned; at most 150,000 in the synthesized netlist (1.5 times the locked 100,000) | 502,259 | r12 synthesis |
| setup at SS, func, 1.0 GHz, OCV 5% | slack at least 0; -50 ps (5% of the period) after placement | -265.3 ps, TNS -1,833 ns, after placement with setup repair and 1.8% SLVT (r10); -589.3 ps without the repair (r09); -1,034.5 ps with the tree built (r09, root gate enable) | r09, r10 |
| hold at FF | slack at least 0 | -292.5 ps after 13,616 hold buffers with the unbalanced tree (r09); r10's balanced tree met 4,838 hold endpoints before repair | r09, r10 |
| clk_cfg 500 MHz | slack at least 0 | +13.9 ps after placement (r10) | r10 |
| port budgets | 400, 450, 500 ps and 1.0 ns | constrained; `signoff --early` passes sdc, constrained and exceptions | CI flow |
| outline | rectangle 3:2 at 54% starting utilization | core 416.88 x 278.64 um (1.496:1); 64.8% after the clock tree | r09, scripts/check_targets.tcl |
| gated flops | at least 90% | 99.9% (38,251 of 38,305) after the clock tree | r09, scripts/check_targets.tcl |
| SLVT share | at most 28% of cells | 1.8% (10,840 of 595,116) after placement | r10, place_repair.tcl |
| clock insertion | clk_cfg within 50 ps of clk_core | 885.1 against 862.4 ps at SS (22.8 apart), 503.6 against 506.9 ps at FF, after 44 delay buffers; clk_core setup skew 562.9 ps at SS | r09, scripts/check_targets.tcl |
| global route | no overflow | 0 on every layer, 4,200 mm of wire (r08); not run since | r08 |
| idle power | at most 15% of full-load power | 0.28% (0.500 against 181.6 mW of standard-cell power at TT), not a verdict: the script fails because 448 of the 81,837 pins of the activity files were not matched | r09 tree database, tests/power |
| static IR drop | at most 3% per rail | open | |
| detailed route | no violations | 168,278 after the router's first round (r08) | r08 |
| DRC, LVS | clean | DRC: 21 of 24 rule items fail in the windows read; LVS: 11,240 shorts (r08's GDS) | r08, signoff --only decks |

## RTL freeze

The RTL was frozen at commit cf4a292 with LANES = 6 (506,598 cells and
61,688 um2 in synthesis, run r07), on a die of 420.768 x 282.960 um with a
core of 416.88 x 278.64 um (margins of 1.944 um at the sides and 2.160 um at
top and bottom). Since the freeze it has changed twice, each with a reason
from a report or a failing test:

- commit 7c822ae, timing of the RDO stage, from run r09's placed timing
  report: logic moved across registers without adding a cycle (run r12:
  502,259 cells, 3,147 failing endpoints before wires against 6,162);
- commit 14eddc6, the half-line SSD sums of `imd_inv_rec` widened from 17 to
  19 bits, from a failing case of the RDO stage test (three extreme CUs at QP
  63 whose half-line SSD reaches 131,072 or more wrapped the cost to the
  wrong value).

The freeze now stands at commit 92d6047 with the same LANES, die and core.

## What is closed and what is open

Closed:

- The specification, the interface, the reference model and the review table
  (doc/).
- The full RTL of every unit of the plan, at full size, integrated. Every run
  of the self-checking testbench passes under `signoff run --only bench`, with
  every output beat compared with the reference model's vectors, and the
  mutant check passes (93.3%).
- The project's own tests: the search and RDO unit harnesses (tests/search,
  tests/rdo, now with three extreme CUs), the control smoke test (tests/ctrl),
  cycles per CU at 6, 8 and 12 lanes (tests/lanes), the four-state Icarus
  simulation (tests/xcheck) and coverage in CI (96.1% of lines and 92.5% of
  branches on the RTL of commit 92d6047).
- Constraints for the func and shift modes, the flow through the clock tree
  and global routing with the floorplan of the plan, scan stitching (16
  chains, ordered along clock branches), setup repair before detailed
  placement with SLVT held to failing paths, and the early sign-off run on the
  placed database.
- The own target scripts: `scripts/check_targets.tcl` (utilization,
  gated-flop and SLVT shares, clock insertion), each part seen to fail on a
  bad input (`tests/targets/run_bad_inputs.sh` for the two shares).
- `make views` writes the hand-off views with checks of its own; so far only
  as trials from r09's unrouted databases (doc/integration.rst).
- The outline frozen with the RTL is a goal on `die_area_um2` in
  signoff/grison_imd.toml.

Open, with their figures in [signoff/pending](signoff/pending) and the runs in
[runs/](runs/README.rst):

- Size: 502,259 cells against 150,000. The two coefficient units hold about
  two thirds: every stage of the 28-cycle strip loop handles 16 coefficients a
  cycle (scripts/unit_sizes.sh, r08 record). Meeting the limit needs another
  architecture of the loop, which is not started.
- Timing. After placement and setup repair the failing registers all sit near
  -250 ps in the RDO stage (r10); what is left is arithmetic depth plus wire
  across the stage. The RTL changes of 7c822ae have been judged before wires
  only (r12) and have not been placed. With the tree built, the worst miss is
  the root gate's enable: its pin budget counts from the mean clock arrival
  (860 to 1,030 ps), while the gate at the clock port is clocked at about 126
  ps. The RTL now takes every gate enable from flops. The pins reach only the
  wake register on the free-running clock, and the input readies are held low
  while the engine sleeps (specification, Clock gating). This RTL has not been
  placed, and the bench's idle and axi runs, written for the old interface,
  fail on the new ready rule. Without latency balancing (r09) the
  shallow branches clocked up to 400 ps early and hold repair met 9,027
  endpoints; the balancing is on again, and r10's tree and hold repair are in
  its record.
- Utilization: 64.8% after the clock tree against 51 to 57%.
- Routing and sign-off: no routed database exists on this machine. r08's
  router was held to its first round (168,278 violations), and its sign-off
  reports for timing, routing, power, IR drop and the rtl check were lost
  with the machine before they finished. The idle-power script (tests/power)
  ran to its end for the first time, on r09's tree database (one compile job
  at a time, since four were killed for memory; 7,131 s of simulation): 0.28%
  idle to full-load standard-cell power, but it fails its own check because
  448 of the 81,837 pins in the activity files were not matched, so the figure
  is not a verdict. The scan shift simulation passes on r08's global-route netlist and
  has not been run on a final netlist.
- Two mutants survive the bench (see signoff/pending).

## Tools

The project needs the `signoff` command of this machine, which is its
sign-off: only SIGNOFF PASS is signed off. It also needs the installed
OpenROAD flow scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, GCC and Python 3.
Detailed routing needs about 96 GB of memory and swap together
(`scripts/check_memory.sh`, which the route stage runs first); on a smaller
machine, add a swap file before `make route`.

## Commands

| command | what it does |
|---|---|
| `make test` | the test command of continuous integration: `scripts/run_ci.sh` |
| `make -C model check` | builds the reference model and compares its vectors with tests/cases |
| `make -C model vectors` | regenerates the vectors in tests/cases |
| `tests/run_tests.sh` | the testbench runs, tests/lanes and tests/xcheck |
| `make synth`, `make floorplan`, `make global_place`, `make place` | the flow up to that stage, in build/flow |
| `make ci-flow` | the flow through global placement with the constraint, floorplan and early sign-off checks |
| `make signoff` | every stage to GDS, the full sign-off run, then `make check-targets` and `make power-ratio` |
| `make views` | netlist, abstract LEF, SDC per mode, SPEF and SS and FF Liberty in build/views from the final database (doc/integration.rst, Hand-off views); `VIEWS_ODB=... VIEWS_ALLOW_ESTIMATE=1` writes trial views from an unrouted database |
| `scripts/unit_timing.sh MODULE` | one unit synthesized alone, its register paths at SS without wires or buffering, to rank logic depth |
| `make check-targets` | utilization, gated-flop and SLVT shares, and clock insertion on the newest database |
| `make power-ratio` | idle-to-full-load standard-cell power from the workload's activity |
| `tests/targets/run_bad_inputs.sh [db]` | shows `check_targets.tcl` failing on an ungated copy and an SLVT-heavy copy of a database |

`build/` holds every result and is not committed.
