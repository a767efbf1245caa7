Verification
============

The self-checking testbench (``tb/grison_imd_tb.sv`` with
``tb/imd_tb_harness.sv``) drives every port of ``grison_imd`` from the
interface and compares every output beat with the reference model's vectors
in ``tests/cases``. It has twelve runs, which ``signoff run --only bench``
executes.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - run
     - what it covers
   * - workload
     - 24 CUs at full rate; cycles per CU, lanes, largest strip turnaround and
       the load and idle windows for power
   * - stalls (two seeds)
     - random back-pressure on both outputs and gaps on both inputs
   * - reset_core
     - a core reset alone at beat 12 of a CU, mid-row on the row-above
       stream and mid-packet on both outputs, a transfer in the first cycle
       after the reset, the row restarted with its line resent
   * - reset_cfg
     - a configuration reset alone in mid-traffic, an AXI access in the first
       cycle after it
   * - edges, qp, single, single4
     - row end at column 239, narrow frame, first row and column, first-row
       CUs whose first PU reads ``E[0]`` from the left reconstruction, QP 0 and 63
       with the largest lambda, QP 1 to 7, black CUs whose inverse secondary
       transform saturates, one CU alone and four back to back
   * - axi
     - register map, access types, strobes, SLVERR, and requests that meet on
       one register
   * - idle
     - idle engine with clocks running, line words and a CU at an idle
       engine, an isolated CU, ENABLE cleared while idle
   * - line
     - a CU that arrives before its line words, and a long row held by the
       entropy-coder port

The directed bench (``tb/grison_imd_directed_tb.sv``, an extra bench of
the same top) has two runs written against mutants that survived the
twelve runs. ``column`` sends line word 53 before its CU and a CU whose
square keeps mode 3 best through the whole search (vector set
``directed``). ``reset_pulse`` applies one-cycle core resets while a search
result is in flight and then checks the next CU. The window of
``reset_pulse`` was measured on the current search pipeline and must be
moved if the search latency changes by more than about two cycles.

A second extra bench, ``tests/wake/grison_imd_wake_tb.sv`` (run ``sleep``),
checks the sleep rule of :doc:`interface` at the ports to the edge. The
readies must hold for the hold count after power-on, after an ``ENABLE``
write, after the last output beat of a CU and after a core reset that starts
asleep, and be 0 from the next edge. A line word and a CU offered to a
sleeping engine must be taken one edge late, and the CU is checked against
the ``single`` vector set. The main bench's twelve runs also follow the
sleep state at every edge and fail on a ready that the rule forbids. They
time every register write that acts in the engine (``CTRL.ENABLE``, the W1C
bits, ``STATS_CLEAR`` and the ``ENABLE`` fall of a configuration reset)
against the edge that the Sleep rule gives, at an awake and at a sleeping
engine. tests/ctrl also holds the root enable to ``awake | gate_reset`` in
every cycle and fails if the root gate blocks an edge while any busy term is
1.

Mutant tests
------------

``signoff run --only mutants`` draws 30 mutants over all modules and 20 more
in control logic, and runs the twelve runs and both extra benches on each.
Two mutants of the draw survived on commit ccf2c12 because no vector set
reached the case that they change. The qp set now carries both cases, as
the section Sets of Vector sets describes.

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - mutant
     - stimulus
     - caught by
   * - ``imd_rdo_quant.sv`` line 38, bit 14 of the scale (flattened bit 46
       of ``scale``) stuck at 0 at one coefficient's high product
     - Seven noise CUs at QP 1 to 7, the only QPs whose scale has bit 14 set.
       The other sets use QP 0 and 22 to 63.
     - qp, first miss at CU 6
   * - ``imd_rdo_sec.sv`` line 56 in the inverse unit (``u_inv_rec.u_sec``),
       sign of the saturated value stuck at 0
     - Two black CUs among white neighbours at QP 56 and 40. The plane
       candidate of the first horizontal and vertical strip takes the DC
       coefficient of the inverse vertical pass to -33,111 and -32,790.
     - qp, first miss at CU 14

The quantizer mutant is the one that signoff draws, and the check now names
the qp run as the one that catches it. The draw places the mutant of line 56
in the forward unit, which never saturates (see below). The inverse unit's
saturation was therefore checked on copies of the RTL in the build folder.
One copy holds the sign of every saturated value at 0 in both units, and
another gives 32,767 for every saturation. Both fail the qp run at CU 14 and
pass the other eleven runs. A copy that loses bit 14 of the scale in all 16
high products fails the qp run at CU 6. With the vector sets of ccf2c12 all
three copies pass every run.

.. list-table:: Mutant check on commit eaacf36 (761 s)
   :header-rows: 1
   :widths: 14 44 16 26

   * - draw
     - caught
     - bar
     - survivors
   * - all
     - 27 of 30 (90.0%), the same by the main bench alone, and 1 more
       proved equivalent
     - 85%
     - ``imd_rdo_store.sv`` line 27, ``imd_rdo_sec.sv`` line 56,
       ``imd_sram_128x64.sv`` line 24
   * - control
     - 20 of 20 (100%), 95.0% by the main bench alone, and 2 more proved
       equivalent
     - 70%
     - none

