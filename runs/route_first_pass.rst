First passes to GDS and sign-off
================================

Three passes took the frozen RTL (commit 5c75c41) from placement to GDS.
They share synthesis, floorplan, placement and scan stitching (runs
place-09 and stitch-09, identical to place-08), and each later pass
starts from a database of the one before it.

.. list-table::
   :header-rows: 1
   :widths: 10 16 74

   * - Pass
     - Flow commits
     - Stages
   * - route-09
     - 485fe8e, 9312c60 for finishing
     - first tree (one ICGx1 per register), global and detailed route, fill, GDS, views, whole sign-off run
   * - route-10
     - 794c757 to grt-10, f991cc3 from eco-10
     - split clock gates (``runs/clock_tree_split.rst``), global and detailed route, ECO, fill, GDS, views, whole sign-off run
   * - route-11
     - 794c757 to cts-10, f991cc3 from grt-11
     - the tree of cts-10, global route with a last repair after the final reroute, detailed route, ECO

Pass route-09
-------------

Global routing closed (setup -2.3 ps at SS, hold +3.7 ps at FF, no
overflow), and detailed routing on eight threads reached zero violations
in seven iterations and 108 minutes (24,117 after the first). Fill stopped
the first time::

    [ERROR DPL-0050] No fillers found for LVTN.

The flow offered only the RVT fillers, and a gap between LVT cells needs
the LVT filler. The fillers of every threshold voltage are now offered
(commit 9312c60), and the GDS was written.

The whole sign-off run on this GDS failed in two checks. Everything else
that ran passed: design, bench, coverage, mutants, size, structure,
crossings, equivalence, RTL match, gate-level simulation, placement, grid,
macros, routing, LVS, DRC, parasitics, corners, power and IR drop.

* ``electrical``: 76 pins over the 320 ps slew limit at SS, worst 388 ps.
  The four worst lie on one net of 82 loads (``_17032_``, driven by an
  INVx8), and the others were not traced.
* ``slack``: setup at SS -28.3 ps on seven endpoints
  (``cmd_busy`` to ``u_cmd.key_in[219]``); hold -10.3 ps on one port path
  (``scan_in[5]`` to a scan input); and in ``shift`` -3.44 ns from
  ``rst_n`` and ``apb_rst_n`` to the ready outputs.

The shift miss was in the constraints. In test mode the resets pass the
synchronizers and reach the ready outputs without a register, and the
1 ns reset bound left nothing against the 4 ns output budget. The shift
SDC now holds both resets inactive, as the tester does while the chains
shift. The clock tree missed its targets as in run grt-08.

A first ECO stage repaired setup and hold on the routed database and
routed the changed nets again (run eco-09). Its detailed route began the
whole block again (track assignment of 281,301 vertical wires) and was
stopped after eight minutes at 10% of its first iteration. An ECO that
adds or moves cells costs a full detailed route here, so the ECO stage
now swaps threshold voltages only, which keeps every outline and wire,
and hold is repaired before detailed routing.

Pass route-10
-------------

The split tree (cts-10) needed 5,160 hold buffers against 3,529. Where
the extra ones went has not been analysed yet. Global routing repaired to +0.7 ps of setup and +10.0 ps of hold,
and then routed the whole block once more, which left::

    setup at SS: WNS -16.4 ps, TNS -41.2 ps
    hold at FF: WNS -21.0 ps, TNS -358.4 ps

