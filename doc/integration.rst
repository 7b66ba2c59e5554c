Feijoa-CLE integration notes
============================

Feijoa-CLE is delivered as one flat hard macro with a rectangular 1.2:1
outline. The die is 211.68 x 177.12 um (37,492.8 um2) around a core of
207.36 x 172.80 um, fixed at RTL freeze, and the core sits 2.16 um inside
the die on every side. The ports and registers are specified in
*Feijoa-CLE interface*, and the design in *Feijoa-CLE specification*.
The views are those of release 1.2, built by run release-22 from commit
8e3d41c, with the same die and pins as releases 1.0 and 1.1. Figures measured on
earlier runs are named with their run; the pin spans of run final-14 hold
for every release, since the pins are placed from a fixed pin file.

Placement
---------

You place the block in orientation R0, with the header parser abutting
its west edge, the context fetch east of it across a channel, and the
command source, the context store, the APB master and the test controller to the
south. The clock enters at the southwest corner, where the spine tap is.
The sixteen SRAMs fill the north half in two rows (x from 43.63 um to the
east end of the core, y from 88.56 to 173.76 um), and the north edge has
no pins.

The block needs no halo outside its die. The 2.16 um ring between the die
and the core holds no cells, only the pin escapes and the ends of the
supply straps, so a neighbour can abut the die edge directly. The parser
abuts without a channel, so its pins must meet these at the same height
and on the same layer. Build its pin map from this block's LEF abstract.
The width of the eastern channel is yours to choose, but the wire through
it counts against the 500 ps that the results leave outside the block.

The LEF abstract obstructs M1 to M7 over the whole die, so no signal of
yours may cross the block. It obstructs M8 only where the block's own M8
straps run, and leaves M9 free apart from the supply pins (see Power
below).

Pins
----

Signal pins lie on M4 and M6 on the west and east edges and on M5 and M7
on the south edge. Each is a small shape at the die edge, 0.084 um deep
on M4 and M5 and 0.069 um deep on M6 and M7. The table gives the span of the
pin centres along the edge in run final-14, measured from the southwest
corner of the die (y on the west and east edges, x on the south edge), and
the stretch of edge reserved for each group.

.. list-table::
   :header-rows: 1
   :widths: 30 8 10 7 20 25

   * - Ports
     - Edge
     - Layers
     - Pins
     - Span in final-14 (um)
     - Reserved stretch (um)
   * - ``clk``, ``rst_n``
     - west
     - M6
     - 2
     - 7.82 to 7.95
     - 2.00 to 8.00
   * - ``tx_req_*``
     - west
     - M4, M6
     - 330
     - 68.36 to 87.47
     - 10.00 to 87.56
   * - ``rx_req_*``
     - west
     - M4, M6
     - 330
     - 89.58 to 115.50
     - 89.56 to 173.12
   * - ``tx_res_*``
     - east
     - M4, M6
     - 26
     - 41.10 to 43.21
     - 4.00 to 43.28
   * - ``rx_res_*``
     - east
     - M4, M6
     - 26
     - 82.45 to 84.50
     - 45.28 to 84.56
   * - ``scan_in[16:0]``
     - south
     - M5
     - 17
     - 4.04 to 5.58
     - 4.00 to 33.87, shared with the next row
   * - ``scan_en``, ``test_mode``, ``scan_out[16:0]``
     - south
     - M7
     - 19
     - 31.50 to 33.81
     - 
   * - ``cmd_*``
     - south
     - M5, M7
     - 341
     - 80.75 to 101.58
     - 42.34 to 101.61
   * - ``ctx_*``
     - south
     - M5, M7
     - 353
     - 105.87 to 125.33
     - 105.84 to 165.11
   * - ``apb_*``, with ``apb_rst_n`` at 176.27 and ``apb_clk`` at 178.38
     - south
     - M5
     - 83
     - 173.58 to 181.45
     - 173.58 to 207.68
   * - ``VDD``, ``VSS``
     - top
     - M9
     - 10 shapes each
     - see Power
     - 

