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

![Routed layout of trial r17h, a layout of the RTL of ccf2c12 (before the freeze moved to e12c11c) after the router's first round: the line and CU RAMs in the west column, the reconstruction and level RAMs in the east corners, power straps in green, router markers in red](runs/r17h-routed.png)

**The block is not signed off.** The RTL is complete and passes its
testbench, its mutant check and the project's own tests, but it
synthesizes to about ten times its planned cell count: 510,610 cells by
sign-off's count (540,020 in all) against 150,000, in run r24's synthesis.
The RTL freeze stands at commit e12c11c, and the frozen RTL misses the
placement target: `make place` ends at -75.1 ps at SS in func (TNS
-130.0 ns) against -50 ps in runs r23 and r24, which agree to the digit
([runs/r23-layout.rst](runs/r23-layout.rst),
[runs/r24-rebuild.rst](runs/r24-rebuild.rst)). Run r23's tree and its
repair end at -139.2 ps (hold -5.9 ps at FF), and its global routing,
without overflow and repaired there with the flow of 50fa300, at
-187.1 ps (TNS -649.1 ns), with `clk_cfg` at -162.6 ps and hold at
-0.2 ps at FF. r23's detailed routing ran as a trial bounded to the
router's first round (180,585 violations by the router's count), and its
databases were lost with its machine before fill and GDS. No layout of
e12c11c has been routed to GDS, and none has been through a whole
sign-off run. Sign-off's rtl and gatesim checks pass on run r24's
synthesis of e12c11c, with its floorplan database standing in for a final
one.

The newest GDS of the block is trial r17h's, a layout of the RTL of
ccf2c12, which lacks the output-valid mask of a6505b9 and the RDO stage's
E[0] mend of e12c11c, so that it behaves unlike the frozen RTL at power-up
and for CUs with left available and above not. It is routed to the
router's first round (159,545 violations) and went through the first whole
sign-off run ([runs/r17h-signoff.rst](runs/r17h-signoff.rst)), which
ended before its routing, exceptions, goals and record checks reported,
so it has no verdict; the items that it reported as failing are in
[signoff/pending](signoff/pending) with their figures. A clean build to
GDS with the router's first round alone takes about 13.5 hours at 12
threads ([doc/flow.rst](doc/flow.rst), Stages) and sign-off's whole run
one to two hours more, so the next whole sign-off run needs the databases
of one build kept for that long.

## Targets and results

