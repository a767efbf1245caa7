r24: run r23's flow again from a clean build, with sign-off's rtl and gatesim checks on its synthesis
====================================================================================================

The machine had been replaced, so nothing of run r23 was left: its routed
database, fill, final report and GDS went with the old machine before the
GDS was written (:doc:`r23-layout`). Run r24 is ``make grt NUM_CORES=12``
in a clean ``build/flow`` at commit a315209. Its flow inputs are those of
r23: the RTL of e12c11c, the stamps of dba299a and the stitching of
7019991. Since r23 only the bench list in ``design.json`` (the synthesis
stage's input, which does not reach the netlist) and a report in
``port_clock.tcl`` (global routing) have changed, so r24 should repeat r23
stage by stage, and it is read against r23 below.

Beside the flow, sign-off's rtl and gatesim checks ran on r24's synthesis,
the first netlist of the RDO corner mend to go through them, and the
project's test command ran in a fresh clone with an empty ``HOME``, as
continuous integration runs it.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 26 18 28 28

   * - stage
     - time (r24)
     - figure (r24)
     - r23
   * - synthesis
     - 37 min 51 s, 21.7 GB
     - 65,276.7 um2 of cells and macros
     - 65,276.7 um2, 37 min
   * - floorplan
     - 7 min
     - 68,709 um2 with taps, 59% utilization by the flow's count
     - the same, 4 min
   * - global placement and scan stitching
     - 49 min (6.6 GB)
     - 39,744 ``clk_core`` flops on 892 leaf branches, 5 wake registers at
       the end of chain 14, chains of 2,649 and 2,650 flops and 125 on
       ``clk_cfg``
     - the same, 36 min
   * - repair after placement
     - 1 h 55 min (6.8 GB)
     - -497.3 ps at the start; 145,129 cells below -200 ps made SLVT,
       -199.6 ps; repair -77.7 ps on 4,500 endpoints; -87.1 ps after
       legalization, -75.1 ps and TNS -130.0 ns after the second repair;
       26.0% SLVT (161,167 of 620,384)
     - the same figures, 1 h 38 min

``make report-place`` (``scripts/report_timing.tcl`` on ``3_place.odb``,
placement parasitics, ideal clocks) reads as on r23: setup -75.1 ps at SS
from ``ec_ready`` to ``u_decision/packet_late``, TNS -130.0 ns on 3,863
endpoints of 57 registers, ``clk_cfg`` +88.5 ps; hold -20.8 ps at FF from
``u_cfg_regs/command_toggle`` to ``u_decision/command_seen`` and none at
SS. ``make check-targets``: gated flops 39,814 of 39,874 (99.8%), SLVT
26.0%, utilization 65.2% (cells and taps 72,493 um2, macros 3,210 um2,
core 116,159 um2, by the script's count), which fails 51 to 57% as in r23.

The figures repeat r23's to the last digit where both runs print them. The
times are longer because synthesis, global placement and the first repair
shared the machine with the test command's own synthesis and with the rtl
check, whose processes held up to 29 GB, so that the machine's 47 GB were
full and up to 14 GB went to swap.

Sign-off's rtl and gatesim checks
---------------------------------

The checks ran on the synthesized netlist with a results folder whose
final database is a copy of r24's floorplan database (``2_floorplan.odb``:
the synthesized netlist with the scan flops swapped in, the chains not yet
stitched), as for run r22 (:doc:`r22-rtl-gatesim`)::

  signoff run signoff/grison_imd.toml -D results=build/r24fp \
    --only rtl,gatesim --out build/signoff-r24fp -j 4

signoff 1.6d, commit a315209. Verdict PARTIAL: both checks pass.

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - check
     - time
     - items
   * - rtl
     - 4,174 s
     - the same port bits; 190 of 190 outputs, 36,548 of 39,875 registers'
       next states, 39,874 of 39,874 registers' clocks and edges and resets,
       and 509 of 509 macro inputs proved equal to the RTL; 0 differences in
       64 random runs of 20,000 cycles. Notes: compared only with
       ``scan_en`` = 0, the 16 scan outputs not compared, and 3,327 of
       120,322 compare points (``u_fwd_xq.block_group`` and others) rest on
       the random runs, not on a proof
   * - gatesim
     - 1,692 s
     - all 12 bench runs, the edges run with the E[0] case among them, pass
       from three random starts and from all ones on both the synthesized
       netlist and the floorplan database's netlist

``signoff run --only lock,size`` on the same folder: lock passes, and size
is open with 510,610 cells, buffers and ties aside, against at most 150,000
(540,020 cells in all), where r17's synthesis counted 477,080 by the same
check on r17h.

The database is the floorplan's, so the repair buffers, the resized cells,
the tree and the stitched chains of a final database are not in it.

The test command
----------------

``bash .ci/run`` with ``CI=true`` and an empty ``HOME`` in a fresh clone of
a315209 ended ``9 passed, 0 failed`` with one listed miss (utilization) in
5,173 s, beside the flow and the rtl check. Its function step
(``signoff run --only lock,design,bench,mutants,coverage``) passed: 16 of 16
bench runs, lines 97.0% and branches 94.3% by the bench alone, mutants
90.0% of all and 95.0% of control with the three known survivors. The lock
was not compared there, since the clone has no lock beside it; the check
passes in the project's own checkout.

Scan shift test on the placed database
--------------------------------------

``tests/scan/run_scan.sh`` on r24's ``3_place.odb`` failed before any
cycle ran, in the Verilator build of the netlist that it writes from the
database::

  %Error-ASSIGNIN: build/scan/3_place/netlist.v:649389:8: Assigning to input/const variable: 'scan_in'
  649389 |     .Y(scan_in[1]));
  %Error: Exiting due to 16 error(s)