In release 1.0 the pin placer put each pin near the cells that it connects
to, so most groups take only part of their stretch, and it did not keep bus
order (the scan inputs, for example, run 0, 10, 11 and so on). The flow now
places every signal pin from the committed pin file ``flow/pins.csv``, which
``scripts/pin_file.py`` generated from the release 1.0 abstract. Every later
release therefore keeps the position, layer and size of each pin of release
1.0, and ``make check-abstract`` fails on an abstract whose pins differ from
that file.

Each input is timed with a BUFx2_ASAP7_75t_R driver and each output with a
10 fF load, so another driver or a larger load must be checked at the top
level. The port budgets are given in *Feijoa-CLE specification*, section
Port budgets.

Clocks
------

``clk`` runs at 1.0 GHz and ``apb_clk`` at 200 MHz, asynchronous to
``clk`` and in any phase. Each has its own tree inside the block. The
table gives the arrival of the rising edge at the register clock pins,
counted from the clock pin and extracted on the routed block. To the spine
the ``clk`` pin is one sink whose registers lie, on average, the mean of
the table behind it (276.5 ps at SS).

.. list-table::
   :header-rows: 1
   :widths: 12 8 28 18 12 22

   * - Clock
     - Corner
     - Registers from the pin: earliest, mean, latest (ps)
     - SRAM clock pins (ps)
     - Skew (ps)
     - Mean from the spine's edge (ps)
   * - ``clk``
     - SS
     - 240.2, 276.5, 304.7
     - 252.2 to 272.3
     - 64.5
     - 291.1
   * - ``clk``
     - TT
     - 182.1, 213.6, 241.0
     - 191.8 to 212.7
     - 58.9
     - 223.8
   * - ``clk``
     - FF
     - 150.1, 179.1, 206.3
     - 158.7 to 180.3
     - 56.2
     - 186.8
   * - ``apb_clk``
     - SS
     - 67.3, 67.8, 68.5
     - 
     - 1.3
     - 79.8
   * - ``apb_clk``
     - TT
     - 49.1, 49.5, 50.1
     - 
     - 1.0
     - 57.8
   * - ``apb_clk``
     - FF
     - 38.9, 39.3, 39.9
     - 
     - 1.0
     - 45.5

The skew is taken over every register and SRAM clock pin of the clock
(``apb_clk`` drives no SRAM).
The last column adds the delay of the BUFx2 driver that the SDC puts in
front of the clock pin (14.7 ps at SS for ``clk``), which stands for the
spine. Each arrival is the midpoint of the early and late arrival, which
removes the 5% derate. The figures are those of run release-22: the
earliest and latest arrivals, SRAM pins and skew from ``make
clock-report``, the last column from ``signoff``'s ``clocks`` check, and
the mean as that column less the driver's delay (14.6, 10.2 and 7.7 ps
for ``clk`` and 12.0, 8.3 and 6.2 ps for ``apb_clk`` at SS, TT and FF).

The port budgets count from this block's mean register arrival, not from
the ``clk`` pin. The SDC takes each budget relative to the register whose
arrival lies nearest the mean at every corner (``at_mean_arrival``), so a
400 ps budget on a lookup input means that the data reaches the pin 400 ps
after the clock edge reaches the average register of this block. Your
neighbour's side of the budget holds only if its own registers see that
same edge at that same time. Balance the registers of the parser, the
context fetch, the command source and the context store to this block's
mean arrival at each corner, which is the last column when it is counted
from the edge at the input of the spine's driver. The 1,762 port registers on ``clk`` lie within
30.2 ps of the mean at SS (26.4 ps at TT, 24.6 ps at FF), and the APB port
registers within 0.8 ps.

The Liberty models of the hand-off also carry the tree as
``min_clock_tree_path`` and ``max_clock_tree_path`` on ``clk`` (226.1 and
308.8 ps at SS for a rising edge), as the timing-model writer computes
them. Balance the spine to the table above, which is what the port
budgets were signed off against.

In scan shift both clocks run at 100 MHz through the same trees, so the
arrivals are those of the table. The scan and all other ports then take
40% of the 10 ns period outside the block.

Lookup results have no ready. A lookup whose bank is free is answered with
``res_valid`` sampled 13 cycles after the request is accepted, whichever
bank it reads, and each cycle it loses arbitration adds one cycle. Results
leave each channel in request order, so you take each result on its valid
and match it by tag (*Feijoa-CLE interface*, section Latency).