Function figures are from `signoff run --only lock,design,bench,mutants,coverage`
on commit a6505b9 and from the project's tests on the same commit; the bench
figures also from `signoff run --only lock,design,bench` at 6c1c308, whose
RTL holds the E[0] mend, and the function figures again from the test
command (`make test`, the same sign-off groups but the lock) in a fresh
clone of a315209, which has the same RTL (run r24's record). The
whole sign-off run on trial r17h started at commit ca6475e
(`signoff run signoff/grison_imd.toml -D
results=build/flow_r17/results/asap7/grison_imd/r17h --record`, signoff
1.6d). Layout
figures name their run, and the runs' records in [runs/](runs/README.rst) give
the commits and reports. r14 ran the RTL of commit 9290e53 with the flow of
commit 5f68d17 at 12 threads; r15 ran the RTL of 1aba1ce and r16 that of
a839e64 with the flow of 8466ec9, and trial r16c built r16's tree with the
SDC of e0d8984. Runs r17 and r18 ran the RTL of ccf2c12, before the
output-valid mask (a6505b9) and the RDO E[0] mend (e12c11c): r17 placed it
with the flow of 202b993 and built its tree with that of f12ee97, trial r17p
repaired r17's placement once more (caf72f6), run r18 is `make place` with
the flow of a9c7f68, and trial r17h repaired hold on r17's tree and routed it
globally, then in detail (router's first round) with the configuration of
0facb72, whose routing section is r17's; its decks ran at commit 8ed36ba.
Run r22 synthesized commit c3914c3 and placed it with the flow of 804febc
(`make place`, 12 threads); sign-off's rtl and gatesim checks ran on its
floorplan database at 804febc (`signoff run --only rtl,gatesim -D
results=build/r22fp`). Runs r23 and r24 ran the frozen RTL of e12c11c: run
r23 is `make cts` at commit 7019991 on 12 threads from a clean build, then
`make grt` with the flow of 50fa300 and a detailed-routing trial bounded
to the router's first round; run r24 is `make grt` with the same flow
inputs from a clean build at a315209, whose figures reach placement (its
tree was running when the run ended), and sign-off's rtl and gatesim
checks ran on its floorplan database (`signoff run --only rtl,gatesim -D
results=build/r24fp`, signoff 1.6d). Sign-off figures of r14n come from
`signoff run --only GROUPS -D
results=build/flow_r14/results/asap7/grison_imd/r14n` at commit 644adfb.
"Open" means not measured yet.

| target | specification | result | source |
|---|---|---|---|
| throughput | cycles per CU x lanes at most 9,216 | met at 6 lanes (specification, Measured cycles per CU) | tests/lanes |
| strip turnaround | at most 28 cycles | 28 (horizontal strips 25, vertical 28) | bench workload; tests/rdo |
| lanes | 6 to 12 | 6 | CAPABILITY register, bench workload |
| cells | about 50,000 planned; at most 150,000 in the synthesized netlist (1.5 times the locked 100,000) | 510,610 by sign-off's count (buffers and ties aside, 540,020 in all) in r24's synthesis of the frozen RTL of e12c11c; 502,559 in r17's synthesis of ccf2c12, 477,080 by sign-off's count in the whole run on r17h (ccf2c12); 540,007 with the synthesis of c6bb92e (r21) | r24, r17 and r21 synthesis, signoff size |
| setup at SS, func, 1.0 GHz, OCV 5% | slack at least 0; -50 ps (5% of the period) after placement | frozen RTL of e12c11c: -75.1 ps, TNS -130.0 ns after placement in runs r23 and r24, which misses the placement target (one path, `ec_ready` to `u_decision/packet_late` across the die; the rest at -72 ps and better); -139.2 ps with r23's tree and its setup repair (flow's mode, stage log); -187.1 ps, TNS -649.1 ns with r23's global routes after the repair there (`scripts/report_timing.tcl` on `5_1_grt.odb`). Earlier RTL: -46.0 ps, TNS -69.3 ns, 3,220 endpoints, after placement with 24.3% SLVT (r18, RTL of ccf2c12, within the placement target); -46.2 ps, TNS -90.5 ns with the synthesis that keeps every register (r22, RTL of c3914c3, within the placement target); -147.9 ps and TNS -415.8 ns with the tree and its setup repair, worst on input-port registers, the core at -118 to -122 ps (r17, ccf2c12); -475.2 ps, TNS -656.3 ns, 8,387 endpoints with the extracted parasitics after the router's first round (r17h, ccf2c12, `scripts/report_timing.tcl`), the same by sign-off (-115.9 ps at TT); -622.6 ps on r14n's unrepaired tree by sign-off (9290e53) | r23, r24, r22, r18, r17, r17h, signoff on r14n |
| hold at FF | slack at least 0 | frozen RTL of e12c11c: -5.9 ps after r23's tree and its hold repair (flow's mode, both corners, stage log; 2,977 endpoints before repair, none a scan input, 7,639 buffers); -0.2 ps (2 endpoints, no scan input) with r23's global routes after the repair there. Earlier RTL: -344.3 ps after r22's tree (c3914c3) and its hold repair (flow's mode, stage log), worst on scan inputs, which sign-off times in both modes (the chain links out of the early wake registers, by the chain order; the database was lost before a report was read); +10.0 ps after hold repair on r17's tree (trial r17h, ccf2c12, 509 buffers); -83.4 ps on 492 endpoints after routing with the extracted parasitics, worst on the `above` line RAM's write data (r17h), -96.0 ps on 517 endpoints by sign-off; -313.9 ps by sign-off on r14n's unrepaired tree (9290e53) | r23, r22, r17h, signoff on r17h and r14n |
| clk_cfg 500 MHz | slack at least 0 | frozen RTL of e12c11c: -162.6 ps with r23's global routes after the repair there, from `rst_core`, which the tree clocks on its ungated branch about 190 ps after `u_cfg_regs` at SS. RTL of ccf2c12: -33.6 ps after placement (r18), on the BUSY bit's read path from the output ports; -71.5 ps with the tree (r17); -94.9 ps after routing with the extracted parasitics (r17h) | r23, r18, r17, r17h |
| port budgets | 400, 450, 500 ps and 1.0 ns | constrained; `signoff --early` passes sdc, constrained and exceptions | CI flow |
| outline | rectangle 3:2 at 54% starting utilization | core 416.88 x 278.64 um (1.496:1); 65.2% after placement (r23, r24) and 67.4% after the tree (r23) on the frozen RTL of e12c11c; 61.5% after placement (r18, ccf2c12), 65.1% after placement with the synthesis that keeps every register (r22, c3914c3), 63.7% after the tree and its repair and on the routed database (r17h, ccf2c12) | r23, r24, r18, r22, r17h, scripts/check_targets.tcl |
| gated flops | at least 90% | 99.8% (38,094 of 38,155) after the clock tree and on the routed database of the RTL of ccf2c12; not read on a tree of e12c11c | r17, r17h, scripts/check_targets.tcl |
| SLVT share | at most 28% of cells | 26.0% (161,167 of 620,384) after placement on the frozen RTL of e12c11c (r23, r24); 24.3% (141,214 of 581,023) after placement (r18, ccf2c12); 24.3% (150,998 of 620,270) after placement (r22, c3914c3); 23.6% (140,937 of 598,350) after the tree (r17h, ccf2c12) | r23, r24, r18, r22, r17h, scripts/check_targets.tcl |
| clock insertion | clk_cfg within 50 ps of clk_core | RTL of ccf2c12 (no figure yet on e12c11c): clk_cfg 791.3 against clk_core 760.4 ps at SS (30.9 apart), 450.3 against 450.5 ps at FF (0.2 apart); clk_core setup skew 541.0 ps at SS; on the routed database with its SPEF: clk_cfg 769.4 against clk_core 763.8 ps at SS (5.6 apart), 428.7 against 446.5 ps at FF (17.7 apart), clk_core setup skew 537.0 ps at SS (r17h); sign-off on r14n: port registers up to 83.0 ps from the mean at SS (69 of 481 over 50 ps); whole sign-off run on r17h: port registers up to 199.1 ps from the mean arrival at SS (105 of 451 over 50 ps, `u_above_in/ram_wdata` on a late leaf), clock slew 170.4 ps at TT on 37 pins | r17, r17h, scripts/check_targets.tcl, signoff on r14n, whole sign-off run on r17h |
| global route | no overflow | 0 on every layer, 4,446.5 mm of wire on the frozen RTL's repaired tree (r23, e12c11c); 4,072 mm on r17h's repaired tree (ccf2c12); 3,962 mm on r14n | r23, r17h, r14n |
| idle power | at most 15% of full-load power | 0.28% (0.500 against 181.6 mW of standard-cell power at TT) on r09's tree, not a verdict: the script fails because 448 of the 81,837 pins of the activity files were not matched | r09 tree database, tests/power |
| workload power | the signed-off power check | passes on r17h (RTL of ccf2c12): 80.6 mW of standard-cell power at TT over the workload's load window; not run on e12c11c | whole sign-off run on r17h |
| static IR drop | at most 3% per rail | r17h (RTL of ccf2c12): VDD 3.20% (22.4 mV at 0.70 V, at the supply node of the SRAM `u_lvl_best_ram`), VSS within the limit, from the block's M9 pins; the SRAM macro grid of 804febc read 1.24% against 2.27% for the old grid at that node in a comparison at the slow corner with a flat activity (scripts/try_pdn.tcl, not sign-off's power) | whole sign-off run on r17h; scripts/try_pdn.tcl on r22's floorplan |
| detailed route | no violations | 180,585 after the router's first round on the frozen RTL of e12c11c (r23, bounded trial, by the router's count); 159,545 after the same round on the RTL of ccf2c12 (r17h; 152,595 on r14n, 168,278 in r08); sign-off on r14n: 0 opens, 19,435 shorts, 113,464 markers in 40 rule items | r23, r17h, r14n, signoff on r14n |
| DRC, LVS | clean | DRC: 20 of 23 items fail with 2,272 markers in the windows read; LVS: 11,096 shorts, no opens (r17h's GDS, RTL of ccf2c12, the router's first round; r14n: 19 items, 2,153 markers, 10,546 shorts) | signoff --only decks on r17h |

