Release 1.2 runs
================

Release 1.2 keeps release 1.1's RTL (commit 5c75c41), die and pins, and
changes two checks: the constraints now raise the SRAM's setup and hold
times by 10%, and the unread-input waiver names only the write data bits
that CTRL does not read. This record gives the change, what release 1.1's
flow does under it, and the release run.

SRAM check derate
-----------------

The ``func`` and ``shift`` constraints derated the SRAM's typical-only view
with ``set_timing_derate -cell_delay`` 0.90 early and 1.10 late. In
OpenSTA that scales only the macro's delay arcs (the 218 ps access time
becomes 240 ps); the setup and hold checks at its inputs stayed at the
Liberty view's 50 ps. Timed on one ``DFFHQNx1_ASAP7_75t_R`` driving
``addr_in`` of one ``fakeram_256x64`` with those lines, OpenSTA reports a
library setup and hold time of 50.00 ps; with ``set_timing_derate
-cell_check`` 1.10 early and late on the macro added, both read 55.00 ps.
An early check derate of 0.90, the delay derate's value, would make the
hold time 45 ps, so the early check derate is 1.10. Both modes now carry
the two ``-cell_check`` lines, and ``write_sdc`` writes them into the
hand-off constraints (``signoff``'s effective SDC of run release-22 holds
all four SRAM derates).

``make sram-checks`` times the 1,184 input pins of the sixteen SRAMs in
each mode at each corner, one session each, and gives the worst setup and
hold path with its library check value, and then the same pin with the
check derate set back to 1.0.

Release 1.1's flow on this machine
----------------------------------

The database of run release-21 did not survive on this machine, so
release 1.1's flow (commit 67adc99, the flow of 7d91a9c) was run again
through ``make flow-final`` (run release-21-again). It does not repeat
release-21 from global routing on: the tree stage gave the same 3,925 hold
buffers, but global routing gave 452 and 2,113 (release-21: 421 and
1,955), with setup -0.7 ps at SS and hold +17.8 ps at FF (-0.2 and +16.2
ps). Its ECO stage then stopped in detailed routing on DRT-1231 (a pin
without an access point on a net that kept its wires), so no final
database exists.

Its threshold voltage ECO database, the input of the ECO stage, reads
setup +9.4 ps at SS and hold +4.3 ps at FF under its own constraints.
Timed by ``scripts/sram_checks.tcl`` with the new constraints, it misses
the guard at FF in both modes:

.. code-block:: text

   func FF hold: worst slack -0.69 ps at bank[1].u_bank.u_ram_0.u_macro/wd_in[54],
     library check 55.00 ps (50.00 ps, slack 4.31 ps, without the check derate)
   func SS hold: worst slack 76.31 ps ... func TT hold: worst slack 35.09 ps
   func SS setup: worst slack 563.58 ps at bank[2].u_bank.u_ram_1.u_macro/addr_in[5]

The shift mode reads the same hold. The flow's repairs therefore have to
see the guard band, and the new constraints run through the whole flow.

Run release-22
--------------

Run release-22 is ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone
beside the specification's limits, with an empty ``build``. It started at
commit 048e25e, which holds the two changes, and stopped three times in
the ECO stage that adds cells:

* The ECO stage added 17 cells (11 buffers on 9 nets over 80% of the slew
  limit, 6 hold buffers to lift hold at FF from +10.7 to +15.1 ps), and the
  router stopped at half of its first pass with DRT-1231 on the ``SE`` pins
  of ``u_cmd.key_in[56]`` and ``u_cmd.normalized_key[272]``, whose nets were
  not touched. The stage now reads those pins from the router's messages,
  destroys their nets' wires and routes again (commit 2426817).
* The router then routed, but stayed at 60 violations (34 shorts, 21
  end-of-line keep-outs, 3 spacing, 2 end-of-line spacing) for 20 passes.
  With the wires of all 45 nets at them destroyed and routed again, twice,
  it came back to the same 60 at the same places (commit 337fa3c, the
  third stop; reverted in 71cc1a6).

