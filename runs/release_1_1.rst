Release 1.1 runs
================

Release 1.1 keeps release 1.0's RTL (commit 5c75c41), die and pins, and
changes how the flow repairs hold and how the shift mode is constrained.
This record gives each change with the reports behind it, and the whole
run of the new flow that renewed ``runs/signoff.csv``.

Shift clocks and the scan enable
--------------------------------

In release 1.0 the shift constraints held ``scan_en`` at 1, because a free
``scan_en`` was a crossing between ``clk`` and ``apb_clk``, which sign-off
bounds at 1 ns (``runs/hold_fixes.rst``, section Scan enable in shift).
The two clocks are one tester clock in shift, so the specification now
says that the chip brings that clock to both pins in phase, and
``constraints/shift.sdc`` times the paths between the two trees as paths
of one clock. Only four registers receive a functional crossing in shift,
the first stages of the two synchronizers and the APB read data, and
their bounds are written to those ``D`` pins. The early sign-off run on
the placed database of release-17 passes ``constrained`` (19 of 19),
``exceptions`` and ``sdc``, and CI passes with the same constraints.

Timed this way, the 45 APB scan enable pins have over 1 ns of hold at FF,
since ``scan_en`` counts from the ``clk`` tree and the APB tree is short.
The core's scan enable pins see the same hold as in ``func`` with
``scan_en`` freed, so the flow's repairs free it (cutting only its setup
in ``func``) and serve both modes. On release 1.0's database these
constraints read -14.5 ps at FF on 16 scan enable pins, and on the ECO
stage's database of run release-19 they read +13.9 ps, with no functional
``D`` pin under +15.0 ps.

SRAM clock one level earlier
----------------------------

Every SRAM input has a hold time of 50 ps. In release 1.0 each SRAM pair's
clock buffer hung on a net that feeds the leaf cells, so the pair was
clocked level with its launching registers, on average 10.5 ps after them,
and the SRAM inputs took 1,416 hold buffers (``runs/hold_breakdown.rst``).
On release-17 the setup paths into the SRAMs keep at least 575 ps at SS
and those out of them at least 382 ps, and the SRAM clock pins arrive
inside the registers' range at every corner (282.6 to 295.5 ps against
241.6 to 312.0 ps at SS). The buffer now hangs one level higher, on the
net that feeds the leaf buffers, so that the SRAMs see the clock one
buffer ahead of the registers that launch into them.

The whole run release-20 shows that it pays, so the change stays. The
figures below come from ``make clock-report`` and from the worst paths
into and out of the SRAMs, both on the final database and its SPEF:

.. list-table::
   :header-rows: 1

   * - Figure
     - release-17
     - release-20
   * - SRAM clock pins at SS, from the ``clk`` pin (ps)
     - 282.6 to 295.5
     - 251.7 to 272.7
   * - SRAM clock pins ahead of the register mean at SS (ps)
     - 6.1 to 19.0 behind
     - 3.4 to 24.4 ahead
   * - Insertion and skew at SS, SRAM pins included (ps)
     - 312.0 and 70.4
     - 304.7 and 63.7
   * - Worst setup out of an SRAM at SS (ps)
     - +382.5
     - +415.3
   * - Worst setup into an SRAM at SS (ps)
     - +575.2
     - +562.1
   * - Worst hold into an SRAM at FF (ps)
     - +0.9
     - +15.2
   * - Hold buffers on SRAM inputs at global routing
     - 1,416
     - 647

An earlier SRAM clock takes time from the paths out of the SRAMs, which
have over 380 ps to spare at SS, and gives it to the hold of the paths
into them. The paths out of the SRAMs gained setup in release-20 all the
same, as their capture registers moved in placement, and the tree kept
within its limits, since the SRAM pins now sit inside the registers'
range rather than behind its mean.

Slew on one wide net
--------------------

The net that stopped run release-19 has 69 loads, the enable of
``u_cmd.key_in``, under one ``BUFx6f``. Global routing estimated its worst
load at 222.5 ps, inside the 25% margin of the last repair, and its
extracted wires read 346.7 ps. The threshold voltage ECO did not cause
the miss: before any swap the net was 26.7 ps over, none of the three
setup swaps touched it, and the slew swaps of its driver to LVT and SLVT
brought it to 13.4 ps over. Its route is a chain of about 90 um on M2 to
M5 with about 300 vias along the south edge. Over every net of eight
loads or more of that run, the extracted worst slew stayed within 15% of
the estimate at the 90th percentile in each range of fanout up to 64
loads, and no other net left detailed routing over the limit.

