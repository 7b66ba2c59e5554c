Hold buffers by path class, and the routed wire estimate
========================================================

Pass route-12 built the split tree (cts-12, 927 ICGx4 clones of 85 clock
gates), routed it (grt-12, drt-12) and was finished as final-14, which
signed off. Of its 65,604 cells, 9,794 are hold buffers: 5,160 from the
repair after the tree and 4,634 from the two repairs at global routing
(919 in the first, 3,715 in the last at 20 ps of margin). This record
says which paths those buffers serve, and whether a global-route
estimate fitted to extraction lets the margins of the last repair come
down.

Finding the hold buffers
------------------------

The resizer names every cell of ``repair_timing -hold`` ``hold`` and a
number. The instance lists of the stage databases show it: the stitched
database of the pass has none, cts-12 has exactly the 5,160 of its ``RSZ-0032`` line, and grt-12
keeps all of them and adds 4,634, the sum of its two ``RSZ-0032`` lines.
Every one is a ``BUFx2_ASAP7_75t_R``. The other cells that the resizer
adds at global routing are named ``wire``, ``rebuffer``, ``load_slew`` and
``max_length``. The only design cells whose names start with ``hold``
(``hold_off``, ``u_counters.u_hold_gate``) do not match ``hold`` followed
by digits alone.

``scripts/hold_breakdown.tcl`` loads SS and FF as the ECO stage does,
takes the worst hold path at FF of every timed endpoint, and gives each
endpoint a class:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Class
     - Endpoint
   * - scan
     - ``SI`` of an SDFH register, launched by a register
   * - sram
     - an input of ``fakeram_256x64`` (``wd_in``, ``addr_in``, ``we_in``, ``ce_in``)
   * - input
     - a register pin whose worst path starts at an input port, which includes ``scan_in`` to the first ``SI`` of a chain
   * - output
     - an output port
   * - register
     - ``D`` of a register, launched by a register or an SRAM
   * - gate
     - ``ENA`` of a clock gate

Each buffer's fanout is followed through buffers and logic to register,
SRAM and port pins, and the buffer takes the class of the worst of them.
At grt-12, 2,718 buffers reach endpoints of more than one class, and
those are counted under their worst endpoint only. The leaf of a register is the cell that drives its clock pin: a
clock gate clone, a leaf buffer of the ungated registers or the clock
buffer of an SRAM pair.

You run it on a stage database with its own parasitics. ``EARLIER`` names
an earlier database whose buffers are then told apart, and ``WIRE_RC`` a
script of layer values that is sourced after the platform's::

    CHECKPOINT=$FLOW_BUILD/grt.odb PARASITICS=global_routing EARLIER=$FLOW_BUILD/cts.odb \
        openroad -no_init -no_splash -threads 4 -exit scripts/hold_breakdown.tcl

``PARASITICS`` is ``placement``, ``global_routing`` or a SPEF file. The
script frees ``scan_en`` as the flow's repairs do, and stops with an error
on any endpoint it cannot place in a class, on a buffer whose fanout
reaches a pin without a hold path or no timed endpoint at all, and on a
hold cell that is not a buffer. The APB scan enable pins are the one
exception to the second rule: they share nets with core scan enable pins,
and only ``shift`` times their hold. Its first run on cts-12 stopped at a clock gate
enable, which then became the class ``gate``::

    Error: hold_breakdown.tcl, 142 no class for the hold endpoint u_lane_rx.u_delay.stage[1].u_gate.u_icg/ENA (ICGx4_ASAP7_75t_L ENA)

A copy of cts-12 with the output of ``hold22100`` disconnected stops it
as well (exit code 1)::

    Error: hold_breakdown.tcl, 282 hold buffer hold23950 feeds u_lane_rx.u_input.skid_data\[211\]$_DFF_P_/D, which has no hold path at FF

Where the buffers go
--------------------