## RTL freeze

The RTL was frozen at commit cf4a292 with LANES = 6 (506,598 cells and
61,688 um2 in synthesis, run r07), on a die of 420.768 x 282.960 um with a
core of 416.88 x 278.64 um (margins of 1.944 um at the sides and 2.160 um at
top and bottom). Since the freeze it has changed with each of the commits below, each with a
reason from a report or a failing test:

- commit 7c822ae, timing of the RDO stage, from run r09's placed timing
  report: logic moved across registers without adding a cycle (run r12:
  502,259 cells, 3,147 failing endpoints before wires against 6,162);
- commit 14eddc6, the half-line SSD sums of `imd_inv_rec` widened from 17 to
  19 bits, from a failing case of the RDO stage test (three extreme CUs at QP
  63 whose half-line SSD reaches 131,072 or more wrapped the cost to the
  wrong value);
- commit f72b2cb (merge), gate enables from flops only, from the root gate's
  enable in runs r09 and r10 (-1,034.5 and -1,260.2 ps): a wake register on
  the free-running `clk_core` takes `cu_valid` and `above_valid`, the input
  readies are held at 0 while the engine sleeps, and the first transfer after
  a sleep waits one edge (interface, Sleep);
- commit 9290e53, a copy of the core reset for the gate enables, from trial
  r13b, where the enable of a `u_cg_search` copy missed by 982.5 ps through
  the reset's buffer tree;
