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

Release 1.1: run release-21
---------------------------

Run release-21 is the release-grade run of commit 7d91a9c, the commit that
holds the record renewed from run release-20: a fresh clone beside the
specification's limits, with an empty ``build``, through ``make signoff
SIGNOFF_FLAGS=--release``. For its first 20 minutes short analysis runs on
release-20's database shared the machine (its clock tree stage took 8.5
minutes against 5 in release-17), and from the GDS on the extra DRC draws
below ran beside the ``signoff`` run. It ended in **SIGNOFF PASS** with
``--release``: 29 checks passed, ``lock``, ``goals`` and ``record``
among them, and ``frozen``, ``antenna``, ``rebuilt``, ``levels`` and
``faults`` not applicable. Every own check and view check passed after
it. The flow repeated run release-20 (the same hold buffers at each stage,
the same final netlist byte for byte, and the same figure in every
``signoff`` check).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 1.0 (release-17)
     - Release 1.1 (release-21)
     - Release 1.1 target
   * - Hold buffers (tree, global routing, ECO stage)
     - 9,794 (5,160, 4,634, none)
     - 6,307 (3,925, 2,376, 6)
     - at most 6,500
   * - Cells in the final block
     - 65,604
     - 61,973
     - at most 62,500
   * - Power on the workload (TT)
     - 90.96 mW
     - 90.85 mW
     - under 91.0 mW
   * - Cell area
     - 10,598.5 um2
     - 10,325.1 um2
     - under 10,598 um2
   * - Hold at FF, ``func`` / ``shift``
     - +0.9 / +0.9 ps (``scan_en`` held at 1 in ``shift``)
     - +13.3 / +13.3 ps (``scan_en`` timed)
     - at least +5 ps
   * - Worst slew at SS / TT / FF (limit 320 ps)
     - 308.5 / 305.4 / 318.5 ps
     - 255.7 / 224.8 / 224.6 ps
     - at least 5 ps under the limit
   * - Setup at SS in ``func``
     - +8.0 ps
     - +13.6 ps
     - at least +8.0 ps
   * - Clock insertion / skew at SS, SRAM pins included
     - 312.0 / 70.4 ps
     - 304.7 / 63.7 ps
     - at most 350 / 80 ps
   * - Clock insertion / skew at TT
     - 246.3 / 63.0 ps
     - 240.4 / 57.1 ps
     - at most 350 / 80 ps
   * - Clock insertion / skew at FF
     - 211.2 / 60.1 ps
     - 205.5 / 54.0 ps
     - at most 350 / 80 ps
   * - Static IR drop, VDD / VSS
     - 1.23% / 1.15%
     - 1.32% / 1.17%
     - at most 3%
   * - SLVT share
     - 87 of 65,604 cells
     - 58 of 61,973 cells
     - at most 25%
   * - DRC
     - clean on the 80 windows of the release draw
     - clean on every window of nine draws (below)
     - clean
   * - LVS
     - clean by connectivity
     - clean by connectivity
     - clean

Every target of release 1.1 is met. Timing by mode and corner, from
``signoff``'s ``slack`` check (ps):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup, release-17
     - Setup, release-21
     - Hold, release-17
     - Hold, release-21
   * - ``func`` SS
     - +8.0
     - +13.6
     - +20.7
     - +46.8
   * - ``func`` TT
     - +174.6
     - +171.6
     - +13.9
     - +27.9
   * - ``func`` FF
     - +241.1
     - +237.4
     - +0.9
     - +13.3
   * - ``shift`` SS
     - +594.1
     - +589.5
     - +20.7
     - +46.8
   * - ``shift`` TT
     - +735.2
     - +732.3
     - +13.9
     - +27.9
   * - ``shift`` FF
     - +811.1
     - +807.8
     - +0.9
     - +13.3

The worst setup path at SS ends at
``u_cmd.u_tree_search.leaf_bit[1]``, and the worst hold path at FF at
``bank[1].u_bank.transport_data[51]`` (``runs/release-21``).

Run time by stage (minutes). Release-17 shared the machine with a second
flow throughout; release-21 shared it only as said above.

.. list-table::
   :header-rows: 1

   * - Stage
     - release-17
     - release-21
   * - synthesis to detailed placement
     - 9
     - 10
   * - scan stitching and clock tree
     - 6
     - 9
   * - global routing
     - 55
     - 27
   * - detailed routing (eight threads)
     - 86
     - 72
   * - threshold voltage ECO
     - 6
     - 6
   * - ECO stage that adds cells
     - none
     - 46
   * - fill, GDS, extraction and views
     - 16
     - 19
   * - ``signoff run``
     - 71
     - 85
   * - own checks, hand-off and view checks
     - 25
     - 23
   * - whole ``make signoff``
     - 278
     - 300

The ECO stage changes 33 nets, but its router's pin access and two
optimization passes walk the whole die, 6 and about 11 minutes each.

DRC draws
---------

``signoff`` draws 80 of the die's 396 windows for the DRC deck. On the
release database, ``signoff run signoff/feijoa_cle.toml --only drc --seed
N --out DIR`` ran with seeds 1 to 8 beside the release draw, and each
passed with no violation (stock-rule markers, not judged, from 45,218 to
49,567 per draw). ``scripts/drc_windows.py`` counts the distinct windows
that the nine draws cut:

.. code-block:: text

   release draw: 80 windows, 80 not drawn before, 80 in all
   seed 1: 80 windows, 50 not drawn before, 130 in all
   seed 2: 80 windows, 34 not drawn before, 164 in all
   seed 3: 80 windows, 22 not drawn before, 186 in all
   seed 4: 80 windows, 19 not drawn before, 205 in all
   seed 5: 80 windows, 8 not drawn before, 213 in all
   seed 6: 80 windows, 7 not drawn before, 220 in all
   seed 7: 80 windows, 9 not drawn before, 229 in all
   seed 8: 80 windows, 3 not drawn before, 232 in all
   drc-windows: 232 of 396 windows of 9.622 x 9.840 um drawn; 228 placed below, 4 not placed (few shapes, over an SRAM)
   ...........#..........
   ...#..#...##...#...##.
   .###..#...#....#...#..
   .####.#...##..........
   #####..#..##...#...#..
   #####.#...##..##..##..
   #####.#...##...#...#..
   #####.#...#....#...#..
   .####.#...##...#...#..
   #####.#############.#.
   ##########.#####..#...
   ########.##########..#
   ###.#############....#
   .#################....
   ##################.#..
   .####################.
   .#....##############..
   #.....###########.#..#

The draws are not spread evenly: most windows over the SRAM rows in the
north half never came up, and the new windows per draw fell from
50 to 3, so more draws add little; the coverage is left there, at 232 of
396 windows. In the map north is up, and each mark is a window placed by
its shapes; 4 of the 232 hold too few shapes to place.