Resets
------

Each reset is active low and may be asserted and released at any time. It
is synchronized by two plain flops on its domain's clock, for assertion and
for release, so that clock must run during reset. Hold each reset low for
at least two cycles of its clock. The logic enters reset at the second
rising edge after the pin falls and leaves it at the second rising edge
after the pin rises. The path from each reset pin to its synchronizer is
bounded at 1 ns and has no budget, and ``rst_n`` sits beside ``clk`` on the
west edge while ``apb_rst_n`` sits beside ``apb_clk`` on the south edge.

Each domain can be reset alone while the other runs. After power-up, reset
both domains, each with its clock running, before you use the block.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * -
     - Core reset (``rst_n``)
     - APB reset (``apb_rst_n``)
   * - held at 0 in reset
     - ``rx_req_ready``, ``tx_req_ready``, ``cmd_ready``, ``ctx_req_valid``, ``rx_res_valid``, ``tx_res_valid``, ``cmd_done_valid``
     - ``apb_pready``, ``apb_pslverr``, ``apb_prdata``
   * - lost
     - accepted lookups, the command in progress, context responses that arrive in reset, a clear requested once ``init_busy`` reads 1, the table, the counters and the holding registers
     - the APB registers, which return to their defaults, and a clear or snapshot requested in the last few ``apb_clk`` cycles before the reset
   * - kept
     - the APB registers, and APB reads complete without waiting
     - the table, the counters and the holding registers
   * - after release
     - the table is initialized, and lookup and command ready rise 256 to 270 cycles later, or 512 to 540 when a clear written within 5 ``apb_clk`` cycles of the fall of ``rst_n`` follows the initialization
     - a transfer that started during reset completes, and ``STATUS`` read in the first two ``apb_clk`` cycles shows ``init_busy`` = 1

With ``test_mode`` at 1 a multiplexer after each synchronizer passes the
pin straight through, so the reset follows ``rst_n`` or ``apb_rst_n``
without the two-flop delay. The flops still take the reset at a clock
edge, because every functional flop resets synchronously. The four
synchronizer flops are plain flops and lie on no chain. In test mode a
reset pin reaches the ready outputs without a register, so you must hold
both resets high while the chains shift, as the shift mode's constraints
assume. Hold ``test_mode`` at 0 in functional operation.

Context store
-------------

The context store keeps the full key of each entry at the entry's index in
DRAM. The host writes a key there after the insert that returned the index.
The block reads keys from it over the context read port, and the store must
meet these conditions:

* It answers every read accepted on ``ctx_req_valid`` and ``ctx_req_ready``,
  in request order, with ``ctx_rsp_index`` equal to the read's index and
  ``ctx_rsp_key`` holding the key in either direction. The block accepts
  each response, since ``ctx_rsp_valid`` has no ready.
* Each response comes no earlier than the edge after its read is accepted
  and no later than 200 cycles after. The limit lies below the 256-cycle
  initialization that follows a core reset, so a response owed from before
  the reset arrives while no read is outstanding and is dropped. The store
  needs no reset of its own for this.
* It holds an inserted key from the fifth command after the insert on.
  Until then the block uses its copy of the last four inserts.
* For one command every 40 cycles, it answers each read within 8 cycles and
  keeps ``ctx_req_ready`` high. A slower store stretches each command by its
  extra latency.

Up to four reads can be outstanding. The port is specified in
*Feijoa-CLE interface*, section Context read port.

Registers
---------

The APB registers are 32 bits wide at byte addresses, and every transfer
completes without wait states. A transfer outside the map completes with
``apb_pslverr`` = 1 and read data 0. The fields, the status bits and the
snapshot protocol are given in *Feijoa-CLE interface*, section Registers.

