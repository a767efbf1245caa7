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

![Placed layout of run r05: the line and CU RAMs in the west column, the reconstruction and level RAMs in the east corners, M5 and M6 straps in green](runs/r05-placement.png)

**The block is not signed off.** The RTL is complete and passes its testbench,
its mutant check and the project's own tests, but it synthesizes to about ten
times its planned cell count and misses 1.0 GHz by about 2.1 ns after
placement. Clock tree, routing, GDS and the full sign-off run have not been
made.

## Targets and results

Function figures are from `signoff run --only lock,design,bench` on commit
80c9510 (the mutant check passed on commit b40f640, before the last change
to `imd_above_in`); layout figures are from runs r04 and r05, whose
records in [runs/](runs/README.rst) name the commits they were made from.
"Open" means not measured yet.

| target | specification | result | source |
|---|---|---|---|
| throughput | cycles per CU x lanes at most 9,216 | 1,114 x 6 = 6,684 | bench workload |
| strip turnaround | at most 28 cycles | 28 (horizontal strips 25, vertical 28) | bench workload; tests/rdo |
| lanes | 6 to 12 | 6 | CAPABILITY register, bench workload |
| cells | about 50,000 planned; at most 150,000 in the synthesized netlist (1.5 times the locked 100,000) | 513,523 | r05 synthesis |
| setup at SS, func, 1.0 GHz, OCV 5% | slack at least 0; -50 ps (5% of the period) after placement | -2,128 ps, TNS -5,623 ns, after detailed placement | r05 |
| hold at FF | slack at least 0 | open (no clock tree yet) | |
| clk_cfg 500 MHz | slack at least 0 | +35.8 ps after detailed placement | r05 |
| port budgets | 400, 450, 500 ps and 1.0 ns | constrained; `signoff --early` passes sdc, constrained and exceptions | CI flow on commit b40f640 |
| outline | rectangle 3:2 at 54% starting utilization | core 416.88 x 278.64 um (1.496:1); 54% on the r04 netlist, 56% on r05's | r04, r05 |
| gated flops | at least 90% | 99.9% (36,681 of 36,725) on the floorplan database | r03, scripts/check_clocks.tcl |
| SLVT share | at most 28% of cells | 0% (SLVT is not in the flow's cell lists) | flow/config.mk |
| idle power | at most 15% of full-load power | open | |
| static IR drop | at most 3% per rail | open | |
| DRC, LVS, antennas | clean | open | |

## What is closed and what is open

Closed:

- The specification, the interface, the reference model and the review table
  (doc/).
- The full RTL of every unit of the plan, at full size, integrated. All 12
  runs of the self-checking testbench pass under `signoff run --only
  lock,design,bench`, with every output beat compared with the reference
  model's vectors.
- The project's own tests: the search and RDO unit harnesses (tests/search,
  tests/rdo), the control smoke test (tests/ctrl), cycles per CU at 6, 8 and
  12 lanes (tests/lanes) and the four-state Icarus simulation (tests/xcheck).
- Constraints for the func and shift modes, the flow through detailed
  placement with the floorplan of the plan, scan stitching (16 chains, one on
  clk_cfg), and the early sign-off run on the placed database (lock,
  placement, sdc, constrained and exceptions pass).

Open, with their figures in [signoff/pending](signoff/pending) and the runs in
[runs/](runs/README.rst):

- Size. The RDO stage alone synthesizes to about 320,000 cells and each
  search lane to 12,000 to 15,000. The planned size must either be reached by
  restructuring those units or be corrected to the measured one.
- Timing. After placement the worst paths were the line RAM's flag lookup
  (fixed in RTL after r05, not yet placed) and the RDO stage's
  reconstruction buffer, 16-point transforms, quantizer and exact prediction
  row (1.4 to 2.3 ns). The strip loop has no spare cycle on vertical strips.
- Utilization. The core was sized on r04's netlist; r05's pipelining raised
  the starting utilization to 56%.
- Clock tree, routing, GDS, power, IR drop, DRC and LVS, coverage, and the
  hand-off views. The scan shift simulation (tests/scan) passes on run r04's
  placed netlist (all 16 chains, including leaf-gated registers whose gate
  enable stays 0) and waits for a final netlist.

## Tools

The project needs the `signoff` command of this machine, which is its
sign-off: only SIGNOFF PASS is signed off. It also needs the installed
OpenROAD flow scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, GCC and Python 3.

## Commands

| command | what it does |
|---|---|
| `make test` | the test command of continuous integration: `scripts/run_ci.sh` |
| `make -C model check` | builds the reference model and compares its vectors with tests/cases |
| `make -C model vectors` | regenerates the vectors in tests/cases |
| `tests/run_tests.sh` | the testbench runs, tests/lanes and tests/xcheck |
| `make synth`, `make floorplan`, `make global_place`, `make place` | the flow up to that stage, in build/flow |
| `make ci-flow` | the flow through global placement with the constraint, floorplan and early sign-off checks |
| `make signoff` | every stage to GDS and the full sign-off run |

`build/` holds every result and is not committed.