- commit e29e818 (merge), the root gate's enable from the two registers of
  `imd_wake` only, from trial r13b (-1,073.5 ps on the root gate from
  `u_rec_out/active`): a register write made while the engine sleeps now acts
  one edge later.

- commit 1aba1ce, the busy terms reach the early wake registers through one
  register at the mean clock arrival (`u_work`), from trial r14n, where the
  wake registers' inputs missed by 371.4 ps; `imd_wake` reloads its hold
  count one lower for that copy, so no cycle of the interface changes;
- merges a64e39e, 0b418d8 and a839e64, logic depth in the forward transform,
  the prediction rows and the inverse path, from run r14's placed report
  (`u_fwd_xq/sec_in` -145.4 ps, `u_pred_rdo/u_row.s3_base` -145.5 ps,
  `u_fwd_xq/u_fwd16.part_q` -142.9 ps, and r14's ripple carry into
  `u_inv_rec/feed_line`): selects registered a cycle ahead as one-hot flops
  with kept copies, odd-row constants of the 16-point transform as two terms
  of x, 3x and 5x, the dequantizer's rounding inside the multiplier, and the
  row filter's multiplier picked a stage earlier. No cycle changes.

- commit ccf2c12, the CU counter takes the packet strobe through one
  register and adds it back on the read side, from run r15's placed report
  (`u_decision/cu_count` -164.3 ps from the `ec_ready` port); `CU_COUNT`
  reads as before.

- commit a6505b9, `rec_valid` and `ec_valid` masked by the gate enables'
  reset copy, from sign-off's gate-level bench on trial r17h's final netlist
  (every run from its third random start: `core reset: rec_valid 1 ec_valid
  1, all must be 0` at the edge after the first reset edge). At power-up the
  valid flops may hold 1 behind closed gates, which the first reset edge
  does not reach; the power-up step of `tests/run_tests.sh` fails on
  ccf2c12 (starts 5 and 8 of 16) and passes with the change. No cycle of
  the interface changes.

- commit e12c11c, E[0] of the RDO stage's square and first strips from
  the left neighbour's reconstruction when left is available and above is
  not, as the algorithm's Fill and padding asks; the edges vector set holds
  the case, and bench run edges fails on a6505b9. Run r23 synthesizes it to
  65,276.7 um2.

The freeze now stands at commit e12c11c with the same LANES, die and core;
runs r23 and r24 synthesize it to 65,276.7 um2 and 510,610 cells by
sign-off's count (540,020 in all, run r24). Run r15 synthesized the RTL of
1aba1ce to 494,284 cells, run r16 that of a839e64 to 502,534, and run r17
that of ccf2c12 to 502,559.

## What is closed and what is open

Closed:

- The specification, the interface, the reference model and the review table
  (doc/).
- The full RTL of every unit of the plan, at full size, integrated. Every run
  of the self-checking testbench passes under `signoff run --only bench`, with
  every output beat compared with the reference model's vectors, and the
  mutant check passes (90.0% of all mutants and 95.0% of the control-logic mutants by the main bench alone, on commit eaacf36, and the same shares in the test command at a315209, whose RTL is the frozen RTL of e12c11c, run r24's record).
- The project's own tests: the search and RDO unit harnesses (tests/search,
  tests/rdo), the control test (tests/ctrl, now with the root enable, the
  sleep and wake, and register writes while asleep), the sleep bench at the
  ports (tests/wake), cycles per CU at 6, 8 and 12 lanes (tests/lanes), the
  four-state Icarus simulation (tests/xcheck) and coverage in CI (96.2% of
  lines and 92.7% of branches on commit ccf2c12).
- Constraints for the func and shift modes, the flow through the clock tree
  with the floorplan of the plan, scan stitching (16 chains, ordered along
  clock branches), the bulk SLVT swap and setup repair before detailed
  placement, clock gates split by tile, the wake registers on an early branch
  of their own, and the early sign-off run on the placed database.
- The own target scripts: `scripts/check_targets.tcl` (utilization,
  gated-flop and SLVT shares, clock insertion), each part seen to fail on a
  bad input (`tests/targets/run_bad_inputs.sh` for the two shares).
- `make views` writes the hand-off views with checks of its own; so far only
  as trials from r09's unrouted databases (doc/integration.rst).
- The outline frozen with the RTL is a goal on `die_area_um2` in
  signoff/grison_imd.toml.
- The scan shift simulation (tests/scan) passes on the global placement
  of trial r24p (the frozen RTL of e12c11c, whose chains end with the wake
  registers on chain 14 and whose scan inputs keep nets of their own
  names): 16 chains, 39,874 flops, 2,906 shift cycles. It also passed on
  trial r17h's routed netlist (RTL of ccf2c12, `6_final.odb`): 16 chains,
  38,155 flops, 2,792 shift cycles, with a leaf-gated register whose
  enable is 0 on chains 14 and 15 (1,627 s). It has not run on a routed
  netlist of e12c11c.
- Sign-off's rtl and gatesim checks on the synthesis of c6bb92e (run r22's
  floorplan database standing in for a final one), and on run r24's
  synthesis of e12c11c, which holds the RDO E[0] mend, the same way
  ([runs/r24-rebuild.rst](runs/r24-rebuild.rst)): rtl proves every output
  and 36,548 of 39,875 registers' next states, with 0 differences in 64
  random runs; gatesim passes all 24 items.
- The RDO stage's E[0] with left available and above not: the first units
  now predict from the left neighbour's reconstruction (e12c11c). The
  edges vector set ends with three CU pairs whose winning first PU reads
  E[0]; bench run edges fails on the old RTL and all twelve runs pass
  (`signoff run --only lock,design,bench` at 6c1c308).
- The first whole sign-off run, on trial r17h's final database (RTL of
  ccf2c12)
  ([runs/r17h-signoff.rst](runs/r17h-signoff.rst)): lock, design, bench,
  coverage, mutants, structure, equiv, crossings, placement, grid, macros,
  power, corners, parasitics, sdc and constrained pass (the decks group
  run on the same GDS found it equal to the database). Its routing,
  exceptions, goals and record checks had not reported when the run ended
  with its machine, so the run has no verdict; every failing item that it
  reported is in the record and in signoff/pending.
- The power-up fault that the run's gate-level bench found: the output
  valids are masked during a core reset (a6505b9), and the power-up step of
  `tests/run_tests.sh` (16 random starts and all ones) runs in CI.

Open, with their figures in [signoff/pending](signoff/pending) and the runs in
[runs/](runs/README.rst):

- Size: 510,610 cells by sign-off's count, buffers and ties aside (540,020
  in all), in run r24's synthesis of e12c11c, against 150,000. The two coefficient units hold about
  two thirds: every stage of the 28-cycle strip loop handles 16 coefficients a
  cycle (scripts/unit_sizes.sh, r08 record). Meeting the limit needs another
  architecture of the loop, which is not started.