Mutants without a test
----------------------

Three mutants of the check change no port, so no test can catch them. For
the first two, from the mutant run on commit cf4a292, the argument rests on
the logic and on instrumented simulation. No formal proof was run, and
signoff's own equivalence attempt did not settle either mutant. The third
is settled by an arithmetic bound.

The first removes the priority of a row write of the transpose store
(``imd_rdo_store``) over a column write to the same entry in the same cycle.
Row writes come only from forward rows of the square, and column writes only
from its dequantized and inverse columns, which the sequencer issues in
separate phases. Once the last forward row of a candidate is issued, the
square's path has no stall, so the nearest row and column writes are always
10 cycles apart. Grant stalls of the original-sample reads only delay forward
rows ahead of the first column token, and a core reset clears every valid
flag of the path. An instrumented bench found no pair closer than 10 cycles
over the twelve runs, the two directed runs and the RDO stage test with 30%
grant stalls.

The second also loads the read register of ``u_rec_cand_ram``
(``imd_sram_128x64``) in a write cycle. The RDO writes only the
reconstruction RAM of its own CU, and only while it runs. The left column and
the output port read only the RAM of the previous winner, which is always the
other RAM while the RDO runs, so a read and a write of one RAM never meet in
a cycle. Both readers sample the register exactly two cycles after their own
read, which reloads it. In an instrumented bench, a shadow of the mutated
register differed from the real one in 14,734 cycles over the twelve runs,
but in none of the 2,064 cycles in which it was sampled.

The third (``imd_rdo_sec.sv`` line 56, a survivor on ccf2c12 and eaacf36)
holds bit 16 of one element of ``scaled`` (flattened bit 203) at 0 where
the forward unit ``u_fwd_xq.u_sec`` forms the low 15 bits of that element's
saturated value. A negative overflow of that output would then give -1 in
place of -32,768, and a positive overflow is unchanged. The forward unit
never overflows for any input at the ports.

The unit always transforms, and its input register holds the top-left 4x4
corner of one block's primary coefficients, or the unit's own column pass
of that corner or the corner itself, transposed. The selects of the
register are one-hot, and the corner of the square is gathered from the
columns of one block. Every output of the unit is therefore the column
pass, the row pass or both passes of one block's corner. Each is a linear
form in the block's residual R, which lies between -255 and 255, followed
by rounding. Before rounding, the bound of an output is 255 times the sum
of the magnitudes of its weights.

The weights of output (0, 0) of one pass are row 0 of S (123, -35, -8, -3)
applied to the first four rows of the primary matrix, scaled by the pass
and primary shifts. Since 123 x 32 exceeds 35 x 45 + 8 x 44 + 3 x 43, every
weight has the sign of the DC weight, and they add up to 123/128 of the DC
weights. Output (0, 0) of one pass is therefore at most 255 x 123 = 31,365
for all three shapes, and of both passes 255 x 123 x 123 / 128 = 30,139.8.
Every other output has a smaller bound.

.. list-table:: Largest output of the forward secondary transform
   :header-rows: 1
   :widths: 25 25 25 25

   * - shape
     - column pass
     - row pass
     - both passes
   * - 16x16
     - 31,365
     - 31,365
     - 30,139.8
   * - 16x4
     - 31,365
     - 31,365
     - 30,139.8
   * - 4x16
     - 31,365
     - 31,365
     - 30,139.8

Rounding moves a primary coefficient by at most 1, because each stage
rounds once and the second stage's row weights add up to at most its own
scale. One pass then moves by at most 192 / 128 + 0.5 = 2, and both passes
by at most 3.5. No forward output can exceed 31,367 in magnitude, which
leaves at least 1,400 to either saturation point. The inverse unit differs
because its input is dequantized, and a level rounded away from zero can
exceed the coefficient that it came from. The qp run's black CUs take it to
-33,111.

A copy of the RTL that prints every overflow of either unit found none in
the forward unit over the twelve runs and the 336 CUs of tests/rdo. The
inverse unit overflowed only in the qp run, at the DC coefficient of the
black CUs. The copy with the drawn mutant passes all twelve runs.

Coverage
--------

``signoff run --only coverage`` measures line and branch coverage of the RTL
over the twelve runs and the directed bench. On commit 9fd1e0b it gave 96.0%
of lines and 92.3% of branches (the design's own bench alone gives the same
figures), against 90% for each, in 78 seconds. No exclusion is configured.
Continuous integration runs the check with the other function checks.

Project tests
-------------