The input of the ECO stage already met every constraint with the guard:
setup +11.8 ps at SS, hold +10.7 ps at FF, no slew, capacitance or fanout
violator at Liberty's limits. From commit 8e3d41c the flow finishes the
threshold voltage ECO's database, and the ECO stage stays in the tree as
``make eco-cells`` (``ECO_CELLS_IN_FLOW=1`` runs it in the flow, as release
1.1 did at commit 7d91a9c). ``make signoff SIGNOFF_FLAGS=--release`` at
8e3d41c went on from the finishing stage, since make found every earlier
stage's inputs unchanged by content, and ended in **SIGNOFF PASS** with
``--release``: 29 checks passed, ``lock``, ``goals`` and ``record`` (21 of
21 figures within 2% of release 1.1's) among them, and ``frozen``,
``antenna``, ``rebuilt``, ``levels`` and ``faults`` not applicable. Every
own check and view check passed after it.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 1.1 (release-21)
     - Release 1.2 (release-22)
     - Release 1.1 target
   * - Hold buffers (tree, global routing, ECO stage)
     - 6,307 (3,925, 2,376, 6)
     - 6,797 (4,199, 2,598, no stage)
     - at most 6,500: missed by 297
   * - Cells in the final block
     - 61,973
     - 62,453
     - at most 62,500
   * - Power on the workload (TT)
     - 90.85 mW
     - 90.88 mW
     - under 91.0 mW
   * - Cell area
     - 10,325.1 um2
     - 10,360.8 um2
     - under 10,598 um2
   * - Hold at FF, ``func`` / ``shift``
     - +13.3 / +13.3 ps (SRAM checks at 50 ps)
     - +10.7 / +10.7 ps (SRAM checks at 55 ps)
     - at least +5 ps
   * - Worst slew at SS / TT / FF (limit 320 ps)
     - 255.7 / 224.8 / 224.6 ps
     - 280.2 / 219.7 / 218.2 ps
     - at least 5 ps under the limit
   * - Setup at SS in ``func``
     - +13.6 ps
     - +11.8 ps
     - at least +8.0 ps
   * - Clock insertion / skew at SS, SRAM pins included
     - 304.7 / 63.7 ps
     - 304.7 / 64.5 ps
     - at most 350 / 80 ps
   * - Clock insertion / skew at TT
     - 240.4 / 57.1 ps
     - 241.0 / 58.9 ps
     - at most 350 / 80 ps
   * - Clock insertion / skew at FF
     - 205.5 / 54.0 ps
     - 206.3 / 56.2 ps
     - at most 350 / 80 ps
   * - Static IR drop, VDD / VSS
     - 1.32% / 1.17%
     - 1.33% / 1.17%
     - at most 3%
   * - SLVT share
     - 58 of 61,973 cells
     - 44 of 62,453 cells
     - at most 25%
   * - DRC
     - clean on every window of nine draws
     - clean on the 80 windows of the release draw
     - clean
   * - LVS
     - clean by connectivity
     - clean by connectivity
     - clean

The guard band costs 274 hold buffers at the tree stage (4,199 against
3,925 for release 1.1's flow on this machine) and 33 at global routing
(2,598 against 2,565), so the release 1.1 bar of 6,500 hold buffers is
missed; every other target of release 1.1 holds. Without the ECO stage
the worst slew at SS is 280.2 ps, 39.8 ps under the limit.

Timing by mode and corner, from ``signoff``'s ``slack`` check (ps):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup, release-21
     - Setup, release-22
     - Hold, release-21
     - Hold, release-22
   * - ``func`` SS
     - +13.6
     - +11.8
     - +46.8
     - +45.2
   * - ``func`` TT
     - +171.6
     - +167.2
     - +27.9
     - +28.0
   * - ``func`` FF
     - +237.4
     - +234.0
     - +13.3
     - +10.7
   * - ``shift`` SS
     - +589.5
     - +593.0
     - +46.8
     - +45.2
   * - ``shift`` TT
     - +732.3
     - +734.7
     - +27.9
     - +28.0
   * - ``shift`` FF
     - +807.8
     - +809.5
     - +13.3
     - +10.7

The worst setup path at SS ends at ``u_lane_rx.u_back.root_bit``, and the
worst hold path at FF at ``addr_in[2]`` of
``bank[2].u_bank.u_ram_0.u_macro``, with 55 ps of library hold time
(``runs/release-22``).

SRAM inputs, from ``make sram-checks`` on the final database and its SPEF
(ps; the check value is 55.00 ps in every row, 50.00 ps without the check
derate). The two modes read the same slack, apart from setup, which
``shift`` times at its 10 ns period:

.. list-table::
   :header-rows: 1

   * - Corner
     - Worst setup (``func``)
     - Worst hold (both modes)
     - Hold without the check derate
   * - SS
     - +556.75 at ``bank[0].u_bank.u_ram_1.u_macro/ce_in``
     - +75.84 at ``bank[2].u_bank.u_ram_0.u_macro/addr_in[6]``
     - +80.84
   * - TT
     - +668.81 at ``bank[0].u_bank.u_ram_1.u_macro/ce_in``
     - +34.33 at ``bank[2].u_bank.u_ram_0.u_macro/addr_in[6]``
     - +39.33
   * - FF
     - +728.93 at ``bank[0].u_bank.u_ram_1.u_macro/ce_in``
     - +10.69 at ``bank[2].u_bank.u_ram_0.u_macro/addr_in[2]``
     - +15.69

In ``shift`` the worst setup slack is 9,556.75, 9,668.81 and 9,728.93 ps
at SS, TT and FF on the same pin.

Unread inputs
-------------

The ``unread_input`` waiver named ``apb_pwdata[*]``, which also covered
bits 1:0, the clear and snapshot requests. It now lists ``apb_paddr[0]``,
``apb_paddr[1]`` and ``apb_pwdata[2]`` to ``apb_pwdata[31]``. On the final
netlist of run release-22 the ``structure`` check passes, with 32 listed
unread inputs, no unlisted one, and no listed name that matches no finding.

Run time
--------

Run release-22 in minutes, detailed routing on eight threads. Release
1.1's flow (run release-21-again) ran beside it from the clock tree stage
on, at a lower priority.

.. list-table::
   :header-rows: 1

   * - Stage
     - release-21
     - release-22
   * - synthesis to global routing, with the shift reports
     - 46
     - 43
   * - detailed routing and threshold voltage ECO
     - 78
     - 33
   * - ECO stage that adds cells
     - 46
     - none; three attempts of about 6, 25 and 50 minutes, stopped
   * - fill, GDS, extraction and views
     - 19
     - 7
   * - ``signoff run``
     - 85
     - 32
   * - own checks, hand-off and view checks
     - 23
     - 14

Without the stopped attempts the flow and its checks took 2 hours 9
minutes, against 5 hours 0 minutes for release-21 on the earlier machine.