- Timing. The frozen RTL of e12c11c misses the placement target: `make
  place` ends at -75.1 ps at SS in func (TNS -130.0 ns) against -50 ps in
  runs r23 and r24, on one path from `ec_ready` to `u_decision/packet_late`
  across the die, with the rest of the 3,863 failing endpoints at -72 ps
  and better. Run r23 ends its tree's repair at
  -139.2 ps and its repair at global routing at -187.1 ps (TNS -649.1 ns),
  held on logic depth: 36 cells (five of them buffers) from `u_inv_rec/i4_cand` to
  `u_inv_rec/feed_line`, the RDO prediction parameters and the forward
  transform and quantizer, several hundred endpoints each within 30 ps of
  the worst. Sizing and SLVT no longer reach them; closing 1.0 GHz needs
  those paths cut by registers, which no run has tried on the frozen RTL.
  `clk_cfg` misses by 162.6 ps from `rst_core`, whose ungated branch the
  tree clocks about 190 ps after `u_cfg_regs` at SS. Hold ends at -5.9 ps
  at FF after the tree's repair and at -0.2 ps after the repair at global
  routing. Earlier RTL met the placement target: -46.0 ps after `make place`
  on ccf2c12 (run r18) and -46.2 ps (TNS -90.5 ns) on c3914c3 (run r22,
  [runs/r22-placement.rst](runs/r22-placement.rst)).
  On the tree of ccf2c12 (run r17) the setup repair after the tree took
  the worst slack from -379.8 to -147.9 ps (TNS -415.8 ns). The worst paths
  start at input ports, whose budgets count from a reference register
  clocked 117 ps later than the port registers, and the core stops at -118
  to -122 ps, about 50 ps behind r17's placement. Hold closed after its
  repair there (trial r17h, +10.0 ps); the flow's own hold pass in r17 ran on 20%
  of the endpoints by a fault of the setup pass, fixed in f6e853e. No tree
  has been built on r18's placement. On ccf2c12 `clk_cfg` missed by 33.6 ps placed and
  71.5 ps with the tree on the `BUSY` read path, which the interface
  defines to the cycle. With the global routes' parasitics r17h reads
  -369.5 ps and hold -66.3 ps at FF, because the clock arrivals spread by
  far more than the placement estimate gave (one `clk_cfg` path: 1,037 ps
  at launch, 764 ps at capture): 74% of the clock routes lie on M1 to M4,
  while the estimate takes M5, and holding clocks to M5 to M7 (trial r17g)
  left global routing unable to clear its overflow.
- Utilization: on the frozen RTL of e12c11c 65.2% after placement (runs
  r23 and r24) and 67.4% after the tree (r23) against 51 to 57% (61.5% and
  63.7% in runs r18 and r17 on ccf2c12); the synthesis of
  c6bb92e starts at 59.1% at the floorplan, where run r20 started at 55.6%. CI judges it in a step of its own, a
  listed miss.