``tests/search``, ``tests/rdo`` and ``tests/ctrl`` test the search stage,
the RDO stage and the control units alone against the model or against the
interface. ``tests/ctrl`` also fails any CU or line-word handshake at an
edge that the root gate blocks, wakes a sleeping engine by each valid, and
resets it while it sleeps. ``tests/lanes`` measures cycles per CU at 6, 8
and 12 lanes and compares the turnaround counter with a probe of the RDO
predictor's row strobe. ``tests/xcheck`` is a four-state Icarus simulation in which no
control output may be unknown after reset. The power-up step of
``tests/run_tests.sh`` runs the bench's single run from 16 random starts of
every register and from all ones, as sign-off's gate-level check does, so
that the reset cycles of the interface hold from the first reset edge on; on
the RTL of ccf2c12 starts 5 and 8 failed it (``rec_valid`` at 1 after edge
*k*). ``scripts/run_ci.sh`` runs the
function checks of signoff, the power-up step, tests/lanes, tests/xcheck, the model's own check,
tests/search, tests/rdo, tests/ctrl and the flow through global placement. ``tests/scan`` simulates the placed
or final netlist in shift with the engine idle and checks that every one of the 16
chains delivers its input at ``scan_out`` after exactly its length, with its
parity of inversions, and that a chain runs through a leaf-gated register
whose gate enable stays 0.

The prediction-row test of tests/search (``make -C tests/search
pred_row``) failed from commit cf4a292 until commit 0e91284, with 2,047,078
misses on 100,000 lines. Commit cf4a292 gave ``imd_pred_row`` a fourth
register stage, which moved ``bilinear_t`` to *t* + 2, ``dc`` to *t* + 3
and ``pred`` to *t* + 4, and moved the plane outputs of ``imd_pred_params``
to *u* + 1. Neither the test nor :doc:`units` was updated, and the failure
went unseen because CI did not run the unit tests then, while the main bench and
tests/rdo reach both modules only through ``imd_pred_rdo`` and passed. The
test now names each latency once and uses those of :doc:`units`. It still
compares every sample of every line, in all 33 modes and at both widths,
and every output of the parameter unit, and passes 2,000,020 samples and
300,011 parameter checks. Set back to the old latencies it gives the same
2,047,078 misses. With only ``bilinear_t`` a cycle early it
misses in mode 2 alone, and with only ``dc`` a cycle early in mode 0 alone,
so the misses were of alignment and not of value. A copy of the RTL that
doubles the line instead of tripling it for the bilinear step
(``s1_line_triple``) fails with 11,766 misses, all in mode 2.

Every vector set of ``tests/rdo`` ends with three extreme CUs at QP 63 and
the largest lambda, coded with the model's search modes. In each, eight
samples of one line are far from a flat prediction and the quantizer leaves
them almost uncoded, so the SSD of one half line of a candidate is 131,072
or more. The first CU holds 255 at row 0, columns 8 to 15, on 0 beside a
reconstruction of 0, and its square candidates reach 158,945 in that half
line. The other two have no neighbours and hold 0 on 128, at row 7, columns
0 to 7, and at column 4, rows 0 to 7. They reach exactly 131,072 in the
square and in the second vertical strip, and in the model the square of the
third CU wins only by the tie rule, against a vertical cost of the same
131,072.

Eight squared distances can reach 520,200, so the half-line sums of the
inverse path and their registers are 19 bits wide. With 17 bits (commit
f50b743) the three CUs failed on the clean run, each with a partition cost
131,072 below the model's, and the third CU's vertical partition cost 0.

Own target checks
-----------------

Two scripts judge the targets that signoff does not measure. Each prints its
figures and exits non-zero on a miss or on anything that it cannot read.

``make check-targets`` runs ``scripts/check_targets.tcl`` in OpenROAD on the
newest database of the flow: ``6_final.odb`` if it exists, otherwise the
later of ``4_cts.odb`` and ``3_place.odb``. The database path is passed in
``CHECK_ODB``. The script finds the stage from the database itself (fill
cells mean final, ``clkbuf_`` instances mean a built tree) and names it.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - target
     - how it is counted
     - limit
   * - gated flops
     - Flops (sequential cells other than ICGs and SRAMs) whose clock pin is
       reached from the clock port through at least one ICG, tracing back
       through buffers and inverters.
     - at least 90%
   * - SLVT share
     - Cells whose master ends in ``_SL``, over all standard cells. Taps and
       fill are left out of the count, and the script lists them.
     - at most 28%
   * - utilization
     - Standard cells, taps and macros over the core area. Fill is left out.
     - 51% to 57% (``CHECK_UTIL_MIN``, ``CHECK_UTIL_MAX``)
   * - clock insertion
     - Mean arrival of ``clk_core`` and ``clk_cfg`` at their registers, at
       slow and fast, with the setup skew of each tree. Parasitics are the
       final SPEF where it exists, otherwise the placement estimate.
     - the two means within 50 ps

Each part of ``check_targets.tcl`` has been seen to fail. Utilization and
clock insertion failed on run r07's placed database (62.4%) and on its tree
before the ``clk_cfg`` delay chain (890.4 ps apart at SS); the record of
r07 gives the lines. ``tests/targets/run_bad_inputs.sh`` spoils a copy of a
database twice and passes only if the script fails on each with its own
message: once with every flop moved above its clock gate, once with every
third standard cell swapped for its SLVT twin. On run r08's floorplan
database it printed::

  bad input ungated: check_targets failed as it should: FAIL gated-flop share 0.0% is under 90%
  bad input slvt: check_targets failed as it should: FAIL SLVT share 33.3% is over 28%