A fanout limit of 64 at the last repair was tried first (run release-20,
first pass). It left 33 slew violations up to 81 ps over the limit at the
end of global routing, on the new fanout buffers and the loads of the
split nets, and the run was stopped there. Global routing now splits each
net of 40 loads or more whose worst load reads over 200 ps: half of its
loads, the farther half from the driver, move to a new buffer at their
centre. On the global route of release-19 that split 9 nets, the net above
among them, and left its driver side at 122.5 ps.

Whole run of the new flow
-------------------------

Run release-20 took the new flow through ``make signoff
SIGNOFF_FLAGS=--record`` from a clone of main beside the specification's
limits. It was stopped twice at global routing, once for the fanout
limit above and once for a script error, and resumed from that stage each
time, since the stages before it had the same inputs. A clean clone of
11e20b1 (release 1.0) ran beside it, so the machine was shared throughout.

.. list-table::
   :header-rows: 1

   * - Stage
     - release-17 (release 1.0)
     - release-20
   * - Hold buffers after the tree
     - 5,160
     - 3,925
   * - Hold buffers at global routing
     - 4,634 (919 and 3,715)
     - 2,376 (421 and 1,955)
   * - Hold buffers of the ECO stage
     - none (no such stage)
     - 6
   * - Global routing: setup at SS / hold at FF (ps)
     - -7.1 / +19.1
     - -0.2 / +16.2
   * - Shift hold at FF after global routing, ``scan_en`` timed (ps)
     - not timed
     - +16.2
   * - Detailed routing, violations at the end
     - 86 min, 0
     - 73 min, 0
   * - After the threshold voltage ECO: setup at SS / hold at FF (ps)
     - +8.0 / +0.9
     - +13.6 / +4.6
   * - Slew pins over the limit after routing
     - 0 (worst 318.5 ps at FF)
     - 0
   * - ECO stage: cells added, router violations, hold at FF in ``func`` / ``shift`` (ps)
     - no such stage
     - 18 (12 for slew on 9 nets, 6 for hold), 0, +13.3 / +13.3

The hold buffers at global routing fall by class as follows, from
``scripts/hold_breakdown.tcl`` on grt.odb with the global route's
parasitics. Release 1.0's column is pass route-12, whose database
release-17 repeats. The script now frees ``scan_en`` as the flow does and
counts the scan enable pins as a class of their own.

.. list-table::
   :header-rows: 1

   * - Class
     - route-12
     - release-20
   * - scan (``SI`` pins)
     - 3,347
     - 532
   * - scan enable (``SE`` pins)
     - not timed
     - 4
   * - SRAM inputs
     - 1,416
     - 647
   * - input ports
     - 3,482
     - 3,795
   * - registers
     - 1,549
     - 1,323
   * - all
     - 9,794
     - 6,301

Ordering the chains by leaf removed most of the scan class, and the
earlier SRAM clock halved the SRAM class. No SRAM pin is within 20 ps of
hold at global routing. The input class is now the largest: the port
budgets give every input a minimum delay of zero from the mean clock
arrival, and that budget is the neighbour's (``runs/hold_fixes.rst``,
section Input ports).

Release 1.0 rebuilt
-------------------

A clean clone of commit 11e20b1 beside the specification's limits, with
an empty ``build``, went through ``make signoff`` beside run release-20
(run release-1-0-rebuild). It ended in **SIGNOFF PASS** with 29 checks
passed, ``lock``, ``goals`` and ``record`` among them, and every own check
and view check passed after it, so the release 1.0 commit still builds.
Its database is not the one of release-17, though. The scan stitching
stage's log is the same line for line, but its database differs in the
orientation of 8 flops, which ``optimize_mirroring`` on four threads
chose differently, and the difference grows through the tree and the
repairs:

.. list-table::
   :header-rows: 1

   * - Figure
     - release-17
     - release-1-0-rebuild
   * - Hold buffers (tree, global routing)
     - 9,794 (5,160, 919 and 3,715)
     - 9,467 (5,160, 998 and 3,309)
   * - Cells in the final block
     - 65,604
     - 65,274
   * - Cell area
     - 10,598.5 um2
     - 10,573.9 um2
   * - Setup at SS in ``func`` / hold at FF (ps)
     - +8.0 / +0.9
     - +4.7 / +2.9
   * - Power on the workload
     - 90.96 mW
     - 90.80 mW

Run release-17 itself had repeated run final-14 exactly, so the mirroring
choice is not stable from one run to the next. Every figure stays within
``record``'s 2%, so a release is repeated within that band rather than to
the bit, and the comparisons in this record rest on figures that move by
much more than that.
