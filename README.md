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
times its planned cell count and misses 1.0 GHz by 672 ps after placement
(run r08). Run r08 is routed and streamed, dirty: the router was held to its
first round, which took 3 h 25 min with swap beside the machine's 47 GB and
left 168,278 violations, and the GDS followed. The sign-off groups have been
run on r08's final database one group at a time (see "Sign-off on run r08"
below); a single whole run has not been made.

## Targets and results

Function figures are from `signoff run --only bench` and `--only
lock,design,mutants` on commit cf4a292; layout figures are from run r08 on
the same RTL with the flow of commit 0641888 to global route and of commit
270105d for detailed routing (the router's bound and the hook that saves its
database), whose record in [runs/](runs/README.rst) gives the reports.
Sign-off figures on r08's final database are from signoff 1.6d run group by
group on commit 270105d's configuration plus the declarations of the commits
that follow it. "Open" means not measured yet.

| target | specification | result | source |
|---|---|---|---|
| throughput | cycles per CU x lanes at most 9,216 | 1,114 x 6 = 6,684 | bench workload |
| strip turnaround | at most 28 cycles | 28 (horizontal strips 25, vertical 28) | bench workload; tests/rdo |
| lanes | 6 to 12 | 6 | CAPABILITY register, bench workload |
| cells | about 50,000 planned; at most 150,000 in the synthesized netlist (1.5 times the locked 100,000) | 506,598 | r07 synthesis |
| setup at SS, func, 1.0 GHz, OCV 5% | slack at least 0; -50 ps (5% of the period) after placement | -671.7 ps, TNS -2,486 ns, after detailed placement; -1,288.0 ps with the clock tree and no repair (root clock gate enable); -1,549.9 ps, TNS -4,278 ns, at global route | r08 |
| hold at FF | slack at least 0 | -256.4 ps with the clock tree, unrepaired (2,829 endpoints, the worst on SRAM inputs); -251.2 ps at global route (3,075 endpoints) | r08 |
| clk_cfg 500 MHz | slack at least 0 | +83.6 ps after detailed placement; -51.3 ps with the clock tree | r08 |
| port budgets | 400, 450, 500 ps and 1.0 ns | constrained; `signoff --early` passes sdc, constrained and exceptions | CI flow on commit b40f640 |
| outline | rectangle 3:2 at 54% starting utilization | core 416.88 x 278.64 um (1.496:1); 64.1% after the clock tree | r08, scripts/check_targets.tcl |
| gated flops | at least 90% | 99.9% (38,251 of 38,305) after the clock tree | r08, scripts/check_targets.tcl |
| SLVT share | at most 28% of cells | 0% (0 of 604,194) after the clock tree | r08, scripts/check_targets.tcl |
| clock insertion | clk_cfg within 50 ps of clk_core | 1,124.3 against 1,081.1 ps at SS (43.2 apart), 639.1 against 639.6 ps at FF, after 56 delay buffers; clk_core setup skew 1,170.1 ps at SS | r08, scripts/check_targets.tcl |
| global route | no overflow | 0 on every layer, 4,200 mm of wire | r08 |
| idle power | at most 15% of full-load power | open | |
| static IR drop | at most 3% per rail | open | |
| detailed route | no violations | 168,278 after the router's first round (M2 and M3 the most), 3,374 mm of wire, 6.0 million vias | r08 |
| antennas | clean | pass (the kit has no antenna rules; the flow's own check found 0 net violations) | r08, signoff --only layout |
| DRC, LVS | clean | see "Sign-off on run r08" | r08 |

## RTL freeze

The RTL is frozen at commit cf4a292 with LANES = 6: 506,598 cells and
61,688 um2 in synthesis (run r07), on a die of 420.768 x 282.960 um with a
core of 416.88 x 278.64 um (margins of 1.944 um at the sides and 2.160 um at
top and bottom). Later RTL changes need a reason from a report, a review or a
failing test.

## What is closed and what is open

Closed:

- The specification, the interface, the reference model and the review table
  (doc/).
- The full RTL of every unit of the plan, at full size, integrated. Every run
  of the self-checking testbench passes under `signoff run --only bench`, with
  every output beat compared with the reference model's vectors, and the
  mutant check passes.
- The project's own tests: the search and RDO unit harnesses (tests/search,
  tests/rdo), the control smoke test (tests/ctrl), cycles per CU at 6, 8 and
  12 lanes (tests/lanes), the four-state Icarus simulation (tests/xcheck)
  and coverage in CI (96.0% of lines and 92.3% of branches on commit
  9fd1e0b).