- Routing and sign-off: the committed configuration now runs the detailed
  router to its end with antenna repair after it; no database has been
  routed that way yet. Run r23's global routes of e12c11c went through the
  router's first round only (180,585 violations by the router's count,
  4 hours 16 minutes), and its databases were lost before fill. Trial
  r17h, the tree of ccf2c12 with its setup and hold repair, is routed to the router's first round (159,545
  violations, 2 hours 36 minutes, about 85 GB of memory and swap), filled
  and streamed. With its extracted parasitics it reads -475.2 ps at SS
  (a routed net of 49.7 fF behind a `BUFx2` in the prediction array, and
  122 ps of clock skew; the flow skipped repair at global routing) and -83.4
  ps of hold at FF on the `above` line RAM's inputs. Sign-off's decks on
  its GDS: DRC 2,272 markers in 20 rule items, LVS 11,096 shorts and no
  opens. The older trial r14n (RTL of 9290e53, tree without repair) has
  sign-off's routing, timing and logic groups: routing 19,435 shorts and
  113,464 markers, setup -622.6 ps and hold -483.1 ps at SS, slew over the
  limit on 442 pins, port registers up to 83.0 ps from the mean arrival,
  and four scan ports without a buffer; the flow's port buffering skips the
  scan ports, and since commit 7636890 a pass after stitching buffers
  them, which no routed database has yet (r17h: `scan_out[6]`). Until
  032fd7a that pass put each scan port on a new net, so that the netlist
  written from the database drove the `scan_in` ports from their buffers
  (`tests/scan` on r24's placement, [runs/r24-rebuild.rst](runs/r24-rebuild.rst));
  `make check-floorplan` now fails a port on a net of another name. The flow's own IR
  analysis in r17h's final report gave a worst drop of 232 mV (36.8%) with
  its default sources and activity; sign-off's IR check, with the block's
  M9 pins as sources and the workload's power, gave 3.20%. The idle-power
  script (tests/power) has one figure, 0.28% on r09's tree, which is not a
  verdict because 448 of the 81,837 pins in the activity files were not
  matched; its workload simulation (about two hours at this size) has not
  run on r17h.
- The whole sign-off run on r17h leaves open, besides size, slack and the
  decks: ir (VDD 3.20% against 3% at the east SRAMs; the macro grid of
  804febc is built from run r22 on) and clocks (the `above` RAM's
  write-data registers 199 ps late at SS, which also gives the worst hold
  miss; on r22's tree before repair the worst port register is 89.8 ps
  from the mean at SS, and the port-register step of a38001f, which moves
  late registers up their branches, made it 188.9 ps, so the flow does not
  call it).
  Its gatesim and rtl misses are closed on the synthesis of c6bb92e by
  sign-off's own checks on run r22's floorplan database
  ([runs/r22-rtl-gatesim.rst](runs/r22-rtl-gatesim.rst)): all 12 bench
  runs pass from three random starts and all ones on both netlists, and
  rtl proves 36,541 of 39,875 registers' next states with the other 3,334
  compare points on 64 random runs of 20,000 cycles (0 differences), at a
  cost of 6.4% of synthesized area (run r21). A routed database of that
  synthesis has not been through either check. Repair after
  global routing (`flow/tcl/grt_repair.tcl`, commit ee04b09) is in the
  flow and has run only as trial r17r on r17h's tree.
- The tree builder moved the root clock gate from the port to the die's
  centre in every run up to r17, against the plan; commit 7e0c5ef holds it
  at the port, which trials of the tree alone show to cut the mean
  insertion by 30.5 ps. No tree has been built with it in a full run.

- Synthesis: the cell counts of units whose RTL did not change move by up to
  1,600 cells between runs whose other RTL differs (r14, r15), and r14's
  worst path before the repair was a ripple carry of 1,732 ps. Whether the
  cause is the order in which ABC sees a changed design has not been
  checked by synthesizing one RTL twice.
- Three mutants survive the bench on eaacf36, and none of them can reach a
  port (verification document, section Mutants without a test). The qp run
  now catches the quantizer mutant that survived on ccf2c12.
- The prediction-row unit test had failed unseen from cf4a292 to 0e91284
  because CI did not run the unit tests; it now does (doc/verification.rst).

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
| `tests/run_tests.sh` | the testbench runs, the power-up runs (16 random starts and all ones), tests/lanes and tests/xcheck |
| `make synth`, `make floorplan`, `make global_place`, `make place` | the flow up to that stage, in build/flow |
| `make ci-flow` | the flow through global placement with the constraint, floorplan and early sign-off checks; `make check-utilization` then judges utilization on its database |
| `make signoff` | every stage to GDS, the full sign-off run, then `make check-targets` and `make power-ratio` |
| `make views` | netlist, abstract LEF, SDC per mode, SPEF and SS and FF Liberty in build/views from the final database (doc/integration.rst, Hand-off views); `VIEWS_ODB=... VIEWS_ALLOW_ESTIMATE=1` writes trial views from an unrouted database |
| `scripts/unit_timing.sh MODULE` | one unit synthesized alone, its register paths at SS without wires or buffering, to rank logic depth |
| `make check-targets` | utilization, gated-flop and SLVT shares, and clock insertion on the newest database |
| `make power-ratio` | idle-to-full-load standard-cell power from the workload's activity |
| `tests/targets/run_bad_inputs.sh [db]` | shows `check_targets.tcl` failing on an ungated copy and an SLVT-heavy copy of a database |

`build/` holds every result and is not committed.