``port_buffers.tcl`` (commit 7636890) gave each bare scan port its buffer
by moving the port to a new net (``scan_in_1_port``) and leaving the
chain on the port's old net, ``scan_in[1]``. In the database the port and
the buffer are joined as meant, and every check that reads the database
passes (``make check-floorplan`` on r23 and r24), but ``write_verilog``
names a port's net after the port, so the netlist drove the input port
from the buffer's output and left the buffer's input on a dangling wire,
for all 16 scan inputs. The 16 scan outputs, also on nets of other names,
were joined to their buffers by ``assign`` statements and are correct in
the netlist. Every database
built since 7636890 writes such a netlist, r23's routed one among them; no
whole sign-off run has read one.

``scripts/check_floorplan.tcl`` now fails a port whose net bears another
name. On r24's global placement it fails the 32 scan ports and no other
(``FAIL port scan_in[1] is on net scan_in_1_port``, 32 failures).

The first mend (commit 032fd7a) left each port on its net and moved the
chain's cells to a new one. Global placement with it (trial r24p, ``make
global_place`` in a build of its own from r24's synthesis and floorplan,
44 minutes) gave the same chains, and the check then failed the 16 scan
outputs alone (``FAIL port scan_out[0] is on net u_inv_rec/_002954_``),
since stitching joins each output port to the net of its chain's last
flop; ``write_verilog`` joins such a port by an ``assign``, which is
correct but not what the check asks. The pass now gives the port's side
of the buffer a net of the port's own name in both directions: an input
keeps its net, and an output moves to a new one.

``tests/scan/run_scan.sh`` on r24p's global placement database (the
first mend) passed in 2,667 s, 2,376 of them building the model beside
other runs::

  SCAN PASS 16 chains, 39874 flops, 2906 cycles

Every chain shifted its bits through, chain 14 with the five wake
registers at its end, and chains 14 and 15 each hold a register behind a
leaf gate whose enable was 0 in every shift cycle. The second mend changes
only the names of the output ports' nets, not the connections, and has not
been through the scan test. Global placement with the
second mend (trial r24q, the same way, 40 minutes) gave the same chains,
and ``scripts/check_floorplan.tcl`` passes on it with the utilization
bounds opened, as CI runs it (utilization 65.0%).

What was not run
----------------

The tree (``make cts``) started after placement on the same build and was
still running when this record was written, on a database with the old
port buffers; global
routing, detailed routing, the final database, the GDS and the whole
sign-off run were not run. r24's databases therefore add nothing beyond
r23's record from the tree on.
