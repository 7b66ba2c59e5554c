Hold repair at its causes
=========================

Pass route-12 (final-14) signed off with 9,794 hold buffers, hold at FF
met by 0.9 ps and no way to repair hold once the block was routed.
``runs/hold_breakdown.rst`` shows where the buffers went: after the tree
two thirds serve input ports, and at global routing most serve scan hops
between registers on different clock leaves. This record gives the
changes made at those causes and the results of each, against pass
route-12.

Scan chains ordered by clock leaf
---------------------------------

The chains are stitched by location after placement, before the 85
clock gates are split into 927 leaf clones. Neighbours on a chain then
often sit on different leaves (4,237 of 14,173 hops), and the hold check
of such a hop carries the derate of both branches below the point where
they part, about 20 ps on average and up to 57 ps, although their mean
clocks differ by only a few picoseconds.

With ``CHAIN_ORDER=leaf`` the clock tree stage reorders each chain once
the tree, the gate split and the SRAM clock buffers are built, and before
the repairs. Each
chain keeps its flops, its ports and the rule that no chain ends on a
synchronizer's first stage. The leaves are visited in a short path
between the two port buffers and the flops within a leaf likewise. A
hop between leaves is charged its distance plus 2 um for each
picosecond of hold pessimism between the two leaves' branches, so the
order prefers hops between leaves that part low in the tree. The stage
rewrites ``chains.txt``, and the scan shift check passes 51 of 51 on the
netlist of run grt-16 with it (and fails 17 order checks with the old
file).

.. list-table::
   :header-rows: 1

   * - Figure
     - route-12 (cts-12, grt-12)
     - reordered (cts-16, grt-16)
   * - Hops between leaves
     - 4,237
     - 1,061
   * - Scan wire, QN to SI (mm)
     - 57.6
     - 40.1
   * - Hold buffers after the tree (of them on scan hops)
     - 5,160 (787)
     - 4,544 (82)
   * - Hold buffers added at global routing
     - 4,634
     - 1,617
   * - Setup at SS after the tree / global routing (ps)
     - -2.1 / -7.1
     - +1.0 / +0.9
   * - Hold at FF after the tree / global routing (ps)
     - -0.2 / +19.1
     - +1.4 / +18.2
   * - Global route wire length (mm), overflow
     - 631.1, 0
     - 589.7, 0
   * - Run time of the tree / global routing stage
     - 6 / 47 min
     - 7 / 20 min
   * - Hold at FF after detailed routing (ps)
     - +0.9 (drt-12)
     - +7.6 (drt-16)
   * - Setup at SS after the threshold voltage ECO (ps)
     - +8.0 (eco-14)
     - +5.3 (eco-16)

The run times were taken on a machine at a load of about 18 on 15 cores,
so only the global routing stage's change is larger than the noise.
Hold buffers away from the scan hops also fell at global routing, from
6,324 to 5,603, which is not explained.

Wire estimate fitted to extraction
----------------------------------

The global-route estimate reads wires heavier than extraction on the
mean (signal capacitance 0.894 of the estimate), and a per-layer fit
matched the mean. It left the spread, which follows a net's length and
not its layer, and hold is read right on the mean with either set of
values, so the 20 ps margin at global routing covers a few outliers, not
a bias. The global routing stage with the fitted values added 4,612
hold buffers against 4,634 and read setup 16 ps optimistic on the mean.
The fit was not taken.

Input ports
-----------

The input ports' hold buffers (3,333 after the tree) follow from the
budgets: a minimum input delay of zero counts from the early clock at a
reference register near the mean, while the capturing register's clock
is taken late, with no reconvergence credit. They were left as they are,
because the budget is the neighbour's, as *Feijoa-CLE integration
notes*, section Clocks, gives it.

Hold repair on the routed block
-------------------------------

Run eco-hold-11 inserted 20 hold buffers and rerouted, and its router
stood at 975,645 violations at 30% of its first pass, a reroute of the
whole block. The cause is the extraction in the same session: it
rewrites every wire in memory and drops the router's patches (on the
eco database, 7,413,118 wire entries became 3,368,306 and 110,163 patch
rectangles 1,536), so the router found violations everywhere. The same
database, extracted and routed again with no edit at all, read
1,002,587 violations at 30%.