Hold buffers by the class of the worst endpoint that they feed. The first
column comes from cts.odb with placement parasitics, the next two from
grt.odb with ``estimate_parasitics -global_routing``, the last from
final.odb with final.spef (all of pass route-12, the last as final-14):

.. list-table::
   :header-rows: 1

   * - Class
     - cts-12
     - added at grt-12
     - all at grt-12
     - all at final-14
   * - scan
     - 780
     - 2,567
     - 3,347
     - 3,353
   * - sram
     - 887
     - 529
     - 1,416
     - 1,416
   * - input
     - 3,333
     - 611
     - 3,482
     - 2,926
   * - register
     - 160
     - 927
     - 1,549
     - 2,099
   * - output, gate
     - 0
     - 0
     - 0
     - 0
   * - total
     - 5,160
     - 4,634
     - 9,794
     - 9,794

At final-14 the same cells are counted again on the extracted wires. A
buffer moves class when another endpoint of its fanout becomes the
worst, which moved about 550 from input to register.

Apart from the input class, every buffer feeds an endpoint whose launch
and capture registers sit on different leaves (one scan and one register
buffer excepted). Of all 30,629 timed endpoints at FF (grt-12), the scan
hops split 9,936 on one leaf and 4,237 across two, the register pairs
479 and 12,586, and every SRAM input is clocked by its pair's own buffer.

Endpoints within 20 ps of hold at FF:

.. list-table::
   :header-rows: 1

   * - Class
     - cts-12 (worst, ps)
     - grt-12 (worst, ps)
     - final-14 (worst, ps)
   * - scan
     - 2,131 (-0.2)
     - 13 (19.3)
     - 214 (15.6)
   * - sram
     - 1,123 (3.0)
     - 6 (19.6)
     - 70 (0.9)
   * - input
     - 451 (3.6)
     - 3 (19.1)
     - 23 (7.3)
   * - register
     - 325 (6.6)
     - 2 (19.9)
     - 56 (15.8)
   * - total
     - 4,030
     - 24
     - 363

Nearly every one of these register pairs is launched from another leaf
than the one that captures it. The exceptions are one register pair at
cts-12 and four scan hops at final-14. The SRAM pins among the 70 of
final-14 are 43 ``wd_in``, 22 ``addr_in``, 4 ``we_in`` and 1 ``ce_in``. The clock arrival difference of these pairs at final-14,
capture minus launch in ps (mean / largest), is small without the derate.
The hold check's own difference is the required time less the library
hold time, less the early launch arrival, so it holds the 8 ps of hold
uncertainty and the derate of both branches below the point where they
part:

.. list-table::
   :header-rows: 1

   * - Class
     - Leaves
     - Pairs
     - Nominal
     - In the hold check
   * - scan
     - same
     - 4
     - 3.5 / 6.5
     - 12.0 / 15.4
   * - scan
     - different
     - 210
     - 1.1 / 29.1
     - 20.7 / 56.6
   * - sram
     - different
     - 70
     - 10.5 / 19.1
     - 29.3 / 49.5
   * - register
     - different
     - 56
     - 3.5 / 29.4
     - 22.6 / 53.7

On cts-12 the same figures for scan hops were 1.6 / 23.1 and 22.3 / 47.8.

After the tree, the input ports take two thirds of the buffers (3,333).
Their minimum input delay of zero counts from the early clock arrival at
a reference register near the mean, while the capturing register's clock
is taken late and gets no reconvergence credit. On cts-12, for example,
``rx_req_key[116]`` to ``u_lane_rx.u_input.skid_data[116]`` needs
42.6 ps from the port and has three hold buffers (``report_checks``,
FF, placement parasitics)::

       0.0  187.9 v input external delay
       3.8  191.6 v rx_req_key[116] (in)
      13.2  204.8 v hold25771/Y (BUFx2_ASAP7_75t_R)
      12.8  217.6 v hold23593/Y (BUFx2_ASAP7_75t_R)
      12.2  229.8 v input14910/Y (BUFx2_ASAP7_75t_R)
      12.2  242.0 v hold23594/Y (BUFx2_ASAP7_75t_R)
      ...
       0.6  215.3 ^ u_lane_rx.u_input.skid_data[116]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
       8.0  223.3   clock uncertainty
       0.0  223.3   clock reconvergence pessimism
       7.2  230.5   library hold time
            11.6   slack (MET)