- Constraints for the func and shift modes, the flow through the clock tree
  and global routing with the floorplan of the plan, scan stitching (16
  chains, ordered along clock branches), and the early sign-off run on the
  placed database.
- The own target scripts: `scripts/check_targets.tcl` (utilization,
  gated-flop and SLVT shares, clock insertion), each part seen to fail on a
  bad input (`tests/targets/run_bad_inputs.sh` for the two shares).
- The outline frozen with the RTL is a goal on `die_area_um2` in
  signoff/grison_imd.toml.

Open, with their figures in [signoff/pending](signoff/pending) and the runs in
[runs/](runs/README.rst):

- Size: 481,020 cells without buffers and ties (signoff) against 150,000. The
  two coefficient units hold 330,000: every stage of the 28-cycle strip loop
  handles 16 coefficients a cycle (scripts/unit_sizes.sh, r08 record). Meeting
  the limit needs another architecture of the loop, which is not started.
- Timing. After placement the failing endpoints are in the RDO stage but one
  register (-671.7 ps worst, run r08). With the tree built, the worst misses
  are clock-gate enables (-1,288 ps at the root gate), since the tree has
  1,081 ps of insertion: `scripts/tree_depth.py` finds 33 cells on a mean
  clock path, 16 of them the tree builder's latency-balancing delay buffers,
  along 829 um from unit gates at the west port. A trial of the tree stage
  with the unit gates among their sinks and the balancing off took the mean
  arrival to 851 ps; its timing was not reached, and both settings are the
  defaults for the next run. Hold is not repaired (2,829 endpoints at FF in
  r08). The SRAM clock rule (`flow/tcl/sram_clock.tcl`) has not been through
  a flow run.
- Utilization: 64.1% after the clock tree against 51 to 57%.
- Routing: r08's router was held to its first round (168,278 violations);
  the sign-off checks of timing, routing, power, IR drop, DRC and LVS were
  still running when this README was written, and gatesim and the final
  netlist's `rtl` check have not completed (see "Sign-off on run r08"). The
  idle-power script (tests/power) has not run to a verdict: its gate-level
  model needs about 19 GB to compile one unit and could not run beside the
  flow. The scan shift simulation (tests/scan) passes on r08's global-route
  netlist (16 chains, 38,305 flops, 2,802 shift cycles) and has not been run
  on the final netlist.
- Two mutants survive the bench (see signoff/pending).

## Sign-off on run r08

signoff 1.6d was run on r08's final database, netlist and GDS one group at a
time with its own `--out` (`--only logic`, `layout`, `timing`, `decks`, and
`structure,crossings` again after the declarations of commit "Sign-off on
r08's final netlist"). What had finished when this README was written:

| check | result |
|---|---|
| size | open: 481,020 cells (at most 150,000) |
| equiv | pass: the final netlist is proved equal to the synthesized one, with scan_en = 0 |
| structure | pass, with cfg_bresp[0], cfg_rresp[0] and ec_side[7] constant and cfg_awaddr/araddr[1:0] unread by definition ([[allow]]) |
| crossings | pass, with clk_cfg and clk_core declared related (divided by two, edges aligned); 207 crossings were unlisted before |
| placement | pass |
| antenna | pass (the kit has no antenna rules) |
| drc | open: 21 of 24 rule items fail in the 250 windows read (M4 spacing the most), as expected after one router round |
| lvs | open: 11,240 shorts, VDD to VSS among them; the other six items pass |
| rtl, macros, grid, routing, power, ir, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions | still running, not judged here |
| gatesim, goals, record | not run on the final netlist |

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
| `make check-targets` | utilization, gated-flop and SLVT shares, and clock insertion on the newest database |
| `make power-ratio` | idle-to-full-load standard-cell power from the workload's activity |
| `tests/targets/run_bad_inputs.sh [db]` | shows `check_targets.tcl` failing on an ungated copy and an SLVT-heavy copy of a database |

`build/` holds every result and is not committed.