.. list-table::
   :header-rows: 1
   :widths: 18 30 10 42

   * - Address
     - Name
     - Access
     - Contents
   * - 0x000
     - ``ID``
     - RO
     - 0xFC1E, version 0x01 and ``BANKS``
   * - 0x004
     - ``CTRL``
     - WO
     - bit 0 requests a table clear, bit 1 a counter snapshot; other bits are ignored
   * - 0x008
     - ``STATUS``
     - RO
     - ``init_busy``, ``cmd_busy``, ``snapshot_busy`` in bits 2:0; bits 31:3 read 0
   * - 0x010 to 0x030
     - ``RX_LOOKUPS``, ``TX_LOOKUPS``, ``RX_HITS``, ``TX_HITS``, ``RX_LOSSES``, ``TX_LOSSES``, ``INSERTS``, ``DELETES``, ``FAILS``
     - RO
     - counter snapshots, 32 bits, wrapping
   * - 0x034
     - ``ENTRIES``
     - RO
     - snapshot of the valid entries (bits 14:0)

Scan
----

Every functional flop is a scan flop, and every clock gate opens on
``scan_en`` through its test enable. The chains were stitched by location
after placement and are in the hand-off netlist, with their order in the
chain file of the hand-off.

.. list-table::
   :header-rows: 1
   :widths: 24 16 20 40

   * - Chains
     - Clock
     - Flops each
     - ``scan_out`` against ``scan_in``
   * - 0 to 4, 6 to 9, 11 to 14
     - ``clk``
     - 884
     - delayed 884 cycles, same polarity
   * - 5, 10, 15
     - ``clk``
     - 885
     - delayed 885 cycles, inverted
   * - 16
     - ``apb_clk``
     - 43
     - delayed 43 cycles, inverted

The scan flop (SDFHx1) has only a QN output, so every stage inverts the
shifted data. The bit at ``scan_out`` is the bit at ``scan_in`` delayed by
the chain length and inverted when the length is odd. Your pattern tool
must take this inversion per stage from the chain order. Loading every
chain takes 885 shift cycles.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Port
     - Use
   * - ``scan_en``
     - 1 during shift, which selects the scan inputs and opens the clock gates
   * - ``test_mode``
     - 1 in test, when the synchronized resets follow the reset pins
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - chains 0 to 15, on ``clk``
   * - ``scan_in[16]``, ``scan_out[16]``
     - chain 16, on ``apb_clk``

In mode ``shift`` both clocks run at 100 MHz from one tester clock. The
chip must bring that clock to ``clk`` and ``apb_clk`` in phase, as one
clock tree brings a clock to two taps, balanced to this block's insertion
delays in the same way as in functional operation (section Clocks). The
shift constraints time every path between the two trees as a path of one
clock, and only the functional crossings keep their 1 ns bound.
``test_mode``, ``rst_n`` and ``apb_rst_n`` are held at 1 during shift, and
every port, ``scan_en`` included, takes 40% of the 10 ns period outside the
block, counted from the mean clock arrival at the ``clk`` registers for
``scan_en``. In functional operation hold ``scan_en`` and ``test_mode`` at
0. Only the ``func`` and ``shift`` modes are constrained. A capture cycle is
not a mode of its own, but ``test_mode`` acts only on the reset
multiplexers, so with both resets held high a capture cycle sees the paths
of the functional mode.

``scan_en`` switches between shift and capture on a running shift clock.
Its whole network, the scan enable pins of the flops and the test enables
of the clock gates, is timed for setup and hold in mode ``shift`` at every
corner, and the hand-off's shift SDC carries it. In release 1.0 the shift
constraints held ``scan_en`` at 1, so a release 1.0 block must switch it
only while both shift clocks are stopped.

Power
-----

``VDD`` and ``VSS`` are pins on M9, ten vertical shapes each. The block's
rails on M1 and M2 and its mesh on M5 and M6 reach them through straps on
M7, M8 and M9, and the block routes no signal on M8 or M9. The table gives
the straps of the final DEF in die coordinates. The flow sets them in its
power grid script by offsets from the core's lower left corner (1.0 um on
M7 and 2.0 um on M8 and M9), with VSS first.

.. list-table::
   :header-rows: 1
   :widths: 8 12 10 12 10 18 18 12

   * - Layer
     - Direction
     - Width (um)
     - VSS to VDD gap (um)
     - Pitch (um)
     - VSS centres (um)
     - VDD centres (um)
     - Per net
   * - M9
     - vertical
     - 1.6
     - 0.4
     - 21.6
     - x = 4.16 to 198.56
     - x = 6.16 to 200.56
     - 10, pins from y = 2.151 to 174.969
   * - M8
     - horizontal
     - 1.6
     - 0.4
     - 21.6
     - y = 4.16 to 155.36
     - y = 6.16 to 157.36
     - 8
   * - M7
     - vertical
     - 0.544
     - 0.128
     - 10.8
     - x = 3.16 to 208.36
     - x = 3.832 to 209.032
     - 20