At global routing the scan hops take over: 2,567 of the 4,634 buffers
added there, and 3,347 of all. Only hops across two leaves need them. The two leaves'
clocks differ by a few picoseconds on the mean, but the hold check adds
the derate of both branches from the point where they part high in the
tree, about 20 ps on average and up to 57 ps. Hops inside one leaf need
no buffer. If the chains were stitched again after the gates are split,
in an order that keeps consecutive registers on one leaf, only the hops
where a chain changes leaf would be left. Register pairs (1,549) and SRAM
inputs (1,416) follow, also across leaves, and the SRAM pair's clock
buffer leads its registers by about 10 ps besides.

Routed wire estimate against extraction
---------------------------------------

drt.odb keeps the global route guides of 67,840 nets, but the estimate
on them warned of missing routes to pins (``EST-0026`` past its limit of
1,000 messages). The estimate was therefore taken on grt.odb, whose
netlist and placement are the same, and compared per net with the
extraction of drt.odb that the ECO stage wrote (``eco_routed.spef``:
``extract_parasitics`` with ``rcx_patterns.rules``, process corner
``X``). The wire length of each net on each layer came from running the
estimate once per layer with only that layer given a unit value. The
scale factors were then fitted by least squares over the signal and leaf
clock nets, weighted by the inverse of the estimate, for capacitance per
layer and for resistance per layer plus one factor for the vias.

.. list-table::
   :header-rows: 1

   * - Layer
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
     - Vias
   * - Capacitance
     - 0.715
     - 0.990
     - 0.986
     - 1.039
     - 0.951
     - 1.349
     -
   * - Resistance
     - 0.995
     - 1.043
     - 1.104
     - 1.063
     - 1.035
     - 1.096
     - 0.518

M7 carries only 1.4% of the wire, so its factor is loose. Extraction
over estimate, summed over the nets, with the per-net spread (10th
percentile, median, 90th percentile):

.. list-table::
   :header-rows: 1

   * - Nets
     - Capacitance, platform values
     - Capacitance, fitted
     - Resistance, platform values
     - Resistance, fitted
   * - signal (66,633)
     - 0.894 (0.31, 0.72, 1.08)
     - 0.998 (0.39, 0.87, 1.25)
     - 0.851 (0.51, 0.77, 1.00)
     - 1.000 (0.70, 0.96, 1.23)
   * - leaf clock (1,016)
     - 0.865 (0.68, 0.86, 0.97)
     - 1.031 (0.84, 1.02, 1.17)
     - 0.820 (0.75, 0.82, 0.87)
     - 0.995 (0.91, 1.00, 1.08)
   * - upper clock (191)
     - 0.621 (0.51, 0.61, 0.70)
     - 0.625 (0.52, 0.62, 0.70)
     - 0.817 (0.68, 0.79, 0.91)
     - 0.966 (0.87, 0.97, 1.04)

The mean now matches, but the spread hardly narrows, because the error
depends on the net's length and not on its layer. Signal nets under
5 um (42,763) extract at 0.65 of the estimate and still at 0.80 after the
fit, while nets of 10 to 20 um go from 1.00 to 1.11. The upper clock nets
run on the double-spaced rule, which the estimate ignores, and a layer
value cannot tell them apart from the signals beside them.

The three parasitics on grt-12 itself, with per-endpoint differences
taken over endpoints under 40 ps on the estimate:

.. list-table::
   :header-rows: 1

   * - Parasitics
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Slew misses at SS
     - Extracted minus estimated hold (mean, worst)
     - Extracted minus estimated setup (mean, worst)
   * - estimate, platform values
     - -7.1
     - 19.1
     - 0
     - -0.4, -23.2
     - +7.6, -14.9
   * - estimate, fitted values
     - 5.7
     - 16.1
     - 0
     - +0.5, -18.0
     - -16.0, -36.7
   * - extraction of drt-12
     - -12.7
     - 0.9
     - 28
     -
     -

Hold is read right on the mean with either set of values, so the 20 ps
margin covers a few outliers, not a bias. With the platform values two
endpoints were off by more than 18 ps, the worst being
``bank[1].u_bank.u_ram_0.u_macro/wd_in[57]`` (24.1 ps estimated, 0.9 ps
extracted). With the fitted values none was, 4 were off by more than
15 ps and 12 by more than 10. Setup turns from pessimistic to optimistic
by 16 ps on the mean. The fit lowers M2 for the short nets, and nets of 10
to 50 um are now read 5 to 11% light. Slew is missed net by net: the
worst extracted pin, ``_48862_/A1`` on ``net20514``, has 337 ps, while
that net's worst pin reads 213 ps with the platform values and 195 ps
with the fitted ones.

Global routing with the fitted values
-------------------------------------

The fitted values went into a copy of the flow, in a script sourced by
``flow/global_route.tcl`` after the platform's values, and the global
routing stage ran from cts-12 on four threads with the same margins. Its
database was then read by ``scripts/hold_breakdown.tcl`` with those
values (``WIRE_RC``).

.. list-table::
   :header-rows: 1

   * - From cts-12
     - grt-12, platform values
     - Fitted values
   * - First hold repair: endpoints, buffers
     - 876, 919
     - 991, 1,065
   * - Last hold repair: endpoints, buffers
     - 4,002, 3,715
     - 3,987, 3,547
   * - Hold buffers added by the stage
     - 4,634
     - 4,612
   * - Added for scan, sram, input, register
     - 2,567, 529, 611, 927
     - 2,648, 559, 640, 765
   * - Setup at SS at the end (ps)
     - -7.1
     - 0.5 (-32.8 on the platform values)
   * - Hold at FF at the end (ps)
     - 19.1
     - 18.3 (17.3 on the platform values)
   * - Overflow, design area
     - 0, 21,989 um2
     - 0, 21,983 um2
   * - Run time
     - 47 min
     - 41 min

The stage's own lines::

    [INFO RSZ-0046] Found 3987 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 3547 hold buffers.
    global route overflow after the last repair: 0
    setup at SS: WNS 0.5 ps, TNS 0.0 ps
    hold at FF: WNS 18.3 ps, TNS 0.0 ps

The fitted values save 22 hold buffers of 4,634 and change nothing in
where they go. The six minutes are within what the load of the machine
moves a run. Judged on route-12, the last repair's hold margin could come
down from 20 to 18 ps with the fitted values and still cover every
endpoint. At 15 ps it would leave 4 endpoints short after routing and at
10 ps 12, and the ECO stage, which only swaps threshold voltages, cannot
add the buffers that these need. The slew margin cannot come down, since
the slew misses are single nets that no layer value finds. Setup is the
cost: the repair now stops where the fitted estimate reads zero, which
is 16 ps optimistic on the mean, and the same database reads -32.8 ps on
the platform values. A setup margin of about that size would be needed,
which takes back more than the 2 ps of hold margin give. The fitted
values therefore stay out of the flow. The hold buffers follow the leaves
of the tree rather than the wire estimate, so the chain order is the
place to gain.

Not checked
-----------

Neither database was detail routed, so the hold and setup that the fitted
values leave after extraction are not measured. The first attempt at the
stage stopped after its last hold repair with ``[ERROR STA-0341]
incomplete command at end of file``, because its script was edited while
it ran and OpenROAD reads a script as it goes. The figures above are from
the second attempt, whose repairs matched the first to the buffer. The factors were fitted
on the same run that they are judged on. A buffer that reaches several
classes is counted once, under its worst endpoint. The clock differences
count rising edges at FF only.