Detailed routing reached zero violations in eight iterations and 85
minutes. The first sign-off run on it stopped in every netlist check::

    ERROR: Cannot add cell `\apb_clk_leaf_78' because a signal with the
    same name was already created

The leaf buffers had the names of their nets. The tree now names them
apart, and the ECO stage renames such cells of older databases (commit
f991cc3). The ECO on drt-10 swapped eight cells to a faster threshold
voltage::

    routed, setup at SS: WNS -8.0 ps, TNS -22.6 ps
    routed, hold at FF: WNS -19.4 ps, TNS -291.6 ps
    repaired, setup at SS: WNS 5.4 ps, TNS 0.0 ps
    repaired, hold at FF: WNS -19.4 ps, TNS -291.6 ps

Fill, GDS and views followed (run final-10). The own checks all pass on
it: the clock report (311.1 ps and 70.0 ps at SS), the outline and
utilization check (53.9% at the start, 60.1% now, SLVT on 29 of 61,672
cells), the scan shift (51 of 51) and the four-state reset simulation (33
of 33). Excerpts are in ``runs/final-10``. The whole sign-off run::

    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 410 pins over; worst u_lane_rx.u_key_store.entry[5].u_gate.u_icg_5/SE 1.267 ns (at most 0.32)
    FAIL  slack        30 of 36 items passed
            fail hold/func/FF: -0.019415 ns (at least 0), u_lane_tx.u_key_store.entry[5].key[232]$_DFF_P_/QN to
                 u_lane_tx.u_key_store.entry[5].key[306]$_DFF_P_/SI; 58 of 30493 endpoints miss, by 0.3175 ns in all
    PASS  clocks       16 of 16 items passed
    SIGNOFF FAIL feijoa_cle (not signed off): 25 passed; failed: slack, electrical

Setup passes in both modes at every corner (worst +5.4 ps at SS), and the
shift mode's reset paths pass with the resets held. The clock checks that
failed on route-09 (port skew 50.6 ps, clock pin slew 121 ps at TT) pass.
Hold misses only on scan paths, at every corner (-9.7 ps at SS on two
endpoints). The slew misses sit on the test enables of the split clock
gates. This run wrote ``runs/signoff.csv``.

Pass route-11
-------------

Global routing now repairs slew (with a 25% margin), setup and hold once
more after its final reroute and routes only those repairs. On the tree of
cts-10 that gave::

    global route overflow: 0
    global route overflow after the last repair: 0
    setup at SS: WNS 0.9 ps, TNS 0.0 ps
    hold at FF: WNS 10.0 ps, TNS 0.0 ps

Detailed routing reached zero violations in seven iterations and 80
minutes (run drt-11). The ECO swapped two cells::

    routed, setup at SS: WNS -4.3 ps, TNS -8.1 ps
    routed, hold at FF: WNS -5.5 ps, TNS -10.3 ps
    with the swaps, setup at SS: WNS 4.7 ps, TNS 0.0 ps

Hold at FF is 14 ps better than on route-10 and 29 times smaller in
total, but still short by 5.5 ps, so the next pass repairs hold at global
routing with a 20 ps margin in place of 10. Fill, GDS and views followed
(run final-11). Its finishing report still lists 330 slew misses, worst on
the test enables of the split clock gates::

    u_lane_rx.u_key_store.entry[5].u_gate.u_icg_5/SE  320.00 1373.85 -1053.85 (VIOLATED)

That net of 169 loads behind a BUFx24 read 322 ps on the global route, so
the estimate misses it by a factor of four, and the last repair of global
routing now also cuts nets at 100 um. The whole sign-off run of this pass
has not been made yet.

Pass route-12
-------------

Route-11 left two kinds of miss, and this pass traced each to its cause
before changing the flow.

*Slew on the test enables of the split clock gates.* On final-11 the worst
net was ``net21665``: a BUFx24 that the resizer had inserted, driving 168
loads over 85 x 80 um, 410 um of wire (113 um on M2, 217 um on M3), 25
kohm of resistance in the SPEF and 1.29 ns of slew at the far pins. Its
loads were the test enables of 115 clock gate clones plus 53 registers.
On the stitched database (stitch-09) every test enable net was local, 37
to 51 pins behind one BUFx24, but the clones of a split gate copied the
original gate's ``SE`` net, so after the tree one such net reached 78
gates across the core. Each clone now takes the scan enable net of one of
its own registers, checked to come from the same port through buffers
(commit 14e82b3). Both nets carry ``scan_en``.

*Hold at FF after routing.* The two misses of eco-11 were SRAM write data
pins, not scan paths::

    bank[1].u_bank.u_ram_0.u_macro/wd_in[54] (fakeram_256x64)  267.5  262.0   -5.5 (VIOLATED)
    bank[1].u_bank.u_ram_1.u_macro/wd_in[54] (fakeram_256x64)  267.6  262.7   -4.9 (VIOLATED)

The same path at global routing (grt-11) had +12.5 ps. Skew between the
launching register and the SRAM clock pin hardly moved (50.6 ps estimated,
51.5 ps extracted), but the data path from the clock pin shrank from
110.0 ps to 94.6 ps: the global-route estimate gives the wires more load
than the extraction (15.4 against 10.2 fF on one clock buffer's net), so
hold read about 15% of the data path's delay better than it is. The last
repair at global routing therefore used 20 ps of hold margin in place of
10 (commit 656835b, first run here).

A hold repair on the routed database was also tried (eco-hold-11, not
kept): on eco-11, 20 hold buffers for 27 endpoints, legalized with every
other cell locked, then ``global_route -end_incremental`` and
``detailed_route``. Pin access took 6 minutes, and the router's first
iteration then stood at 975,645 violations at 30%, a reroute of the whole
block, and was stopped. The ECO stage stays with threshold voltage swaps.

Runs, all on the tree and placement of this pass (flow commit 14e82b3 to
detailed routing):

* cts-12: 85 clock gates split into 927 ICGx4, each clone's test enable
  taken from its registers; 5,160 hold buffers; setup -2.1 ps, hold
  -0.2 ps on placement parasitics.
* grt-12: no overflow before or after the last repair; at its 20 ps
  margin the repair found 4,002 endpoints and added 3,715 buffers, which
  took most of the stage's 47 minutes::

      setup at SS: WNS -7.1 ps, TNS -9.6 ps
      hold at FF: WNS 19.1 ps, TNS 0.0 ps
      Design area 21989 um^2 61% utilization.

  No pin was over a slew, capacitance or fanout limit on the estimate.
* grt-13: the same with a 30 ps margin (commit 24daa56). The repair found
  14,160 endpoints under its margin, inserted 6,269 buffers and gave up
  (``RSZ-0064 Unable to repair all hold checks within margin``); the
  stage took 161 minutes and ended with setup -6.9 ps, hold -0.7 ps at FF
  and 63% utilization. It was not routed, and the margin went back to
  20 ps.
* drt-12: zero violations after six iterations (23,112, 3,446, 2,551,
  146, 1, 0) in 64 minutes on eight threads.
* eco-12: on the extracted wires, setup -12.7 ps (TNS -18.9 ps) and hold
  +0.9 ps at FF; 20 threshold voltage swaps gave setup +7.8 ps.

The whole sign-off run on final-12 passed hold and setup in both modes at
every corner (setup +7.8 ps at SS, hold +20.7 / +13.9 / +0.9 ps at SS /
TT / FF, equal to the flow's own extraction to 0.1 ps) and left only
slew::

    fail slew/func/SS: 28 pins over; worst _48862_/A1 0.3367 ns (at most 0.32)
    fail slew/func/FF: 17 pins over; worst _48862_/A1 0.3263 ns (at most 0.32)
    fail pending/hold/*: nothing fails under the pending row feijoa_cle:slack:hold/*: remove the row

The 28 pins lie on two nets: ``net20514``, a BUFx6f driving 78 loads
near the south edge (171 ps at the driver, 337 ps at the far pins), and a
scan flop's output (0.4 ps over). The clock gates' test enables are
clean. Global routing had read both nets within its 25% slew margin.

Pass route-14
-------------

The ECO stage now also repairs slew by threshold voltage on the routed
wires (commit 14d17db): each over-limit net's driver goes one threshold
voltage faster at a time until the net has 10 ps of slew slack, and a
swap stays only if it lowers the slew and leaves hold at FF met. Run
eco-14 on drt-12::

    slew: place20515 BUFx6f_ASAP7_75t_R -> BUFx6f_ASAP7_75t_L, net net20514 slew slack -16.7 -> -1.5 ps, hold at FF 0.9 -> 0.9 ps
    slew: place20515 BUFx6f_ASAP7_75t_L -> BUFx6f_ASAP7_75t_SL, net net20514 slew slack -1.5 -> 1.5 ps, hold at FF 0.9 -> 0.9 ps
    slew: u_lane_rx.u_delay.data_chain\[152\]$_DFF_P_ SDFHx1_ASAP7_75t_R -> SDFHx1_ASAP7_75t_L, net _13237_ slew slack -0.4 -> 58.1 ps, hold at FF 0.9 -> 0.9 ps
    slew: 3 threshold voltage swaps; left over the limit: 0 pins
    with the swaps, setup at SS: WNS 8.0 ps, TNS 0.0 ps
    with the swaps, hold at FF: WNS 0.9 ps, TNS 0.0 ps

Fill, GDS and views followed (final-14). The whole sign-off run on it,
with ``--record``, passed::

    PASS  electrical   13 of 13 items passed, 563 s
    PASS  slack        36 of 36 items passed, 583 s
    PASS  clocks       16 of 16 items passed, 3191 s
    SIGNOFF PASS feijoa_cle: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Setup +8.0 ps at SS (+174.6 ps at TT, +241.1 ps at FF) in ``func``, and
+594.1 ps at SS in ``shift``; hold +20.7 / +13.9 / +0.9 ps at SS / TT /
FF in both modes, the worst on an SRAM write data pin of bank 1
(``runs/final-14``). Power 90.965 mW on the workload, IR drop 1.23% on
VDD and 1.15% on VSS, DRC clean on the 80 windows drawn (48,226 markers
in the 18 rules that stock blocks break, set aside by ``signoff``), LVS
clean by connectivity. The run was made in a work tree outside the
project folder, where the specification's limits are not beside it, so
its lock check reads N/A; ``signoff run --only lock`` in the project
checkout passes (2 of 2). The own checks all pass on final-14: clock
report (312.0 ps and 70.4 ps at SS, 246.3 and 63.0 at TT, 211.2 and 60.1
at FF), outline and utilization (53.9% at the start, 60.9% now, SLVT on
87 of 65,604 cells), scan shift (51 of 51) and four-state reset
simulation (33 of 33).

Hold at FF has 0.9 ps to spare, and the slew of ``net20514`` 1.5 ps at
FF (308.5 ps at SS, 318.5 ps at FF against 320 ps): both are met, but
with little margin, and a change ahead of detailed routing can take them
away. The ECO repairs slew on the routed wires each time, but it cannot
repair hold, which is set at global routing with a 20 ps margin.