``flow/eco_cells.tcl`` therefore times the block on a SPEF that a session
of its own extracted (``flow/eco_cells_timing.tcl``), applies a list of
edits (resize, move, or a buffer in front of listed pins) and a hold
repair, legalizes the new and changed cells with every other cell
locked, takes the wires off only the nets whose pins changed or moved,
and routes them incrementally. Another session extracts the result and
fails on negative setup at SS, hold at FF under the target, or any
slew, capacitance or fanout violator.

On final-14, with a target of 10 ps (run eco-cells-14):

.. list-table::
   :header-rows: 1

   * - Figure
     - final-14
     - eco-cells-14
   * - Hold at FF (ps)
     - +0.9
     - +10.7
   * - Setup at SS (ps)
     - +8.0
     - +8.0
   * - Endpoints under 10 ps of hold at FF
     - 5
     - 0
   * - Cells added, moved, resized
     -
     - 7, 0, 0
   * - Nets rerouted in detail (with changed pins)
     -
     - 17 (14)
   * - Router violations at the end
     -
     - 0
   * - Sign-off timing group (func, hold at FF)
     - +0.9 ps
     - +10.7 ps, every timing group passed

The stage took 45 minutes on the loaded machine, 37 of them in detailed
routing: the router finds pin access for every instance and makes one
or two passes over the whole block, however small the change. DRC, LVS
and antennas were not run on eco-cells-14 (the ASAP7 technology file has
no antenna rules).

With ``ECO_CELLS_IN_FLOW=1`` the stage runs in the flow between the
threshold voltage ECO and the finishing stage, with a target of 10 ps at
FF.

Scan enable in shift
--------------------

``constraints/shift.sdc`` held ``scan_en`` high by case analysis, so the
scan enable network was never timed. Timed as an input with the test
budget (40% of the 10 ns shift period, minimum zero), 12 scan enable
pins next to its input buffer missed hold on final-14 by up to 17.7 ps
at SS and 16.0 ps at FF, and the flow could not repair them, because
its stages read only the functional constraints, where ``scan_en`` is
held low. Setup had 3.4 ns to spare.

The shift constraints first left ``scan_en`` free and timed it against
both clocks, with the cross-clock paths through it set false, since the
tester times its one edge to each clock. The early sign-off run on the
placed block (CI, commit 0947a77) then failed ``constrained``: a false
path removes the bound that sign-off wants on every crossing, and the
bound it accepts is a ``set_max_delay`` of at most 1 ns, the
specification's limit. The paths from the tester through the scan
enable network take the 4 ns budget and about 2.5 ns more at SS, so no
such bound can hold. Release 1.0 therefore held ``scan_en`` high in its
shift constraints, and the flow timed it free on its own through an
overlay that gave it a budget against each clock.

What made ``scan_en`` a crossing was the constraints' model of the shift
clocks, which kept ``clk`` and ``apb_clk`` apart although the tester
drives both from one clock. The specification now says so: in shift both
clocks come from one tester clock, in phase at the block's pins, and the
integration notes make that a condition on the chip. ``constraints/shift.sdc``
times the paths between the two trees as paths of one clock, leaves
``scan_en`` free with the budget of the other test ports, and bounds the
functional crossings at the registers that cross (the first stages of
the two synchronizers and the APB read data), since a bound written
between the clocks would catch the port as well. The early sign-off run
on the placed database of release-17 passes ``constrained``,
``exceptions`` and ``sdc`` with it. Timed with these constraints on the
database of release-17, shift hold misses by up to 14.5 ps at FF on 16
scan enable pins of the transmit lane's key store (18.1 ps at SS on 18), and on the database that the ECO
stage left in run release-19 it reads +13.9 ps, with no functional ``D``
pin under +15.0 ps. The misses on ``D`` pins that the overlay showed on
that database do not appear under the new constraints.