Your grid connects on M9. Run your M9 straps over the block on the pins, at
their pitch and positions, and keep your M8 in the gaps between the block's
own M8 straps, which the abstract obstructs.

The static drop inside the block was measured at the workload's power of
90.88 mW at TT (0.7 V, about 130 mA), with 1.5 mW added to the Liberty
power of each SRAM (69.1 mW for all sixteen) and the supply held ideal on
all ten pin shapes of each rail. It is an estimate, because the SRAM's
power rests on its typical-only model and the activity comes from a
simulation without cell delays.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Rail
     - Drop in the block
     - Limit
     - Left for your grid
   * - ``VDD``
     - 9.29 mV, 1.33%
     - 3%
     - 1.67%
   * - ``VSS``
     - 8.19 mV, 1.17%
     - 3%
     - 1.83%

The worst point of ``VDD`` is a cell at about 66.7, 100.2 um, and that of
``VSS`` a clock buffer near the north edge (``sram_clock_buffer_2``, at
about 147.3, 173.3 um). The drop of your grid
down to these pins adds to the block's own, so the 3% limit holds at the
cells only if your grid, at this block's current, drops no more than the
last column.

Hand-off views
--------------

``make handoff`` collects the views of one run and the reports of its
sign-off into ``build/handoff``. It refuses a database or GDS other than
the one that ``signoff`` judged, and fails on any missing input.

.. list-table::
   :header-rows: 1
   :widths: 14 32 54

   * - View
     - Files
     - Contents
   * - GDS
     - ``feijoa_cle.gds``
     - the final layout with fill
   * - LEF
     - ``feijoa_cle.lef``
     - abstract with every pin, the supply pins on M9, and obstructions on M1 to M7 over the die and on the block's M8 straps
   * - netlist
     - ``feijoa_cle.v``
     - the final Verilog netlist with the scan chains, without fill, taps and end caps
   * - SPEF
     - ``feijoa_cle_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - the parasitics of ``signoff`` for each extraction corner
   * - Liberty
     - ``feijoa_cle_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - timing models, one corner per session, from the ``func`` constraints without driving cells
   * - SDC
     - ``feijoa_cle_func.sdc``, ``feijoa_cle_shift.sdc``
     - each mode's constraints as plain numbers, with the port budgets on their reference registers
   * - reports
     - ``reports/``
     - timing per mode, corner and check, power, IR drop, clock tree, DRC, LVS, cell counts and the scan chain order
   * - manifest
     - ``MANIFEST``
     - run, commit, sign-off verdict, and the size and SHA-256 of every file

The views have these limits:

* Every figure on a path through an SRAM rests on the SRAM's typical-only
  timing view, whose delays and setup and hold times the constraints
  raise by 10% in both modes, and is an estimate. So
  are the power and IR figures.
* ASAP7 has one set of extraction rules, so the three SPEF files hold one
  extraction, equal to the flow's own.
* The Liberty models cover the ``func`` mode only. They carry no power,
  and ``scan_en`` and ``test_mode`` have no arcs, because the functional
  constraints hold them at 0. Their arcs count from the clock pins, with
  the trees inside them and no driver in front.
* The Liberty models carry no derate and no clock uncertainty. You apply
  your own OCV derates and uncertainty at the top, as for any other
  block. ``make check-liberty`` compares the models with flat timing of
  the block with both turned off.
* LVS is by connectivity, since ASAP7 has no LVS deck. The GDS's metal and
  vias were traced to the cells' pins and no device was extracted. The
  SRAMs are black boxes taken as their LEF pins, in DRC too.
* DRC ran 258 rules on the 80 windows of 396 that ``signoff`` draws, and
  on the windows of eight more draws (``runs/release_1_1.rst``, section DRC
  draws). The 48,332 markers of the release draw lie in the 18 rules that
  stock blocks break too, and are set aside.
* No antenna check was run, because the kit has no antenna rules, and
  current density is not judged.