The overlay is gone. The tree, global routing and both ECO stages free
``scan_en`` for their repairs and cut only its setup in the functional
mode. Both modes count its minimum input delay from the mean arrival at
the ``clk`` registers, with the same tree, derates and uncertainty, so
the hold that these repairs see on the core's scan enable pins is their
hold in shift. The 45 APB scan enable pins are launched against the
``clk`` tree's mean arrival and captured on the much shorter APB tree,
which gives them over 1 ns of hold in shift. The shift reports after the
tree and after global routing, and the ECO stage's check in shift, read
``constraints/shift.sdc`` as sign-off does.

Both changes in a whole run
---------------------------

Run release-19 took a clean clone of commit d24c93f, with the chains
ordered by clock leaf and the ECO stage in the flow, through ``make
signoff`` beside run release-17, which shared the machine.

.. list-table::
   :header-rows: 1

   * - Figure
     - release-17 (release flow)
     - release-19
   * - Hold buffers after the tree
     - 5,160
     - 4,544
   * - Hold buffers at global routing
     - 4,634 (919 and 3,715)
     - 1,639 (271 and 1,368)
   * - Global routing stage
     - 55 min
     - 24 min
   * - Setup at SS / hold at FF after global routing (ps)
     - -7.1 / +19.1
     - +0.9 / +12.9
   * - Detailed routing, violations at the end
     - 86 min, 0
     - 82 min, 0
   * - After the threshold voltage ECO: setup at SS / hold at FF (ps)
     - +8.0 / +0.9
     - +8.0 / +9.2
   * - Slew pins over the limit after the threshold voltage ECO
     - 0 (worst 318.5 ps at FF)
     - 44 on one net (worst 333.4 ps)

The one net is driven by a BUFx6f with 44 loads, which the threshold
voltage ECO swapped to SLVT and left 13.4 ps over the limit. The release
flow would have taken it to sign-off as an ``electrical`` failure. The ECO
stage had no slew repair, so one was added ahead of its hold repair
(commit 0e2fe69), and the run went on from the stage with the databases
before it kept, since their inputs had not changed. The stage inserted one
buffer on that net and 14 hold buffers, rerouted 30 nets with no router
violation left, and reached setup +8.0 ps at SS and hold +15.0 ps at FF,
but its check failed on 25 of the net's pins, up to 7.9 ps over the limit
once the new wires were routed and extracted. The run stopped there.

The stage was then given a margin of 20% on slew, which is close to the
25% that global routing repairs with, and run again by hand on the same
database (commit 2ab5000). It inserted 11 buffers on 8 nets and the same 14
hold buffers, rerouted 47 nets with no router violation left in 36
minutes, and its functional check passed: setup +8.0 ps at SS, hold
+15.0 ps at FF, no slew, capacitance or fanout violator. Its check in
shift failed, with hold at FF at -16.6 ps and 200 endpoints listed under
zero. They are scan enable pins of the transmit lane's key store (up to
-16.6 ps) and functional D pins of the input skid registers and the
command key (up to -11.8 ps). Freeing ``scan_en`` opens the functional
paths into the flops as well, and shift times them against its own port
budgets with a minimum input delay of zero, a case that no tester cycle
has. The check must judge the scan enable pins alone, and the hold repair
of those pins falls short by up to 16.6 ps once they are routed. Neither
is done, so the shift reports of the default flow read the sign-off
constraints again unless ``SHIFT_SCAN_ENABLE=1`` is given.

Both changes stayed options until the shift constraints were settled.
With the scan enable timed by ``constraints/shift.sdc`` and repaired in
the flow, run release-20 took them through the whole flow as its default,
together with an earlier SRAM clock and a split of wide nets at global
routing (``runs/release_1_1.rst``).

The 44 pins over the slew limit in run release-19 sit on one net of 69
loads, which was already 26.7 ps over on the routed wires before any
threshold voltage swap; the swaps of its driver to LVT and SLVT lowered
that to 13.4 ps, so the ECO did not cause the miss.
